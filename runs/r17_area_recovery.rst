Run 17: SRAM interface, tie cells and area recovery
===================================================

Release 1.0 added 12,529 cells to the 29,793 of synthesis. This run is the
series of layouts, each built with ``make final`` from synthesis to GDS in
a worktree of its own, that decided the flow of release 1.1. Each variant
was judged on the flow's own extraction at the end of the routed repair
(``eco.log``), on the cells that ``scripts/added_cells.py`` counts in its
final DEF, and on the hold chains in front of the SRAM pins. The chosen
layout was then checked with sign-off's ``slack``, ``clocks`` and
``electrical`` checks and ``make clock-report``. The layout of release 1.0
was rebuilt from commit 6177cf3 for the before figures. It equals run 16's.

Hold into the SRAMs
-------------------

The SRAM's slow Liberty holds data and mask for 1.05 ns after the clock
(rows: clock slew, columns: data slew, rise constraint of ``hold_rising``
on ``A_DIN``), and its setup is negative. Release 1.0 clocked the SRAMs
0.15 ns ahead of the bank flops, and after OCV and the 50 ps uncertainty
the data and mask pins still needed 0.60 ns at the slow corner and 0.22 ns
at the fast corner. The fast corner decided the chains: one
``sg13g2_dlygate4sd3_1`` gives 0.23 ns there, so with the 0.1 ns margin
every pin took two, and the three repairs (behind the tree, at global
route, on extraction) each added to what the one before had left::

   slow  A_DIN   512  hold +0.301  setup +6.946  cells 2:163 3:181 4:138 5:30
   slow  A_BM    512  hold +0.300  setup +7.023  cells 2:177 3:260 4:58 5:17

The variants moved the SRAM clocks earlier and the bank trees later, and
then placed the delay cell by design.

===  ===========  ======  =================  ======  =====  =====  =========
Var  SRAM lead,   Hold    SRAM input cells   Hold    Skew   Setup  Cell area
     bank lag ns  repair                     repair  ns     ns     um2
===  ===========  ======  =================  ======  =====  =====  =========
R1   0.15, 0      three   none               3,506   0.359  0.775  772,633
A    0.35, 0.15   three   none               3,534   0.481  1.069
B    0.45, 0.25   three   none               2,763   0.629  0.997
C    0.4, 0.2     eco     none               3,125   0.451  0.632  762,581
D    0.4, 0.2     eco     sd3 data, mask,    1,084   0.471  0.716  755,558
                          sd2 address
E    0.45, 0.2    eco     same               366     0.527  0.862  750,668
F    0.45, 0.2    eco     same, ties shared  964     0.465  0.629  746,540
G    0.5, 0.2     eco     sd3 on all three   149     0.545  1.009  740,584
===  ===========  ======  =================  ======  =====  =====  =========

R1 is release 1.0. Skew, setup and cell area are the flow's figures after
the routed repair at the slow corner, ``three`` repairs hold behind the
tree, at global route and on extraction, ``eco`` on extraction alone. B
missed the 0.6 ns skew limit. C shows that the lead alone saves little
while the repair chooses the cells: it still put an
``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_1`` on most pins. E and F
differ only in the tie cells, which moved the placement and took about
0.04 ns of the SRAM lead on extraction, so that 337 data pins needed a
second cell. G, after the design review of the plan, leads by 0.5 ns and
puts ``sg13g2_dlygate4sd3_1`` on the address too, whose hold at the
branches' clock slew is 0.94 ns and left 46 of 72 address pins short of
one ``sg13g2_dlygate4sd2_1``. Sign-off's checks on G: ``slack`` 42 of 42
(setup +1.080 ns, hold +0.090 ns), ``clocks`` 16 of 16, ``electrical``
19 of 19, and ``make clock-report`` passed with skew 0.545 ns at the slow
corner.

Tie cells
---------

The 1,146 tie cells each held one pin. All but two held an SRAM pin: 1,096
BIST data, mask and address pins, 40 BIST control pins and the eight
``A_DLY`` pins tied high. The router's placement repair gives every
constant pin a tie cell of its own (``RSZ-9912``) and splits a shared one
again at the next repair, whatever the group size. ``flow/ties.tcl`` now
groups each tie's loads after the placement repair, at most eight to a
group (the constraints' fanout limit) and each within 25 um of the group's
centre, keeps one tie cell per group and marks it and its net
``dont_touch``. That leaves 154 tie cells, the farthest load 42.6 um from
its tie after legalization. On the layout of release 1.0 with this change
alone, sign-off's ``antenna``, ``lvs`` and ``drc`` checks passed and the
router reported no violation.

Setup repair cells
------------------

The 5,185 setup repair cells of release 1.0 were made by the timing-driven
global placement, which removes synthesis's buffers, buffers and sizes
twice (at overflow 0.3 and 0.18) and keeps both passes: 6,155 cells at
detailed placement. The repair behind the tree removed 3,437 buffers of
all kinds, 1,099 of them the placer's, and the routed repair none. By
place the 5,185 stood in the west strip (2,697, with the input, the LDC
encoders and the control), the bank channels (1,477, with the bank
registers and the 512 SRAM read data nets) and the east strip (1,011).

The flow's parasitics were correlated with sign-off's on the layout of
release 1.0. The placement estimate read every endpoint's setup slack
better than the flow's extraction, by 0.28 ns at the median and by 1.4 to
1.7 ns on the LDC encoders' paths, so no margin on the estimates could
stand for a recovery there. The flow's extraction read the worst path
0.074 ns below sign-off's (the hand-off check, ``doc/integration.rst``).
The routed repair therefore recovers area on its first extraction, down to
0.5 ns of setup slack at the slow corner: the 0.40 ns that release 1.1
keeps at sign-off, the 0.074 ns of correlation, and a little more.

==========================================  ===========  ===========  ==========
Attempt on cell area and added cells        Cell area    Added        Result
                                            um2          cells
==========================================  ===========  ===========  ==========
Recovery on the first extraction (on C)     -1,779       0            kept
Recovery down to 0.42 or 0.45 ns            -14 or 0     0            no gain
Placement without timing-driven buffering   +7,675       -655         insertion
                                                                      2.829 ns
Placement keeping no repair pass            +8,882       -376         insertion
                                                                      2.716 ns
Placement giving slack for area             +7,214                    worse
(``-spend_slack``), or spending less area
per period                                  +347                      no gain
Taking the placement's buffers out behind   +56,310 at                stopped
the tree and repairing again                the tree
Placement keeping the second pass alone     -122         -1,194       kept
(on G)
==========================================  ===========  ===========  ==========

Figures are against the layout each attempt started from. Recovery gives
back only sizes: it removed no buffer, downsized about 750 cells and took
0.57 ns of setup slack on the flow's extraction (C against the same
layout without it, +1.198 ns). The placer's buffers are
the ones that carry the long nets, since every way of placing without them
cost more slew repair (3,032 to 3,113 cells) than it saved.

Chosen layout
-------------

G with the placement keeping its second repair pass alone, as
``make final`` builds it at commit 30e4792: 740,462 um2 of cells and
8,122 cells added after synthesis, by kind:

==================  ======  ==========
Kind                Cells   Area um2
==================  ======  ==========
clock tree          1,357   18,247
SRAM input delays   1,096   17,897
hold repair         109     860
setup repair        4,380   29,834
slew repair         426     3,299
capacitance repair  194     1,524
fanout repair       265     1,941
port buffers        122     1,032
antenna diodes      20      109
tie cells           152     1,103
==================  ======  ==========

The flow's figures after the routed repair: setup +0.563 ns and hold
+0.176 ns at the slow corner, hold +0.095 ns at the fast corner, skew
0.560 ns. Sign-off's figures on this layout are those of run 18.

Not checked here
----------------

Each variant was judged on the flow's figures, and only G had sign-off's
timing and clock checks before run 18. The area aim of 740,000 um2 is
missed by 462 um2 (0.06%). No variant was repeated with another placement
seed, and the tie grouping's distance limit holds at grouping, not after
legalization.
