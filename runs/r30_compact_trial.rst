Run 30: release 2.0 trial layout and the read choice
====================================================

This run lays out the compact derivative at the RTL of commit 1a21a02 on
the planned outline (720,000 um2 of routed cells, die 2,608.6 x
1,304.3 um) to decide the SRAM read and to measure the routed cell area
on which the outline is frozen. Command: ``make compact-final`` and
``make compact-macro-interface``, four threads, from an empty build folder.
The whole flow took about five minutes.

Synthesis and placement
-----------------------

Synthesis at 8.695 ns gives 29,273 cells by its own count (6,347
registers) with 0.12 ns to spare by its own estimate. Sign-off counts
29,269 synthesized cells (run 31), against 30,179 for release 1.2
(``runs/signoff.csv``), because the write, mask and capture registers
halve with the macro count. The four
1024x64 macros take 1,055,785 um2. Global placement, with scan flops,
clock gates, OCV and the specification's uncertainty, ended at an overflow
of 0.096 with setup +0.178 ns at the slow corner (ideal clocks), and after
detailed placement with the 301 spare cells +0.175 ns. The placed cell
area is 660,440 um2, 87.3% of the 756,169 um2 that the specification's
die limit allows.

The west strip holds the input, both encoders, the register file and the
sequencer (363,691 um2 of cells, 62.8% of the region), the east strip the
frame builder and the modulator (199,894 um2, 34.5%), and each pin channel
about 30,000 um2 (7.5%).

Clock tree and the read
-----------------------

=====================================  ===============
Figure after the tree (slow, late)     Value
=====================================  ===============
Insertion                              2.305 ns
Skew with the SRAMs                    0.521 ns
Gate clock pins                        0.716 to 0.754 ns
SRAM clock pins ahead of the flops     0.251 ns
Flops behind a gate                    5,580 of 5,666 (98.5%)
Setup / hold, slow                     +0.586 / +0.054 ns
Hold, fast                             -0.030 ns (repaired later)
=====================================  ===============

After routing and the repair on extracted wires, ``make
compact-macro-interface`` reads the SRAM pins on the hand-off extraction
with propagated clocks:

.. code-block:: text

   corner pins     count    hold_ns   setup_ns
   slow   A_DOUT     256     +6.591     +0.574  read paths out of the SRAMs
   slow   A_DIN      256     +0.239     +6.814
   slow   A_ADDR      40     +0.516     +5.635
   fast   A_DIN      256     +0.114     +7.748

The read paths keep +0.574 ns at the slow corner with OCV, above the
+0.3 ns below which the derivative would have taken the two-cycle read.
The one-cycle read stays and the RTL is frozen at 1a21a02 (design review
CD-4).

Route and area
--------------

Global routing ended without a congestion report. The detailed route had 0
violations, 0 antenna violations and 0 wiring faults. The repair on
extracted wires left setup +0.517 ns and hold +0.203 ns at slow, +0.088 ns
of hold at fast. The routed cell area (fill aside) is 677,947 um2. At 56%
with the four macros it gives a die of 2,578.6 x 1,289.3 um
(3,324,589 um2), which ``compact/flow/config.tcl`` now holds. Run 31 lays
the derivative out on it.

Not run here: sign-off, the own checks and the power figures, which run 31
gives on the frozen outline.
