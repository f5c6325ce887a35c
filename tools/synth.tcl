# percale_enc synthesis

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# Pin threads so that a rerun gives the same netlist
set_thread_count 4

# Read libraries, cells first so that they set the units
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(MACRO_LIB)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register by name, stored true, for the RTL check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# Name the bits of unpacked arrays over the whole array, element 0 in the top bits, as the sign-off
# RTL reader does. Named by element, flag_q[0] of a one-bit array [0:7] would meet the reader's
# flag_q[0], which is element 7, and the RTL check would compare the wrong registers.
set rtl_options [list -top $::env(SYNTH_TOP) -arrays bits]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options $rtl_files
set_reset_inputs {ch_rst_n fab_rst_n}
link_design $::env(SYNTH_TOP)

# Keep the regional clock gates, even where an enable is constant
set_dont_touch [get_cells {u_cg_ldc u_cg_bis u_cg_bank0 u_cg_bank1 u_cg_frame u_cg_mod}]

# Constrain with the functional mode
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Synthesize flat, with stages for the equivalence proof
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist -flat $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
