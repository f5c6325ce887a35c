Run 15: whole sign-off from a clean checkout
============================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
eb463f0 with an empty ``build/``: synthesis, every layout stage, the whole
sign-off run and the own checks. It is the first whole run on the netlist
that names array bits as sign-off's RTL reader does (run 13), with the
placement stage removing cells that drove nothing, and on the bench of
run 14. The layout is byte for byte the one that the same flow built in
the working tree, whose whole run (``s14_whole``) gave the same figures.

::

   PASS  rtl          6 of 6 items passed, 919 s
   PASS  slack        42 of 42 items passed, 431 s
   PASS  clocks       16 of 16 items passed, 825 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  lvs          10 of 10 items passed, 612 s
   PASS  gatesim      22 of 22 items passed, 1978 s
   OPEN  mutants      1 of 2 items passed, 2226 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN percale_enc (not signed off): 27 passed; open: mutants;
         not applicable: lock, frozen, rebuilt, levels, faults, record

In the clone ``lock`` has no locked copy to compare with. In the working
tree it passes (2 of 2, run ``s14_whole``), where the only other failure
was ``record``, because the figures had moved. With ``lock`` the run has 28
checks passed, and ``mutants`` is the only open one. The ``goals`` check
holds the die to the locked 3,767,600 um2: the die is 3,767,512.5 um2.

The own checks all passed: scan shift through the 10 chains, the
four-state reset check on the RTL and the placed netlist, the clock
targets at every corner and mode on extracted parasitics, and the
TopMetal2 spacing. ``make signoff`` then stopped in ``record-figures``,
whose count of added cells knew no ``remap`` cells, which the repair
makes when it rebuilds a gate. After commit 605a6ea it was run again in
the same clone on the same layout.

Figures
-------

=============================================  ==============  ==============
Figure                                         Run 12          Run 15
=============================================  ==============  ==============
Setup WNS, slow, 5% OCV                        +0.915 ns       +1.131 ns
Hold WNS, every corner and mode                +0.120 ns       +0.103 ns
Synthesized cells                              30,182          29,793
Routed cell area                               775,669 um2     772,633 um2
Utilization                                    56.1%           56.0%
Wire length                                    3,659,290 um    3,728,843 um
Power, workload, typ                           42.3 mW         42.5 mW
Static IR drop VDD, VSS                        0.068%, 0.069%  0.052%, 0.079%
ch_clk insertion, own check, slow, extracted   2.239 ns        2.330 ns
ch_clk skew with SRAMs, same                   0.178 ns        0.359 ns
Gate clock pins, same                          48 ps           44 ps
Gated share of ch_clk flops                    98.8%           98.8%
Worst gate enable slack, slow, OCV             +5.39 ns        +5.36 ns
Mutants caught, all                            22 of 30        23 of 30
=============================================  ==============  ==============

The clock figures of run 12 are the own check's, rerun on that layout
with extracted parasitics. Sign-off's own ``clocks`` check reads a mean
``ch_clk`` latency of 2.036 ns and a skew of 0.213 ns at the slow corner,
without the SRAMs. The SRAM clock pins now lead the flops by up to
0.36 ns (0.12 ns in run 12), because the tree of the new netlist put the
bank roots earlier. That is within the 0.6 ns skew target, and it helps
hold into the SRAMs.

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from this run's timing reports. The
largest stage is the cell with the largest delay on the data path.

::

   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ===================================================================
   check  mode   corner           slack ns  group         startpoint                                  endpoint                                                 largest stage ns
   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ===================================================================
   hold   func   fast_1p32V_m40C  +0.144    ch_clk        u_buffer.u_bank1.macro_mask[110]$_DFF_PP0_  u_buffer.u_bank1.read_data[109]$_DFFE_PP0P_              u_buffer.u_bank1.macro_mask[110]$_DFF_PP0_ (sg13g2_sdfrbpq_1) 0.139
   hold   func   slow_1p08V_125C  +0.318    ch_clk        u_buffer.u_bank0.macro_data[252]$_DFF_PP0_  u_buffer.u_bank0_macro3.u_macro                          hold12964 (sg13g2_dlygate4sd3_1) 0.544
   hold   func   typ_1p20V_25C    +0.236    ch_clk        u_buffer.u_bank1.macro_data[184]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro                          hold12392 (sg13g2_dlygate4sd3_1) 0.349
   hold   shift  fast_1p32V_m40C  +0.103    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage1_q$_DFF_PN0_                       load_slew8101 (sg13g2_buf_4) 0.070
   hold   shift  slow_1p08V_125C  +0.318    ch_clk        u_buffer.u_bank0.macro_data[252]$_DFF_PP0_  u_buffer.u_bank0_macro3.u_macro                          hold12964 (sg13g2_dlygate4sd3_1) 0.544
   hold   shift  typ_1p20V_25C    +0.208    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage1_q$_DFF_PN0_                       load_slew8101 (sg13g2_buf_4) 0.111
   setup  func   fast_1p32V_m40C  +1.986    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_                     rebuffer4333 (sg13g2_buf_8) 0.059
   setup  func   slow_1p08V_125C  +1.131    ch_clk        u_ldc.read_byte_q[24]$_DFFE_PP0P_           u_ldc.g_encoder[4].u_encoder.remainder[212]$_DFFE_PP0P_  u_ldc.read_byte_q[24]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) 0.974
   setup  func   typ_1p20V_25C    +1.710    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_                     rebuffer4333 (sg13g2_buf_8) 0.094
   setup  shift  fast_1p32V_m40C  +7.856    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.149
   setup  shift  slow_1p08V_125C  +4.730    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.380
   setup  shift  typ_1p20V_25C    +6.731    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.236
   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ===================================================================

The worst functional setup path is the LDC read byte into an RS encoder's
remainder, where the byte's register drives the encoder's GF(256)
multipliers and its clock-to-output takes 0.974 ns. The ``path delay`` rows are the reset inputs into their
synchronizers under their maximum delay. Hold is closest on
``ch_rst_n`` into the channel reset synchronizer in shift mode, and at the
slow corner on bank 0's write data into SRAM 3, behind its delay cells.

Cells added after synthesis
---------------------------

Written by ``scripts/added_cells.py`` from the synthesized netlist and the
final DEF.

==================  ======  ==========
Kind                Cells   Area um2
==================  ======  ==========
clock tree          1,365   18,654
hold repair         3,506   41,490
setup repair        5,185   37,277
slew repair         478     4,104
capacitance repair  490     3,816
fanout repair       229     1,769
port buffers        121     1,020
antenna diodes      11      60
tie cells           1,144   8,303
resized             7,372
removed             2,467
==================  ======  ==========

Next for area and power
-----------------------

Hold repair is the largest addition, 5.4% of the cell area, and 1,113 of
its 1,309 chains end on SRAM data, mask and address pins. Clocking the
banks' write registers from a branch about 0.5 ns later would take most of
it for a few clock buffers, since the paths into those registers have
several nanoseconds of setup slack. The setup repair's 5,185 cells stand
on a block with 1.1 ns of setup slack. A recovery pass that removes
buffers on paths with slack, and a lower setup margin in the placement
repair, are the next attempts. Clock power is 9.7 mW of the 42.5 mW, and
sequential power 27.3 mW, so power follows the number of clocked
registers; the BIS and bank gates already close outside their phases.

Not checked
-----------

The equivalence checks compare functional mode only; shift mode rests on
the scan shift simulation. Sign-off's DRC did not check density.
Global routing ends with 662 edges over the capacity left after the layer
adjustments, by at most 7 tracks, and detailed routing is clean.
