Run 24: where 138 MHz stands
============================

Before any change for the speed grade, release 1.1's RTL was timed at
``ch_clk`` 7.246 ns twice: release 1.1's routed layout as it stands, and a
new synthesis and layout of the same RTL at the new clock. Both used the
grade's functional constraints of commit 68b5c23 (period 7.246 ns, setup
uncertainty 0.217 ns, 5% OCV, crossings and ``ch_rst_n`` bounded at 6.0 ns).
The failing endpoints were listed by ``scripts/failing_endpoints.tcl`` and
grouped by ``scripts/endpoint_classes.py`` into classes (end unit, start unit
and end register).

Release 1.1's routed layout
---------------------------

Run 20's layout (DEF checksum in ``eco/release_1_1.sha256``), timed in sta on
run 23's sign-off parasitics at slow_1p08V_125C. 256 endpoints fail, worst
-1.171 ns, total -50.63 ns.

=====  ========  ========  ===================================================
Count  Worst ns  Total ns  Class (end, start)
=====  ========  ========  ===================================================
1      -1.171    -1.171    ``u_fab_reset_to_ch.stage1_q`` from port ``fab_rst_n``
165    -0.700    -34.552   RS remainders from LDC control (``read_byte_valid``)
37     -0.681    -8.492    RS remainders from RS remainders
9      -0.594    -2.039    RS parity bytes from LDC control and remainders
13     -0.546    -3.287    ``u_ldc.read_byte_q`` from ``read_macro`` and the
                           fabric reset synchronizer
9      -0.075    -0.211    SRAM capture registers from ``A_DOUT``
22     -0.068    -0.875    frame builder registers from the channel reset
                           synchronizer
=====  ========  ========  ===================================================

The worst LDC path runs from ``u_ldc.read_byte_valid`` through the
remainder enables of ``u_ldc.g_encoder[6]`` (arrival 9.579 ns against 8.879
ns), the class that design review SG-1 describes: every term of the
remainder enable fans out from one flag to 2,048 registers. The SRAM
captures keep their 115 MHz margin less the period change (+1.330 ns to
-0.075 ns with the 0.5 ns macro clock lead).

Release 1.1's RTL synthesized and placed at 7.246 ns
----------------------------------------------------

``make fast-place_detail`` and ``make fast-final`` at commit 68b5c23 with
``fast/design.json`` still listing release 1.1's modules, and
``signoff run signoff/percale_enc_fast.toml`` on the result (clone of
68b5c23, its own build folder).

=======================================  ================  ===============
Figure                                   115 MHz (run 20)  138 MHz
=======================================  ================  ===============
Synthesized cells                        29,801            30,471
Standard-cell area after synthesis       572,518 um2       578,516 um2
Placed cell area (``place_detail``)      n/a               721,405 um2
Routed cell area, fill aside             739,843 um2       750,387 um2
Against the grade's 771,159 um2          n/a               20,772 um2 left
=======================================  ================  ===============

At placement (ideal clocks, scan flops and chains in, clock gates, OCV and
uncertainty) 513 endpoints fail, worst -0.354 ns and total -123.9 ns: all
512 SRAM capture registers (worst -0.354 ns in bank 1, -0.341 ns in bank 0)
and ``fab_rst_n`` (-0.035 ns). Nothing else is within 0.5 ns of failing.
Synthesis already named the SRAM read as its latest path (its estimate missed
by 0.19 ns).

After the tree, routing and the routed repair, sign-off's timing fails on
one endpoint alone, ``fab_rst_n`` to ``u_fab_reset_to_ch.stage1_q``, by
-0.697 ns at slow and -0.246 ns at typical. The SRAM captures keep +0.086
ns with the macro clock lead, the stream FIFO's read side into
``u_ldc.fill_din`` +0.435 ns, and the recovery paths of the channel reset
+1.054 ns. Hold, the other modes, DRC, LVS, the bench (eleven runs, 137
cycles a frame), coverage, equivalence and the crossings pass.

Decisions
---------

* SRAM reads. The capture at one cycle is a structural limit (clock to
  output about 6.9 ns with the derate), met here only by the lead and a few
  tens of ps. The grade captures at the second edge, as planned.
* LDC enables. Met in the new layout, but with 0.39 ns on the router's
  extraction, and failing by 0.70 ns on release 1.1's. The enables are
  replicated per encoder, as planned (SG-1).
* ``fab_rst_n``. Its 5.5 ns input budget counts from the fabric registers'
  clock arrival (0.71 ns in the routed layout), and the synchronizer's setup
  is 0.36 ns, so 6.57 ns is gone before any wire. No layout meets the 6.0 ns
  bound. The pin is a single level into a synchronizer, with no partner bit,
  so it is bounded at 7.0 ns, still under one ``ch_clk`` cycle, in the grade's
  constraints.
* Nothing else fails, so no further RTL change is made for timing. The DC
  decision, the picket select and the FIFO read side keep their RTL.

Not checked in this run: power and the mutants of the grade's
configuration (sign-off's later checks of the same run are not used here).
