# percale_enc functional mode, 138 MHz speed grade (release 1.3)
# Release 1.1's functional constraints with ch_clk at 7.246 ns, its setup uncertainty at 3% of the period,
# and the crossings and the channel reset bounded under one ch_clk cycle.

# ch_clk
create_clock -name ch_clk -period 7.246 [get_ports ch_clk]
set_clock_uncertainty -setup 0.217 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ch_clk]

# fab_clk
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan and test controls off in this mode, which has no shift and no reset bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# AXI4-Stream on fab_clk
set outside [at_mean_arrival fab_clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 4.5 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# AHB-Lite and interrupt on fab_clk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$outside -max 5.5 $ahb_in
set_input_delay {*}$outside -min 0.0 $ahb_in
set_output_delay {*}$outside -max 5.0 $ahb_out
set_output_delay {*}$outside -min 0.0 $ahb_out

# Fabric reset, released synchronously to fab_clk and timed for recovery and removal
set_input_delay {*}$outside -max 5.5 [get_ports fab_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports fab_rst_n]

# SRAM reads
# Each macro's word is captured at the second edge after its read, because the macro's clock to output takes
# nearly the whole cycle. No macro is accessed in the cycle after a read, so its output holds until then. The
# RTL checks both in percale_bank, in every bench run: a_read_spacing (no access in the cycle after a read) and
# a_capture_edge (each capture register loads exactly two edges after its macro's read).
set sram_clocks [get_pins u_buffer.u_bank*_macro*.u_macro/A_CLK]
set sram_captures [get_cells u_buffer.u_bank*.read_data*]
set_multicycle_path 2 -setup -from $sram_clocks -to $sram_captures
set_multicycle_path 1 -hold -from $sram_clocks -to $sram_captures

# Channel output on ch_clk
set outside [at_mean_arrival ch_clk]
set chan_out [get_ports {chan_bits[*] chan_frame chan_valid}]
set_output_delay {*}$outside -max 3.3 $chan_out
set_output_delay {*}$outside -min 0.0 $chan_out

# Channel reset
# ch_rst_n is asynchronous and enters only through its reset synchronizer. The bound times the pin's rise into
# the synchronizer's clear pins, whose recovery check it replaces, under one ch_clk cycle (7.246 ns). The timer
# follows no clear arc, so a fall ends at those pins, and its way on through the synchronizer's clear and OR gate,
# the reset tree, the east repeater's clear and the output registers' clears to chan_* is not bounded here. Timed
# with the clear arcs (make fast-reset-latency), chan_* are 0 at most 7.39 ns after the fall at the slow corner,
# more than one cycle. Hold is dropped, since it has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports ch_rst_n]
set_false_path -hold -from [get_ports ch_rst_n]

# Crossings between ch_clk and fab_clk
# The clocks are asynchronous. Every path between them ends on a synchronizer's first stage (stream FIFO Gray
# pointers, reset synchronizers, record bit, discard toggle, status levels and event toggles) or on a FIFO word
# that a synchronized pointer qualifies. Bound each at 6.0 ns, under the shorter period (ch_clk, 7.246 ns), so
# that the bits of a Gray pointer land within one destination cycle of each other in either direction, and
# drop hold, which an asynchronous capture lacks.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks ch_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks fab_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ch_clk]

# fab_rst_n is a single level into its channel synchronizer, with no partner bit to land beside. Its input budget
# (5.5 ns after the fabric registers' clock, about 6.2 ns from the clock pin) leaves no room under 6.0 ns, so it is
# bounded at 7.0 ns instead, which still lands it within one ch_clk cycle of that edge.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports fab_rst_n] -to [get_clocks ch_clk]

# Scan ports on their chains' clocks
# The chains do not shift in this mode, so the budget is loose, but every scan endpoint stays timed.
set ch_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ch_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 4.0 $ch_scan_in
set_input_delay {*}$outside -min 0.0 $ch_scan_in
set_output_delay {*}$outside -max 4.0 $ch_scan_out
set_output_delay {*}$outside -min 0.0 $ch_scan_out

set fab_scan_in [get_ports {scan_in[8] scan_in[9]}]
set fab_scan_out [get_ports {scan_out[8] scan_out[9]}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 4.0 $fab_scan_in
set_input_delay {*}$outside -min 0.0 $fab_scan_in
set_output_delay {*}$outside -max 4.0 $fab_scan_out
set_output_delay {*}$outside -min 0.0 $fab_scan_out
