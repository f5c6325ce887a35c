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
8    ``r08_regions...``          ECO, GDS      +0.987 ext    0         +0.128 ext  none      0      773,471
9    ``r09_bank_roots``          ECO, GDS      +0.420 ext    0         +0.031 ext  none      0      763,728
10   ``r10_first_signoff``       sign-off      +1.102 sgn    0         +0.142 sgn  none      2      773,049
11   ``r11_second_signoff``      sign-off      +0.915 sgn    0         +0.120 sgn  none      0      775,669
12   ``r12_recorded_signoff``    sign-off      +0.915 sgn    0         +0.120 sgn  none      0      775,669
13   ``r13_register_...``        sign-off      +1.168 sgn    0         +0.146 sgn  752 adj   n/a    772,871
14   ``r14_mutant_survivors``    bench         n/a           n/a       n/a         n/a       n/a    n/a
15   ``r15_clean_signoff``       sign-off      +1.131 sgn    0         +0.103 sgn  752 adj   0      772,633
16   ``r16_release``             sign-off      +0.849 sgn    0         +0.074 sgn  752 adj   0      772,633
17   ``r17_area_recovery``       ECO, GDS      +0.563 ext    0         +0.176 ext  1001 adj  n/a    740,462
18   ``r18_release_candidate``   sign-off      +0.580 sgn    0         +0.101 sgn  1001 adj  0      740,462
19   ``r19_leaf_buffers``        sign-off      +0.882 sgn    0         +0.082 sgn  884 adj   0      739,809
20   ``r20_release_1_1``         sign-off      +0.705 sgn    0         +0.062 sgn  898 adj   0      739,843
21   ``r21_change_start``        GDS, timing   +0.705 sgn    0         +0.062 sgn  898 adj   n/a    739,843
22   ``r22_change_layouts``      change        +0.704 sgn    0         +0.065 sgn  none      0      740,613
23   ``r23_release_1_2``         sign-off      +0.705 sgn    0         +0.062 sgn  none      0      740,595
24   ``r24_first_timing_138``    timing        -1.171 sgn    -50.626   n/a         n/a       n/a    739,843
25   ``r25_grade_layouts``       GDS           +0.318 ext    0         +0.130 ext  942 adj   n/a    752,036
26   ``r26_grade_signoff``       sign-off      +0.404 sgn    0         +0.022 sgn  1005 adj  n/a    756,169
27   ``r27_release_1_3``         sign-off      +0.404 sgn    0         +0.022 sgn  1005 adj  0      756,169
28   ``r28_release_1_4_change``  sign-off      +0.403 sgn    0         +0.022 sgn  n/a       0      756,169
29   ``r29_release_1_4``         sign-off      +0.403 sgn    0         +0.022 sgn  n/a       0      756,169
30   ``r30_compact_trial``       GDS           +0.517 ext    0         +0.088 ext  none      n/a    677,947
31   ``r31_compact_signoff``     sign-off      +0.392 sgn    0         +0.083 sgn  3 adj     0      675,590
32   ``r32_release_2_0``         sign-off      +0.548 sgn    0         +0.082 sgn  1 adj     0      675,222
33   ``r33_sram_power``          power, IR     n/a           n/a       n/a         n/a       n/a    n/a
34   ``r34_release_run``         sign-off      +0.548 sgn    0         +0.082 sgn  1 adj     0      675,222
35   ``r35_release_run``         sign-off      +0.548 sgn    0         +0.082 sgn  1 adj     0      675,222
36   ``r36_release_1_5...``      GDS, timing   +0.078 sgn    0         +0.013 sgn  857 adj   0      741,759
37   ``r37_release_1_5``         sign-off      +0.046 sgn    0         +0.012 sgn  925 adj   0      740,549
38   ``r38_reset_latency``       timing        n/a           n/a       n/a         n/a       n/a    n/a
39   ``r39_sequencer_mend``      sign-off      +0.108 sgn    0         +0.062 sgn  n/a       0      741,848
39   ``r39_sequencer_mend``      sign-off      +0.465 sgn    0         +0.059 sgn  2 adj     0      673,723
39   ``r39_sequencer_mend``      sign-off      +0.134 sgn    0         +0.034 sgn  1043 adj  0      743,282
40   ``r40_release_1_4_mend``    sign-off      +0.294 sgn    0         +0.021 sgn  n/a       0      758,022
40   ``r40_release_1_4_mend``    sign-off      +0.134 sgn    0         +0.034 sgn  1043 adj  0      743,282
40   ``r40_release_1_4_mend``    sign-off      +0.114 sgn    0         +0.062 sgn  n/a       0      741,941
40   ``r40_release_1_4_mend``    sign-off      +0.338 sgn    0         +0.021 sgn  n/a       0      758,120
40   ``r40_release_1_4_mend``    sign-off      +0.471 sgn    0         +0.010 sgn  not read  0      674,060
40   ``r40_release_1_4_mend``    sign-off      +0.013 sgn    0         +0.077 sgn  not read  0      740,742
===  ==========================  ============  ============  ========  ==========  ========  =====  ===============

``est`` marks the flow's own estimate, ``ext`` the flow's own extraction and
``sgn`` sign-off's figure on its extracted parasitics. Slack is in ns.
Overflow is global-route overflow against the real tracks. DRC counts are
the router's own check up to run 9 and the kit's deck from run 10 on. The
area of run 2 is at ``P`` = 4, the others at ``P`` = 8. Run 8's record is
``r08_regions_and_extraction`` and run 13's ``r13_register_comparison``.
Run 13's slack comes from sign-off's timing checks alone, before the
placement stage removed the cells that drove nothing. From run 13 on,
global routing is judged against the capacity left after the layer
adjustments, and ``adj`` gives the gcell edges over that capacity after
the first global route, from the router's summary line (runs 13, 15 and
16: 752 edges, over by 1,693 tracks in all; runs 17 and 18: 1,001 edges,
over by 1,649 tracks; run 19: 884 edges, over by 2,464 tracks; run 20:
898 edges, over by 1,698 tracks; free real tracks on every one). Run 13's figure comes from its commit's layout rebuilt to
global route. Run 17's row gives the layout that it chose, and its record
gives the others. Run 18 is release 1.1's first layout, run 19 failed the hand-off
check, and run 20 is release 1.1. Runs 21 to 23 start from release 1.1's layout
(run 20's, to the byte), and the change routes its own nets alone: their
incremental global routes stop on any overflow, and none did. Run 22's row
gives the whole sign-off of its second list's first layout. Run 15's record counted 662 entries in the congestion
report of the same route. Run 16 signs off with the kit's
Liberty, runs 10 to 15 with the flow platform's earlier copy.

From run 24 on, the rows are the 138 MHz grade, timed at ``ch_clk`` 7.246
ns. Run 24 times release 1.1's routed layout at the new clock (its row),
and a new layout of release 1.1's RTL, whose sign-off failed on
``fab_rst_n`` alone. Run 25's row is its layout E (SRAM clock lead 0.45
ns), and its record gives the other four. Runs 26 and 27 give the grade as
released, whose hold figure is a shift-mode removal check at the fast
corner; its functional hold is +0.060 ns (fast corner). Runs 28 and 29 give release
1.4, the metal-only change on run 27's layout. It routes only the touched
nets, on Metal1 to Metal4, in a session that holds every other wire, and
its record gives the router's violations round by round in place of an
overflow figure.


Runs 30 and 31 are release 2.0, the compact derivative, at 8.695 ns. Run
30 is its trial layout on the planned outline, whose routed cell area froze
the die, and run 31 its layout on that die. Run 30's global route wrote no
congestion report. Run 31's left three grid cells one track over the
adjusted capacity (``3 adj``), and its detailed route closed with 0
violations. Run 32 signs off all five releases from a clean checkout, release
2.0 with the frame builder's change of commit ada0cef. Its global route left one grid cell one track over the adjusted
capacity.

Run 33 builds no layout. It traces sign-off's SRAM power on run 32's
layouts, counts the SRAMs' accesses on the workload, measures the static
drop with the counted power added, and measures the memory of one
sign-off run. Run 34 signs off all five releases again from a clean
checkout, with at most two sign-offs at a time and the power to budget,
and its row gives release 2.0. Its ``make signoff`` stopped on a race of
two sub-makes over one content stamp after four sign-offs, and the rest
ran target by target in the same clone. Run 35 signs off all five releases from a clean
clone of the final build commit with ``make -j4 signoff`` as one command
(exit code 0), gives every figure and verdict of runs 32 to 34 again, and
splits the power to budget of releases 1.3 and 1.1 by unit and kind; its
row gives release 2.0.

Run 36 lays out release 1.5 with its load gates and routes it. Its row
gives sign-off's slack on the routed layout and the flow's routed cell
area. Sign-off ran only its slack, electrical and clock checks there.

Run 37 gives each capture register a load gate of its own, prices the
layout at the clock tree and signs release 1.5 off. Every check passes but
the mutants; its row gives sign-off's figures.

Run 38 changes no layout. It times the fall of ``ch_rst_n`` through the
asynchronous clears to the channel outputs and into the fabric domain on
releases 1.1 to 1.4 (``make reset-latency``), with figures for the
documents and the constraints' comments.

Run 39 mends the cluster sequencer and signs off the new layouts of
releases 1.2, 2.0 and 1.5, one row each in that order. Release 1.4 could
not take the mend on its spare cells and is unchanged.

Run 40 makes release 1.4 an engineering change with new cells on release
1.3's routed layout, with the sequencer mend, and signs it off (first row).
The second row is release 1.5's sign-off on its run 39 layout with the
corrected locked testbench. A flag for each ending event then changed the
RTL of every mended release, and the last four rows are the final layouts
of releases 1.2, 1.4, 2.0 and 1.5. The global-route overflow of the new
layouts of releases 2.0 and 1.5 was not read.
