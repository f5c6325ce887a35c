Runs
====

Each row is one run of the flow that decided something. The record of each
run is in its own file beside this one. Slack figures are setup and hold
worst slack at slow_1p08V_125C with 5% OCV and the specification's
uncertainty. Before clock tree synthesis the clocks are ideal, so hold
figures there only show the SRAM input hold that the tree and repair must
fix.

===  ==========================  ============  ============  ========  ==========  ========  =====  ===============
Run  Record                      Stage         Setup WNS     TNS       Hold WNS    Overflow  DRC    Cell area um2
===  ==========================  ============  ============  ========  ==========  ========  =====  ===============
1    ``r01_first_synthesis``     synthesis     +0.06 est     0         n/a         n/a       n/a    575,375 (P=8)
2    ``r02_first_placement``     placement     +1.01         0         -0.74       n/a       n/a    470,148 (P=4)
3    ``r03_placement_p8``        placement     +1.035        0         -0.734      n/a       n/a    708,164
4    ``r04_clock_trunk``         clock tree    +1.147 est    0         +0.170 est  n/a       n/a    n/a (P=4)
5    ``r05_first_route_p8``      GDS           -0.411 sgn    -2.894    +0.119 sgn  none      0      n/a
6    ``r06_trunk_stages``        GDS           -0.103 sgn    -0.132    +0.119 sgn  none      0      n/a
7    ``r07_eco_on_extraction``   ECO, GDS      +0.177 sgn    0         +0.149 sgn  none      0      772,524
===  ==========================  ============  ============  ========  ==========  ========  =====  ===============

``est`` marks the flow's own estimate and ``sgn`` sign-off's figure on its
extracted parasitics. Slack is in ns. Overflow is global-route overflow
against the real tracks, and DRC is the router's own check. The synthesis
area of run 2 is at ``P`` = 4, the others at ``P`` = 8.
