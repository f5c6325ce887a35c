# percale_enc hand-off views

source [file join [file dirname [info script]] config.tcl]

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

# Extract the routed wires at this corner's capacitance
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/$design.nominal.spef
set file [open $handoff_dir/$design.nominal.spef]
set text [read $file]
close $file
file delete $handoff_dir/$design.nominal.spef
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
    file copy -force $project_dir/constraints/func.sdc $handoff_dir/${design}_func.sdc
    file copy -force $project_dir/constraints/shift.sdc $handoff_dir/${design}_shift.sdc
    puts "handoff: LEF, netlist, GDS and constraints written"
}
puts "handoff: $corner done"
