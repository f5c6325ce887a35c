Run 14: tests for the surviving mutants
=======================================

Sign-off's draw of 30 mutants over all modules left eight survivors in run
12, 22 of 30 caught where 26 are needed. Control logic passed with 17 of
20. This run answers each survivor in turn, with three attempts.

Attempt 1: every output in every cycle
--------------------------------------

Each survivor was simulated in every bench run beside an unmutated copy of
the block, in a scratch harness that is not part of the project, with
every output compared at every edge of both clocks once reset had acted.
The six reset, framing and register runs were also repeated with seeds 100
to 119 for each survivor (840 more runs). Only mutant 9 changed an output.
With it, the channel domain leaves reset as soon as ``ch_rst_n`` rises
instead of at the second ``ch_clk`` edge, so ``STATUS.CHANNEL_RESET``
clears about two ``ch_clk`` cycles early. No STATUS read had been timed
against a channel reset release.

Attempt 2: sequences the bench did not drive
--------------------------------------------

The ``registers`` run now releases ``ch_rst_n`` four times just ahead of a
``fab_clk`` edge and reads STATUS from the second ``ch_clk`` edge on. Every
STATUS read is checked against the channel domain's reset state three to
four ``fab_clk`` cycles before the edge that ends its data phase, which the
specification now states (*Registers*). That catches mutant 9 in three
trials of four. The ``phases`` run gained a DISCARD while the first
cluster streams into the empty buffer and a channel reset in the encode
and BIS phases. None of the other seven changed an output under them.

The same runs also closed gaps that no mutant needed. Each new check was
seen to fail on a scratch copy of the register file with the fault
planted:

* a transfer held behind another subordinate's one to four wait states,
  with ``ahb_hready`` low and ``ahb_hsel`` low for that write (fault: a
  decoder that ignores ``ahb_hready``),
* an ``EARLY_TLAST`` event met by its write-1-to-clear at the same edge,
  which must leave the bit set (fault: a clear that wins),
* the ``rows`` cluster, whose bytes carry every row bit, recorded in the
  ``stalls`` run.

Attempt 3: time for the proofs
------------------------------

A survivor is replaced when sign-off's proof shows that it changes no
output. The proof of each survivor (``mutants/proofs/proofN.log``) ends
with no verdict line, cut by a CPU limit: ``prlimit --cpu=20`` on the
induction proof and ``--cpu=19`` on the ``pdr`` proof, which had reached
frame 34 (mutant 15) and frame 18 (mutant 2) when it stopped. With
``patience = 30`` in a copy of the configuration the proofs kept the same
limits (run ``ptest30``), so no setting of the configuration gives them
more time. ``patience`` stays at 3.

The survivors
-------------

=======  ======================  ================================  ===========  =====================================================
Mutant   Place                   Change                            Verdict      Test, or why no output changes
=======  ======================  ================================  ===========  =====================================================
9        reset_sync, line 27     ``test_mode`` stuck at 1          caught       ``registers``: STATUS timed against ``ch_rst_n``
2        ldc_encoder, line 164   ``clear`` stuck at 0              survived     A fabric reset lets up to five reads in flight into
                                                                                the RS encoders. They shift on every clock outside
                                                                                the encode phase, and the next encode phase follows
                                                                                at least 3,456 raw beats, so the bytes are gone
                                                                                before any parity is written.
25       ldc_encoder, line 164   ``read_pending`` cleared to 1000  survived     The same: one stray read, flushed in the raw phase.
4        sequencer, line 346     BIS gate opens one cycle late     survived     The BIS unit is idle in the first encode cycle and
                                                                                closes its gate at the same cycle as before.
7        frame_builder, 233      ``bis_valid`` stuck at 1          survived     The BIS word lands about 6 cycles after picket 0 is
                                                                                loaded, and that picket takes at least 32 cycles to
                                                                                hand over, so no BIS byte is taken before it lands.
15       mod_decision, line 54   tie flag stuck at 0               survived     With equal totals, the comparisons of pair 1 with
                                                                                pairs 2 and 3 equal those of pair 0, so the chosen
                                                                                bit is the same.
17       sync, line 16           discard ``stage1_q`` inverted     survived     Every DISCARD is still seen. The one extra comes two
                                                                                cycles after the channel reset ends, with both banks
                                                                                empty and no beat yet accepted.
22       mod_candidates, 212     ``~clear`` stuck at 1             survived     ``clear`` is the start pulse, and a start waits for
                                                                                the previous recording's closing cycle, so no
                                                                                hand-over is in the pipeline at a start.
99       ldc_encoder, line 190   ``write_step`` stuck at 1         survived     The extra shifts act on an all-zero remainder.
105      sequencer, line 317     BIS enable stuck at 1             survived     The BIS clock runs while idle: power only.
106      mod_source, line 160    ``running`` stuck at 1            survived     ``cycle_q`` is 0 outside RUN, so the term is redundant.
=======  ======================  ================================  ===========  =====================================================

Mutants 99, 105 and 106 belong to the control draw, which passes.

Result
------

::

   PASS  bench        15 of 15 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 52 s
   OPEN  mutants      1 of 2 items passed, 331 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

========================  ============  ============
Figure                    Run 12        Run 14
========================  ============  ============
Mutants caught, all       22 of 30      23 of 30
Mutants caught, control   17 of 20      17 of 20
Line coverage             99.5%         99.5%
Branch coverage           98.6%         98.6%
Bench runs                11            11
Bench simulation time     6.9 s         6.0 s
========================  ============  ============

``signoff run --only gatesim`` passed 22 of 22 items with the new bench,
on the synthesized and final netlists from random starts.

The ``mutants`` row stays in ``signoff/pending`` at 23 of 30. The seven
survivors change no output for any input by the arguments above, and only
a finished proof would replace them. Not tried: stops at every phase of a
frame, forced ties in the DC decision and a DISCARD just after a channel
reset, since each survivor's argument above covers them. In Verilator with
random initial values (``+verilator+rand+reset+2``), 11 of 40 seeds stop
on RTL assertions during the power-on reset, because flops behind a closed
clock gate see no reset edge when the synchronized reset starts low; the
same happens with the bench of run 12. Sign-off starts the RTL from all
ones and the netlists from random states, and those runs pass.
