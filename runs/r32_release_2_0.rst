Run 32: release 2.0 and the four earlier releases from a clean checkout
=======================================================================

This run builds and signs off all five configurations from a clone of
commit dffd2b1 with ``build/`` linked to an empty folder and an empty HOME:
``make -j4 signoff SIGNOFF_OPTIONS=--record`` (exit code 0 after 96
minutes), then for release 2.0 ``make
handoff-compact``, ``make check-handoff-compact``, ``make
own-checks-compact-bad``, ``make compact-port-slacks raw-phase`` and
``signoff run signoff/percale_enc_compact.toml --release``. The layout
of release 2.0 is the first after the change of commit ada0cef (the frame
builder's BIS pick), which followed run 31.

Layouts
-------

All five routed DEFs match: releases 1.1 to 1.4 their committed
checksums, byte for byte as released, and release 2.0 the DEF that a local
build of the same commit wrote, now in ``compact/release_2_0.sha256``.

===========  ==================
Release      ``final.def`` sha256, first 16
===========  ==================
1.1          bbf7983786e1225c
1.2          8f8e076cbdf21e90
1.3          f88cbd4793d976bb
1.4          c8857a9da38885e1
2.0          6691a733230db347
===========  ==================

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN percale_enc_compact (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_eco (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast_eco (not signed off): 28 passed; open: mutants, goals

Every configuration is open on ``mutants`` alone (release 1.4 also on its
``tool:`` row of cells added), as listed in ``signoff/pending``. The
project's own checks passed on every layout: scan shift through all ten
chains, the four-state check on the RTL and the placed netlist, the clock
report in both modes at every corner on sign-off's extraction, TopMetal2
spacing, the floorplan and scan check, and the routed corridor check on
releases 1.3, 1.4 and 2.0.

Release 2.0
-----------

============================================  ==========================
Figure (sign-off, slow corner unless named)   Release 2.0
============================================  ==========================
Setup, worst over modes                       +0.548 ns (SRAM read path)
Hold, worst over modes and corners            +0.082 ns (fast, ``ahb_hwrite``)
Insertion delay, flops and SRAMs              2.338 ns
Skew, SRAMs included                          0.551 ns
Gate clock pins                               within 45 ps
Flops behind a regional gate                  98.5% (5,580 of 5,666)
Worst gate enable, setup with OCV             +5.400 ns (``u_cg_frame``)
Die area                                      3,324,589 um2
Routed standard-cell area                     675,222 um2 (55.96%)
Power on the workload (typical corner)        38.26 mW, SRAMs 1.62 mW
Static IR drop                                0.050% (VSS)
DRC, LVS                                      0 markers, clean
Synthesized cells (sign-off)                  29,054
Frame, fill, workload cycles                  137, 6,426, 74,683
Coverage, lines and branches                  99.5%, 98.6%
Mutants, all and control                      21 of 30, 16 of 20
============================================  ==========================

The setup figure is now the SRAM read path itself, +0.548 ns from
``u_buffer.u_bank0_macro1.u_macro/A_DOUT[43]`` to its capture register,
against +0.546 ns in run 31. The over-all worst in run 31 (+0.392 ns) was
the ``fab_rst_n`` input into its channel synchronizer, which has more than
+0.548 ns in this layout.

The mutant draw over all modules gave the same nine survivors as run 31.
The control draw gave 16 of 20 (at least 14 needed), with survivor 104
(``u_modulator.decided``, release 1.1's registered decision pulse, without
its reset), which run 31 had set aside. It acts only together with
``continued``, which the reset clears, by reasoning alone.

Hand-off and the rest
---------------------

``make handoff-compact`` wrote the GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC for both modes into ``build/handoff_compact/``, and
``make check-handoff-compact`` read them back against this run's sign-off
(116 items passed). The LEF's 169 pins stand on release 1.1's sides and
layers, in its order along each side, and the bad cases (a constraint on a
missing port, late inputs, early Liberty outputs, a run without slacks, a
west pin put on the east edge with two west pins swapped) each failed as
planted. ``make own-checks-compact-bad`` caught every planted fault, the
two swap faults of the drain among them.

Output slacks on sign-off's extraction with the hand-off budgets (``make
compact-port-slacks``):

============================================  ==========  ==========
Path                                          slow (ns)   fast (ns)
============================================  ==========  ==========
``chan_bits`` output, setup / hold            +4.184      +0.211
``ahb_hrdata`` output, setup / hold           +3.957      +0.161
into ``chan_bits`` registers, setup / hold    +4.862      +0.266
into ``ahb_hrdata`` registers, setup / hold   +6.327      +0.232
============================================  ==========  ==========

The setup figures are at the slow corner and the hold figures at the fast
corner. ``make raw-phase`` gave 3,975 ``ch_clk`` cycles for the first
cluster of the workload run and 3,964 for each of the next three, for
release 1.2 and release 2.0 alike (3,456 beats each).

``signoff run signoff/percale_enc_compact.toml --release`` in the same
clone gave ``SIGNOFF FAIL percale_enc_compact (not signed off): 29
passed; failed: mutants``, since a release run allows no open item. Every
other check passed, ``record`` among them against the rows that the
``--record`` run had just written.

Not run here: a second placement seed, and ``signoff run --release`` on
releases 1.1 to 1.4, whose layouts are byte for byte run 29's.

