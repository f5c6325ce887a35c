Run 40: sequencer mend in release 1.4, per-event flags in every mended release
==============================================================================

Release 1.4 kept both sequencer faults after run 39 (``make
event-tests-bad`` failed every case on it), because release 1.3's spare
cells could not hold the mend in metal alone. The first fault needs only
``~fill_discard`` on three terms, but the second needs new registers, an
event reset synchronizer and the copied ``CLUSTERS_RECORDED`` counter, and
the three attempts of run 39 ran out of XOR2 or NOR2 spares or of spares
near the sequencer. This run also signs release 1.5 off with the corrected
locked testbench, whose decision experiment now waits 20 ``fab_clk``
cycles before it clears the events.

Release 1.4 as an engineering change
------------------------------------

Release 1.4 is now derived like release 1.2, as an engineering change that
places new cells in the free rows of release 1.3's routed layout and keeps
every placed cell. The sources are release 1.3's with the register field
patches as released and ``eco_fast/events.patch``, which carries release
1.2's mend into the grade's top level. The modulator still takes the mark
polarity at its registered start pulse, and ``REVISION`` stays 0x14.

The release has its own constraints (``eco_fast/constraints/func.sdc``).
They are release 1.3's with a bound of one ``fab_clk`` period on the event
reset synchronizer's clear pins, as in release 1.5, since the grade's
7.0 ns bound on ``fab_rst_n`` keeps no margin for more loads on that net.
The first change run stopped on its own warning check::

   [WARNING STA-0363] pin 'u_event_reset_sync.*/RESET_B' not found.
   [WARNING STA-0473] set_max_delay does nothing: one of its lists is empty.

The change stage read the release's constraints before it had created the
cells that they name. It now reads release 1.3's constraints until then
(``change_start_sdc``), and release 1.2's change rebuilt to its run 39
checksum (cf4a1fdf) with the edited stage. The derivation needed
``--buffer-crowded`` beside release 1.2's options, since the read-back
patch gives ``u_regs.word_address[0]``, a register output that no copy can
relieve, a ninth load::

   eco_derive: FAIL, self-check found 1 problems, first: net u_regs.word_address\[0\] has 9 loads, above 8

That first layout (DEF 6fc1296a, 126 cells added) was signed off with
``SIGNOFF OPEN`` on mutants alone, and release 1.5's run 39 layout with the
corrected bench gave ``SIGNOFF OPEN`` on mutants alone, its bench, gate
level runs and coverage (99.5% of lines) passing. Both were then replaced,
as follows.

Partial clear of the ending events
----------------------------------

A review of the change and the mend from the requirements and the
specification alone (design review, section *Sequencer mend review*)
found that a ``ch_rst_n`` falling late in the closing cycle reaches the
sequencer in the west strip before the modulator in the east strip.
``make event-clear-delays`` times the fall through the clear arcs on
sign-off's extraction of release 1.4's final layout:

==================================  =================  =================
Register                            Slow corner        Fast corner
==================================  =================  =================
``u_sequencer.stop_pending``        4.264 to 4.901 ns  1.661 to 1.939 ns
``u_sequencer.underrun_pending``    4.125 to 4.739 ns  1.610 to 1.881 ns
``u_sequencer.recorded_pending``    4.240 to 4.874 ns  1.652 to 1.929 ns
``u_modulator.u_final.close_q``     6.029 to 6.890 ns  2.330 to 2.701 ns
``u_modulator.u_final.frame_last``  5.309 to 6.052 ns  2.042 to 2.357 ns
==================================  =================  =================

The first version raised ``STOPPED`` wherever the sequencer's
``ended_on_underrun`` read 0, so a fall between the two clears raised
``STOPPED`` after an underrun. The new case ``reset_skew`` of the event
bench holds ``close_q`` through the closing edge while the reset clears
the sequencer. On the first RTL it failed on all four mended releases::

   ERROR ch_rst_n in the closing cycle, modulator cleared after its edge: IRQ_STATUS 0x22, 0x20 expected in its bits 5, 1 and 0

The sequencer now holds ``stop_pending`` and ``underrun_pending`` beside
``recorded_pending``, each cleared by ``ch_rst_n``, and raises an event
only with its flag and the modulator's mark, so a partial clear can only
drop an event. ``reset_skew`` passes on releases 1.2, 1.4, 1.5 and 2.0 and
fails on releases 1.1 and 1.3. It forces an RTL register by name, so it
runs in ``make event-tests`` alone: the first sign-offs of the final
layouts stopped in the mutant benches, which build on flat netlists::

   error run: the bench does not build: %Error: tb/percale_enc_event_tb.sv:898:17: Can't find definition of 'u_modulator' in dotted scope/variable: 'dut.u_modulator'

The case is now built only with ``EVENT_RTL_HIERARCHY``, which ``make
event-tests`` defines, and fails with its reason without it.

Final layouts
-------------

All four mended releases were laid out again with the flags. Releases 1.2
and 1.4 are derived changes as before. The first new layouts of releases
1.5 and 2.0 each missed one own check after sign-off:

* Release 1.5's routed corridor held two buffers of the free tap's tree,
  which the tree builder legalized into the holes at the bank gates. The
  holes' free sites are now blocked while the leaf trees are built.
* Release 2.0 read 0.623 ns of ``ch_clk`` skew, SRAMs included, against
  the 0.6 ns limit: its bank 1 read registers came 36 ps later and a bank 0
  SRAM 43 ps earlier than in run 39. Its SRAM clock lead is now 0.45 ns, as
  on the 138 MHz grade.

Release 1.5's layout stage ends with setup at -0.000 ns on ``fab_rst_n``
into its channel synchronizer on the router's extraction, the thinnest
path of the release, and sign-off's extraction decides it.

Sign-off
--------

Each release was signed off with ``make signoff-* SIGNOFF_OPTIONS=--record``
in a clone of its commit, three at a time, and ran its own checks after it.

=======  =====================================  =========  ====  =============
Release  Verdict                                Duration   Exit  DEF checksum
=======  =====================================  =========  ====  =============
1.2      ``SIGNOFF OPEN``, 29 passed, mutants   51 min     0     a7207463
1.4      ``SIGNOFF OPEN``, 29 passed, mutants   55 min     0     9520433a
1.5      ``SIGNOFF OPEN``, 28 passed, mutants   46 min     0     f0ed3182
2.0      ``SIGNOFF OPEN``, 28 passed, mutants   47 min     0     01a1539f
=======  =====================================  =========  ====  =============

The durations include the own checks, figures and SRAM counts. Every own
check passed on these layouts. On releases 1.2, 1.4 and 2.0 the bad cases
of the own checks (``make own-checks-eco-bad``, ``own-checks-fast-eco-bad``
and ``own-checks-compact-bad``) each failed as planted, the hand-off views
were written and passed their checks, and the output slacks were timed
(``make port-slacks`` and its kin).

======================================  ============  ============  ============  ============  ============  ============
Figure (slow corner unless named)       1.2 run 39    1.2 run 40    1.4 metal     1.4 run 40    2.0 run 39    2.0 run 40
======================================  ============  ============  ============  ============  ============  ============
Setup, worst                            +0.108 ns     +0.114 ns     +0.403 ns     +0.338 ns     +0.465 ns     +0.471 ns
Hold, worst (fast)                      +0.062 ns     +0.062 ns     +0.022 ns     +0.021 ns     +0.059 ns     +0.010 ns
ch_clk insertion                        2.568 ns      2.568 ns      2.547 ns      2.547 ns      2.341 ns      2.365 ns
ch_clk skew, SRAMs included             0.575 ns      0.575 ns      0.544 ns      0.544 ns      0.544 ns      0.568 ns
Gate clock pins within                  50 ps         50 ps         44 ps         44 ps         51 ps         48 ps
Worst regional enable                   +4.94 ns      +4.94 ns      +4.01 ns      +4.01 ns      +5.45 ns      +5.62 ns
Cells added, as sign-off counts them    139           145           8             131           n/a           n/a
Routed cell area                        741,848 um2   741,941 um2   756,169 um2   758,120 um2   673,723 um2   674,060 um2
Power, sign-off's                       42.42 mW      42.43 mW      50.97 mW      51.04 mW      38.05 mW      38.04 mW
Power to budget (estimate)              50.47 mW      50.49 mW      60.52 mW      60.59 mW      45.43 mW      45.43 mW
chan_* 0 within, after ch_rst_n         7.08 ns       7.08 ns       7.44 ns       7.36 ns       6.66 ns       5.60 ns
Mutants, all and control                23, 16 of 20  23, 15 of 20  24, 17 of 20  24, 15 of 20  21, 16 of 20  21, 16 of 20
======================================  ============  ============  ============  ============  ============  ============

The hold of release 2.0 is the shift mode's removal of ``ch_rst_n`` into
its synchronizer, as in release 1.5, and the mutants that survive are of
the kinds listed in ``signoff/pending``; one in each release is the
closing cycle's clear of the new flags, which no test can reach because a
decision sets both flags before every closing cycle. The worst setup of
release 1.4 is release 1.3's own path from the fabric reset's channel
synchronizer into the LDC read registers, and that of release 1.2 the
fabric reset into the event reset synchronizer under its 8.0 ns bound.

Release 1.5's final layout needed two more changes to its clock tree
stage, each found by one sign-off of a layout in between:

* Its routed corridor held two buffers of the free tap's tree (the
  project's corridor check), so the holes' free sites are blocked while
  the leaf trees are built.
* Sign-off's slack then failed on one item::

     fail removal/shift/fast_1p32V_m40C: -0.03909 ns (at least 0), ch_rst_n to u_ch_reset_sync.stage2_q$_DFF_PN0_/RESET_B; 2 of 7290 endpoints miss

  No stage repairs hold in shift mode, so one ``sg13g2_dlygate4sd3_1``
  now stands in front of the synchronizer's two clear pins.

==================================  ============  ============
Release 1.5 (slow unless named)     run 39        run 40
==================================  ============  ============
Setup, worst                        +0.134 ns     +0.013 ns
Hold, worst (fast)                  +0.034 ns     +0.077 ns
ch_clk insertion                    2.534 ns      2.516 ns
ch_clk skew, SRAMs included         0.527 ns      0.513 ns
Gate clock pins within              47 ps         49 ps
Worst regional enable               +3.71 ns      +3.37 ns
Routed cell area                    743,282 um2   740,742 um2
Power, sign-off's                   30.10 mW      30.31 mW
Power to budget (estimate)          39.65 mW      39.86 mW
chan_* 0 within, after ch_rst_n     7.49 ns       6.21 ns
Mutants, all and control            n/a           23, 17 of 20
==================================  ============  ============

The worst setup of release 1.5 is ``fab_rst_n`` into its channel
synchronizer under the 7.0 ns bound, +0.013 ns at sign-off where the
layout stage read -0.000 ns on the router's extraction. Its hold is now a
functional path at the fast corner. The hand-off views of release 1.5
were written and checked after the sign-off, and its output slacks timed
(``make lp-port-slacks``); the bad cases of its own checks were not run on
this layout.

Not run
-------

``make ir-counted`` and ``make unit-power`` were not run. Releases 1.1 and
1.3 were not signed off again, and their layouts rebuilt to their
checksums. ``make -j4 signoff`` of all six configurations in one clean
clone was started and stopped when the flags changed the layouts, so it
has not been run on this commit. One placement seed was used for each new
layout. No bench case releases ``fab_rst_n`` at an ending event (design
review SM-2).
