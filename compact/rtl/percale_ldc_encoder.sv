// LDC fill and encode

module percale_ldc_encoder #(
    parameter int PARALLEL_CODEWORDS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         fill_enable,
    input  logic         fill_bank,
    input  logic         discard,
    output logic         fill_busy,
    output logic [1:0]   fill_phase,
    output logic         fill_commit,
    output logic         early_tlast,
    output logic         missing_tlast,
    input  logic         beat_valid,
    input  logic [31:0]  beat_data,
    input  logic         beat_last,
    output logic         beat_pop,
    output logic         bis_enable,
    output logic         bis_beat_valid,
    output logic [31:0]  bis_beat_data,
    input  logic         bis_beat_take,
    input  logic         bis_write,
    input  logic         bis_write_macro,
    input  logic [9:0]   bis_write_address,
    input  logic [2:0]   bis_write_lane,
    input  logic [7:0]   bis_write_data,
    input  logic         bis_done,
    output logic         fill_port_bank,
    output logic [1:0]   fill_men,
    output logic         fill_wen,
    output logic [19:0]  fill_addr,
    output logic [127:0] fill_din,
    output logic [127:0] fill_bm,
    input  logic [127:0] bank0_rdata,
    input  logic [127:0] bank1_rdata
);

    localparam int P = PARALLEL_CODEWORDS;
    localparam logic [2:0] LANE_MASK = 3'(8 - P);

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_RAW = 2'd1;
    localparam logic [1:0] PHASE_ENCODE = 2'd2;
    localparam logic [1:0] PHASE_BIS = 2'd3;

    localparam logic [7:0] LAST_RAW_ROW = 8'd212;
    localparam logic [7:0] LAST_READ_ROW = 8'd215;
    localparam logic [7:0] LAST_PARITY_ROW = 8'd247;
    localparam logic [5:0] LAST_GROUP = 6'(64 - P);
    localparam logic [5:0] LAST_BIS_BEAT = 6'd44;

    logic [1:0]  phase;
    logic        skipping;
    logic [5:0]  codeword;
    logic [7:0]  row;
    logic        writing;
    logic [5:0]  bis_beats;
    logic        tlast_taken;
    logic [1:0]  commit_wait;

    logic [3:0]  read_pending;
    logic [1:0]  read_row [4];
    logic [7:0]  read_byte_q [P];
    logic        read_byte_valid;

    logic [1:0]  fill_men_q;
    logic        fill_wen_q;
    logic        fill_bank_q;
    logic [9:0]  fill_address_q [2];
    logic [7:0]  fill_data_q [2][8];
    logic [7:0]  fill_lane_mask_q [2];

    logic        take_beats;
    logic        raw_pop;
    logic        bis_pop;
    logic        skip_pop;
    logic        read_step;
    logic        read_issue;
    logic        write_step;
    logic        pair_write;
    logic        pipeline_empty;
    logic        last_raw_beat;
    logic        bis_accept;
    logic [2:0]  lane_offset;
    logic [7:0]  lane_select;
    logic [7:0]  group_lanes [2];
    logic [1:0]  group_macros;
    logic [127:0] bank_word;
    logic [7:0]  parity [P];
    logic [7:0]  parity_byte [2][8];
    logic [2:0]  lane_member [2][8];
    logic [2:0]  read_member [P];
    logic        read_half [P];
    logic [7:0]  read_byte [P];
    logic [1:0]  raw_half;
    logic [9:0]  raw_address [2];
    logic [7:0]  raw_byte [2][2];

    // Drive the fill port
    assign fill_port_bank = fill_bank_q;
    assign fill_men = fill_men_q;
    assign fill_wen = fill_wen_q;

    // Spread the registered bytes over the lanes
    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            fill_addr[10 * macro +: 10] = fill_address_q[macro];
            for (int lane = 0; lane < 8; lane++) begin
                fill_din[64 * macro + 8 * lane +: 8] = fill_data_q[macro][lane];
                fill_bm[64 * macro + 8 * lane +: 8] = {8{fill_lane_mask_q[macro][lane]}};
            end
        end
    end

    // Report the phase
    assign fill_busy = (phase != PHASE_IDLE);
    assign fill_phase = phase;

    // Locate the group in the bank
    // A 64-bit slot holds rows 2p and 2p + 1 of a codeword quad, row r of codeword c
    // in lane 2 (c mod 4) + (r mod 2). The quad's slot of pair p lies in macro
    // (p + quad) mod 2, so the macro of a codeword flips with the pair.
    assign lane_offset = codeword[2:0] & LANE_MASK;
    assign lane_select = 8'b11 << {codeword[1:0], 1'b0};

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_member[macro][lane] = {1'(macro) ^ row[1], 2'(lane >> 1)};
                group_lanes[macro][lane] = ((lane_member[macro][lane] & LANE_MASK) == lane_offset);
                parity_byte[macro][lane] = parity[int'(lane_member[macro][lane]) % P];
            end
            group_macros[macro] = |group_lanes[macro];
        end
    end

    // Choose the beats to take
    // No beat is taken in the commit cycle, because the sequencer moves
    // fill_enable and fill_bank to the next bank only at the following edge.
    assign take_beats = beat_valid & ~clear & ~discard;
    assign last_raw_beat = (codeword == 6'd63) && (row == LAST_RAW_ROW);
    assign skip_pop = take_beats & skipping;
    assign raw_pop = take_beats & ~skipping & fill_enable & ~fill_commit & ((phase == PHASE_IDLE) | (phase == PHASE_RAW));
    assign bis_beat_valid = take_beats & ~skipping & fill_enable & bis_enable & ~tlast_taken;
    assign bis_beat_data = beat_data;
    assign bis_pop = bis_beat_valid & bis_beat_take;
    assign beat_pop = skip_pop | raw_pop | bis_pop;

    // Time the encode steps
    // Parity is written once the last row read has left the read pipeline,
    // five cycles after the last read request.
    assign pipeline_empty = ~(|read_pending) & ~read_byte_valid;
    // A read of both macros gives a row pair, so reads go out on even rows only.
    // The parity rows of a pair are written together on the odd row.
    assign read_step = (phase == PHASE_ENCODE) & ~writing & ~clear & ~discard;
    assign read_issue = read_step & ~row[0];
    assign write_step = (phase == PHASE_ENCODE) & writing & pipeline_empty & ~clear & ~discard;
    assign pair_write = write_step & row[0];
    assign bis_accept = bis_enable & bis_write & ~clear & ~discard;

    // Split raw beats over the macros
    // Rows 4k and 4k + 1 form pair 2k and rows 4k + 2 and 4k + 3 pair 2k + 1, which
    // lie in different macros, so each macro takes two bytes at its own address.
    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            raw_half[macro] = 1'(macro) ^ codeword[2];
            raw_address[macro] = {row[7:2], raw_half[macro], codeword[5:3]};
            raw_byte[macro][0] = beat_data[16 * raw_half[macro] +: 8];
            raw_byte[macro][1] = beat_data[16 * raw_half[macro] + 8 +: 8];
        end
    end

    // Select the group's bytes from the read-back word
    assign bank_word = fill_bank_q ? bank1_rdata : bank0_rdata;

    always_comb begin
        for (int index = 0; index < P; index++) begin
            read_member[index] = lane_offset + 3'(index);
            read_half[index] = read_member[index][2] ^ read_row[3][1];
            read_byte[index] = bank_word[{read_half[index], read_member[index][1:0], read_row[3][0], 3'b000} +: 8];
        end
    end

    // Track each read until its data is captured
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 4'd0;
            for (int stage = 0; stage < 4; stage++) begin
                read_row[stage] <= 2'd0;
            end
            read_byte_valid <= 1'b0;
            for (int index = 0; index < P; index++) begin
                read_byte_q[index] <= 8'h00;
            end
        end else if (clear || discard) begin
            read_pending <= 4'd0;
            read_byte_valid <= 1'b0;
        end else begin
            // Track every row, the odd one of a pair taking the capture a cycle later
            read_pending <= {read_pending[2:0], read_step};
            read_row[0] <= row[1:0];
            for (int stage = 1; stage < 4; stage++) begin
                read_row[stage] <= read_row[stage - 1];
            end
            read_byte_valid <= read_pending[3];
            if (read_pending[3]) begin
                for (int index = 0; index < P; index++) begin
                    read_byte_q[index] <= read_byte[index];
                end
            end
        end
    end

    // Run the parity encoders in lockstep
    // The encoders shift in every phase but encode, so a group that a
    // discard or clear cut short has left them before the next encode phase.
    for (genvar index = 0; index < P; index++) begin : g_encoder
        percale_rs_encoder u_encoder (
            .clk(clk),
            .rst_n(rst_n),
            .absorb(read_byte_valid),
            .shift(write_step | (phase != PHASE_ENCODE)),
            .data(read_byte_q[index]),
            .parity(parity[index])
        );
    end

    // Sequence the phases
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            skipping <= 1'b0;
            codeword <= 6'd0;
            row <= 8'd0;
            writing <= 1'b0;
            bis_enable <= 1'b0;
            bis_beats <= 6'd0;
            tlast_taken <= 1'b0;
            commit_wait <= 2'd0;
            fill_commit <= 1'b0;
            early_tlast <= 1'b0;
            missing_tlast <= 1'b0;
        end else if (clear || (discard && phase != PHASE_IDLE)) begin
            // Abort the cluster
            // A discard skips through the next tlast only while the cluster's
            // own tlast has not been taken, so the next cluster is kept.
            phase <= PHASE_IDLE;
            skipping <= ~clear & ~tlast_taken;
            codeword <= 6'd0;
            row <= 8'd0;
            writing <= 1'b0;
            bis_enable <= 1'b0;
            bis_beats <= 6'd0;
            tlast_taken <= 1'b0;
            commit_wait <= 2'd0;
            fill_commit <= 1'b0;
            early_tlast <= 1'b0;
            missing_tlast <= 1'b0;
        end else begin
            fill_commit <= 1'b0;
            early_tlast <= 1'b0;
            missing_tlast <= 1'b0;

            // Drop beats through the next tlast
            if (skip_pop && beat_last) begin
                skipping <= 1'b0;
            end

            // Write raw beats and check tlast
            if (raw_pop) begin
                if (beat_last) begin
                    early_tlast <= 1'b1;
                    phase <= PHASE_IDLE;
                    codeword <= 6'd0;
                    row <= 8'd0;
                end else if (last_raw_beat) begin
                    phase <= PHASE_ENCODE;
                    codeword <= 6'd0;
                    row <= 8'd0;
                    writing <= 1'b0;
                end else if (row == LAST_RAW_ROW) begin
                    phase <= PHASE_RAW;
                    codeword <= codeword + 6'd1;
                    row <= 8'd0;
                end else begin
                    phase <= PHASE_RAW;
                    row <= row + 8'd4;
                end
            end

            // Step through the group's rows
            if (read_step) begin
                row <= row + 8'd1;
                if (row == LAST_READ_ROW) begin
                    writing <= 1'b1;
                end
            end
            if (write_step) begin
                if (row == LAST_PARITY_ROW) begin
                    row <= 8'd0;
                    writing <= 1'b0;
                    if (codeword == LAST_GROUP) begin
                        phase <= PHASE_BIS;
                        codeword <= 6'd0;
                        bis_enable <= 1'b1;
                        bis_beats <= 6'd0;
                        tlast_taken <= 1'b0;
                    end else begin
                        codeword <= codeword + 6'(P);
                    end
                end else begin
                    row <= row + 8'd1;
                end
            end

            // Check tlast on the BIS beats
            if (bis_pop) begin
                bis_beats <= bis_beats + 6'd1;
                if (beat_last && bis_beats != LAST_BIS_BEAT) begin
                    early_tlast <= 1'b1;
                    phase <= PHASE_IDLE;
                    bis_enable <= 1'b0;
                end else if (!beat_last && bis_beats == LAST_BIS_BEAT) begin
                    missing_tlast <= 1'b1;
                    skipping <= 1'b1;
                    phase <= PHASE_IDLE;
                    bis_enable <= 1'b0;
                end else if (beat_last) begin
                    tlast_taken <= 1'b1;
                end
            end

            // Wait for the BIS encoder to finish
            if (bis_enable && bis_done) begin
                bis_enable <= 1'b0;
                commit_wait <= 2'd3;
            end

            // Commit once the last write has reached the macro
            if (commit_wait != 2'd0) begin
                commit_wait <= commit_wait - 2'd1;
                if (commit_wait == 2'd1) begin
                    fill_commit <= 1'b1;
                    phase <= PHASE_IDLE;
                    tlast_taken <= 1'b0;
                end
            end
        end
    end

    // Load the fill port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_men_q <= 2'd0;
            fill_wen_q <= 1'b0;
            fill_bank_q <= 1'b0;
            for (int macro = 0; macro < 2; macro++) begin
                fill_address_q[macro] <= 10'd0;
                fill_lane_mask_q[macro] <= 8'd0;
                for (int lane = 0; lane < 8; lane++) begin
                    fill_data_q[macro][lane] <= 8'h00;
                end
            end
        end else if (raw_pop) begin
            fill_men_q <= 2'b11;
            fill_wen_q <= 1'b1;
            fill_bank_q <= fill_bank;
            for (int macro = 0; macro < 2; macro++) begin
                fill_address_q[macro] <= raw_address[macro];
                fill_lane_mask_q[macro] <= lane_select;
                for (int lane = 0; lane < 8; lane++) begin
                    fill_data_q[macro][lane] <= raw_byte[macro][lane % 2];
                end
            end
        end else if (read_issue) begin
            fill_men_q <= 2'b11;
            fill_wen_q <= 1'b0;
            for (int macro = 0; macro < 2; macro++) begin
                fill_address_q[macro] <= {row[7:1], codeword[5:3]};
            end
        end else if (write_step) begin
            // Hold the even parity row a cycle and write the pair with the odd one
            fill_men_q <= pair_write ? group_macros : 2'b00;
            fill_wen_q <= 1'b1;
            for (int macro = 0; macro < 2; macro++) begin
                fill_address_q[macro] <= {row[7:1], codeword[5:3]};
                fill_lane_mask_q[macro] <= group_lanes[macro];
                for (int lane = 0; lane < 8; lane++) begin
                    if ((lane % 2) == int'(row[0])) begin
                        fill_data_q[macro][lane] <= parity_byte[macro][lane];
                    end
                end
            end
        end else if (bis_accept) begin
            fill_men_q <= bis_write_macro ? 2'b10 : 2'b01;
            fill_wen_q <= 1'b1;
            for (int macro = 0; macro < 2; macro++) begin
                fill_address_q[macro] <= bis_write_address;
                fill_lane_mask_q[macro] <= 8'd1 << bis_write_lane;
                for (int lane = 0; lane < 8; lane++) begin
                    fill_data_q[macro][lane] <= bis_write_data;
                end
            end
        end else begin
            fill_men_q <= 2'd0;
            fill_wen_q <= 1'b0;
        end
    end

endmodule
