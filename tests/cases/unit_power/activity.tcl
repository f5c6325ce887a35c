set "::so::activity(ch_clk)" {2.3e+08 0.5}
set "::so::activity(u_cg_ldc.u_cell.GATE)" {1000 0.5}
set "::so::activity(u_cg_ldc.u_cell.GCLK)" {1.15e+08 0.25}
set "::so::activity(u_ldc.r_q.Q)" {5.75e+06 0.5}
