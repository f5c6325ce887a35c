Run 7: ECO on extracted parasitics
==================================

The ECO stage read the parasitics that sign-off had extracted from run 6
and repaired slew, capacitance and setup on them, followed by the
incremental global and detailed route.

================================  ============  ============
Sign-off figure                   Run 6         Run 7
================================  ============  ============
Setup WNS, slow corner            -0.103 ns     +0.177 ns
Setup TNS                         -0.132 ns     0
Hold WNS                          +0.119 ns     +0.149 ns
Pins over the slew limit          10            0
Pins over the capacitance limit   57            4
Ports without a buffer            13            12
================================  ============  ============

Slack and clocks passed. Electrical still failed on four pins of the
ECO's own new buffers (``max_cap11098`` at 344 fF against 300) and on
twelve ports whose buffers the repairs had removed (``fab_rst_n``,
``scan_in[4]`` and others). The ECO depended on a sign-off run's
parasitics named by hand, so it could not stand in ``make``: the next runs
extract in the flow itself.
