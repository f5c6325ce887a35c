percale-enc ports and registers
===============================

percale_enc takes clusters from the buffer manager on a 32-bit AXI4-Stream
in the ``fab_clk`` domain and drives 12 NRZI channel bits in every cycle of
``ch_clk`` to the write-strategy unit. Software controls it through
AHB-Lite registers on ``fab_clk``. This document gives what you can observe
at the ports and registers, and it is what the testbench checks against.
The data formats, the code and the DC-control rule are in the
*percale-enc specification*. Sections named here without a document are
sections of that specification.

Ports
-----

Budgets are the delay outside the block in ns, counted from the mean
arrival of the clock edge at the block's port registers, with a minimum of
0 ns.
In the shift mode every port has 10 ns in and out against the shift clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``ch_clk``
     - in
     - 1
     -
     -
     - Channel clock, 115 MHz, or 138 MHz in releases 1.3 to 1.5 (see
       `Releases`_), 25 MHz in shift
   * - ``fab_clk``
     - in
     - 1
     -
     -
     - Fabric clock, 100 MHz, asynchronous to ``ch_clk`` (25 MHz in shift)
   * - ``ch_rst_n``
     - in
     - 1
     - none
     -
     - Channel domain reset, active low, asserted and released
       asynchronously
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - in 5.5
     - Fabric bus reset, active low, asserted asynchronously and released
       synchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - ``fab_clk``
     - in 4.5
     - Beat data, byte lane ``i`` in bits ``8i+7`` to ``8i``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fab_clk``
     - in 4.5
     - A beat is offered
   * - ``s_axis_tlast``
     - in
     - 1
     - ``fab_clk``
     - in 4.5
     - Last beat of a cluster
   * - ``s_axis_tready``
     - out
     - 1
     - ``fab_clk``
     - out 4.5
     - A beat can be taken, driven from a register
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - in 5.5
     - Register file selected
   * - ``ahb_haddr``
     - in
     - 12
     - ``fab_clk``
     - in 5.5
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - in 5.5
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - in 5.5
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - in 5.5
     - Transfer size, only a word (``3'b010``) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``fab_clk``
     - in 5.5
     - Burst type, not used
   * - ``ahb_hprot``
     - in
     - 4
     - ``fab_clk``
     - in 5.5
     - Protection control, not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - in 5.5
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - in 5.5
     - Bus ready, an address phase is sampled only while it is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - out 5.0
     - Data phase ends
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - out 5.0
     - Response, 0 for OKAY and 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - out 5.0
     - Read data
   * - ``irq``
     - out
     - 1
     - ``fab_clk``
     - out 5.0
     - Interrupt, active-high level
   * - ``chan_bits``
     - out
     - 12
     - ``ch_clk``
     - out 3.3
     - Channel bits as NRZI levels, ``chan_bits[11]`` first in time
   * - ``chan_frame``
     - out
     - 1
     - ``ch_clk``
     - out 3.3
     - First sync cycle of a frame
   * - ``chan_valid``
     - out
     - 1
     - ``ch_clk``
     - out 3.3
     - A recording is being output
   * - ``scan_en``
     - in
     - 1
     - shift
     -
     - Scan shift enable and test enable of the clock gates, 0 in
       functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     -
     - Passes the reset pins straight to every register, 0 in functional
       mode
   * - ``scan_in``
     - in
     - 10
     - shift
     -
     - Chain inputs, chains 0 to 7 on ``ch_clk`` and 8 and 9 on ``fab_clk``
   * - ``scan_out``
     - out
     - 10
     - shift
     -
     - Chain outputs, numbered as ``scan_in``

Every output is driven from a register. No output depends
combinationally on an input.

Stream input
------------

A beat is taken at a rising edge of ``fab_clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. Every beat carries four bytes. The
beats of a cluster, and the one beat that carries ``s_axis_tlast``, are
given in section *Clusters*. After a reset, a framing error or a discard,
the next beat that goes into a cluster is its beat 0.

``s_axis_tready`` comes from a ``fab_clk`` register and does not wait for
``s_axis_tvalid``. It is high whenever both domains are out of reset and
the 16-beat input FIFO has room. In the raw phase the FIFO drains faster
than it fills, so you can send one beat every cycle. It falls when the FIFO
is full, which is normal while a cluster is in its encode phase and while
no bank is free to fill, and during resets (see `Resets`_). It can fall in
a cycle in which no beat is taken.

A beat offered while ``s_axis_tready`` is low is not taken and has no
effect, whatever ``s_axis_tdata`` and ``s_axis_tlast`` hold. It is taken at
the first rising edge at which ``s_axis_tready`` is high, with the data
present at that edge. AXI4-Stream requires you to hold ``s_axis_tvalid``
and the data stable until then. The block does not check it.

Framing errors
~~~~~~~~~~~~~~

The cases and what is dropped are given in section *Framing errors and
discard*. At the ports they show as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Case
     - ``IRQ_STATUS`` bit
     - ``FRAMING_ERRORS``
     - Next beat 0
   * - ``s_axis_tlast`` on a beat before beat 3,500
     - ``EARLY_TLAST``
     - plus 1
     - the beat after it
   * - no ``s_axis_tlast`` on beat 3,500
     - ``MISSING_TLAST``
     - plus 1
     - the beat after the next one that carries ``s_axis_tlast``
   * - ``COMMAND.DISCARD`` while not recording, with beats of a partial
       cluster taken by the fill logic
     - none
     - unchanged
     - the beat after that cluster's own ``s_axis_tlast``

Dropped beats are taken at the port like any other beat. An event is
raised when the fill logic reaches the beat that causes it. While no bank
is free, that can be long after the beat was taken. When a discard acts,
beats that the fill logic has not taken yet are kept and begin the next
cluster, apart from the rest of a partial cluster that it drops.

Channel output
--------------

Between recordings ``chan_valid``, ``chan_frame`` and ``chan_bits`` are all
0. During a recording ``chan_valid`` is high in every cycle, with no gap
between frames or between clusters. ``chan_bits`` carries 12 channel bits a
cycle as NRZI levels, and ``chan_bits[11]`` is the earliest. A frame takes
137 cycles, 3 of sync and 134 of data. ``chan_frame`` is high in the first
sync cycle of each frame and low in every other cycle, the closing cycle
included. A recording of ``N`` clusters therefore lasts ``N`` x 124 x 137 + 1
cycles. The bits themselves are defined in sections *Sync pattern and frame
number* and *NRZI and running digital sum*. There is no back-pressure, so
the write-strategy unit must take every cycle.

From release 1.2, and in releases 1.4, 1.5 and 2.0, ``CTRL.MARK_POLARITY``
selects the mark polarity for media that write marks at the other NRZI
level. With the bit set, ``chan_bits`` in every cycle with ``chan_valid``
high, the closing cycle included, is the bitwise complement of what it is
with the bit clear. The modulator's choices, ``chan_frame``, ``chan_valid``
and the all-zero output between recordings do not change. A recording takes
the bit as the channel domain sees it two ``ch_clk`` cycles after its start
(see `Start`_), three in releases 1.4 and 1.5, and keeps it to the end of
its closing cycle, through a ``fab_rst_n`` too. A ``ch_rst_n`` ends the
recording at once, as in release 1.1, and the next recording takes the bit
again.

Start
~~~~~

A recording starts at the ``ch_clk`` edge that ends the first cycle in
which the channel domain sees ``CTRL.RECORD`` set, the channel side armed
and a bank committed (section *Start, continue and end*). ``chan_valid``
rises within 64 ``ch_clk`` cycles of the start, with ``chan_frame`` high
in its first cycle. A new recording starts only after the previous one has output its
closing cycle, and ``chan_valid`` is low for at least one cycle between two
recordings.

Decision point
~~~~~~~~~~~~~~

The decision point of a cluster is the first cycle of its frame 123, the
cycle in which ``chan_frame`` is high for the 124th time in the cluster.
The rising edge of ``ch_clk`` that ends this cycle, at which ``chan_frame``
falls again, decides. The
recording continues into the next cluster when, at that edge, the other
bank is committed, the record bit as seen in the channel domain is set and
the side is armed. The state is sampled at the edge, so a commit counts
only if it took effect at an earlier edge. Otherwise frame 123 and the
closing cycle are output and the recording ends.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Ending
     - Event
     - Afterwards
   * - record bit clear
     - ``STOPPED``
     - Committed clusters are kept. The side stays armed, and the next
       recording starts when the record bit is set again.
   * - record bit set
     - ``UNDERRUN``
     - The side is disarmed and ``STATUS.WAIT_RESTART`` reads 1 until the
       channel domain sees the record bit clear. Clear and set the bit to
       record again. The side is disarmed at the deciding edge, so a clear
       that the channel domain sees after that edge, even before the
       closing cycle, arms it again.

Registers
---------

Transfers
~~~~~~~~~

An address phase is taken at a rising edge of ``fab_clk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Every transfer
of a burst, NONSEQ or SEQ, is handled alone as in the table below, so
``ahb_hburst`` has no effect. ``ahb_hprot`` is not checked and no access is
refused for its value. A transfer is a word transfer when ``ahb_hsize`` is
``3'b010`` and ``ahb_haddr[1:0]`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 12 24

   * - Address phase
     - Data phase
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - Effect
   * - none (``ahb_hsel`` or ``ahb_hready`` low, or IDLE)
     - none
     - high
     - OKAY
     - none
   * - BUSY
     - 1 cycle
     - high
     - OKAY
     - none
   * - word write
     - 1 cycle
     - high
     - OKAY
     - register written at the edge that ends the data phase
   * - word read
     - 2 cycles
     - low, then high
     - OKAY
     - ``ahb_hrdata`` valid in the second cycle
   * - read or write of another size or alignment
     - 2 cycles
     - low, then high
     - ERROR in both cycles
     - none

``ahb_hrdata`` is defined only in the last cycle of a read that ends with
OKAY. All 12 address bits are decoded. Word transfers to an address that is
not listed, and writes to read-only registers, end with OKAY and change
nothing. Such reads return 0, as do bits not listed.

Register map
~~~~~~~~~~~~

Reset values are those after ``fab_rst_n``. ``ch_rst_n`` changes no register,
though ``STATUS`` follows the channel domain. Every field exists from release
1.0 unless its meaning says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 20 7 12 28

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     -
     - RO
     - 0x5045_4E43
     - Block identifier
   * - 0x004
     - ``CTRL``
     - 0
     - ``RECORD``
     - RW
     - 0
     - Record bit
   * -
     -
     - 1
     - ``MARK_POLARITY``
     - RW
     - 0
     - Complement ``chan_bits`` from the next recording, see `Channel output`_.
       From release 1.2, in releases 1.4, 1.5 and 2.0, and not in release
       1.3.
   * - 0x008
     - ``COMMAND``
     - 0
     - ``DISCARD``
     - WO
     - 0
     - Write 1 to discard clusters, see `Framing errors`_. Reads 0.
   * - 0x00C
     - ``STATUS``
     - 0
     - ``RECORDING``
     - RO
     - 0
     - A recording runs, from its start to the end of its closing cycle
   * -
     -
     - 1
     - ``BANK0_COMMITTED``
     - RO
     - 0
     - Bank 0 holds a committed cluster that is not yet draining
   * -
     -
     - 2
     - ``BANK1_COMMITTED``
     - RO
     - 0
     - Bank 1 holds a committed cluster that is not yet draining
   * -
     -
     - 3
     - ``FILLING``
     - RO
     - 0
     - A cluster is in its raw, encode or BIS phase
   * -
     -
     - 4
     - ``WAIT_RESTART``
     - RO
     - 0
     - The channel side is disarmed (by an underrun or by ``ch_rst_n``) and
       has not yet seen the record bit clear
   * -
     -
     - 5
     - ``CHANNEL_RESET``
     - RO
     - 1
     - The channel domain is in reset
   * - 0x010
     - ``IRQ_STATUS``
     - 5:0
     - see `Interrupt`_
     - RW1C
     - 0
     - Events. Writing 1 clears a bit, writing 0 has no effect.
   * - 0x014
     - ``IRQ_ENABLE``
     - 5:0
     - as ``IRQ_STATUS``
     - RW
     - 0
     - Enables each event onto ``irq``
   * - 0x018
     - ``CLUSTERS_COMMITTED``
     - 15:0
     -
     - RO
     - 0
     - Clusters committed, discarded ones included
   * - 0x01C
     - ``CLUSTERS_RECORDED``
     - 15:0
     -
     - RO
     - 0
     - Clusters whose frame 123 has been output
   * - 0x020
     - ``FRAMING_ERRORS``
     - 15:0
     -
     - RO
     - 0
     - ``EARLY_TLAST`` and ``MISSING_TLAST`` events
   * - 0x024
     - ``PARAMETERS``
     - 3:0
     - ``PARALLEL_CODEWORDS``
     - RO
     - ``P``
     - Codewords encoded in lockstep (2, 4 or 8)
   * - 0x028
     - ``REVISION``
     - 7:0
     -
     - RO
     - see text
     - Release of the block, 0x12 in release 1.2, 0x14 in release 1.4,
       0x15 in release 1.5 and 0x20 in release 2.0. The address reads 0 in
       releases 1.0, 1.1 and 1.3.

The counters wrap at 16 bits. Each counts at the same time as its event
sets its ``IRQ_STATUS`` bit, whether the bit is enabled or already set.
``STATUS`` bits and events from the channel domain arrive with the delay
given in section *Registers*. While ``fab_rst_n`` is asserted, and to a
read whose address phase is in the first ``fab_clk`` cycle after its
release, ``STATUS`` reads 0x20. ``CHANNEL_RESET`` is set, so that software
does not take a channel domain whose state has not yet arrived for a ready
one. A later read shows the channel state, for example banks that were
committed before the reset. ``WAIT_RESTART`` and
``CHANNEL_RESET`` both read 1 while the channel domain is in reset.

Interrupt
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Bit
     - Event
     - Raised when
   * - 0
     - ``UNDERRUN``
     - a recording that ended with the record bit set has output its
       closing cycle
   * - 1
     - ``STOPPED``
     - a recording that ended with the record bit clear has output its
       closing cycle
   * - 2
     - ``EARLY_TLAST``
     - the fill logic reaches a beat with ``s_axis_tlast`` before beat 3,500
   * - 3
     - ``MISSING_TLAST``
     - the fill logic reaches beat 3,500 without ``s_axis_tlast``
   * - 4
     - ``COMMITTED``
     - a bank is committed
   * - 5
     - ``RECORDED``
     - the last cycle of a cluster's frame 123 has been output

``irq`` is a register loaded in every ``fab_clk`` cycle with the OR of
``IRQ_STATUS & IRQ_ENABLE``, so it follows a change of either register by
one cycle. To remove it, write 1 to the pending ``IRQ_STATUS`` bits or
clear their enables. A recording cut short by ``ch_rst_n`` raises neither
``STOPPED`` nor ``UNDERRUN``. Events that occur while ``fab_rst_n`` is
asserted are lost, and so can be those raised in the first four ``ch_clk``
cycles after it rises, while the channel domain's synchronizers still hold
the fabric reset.

Each event reaches ``IRQ_STATUS`` and its counter three to four
``fab_clk`` cycles after the rising edge of ``ch_clk`` that raises it.
``RECORDED`` is raised at the edge that ends the last cycle of frame 123,
whether the recording continues or ends, and ``STOPPED`` and ``UNDERRUN``
at the edge that ends the closing cycle, after the decision that chose
them. A ``ch_rst_n`` that falls in frame 123 therefore leaves no
``RECORDED`` and no count, and one that falls in the closing cycle leaves
``RECORDED`` and its count but no ``STOPPED`` or ``UNDERRUN``. The fall
takes effect through the asynchronous clears of section `Resets`_, which
reach the registers of the channel domain at different times, up to the
delay that the table there gives for ``chan_*``. A fall within that delay
before the edge that ends frame 123 or the closing cycle can therefore
leave the event that the decision chose, and never another one. These
three events still reach ``IRQ_STATUS`` when ``ch_rst_n`` falls after they
are raised. A ``COMMITTED``, ``EARLY_TLAST`` or ``MISSING_TLAST`` raised less
than about two ``fab_clk`` cycles before ``ch_rst_n`` falls can be lost.
Releases 1.1 and 1.3 differ here (see `Releases`_).

Resets
------

Each reset must be held for the minimum length given in section *Resets*,
and both clocks must run throughout it, because that length counts cycles
of each. The two resets can be asserted and released in any order, alone
or overlapping. Shorter resets are not supported.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * -
     - ``fab_rst_n`` alone
     - ``ch_rst_n`` alone
     - Both
   * - ``s_axis_tready`` while asserted
     - low at once
     - falls at the third or fourth rising edge of ``fab_clk`` after
       ``ch_rst_n`` falls, at both corners in every release (see below).
       Beats taken up to and including that edge are discarded.
     - low at once
   * - ``s_axis_tready`` after release
     - rises within 4 ``ch_clk`` cycles followed by 4 ``fab_clk`` cycles of
       the release
     - as for ``fab_rst_n``
     - as for ``fab_rst_n``, counted from the later release
   * - First beat taken
     - beat 0 of a cluster
     - beat 0 of a cluster
     - beat 0 of a cluster
   * - AHB while asserted
     - no transfer taken, ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
     - transfers taken as usual
     - as for ``fab_rst_n``
   * - First AHB transfer after release
     - an address phase in the first cycle after release is taken
     - not interrupted
     - as for ``fab_rst_n``
   * - Registers
     - reset values, ``irq`` low
     - kept, ``STATUS.CHANNEL_RESET`` and ``WAIT_RESTART`` read 1
     - reset values
   * - Channel outputs
     - continue
     - 0 in every word from the third rising edge of ``ch_clk`` after
       ``ch_rst_n`` falls (see below)
     - as for ``ch_rst_n`` alone
   * - Recording
     - ends as a stop at its next decision point, because the record bit
       is cleared, and raises ``STOPPED``
     - ends without a closing cycle or an event. The side is disarmed.
     - ends without a closing cycle or an event
   * - Banks
     - the cluster being filled is discarded. Committed and draining
       banks are kept.
     - both emptied
     - both emptied
   * - First recording after release
     - needs the record bit set again
     - needs the record bit seen clear and then set, and a new cluster
       committed
     - needs the record bit set and a new cluster committed

The fall of ``ch_rst_n`` reaches the outputs through asynchronous clears:
the reset synchronizer's, those along the reset tree across the die (in
releases 1.3 to 1.5 also the east repeater's) and the output registers'.
The outputs therefore clear several nanoseconds after the pin, and not all
together. The delays below are timed on each routed layout with the clear
arcs, from the fall at the pin, at the slow corner with late delays and at
the fast corner with early ones. Edge 1 is the first rising edge of
``ch_clk`` at the pin after the fall, and a word is taken as the
write-strategy unit captures it within its 3.3 ns budget.

=======  ======================  ======================  ==================
Release  Every ``chan_*`` is 0   No ``chan_*`` moves     Words are 0 from
         within (slow)           before (fast)           ch_clk edge
=======  ======================  ======================  ==================
1.1      7.15 ns                 2.13 ns                 3
1.2      7.08 ns                 2.11 ns                 2
1.3      7.39 ns                 2.29 ns                 3
1.4      7.36 ns                 2.27 ns                 3
1.5      6.21 ns                 1.96 ns                 3
2.0      5.60 ns                 1.63 ns                 2
=======  ======================  ======================  ==================

Releases 1.2, 1.4, 1.5 and 2.0 are timed on sign-off's extraction of
their run 40 layouts, and releases 1.1 and 1.3 on the router's (run 38).
The word captured at the last edge at or before the fall is whole. At most
one of the words captured between it and the first edge of the last
column can hold a mix of cleared and old bits, with ``chan_valid`` high or
low, so the last word that you capture with ``chan_valid`` high before
such a fall may be corrupt. The fabric domain sees the reset at
``fab_clk`` edge 1 or 2 through its two-stage synchronizer, and the
register behind ``s_axis_tready`` loads 0 two edges later.

A buffer manager that was in the middle of a cluster when either reset
came sends the rest of it as a short cluster. That cluster ends as
``EARLY_TLAST`` and realigns the input, and ``FRAMING_ERRORS`` counts it.

Concurrent requests
-------------------

``CTRL.RECORD``, ``CTRL.MARK_POLARITY`` and ``COMMAND.DISCARD`` reach the
channel domain through a two-stage synchronizer each, 2 to 3 rising edges
of ``ch_clk`` after the edge that ends the write's data phase (3 to 4 for
``COMMAND.DISCARD``, which passes one register more). The channel domain
sees the value in the cycle that this edge begins, and a start, a decision
or a discard acts on it at the edge that ends that cycle. A request that
arrives within that window of a channel event can take either of the
outcomes given below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Event and a write of 1 to the same ``IRQ_STATUS`` bit at one edge
     - The bit stays set, and ``irq`` stays or goes high one cycle later if
       the bit is enabled.
   * - Event and a write to ``IRQ_ENABLE`` at one edge
     - Both take effect. ``irq`` follows one cycle later.
   * - Write and then read of the same register, back to back
     - The read returns the value written. For ``IRQ_STATUS`` the cleared
       bits read 0 unless an event has set them again, and ``COMMAND``
       reads 0.
   * - Write of ``CTRL`` and then read of ``STATUS``
     - ``STATUS`` changes only after the record bit has crossed to the
       channel domain and the result has crossed back, so the read can
       show the state before the write.
   * - Read of ``STATUS`` while a bit changes in the channel domain
     - Each bit reads its old or its new value. Bits that change together
       in the channel domain can appear in different reads.
   * - Read of a counter while it counts
     - The value before or after the count, never a mixture of the two.
   * - ``COMMAND.DISCARD`` while recording
     - Ignored, the cluster being filled included. Recording is judged in
       the channel domain when the command arrives there, and lasts until
       the end of the closing cycle.
   * - ``COMMAND.DISCARD`` arriving with a start
     - The order is free. Either the recording starts and the command is
       ignored, or the committed clusters are dropped and no recording
       starts until another cluster is committed.
   * - ``COMMAND.DISCARD`` arriving in the cycle of a commit
     - The commit takes effect, with ``COMMITTED`` and its count, and the
       command then drops that cluster with the other committed ones. No
       beat is dropped, because the cluster's ``s_axis_tlast`` has been
       taken.
   * - ``COMMAND.DISCARD`` acting at the edge at which the fill logic
       completes a cluster or finds a framing error in it
     - The discard wins. The cluster is dropped without ``COMMITTED``,
       without a count and without a framing event.
   * - ``COMMAND.DISCARD`` during a cluster's encode or BIS phase
     - The cluster is dropped. If the fill logic has not yet taken the
       cluster's ``s_axis_tlast`` (the encode phase, and the BIS phase up
       to its last beat), beats are dropped up to and including it, with
       no framing event. Once that beat is taken, no beat is dropped.
   * - ``COMMAND.DISCARD`` while the channel domain is in reset
     - No effect.
   * - Record bit changing at the decision point
     - The value seen in the channel domain in the decision cycle decides
       at the edge that ends it. A ``CTRL`` write whose arrival falls within
       the synchronizer window of that edge can end either way.
   * - Commit taking effect at the deciding edge
     - Too late. The recording ends, as an underrun if the record bit is
       set. The cluster is kept and starts the next recording once the side
       is armed again.
   * - Commit taking effect at the edge that starts the decision cycle
     - In time. The recording continues into that cluster.
   * - ``CTRL.MARK_POLARITY`` written with ``RECORD``, or before it
     - The recording that ``RECORD`` starts takes the new value, because the
       start follows the record bit's crossing and the polarity is taken two
       ``ch_clk`` cycles after the start (three in releases 1.4 and 1.5).
   * - ``CTRL.MARK_POLARITY`` written while ``RECORD`` is set
     - A write that ends at least two rising edges of ``ch_clk`` before a
       recording's start applies to that recording. One that ends at the
       start edge or later applies from the next recording, and one that ends
       in between can take either value. In releases 1.4 and 1.5 each bound
       is one edge later: a write that ends at least one edge before the
       start applies, one that ends after the start edge does not, and one
       that ends at the start edge can take either value. A running
       recording never changes.
   * - ``CTRL`` written clear and then set by two back-to-back writes
     - The bit is clear for one ``fab_clk`` cycle, which is longer than a
       ``ch_clk`` cycle, so the channel domain sees it and the side arms.
   * - Write of ``CTRL`` while the channel domain is in reset
     - The write is taken. The channel domain reads the bit once it leaves
       reset. If the bit is set then, the side stays disarmed
       (``WAIT_RESTART`` reads 1) until the bit is cleared. If it is clear,
       the side arms.
   * - Write of ``CTRL`` in the first cycles after ``fab_rst_n`` is released
     - The write is taken and crosses as usual, while the channel domain is
       still clearing its fill logic.
   * - Beats offered while ``s_axis_tready`` is low
     - Not taken, see `Stream input`_.

Releases
--------

Release 1.3 is a 138 MHz speed grade of release 1.1, for drives that
record at 1.2 times the channel rate. The two grades have the same ports,
pins, pin order and abstract, the same port budgets in ns and the same
behaviour counted in clock cycles, apart from latencies that move inside
their stated bounds. The testbench runs unchanged on either, and a chip
can take either in the same place. The register map of
release 1.3 is release 1.1's. ``CTRL.MARK_POLARITY`` and ``REVISION`` of
release 1.2 are not in it, so ``CTRL`` bit 1 and address 0x028 read 0, as
in release 1.1. Release 1.4 is an engineering change on release 1.3's
layout that adds both fields and the sequencer mend of release 1.2, with
``REVISION`` reading 0x14 and ``MARK_POLARITY`` taken one cycle later than
in release 1.2 (see `Concurrent requests`_). Release 1.5 is
release 1.4's function and register map in a new low-power layout of the
grade, with the same outline and pins, ``REVISION`` reading 0x15 and
``MARK_POLARITY`` taken as in release 1.4.

Release 2.0 is a smaller derivative of release 1.2 at 115 MHz, with its
transpose buffer in four larger SRAMs. Its ports, register map and
behaviour counted in clock cycles are release 1.2's, ``MARK_POLARITY``
included, and ``REVISION`` reads 0x20. Its outline is smaller and its
pins stand at new places, on the same sides and in the same order, so its
abstract is new and a chip places it anew. The locked testbench runs on it
with release 1.2's bench patch and the new ``REVISION`` value.

Releases 1.1 and 1.3 raise ``RECORDED``, ``STOPPED`` and
``UNDERRUN``, and count ``CLUSTERS_RECORDED``, at the edge that ends the
first cycle of frame 123, 136 and 137 cycles before the output that
`Interrupt`_ names. They lose an ending event raised in the last cycles
before a ``ch_rst_n``, and they commit and record a cluster that the fill
logic completes at the edge at which a ``COMMAND.DISCARD`` acts, which the
row of `Concurrent requests`_ on that edge gives otherwise. Releases 1.2,
1.4, 1.5 and 2.0 behave as this document says, in the layouts that the
release notes name.

What differs at the ports is given below. Output slacks are timed on
sign-off's extraction with the budgets above, at the slow corner for
setup and the fast corner for hold (runs 23 and 27, and run 40 for
releases 1.4, 1.5 and 2.0). In run 40 release 1.2 reads +4.130 ns and
+0.208 ns at ``chan_bits`` and +3.888 ns and +0.171 ns at ``ahb_hrdata``.

.. list-table::
   :header-rows: 1
   :widths: 19 16 16 16 16 17

   * -
     - 115 MHz (releases 1.1 and 1.2)
     - 138 MHz (release 1.3)
     - 138 MHz (release 1.4)
     - 138 MHz (release 1.5)
     - 115 MHz (release 2.0)
   * - ``ch_clk``
     - 115 MHz (8.695 ns)
     - 138 MHz (7.246 ns)
     - 138 MHz (7.246 ns)
     - 138 MHz (7.246 ns)
     - 115 MHz (8.695 ns)
   * - Channel rate
     - 1,380 Mb/s
     - 1,656 Mb/s
     - 1,656 Mb/s
     - 1,656 Mb/s
     - 1,380 Mb/s
   * - Frame, 137 cycles
     - 1,191.2 ns
     - 992.7 ns
     - 992.7 ns
     - 992.7 ns
     - 1,191.2 ns
   * - Cluster, 124 frames
     - 147.7 us
     - 123.1 us
     - 123.1 us
     - 123.1 us
     - 147.7 us
   * - Minimum reset length at the nominal clocks (10 ``ch_clk`` and 8
       ``fab_clk`` cycles)
     - 87 ns
     - 80 ns
     - 80 ns
     - 80 ns
     - 87 ns
   * - Outline and pins
     - 2,745.0 x 1,372.5 um
     - as releases 1.1 and 1.2
     - as releases 1.1 and 1.2
     - as releases 1.1 and 1.2
     - 2,578.6 x 1,289.3 um, pins at new places on the same sides and in
       the same order
   * - Stream in the raw phase
     - one beat taken in every ``fab_clk`` cycle while the FIFO has room
     - as releases 1.1 and 1.2
     - as releases 1.1 and 1.2
     - as releases 1.1 and 1.2
     - as release 1.2, one beat in every ``fab_clk`` cycle while the FIFO
       has room (raw phase 3,975 cycles for the first cluster of the
       workload run and 3,964 for the next three, as in release 1.2)
   * - ``chan_bits`` output slack, setup
     - +4.118 ns
     - +2.840 ns
     - +2.829 ns
     - +2.943 ns
     - +4.402 ns
   * - ``chan_bits`` output slack, hold
     - +0.208 ns
     - +0.184 ns
     - +0.189 ns
     - +0.182 ns
     - +0.127 ns
   * - ``ahb_hrdata`` output slack, setup
     - +3.887 ns
     - +3.964 ns
     - +3.961 ns
     - +3.859 ns
     - +3.853 ns
   * - ``ahb_hrdata`` output slack, hold
     - +0.171 ns
     - +0.166 ns
     - +0.166 ns
     - +0.181 ns
     - +0.179 ns
   * - Fill of a cluster at full stream rate (``P`` = 8, workload run)
     - 6,426 cycles
     - 7,228 cycles
     - 7,228 cycles
     - 7,228 cycles
     - 6,426 cycles
   * - Least average stream rate without an underrun (``P`` = 8,
       estimate)
     - about 28 million beats/s
     - about 33 million beats/s
     - about 33 million beats/s
     - about 33 million beats/s
     - about 28 million beats/s
   * - ``REVISION`` (0x028) and ``CTRL.MARK_POLARITY``
     - present in release 1.2 (0x12), read 0 in release 1.1
     - read 0, as in release 1.1
     - present, ``REVISION`` reads 0x14
     - present, ``REVISION`` reads 0x15
     - present, ``REVISION`` reads 0x20

The decision point stays the first cycle of frame 123. Inside the block
the grade reads its SRAMs over two cycles, its read pipelines are one stage
longer and its channel units leave reset one cycle later, so latencies move
by a cycle or two. They stay inside their bounds: the testbench checks
that a recording set again right after a closing cycle starts within 65
cycles, and it passes unchanged on both grades. Release 2.0 reads its
SRAMs in one cycle, as its trial layout allowed (run 30), and makes 17
reads a frame in place of 5. The twelve bench runs pass on it with
release 1.2's figures: 137 cycles a frame, 6,426 cycles to fill a cluster
and 74,683 cycles for the workload run.
The stream rate follows from the shorter drain, worked as in section
*Stream rate* of the *percale-enc integration notes*. A cluster drains in
123.1 us in place of 147.7 us, so the buffer manager must deliver a
cluster's 3,501 beats in about 105 us in place of about 126 us.
