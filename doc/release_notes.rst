percale-enc release notes
=========================

percale_enc is one flat level in IHP SG13G2, released in two speed grades
with the same outline and pins. Releases 1.0, 1.1 and 1.2 run ``ch_clk``
at 115 MHz (8.695 ns), and releases 1.3, 1.4 and 1.5 at 138 MHz (7.246
ns). Release 1.5 is the 138 MHz grade's low-power layout, level
``percale_enc_fast_lp``. Release 2.0 is a smaller derivative at 115 MHz
with its own outline, level ``percale_enc_compact``. ``runs/`` holds the record of each run named
here, and the README gives the targets against the measured results of
the current releases.

Each level is flat, so flat timing across a hierarchy does not apply.
``make signoff`` runs the project's own checks on every layout: scan shift
through all 10 chains, the four-state reset check, the floorplan and scan
check, the routed corridor check, the clock targets, the TopMetal2 spacing
and the SRAM interface. Each has a bad case that must fail (``make
own-checks-bad`` and its kin for each release). They pass on every
release, as do the checks of every release's hand-off views. ``make
signoff`` also counts each release's SRAM accesses on the workload and
gives its power to budget (*percale-enc specification*, section *Power*).

Run 39 mends the cluster sequencer in releases 1.2, 1.5 and 2.0, and run
40 in release 1.4 (section *Sequencer mend* below). Run 40 also gives each
ending event a flag of its own in all four and signs their new layouts
off. Releases 1.1 and 1.3 are unchanged: their DEFs rebuild to the
checksums of run 35, which ran ``make -j4 signoff`` of the first five
configurations as one command in a clean clone of commit 23e1837 and
exited with code 0 after 2 h 45 min (``runs/r35_release_run.rst``), and
their figures are those of runs 27 to 35.

Sequencer mend
--------------

Three faults that tests at the ports found in every release are mended in
releases 1.2, 1.4, 1.5 and 2.0 (*percale-enc specification*, section
*Sequencer mend*; design review, section *Faults found at the ports*):

* A ``COMMAND.DISCARD`` that acted at the edge at which the fill logic
  completed a cluster dropped the banks but let the commit through, so the
  cluster was committed and, once ``RECORD`` was set, recorded. The
  discard now wins.
* ``RECORDED`` and its count, ``STOPPED`` and ``UNDERRUN`` were raised at
  the deciding edge, 136 and 137 cycles before the output that the ports
  document names, and a ``ch_rst_n`` in frame 123 or in the closing cycle
  left them raised. They are now raised at the end of frame 123 and of the
  closing cycle, and a ``RECORDED``, ``STOPPED`` or ``UNDERRUN`` raised
  before a ``ch_rst_n`` still arrives.
* The documents promised ``chan_*`` at 0 in the cycle in which ``ch_rst_n``
  falls, which nothing timed. The ports document now gives, for each
  release, the ``ch_clk`` edge from which they are 0 and the delays behind
  it (``make reset-latency``, runs 38 to 40).
* A ``ch_rst_n`` that cleared the sequencer before the edge that ends the
  closing cycle and the modulator after it raised ``STOPPED``, after an
  underrun too (design review, item SM-1). Each ending event now has a flag
  of its own, so such a reset can drop an event and raises no other.

``make event-tests`` runs the eight event cases on releases 1.2, 1.4, 1.5
and 2.0, where every case passes, and ``make event-tests-bad`` on releases
1.1 and 1.3, where every case fails with its fault. Both are in ``make
ci``. ``REVISION`` keeps its value in each release, so read the DEF
checksum below, not the register, to tell a mended layout.

=======  ==========================  =================  =============================================
Release  Layout                      DEF checksum       Sign-off
=======  ==========================  =================  =============================================
1.2      change on release 1.1,      a7207463           run 40, ``SIGNOFF OPEN``: 29 passed; open:
         145 cells added                                mutants
1.4      change on release 1.3,      9520433a           run 40, ``SIGNOFF OPEN``: 29 passed; open:
         131 cells added                                mutants
1.5      new layout                  f0ed3182           run 40, ``SIGNOFF OPEN``: 28 passed; open:
                                                        mutants
2.0      new layout                  01a1539f           run 40, ``SIGNOFF OPEN``: 28 passed; open:
                                                        mutants
=======  ==========================  =================  =============================================

Releases 1.1 and 1.3 are frozen with the faults, so for new chips take
releases 1.2, 1.4, 1.5 or 2.0.

Release 1.5
-----------

.. image:: images/percale_enc_fast_lp_layout.png
   :width: 600
   :alt: routed percale_enc_fast_lp, release 1.5

Release 1.5 is the low-power 138 MHz grade: release 1.4's function at a
``ch_clk`` period of 7.246 ns, laid out anew on release 1.3's outline,
SRAM places, pins, trunk and corridor, with its rarely loaded register
groups behind load gates of their own (*percale-enc specification*,
section *Release 1.5 low-power grade*). ``REVISION`` reads 0x15. Its
level is ``percale_enc_fast_lp``, signed off by
``signoff/percale_enc_fast_lp.toml`` under release 1.3's limits. It is the
layout that ``make lp-final`` writes into ``build/percale_enc_fast_lp/``
(DEF checksum f0ed3182), with the sequencer mend since run 39 and its
per-event flags since run 40 (section *Sequencer mend*), with its hand-off
views from ``make handoff-lp`` (``build/handoff_fast_lp/``). Its sources
that differ from release 1.4's stand in ``fast_lp/``. The figures and
power by unit below are run 37's, of its layout before the mend (DEF
checksum c849cf23, commit 41bbc72). The final layout of run 40 has setup
+0.013 ns, hold +0.077 ns, 740,742 um2 of routed cells and 30.31 mW on the
workload (sign-off), and its power to budget is 39.86 mW (run 40). Its clock tree
stage blocks the corridor's free sites while the leaf trees are built, and
puts one delay cell in front of the channel reset synchronizer's clear
pins, since no stage repairs the shift mode's removal check there.

Changes
~~~~~~~

Against release 1.4, seen from the block's ports and registers, only
``REVISION`` changes. Inside:

* The LDC remainders absorb and shift only in the encode phase and are
  flushed in one edge after a clear or discard. Each bank's write data and
  mask load only on a write to the bank, each macro's capture register
  only at its own capture, each landing register only when its word lands.
* 37 load gates, the gate wrapper named ``u_load_gate`` in each group:
  8 LDC remainders, 2 bank write groups, 8 capture registers, 2 landing
  registers and the picket register on ``ch_clk``, and 16 stream FIFO
  entries on ``fab_clk``. The groups have no hold multiplexers. 4,354
  ``ch_clk`` flops and 528 ``fab_clk`` flops stand behind them.
* Each ``ch_clk`` load gate's enable is a sequencer flop on the free clock
  beside its gate (21 new flops), as for the regional gates.
* Each load gate hangs at the root of its regional tree and drives its
  group through a strong buffer, and every tree is padded to one latency.
  The bank trees run 0.1 ns behind the others, not 0.2 ns.
* The fabric reset's channel synchronizer stands at its pin, because the
  entry gates hold the fabric clock's mean arrival 0.26 ns later. The
  entry gates' two root buffers stand beside the ``fab_clk`` pin, which
  carries 101.1 fF (67.8 fF in release 1.3).
* The proof of the placed netlist against the RTL starts from both resets.

Figures
~~~~~~~

The README gives the release's figures against the targets. All are
sign-off's figures of run 37 or, for the five clock targets, the clock
report's on sign-off's extraction of the same DEF, at the slow corner.
The release keeps 0.046 ns of setup (the fabric reset into its
synchronizer, bounded at 7.0 ns), 0.012 ns of hold (the shift-mode
removal of ``ch_rst_n`` into its synchronizer, 0.069 ns in func mode),
168 ps of insertion and 100 ps of skew. Against release 1.3 it has 4,449
fewer synthesized cells and 15,620 um2 less routed cell area, because the
groups lost their hold multiplexers. With the counted SRAM power added to
each SRAM (``signoff/percale_enc_fast_lp_ir.toml``, 1.22 mW where the
count needs 1.216 mW), the static IR drop is 0.065% on VDD and 0.087% on
VSS.

Power by unit
~~~~~~~~~~~~~

The power to budget is 39.81 mW (run 37, typical corner, an estimate),
under the grade's 51.9 mW aim and 20.70 mW under release 1.3's. Sign-off's
own figure is 30.25 mW. The trial at the clock tree gave 37.34 mW and the
estimate before layout about 40.5 mW. ``make unit-power`` splits it as
for release 1.3, with the load gates and their trees counted as clock
network:

=============================  ===================  ===================
Unit                           Release 1.5, mW      Release 1.3, mW
=============================  ===================  ===================
Input and LDC                  6.44                 14.17
BIS encoder                    0.31                 0.32
Bank 0 logic                   1.35                 4.41
Bank 0 SRAMs (counted)         5.64                 5.97
Bank 1 logic                   1.12                 3.19
Bank 1 SRAMs (counted)         5.64                 5.80
Frame builder                  0.91                 4.04
Modulator                      9.90                 9.86
Register file, sequencer       1.10                 0.95
Clock network                  7.26                 11.66
Spare cells                    0.13                 0.14
Total, power to budget         39.81                60.51
=============================  ===================  ===================

=============================  ===================  ===================
Kind                           Release 1.5, mW      Release 1.3, mW
=============================  ===================  ===================
Clock network                  7.26                 11.66
Register internal              15.87                31.21
Combinational                  5.42                 5.88
SRAM access (counted)          11.25                11.74
Leakage                        0.01                 0.01
=============================  ===================  ===================

The LDC remainders' gates are open on 10.5% of the ``ch_clk`` edges, the
bank write gates on 10.8%, each capture gate on 2.8%, the landing gates
on 1.6% and the picket gate on 2.6%, and the remainders' 1,984 flops now
take 2.2 mW of internal power, where they took 8.0 mW. The modulator,
left as it is, is now the largest unit. The counted SRAM power fell by
0.49 mW because an idle macro's data and mask pins stand still.

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the mended layout passes every check but ``mutants``
(``SIGNOFF OPEN``, 28 passed, run 40). The twelve bench runs and the
gate-level runs pass, coverage reaches 99.5% of lines and 98.7% of
branches with the locked bench alone, and 23 of 30 mutants are caught
where 26 are needed (control logic 17 of 20), as before the mend (run 37).
No survivor changes an output. Two are in the release's own load gates: a
capture gate's clock pin inverted, which a simulation without delays
cannot tell, and the test enable of ``u_cg_bank0`` held at 1, which
changes clock power only. The other five are of release 1.3's kinds. The
row stands in ``signoff/pending``. The release is therefore not signed
off, like every other release. ``make -j4 signoff`` of all six
configurations as one command in one clean clone has not yet been run.

The hand-off views pass their check (``make check-handoff-lp``, run 40),
with the LEF's pins equal to release 1.1's and so to release 1.3's. The
first signed-off layout missed it: with the entry root buffers among their
gates, the ``fab_clk`` pin carried 130.4 fF, and the Liberty view's early
arcs at the fabric ports read up to 171 ps ahead of sign-off, which drives
the pin through an ``sg13g2_buf_4``, against a tolerance of 150 ps. The
third of three changes of the fabric tree passed (run 37).

Which 138 MHz release to take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 1.5 carry the same function and register map, and each
is a new set of base masks on release 1.3's outline, pins and LEF pins, so
the chip's floorplan and grid need no change between them (integration
notes, section *Release 1.5, the low-power 138 MHz grade*). Release 1.4 is
the grade's own layout with release 1.2's function, at 60.59 mW to budget
(run 40), 8.7 mW over the grade's 51.9 mW aim as release 1.3 is. Release
1.5 is the low-power layout, at 39.86 mW to budget (run 40), 12 mW under
the aim, so take it for a new chip at 138 MHz.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make lp-final`` builds the layout and ``make signoff-fast-lp`` signs it
off and runs the own checks, the load gate pulses, the figures and the
SRAM count. ``make own-checks-lp-bad`` and ``make lp-load-pulses-bad``
show the extended checks failing on their bad cases, ``make
lp-trial-power`` prices the layout at the clock tree, ``make handoff-lp``
and ``make check-handoff-lp`` write and check the hand-off views, and
``make ir-counted`` and ``make unit-power`` cover the release. ``make
ci`` runs its function checks, its flow with the proof, ``signoff run
--early``, the floorplan check, the pulse check and the load gate bad
cases.

Release 2.0
-----------

.. image:: images/percale_enc_compact_layout.png
   :width: 600
   :alt: routed percale_enc_compact, release 2.0

Release 2.0 is release 1.2's function at 115 MHz with the transpose buffer
in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, two a bank, in place
of eight 512x64, laid out anew on an outline frozen at its own RTL freeze
(commit 1a21a02): 2,578.6 x 1,289.3 um, 11.8% below release 1.1's die.
``REVISION`` reads 0x20, and the ports, registers and cycle behaviour are
release 1.2's (*percale-enc specification*, section *Release 2.0 compact
derivative*). It is the layout that ``make compact-final`` writes (DEF
checksum 01a1539f), with the sequencer mend and its per-event flags since
run 40, and with an SRAM clock lead of 0.45 ns since run 40, which keeps
the skew under its limit (0.568 ns). The figures below are run 32's, of
its layout before the mend. Run 40's are in the README: setup +0.471 ns,
hold +0.010 ns (the shift mode's removal of ``ch_rst_n`` into its
synchronizer, fast corner), 674,060 um2 and 45.43 mW to budget. The picture shows bank 0's two macros at the north edge and
bank 1's at the south edge, their pins facing the middle band, the
corridor with the trunk on the centre line, the input and encoders in the
west strip and the frame builder and modulator in the east strip.

Changes
~~~~~~~

* Sources: release 1.1's with release 1.2's patches, applied to a copy by
  ``make compact-source``, and the derivative's own modules in
  ``compact/rtl`` (SRAM wrapper, bank, buffer, LDC and BIS encoders, frame
  builder, top level and register file). The map holds a row pair of a
  codeword quad in each 64-bit slot, so a raw beat is one write cycle, the
  encoders read both macros every second cycle, and the drain makes
  seventeen reads a frame, swapping the macro halves on odd frames for row
  reads only. New assertions in every bench run: one request a macro a
  cycle, no access after a read, each drain address against the frame and
  picket.
* Read: one cycle, as the trial layout allowed (+0.574 ns at the slow
  corner after the tree, run 30).
* Layout: ``compact/flow`` holds the derivative's settings, floorplan and
  clock tree scripts; the other stages are release 1.1's. The constraints
  are release 1.1's. 301 spare cells, listed in ``compact/spare_cells.txt``.
* Pins keep release 1.1's sides and order at new places, so the LEF is
  new. The hand-off check holds it to release 1.1's LEF by side, layer and
  order along each side.

Targets
~~~~~~~

=========================================  ==================  =========================  =========================
Target                                     Required            Release 1.2 (runs 23, 29)  Release 2.0 (run 32)
=========================================  ==================  =========================  =========================
Setup, every mode, slow, 5% OCV            >= 0                +0.705 ns                  +0.548 ns
Hold, slow and fast                        >= 0                +0.062 ns (fast)           +0.082 ns (fast)
ch_clk insertion, flops and SRAMs          <= 2.7 ns           2.568 ns                   2.338 ns
ch_clk skew, SRAMs included                <= 0.6 ns           0.575 ns                   0.551 ns
Regional gate clock pins                   within 150 ps       50 ps                      45 ps
ch_clk flops behind a regional gate        >= 90%              98.7% (6,450 of 6,532)     98.5% (5,580 of 5,666)
Gate enables, setup with OCV               met, no exception   +4.94 ns                   +5.40 ns (``u_cg_frame``)
Die area                                   <= 3,470,000 um2    3,767,512.5 um2            3,324,589 um2
Routed standard-cell area, 56%             <= 756,169 um2      740,595 um2                675,222 um2
Power on the workload (sign-off)           aim <= 42.39 mW     42.39 mW                   38.26 mW
SRAMs' share of it (sign-off)              estimate 9.3 mW     1.84 mW                    1.62 mW
SRAMs, counted (run 33, estimate)          estimate 9.3 mW     9.89 mW                    9.01 mW
Power to budget (run 33, estimate)         aim <= 50.44 mW     50.44 mW                   45.65 mW
Static IR drop, worst rail                 <= 3%               0.070%                     0.050%
DRC and LVS, IHP decks                     clean               clean                      clean
Frame, cycles (workload run)               137                 137                        137
Synthesized cells (sign-off's count)       about 32,000        30,179                     29,054
LEF pins                                   release 1.1's       release 1.1's LEF          sides and order equal
=========================================  ==================  =========================  =========================

The SRAMs' share is sign-off's power of the macro instances on the
workload, which prices each access from the enables' separate duties and
undercounts it. The counted figure prices the accesses that a probe
counts on the same run from the typical Liberty, and the power to budget
is sign-off's power with that figure in place of sign-off's SRAM share
(*percale-enc specification*, section *Power*). Release 2.0 meets its aim
of no more power than release 1.2 on both figures: 38.26 against 42.39
mW on sign-off's, 45.65 against 50.44 mW to budget. Both counted figures
agree with the specification's estimates (9.36 mW and 9.79 mW) within 4%,
and the static drop at the power to budget stays 0.050% on the worst
rail (run 33). Release 1.2's clock
figures are run 23's, its power and SRAM share run 29's. Release 2.0's
figures are run 32's, from a clean checkout of commit dffd2b1.

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

Run 32 ran ``make -j4 signoff`` in a clean checkout of commit dffd2b1. It
built all five layouts from empty build folders, the four earlier ones
byte for byte as released and with the same figures, and ran the project's
own checks on each. Sign-off of release 2.0 passed 28 checks and is open
on ``mutants`` (21 of 30 over all modules, where 26 are needed; control
logic passes with 16 of 20). No survivor changes an output in 59
side-by-side runs each, so no test was found that catches one (runs 31 and
32), and the item stands in ``signoff/pending``. One of the survivors in
the derivative's own modules is proved unreachable. The release run
(``signoff run --release``, run 32) fails on that item alone, with 29
checks passed. Mutant 27 (a ring entry of the frame builder claimed early)
is caught only by the RTL assertion ``a_entry_free``, which sign-off's
mutant runs leave out. The equivalence proof of the placed netlist against
the RTL ended undecided on run 31's RTL, because the frame builder's pick
of the BIS bytes could read past the end of its word for offsets that
never occur. Commit ada0cef makes the pick a case over the five offsets,
and the proof then passes. It is the only RTL change after the
derivative's freeze. The skew margin is 49 ps and the fast-corner hold
margin 82 ps, on one placement seed.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make compact-final`` builds the layout into
``build/percale_enc_compact/`` (about five minutes), and ``make
signoff-compact`` signs it off with its own checks. ``make
own-checks-compact-bad``, ``make handoff-compact``, ``make
check-handoff-compact``, ``make compact-port-slacks`` and ``make
raw-phase`` give the rest of the figures above. For release 2.0, ``make
ci`` runs ``signoff run --only lock,design,bench`` on the patched copy, the
flow through detailed placement, the equivalence proof of the placed
netlist, ``signoff run --early`` and the floorplan check with its bad case
(about five minutes alone).

Release 1.4
-----------

.. image:: images/percale_enc_fast_eco_layout.png
   :width: 600
   :alt: routed percale_enc_fast_eco, release 1.4

.. image:: images/percale_enc_fast_eco_change.png
   :width: 600
   :alt: cells of the release 1.4 change

The pictures show release 1.4's routed block and, in red on the block in
grey, the 139 cells that the change adds to release 1.3's layout (131 that
sign-off counts and the 8 free ties beside the ``REVISION`` ties). They
stand at the register file and sequencer on the west edge, a few beside
the channel reset and the fabric reset synchronizer, and at the modulator
and channel output on the east edge.

Release 1.4 is release 1.2's register fields and sequencer mend on the 138
MHz grade, made as an engineering change on release 1.3's routed layout
exactly as release 1.2 is made on release 1.1's. It is the layout that
``make fast-change`` writes into ``build/percale_enc_fast_eco/`` (DEF
checksum 9520433a, ``eco/release_1_4.sha256``), built and signed off in
run 40, with its hand-off views from ``make handoff-fast-eco``
(``build/handoff_fast_eco/``). Every placed cell of release 1.3, the
outline, the pins, the pin order and the LEF pins are kept, but the added
cells and their wiring make a new set of base masks. Release 1.3's spare
cells could not hold the mend, so the change leaves them in place and
unused. The grade's sources in ``fast/`` stay as released. The patches in
``eco_fast/`` apply to a copy of them, and
``signoff/percale_enc_fast_eco.toml`` signs the change off under release
1.3's limits with a ``[frozen]`` table against release 1.3's DEF
(*percale-enc specification*, section *Release 1.4 change*).

Changes
~~~~~~~

* ``CTRL.MARK_POLARITY`` and ``REVISION`` (0x14), as in release 1.2, except
  that the modulator takes the polarity at its registered start pulse, one
  cycle later (*percale-enc ports and registers*, section *Concurrent
  requests*).
* The sequencer mend of release 1.2 (section *Sequencer mend*), in
  ``eco_fast/events.patch``.
* The release's own functional constraints, ``eco_fast/constraints/func.sdc``:
  release 1.3's, with the event reset synchronizer's clear pins bounded at
  10.0 ns from ``fab_rst_n``, one ``fab_clk`` period, as in release 1.5.
  Release 1.3's 7.0 ns bound on ``fab_rst_n`` would leave those pins no
  margin.
* 139 cells added, none removed, moved or resized: 126 that the derivation
  takes from the patched netlist, 8 free ties of the other value beside the
  ``REVISION`` ties, and 5 repair buffers (two for fanout, one of them for
  the ninth load of ``u_regs.word_address[0]``, and three for slew). The
  derivation runs with
  release 1.2's options, leaves release 1.3's spare cells out
  (``--ignore 'spare_*'``) and hands the crowded net to the repair
  (``--buffer-crowded``).
* The ten new registers are scan flops (``frame_last``,
  ``recorded_pending``, ``stop_pending``, ``underrun_pending``, the two
  stages of ``u_event_reset_sync``, ``mark_polarity``, ``polarity_held``
  and the two stages of ``u_polarity_sync``), so chains 3, 4, 5 and 9 hold
  823, 825, 821 and 351 registers.

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

===============================  ==========  ======================================
Figure of the change             Goal        Run 40
===============================  ==========  ======================================
Cells moved                      0           0
Cells removed                    0           0
Cells added (sign-off's count)   <= 150      131 (the 8 free ties drive nothing and
                                             are not counted)
Nets rerouted (sign-off's)       <= 500      345
Cells resized                    reported    0
Router violations                none        0
===============================  ==========  ======================================

The change stage routed 275 nets in its first round and 10 in its second,
and timed the result at +0.339 ns of setup at the slow corner and +0.061
ns of hold at the fast corner, which sign-off confirms within 1 ps in the
functional mode. The table below gives the grade's targets
against release 1.3. Release 1.4's figures are run 40's: sign-off's, the
clock report's on sign-off's extraction at the slow corner, and the SRAM
count's. Release 1.3's are those of section *Release 1.3*.

.. csv-table::
   :header: Target, Required, Release 1.3, Release 1.4 (run 40)
   :widths: 30 22 24 24

   "Setup, every mode, slow corner, 5% OCV", >= 0, +0.404 ns, +0.338 ns
   "Hold, slow and fast corners", >= 0, "+0.022 ns (fast, shift)", "+0.021 ns (fast, shift)"
   "ch_clk insertion delay, flops and SRAMs", <= 2.7 ns, 2.546 ns, 2.547 ns
   "ch_clk skew, SRAMs included", <= 0.6 ns, 0.544 ns, 0.544 ns
   Regional gate clock pins, within 150 ps, 44 ps, 44 ps
   ch_clk flops behind a regional gate, >= 90%, "98.7% (6,492 of 6,580)", "98.6% (6,494 of 6,589)"
   "Gate enables, setup with OCV", "met, no exception", +4.01 ns (``u_cg_frame``), +4.01 ns (``u_cg_frame``)
   "Routed standard-cell area, spares included", "<= 771,159 um2", "756,169 um2", "758,120 um2"
   "Power, workload, sign-off's figure", <= 51.9 mW, 50.96 mW, 51.04 mW
   "Power to budget, SRAM accesses counted (estimate)", aim <= 51.9 mW, 60.51 mW (over), 60.59 mW (over)
   "Static IR drop, worst rail", <= 3%, 0.069%, 0.069%
   Output rate, 137 cycles a frame, 137, "137, polarity run too"
   "Die area, outline fixed at RTL freeze", "<= 3,767,600 um2", "3,767,512.5 um2", "3,767,512.5 um2"
   "LEF pins (names, layers, places, order)", release 1.1's, equal (hand-off check), equal (hand-off check)
   Size, "about 32,000", "30,029 cells", "29,601 cells (patched synthesis)"
   "DRC and LVS, IHP decks", clean, "0 markers, 0 faults", "0 markers, 0 faults"
   "Testbench, coverage", "pass, 90%", "11 runs, 99.5% lines", "12 runs, 99.5% lines"
   Mutants over all modules, 26 of 30, 24 of 30 (open), 24 of 30 (open)

Setup loses 0.066 ns against release 1.3, on a path from the fabric
reset's channel synchronizer into the LDC read pipeline. The trunk, the
regional gates and their arrivals are release 1.3's: the trunk plan that
the own checks write for release 1.4 equals release 1.3's. The
``fab_clk`` pin carries 67.8 fF, as in release 1.3.

Verdicts
~~~~~~~~

``make signoff-fast-eco SIGNOFF_OPTIONS=--record`` gave (run 40)::

   SIGNOFF OPEN percale_enc_fast_eco (not signed off): 29 passed; open: mutants;
         not applicable: rebuilt, levels, faults, record

Every other check passed, the frozen comparison with release 1.3 and the
goals of the change among them, and so did the own checks that followed:
scan shift through all 10 chains, the four-state check, the clock report
in both modes at every corner, the TopMetal2 spacing, the reset latency,
the routed floorplan and corridor check and the change's floorplan check.
``make own-checks-fast-eco-bad`` caught every planted fault, among them a
change cell moved into the corridor and a spare flop given scan.
``make check-handoff-fast-eco`` passed, with the LEF's pins equal to
release 1.1's by name, order, layer and shape, and caught its planted
faults (run 40). ``make event-tests`` passes on the release (run 40), ``make
event-clear-delays-fast-eco`` times the channel reset's clear to the event
flags, and the output slacks are +2.829 ns (``chan_bits``, setup, slow),
+0.189 ns (hold, fast), +3.961 ns and +0.166 ns (``ahb_hrdata``).

Open
~~~~

* ``mutants``: 24 of 30 caught over all modules (26 needed), and control
  logic passes with 15 of 20 (run 40). The six survivors over all modules
  are of release 1.3's kinds. One control survivor is in the mend's logic:
  the closing cycle's clear of ``stop_pending`` and ``underrun_pending``
  stuck off, which changes nothing at the ports, because every closing
  cycle follows a decision that sets both flags anew.
* Power misses the grade's aim of 51.9 mW on the power to budget, as in
  release 1.3: 60.59 mW against sign-off's 51.04 mW (run 40, an estimate
  from the typical corner, with 11.745 mW of counted SRAM power where
  sign-off gives the SRAMs 2.223 mW).
* The bench does not write ``MARK_POLARITY`` within two ``ch_clk`` cycles
  of a start, where either value is allowed.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make fast-change`` checks release 1.3's layout against
``eco/release_1_3.sha256``, builds the patched copy under
``build/fast_eco/``, synthesizes it, derives the change list and applies
it to the layout in ``build/percale_enc_fast_eco/``. ``make
signoff-fast-eco`` signs it off and runs the own checks, the record
figures and the SRAM count (``make own-checks-fast-eco``, ``make
fast-eco-record-figures``, ``make sram-power-fast-eco``). ``make
own-checks-fast-eco-bad`` shows the own checks failing on their bad cases,
and ``make check-floorplan-fast-eco-bad`` the floorplan check on a changed
cell moved into the clock corridor and on a spare flop given scan. ``make
reset-latency-fast-eco`` times the outputs' clear, ``make handoff-fast-eco``
and ``make check-handoff-fast-eco`` write and check the hand-off views,
and ``make fast-eco-port-slacks`` gives the output slacks. ``make ci``
runs ``signoff run --only lock,design,bench`` on the patched copy, with
its twelfth bench run (the mark polarity), and the event tests.

Release 1.3
-----------

.. image:: images/percale_enc_fast_layout.png
   :width: 600
   :alt: routed percale_enc, release 1.3

.. image:: images/percale_enc_fast_spares.png
   :width: 600
   :alt: spare cells of release 1.3

The first picture shows the routed block of release 1.3, 2,745.0 x 1,372.5
um. The eight SRAMs stand in two banks whose rows face their pin channels,
and the corridor between the banks carries the clock trunk. The input and
encoder logic is placed in the west strip, and the frame builder and
modulator in the east strip. The second picture marks the 301 spare cells
by kind. They stand in groups through the west strip, both pin channels
and the east strip, with larger groups at the register file and sequencer
(west edge) and at the channel output (east edge).

Release 1.3 is the 138 MHz speed grade. It is the layout that ``make
fast-final`` writes into ``build/percale_enc_fast/`` at commit a3cbf27,
built and checked in run 27, with its hand-off views from ``make
handoff-fast`` (``build/handoff_fast/``). It carries release 1.1's
function at a ``ch_clk`` period of 7.246 ns, on release 1.1's outline,
SRAM places, pins, trunk and corridor, with its standard cells placed
anew (*percale-enc specification*, section *Release 1.3 speed grade*).
Release 1.1's ``rtl/``, ``constraints/`` and flow settings stay as
released. The grade's modules stand in ``fast/rtl/`` under their own
names and are listed by ``fast/design.json`` alone, its constraints are
in ``fast/constraints/`` and its settings in ``fast/flow/config.tcl``.
``signoff/percale_enc_fast.toml`` signs it off under the locked limits of
the grade.

Changes
~~~~~~~

Each change against release 1.1 answers a path class of run 24 or 25:

* Each SRAM word is captured at the second edge after its read, and no
  SRAM is accessed in the cycle after a read. The constraints carry a
  multicycle of 2 from the SRAM clock pins to their capture registers
  alone, backed by the assertions ``a_read_spacing`` and
  ``a_capture_edge`` and by an SRAM model that gives a wrong word until
  the second edge.
* Each of the eight codeword encoders has its own registered absorb and
  shift controls (design review SG-1).
* Each strip's channel units leave reset from a repeater of their own, one
  cycle after the synchronizer.
* Crossings and ``ch_rst_n`` are bounded at 6.0 ns, under one ``ch_clk``
  cycle, and ``fab_rst_n`` at 7.0 ns, because its budget leaves nothing
  under 6.0 ns.
* The SRAM clock lead is 0.45 ns, sized for the SRAMs' input hold alone.
* 301 spare cells for later metal-only changes (4,541 um2 with their
  input ties) are listed in
  ``fast/spare_cells.txt``. Release 1.2's change maps onto 53 of them, 46
  um on average and 163 um at most from where each of its cells went in
  release 1.2 (``make fast-spare-map``).
* Each scan chain drives its port through a buffer beside its last
  register.

Figures
~~~~~~~

The targets against the measured results of release 1.3 are below, and
release 1.4's stand beside them in section *Release 1.4*.

.. csv-table::
   :header: Target, Required, Release 1.3
   :widths: 36 32 32

   "Setup, every mode, slow corner, 5% OCV", >= 0, +0.404 ns
   "Hold, slow and fast corners", >= 0, "+0.022 ns (fast, shift)"
   "ch_clk insertion delay, flops and SRAMs", <= 2.7 ns, 2.546 ns
   "ch_clk skew, SRAMs included", <= 0.6 ns, 0.544 ns
   Regional gate clock pins, within 150 ps, 44 ps
   ch_clk flops behind a regional gate, >= 90%, "98.7% (6,492 of 6,580)"
   "Gate enables, setup with OCV", "met, no exception", +4.01 ns (``u_cg_frame``)
   "Routed standard-cell area, spares included", "<= 771,159 um2 (2.0: 756,169)", "756,169 um2"
   "Power, workload, sign-off's figure (runs 27, 29, 32, 35)", "<= 51.9 mW (1.3), 42.39 mW (2.0)", 50.96 mW
   "Power to budget, SRAM accesses counted (runs 33 to 35, estimate)", "<= 51.9 mW (1.3), 50.44 mW (2.0)", 60.51 mW (over)
   "Static IR drop, worst rail", <= 3%, 0.069%
   Output rate, 137 cycles a frame, 137
   "Die area, outline fixed at RTL freeze", "<= 3,767,600 um2 (2.0: 3,470,000)", "3,767,512.5 um2"
   "LEF pins (names, layers, places, order)", release 1.1's, equal (hand-off check)
   Size, "about 32,000", "30,029 cells"
   "DRC and LVS, IHP decks", clean, "0 markers, 0 faults"
   "Testbench, coverage", "pass, 90%", "11 runs, 99.5% lines"
   Mutants over all modules, 26 of 30, 24 of 30 (open)

Timing, IR drop, power, area and the decks are sign-off's figures from
run 27, confirmed by run 35, and the power to budget comes from runs 33 to
35. The five clock targets come from the clock report (``make own-checks``, ``make own-checks-fast``), which times
both modes at every corner on sign-off's own extraction of the routed
layout, and the README gives the slow corner. The area limit of release
1.3 is the outline's 56% less the macros, and its power limit is release
1.1's 42.36 mW scaled by the clock, plus 2%.

Run 27 ran ``make signoff`` in clean checkouts of commits a3cbf27 and
547c579, and the second ended with exit code 0. Each built the layouts of
releases 1.1, 1.2 and 1.3 from empty build folders, byte for byte alike,
with the project's own checks on each. Runs 29 and 32 rebuilt all three
byte for byte.

Skew and insertion spend part of their limits on purpose. The SRAM clocks
lead the bank flops, so that hold into the SRAMs needs one delay cell a
pin (*percale-enc specification*, sections *SRAM interface* and *Release
1.3 speed grade*). Every margin is a figure of one layout, built with
placement seed 1 (``place_seed``). Release 1.1 keeps 25 ps of skew and 132
ps of insertion, and release 1.3 keeps 56 ps of skew, 154 ps of
insertion, 22 ps of hold and 0.94 mW of power. No other seed was tried,
and another seed's layout would have margins of its own.

Release run
~~~~~~~~~~~

``signoff run --release`` on the grade's configuration allows no open
item. At commit a3cbf27 it gave (run 27):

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

Open items
~~~~~~~~~~

* ``mutants`` catches 24 of 30 mutants over all modules, where 26 are
  needed. Of the 14 mutants drawn in the grade's changed modules, 11 are
  caught, one of them only by the grade's extra bench
  (``fast/tb/percale_enc_abort_tb.sv``), which counts except at a
  release. The three survivors change no output. The other four
  survivors are release 1.1's (runs 14 and 26).
* The thinnest margin is hold, +0.022 ns on a shift-mode removal check at
  the fast corner, from ``ch_rst_n`` (the tester's pin, with no minimum
  input delay) into ``u_ch_reset_sync.stage1_q``. The routed repair works
  in the functional mode, whose worst hold is +0.060 ns (run 26).
* ``fab_rst_n`` is bounded at 7.0 ns, not the 6.0 ns of the other
  crossings. Its 5.5 ns input budget counts from the fabric registers'
  clock arrival (0.71 ns), and its synchronizer needs 0.36 ns of setup, so
  no layout meets 6.0 ns (run 24). It is a single level, and 7.0 ns still
  lands it within one ``ch_clk`` cycle.
* Back-to-back writes to one SRAM at 7.246 ns are not checked by timing,
  since the SRAMs' Liberty gives no minimum cycle time.
* Power misses its aim of 51.9 mW on the power to budget. Sign-off's
  figure of 50.96 mW meets it, but sign-off gives the SRAMs 2.22 mW where
  the accesses counted on the same workload run cost 11.74 mW, so the
  power to budget is 60.51 mW, an estimate from the typical corner (run
  33). The aim was set from release 1.1's sign-off figure, which
  undercounts its SRAMs in the same way. The row stands in
  ``signoff/pending`` as ``power_budget_release_1_3``. The static drop at
  the power to budget stays 0.069% on the worst rail. *Power by unit*
  below splits the 60.51 mW by unit and kind and weighs what could remove
  the 8.61 mW over the aim.

Power by unit
~~~~~~~~~~~~~

The grade's power to budget, 60.51 mW, is over its 51.9 mW aim by 8.61
mW. The tables below split it by unit and by kind, with release 1.1's
beside it. Each is sign-off's per-cell power of the routed layout on the
sustained workload, with the SRAMs' internal and leakage power replaced by
the accesses counted on the same run, at the typical corner, and
therefore an estimate. They come from ``make unit-power`` on run 35's
sign-off folders. Each cell takes its unit from its name. The cells that
synthesis leaves unnamed and the cells that the layout flow adds for
repair take the unit of most of their neighbours in the routed database,
as in the area by region (*percale-enc specification*, section *Release
2.0 compact derivative*, *Floorplan*). The clock network is every cell from the trunk to the
leaves: the trunk and bank root buffers, the six regional gates and the
tree buffers. The table adds up to the power to budget within 0.01 mW, or
the target stops.

=============================  ===================  ===================
Unit                           Release 1.3 (138     Release 1.1 (115
                               MHz), mW             MHz), mW
=============================  ===================  ===================
Input and LDC                  14.17                11.84
BIS encoder                    0.32                 0.26
Bank 0 logic                   4.41                 3.57
Bank 0 SRAMs (counted)         5.97                 5.02
Bank 1 logic                   3.19                 2.56
Bank 1 SRAMs (counted)         5.80                 4.88
Frame builder                  4.04                 3.37
Modulator                      9.86                 8.36
Register file, sequencer       0.95                 0.88
Clock network                  11.66                9.68
Spare cells                    0.14                 none
Total, power to budget         60.51                50.41
=============================  ===================  ===================

=============================  ===================  ===================
Kind                           Release 1.3, mW      Release 1.1, mW
=============================  ===================  ===================
Clock network                  11.66                9.68
Register internal              31.21                26.20
Combinational                  5.88                 4.64
SRAM access (counted)          11.74                9.89
Leakage                        0.01                 0.01
=============================  ===================  ===================

The clock network is its cells' internal power and the switching power of
the clock nets, register pins included. Register internal is the
flip-flops' internal power, most of it the energy of each clock edge at
the clock pin. Combinational is the internal power of every other cell
and the switching power of every signal net, register outputs included.
SRAM access is the counted energy of the SRAMs' clock edges by state and
of their input pins. At the typical corner leakage is a few microwatts.
Sign-off's own report of release 1.3 groups its 50.96 mW as clock 11.66,
sequential 32.60, combinational 4.47 and macro 2.22 mW. Its clock figure
is the clock network here, and its sequential figure adds the registers'
output switching to their internal power.

Most of the power follows the clock: the clock network and the
registers' internal power are 42.87 mW of 60.51 (71%). By clock, for
release 1.3 (the share of ``ch_clk`` rises that pass each gate, and the
share of the rises reaching its registers at which their output changes,
from sign-off's activity of the same run):

===========  ========  =========  ==============  ========  ==============
Clock        Clocked   Registers  Register        Output    Clock network
                                  internal, mW    changes   fed, mW
===========  ========  =========  ==============  ========  ==============
u_cg_ldc     64.0%     2,481      9.94            8.6%      3.21
u_cg_mod     90.1%     1,153      7.71            29.3%     1.97
u_cg_bank0   87.0%     820        3.75            5.1%      1.68
u_cg_frame   90.1%     870        3.70            2.0%      1.52
u_cg_bank1   64.2%     820        2.84            5.5%      1.29
fab_clk      100%      701        2.56            0.8%      0.98
ch_clk       100%      82         0.44            1.3%      0.86
u_cg_bis     12.8%     333        0.27            5.1%      0.16
===========  ========  =========  ==============  ========  ==============

``ch_clk`` feeds the six gates, the trunk and 82 ungated registers (the
stream input's read side, the synchronizers and the sequencer). The largest register groups are the
eight LDC encoders' remainders (1,984 registers, 8.02 mW, output changes
7.7%), the stream input's FIFO entries on ``fab_clk`` (528, 1.85 mW,
0.8%), each bank's write mask (256 each, 1.18 and 0.89 mW, 0.6%) and read
capture (256 each, 1.05 and 0.78 mW, 1.6% and 2.2%), and the frame
builder's two landing registers and picket register (256 each, 3.22 mW
together, 1.2% to 1.5%). The modulator's registers change on 29% of their
edges, and its largest group, ``u_final.delay_units``, on 50%.

**What a recovery would have to remove.** Reaching 51.9 mW takes 8.61 mW
off the power to budget. Every idea below is judgement, not a measured
result, and no layout or RTL was changed for it. Each rests on the
figures above and on one assumption: a register clocked only at the edges
where it loads keeps the energy of those edges and loses the rest. Each
would be a change of the RTL and the layout, and so a new release with its
own sign-off.

* LDC encoders, up to about 6.8 mW. The 1,984 remainder registers are
  clocked on 64% of the ``ch_clk`` rises and change on 7.7% of those. A
  remainder update flips about half of its bits on random data, so the
  encoders absorb or shift on about 15% of their clock edges. One gate per
  encoder, enabled by its own registered absorb and shift controls (the
  change of design review SG-1), would keep about 15% of 8.02 mW. The
  leaf trees below such gates would stop with them, part of the 3.21 mW
  that ``u_cg_ldc`` feeds, if each gate drives its encoder's leaves in
  place of a tree buffer.
* Stream input FIFO, up to about 1.8 mW. Its 528 entry registers run on
  the free ``fab_clk`` and change on 0.8% of its edges. A gate per entry,
  enabled by that entry's write, would leave them about 1.6% of their
  1.85 mW. This saving is the same in both grades, since ``fab_clk`` stays
  at 100 MHz.
* Frame builder, up to about 3.1 mW. The landing and picket registers
  (3.22 mW) change on 1.2% to 1.5% of their edges; gates enabled by their
  loads would keep a few percent of that.
* Buffer banks, up to about 3.8 mW. The write masks (2.07 mW, 0.6%) and
  the read capture registers (1.83 mW, 1.6% to 2.2%) of both banks load
  rarely and could sit behind gates enabled by their loads.
* Not from the modulator, whose registers change on 29% of their edges,
  nor from the SRAMs' 10.57 mW of access energy, which the function's
  57,808 writes and 16,832 reads of the run fix. The SRAMs' input pins add
  1.17 mW; holding address and data still while a macro is idle would
  save part of it.

The first two together come to about 8.6 mW, the amount needed with no
margin, and the frame builder's and banks' gates would add some. The cost is new
clock gates below the regional gates: release 1.3 keeps 154 ps of its
2.7 ns insertion limit and 56 ps of its skew limit, so each gate would
have to replace a leaf buffer rather than add a stage. The limit that at
least 90% of ``ch_clk`` flops sit behind a regional gate still holds with
gates below the regional ones, and the 82 ungated registers do not move.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make fast-TARGET`` runs any target on the grade in
``build/percale_enc_fast/``, for example ``make fast-final`` for its
layout. ``make handoff-fast`` and ``make check-handoff-fast`` write its
views into ``build/handoff_fast/`` and check them, with their LEF pins
against release 1.1's. ``make own-checks-fast`` runs the project's own
checks on the grade, and ``make own-checks-fast-bad`` shows them failing
on their bad cases. ``make ci`` runs ``signoff run --only
lock,design,bench`` on the grade and its two SRAM read bad cases (a
capture at the first edge, and reads of one SRAM in consecutive cycles).

Release 1.2
-----------

.. image:: images/percale_enc_layout.png
   :width: 600
   :alt: routed percale_enc, release 1.2

.. image:: images/percale_enc_change.png
   :width: 600
   :alt: cells of the release 1.2 change

The pictures show release 1.2's routed block and, in red, the 153 cells
that it adds to release 1.1's layout (145 that sign-off counts and the 8
free ties beside the ``REVISION`` ties). They stand at the register file
and sequencer on the west edge, and at the modulator and channel output
on the east edge.

Release 1.2 is the layout that ``make change`` writes into
``build/percale_enc_eco/`` (DEF checksum a7207463), with the sequencer
mend since run 39 and its per-event flags since run 40 (section *Sequencer
mend*), and first built and checked
in run 23 at commit 2a7a944, with its
hand-off views from ``make handoff-eco`` (``build/handoff_eco/``). It adds
``CTRL.MARK_POLARITY``, which complements ``chan_bits`` for a whole
recording, and ``REVISION`` (0x028, 0x12), as specified in *percale-enc
ports and registers*. It is an engineering change on release 1.1's routed
layout. Release 1.1's RTL, bench, constraints, flow and sign-off
configuration stay as released. The change is ``eco/*.patch`` applied to
a copy of the sources, derived against the routed netlist by
``scripts/eco_derive.py`` and applied by ``flow/change.tcl``
(*percale-enc specification*, section *Release 1.2 change*).
``signoff/percale_enc_eco.toml`` signs it off under the same limits, with
a ``[frozen]`` table against release 1.1's DEF.

Figures
~~~~~~~

=============================  ==========  =====================  ======================================
Figure of the change           Goal        Run 23                 Run 40, with the sequencer mend
=============================  ==========  =====================  ======================================
Cells moved                    0           0                      0
Cells removed                  0           0                      0
Cells added                    <= 150      41 (1 repair buffer)   145 (6 repair buffers)
Nets routed again              <= 500      103                    369
Cells resized                  reported    0                      0
Router violations, overflow    none        0, none                0, none
Setup, slow                    >= 0        +0.705 ns              +0.114 ns (``fab_rst_n`` into
                                                                  ``u_event_reset_sync``, 8.0 ns bound)
=============================  ==========  =====================  ======================================

In run 23 the 41 cells were 4 registers (``mark_polarity``, the two stages of
``u_sequencer.u_polarity_sync`` and ``u_modulator.polarity_held``), 8
``REVISION`` ties, 28 gates that patch the old drivers of ``chan_bits`` and
``ahb_hrdata`` and load the new registers, and one repeater on the
synchronized polarity. Eight spare ties of the other value stand beside
the ``REVISION`` ties (1.9 to 26.8 um away) and drive nothing, so sign-off
does not count them. Against release 1.1, setup and hold stayed unchanged
to the ps, power on the workload rose from 42.36 mW to 42.39 mW, and the
routed cell area from 739,843 um2 to 740,595 um2. With the mend and its
flags (run 40) the power is 42.43 mW, the routed cell area 741,941 um2 and
the power to budget 50.49 mW, and the thinnest setup path is the fabric
reset into the event reset synchronizer.

Release run
~~~~~~~~~~~

``signoff run --release`` on the change's configuration allows no open
item. At commit a4d7b40 it gave (run 23):

::

   release 1.2 (signoff/percale_enc_eco.toml --release)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  frozen       5 of 5 items passed, 273 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   FAIL  mutants      1 of 2 items passed, 1462 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc_eco (not signed off): 30 passed; failed: mutants;
         not applicable: rebuilt, levels, faults

Open items
~~~~~~~~~~

``mutants`` catches 23 of 30 mutants over all modules on releases 1.1 and
1.2, where 26 are needed. The seven survivors are release 1.1's and change
no output for any input, and the one mutant drawn in the changed logic is
caught. Sign-off's proof that would show it stops at a fixed CPU limit
that the configuration cannot raise (runs 14, 20 and 23).

The power to budget of release 1.2 is 50.44 mW, sign-off's 42.39 mW with
the SRAM accesses counted on the same workload run (run 33, an estimate
from the typical corner). Release 2.0 is judged against it.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make change`` takes about five minutes beyond release 1.1's build. It
checks release 1.1's layout against ``eco/release_1_1.sha256``, builds
the patched copy under ``build/eco/``, synthesizes it, derives the change
list (``build/eco/change.eco``) and applies it to the layout in
``build/percale_enc_eco/``. ``make
handoff-eco`` writes the views into ``build/handoff_eco/``, and ``make
check-handoff-eco`` reads them back, compares them with their sign-off run
and shows the check failing on its planted faults. ``make own-checks-eco`` runs the project's own checks on the change,
and ``make own-checks-eco-bad`` shows them failing on their bad cases,
with a chain cut at a register that the change added and a changed cell
moved into the clock corridor. ``scripts/eco_report.py`` and
``scripts/eco_picture.py`` report and draw the change's cells. ``make
ci`` runs ``signoff run --only lock,design,bench`` on the patched copy,
with its twelfth bench run (the mark polarity), and the derivation's bad
case.

Release 1.1
-----------

Release 1.1 is the layout of commit 3ec4206, built and checked in run 20,
and rebuilt to the byte from this tree in runs 21 and 23. It removed what
the design did not need from release 1.0's layout. Hold into the SRAMs is
taken from the clock tree and one delay cell a pin instead of repair
chains, tie cells are shared, area is recovered on the routed design, and
the clock leaves are sized down.

Figures
~~~~~~~

=========================================  ================  ================  ===============
Figure                                     Aim               Release 1.0       Release 1.1
=========================================  ================  ================  ===============
SRAM input delay and hold repair cells     <= 1,750          3,506             1,179
Tie cells added                            <= 200            1,144             152
Routed standard-cell area                  <= 740,000 um2    772,633 um2       739,843 um2
Cells added after synthesis                <= 8,500          12,529            7,967
Setup, func, slow                          >= +0.40 ns       +0.849 ns         +0.705 ns
Hold, every corner and mode                >= 0              +0.074 ns         +0.062 ns
Power, workload                            < 42.9 mW         42.9 mW           42.4 mW
=========================================  ================  ================  ===============

The release 1.0 figures come from run 16 and the release 1.1 figures from
run 20.

The power aim was set and met on sign-off's figure, which undercounts the
SRAMs' accesses. With the accesses counted on the same workload run, the
power to budget of release 1.1 is 50.41 mW (run 33, an estimate from the
typical corner), so on that figure the aim is not met. Release 1.0 was not
counted.

Release run
~~~~~~~~~~~

The release run gave ``SIGNOFF FAIL`` on ``mutants`` alone (run 20). On
release 1.1 as rebuilt from this tree, ``signoff run --release`` gave at
commit a4d7b40 (run 23):

::

   release 1.1 (signoff/percale_enc.toml --release)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  gatesim      22 of 22 items passed, 1188 s
   FAIL  mutants      1 of 2 items passed, 1423 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

Its open item is the ``mutants`` check, as given under release 1.2.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

``make final`` builds the layout to GDS under ``build/percale_enc/`` in
about three minutes, and ``make eco-start`` and ``make signoff`` check its
DEF against ``eco/release_1_1.sha256``.
``make handoff`` writes the views for chip integration into
``build/handoff/`` (see *percale-enc integration notes*), and ``make
check-handoff`` reads them back as a chip team would, compares them with
their sign-off run and shows the check failing on its planted faults.
``make own-checks`` runs the project's own scan, reset, floorplan, clock
and TopMetal2 checks, and ``make own-checks-bad`` shows them failing on
their bad cases. ``make macro-interface`` gives the SRAM interface's
slacks and cells per pin. ``make port-slacks`` and
``scripts/slack_table.py`` give the output slacks and the worst slack of
each mode and corner. ``make ci`` runs ``signoff run --only
lock,design,bench,coverage,mutants`` on release 1.1, the flow from
synthesis through detailed placement, the equivalence proof of the placed
netlist against the RTL, ``signoff run --early`` on the placed layout, the
floorplan and scan check with its bad case, and the flow's planted faults.

Release 1.0
-----------

Release 1.0 is the first released layout of the design at 115 MHz, the
layout of commit 056ccd0, checked in run 16 with the kit's Liberty. Its
release run at commit 29904e2 gave ``SIGNOFF FAIL`` on ``mutants`` alone,
with 23 of 30 mutants caught and 29 checks passed (run 16). ``make final``
at commit 6177cf3 builds it. Its figures stand beside release 1.1's in the
table under release 1.1.
