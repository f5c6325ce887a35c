Run 38: channel reset latency with the clear arcs timed
=======================================================

The specification and the reset table of the ports document promised
``chan_*`` at 0 in the cycle in which ``ch_rst_n`` falls, and the grade's
constraints claimed that their 6.0 ns bound on ``ch_rst_n`` made it so. The
timer follows no asynchronous clear arc unless ``sta_preset_clear_arcs_enabled``
is set, and neither the flow nor sign-off sets it. The bound therefore times
only the rise of the pin into the reset synchronizer's clear pins, where it
stands in for their recovery check, and the fall reaches no checked pin at
all. Every run of ``make reset-latency`` prints this before it enables the
arcs (release 1.1, slow corner)::

   reset: without the clear arcs, the rise of ch_rst_n ends at _23651_/A1 0.679 ns, u_ch_reset_sync.stage1_q$_DFF_PN0_/RESET_B 0.679 ns, u_ch_reset_sync.stage2_q$_DFF_PN0_/RESET_B 0.679 ns
   reset: without the clear arcs, the fall of ch_rst_n ends at _23651_/A1 0.648 ns

This run measures the assertion on four routed layouts with the clear arcs
timed. It changes no layout, RTL or sign-off configuration, and corrects
only the comments of the functional constraints.

What was run
------------

``scripts/reset_latency.tcl`` runs in the layout tool once per corner, in
func mode with the tree propagated. It times the fall of ``ch_rst_n``
through the clear arcs to each of the 14 ``chan_*`` pins (late delays at
the slow corner, early delays at the fast corner, 5% OCV both ways) and to
the data pins of the first stages of ``u_ch_reset_to_fab`` and
``u_stream_in.u_channel_ready_sync``, the two synchronizers that the
``s_axis_tready`` register reads. ``scripts/reset_latency_figures.tcl``
turns both corners into edges. A word counts as captured where the output
budget puts the write-strategy unit's capture (the setup end of its window
is where the timer places the required time of a ``ch_clk`` path to the
pin, without reconvergence credit).

Releases 1.1 and 1.3 were rebuilt in this clone with the corrected
comments (``make final``, ``make fast-final``), and their DEFs match the
committed checksums. Releases 1.2 and 1.4 were read from the existing
builds of ``make change`` and ``make fast-change``, whose DEFs also match.
No sign-off run was present, so every corner used the router's extraction
(``extract_clock_parasitics``, capacitance x1.12 at slow and x0.88 at
fast), with every loaded driver annotated.

Results
-------

Delays count from the fall at the ``ch_rst_n`` pin. Edge 1 is the first
rising edge at the clock pin after the fall.

=======  ========  ================  ================  ===========  =====================  =================
Release  DEF       ``chan_*`` last   ``chan_*`` first  Word 0 from  ``u_ch_reset_to_fab``  ``s_axis_tready``
         sha256    0, slow (ns)      moves, fast (ns)  ch_clk edge  D, slow / fast (ns)    loads 0 at edge
=======  ========  ================  ================  ===========  =====================  =================
1.1      bbf79837  7.154 (bits[0])   2.128 (frame)     3            3.444 / 1.149          3 or 4
1.2      8f8e076c  7.157 (bits[0])   2.129 (frame)     3            3.444 / 1.149          3 or 4
1.3      f88cbd47  7.389 (bits[2])   2.288 (frame)     3            1.705 / 0.562          3 or 4
1.4      c8857a9d  7.440 (bits[10])  2.292 (frame)     3            1.705 / 0.562          3 or 4
=======  ========  ================  ================  ===========  =====================  =================

The latest path of release 1.1 passes the synchronizer's clear (its ``Q``
falls at 0.870 ns), its test-mode OR gate, 22 buffers of the reset tree
and the output register's clear (6.585 ns), and reaches ``chan_bits[0]``
at 7.154 ns. In release 1.3 the east repeater's clear stands between
(``Q`` at 0.452, 3.619 and 6.828 ns, ``chan_bits[2]`` at 7.389 ns). With
the unit's 3.3 ns budget and the setup uncertainty, the last pin needs
8.750 ns (1.1) and 8.967 ns (1.3) before the edge that captures it, which
is more than one period for a fall just before edge 1, so edge 3 is the
first whose word is surely 0::

   reset: slow corner: the last pin needs 8.750 ns before a ch_clk edge captures it (period 8.695 ns), so edge 3 is 0; words up to edge 0 are whole
   reset: words captured at edges 1 to 2 can hold any mix of cleared and old bits, with chan_valid high or low, at most 1 of them in one reset

The outputs of one die clear within 1.556 ns (1.1) and 1.443 ns (1.3) of
each other at the slow corner, under the 4.829 ns and 3.433 ns between two
of the unit's windows, so a single reset leaves at most one word mixed.

``u_ch_reset_to_fab`` is cleared from ``fab_rst_n``, so ``ch_rst_n``
reaches only its first stage's data pin, through the synchronizer's clear
and OR gate. That stage holds the reset from ``fab_clk`` edge 1 at the
earliest and from edge 2 surely at both corners, and the same holds for
the channel-ready synchronizer. The ``s_axis_tready`` register therefore
loads 0 at edge 3 or 4, as the ports document states, and the pin is low
at most 1.780 ns after that edge.

=====================================  ===================================  =====================================
Figure                                 As documented                        As measured (slow corner)
=====================================  ===================================  =====================================
``chan_*`` at 0                        in the cycle in which ``ch_rst_n``   7.16 ns (1.1, 1.2), 7.39 ns (1.3),
                                       falls                                7.44 ns (1.4), from ch_clk edge 3
``s_axis_tready`` falls                at ``fab_clk`` edge 3 or 4           at edge 3 or 4
=====================================  ===================================  =====================================

With the clear arcs timed, the constraints' own bound on ``ch_rst_n``
would fail on the path to ``chan_bits[0]`` (release 1.1, slack -2.461 ns
against 8.0 ns less the 3.3 ns output delay). That is not a sign-off
check, and the bound's comments now say what it covers.

Not checked
-----------

Releases 1.5 and 2.0 were not measured, since their layouts are rebuilt
after an RTL change (``make lp-reset-latency``, ``make
compact-reset-latency``). Sign-off's extraction was not used, because no
sign-off run was present. The edges rest on the timer's model of the
unit's capture from the output budget, not on a simulation with delays.
