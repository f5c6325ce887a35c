# percale_enc routing

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func

# Route globally with room kept on the lower layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt
puts "route: global route done"

# Protect gates against antenna charge
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
puts "route: antennas repaired on the global routes"

# Repair setup on the global routes where it misses
estimate_parasitics -global_routing
report_stage route_global ""
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage route_repaired ""
}

# Fill the rows before the detailed route
# Plain fill cells only, because the kit's decap cells break its Metal1 spacing rule (M1.b).
filler_placement $fill_cells
check_placement -verbose

# Route in detail on the signal layers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build_dir/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $build_dir/route_drc_check.rpt
set report [open $build_dir/route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: detailed route done, $violations violations"

# Check antennas and wiring
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: $antennas antenna violations"
set wiring [check_wiring]
puts "route: $wiring wiring faults"

estimate_parasitics -global_routing
report_clock_tree route
report_stage route ""

write_db $build_dir/route.odb
write_def $build_dir/route.def
puts "route: done"
