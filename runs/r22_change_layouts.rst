Run 22: the release 1.2 change on release 1.1's layout
=======================================================

These runs took the change from its first derived list to the one that
release 1.2 uses. Each applied a change list to run 21's start (release
1.1's routed layout, DEF checksum in ``eco/release_1_1.sha256``) with ``make
change``, and judged the result with ``signoff/percale_enc_eco.toml``.

First list: cone copies
-----------------------

``scripts/eco_derive.py`` first copied, for each changed endpoint, the
resynthesized netlist's fan-in cone back to the nets whose simulation
signature equals a net of the routed netlist. Resynthesis had restructured
the read-data mux of ``u_regs``, so almost no intermediate net matched:

* 28 endpoints changed (``chan_bits[11:0]/D``, ``ahb_hrdata[7:0]/D``, and the
  data and reset pins of the four new registers).
* 133 cells added, about 100 of them the copied read-data mux of
  ``ahb_hrdata[7:0]``, and 60 start cells removed as left without loads.
* The stage routed 320 nets with 0 router violations.

Sign-off's ``--only`` runs on that layout::

   FAIL  frozen       4 of 5 items passed, 81 s
           fail placement: 60 changes: _23128_ (removed), _23251_ (removed), ...
   PASS  routing      6 of 6 items passed, 224 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_removed: 60 (at most 0)
   FAIL  electrical   9 of 19 items passed, 105 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs.word_address[3]$_DFFE_PN0P_/Q 9 (at most 8)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_sequencer.u_polarity_sync.q$_DFF_PP0_/Q 312.2 fF (at most 300)
   PASS  equiv        6 of 6 items passed, 19 s
   PASS  slack        42 of 42 items passed, 106 s

The frozen figures were ``cells_added`` 133, ``cells_removed`` 60,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 355. Fill
taken out and put back is not counted. Equivalence with the resynthesized
netlist and every slack passed, with setup +0.705 ns and hold +0.062 ns as
in release 1.1.

Two faults followed from this run:

* The list alone could not meet the limits. The synchronizer's output
  runs about 2.5 mm from the sequencer in the west strip to the modulator
  in the east strip, and a new load on ``u_regs.word_address[3]`` took it
  to 9. The stage now repairs the change's own nets, and nothing else, on
  sign-off's extraction: every start cell and every untouched net is kept,
  repair may only buffer, and its buffers are placed and routed like the
  list's cells. It repeats until the extracted layout misses nothing.
* The removals were the price of cone copies. The derivation now first
  tries a patch on each endpoint's old driver (an OR, AND or XOR with a
  product of up to three terms), found on exact truth tables over the
  endpoint's leaves with the REVISION ties as free variables, so that a
  bit of value 0 still reads its own tie through a gate. It falls back to
  the cone copy only where no patch is cheaper.

Second list: patches on the old drivers
---------------------------------------

* ``ahb_hrdata[0,2..7]``: one ``sg13g2_a21o_1`` each on the old driver, with
  a shared decode of word 10 and read phase (``sg13g2_nor3_1`` and
  ``sg13g2_and3_1`` on two existing decode nets) and the bit's own tie.
  ``ahb_hrdata[1]`` takes three cells, for its tie and for
  ``MARK_POLARITY``.
* ``chan_bits[11:0]``: one ``sg13g2_xor2_1`` each on the old driver, fed by
  ``polarity_held`` AND valid, built twice to keep each net within 8 loads.
* ``mark_polarity/D`` and ``polarity_held/D``: one ``sg13g2_mux2_1`` each on
  existing nets. The synchronizer stages connect to existing nets alone.
* 40 cells (4 registers, 8 REVISION ties, 28 logic cells), 23 rewires (20
  endpoints, 3 scan successors) and no removal.

The whole sign-off of this layout (``--out build/signoff/eco_full``) gave::

   FAIL  electrical   18 of 19 items passed, 141 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[1]
   PASS  frozen       5 of 5 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   FAIL  mutants      1 of 2 items passed, 1606 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL percale_enc_eco (not signed off): 28 passed; failed: mutants, electrical, record;
         not applicable: rebuilt, levels, faults

Its frozen figures were ``cells_added`` 43 (the 40 of the list and 3
repair buffers; the 8 spare ties drive no net and are not counted),
``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 107, with setup +0.704 ns and hold +0.065 ns. ``record``
failed because ``runs/signoff.csv`` had no figures of this configuration
yet, and ``mutants`` as in release 1.1 (``signoff/pending``). Two faults
followed:

* ``electrical``: ``fail port_buffers: 1 ports meet logic with no buffer or
  pad between: ahb_hwdata[1]``. The patch for ``mark_polarity/D`` read the
  port's net, since its signature is the same as its buffer's. The
  derivation no longer takes the net of an input port that has a buffer.
* The picture of the change (``scripts/eco_picture.py``) showed the two
  ``mux2`` patches of the new registers at the die's corner, near (0, 0),
  since their registers' positions were estimated only after the patches
  were positioned. Repair then put a capacitance buffer on the 2.6 mm
  wire. The derivation now positions those patches at their registers once
  these are estimated.

The own four-state check of the patched RTL did not run at first
(``no module ... is named sg13g2_tiehi``), since the simulator had no model
for the tie cells that the RTL now instantiates. ``scripts/xcheck.py`` now
takes the kit's models for the cells that the RTL instantiates.

The layout of the second list with both fixes is run 23's.
