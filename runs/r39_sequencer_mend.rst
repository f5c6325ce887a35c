Run 39: sequencer mend in releases 1.2, 1.5 and 2.0
===================================================

Tests at the ports found two faults of the cluster sequencer in every
release. A ``COMMAND.DISCARD`` that acted at the edge at which the fill
logic completed a cluster cleared the banks at once, but reached the fill
logic a cycle later as ``fill_discard``, and the sequencer took the commit
in that cycle. The cluster was committed and recorded. ``RECORDED`` and its
count, ``STOPPED`` and ``UNDERRUN`` toggled at the deciding edge, 136 and
137 cycles before the output that the ports document names, and a
``ch_rst_n`` in frame 123 or in the closing cycle left them raised.

The event testbench (``tb/percale_enc_event_tb.sv``, ``make event-tests``)
was written from the ports document. On the unmended RTL every one of its
seven cases fails, for example on release 1.2::

   discard_sweep: step 22 of 48: DISCARD 35 edges after tlast: committed and kept: IRQ_STATUS 0x10, CLUSTERS_COMMITTED +1, STATUS 0x04, recorded once RECORD was set
   event_stop: RECORDED: irq rose 1141.0 ns before the last cycle of frame 123 was output
   reset_closing: ch_rst_n in the closing cycle: IRQ_STATUS 0x21, 0x20 expected

Fix
---

The sequencer refuses a commit, early-tlast or missing-tlast report in the
cycle after a discard acted. The modulator reports the last output cycle
of each frame (``frame_last``, a register beside ``kind_q``) and the
closing cycle (``close_q``), and the sequencer holds the decision's events
in ``recorded_pending`` and ``ended_on_underrun`` until then. The three
toggles are reset by ``u_event_reset_sync``, which ``fab_rst_n`` clears,
so a channel reset leaves them as they are, and the register file reports
them unmasked.

A first version held the register file's compare stage while it saw the
channel in reset, which kept the counter's logic as it was. It delivered a
``RECORDED`` raised just before a ``ch_rst_n`` in the closing cycle 133 ns
after the output, once the reset had ended, and ``reset_closing`` failed
on all four releases then meant for the mend. The unmasked version passes
every case.

Layouts
-------

Release 1.2 is derived again from release 1.1's routed netlist. The
derivation needed four changes before its list passed its self-check and
the change its goals:

* Start gates that lose their loads are left in place (``--keep-unloaded``),
  since the goal allows no cell removed.
* A register whose inferred kind changes keeps its start name
  (``--match-register-kinds``), so the change patches its data pin.
* 65,536 patterns in place of 4,096, which left the upper bits of the
  16-bit ``CLUSTERS_RECORDED`` counter undetected, so the self-check found
  them changed on fresh patterns.
* ``u_event_reset_sync`` beside ``u_fab_reset_to_ch``. On a tap deep in the
  fabric reset's tree its clear pins missed the 8.0 ns bound by 0.029 ns
  after three rounds of repair. The new ``frame_last`` register beside
  ``close_q`` on its clock leaf, since on an east leaf at the sequencer its
  clock pin slewed 326 ps (sign-off's ``clocks``, 2 of 7,239 pins over).

The change adds 134 cells and 5 repair buffers and removes none.

Releases 1.5 and 2.0 are laid out anew from their sources. In release 1.5
the event synchronizer first stood at the ``fab_rst_n`` pin. Its clear pins
then hung on the port net beside the fabric reset's channel synchronizer,
whose data path keeps no margin under the 7.0 ns bound, and the clock tree
stage stopped when its setup repair tried to rebuffer that net
(``ODB-0370`` at ``port_sync_buffer_fab_rst_n``). The clear pins take a
bound of one ``fab_clk`` period of their own, and the synchronizer is
placed with the west strip.

Release 1.4, the metal-only change of release 1.3, was tried three times
on release 1.3's spare cells and stays as released:

================================  ==============================================================
Attempt                           Result of the spare assignment
================================  ==============================================================
Full mend, patched copy           132 cells; 36 XOR2 for the copied counter and the polarity
synthesized from the spare kinds  patches where 31 spares exist
Full mend, without XOR2           151 cells; 41 NOR2 where 20 spares exist
Sequencer and modulator only      97 cells of the spare kinds, but a patch of the release's own
                                  change lands 824 um from its net (rule 820 um), then 888 um,
                                  1,000 um and 1,640 um as the allowed span was widened
================================  ==============================================================

``make fast-change`` rebuilds release 1.4's DEF to its checksum again. In a
fresh clone of commit 2e6bf04 with an empty build folder, ``make change``,
``make compact-final`` and ``make lp-final`` rebuilt releases 1.1, 1.2,
2.0 and 1.5 to the checksums that the tree holds.

Sign-off
--------

``make signoff-eco``, ``make signoff-compact`` and ``make signoff-fast-lp``,
each with ``SIGNOFF_OPTIONS=--record``, two or three at a time.

=============  ==================================  =========  =====  =============
Release        Verdict                             Duration   Exit   DEF checksum
=============  ==================================  =========  =====  =============
1.2            SIGNOFF OPEN, 29 passed, mutants    40 min     0      cf4a1fdf
2.0            SIGNOFF OPEN, 28 passed, mutants    39 min     0      f9525cfb
1.5 (first)    SIGNOFF FAIL, 25 passed, coverage   34 min     2      ceda7818
1.5 (second)   SIGNOFF OPEN, 25 passed, 4 open     33 min     0      ceda7818
=============  ==================================  =========  =====  =============

The first run of release 1.5 failed sign-off's coverage, which needs every
locked bench run to pass, on the decision test with seed 8. That test
writes ``IRQ_STATUS`` clear as soon as a stopped recording's output has
ended and expects ``UNDERRUN`` alone after the next recording, while the
specified ``STOPPED`` reaches ``IRQ_STATUS`` three to four ``fab_clk``
cycles after the closing cycle::

   [1418557.404 ns] ERROR register 0x010: read 00000033, expected 00000001 (mask 00000003)

At 138 MHz seed 8 follows a stop with an underrun. At 115 MHz no seed of
the locked bench does. The bench is locked, so the bench, gate-level and
coverage items stand in ``signoff/pending``, and the second run ends with
them open (bench, coverage, mutants and gatesim). Sign-off's mutant runs
need the same locked run, so release 1.5's mutants are not counted.

The three sign-offs ran beside each other and beside CI, and the machine
kept at least 16.3 GiB of its 47 GiB available (sampled every 30 s).

======================================  ============  ============  ============  ============  ============  ============
Figure (slow corner unless named)       1.2 before    1.2 after     1.5 before    1.5 after     2.0 before    2.0 after
======================================  ============  ============  ============  ============  ============  ============
Setup, worst                            +0.705 ns     +0.108 ns     +0.046 ns     +0.134 ns     +0.548 ns     +0.465 ns
Hold, worst (fast)                      +0.062 ns     +0.062 ns     +0.012 ns     +0.034 ns     +0.082 ns     +0.059 ns
ch_clk insertion                        2.568 ns      2.568 ns      2.532 ns      2.534 ns      2.338 ns      2.341 ns
ch_clk skew, SRAMs included             0.575 ns      0.575 ns      0.500 ns      0.527 ns      0.551 ns      0.544 ns
Gate clock pins within                  50 ps         50 ps         44 ps         47 ps         45 ps         51 ps
Worst regional enable                   +4.94 ns      +4.94 ns      +3.68 ns      +3.71 ns      +5.40 ns      +5.45 ns
Routed cell area                        740,595 um2   741,848 um2   740,549 um2   743,282 um2   675,222 um2   673,723 um2
Power, sign-off's                       42.39 mW      42.42 mW      30.25 mW      30.10 mW      38.26 mW      38.05 mW
Power to budget (estimate)              50.44 mW      50.47 mW      39.81 mW      39.65 mW      45.65 mW      45.43 mW
Synthesized cells                       30,179        29,759        25,580        25,670        29,054        28,663
chan_* 0 within, after ch_rst_n         n/a           7.08 ns        n/a           7.49 ns       n/a           6.66 ns
======================================  ============  ============  ============  ============  ============  ============

The power to budget of release 1.5 stays under its 51.9 mW aim and release
2.0's under release 1.2's. The thinnest margins stay where they were:
``fab_rst_n`` into its channel synchronizer in release 1.5 and the
shift-mode removal of ``ch_rst_n`` into its synchronizer.

Not run
-------

``make ir-counted`` and ``make unit-power`` were not run as targets, since
they read release 1.3's sign-off, which this run did not repeat.
Sign-off's power and IR checks with the counted SRAM power
(``signoff/percale_enc_compact_ir.toml`` and
``signoff/percale_enc_fast_lp_ir.toml``, 1.9 and 1.22 mW an SRAM where the
counts need 1.895 and 1.216 mW) were run by hand on releases 2.0 and 1.5.
Both pass, with the worst rail at 0.057% and 0.100%, as at sign-off's own
power. The power by unit of release 1.5 was not split again. The hand-off views
of releases 1.2, 1.5 and 2.0 were written and checked with ``make
handoff-*`` and ``make check-handoff-*``, and all three checks pass, with the LEF pins of releases 1.2 and 1.5 equal to release 1.1's and those of release 2.0 on its sides, layers and order. Releases 1.1, 1.3 and 1.4
were not signed off again; their layouts rebuild to their checksums, and
``make reset-latency`` ran on them with the router's extraction. One
placement seed was used for each new layout.
