# percale_enc routed repair

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -global_routing

# Count what the routed design misses
proc routed_misses {} {
    set misses [dict create]
    foreach corner [dict keys $::corner_libs] {
        set scene [sta::find_scene $corner]
        dict set misses setup_$corner [expr {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0}]
        dict set misses hold_$corner [expr {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0}]
    }

    # Count the limits with the test controls free too
    # Case analysis leaves their nets' slews and loads unchecked, but the nets switch between the modes.
    # Reading the constraints again puts the case analysis back.
    unset_case_analysis [get_ports $::case_ports]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $::build_dir/eco_limits.rpt
    read_sdc $::sdc_func
    return $misses
}

# Repair on extracted wires in rounds
# The global-route estimate misses the detours that long nets take through the column slot, so every round reads
# the extracted wires, repairs what misses on them and routes the changed nets again, until a round finds nothing.
# Fill is taken out and put back, because new cells need its sites.
for {set round 1} {1} {incr round} {
    read_extracted_parasitics $build_dir/eco_$round
    set misses [routed_misses]
    puts "eco: round $round, extracted, [join [lmap {name count} $misses {format "%s %d" $name $count}] {, }]"
    file rename -force $build_dir/eco_limits.rpt $build_dir/eco_limits_$round.rpt
    if {$round > 1 && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
        puts "eco: nothing left to repair"
        break
    }
    if {$round > $eco_rounds} {
        puts "eco: misses left after $eco_rounds rounds"
        break
    }
    remove_fillers
    global_route -start_incremental

    # Give back the area of buffers and sizes that paths with slack do not need
    # Only the first round does it, on the first extraction, and it keeps the margin that the extraction's
    # correlation with sign-off asks for.
    if {$round == 1} {
        repair_timing -recover_power 100 -setup_margin $recovery_setup_margin
    }
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    run_hook repair_ports
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    buffer_lone_ports eco_$round
    detailed_placement
    global_route -end_incremental
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $build_dir/eco_drc_$round.rpt -verbose 1
}

# Check the result
detailed_route -check_only -output_drc $build_dir/eco_drc_check.rpt
set report [open $build_dir/eco_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
report_clock_tree eco
report_stage eco ""

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
puts "eco: done"
