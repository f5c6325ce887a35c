Run 37: release 1.5 with a load gate a capture register, its trial and sign-off
=================================================================================

This run takes release 1.5 from the layout of run 36 to a signed-off
layout but for the mutant check. It changes the capture and FIFO entry
groups, names both resets in the equivalence proof, brings the clock tree
back inside its margins, prices the layout at the tree, and signs it off.
Commands: ``make lp-final`` (about three minutes a build), ``make
lp-trial-power``, ``make lp-equiv``, ``make signoff-fast-lp
SIGNOFF_OPTIONS=--record`` (53 and 46 min), ``make handoff-lp
check-handoff-lp``, ``make unit-power`` for release 1.5 alone and
sign-off's power and IR checks with the counted SRAM power, all at four
threads.

Capture groups
--------------

Run 36 loaded all four capture registers of a bank behind one gate, at
every capture of any of its macros. A register whose macro was read one
edge before another macro's capture then loads its word one cycle after
the read, and the multicycle path of 2 from the SRAM clock pins no longer
holds for it. The word is replaced before any use, but the capture flop
samples a changing input and the constraint's premise (each capture
register loads exactly two edges after its macro's read) was no longer
true. Each macro's capture register now has its own load gate and enable
flop, so the bank groups are a write group and four capture groups, 37
load gates in all, and ``a_capture_load`` ties each gate to its macro's
flag.

Equivalence
-----------

The proof of the placed netlist against the RTL ended undecided (exit 2).
The FIFO entries, written by sixteen clocked blocks into one array, had
no partner in the reference, and the comparison stopped on the registers
behind them::

   diagnosis: 971 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be ch_rst_n=0, fab_rst_n=0

Each entry is now a load-gated register group of its own
(``u_stream_in.g_entry[n].u_entry``). The proof then still left 897
registers without partner, the LDC and BIS remainders and the LDC read
pipeline among them. With both resets named and held low for four cycles
(``tools/eqcheck/percale_enc_fast_lp.yaml``) it passed in 3 min 41 s::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset

Release 1.3's proof, run the same day without the reset, passed in 2 min
37 s. Release 1.5's proof therefore says less: it covers every state
reached from a reset, not every power-up state.

Clock tree
----------

The layout moved with each netlist, and with it the slowest tree as first
built, which sets the aim of the padding:

=====================================  ===========  =========  ==========  =========  ========
Layout (slow corner, flow's figures)   Aim          Insertion  Insertion   Skew,      Setup
                                       (slowest)    at tree    routed      routed     WNS
=====================================  ===========  =========  ==========  =========  ========
Run 36, one capture gate a bank        2.223 ns     2.478 ns   2.588 ns    0.453 ns   +0.064
A gate a macro                         2.274 ns     2.587 ns   2.649 ns    0.461 ns   +0.143
FIFO entries as groups                 2.375 ns     n/a        2.781 ns    0.506 ns   +0.082
Parts at most 400 um long              2.281 ns     2.568 ns   2.683 ns    0.524 ns   +0.084
Bank trees 0.1 ns behind               2.281 ns     2.479 ns   2.555 ns    0.507 ns   +0.063
=====================================  ===========  =========  ==========  =========  ========

With the entry groups, one capture group of bank 1 stood along more than
800 um of its macro row. It was cut by register count into one part of
64, and its tree, first built at 2.575 ns, set the aim 0.1 ns higher, so
the routed insertion missed 2.7 ns by 81 ps. Groups are now also cut by
length, into parts at most 400 um long (``load_arm_length``), which
brought the aim back to an LDC remainder's tree. The bank trees then
still set the latest sinks, 0.2 ns behind the aim as in release 1.3, and
insertion kept 17 ps. The lag exists so that the SRAM branches can lead
the banks' flops by 0.45 ns, but here each branch already carried two or
three delay buffers to stay that far ahead, so the lag is 0.1 ns in this
release (``bank_clock_lag`` in ``fast_lp/flow/config.tcl``). The branches
kept their lead with one delay buffer fewer.

Trial at the tree
-----------------

On the last layout, at the clock tree and before routing, on the flow's
placement estimates::

   cts: ch_clk insertion 2.479 ns, skew 0.528 ns with SRAMs, 0.245 ns among flops (slow, late)
   cts: ch_clk bank0 SRAMs 1.951 to 1.952 ns, 0.454 ns ahead of the mean of the bank's flops (2.405 ns)
   cts: ch_clk 6495 of 6605 flops behind a regional gate (98.3%), 4354 behind a load gate

The regional gate clock pins lay within 37 ps, and the worst gate enable
kept 3.983 ns of setup slack (``u_cg_bank0``). ``make
lp-trial-power`` ran the workload on the tree's netlist (the bench
passed), wrote its activity (44,153 pins annotated) and priced the
database at the typical corner::

   lp-trial-power: 26.09 mW without the SRAMs, 11.25 mW of counted SRAM accesses, 37.34 mW to budget

against the 51 mW at which more groups would have been sought, and the
estimate of about 40.5 mW made before any layout.

Sign-off
--------

The first sign-off stopped on the crossing check, because the qualified
crossing still named ``u_stream_in.entry``::

   fail unlisted/func: 17248 crossings with no [[crossing]] entry: u_stream_in.g_entry[9].u_entry.q[32] (fab_clk) to u_ldc.writing (ch_clk)

With the entry groups named, the second ran every check in 53 min and
failed on the mutants alone (23 of 30 caught), whose row then went into
``signoff/pending``. Its layout (DEF checksum fa790af1) kept +0.078 ns of
setup and +0.068 ns of hold, and the hand-off check below sent the
release back to its fabric tree once more. The clock report refuses
parasitics older than the database, so on that layout, rebuilt to the
same DEF after ``tools/tools.mk`` changed, it read a second extraction by
sign-off (``--only parasitics``).

Hand-off views
--------------

``make handoff-lp check-handoff-lp`` wrote the views of the signed-off
layout in 3 min 22 s. The provenance, the netlist (34,271 instances, cell
for cell the final netlist), the timing of every mode at both corners
(within 30 ps of sign-off) and the LEF (169 pins equal to release 1.1's
by name, order, layer and shape) passed. Seven Liberty comparisons at the
slow corner failed, every one an early arc at a fabric port::

   FAIL  liberty slow s_axis_* hold: 0.250 ns against sign-off 0.413 ns (-163 ps) over 33 of 34 ports
   FAIL  liberty slow ahb_* clock to output, early: 1.171 ns against sign-off 1.342 ns (-171 ps) over 34 of 34 ports
   PASS  liberty slow fab_clk: 130.4 fF, latency 0.272 to 1.164 ns, holding sign-off's arrival at the port registers, 0.798 ns
   check_handoff: FAIL, 7 checks missed

Release 1.3's view reads the same arcs about 60 ps early, with 67.8 fF on
the pin. The two entry root buffers, placed among their gates, hung on the
port net with about 400 um of wire and doubled the pin load, and
sign-off's ``sg13g2_buf_4`` on the pin is slower into it, a delay that the
view leaves to the chip. Three changes of the fabric tree were tried, each
laid out and checked by sign-off's slack, electrical and clock checks and
then by the hand-off check:

========================================  ========  =======  =========  =========  ==============
Entry roots (slow corner)                 Pin load  Fabric   fab_rst_n  Worst      Liberty check
                                                    mean     setup      hold
========================================  ========  =======  =========  =========  ==============
Two ``buf_8`` among the gates (signed     130.4 fF  0.798    +0.078     +0.068     7 early arcs
off first)                                          ns       ns         ns         over, to 171 ps
One ``buf_8`` feed at the pin, roots      n/a       0.849    +0.020     -0.011     not run
among the gates                                     ns       ns         ns
Two ``buf_8`` at the pin                  112.5 fF  0.773    +0.107     +0.064     1 over, 152 ps
                                                    ns       ns         ns
Two ``buf_4`` at the pin                  101.1 fF  0.837    +0.046     +0.012     pass
                                                    ns       ns         ns
========================================  ========  =======  =========  =========  ==============

The feed buffer delayed the entries and the fabric budgets with them, and
the shift-mode removal of ``ch_rst_n`` into its synchronizer missed. Roots
at the pin take the long wire off the port, and ``sg13g2_buf_4`` roots
take another 11 fF, which brings every early arc inside the tolerance and
leaves ``fab_rst_n`` 32 ps less than the first layout did. The release takes the last
layout (DEF checksum c849cf23), signed off again below.

Final sign-off
--------------

``make signoff-fast-lp SIGNOFF_OPTIONS=--record`` on the last layout (DEF
checksum c849cf23) took 46 min and ended with exit code 0::

   PASS  slack        42 of 42 items passed, 500 s
   PASS  lvs          10 of 10 items passed, 677 s
   PASS  drc          3 of 3 items passed, 2220 s
   SIGNOFF OPEN percale_enc_fast_lp (not signed off): 28 passed; open: mutants

Worst paths::

   setup  func   slow_1p08V_125C  +0.046  path delay    fab_rst_n  u_fab_reset_to_ch.stage1_q
   hold   shift  fast_1p32V_m40C  +0.012  asynchronous  ch_rst_n   u_ch_reset_sync.stage1_q
   hold   func   fast_1p32V_m40C  +0.069  ch_clk        u_ldc.g_encoder[4].flush  u_ldc.g_encoder[4].u_encoder.remainder[176]

==========================================  ===============  ===============
Figure (slow corner unless named)           Release 1.3      Release 1.5
==========================================  ===============  ===============
Setup WNS, every mode                       +0.404 ns        +0.046 ns
Hold WNS, both corners                      +0.022 ns        +0.012 ns
Insertion, flops and SRAMs                  2.546 ns         2.532 ns
Skew, SRAMs included                        0.544 ns         0.500 ns
Regional gate clock pins                    44 ps            44 ps
``ch_clk`` flops behind a regional gate     98.7%            98.3%
Least gate enable slack                     +4.01 ns         +3.680 ns
Least load gate enable slack                n/a              +5.227 ns
Routed standard-cell area                   756,169 um2      740,549 um2
Synthesized cells                           30,029           25,580
Power, sign-off's figure (typical)          50.96 mW         30.25 mW
Power to budget, SRAM accesses counted      60.51 mW         39.81 mW
Static IR drop, worst rail (sign-off)       0.069%           0.087%
Mutants over all modules                    24 of 30         23 of 30
==========================================  ===============  ===============

The power by unit gives 7.26 mW of clock network (11.66 in release 1.3),
15.87 mW of register internal power (31.21), 5.42 mW combinational
(5.88), 11.25 mW of SRAM accesses (11.74) and 0.01 mW of leakage. The
own checks passed on the layout: scan shift through all 10 chains, the
four-state check with 43 of 43 gated clocks known on the RTL and the
netlist, the clock report in both modes at every corner, the TopMetal2
spacing, the floorplan and scan check, the routed corridor and the load
gate pulses. ``make handoff-lp check-handoff-lp`` then passed, every
planted fault caught. The five earlier releases, rebuilt in the same
session after ``tools/tools.mk`` changed, matched their DEF checksums.

Open
----

The fabric reset keeps +0.046 ns into its synchronizer and the shift-mode
removal of ``ch_rst_n`` +0.012 ns, the thinnest margins of the layout.
Seven mutants survive (see ``signoff/pending``). A full ``make signoff``
of all six configurations as one command in one clean clone has not been
run. No other placement seed was tried.
