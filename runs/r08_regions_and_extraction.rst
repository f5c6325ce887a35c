Run 8: unit regions, in-flow extraction and port buffers
========================================================

Three causes found in runs 5 to 7 were fixed together:

* Global placement now seeds a region for each unit from the data flow
  (the west strip for the stream, LDC, BIS, register and sequencer
  registers, each bank's channel for its channel and capture registers,
  the east strip for the frame builder and modulator). Unnamed logic
  follows the majority of its neighbours, and the regions are dropped
  after global placement. The LDC registers moved from x 337 to 2,298 um
  into x 167 to 522 um, and bank 1's registers out of bank 0's channel.
* Every estimate uses the kit's extraction rules (a hook), and the ECO
  stage extracts the routed wires itself and repairs on them in rounds,
  so ``make final`` needs no parasitics from outside.
* A port that the repairs left bare gets its own buffer, which later
  repairs keep.

The first pass also showed two faults of the clock tree stage: a soft
keep-out was taken for the corridor blockage, which pushed five trunk
cells into the channels (gate spread 130 ps), and the padding of the
leaf trees aimed at a moving target and climbed from 0.52 to 1.59 ns.
Both were fixed in the stage.

==============================  ==========  ==========
Extracted figure                Run 6       Run 8
==============================  ==========  ==========
Insertion delay                 2.727 ns    2.613 ns
Skew, SRAMs included            0.544 ns    0.250 ns
Gate clock pin spread           49 ps       48 ps
Setup WNS, slow corner          -0.103 ns   +0.987 ns
==============================  ==========  ==========

Sign-off's slack, electrical and clocks checks passed on this layout.
