Run 23: release 1.2
===================

Release 1.2 is the layout that the release 1.2 change writes on release
1.1's routed layout at commit 5664a74. This run built both from a clean
checkout and signed both off.

1. ``make -j2 signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
   5664a74 with an empty ``build/``: release 1.1's synthesis and layout,
   the start check against ``eco/release_1_1.sha256``, the patched copy,
   its synthesis, the change list and ``make change``, the whole sign-off
   of both configurations side by side, the own checks on both and the
   record figures.
2. ``make own-checks-eco-bad``, ``make handoff-eco`` and ``make
   check-handoff-eco`` (which runs ``check-handoff-bad`` on the new views
   too) in the same clone.
3. ``signoff run --release`` on both configurations in the same clone at
   commit a4d7b40, which adds the renewed ``runs/signoff.csv`` and
   changes nothing that the layouts are built from.
4. ``make port-slacks``, ``scripts/slack_table.py``,
   ``scripts/eco_report.py`` and ``scripts/eco_picture.py`` on the results.
5. Steps 1 and 2 once more in another fresh clone, of commit 2a7a944, which
   holds the fixes that the first clone needed (below), with ``make
   own-checks-bad`` and ``make check-floorplan check-floorplan-bad`` as
   well.

Sign-off, clean checkout
------------------------

Release 1.1, rebuilt (``signoff/percale_enc.toml``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  lvs          10 of 10 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  gatesim      22 of 22 items passed, 1938 s
   OPEN  mutants      1 of 2 items passed, 2135 s
   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

Release 1.2 (``signoff/percale_enc_eco.toml``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  frozen       5 of 5 items passed, 213 s
   PASS  bench        16 of 16 items passed, 233 s
   PASS  lvs          10 of 10 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  drc          3 of 3 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1914 s
   OPEN  mutants      1 of 2 items passed, 2166 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN percale_enc_eco (not signed off): 29 passed; open: mutants;
         not applicable: rebuilt, levels, faults, record

Every other check passed on both (design, size, structure, antenna,
crossings, grid, placement, macros, rtl, parasitics, corners, coverage,
constrained, exceptions, sdc, routing, power, clocks). ``record`` wrote the
figures of both configurations to ``runs/signoff.csv``. Release 1.1's DEF
matched ``eco/release_1_1.sha256`` (``build/percale_enc/final.def: OK``).
The twelve bench runs took 7.1 s of simulation on the patched RTL
(``rtl_simulation_s``), against the 40 s that sign-off allows.

In the first clone ``make signoff`` ended with exit code 2: the own clock
report on the change failed its annotation count on the eight spare ties,
whose outputs drive no net and so have no extracted parasitics (``FAIL
parasitics: 8 drivers without and 0 with partial parasitics``). The report
now leaves drivers without loads out of that count, as it did unread input
ports, and ``make own-checks-eco`` then passed in the same clone at commit
998dcfe, which changes that script alone, without rebuilding the layout.
The change stage's extraction also left a stray file named ``&1`` in the
clone (Tcl's redirection); commit 4789378 mends it and leaves the layout
as it was.

In the second clone, of commit 2a7a944, ``make -j2 signoff
SIGNOFF_OPTIONS=--record`` ended with exit code 0, with the same verdicts
(``SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants`` and
``SIGNOFF OPEN percale_enc_eco (not signed off): 29 passed; open:
mutants``), every own check passing on both layouts, ``runs/signoff.csv``
rewritten unchanged, and both DEFs byte for byte the first clone's
(release 1.2: sha256 8f8e076c...). ``make own-checks-bad``, ``make
own-checks-eco-bad``, ``make check-floorplan-bad``, ``make handoff-eco`` and
``make check-handoff-eco`` passed there too.

Change
------

``make change`` applied ``build/eco/change.eco`` (40 cells, 40 nets, 129
connections, 23 rewires, no removal) to release 1.1's ``final.odb``::

   change: round 1, 84 nets to route
   change: round 1, global route of the touched nets ended without overflow
   change: round 1, sign-off's extraction, setup_slow 0, hold_slow 0, setup_fast 0,
           hold_fast 0, slew 0, capacitance 1, fanout 0
   change: round 1 repair added 1 cells so far
   change: round 2, 2 nets to route
   change: round 2, sign-off's extraction, ... capacitance 0, fanout 0
   change: nothing to repair
   change: 0 cells resized, 1 cells added by repair: load_slew11047
   change: 0 router violations, 0 antenna violations, 0 wiring faults

Repair buffered the 2.6 mm wire of the synchronized polarity at its east
end, where the modulator's held register reads it. The global route found
no antenna violation on the new wires, so no diode was placed. Sign-off's
frozen figures:

=====================  =========  ============
Figure                 Goal       Release 1.2
=====================  =========  ============
``cells_moved``        0          0
``cells_removed``      0          0
``cells_added``        <= 150     41
``cells_resized``      (none)     0
``nets_rerouted``      <= 500     103
=====================  =========  ============

``scripts/eco_report.py`` counts 49 cells against release 1.1's DEF: the
41 above and the eight spare ties, which drive no net. Fill: 87 cells
removed under the new cells and 60 put back in the rest of the opened
runs.

==============================  =====  ==========================================
Kind                            Cells  Masters
==============================  =====  ==========================================
Registers                       4      ``sg13g2_sdfrbpq_1``
Logic of the change             28     ``xor2`` 12, ``a21o`` 7, ``and2`` 2,
                                       ``mux2`` 2, ``nand3b`` 2, ``and3``,
                                       ``nand2``, ``nor3``
REVISION ties                   8      ``tiehi`` 2, ``tielo`` 6
Spare ties of the other value   8      ``tiehi`` 6, ``tielo`` 2
Repair on the change's nets     1      ``sg13g2_buf_2``
==============================  =====  ==========================================

The new registers' clocks and chains:

* ``u_sequencer.u_polarity_sync`` (both stages) on
  ``clknet_leaf_19_clock_free_clock``, the free ``ch_clk`` leaf of the record
  synchronizer, then 5 sinks; in chain 5 after ``u_record_sync.q``, with
  ``stage1_q`` straight before ``q``.
* ``u_modulator.polarity_held`` on ``clknet_leaf_166_u_cg_mod_gated_clk``, a
  leaf of the modulator's gated tree, then 7 sinks; in chain 3.
* ``u_regs.mark_polarity`` on ``clknet_leaf_11_fab_clk``, then 7 sinks; in
  chain 9.

Four sinks were added, none to a clock pin. The gated share of ``ch_clk``
flops went from 98.8% (6,449 of 6,529) to 98.7% (6,450 of 6,532), since two
of the three new ``ch_clk`` registers are the synchronizer on the free
clock.

Each ``REVISION`` bit reads its own tie through its own gate. A spare tie of
the other value stands beside each (1.9 to 26.8 um away). The tie nets use
Metal1 to Metal3 with Via1 and Via2 (bit 1 also Metal4 and Via3), so a
later value is set by editing those metal and via layers alone:

===  =========  ===================  =====================================  ==========
Bit  Tie        Place (um)           Layers of its net                      Spare (um)
===  =========  ===================  =====================================  ==========
0    tielo      37.92, 914.76        Metal1-3, Via1-2                       18.5
1    tiehi      38.40, 926.10        Metal1-4, Via1-3                       26.3
2    tielo      55.20, 975.24        Metal1-3, Via1-2                       1.9
3    tielo      40.32, 926.10        Metal1-3, Via1-2                       26.8
4    tiehi      36.96, 910.98        Metal1-3, Via1-2                       18.0
5    tielo      48.96, 914.76        Metal1-3, Via1-2                       8.2
6    tielo      57.12, 990.36        Metal1-3, Via1-2                       3.8
7    tielo      56.64, 997.92        Metal1-3, Via1-2                       1.9
===  =========  ===================  =====================================  ==========

.. image:: ../doc/images/percale_enc_change.png
   :width: 600
   :alt: cells of the change in red over the routed block

The picture (``scripts/eco_picture.py``) marks the change's cells in red
over the routed block: the register file's and sequencer's at the west
edge, the channel output's at the east edge.

Worst slack of each mode and corner
-----------------------------------

From each run's ``report.json`` by ``scripts/slack_table.py`` (ns):

============  =====  ===============  ===========  ===========
Check         Mode   Corner           Release 1.1  Release 1.2
============  =====  ===============  ===========  ===========
setup         func   slow_1p08V_125C  +0.705       +0.705
setup         func   typ_1p20V_25C    +1.479       +1.479
setup         func   fast_1p32V_m40C  +1.832       +1.832
hold          func   slow_1p08V_125C  +0.143       +0.143
hold          func   typ_1p20V_25C    +0.120       +0.120
hold          func   fast_1p32V_m40C  +0.062       +0.062
setup         shift  slow_1p08V_125C  +3.864       +3.864
setup         shift  typ_1p20V_25C    +6.213       +6.213
setup         shift  fast_1p32V_m40C  +7.538       +7.538
hold          shift  slow_1p08V_125C  +0.143       +0.143
hold          shift  typ_1p20V_25C    +0.120       +0.120
hold          shift  fast_1p32V_m40C  +0.062       +0.062
output setup  func   slow_1p08V_125C  +2.696       +2.695
output hold   func   fast_1p32V_m40C  +0.162       +0.162
============  =====  ===============  ===========  ===========

The worst paths are release 1.1's in every mode and corner
(``scripts/worst_paths.py``): func setup at slow is an LDC encoder's valid
flag into an RS encoder's remainder, and hold at fast is ``scan_in[3]`` into
``u_bis.beat[9]``. No path of the change is among them.

Output slacks
-------------

``make port-slacks`` on each run's parasitics (ns):

=============================================  ===========  ===========
Path, corner                                   Release 1.1  Release 1.2
=============================================  ===========  ===========
``chan_bits`` output, setup, slow              +4.118       +4.116
``chan_bits`` output, hold, fast               +0.208       +0.208
``ahb_hrdata`` output, setup, slow             +3.887       +3.882
``ahb_hrdata`` output, hold, fast              +0.171       +0.171
into ``chan_bits`` registers, setup, slow      +3.548       +3.304
into ``chan_bits`` registers, hold, fast       +0.274       +0.315
into ``ahb_hrdata`` registers, setup, slow     +6.149       +5.858
into ``ahb_hrdata`` registers, hold, fast      +0.233       +0.233
=============================================  ===========  ===========

The outputs leave from the same registers, so their slack moved by a few
ps of wire. The patch gate in front of each changed register costs 0.24 to
0.29 ns of setup slack that the paths had to spare.

Own checks
----------

On release 1.1 in ``make signoff``, and on release 1.2 by ``make
own-checks-eco`` (netlist ``build/percale_enc_eco/final.v`` and chain list
``scan_chains.txt``, both written by the change stage)::

   scan_shift_sim: PASS, 10 of 10 chains shift, 1666 cycles in 3 s
   xcheck: PASS, 6 of 6 control outputs known after reset (0 s)      (patched RTL)
   xcheck: PASS, 6 of 6 control outputs known after reset (0 s)      (changed netlist)
   clock-report: PASS in both modes at every corner, on the signoff extraction
   tm2: PASS, every TopMetal2 line wider than 5 um keeps 5 um to its neighbours
   check_floorplan: PASS

``make own-checks-eco-bad`` cut chain 5 at ``u_sequencer.u_polarity_sync.q``
(``FAIL  chain 5 on ch_clk: 817 registers, 411 of 849 bits wrong``) and
shortened chain 8, and failed on exactly those two; it moved
``eco_patch_1`` into the clock corridor and the floorplan check failed
(``FAIL  corridor holds no cell that the change added``).

Clock targets on sign-off's extraction, slow corner (``make clock-report``):

====================================  ============  ============  ============
Figure                                Release 1.1   Release 1.1   Release 1.2
                                      (router's)    (sign-off's)  (sign-off's)
====================================  ============  ============  ============
Insertion delay                       2.600 ns      2.568 ns      2.568 ns
Skew, SRAMs included                  0.578 ns      0.575 ns      0.575 ns
Gate clock pins                       49 ps         50 ps         50 ps
Gated share of ch_clk flops           98.8%         98.8%         98.7%
Worst gate enable, setup with OCV     +4.89 ns      +4.94 ns      +4.94 ns
====================================  ============  ============  ============

The router's column is run 20's, on the router's extraction, which the
clock report read until this release. The margins of 25 ps of skew and
132 ps of insertion are those of this one layout; no other placement seed
was tried.

Hand-off views
--------------

``make handoff-eco`` wrote the views of the changed layout into
``build/handoff_eco/`` (``PROVENANCE.txt``: commit 5664a74, ``dirty yes``
for the renewed ``runs/signoff.csv``). Its LEF has the same sha256 as
release 1.1's (241effa6...). ``make check-handoff-eco`` read them back
against this run's sign-off: every view slack equals sign-off's to the ps
(func slow setup +0.705, func fast hold +0.062, shift slow setup +3.864),
the LEF's outline and 169 pins match the GDS, the netlist is the changed
layout's cell for cell, and ``check-handoff-bad`` caught its four planted
faults.

Release runs
------------

``signoff run --release`` on each configuration, side by side in the same
clone at commit a4d7b40, where ``lock`` found the locked files beside the
checkout::

   release 1.1 (signoff/percale_enc.toml --release)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  gatesim      22 of 22 items passed, 1188 s
   FAIL  mutants      1 of 2 items passed, 1423 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc (not signed off): 29 passed; failed: mutants;
         not applicable: frozen, rebuilt, levels, faults

   release 1.2 (signoff/percale_enc_eco.toml --release)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  frozen       5 of 5 items passed, 273 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   FAIL  mutants      1 of 2 items passed, 1462 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL percale_enc_eco (not signed off): 30 passed; failed: mutants;
         not applicable: rebuilt, levels, faults

A release allows no open item, so both fail on ``mutants`` alone, as
release 1.1 did in run 20. ``record`` found every main figure within 2% of
``runs/signoff.csv`` as this run had written it.
