Run 27: release 1.3
===================

Release 1.3 is the 138 MHz grade of run 26's final layout. This run builds
it, with releases 1.1 and 1.2, from empty build folders in clean checkouts,
signs off all three and records the figures.

1. A clone of commit a3cbf27 with ``build/`` linked to an empty folder:
   ``make -j3 signoff SIGNOFF_OPTIONS=--record``, then ``make handoff``,
   ``make handoff-fast``, ``make check-handoff-fast``, ``make
   own-checks-fast-bad``, ``make fast-port-slacks``, ``make
   fast-spare-list``, ``make fast-spare-picture``, ``make fast-spare-map``
   and ``signoff run signoff/percale_enc_fast.toml --release``.
2. A clone of commit 547c579, the same way: ``make -j3 signoff
   SIGNOFF_OPTIONS=--record``.

In the first clone ``make signoff`` ended with exit code 2 after all three
sign-off runs and every own check had passed: the grade's record figures
stopped on 257 added cells of no known kind (``added_cells: FAIL``), the
ten scan port buffers and the 247 spare cells that are not ties. Commit
547c579 counts them (script only), and the second clone ended with exit code 0 after 49
minutes, with the same verdicts and the same ``runs/signoff.csv``.

Both clones wrote the same three layouts, byte for byte, and the same as
run 26's:

=================  ==================
``final.def``      sha256, first 16
=================  ==================
Release 1.1        bbf7983786e1225c
Release 1.2        8f8e076cbdf21e90
Release 1.3        f88cbd4793d976bb
=================  ==================

Verdicts
--------

``make signoff`` gave ``SIGNOFF OPEN`` on each configuration, with
``mutants`` the only open item (28 passed for releases 1.1 and 1.3, 29 for
release 1.2, whose ``frozen`` check also applies). The release run of the
grade, which allows no open item and counts no extra bench:

::

   release 1.3 (signoff/percale_enc_fast.toml --release)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  gatesim      22 of 22 items passed, 883 s
   FAIL  mutants      1 of 2 items passed, 1070 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL percale_enc_fast (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

Figures
-------

=================================  ================  =====================================
Figure (slow corner unless named)  Release 1.1       Release 1.3
=================================  ================  =====================================
``ch_clk``                         8.695 ns          7.246 ns
Setup, worst mode and corner       +0.705 ns         +0.404 ns
Hold, worst mode and corner        +0.062 ns         +0.022 ns (shift)
Hold, functional mode              +0.062 ns         +0.060 ns (fast)
Insertion delay (clock report)     2.568 ns          2.546 ns
Skew, SRAMs included               0.575 ns          0.544 ns
Regional gate clock pins           50 ps             44 ps
Flops behind a regional gate       98.8%             98.7%
Worst gate enable                  +4.94 ns          +4.01 ns
Routed standard-cell area          739,843 um2       756,169 um2
Power, workload                    42.36 mW          50.96 mW
Static IR drop                     0.070%            0.069%
Synthesized cells                  29,793            30,029
Bench runs, lines, branches        11, 99.5%, 98.6%  11 (+2), 99.5%, 98.6%
Mutants caught, all modules        23 of 30          24 of 30
Mutants caught, control logic      17 of 20          16 of 20 (15 without the extra bench)
=================================  ================  =====================================

Output slacks on sign-off's extraction, by ``make fast-port-slacks``
(release 1.1's from run 23):

=======================================  ============  ============
Path, corner                             Release 1.1   Release 1.3
=======================================  ============  ============
``chan_bits`` output, setup, slow        +4.118 ns     +2.840 ns
``chan_bits`` output, hold, fast         +0.208 ns     +0.184 ns
``ahb_hrdata`` output, setup, slow       +3.887 ns     +3.964 ns
``ahb_hrdata`` output, hold, fast        +0.171 ns     +0.166 ns
into ``chan_bits`` registers, setup      +3.548 ns     +3.056 ns
into ``ahb_hrdata`` registers, setup     +6.149 ns     +6.700 ns
=======================================  ============  ============

The own checks passed on all three layouts, and on the grade with every
bad case (``make own-checks-fast-bad``): scan shift through the ten
chains (one cut and one shortened chain caught), the four-state check on
the RTL and the placed netlist (a register without reset caught), the
clock report at every corner in both modes on sign-off's extraction
(a moved gate, a tight slew limit, exceptions on the enables and cut or
missing parasitics caught), the TopMetal2 spacing (two lines 3 um apart
caught), the floorplan and scan check (four planted faults caught), the
routed corridor check (a repair buffer moved into the corridor caught)
and the SRAM read bad cases. ``make check-handoff-fast`` passed all 117
items, among them the LEF's outline, 169 pin names, their order, layers
and shapes against release 1.1's LEF, and caught its five planted faults.

``make fast-spare-list`` wrote ``fast/spare_cells.txt`` from this layout
(301 spares in 19 groups: 24 flops, 19 inverters, 20 buffers, 22 NAND2, 20
NOR2, 23 AND2, 31 XOR2, 19 AOI, 19 OAI, 29 A21O, 21 MUX2, 27 ties of each
value). ``make fast-spare-map`` mapped release 1.2's change onto them
(``runs/r27_spare_map.txt``, written by ``scripts/spare_map.py``): 49
cells on 53 spares, a three-input gate on two, at 46.0 um on average and
162.6 um at most (``eco_patch_5``) from their places in release 1.2. The
polarity synchronizer's two flops map onto spares on the free ``ch_clk``.
No layout was changed for the map.

Not run: another placement seed, and ``signoff run --release`` on
releases 1.1 and 1.2, whose layouts are run 23's to the byte.
