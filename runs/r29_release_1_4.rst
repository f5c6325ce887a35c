Run 29: release 1.4
===================

Release 1.4 is the layout that ``make fast-change`` writes at commit
5f1e2d1. This run built all four releases from an empty build folder in a
clean clone of that commit and signed them off.

1. ``make -j4 signoff SIGNOFF_OPTIONS=--record``: releases 1.1 and 1.3
   from synthesis, release 1.2's change on release 1.1, release 1.4's
   change on release 1.3, the checksums of the three earlier DEFs, the
   sign-off of all four configurations side by side, the own checks on
   each and the record figures (58 minutes, exit code 0).
2. ``make handoff``, ``make handoff-fast``, ``make handoff-fast-eco``,
   ``make check-handoff-fast-eco`` (with ``check-handoff-bad`` on the new
   views), ``make own-checks-fast-eco-bad`` (with ``metal-assign-bad`` and
   ``check-floorplan-metal-bad``), ``make metal-port-slacks``, ``make
   metal-spares`` and ``make metal-picture``.
3. ``signoff run signoff/percale_enc_fast_eco.toml --release``.

The four layouts came out byte for byte as in runs 27 and 28:

=================  ==================
``final.def``      sha256, first 16
=================  ==================
Release 1.1        bbf7983786e1225c
Release 1.2        8f8e076cbdf21e90
Release 1.3        f88cbd4793d976bb
Release 1.4        c8857a9da38885e1
=================  ==================

The generated lists (``eco_fast/spare_change.txt``,
``eco_fast/spares_left.txt``) came out equal to the committed ones, and
``runs/signoff.csv`` gained release 1.4's rows.

Verdicts
--------

::

   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_eco (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast_eco (not signed off): 28 passed;
         open: mutants, goals

Release 1.4's configuration, in the make run::

   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       12 of 12 items passed, 315 s
   PASS  lvs          10 of 10 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 2769 s
   OPEN  mutants      1 of 2 items passed, 3052 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail cells_added: 8 (at most 0) [open: tool: ...]

The release run of release 1.4's configuration in the same clone, which
allows no open item and counts no extra bench (16 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  slack        42 of 42 items passed, 151 s
   PASS  frozen       12 of 12 items passed, 235 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 781 s
   FAIL  mutants      1 of 2 items passed, 942 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL percale_enc_fast_eco (not signed off): 29 passed;
         failed: mutants, goals; not applicable: rebuilt, levels, faults

A release run leaves out the kit's extra DRC rules above 10,000 cells,
which the make run had run and passed.

Own checks and hand-off
-----------------------

On release 1.4 every own check passed, and every bad case failed as
planted: scan shift through the ten chains, the four-state check on the
patched RTL and the final netlist, the clock report (insertion 2.547 ns,
skew 0.544 ns, gate pins within 44 ps, 98.7% gated), the TopMetal2
spacing, the routed corridor, the floorplan and scan check with the used
spares (a used spare flop made a scan flop is caught), and the
assignment's refusals (a register on another clock's spare flop, a NOR3).
The hand-off check passed 117 items, the LEF's outline, 169 pin names,
their order, layers and shapes against release 1.1's LEF among them, and
caught the planted faults. The LEF is byte for byte release 1.3's. The
output slacks were release 1.4's figures of run 28 to the ps.

Not run here: the release runs of releases 1.1, 1.2 and 1.3, whose
layouts are the byte-identical ones of run 27; the CI command ran in a
fresh clone of the same commit with an empty HOME (446 s).
