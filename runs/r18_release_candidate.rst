Run 18: first layout of release 1.1
===================================

This run checked the layout of commit 30e4792, the flow that run 17
chose, as the first candidate for release 1.1. It missed only the cell-area aim, by 462 um2, and
run 20 replaced it with a layout that meets that aim too. The layout had:
SRAM clocks 0.5 ns ahead of the bank flops, bank trees 0.2 ns late, one
delay cell in front of each SRAM data, mask and address pin, hold repaired
once on extraction, tie cells shared, area recovered on the first
extraction and the placer's second timing repair kept alone. The RTL, the
testbench and the constraints are those of release 1.0.

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
   30e4792 with an empty ``build/``: synthesis, every layout stage, the
   whole sign-off, the own checks and the record figures.
2. ``make handoff``, ``make check-handoff`` and ``make check-handoff-bad``
   in the same clone.
3. ``signoff run signoff/percale_enc.toml --release`` in the same clone
   at commit f1a41d7, which adds the renewed ``runs/signoff.csv`` and
   trunk plan and changes nothing that the layout is built from.

Sign-off, clean checkout
------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 301 s
   PASS  power        4 of 4 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 600 s
   PASS  ir           2 of 2 items passed, 896 s
   PASS  lvs          10 of 10 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 2087 s
   PASS  gatesim      22 of 22 items passed, 2251 s
   OPEN  mutants      1 of 2 items passed, 2532 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (design, size, structure, antenna, crossings,
grid, placement, equiv, macros, bench, rtl, parasitics, electrical,
corners, coverage, constrained, exceptions, sdc, routing). The own checks
passed: ``scan_shift_sim: PASS, 10 of 10 chains shift``, ``xcheck: PASS``
on the RTL and on the placed netlist, ``clock-report: PASS in both modes
at every corner, on extracted parasitics`` and ``tm2: PASS``.
``make signoff`` ended with exit code 0.

Figures against release 1.0
---------------------------

=============================================  ==============  ==============
Figure                                         Release 1.0     First layout
                                               (run 16)        (run 18)
=============================================  ==============  ==============
Setup WNS, func, slow, 5% OCV                  +0.849 ns       +0.580 ns
Hold WNS, every corner and mode                +0.074 ns       +0.101 ns
Routed standard-cell area                      772,633 um2     740,462 um2
Cells added after synthesis                    12,529          8,122
SRAM input delay and hold repair cells         3,506           1,205
Tie cells added                                1,144           152
Power, workload, typ                           42.9 mW         42.5 mW
Static IR drop VDD, VSS                        0.053%, 0.079%  0.061%, 0.062%
ch_clk insertion, own check, slow              2.330 ns        2.501 ns
ch_clk skew with SRAMs, own check, slow        0.359 ns        0.560 ns
Gate clock pins, own check                     44 ps           43 ps
Gated share of ch_clk flops                    98.8%           98.8%
Worst gate enable slack, slow, OCV             +5.36 ns        +4.91 ns
Utilization                                    56.0%           55.1%
Mutants caught, all                            23 of 30        23 of 30
=============================================  ==============  ==============

The worst func setup path at the slow corner is now the ``fab_rst_n``
input into its synchronizer under its 8 ns maximum delay (+0.580 ns). The
worst ``ch_clk`` path, an LDC byte into an RS encoder's remainder, keeps
+0.971 ns. Skew and insertion rose by the SRAM lead and the bank trees' lag,
which the SRAM interface spends on purpose (``doc/plan.rst``, section
*SRAM interface*).

SRAM interface
--------------

``make macro-interface`` on the hand-off extraction, the worst slack of
each pin group and the cells in front of each pin (buffers and delay cells
that drive that pin alone, the designed delay cell included):

======  ============  ==========================  ==========================
Corner  Pins          Release 1.0: hold, setup,   Run 18: hold, setup,
                                   cells per pin          cells per pin
======  ============  ==========================  ==========================
slow    A_DIN (512)   +0.301, +6.946, 2 to 5      +0.186, +6.730, 1 (491), 2
slow    A_BM (512)    +0.300, +7.023, 2 to 5      +0.180, +6.442, 1 (504), 2
                                                  to 3
slow    A_ADDR (72)   +0.350, +7.169, 1 to 5      +0.303, +5.803, 1 to 3
slow    enables (24)  +0.374, +6.466, 0 to 4      +0.268, +6.393, 0
fast    A_DIN         +0.173, +7.698              +0.117, +7.688
fast    A_BM          +0.173, +7.716              +0.118, +7.548
fast    A_ADDR        +0.178, +7.848              +0.156, +7.365
fast    enables       +0.170, +7.573              +0.110, +7.578
slow    read paths    setup +1.157                setup +1.342
fast    read paths    setup +5.801                setup +5.877
======  ============  ==========================  ==========================

The hold slack left on the data and mask pins fell from about 0.30 ns to
0.18 ns at the slow corner, since one delay cell now covers what two to
five did. The read paths out of the SRAMs gained 0.19 ns at the slow
corner from the earlier SRAM clock.

Power
-----

Sign-off's power on the workload (``test=workload,seed=1``, typical
corner), split as sign-off splits it. The two middle columns are
``signoff run --only power`` on the layouts of the commits named.

=============  ===========  ==============  ==============  ===========
Power mW       Release 1.0  SRAM interface  Ties, 0.5 ns    Run 18
                            and recovery    lead, address
                            (7703375)       cell (039a5c2)
=============  ===========  ==============  ==============  ===========
Clock          9.917        9.949           9.693           9.836
Sequential     27.321       27.267          27.276          27.279
Combinational  3.788        3.608           3.578           3.564
SRAMs          1.841        1.841           1.841           1.841
Total          42.866       42.665          42.387          42.519
=============  ===========  ==============  ==============  ===========

The SRAM interface and the recovery took 0.18 mW of combinational power,
with about 2,000 fewer hold cells switching with the write data, while the
bank trees' padding added 0.03 mW of clock power. The 0.5 ns lead, the
address delay cell and the shared ties took 0.26 mW of clock power off,
and keeping the placer's second buffering pass alone put 0.14 mW of it
back. Both trees were built over a different placement, and neither change
was traced to single buffers. Sequential power follows the 7,230 registers and did
not move.

Cells added after synthesis
---------------------------

Written by ``scripts/added_cells.py`` from the synthesized netlist and the
final DEF.

==================  ======  ==========
Kind                Cells   Area um2
==================  ======  ==========
clock tree          1,357   18,247
SRAM input delays   1,096   17,897
hold repair         109     860
setup repair        4,381   29,829
slew repair         426     3,299
capacitance repair  194     1,524
fanout repair       265     1,941
port buffers        122     1,032
antenna diodes      20      109
tie cells           152     1,103
resized             8,282
removed             1,279
==================  ======  ==========

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from this run's timing reports.

::

   check  mode   corner           slack ns  group       startpoint                                 endpoint
   hold   func   fast_1p32V_m40C  +0.101    fab_clk     ahb_haddr[10]                              u_regs.word_address[8]$_DFFE_PN0P_
   hold   func   slow_1p08V_125C  +0.179    ch_clk      u_buffer.u_bank1.macro_mask[66]$_DFF_PP0_  u_buffer.u_bank1_macro1.u_macro
   hold   func   typ_1p20V_25C    +0.140    ch_clk      u_buffer.u_bank1.macro_mask[66]$_DFF_PP0_  u_buffer.u_bank1_macro1.u_macro
   hold   shift  fast_1p32V_m40C  +0.101    fab_clk     ahb_haddr[10]                              u_regs.word_address[8]$_DFFE_PN0P_
   hold   shift  slow_1p08V_125C  +0.179    ch_clk      u_buffer.u_bank1.macro_mask[66]$_DFF_PP0_  u_buffer.u_bank1_macro1.u_macro
   hold   shift  typ_1p20V_25C    +0.140    ch_clk      u_buffer.u_bank1.macro_mask[66]$_DFF_PP0_  u_buffer.u_bank1_macro1.u_macro
   setup  func   fast_1p32V_m40C  +1.746    path delay  fab_rst_n                                  u_fab_reset_to_ch.stage1_q$_DFF_PP0_
   setup  func   slow_1p08V_125C  +0.580    path delay  fab_rst_n                                  u_fab_reset_to_ch.stage1_q$_DFF_PP0_
   setup  func   typ_1p20V_25C    +1.332    path delay  fab_rst_n                                  u_fab_reset_to_ch.stage1_q$_DFF_PP0_
   setup  shift  fast_1p32V_m40C  +7.669    path delay  ch_rst_n                                   u_ch_reset_to_fab.stage1_q$_DFF_PN0_
   setup  shift  slow_1p08V_125C  +4.262    path delay  ch_rst_n                                   u_ch_reset_to_fab.stage1_q$_DFF_PN0_
   setup  shift  typ_1p20V_25C    +6.444    path delay  ch_rst_n                                   u_ch_reset_to_fab.stage1_q$_DFF_PN0_

Release 1.0's are in ``runs/r16_release.rst``. Hold at the slow corner is
still closest on a bank write register into an SRAM, now behind its one
designed delay cell. The ``fab_rst_n`` path reads +0.563 ns on the flow's
extraction, above the recovery's 0.5 ns margin.

Hand-off
--------

``make check-handoff`` passed. The SPEF views now come from the extractor
that sign-off runs, and every slack of the views equals sign-off's within
1 ps:

=============  =======================  ======================
Mode, corner   Setup, views / sign-off  Hold, views / sign-off
=============  =======================  ======================
func, slow     +0.580 / +0.580 ns       +0.179 / +0.179 ns
func, fast     +1.747 / +1.746 ns       +0.101 / +0.101 ns
shift, slow    +4.263 / +4.262 ns       +0.179 / +0.179 ns
shift, fast    +7.669 / +7.669 ns       +0.101 / +0.101 ns
=============  =======================  ======================

The Liberty arcs matched sign-off's figures within 150 ps a port group,
and ``make check-handoff-bad`` caught all four planted faults.

Release verdict
---------------

The release run at commit f1a41d7, in the same clone:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 757 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  gatesim      22 of 22 items passed, 1458 s
   FAIL  mutants      1 of 2 items passed, 1709 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

A release allows no pending item, so ``mutants`` fails there where a
normal run shows it open. Every other check passed.

Not checked
-----------

The cell-area aim of 740,000 um2 was missed by 462 um2 (0.06%), after the
attempts listed in run 17. Run 20 met it. The equivalence checks compare functional mode
only, and shift mode rests on the scan shift simulation. Sign-off's DRC
did not check density. The routed repair and the clock report still read
the router's extraction, which reads hold 4 to 37 ps below sign-off's on
release 1.0's layout.
