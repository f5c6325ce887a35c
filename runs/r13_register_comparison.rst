Run 13: the modulator's registers in the RTL check
==================================================

Runs 10 to 12 kept every register of the modulator out of sign-off's
register-by-register ``rtl`` check with ``[[retimed]] registers =
["u_modulator.*"]``. Run with the exemption removed on the layout of run
12, the check failed::

   FAIL  rtl  5 of 6 items passed
         85 of 7039 registers' next states differ from the RTL:
         u_modulator.u_candidates.flag_q[0] ...

It also listed 234 registers without a partner and took 323 s.

Cause
-----

Synthesis had not changed these registers. The check reads the RTL with
a reader that flattens an ascending unpacked array such as ``flag_q
[0:7]`` with element 0 in the top bit, so its ``flag_q[7]`` is element 0.
Synthesis named the bits by element, so its ``flag_q[0]`` was element 0,
and the check compared each bit of a one-bit array with its mirror. The
netlist and the RTL reader show it on the decision delay line:

::

   netlist:  u_final.delay_dc[0]  D <- u_window.tag[5]
   RTL:      u_final.delay_dc [16] <= u_window.tag [5]

The registers that differed fall into three groups: the one-bit delay
lines ``u_final.delay_dc`` and ``delay_decision`` (34 bits), the flags
``u_candidates.flag_q`` (8 bits), and the queue, count and entry registers
that read the last stage of the delay lines (11 bits). The 234 without a
partner are the other one-bit arrays (``level_q``,
``difference_zero_q``, ``difference_negative_q``) and the words whose
next-state functions read misnamed bits (``nrz_q``, ``sum_q``,
``pair_q``, ``rds_q`` and others). Synthesis had merged, dropped or
recoded none of them.

Fix
---

Synthesis now names the bits of unpacked arrays over the whole array,
element 0 in the top bits, as the check's reader does (``tools/``). The
exemption is gone from ``signoff/percale_enc.toml``.

=====================================  ===============  ===============
Figure                                 Run 12 layout    Resynthesized
=====================================  ===============  ===============
``rtl`` check                          FAIL, 85 differ  PASS, 6 of 6
``rtl`` check time                     323 s            47 s
``equiv`` check                        PASS             PASS
Equivalence proof (``make equiv``)     equivalent       equivalent
Synthesized cells                      30,190           29,801
Registers                              7,230            7,230
=====================================  ===============  ===============

The register names that synthesis gives now follow the module ports where
a register drives one (``u_bank0.capture`` is ``read_data``,
the second stage ``stage2_q`` of the generic synchronizers is ``q``). Every name in the sign-off
configuration still matches, and the ``crossings`` check passes on the
resynthesized layout. The whole sign-off of that layout is run 15.
