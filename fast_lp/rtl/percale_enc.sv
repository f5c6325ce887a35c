// percale-enc write channel

module percale_enc #(
  parameter int PARALLEL_CODEWORDS = 8
) (
  input  logic        ch_clk,
  input  logic        fab_clk,
  input  logic        ch_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        fab_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        irq,

  output logic [11:0] chan_bits,
  output logic        chan_frame,
  output logic        chan_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // Resets and clocks
  /* verilator lint_off SYNCASYNCNET */
  logic         ch_rst_sync_n;
  logic         ch_rst_west_n;
  logic         ch_rst_east_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         event_rst_n;
  logic         fab_rst_in_ch;
  logic         ch_rst_in_fab;
  logic         ch_fab_reset;
  logic         fab_ch_reset;
  logic         ldc_clk;
  logic         bis_clk;
  logic         bank0_clk;
  logic         bank1_clk;
  logic         frame_clk;
  logic         mod_clk;
  logic         ldc_clock_enable;
  logic         bis_clock_enable;
  logic         bank0_clock_enable;
  logic         bank1_clock_enable;
  logic         frame_clock_enable;
  logic         mod_clock_enable;

  // Register file to sequencer
  logic         record;
  logic         mark_polarity;
  logic         polarity;
  logic         discard_toggle;
  logic [4:0]   status;
  logic         underrun_toggle;
  logic         stopped_toggle;
  logic [1:0]   early_tlast_count;
  logic         missing_tlast_toggle;
  logic         committed_toggle;
  logic         recorded_toggle;

  // Stream and fill
  logic         beat_valid;
  logic [31:0]  beat_data;
  logic         beat_last;
  logic         beat_pop;
  logic         fifo_nonempty;
  logic         fill_enable;
  logic         fill_bank;
  logic         fill_discard;
  logic         fill_busy;
  logic [1:0]   fill_phase;
  logic         fill_commit;
  logic         early_tlast;
  logic         missing_tlast;
  logic         bis_enable;
  logic         bis_beat_valid;
  logic [31:0]  bis_beat_data;
  logic         bis_beat_take;
  logic         bis_write;
  logic [1:0]   bis_write_macro;
  logic [8:0]   bis_write_address;
  logic [2:0]   bis_write_lane;
  logic [7:0]   bis_write_data;
  logic         bis_done;
  logic         fill_port_bank;
  logic [3:0]   fill_men;
  logic         fill_wen;
  logic [35:0]  fill_addr;
  logic [255:0] fill_din;
  logic [255:0] fill_bm;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;

  // Drain and output
  logic         drain_start;
  logic         drain_start_bank;
  logic         drain_busy;
  logic         drain_done;
  logic         drain_bank;
  logic         drain_ren;
  logic [8:0]   drain_addr;
  logic [7:0]   fb_data;
  logic         fb_valid;
  logic         mod_ready;
  logic         rec_start;
  logic         mod_decision;
  logic         mod_frame_last;
  logic         mod_closing;
  logic         rec_decided;
  logic         rec_continue;
  logic         rec_end;
  logic         mod_recording;

  // Load gate enables
  logic                          remainder_load_next;
  logic                          remainder_load_now;
  logic [PARALLEL_CODEWORDS-1:0] remainder_load_enable;
  logic [1:0]                    fill_write_next;
  logic [1:0]                    fill_write_now;
  logic [1:0]                    write_load_enable;
  logic [7:0]                    capture_load_next;
  logic [7:0]                    capture_load_now;
  logic [7:0]                    capture_load_enable;
  logic [1:0]                    landing_load_next;
  logic [1:0]                    landing_load_now;
  logic [1:0]                    landing_load_enable;
  logic                          picket_load_next;
  logic                          picket_load_now;
  logic                          picket_load_enable;

  // Synchronize the channel reset
  percale_reset_sync u_ch_reset_sync (
    .clk       (ch_clk),
    .rst_n_in  (ch_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_sync_n)
  );

  // Repeat the channel reset in each strip
  // One register drove every channel reset pin from the west strip, and its release missed recovery in the
  // east strip at 138 MHz. Each strip's units now release from a register of their own, one edge after the
  // synchronizer and both in the same cycle.
  percale_reset_repeat u_ch_reset_west (
    .clk       (ch_clk),
    .rst_n_in  (ch_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_west_n)
  );

  percale_reset_repeat u_ch_reset_east (
    .clk       (ch_clk),
    .rst_n_in  (ch_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (ch_rst_east_n)
  );

  // Carry each reset into the other domain, reading as asserted while the receiving side is in reset
  percale_sync #(
    .WIDTH (1)
  ) u_fab_reset_to_ch (
    .clk   (ch_clk),
    .rst_n (ch_rst_sync_n),
    .d     (fab_rst_n),
    .q     (fab_rst_in_ch)
  );

  percale_sync #(
    .WIDTH (1)
  ) u_ch_reset_to_fab (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ch_rst_sync_n),
    .q     (ch_rst_in_fab)
  );

  assign ch_fab_reset = ~fab_rst_in_ch;
  assign fab_ch_reset = ~ch_rst_in_fab;

  // Reset the channel's recording event toggles with the fabric reset alone
  percale_reset_sync u_event_reset_sync (
    .clk       (ch_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (event_rst_n)
  );

  // Gate the regional clocks
  percale_clock_gate u_cg_ldc (
    .clk         (ch_clk),
    .enable      (ldc_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ldc_clk)
  );

  percale_clock_gate u_cg_bis (
    .clk         (ch_clk),
    .enable      (bis_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bis_clk)
  );

  percale_clock_gate u_cg_bank0 (
    .clk         (ch_clk),
    .enable      (bank0_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  percale_clock_gate u_cg_bank1 (
    .clk         (ch_clk),
    .enable      (bank1_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  percale_clock_gate u_cg_frame (
    .clk         (ch_clk),
    .enable      (frame_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  percale_clock_gate u_cg_mod (
    .clk         (ch_clk),
    .enable      (mod_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mod_clk)
  );

  // Connect the register file
  percale_regs #(
    .PARALLEL_CODEWORDS (PARALLEL_CODEWORDS)
  ) u_regs (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n),
    .fab_ch_reset         (fab_ch_reset),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .record               (record),
    .mark_polarity        (mark_polarity),
    .discard_toggle       (discard_toggle),
    .status               (status),
    .underrun_toggle      (underrun_toggle),
    .stopped_toggle       (stopped_toggle),
    .early_tlast_count    (early_tlast_count),
    .missing_tlast_toggle (missing_tlast_toggle),
    .committed_toggle     (committed_toggle),
    .recorded_toggle      (recorded_toggle)
  );

  // Take the stream
  percale_stream_in u_stream_in (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_ch_reset  (fab_ch_reset),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ch_clk        (ch_clk),
    .ch_rst_n      (ch_rst_west_n),
    .ch_fab_reset  (ch_fab_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .fifo_nonempty (fifo_nonempty)
  );

  // Fill the buffer
  percale_ldc_encoder #(
    .PARALLEL_CODEWORDS (PARALLEL_CODEWORDS)
  ) u_ldc (
    .clk               (ldc_clk),
    .free_clk          (ch_clk),
    .rst_n             (ch_rst_west_n),
    .clock_enable      (ldc_clock_enable),
    .test_enable       (scan_en),
    .clear             (ch_fab_reset),
    .fill_enable       (fill_enable),
    .fill_bank         (fill_bank),
    .discard           (fill_discard),
    .fill_busy         (fill_busy),
    .fill_phase        (fill_phase),
    .fill_commit       (fill_commit),
    .early_tlast       (early_tlast),
    .missing_tlast     (missing_tlast),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_pop          (beat_pop),
    .bis_enable        (bis_enable),
    .bis_beat_valid    (bis_beat_valid),
    .bis_beat_data     (bis_beat_data),
    .bis_beat_take     (bis_beat_take),
    .bis_write         (bis_write),
    .bis_write_macro   (bis_write_macro),
    .bis_write_address (bis_write_address),
    .bis_write_lane    (bis_write_lane),
    .bis_write_data    (bis_write_data),
    .bis_done          (bis_done),
    .fill_port_bank    (fill_port_bank),
    .fill_men          (fill_men),
    .fill_wen          (fill_wen),
    .fill_addr         (fill_addr),
    .fill_din          (fill_din),
    .fill_bm           (fill_bm),
    .bank0_rdata       (bank0_rdata),
    .bank1_rdata       (bank1_rdata),
    .remainder_load_next   (remainder_load_next),
    .remainder_load_now    (remainder_load_now),
    .remainder_load_enable (remainder_load_enable),
    .fill_write_next       (fill_write_next),
    .fill_write_now        (fill_write_now)
  );

  percale_bis_encoder u_bis (
    .clk               (bis_clk),
    .rst_n             (ch_rst_west_n),
    .bis_enable        (bis_enable),
    .bis_beat_valid    (bis_beat_valid),
    .bis_beat_data     (bis_beat_data),
    .bis_beat_take     (bis_beat_take),
    .bis_write         (bis_write),
    .bis_write_macro   (bis_write_macro),
    .bis_write_address (bis_write_address),
    .bis_write_lane    (bis_write_lane),
    .bis_write_data    (bis_write_data),
    .bis_done          (bis_done)
  );

  // Sequence the clusters
  percale_sequencer #(
    .PARALLEL_CODEWORDS (PARALLEL_CODEWORDS)
  ) u_sequencer (
    .clk                  (ch_clk),
    .rst_n                (ch_rst_west_n),
    .rst_east_n           (ch_rst_east_n),
    .event_rst_n          (event_rst_n),
    .ch_fab_reset         (ch_fab_reset),
    .record               (record),
    .mark_polarity        (mark_polarity),
    .polarity             (polarity),
    .discard_toggle       (discard_toggle),
    .status               (status),
    .underrun_toggle      (underrun_toggle),
    .stopped_toggle       (stopped_toggle),
    .early_tlast_count    (early_tlast_count),
    .missing_tlast_toggle (missing_tlast_toggle),
    .committed_toggle     (committed_toggle),
    .recorded_toggle      (recorded_toggle),
    .fifo_nonempty        (fifo_nonempty),
    .fill_busy            (fill_busy),
    .fill_phase           (fill_phase),
    .fill_commit          (fill_commit),
    .early_tlast          (early_tlast),
    .missing_tlast        (missing_tlast),
    .fill_enable          (fill_enable),
    .fill_bank            (fill_bank),
    .fill_discard         (fill_discard),
    .drain_busy           (drain_busy),
    .drain_done           (drain_done),
    .drain_start          (drain_start),
    .drain_start_bank     (drain_start_bank),
    .mod_decision         (mod_decision),
    .mod_frame_last       (mod_frame_last),
    .mod_closing          (mod_closing),
    .rec_end              (rec_end),
    .mod_recording        (mod_recording),
    .rec_start            (rec_start),
    .rec_decided          (rec_decided),
    .rec_continue         (rec_continue),
    .ldc_clock_enable     (ldc_clock_enable),
    .bis_clock_enable     (bis_clock_enable),
    .bank0_clock_enable   (bank0_clock_enable),
    .bank1_clock_enable   (bank1_clock_enable),
    .frame_clock_enable   (frame_clock_enable),
    .mod_clock_enable     (mod_clock_enable),
    .remainder_load_next  (remainder_load_next),
    .remainder_load_now   (remainder_load_now),
    .fill_write_next      (fill_write_next),
    .fill_write_now       (fill_write_now),
    .capture_load_next    (capture_load_next),
    .capture_load_now     (capture_load_now),
    .landing_load_next    (landing_load_next),
    .landing_load_now     (landing_load_now),
    .picket_load_next     (picket_load_next),
    .picket_load_now      (picket_load_now),
    .remainder_load_enable (remainder_load_enable),
    .write_load_enable    (write_load_enable),
    .capture_load_enable  (capture_load_enable),
    .landing_load_enable  (landing_load_enable),
    .picket_load_enable   (picket_load_enable)
  );

  // Hold the transpose buffer
  percale_buffer u_buffer (
    .clk_bank0      (bank0_clk),
    .clk_bank1      (bank1_clk),
    .free_clk       (ch_clk),
    .rst_n          (ch_rst_west_n),
    .bank0_clock_enable (bank0_clock_enable),
    .bank1_clock_enable (bank1_clock_enable),
    .test_enable    (scan_en),
    .fill_port_bank (fill_port_bank),
    .fill_men       (fill_men),
    .fill_wen       (fill_wen),
    .fill_addr      (fill_addr),
    .fill_din       (fill_din),
    .fill_bm        (fill_bm),
    .drain_bank     (drain_bank),
    .drain_ren      (drain_ren),
    .drain_addr     (drain_addr),
    .bank0_rdata    (bank0_rdata),
    .bank1_rdata    (bank1_rdata),
    .write_load_enable   (write_load_enable),
    .capture_load_enable (capture_load_enable),
    .capture_load_next   (capture_load_next),
    .capture_load_now    (capture_load_now)
  );

  // Drain and modulate
  percale_frame_builder u_frame_builder (
    .clk              (frame_clk),
    .free_clk         (ch_clk),
    .rst_n            (ch_rst_east_n),
    .clock_enable     (frame_clock_enable),
    .test_enable      (scan_en),
    .drain_start      (drain_start),
    .drain_start_bank (drain_start_bank),
    .drain_busy       (drain_busy),
    .drain_done       (drain_done),
    .drain_bank       (drain_bank),
    .drain_ren        (drain_ren),
    .drain_addr       (drain_addr),
    .bank0_rdata      (bank0_rdata),
    .bank1_rdata      (bank1_rdata),
    .fb_data          (fb_data),
    .fb_valid         (fb_valid),
    .mod_ready        (mod_ready),
    .landing_load_enable (landing_load_enable),
    .picket_load_enable  (picket_load_enable),
    .landing_load_next   (landing_load_next),
    .landing_load_now    (landing_load_now),
    .picket_load_next    (picket_load_next),
    .picket_load_now     (picket_load_now)
  );

  percale_modulator u_modulator (
    .clk          (mod_clk),
    .rst_n        (ch_rst_east_n),
    .rec_start    (rec_start),
    .polarity     (polarity),
    .fb_data      (fb_data),
    .fb_valid     (fb_valid),
    .mod_ready    (mod_ready),
    .mod_decision (mod_decision),
    .frame_last   (mod_frame_last),
    .closing      (mod_closing),
    .rec_decided  (rec_decided),
    .rec_continue (rec_continue),
    .rec_end      (rec_end),
    .chan_bits    (chan_bits),
    .chan_frame   (chan_frame),
    .chan_valid   (chan_valid),
    .recording    (mod_recording)
  );

  // Tie off scan outputs until the chains are stitched after placement
  assign scan_out = '0;

endmodule
