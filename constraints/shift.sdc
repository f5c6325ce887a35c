# percale_enc scan shift mode

# ch_clk pin, 25 MHz shift clock
create_clock -name ch_clk -period 40.0 [get_ports ch_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ch_clk]

# fab_clk pin, 25 MHz shift clock
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold shift on and the reset synchronizers bypassed, so that every register shifts and scan controls every reset
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axis_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Ports on the fab_clk pin
# Chains 8 and 9 hold the fab_clk registers.
set outside [at_mean_arrival fab_clk]
set fab_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[8] scan_in[9]}]
set fab_out [get_ports {s_axis_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[8] scan_out[9]}]
set_input_delay {*}$outside -max 10.0 $fab_in
set_input_delay {*}$outside -min 0.0 $fab_in
set_output_delay {*}$outside -max 10.0 $fab_out
set_output_delay {*}$outside -min 0.0 $fab_out

# Ports on the ch_clk pin
# Chains 0 to 7 hold the ch_clk registers. ch_rst_n reaches every ch_clk register through the reset bypass here.
set outside [at_mean_arrival ch_clk]
set ch_in [get_ports {ch_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ch_out [get_ports {chan_bits[*] chan_frame chan_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $ch_in
set_input_delay {*}$outside -min 0.0 $ch_in
set_output_delay {*}$outside -max 10.0 $ch_out
set_output_delay {*}$outside -min 0.0 $ch_out

# Crossings between ch_clk and fab_clk
# The pins are driven apart and no chain crosses between them, so only functional crossing logic joins the two
# clocks here. Bound it at half the shift period, which covers the 10 ns input budget of a reset that enters
# the other domain's synchronizer, and drop hold, which an asynchronous capture lacks.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks ch_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks fab_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ch_clk]
