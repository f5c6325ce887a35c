Run 40: sequencer mend in release 1.4, and release 1.5 on the corrected bench
=============================================================================

Release 1.4 kept both sequencer faults after run 39 (``make
event-tests-bad`` failed every case on it), because release 1.3's spare
cells could not hold the mend in metal alone. The first fault needs only
``~fill_discard`` on three terms, but the second needs five new registers,
an event reset synchronizer and the copied ``CLUSTERS_RECORDED`` counter,
and the three attempts of run 39 ran out of XOR2 or NOR2 spares or of
spares near the sequencer.

Fix
---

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
(``change_start_sdc``), and release 1.2's change rebuilt to its checksum
(cf4a1fdf) with the edited stage.

The derivation needed ``--buffer-crowded`` beside release 1.2's options.
The read-back patch gives ``u_regs.word_address[0]``, a register output
that no copy can relieve, a ninth load::

   eco_derive: FAIL, self-check found 1 problems, first: net u_regs.word_address\[0\] has 9 loads, above 8

With the option the self-check passed (16,850 endpoints on 65,536 fresh
patterns, 0 mismatches), and the change's first repair round buffered the
net.

Layout
------

The change placed 134 cells, on average 7.4 um and at most 37 um from
their estimated positions, and routed 267 nets and then 8. The repair
added one fanout and three slew buffers::

   change: round 2, slow setup WNS 0.295 ns, hold WNS 0.157 ns
   change: round 2, fast setup WNS 1.050 ns, hold WNS 0.061 ns
   change: 0 router violations, 0 antenna violations, 0 wiring faults

The DEF (6fc1296a) rebuilt to the byte when the stage ran a second time.
Release 1.3 rebuilt to its checksum (f88cbd47) after a comment of its
constraints changed, in 156 s.

Sign-off
--------

``make signoff-fast-eco SIGNOFF_OPTIONS=--record`` and ``signoff run
signoff/percale_enc_fast_lp.toml --record`` ran side by side in clones of
commit afc32af and of commit f4854e5, the second on release 1.5's unchanged
layout (ceda7818) with the corrected locked bench, whose decision
experiment now waits 20 ``fab_clk`` cycles before it clears the events.

=======  ======================================  =========  ====
Release  Verdict                                 Duration   Exit
=======  ======================================  =========  ====
1.4      ``SIGNOFF OPEN``, 29 passed, mutants    48 min     0
1.5      ``SIGNOFF OPEN``, 28 passed, mutants    46 min     0
=======  ======================================  =========  ====

The release 1.4 duration includes its own checks, figures and SRAM count.
Every own check passed on release 1.4, and every bad case of ``make
own-checks-fast-eco-bad`` failed as planted once ``comma`` was defined
again in the Makefile: its removal with the metal-only targets had left
the reset figures' bad case looking for a message without its comma.
``make handoff-fast-eco check-handoff-fast-eco`` wrote the hand-off views
and passed their check, with the LEF's 169 pins on release 1.1's layers,
shapes and order and every slack within 1 ps of sign-off's.

======================================  ==================  ==================
Release 1.4 (slow corner unless named)  Metal-only (29/35)  Run 40
======================================  ==================  ==================
Setup, worst                            +0.403 ns           +0.294 ns
Hold, worst (fast, shift)               +0.022 ns           +0.021 ns
ch_clk insertion                        2.547 ns            2.547 ns
ch_clk skew, SRAMs included             0.544 ns            0.544 ns
Gate clock pins within                  44 ps               44 ps
Flops behind a regional gate            98.7% of 6,580      98.6% of 6,588
Worst regional enable                   +4.01 ns            +4.01 ns
Cells added, as sign-off counts them    8 (tie spares)      126 (at most 150)
Nets rerouted                           114                 327
Routed cell area                        756,169 um2         758,022 um2
Power, sign-off's                       50.97 mW            51.03 mW
Power to budget (estimate)              60.52 mW            60.58 mW
Synthesized cells                       29,625              30,043
chan_* 0 within, after ch_rst_n         7.44 ns, edge 3     7.36 ns, edge 3
Event tests                             7 of 7 fail         7 of 7 pass
Mutants, all and control                24, 17 of 20        24, 16 of 20
======================================  ==================  ==================

Sign-off counts 126 cells, the 122 of the list and the 4 repair buffers.
The 8 ties beside the ``REVISION`` ties are placed as spares for a later
change of that value. The worst setup path is release 1.3's own, from the
fabric reset's channel synchronizer into the LDC read registers::

   setup  func   slow_1p08V_125C  +0.294    ch_clk        u_fab_reset_to_ch.q$_DFF_PP0_   u_ldc.read_byte_q[10]$_DFFE_PP0P_

On release 1.5 the bench (16 of 16), the gate-level runs (24 of 24) and
coverage (99.5% of lines, 98.7% of branches) now pass, and sign-off counts
23 of 30 mutants, control logic 17 of 20, with the survivors of run 37.
Its timing, power and area are those of run 39.

Not run
-------

Releases 1.1, 1.2, 1.3 and 2.0 were not signed off again in this run; the
run ``make -j4 signoff`` of all six configurations in a clean clone is
recorded separately once it ends. One placement of the change was tried.
The bench does not write ``MARK_POLARITY`` within two ``ch_clk`` cycles of
a start, where either value is allowed.
