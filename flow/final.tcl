# percale_enc final views

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func

# Check the routed design once more
check_placement -verbose
set antennas [check_antennas]
set wiring [check_wiring]
puts "final: $antennas antenna violations, $wiring wiring faults"

# Tie every supply pin, late cells' included
global_connect

# Write the netlist, the DEF and the checkpoint
write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb
puts "final: netlist, DEF and checkpoint written"

# Merge the GDS and draw the layout
set stream_script [file join $project_dir flow stream.py]
set klayout_tech [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech]
set cell_gds [list $pdk_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk_dir/sg13g2_sram/gds/$sram_master.gds]
set output [exec -ignorestderr $python_exe $stream_script $design $build_dir/final.def $build_dir/final.gds \
    $build_dir/final.png $klayout_tech [join [list $tech_lef $cell_lef $sram_lef] ,] [join $cell_gds ,] $picture_width]
puts $output
puts "final: done"
