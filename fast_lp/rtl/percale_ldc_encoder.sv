// LDC fill and encode

module percale_ldc_encoder #(
    parameter int PARALLEL_CODEWORDS = 4
) (
    input  logic         clk,
    input  logic         free_clk,
    input  logic         rst_n,
    input  logic         clock_enable,
    input  logic         test_enable,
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
    input  logic [1:0]   bis_write_macro,
    input  logic [8:0]   bis_write_address,
    input  logic [2:0]   bis_write_lane,
    input  logic [7:0]   bis_write_data,
    input  logic         bis_done,
    output logic         fill_port_bank,
    output logic [3:0]   fill_men,
    output logic         fill_wen,
    output logic [35:0]  fill_addr,
    output logic [255:0] fill_din,
    output logic [255:0] fill_bm,
    input  logic [255:0] bank0_rdata,
    input  logic [255:0] bank1_rdata,
    output logic         remainder_load_next,
    output logic         remainder_load_now,
    input  logic [PARALLEL_CODEWORDS-1:0] remainder_load_enable,
    output logic [1:0]   fill_write_next,
    output logic [1:0]   fill_write_now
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

    logic [4:0]  read_pending;
    logic [1:0]  read_macro [5];
    logic [7:0]  read_byte_q [P];

    logic [3:0]  fill_men_q;
    logic        fill_wen_q;
    logic        fill_bank_q;
    logic [8:0]  fill_address_q [4];
    logic [7:0]  fill_data_q [4][P];
    logic [7:0]  fill_lane_mask_q;

    logic        take_beats;
    logic        raw_pop;
    logic        bis_pop;
    logic        skip_pop;
    logic        read_issue;
    logic        write_step;
    logic        pipeline_empty;
    logic        pipeline_empty_next;
    logic        encode_next;
    logic        writing_next;
    logic        absorb_next;
    logic        shift_next;
    logic        cut_short;
    logic        write_any_next;
    logic        write_bank_next;
    logic [P-1:0] load_now;
    logic        last_raw_beat;
    logic        bis_accept;
    logic [1:0]  group_macro;
    logic [2:0]  lane_offset;
    logic [7:0]  lane_select;
    logic [7:0]  group_lanes;
    logic [255:0] bank_word;
    logic [63:0] macro_word;
    logic [7:0]  parity [P];
    logic [7:0]  raw_byte [4];
    logic [1:0]  beat_lane [4];

    // Drive the fill port
    assign fill_port_bank = fill_bank_q;
    assign fill_men = fill_men_q;
    assign fill_wen = fill_wen_q;

    // Spread the registered bytes over the lanes
    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            fill_addr[9 * macro +: 9] = fill_address_q[macro];
            for (int lane = 0; lane < 8; lane++) begin
                fill_din[64 * macro + 8 * lane +: 8] = fill_data_q[macro][lane % P];
                fill_bm[64 * macro + 8 * lane +: 8] = {8{fill_lane_mask_q[lane]}};
            end
        end
    end

    // Report the phase
    assign fill_busy = (phase != PHASE_IDLE);
    assign fill_phase = phase;

    // Locate the group in the bank
    assign group_macro = codeword[4:3] + row[1:0];
    assign lane_offset = codeword[2:0] & LANE_MASK;
    assign lane_select = 8'd1 << codeword[2:0];
    assign group_lanes = 8'(((1 << P) - 1) << lane_offset);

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
    // six cycles after the last read request.
    assign pipeline_empty_next = ~read_issue & ~(|read_pending);
    assign read_issue = (phase == PHASE_ENCODE) & ~writing & ~clear & ~discard;
    assign write_step = (phase == PHASE_ENCODE) & writing & pipeline_empty & ~clear & ~discard;
    assign bis_accept = bis_enable & bis_write & ~clear & ~discard;

    // Rotate raw beat bytes onto the macros
    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            beat_lane[macro] = 2'(macro) - codeword[4:3];
            raw_byte[macro] = beat_data[8 * beat_lane[macro] +: 8];
        end
    end

    // Select the group's bytes from the read-back word
    assign bank_word = fill_bank_q ? bank1_rdata : bank0_rdata;
    assign macro_word = bank_word[64 * read_macro[4] +: 64];

    // Track each read until its data is captured
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 5'd0;
            for (int stage = 0; stage < 5; stage++) begin
                read_macro[stage] <= 2'd0;
            end
            pipeline_empty <= 1'b1;
            for (int index = 0; index < P; index++) begin
                read_byte_q[index] <= 8'h00;
            end
        end else if (clear || discard) begin
            read_pending <= 5'd0;
            pipeline_empty <= 1'b1;
        end else begin
            read_pending <= {read_pending[3:0], read_issue};
            read_macro[0] <= group_macro;
            for (int stage = 1; stage < 5; stage++) begin
                read_macro[stage] <= read_macro[stage - 1];
            end
            pipeline_empty <= pipeline_empty_next;
            if (read_pending[4]) begin
                for (int index = 0; index < P; index++) begin
                    read_byte_q[index] <= macro_word[8 * (lane_offset + 3'(index)) +: 8];
                end
            end
        end
    end

    // Predict the encoder controls one cycle ahead
    always_comb begin
        if (phase == PHASE_ENCODE) begin
            encode_next = ~(write_step & (row == LAST_PARITY_ROW) & (codeword == LAST_GROUP));
            writing_next = (writing & ~(write_step & (row == LAST_PARITY_ROW)))
                         | (read_issue & (row == LAST_READ_ROW));
        end else begin
            encode_next = raw_pop & ~beat_last & last_raw_beat;
            writing_next = 1'b0;
        end
    end

    assign absorb_next = read_pending[4];
    assign shift_next = encode_next & writing_next & pipeline_empty_next;
    assign cut_short = clear | discard;

    // Load the remainders only in the encode phase
    // A remainder absorbs and shifts only while its group is encoded, and a
    // clear or discard empties it at the next edge. The controls drop an
    // absorb or shift that the registered controls give next to a clear or
    // discard, so nothing follows the flush.
    assign remainder_load_next = absorb_next | shift_next | cut_short;
    assign remainder_load_now = load_now[0];

    for (genvar index = 0; index < P; index++) begin : g_encoder
        logic absorb;
        logic shift;
        logic flush;

        // Register each encoder's own controls
        // Every encoder has its own set, placed with its remainder registers,
        // so that no single flag drives all of the remainder selects.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                absorb <= 1'b0;
                shift <= 1'b0;
                flush <= 1'b0;
            end else begin
                absorb <= absorb_next & ~cut_short;
                shift <= shift_next & ~cut_short;
                flush <= cut_short;
            end
        end

        assign load_now[index] = absorb | shift | flush;

        percale_ldc_remainder u_encoder (
            .clk(clk),
            .rst_n(rst_n),
            .load_enable(remainder_load_enable[index]),
            .test_enable(test_enable),
            .absorb(absorb),
            .flush(flush),
            .data(read_byte_q[index]),
            .parity(parity[index])
        );

        // Open the gate exactly on the edges that load the remainder
        a_remainder_load: assert property (@(posedge free_clk) disable iff (!rst_n)
            clock_enable |-> remainder_load_enable[index] == load_now[index]);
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
            if (read_issue) begin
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

    // Predict the writes to each bank
    // The bank's write registers load only on a write, so the sequencer takes
    // the next cycle's write from here and the present one while the fill
    // clock is held.
    assign write_any_next = raw_pop | (~read_issue & (write_step | bis_accept));
    assign write_bank_next = raw_pop ? fill_bank : fill_bank_q;
    assign fill_write_next[0] = write_any_next & ~write_bank_next;
    assign fill_write_next[1] = write_any_next & write_bank_next;
    assign fill_write_now[0] = fill_wen_q & (|fill_men_q) & ~fill_bank_q;
    assign fill_write_now[1] = fill_wen_q & (|fill_men_q) & fill_bank_q;

    // Load the fill port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_men_q <= 4'd0;
            fill_wen_q <= 1'b0;
            fill_bank_q <= 1'b0;
            fill_lane_mask_q <= 8'd0;
            for (int macro = 0; macro < 4; macro++) begin
                fill_address_q[macro] <= 9'd0;
                for (int index = 0; index < P; index++) begin
                    fill_data_q[macro][index] <= 8'h00;
                end
            end
        end else if (raw_pop) begin
            fill_men_q <= 4'hf;
            fill_wen_q <= 1'b1;
            fill_bank_q <= fill_bank;
            fill_lane_mask_q <= lane_select;
            for (int macro = 0; macro < 4; macro++) begin
                fill_address_q[macro] <= {row[7:2], beat_lane[macro], codeword[5]};
                for (int index = 0; index < P; index++) begin
                    fill_data_q[macro][index] <= raw_byte[macro];
                end
            end
        end else if (read_issue) begin
            fill_men_q <= 4'd1 << group_macro;
            fill_wen_q <= 1'b0;
            for (int macro = 0; macro < 4; macro++) begin
                fill_address_q[macro] <= {row, codeword[5]};
            end
        end else if (write_step) begin
            fill_men_q <= 4'd1 << group_macro;
            fill_wen_q <= 1'b1;
            fill_lane_mask_q <= group_lanes;
            for (int macro = 0; macro < 4; macro++) begin
                fill_address_q[macro] <= {row, codeword[5]};
                for (int index = 0; index < P; index++) begin
                    fill_data_q[macro][index] <= parity[index];
                end
            end
        end else if (bis_accept) begin
            fill_men_q <= 4'd1 << bis_write_macro;
            fill_wen_q <= 1'b1;
            fill_lane_mask_q <= 8'd1 << bis_write_lane;
            for (int macro = 0; macro < 4; macro++) begin
                fill_address_q[macro] <= bis_write_address;
                for (int index = 0; index < P; index++) begin
                    fill_data_q[macro][index] <= bis_write_data;
                end
            end
        end else begin
            fill_men_q <= 4'd0;
            fill_wen_q <= 1'b0;
        end
    end

endmodule
