Run 20: release 1.1
===================

Release 1.1 is the layout of commit 3ec4206. It is run 19's layout with
the fabric clock's tree built on its own from ``sg13g2_buf_2`` and up, so
that the ``fab_clk`` pin drives one root buffer again. Against run 18's
layout, the ``ch_clk`` leaf trees may take ``sg13g2_buf_1`` and the routed
hold repair keeps 0.03 ns in place of 0.05 ns (run 19). The RTL, the
testbench and the constraints are those of release 1.0.

1. ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
   3ec4206 with an empty ``build/``: synthesis, every layout stage, the
   whole sign-off, the own checks and the record figures.
2. ``make handoff``, ``make check-handoff`` and ``make check-handoff-bad``
   in the same clone.
3. ``signoff run signoff/percale_enc.toml --release`` in the same clone
   at commit 9aa62e9, which adds the renewed ``runs/signoff.csv``
   and trunk plan and changes nothing that the layout is built from.

Sign-off, clean checkout
------------------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 799 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  power        4 of 4 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  gatesim      22 of 22 items passed, 2536 s
   PASS  drc          3 of 3 items passed, 2561 s
   OPEN  mutants      1 of 2 items passed, 2851 s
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

=============================================  ==============  ==============  ==============
Figure                                         Release 1.0     Run 18          Release 1.1
                                               (run 16)                        (run 20)
=============================================  ==============  ==============  ==============
Setup WNS, func, slow, 5% OCV                  +0.849 ns       +0.580 ns       +0.705 ns
Hold WNS, every corner and mode                +0.074 ns       +0.101 ns       +0.062 ns
Routed standard-cell area                      772,633 um2     740,462 um2     739,843 um2
Cells added after synthesis                    12,529          8,122           7,967
SRAM input delay and hold repair cells         3,506           1,205           1,179
Tie cells added                                1,144           152             152
Power, workload, typ                           42.9 mW         42.5 mW         42.4 mW
Static IR drop VDD, VSS                        0.053%, 0.079%  0.061%, 0.062%  0.059%, 0.070%
ch_clk insertion, own check, slow              2.330 ns        2.501 ns        2.600 ns
ch_clk skew with SRAMs, own check, slow        0.359 ns        0.560 ns        0.578 ns
Gate clock pins, own check                     44 ps           43 ps           49 ps
Gated share of ch_clk flops                    98.8%           98.8%           98.8%
Worst gate enable slack, slow, OCV             +5.36 ns        +4.91 ns        +4.89 ns
Utilization                                    56.0%           55.1%           55.1%
Mutants caught, all                            23 of 30        23 of 30        23 of 30
=============================================  ==============  ==============  ==============

The worst func setup path at the slow corner is an LDC encoder's valid
flag into an RS encoder's remainder (+0.705 ns). Hold is closest at the
fast corner on ``scan_in[3]`` into the first register of its chain, a BIS
register, whose scan input is timed in both modes. Skew and insertion
rose with the SRAM lead and the bank trees' lag, which the SRAM interface
spends on purpose (``doc/plan.rst``, section *SRAM interface*), and are
22 ps and 100 ps inside their limits.

SRAM interface
--------------

``make macro-interface`` on the hand-off extraction, the worst slack of
each pin group and the cells in front of each pin (buffers and delay cells
that drive that pin alone, the designed delay cell included). Release
1.0's figures are in ``runs/r18_release_candidate.rst``.

======  ============  ==================  ======================================
Corner  Pins          Hold, setup (ns)    Cells in front of each pin
======  ============  ==================  ======================================
slow    A_DIN (512)   +0.159, +6.689      1 on 494 pins, 2 on 18
slow    A_BM (512)    +0.143, +6.445      1 on 511 pins, 3 on 1
slow    A_ADDR (72)   +0.300, +6.128      1 on 41 pins, 2 on 29, 3 on 2
slow    enables (24)  +0.280, +6.416      none
fast    A_DIN         +0.104, +7.701
fast    A_BM          +0.100, +7.571
fast    A_ADDR        +0.149, +7.504
fast    enables       +0.107, +7.603
slow    read paths    setup +1.330
fast    read paths    setup +5.861
======  ============  ==================  ======================================

Release 1.0 put two to five cells in front of every data and mask pin,
with about 0.30 ns of hold slack left on them at the slow corner, and its
read paths out of the SRAMs kept +1.157 ns.

Power
-----

Sign-off's power on the workload (``test=workload,seed=1``, typical
corner), split as sign-off splits it. Runs 16, 18 and 20 are the whole
sign-off, and the two middle columns ``signoff run --only power`` on the
layouts of the commits named.

=============  ===========  ==============  ==============  ======  ===========
Power mW       Release 1.0  SRAM interface  Ties, 0.5 ns    Run 18  Release 1.1
                            and recovery    lead, address
                            (7703375)       cell (039a5c2)
=============  ===========  ==============  ==============  ======  ===========
Clock          9.917        9.949           9.693           9.836   9.679
Sequential     27.321       27.267          27.276          27.279  27.268
Combinational  3.788        3.608           3.578           3.564   3.571
SRAMs          1.841        1.841           1.841           1.841   1.841
Total          42.866       42.665          42.387          42.519  42.358
=============  ===========  ==============  ==============  ======  ===========

The SRAM interface and the recovery took 0.18 mW of combinational power,
with about 2,000 fewer hold cells switching with the write data. The
0.5 ns lead, the address delay cell and the shared ties took 0.26 mW of
clock power off, and keeping the placer's second buffering pass alone put
0.14 mW of it back (run 18). The smaller ``ch_clk`` leaf buffers of this
run took 0.16 mW of clock power. The trees of these steps were built over
different placements, and no step was traced to single buffers.
Sequential power follows the 7,230 registers and did not move. In all,
release 1.1 draws 0.51 mW less than release 1.0.

Cells added after synthesis
---------------------------

Written by ``scripts/added_cells.py`` from the synthesized netlist and the
final DEF.

==================  =============  =============
Kind                Release 1.0    Release 1.1
                    cells, um2     cells, um2
==================  =============  =============
clock tree          1,365, 18,654  1,333, 17,799
SRAM input delays   none           1,096, 17,897
hold repair         3,506, 41,490  83, 651
setup repair        5,185, 37,277  4,248, 29,203
slew repair         478, 4,104     442, 3,458
capacitance repair  490, 3,816     196, 1,537
fanout repair       229, 1,769     285, 2,081
port buffers        121, 1,020     122, 1,056
antenna diodes      11, 60         10, 54
tie cells           1,144, 8,303   152, 1,103
total               12,529         7,967
==================  =============  =============

Worst paths
-----------

Written by ``scripts/worst_paths.py`` from this run's timing reports.

::

   check  mode   corner           slack ns  group       startpoint                                  endpoint
   hold   func   fast_1p32V_m40C  +0.062    ch_clk      scan_in[3]                                  u_bis.beat[9]$_DFFE_PP0P_
   hold   func   slow_1p08V_125C  +0.143    ch_clk      u_buffer.u_bank1.macro_mask[128]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro
   hold   func   typ_1p20V_25C    +0.120    ch_clk      u_buffer.u_bank1.macro_mask[160]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro
   hold   shift  fast_1p32V_m40C  +0.062    ch_clk      scan_in[3]                                  u_bis.beat[9]$_DFFE_PP0P_
   hold   shift  slow_1p08V_125C  +0.143    ch_clk      u_buffer.u_bank1.macro_mask[128]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro
   hold   shift  typ_1p20V_25C    +0.120    ch_clk      u_buffer.u_bank1.macro_mask[160]$_DFF_PP0_  u_buffer.u_bank1_macro2.u_macro
   setup  func   fast_1p32V_m40C  +1.832    path delay  fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_
   setup  func   slow_1p08V_125C  +0.705    ch_clk      u_ldc.read_byte_valid$_DFF_PP0_             u_ldc.g_encoder[6].u_encoder.remainder[126]$_DFFE_PP0P_
   setup  func   typ_1p20V_25C    +1.479    path delay  fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_
   setup  shift  fast_1p32V_m40C  +7.538    path delay  ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_
   setup  shift  slow_1p08V_125C  +3.864    path delay  ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_
   setup  shift  typ_1p20V_25C    +6.213    path delay  ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_

Release 1.0's are in ``runs/r16_release.rst``. Hold at the slow corner is
closest on a bank write register into an SRAM, behind its one designed
delay cell.

Hand-off
--------

``make check-handoff`` passed, and ``make check-handoff-bad`` caught all
four planted faults. The ``fab_clk`` pin's load is 44.3 fF with its one
root buffer (35.1 fF in run 18, 130.7 fF in run 19). Every slack of the
views equals sign-off's:

=============  =======================  ======================
Mode, corner   Setup, views / sign-off  Hold, views / sign-off
=============  =======================  ======================
func, slow     +0.705 / +0.705 ns       +0.143 / +0.143 ns
func, fast     +1.832 / +1.832 ns       +0.062 / +0.062 ns
shift, slow    +3.865 / +3.864 ns       +0.143 / +0.143 ns
shift, fast    +7.538 / +7.538 ns       +0.062 / +0.062 ns
=============  =======================  ======================

The Liberty arcs matched sign-off's figures within 150 ps a port group
(``doc/integration.rst``, *Liberty figures*).

Release verdict
---------------

The release run at commit 9aa62e9, in the same clone:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 311 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  gatesim      22 of 22 items passed, 1281 s
   FAIL  mutants      1 of 2 items passed, 1547 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

A release allows no pending item, so ``mutants`` fails there where a
normal run shows it open. Every other check passed.

Not checked
-----------

The equivalence checks compare functional mode only, and shift mode rests
on the scan shift simulation. Sign-off's DRC did not check density, and
not the kit's extra rules, which it leaves out of a release of over 10,000
cells. The routed repair and the clock report read the router's
extraction, which reads hold a few picoseconds below sign-off's. The tie
grouping's 25 um limit holds when the groups are formed, and the farthest
load ends 42.6 um from its tie after legalization. No layout was repeated
with another placement seed, so the 157 um2 under the area aim is within
the spread that a seed could give.
