Run 35: the release run as one command, and the power by unit
===============================================================

This run builds and signs off all five configurations from a clone of
commit 23e1837 with ``build/`` linked to an empty folder, an empty HOME
and no other environment than ``PATH`` and ``PDK_ROOT``, in three commands
one after the other:

===================================================  =========  ==========  ==========================
Command                                              Exit code  Duration    Commit
===================================================  =========  ==========  ==========================
``make -j4 signoff SIGNOFF_OPTIONS=--record``        0          9,909 s     23e1837
``make ir-counted``                                  0          685 s       23e1837
``make unit-power``                                  0          9 s         04e9f88 (same clone)
===================================================  =========  ==========  ==========================

``make signoff`` ran under ``scripts/peak_memory.py`` and finished as one
command, which run 34 did not (a race of two sub-makes over one content
stamp, fixed in commit 9afadd3). It now ends with ``make
checkout-writes``, which passed:

.. code-block:: text

   checkout_writes: PASS, nothing untracked or ignored outside build/ in .

After all three commands, ``git status --porcelain --ignored`` in the
clone listed only ``build``, the link. Run 34 had left
``scripts/__pycache__/`` in the checkout, written when the spare
assignment imported its helper module; commit 23e1837 makes that import
write no bytecode. ``runs/signoff.csv`` came out unchanged by
``--record``.

``make unit-power`` came after ``make signoff``, in the same clone pulled
forward to commit 04e9f88, which adds that target and its scripts. From
23e1837 to 04e9f88 the Makefile gains the targets ``unit-power`` and
``unit-power-bad`` (the latter in ``make ci``) and nothing else changes in
a file that ``make signoff`` reads; ``scripts/region_area.tcl`` moved its
unit labelling into ``scripts/cell_units.tcl`` and, run on run 34's database of release 2.0
(run 32's layout byte for byte), gives its table unchanged.

Layouts
-------

All five routed DEFs match their committed checksums, byte for byte as
released:

===========  ==================
Release      ``final.def`` sha256, first 16
===========  ==================
1.1          bbf7983786e1225c
1.2          8f8e076cbdf21e90
1.3          f88cbd4793d976bb
1.4          c8857a9da38885e1
2.0          6691a733230db347
===========  ==================

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_eco (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN percale_enc_fast_eco (not signed off): 28 passed; open: mutants, goals
   SIGNOFF OPEN percale_enc_compact (not signed off): 28 passed; open: mutants

The mutant counts are run 32's: 23 of 30 on releases 1.1 and 1.2, 24 on
1.3 and 1.4, 21 on 2.0 (one more proved equivalent). Release 1.4's
``goals`` item is the ``tool:`` row, tried again with sign-off 1.6d:
``fail cells_added: 8 (at most 0)``, the same 8 spare ties.

Own checks
----------

Every own check that ``make signoff`` runs passed, and the log holds no
``FAIL`` line of them:

* the four-state reset check on the RTL and the placed netlist of each
  release (10 passes, 6 of 6 control outputs known after reset);
* scan shift through all ten chains on each release (5 passes);
* the clock report in both modes at every corner on sign-off's extraction
  (5 passes, 30 mode and corner reports);
* TopMetal2 spacing (5 passes);
* the floorplan and scan check (7 passes) and the routed corridor checks
  of releases 1.3, 1.4 and 2.0;
* release 1.4's metal-only change: 155,517 cells, none added, moved or
  changed, 0 router and antenna violations.

Power to budget
---------------

``make sram-power-table`` at the end of ``make signoff``:

.. code-block:: text

   sram-power: release 1.1: sign-off 42.36 mW with 1.841 mW of SRAM, counted SRAM 9.891 mW, to budget 50.41 mW
   sram-power: release 1.2: sign-off 42.39 mW with 1.841 mW of SRAM, counted SRAM 9.891 mW, to budget 50.44 mW
   sram-power: release 1.3: sign-off 50.96 mW with 2.223 mW of SRAM, counted SRAM 11.745 mW, to budget 60.51 mW
   sram-power: release 1.4: sign-off 50.97 mW with 2.223 mW of SRAM, counted SRAM 11.745 mW, to budget 60.52 mW
   sram-power: release 2.0: sign-off 38.26 mW with 1.625 mW of SRAM, counted SRAM 9.010 mW, to budget 45.65 mW

These are runs 33 and 34's figures to the last digit.

IR drop at the counted power
----------------------------

``make ir-counted`` found both committed additions enough (1.22 mW
against 1.2161 mW, 1.90 mW against 1.8949 mW) and gave:

.. code-block:: text

   percale_enc_fast_ir     power_mw=60.716   SIGNOFF PARTIAL: 2 passed
     drop/VDD 0.067167 % (at most 3), 0.806 mV at _29185_ (595.68, 910.486)
     drop/VSS 0.068917 % (at most 3), 0.827 mV at clkbuf_leaf_67_u_cg_ldc_gated_clk (554.096, 1179.66)
   percale_enc_compact_ir  power_mw=45.864   SIGNOFF PARTIAL: 2 passed
     drop/VDD 0.044667 % (at most 3), 0.536 mV at u_modulator.u_source.fifo_q[50]$_DFFE_PP0P_ (2352.53, 668.568)
     drop/VSS 0.049917 % (at most 3), 0.599 mV at clock_bank0_root (1305.36, 658.109)

The same as runs 33 and 34.

Power by unit
-------------

``make unit-power`` on this run's sign-off folders of releases 1.3 and 1.1
(excerpt of ``build/unit_power/release_1_3/table.txt``):

.. code-block:: text

   unit_power: release 1.3, power to budget by unit and kind, mW (typical corner, an estimate)
   unit                        cells  regs clock network reg. internal combinational   SRAM access       leakage    total
   input and LDC               17067  3054          0.00         11.99          2.17          0.00          0.00    14.17
   BIS encoder                  2116   333          0.00          0.27          0.05          0.00          0.00     0.32
   bank 0 logic                 3529   820          0.00          3.75          0.65          0.00          0.00     4.41
   bank 0 SRAMs                    4     0          0.00          0.00          0.02          5.95          0.00     5.97
   bank 1 logic                 2910   820          0.00          2.84          0.35          0.00          0.00     3.19
   bank 1 SRAMs                    4     0          0.00          0.00          0.01          5.79          0.00     5.80
   frame builder                3691   870          0.00          3.70          0.34          0.00          0.00     4.04
   modulator                    6113  1153          0.00          7.71          2.15          0.00          0.00     9.86
   register file, sequencer      795   210          0.00          0.94          0.00          0.00          0.00     0.95
   clock network                1377     0         11.66          0.00          0.00          0.00          0.00    11.66
   spare cells                   388     0          0.00          0.00          0.14          0.00          0.00     0.14
   total                       37994  7260         11.66         31.21          5.88         11.74          0.01    60.51
   unit_power:   u_cg_ldc    clocked  64.0%,  2481 registers   9.94 mW, output changes   8.6%, clock network  3.21 mW
   unit_power:   u_ldc.g_encoder.u_encoder.remainder           1984 u_cg_ldc      8.02 mW, output changes   7.7%
   unit_power: total 60.51 mW matches the power to budget 60.51 mW; cells add up to sign-off's 50.96 mW

Release 1.1's table adds up to 50.41 mW. The release notes give both
tables in full (section *Release 1.3*, *Power by unit*). Sign-off's own
report of release 1.3 groups the same 50.96 mW as clock 11.663 mW,
sequential 32.599 mW, combinational 4.472 mW and macro 2.223 mW. Its clock
figure is the clock network here, and its sequential figure is the
registers' internal power (31.21 mW) with the switching of their outputs,
which the table counts as combinational. The same tables from run 34's
folders are equal to the last digit.

Hand-off views
--------------

After ``make unit-power``, in the same clone at commit 04e9f88, ``make
handoff check-handoff handoff-eco check-handoff-eco handoff-fast
check-handoff-fast handoff-fast-eco check-handoff-fast-eco handoff-compact
check-handoff-compact`` wrote and checked every release's hand-off views
from this run's layouts and sign-off folders (exit code 0, 1,655 s). Each
of the five checks ended with ``check_handoff: PASS`` (provenance,
netlist, LEF against GDS, Liberty, constraints and slack, and sign-off's
figures; the LEF pins against release 1.1's on releases 1.3, 1.4 and
2.0), and the planted faults of releases 1.2, 1.3, 1.4 and 2.0 were all
caught
(``check-handoff-bad: every planted fault was caught``). The ``FAIL``
lines in that log are those of the planted faults. ``make
checkout-writes`` passed again afterwards.

Memory
------

The sampler followed ``make -j4 signoff`` from start to end. The peak of
its process tree was 24.55 GiB at 1,862 s, with the layouts and the
sign-offs of releases 1.1 and 1.2 side by side, and the machine's
available memory fell no lower than 23.11 GiB of 47.19 GiB (at 1,789 s).
Run 34's lowest was 22.34 GiB over its first four sign-offs.

Not checked
-----------

* No release run (``signoff run --release``) was repeated. The layouts are
  run 32's byte for byte.
* ``make unit-power`` ran after ``make signoff`` at a later commit (see
  above), not inside it.
