set "::so::activity(ch_clk)" {2.3e+08 0.5}
set "::so::activity(u_cg_ldc.u_cell.GATE)" {1000 0.5}
set "::so::activity(u_cg_ldc.u_cell.GCLK)" {1.15e+08 0.25}
set "::so::activity(u_ldc.r_q.Q)" {5.75e+06 0.5}
set "::so::activity(u_ldc.g_encoder\[0\].u_encoder.u_load_gate.u_cell.GATE)" {2e+06 0.1}
set "::so::activity(u_ldc.g_encoder\[0\].u_encoder.u_load_gate.u_cell.GCLK)" {1.15e+07 0.025}
set "::so::activity(u_ldc.g_encoder\[0\].u_encoder.remainder\[0\].Q)" {575000 0.5}
