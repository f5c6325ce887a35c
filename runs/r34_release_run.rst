Run 34: the five releases from a clean checkout, with the power to budget
==========================================================================

This run builds and signs off all five configurations from a clone of
commit 3f7f7f2 with ``build/`` linked to an empty folder, an empty HOME
and no other environment than ``PATH`` and ``PDK_ROOT``. ``make -j4
signoff SIGNOFF_OPTIONS=--record`` ran under ``scripts/peak_memory.py``,
for the first time with at most two sign-offs at a time and with the SRAM
access count after each sign-off.

It did not finish as one command. After release 1.3's sign-off, its own
checks run three sub-makes side by side, and two of them renewed the same
content stamp (``build/percale_enc_fast/synth.inputs``) through one
temporary file, so one removed the file that the other then tried to move:

.. code-block:: text

   rm: cannot remove 'build/percale_enc_fast/synth.inputs.new': No such file or directory
   make[3]: *** [Makefile:50: build/percale_enc_fast/synth.inputs] Error 1
   make[1]: *** [Makefile:754: own-checks-fast] Error 2
   make: *** [Makefile:749: signoff-fast] Error 2

Make let release 1.4's sign-off and checks finish and then stopped with
exit code 2 after 6,878 s, before release 2.0's sign-off, which waits for
release 1.3's in its lane. The rest ran in the same clone at the same
commit, one target at a time so that no sub-makes ran side by side:
``make own-checks-fast``, ``make fast-record-figures``, ``make
sram-power-fast`` (88 s), ``make signoff-compact SIGNOFF_OPTIONS=--record``
(3,142 s, beside nothing else), ``make sram-power-table`` and ``make
ir-counted``. Every step of ``make signoff`` has therefore run once on
this commit, but not as one command. Commit 9afadd3 gives each shell its
own temporary file for every content stamp, and no clean ``make signoff``
of that commit was run.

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

The verdicts and figures are run 32's. Release 1.4's ``goals`` item is
the ``tool:`` row, tried again with sign-off 1.6d: ``fail cells_added: 8
(at most 0)``, the same 8 spare ties. Every own check passed on every
layout: scan shift through all ten chains, the four-state check on the
RTL and the placed netlist, the clock report in both modes at every
corner, TopMetal2 spacing, the floorplan and scan check, and the routed
corridor check on releases 1.3, 1.4 and 2.0. ``runs/signoff.csv`` came
out unchanged.

Power to budget
---------------

``make sram-power-table`` at the end:

.. code-block:: text

   sram-power: release 1.1: sign-off 42.36 mW with 1.841 mW of SRAM, counted SRAM 9.891 mW, to budget 50.41 mW
   sram-power: release 1.2: sign-off 42.39 mW with 1.841 mW of SRAM, counted SRAM 9.891 mW, to budget 50.44 mW
   sram-power: release 1.3: sign-off 50.96 mW with 2.223 mW of SRAM, counted SRAM 11.745 mW, to budget 60.51 mW
   sram-power: release 1.4: sign-off 50.97 mW with 2.223 mW of SRAM, counted SRAM 11.745 mW, to budget 60.52 mW
   sram-power: release 2.0: sign-off 38.26 mW with 1.625 mW of SRAM, counted SRAM 9.010 mW, to budget 45.65 mW

These are run 33's figures to the last digit. Release 2.0 meets its aim
(no more than release 1.2) on both figures, and the 138 MHz grade misses
its 51.9 mW on the power to budget (``signoff/pending``).

IR drop at the counted power
----------------------------

``make ir-counted`` (669 s, exit code 0) found both committed additions
enough (1.22 mW against 1.2161 mW, 1.90 mW against 1.8949 mW) and ran
sign-off's power and IR checks on them:

.. code-block:: text

   percale_enc_fast_ir     power_mw=60.716   SIGNOFF PARTIAL: 2 passed
     drop/VDD 0.067167 % (at most 3), 0.806 mV at _29185_ (595.68, 910.486)
     drop/VSS 0.068917 % (at most 3), 0.827 mV at clkbuf_leaf_67_u_cg_ldc_gated_clk (554.096, 1179.66)
   percale_enc_compact_ir  power_mw=45.864   SIGNOFF PARTIAL: 2 passed
     drop/VDD 0.044667 % (at most 3), 0.536 mV at u_modulator.u_source.fifo_q[50]$_DFFE_PP0P_ (2352.53, 668.568)
     drop/VSS 0.049917 % (at most 3), 0.599 mV at clock_bank0_root (1305.36, 658.109)

========  ======  ==========================  ===================
Release   Rail    Sign-off's power (run 32)   Counted power
========  ======  ==========================  ===================
1.3       VDD     0.0666%                     0.0672%
1.3       VSS     0.0689%                     0.0689%
2.0       VDD     0.0447%                     0.0447%
2.0       VSS     0.0498%                     0.0499%
========  ======  ==========================  ===================

The figures are run 33's, and the limit is 3% per rail.

Memory
------

The sampler followed ``make -j4 signoff`` until it stopped. The peak of
its whole process tree was 25.35 GiB at 5,184 s, with releases 1.3 and 1.4
in sign-off side by side, and the machine's available memory fell to
22.34 GiB of 47.19 GiB at the same point. Run 32, with four sign-offs side
by side, had about 1 GiB free. Release 2.0's sign-off ran afterwards
beside the end of release 1.4's checks and was not sampled.

Not checked
-----------

* ``make signoff`` was not run as one command on the final commit. The
  stamp fix came after this run, and the session had no room for another
  run of about three hours.
* No release run (``signoff run --release``) was repeated. The layouts are
  run 32's byte for byte.
