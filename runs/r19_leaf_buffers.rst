Run 19: smaller leaf buffers and a lower hold margin
====================================================

Run 18's layout missed the cell-area aim by 462 um2. This run made two
more changes (commit 47c0e70) and took the whole sign-off, the own checks
and the hand-off checks from a clean checkout, as run 18 did:

* The clock leaf trees may take ``sg13g2_buf_1`` where its slew stays
  within the trees' 0.2 ns limit. They had chosen ``sg13g2_buf_2`` for 954
  leaves, some of which drive few pins.
* The routed hold repair keeps 0.03 ns in place of 0.05 ns. Run 18's
  routed extraction read hold 3 to 6 ps below sign-off's (0.095 against
  0.101 ns at the fast corner, 0.176 against 0.179 ns at the slow corner),
  and release 1.0's up to 37 ps below.

Both were tried on run 18's flow first. The leaf buffers alone gave
740,067 um2 and skew 0.552 ns on the flow's figures, both together
739,809 um2. Port buffers of ``sg13g2_buf_2`` in place of ``sg13g2_buf_4``
gave 740,500 um2 and skew 0.636 ns, over the limit, and were dropped.

Result
------

Sign-off was open on ``mutants`` alone (28 checks passed), every own check
passed, and the layout met every aim: 739,809 um2 of cells, 8,016 cells
added, 1,158 SRAM input delay and hold cells, setup +0.882 ns and hold
+0.082 ns, 42.3 mW. ``make check-handoff`` failed on the Liberty view::

   FAIL  liberty slow s_axis_* hold: 0.047 ns against sign-off 0.208 ns (-161 ps)
   FAIL  liberty slow ahb_* hold: 0.155 ns against sign-off 0.311 ns (-156 ps)
   FAIL  liberty slow ahb_* clock to output, early: 1.074 ns against sign-off 1.227 ns (-153 ps)
   FAIL  liberty slow irq clock to output, early: 1.105 ns against sign-off 1.257 ns (-152 ps)
   check_handoff: FAIL, 7 checks missed

Every failing group is on ``fab_clk``. The check's clock lines showed the
cause::

   liberty slow fab_clk: 130.7 fF, latency 0.400 to 0.923 ns, ... 0.673 ns   (run 19)
   liberty slow fab_clk: 35.1 fF, latency 0.614 to 1.184 ns, ... 0.732 ns    (run 18)

With ``sg13g2_buf_1`` among the leaf buffers, the tree builder hung three
buffers straight on the ``fab_clk`` pin, 660 um apart, where run 18 had
one root buffer. The pin's load rose from 35 to 131 fF. Sign-off drives
the pin through ``sg13g2_buf_4`` and so times that load into every
``fab_clk`` arrival, while the Liberty view is written without the chip's
driver. The view's ``fab_clk`` arcs came out about 0.15 ns early against
sign-off. The
integration notes promise a single load on each clock pin, so the tree was
at fault, not the check.

Fix
---

The fabric clock's tree is now built in a call of its own with
``sg13g2_buf_2`` and up (commit 3ec4206), and has one root buffer again.
The ``ch_clk`` leaf trees keep ``sg13g2_buf_1``. Run 20 took that layout
through the same runs. No release run was made on this layout.
