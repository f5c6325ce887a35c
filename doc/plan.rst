percale-enc specification
=========================

percale-enc is the write channel of an archival optical disc recorder. It
takes cluster data from the buffer manager on a 32-bit AXI4-Stream, adds
the picket-code ECC (LDC and BIS Reed-Solomon parity), interleaves each
cluster into 124 recording frames and modulates them with 17PP and NRZI
into 12 channel bits per cycle of the 115 MHz channel clock. Software
controls it through AHB-Lite registers on the 100 MHz fabric clock.

The block is one flat level, ``percale_enc``, built in IHP SG13G2 with
eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port SRAMs. This document
is the specification. The port and register view that you verify against
is in ``doc/interface.rst``, and the notes for chip integration are in
``doc/integration.rst``.

Data formats
------------

Clusters
~~~~~~~~

A cluster carries 64 LDC codewords of RS(248,216) and 6 BIS codewords of
RS(62,30), 15,872 + 372 = 16,244 bytes after encoding. Its 13,824 LDC data
bytes and 180 BIS information bytes arrive on the stream as 3,501 beats in
codeword order:

===============  ==================================================================
Beats            Content
===============  ==================================================================
0 to 3,455       LDC data. Beat ``b`` holds bytes ``4k`` to ``4k+3`` of codeword
                 ``c = b / 54``, with ``k = b mod 54``. Byte ``4k+i`` is in lane ``i``
                 (``s_axis_tdata[8i+7:8i]``).
3,456 to 3,500   BIS information. Lane ``i`` of beat ``3456 + j`` holds byte ``t = 4j + i``
                 of the 180-byte sequence, which is byte ``t mod 30`` of BIS
                 codeword ``t / 30``.
===============  ==================================================================

``s_axis_tlast`` is set on beat 3,500 and on no other beat. The order does
not depend on the sizing parameter.

Reed-Solomon codes
~~~~~~~~~~~~~~~~~~

Both codes work in GF(256) built with the polynomial
x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1 (0x11D), with
alpha = 0x02. Both use the generator

   g(x) = (x - alpha\ :sup:`0`)(x - alpha\ :sup:`1`) ... (x - alpha\ :sup:`31`)

so each codeword has 32 parity bytes. A codeword ``c[0..n-1]`` is the
polynomial C(x) = sum of c[t] x\ :sup:`n-1-t`, so byte 0 is the highest
coefficient. The encoding is systematic: ``c[0..k-1]`` are the data bytes,
and ``c[k..n-1]`` are the coefficients of D(x) x\ :sup:`32` mod g(x), highest
first. Every codeword satisfies C(alpha\ :sup:`i`) = 0 for i = 0 to 31.

====  ===  ===  =============================
Code  n    k    Use
====  ===  ===  =============================
LDC   248  216  64 codewords a cluster
BIS   62   30   6 codewords a cluster
====  ===  ===  =============================

Recording frames
~~~~~~~~~~~~~~~~

A cluster is recorded as 124 frames, ``f = 0`` to 123. Byte ``r`` of LDC
codeword ``c`` is called row ``r`` of column ``c``. Frame ``f`` carries rows
``2f`` and ``2f+1`` as four pickets of 32 bytes, separated by three BIS bytes,
131 bytes in all:

==========  =====================================================
Frame byte  Content
==========  =====================================================
0 to 31     row ``2f``, codewords 0 to 31, in codeword order
32          BIS byte ``s = 3f``
33 to 64    row ``2f``, codewords 32 to 63
65          BIS byte ``s = 3f + 1``
66 to 97    row ``2f + 1``, codewords 0 to 31
98          BIS byte ``s = 3f + 2``
99 to 130   row ``2f + 1``, codewords 32 to 63
==========  =====================================================

BIS byte ``s`` (0 to 371) of the cluster is byte ``s / 6`` of BIS codeword
``s mod 6``. Each byte enters the modulator most significant bit first, so
the 1,048 data bits of a frame are ``b[8m + j] = bit (7 - j) of frame byte m``.

Modulation
----------

DC blocks and units
~~~~~~~~~~~~~~~~~~~

The data bits of a frame are cut into DC blocks: block 0 holds bits 0 to
12, and block ``n`` (1 to 23) holds the next 45 bits. One DC-control bit
``d[n]`` follows each block, so a frame carries 1,072 bits. Taken in pairs,
these are 536 units ``u[0..535]``, and block ``n`` with its DC bit is exactly
``u[e(n)-22 .. e(n)]`` with ``e(n) = 6 + 23n`` (7 units for block 0). The DC
bit is the second bit of unit ``e(n)``. A unit is written ``ab`` with ``a``
the earlier bit.

17PP code
~~~~~~~~~

The code maps each unit to three channel bits, so 536 units give 1,608
channel bits. It is written here in NRZ form, where a 1 marks a transition.
The units are parsed into words of one to four units:

=====================  ==================  ===========================
Data word              Channel word        Condition
=====================  ==================  ===========================
11                     101 or 000          101 if the previous channel
                                           bit is 0, else 000
10                     001
01                     010
00 11                  010 100
00 10                  010 000
00 01                  000 100
00 00 11               000 100 100
00 00 10               000 100 000         next unit is not 00
00 00 01               010 100 100
00 00 00               010 100 000         next unit is not 00
00 00 10 00            000 100 100 100
00 00 00 00            010 100 100 100
=====================  ==================  ===========================

A word starts at unit 0 and at the unit after each word. Its length
follows from its first units: a unit other than 00 is a one-unit word, 00
followed by a unit other than 00 is a two-unit word, and 00 00 starts a
three-unit word unless the table's four-unit form applies.

Substitution. Three one-unit words 11, 01, 11 in a row become
``001 000 000`` when the previous channel bit is 0 and the channel word that
would follow them begins with ``01`` (the words 01, 00 11, 00 10, 00 00 01,
00 00 00 and 00 00 00 00, and the termination ``010 100``). This limits
runs of minimum transitions.

Termination. The frame's data ends at unit 535, and no word reaches past
it. A word that would need a unit after 535 is ended with a termination
word: a lone 00 at unit 535 becomes ``000``, and 00 00 at units 534 and 535
becomes ``010 100``. In the four-unit rule and in the substitution's look at
the following word, a unit after 535 counts as absent (not 00, and no
following word).

Every word keeps the parity of its data: the number of ones in the channel
word and in the data word are both even or both odd. Channel bit ``t`` of unit
``i`` therefore depends only on the encoder state before unit ``i`` and on units
``i`` to ``i + 5``; this lookahead of five units sets the DC-control segments
below.

Run-length limits. Between two ones of the NRZ channel stream there are at
least 1 and at most 7 zeros (d = 1, k = 7) everywhere outside the sync
pattern's own run of 8 zeros, and no more than six consecutive minimum runs
(``10`` repeated) occur in the data (RMTR 6). The reference model checks
these limits on every stream that it makes, and decodes each frame back to
its data.

Sync pattern and frame number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each frame begins with a 36-bit sync (NRZ form):

========  ================  ========================================
Bits      Value             Meaning
========  ================  ========================================
0         ``#``             1 if the previous frame's data ended with a
                            termination word, else 0 (0 for the first frame)
1 to 11   ``01000000001``   run of 8 zeros that the code never produces
12 to 35  8 symbols         frame number ``f`` (0 to 123) as 8 bits, most
                            significant first, ``001`` for 0 and ``010`` for 1
========  ================  ========================================

A recording ends with a closing cycle: the first 12 bits of a sync
(``#01000000001``), so that the last frame's termination can be read.

NRZI and running digital sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output carries NRZI levels: level ``L[t] = L[t-1] xor NRZ[t]``, with
``L[-1] = 0`` at the start of each recording. ``chan_bits[11]`` is the
earliest of the 12 bits of a cycle. The running digital sum (RDS) adds +1
for each bit at level 1 and -1 for each bit at level 0, over syncs, data
and the closing cycle, from the first bit of a recording. It is held as a
16-bit two's-complement number that saturates at -32,768 and +32,767 when
it is updated at the end of each segment (below). The DC control keeps it
far from those bounds: the largest magnitude in any recording that the
reference model has made is 41, so where the saturation acts (per bit in
the model, per segment in the design) makes no difference that a
recording can show.

Because the code preserves parity, changing a DC bit usually inverts the
level of every later bit apart from the few channel bits around the DC bit
itself. The last DC bit of a frame is an exception: when one of its values
ends the frame with a termination word, the sync's ``#`` bit adds the
transition back and the later levels stay the same. The decision below
therefore encodes each candidate path in full and never negates a sum.

DC-control decision
~~~~~~~~~~~~~~~~~~~

Number the units of a recording from its first sync bit: frame ``k`` of the
recording (counted across clusters) takes units ``548k`` to ``548k + 547``, its
sync is units ``548k`` to ``548k + 11`` and data unit ``i`` is unit
``548k + 12 + i``. The closing cycle is four more units. DC bit ``j = 24k + n``
sits in unit ``E(j) = 548k + 18 + 23n``. Segment ``j`` is the span of units
``Q(j)`` to ``Q(j+1) - 1`` with ``Q(j) = E(j) - 5``, the first unit whose channel
bits can depend on ``d[j]``. For the last DC bit ``J - 1`` of a recording,
``Q(J)`` is the end of the closing cycle.

``d[j]`` is chosen with ``d[0]`` to ``d[j-1]`` fixed. For each pair ``(y, z)`` in the
order (0,0), (0,1), (1,0), (1,1), set ``d[j] = y`` and ``d[j+1] = z``, encode, and
take the RDS at the end of segment ``j + 1`` (at the end of the recording for
``j = J - 1``, where ``z`` changes nothing). The first pair with the smallest
magnitude wins, and ``d[j]`` takes its ``y``. So the choice for block ``n`` looks
at the RDS through block ``n + 2``, over both values of the bit after block
``n + 1``. Ties go to the earlier pair in the order above. At the end of a
recording the windows shorten on their own: the last two decisions see the
RDS at the end of the closing cycle.

The modulator computes this with eight candidate encoders, one for each
value of the three undecided bits ``d[j-2..j]`` while segment ``j`` runs. At
each segment boundary the survivors of the previous decision hand their
encoder state to the next candidates, and the decision itself is one cycle
of adds, magnitudes and a four-way minimum. A final encoder repeats the
chosen path for the output.

Recording control
-----------------

Buffer banks
~~~~~~~~~~~~

The transpose buffer has two banks. Each bank is empty, filling, committed
or draining. The stream fills an empty bank in three phases, one after
another:

#. Raw phase. Each LDC beat is written at once into the bank.
#. Encode phase. The rows of each group of ``P`` codewords are read back,
   one row a cycle, into ``P`` RS(248,216) encoders in lockstep, and their
   32 parity rows are written with a ``P``-byte mask.
#. BIS phase. The 45 BIS beats are encoded by one RS(62,30) encoder, one
   byte a cycle, and the 372 BIS bytes are written.

The bank is then committed. Committed banks drain in the order in which
they were committed. A bank is never filling and draining at once.

Start, continue and end
~~~~~~~~~~~~~~~~~~~~~~~

A recording starts when the record bit (``CTRL.RECORD``, as seen in the
channel clock domain) is set, the channel side is armed, and a bank is
committed. The channel side is armed whenever it sees the record bit clear,
and is disarmed by an underrun and by a ``ch_rst_n`` reset.

The decision to continue is taken in the first output cycle of frame 123
of the draining cluster, the cycle in which ``chan_frame`` marks that frame.
If at the clock edge that ends this cycle the other bank is committed, the
record bit is set and the side is armed, the next cluster follows frame
123 with no gap and the same RDS and level. Otherwise the recording ends
after frame 123 and its closing cycle:

=========================  =====================================================
Ending                     Outcome
=========================  =====================================================
Stop (record bit clear)    ``STOPPED`` event. Committed clusters are kept and
                           start the next recording.
Underrun (record bit set)  ``UNDERRUN`` event. The side is disarmed, so output
                           restarts only after software clears and sets the
                           record bit (``STATUS.WAIT_RESTART`` meanwhile).
=========================  =====================================================

``chan_valid`` is high in every cycle of a recording, sync, data and closing
cycles alike, and low with ``chan_bits`` at 0 between recordings.
``chan_frame`` is high in the first sync cycle of each frame. A bank that has
drained is empty again.

Framing errors and discard
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================
Case                                   Outcome
=====================================  ============================================
``tlast`` on a beat before 3,500       ``EARLY_TLAST``. The partial cluster is
                                       discarded and the next beat is beat 0.
No ``tlast`` on beat 3,500             ``MISSING_TLAST``. The cluster is discarded,
                                       and beats are dropped up to and including
                                       the next beat with ``tlast``.
``COMMAND.DISCARD`` while not          Committed clusters are dropped. A partial
recording                              cluster is dropped. If the fill logic has
                                       taken some of its beats but not its
                                       ``tlast``, beats are dropped up to and
                                       including the next ``tlast``.
``COMMAND.DISCARD`` while recording    Ignored.
=====================================  ============================================

Resets
~~~~~~

Each clock domain has its own active-low reset. Each must stay asserted
for at least 10 cycles of ``ch_clk`` and 8 cycles of ``fab_clk`` (87 ns at the
nominal clocks). That covers the two-stage synchronizer that carries each
reset into the other domain, one more cycle there, and the pointer
synchronizers of the stream FIFO.

``fab_rst_n`` is the fabric's bus reset. It is asserted asynchronously and
released synchronously to ``fab_clk``, and the fabric clock logic uses it
directly, so an AHB transfer in the first cycle after its release is taken.
It clears every register, so the record bit falls and a recording ends as a
stop at its next decision point. In the channel domain it arrives through a
two-stage synchronizer, asserted and released on ``ch_clk``. It clears the
channel half of the stream FIFO and the fill logic there, so the cluster
being filled is discarded, while committed and draining banks are kept.

``ch_rst_n`` is asynchronous. The channel domain enters reset at once and
leaves it through a reset synchronizer. It ends a recording at once
(``chan_valid`` falls in the same cycle) and empties both banks. The fabric
domain sees it through a two-stage synchronizer: ``s_axis_tready`` falls from a
``fab_clk`` register first, then the fabric half of the FIFO is cleared.
Beats taken before ``s_axis_tready`` falls belong to the discarded cluster.
Registers keep their values, but the channel side is disarmed, so a
recording needs the record bit cleared and set again.

``s_axis_tready`` rises only when both domains are out of reset, so no beat is
taken while the logic behind the port is in reset. After ``ch_rst_n`` is
released, the channel domain leaves reset at the second ``ch_clk`` edge, and
``s_axis_tready`` does not rise before the third ``fab_clk`` edge after that. After either reset the
next beat taken is treated as beat 0 of a cluster. A buffer manager that was
mid-cluster then sends a short cluster, which ends as ``EARLY_TLAST`` and
realigns the input.

``test_mode`` makes the reset synchronizers pass their reset pins straight
through, so that scan controls every reset.

Registers
---------

The register file is an AHB-Lite subordinate on ``fab_clk`` with a 12-bit
address. Only 32-bit, aligned transfers are supported. Writes take no wait
state and reads take one. Other sizes or alignments receive an ERROR
response. Addresses not listed read as 0 and ignore writes.

======  ==================  ======  =========================================
Offset  Name                Access  Fields
======  ==================  ======  =========================================
0x000   ID                  RO      0x5045_4E43
0x004   CTRL                RW      [0] RECORD, [1] MARK_POLARITY (from 1.2)
0x008   COMMAND             WO      [0] DISCARD (write 1). Reads 0.
0x00C   STATUS              RO      [0] RECORDING, [1] BANK0_COMMITTED,
                                    [2] BANK1_COMMITTED, [3] FILLING,
                                    [4] WAIT_RESTART, [5] CHANNEL_RESET
0x010   IRQ_STATUS          RW1C    [0] UNDERRUN, [1] STOPPED,
                                    [2] EARLY_TLAST, [3] MISSING_TLAST,
                                    [4] COMMITTED, [5] RECORDED
0x014   IRQ_ENABLE          RW      same bits as IRQ_STATUS
0x018   CLUSTERS_COMMITTED  RO      [15:0] count of committed clusters
0x01C   CLUSTERS_RECORDED   RO      [15:0] count of clusters whose frame
                                    123 has been output
0x020   FRAMING_ERRORS      RO      [15:0] count of EARLY_TLAST and
                                    MISSING_TLAST events
0x024   PARAMETERS          RO      [3:0] PARALLEL_CODEWORDS
0x028   REVISION            RO      [7:0] 0x12 (from 1.2)
======  ==================  ======  =========================================

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` from a register. An event and a
write of 1 to the same ``IRQ_STATUS`` bit in one cycle leave the bit set.
Status bits and events cross from the channel domain through two-stage
synchronizers, so they appear three to four ``fab_clk`` cycles late. A
``STATUS`` read shows the channel state of three to four ``fab_clk`` cycles
before the edge that ends its data phase. The channel domain counts as in
reset from ``ch_rst_n`` falling until the second ``ch_clk`` edge after it
rises. The
counters wrap at 16 bits and are cleared only by ``fab_rst_n``.

Sizing parameter
----------------

``PARALLEL_CODEWORDS`` (``P``) is the number of LDC codewords encoded in
lockstep. It takes the values 2, 4 and 8, since ``P`` must divide the 8
codewords of one macro row. Each group of ``P`` codewords takes 253 cycles:
216 row reads, 5 cycles while the last read leaves the three-cycle read
path (reads and writes share the bank's one port), and 32 parity writes.
The encode phase therefore takes 64 x 253 / ``P`` cycles (8,096 at 2, 4,048
at 4 and 2,024 at 8). With the raw phase (3,456 beats, about 3,960 cycles
of ``ch_clk`` at the stream's full pace) and the BIS phase with its commit
(about 380 cycles), a cluster fills in about 6,360 cycles at ``P`` = 8,
8,390 at 4 and 12,440 at 2, against a drain of 124 x 137 = 16,988 cycles.
``P`` changes only the encode phase and the number of encoders.

``P`` is 8. Synthesis gave 21,331 cells at 2, 23,595 at 4 and 30,190 at 8
(run 1 in ``runs/``), and 8 is the value nearest the planned 32,000 cells.
Since run 13 synthesis names array bits as the RTL check reads them, and
it gives 29,793 cells at 8 (run 15).

Implementation
--------------

Transpose buffer map
~~~~~~~~~~~~~~~~~~~~

Each bank is 512 words of 256 bits, one word across its four macros.
Row ``r``, half ``h`` (codewords ``32h`` to ``32h + 31``) sits at address ``2r + h`` in
every macro. Lane group ``q`` (codewords ``32h + 8q`` to ``32h + 8q + 7``) of that
row sits in macro ``(q + r) mod 4``, codeword ``c`` in byte lane ``c mod 8``
(bits ``8(c mod 8) + 7`` to ``8(c mod 8)``). The rotation puts the four bytes of
a raw beat (rows ``4k`` to ``4k + 3`` of one codeword) into four different macros,
so each beat is one write cycle with its own address in each macro. The
rows of a group of ``P`` codewords lie in one macro, so each encode-phase
read and parity write touches one macro, with a byte mask on writes.

The BIS bytes sit at addresses 496 to 508, not rotated, 30 a word, so that
the three BIS bytes of a frame never straddle two words. BIS byte ``s`` is
at address ``496 + s / 30``, byte ``p = s mod 30`` of the word, which is macro
``p / 8``, lane ``p mod 8``. Frame ``f`` reads addresses ``4f`` to ``4f + 3`` for its
pickets and ``496 + f / 10`` for its BIS bytes, five reads in 137 cycles. A
drain read rotates the 64-bit lanes back by ``r mod 4``.

Units and clock regions
~~~~~~~~~~~~~~~~~~~~~~~

=================  =================  ==============================================
Unit               Clock (gate)       Job
=================  =================  ==============================================
register file      fab_clk            AHB-Lite subordinate, control, status, interrupt
stream input       fab_clk, ch_clk    AXI4-Stream subordinate, 16 x 33-bit
                                      asynchronous FIFO
LDC encoder        ch_clk (ldc)       raw and encode phases, ``P`` RS(248,216) encoders
BIS encoder        ch_clk (bis)       BIS phase, one RS(62,30) encoder
cluster sequencer  ch_clk             bank states, recording state, decisions,
                                      the six gate enables
transpose buffer   ch_clk (bank0/1)   two banks of four macros, write and capture
                                      registers at the macro pins
frame builder      ch_clk (frame)     drain reads, bank select, byte order
modulator          ch_clk (mod)       DC insertion, candidate and final 17PP
                                      encoders, DC decision, NRZI, sync, outputs
=================  =================  ==============================================

The six regional clock gates are ``u_cg_ldc``, ``u_cg_bis``, ``u_cg_bank0``,
``u_cg_bank1``, ``u_cg_frame`` and ``u_cg_mod``, each an ``sg13g2_slgcp_1`` behind
a wrapper, with its test enable on ``scan_en``. The sequencer drives every
enable from a register. Only the sequencer, the synchronizers and the
channel half of the FIFO run on the free clock.

Every SRAM read is captured by a register beside the macro's ``A_DOUT`` pins,
and the 256-bit word reaches the frame builder (and ``P`` bytes of it the LDC
encoder) in a later, full cycle. Write data, masks, addresses and enables
are registered in the bank's pin channel and drive the macro pins from
there. ``A_BIST_*`` are tied off and ``A_DLY`` is tied to 1.

Floorplan
~~~~~~~~~

The die is a 2:1 rectangle, long side east-west. Its outline is frozen on
the cell area of the routed design at RTL freeze, so that standard cells
(fill and decap aside) and the eight macros fill 56% of the core:

=====================================  =======================
Quantity                               Value
=====================================  =======================
Routed standard-cell area              772,524 um2
Macro area (8 x 784.48 x 191.34 um)    1,200,819 um2
Core at 56%                            3,523,827 um2
Core margin (ring)                     30 um on each side
Die                                    2,745.0 x 1,372.5 um
Core                                   2,684.6 x 1,311.7 um
=====================================  =======================

The die height ``H`` solves (2H - 60)(H - 60) = 3,523,827 um2. The cell area
comes from the routed database of run 7 (``runs/``), and the flow reads it
from ``flow/config.tcl``.

The macro block is two columns of 784.48 um with a 40 um slot between
them, 1,609 um wide, centred east-west, which leaves a west and an east
strip of about 538 um each. Bank 0 takes the north half and bank 1 the
south half. In each bank the upper row is placed N (pins down) and the
lower row FS (pins up), so that both rows face the bank's pin channel. The
outer rows are flush with the core's north and south edges, and a 40 um
corridor separates the banks' backs. The core height less four macro rows
and the corridor leaves 506.3 um, so each pin channel is 253.2 um high.

=================  ==========================================================
Region             Contents
=================  ==========================================================
west strip         register file (north), stream FIFO (south), LDC and BIS
                   encoders, sequencer
pin channel 0, 1   each bank's channel and capture registers
corridor           the clock trunk, its buffers and the bank gates only
column slot        each bank's clock branch from the corridor to its channel
east strip         frame builder and modulator, output registers at the middle
                   of the east edge
=================  ==========================================================

Pins are placed by side: ``ch_clk`` at the middle of the west edge, the AHB
ports and ``irq`` in the west's upper third, the stream in its lower third,
``fab_clk`` and the resets on the west, the channel outputs in the middle of
the east edge, and the scan and test pins on the south edge.

The grid is a ring and straps on TopMetal1 and TopMetal2, Metal1 rails
along the rows, and Metal5 straps over the macros that cross their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Every TopMetal2 line is 4.8 um wide,
under the 5 um width from which the kit's TM2.bR spacing applies. Signals
use Metal1 to Metal5.

Clock plan
~~~~~~~~~~

``ch_clk`` runs as a planned trunk from its pin along the corridor's centre
line to the column slot, where it splits into a west and an east arm of
equal length that end at the corridor's mouths. The trunk is routed on
Metal4 and Metal5 with double width and double spacing, with
``sg13g2_buf_16`` stages placed by script about every 640 um, the spacing
that keeps the slow corner's slew within the tree's limit.

==================================  ============================================
Gate                                Place
==================================  ============================================
``u_cg_ldc``, ``u_cg_bis``          west mouth of the corridor
``u_cg_bank0``, ``u_cg_bank1``      corridor at the column slot, behind padding
                                    buffers, each on its bank's side
``u_cg_frame``, ``u_cg_mod``        east mouth of the corridor
==================================  ============================================

Every gate is the same number of buffer stages from the pin, so their
clock pins arrive within 150 ps of one another. A leaf tree hangs below
each gate (fanout at most 8, slew at most 0.2 ns), and the faster trees are
padded at their root to the slowest, so that every region's flops see the
same latency, and the two bank trees are padded 0.2 ns further. Each
bank's four SRAM clock pins hang on a small branch of their own, sized so
that they lead the bank's flops by about 0.45 ns. The free flops (the
sequencer, the synchronizers and the FIFO's channel half) take their own
tap at the west mouth. ``fab_clk`` gets an ordinary tree in the west strip,
built on its own from ``sg13g2_buf_2`` and up so that its pin drives one
root buffer.
``doc/trunk_plan.rst`` lists each gate's location and measured arrival.

=================================  ==========  ================================
Latency (slow corner)              Planned     Limit
=================================  ==========  ================================
pin to gate clock pins             about 0.7   spread within 150 ps
gate to flops (leaf trees)         about 1.6
bank trees behind the others       about 0.2
SRAM clock pins ahead of the       about 0.5 
bank flops
insertion to flops and SRAMs       about 2.5   2.7 ns, skew within 0.6 ns
=================================  ==========  ================================

SRAM interface
~~~~~~~~~~~~~~

At the clock slews of the SRAM branches, the SRAMs hold their data and mask
inputs for about 1.05 ns after the clock edge at the slow corner and 0.41 ns
at the fast corner, their address for about 0.94 ns and 0.39 ns, and their
enables for 0.37 to 0.50 ns and 0.18 to 0.23 ns. Data, mask and address have
negative setup times and come straight from the bank's write registers, so
those paths keep over 6 ns of setup slack. The interface therefore takes
hold from the clock tree first. The SRAM clocks lead the bank flops by about
0.5 ns when the tree is built, and the bank trees run 0.2 ns behind the
other regions, because the other regions' latest flops otherwise arrive
0.1 to 0.25 ns after the bank flops, and the SRAMs would set the skew from
below. The SRAMs are then the earliest clock pins and the bank flops among
the latest. The skew is measured on late arrivals at each corner, and the
5% OCV between an SRAM and a bank flop (about 0.1 ns at the slow corner) is
counted by the hold and setup checks instead. The SRAM branches are sized
by script. Their slew at the SRAM clock pins is about 0.2 ns at the slow
corner (0.21 ns at most in runs 18 and 20), well inside the 0.6 ns that
the pin allows.

After the lead, the data and mask pins are still short of hold by about
0.33 ns at the slow corner and 0.12 ns at the fast corner (medians in run
17), after OCV and the hold uncertainty. One ``sg13g2_dlygate4sd3_1`` (0.54 ns slow, 0.23 ns fast)
is placed in front of each SRAM data, mask and address pin when the tree is
built, and the routed hold repair adds a cell only where extraction finds a
pin still short. The enables need no cell. The routed repair covers every
other endpoint too, among them the paths into the late bank flops from other
regions and the scan chain's steps into a bank. The early SRAM clock also
gives the read path out of the SRAMs, whose clock-to-output is about 6.8 ns
at the slow corner, the same extra time.

With the SRAM clocks 0.15 ns ahead of the bank flops, as in release 1.0,
hold repair put two to five cells in front of every data and mask pin
(3,244 cells). The figures of both layouts are in the record of run 17.

Each gate's enable comes from a sequencer register at full latency into a
gate clocked at trunk latency, so the enable loses about 1.8 ns of its
cycle to that gap. The enables of ``u_cg_frame`` and ``u_cg_mod`` also cross
the macro block, but still keep several nanoseconds of slack. No timing
exception covers any enable.

Clocks, modes and constraints
-----------------------------

=========  ========================  ======================================
Clock      Period                    Source
=========  ========================  ======================================
ch_clk     8.695 ns (115 MHz)        channel PLL divider, west edge, middle
fab_clk    10 ns (100 MHz)           fabric, west edge, asynchronous
both       40 ns in scan shift       the same two pins
=========  ========================  ======================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1), constrained by ``constraints/func.sdc`` and
``constraints/shift.sdc``. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. Timing holds at slow_1p08V_125C with 5% OCV, and hold
also at fast_1p32V_m40C (with the macros' fast_1p32V_m55C view).

==========================  ==========  ================================
Interface                   Budget      Reference
==========================  ==========  ================================
AXI4-Stream in and out      4.5 ns      fab_clk
AHB-Lite in                 5.5 ns      fab_clk
AHB-Lite out, ``irq``       5.0 ns      fab_clk
``fab_rst_n``               5.5 ns in   fab_clk
``chan_*``                  3.3 ns out  ch_clk
scan ports (shift)          10 ns       shift clock
==========================  ==========  ================================

Scan uses ten chains, eight on ``ch_clk`` and two on ``fab_clk``, stitched by
location, so that no chain crosses clocks or ends on a synchronizer's
first stage.

RTL freeze
----------

The RTL is frozen at commit 74f826b, whose change set
``PARALLEL_CODEWORDS`` to 8. From then on an RTL change needs a reason from
a report, a review or a failing test, and the outline stays as derived in
the Floorplan section.

Release 1.2 change
------------------

Release 1.2 adds two register fields to release 1.1 as an engineering
change on its routed layout, with every placed cell kept where it is.

``CTRL.MARK_POLARITY`` (bit 1, reset 0) complements ``chan_bits`` for a whole
recording, for media that write marks at the other NRZI level. The bit
crosses to ``ch_clk`` through a two-stage synchronizer of its own,
``u_sequencer.u_polarity_sync``, on the free clock beside the record
synchronizer. It is not placed behind the modulator's clock gate, because
that gate is shut between recordings and would miss a value written just
before one. The modulator loads the synchronized bit into
``u_modulator.polarity_held`` with its start pulse, two ``ch_clk`` cycles
after the sequencer leaves idle and so at least one cycle after the record
synchronizer has risen. A value written with ``RECORD``, or before it,
therefore applies to the recording that ``RECORD`` starts. The held bit is
reset only by the channel reset, so a ``fab_rst_n`` during a recording leaves
its polarity alone. The complement is an XOR in front of the
``chan_bits`` output registers on the east edge, taken while the output is
valid, so the all-zero output between recordings does not change.

``REVISION`` (0x028, bits 7:0) reads 0x12. Each bit comes from its own tie
cell (``u_regs.g_revision[b].u_tie``), which no tie sharing touches. A tie
cell of the other value stands beside them, so that a later release can
change the value by editing metal and vias alone.

Release 1.1's sources, constraints and flow stay as released, so that make
rebuilds its routed layout to the byte (its DEF's checksum is in
``eco/release_1_1.sha256``). The change is a patch in ``eco/`` that make
applies to a copy of the sources. The copy is synthesized with the
release's script, and ``scripts/eco_derive.py`` compares the result with the
routed netlist to write the change as a list of cells and connections in
the routed netlist's names. ``flow/change.tcl`` applies that list to the
routed layout. It places new cells on fill sites next to their drivers and
loads, routes the new and changed nets alone, and repairs only the
change's own nets on sign-off's extraction. ``signoff/percale_enc_eco.toml``
signs the result off under the same limits, with a ``[frozen]`` table
against release 1.1's routed DEF.

