Run 25: the grade's RTL and layouts
===================================

Run 24 left two planned RTL changes and one constraint. This run makes
them, lays the grade out at each step from an empty build folder (``make
fast-final`` in a clone of the commit named, four threads, about three
minutes each), and judges each step at placement, after the tree and at
global route before it is routed.

RTL
---

Commit 59589dc changes four of release 1.1's modules in ``fast/rtl/``:

* ``percale_bank`` captures each SRAM word at the second edge after its
  read (a second flag stage, ``capture_load``), and checks the scheme with
  ``a_read_spacing`` and ``a_capture_edge`` for each macro;
* ``percale_ldc_encoder`` and ``percale_frame_builder`` carry their reads
  one stage longer, so a group of ``P`` codewords takes 254 cycles in place
  of 253, and drain reads are at least seven cycles apart;
* ``percale_ldc_encoder`` gives each of the eight codeword encoders its own
  registered absorb and shift controls, computed a cycle early, and its
  pipeline-empty term is a register of its own (design review SG-1). In
  the synthesized netlist each of the 2,048 remainder registers reads only
  its own encoder's two control registers, where release 1.1's read ten
  shared ones.

Commit 39dc761 adds the multicycle path from the SRAM clock pins to the
capture registers, with synthesis then meeting its own estimate with
0.03 ns to spare. The locked testbench passes its eleven runs on the
grade's RTL with the grade's SRAM model (137 cycles a frame, 99.5% of
lines and 98.6% of branches). ``make fast-reads-bad`` applies the two bad
cases: capture at the first edge fails every run on ``a_capture_edge``,
and, with the assertions taken out, fails the workload run on the output
(``first mismatch at cycle 3``), which the kit's SRAM model would not;
drain reads in consecutive cycles fail on ``a_read_spacing``.

Layouts
-------

==============================  ==========  ==========  ==========  ==========  ==========
Figure (slow corner)            A           B           C           D           E
==============================  ==========  ==========  ==========  ==========  ==========
Placed setup, ideal clocks      -0.383      -0.160      +0.379      +0.379      +0.379
Setup after the tree            -0.677      -0.614      +0.298      +0.298      +0.298
Skew after the tree             0.540       0.557       0.617       0.518       0.556
Setup at global route           -0.672      -0.484      -0.035      -0.082      -0.135
Routed setup                    -0.702      +0.253      +0.253      +0.319      +0.318
Routed hold, slow and fast      +0.131,     +0.167,     +0.107,     +0.127,     +0.130,
                                +0.081      +0.070      +0.061      +0.064      +0.071
Routed skew, SRAMs included     0.524       0.546       0.545       0.459       0.552
Routed cell area (um2)          750,387     746,442     752,406     757,918     752,036
==============================  ==========  ==========  ==========  ==========  ==========

Slack and skew are in ns, on the flow's own figures: estimates up to
global route and the router's extraction after the routed repair. Global
route left no overflow on real tracks in any layout (C: 981 gcell edges
over the adjusted capacity, all with free tracks).

A
  Release 1.1's RTL at 7.246 ns (run 24): the SRAM captures at placement,
  ``fab_rst_n`` after the tree.
B
  The grade's RTL (commit 7a8bdb6). The SRAM captures are gone. After the
  tree the reset pins of the east strip miss recovery by up to 0.614 ns
  (total -22.5 ns), ``u_modulator.u_window.rules`` the worst, then the
  frame builder's landing and picket registers. The one
  register of the channel reset synchronizer drove every reset pin of the
  block from the west strip, and its release reached the east strip 2 mm
  away through long buffer chains. The routed repair mended it, which is
  no design.
C
  Each strip's units now release from a reset repeater of their own, one
  edge after the synchronizer and in the same cycle (commit 1f28d23), with
  the spare cells and the corridor closed after the tree. Recovery is met
  after the tree with the rest (+0.298 ns). The spares are 301 cells,
  4,541 um2 with their input ties. The slowest leaf tree, to which the
  others are padded, came out at 1.230 ns against B's 1.154 ns, with the
  spares' 24 flops and the repeaters among the sinks, and the skew after
  the tree rose to 0.617 ns, over the 0.6 ns target by 17 ps, with the SRAM
  clock lead of 0.5 ns.
D
  The lead at 0.4 ns: the skew falls to 0.518 ns after the tree and 0.459
  ns routed, but the SRAMs' data and mask pins need two delay cells or
  more on 827 of 1,024 pins (the SRAM interface report), and the area
  rises by 5,512 um2.
E
  The lead at 0.45 ns: 0.556 ns of skew after the tree, 121 of 1,024 data
  and mask pins with two delay cells (C: 50), and the area of C.

With two-cycle reads the lead buys no read time and serves the SRAMs'
input hold alone, so it is sized for that: E's 0.45 ns is the least that
keeps one delay cell on nearly every pin, and leaves 44 ps of skew margin
after the tree (commit 274bcef). Hold into the SRAMs in E, on the hand-off
extraction: +0.151 ns (slow) and +0.100 ns (fast) on data and mask, +0.162
ns on the address, +0.119 ns on the enables (fast).

Not judged here: sign-off's own timing of B to E (C's passed all 42
slack items in a sign-off run that is otherwise not used), and any other
placement seed.
