// LDC parity remainder behind a load gate

module percale_ldc_remainder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       load_enable,
    input  logic       test_enable,
    input  logic       absorb,
    input  logic       flush,
    input  logic [7:0] data,
    output logic [7:0] parity
);

    // Coefficients of g(x), the product of (x - alpha^i) for i = 0 to 31,
    // with byte j holding the coefficient of x^j
    localparam logic [255:0] GENERATOR = 256'h744034ae367e10c2a221219db0c5e10c3b37fde4942fb3b9188afd148e37ac58;

    // Multiply by a constant in GF(256), polynomial 0x11D
    function automatic logic [7:0] gf_times(input logic [7:0] value, input logic [7:0] factor);
        logic [7:0] product;
        logic [7:0] term;
        product = 8'h00;
        term = value;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (factor[bit_index]) begin
                product = product ^ term;
            end
            term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
        end
        return product;
    endfunction

    logic       load_clk;
    logic [7:0] remainder [32];
    logic [7:0] feedback;

    // Gate the remainder's clock
    // The gate opens only on an absorb, a shift or a flush, so the register has no hold path.
    percale_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (test_enable),
        .gated_clk   (load_clk)
    );

    assign feedback = data ^ remainder[0];
    assign parity = remainder[0];

    // Divide by the generator, highest byte first
    // Every edge that reaches the register without absorb or flush is a shift,
    // which moves the parity out at remainder[0] and fills with zeros.
    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 32; index++) begin
                remainder[index] <= 8'h00;
            end
        end else if (flush) begin
            for (int index = 0; index < 32; index++) begin
                remainder[index] <= 8'h00;
            end
        end else if (absorb) begin
            for (int index = 0; index < 31; index++) begin
                remainder[index] <= remainder[index + 1] ^ gf_times(feedback, GENERATOR[8 * (31 - index) +: 8]);
            end
            remainder[31] <= gf_times(feedback, GENERATOR[7:0]);
        end else begin
            for (int index = 0; index < 31; index++) begin
                remainder[index] <= remainder[index + 1];
            end
            remainder[31] <= 8'h00;
        end
    end

endmodule
