# percale_enc detailed placement

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/scan_stitch.odb
read_sdc $sdc_func

# Check the constraints with the chains stitched
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Repair the scan nets, then legalize
estimate_parasitics -placement
repair_design
run_hook repair_ports
remove_unloaded_cells place
share_ties place_detail

# Add the spare cells of a grade that plans them
if {[info exists spare_groups]} {
    source [file join $project_dir flow spares.tcl]
}

# Buffer the scan ports that the chains joined, and any port that the repairs left bare
buffer_lone_ports place_detail
global_connect
detailed_placement
check_placement -verbose
puts "place: legal"
report_ties place_detail

report_stage place_detail

# Save the checkpoint, the DEF for sign-off and the netlist for the proof
write_db $build_dir/place_detail.odb
write_def $build_dir/place_detail.def
write_verilog $build_dir/place_detail.v
puts "place: detail done"
