Run 36: release 1.5 layout with load gates
==========================================

This run lays out release 1.5 on release 1.3's floorplan, trunk and
corridor, judges its clock tree before routing, and routes it. Commands:
``make lp-final`` stage by stage (``lp-floorplan`` to ``lp-final``), four
threads, ``make lp-spare-list``, ``make lp-check-corridor``, sign-off's
``slack``, ``electrical`` and ``clocks`` checks on the routed layout, and
``make clock-report`` on sign-off's extraction. The whole flow took about
three minutes. A second build from the floorplan wrote the same
``final.def`` (sha256 2733d5b15b9e1c07).

Constraints
-----------

The capture registers of each bank now stand in its capture group
(``u_buffer.u_bankN.u_capture.q``), so release 1.3's multicycle path from
the SRAM clock pins matched nothing and synthesis dropped it::

   Warning: [SDC-002] fast/constraints/func.sdc:67: get_cells: nothing is named u_buffer.u_bank*.read_data*

The release has its own functional constraints
(``fast_lp/constraints/func.sdc``), release 1.3's with the capture
registers named anew. Synthesis then gives 25,753 cells with 0.11 ns to
spare by its own estimate (26,049 and 0.00 ns without the multicycle path).

Clock tree
----------

Each load gate stands at the root of its regional tree with its enable
register beside it (17 to 35 um apart after legalization). The LDC and
frame builder gates hang on a root buffer beside the regional gate, and
the bank gates on the bank's root buffer in the channel at the slot. Each
load gate drives its group through an ``sg13g2_buf_16``. The tree builder
then builds a leaf tree below that buffer, and every tree, the regional
ones included, is padded at its own top to the slowest as first built.

The first tree missed insertion by 0.21 ns. Four causes were read from the
clock paths and removed one at a time:

* The regional gate drove the top of its own leaf tree and the load
  gates' root buffer. Padding that tree took load off the gate, so every
  load gate tree became faster after the aim had been fixed on it. The
  regional flops now take a root buffer of their own and are padded below
  it, and the SRAM branch hangs on the bank's root buffer, not on the gate.
* The bank groups' registers stand in lines along the SRAM pins, each with
  three to six others within 30 um. With 60 um clusters the leaves took one to five
  registers and the trees four or five levels. The bank and entry groups
  take 100 um clusters.
* The tree builder put the top of a bank group's tree at the channel's far
  edge and drove 700 um branches from an ``sg13g2_buf_8`` (0.25 ns edges).
  A group longer than 800 um is now cut by place into parts of about 64
  registers, each with an arm buffer at its centre, and each arm is padded
  as a tree of its own (24 arms in the four bank groups).
* A padding buffer is longer than the 80 ps step. The last one of each
  tree is sized for the arrival nearest the aim, and a tree still early
  by more than 25 ps takes one more sized buffer where that helps. The
  SRAM branch sizes its delay buffers in the same way.

The stream input's 16 entry gates put 528 of the 705 fabric registers
behind a gate, and moved the fabric clock's mean arrival, from which the
fabric budgets count, from 0.58 to about 1.0 ns. ``fab_rst_n`` into the
channel clock's synchronizer (bounded at 7.0 ns) then missed by 0.38 ns,
behind five repeaters of the port's fanout tree. The entry gates now hang
on two root buffers of the fabric clock at the middle of their registers
(mean arrival 0.77 ns), and the synchronizer stands at the pin, driven
through a buffer of its own.

==============================  ============  ============  ============
After the tree (slow, late)     First tree    Wider leaves  Final
==============================  ============  ============  ============
Aim, slowest tree first built   2.407 ns      2.248 ns      2.223 ns
Insertion                       2.910 ns      2.534 ns      2.478 ns
Skew with the SRAMs             0.578 ns      0.583 ns      0.500 ns
Spread of the flops             0.569 ns      0.367 ns      0.293 ns
Setup WNS                       -0.073 ns     -0.087 ns     +0.095 ns
==============================  ============  ============  ============

The final tree, on the flow's placement estimates::

   cts: ch_clk insertion 2.478 ns, skew 0.500 ns with SRAMs, 0.293 ns among flops (slow, late)
   cts: ch_clk regional gate pins 0.857 to 0.902 ns, spread 0.045 ns; flops 2.185 to 2.478 ns, mean 2.282 ns
   cts: ch_clk bank0 SRAMs 1.979 to 1.979 ns, 0.460 ns ahead of the mean of the bank's flops (2.439 ns)
   cts: ch_clk bank1 SRAMs 1.978 to 1.978 ns, 0.449 ns ahead of the mean of the bank's flops (2.427 ns)
   cts: ch_clk 6495 of 6599 flops behind a regional gate (98.4%), 4354 behind a load gate
   cts: worst gate enable slack 3.833 ns at u_cg_mod.u_cell

=======================================  ==========  ==========  ============
Load gate                                Clock pin   Its flops   Enable slack
=======================================  ==========  ==========  ============
``u_ldc.g_encoder[0..7]``                1.360 ns    2.210 to    5.544 to
                                                     2.261 ns    5.559 ns
``u_frame_builder.u_landing0``           1.322 ns    2.223 ns    5.500 ns
``u_frame_builder.u_landing1``           1.322 ns    2.223 ns    5.497 ns
``u_frame_builder.u_picket``             1.322 ns    2.239 ns    5.493 ns
``u_buffer.u_bank0.u_capture``           1.268 ns    2.438 ns    5.320 ns
``u_buffer.u_bank0.u_write``             1.267 ns    2.436 ns    5.304 ns
``u_buffer.u_bank1.u_capture``           1.256 ns    2.432 ns    5.357 ns
``u_buffer.u_bank1.u_write``             1.255 ns    2.425 ns    5.358 ns
=======================================  ==========  ==========  ============

The bank flops arrive 0.2 ns after the others (the bank lag). The
regional gates' enables keep 3.833 to 5.007 ns.

Routed layout
-------------

========================  ==========  ===========  ===========  ==========
Stage                     Setup WNS   Hold, slow   Hold, fast   Cell area
========================  ==========  ===========  ===========  ==========
Global placement (ideal)  +0.390 ns   -0.721 ns    n/a          692,791
Detailed placement        +0.563 ns   -0.738 ns    n/a          691,132
Clock tree                +0.095 ns   +0.062 ns    -0.009 ns    730,880
Global route              -0.092 ns   +0.009 ns    -0.035 ns    730,880
Detailed route            +0.080 ns   +0.008 ns    -0.034 ns    732,813
Routed repair (extracted) +0.064 ns   +0.130 ns    +0.068 ns    741,759
========================  ==========  ===========  ===========  ==========

TNS is 0 at every stage but global route (-0.102 ns). Global route left
919 grid cell edges over the adjusted capacity (857 after its repair), all
with free tracks, and
the detailed route and the repair closed with 0 violations and 0
antennas. The routed cell area is within the grade's 771,159 um2.

Sign-off's checks on the routed layout, one run::

   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 247 s
   setup/func/slow_1p08V_125C       0.077864 ns, fab_rst_n to u_fab_reset_to_ch.stage1_q$_DFF_PP0_/D
   removal/shift/fast_1p32V_m40C    0.013352 ns, ch_rst_n to u_ch_reset_sync.stage1_q$_DFF_PN0_/RESET_B
   hold/func/fast_1p32V_m40C        0.066228 ns, s_axis_tdata[17] to u_stream_in.entry[281]$_DFF_PN0_/D

``make clock-report`` on that extraction passed in both modes at every
corner: at the slow corner insertion 2.573 ns at
``u_buffer.u_bank0.read_flag[0]``, skew 0.480 ns with
``u_buffer.u_bank1_macro3`` earliest at 2.093 ns, gate clock pins within
44 ps, 98.4% of flops behind a regional gate, and every enable, load
gates included, met with no exception and launched on the free clock.
The routed floorplan and scan check passed, and ``fast_lp/spare_cells.txt``
lists 301 spares in release 1.3's 19 groups.

Open
----

The fabric reset keeps +0.078 ns into its synchronizer, because the entry
gates hold the fabric clock's mean arrival 0.2 ns later than in release
1.3. Not run: the rest of sign-off (function, equivalence, gate-level
bench, layout, decks, power and IR drop), the workload power of this
layout, and any other placement seed.
