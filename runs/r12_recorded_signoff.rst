Run 12: whole sign-off with the figures recorded
================================================

The layout of run 11, with the pending rows under which nothing failed
removed, the modulator's merged registers listed under ``[[retimed]]`` and
the unread AHB inputs under ``[[allow]]``, run once more with ``--record``.
It wrote ``runs/signoff.csv``, which later runs are held to. Run 13
later found that synthesis had not merged those registers but named their
bits in the opposite order, and removed the exemption.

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

Worst paths and added cells
---------------------------

Added after run 15, from this run's timing reports (``scripts/worst_paths.py``)
and from the final DEF of the same layout against its synthesized netlist
(``scripts/added_cells.py``, counted before the netlist was rebuilt for run
13). Run 11 had the same layout, and run 10's reports were not kept.

::

   =====  =====  ===============  ========  ============  ==========================================  ==========================================  ===================================================================
   check  mode   corner           slack ns  group         startpoint                                  endpoint                                    largest stage ns
   =====  =====  ===============  ========  ============  ==========================================  ==========================================  ===================================================================
   hold   func   fast_1p32V_m40C  +0.148    ch_clk        u_buffer.u_bank0.macro_mask[216]$_DFF_PP0_  u_buffer.u_bank0.macro_mask[217]$_DFF_PP0_  u_buffer.u_bank0.macro_mask[216]$_DFF_PP0_ (sg13g2_sdfrbpq_1) 0.135
   hold   func   slow_1p08V_125C  +0.322    ch_clk        u_buffer.u_bank0.macro_mask[88]$_DFF_PP0_   u_buffer.u_bank0_macro1.u_macro             hold10385 (sg13g2_dlygate4sd3_1) 0.573
   hold   func   typ_1p20V_25C    +0.232    ch_clk        u_buffer.u_bank0.macro_mask[88]$_DFF_PP0_   u_buffer.u_bank0_macro1.u_macro             hold10385 (sg13g2_dlygate4sd3_1) 0.360
   hold   shift  fast_1p32V_m40C  +0.120    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage2_q$_DFF_PN0_          load_slew8011 (sg13g2_buf_4) 0.086
   hold   shift  slow_1p08V_125C  +0.322    ch_clk        u_buffer.u_bank0.macro_mask[88]$_DFF_PP0_   u_buffer.u_bank0_macro1.u_macro             hold10385 (sg13g2_dlygate4sd3_1) 0.573
   hold   shift  typ_1p20V_25C    +0.217    asynchronous  ch_rst_n                                    u_ch_reset_sync.stage2_q$_DFF_PN0_          load_slew8011 (sg13g2_buf_4) 0.143
   setup  func   fast_1p32V_m40C  +1.855    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_        rebuffer4227 (sg13g2_buf_2) 0.071
   setup  func   slow_1p08V_125C  +0.915    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_        rebuffer4240 (sg13g2_buf_8) 0.179
   setup  func   typ_1p20V_25C    +1.513    path delay    fab_rst_n                                   u_fab_reset_to_ch.stage1_q$_DFF_PP0_        rebuffer4240 (sg13g2_buf_8) 0.108
   setup  shift  fast_1p32V_m40C  +7.347    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_        rebuffer5165 (sg13g2_buf_1) 0.151
   setup  shift  slow_1p08V_125C  +3.348    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_        rebuffer5165 (sg13g2_buf_1) 0.386
   setup  shift  typ_1p20V_25C    +5.898    path delay    ch_rst_n                                    u_ch_reset_to_fab.stage1_q$_DFF_PN0_        rebuffer5165 (sg13g2_buf_1) 0.240
   =====  =====  ===============  ========  ============  ==========================================  ==========================================  ===================================================================

==================  ======  ==========
Kind                Cells   Area um2
==================  ======  ==========
clock tree          1,355   18,282
hold repair         3,229   41,205
setup repair        5,697   40,623
slew repair         202     1,887
capacitance repair  101     947
fanout repair       345     2,780
port buffers        123     1,118
antenna diodes      9       49
tie cells           1,144   8,303
resized             7,371
removed             2,341
==================  ======  ==========
