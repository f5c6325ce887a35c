Run 31: release 2.0 layout and sign-off
=======================================

This run lays the compact derivative out on the outline frozen from run
30 (die 2,578.6 x 1,289.3 um), signs it off and runs the project's own
checks on it, at commit a596da1 with the working tree's run records
aside: ``make compact-final``, ``make signoff-compact``, ``make
own-checks-compact``, ``make own-checks-compact-bad``, ``make
compact-record-figures compact-port-slacks``, ``make handoff-compact`` and
``make check-handoff-compact``, four threads. The layout took about five
minutes and sign-off 39 minutes.

Layout
------

============================  ==============  ==============  ==============
Stage (slow, OCV)             Setup WNS (ns)  Hold WNS (ns)   Cells (um2)
============================  ==============  ==============  ==============
Global placement (ideal)      +0.175          n/a             658,110
Clock tree (estimate)         +0.574          +0.068          about 678,500
Routed, after repair (ext)    +0.392          +0.251          675,590
Sign-off                      +0.392          +0.083 (fast)   675,590
============================  ==============  ==============  ==============

Global placement ended at an overflow of 0.096. The global route left three
Metal2 and Metal3 cells of the grid one track over their adjusted capacity
(``route_congestion.rpt``, one track each; the real tracks were not counted)
near the west mouth of bank 0's channel, where the LDC encoder's write data
enters, and the detailed route ended with 0 violations. The routed cell
area is 675,590 um2, 2,357 um2 below the trial's, so utilization is 55.96%.

Sign-off
--------

``signoff run signoff/percale_enc_compact.toml`` passed 28 checks and
failed two: ``mutants`` (below) and ``record``, which needs a row of
``runs/signoff.csv`` that only a ``--record`` run writes. Its figures:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.39223 ns, fab_rst_n to u_fab_reset_to_ch.stage1_q/D
   hold/func/fast_1p32V_m40C  | 0.082616 ns, scan_in[2] to u_ldc.g_encoder[1].u_encoder.remainder[183]/SCD
   hold/func/slow_1p08V_125C  | 0.24699 ns, u_buffer.u_bank0.macro_mask[114]/Q to u_buffer.u_bank0_macro1.u_macro/A_BM[50]
   total | 38.27 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   drop/VDD | 0.044 %, drop/VSS | 0.047667 %
   die_area_um2 | 3.3246e+06 (at most 3.47e+06)
   lines | 99.489 %, branches | 98.633 %
   lvs top/percale_enc | compared 139436 instances, 35308 nets and 171 ports
   drc deck | ran 862 KLayout rules, 0 markers

The four SRAMs take 1.625 mW of the 38.27 mW (sign-off's per-instance
power), against 1.841 mW for release 1.2's eight in run 29's sign-off of
release 1.2. The specification's estimate from access energies is 9.36 mW
(9.79 mW for release 1.1). Sign-off's macro power comes from the
Liberty's internal power with the workload's activity at the macro pins,
and the gap between the two was not traced.

Own checks
----------

``make own-checks-compact`` passed: scan shift through all ten chains
(1,444 cycles), the four-state check on the RTL and the placed netlist,
the clock report in both modes at every corner on sign-off's extraction
(insertion 2.341 ns, skew 0.561 ns with the SRAMs, gate clock pins within
51 ps at slow, 98.5% of 5,666 ``ch_clk`` flops gated, every enable met
with no exception), TopMetal2 spacing, the floorplan and scan check on the
placed layout and the routed corridor check. ``make own-checks-compact-bad``
caught every planted fault: the broken scan chains, the register without
reset, the moved clock gate and the three clock report cases, the
TopMetal2 spacing case, the four floorplan faults, the repair buffer in
the corridor, and the two swap faults of the drain (BIS reads swapped,
swap dropped), each of which fails the bench.

The SRAM interface on the hand-off extraction (``make
compact-record-figures``):

.. code-block:: text

   corner pins     count    hold_ns   setup_ns  cells in front of each pin
   slow   A_DIN      256     +0.265     +6.782  1:132 2:124
   slow   A_BM       256     +0.247     +7.463  1:256
   slow   A_ADDR      40     +0.585     +5.964  1:2 2:26 3:12
   slow   A_DOUT     256     +6.573     +0.546  read paths out of the SRAMs
   fast   A_DIN      256     +0.114     +7.741  1:132 2:124
   fast   A_BM       256     +0.109     +7.949  1:256

Mutants
-------

Sign-off's function checks of release 2.0 (lock, design, bench, coverage
and mutants, in ``build/signoff/compact_function``) passed all but the
mutants item over all modules. Its two items in ``report.json``::

   all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Five of the nine survivors over all modules (2, 4, 24, 26 and 27) and one
of the three in control logic (99) lie in the derivative's own modules.
The other six are release 1.1's kinds. Sign-off's proof of each of
the six ended without a verdict at its CPU limit (``proofs/proofN.log`` is
empty, or for 99 stops at frame 8).

Method
~~~~~~

Each of the six was applied by hand to a scratch copy of the LDC encoder
or frame builder and simulated beside the unmutated design, both driven
from the bench's ports, with every output compared in the middle of every
``ch_clk`` and ``fab_clk`` cycle. Each got 59 runs at 8.695 ns: the twelve
bench runs, release 1.3's abort bench unchanged (``discard`` and
``clear``, which pass on the derivative), seeds 100 to 104 of
``reset_ch``, ``reset_fab``, ``reset_both``, ``phases``, ``framing``,
``stop`` and ``decision``, and seeds 100 to 104 of both abort runs.

======  ====  ===========  ==========  ============  =============  ===========
Mutant  Runs  Samples      Output      Term active   State          Of that, in
                           mismatches  (cycles)      diverged       use
======  ====  ===========  ==========  ============  =============  ===========
2       59    11,069,620   0           12            48,805         0
4       59    11,069,620   0           1,461,852     0              0
24      59    11,069,620   0           0             0              0
26      59    11,069,620   0           5,737         110,396        0
27      59    11,069,620   0           2,411,480     130,164        0
99      59    11,069,620   0           626,092       15             0
======  ====  ===========  ==========  ============  =============  ===========

The diverged state is ``read_byte_q`` for 2, the first RS encoder's
remainder for 26 and 99 (in use: in the encode phase), ``fb_valid``,
``fb_data`` and ``drain_ren`` for 4, ``fb_valid`` and ``fb_data`` for 24,
and ``drain_ren`` for 27 (in use: ``fb_valid`` or ``fb_data``).

The survivors
~~~~~~~~~~~~~

**2**, ``clear`` dropped from the hold of ``read_byte_q``. A fabric reset
then lets one read in flight load ``read_byte_q``, but clears
``read_byte_valid`` as before. The encoders read ``read_byte_q`` only when
``read_byte_valid`` is high, which needs a load outside clear and discard,
and both designs make that load alike. A scratch copy of the LDC encoder
that keeps the mutant's register beside the real one, with the encoders
stubbed, proves that ``read_byte_valid`` implies equal registers by
k-induction (depth 2, smtbmc with z3) and by abc pdr, each in under a
second. Asserting equality in every cycle instead fails induction.

**26**, ``read_pending`` cleared to ``4'b1000`` by a clear or discard.
One stray byte is absorbed into the encoders two cycles after the abort.
The phase is then idle, and the next encode phase follows a fill of 3,456
raw beats, each on an enabled edge with the encoders shifting, so the 32
bytes of remainder are zero again well before the next group (run 14's
mutant 25, run 26's 25).

**99**, ``write_step`` stuck at 1 in the encoders' shift. The extra shifts
fall in the encode phase's first five cycles of each group, before the
first byte arrives, when the previous group's 32 parity shifts have left
the remainder at zero. In the cycle of an abort the mutant shifts once
more, and the fill that follows flushes the difference as for 26 (run
14's mutant 99).

**4**, ``drain_busy`` held high. ``drain_busy`` loads only the
sequencer's frame gate enable, which a recording keeps open in both
designs, so the mutant only keeps the frame builder's clock running while
it is idle outside a recording. With ``drain_busy`` low, no entry is
claimed or full, the BIS register is empty, the byte walk stands still and
the modulator has taken the last byte, so the extra edges load only the
landing and tag registers, which are read only under a landed read. That
is clock power only, as run 28's mutant 106 for the BIS gate.

**24**, ``bis_valid`` stuck at 1. The BIS read of a frame issues in the
second cycle after its picket 0's last quarter read, or in the cycle after
the previous frame's last BIS byte frees the register if that is later,
and lands five cycles later. The walk reaches the BIS byte only after
eight takes from that quarter's landing, and at least 64 takes after the
previous frame's last BIS byte. No run had the walk at a BIS byte without
its word (term active 0 cycles). A proof of that invariant on a scratch
copy of the frame builder with free inputs did not finish: abc pdr was
stopped at frame 120 after 10 minutes.

**27**, the hold and free value of ``entry_claimed[5]`` inverted. Entry 5
then looks free every second cycle, so the read of entry 5 for the next
picket issues while the walk is still taking entry 5's bytes, 4 or 5
cycles before its last take. A read is written into the ring at the end of
the fifth cycle after its issue, so the last byte is read in time only if
the walk does not wait inside entry 5. The walk waits only where the
modulator's FIFO is full and it takes no byte, and that schedule is fixed
by the frame: over all 59 runs the walk waited only at frame bytes 0
(first frame), 10, 11 (sync) and 56, 101 (DC control bits), while entry 5
holds bytes 41 to 48 and 107 to 114. All 65,054 passes over entry 5 took
exactly 8 cycles. The design's own assertion ``a_entry_free`` fires on the
mutant, because the word lands as the last byte is taken, but sign-off
simulates mutants without assertions. No port sequence was found that
moves a wait into entry 5, and none is expected, since the data and
register settings do not move the frame schedule. This rests on the
reasoning and the runs above, without a proof.

=============  ========================  ========================================  =========  ==========================================
Mutant         Place                     Change                                    Reachable  Test, or why no output changes
=============  ========================  ========================================  =========  ==========================================
2              ldc_encoder, line 198     ``clear`` stuck at 0 for ``read_byte_q``  no         proved (k-induction, pdr)
26             ldc_encoder, line 198     ``read_pending`` cleared to 1000          no         stray byte flushed by the next fill
99 (control)   ldc_encoder, line 225     ``write_step`` stuck at 1 in the shift    no         extra shifts of a zero remainder
4              frame_builder, line 197   ``drain_busy`` held high                  no         frame clock gate only
24             frame_builder, line 261   ``bis_valid`` stuck at 1                  no         BIS word lands before the walk reaches it
27             frame_builder, line 278   ``entry_claimed[5]`` hold value inverted  no         early read lands as the last byte is taken
5              sequencer, line 357       BIS gate a cycle late                     no         run 14, mutant 4
15             mod_decision, line 54     tie flag stuck at 0                       no         run 14, mutant 15
17             sync, line 16             ``stage1_q`` inverted                     no         run 14, mutant 17
22             mod_candidates, line 212  ``~clear`` stuck at 1                     no         run 14, mutant 22
108 (control)  sequencer, line 328       BIS enable stuck at 1                     no         run 14, 105; run 28, 106
109 (control)  mod_source, line 160      ``running`` stuck at 1                    no         run 28, 107 (proved)
=============  ========================  ========================================  =========  ==========================================

Release 1.1's kinds are the same changes at the lines that release 1.2's
patches moved, in modules that the derivative takes unchanged.

Result
~~~~~~

No survivor of the derivative's own modules changes an output, so no test
was added, and the mutants item stays at 21 of 30 over all modules and 17
of 20 in control logic. Release 1.3's abort bench passes on the
derivative but catches none of the survivors. The item over all modules
cannot reach 26 of 30 with better tests on this draw, because each of the
nine survivors changes no output, by proof for 2 and 109 and by the
arguments above for the rest.

Not done: a finished proof of 24 or 27 (27 needs the modulator's
schedule, so a proof of the frame builder alone with free inputs cannot
hold), and a proof of 4, 26 and 99, which would have to include the clock
gates and the LDC phase sequence.
