Run 2: first placement on the designed floorplan
================================================

The first complete RTL (``P`` = 4) went through synthesis, floorplan, grid,
scan swap, global placement, scan stitching and detailed placement in
about 20 s.

=============================  ==========================
Figure                         Value
=============================  ==========================
Cells after synthesis          24,651 (6,043 registers)
Die                            2,533.2 x 1,266.6 um
Utilization after placement    60.0%
Setup WNS (ideal clocks)       +1.01 ns, TNS 0
Hold WNS (ideal clocks)        -0.74 ns (SRAM inputs)
=============================  ==========================

Worst setup paths:

======  ===============================  ==============================  =======
Clock   Start                            End                             Slack
======  ===============================  ==============================  =======
ch      SRAM ``A_DOUT``                  ``u_buffer.u_bankN.capture``    +1.05
fab     ``ahb_hsize[0]``                 ``u_regs.ahb_hreadyout``        +2.95
cross   ``fab_rst_n``                    ``u_fab_reset_to_ch.stage1_q``  +1.55
======  ===============================  ==============================  =======

The placed, scan-stitched netlist was proved equal to the RTL with
``scan_en`` held at 0. Shift mode is not covered by that proof. Hold is left
to the clock tree stage, since the clocks are still ideal here.
