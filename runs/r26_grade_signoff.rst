Run 26: the grade's sign-off, own checks and hand-off views
===========================================================

Run 25's layout E (commit 274bcef, SRAM clock lead 0.45 ns) was signed off
in a clone with an empty build folder (``make fast-final``, then
``signoff run signoff/percale_enc_fast.toml``), and the project's own
checks, the hand-off views and their check were run on it. This run
records what that showed and the two changes that followed.

Layout E
--------

Sign-off passed every check but two: ``mutants`` (below) and ``record``,
which found no rows of the new configuration in ``runs/signoff.csv`` yet.
Setup +0.325 ns (func, slow), hold +0.066 ns (shift, fast), IR drop
0.088%, power 51.07 mW on the workload, DRC and LVS clean. ``make
own-checks-fast`` and ``make own-checks-fast-bad`` passed: scan shift on
all ten chains, the four-state check on the RTL and the placed netlist,
the clock report at every corner and mode (slow: insertion 2.495 ns, skew
0.565 ns, gate pins within 48 ps, 98.7% gated), TopMetal2 spacing, the
floorplan and scan check and the routed corridor check, each bad case
failing on what it plants.

``make check-handoff-fast`` failed on one item of 80::

   FAIL  liberty slow scan_* clock to output: 3.854 ns against sign-off 3.845 ns
         (+10 ps) over 10 of 10 ports, most optimistic port scan_out[8] -152 ps,
         most pessimistic scan_out[5] +41 ps, tolerance 150 ps

Scan chain 8 ends at ``u_stream_in.entry[462]`` in the west strip, while
``scan_out[8]`` stands where release 1.1 put it, on the south edge at x =
1,426 um under bank 1's lower SRAM row. The chain's last register, an
``sg13g2_sdfrbpq_1``, drove 0.154 pF of wire to the port buffer 1.35 mm
away, at a slew of 0.971 ns. At that slew the hand-off view's arc and
sign-off's path part by 152 ps. The same port read 26 to 52 ps apart in
release 1.1's views.

Two fixes were tried, each in a clone laid out from scratch:

* A bound on the unbuffered wire for the whole design (800 um, repair's
  ``-max_wire_length`` at detailed placement). The placed setup fell to
  -0.899 ns and the routed skew rose to 0.637 ns, over its target. Not
  kept.
* A buffer beside each chain's last register that drives the scan port
  (``scan_out_buffer_cell`` in the grade's settings, commit f9b8cc1). Ten
  ``sg13g2_buf_4`` cells; kept.

The layout of the grade
-----------------------

With the scan port buffers (commit f9b8cc1, the layout that run 27
rebuilds to the byte):

===============================  ============  ============
Figure                           Layout E      Final
===============================  ============  ============
Placed setup, ideal clocks       +0.379 ns     +0.357 ns
Skew after the tree (flow)       0.556 ns      0.546 ns
Routed setup (sign-off)          +0.325 ns     +0.404 ns
Routed hold (sign-off)           +0.066 ns     +0.022 ns
Routed cell area (flow)          752,036 um2   756,169 um2
Insertion, sign-off extraction   2.495 ns      2.546 ns
Skew, sign-off extraction        0.565 ns      0.544 ns
Worst scan port, hand-off view   -152 ps       -91 ps
===============================  ============  ============

The hand-off check then passed every item (``scan_out[9]`` the most
optimistic port, -91 ps). The worst hold moved to a shift-mode removal
check at the fast corner, ``ch_rst_n`` into ``u_ch_reset_sync.stage1_q``
(+0.022 ns), a path from the pin's zero minimum input delay that the
routed repair, which works in the functional mode, does not see. It is met
and is the thinnest margin of the grade.

Mutants
-------

Sign-off draws the grade's mutants from its own RTL, so the draw differs
from release 1.1's where the grade's modules do. The locked bench caught 24
of 30 over all modules (26 needed) and 15 of 20 in control logic (14
needed). Of the 14 mutants drawn in the grade's changed modules, 10 were
caught by the locked bench and four survived:

* 92, ``phase == PHASE_ENCODE`` inverted in the LDC encoder's next-state
  control: the encoders then shift only in the encode phase, so a
  remainder left by a DISCARD or a clear in the middle of an encode phase
  reaches the next cluster's first group. The locked bench discards or
  resets the cluster that follows each such abort, so it never records
  one. ``fast/tb/percale_enc_abort_tb.sv``, an extra bench of the grade's
  configuration (commit 9d5c766), aborts rand7 in its encode phase by
  DISCARD or by ``fab_rst_n`` and records rand6 after it. It catches 92
  (``first mismatch at cycle 14795``) and passes on the grade's RTL, with
  seeds 1 to 16 of both tests passing on the grade and failing on the
  mutant.
* 90, the end-of-encode term of the same control stuck at 0: the encoders
  also shift in the cycles of the encode phase that absorb nothing. Those
  fall only before a group's first absorb, when every remainder is already
  zero, so no output changes.
* 25, a constant bit of the read pipeline's clear: a clear or discard
  leaves one stray read in flight, which is absorbed and then flushed by
  the shifts outside the encode phase, as release 1.1's survivor of the
  same kind.
* 7, ``u_frame_builder.bis_valid`` stuck at 1: the BIS word is always
  loaded before the byte walk reaches it, as release 1.1's survivor.

With the extra bench, control logic reaches 16 of 20, and all modules
stay at 24 of 30. An extra bench does not count at a release, where the
locked bench alone gives 24 of 30 and 15 of 20. The other four survivors
over all modules are release 1.1's (run 14). The item stands in
``signoff/pending`` as ``percale_enc_fast:mutants``.

Not run here: any other placement seed, and a bench of the scan port
buffers beyond the scan shift check, which shifts through them.
