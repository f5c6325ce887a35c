Run 5: first routed layout at P = 8
===================================

The whole flow ran from synthesis to GDS in 3 minutes 21 seconds, with no
router, antenna or wiring fault (the router added 166 jumpers and 8
diodes). Sign-off's timing checks on the extracted layout disagreed with
the flow's estimate.

=====================================  ==============  ==============
Figure                                 Flow estimate   Sign-off
=====================================  ==============  ==============
Setup WNS, slow corner                 +1.16 ns        -0.411 ns
Setup TNS                              0               -2.894 ns
Hold WNS                               +0.10 ns        +0.119 ns
Pins over the slew limit               0               12
Pins over the capacitance limit        0               36
Ports without a buffer                 n/a             13
=====================================  ==============  ==============

The worst path ran from ``u_ldc.read_byte_q[2][0]`` to
``u_ldc.g_encoder[2].u_encoder.remainder[13][2]``. A repair buffer net near
the column slot (``max_cap10851``) was estimated at 0.09 pF and extracted
at 0.38 pF: nets that cross the macro block detour through the 40 um slot,
which the placement estimate does not see. The slowest clock leaves were
bank 1 registers placed in bank 0's channel and LDC registers in the east
strip.
