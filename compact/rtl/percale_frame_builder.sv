// Recording frame builder

module percale_frame_builder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  input  logic         drain_start_bank,
  output logic         drain_busy,
  output logic         drain_done,

  output logic         drain_bank,
  output logic         drain_ren,
  output logic [9:0]   drain_addr,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,

  output logic [7:0]   fb_data,
  output logic         fb_valid,
  input  logic         mod_ready
);

  localparam logic [6:0] LAST_FRAME = 7'd123;
  localparam logic [2:0] LAST_BIS_PHASE = 3'd4;
  localparam logic [4:0] BIS_ADDRESS_BASE = 5'b11111;

  // Stages from the read request to the landing registers
  // A read captured at the second edge after the macro samples it would add one stage here.
  localparam int READ_STAGES = 4;

  // Read sequence state
  logic       reading;
  logic       cluster_bank;
  logic       pending;
  logic       pending_bank;
  logic [6:0] read_frame;
  logic [1:0] read_picket;
  logic [1:0] read_quarter;
  logic       read_bis;
  logic [4:0] bis_group;
  logic [2:0] bis_phase;
  logic [2:0] read_entry;
  logic [9:0] issue_address;
  logic       issue;
  logic       issue_last;

  // Tags of the reads in flight
  logic                   word_bis;
  logic                   word_swap;
  logic                   word_odd;
  logic [2:0]             word_entry;
  logic [2:0]             word_offset;
  logic                   word_last;
  logic [READ_STAGES-1:0] latency;
  logic                   tag_bank [READ_STAGES];
  logic                   tag_bis [READ_STAGES];
  logic                   tag_swap [READ_STAGES];
  logic                   tag_odd [READ_STAGES];
  logic [2:0]             tag_entry [READ_STAGES];
  logic [2:0]             tag_offset [READ_STAGES];
  logic                   tag_last [READ_STAGES];

  // Landing registers and the quarter ring
  logic [127:0]     landing0;
  logic [127:0]     landing1;
  logic [127:0]     landing_word;
  logic [127:0]     ordered_word;
  logic             landed;
  logic             land_row;
  logic             land_bis;
  logic [7:0][7:0]  quarter_bytes;
  logic [63:0]      ring [8];
  logic [7:0]       entry_claimed;
  logic [7:0]       entry_full;
  logic             last_landed;
  logic [23:0]      bis_bytes;
  logic [23:0]      bis_slice;
  logic             bis_valid;
  logic             bis_busy;

  // Byte order state
  logic [2:0] segment;
  logic [4:0] byte_count;
  logic [2:0] walk_entry;
  logic       byte_available;
  logic       take;
  logic       quarter_last_take;
  logic       picket_last_take;
  logic [7:0] picket_byte;
  logic [7:0] bis_byte;
  logic [7:0] next_byte;
  logic [7:0] skid_data;
  logic       skid_valid;

  // Issue a read every second cycle at most, once its ring entry or the BIS register is free
  // A picket is four quarter reads of eight codewords each. The ring holds two pickets, so
  // picket k goes to entries 4 (k mod 2) to 4 (k mod 2) + 3.
  assign read_entry = {read_picket[0], read_quarter};
  assign issue = reading & ~drain_ren & (read_bis ? ~bis_busy : ~entry_claimed[read_entry]);
  assign issue_last = (read_frame == LAST_FRAME) & (read_picket == 2'd3) & (read_quarter == 2'd3) & ~read_bis;

  // Address rows 8f to 8f + 7 and the BIS word 992 + f / 5
  // Pickets 0 and 2 read rows 8f to 8f + 3, pickets 1 and 3 rows 8f + 4 to 8f + 7.
  assign issue_address = read_bis ? {BIS_ADDRESS_BASE, bis_group} : {read_frame, read_picket[0], read_quarter};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ren <= 1'b0;
      drain_addr <= '0;
      drain_bank <= 1'b0;
      word_bis <= 1'b0;
      word_swap <= 1'b0;
      word_odd <= 1'b0;
      word_entry <= '0;
      word_offset <= '0;
      word_last <= 1'b0;
    end else begin
      drain_ren <= issue;
      if (issue) begin
        drain_bank <= cluster_bank;
        drain_addr <= issue_address;
        word_bis <= read_bis;
        word_odd <= read_picket[1];
        word_entry <= read_entry;
        word_offset <= bis_phase;
        word_last <= issue_last;

        // Swap the macro halves on row reads of odd frames, never on BIS reads
        word_swap <= read_frame[0] & ~read_bis;
      end
    end
  end

  // Step through picket 0, BIS, pickets 1, 2 and 3 of each frame, four reads a picket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame <= '0;
      read_picket <= '0;
      read_quarter <= '0;
      read_bis <= 1'b0;
      bis_group <= '0;
      bis_phase <= '0;
    end else if (issue) begin
      if (read_bis) begin
        read_bis <= 1'b0;
      end else begin
        read_quarter <= read_quarter + 2'd1;
        if (read_quarter == 2'd3) begin
          read_picket <= read_picket + 2'd1;
          read_bis <= (read_picket == 2'd0);
          if (read_picket == 2'd3) begin
            if (issue_last) begin
              read_frame <= '0;
              bis_group <= '0;
              bis_phase <= '0;
            end else if (bis_phase == LAST_BIS_PHASE) begin
              read_frame <= read_frame + 7'd1;
              bis_group <= bis_group + 5'd1;
              bis_phase <= '0;
            end else begin
              read_frame <= read_frame + 7'd1;
              bis_phase <= bis_phase + 3'd1;
            end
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

  assign drain_busy = reading | pending | drain_ren | (|latency) | (|entry_claimed) | bis_busy | last_landed;

  // Track each read through channel, macro and capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
      for (int stage = 0; stage < READ_STAGES; stage++) begin
        tag_bank[stage] <= 1'b0;
        tag_bis[stage] <= 1'b0;
        tag_swap[stage] <= 1'b0;
        tag_odd[stage] <= 1'b0;
        tag_entry[stage] <= '0;
        tag_offset[stage] <= '0;
        tag_last[stage] <= 1'b0;
      end
    end else begin
      latency <= {latency[READ_STAGES-2:0], drain_ren};
      tag_bank[0] <= drain_bank;
      tag_bis[0] <= word_bis;
      tag_swap[0] <= word_swap;
      tag_odd[0] <= word_odd;
      tag_entry[0] <= word_entry;
      tag_offset[0] <= word_offset;
      tag_last[0] <= word_last;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        tag_bank[stage] <= tag_bank[stage - 1];
        tag_bis[stage] <= tag_bis[stage - 1];
        tag_swap[stage] <= tag_swap[stage - 1];
        tag_odd[stage] <= tag_odd[stage - 1];
        tag_entry[stage] <= tag_entry[stage - 1];
        tag_offset[stage] <= tag_offset[stage - 1];
        tag_last[stage] <= tag_last[stage - 1];
      end
    end
  end

  // Register both read buses where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing0 <= '0;
      landing1 <= '0;
    end else begin
      landing0 <= bank0_rdata;
      landing1 <= bank1_rdata;
    end
  end

  assign landed = latency[READ_STAGES-1];
  assign landing_word = tag_bank[READ_STAGES-1] ? landing1 : landing0;
  assign land_row = landed & ~tag_bis[READ_STAGES-1];
  assign land_bis = landed & tag_bis[READ_STAGES-1];

  // Swap the macro halves back where the read asked for it
  // Codeword quad 2a sits in the high half on odd frames. BIS words are never swapped.
  assign ordered_word = tag_swap[READ_STAGES-1] ? {landing_word[63:0], landing_word[127:64]} : landing_word;

  // Take one row of eight codewords from a row-pair word, row 2f + e of codeword c in lane 2 (c mod 4) + e
  always_comb begin
    for (int member = 0; member < 8; member++) begin
      quarter_bytes[member] = ordered_word[{3'(member), tag_odd[READ_STAGES-1], 3'b000} +: 8];
    end
  end

  // Fill the ring and the BIS register, and free entries as the walk leaves them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        ring[entry] <= '0;
      end
      entry_claimed <= '0;
      entry_full <= '0;
      last_landed <= 1'b0;
      bis_bytes <= '0;
      bis_valid <= 1'b0;
      bis_busy <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (issue && !read_bis && read_entry == 3'(entry)) begin
          entry_claimed[entry] <= 1'b1;
        end else if (quarter_last_take && walk_entry == 3'(entry)) begin
          entry_claimed[entry] <= 1'b0;
        end
        if (land_row && tag_entry[READ_STAGES-1] == 3'(entry)) begin
          ring[entry] <= quarter_bytes;
          entry_full[entry] <= 1'b1;
        end else if (quarter_last_take && walk_entry == 3'(entry)) begin
          entry_full[entry] <= 1'b0;
        end
      end

      // Keep the frame's three BIS bytes
      if (land_bis) begin
        bis_bytes <= bis_slice;
        bis_valid <= 1'b1;
      end else if (take && segment == 3'd5) begin
        bis_valid <= 1'b0;
      end
      if (issue && read_bis) begin
        bis_busy <= 1'b1;
      end else if (take && segment == 3'd5) begin
        bis_busy <= 1'b0;
      end

      // Report the drain done as the cluster's last picket becomes current
      // That is where a 256-bit picket register would have taken it, and the next fill of
      // the bank waits for this pulse.
      drain_done <= picket_last_take & (segment == 3'd4) & last_landed;
      if (land_row && tag_last[READ_STAGES-1]) begin
        last_landed <= 1'b1;
      end else if (picket_last_take && segment == 3'd4) begin
        last_landed <= 1'b0;
      end
    end
  end

  // Pick the frame's three BIS bytes, at byte 3 x (f mod 5) of the word
  // The offset never passes 4, and the default keeps the select inside the word, so that no read falls past its end.
  always_comb begin
    case (tag_offset[READ_STAGES-1])
      3'd0: bis_slice = ordered_word[23:0];
      3'd1: bis_slice = ordered_word[47:24];
      3'd2: bis_slice = ordered_word[71:48];
      3'd3: bis_slice = ordered_word[95:72];
      default: bis_slice = ordered_word[119:96];
    endcase
  end

  // Select the next byte from the ring entry of the current quarter
  assign walk_entry = {segment[1], byte_count[4:3]};
  assign picket_byte = ring[walk_entry][8 * byte_count[2:0] +: 8];
  always_comb begin
    case (segment[2:1])
      2'd0: bis_byte = bis_bytes[7:0];
      2'd1: bis_byte = bis_bytes[15:8];
      default: bis_byte = bis_bytes[23:16];
    endcase
  end

  assign next_byte = segment[0] ? bis_byte : picket_byte;

  assign byte_available = segment[0] ? bis_valid : entry_full[walk_entry];
  assign take = byte_available & ~skid_valid;
  assign quarter_last_take = take & ~segment[0] & (byte_count[2:0] == 3'd7);
  assign picket_last_take = take & ~segment[0] & (byte_count == 5'd31);

  // Walk the frame: picket, BIS byte, picket, BIS byte, picket, BIS byte, picket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      byte_count <= '0;
    end else if (take) begin
      if (segment[0]) begin
        segment <= segment + 3'd1;
      end else begin
        byte_count <= byte_count + 5'd1;
        if (byte_count == 5'd31) begin
          if (segment == 3'd6) begin
            segment <= '0;
          end else begin
            segment <= segment + 3'd1;
          end
        end
      end
    end
  end

  // Hold up to two bytes ahead of the modulator. The skid register keeps mod_ready off the
  // byte walk and the ring, which fan out to some 600 registers.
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

  // Allow one held start at most, and never load BIS bytes that are still owed
  a_one_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_start && pending && !(issue && issue_last)));
  a_bis_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(land_bis && bis_valid));

  // Check each read's address against the frame and picket that it is issued for
  a_row_address: assert property (@(posedge clk) disable iff (!rst_n)
    issue && !read_bis |-> issue_address == 10'(8 * int'(read_frame) + 4 * int'(read_picket[0]) + int'(read_quarter)));
  a_bis_address: assert property (@(posedge clk) disable iff (!rst_n)
    issue && read_bis |-> issue_address == 10'(992 + int'(read_frame) / 5) && int'(bis_phase) == int'(read_frame) % 5);

  // Land every row word in a free entry of the ring, and the cluster's last one before its drain is reported
  a_entry_free: assert property (@(posedge clk) disable iff (!rst_n)
    land_row |-> !entry_full[tag_entry[READ_STAGES-1]]);
  a_last_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    land_row && tag_last[READ_STAGES-1] |-> segment == 3'd3 || (segment == 3'd4 && !picket_last_take));

endmodule
