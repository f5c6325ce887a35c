# Release 1.5's functional constraints with exceptions on three load gate enables

source fast_lp/constraints/func.sdc

# Give one remainder gate's enable two cycles
set_multicycle_path -setup 2 -to [get_pins {u_ldc.g_encoder\[3\].u_encoder.u_load_gate.u_cell/GATE}]
set_multicycle_path -hold 1 -to [get_pins {u_ldc.g_encoder\[3\].u_encoder.u_load_gate.u_cell/GATE}]

# Leave bank 1's capture gate enable untimed
set_false_path -to [get_pins u_buffer.u_bank1.g_capture[2].u_capture.u_load_gate.u_cell/GATE]

# Bound one FIFO entry gate's enable by a path delay in place of fab_clk
set_max_delay 6.0 -to [get_pins {u_stream_in.g_entry\[5\].u_entry.u_load_gate.u_cell/GATE}]
