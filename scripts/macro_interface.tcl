# SRAM interface timing

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]

set corner $::env(MACRO_CORNER)
set spef_file $::env(MACRO_SPEF)
set report_file $::env(MACRO_REPORT)
set pin_groups {A_DIN A_BM A_ADDR A_MEN A_WEN A_REN}
set chain_cells {sg13g2_buf_* sg13g2_dlygate*}

# Read the corner's views and the routed layout
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# Scale the nominal extraction to the corner
set file [open $spef_file]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance_scale $corner] PF" scaled]} {
    error "macro: $spef_file gives capacitance in another unit"
}
set scaled_file $build_dir/macro_interface.$corner.spef
set file [open $scaled_file w]
puts -nonewline $file $scaled
close $file
read_spef -corner $corner $scaled_file
file delete $scaled_file
set ::clock_tree_built 1
read_sdc $sdc_func
puts "macro: $corner corner read"

# Count the buffers and delay cells in front of a pin
# Only cells that drive this pin alone belong to its chain.
proc chain_length {pin} {
    set length 0
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            break
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        set known 0
        foreach pattern $::chain_cells {
            set known [expr {$known || [string match $pattern $master]}]
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $drivers] -filter "direction == input"]
        if {!$known || [llength $loads] != 1} {
            break
        }
        incr length
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $length
}

# Find the worst slack of a list of paths
proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "macro: no timed path"
    }
    return $worst
}

# Report each group of SRAM inputs
set macros [get_cells -filter "ref_name == $sram_master"]
if {[llength $macros] != $macro_count} {
    error "macro: found [llength $macros] SRAMs, expected $macro_count"
}
set report [open $report_file w]
puts $report [format "%-6s %-8s %5s %10s %10s  %s" corner pins count hold_ns setup_ns "cells in front of each pin"]
foreach group $pin_groups {
    set pins [get_pins -of_objects $macros -filter "direction == input && name =~ $group*"]
    set lengths [dict create]
    foreach pin $pins {
        dict incr lengths [chain_length $pin]
    }
    set hold [worst_slack [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]]
    set setup [worst_slack [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]]
    set histogram [join [lmap length [lsort -integer [dict keys $lengths]] {format "%d:%d" $length [dict get $lengths $length]}] " "]
    puts $report [format "%-6s %-8s %5d %+10.3f %+10.3f  %s" $corner $group [llength $pins] $hold $setup $histogram]
}

# Report the read paths out of the SRAMs
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set setup [worst_slack [find_timing_paths -path_delay max -through $outputs -group_path_count 10 -endpoint_path_count 1]]
set hold [worst_slack [find_timing_paths -path_delay min -through $outputs -group_path_count 10 -endpoint_path_count 1]]
puts $report [format "%-6s %-8s %5d %+10.3f %+10.3f  %s" $corner A_DOUT [llength $outputs] $hold $setup "read paths out of the SRAMs"]
close $report
puts "macro: $corner written to $report_file"
