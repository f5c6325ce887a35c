Run 21: the start of the release 1.2 change
============================================

Release 1.2 is an engineering change on release 1.1's routed layout, so
its start must be that layout exactly, as make rebuilds it from the tree's
unchanged sources and with no use of the repository's history. This run
shows that it is.

1. A clone checked out at commit 3ec4206 (release 1.1) with an empty
   ``build/``, and ``make final``.
2. A clone of commit 1741101 (the tree that the change starts from, whose
   RTL, bench, constraints and flow equal 3ec4206's) with an empty
   ``build/``, and ``make final``.
3. ``signoff run signoff/percale_enc.toml --only slack,placement`` in
   each, and ``scripts/added_cells.py`` on each.

Both rebuilds took about five minutes at the flow's four threads. Their
netlists and DEFs are byte for byte equal to each other and to run 20's
layout:

========================  ==================
File                      sha256, first 16
========================  ==================
``synth/synth.v``         b3103bc46f05aa33
``final.v``               6b90a51090fe833c
``final.def``             bbf7983786e1225c
========================  ==================

The DEF's whole checksum is committed in ``eco/release_1_1.sha256``, and
``make eco-start`` checks it before any change is derived. It fails on a
DEF with one changed byte (``build/percale_enc/final.def: FAILED``, exit
code 1), which was tried once on a copy.

==============================  ============  ============  ============
Figure                          Run 20        3ec4206       1741101
==============================  ============  ============  ============
Setup WNS, func, slow, 5% OCV   +0.705 ns     +0.70523 ns   +0.70523 ns
Hold WNS, every corner, mode    +0.062 ns     +0.062291 ns  +0.062291 ns
Routed standard-cell area       739,843 um2   7.3984e+05    7.3984e+05
Cells added after synthesis     7,967         7,967         7,967
==============================  ============  ============  ============

The cells added break down as in run 20 (clock tree 1,333, SRAM input
delays 1,096, hold repair 83, setup repair 4,248, slew 442, capacitance
196, fanout 285, port buffers 122, antenna diodes 10, ties 152).
Sign-off's timing was run alone here (``PASS  slack  42 of 42 items
passed`` in both), and its other checks were not rerun, since the layout
is run 20's to the byte.
