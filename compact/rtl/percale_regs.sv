// AHB-Lite register file

module percale_regs #(
  parameter int PARALLEL_CODEWORDS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_ch_reset,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        record,
  output logic        mark_polarity,
  output logic        discard_toggle,
  input  logic [4:0]  status,
  input  logic        underrun_toggle,
  input  logic        stopped_toggle,
  input  logic [1:0]  early_tlast_count,
  input  logic        missing_tlast_toggle,
  input  logic        committed_toggle,
  input  logic        recorded_toggle
);

  localparam logic [9:0]  ID_WORD                 = 10'h000;
  localparam logic [9:0]  CTRL_WORD               = 10'h001;
  localparam logic [9:0]  COMMAND_WORD            = 10'h002;
  localparam logic [9:0]  STATUS_WORD             = 10'h003;
  localparam logic [9:0]  IRQ_STATUS_WORD         = 10'h004;
  localparam logic [9:0]  IRQ_ENABLE_WORD         = 10'h005;
  localparam logic [9:0]  CLUSTERS_COMMITTED_WORD = 10'h006;
  localparam logic [9:0]  CLUSTERS_RECORDED_WORD  = 10'h007;
  localparam logic [9:0]  FRAMING_ERRORS_WORD     = 10'h008;
  localparam logic [9:0]  PARAMETERS_WORD         = 10'h009;
  localparam logic [9:0]  REVISION_WORD           = 10'h00A;
  localparam logic [31:0] ID_VALUE                = 32'h5045_4E43;
  localparam logic [7:0]  REVISION_VALUE          = 8'h20;

  localparam int UNDERRUN      = 0;
  localparam int STOPPED       = 1;
  localparam int EARLY_TLAST   = 2;
  localparam int MISSING_TLAST = 3;
  localparam int COMMITTED     = 4;
  localparam int RECORDED      = 5;

  logic        transfer;
  logic        supported;
  logic        write_phase;
  logic        read_phase;
  logic        error_phase;
  logic [9:0]  word_address;
  logic [31:0] read_value;
  logic [7:0]  revision;

  logic [4:0]  status_sync;
  logic [6:0]  event_sync;
  logic [6:0]  event_delayed;
  logic [6:0]  event_seen;
  logic [1:0]  early_count_now;
  logic [1:0]  early_count_seen;
  logic [1:0]  early_delta;
  logic [5:0]  events;

  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_clear;
  logic [15:0] clusters_committed;
  logic [15:0] clusters_recorded;
  logic [15:0] framing_errors;
  logic [2:0]  framing_step;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign supported = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // Respond in the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_phase <= 1'b0;
      word_address <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_phase <= transfer & supported & ahb_hwrite;
      read_phase <= transfer & supported & ~ahb_hwrite;
      error_phase <= transfer & ~supported;
      ahb_hreadyout <= ~transfer | (supported & ahb_hwrite);
      ahb_hresp <= (transfer & ~supported) | error_phase;
      if (transfer) begin
        word_address <= ahb_haddr[11:2];
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (word_address)
      ID_WORD:                 read_value = ID_VALUE;
      CTRL_WORD:               read_value[1:0] = {mark_polarity, record};
      STATUS_WORD:             read_value[5:0] = {fab_ch_reset, status_sync};
      IRQ_STATUS_WORD:         read_value[5:0] = irq_status;
      IRQ_ENABLE_WORD:         read_value[5:0] = irq_enable;
      CLUSTERS_COMMITTED_WORD: read_value[15:0] = clusters_committed;
      CLUSTERS_RECORDED_WORD:  read_value[15:0] = clusters_recorded;
      FRAMING_ERRORS_WORD:     read_value[15:0] = framing_errors;
      PARAMETERS_WORD:         read_value[3:0] = 4'(PARALLEL_CODEWORDS);
      REVISION_WORD:           read_value[7:0] = revision;
      default:                 read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_phase) begin
      ahb_hrdata <= read_value;
    end
  end

  // Hold the revision in tie cells
  // Each bit has its own tie cell, so that a later revision changes metal and vias only.
  for (genvar b = 0; b < 8; b++) begin : g_revision
    percale_tie #(
      .VALUE (REVISION_VALUE[b])
    ) u_tie (
      .q (revision[b])
    );
  end

  // Synchronize channel status and events
  percale_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status),
    .q     (status_sync)
  );

  percale_sync #(
    .WIDTH (7)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({recorded_toggle, committed_toggle, missing_tlast_toggle, early_tlast_count, stopped_toggle, underrun_toggle}),
    .q     (event_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_delayed <= '0;
      event_seen <= '0;
    end else begin
      event_delayed <= event_sync;
      event_seen <= event_delayed;
    end
  end

  // Compare one stage past the synchronizer. A channel reset clears the
  // fill event toggles and fab_ch_reset can follow a cycle late, so the
  // extra stage keeps that change inside the fab_ch_reset window. The
  // recording event toggles keep their values through a channel reset, so
  // they are not masked and an event raised just before one is kept.
  assign early_count_now = {event_delayed[3], event_delayed[3] ^ event_delayed[2]};
  assign early_count_seen = {event_seen[3], event_seen[3] ^ event_seen[2]};
  assign early_delta = fab_ch_reset ? 2'd0 : early_count_now - early_count_seen;

  assign events[UNDERRUN] = event_delayed[0] ^ event_seen[0];
  assign events[STOPPED] = event_delayed[1] ^ event_seen[1];
  assign events[EARLY_TLAST] = |early_delta;
  assign events[MISSING_TLAST] = (event_delayed[4] ^ event_seen[4]) & ~fab_ch_reset;
  assign events[COMMITTED] = (event_delayed[5] ^ event_seen[5]) & ~fab_ch_reset;
  assign events[RECORDED] = event_delayed[6] ^ event_seen[6];

  // Write control registers
  assign irq_clear = (write_phase && word_address == IRQ_STATUS_WORD) ? ahb_hwdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= 1'b0;
      mark_polarity <= 1'b0;
      discard_toggle <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_phase && word_address == CTRL_WORD) begin
        record <= ahb_hwdata[0];
        mark_polarity <= ahb_hwdata[1];
      end
      if (write_phase && word_address == IRQ_ENABLE_WORD) begin
        irq_enable <= ahb_hwdata[5:0];
      end

      // Clear the toggle during a channel reset so that the channel restarts from zero
      if (fab_ch_reset) begin
        discard_toggle <= 1'b0;
      end else if (write_phase && word_address == COMMAND_WORD && ahb_hwdata[0]) begin
        discard_toggle <= ~discard_toggle;
      end

      // Let a new event win over a write of 1
      irq_status <= (irq_status & ~irq_clear) | events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Count events
  assign framing_step = {1'b0, early_delta} + {2'b00, events[MISSING_TLAST]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clusters_committed <= '0;
      clusters_recorded <= '0;
      framing_errors <= '0;
    end else begin
      if (events[COMMITTED]) begin
        clusters_committed <= clusters_committed + 16'd1;
      end
      if (events[RECORDED]) begin
        clusters_recorded <= clusters_recorded + 16'd1;
      end
      if (framing_step != 3'd0) begin
        framing_errors <= framing_errors + 16'(framing_step);
      end
    end
  end

endmodule
