Run 12: whole sign-off with the figures recorded
================================================

The layout of run 11, with the pending rows under which nothing failed
removed, the modulator's merged registers listed under ``[[retimed]]`` and
the unread AHB inputs under ``[[allow]]``, run once more with ``--record``.
It wrote ``runs/signoff.csv``, which later runs are held to.

::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc           3 of 3 items passed
   PASS  rtl           6 of 6 items passed
   OPEN  mutants       1 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN percale_enc (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The figures equal run 11's (setup +0.915 ns, hold +0.120 ns, 42.3 mW,
56.1% utilization). The only open check is ``mutants``: 22 of 30 mutants
over all modules are caught where 26 are needed. Each of the eight
survivors changes logic that no test the specification allows can see
at the ports, and sign-off's proof that would replace them does not
finish.
