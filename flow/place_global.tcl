# percale_enc global placement

source [file join [file dirname [info script]] config.tcl]

open_stage $build_dir/pdn.odb
read_sdc $sdc_func

# Check the constraints before placing
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
puts "place: global placement done"

# Buffer the ports, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
run_hook repair_ports
puts "place: design repaired"

report_stage place_global

write_db $build_dir/place_global.odb
puts "place: global done"
