Run 16: release 1.0
===================

Three runs on the layout of commit 056ccd0, whose DEF is byte for byte
that of run 15, since synthesis, the flow and the constraints did not
change, now signed off with the installed kit's Liberty.

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
   056ccd0 with an empty ``build/``: synthesis, every layout stage, the
   whole sign-off and the own checks.
2. ``make handoff``, ``make check-handoff`` and ``make check-handoff-bad``
   in the same clone after it was brought to commit 8dab09a. None of the
   later commits touches synthesis, the flow or the constraints, so make
   rebuilt no stage and the views come from the signed-off layout.
3. ``signoff run signoff/percale_enc.toml --release`` in the working tree,
   on the same layout, with every commit up to the release in place.

Liberty
-------

Sign-off had been reading the flow platform's copy of the cell and SRAM
Liberty (revision 0.1.3), while synthesis, the layout stages, the own
clock check and the hand-off views read the installed kit's (revision
0.1.4). The first check of the hand-off views found the two 356 ps apart
in func setup at the slow corner. ``signoff/percale_enc.toml`` now names
the kit's files for every corner and for the SRAM, so one Liberty serves
the whole project. On the same layout that moved sign-off's setup slack
from +1.131 to +0.849 ns and its hold slack from +0.103 to +0.074 ns.

Sign-off, clean checkout
------------------------

::

   PASS  bench        15 of 15 items passed, 153 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  lvs          10 of 10 items passed, 749 s
   PASS  rtl          6 of 6 items passed, 927 s
   PASS  coverage     3 of 3 items passed, 929 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  gatesim      22 of 22 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2156 s
   OPEN  mutants      1 of 2 items passed, 2385 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN percale_enc (not signed off): 27 passed; open: mutants;
         not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` has nothing to compare with in a clone and passes in the working
tree. The own checks all passed: ``scan_shift_sim: PASS, 10 of 10 chains
shift``, ``xcheck: PASS`` on the RTL and on the placed netlist,
``clock-report: PASS in both modes at every corner, on extracted
parasitics`` and ``tm2: PASS``. ``make signoff`` ended with exit code 0.

Hand-off
--------

``make check-handoff`` passed against this run. Every constraint of the
hand-off SDC matched an object in OpenSTA, and the slacks agree with
sign-off's:

=============  =======================  ======================
Mode, corner   Setup, views / sign-off  Hold, views / sign-off
=============  =======================  ======================
func, slow     +0.775 / +0.849 ns       +0.263 / +0.300 ns
func, fast     +1.976 / +1.978 ns       +0.124 / +0.128 ns
shift, slow    +4.623 / +4.686 ns       +0.263 / +0.300 ns
shift, fast    +7.824 / +7.830 ns       +0.069 / +0.074 ns
=============  =======================  ======================

The tolerance is 2% of the shortest period (174 ps in func). The views
read lower in every case. The output budgets lose the credit for the clock
path shared with the reference register, and the worst func path's data
arrives 101 ps later in the views' session, whose cause was not traced.
The netlist is the routed one cell for cell, the LEF's 169 pins match the
GDS, and the Liberty arcs match sign-off's figures within 80 ps a port
group (doc/integration.rst, *Liberty figures*). ``make check-handoff-bad``
caught all four planted faults. ``PROVENANCE.txt`` beside the views names
the commit (8dab09a, no uncommitted changes) and this run.

Release verdict
---------------

The release run at commit 29904e2, with run 16's figures recorded:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  mutants      1 of 2 items passed, 1384 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL percale_enc (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

A release allows no pending item, so ``mutants`` fails there where a
normal run shows it open. An earlier release run at commit 64cefb4, started
before ``runs/signoff.csv`` held run 16's figures, also failed ``record``,
which compared its setup slack (+0.849 ns) with run 15's (+1.131 ns).

Figures against the README
--------------------------

=============================================  ==============  ==============
Figure                                         Run 15          Run 16
=============================================  ==============  ==============
Setup WNS, slow, 5% OCV                        +1.131 ns       +0.849 ns
Hold WNS, every corner and mode                +0.103 ns       +0.074 ns
Synthesized cells                              29,793          29,793
Routed cell area                               772,633 um2     772,633 um2
Utilization                                    56.0%           56.0%
Power, workload, typ                           42.5 mW         42.9 mW
Static IR drop VDD, VSS                        0.052%, 0.079%  0.053%, 0.079%
ch_clk insertion, own check, slow              2.330 ns        2.330 ns
ch_clk skew with SRAMs, own check              0.359 ns        0.359 ns
Gate clock pins, own check                     44 ps           44 ps
Gated share of ch_clk flops                    98.8%           98.8%
Worst gate enable slack, slow, OCV             +5.36 ns        +5.36 ns
Mutants caught, all                            23 of 30        23 of 30
=============================================  ==============  ==============

Only the figures that rest on the Liberty moved. The README gave run 15's
figures until this run and gives run 16's now.

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from run 16's timing reports.

::

   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ==================================================================
   check  mode   corner           slack ns  group         startpoint                                  endpoint                                                 largest stage ns
   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ==================================================================
   hold   func   fast_1p32V_m40C  +0.128    ch_clk        u_buffer.u_bank0.macro_mask[37]$_DFF_PP0_   u_buffer.u_bank0.macro_mask[36]$_DFF_PP0_                u_buffer.u_bank0.macro_mask[37]$_DFF_PP0_ (sg13g2_sdfrbpq_1) 0.141
   hold   func   slow_1p08V_125C  +0.300    ch_clk        u_buffer.u_bank0.macro_mask[86]$_DFF_PP0_   u_buffer.u_bank0_macro1.u_macro                          hold12452 (sg13g2_dlygate4sd3_1) 0.568
   hold   func   typ_1p20V_25C    +0.221    ch_clk        u_buffer.u_bank1.macro_data[133]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro                          hold12114 (sg13g2_dlygate4sd3_1) 0.354
   hold   shift  fast_1p32V_m40C  +0.074    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage1_q$_DFF_PN0_                       load_slew8101 (sg13g2_buf_4) 0.069
   hold   shift  slow_1p08V_125C  +0.300    ch_clk        u_buffer.u_bank0.macro_mask[86]$_DFF_PP0_   u_buffer.u_bank0_macro1.u_macro                          hold12452 (sg13g2_dlygate4sd3_1) 0.568
   hold   shift  typ_1p20V_25C    +0.174    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage1_q$_DFF_PN0_                       load_slew8101 (sg13g2_buf_4) 0.110
   setup  func   fast_1p32V_m40C  +1.978    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_                     rebuffer4333 (sg13g2_buf_8) 0.060
   setup  func   slow_1p08V_125C  +0.849    ch_clk        u_ldc.read_byte_q[24]$_DFFE_PP0P_           u_ldc.g_encoder[4].u_encoder.remainder[212]$_DFFE_PP0P_  u_ldc.read_byte_q[24]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) 0.983
   setup  func   typ_1p20V_25C    +1.700    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_                     rebuffer4333 (sg13g2_buf_8) 0.095
   setup  shift  fast_1p32V_m40C  +7.830    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.150
   setup  shift  slow_1p08V_125C  +4.686    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.381
   setup  shift  typ_1p20V_25C    +6.698    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_                     max_cap8834 (sg13g2_buf_1) 0.237
   =====  =====  ===============  ========  ============  ==========================================  =======================================================  ==================================================================

The cells that the flow added are those of run 15, since the layout is
the same: 1,365 in the clock tree, 3,506 for hold, 5,185 for setup and
1,197 for slew, capacitance and fanout, with 121 port buffers and 11
antenna diodes (``runs/r15_clean_signoff.rst``).
