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
or draining. The stream fills an empty bank, bank 0 when both are empty,
in three phases, one after another:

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

The decision, and the disarm on an underrun, take effect at the deciding
edge, but the events wait for the output. ``RECORDED`` is raised, and
``CLUSTERS_RECORDED`` counts, at the edge that ends the last cycle of frame
123, whether the recording continues or ends. ``STOPPED`` or ``UNDERRUN``
is raised at the edge that ends the closing cycle. A ``ch_rst_n`` before
that edge cancels the event.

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
recording                              cluster that the fill logic has begun is
                                       dropped. If the fill logic has not taken
                                       its ``tlast``, beats are dropped up to and
                                       including the next ``tlast``. Other beats
                                       that the fill logic has not taken yet are
                                       kept and begin the next cluster.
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

``ch_rst_n`` is asynchronous. Its fall clears the channel domain through
the registers' asynchronous clears, and the domain leaves reset through a
reset synchronizer. The fall ends a recording without a closing cycle and
empties both banks. It reaches the outputs through the synchronizer's
clear and OR gate, the reset tree (in releases 1.3 to 1.5 also the east
repeater's clear) and the output registers' clears, so ``chan_*`` are 0
from the third rising ``ch_clk`` edge after the fall (*percale-enc ports
and registers*, section *Resets*, gives the delays). The fabric domain sees
the reset through a two-stage synchronizer whose first stage samples the
synchronizer's output as data. The register behind ``s_axis_tready`` loads
0 at the third or fourth rising ``fab_clk`` edge after the fall, and the
fabric half of the FIFO is cleared at the same edge or the next. Beats
taken before ``s_axis_tready`` falls belong to the discarded cluster.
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
0x028   REVISION            RO      [7:0] the release, from 1.2 (see
                                    *percale-enc ports and registers*)
======  ==================  ======  =========================================

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` from a register. An event and a
write of 1 to the same ``IRQ_STATUS`` bit in one cycle leave the bit set.
Status bits and events cross from the channel domain through two-stage
synchronizers, so they appear three to four ``fab_clk`` cycles late. The
toggles that carry ``STOPPED``, ``UNDERRUN`` and ``RECORDED`` are reset by
``fab_rst_n`` alone, through a reset synchronizer of their own on
``ch_clk``, so a channel reset leaves them as they are and the register
file does not mask them. The other events' toggles are cleared by a
channel reset, and the register file masks their changes while it sees the
channel in reset. A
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
In releases 1.3 to 1.5 the read path has four cycles, so a group takes 254
cycles and the encode phase 2,032 at ``P`` = 8. ``P`` changes only the
encode phase and the number of encoders.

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

Power
~~~~~

Power is stated for the sustained workload run of the testbench
(``+test=workload``, seed 1) on the final netlist at the typical corner
(typ_1p20V_25C), averaged over the whole run: reset, the first cluster's
fill and four clusters recorded back to back. That is 74,683 cycles
(649.4 us) at 8.695 ns and 75,505 cycles (547.1 us) at 7.246 ns. Sign-off
gives the power of every cell from the extracted parasitics and the run's
activity on every pin.

An SRAM spends its power on the rising edge of ``A_CLK``, and the Liberty
gives that edge's energy for each state of ``A_MEN``, ``A_WEN`` and
``A_REN``:

=======================  ==================  ===================
State at the edge        512x64 (typical)    1024x64 (typical)
=======================  ==================  ===================
Write (MEN, WEN)         80.0 pJ             110.9 pJ
Read (MEN, REN)          68.9 pJ             91.8 pJ
Write and read           91.4 pJ             118.1 pJ
Idle, or MEN low         0 to 2.1 pJ         0 to 2.1 pJ
=======================  ==================  ===================

Sign-off takes the probability of each state as the product of the three
enables' separate duties. The enables are far from independent, because
an access raises ``A_MEN`` together with ``A_WEN`` or ``A_REN`` and the
rest of the time all three are low. On the workload the product undercounts
the accesses seven to ten times. For ``u_buffer.u_bank0_macro0`` it gives
an edge a write with probability 0.0118 where 0.1131 of the edges are
writes (release 1.2), and 0.0169 against 0.1181 (release 2.0). Its
figure for that macro (0.263 mW and 0.467 mW of internal power) is the
clock pin's energy weighted by those products plus the other pins' energy,
to four digits. Run 33 in ``runs/`` gives the figures of both macros.

The project therefore counts the accesses itself. ``make signoff`` runs the
workload once more on each release's final netlist in the simulator, with
``scripts/sram_access_probe.sv`` bound to every SRAM. The probe counts each
clock edge by the state that the enables held before it, and each other
input pin's rising and falling toggles by the state of ``A_MEN``, one
change a time step. ``scripts/sram_power.py`` prices the counts from the
typical Liberty, adds the cell leakage, and compares the run with
sign-off's. Its window must be sign-off's within one cycle, and each SRAM's
clock toggles and enable duties must match sign-off's activity within 0.2%.
At 138 MHz the simulator resolves one clock crossing of the start of
recording a cycle later than sign-off's, so that run is one cycle longer.
The script stops on a missing activity file, a missing SRAM instance, an
unreadable probe line, an energy table with an index, a clock edge whose
enables changed in the same time step, and a clock glitch
(``make sram-power-bad`` shows the first three).

The power to budget for a release is sign-off's power less the internal
and leakage power that sign-off gives the SRAMs, plus the counted SRAM
power (the access, input pin and leakage energy). The switching power of
the SRAM output nets stays sign-off's. It rests on the typical corner
alone and is an estimate. The release notes and the integration notes give
each release's figure.

In run 33, every release's SRAMs make exactly the accesses of four
clusters on the workload, the counts of section *SRAM power* of release
2.0. Releases 1.1
to 1.4 make 57,808 writes and 16,832 reads (14,452 and 4,208 a cluster),
release 2.0 makes 30,160 and 23,776 (7,540 and 5,944). The access energy
per cluster is therefore the estimate's (1.446 uJ and 1.382 uJ), and the
difference from the estimate comes from two terms that are left out of
it:

=====================  ==========  ==========  ==========  =========  ==========
Release                Estimate    Access      Pins and    Counted    Difference
                                               leakage
=====================  ==========  ==========  ==========  =========  ==========
1.1, 1.2 (115 MHz)     9.79 mW     8.909 mW    0.982 mW    9.891 mW   +1.0%
1.3, 1.4 (138 MHz)     11.75 mW    10.574 mW   1.171 mW    11.745 mW  0.0%
2.0 (115 MHz)          9.36 mW     8.514 mW    0.496 mW    9.010 mW   -3.7%
=====================  ==========  ==========  ==========  =========  ==========

The estimate spreads a cluster over its 16,988 cycles of drain, and the
workload's window adds the reset and the first fill to four of them
(67,952 cycles), so its access power is 9.0% lower at 115 MHz and 10.0%
at 138 MHz. The input pins' toggles, which the estimate leaves out, add
back 0.98 mW, 1.17 mW and 0.49 mW. The estimate at 138 MHz is the same
energy per cluster over 16,988 cycles of 7.246 ns (123.1 us).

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


Release 1.3 speed grade
-----------------------

Release 1.3 is a speed grade of release 1.1 for drives that record at 1.2
times the channel rate. ``ch_clk`` runs at 138 MHz (7.246 ns), and the
output is still 12 channel bits a cycle and one frame per 137 cycles, so
the channel carries 1,656 Mb/s. Release 1.1's function, ports and pins
are kept, so a chip can take either grade in the same place. The grade is
a new layout on release 1.1's floorplan, signed off by
``signoff/percale_enc_fast.toml`` under the locked limits in
``signoff/percale_enc_fast.limits.toml``. ``CTRL.MARK_POLARITY`` and
``REVISION`` of release 1.2 are not part of it. Release 1.4 adds them
(section *Release 1.4 change*).

Clock and period budgets
~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ======================  ======================
Clock                          Release 1.1             Release 1.3
=============================  ======================  ======================
``ch_clk``                     8.695 ns (115 MHz)      7.246 ns (138 MHz)
``ch_clk`` setup uncertainty   0.261 ns                0.217 ns
Hold uncertainty               0.05 ns                 0.05 ns
``fab_clk``                    10 ns (100 MHz)         10 ns (100 MHz)
Scan shift                     40 ns (25 MHz)          40 ns (25 MHz)
Channel rate                   1,380 Mb/s              1,656 Mb/s
=============================  ======================  ======================

The corners, the 5% OCV, the port budgets in ns, the pins with their
layers, places and order, the outline (2,745.0 x 1,372.5 um), the grid and
the routing layers are release 1.1's.

The period is 1.449 ns shorter and the setup uncertainty 0.044 ns smaller,
so every one-cycle ``ch_clk`` path loses 1.405 ns of slack. The budgets that the
period sets are derived below at the slow corner, with ``T`` the period and
``U`` the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - Budget (ns)
     - Rule
     - 115 MHz
     - 138 MHz
   * - One cycle
     - ``T - U``
     - 8.434
     - 7.029
   * - SRAM read, clock to capture
     - ``2T - U`` (one cycle at 115 MHz)
     - 8.434
     - 14.275
   * - Read-back buses
     - ``T - U`` less the bank flops' late launch of about 0.2
     - 8.23
     - 6.83
   * - LDC remainder enables
     - ``T - U``
     - 8.434
     - 7.029
   * - DC decision loop
     - ``T - U``
     - 8.434
     - 7.029
   * - Gate enables
     - ``T - U`` less about 1.8 between full and trunk latency
     - 6.63
     - 5.23
   * - ``chan_*``, clock to output and wire
     - ``T - U`` less the 3.3 budget, from the mean clock arrival
     - 5.134
     - 3.729
   * - Clock crossings
     - maximum delay
     - 8.0
     - 6.0
   * - ``ch_rst_n``
     - maximum delay
     - 8.0
     - 6.0
   * - ``fab_rst_n`` into ``ch_clk``
     - maximum delay
     - 8.0
     - 7.0

The SRAMs' clock to ``A_DOUT`` is 6.42 to 6.64 ns at the slow corner, about
6.9 ns with the derate. With a capture flop's setup of about 0.15 ns, one
cycle would leave about -0.02 ns at 138 MHz, and two cycles leave about
7.2 ns. The read-back buses (256 bits to the frame builder, 64 bits into
the LDC encoder) cross up to 1.6 mm and keep one full cycle. The DC
decision, planned at 4 to 6 ns of logic, stays a one-cycle loop. Release
1.1's worst gate enable (+4.94 ns at ``u_cg_frame``) keeps +4.01 ns in
the grade (run 27), so the enables need no change.

First timing at 138 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Run 24 timed release 1.1's routed layout at 7.246 ns on sign-off's
extraction. 256 endpoints failed, with a worst slack of -1.171 ns and a
TNS of -50.6 ns:

====================================================  =========  ========
Class                                                 Endpoints  Worst ns
====================================================  =========  ========
``fab_rst_n`` into its channel synchronizer           1          -1.171
LDC remainder enables                                 165        -0.700
RS remainder loop                                     37         -0.681
RS parity bytes                                       9          -0.594
``read_byte_q`` select into the LDC encoder           13         -0.546
SRAM captures                                         9          -0.075
Frame builder from the channel reset synchronizer     22         -0.068
====================================================  =========  ========

Release 1.1's RTL synthesized and placed at 7.246 ns gave 30,471 cells
and 721,405 um2 of placed cells. At placement (ideal clocks, with OCV, the
uncertainty and scan) 513 endpoints failed: the 512 SRAM captures, to
-0.354 ns, and ``fab_rst_n``. Routed and timed on sign-off's extraction,
only ``fab_rst_n`` failed (-0.697 ns). The SRAM captures kept +0.08 ns, the
FIFO read side into the LDC fill data +0.23 ns, and the LDC enables +0.39
ns on the router's extraction. The grade changes the RTL for the SRAM
reads and the LDC enables, bounds ``fab_rst_n`` on its own, and leaves the
other classes to synthesis and placement at the new period. The grade's
first layout then showed one more class, the channel reset's release into
the east strip, which is fixed in the RTL as well (see `Reset
repeaters`_ below and run 25).

Two-cycle SRAM reads
~~~~~~~~~~~~~~~~~~~~

Each macro's word is captured at the second ``ch_clk`` edge after its
read, and no macro is accessed in the cycle after a read. The buffer map
already spaces the reads. Consecutive rows of a group of ``P`` codewords
lie in consecutive macros, so the encode phase still reads one row a
cycle while each macro is read at most every fourth cycle, and a frame
makes its five drain reads in 137 cycles. The read pipelines of the LDC
encoder and of the frame builder are each one stage longer. Latency
therefore moves, but stays inside the bounds that *percale-enc ports and
registers* gives (``chan_valid`` within 64 cycles of a start, the decision
in the first cycle of frame 123).

The grade's functional constraints set a multicycle path of 2 for setup
and 1 for hold from the macros' clock pins to their capture registers,
and on no other path. Hold is checked at the read edge, as for a
one-cycle path.

Static timing cannot tell a capture at the first edge from one at the
second, so two assertions in ``percale_bank`` check the scheme in every
bench run. ``a_read_spacing`` checks that no macro is accessed in the
cycle after a read, and ``a_capture_edge`` that each capture register
loads exactly two edges after its macro's read. Both run on the free
clock, because the bank's clock is gated off during a reset. The kit's
macro model gives the new word at the read edge, so the grade's bench and
gate-level runs use a model of its own
(``fast/sim/RM_IHPSG13_1P_512x64_c2_bm_bist.sv``) that drives a wrong word
on ``A_DOUT`` until the second edge after a read. The word is wrong, not
unknown, because the testbench is two-state. The bad cases
``tests/cases/fast_capture_first_edge.patch`` (capture at the first edge)
and ``tests/cases/fast_read_back_to_back.patch`` (a drain read in the cycle
after the previous one) must fail the bench.

The Liberty gives the SRAMs no minimum cycle time, only a 0.4 ns minimum
clock pulse width, so back-to-back writes to one macro at 7.246 ns (the
BIS phase writes one macro in consecutive cycles) are not checked by
timing.

LDC enables
~~~~~~~~~~~

In release 1.1 an LDC encoder's valid flag (``u_ldc.read_byte_valid``)
reaches the enables of all 8 x 256 remainder registers. That is its worst
path at 115 MHz (+0.705 ns) and -0.700 ns at 138 MHz (run 24). A
remainder register loads on absorb or shift, and shift contains the write
step, whose pipeline-empty term was built from the same flag, together
with clear and discard. A copy of the flag alone would therefore leave
the whole fan-out behind one more gate. In the grade each of the 8
codeword encoders has its own registered absorb and shift controls,
computed a cycle early from their next-state terms, and the
pipeline-empty term no longer reads the valid flag. Each encoder's
control registers are placed with its 256 loads.

Reset repeaters
~~~~~~~~~~~~~~~

In release 1.1 the channel reset synchronizer's one register drives every
``ch_clk`` reset pin of the block from the west strip. At 138 MHz its
release missed recovery in the east strip by 0.614 ns after the tree (run
25). In the grade, the synchronizer drives two repeaters,
``u_ch_reset_west`` and ``u_ch_reset_east`` (``percale_reset_repeat``), one
placed in each strip. Each is reset by the synchronizer's output and
releases one edge after it, so the units of both strips leave reset in
the same cycle, one cycle later than in release 1.1. The crossings into
the fabric domain still start at the synchronizer itself. In test mode a
repeater passes ``ch_rst_n`` through, as the synchronizer does.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Release 1.1 bounds both clock crossings and ``ch_rst_n`` at 8.0 ns, which
is under either of its periods but over 7.246 ns. The grade bounds them at
6.0 ns with ``-ignore_clock_latency``, under one ``ch_clk`` cycle, so that
the bits of a Gray pointer land within one destination cycle of each
other. On ``ch_rst_n`` the bound times only the pin's rise into the reset
synchronizer's clear pins, in place of their recovery check. The timer
follows no clear arc, so the fall ends at those pins, and nothing in the
constraints bounds its way on to ``chan_*``. ``make reset-latency`` and its
release targets time that way with the clear arcs on each routed layout
(*percale-enc ports and registers*, section *Resets*). No layout can bring
``chan_*`` to 0 in the cycle in which ``ch_rst_n`` falls when the fall
comes late in it.

``fab_rst_n`` is a single level into its channel synchronizer, with no
partner bit. Its input budget ends 5.5 ns after the fabric registers' mean
clock arrival, about 0.71 ns after the edge at the pin, and the
synchronizer's first stage needs 0.36 ns of setup, so 6.57 ns are spent
before any wire and no layout can meet 6.0 ns. It is bounded at 7.0 ns,
which is still under one ``ch_clk`` cycle.

Clock tree
~~~~~~~~~~

The trunk, the six regional gates and the SRAM clock lead carry over from
release 1.1, and the clock targets stay in ns. Scaled to the period they
would become 2.25 ns of insertion and 0.50 ns of skew, which release 1.1's
tree misses by construction.

========================================  ========================
Target                                    Limit (both grades)
========================================  ========================
Insertion delay, flops and SRAMs          at most 2.7 ns
Skew, SRAMs included                      at most 0.6 ns
Regional gate clock pins                  within 150 ps
``ch_clk`` flops behind a regional gate   at least 90%
Gate enables, setup with OCV              met, with no exception
========================================  ========================

With two-cycle reads the lead no longer buys read time, and it serves the
SRAMs' input hold alone. At the slow corner the data and mask pins need
about 1.05 ns of hold, which the lead, the bank trees 0.2 ns behind the
other regions and one ``sg13g2_dlygate4sd3_1`` (0.54 ns slow) in front of
each data, mask and address pin cover, as in release 1.1. The lead is
sized for that alone at 0.45 ns (``macro_clock_lead`` in
``fast/flow/config.tcl``), the least that keeps one delay cell on nearly
every pin. Run 25 laid the grade out with three leads:

=========  ====================  ============  ===========================
Lead (ns)  Skew after tree (ns)  Routed skew   Data and mask pins with two
                                 (ns)          or more delay cells
=========  ====================  ============  ===========================
0.5        0.617                 0.545         50 of 1,024
0.45       0.556                 0.552         121 of 1,024
0.4        0.518                 0.459         827 of 1,024 (+5,512 um2)
=========  ====================  ============  ===========================

A lead shorter still costs hold cells by the thousand, as release 1.0's
0.15 ns did (3,244), and a longer one spends the skew that the target
allows, since the lead is part of it.

Skew is measured once the tree is built, before routing, on the flow's
estimates, and again on the routed layout by the clock report on
sign-off's extraction, both at the slow corner. Release 1.1's figures are
those of its routed layout in run 23.

==================  ==================================  ==================================
Slow corner         Insertion (limit 2.7 ns)            Skew (limit 0.6 ns)
==================  ==================================  ==================================
Release 1.1         2.568 ns                            0.575 ns
Grade, after tree   2.431 ns (run 26, flow)             0.546 ns (run 26, flow)
Grade, routed       2.546 ns (run 27)                   0.544 ns (run 27)
==================  ==================================  ==================================

Area
~~~~

The grade keeps release 1.1's outline, so its standard cells (fill and
decap aside, spares included) must fit in 56% of the core less the
macros' area. ``fast/flow/config.tcl`` holds the figure as
``area_budget``.

=====================================  ============
Quantity                               um2
=====================================  ============
Core (2,684.6 x 1,311.7 um)            3,521,390
56% of the core                        1,971,978
Macros                                 1,200,819
Standard cells, at most                771,159
Release 1.1, routed                    739,843
Room above release 1.1                 31,316
=====================================  ============

The room must hold the spare cells, the enable copies and the extra repair
of the shorter period. Release 1.0's 772,633 um2 would not fit. The
grade's first placement reports against this budget: 721,405 um2 placed
with release 1.1's RTL (run 24), and 734,841 um2 placed and 756,169 um2
routed for the grade as released (runs 26 and 27).

Spare cells
~~~~~~~~~~~

About 1% of the cells are spares for later metal-only changes, in small
groups on a grid through the west strip, both pin channels and the east
strip. Larger groups stand beside the register file, the sequencer and
the channel output registers, which together hold release 1.2's change
(4 flops, 28 gates, 16 ties and one repeater). The kinds follow that
change: flops with reset, inverters, buffers, NAND, NOR, AND, XOR, AOI,
OAI, A21O, MUX2 and ties of both values.

Spare inputs are tied and their outputs left open. Spares sit outside the
scan chains. Every spare flop is clocked, so that the timer sees no
unclocked register, and the flops near the sequencer hang on the free
``ch_clk``, so that a synchronizer can be built from them. The corridor
takes no spare. ``fast/spare_cells.txt`` lists every spare with its kind,
name and location. Release 1.2's register field change of run 27 maps
onto the spares nearest to where each of its cells went in release 1.2.
Its 49 cells (4 flops, 28
gates, 16 ties and the repeater) take 53 of the 301 spares, since a
three-input gate takes two, at 46.0 um on average and 162.6 um at most
from their places in release 1.2 (``make fast-spare-map``, run 27). The
grade places its units anew, so the distances overstate what a change of
its own would cost.

Sources and build
~~~~~~~~~~~~~~~~~

Release 1.1's ``rtl/``, ``constraints/`` and ``flow/config.tcl`` stay as
released, because its DEF checksum and release 1.2's change depend on
them. The grade adds its own files beside them:

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``fast/design.json``                        release 1.1's RTL list, with ``fast/rtl/`` in place of
                                            the modules that the grade changes
``fast/rtl/``                               ``percale_bank``, ``percale_buffer``, ``percale_enc``,
                                            ``percale_frame_builder`` and ``percale_ldc_encoder``,
                                            under their release 1.1 module names, and the
                                            grade's own ``percale_reset_repeat``
``fast/sim/``                               the two-cycle SRAM model for the bench and gate runs
``fast/tb/``                                an extra testbench that aborts a cluster in its encode
                                            phase and records the next one
``fast/constraints/func.sdc``               functional constraints (shift mode uses release
                                            1.1's ``constraints/shift.sdc``)
``fast/flow/config.tcl``                    layout settings, read after ``flow/config.tcl``
``fast/flow/release_1_1_pins.tcl``          pins, written by ``scripts/pin_script.py`` from
                                            release 1.1's routed DEF
``fast/spare_cells.txt``                    spare cells
``signoff/percale_enc_fast.toml``           sign-off configuration, with the locked
                                            ``signoff/percale_enc_fast.limits.toml``
==========================================  ===================================================

A shared flow script can take a new setting only while release 1.1's DEF
still matches ``eco/release_1_1.sha256``.

``make fast-TARGET`` runs any target of the Makefile on the grade, for
example ``make fast-final`` for its layout in ``build/percale_enc_fast/``
and ``make fast-handoff`` for its hand-off views in
``build/handoff_fast/``. ``make fast-pins`` checks the pin script against
release 1.1's routed layout. ``make signoff-fast`` signs the grade off and
runs the project's own checks on it. ``make signoff`` runs every
configuration, the release 1.4 change's among them (section *Release 1.4
change*).

Release 1.4 change
------------------

Release 1.4 brings release 1.2's register fields and the sequencer mend
(section *Sequencer mend*) to the 138 MHz grade. It is an engineering
change on release 1.3's routed layout, made exactly as release 1.2 is made
on release 1.1's (section *Release 1.2 change*). Every placed cell of
release 1.3 keeps its master, place and orientation, and the outline,
pins, pin order and LEF pins stay, so a chip placed around release 1.3
takes release 1.4 in the same place. The added cells and their wiring
make a new set of base masks. Release 1.3's spare cells cannot hold the
mend, so the change leaves them as they are, unused.

``CTRL.MARK_POLARITY`` (bit 1, reset 0) complements ``chan_bits`` for a
whole recording, and ``REVISION`` (0x028) reads 0x14. The polarity crosses
to ``ch_clk`` through its own two-stage synchronizer
(``u_sequencer.u_polarity_sync``) on the free clock beside the record
synchronizer. The modulator loads it into ``u_modulator.polarity_held`` at
its registered start pulse ``u_modulator.start``, three ``ch_clk`` cycles
after the sequencer leaves idle and one cycle later than release 1.2. The
release's register patch has loaded it there since its first layout, and
it is kept so that the window for a write just before a start stays as
released. The pulse comes many cycles before the first ``chan_valid``, so
a value written together with ``RECORD`` still applies to that recording.
The function at the ports is otherwise release 1.2's, and the latencies
are release 1.3's, except those of the ending events, which follow the
output (section *Sequencer mend*).

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The sources are a copy of release 1.3's (``rtl/`` and ``fast/``) with the
patches in ``eco_fast/`` applied. ``bench.patch``, ``design.patch``,
``model.patch`` and ``rtl.patch`` add the register fields, and
``events.patch`` adds the mend, the same change as release 1.2's. Release
1.3's sources stay as released.

The release has its own functional constraints,
``eco_fast/constraints/func.sdc``: release 1.3's, with a 10.0 ns bound from
``fab_rst_n`` to the clear pins of ``u_event_reset_sync``
(``u_event_reset_sync.*/RESET_B``), as in release 1.5. Release 1.3 bounds
``fab_rst_n`` at 7.0 ns (section *Crossings and resets*), and that bound
leaves no margin for the new synchronizer's clear pins. One ``fab_clk``
period is enough, because the synchronizer's second stage holds its
registers in reset for a ``ch_clk`` cycle after the first stage releases,
whatever the first stage resolves to. The layout settings,
``eco_fast/flow/config.tcl``, are release 1.3's with these constraints.
The change stage reads release 1.3's constraints (``change_start_sdc``)
until the new cells exist, because the added bound names cells that
release 1.3's layout does not have.

Derivation and layout
~~~~~~~~~~~~~~~~~~~~~

The copy is synthesized at 7.246 ns with the release's constraints, and
``scripts/eco_derive.py`` compares the result with release 1.3's routed
netlist, with release 1.2's options and two more:

- ``--ignore 'spare_*'`` leaves release 1.3's 388 spare instances (the 301
  spare cells and their input ties) out of the comparison.
- ``--buffer-crowded`` passes a start net that the change would load
  beyond the fanout limit of 8 to the change's repair, which buffers it.
  ``u_regs.word_address[0]`` takes a ninth load.

``flow/change.tcl`` applies the list. It places the new cells in release
1.3's free rows next to their drivers and loads, routes the new and
changed nets alone, and repairs only the change's own nets on the
extracted wires. The ten new registers are scan flops, stitched into the
chains beside their neighbours: ``frame_last``, ``recorded_pending``,
``stop_pending``, ``underrun_pending``, the two stages of
``u_event_reset_sync``, ``mark_polarity``, ``polarity_held`` and the two
stages of ``u_polarity_sync``. Each ``REVISION`` bit comes from its own
tie cell, with a tie of the other value placed beside it, so that a later
release can change the value in metal.

``make fast-change`` builds release 1.4 into ``build/percale_enc_fast_eco/``
after checking release 1.3's DEF against ``eco/release_1_3.sha256``, and
its DEF's checksum is in ``eco/release_1_4.sha256``.
``signoff/percale_enc_fast_eco.toml`` signs it off under the locked limits
in ``signoff/percale_enc_fast_eco.limits.toml``, which are release 1.3's,
with a ``[frozen]`` table against release 1.3's DEF that keeps its ports,
pins, pin order, outline and placement, and with the goals of release 1.2:
no cell moved or removed, at most 150 cells added and at most 500 nets
rerouted. Its testbench is release 1.2's bench patch with REVISION 0x14,
run beside the grade's extra testbench and the event testbench with the
grade's SRAM model. ``flow/change.tcl`` also makes release 1.2, so a new
setting in it must leave release 1.2's DEF at the checksum in
``eco/release_1_2.sha256``. The scripts of the release's earlier
metal-only layout (``flow/metal_*.tcl``, ``flow/metal_wires.py``,
``scripts/spare_assign.py``, ``scripts/spare_usage.py`` and
``scripts/metal_picture.py``) stay in the tree outside the build, and
``make fast-change`` at commit 2717681 runs them.

Release 2.0 compact derivative
------------------------------

Release 2.0 is a smaller derivative of release 1.2 for chips whose die is
cost-bound. It keeps release 1.2's function at 115 MHz and holds the
transpose buffer in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, two
a bank, in place of eight 512x64 macros, inside a smaller outline. Its
level is ``percale_enc_compact``, signed off by
``signoff/percale_enc_compact.toml`` under the locked limits in
``signoff/percale_enc_compact.limits.toml``. Every target of release 1.1
holds unchanged: the clocks and modes, the port budgets, the
uncertainties and 5% OCV at both corners, the clock targets in ns, 3%
static IR drop per rail, Metal1 to Metal5 for signals and 137 cycles a
frame. Clocks, modes, ports, regional gates and crossings keep release
1.1's names, and ``P`` stays 8.

``CTRL.MARK_POLARITY`` and ``REVISION`` are part of the derivative's RTL.
Release 1.2's RTL and model patches (the register file, the polarity
synchronizer on the free ``ch_clk``, the modulator's load at each start
and the complement in front of the output registers) are applied to the
derivative's copy of the sources, and ``REVISION`` reads 0x20 from tie
cells that a metal edit can change. Everything seen at the ports and
registers is release 1.2's, the stream's pace in the raw phase included,
so release 1.2's bench patch with REVISION 0x20 runs on the locked
testbench unchanged.

SRAM macros
~~~~~~~~~~~

The figures below come from the kit's LEF of both macros and from their
Liberty views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C. Read
delays are for a rising ``A_DOUT`` at the slow corner and the tree's
0.23 ns clock slew, interpolated between the table's rows.

=========================================  ====================  ====================
Quantity                                   512x64 (release 1.1)  1024x64 (release 2.0)
=========================================  ====================  ====================
Size                                       784.48 x 191.34 um    784.48 x 336.46 um
Area                                       150,102 um2           263,946 um2
Macros in the block, their area            8, 1,200,819 um2      4, 1,055,785 um2
Words, address bits                        512, 9                1,024, 10
Signal pins, all on one long edge          348                   350
Clock to ``A_DOUT``, 5 fF load             6.49 ns               7.36 ns
Clock to ``A_DOUT``, 0.8 to 64 fF load     6.47 to 6.61 ns       7.34 to 7.48 ns
Write energy, typical corner               80.0 pJ               110.9 pJ
Read energy, typical corner                68.9 pJ               91.8 pJ
Leakage, typical corner                    0.40 uW               0.79 uW
=========================================  ====================  ====================

The setup and hold tables of every input pin are the 512x64's to within
4 ps at the slow and fast corners (6 ps at typical), so release 1.1's
input-hold plan carries over: the SRAM clock lead, the bank trees behind
the other regions, and one ``sg13g2_dlygate4sd3_1`` in front of each data,
mask and address pin, 552 cells in place of 1,096. Each macro sits behind
``percale_sram`` with a 10-bit address, ``A_BIST_*`` tied off and
``A_DLY`` tied to 1.

Transpose map
~~~~~~~~~~~~~

Each bank is two macros, 1,024 words of 128 bits. Codeword ``c`` belongs
to quad ``u = c / 4`` (0 to 15) and row ``r`` to pair ``p = r / 2`` (0 to
123), so frame ``p`` records pair ``p``. A 64-bit slot holds one pair of
one quad, with row ``r`` of codeword ``c`` in byte ``2(c mod 4) + (r mod
2)`` of the slot. Slot ``(p, u)`` lies in macro ``(p + u) mod 2`` at
address ``8p + u / 2``. Pairs 0 to 123 take addresses 0 to 991, and frame
``p``'s 128 LDC bytes are addresses ``8p`` to ``8p + 7`` of both macros.

It helps to read an address as one 128-bit row word with macro ``p mod
2`` in bits 63:0 and the other macro in bits 127:64. Address ``8p + a``
then holds codewords ``8a`` to ``8a + 7`` of rows ``2p`` and ``2p + 1`` in
codeword order, row ``r`` of codeword ``c`` in byte ``2(c mod 8) + (r mod
2)``. The even bytes are row ``2p`` and the odd bytes row ``2p + 1``. The
two macros change places between even and odd pairs, so every access of a
whole row word, read or write, exchanges the macros' halves when ``p`` is
odd.

The 372 BIS bytes take addresses 992 to 1016, 15 a word (five frames), and
are never exchanged. BIS byte ``s`` is byte ``q = s mod 15`` of address
``992 + s / 15``, which is lane ``q`` of macro 0 for ``q`` below 8 and
lane ``q - 8`` of macro 1 otherwise. Lane 7 of macro 1 in these words and
addresses 1017 to 1023 are not used. A frame's three BIS bytes, ``3f`` to
``3f + 2``, are bytes ``3(f mod 5)`` to ``3(f mod 5) + 2`` of address
``992 + f / 5``, so they never straddle two words, though they can span
both macros (frame 2 takes bytes 6 to 8).

Each access of the fill and the drain is listed below, with ``u = c / 4``
for a raw beat.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 14 16 16

   * - Access
     - Kind
     - Address
     - Macro
     - Bytes written
     - Pace
   * - Raw phase, beat ``k`` of codeword ``c``, lanes 0 and 1 (rows
       ``4k`` and ``4k + 1``)
     - write
     - ``16k + u / 2``
     - ``u mod 2``
     - ``2(c mod 4)`` and ``2(c mod 4) + 1``
     - one beat a cycle
   * - The same beat, lanes 2 and 3 (rows ``4k + 2`` and ``4k + 3``)
     - write
     - ``16k + 8 + u / 2``
     - the other
     - the same two
     - in the same cycle
   * - Encode phase, group ``g`` (codewords ``8g`` to ``8g + 7``), pair
       ``p`` = 0 to 107
     - read
     - ``8p + g``
     - both
     -
     - every second cycle
   * - Parity, group ``g``, pair ``p`` = 108 to 123
     - write
     - ``8p + g``
     - both
     - all 16
     - every second cycle
   * - BIS phase, byte ``s``
     - write
     - ``992 + s / 15``
     - 0 if ``s mod 15`` < 8, else 1
     - ``(s mod 15) mod 8``
     - one byte a cycle
   * - Drain, frame ``f``
     - read
     - 17 reads, below
     - both
     -
     - 17 in 137 cycles

A raw beat carries rows ``4k`` to ``4k + 3`` of one codeword, which are
pairs ``2k`` and ``2k + 1`` of its quad and so lie in different macros.
Each beat is therefore one write cycle with two bytes in each macro under
the bit mask, and the stream is taken at its full pace as in release 1.2.

Group ``g`` of the encode phase is quads ``2g`` and ``2g + 1``, which lie
in different macros at the same address. One read of both macros gives
rows ``2p`` and ``2p + 1`` of the whole group. The encoders take row
``2p`` in the cycle after the read is captured and row ``2p + 1``, held
for a cycle, in the next, so they still take a row a cycle. The 32 parity
rows leave the encoders a row a cycle and are written in pairs, one
128-bit word with every byte enabled in every second cycle. A group takes
216 + 5 + 32 = 253 cycles, 2,024 for the cluster, as in release 1.1.

A frame makes seventeen 128-bit reads, in the order of release 1.1's
frame builder (picket 0, BIS, pickets 1, 2 and 3):

=====  ====================  ==================================================
Read   Address               Bytes used
=====  ====================  ==================================================
1-4    ``8f`` to ``8f + 3``  even bytes, picket 0 (row ``2f``, codewords 0 to 31)
5      ``992 + f / 5``       BIS bytes ``3f`` to ``3f + 2``
6-9    ``8f + 4`` to         even bytes, picket 1 (row ``2f``, codewords 32 to
       ``8f + 7``            63)
10-13  ``8f`` to ``8f + 3``  odd bytes, picket 2 (row ``2f + 1``, codewords 0
                             to 31)
14-17  ``8f + 4`` to         odd bytes, picket 3 (row ``2f + 1``, codewords 32
       ``8f + 7``            to 63)
=====  ====================  ==================================================

A row read exchanges the two macros' halves when ``f`` is odd. The BIS
read never does, so the exchange follows the kind of read and not an
address bit. Reading each row address twice costs 16 macro reads a frame
more than a 64-byte hold register in the frame builder would, and saves
its 512 flops. The read bus from each bank to the frame builder is 128
bits wide, and the LDC encoder takes the same 128 bits.

For example, frames 0, 1, 5 and 123 read as follows:

=====  ==============  ===================  ============  ========================
Frame  Row addresses   Bits 63:0 of a row   BIS address   BIS bytes ``s`` (word
                       word from                          bytes, macro lanes)
=====  ==============  ===================  ============  ========================
0      0 to 7          macro 0              992           0 to 2 (0 to 2, macro 0
                                                          lanes 0 to 2)
1      8 to 15         macro 1, exchanged   992           3 to 5 (3 to 5, macro 0
                                                          lanes 3 to 5)
5      40 to 47        macro 1, exchanged   993           15 to 17 (0 to 2, macro
                                                          0 lanes 0 to 2)
123    984 to 991      macro 1, exchanged   1016          369 to 371 (9 to 11,
                                                          macro 1 lanes 1 to 3)
=====  ==============  ===================  ============  ========================

To follow one byte through, take row 10 of codeword 13 (quad 3, pair 5).
It arrives in lane 2 of beat 704 (codeword 13, ``k`` = 2), and the raw
write puts it in slot (5, 3), byte 2 of macro 0 at address 41. Encode
group 1 reads address 41 as ``8p + g`` for ``p`` = 5. Frame 5 reads
address 41 as its second read, exchanges the halves because 5 is odd, and
finds the byte at byte 10 of the row word, ``2(13 mod 8)``, which is byte
13 of picket 0.

A bank is either filling or draining, never both, and the three fill
phases run one after another, so each macro's single port sees at most
one access a cycle.

Fill and drain
~~~~~~~~~~~~~~

A cluster fills in about 3,980 + 2,024 + 380 = 6,384 cycles (raw phase at
the stream's full pace, encode phase, BIS phase with its commit), as in
release 1.1, against a drain of 124 x 137 = 16,988 cycles. The decision
point falls 16,851 cycles into the drain, so a bank that starts to fill
when the other starts to drain is committed long before it. The raw phase
writes one beat a ``ch_clk`` cycle, faster than the stream can deliver at
100 MHz, so ``s_axis_tready`` stays high through the raw phase while the
FIFO has room, as in release 1.2.

SRAM read
~~~~~~~~~

At the 5 fF load of a capture register beside the pins, the 1024x64's
clock to ``A_DOUT`` is 0.87 ns longer than the 512x64's, about 0.91 ns
with the 5% derate. Release 1.1's capture paths kept +1.330 ns at the
slow corner with the SRAM clock lead (run 20), so the derivative's
one-cycle read is expected to keep about +0.42 ns.

The derivative reads in one cycle, as release 1.1 does, with every
``A_DOUT`` bit captured by a register beside the macro's pins at the next
edge and the 128-bit word crossing to the frame builder (and the LDC
encoder) in a later, full cycle. If the capture paths on the trial
layout below show less than +0.3 ns at the slow corner with OCV, the
derivative takes release 1.3's
two-cycle read instead (section *Two-cycle SRAM reads*): a multicycle
path of 2 for setup and 1 for hold from the macros' clock pins to their
capture registers alone, in constraints of the derivative's own, no
access to a macro in the cycle after its read, the assertions
``a_read_spacing`` and ``a_capture_edge``, and a macro model that drives
a wrong word on ``A_DOUT`` until the second edge. The map allows it,
because the encode phase reads every second cycle, parity writes start
after the read path has emptied, and the drain's 17 reads fit in 137
cycles with a free cycle after each.

The choice depends on the SRAM clock lead, which exists only once the
tree is built. At placement with ideal clocks the same paths show about
+0.3 ns, so a choice made there could flip on placement noise. The choice
is therefore made on a trial layout after the clock tree, with propagated
clocks, at the slow corner with OCV, before RTL freeze. At placement the
lead may be modelled as clock latency on the four ``A_CLK`` pins. The
choice is taken on the trial layout, see the run record.

Floorplan
~~~~~~~~~

The die is a 2:1 rectangle, long side east-west, with a 30 um ring
margin. Its outline is frozen at the derivative's RTL freeze from its own
routed standard-cell area (fill and decap aside), so that the standard
cells and the four macros fill 56% of the core, as in release 1.1. The
routed area is estimated at about 720,000 um2, release 1.1's 739,843 um2
less half of the bank logic and SRAM input hold cells, plus the spares:

=====================================  =============================
Quantity                               Value (estimate)
=====================================  =============================
Routed standard-cell area              about 720,000 um2
Macro area (4 x 784.48 x 336.46 um)    1,055,785 um2
Core at 56%                            about 3,171,000 um2
Die                                    about 2,608 x 1,304 um
Core                                   about 2,548 x 1,244 um
=====================================  =============================

The die height ``H`` solves (2H - 60)(H - 60) = core area. The die is
about 3.40 mm2, 10% below release 1.1's 3.77 mm2.

The specification's limit on the die is 3,470,000 um2, which 56% gives
with 756,169 um2 of routed standard cells (release 1.3's, spares
included) and these macros, with a core of 3,235,631 um2 and a die of
2,634.0 x 1,317.0 um. The derivative's routed standard-cell area must therefore
stay at or below 756,169 um2. Release 1.0's 772,633 um2 would need a die
of about 3,500,000 um2 and would not fit. The derivative's first
placement reports its area against 756,169 um2.

Each bank is one row of two macros, 2 x 784.48 um with a 40 um slot
between them, centred east-west. Bank 0 is placed R0 (N, pins down) flush
with the core's north edge and bank 1 MX (FS, pins up) flush with its
south edge, so both face the middle band. The middle band, about 571 um
high at the estimated core, holds bank 0's pin channel, a 40 um corridor
on the die's centre line and bank 1's pin channel, about 265 um each. The
west and east strips are about 470 um wide.

=================  ==========================================================
Region             Contents
=================  ==========================================================
west strip         register file (north), stream FIFO (south), stream input,
                   LDC and BIS encoders, sequencer
pin channel 0, 1   each bank's write and capture registers and SRAM input
                   delay cells
corridor           the clock trunk, its buffers, the bank gates and the
                   repeaters of control lines that cross the middle band only
east strip         frame builder and modulator, output registers at the
                   middle of the east edge
=================  ==========================================================

Data flows west to east along the middle band. The stream input and the
LDC encoder sit at the channels' west mouths, and the frame builder at
their east mouths beside the modulator. Where a strip is short of room,
its units may extend into the channel ends, but the corridor takes no
other cell.

Pins keep release 1.1's sides and order, at new places spread over edges
that are shorter than release 1.1's. ``ch_clk`` sits at the middle of the
west edge, the AHB ports and ``irq`` in the west's upper third, the stream
in its lower third, ``fab_clk`` and the resets on the west, the channel
outputs in the middle of the east edge, and the scan and test pins on the
south edge. The west
edge carries 133 pins, the AHB ports at about 4.7 um pitch. The abstract
is new, and the integration notes say what moved.

The grid is a ring and straps on TopMetal1 and TopMetal2, Metal1 rails
along the rows, and Metal5 straps over the macros that cross their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, every macro supply on ``VDD``
and ``VSS``. Every TopMetal2 line stays under 5 um wide, or keeps 5 um to
a parallel neighbour (the kit's TM2.bR). Static IR drop is held to 3% per
rail. Signals use Metal1 to Metal5.

The table gives the standard-cell area of run 32's routed layout by unit
and region, as ``make region-area-compact`` reads it from the routed
database. A cell counts in the region that holds its centre, and the
density is the cell area over the region's area, since no region contains
a macro. Fill is left out and the two antenna diodes are counted, so the
total is the routed cell area of 675,222 um2. Synthesis keeps
hierarchical names only on registers and kept cells, so each of its
21,781 unnamed cells is given the unit that most of its connected
neighbours belong to, in the way that global placement assigns its
regions. The split between the units of one strip rests on that vote.
Apart from the LDC encoder's 1,386 um2 in pin channel 0, no unit has more
than a few hundred um2 outside its own region, and some of that can be
cells that the vote gave to a neighbouring unit. Entries are rounded to
the um2.

=========================================  =======  =========  ========  =========  =======  =======
Unit (um2)                                 West     Pin        Corridor  Pin        East     Total
                                           strip    channel 0            channel 1  strip
=========================================  =======  =========  ========  =========  =======  =======
Stream input                               51,660   0          0         0          0        51,660
LDC encoder                                249,950  1,386      0         5          0        251,342
BIS encoder                                35,892   0          0         0          22       35,914
Bank 0 logic                               15       29,658     0         0          16       29,689
Bank 1 logic                               51       5          0         29,651     11       29,718
Frame builder                              158      189        0         73         82,764   83,183
Modulator                                  9        5          0         0          113,447  113,462
Register file                              12,706   0          0         0          0        12,706
Sequencer, reset synchronizers             4,801    0          0         0          38       4,839
Clock gates and tree                       8,230    1,970      526       1,620      5,164    17,511
Repair, SRAM input delays, antenna diodes  15,636   8,417      0         7,744      8,860    40,657
Spare cells                                2,506    388        0         388        1,259    4,541
Total                                      381,614  42,020     526       39,481     211,581  675,222
Region area                                558,427  414,774    64,358    414,774    558,427
Density                                    68.3%    10.1%      0.8%      9.5%       37.9%
=========================================  =======  =========  ========  =========  =======  =======

The west strip carries 57% of the cell area (65.3% and 36.0% of the two
strips' guide regions at run 32's global placement, before the tree and
repair). The stream input, the register file and the sequencer sit there
because their pins and clocks enter on the west edge, and the LDC and BIS
encoders because they take the stream from the FIFO and fill the banks
through the LDC encoder's write port at the channels' west mouths. The
LDC encoder alone is 37% of the design, with its eight codeword encoders
and their 2,048 remainder registers. The east strip holds only the frame
builder and the modulator, which drain the banks at the east mouths and
drive the channel outputs on the east edge. The pin channels, at about
10%, hold each bank's registers, SRAM input delay cells and leaf tree.

Evening the strips out at 53% would move about 85,000 um2 east. No such
layout has been built. What follows is therefore judgement, and only the
areas above and the run 32 figures quoted are measured. The BIS encoder
(35,914 um2) is the one unit that could move whole, leaving 62% and 44%.
Its 32-bit beats from the LDC encoder and its byte writes back into the
LDC encoder's write port would then cross the 1.6 mm macro block, and
``u_cg_bis`` would join ``u_cg_frame`` and ``u_cg_mod`` at the east
mouth, where the trunk's equal arms keep its arrival. Each bank's 128-bit
read bus and the LDC write path keep their length as long as the frame
builder stays east and the LDC encoder west. Moving part of the LDC
encoder east would stretch its write path and its read of those buses
across the block, and spread its leaf tree over both strips. A lower west
density would leave more room for repair buffers and the ``ldc`` leaf
tree and ease routing there. Run 32 shows no need for either. Its first
global route left one gcell edge over capacity, its worst setup path
(+0.548 ns) is an SRAM read inside a pin channel, and its skew of
0.551 ns leaves 49 ps to the limit, which a moved leaf tree could take.
The layout therefore keeps this split.

Clock plan
~~~~~~~~~~

``ch_clk`` runs as in release 1.1, a trunk from its pin at the middle of
the west edge along the corridor to the column slot, where it splits into
a west and an east arm of equal length that end at the corridor's mouths,
about 2.1 mm from the pin to the east mouth. The corridor now lies
between the two pin channels, and the SRAM clock pins face their channel,
so each bank's SRAM branch hangs from its bank gate inside the channel
and no branch crosses the slot.

==================================  ============================================
Gate                                Place
==================================  ============================================
``u_cg_ldc``, ``u_cg_bis``          west mouth of the corridor
``u_cg_bank0``, ``u_cg_bank1``      middle of the corridor at the column slot,
                                    each on its bank's side
``u_cg_frame``, ``u_cg_mod``        east mouth of the corridor
==================================  ============================================

Every gate is the same number of buffer stages from the pin, so their
clock pins arrive within 150 ps of one another. Leaf trees, the free
flops' tap at the west mouth and the ``fab_clk`` tree in the west strip
are built as in release 1.1. The SRAM clock lead is sized by script for
the macros' input hold and the read. With a two-cycle read it serves the
input hold alone, as in release 1.3. ``doc/trunk_plan_compact.rst`` lists
each gate's location and measured arrival.

SRAM power
~~~~~~~~~~

The SRAMs' share of the power follows from the accesses of one cluster.
An access costs the internal energy of ``A_CLK`` in the typical Liberty
(a write with ``A_MEN`` and ``A_WEN`` high and ``A_REN`` low, a read with
``A_MEN`` and ``A_REN`` high and ``A_WEN`` low). Power is one cluster's
energy over its 16,988 cycles at 8.695 ns (147.7 us), the rate while
clusters record back to back. The table compares release 1.1's map with
the derivative's and with a map that puts one row of eight codewords in
a slot.

====================  ===================  ===================  ===================
Per cluster           Release 1.1,         Release 2.0,         One row a slot,
                      eight 512x64         four 1024x64         four 1024x64
====================  ===================  ===================  ===================
Raw writes            13,824 (4 a beat)    6,912 (2 a beat)     13,824 (4 a beat,
                                                                two cycles)
Encode reads          1,728                1,728                1,728
Parity writes         256                  256                  256
BIS writes            372                  372                  372
Drain reads           2,480 (5 a frame,    4,216 (17 a frame,   2,232 (9 a frame,
                      4 macros each)       2 macros each)       2 macros each)
Write, read energy    80.0, 68.9 pJ        110.9, 91.8 pJ       110.9, 91.8 pJ
Energy                1.446 uJ             1.382 uJ             1.967 uJ
Power                 9.79 mW              9.36 mW              13.31 mW
====================  ===================  ===================  ===================

The derivative's map spends more energy on each access and makes fewer
writes, and ends about 0.4 mW below release 1.1. The one-row map would
also take two cycles a raw beat, which slows the stream in the raw phase.
Toggles on the input pins (at most 0.23 pJ each, on the mask pins) and
leakage (about 3.2 uW for either buffer) are left out. These are estimates
from the typical corner alone. The derivative aims at no more power than
release 1.2, on sign-off's figure and on the power to budget. Sign-off
gives the SRAMs far less than this count (1.841 mW for release 1.1's in
run 20), because it prices an access from the enables' separate duties,
and section *Power* gives the cause and the counted figures.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The derivative is a new set of base masks, so it carries spare cells as
release 1.3 does: about 1% of the cells, of release 1.3's kinds, in small
groups through the west strip, both pin channels and the east strip, with
larger groups beside the register file, the sequencer and the channel
output registers. Spares sit outside the scan chains, every spare flop is
clocked, those near the sequencer hang on the free ``ch_clk``, and the
corridor takes none. ``compact/spare_cells.txt`` lists every spare with
its kind, name and location.

Scan uses ten chains, eight on ``ch_clk`` and two on ``fab_clk``,
stitched by location, and no chain ends on a synchronizer's first stage.
The polarity registers are ordinary registers of the derivative's RTL and
sit on the chains like the others.

Sources and build
~~~~~~~~~~~~~~~~~

Releases 1.1 to 1.4 stay buildable to the DEF checksums in ``eco/``, and
``make signoff`` checks the four checksums. A shared script takes a new
setting only while every earlier DEF still matches.

The derivative's sources are release 1.1's with release 1.2's patches
applied to a copy (``make compact-source``), and ``compact/bench.patch``
and ``compact/model.patch`` set REVISION 0x20 in the bench and the
reference model. A module that the derivative changes beyond that gets
its own file under the same module name in ``compact/rtl/``, listed by
``compact/design.json``: the buffer, bank and SRAM wrapper, the stream
input's raw writes, the LDC encoder's paired reads and parity writes, the
BIS writes, the frame builder's reads, the sequencer's counts where they
move, and the REVISION value. Its layout settings are in
``compact/flow/config.tcl``. ``make compact-TARGET`` runs any target on
the derivative in ``build/percale_enc_compact/``, and ``make signoff``
runs all five configurations.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 1a21a02. The trial layout of
run 30, laid out at that commit on the planned outline (720,000 um2 of
routed cells), decided the read: after the clock tree, with propagated
clocks on extracted wires, the SRAM read paths have +0.574 ns of setup
slack at the slow corner with OCV, above the +0.3 ns at which the
two-cycle read would have been taken. The one-cycle read stays.

The outline is frozen on that layout's routed standard-cell area, fill
aside:

=====================================  =======================
Quantity                               Value
=====================================  =======================
Routed standard-cell area              677,947 um2
Macro area (4 x 784.48 x 336.46 um)    1,055,785 um2
Core at 56%                            3,096,045 um2
Die                                    2,578.6 x 1,289.3 um (3,324,589 um2)
Core                                   2,518.1 x 1,228.5 um
Pin channels                           257.8 um each
Corridor                               40 um, y 624.5 to 664.5 um
West and east strips                   454.6 um each
=====================================  =======================

The die is 11.8% below release 1.1's 3,767,600 um2 and under the
specification's ceiling of 3,470,000 um2. ``compact/flow/config.tcl``
holds the area. From now on an RTL change of the derivative needs a reason
from a report, a review or a failing test.

One change followed the freeze. The equivalence reference of the RTL
reported that the frame builder's pick of the three BIS bytes,
``ordered_word[24 * offset +: 24]``, could read past the end of the word for
offsets 5 to 7, which never occur. Such a read is unknown in simulation, and
the proof of the placed netlist against the RTL ended undecided on it. The
pick is now a case over the five offsets, with the fifth as the default,
which changes no reachable behaviour, and the frame builder alone is proved
equal to its netlist. The outline stays frozen.

Release 1.5 low-power grade
---------------------------

Release 1.5 is release 1.4's function at 138 MHz as a new layout on
release 1.3's floorplan, for drives whose power budget the 138 MHz grade
misses. Its rarely loaded register groups load only on the edges at which
their value must change, and each group sits behind a clock gate of its
own, a load gate. Its level is ``percale_enc_fast_lp``, signed off by
``signoff/percale_enc_fast_lp.toml`` under the locked limits in
``signoff/percale_enc_fast_lp.limits.toml``, which are release 1.3's.
Every target of release 1.3 holds unchanged: the periods and
uncertainties, the port budgets, both corners with 5% OCV, the crossings
bounded at 6.0 ns, the two-cycle SRAM read, the clock targets, 3% static
IR drop, Metal1 to Metal5 for signals, 137 cycles a frame, and the
outline, macro places, pins, grid, trunk and corridor.

Release 1.4's RTL and model patches are applied to the grade's copy of
the sources, and ``REVISION`` reads 0x15 from tie cells that a metal edit
can change. Everything seen at the ports and registers is release 1.4's,
cycle for cycle, so release 1.4's bench patch with REVISION 0x15 runs on
the locked testbench and on the grade's abort testbench unchanged. ``P``
stays 8.

Load conditions
~~~~~~~~~~~~~~~

In release 1.3 the largest groups load on nearly every edge that reaches
them, and their outputs rarely change only because the data is still. An
LDC remainder shifts in every phase but encode, a bank's write mask and
data load the fill port on every edge, and the frame builder's landing
registers load the read buses on every edge. In release 1.5 each group
loads only where its value must change:

================================  =========  ==================================================
Group                             Registers  Load condition
================================  =========  ==================================================
LDC remainder, one per encoder    8 x 256    absorb or shift in the encode phase, and a flush
                                             at the edge after a clear or discard
Bank write data and mask          2 x 512    a write to its bank by the fill port
Bank capture, one per macro       8 x 64     the second edge after its macro's read
Landing register, one per bank    2 x 256    the edge at which a drain read of its bank lands
Picket register and rotation      258        ``load_picket``
Stream FIFO entry                 16 x 33    ``s_axis_tready`` high with the write pointer on
                                             the entry
================================  =========  ==================================================

An LDC remainder absorbs the 216 read-back rows of its codeword and
shifts its 32 parity bytes out as they are written, so a remainder is
zero at the end of every group. A clear or discard flushes it to zero in
one edge, one cycle after the abort, and its absorb and shift controls
drop any absorb or shift that they would still give in that cycle. The
write registers matter only on a write, because a macro ignores its data
and mask otherwise, and they now hold between writes, so an idle macro's
data and mask pins stand still. Each macro's capture register loads only
at the second edge after its own read, which keeps the multicycle path
from the SRAM clock pins exact (see `Two-cycle SRAM reads`_).

Load gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group is clocked through an instance of the gate wrapper
(``percale_clock_gate``, cell ``sg13g2_slgcp_1``) named ``u_load_gate``
inside the group, so that reports tell it from the six regional
``u_cg_*`` gates, and its registers have no hold multiplexer. A load gate
sits below its regional gate, so its flops still count as behind a
regional gate. In scan shift every load gate is open through its test
enable on ``scan_en``.

Every ``ch_clk`` load gate's enable is a flop of the cluster sequencer on
the free clock, placed beside the gate. The unit sends the load condition
of its next cycle, worked out from the next values of its registers, and
the present one. The flop takes the next cycle's condition while the
unit's regional gate is open, and the present one while it is closed,
because the unit's registers then keep their values through the edge.
The bank write enables follow the fill port's registers, which the LDC
clock drives, and the frame builder's enables are released with the east
strip's reset.

============================================  =====================================  ===============
Enable flop                                   Gate                                   Regional gate
============================================  =====================================  ===============
``u_sequencer.remainder_load_enable[0..7]``   ``u_ldc.g_encoder[n].u_encoder``       ``u_cg_ldc``
``u_sequencer.write_load_enable[b]``          ``u_buffer.u_bank{b}.u_write``         ``u_cg_bank{b}``
``u_sequencer.capture_load_enable[4b+m]``     ``u_buffer.u_bank{b}.g_capture[m]``    ``u_cg_bank{b}``
``u_sequencer.landing_load_enable[b]``        ``u_frame_builder.u_landing{b}``       ``u_cg_frame``
``u_sequencer.picket_load_enable``            ``u_frame_builder.u_picket``           ``u_cg_frame``
============================================  =====================================  ===============

The 16 entry gates of the stream FIFO are on ``fab_clk``, outside the
``ch_clk`` gating, and open on ``s_axis_tready`` and the write pointer,
both registers on ``fab_clk``. Assertions in the units check in every
bench run that each ``ch_clk`` load gate's enable equals its group's
load condition at every edge that its regional gate passes
(``a_remainder_load``, ``a_write_load``, ``a_capture_load``,
``a_landing_load`` and ``a_picket_load``).

Load gate pulses per cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate held open changes no output where the group's data is still (a
zero remainder shifts in zeros), so the pulses of every gate are counted
on the workload run and checked against this table by ``make
lp-load-pulses``. Each count is for one cluster recorded without an
abort. A bank's gates count the cluster that fills and drains through
that bank, and a landing register's gate the cluster that drains from its
bank. An entry gate pulses at every ``fab_clk`` edge with
``s_axis_tready`` high and the write pointer on its entry.

===================================================  ===================  ==================
Load gate                                            Clock                Pulses per cluster
===================================================  ===================  ==================
u_ldc.g_encoder[*].u_encoder.u_load_gate             ch_clk (u_cg_ldc)    1,984
u_buffer.u_bank0.u_write.u_load_gate                 ch_clk (u_cg_bank0)  4,084
u_buffer.u_bank1.u_write.u_load_gate                 ch_clk (u_cg_bank1)  4,084
u_buffer.u_bank0.g_capture[*].u_capture.u_load_gate  ch_clk (u_cg_bank0)  1,052
u_buffer.u_bank1.g_capture[*].u_capture.u_load_gate  ch_clk (u_cg_bank1)  1,052
u_frame_builder.u_landing*.u_load_gate               ch_clk (u_cg_frame)  620
u_frame_builder.u_picket.u_load_gate                 ch_clk (u_cg_frame)  496
u_stream_in.g_entry[*].u_entry.u_load_gate           fab_clk              per tready edge
===================================================  ===================  ==================

The counts follow from the map. An encoder absorbs 216 rows and shifts 32
parity bytes for each of 8 groups. A bank takes 3,456 raw beats, 256
parity writes and 372 BIS writes. Each macro is read 432 times in the
encode phase (a quarter of the 1,728 row reads) and 620 times by the
drain, which reads all four macros of the bank five times a frame. The
picket register loads four times a frame.

On the workload run (``+test=workload``, seed 1, 75,505 cycles) the gates
are open on these shares of the ``ch_clk`` edges:

=================================  ============================  ==================
Group                              Of its regional gate's edges  Of all ``ch_clk``
=================================  ============================  ==================
LDC remainders                     16.4%                         10.5%
Bank 0 and bank 1 write            12.4% and 16.9%               10.8%
Bank 0 and bank 1 capture, each    3.2% and 4.3%                 2.8%
Landing registers                  1.8%                          1.6%
Picket register                    2.9%                          2.6%
Stream FIFO entries                (``fab_clk``)                 3.9% of ``fab_clk``
=================================  ============================  ==================

Clock tree
~~~~~~~~~~

``sg13g2_slgcp_1`` drives about 0.03 pF within the leaf slew, so each load
gate drives its group through an ``sg13g2_buf_16`` and a leaf tree, about
0.8 ns at the slow corner. Hung as a leaf sink at release 1.3's latency
its flops would arrive near 3.35 ns. Each load gate therefore hangs at the
root of its regional tree: the LDC and frame builder gates on a root
buffer beside their regional gate, and the bank gates on the bank's root
buffer at the slot. The regional gate's own flops take a root buffer of
their own. A group longer than 800 um is cut by place into parts of
about 64 registers and at most 400 um, each below an arm buffer. Every
tree (the ungated flops of each region, each load gate's group or part,
and the free taps) is padded at its own top to the slowest tree as first
built, and the enable flops of the bank and frame builder gates take
small padded taps off the trunk.

Release 1.3's latest sink arrives at 2.546 ns with a skew of 0.544 ns, so
the load gates have 154 ps of insertion and 56 ps of skew to spend. The
skew margin is the tighter one, because the SRAM clock pins are the
earliest sinks and the lead (0.45 ns) must move with the banks' flops. The
slowest tree as first built is now a load gate's (an LDC remainder's,
about 2.28 ns), and the bank trees run 0.1 ns behind it, not release
1.3's 0.2 ns: the SRAM branches still lead the banks' flops by the full
lead through their delay buffers, and the lag sets the latest sinks.

The 16 entry gates hang on two ``sg13g2_buf_4`` root buffers beside the
``fab_clk`` pin, which drive the wire to their gates themselves, so that
the pin carries about 100 fF. The block's views leave the chip's clock
driver out of their arcs, and a heavier pin would put the fabric ports'
early arcs further from sign-off, which drives the pin through an
``sg13g2_buf_4``. ``fab_rst_n``'s channel synchronizer stands at its pin
behind a buffer of its own, because the fabric budgets count from the
fabric clock's mean arrival. The trunk plan of this
release (``doc/trunk_plan_fast_lp.rst``) gives every gate, regional and
load, with its location and measured arrival.

Power
~~~~~

Release 1.3's power to budget is 60.51 mW against the grade's 51.9 mW aim,
and 42.87 mW of it is the clock network and the registers' internal power.
Before any layout, each group's power was estimated from release 1.3's
per-cell power on the workload run and the load duties above. A register's
internal power was split into a part per clock edge and 54.5 fJ per output
change (a fit over the 7,197 scan flops of release 1.3, within 10%), the
part per edge and the group's share of its leaf tree were scaled by the
gate's pulses over the edges that reached the group in release 1.3, and
the gate, its buffer and its enable flop were added. The estimate was made
with one capture gate a bank. A gate a macro only lowers it.

=================================  =========  ============  ============  ======
Group (mW)                         Registers  Release 1.3   Release 1.5   Saving
=================================  =========  ============  ============  ======
LDC remainders (8 gates)           1,984      9.72          2.32          7.41
Stream FIFO entries (16 gates)     528        2.40          0.18          2.22
Bank 0 and bank 1 write            1,024      5.43          1.13          4.29
Bank 0 and bank 1 capture          512        2.36          0.26          2.10
Landing registers                  512        2.79          0.12          2.67
Picket register                    258        1.39          0.08          1.31
Total                              4,818      24.09         4.09          20.00
=================================  =========  ============  ============  ======

The estimate is about 40.5 mW to budget. It leaves out the hold
multiplexers that were removed, the new load-condition logic and the
padding of the ungated trees. The modulator and the SRAM map stay as they
are, so the counted SRAM access power does not change.

At the clock tree, before routing, ``make lp-trial-power`` runs the
workload on the tree's netlist, writes its activity, and prices the placed
and clocked database at the typical corner on placement estimates, with
the SRAMs' internal and leakage power replaced by their accesses counted
on the same run. Run 37 gave 26.09 mW without the SRAMs and 11.25 mW of
counted accesses, 37.34 mW to budget.

Sources and build
~~~~~~~~~~~~~~~~~

``make signoff`` checks every release's DEF checksum. The release adds:

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``fast_lp/design.json``                     release 1.4's RTL list, with ``fast_lp/rtl/`` in
                                            place of the modules that the release changes
``fast_lp/rtl/``                            ``percale_bank``, ``percale_buffer``, ``percale_enc``,
                                            ``percale_frame_builder``, ``percale_ldc_encoder``,
                                            ``percale_sequencer`` and ``percale_stream_in``, and
                                            the release's own ``percale_ldc_remainder`` and
                                            ``percale_load_register``
``fast_lp/events.patch``                    the sequencer mend's modulator and register file
                                            changes, after release 1.4's patches (section
                                            *Sequencer mend*)
``fast_lp/revision.patch``                  REVISION 0x15 in the register file, the bench patch
                                            and the model, after the events patch
``fast_lp/constraints/func.sdc``            release 1.3's functional constraints with the capture
                                            registers named in their groups, and the event
                                            reset synchronizer's clear pins bounded at 10.0 ns
``fast_lp/flow/``                           settings (read after release 1.3's), and the
                                            placement and clock tree stages of the release
``fast_lp/spare_cells.txt``                 spare cells
``fast_lp/release_1_5.sha256``              checksum of the release's DEF
``signoff/percale_enc_fast_lp.toml``        sign-off configuration, with the locked
                                            ``signoff/percale_enc_fast_lp.limits.toml``
==========================================  ===================================================

Every make target runs on the release as ``lp-TARGET``, in
``build/percale_enc_fast_lp``. ``make lp-source`` writes the patched copy
of the sources that its design file names.

Sequencer mend
--------------

Releases 1.2, 1.4, 1.5 and 2.0 raise the ending events at the output and
let a discard win over a commit that the fill logic completes at the same
edge, as *percale-enc ports and registers* states in its sections
*Interrupt* and *Concurrent requests*. Releases 1.1 and 1.3 are frozen
without it.

The mend touches the sequencer, the modulator's output stage, the register
file and the top level:

- A commit, early-tlast or missing-tlast report in the cycle after a
  discard acted is refused. The fill logic raised it at the edge at which
  the discard acted, before it saw ``fill_discard``, so it belongs to the
  dropped cluster.
- ``recorded_pending``, ``stop_pending`` and ``underrun_pending`` take
  the decision and hold it to the end of frame 123 and of the closing
  cycle, which the modulator reports with ``frame_last`` (a register
  beside ``kind_q`` that marks the last output cycle of each frame) and
  ``close_q``. All three are cleared by ``ch_rst_n``, and each event needs
  its own flag as well as the modulator's mark. A channel reset reaches
  the sequencer in the west strip about 2 ns before the modulator in the
  east strip (release 1.4 at the slow corner, run 40), so one that falls
  late in the closing cycle can clear the flags before the edge and
  ``close_q`` after it, and then drops the event instead of raising
  another one.
- The toggles of ``STOPPED``, ``UNDERRUN`` and ``RECORDED`` are reset by
  ``u_event_reset_sync``, a reset synchronizer on ``ch_clk`` that
  ``fab_rst_n`` clears, and the register file no longer masks them.

The mend costs one register in the modulator, three in the sequencer, the
event reset synchronizer's two and the control logic around them.

=============  =======================================  ============================================
Release        Made as                                  Sources
=============  =======================================  ============================================
1.2            engineering change on release 1.1's      ``eco/rtl.patch``, derived and applied by
               routed layout                            ``make change``
1.4            engineering change on release 1.3's      ``eco_fast/rtl.patch`` and
               routed layout                            ``eco_fast/events.patch``, derived and
                                                        applied by ``make fast-change``
1.5            new layout                               ``fast_lp/rtl`` and ``fast_lp/events.patch``
2.0            new layout                               ``eco/rtl.patch`` and ``compact/rtl``
=============  =======================================  ============================================

In releases 1.4 and 1.5 the fabric reset's 7.0 ns bound would also cover
the event synchronizer's clear pins and leave them no margin. Its second
stage holds the toggles in reset for a ``ch_clk`` cycle after the first
stage releases, whatever that stage resolves to, so the clear pins are
bounded at one ``fab_clk`` period (10.0 ns) instead. Releases 1.2 and 2.0
keep release 1.1's 8.0 ns on every crossing.
