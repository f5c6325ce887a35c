// BIS encoder

module percale_bis_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bis_enable,
    input  logic        bis_beat_valid,
    input  logic [31:0] bis_beat_data,
    output logic        bis_beat_take,
    output logic        bis_write,
    output logic        bis_write_macro,
    output logic [9:0]  bis_write_address,
    output logic [2:0]  bis_write_lane,
    output logic [7:0]  bis_write_data,
    output logic        bis_done
);

    localparam logic [5:0] INFORMATION_BYTES = 6'd30;
    localparam logic [5:0] LAST_BYTE = 6'd61;
    localparam logic [2:0] LAST_CODEWORD = 3'd5;
    localparam logic [4:0] WORD_BYTES = 5'd15;
    localparam logic [4:0] BIS_ADDRESS_BASE = 5'b11111;

    logic [2:0]  codeword;
    logic [5:0]  position;
    logic [3:0]  offset;
    logic [4:0]  word;
    logic [31:0] beat;
    logic [1:0]  beat_lane;
    logic        beat_full;

    logic        information;
    logic        step;
    logic        consume;
    logic [7:0]  information_byte;
    logic [7:0]  parity;
    logic [4:0]  offset_next;
    logic        word_wrap;

    // Pick this cycle's byte
    assign information = (position < INFORMATION_BYTES);
    assign step = bis_enable & ~bis_done & (beat_full | ~information);
    assign consume = step & information;
    assign information_byte = beat[8 * beat_lane +: 8];
    assign bis_beat_take = bis_enable & bis_beat_valid & (~beat_full | (consume & (beat_lane == 2'd3)));

    // Place byte s = 6b + j at word s / 15, offset s mod 15
    // Offsets 0 to 7 sit in macro 0 and 8 to 14 in macro 1, lane offset mod 8.
    assign offset_next = {1'b0, offset} + 5'd6;
    assign word_wrap = (offset_next >= WORD_BYTES);

    // Encode the six codewords one after another
    // The encoder shifts while bis_enable is low, so the encode phase that
    // always comes first flushes what an aborted cluster left in it.
    percale_rs_encoder u_encoder (
        .clk(clk),
        .rst_n(rst_n),
        .absorb(consume),
        .shift(~bis_enable | (step & ~information)),
        .data(information_byte),
        .parity(parity)
    );

    // Hold the current beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 32'd0;
            beat_lane <= 2'd0;
            beat_full <= 1'b0;
        end else if (!bis_enable) begin
            beat_lane <= 2'd0;
            beat_full <= 1'b0;
        end else begin
            if (consume) begin
                beat_lane <= beat_lane + 2'd1;
                if (beat_lane == 2'd3) begin
                    beat_full <= 1'b0;
                end
            end
            if (bis_beat_take) begin
                beat <= bis_beat_data;
                beat_full <= 1'b1;
            end
        end
    end

    // Step through the six codewords
    // Every counter returns to its start while bis_enable is low, because
    // the clock gate can stop this unit anywhere in an aborted cluster.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword <= 3'd0;
            position <= 6'd0;
            offset <= 4'd0;
            word <= 5'd0;
            bis_done <= 1'b0;
        end else if (!bis_enable) begin
            codeword <= 3'd0;
            position <= 6'd0;
            offset <= 4'd0;
            word <= 5'd0;
            bis_done <= 1'b0;
        end else if (step) begin
            if (position == LAST_BYTE) begin
                position <= 6'd0;
                codeword <= codeword + 3'd1;
                offset <= 4'(codeword) + 4'd1;
                word <= 5'd0;
                if (codeword == LAST_CODEWORD) begin
                    bis_done <= 1'b1;
                end
            end else begin
                position <= position + 6'd1;
                if (word_wrap) begin
                    offset <= 4'(offset_next - WORD_BYTES);
                    word <= word + 5'd1;
                end else begin
                    offset <= offset_next[3:0];
                end
            end
        end
    end

    // Register the write request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bis_write <= 1'b0;
            bis_write_macro <= 1'b0;
            bis_write_address <= 10'd0;
            bis_write_lane <= 3'd0;
            bis_write_data <= 8'h00;
        end else begin
            bis_write <= step;
            if (step) begin
                bis_write_macro <= offset[3];
                bis_write_address <= {BIS_ADDRESS_BASE, word};
                bis_write_lane <= offset[2:0];
                bis_write_data <= information ? information_byte : parity;
            end
        end
    end

endmodule
