// Stream input FIFO

module percale_stream_in (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        fab_ch_reset,
    input  logic        test_enable,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    input  logic        ch_clk,
    input  logic        ch_rst_n,
    input  logic        ch_fab_reset,
    output logic        beat_valid,
    output logic [31:0] beat_data,
    output logic        beat_last,
    input  logic        beat_pop,
    output logic        fifo_nonempty
);

    logic [32:0] entry [16];

    logic [4:0] write_pointer;
    logic [4:0] write_gray;
    logic [4:0] write_pointer_next;
    logic [4:0] write_gray_next;
    logic [4:0] write_gray_ch;
    logic [4:0] read_pointer;
    logic [4:0] read_gray;
    logic [4:0] read_pointer_plus_one;
    logic [4:0] read_gray_plus_one;
    logic [4:0] read_gray_fab;
    logic [4:0] full_pattern;
    logic       push;
    logic       pop;
    logic       full_now;
    logic       full_after_push;
    logic       channel_ready;
    logic       channel_ready_fab;
    logic       valid_q;

    // Fabric side

    // Detect full before and after a push
    assign push = s_axis_tvalid & s_axis_tready;
    assign write_pointer_next = write_pointer + 5'd1;
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
    assign full_pattern = {~read_gray_fab[4:3], read_gray_fab[2:0]};
    assign full_now = (write_gray == full_pattern);
    assign full_after_push = (write_gray_next == full_pattern);

    // Bring the read pointer and channel state across
    percale_sync #(
        .WIDTH(5)
    ) u_read_pointer_sync (
        .clk(fab_clk),
        .rst_n(fab_rst_n),
        .d(read_gray),
        .q(read_gray_fab)
    );

    percale_sync #(
        .WIDTH(1)
    ) u_channel_ready_sync (
        .clk(fab_clk),
        .rst_n(fab_rst_n),
        .d(channel_ready),
        .q(channel_ready_fab)
    );

    // Advance the write pointer
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else if (fab_ch_reset) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else if (push) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
        end
    end

    // Register tready
    // tready stays low until the channel half reports that it has left
    // reset, so no beat is taken while either half is being cleared.
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            s_axis_tready <= 1'b0;
        end else if (fab_ch_reset || !channel_ready_fab) begin
            s_axis_tready <= 1'b0;
        end else if (push) begin
            s_axis_tready <= !full_after_push;
        end else begin
            s_axis_tready <= !full_now;
        end
    end

    // Store beats
    // The free entry is written in every cycle with tready high, whether a
    // beat is offered or not, so tvalid drives only the pointer. The entry
    // is not yet visible to the channel side at that point. Each entry has
    // its own load gate, opened by the write pointer and tready, which are
    // both registers.
    for (genvar index = 0; index < 16; index++) begin : g_entry
        percale_load_register #(
            .WIDTH(33)
        ) u_entry (
            .clk(fab_clk),
            .rst_n(fab_rst_n),
            .load_enable(s_axis_tready & (write_pointer[3:0] == 4'(index))),
            .test_enable(test_enable),
            .d({s_axis_tlast, s_axis_tdata}),
            .q(entry[index])
        );
    end

    // Channel side

    // Prepare the next read pointer
    assign pop = beat_pop & beat_valid;
    assign read_pointer_plus_one = read_pointer + 5'd1;
    assign read_gray_plus_one = read_pointer_plus_one ^ (read_pointer_plus_one >> 1);

    // Bring the write pointer across
    percale_sync #(
        .WIDTH(5)
    ) u_write_pointer_sync (
        .clk(ch_clk),
        .rst_n(ch_rst_n),
        .d(write_gray),
        .q(write_gray_ch)
    );

    // Advance the read pointer
    always_ff @(posedge ch_clk or negedge ch_rst_n) begin
        if (!ch_rst_n) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (ch_fab_reset) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_plus_one;
            read_gray <= read_gray_plus_one;
        end
    end

    // Flag entries to the fill logic
    // beat_valid is registered and trails fifo_nonempty by one cycle, so
    // the gated fill clock, woken by fifo_nonempty, runs before the first
    // pop. The extra cycle also covers a pointer that is seen one cycle
    // ahead of ch_fab_reset after a fabric reset.
    assign fifo_nonempty = (write_gray_ch != read_gray);

    // Register beat_valid
    // beat_pop arrives late from the fill logic, so both outcomes of a pop
    // are compared in advance and beat_pop only selects one.
    always_ff @(posedge ch_clk or negedge ch_rst_n) begin
        if (!ch_rst_n) begin
            valid_q <= 1'b0;
            channel_ready <= 1'b0;
        end else begin
            if (ch_fab_reset) begin
                valid_q <= 1'b0;
            end else if (pop) begin
                valid_q <= (write_gray_ch != read_gray_plus_one);
            end else begin
                valid_q <= (write_gray_ch != read_gray);
            end
            channel_ready <= !ch_fab_reset;
        end
    end

    // Show the head entry
    // The entries are fabric flops read across the clock boundary. An entry
    // is read only after its write has passed the pointer synchronizer, so
    // its data has been stable for at least two ch_clk cycles.
    assign beat_valid = valid_q & ~ch_fab_reset;
    assign beat_data = entry[read_pointer[3:0]][31:0];
    assign beat_last = entry[read_pointer[3:0]][32];

endmodule
