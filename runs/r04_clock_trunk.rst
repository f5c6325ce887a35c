Run 4: first clock trunk and leaf trees
=======================================

The first clock tree stage (``P`` = 4) built the trunk from the west pin
along the corridor to the column slot, split into equal west and east
arms, with ``sg13g2_buf_16`` stages every 420 um, the bank gates at the
slot behind padding buffers, and leaf trees below each gate.

The gate clock pins arrived within 32 ps of one another (0.764 to
0.796 ns), but the skew with the SRAMs included was 0.942 ns. The SRAM
branch hung on the gate output ahead of the leaf tree's padding, so the
SRAM clocks came 0.85 ns early instead of 0.2 ns. The tree builder also
delayed the modulator's tree by 292 ps for hold.

The SRAM branch was moved lower on the padding chain, and the tree
builder was kept from balancing for hold, since the stage pads the leaf
trees itself.

==========================  ==========  ==========
Figure (estimate)           Before      After
==========================  ==========  ==========
Insertion delay             2.557 ns    2.347 ns
Skew, SRAMs included        0.942 ns    0.29 ns
SRAM lead over flops        0.85 ns     0.13 to 0.19 ns
Gate clock pin spread       32 ps       32 ps
==========================  ==========  ==========

Repair after the tree added 2,276 hold buffers, almost all on the SRAM
inputs at the channel registers (1,241 hold endpoints). The first
detailed route found 21 router markers on VSS where a TopMetal1 strap
straddled the macro block's east edge, so that grid vias of the core and
of the macros overlapped. That outline is gone since run 5.
