# percale_enc routed repair

source [file join [file dirname [info script]] config.tcl]

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -global_routing

# Time the extracted wires where a sign-off run has left them
# The estimate from the global routes misses the detours that long nets take through the column slot,
# so the last repair is judged on the extracted parasitics of each corner when ECO_PARASITICS names their folder.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach corner [dict keys $corner_libs] {
        set spef [lindex [glob $::env(ECO_PARASITICS)/${corner}_*.spef] 0]
        read_spef -corner $corner $spef
        puts "eco: $corner parasitics from $spef"
    }
}

# Count what the route left
proc routed_misses {} {
    set misses [dict create]
    foreach corner [dict keys $::corner_libs] {
        set scene [sta::find_scene $corner]
        dict set misses setup_$corner [expr {[sta::worst_slack_scene $scene max] < 0}]
        dict set misses hold_$corner [expr {[sta::worst_slack_scene $scene min] < 0}]
    }
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    return $misses
}
set misses [routed_misses]
puts "eco: before, [join [lmap {name count} $misses {format "%s %d" $name $count}] {, }]"
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/eco_limits_before.rpt

# Repair on the routed database where anything misses
# Fill is taken out and put back, because new cells need its sites, and only the nets that changed are routed again.
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $build_dir/eco_drc.rpt -verbose 1
    estimate_parasitics -global_routing
    set misses [routed_misses]
    puts "eco: after, [join [lmap {name count} $misses {format "%s %d" $name $count}] {, }]"
} else {
    puts "eco: nothing to repair"
}

# Check the result
detailed_route -check_only -output_drc $build_dir/eco_drc_check.rpt
set report [open $build_dir/eco_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/eco_limits.rpt
report_clock_tree eco
report_stage eco ""

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
puts "eco: done"
