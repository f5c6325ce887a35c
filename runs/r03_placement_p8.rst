Run 3: placement at P = 8
=========================

With ``PARALLEL_CODEWORDS`` = 8 (run 1) the same flow reached detailed
placement with setup met by a wide margin at the slow corner, with scan
flops, the six clock gates, 5% OCV and the specification's uncertainty.
Clocks are still ideal, so these figures carry no clock tree and no
trunk-to-leaf latency gap yet.

=============================  ===========================
Figure                         Value
=============================  ===========================
Cells after synthesis          30,190 (7,230 registers)
Cell area after placement      708,164 um2
Macro area                     1,200,819 um2
Utilization after placement    60.2%
Setup WNS / TNS                +1.035 ns / 0
Hold WNS (ideal clocks)        -0.734 ns (SRAM inputs)
Scan chains                    8 x 815 to 817 on ch_clk, 350 and 351 on fab_clk
=============================  ===========================

Worst setup paths (``build/percale_enc/place_detail.paths.rpt``):

=========  ==================================  ==================================  =======
Group      Start                               End                                 Slack
=========  ==================================  ==================================  =======
ch_clk     ``u_buffer.u_bank1_macro1`` A_DOUT  ``u_buffer.u_bank1.capture[107]``   +1.04
crossing   ``fab_rst_n``                       ``u_fab_reset_to_ch.stage1_q``      +1.75
fab_clk    ``ahb_hsize[0]``                    ``u_regs.read_phase``               +2.69
=========  ==================================  ==================================  =======

Both clocks are within 5% of their periods (the bar for this stage is WNS at
least -0.43 ns on ``ch_clk`` and -0.50 ns on ``fab_clk``), so no RTL change
was needed for timing at this stage. The SRAM read capture is the
binding path, as the plan's budget predicted (about 1.4 ns with equal
clock arrival); the tree's 0.2 ns macro clock lead is meant to add to it.
