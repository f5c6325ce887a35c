Run 28: the release 1.4 change
==============================

Release 1.4 puts release 1.2's register fields on release 1.3's routed
layout (``f88cbd47``, rebuilt to the byte by ``make fast-final``) in metal
alone, from its spare cells. This run built the change step by step, met
two obstacles that the plan had not foreseen, and signed off the result.

Patch and derivation
--------------------

The patches in ``eco_fast/`` are release 1.2's, applied to a copy of the
grade's sources, with REVISION 0x14. The copy synthesized at 7.246 ns to
30,202 cells. The derivation against release 1.3's routed netlist, with
the spares left out and the patch gates held to the spare kinds, first
copied the whole read-back cone of ``ahb_hrdata[1]`` (19 cells, among them
A22OI, NAND3, NAND3B, NAND4 and NOR2B, which no spare has), because no
patch of few literals fitted two-input gates. Letting a gate's inputs
share a signal (an A21O with A1 and A2 joined is an OR2) turned that bit
into a patch of four cells:

=======================================  ==========  ==========
Derivation                               Before      After
=======================================  ==========  ==========
Cells                                    50          43
Kinds that no spare has                  5           0
Start cells left without loads           6           0
Nets loaded beyond 8                     1           1
=======================================  ==========  ==========

The one crowded net, ``u_regs.word_address[0]`` (8 loads and one new),
first got a spare buffer for the new load alone, which left 9 loads on the
net, since the buffer is a load too. The assignment now also moves the
start load nearest to the buffer behind it, and the final stage reported
no fanout miss.

The sequencer's start net is on Metal5
--------------------------------------

Release 1.2 loads the held polarity at ``rec_start``. The derivation took
``net1573``, the last repeated copy of ``rec_start`` across the die, as the
hold mux's select, and the reconnect stage stopped::

   metal: touched net net1573 has wiring on Metal5, which the change keeps

Both nets that carry ``rec_start`` from the sequencer (x 422 um) to the
modulator (x 2383 um), ``u_sequencer.rec_start`` and ``net1573``, have
Metal5 wiring, so no load can join either in a metal-only change. The
patch now loads ``polarity_held`` at the modulator's registered start
pulse ``u_modulator.start``, one cycle later, whose copy ``net10855`` is
local to the modulator. The testbench with its polarity run passed on the
patched RTL (``make ci-fast-eco``), and the port behaviour is release
1.2's. The interface gives the one-edge shift of the window in which a
``MARK_POLARITY`` write may take either value.

A held wire covers west_6's buffer
----------------------------------

The assignment first repeated the synchronized polarity through the
sequencer, west_6, bank0_1, bank0_2 and east_3 groups. In the scratch
session, with every other net held as special wiring, the first round
ended with 7 violations, all where a changed net meets a held one:

::

   Short  net459 / u_sequencer.u_polarity_sync.q_repeat_2   Metal2 (432.86, 852.46)
   Short  u_buffer.u_bank0.macro_enable[1] / ..._q_repeat_4 Metal2 (1775.42, 1022.14)
   Short  net5647 / u_modulator.polarity_held               Metal2 (2696.54, 754.18)
   Short  u_regs.read_phase / eco_net_8                     Metal2 (73.34, 938.14)
   Short  net322 / eco_net_29                               Metal2 (77.18, 923.86)
   Metal Spacing  net344 / eco_net_29                       Metal3
   Metal Spacing  u_modulator.polarity_held / ..._q_repeat_5 Metal1

Each is a spare pin that a held Metal2 wire covers. The route stage now
gives such a neighbour back to the router and routes again, but
``net459``, the scan enable tree over west_6's buffer, reaches Metal5 and
must stay. The repeater moved to the west_8 group's buffer, above bank 0's
upper row, which keeps every span under 820 um (578 and 690 um in place of
257 and 708 um). With that, the first round ended with 7 violations on
six held neighbours below Metal5 (``net344``, ``u_regs.read_phase``,
``net322``, ``_14746_``, ``u_buffer.u_bank0.macro_enable[1]``,
``net5647``), which were released, and the second round routed 114 nets
with 0 violations.

The router's default 64 passes spent about 25 s each on the unfixable
conflicts, so each round now stops after 12 passes.

The LEF writes the supply pins first
------------------------------------

The first final stage read the spliced DEF into a new database. Its
hand-off LEF held release 1.3's pins, shapes and obstructions, but with
``VDD`` and ``VSS`` first, because the DEF lists them first. The final
stage now starts from the reconnected database, which is release 1.3's
with the spares reconnected, and writes each routed net's wire into it
step by step from the scratch session's route, so that every other object
keeps its order.

Figures
-------

Final stage, on sign-off's extraction (``flow/metal_final.tcl``)::

   metal: 0 router violations, 0 antenna violations, 0 wiring faults
   metal: slow setup WNS 0.407 ns, hold WNS 0.157 ns
   metal: fast setup WNS 1.053 ns, hold WNS 0.060 ns
   metal: 0 slew, 0 capacitance, 0 fanout misses

Sign-off of the spliced layout, whose nets are the final stage's net for
net (``signoff run signoff/percale_enc_fast_eco.toml -j 8``, 33 minutes)::

   PASS  equiv        6 of 6 items passed, 165 s
   PASS  slack        42 of 42 items passed, 167 s
   PASS  frozen       12 of 12 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  lvs          10 of 10 items passed, 863 s
   FAIL  mutants      1 of 2 items passed, 1043 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1960 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_added: 8 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL percale_enc_fast_eco (not signed off): 28 passed;
         failed: mutants, goals, record

Every other check passed: lock, design, size, structure, bench (the
polarity run among the twelve), antenna, placement, grid, crossings (with
``u_regs.mark_polarity`` as a synchronized level), parasitics, macros,
electrical, corners, clocks, constrained, exceptions, sdc, coverage (99.5%
lines, 98.6% branches), rtl, routing, power and ir. The frozen item kept
ports, pins, pin order, outline, base layers, clock tree and each of
Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 with 0 changes,
and gave cells removed, moved and resized 0 and nets rerouted 114.
``record`` had no row yet for the new configuration, which ``make signoff
SIGNOFF_OPTIONS=--record`` in run 29 writes.

``cells_added`` is 8, and the only cells whose connections went from none
to some are the 8 spare ties that now drive the REVISION bits: in release
1.3 their only pin is open. The netlists that sign-off's frozen check
writes hold the same instances, and its base layers item passes, so the
row ``percale_enc_fast_eco:goals:cells_added`` in ``signoff/pending``
starts with ``tool:``. The reconnect stage's own count stands in:
155,517 cells, none added, moved or changed in master, place or
orientation.

The mutants item draws from the patched sources. It caught 24 of 30 over
all modules and 17 of 20 in control logic (16 by the locked bench alone),
and the one mutant drawn in the changed logic, the write enable of
``MARK_POLARITY`` stuck at 1, was caught. The six survivors over all
modules are of release 1.3's kinds. The control-logic survivors are 90,
extra encoder shifts as in release 1.3, and 106
(``u_sequencer.bis_condition`` stuck at 1) and 107
(``u_modulator.u_source.running`` stuck at 1 in the data-cycle term),
which were not analysed.

The own checks passed on the change's layout with every bad case (``make
own-checks-fast-eco``, ``make own-checks-fast-eco-bad``): scan shift
through the ten chains, the four-state check on the patched RTL and the
final netlist, the clock report on sign-off's extraction at every corner
in both modes (insertion 2.547 ns, skew 0.544 ns, gate pins within 44 ps,
98.7% gated, worst enable +4.013 ns at ``u_cg_frame``), the TopMetal2
spacing, the routed corridor, the floorplan and scan check with the used
spares, and the assignment's refusal of a register on another clock's
spare and of a NOR3. Output slacks (``make metal-port-slacks``):

=======================================  ============  ============
Path, corner                             Release 1.3   Release 1.4
=======================================  ============  ============
``chan_bits`` output, setup, slow        +2.840 ns     +2.834 ns
``chan_bits`` output, hold, fast         +0.184 ns     +0.181 ns
``ahb_hrdata`` output, setup, slow       +3.964 ns     +3.945 ns
``ahb_hrdata`` output, hold, fast        +0.166 ns     +0.167 ns
into ``chan_bits`` registers, setup      +3.056 ns     +2.822 ns
into ``ahb_hrdata`` registers, setup     +6.700 ns     +6.464 ns
=======================================  ============  ============

Against release 1.3 (run 27): power on the workload 50.969 mW (50.956),
cell area 756,169 um2 (the same), static IR drop 0.069%, setup +0.403 ns
(+0.404), hold +0.022 ns in shift mode and +0.060 ns in functional mode at
the fast corner (the same).

Release 1.2's change, derived again with the new derivation script (its
options unchanged), rebuilt to the same DEF (``8f8e076c``, ``make
change`` and the checksum in ``eco/release_1_2.sha256``).

Not run here: another set of repeater groups, and a bench of a
``MARK_POLARITY`` write within two ``ch_clk`` cycles of a start, where
either value is allowed.

Control-logic survivors 106 and 107
-----------------------------------

Of the three survivors, only 107 is in the modulator's data-cycle term.
It replaces ``running`` with 1 in the group source's
``data_cycle = running & (cycle_q > 8'd2)`` (``percale_mod_source.sv``,
line 160). Mutant 106 holds ``bis_condition`` in the sequencer (line 328)
at 1, so ``bis_clock_enable`` stays high from the first edge after reset
and the BIS clock gate never closes. Mutant 90 is of another kind. It holds
the LDC encoder's ``encode_next`` at 0 in the encode phase, which adds
shifts before a group's first absorb, when every remainder is already zero.
That is the same answer as for mutant 99 in run 14.

Mutant 107 changes no output. ``cycle_q`` counts only in ``STATE_RUN``. It
is cleared by reset, by ``rec_start`` and in the ``frame_end`` cycle that
leaves ``STATE_RUN`` for ``STATE_TAIL``, so it is 0 in every other state and
``cycle_q > 8'd2`` already implies ``running``. A scratch copy of the group
source, started from reset with free inputs, asserts that the mutant's term
equals ``data_cycle``. It passed by k-induction (depth 4, smtbmc with z3) and
by abc pdr, each in under a second. The same set-up with the term
``running`` alone failed at step 11. Sign-off's own proof of the whole
design (``mutants/proofs/proof107.log``) is empty, because it was cut at its
20 s CPU limit. Run 14 answered its mutant 106, the same change, in the
same way.

Mutant 106 costs clock power only. Each output of the BIS unit
(``bis_beat_take``, ``bis_write`` and its fields, ``bis_done``) is used only
while ``bis_enable`` is high. ``bis_enable`` is high only in the BIS phase,
when both designs have the gate open. With ``bis_enable`` low, a clocked
unit clears its counters and beat flags and shifts its RS remainder. The
unmutated design does the same for the two to three edges that the enable
history keeps its gate open, and through the encode phase that always
precedes a BIS phase (8 groups of 254 cycles, where 32 shifts clear the
remainder). The unit therefore enters each BIS phase in the same state in
both designs. Run 14's mutant 105 was the same change at the old line
number.

Each mutant was applied by hand to a scratch copy of the sources and
simulated beside the unmutated design, with both driven from the bench's
ports and every output compared in the middle of every ``ch_clk`` and
``fab_clk`` cycle. Each got 94 runs: the twelve bench runs, the abort
bench's two, seeds 100 to 109 of ``reset_ch``, ``reset_fab``,
``reset_both``, ``phases``, ``framing``, ``stop`` and ``decision``, and
seeds 100 to 104 of ``discard`` and ``clear``. The harness failed in all
twelve bench runs with mutant 98 (``dc_here`` stuck at 0, which the bench
catches):

=======  ====  ==========  ==========  ============  =============
Mutant   Runs  Samples     Output      Term changed  State changed
                           mismatches  (cycles)      (cycles)
=======  ====  ==========  ==========  ============  =============
106      94    17,823,140  0           8,357,476     204,314
107      94    17,823,140  0           2,842,192     0
98       12    2,080,745   1,475,383
=======  ====  ==========  ==========  ============  =============

For 106 the changed state is in the BIS unit, and none of it falls in a
cycle with ``bis_enable`` high. For 107 it is ``data_cycle`` itself, which
never differed. Two lines of the ``phases`` run::

   m106 percale_enc_tb phases 11 exit 0 : BENCH PASS : COMPARE 172057 samples, 0 output mismatches; mutated term changed 80747 cycles, state diverged 14642, of them in use 0
   m107 percale_enc_tb phases 11 exit 0 : BENCH PASS : COMPARE 172057 samples, 0 output mismatches; mutated term changed 65761 cycles, state diverged 0, of them in use 0

The bench passes with either mutant because neither changes an output:
107 by the proof above, for any input, and 106 by the reasoning and the
runs above, without a proof. No test was added, since none was found that
could reach either.
Release 2.0 uses the same sequencer, BIS encoder and group source, so these
answers also hold there. Its LDC encoder has no ``encode_next``, so mutant
90 has no counterpart there. The control draw still passes with 17 of 20,
where 14 are needed. Not done: a formal proof of 106, which would have to
include the LDC phase sequence.
