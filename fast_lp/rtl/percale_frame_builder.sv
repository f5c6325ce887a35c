// Recording frame builder

module percale_frame_builder (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic         test_enable,

  input  logic         drain_start,
  input  logic         drain_start_bank,
  output logic         drain_busy,
  output logic         drain_done,

  output logic         drain_bank,
  output logic         drain_ren,
  output logic [8:0]   drain_addr,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata,

  output logic [7:0]   fb_data,
  output logic         fb_valid,
  input  logic         mod_ready,

  input  logic [1:0]   landing_load_enable,
  input  logic         picket_load_enable,
  output logic [1:0]   landing_load_next,
  output logic [1:0]   landing_load_now,
  output logic         picket_load_next,
  output logic         picket_load_now
);

  localparam logic [6:0] LAST_FRAME = 7'd123;
  localparam logic [3:0] LAST_BIS_PHASE = 4'd9;
  localparam logic [4:0] BIS_ADDRESS_BASE = 5'b11111;

  // Read sequence state
  logic       reading;
  logic       cluster_bank;
  logic       pending;
  logic       pending_bank;
  logic [6:0] read_frame;
  logic [1:0] read_picket;
  logic       read_bis;
  logic [3:0] bis_group;
  logic [3:0] bis_phase;
  logic       issue;
  logic       issue_last;

  // Word in flight and its tags
  logic [4:0] latency;
  logic       slot_full;
  logic       word_bis;
  logic [1:0] word_rotation;
  logic [3:0] word_offset;
  logic       word_last;

  // Landing, picket and BIS registers
  logic [255:0] landing0;
  logic [255:0] landing1;
  logic [255:0] landing_word;
  logic [255:0] picket;
  logic [1:0]   picket_rotation;
  logic         picket_full;
  logic         load_picket;
  logic [23:0]  bis_bytes;
  logic         bis_valid;
  logic         load_bis;

  // Byte order state
  logic [2:0] segment;
  logic [4:0] byte_count;
  logic [4:0] byte_select;
  logic       byte_available;
  logic       take;
  logic       picket_last_take;
  logic [7:0] picket_byte;
  logic [7:0] bis_byte;
  logic [7:0] next_byte;
  logic [7:0] skid_data;
  logic       skid_valid;
  logic [23:0] bis_word_bytes;

  // Next values of the state that decides the picket load
  logic       drain_bank_next;
  logic       slot_full_next;
  logic       picket_full_next;
  logic       bis_valid_next;
  logic [2:0] segment_next;
  logic [4:0] byte_count_next;
  logic       skid_valid_next;
  logic       take_next;

  // Issue one read at a time, once the previous word has left the landing registers
  assign issue = reading & ~drain_ren & ~(|latency) & ~slot_full;
  assign issue_last = (read_frame == LAST_FRAME) & (read_picket == 2'd3) & ~read_bis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ren <= 1'b0;
      drain_addr <= '0;
      drain_bank <= 1'b0;
      word_bis <= 1'b0;
      word_rotation <= '0;
      word_offset <= '0;
      word_last <= 1'b0;
    end else begin
      drain_ren <= issue;
      if (issue) begin
        drain_bank <= cluster_bank;
        word_bis <= read_bis;
        word_rotation <= {read_frame[0], read_picket[1]};
        word_offset <= bis_phase;
        word_last <= issue_last;
        if (read_bis) begin
          drain_addr <= {BIS_ADDRESS_BASE, bis_group};
        end else begin
          drain_addr <= {read_frame, read_picket};
        end
      end
    end
  end

  // Step through pickets 0, BIS, 1, 2, 3 of each frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame <= '0;
      read_picket <= '0;
      read_bis <= 1'b0;
      bis_group <= '0;
      bis_phase <= '0;
    end else if (issue) begin
      if (read_bis) begin
        read_bis <= 1'b0;
      end else begin
        read_picket <= read_picket + 2'd1;
        read_bis <= (read_picket == 2'd0);
        if (read_picket == 2'd3) begin
          if (issue_last) begin
            read_frame <= '0;
            bis_group <= '0;
            bis_phase <= '0;
          end else if (bis_phase == LAST_BIS_PHASE) begin
            read_frame <= read_frame + 7'd1;
            bis_group <= bis_group + 4'd1;
            bis_phase <= '0;
          end else begin
            read_frame <= read_frame + 7'd1;
            bis_phase <= bis_phase + 4'd1;
          end
        end
      end
    end
  end

  // Accept a start, holding one that arrives during a cluster until its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      cluster_bank <= 1'b0;
      pending <= 1'b0;
      pending_bank <= 1'b0;
    end else if (issue && issue_last) begin
      if (pending) begin
        cluster_bank <= pending_bank;
        pending <= drain_start;
        pending_bank <= drain_start_bank;
      end else if (drain_start) begin
        cluster_bank <= drain_start_bank;
      end else begin
        reading <= 1'b0;
      end
    end else if (drain_start) begin
      if (reading) begin
        pending <= 1'b1;
        pending_bank <= drain_start_bank;
      end else begin
        reading <= 1'b1;
        cluster_bank <= drain_start_bank;
      end
    end
  end

  assign drain_busy = reading | pending | drain_ren | (|latency) | slot_full;

  // Track the read through channel, macro and capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else begin
      latency <= {latency[3:0], drain_ren};
    end
  end

  // Register each read bus where it arrives, in the cycle in which its word lands
  assign drain_bank_next = issue ? cluster_bank : drain_bank;
  assign landing_load_now[0] = latency[3] & ~drain_bank;
  assign landing_load_now[1] = latency[3] & drain_bank;
  assign landing_load_next[0] = latency[2] & ~drain_bank_next;
  assign landing_load_next[1] = latency[2] & drain_bank_next;

  percale_load_register #(
    .WIDTH (256)
  ) u_landing0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (landing_load_enable[0]),
    .test_enable (test_enable),
    .d           (bank0_rdata),
    .q           (landing0)
  );

  percale_load_register #(
    .WIDTH (256)
  ) u_landing1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (landing_load_enable[1]),
    .test_enable (test_enable),
    .d           (bank1_rdata),
    .q           (landing1)
  );

  assign landing_word = drain_bank ? landing1 : landing0;

  // Take a picket word into the picket register as the previous one ends
  assign load_picket = slot_full & (~picket_full | picket_last_take);

  always_comb begin
    slot_full_next = slot_full;
    if (latency[3] && !word_bis) begin
      slot_full_next = 1'b1;
    end else if (load_picket) begin
      slot_full_next = 1'b0;
    end
    picket_full_next = picket_full;
    if (load_picket) begin
      picket_full_next = 1'b1;
    end else if (picket_last_take) begin
      picket_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      picket_full <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= load_picket & word_last;
      slot_full <= slot_full_next;
      picket_full <= picket_full_next;
    end
  end

  percale_load_register #(
    .WIDTH (258)
  ) u_picket (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (picket_load_enable),
    .test_enable (test_enable),
    .d           ({word_rotation, landing_word}),
    .q           ({picket_rotation, picket})
  );

  // Keep the three BIS bytes of the frame, which sit unrotated at byte 3 x phase
  assign load_bis = latency[4] & word_bis;

  always_comb begin
    case (word_offset)
      4'd0: bis_word_bytes = landing_word[23:0];
      4'd1: bis_word_bytes = landing_word[47:24];
      4'd2: bis_word_bytes = landing_word[71:48];
      4'd3: bis_word_bytes = landing_word[95:72];
      4'd4: bis_word_bytes = landing_word[119:96];
      4'd5: bis_word_bytes = landing_word[143:120];
      4'd6: bis_word_bytes = landing_word[167:144];
      4'd7: bis_word_bytes = landing_word[191:168];
      4'd8: bis_word_bytes = landing_word[215:192];
      default: bis_word_bytes = landing_word[239:216];
    endcase
  end

  always_comb begin
    bis_valid_next = bis_valid;
    if (load_bis) begin
      bis_valid_next = 1'b1;
    end else if (take && segment == 3'd5) begin
      bis_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bis_bytes <= '0;
      bis_valid <= 1'b0;
    end else begin
      if (load_bis) begin
        bis_bytes <= bis_word_bytes;
      end
      bis_valid <= bis_valid_next;
    end
  end

  // Select the next byte, undoing the lane rotation through the byte index
  assign byte_select = {byte_count[4:3] + picket_rotation, byte_count[2:0]};
  assign picket_byte = picket[8 * byte_select +: 8];
  always_comb begin
    case (segment[2:1])
      2'd0: bis_byte = bis_bytes[7:0];
      2'd1: bis_byte = bis_bytes[15:8];
      default: bis_byte = bis_bytes[23:16];
    endcase
  end

  assign next_byte = segment[0] ? bis_byte : picket_byte;

  assign byte_available = segment[0] ? bis_valid : picket_full;
  assign take = byte_available & ~skid_valid;
  assign picket_last_take = take & ~segment[0] & (byte_count == 5'd31);

  // Walk the frame: picket, BIS byte, picket, BIS byte, picket, BIS byte, picket
  always_comb begin
    segment_next = segment;
    byte_count_next = byte_count;
    if (take) begin
      if (segment[0]) begin
        segment_next = segment + 3'd1;
      end else begin
        byte_count_next = byte_count + 5'd1;
        if (byte_count == 5'd31) begin
          if (segment == 3'd6) begin
            segment_next = '0;
          end else begin
            segment_next = segment + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      byte_count <= '0;
    end else begin
      segment <= segment_next;
      byte_count <= byte_count_next;
    end
  end

  // Hold up to two bytes ahead of the modulator. The skid register keeps mod_ready off the
  // byte walk and the picket load, which fan out to some 300 registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_data <= '0;
      fb_valid <= 1'b0;
      skid_data <= '0;
      skid_valid <= 1'b0;
    end else if (fb_valid && !mod_ready) begin
      if (take) begin
        skid_data <= next_byte;
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      fb_data <= skid_data;
      fb_valid <= 1'b1;
      skid_valid <= 1'b0;
    end else if (take) begin
      fb_data <= next_byte;
      fb_valid <= 1'b1;
    end else begin
      fb_valid <= 1'b0;
    end
  end

  // Predict the picket load of the next cycle
  // The picket register loads only when its gate opens, so the load is worked
  // out one cycle ahead from the next values of the state that decides it.
  always_comb begin
    skid_valid_next = 1'b0;
    if (fb_valid && !mod_ready) begin
      skid_valid_next = take | skid_valid;
    end
  end

  assign take_next = (segment_next[0] ? bis_valid_next : picket_full_next) & ~skid_valid_next;
  assign picket_load_next = slot_full_next
                          & (~picket_full_next | (take_next & ~segment_next[0] & (byte_count_next == 5'd31)));
  assign picket_load_now = load_picket;

  // Open each load gate exactly on the edges that load its group
  for (genvar bank = 0; bank < 2; bank++) begin : g_landing_check
    a_landing_load: assert property (@(posedge free_clk) disable iff (!rst_n)
      clock_enable |-> landing_load_enable[bank] == landing_load_now[bank]);
  end
  a_picket_load: assert property (@(posedge free_clk) disable iff (!rst_n)
    clock_enable |-> picket_load_enable == picket_load_now);

  // Allow one held start at most, and never load BIS bytes that are still owed
  a_one_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_start && pending && !(issue && issue_last)));
  a_bis_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(load_bis && bis_valid));

endmodule
