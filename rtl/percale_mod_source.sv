// Modulator byte input and group source

module percale_mod_source (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rec_start,
  input  logic [7:0] fb_data,
  input  logic       fb_valid,
  output logic       mod_ready,
  input  logic       rec_decided,
  input  logic       rec_continue,
  output logic [2:0] group_kind,
  output logic [7:0] group_units,
  output logic       group_dc,
  output logic [1:0] group_dc_pos,
  output logic       group_handover,
  output logic [1:0] group_split,
  output logic       group_decision
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_SYNC0 = 3'd1;
  localparam logic [2:0] KIND_SYNC1 = 3'd2;
  localparam logic [2:0] KIND_SYNC2 = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_CLOSE = 3'd5;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PRIME = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_TAIL = 2'd3;

  localparam int DEPTH = 8;
  localparam logic [7:0] LAST_BYTE = 8'd130;
  localparam logic [7:0] LAST_CYCLE = 8'd136;
  localparam logic [6:0] LAST_FRAME = 7'd123;
  localparam logic [7:0] SYNC_BODY = 8'b01_00_00_01;

  logic [7:0] fifo_q [0:DEPTH-1];
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic [3:0] write_index;
  logic       take;
  logic       pop;

  logic [7:0] in_byte_q;
  logic [6:0] in_frame_q;
  logic       in_active_q;
  logic       in_hold_q;
  logic       in_continue_q;
  logic       in_active_next;
  logic       in_hold_next;
  logic       in_continue_next;

  logic [1:0] state_q;
  logic [7:0] cycle_q;
  logic [6:0] frame_q;
  logic [4:0] distance_q;
  logic [2:0] offset_q;
  logic [2:0] tail_q;
  logic       continue_q;

  logic       running;
  logic       data_cycle;
  logic       dc_here;
  logic [3:0] consumed;
  logic [3:0] offset_sum;
  logic [7:0] data;
  logic [3:0] at_dc;
  logic [3:0] after_dc;
  logic [7:0] data_units;
  logic [7:0] high_symbols;
  logic [7:0] low_symbols;
  logic       frame_end;
  logic       recording_end;
  logic [2:0] kind_next;
  logic [7:0] units_next;

  // Accept bytes while the cluster is open or its successor is granted
  assign take = fb_valid & mod_ready;
  assign write_index = count_q - {3'b0, pop};
  assign count_next = count_q + {3'b0, take} - {3'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo_q[e] <= 8'd0;
      end
      count_q <= 4'd0;
    end else if (rec_start) begin
      count_q <= 4'd0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (take && (write_index == 4'(e))) begin
          fifo_q[e] <= fb_data;
        end else if (pop && (e < DEPTH - 1)) begin
          fifo_q[e] <= fifo_q[(e + 1) % DEPTH];
        end
      end
      count_q <= count_next;

      // Check that the frame builder stays ahead of the data cycles
      assert (!data_cycle || (count_q >= ((offset_sum > 4'd8) ? 4'd2 : 4'd1)));
    end
  end

  // Count the bytes taken per frame and cluster
  always_comb begin
    in_active_next = in_active_q;
    in_hold_next = in_hold_q;
    in_continue_next = in_continue_q;
    if (rec_decided && rec_continue) begin
      in_continue_next = 1'b1;
    end
    if (take && in_hold_q) begin
      in_hold_next = 1'b0;
      in_continue_next = 1'b0;
    end
    if (take && (in_byte_q == LAST_BYTE) && (in_frame_q == LAST_FRAME)) begin
      in_hold_next = 1'b1;
    end
    if (recording_end) begin
      in_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_byte_q <= 8'd0;
      in_frame_q <= 7'd0;
      in_active_q <= 1'b0;
      in_hold_q <= 1'b0;
      in_continue_q <= 1'b0;
      mod_ready <= 1'b0;
    end else if (rec_start) begin
      in_byte_q <= 8'd0;
      in_frame_q <= 7'd0;
      in_active_q <= 1'b1;
      in_hold_q <= 1'b0;
      in_continue_q <= 1'b0;
      mod_ready <= 1'b1;
    end else begin
      if (take) begin
        if (in_byte_q == LAST_BYTE) begin
          in_byte_q <= 8'd0;
          in_frame_q <= (in_frame_q == LAST_FRAME) ? 7'd0 : in_frame_q + 7'd1;
        end else begin
          in_byte_q <= in_byte_q + 8'd1;
        end
      end
      in_active_q <= in_active_next;
      in_hold_q <= in_hold_next;
      in_continue_q <= in_continue_next;
      mod_ready <= in_active_next & (~in_hold_next | in_continue_next) & (count_next < 4'(DEPTH));
    end
  end

  // Cut the next data bits from the two oldest bytes
  assign running = state_q == STATE_RUN;
  assign data_cycle = running & (cycle_q > 8'd2);
  assign dc_here = distance_q < 5'd4;
  assign consumed = dc_here ? 4'd7 : 4'd8;
  assign offset_sum = {1'b0, offset_q} + consumed;
  assign pop = data_cycle & offset_sum[3];
  assign data = 8'({fifo_q[0], fifo_q[1]} >> (4'd8 - {1'b0, offset_q}));

  // Insert the DC placeholder as the second bit of its unit
  assign at_dc = dc_here ? (4'b0001 << distance_q[1:0]) : 4'b0000;
  assign after_dc = dc_here ? (4'b1110 << distance_q[1:0]) : 4'b0000;
  for (genvar k = 0; k < 4; k++) begin : g_unit
    if (k == 0) begin : g_first
      assign data_units[1] = data[7];
    end else begin : g_later
      assign data_units[2 * k + 1] = after_dc[k] ? data[8 - 2 * k] : data[7 - 2 * k];
    end
    assign data_units[2 * k] = at_dc[k] ? 1'b0 : (after_dc[k] ? data[7 - 2 * k] : data[6 - 2 * k]);
  end

  // Spell each frame number bit as the last two bits of its sync symbol
  for (genvar k = 0; k < 4; k++) begin : g_symbol
    if (k == 0) begin : g_top
      assign high_symbols[1:0] = 2'b01;
    end else begin : g_bit
      assign high_symbols[2 * k +: 2] = {frame_q[7 - k], ~frame_q[7 - k]};
    end
    assign low_symbols[2 * k +: 2] = {frame_q[3 - k], ~frame_q[3 - k]};
  end

  // Choose the next group
  assign frame_end = running & (cycle_q == LAST_CYCLE);
  assign recording_end = (state_q == STATE_TAIL) & (tail_q == 3'd4);

  always_comb begin
    kind_next = KIND_IDLE;
    units_next = 8'd0;
    if (running) begin
      case (cycle_q)
        8'd0: kind_next = KIND_SYNC0;
        8'd1: kind_next = KIND_SYNC1;
        8'd2: kind_next = KIND_SYNC2;
        default: kind_next = KIND_DATA;
      endcase
      case (cycle_q)
        8'd0: units_next = SYNC_BODY;
        8'd1: units_next = high_symbols;
        8'd2: units_next = low_symbols;
        default: units_next = data_units;
      endcase
    end else if ((state_q == STATE_TAIL) && (tail_q == 3'd0)) begin
      kind_next = KIND_CLOSE;
      units_next = SYNC_BODY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_kind <= KIND_IDLE;
      group_units <= 8'd0;
      group_dc <= 1'b0;
      group_dc_pos <= 2'd0;
      group_handover <= 1'b0;
      group_split <= 2'd0;
      group_decision <= 1'b0;
    end else begin
      group_kind <= kind_next;
      group_units <= units_next;
      group_dc <= data_cycle & dc_here;
      group_dc_pos <= distance_q[1:0];
      group_handover <= (data_cycle & (distance_q > 5'd4) & (distance_q < 5'd9))
                        | ((state_q == STATE_TAIL) & ((tail_q == 3'd1) | (tail_q == 3'd4)));
      group_split <= 2'(distance_q - 5'd5);
      group_decision <= running & (cycle_q == 8'd0) & (frame_q == LAST_FRAME);
    end
  end

  // Step through frames, then close the recording with two final hand-overs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      cycle_q <= 8'd0;
      frame_q <= 7'd0;
      distance_q <= 5'd0;
      offset_q <= 3'd0;
      tail_q <= 3'd0;
      continue_q <= 1'b0;
    end else if (rec_start) begin
      state_q <= STATE_PRIME;
      cycle_q <= 8'd0;
      frame_q <= 7'd0;
      distance_q <= 5'd0;
      offset_q <= 3'd0;
      tail_q <= 3'd0;
      continue_q <= 1'b0;
    end else begin
      if (rec_decided && rec_continue) begin
        continue_q <= 1'b1;
      end
      case (state_q)
        STATE_PRIME: begin
          if (count_q == 4'(DEPTH)) begin
            state_q <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (cycle_q == 8'd2) begin
            distance_q <= 5'd6;
          end else if (data_cycle) begin
            distance_q <= dc_here ? distance_q + 5'd19 : distance_q - 5'd4;
            offset_q <= offset_sum[2:0];
          end
          if (frame_end) begin
            cycle_q <= 8'd0;
            if (frame_q != LAST_FRAME) begin
              frame_q <= frame_q + 7'd1;
            end else if (continue_q) begin
              frame_q <= 7'd0;
              continue_q <= 1'b0;
            end else begin
              state_q <= STATE_TAIL;
            end
          end else begin
            cycle_q <= cycle_q + 8'd1;
          end
        end
        STATE_TAIL: begin
          tail_q <= tail_q + 3'd1;
          if (recording_end) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
