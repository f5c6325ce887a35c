# percale_enc hand-off views

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

# Kit views of the corner
# Each corner is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output and would hide hold misses at the level above.
set corner_views [dict create \
    slow [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ  [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
define_corners $corner
foreach lib [dict get $corner_views $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# Constraints of one mode at this corner
# The budgets count from a register's clock arrival, which the sign-off helper finds in the timed
# layout. Each reference pin is replaced by its arrival here, so that the written SDC stands alone and
# keeps the drivers and loads that sign-off timed with. Inputs add the pin's early or late arrival.
# Outputs subtract the other one, as the capture clock of a setup check is early and of a hold check late.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    cd $project_dir
    # A grade's settings may name its own constraints for a mode (sdc_modes)
    source [expr {[info exists ::sdc_modes] ? [dict get $::sdc_modes $mode] : "$project_dir/constraints/$mode.sdc"}]
    set timed_sdc $handoff_dir/timed_${mode}_$corner.sdc
    write_sdc -no_timestamp -digits 6 $timed_sdc
    set file [open $timed_sdc]
    set lines [split [read $file] "\n"]
    close $file
    file delete $timed_sdc

    # Resolve every reference pin to a delay
    set sdc_file $handoff_dir/${design}_${mode}_$corner.sdc
    set file [open $sdc_file w]
    puts $file "# $design $mode mode, $corner corner"
    set resolved 0
    foreach line $lines {
        if {[string match "#*" $line]} {
            continue
        }
        if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command direction delay middle pin_name rest]} {
            puts $file $line
            continue
        }
        set pin [get_pins $pin_name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set sides [expr {[regexp { -max( |$)} $middle] ? "max" : ([regexp { -min( |$)} $middle] ? "min" : "min max")}]
        foreach side $sides {
            if {$direction eq "input"} {
                set value [expr {$delay + ($side eq "max" ? $late : $early)}]
            } else {
                set value [expr {$delay - ($side eq "max" ? $early : $late)}]
            }
            regsub -all { -(min|max)( |$)} $middle { } others
            puts $file [format "%s %.6f %s -%s %s" $command $value [string trim $others] $side $rest]
            incr resolved
        }
    }
    close $file
    if {$resolved == 0} {
        error "handoff: $mode at $corner has no budget with a reference pin, so the helper did not run"
    }
    puts "handoff: $sdc_file, $resolved port delays resolved"
    exit
}

# Scale the nominal extraction to this corner's capacitance
set file [open $build_dir/final.spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" scaled]} {
    error "handoff: the extracted SPEF gives capacitance in another unit"
}
set spef_file $handoff_dir/${design}_$corner.spef
set file [open $spef_file w]
puts -nonewline $file $scaled
close $file
read_spef -corner $corner $spef_file
puts "handoff: $spef_file"

# Time with the built tree
# The constraints are read without their driving cells, since a block view must not carry the
# driver's delay in every arc that starts at a clock or input pin.
set ::clock_tree_built 1
set file [open $sdc_func]
set constraints [read $file]
close $file
set view_sdc $handoff_dir/view_$corner.sdc
set file [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $file $line
    }
}
close $file
read_sdc $view_sdc
file delete $view_sdc

# Write the corner's Liberty view
set lib_file $handoff_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $lib_file
puts "handoff: $lib_file"

# Write the corner-free views once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    file copy -force $build_dir/final.gds $handoff_dir/$design.gds
    puts "handoff: LEF, netlist and GDS written"
}
puts "handoff: $corner done"
