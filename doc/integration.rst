percale-enc integration notes
=============================

percale_enc is delivered as one flat hard block in IHP SG13G2, with 29,793
synthesized standard cells (runs 15, 16 and 20 in ``runs/``) and eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs.
Release 1.2 is release 1.1's layout with 145 cells added (run 40),
release 1.3 a 138 MHz grade of release 1.1 in the same outline and pins
(run 27), release 1.4 release 1.3's layout with 131 cells added for
release 1.2's function (run 40), release 2.0 a smaller derivative of
release 1.2 with four 1024x64 SRAMs (runs 32 and 39), and release 1.5
release 1.4's function at 138 MHz in a new low-power layout on release
1.3's outline (runs 37, 39 and 40).
It runs on two asynchronous clocks, takes clusters from the buffer manager
on AXI4-Stream, is controlled over AHB-Lite and drives the write-strategy
unit on its east edge. The ports and registers are described in
*percale-enc ports and registers*, and the behaviour in the *percale-enc
specification*. These notes give what you need to place, power, clock and
time the block in the chip.

Sequencer mend
--------------

Releases 1.2, 1.4, 1.5 and 2.0 carry the sequencer mend, in the layouts
whose DEF checksums the release notes give. ``REVISION`` keeps its value,
so a chip team that holds an earlier layout of one of these releases
tells them apart by the checksum. What changes for software:

* ``RECORDED`` and ``CLUSTERS_RECORDED`` follow the end of frame 123, and
  ``STOPPED`` or ``UNDERRUN`` the end of the closing cycle, so you can
  reset the channel domain or switch the write path off as soon as
  ``STOPPED`` or ``UNDERRUN`` arrives. They came 136 and 137 cycles earlier
  before the mend.
* A ``COMMAND.DISCARD`` that acts at the edge at which the fill logic
  completes a cluster drops that cluster, without ``COMMITTED``.
* A ``RECORDED``, ``STOPPED`` or ``UNDERRUN`` raised before a ``ch_rst_n``
  still reaches ``IRQ_STATUS``.

The ports, pins, abstract and register map do not change. Release 2.0's
and release 1.5's layouts are new, with the same outline and pins as
before. Release 1.2 stays an engineering change on release 1.1's layout,
now with 145 cells added, and release 1.4 is an engineering change on
release 1.3's layout with 131 cells added. Releases 1.1 and 1.3 keep the
earlier behaviour.

Release 1.2
-----------

Release 1.2 is an engineering change on release 1.1's routed layout, which
it keeps cell for cell. Its die, pins, pin order, supply pins and abstract
are release 1.1's, so a chip placed around release 1.1 takes release 1.2
without a change of floorplan. What changed for you is in the register
map and in the timing into the changed registers:

* ``CTRL`` bit 1, ``MARK_POLARITY`` (RW, reset 0): the whole recording is
  written with ``chan_bits`` complemented while ``chan_valid`` is high, for
  media whose marks are written at the other NRZI level. Write it with
  ``RECORD`` or before it. A write during a recording takes effect from the
  next recording, and a ``fab_rst_n`` clears the register but not the
  polarity of a running recording.
* ``REVISION`` at 0x028 (RO): 0x12. In releases 1.0 and 1.1 the address
  reads 0, so software can tell the releases apart.
* No port, clock pin load or reset length changed. The channel output is
  bit for bit release 1.1's with ``MARK_POLARITY`` clear.
* The trunk and the regional gates are release 1.1's, with the same
  arrivals. The modulator's gate drives one clock pin more (1,154), and
  the synchronizer's two registers hang on the free ``ch_clk`` leaf of the
  record synchronizer (``make own-checks-eco`` writes the release's trunk
  plan to ``build/percale_enc_eco/trunk_plan.rst``).

The abstract is the same file: ``make handoff-eco`` writes a LEF whose
sha256 equals release 1.1's (run 23). The Liberty, netlist, SPEF and SDC
views are the changed layout's, in ``build/handoff_eco/``. The channel
and register outputs leave from the same registers as before, and only
their data inputs changed. The slacks below are timed on sign-off's
extraction of each layout with the hand-off constraints' budgets (3.3 ns
for ``chan_*``, 5.0 ns for ``ahb_*``), by ``make port-slacks`` in run 23.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path, corner
     - Release 1.1 (ns)
     - Release 1.2 (ns)
     - Change (ps)
   * - ``chan_bits`` output, setup, slow
     - +4.118
     - +4.116
     - -2
   * - ``chan_bits`` output, hold, fast
     - +0.208
     - +0.208
     - 0
   * - ``ahb_hrdata`` output, setup, slow
     - +3.887
     - +3.882
     - -6
   * - ``ahb_hrdata`` output, hold, fast
     - +0.171
     - +0.171
     - 0
   * - into ``chan_bits`` registers, setup, slow
     - +3.548
     - +3.304
     - -244
   * - into ``chan_bits`` registers, hold, fast
     - +0.274
     - +0.315
     - +41
   * - into ``ahb_hrdata`` registers, setup, slow
     - +6.149
     - +5.858
     - -291
   * - into ``ahb_hrdata`` registers, hold, fast
     - +0.233
     - +0.233
     - 0

The paths into the output registers take one patch gate more (an XOR
behind each ``chan_bits`` register, an AND-OR behind each changed
``ahb_hrdata`` bit), and keep several nanoseconds of setup slack.

Release 1.3, the 138 MHz grade
------------------------------

Release 1.3 runs ``ch_clk`` at 138 MHz (7.246 ns) for drives that record
at 1.2 times the channel rate, and is otherwise release 1.1's block. Its
die, pins, pin layers, places and order, supply pins and grid are release
1.1's, and ``make check-handoff-fast`` checks that its LEF's outline, pin
names, order, layers and shapes equal release 1.1's, so a chip placed
around release 1.1 takes either grade without a change of floorplan. The
rest of the abstract (routing blockages) is the grade's own. What you
choose between:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Release 1.1 (115 MHz)
     - Release 1.3 (138 MHz)
   * - ``ch_clk``, setup uncertainty
     - 8.695 ns, 0.261 ns
     - 7.246 ns, 0.217 ns
   * - Channel rate
     - 1,380 Mb/s
     - 1,656 Mb/s
   * - Power on the workload (sign-off, typical corner)
     - 42.36 mW
     - 50.96 mW
   * - Power to budget (counted SRAM energy, estimate)
     - 50.41 mW
     - 60.51 mW
   * - ``chan_bits`` output, setup, slow
     - +4.118 ns
     - +2.840 ns
   * - ``chan_bits`` output, hold, fast
     - +0.208 ns
     - +0.184 ns
   * - ``ahb_hrdata`` output, setup, slow
     - +3.887 ns
     - +3.964 ns
   * - ``ahb_hrdata`` output, hold, fast
     - +0.171 ns
     - +0.166 ns
   * - Registers
     - release 1.1's map
     - release 1.1's map (no ``MARK_POLARITY``, ``REVISION`` reads 0)
   * - Spare cells
     - none
     - 301, listed in ``fast/spare_cells.txt``
   * - Views
     - ``build/handoff/``
     - ``build/handoff_fast/``

The output slacks are timed on sign-off's extraction of each layout with
the hand-off constraints' budgets (3.3 ns for ``chan_*``, 5.0 ns for
``ahb_*``), by ``make port-slacks`` and ``make fast-port-slacks`` in runs 23
and 27. The budgets in ns are the same in both grades, so ``chan_*`` keep
1.4 ns less of their setup slack at 138 MHz.

Take the grade's own views for timing: its Liberty, SPEF, SDC and netlist
(``make handoff-fast``) carry the 7.246 ns clock, the SRAM read multicycle
and the crossing bounds of 6.0 ns (7.0 ns for ``fab_rst_n``) of
``fast/constraints/func.sdc``. The clock pin loads, the trunk and the
regional gates are release 1.1's in kind, with the grade's own arrivals in
``doc/trunk_plan_fast.rst``. The channel units leave reset one cycle later
than in release 1.1, and the cycle behaviour at the ports is otherwise the
same: the testbench runs unchanged on both.

The spare cells serve a later metal-only change, such as release 1.2's
register fields, which map onto 53 of them (``make fast-spare-map``).
Their inputs are tied, their outputs open, and their flops clocked, off
the scan chains. Release 1.4 leaves them unused.

Release 1.4, the register fields on the 138 MHz grade
------------------------------------------------------

Release 1.4 is an engineering change on release 1.3's routed layout with
131 cells added (sign-off's count, with 8 free ties beside them), which brings release 1.2's register fields and the
sequencer mend (section *Sequencer mend*) to the grade. It keeps every
placed cell of release 1.3, and its die, pins, pin order, supply pins,
grid and LEF pins are release 1.3's, so a chip placed around release 1.3
takes release 1.4 without a change of floorplan. The added cells and their
wiring make a new set of base masks. What changed for you:

* ``CTRL`` bit 1, ``MARK_POLARITY`` (RW, reset 0), as in release 1.2. The
  recording takes the bit three ``ch_clk`` cycles after its start, one
  cycle later than in release 1.2, so the window in which a write just
  before a start can go either way moves by one edge (see *percale-enc
  ports and registers*, section *Concurrent requests*).
* ``REVISION`` at 0x028 (RO): 0x14. It reads 0x12 in release 1.2 and 0 in
  releases 1.0, 1.1 and 1.3. Each bit comes from its own tie cell, with a
  tie of the other value placed beside it for a later revision.
* The event timing of the sequencer mend, as listed in section *Sequencer
  mend*.
* No port, pin, clock pin load or reset length changed. With
  ``MARK_POLARITY`` clear the channel output is bit for bit release 1.3's.
* The trunk, the regional gates and their arrivals are release 1.3's: the
  trunk plan that ``make own-checks-fast-eco`` writes to
  ``build/percale_enc_fast_eco/trunk_plan.rst`` equals
  ``doc/trunk_plan_fast.rst`` (run 40). The ``fab_clk`` pin carries 67.8 fF,
  as in release 1.3.
* The ten new registers are on the scan chains, so chains 3, 4, 5 and 9
  hold 823, 825, 821 and 351 registers (820, 820, 820 and 350 in release
  1.3).
* The fabric reset's bound on the new event reset synchronizer's clear
  pins is 10.0 ns, one ``fab_clk`` period, where its other paths keep
  release 1.3's 7.0 ns. The release's views carry it.
* Release 1.3's 301 spare cells stay in place and unused, with their
  inputs tied (``fast/spare_cells.txt``).

The views are the changed layout's, in ``build/handoff_fast_eco/``
(``make handoff-fast-eco``). ``make check-handoff-fast-eco`` checks the
LEF's outline and pins against release 1.1's LEF and the views' timing
against sign-off, and passed in run 40. Take the release's own views for
timing: its Liberty, SPEF, SDC and netlist carry the constraints of
``eco_fast/constraints/func.sdc``. The thinnest setup path is the fabric
reset's synchronized output into the LDC read pipeline, +0.338 ns at the
slow corner, and the thinnest hold the shift-mode removal of ``ch_rst_n``
into its synchronizer, +0.021 ns at the fast corner (run 40). With the
hand-off budgets, ``make fast-eco-port-slacks`` times ``chan_bits`` at
+2.829 ns of setup (slow) and +0.189 ns of hold (fast), and ``ahb_hrdata``
at +3.961 ns and +0.166 ns, on sign-off's run 40 extraction.

Release 1.5, the low-power 138 MHz grade
----------------------------------------

Release 1.5 has release 1.4's function and register map at 138 MHz in a
new layout on release 1.3's outline, with its rarely loaded register
groups behind load gates, so that its power to budget is 39.86 mW against
the grade's 51.9 mW aim, where release 1.3 spends 60.51 mW and release 1.4
60.59 mW (run 40). Like release 1.4, it is a new set of base masks. Its
die, pins, pin layers, places and order,
supply pins and grid are release 1.3's, and ``make check-handoff-lp``
checks that its LEF's outline, pin names, order, layers and shapes equal
release 1.1's, as release 1.3's do, so the chip's floorplan does not
change. What changes for you against release 1.4:

* ``REVISION`` reads 0x15. Every other register, port and cycle at the
  ports is release 1.4's.
* The fabric clock's mean arrival inside the block was 0.84 ns at the
  slow corner in run 37, 0.26 ns later than in release 1.3, because 528 of its 705
  registers stand behind the stream FIFO's entry gates. The fabric budgets
  count from that arrival, and the hand-off views carry it.
* The ``fab_clk`` pin carries 108.1 fF (run 40; 67.8 fF in release 1.3), since
  the stream FIFO's two entry root buffers stand beside it on the port
  net. Size the chip's fabric clock driver for it: the block's Liberty
  view leaves your driver out of its clock arcs, as every release's does.
* The thinnest setup path is ``fab_rst_n`` into its channel synchronizer,
  +0.013 ns against its 7.0 ns bound at the slow corner, and the thinnest
  hold a functional path at the fast corner, +0.077 ns (run 40). A delay
  cell in front of the channel reset synchronizer's clear pins holds the
  shift mode's removal check there.
* 37 load gates stand below the regional gates and on ``fab_clk``, each
  open in scan shift through ``scan_en``. The ten chains are stitched anew
  and the spare cells (301, ``fast_lp/spare_cells.txt``) are release
  1.3's in kinds and groups but in new places.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path or figure, corner
     - Release 1.3
     - Release 1.5
     - Change
   * - ``chan_bits`` output, setup, slow
     - +2.840 ns
     - +2.943 ns
     - +103 ps
   * - ``chan_bits`` output, hold, fast
     - +0.184 ns
     - +0.182 ns
     - -2 ps
   * - ``ahb_hrdata`` output, setup, slow
     - +3.964 ns
     - +3.859 ns
     - -105 ps
   * - ``ahb_hrdata`` output, hold, fast
     - +0.166 ns
     - +0.181 ns
     - +15 ps
   * - Power to budget (counted SRAM energy, estimate)
     - 60.51 mW
     - 39.86 mW
     - -20.65 mW

The output slacks are timed on sign-off's extraction with the hand-off
budgets by ``make fast-port-slacks`` (run 27) and ``make lp-port-slacks``
(run 40). Take the release's own views for timing (``make handoff-lp``,
``build/handoff_fast_lp/``), and its arrivals from
``doc/trunk_plan_fast_lp.rst``, which lists every gate, regional and load,
with its place and measured arrival. Release 1.5 is not signed off: its
mutant check, like every release's, is open.

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 is release 1.2's block in a smaller outline, for chips whose
die is cost-bound. Its function, ports, register map and cycle behaviour
are release 1.2's, so software and the buffer manager see no difference
but ``REVISION``. It is a new set of base masks with a new abstract, and a
chip places it anew. What changes for you between releases 1.2 and 2.0:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Release 1.2 (runs 23, 29)
     - Release 2.0 (run 32)
   * - Level
     - ``percale_enc``
     - ``percale_enc_compact`` (top module ``percale_enc``)
   * - Die
     - 2,745.0 x 1,372.5 um (3,767,512.5 um2)
     - 2,578.6 x 1,289.3 um (3,324,589 um2), 11.8% smaller
   * - SRAMs
     - eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - Pins
     - release 1.1's places
     - release 1.1's sides, layers and order, at new places
   * - ``REVISION`` (0x028)
     - 0x12
     - 0x20
   * - Power on the workload (sign-off, typical corner)
     - 42.39 mW
     - 38.26 mW
   * - Power to budget (counted SRAM energy, estimate)
     - 50.44 mW
     - 45.65 mW
   * - ``chan_bits`` output, setup, slow
     - +4.116 ns
     - +4.184 ns
   * - ``chan_bits`` output, hold, fast
     - +0.208 ns
     - +0.211 ns
   * - ``ahb_hrdata`` output, setup, slow
     - +3.882 ns
     - +3.957 ns
   * - ``ahb_hrdata`` output, hold, fast
     - +0.171 ns
     - +0.161 ns
   * - Spare cells
     - none
     - 301, listed in ``compact/spare_cells.txt``
   * - Views
     - ``build/handoff_eco/``
     - ``build/handoff_compact/``

The output slacks are timed on sign-off's extraction with the hand-off
budgets, by ``make port-slacks`` (run 23) and ``make compact-port-slacks``
(run 32).

The pins stand on release 1.1's edges in release 1.1's order: AHB in the
upper third of the west edge (133 west pins from y 283.5 to 1,288.5 um),
the stream in its lower third, ``ch_clk`` at the middle of the west edge,
``chan_*`` at the middle of the east edge (y 667.0 to 682.5 um) and the
test pins along the south edge. ``make check-handoff-compact`` holds the
LEF to release 1.1's by side, layer and order along each side. The supply
pins are the grid's TopMetal2 straps, as in release 1.1, 14 for each
supply over the smaller die. The trunk plan with each
gate's place and measured arrival is ``doc/trunk_plan_compact.rst``.

Take the derivative's own views for timing: ``make handoff-compact``
writes its GDS, LEF, Liberty for each corner, netlist, SPEF and SDC for
both modes into ``build/handoff_compact/``. The constraints are release
1.1's (``constraints/func.sdc`` and ``constraints/shift.sdc``), since the
read stays one cycle. The spare cells serve a later metal-only change;
their inputs are tied, their outputs open, and their flops clocked, off
the scan chains.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``ch_clk``
     - 115 MHz (8.695 ns)
     - channel PLL divider, 1,380 Mb/s divided by 12
     - west edge, middle
   * - ``fab_clk``
     - 100 MHz (10 ns)
     - fabric clock
     - west edge, middle
   * - shift
     - 25 MHz (40 ns)
     - tester, on both clock pins
     - as above

The two functional clocks are asynchronous. Every path between them runs
through the block's synchronizers and is bounded inside the block, so the
chip needs no phase relation between them.

``ch_clk`` is a divided clock. Bring the same divider output, or a phase of
it, to the block's pin and to the write-strategy unit. A second divider
would leave the two ends of the channel interface on clocks that no
constraint relates.

Stream rate
~~~~~~~~~~~

For recording without an underrun, the next cluster must be committed
before the decision point of the draining one. A bank becomes free when
its drain ends, so filling has about 123 frames of 137 cycles, 16,850
``ch_clk`` cycles, for the stream, the encode phase and the BIS phase
together. The phase lengths are those in section *Sizing parameter* of the
specification. What is left sets the least average rate at which the
buffer manager must deliver the 3,501 beats of a cluster. These figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - ``P``
     - Encode and BIS phases
     - Left for the stream
     - Least average rate
   * - 2
     - about 8,340 cycles
     - about 74 us
     - about 47 million beats/s
   * - 4
     - about 4,370 cycles
     - about 108 us
     - about 32 million beats/s
   * - 8
     - about 2,380 cycles
     - about 126 us
     - about 28 million beats/s

Resets
------

``fab_rst_n`` is the fabric's bus reset. Assert it asynchronously and
release it synchronously to ``fab_clk``. Its release is timed for recovery
and removal against the 5.5 ns input budget. ``ch_rst_n`` is synchronized
inside the block and can be asserted and released at any time. Each reset
must last at least the minimum length in section *Resets* of the
specification, and both clocks must run throughout it. The two resets need
no order between them.

After power-up, bring the block into use as follows:

#. Release both resets, in either order.
#. With ``CTRL.RECORD`` clear, wait until ``STATUS.CHANNEL_RESET`` and
   ``STATUS.WAIT_RESTART`` both read 0.
#. Set ``IRQ_ENABLE``, then ``CTRL.RECORD``, and start the stream.

After a ``ch_rst_n`` reset alone, clear ``CTRL.RECORD`` and repeat steps 2
and 3. With ``test_mode`` high the reset synchronizers pass the reset pins
straight through.

Hand-off views
--------------

``make handoff`` builds the views from the routed block, running the flow
first where it is out of date, and places them in ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - Layout
     - ``percale_enc.gds``
     - routed block, with the standard-cell and SRAM layouts merged
   * - Abstract
     - ``percale_enc.lef``
     - outline, pins, routing blockages on Metal1 to Metal5, supply pins on
       TopMetal1 and TopMetal2
   * - Timing, slow
     - ``percale_enc_slow.lib``
     - slow_1p08V_125C
   * - Timing, typical
     - ``percale_enc_typ.lib``
     - typ_1p20V_25C
   * - Timing, fast
     - ``percale_enc_fast.lib``
     - fast_1p32V_m40C, with the SRAMs' fast_1p32V_m55C view
   * - Netlist
     - ``percale_enc.v``
     - routed netlist with the scan chains stitched
   * - Parasitics
     - ``percale_enc_slow.spef``, ``percale_enc_typ.spef``,
       ``percale_enc_fast.spef``
     - extracted as at sign-off, with maximum, typical and minimum RC
   * - Constraints
     - ``percale_enc_func_slow.sdc`` and the same for ``typ``, ``fast``
       and the ``shift`` mode
     - the block's constraints in each mode, one file for each corner
   * - Provenance
     - ``PROVENANCE.txt``
     - commit, uncommitted changes, date, layout, sign-off record and the
       sha256 sum of every view

Use the Liberty views for hierarchical timing at the chip. For flat timing
across the boundary, read the netlist with the SPEF and the SDC of the same
corner.

The port budgets count from the mean clock arrival at the block's port
registers, which differs by corner. Each hand-off SDC gives that arrival as
a number added to the budget, so it reads without any helper script. An
output budget is given without the credit for the clock path that the
launching register shares with the reference register, so output slack reads
up to about 70 ps lower than at sign-off. The SDC keeps the drivers and loads
of sign-off (``sg13g2_buf_4``, 10 and 20 fF). The Liberty views are written
without the drivers, so that no arc carries the delay of a driver that the
chip provides.

Liberty figures
~~~~~~~~~~~~~~~

The figures below are from run 20 in ``runs/``, the whole sign-off and
release run on the layout of commit 3ec4206 (release 1.1), and from the
views that ``make handoff`` wrote from that layout. Sign-off reads the kit's
standard-cell Liberty, as the flow and the views do.

The clock latency is the range of the Liberty's clock tree arcs over every
clock slew in their tables, against the mean arrival at the port registers
that sign-off measured.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 22 32

   * - Corner
     - Clock
     - Pin capacitance
     - Latency in Liberty (ns)
     - Mean arrival at sign-off (ns)
   * - slow
     - ``ch_clk``
     - 22.6 fF
     - 1.710 to 2.872
     - 2.173
   * - slow
     - ``fab_clk``
     - 44.3 fF
     - 0.538 to 1.075
     - 0.666
   * - fast
     - ``ch_clk``
     - 24.3 fF
     - 0.737 to 1.301
     - 0.930
   * - fast
     - ``fab_clk``
     - 41.3 fF
     - 0.233 to 0.532
     - 0.282

The port arcs are read at the slews and loads that sign-off timed with:
the clock and input slews in its timing reports, and each output pin's own
capacitance plus the load given under *Port timing*. Sign-off gives no arc,
so its figure is derived from the slack that it lists for each port and the
port's budget:

- setup at an input: period - setup uncertainty - budget - reference
  arrival - slack
- hold at an input: reference arrival + budget - hold uncertainty - slack
- clock to output: period + reference arrival - budget - setup uncertainty
  - slack, from the output setup check
- early clock to output: reference arrival + hold uncertainty - budget +
  slack, from the output hold check

The reference arrival is the clock's arrival at the register that the
budgets count from. Sign-off takes it late where the budget launches the
data (inputs at setup, outputs at hold) and early where it captures, so the
derivation scales it by the SDC's 5% derates. The table gives each port
group's worst figure, the view's first and sign-off's second, over the ports
that sign-off lists.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Ports
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Clock to output (ns)
     - Early clock to output (ns)
   * - ``s_axis_*``
     - slow
     - 1.155 / 1.126
     - 0.138 / 0.201
     - 1.705 / 1.765
     - 1.590 / 1.632
   * - ``ahb_*``
     - slow
     - 0.639 / 0.609
     - 0.258 / 0.316
     - 1.400 / 1.445
     - 1.152 / 1.217
   * - ``irq``
     - slow
     -
     -
     - 1.234 / 1.271
     - 1.195 / 1.257
   * - ``fab_rst_n``
     - slow
     - 1.582 / 1.578
     - 0.115 / 0.154
     -
     -
   * - ``chan_*``
     - slow
     -
     -
     - 3.123 / 3.070
     - 2.842 / 2.959
   * - ``scan_*``
     - slow
     - 0.669 / 0.652
     - 1.672 / 1.714
     - 3.813 / 3.793
     - 2.041 / 2.061
   * - ``s_axis_*``
     - fast
     - 0.425 / 0.419
     - 0.075 / 0.099
     - 0.697 / 0.715
     - 0.647 / 0.664
   * - ``ahb_*``
     - fast
     - 0.243 / 0.234
     - 0.125 / 0.148
     - 0.574 / 0.587
     - 0.483 / 0.508
   * - ``irq``
     - fast
     -
     -
     - 0.518 / 0.528
     - 0.498 / 0.523
   * - ``fab_rst_n``
     - fast
     - 0.570 / 0.571
     - 0.074 / 0.090
     -
     -
   * - ``chan_*``
     - fast
     -
     -
     - 1.304 / 1.273
     - 1.177 / 1.234
   * - ``scan_*``
     - fast
     - 0.307 / 0.304
     - 0.749 / 0.771
     - 1.544 / 1.526
     - 0.766 / 0.778

The check fails where a group's figures differ by more than 150 ps, or
where any port's arc is more optimistic than sign-off's figure by more than
that. The tolerance is about 5% of the longest clock-to-output arc of a
functional port (``chan_*`` at slow, 3.2 ns). It covers the scaled reference arrival, the input driver that
sign-off adds and the views leave out, and the credit that sign-off's output
checks take for the clock path that the launching register shares with the
reference register.

Sign-off lists one path for each endpoint, its worst, so a port has a
figure only at the endpoints where its own path is the worst. For ``ahb_*``
that leaves 8 of the 25 inputs with a setup figure and 19 with a hold
figure. A port's arc covers all of its endpoints, so it can read above
sign-off's figure: ``ahb_hsize[0]`` setup reads 156 ps above at slow and
``ahb_hsize[1]`` hold 121 ps above. Where an arc reads below sign-off's
figure, it is within 118 ps, the early clock to output of ``chan_*`` at
slow. ``ch_rst_n`` has no budget, only a maximum delay, so its setup arc
has no sign-off figure to compare.

``make check-handoff`` reads each hand-off SDC back in OpenSTA with the
hand-off netlist, SPEF and the kit's Liberty, and compares the worst slack
with sign-off's within 2% of the shortest clock period. It compares with the
sign-off run in ``HANDOFF_SIGNOFF``, which is ``build/signoff/percale_enc``
unless you name another. Where that run holds only the timing checks, the
slacks are read from its timing files. Every constraint matched an object.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 20 20 20

   * - Mode
     - Corner
     - Check
     - Hand-off (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - func
     - slow
     - setup
     - 0.705
     - 0.705
     - 0
   * - func
     - slow
     - hold
     - 0.143
     - 0.143
     - 0
   * - func
     - fast
     - setup
     - 1.832
     - 1.832
     - 0
   * - func
     - fast
     - hold
     - 0.062
     - 0.062
     - 0
   * - shift
     - slow
     - setup
     - 3.865
     - 3.864
     - 0
   * - shift
     - slow
     - hold
     - 0.143
     - 0.143
     - 0
   * - shift
     - fast
     - setup
     - 7.538
     - 7.538
     - 0
   * - shift
     - fast
     - hold
     - 0.062
     - 0.062
     - 0

The hand-off slacks equal sign-off's within 1 ps in both modes at both
corners.

The SPEF views are extracted by OpenRCX from the routed DEF with the kit's
rules, as sign-off extracts, and each corner's file equals sign-off's own
apart from its header. The router's own extraction was used up to release
1.0, and it
reads the same rules to other values. It gives the nets about 2% more
capacitance in all and puts over half of it into coupling, where OpenRCX
puts under a third. On the double-width trunk it gives about a quarter more
capacitance and a quarter less resistance. With those views, on release 1.0's layout, the worst setup
path at slow (``u_ldc.read_byte_q[24]`` to
``u_ldc.g_encoder[4].u_encoder.remainder[212]``) lost 74 ps against
sign-off. The gates after the launching register took 73 ps longer in
all, up to 13 ps a stage, while the later clock at the launching and the
capturing register cancelled. Hold read 37 ps low for the same reason.

Outline and pins
----------------

The die is a 2:1 rectangle with its long side east-west. It is sized at RTL
freeze so that the standard cells (without fill and decap) and the eight
macros fill 56% of the core, which is the die less the ring margin on each
side. Before synthesis the core was estimated at about 2,540 x 1,270 um.
The LEF gives the final outline and the position and layer of every pin.

Inside, the west strip holds the fabric logic and the encoders, the eight
macros fill the middle in two banks on either side of a clock corridor,
and the east strip holds the frame builder and the modulator.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Position
     - Ports
   * - west
     - upper third
     - ``ahb_*``
   * - west
     - middle third
     - ``ch_clk`` (at the middle), ``fab_clk``, ``ch_rst_n``, ``fab_rst_n``,
       ``irq``
   * - west
     - lower third
     - ``s_axis_*``
   * - east
     - middle
     - ``chan_bits``, ``chan_frame``, ``chan_valid``
   * - south
     - along the edge
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``
and ``VDDARRAY!`` pins are on ``VDD`` and their ``VSS!`` pins on ``VSS``.
The block's ring and straps on TopMetal1 and TopMetal2 are part of the
chip grid, which owns those layers. Connect the chip grid to them at the
positions in the LEF, and add no other shapes on those layers over the
block. Inside, Metal1 rails feed the cells, and Metal5 straps over the
macros cross the macros' Metal4 supply pins.

Where a TopMetal2 line wider than 5 um runs beside another for more than
50 um, keep 5 um between them (the kit's TM2.bR). This holds between the
chip's straps and the block's too.

Static IR drop is limited to 3% per rail over the whole path from the
chip's supply to the cells. The block and the levels above it share that
budget, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Rail
     - Whole path
     - Inside the block
     - Left for the chip grid
   * - ``VDD``
     - 3%
     - 0.059% (0.71 mV)
     - 2.94%
   * - ``VSS``
     - 3%
     - 0.070% (0.83 mV)
     - 2.93%

The block's figure is its own static drop, from its TopMetal2 pins to the
cells, measured by sign-off at typ_1p20V_25C with the activity of the
sustained workload, where the block draws 42.4 mW (run 20 in ``runs/``,
layout of commit 3ec4206).

Power to budget
~~~~~~~~~~~~~~~

Budget the chip's supply from the power to budget, not from sign-off's
power on the workload. Sign-off prices each SRAM access from the enables'
separate duties and gives the SRAMs a fifth of their access energy or
less. The power to budget replaces the SRAMs' internal and leakage power
in sign-off's figure with the accesses that a probe counts on the same
workload run (*percale-enc specification*, section *Power*). Both figures
are at the typical corner on the sustained workload. The power to budget
is an estimate, because the SRAMs' energies are typical figures alone.

=======  =======  =================  ================  ==============  ===============
Release  ch_clk   Sign-off's power   Its SRAMs' share  Counted SRAMs   Power to budget
=======  =======  =================  ================  ==============  ===============
1.1      115 MHz  42.36 mW           1.84 mW           9.89 mW         50.41 mW
1.2      115 MHz  42.43 mW           1.84 mW           9.89 mW         50.49 mW
1.3      138 MHz  50.96 mW           2.22 mW           11.74 mW        60.51 mW
1.4      138 MHz  51.04 mW           2.22 mW           11.75 mW        60.59 mW
2.0      115 MHz  38.04 mW           1.62 mW           9.01 mW         45.43 mW
=======  =======  =================  ================  ==============  ===============

Sign-off's figures are those of runs 27, 29 and 32 (the layouts are the
same byte for byte), and the counted ones are run 33's, which runs 34
and 35 repeated. Those of releases 1.2, 1.4 and 2.0 are run 40's, on
their layouts with the sequencer mend. At the power to budget, with each SRAM's missing share added to it, the block's static
drop stays where it was, because the worst drops are on standard cells
far from the SRAMs' straps:

=======  ======  ==================  ==================  ====================
Release  Rail    Sign-off's power    Power to budget     Worst SRAM pin,
                                                         both powers
=======  ======  ==================  ==================  ====================
1.3      VDD     0.067% (0.799 mV)   0.067% (0.806 mV)   0.050, 0.106 mV
1.3      VSS     0.069% (0.827 mV)   0.069% (0.827 mV)   0.040, 0.087 mV
2.0      VDD     0.045% (0.536 mV)   0.045% (0.536 mV)   0.035, 0.105 mV
2.0      VSS     0.050% (0.597 mV)   0.050% (0.599 mV)   0.022, 0.079 mV
=======  ======  ==================  ==================  ====================

Release 1.3 draws the most power and release 2.0 has the smallest grid.
The limit is 3% for each rail, whole path.

The release notes split release 1.3's and release 1.1's power to budget
by unit and by kind (section *Release 1.3*, *Power by unit*). Over two
thirds of it follows the clock (clock network and registers' internal
power), and the SRAM accesses are about a fifth.

Routing layers
--------------

Signals inside the block use Metal1 to Metal5, and its pins lie on these
layers. TopMetal1 and TopMetal2 carry only the supply. The LEF blocks
Metal1 to Metal5 over the whole outline, so chip signals must go around the
block and none may cross it.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 20 18

   * - Ports
     - Clock
     - Budget (ns)
     - Driver assumed
     - Load assumed
   * - ``s_axis_*``
     - ``fab_clk``
     - 4.5 in, 4.5 out
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``ahb_*``
     - ``fab_clk``
     - 5.5 in, 5.0 out
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``irq``
     - ``fab_clk``
     - 5.0 out
     -
     - 20 fF
   * - ``fab_rst_n``
     - ``fab_clk``
     - 5.5 in
     - ``sg13g2_buf_4``
     -
   * - ``chan_*``
     - ``ch_clk``
     - 3.3 out
     -
     - 10 fF
   * - ``ch_rst_n``, ``ch_clk``, ``fab_clk``
     -
     -
     - ``sg13g2_buf_4``
     -
   * - every port, in shift
     - shift
     - 10 in, 10 out
     - ``sg13g2_buf_4``
     - 10 fF

Drive every input, the clocks included, at least as strongly as
``sg13g2_buf_4``, and keep the load on each output within the figure given.
A budget is the delay outside the block, counted from the mean arrival of
the clock at the block's port registers and not from its clock pin. The
minimum is 0 ns in every case, so the far end's hold time is for the chip
to meet.

The block's own clock latency therefore matters at the chip. ``ch_clk``
reaches every register and SRAM clock pin in at most 2.7 ns, and the
Liberty views give the measured figure for both clocks. Balance the chip's
tree so that the registers at the far end of each interface are clocked at
the same time as the block's port registers, or take the difference out of
the budget.

Clock gates and trunk
---------------------

``ch_clk`` runs as a trunk from its pin east along the long axis, on Metal5,
in the corridor between the two banks, with its buffers placed in the
corridor. It feeds six regional clock gates (``sg13g2_slgcp_1``), and a leaf
tree hangs below each gate. Only the sequencer, the synchronizers and the
channel half of the input FIFO run on the free clock. The gate enables come
from registers in the block, and the test enables are on ``scan_en``, so
every gate passes the clock in shift. ``fab_clk`` has an ordinary tree in the
west strip, without gates. From outside, each clock pin is a single load.

The trunk reaches the gate clock pins at about 0.85 ns at the slow corner,
and their arrivals are held within 150 ps of one another. The table gives
each gate's place and late arrival on the routed layout, timed with the
parasitics extracted from its wires by the kit's rules (``doc/trunk_plan.rst``,
written by ``make clock-report`` in run 20).

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Gate
     - Region
     - Location (um)
     - Arrival, slow (ns)
   * - ``u_cg_ldc``
     - input and LDC encoder, west strip
     - 536.16, 687.96
     - 0.888
   * - ``u_cg_bis``
     - BIS encoder, west strip
     - 536.16, 676.62
     - 0.888
   * - ``u_cg_bank0``
     - buffer bank 0, corridor
     - 1,372.80, 699.30
     - 0.839
   * - ``u_cg_bank1``
     - buffer bank 1, corridor
     - 1,372.80, 676.62
     - 0.839
   * - ``u_cg_frame``
     - frame builder, east strip
     - 2,209.44, 691.74
     - 0.882
   * - ``u_cg_mod``
     - modulator, east strip
     - 2,209.44, 680.40
     - 0.882

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Chains
     - Clock pin
     - Ports
     - Length
   * - 0 to 7
     - ``ch_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 815 to 817 registers
   * - 8 and 9
     - ``fab_clk``
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - 351 and 350 registers

The chain lengths are those that the scan shift simulation of run 20
shifted through. In release 1.2 the four new registers join chains 3, 5
and 9, which then hold 817, 817 and 351 registers (run 23). The chains are stitched by location, and none crosses
clocks or ends on a synchronizer's first stage. To shift, drive ``scan_en`` and ``test_mode``
high and both clock pins at 25 MHz. The two clock pins can share one tester
clock, because no chain crosses between them. Hold ``ch_rst_n`` and
``fab_rst_n`` high while shifting, because ``test_mode`` passes them straight
to every register. In functional operation tie ``scan_en`` and
``test_mode`` low. The block's constraints cover functional operation and
shift, not capture at speed.

Write-strategy unit
-------------------

The write-strategy unit sits against the middle of the east edge and takes
``chan_bits``, ``chan_frame`` and ``chan_valid`` straight from registers
there. The 10 fF load and 3.3 ns budget leave room for a short wire and the
unit's input setup, nothing more.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - What the unit does with it
   * - ``chan_valid``
     - Records while it is high. After ``ch_rst_n`` falls, it and every
       other output are 0 from the third rising edge of ``ch_clk``, which
       can come in the middle of a frame, so
       take a fall as the end of a recording whether or not a closing
       cycle came first. The outputs clear one by one, so the last word
       that you capture with ``chan_valid`` high before such a fall can
       hold a mix of cleared and old bits (*percale-enc ports and
       registers*, section *Resets*, gives the delays).
   * - ``chan_bits``
     - Serializes the 12 bits with ``chan_bits[11]`` first. They are NRZI
       levels and need no further coding. They are 0 between recordings.
   * - ``chan_frame``
     - Marks the first sync cycle of each frame, for frame alignment.

Clock the unit's input registers with ``ch_clk`` from the same divider
output as the block. Its data arrive in every cycle of a recording, with no
way to stall them. The sequence of frames and the closing cycle are
described in *percale-enc ports and registers*, section *Channel output*.
