Design review
=============

The plan was reviewed against the requirements before design work, and a
second reading added four cases. The SRAM interface of release 1.1, which
changed the clock plan, was reviewed the same way from the requirements,
the plan and the kit's Liberty alone. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and
the test or run that covers it. Bench runs are named by their plusargs
(``signoff run`` names them the same way).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The stream sends codeword order, so a beat is bytes 4k to 4k+3 of
       one codeword. Reading it as one byte of four codewords gives wrong
       parity everywhere, and a beat's four rows would sit in one
       single-port macro.
     - serious
     - Raw phase writes each beat into four macros through the map rotated
       by row. The encode phase reads rows back for ``P`` encoders. Drain
       reads rotate the lanes back. The stream order does not depend on
       ``P``.
     - bench ``test=stalls`` (random stalls, then cluster ``distinct``,
       whose bytes carry their codeword and their row modulo 4), every
       recorded frame compared with the model; the model's own
       check that the mapped buffer drains to the frames for ``P`` = 2, 4
       and 8; fill time printed by ``test=workload``
   * - DR-2
     - The last DC bit of frame 123 needs block 0 of the next cluster, read
       about 10 to 16 cycles ahead of the output, so a cluster committed
       just before the end could not be used, and a stop left the last DC
       bit undefined.
     - serious
     - Continue or end is decided in the first output cycle of frame 123.
       The last decisions of a recording use the windows that end with
       its closing cycle. Each recording starts with RDS 0 and level 0.
     - bench ``test=decision`` (commit swept across the decision edge,
       with an underrun on one side) and ``test=stop`` (stop, underrun and
       restart), compared bit for bit with the model
   * - DR-3
     - With ``fab_rst_n`` released through a synchronizer, an AHB write in
       the first cycle after the fabric's own reset completed with OKAY and
       was dropped.
     - serious
     - ``fab_rst_n`` is the bus reset, released synchronously and used
       directly in the fabric domain, timed with the 5.5 ns input budget.
     - bench ``test=registers`` (write and read in the first cycle after
       release, alone and with ``ch_rst_n``); recovery and removal slack in
       sign-off
   * - DR-4
     - On ``ch_rst_n`` alone, ``s_axis_tready`` fell late and beats were
       taken while the channel side was in reset. On ``fab_rst_n`` alone the
       write pointer jumped and the channel side could pop entries never
       written.
     - serious
     - Both FIFO halves, ``s_axis_tready`` and the fill logic are reset by
       either reset, each in its own domain, and ``s_axis_tready`` rises
       only after both domains are released.
     - bench ``test=reset_ch``, ``test=reset_fab`` and ``test=reset_both``
       (each reset alone and both, at the minimum length, at offsets
       across a pointer transfer) and ``test=phases`` (``fab_rst_n`` in the
       encode and BIS phases)
   * - DR-5
     - Clock slew judged at the typical corner reaches 0.69 ns at the slow
       corner, over the macros' 0.595 ns ``A_CLK`` limit.
     - serious
     - The tree is built for the slow corner, with leaf nets short enough
       for 150 ps at typical.
     - sign-off ``electrical`` and ``clocks``; ``make clock-report`` at the
       slow, typical and fast corners in both modes
   * - DR-6
     - At ``P`` = 8 the first plan's encoders idled behind the stream.
     - serious
     - ``P`` sets the encode phase, so a larger ``P`` shortens the fill. ``P``
       is set at the first synthesis to the value whose count comes
       nearest 32,000 cells.
     - first-synthesis run record in ``runs/`` with the counts at 2, 4 and 8
   * - DR-7
     - Minor: enable wires of 1.6 to 2.3 mm, the missing fast_1p32V_m40C
       macro view, macro input hold of 1.0 to 1.4 ns, the read path of
       1.5 ns, the 2:1 ratio applying to the die.
     - minor
     - Repeaters in the corridor, the m55C macro view at the fast corner,
       channel registers, 0.2 ns macro clock lead, the die held to 2:1.
     - placed timing of the six enables; sign-off corners, hold and
       clocks; the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Summing blocks ``n`` and ``n + 1`` gives one block of lookahead, since
       the bit after block ``n + 1`` changes only its last channel bits. With
       a sum of +6 and blocks of 9 and 15, the plan picks -3 and ends at
       +12, where two blocks of lookahead reach 0.
     - serious
     - The choice of ``d[j]`` takes the RDS at the end of segment ``j + 1``,
       through block ``n + 2``, over both values of ``d[j + 1]``. Ties and the
       shortened windows at the end are defined.
     - model check that the literal and incremental decisions agree; every
       bench run compares the output with the model
   * - R2-2
     - A reset asserted asynchronously in the other domain clears
       ``s_axis_tready`` inside the buffer manager's setup window, and can
       set the committed flag without switching the fill bank.
     - serious
     - Each reset reaches the other domain through a two-stage
       synchronizer, asserted and released there. ``s_axis_tready`` falls
       from a ``fab_clk`` register.
     - bench ``test=reset_ch``, ``test=reset_fab``, ``test=reset_both``;
       sign-off ``crossings`` (reset crossings listed as synchronizers)
   * - R2-3
     - An early ``tlast`` already marks the boundary, yet realigning after
       the next ``tlast`` threw away the following good cluster, also after
       a ``ch_rst_n`` reset in mid-cluster.
     - serious
     - After an early ``tlast`` the next beat is beat 0. Only a missing
       ``tlast`` skips through the next one.
     - bench ``test=framing``, ``test=reset_ch`` and ``test=phases``
   * - R2-4
     - After an underrun the output restarted by itself at a displaced disc
       position, and the fate of committed clusters after a stop was open.
     - serious
     - After an underrun the record bit must be cleared and set again. A
       stop keeps committed clusters. ``COMMAND.DISCARD`` drops them and
       realigns the input.
     - bench ``test=stop``, ``test=framing`` and ``test=phases``

SRAM interface review
---------------------

The cases were worked from the plan's rounded latencies (slow corner: gate
clock pins 0.7 ns, bank flops 2.5 ns, SRAM clock pins 2.05 ns) and the
Liberty tables at the plan's clock slews. The measured figures of runs 17, 18
and 20 are given beside them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Skew taken as the latest flop's late arrival less the earliest
       SRAM's early arrival adds about 0.14 ns of OCV to a nominal 0.45 to
       0.5 ns lead, 0.59 to 0.64 ns against the 0.6 ns limit.
     - serious
     - None in the tree. Skew is the spread of late arrivals at each
       corner, and the OCV between two clock pins is counted once, by the
       hold and setup checks of the paths between them. The plan now says
       so, and the clock report prints the late-minus-early figure too.
     - ``make clock-report`` (skew and late minus early, every corner and
       mode); sign-off ``slack``
   * - R3-2
     - One ``sg13g2_dlygate4sd2_1`` (0.29 ns slow) on the address leaves
       every address pin short, since the address holds 0.94 ns at the
       branch's clock slew, not the 0.85 ns that the plan quoted.
     - moderate
     - ``sg13g2_dlygate4sd3_1`` on the address too, and the plan quotes
       each hold at the branch's clock slew.
     - ``make macro-interface`` (run 17: no address pin took a repair
       cell; runs 18 and 20: 31 of 72 took one or two)
   * - R3-3
     - The enables get no delay cell and keep 26 to 83 ps of hold at the
       fast corner on the plan's figures.
     - minor
     - None. The layout keeps more than the estimate (runs 18 and 20, fast
       corner, at least 0.10 ns on every enable), and the routed repair
       covers the enables like every other pin.
     - ``make macro-interface``; sign-off ``slack``
   * - R3-4
     - With the bank trees 0.2 ns late, paths into the bank flops from
       other regions, and the scan chain's steps into a bank in shift mode,
       lose about 0.1 ns of hold at the fast corner (-44 to +28 ps on a
       direct step).
     - moderate
     - The routed hold repair covers every endpoint in both modes, not
       only the SRAM pins, as the plan now says.
     - sign-off ``slack`` (hold in both modes at every corner)
   * - R3-5
     - The plan gave the enables the address's hold figures, called every
       SRAM setup negative (the enables' are positive) and set no slew
       limit on the SRAM branches.
     - minor
     - Corrected in the plan. The branches' slew at the SRAM clock pins is
       0.21 ns at most at the slow corner (runs 18 and 20), against the
       pin's 0.6 ns.
     - sign-off ``clocks`` (clock slew at the SRAM pins)


Release 1.2 change review
-------------------------

The change of release 1.2 (``CTRL.MARK_POLARITY`` and ``REVISION`` as an
engineering change on release 1.1's layout) was reviewed from the
requirements, the plan, the interface, the register file, the output stage,
the sign-off configuration and release 1.1's record, before the work
started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Software writes ``MARK_POLARITY`` = 1 while idle and then ``CTRL`` =
       0x3 with a bank committed. With the polarity synchronizer on the
       modulator's gated leaf, that gate is shut between recordings, so the
       held copy is loaded before the new value arrives and the recording is
       written at polarity 0. The crossings check passes this, since a gated
       clock belongs to its master.
     - serious
     - The synchronizer sits on the free ``ch_clk`` beside the record
       synchronizer, and the modulator loads the held value with its start
       pulse, two cycles after the sequencer leaves idle. A value written
       with ``RECORD`` or before it applies to that recording.
     - bench ``test=polarity`` (``CTRL`` = 0x3 in one write with a bank
       committed); run 23 (the synchronizer on the record synchronizer's
       free ``ch_clk`` leaf)
   * - ECO-2
     - With the change edited into ``rtl/``, make builds a new layout and
       sign-off judges that instead of an engineering change, and release
       1.1's database could come only from history.
     - serious
     - Release 1.1's sources stay as released. The change is a patch in
       ``eco/`` applied to a copy, with ``signoff/percale_enc_eco.toml``
       and a ``[frozen]`` table against release 1.1's DEF, whose checksum is
       committed.
     - run 21 (start rebuilt at 3ec4206 and at 1741101); ``make signoff``
       on both configurations (run 23)
   * - ECO-3
     - Scan shift, the four-state check and the floorplan check read the
       netlist and chain list of detailed placement, which the change does
       not alter, so they pass on release 1.1's design. A first stage
       stitched to a chain's end would also break the synchronizer rule.
     - serious
     - The change stage writes its netlist and chain list in the main flow's
       form, traced from the database, and the own checks read them. Each
       first stage stands straight before its second in the chain. The scan
       check's bad case cuts a chain at a new register.
     - ``make own-checks-eco`` and ``make own-checks-eco-bad``; sign-off
       ``crossings`` (runs 22 and 23)
   * - ECO-4
     - ``fab_rst_n`` at its minimum length in frame 10 of a polarity-1
       recording. A design that keeps the polarity on the fabric side loses
       it and writes the rest at polarity 0, which the existing reset runs,
       all at polarity 0, cannot see.
     - serious
     - The recording keeps its polarity in the channel domain to its
       closing cycle through a ``fab_rst_n``. A ``ch_rst_n`` ends it at once.
     - bench ``test=polarity`` (both resets at minimum length during a
       polarity-1 recording, ``CTRL`` written in the first ``fab_clk`` cycle
       after each)
   * - ECO-5
     - ``keep = placement`` fails on any start cell moved or removed, and the
       main flow's routed repair recovers power, legalizes and refills the
       whole design.
     - serious
     - The change stage removes fill only under new cells and refills those
       gaps, places its cells on fill sites without legalization, repairs
       only the change's own nets with every start cell kept. The change
       of release 1.2 removes no start cell; one that a later change
       removes goes under ``[frozen]`` ``except`` with its reason.
     - sign-off ``frozen`` and ``goals`` on ``cells_moved``,
       ``cells_removed``, ``cells_added`` and ``nets_rerouted`` (runs 22
       and 23)

Release 1.3 speed grade review
------------------------------

The 138 MHz speed grade was reviewed from the requirements, the
specification's buffer map, SRAM interface and clock plan, the buffer,
bank, LDC encoder, frame builder and sequencer RTL, the functional
constraints and the records of runs 20 and 23, before the work started.
The locked testbench was also run at 7.246 ns on release 1.1's RTL, and
all eleven runs passed with 137 cycles a frame. The minor findings went
straight into the specification: the read-back buses among the budgets,
the area above release 1.1 as the figure that the first placement reports
against, and spare flops that are clocked, outside the chains and, near
the sequencer, on the free ``ch_clk``. The review did not check the SRAMs'
cycle time for back-to-back writes at 7.246 ns (the Liberty gives no
minimum period), power or sign-off time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Each remainder register loads on absorb or shift, and shift
       contains the write step, whose pipeline-empty term reads the same
       valid flag. A copy of the flag alone leaves all 2,048 enables behind
       one more gate, so the worst 115 MHz path (+0.705 ns) stays at about
       -0.70 ns.
     - serious
     - Each of the 8 codeword encoders gets its own registered absorb and
       shift controls, computed a cycle early, and the pipeline-empty term
       no longer reads the flag.
     - run 24 (the path at -0.700 ns on release 1.1's layout); run 25
       (each remainder register reads only its own encoder's two control
       registers in the synthesized netlist, and no enable path is among
       the grade's failing or near paths)
   * - SG-2
     - Both crossings and ``ch_rst_n`` are bounded at 8.0 ns. At 7.246 ns
       a Gray pointer's bits can land more than one ``ch_clk`` cycle apart
       and still meet the bound, and ``chan_*`` may not be 0 in the cycle
       in which ``ch_rst_n`` asserts. A zero-delay bench sees neither.
     - serious
     - Both crossings and ``ch_rst_n`` are bounded at 6.0 ns, under one
       ``ch_clk`` cycle. ``fab_rst_n`` spends 6.57 ns before any wire, so
       it is bounded at 7.0 ns, still under one cycle. The bound on
       ``ch_rst_n`` reaches only the synchronizer's clear pins, because
       the timer follows no clear arc, so ``chan_*`` are not bounded by it.
       Their delay from the fall is timed with the clear arcs on each
       routed layout, and the ports document states the ``ch_clk`` edge
       from which they are 0.
     - sign-off ``constrained``, ``exceptions`` and ``slack`` on the
       grade's functional constraints (runs 26 and 27); run 24
       (``fab_rst_n`` over 6.0 ns on both layouts); ``make
       reset-latency`` and its release targets in ``make signoff``, with
       ``make reset-latency-bad`` (runs 38 and 39)
   * - SG-3
     - The spacing assertion covers hold only. A capture register that
       still loads at the first edge passes static timing, the kit's SRAM
       model and zero-delay gate runs, and the silicon takes the word about
       6.4 ns before it is valid.
     - serious
     - ``a_capture_edge`` checks that each capture register loads exactly
       two edges after its macro's read. The grade's SRAM model drives a
       wrong word on ``A_DOUT`` until the second edge.
     - every bench and gate-level run of the grade, on its SRAM model;
       ``tests/cases/fast_capture_first_edge.patch`` failing all eleven
       runs on ``a_capture_edge``, and the workload run on its output with
       the assertions taken out (``make fast-reads-bad``, in CI)
   * - SG-4
     - The clock targets are in ns. Scaled to the period (2.25 ns
       insertion, 0.50 ns skew) release 1.1's tree misses them by
       construction, and widened they relax the requirements. A smaller
       SRAM lead cost release 1.0 3,244 hold cells, more area than the
       grade has left.
     - serious
     - The targets carry over in ns. The lead is sized for the SRAMs'
       input hold alone, and skew is measured with its margin once the
       tree is built, before routing.
     - the flow's clock figures after the tree (run 25, three leads) and
       the clock report on sign-off's extraction of the routed layout
       (``make own-checks-fast``, runs 26 and 27)
   * - SG-5
     - A new parameter or generate scope renames instances and nets where
       the structure stays, so release 1.1's DEF no longer matches its
       checksum, the start check in ``make signoff`` fails and release
       1.2's patch cannot be rebuilt.
     - serious
     - Release 1.1's ``rtl/``, ``constraints/`` and flow settings stay as
       released. A changed module gets its own file in ``fast/rtl/`` under
       the same name, listed only by ``fast/design.json``, beside the
       grade's own constraints and flow settings.
     - ``make signoff`` on all three configurations, with release 1.1's
       start check against ``eco/release_1_1.sha256`` (run 27)

Release 1.4 change review
-------------------------

Release 1.4 is an engineering change on release 1.3's routed layout, made
as release 1.2 is (section *Release 1.2 change review*), with release
1.2's register fields and the sequencer mend (section *Faults found at the
ports*). Its first layout was a metal-only change on release 1.3's spare
cells, and the review below covered that change. Items MC-1 to MC-4 apply
to that layout alone, which ``make fast-change`` at commit 2717681 still
builds. Item MC-5 applies to the engineering change too, since
``flow/change.tcl`` makes releases 1.2 and 1.4.

The metal-only change was reviewed from the requirements, the
specification with its release 1.2 and grade sections, the interface, the
grade's spare cells and spare list, release 1.2's change mapped onto them,
run 27's figures, the grade's functional constraints, release 1.2's RTL
patch and sign-off's rules for a frozen comparison, before the work
started. The cases worked through were a write of ``MARK_POLARITY`` with
``RECORD``, a fabric and a channel reset in mid-recording, scan shift, the
polarity path at 7.246 ns, slew and antennas on the longest span, the
spare counts by kind and clock for REVISION 0x14, and the goals. No
serious fault was found. The minor findings below changed the
specification before the work started. The review did not foresee that the
sequencer's ``rec_start`` crosses the die on Metal5, nor that a held wire
would cover a spare's pin, which the work met in run 28.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - The straight line from the sequencer to the output group crosses
       bank 0's lower macro row (y 706.7 to 898.1 um), which blocks Metal1
       to Metal4, and the corridor has no spares, so at least 1.6 mm would
       stay unrepeated.
     - minor
     - The synchronized polarity runs through bank 0's pin channel over
       spare buffers of five groups, in spans of at most 0.82 mm.
     - the assignment's span check, the change's timing and slew on
       sign-off's extraction, and the route drawn in the change picture
       (run 28)
   * - MC-2
     - The spare groups hold no delay cell, so a hold miss on a new path
       near the register file can gain only 40 to 70 ps from a spare
       buffer at the fast corner.
     - minor
     - New logic reads an input port after its existing buffer, never the
       port net, and hold is mended by spare buffers only.
     - hold at the fast corner in both modes on the changed layout
       (sign-off ``slack``, runs 28 and 29)
   * - MC-3
     - An ordinary incremental route moves neighbouring wires and trunks,
       and a lowered top layer on a routed database stops at the old
       guides, so the frozen check on Metal5 and above would fail.
     - minor
     - Every untouched net is held as special wiring in a scratch session
       read from the DEF, the changed nets are routed there with Metal4 on
       top, and their wiring is spliced into the reconnected DEF.
     - sign-off ``frozen`` with the layers above Metal4 kept (runs 28
       and 29)
   * - MC-4
     - The spares keep their instance names, since a rename counts as a
       cell removed and one added, so a crossing entry copied from
       release 1.2 (``u_regs.mark_polarity``) could match nothing.
     - minor
     - The new registers' output nets take the RTL's register names, and
       each entry that names a new register matches the layout.
     - sign-off ``crossings`` on the changed layout (runs 28 and 29)
   * - MC-5
     - The change reuses the derivation that also builds release 1.2, so an
       edit there could change release 1.2's DEF without any check
       noticing.
     - minor
     - The DEF checksums of releases 1.2 and 1.3 are committed beside
       release 1.1's and checked by ``make signoff``, release 1.3's also at
       the change's start. A shared script takes a new setting only while
       all three match.
     - ``make signoff`` on all four configurations (run 29), and release
       1.2's change rebuilt to the same DEF after the derivation's new
       options (run 28) and after the change stage's new setting
       ``change_start_sdc`` (run 40)

Release 2.0 review
------------------

The compact derivative with four 1024x64 SRAMs was reviewed from the
requirements and the specification, with the kit's SRAM and standard-cell
views, before the work started. One reading walked clusters through the
new transpose map in ordinary operation, at limits, errors and mode
changes, and the other recomputed the budgets. The cases worked through
were the map's one-to-one layout (rows in words 0 to 991, BIS bytes in
992 to 1016), each phase's accesses against each macro's single port,
drain frames 0, 4, 5, 122 and 123, the fill against the frame-123
decision, early and missing ``s_axis_tlast``, ``DISCARD``, each reset
alone, scan shift, the geometry (die 2,608 x 1,304 um, channels about
265 um, strips about 470 um), the SRAMs' input hold tables, the trunk
(about 2.1 mm to the east mouth), the 133 west-edge pins (AHB at about
4.7 um pitch) and the macros' supply pins. No serious fault was found.
The minor findings below changed the specification before the work
started. Static IR drop was not computed, because the strap pitch was not
yet set.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - With one row of eight codewords a slot, a raw beat puts two bytes
       into each macro at two addresses, so it takes two cycles and four
       macro writes. The SRAMs then draw about 13.3 mW against release
       1.1's 9.8 mW (typical corner, back-to-back clusters), and
       ``s_axis_tready`` is low in about 42% of the raw phase's fabric
       cycles once the FIFO fills, unlike release 1.2.
     - minor
     - A slot holds a row pair of a codeword quad, so a beat is one write
       cycle with two bytes in each macro, the encode phase reads both
       macros every second cycle and the drain reads each row address
       twice. The SRAMs draw about 9.4 mW, and the raw phase runs at the
       stream's pace.
     - run 32: 38.26 mW on the workload beside release 1.2's 42.39 mW
       (run 29), the SRAMs 1.62 mW of it by sign-off; ``make raw-phase``:
       3,975 cycles for the first cluster and 3,964 for the next three,
       equal to release 1.2's
   * - CD-2
     - A drain that exchanges the macros' halves on an address bit also
       exchanges the BIS words whose index has that bit set. Frame 20,
       reading word 996, then takes BIS bytes 68 to 70 in place of 60 to
       62, and frames 20 to 39, 60 to 79 and 100 to 119 are wrong.
     - minor
     - Only row reads exchange the halves, when the frame number is odd.
       A BIS read never does, so the exchange follows the kind of read.
     - the twelve bench runs, bit-exact over whole clusters (run 32);
       ``make compact-swap-bad``: BIS reads exchanged fails at frame 1,
       the exchange dropped at frame 0 of the workload run
   * - CD-3
     - The register file alone carried ``MARK_POLARITY``. The synchronizer,
       the modulator's load and the complement were only in release 1.2's
       patch, so the polarity run (``RECORD`` and ``MARK_POLARITY``
       written together, ``chan_bits`` complemented) fails.
     - minor
     - Release 1.2's RTL and model patches are applied to the derivative's
       copy, and its own files change only what the map needs.
     - bench ``test=polarity`` of release 1.2's bench patch with
       ``REVISION`` 0x20, passing on the RTL, the synthesized and the
       final netlist (runs 31 and 32)
   * - CD-4
     - After the clock tree the 1024x64's read keeps about +0.42 ns with
       the SRAM clock lead, but at placement with ideal clocks the same
       paths show about +0.3 ns, so the one- or two-cycle choice could
       flip on placement noise and change the RTL after the outline is
       frozen. The 7.27 ns first quoted was the table's fastest-slew row,
       and at the tree's 0.23 ns slew the delay is 7.34 to 7.48 ns.
     - minor
     - The choice is taken on a trial layout after the clock tree, with
       propagated clocks, before RTL freeze. At placement the lead may be
       modelled as latency on the ``A_CLK`` pins.
     - run 30: +0.574 ns on the read paths after the tree, routed and
       extracted, so the read stays one cycle; +0.548 ns on run 32's
       layout
   * - CD-5
     - The die ceiling was argued from release 1.3's 756,169 um2 as the
       largest routed area of any release, but release 1.0 had 772,633
       um2, which at 56% with these macros needs about 3,500,000 um2, over
       the specification's 3,470,000 um2.
     - minor
     - The ceiling is stated as routed standard cells of at most 756,169
       um2, and the derivative's first placement reports against it.
     - run 30: 660,440 um2 at the first placement; run 32: 675,222 um2
       routed and a die of 3,324,589 um2, under sign-off's goal of
       3,470,000 um2

Release 1.5 review
------------------

The low-power grade was reviewed from the requirements and the plan, with
release 1.3's sources, release notes, specification and trunk plan,
before the work started. The reading looked for faults in ordinary
operation, at resets and mode changes, and against the clock and power
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - Release 1.3's LDC encoders shift in every phase but encode, each
       bank's write mask loads the fill port on every edge, and the
       landing registers load the read buses on every edge. Their outputs
       change on 1 to 8% of edges only because the data is still, so gates
       opened by these load conditions would be open on about 99% of the
       edges and save about 4.5 mW, leaving the release near 56 mW.
     - serious
     - Each group first gets a load condition that holds only where its
       value must change (remainders in the encode phase and flushed in one
       edge on a clear or discard, write registers on a write to the bank,
       captures at their own macro's capture edge, landing registers when
       their word lands), and each saving is estimated from that
       condition's duty on the workload run.
     - the locked bench and abort bench on the new RTL and netlists, with
       the load assertions; ``make lp-load-pulses`` on the workload run
       (duties in the specification); the estimate before layout (run 37)
   * - LP-2
     - ``sg13g2_slgcp_1`` drives about 0.03 pF, so a load gate needs a
       strong buffer and a leaf level below it (about 0.8 ns). Hung as a
       leaf sink at 2.546 ns its flops would arrive near 3.35 ns, and even
       at the depth of a buffer the gate costs about 0.15 ns, which with
       the SRAM clock pins earliest at 2.002 ns takes skew to about 0.69 ns
       against 0.6 ns.
     - serious
     - Each load gate hangs at the root of its regional tree and drives
       its group through an ``sg13g2_buf_16`` and a leaf tree; every tree
       and both SRAM branches are padded to one latency, with the SRAM lead
       kept against the banks' flops; insertion and skew are measured at
       the tree before routing.
     - runs 36 and 37: the trial at the tree and the clock report of the
       routed layout on sign-off's extraction, both modes and every
       corner
   * - LP-3
     - The plan took each load gate's enable from the group's own control
       flops, so none of the 15 new ``ch_clk`` gates was driven from the
       cluster sequencer, which the requirements state for every enable.
     - serious
     - Each unit sends its next-cycle load condition and its present one,
       and a sequencer flop on the free clock, placed beside the gate,
       registers the one that applies into the enable. The 16 stream entry
       gates are on ``fab_clk``, outside the ``ch_clk`` gating, and open on
       ``s_axis_tready`` and the write pointer.
     - the clock report, which times every gate's enable and names the
       flop that launches it, and fails on a launch from a gated or other
       clock (``make clock-report-load-bad``)
   * - LP-4
     - The clock report counted a flop as gated only when the last gate
       above it was a ``u_cg_*`` (the load-gated flops would count as
       ungated, about 41%), timed the six regional enables alone, and the
       power by unit looked a gated clock up as a port and stopped on
       ``u_load_gate``.
     - minor
     - The clock report tags each sink with the regional gate above it
       through any load gate and times every gate's enable; the trunk plan
       lists every gate; the power by unit counts load gates and their
       trees as clock network; the four-state check covers every gated
       clock.
     - ``make clock-report-load-bad``, ``make xcheck-gate-bad`` and ``make
       unit-power-bad`` in ``make ci``; the own checks in ``make signoff``
       (run 37)

Faults found at the ports
-------------------------

Three faults of releases 1.1 to 1.5 and 2.0 were found by tests at the
block's ports after release. They are mended in releases 1.2, 1.4, 1.5 and
2.0 and stay in releases 1.1 and 1.3 (release notes, section *Sequencer
mend*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SQ-1
     - With RECORD clear, a ``COMMAND.DISCARD`` that acts at the edge at
       which the fill logic completes a cluster drops the banks at once,
       but the fill logic learns of it a cycle later, and the sequencer
       takes the commit in that cycle. The cluster is committed and,
       once RECORD is set, recorded.
     - serious
     - The sequencer refuses a commit, early-tlast or missing-tlast
       report in the cycle after a discard acted, since the fill logic
       raised it before it saw the discard.
     - ``make event-tests``, cases ``discard_sweep`` and
       ``discard_sweep_older`` (the discard swept across the commit in 48
       ``fab_clk`` steps at changing ``ch_clk`` phases), failing on
       releases 1.1 and 1.3 (``make event-tests-bad``); run 39, and run 40
       for release 1.4
   * - SQ-2
     - ``RECORDED`` and its count, ``STOPPED`` and ``UNDERRUN`` are raised
       at the deciding edge, 136 and 137 cycles before the output that the
       ports document names, and a ``ch_rst_n`` in frame 123 or in the
       closing cycle leaves them raised.
     - serious
     - The modulator reports the last output cycle of each frame and the
       closing cycle, and the sequencer holds the decision's events until
       then. Their toggles are reset by ``fab_rst_n`` alone, through a
       synchronizer of their own, and the register file does not mask
       them, so a ``RECORDED``, ``STOPPED`` or ``UNDERRUN`` raised before a
       ``ch_rst_n`` still arrives.
     - ``make event-tests``, cases ``event_stop``, ``event_underrun``,
       ``event_pair``, ``reset_frame`` and ``reset_closing``, each timing
       ``irq`` against the output edges; run 39, and run 40 for release
       1.4
   * - SQ-3
     - The documents promise ``chan_*`` at 0 in the cycle in which
       ``ch_rst_n`` falls. No constraint times that way, and for a fall
       late in a cycle no layout can meet it.
     - minor
     - The ports document states, per release, the ``ch_clk`` edge from
       which every ``chan_*`` is 0, the delays behind it and what a word
       captured before it may hold, and the ``fab_clk`` edge at which
       ``s_axis_tready`` falls.
     - ``make reset-latency`` on every routed layout in ``make signoff``,
       ``make reset-latency-bad`` (runs 38 and 39), and ``make
       reset-latency`` on release 1.4 (run 40)


Sequencer mend review
---------------------

The release 1.4 change and the sequencer mend were reviewed from the
requirements and the specification alone, in run 40, after release 1.4's
first changed layout had been signed off. The cases worked through were
the budgets of the 138 MHz grade and the event reset synchronizer's 10.0
ns bound, its release against both clocks, the discard against a commit,
the ending events against a ``ch_rst_n`` in frame 123 and in the closing
cycle, scan and test mode on the new registers, hold on the new short
paths, the frozen comparison and the goals. The serious finding changed
the RTL of releases 1.2, 1.4, 1.5 and 2.0 before their final layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SM-1
     - A ``ch_rst_n`` that falls late in the closing cycle clears the
       sequencer's underrun flag in the west strip before the edge and the
       modulator's ``close_q`` in the east strip after it (4.3 to 4.9 ns
       against 6.0 to 6.9 ns after the fall on release 1.4 at the slow
       corner). ``STOPPED`` was raised wherever the flag read 0, so such a
       fall raised ``STOPPED`` after an underrun, and ``STOPPED`` after a
       stop where the sequencer was already cleared.
     - serious
     - Each ending event has a flag of its own (``stop_pending``,
       ``underrun_pending``, ``recorded_pending``) that ``ch_rst_n``
       clears, and is raised only with its flag and the modulator's mark,
       so a partial clear can only drop an event. The ports document
       states that a fall within the clear delay before the edge can leave
       the decided event, never another one.
     - ``make event-tests``, case ``reset_skew``, which holds ``close_q``
       through the closing edge while the reset clears the sequencer; it
       failed on the first run 40 RTL of all four releases (``IRQ_STATUS``
       0x22 where 0x20 is expected) and passes on their final RTL. ``make
       event-clear-delays-fast-eco`` gives the delays (run 40)
   * - SM-2
     - The event reset synchronizer holds the toggles in reset for two
       to three ``ch_clk`` cycles after ``fab_rst_n`` rises, so an ending
       event raised then is lost, which the ports document did not say.
     - minor
     - The ports document states that events raised in the first four
       ``ch_clk`` cycles after ``fab_rst_n`` rises can be lost.
     - not tested: no bench case releases ``fab_rst_n`` at an ending
   * - SM-3
     - The specification's sequencer mend cited its own sections for the
       discard rule, which only the ports document states.
     - minor
     - The specification cites *percale-enc ports and registers*,
       sections *Interrupt* and *Concurrent requests*.
     - document change only
   * - SM-4
     - The specification gave release 1.4's latencies as release 1.3's,
       the ending events included, cited its own section for the start
       latency bound that only the ports document gives, and release 1.5's
       constraint table left out the event synchronizer's 10.0 ns bound.
     - minor
     - All three are corrected in the specification.
     - document change only
