Runs
====

Each row is one run of the flow that decided something. The record of each
run is in its own file beside this one. Slack figures are setup and hold
worst slack at slow_1p08V_125C with 5% OCV and the specification's
uncertainty. Before clock tree synthesis the clocks are ideal, so hold
figures there only show the SRAM input hold that the tree and repair must
fix.

===  ==========================  ============  ==========  =======  ==========  ========  =====  ===============
Run  Record                      Stage         Setup WNS   TNS      Hold WNS    Overflow  DRC    Cell area um2
===  ==========================  ============  ==========  =======  ==========  ========  =====  ===============
1    ``r01_first_synthesis``     synthesis     +0.06 est   0        n/a         n/a       n/a    575,375 (P=8)
2    ``r02_first_placement``     placement     +1.01 ns    0        -0.74 ns    n/a       n/a    470,148 (synth, P=4)
3    ``r03_placement_p8``        placement     +1.035 ns   0        -0.734 ns   n/a       n/a    708,164 (P = 8)
===  ==========================  ============  ==========  =======  ==========  ========  =====  ===============
