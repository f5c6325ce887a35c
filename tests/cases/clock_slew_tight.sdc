# Functional constraints with a clock slew limit that no tree meets

source constraints/func.sdc

# Limit ch_clk slew to 20 ps, far under any buffer's output edge
set_max_transition -clock_path 0.020 [get_clocks ch_clk]
