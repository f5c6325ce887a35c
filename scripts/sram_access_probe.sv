// SRAM access probe

module sram_access_probe (
  input logic        clock,
  input logic        memory_enable,
  input logic        write_enable,
  input logic        read_enable,
  input logic [11:0] address,
  input logic [63:0] data,
  input logic [63:0] mask,
  input logic        delay,
  input logic        bist_clock,
  input logic        bist_enable,
  input logic        bist_memory_enable,
  input logic        bist_write_enable,
  input logic        bist_read_enable,
  input logic [11:0] bist_address,
  input logic [63:0] bist_data,
  input logic [63:0] bist_mask
);

  localparam int GROUPS = 15;
  localparam int WIDTH = 360;
  localparam string NAMES[GROUPS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY", "A_BIST_CLK",
                                       "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR",
                                       "A_BIST_DIN", "A_BIST_BM"};
  localparam int FIRST[GROUPS] = '{0, 1, 2, 3, 15, 79, 143, 144, 145, 146, 147, 148, 149, 161, 225};
  localparam int LAST[GROUPS] = '{0, 1, 2, 14, 78, 142, 143, 144, 145, 146, 147, 148, 160, 224, 288};

  logic [WIDTH-1:0] pins;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] settled;
  realtime          changed_at = -1.0;
  longint           toggles[GROUPS][4];
  realtime          high_ns[3];
  realtime          high_since[3];

  longint           state_rises[8];
  longint           state_falls[8];
  longint           unknown_rises = 0;
  longint           unknown_falls = 0;
  longint           rises = 0;
  longint           falls = 0;
  longint           glitches = 0;
  longint           races = 0;
  realtime          last_rise = -1.0;

  assign pins = {71'd0, bist_mask, bist_data, bist_address, bist_read_enable, bist_write_enable,
                 bist_memory_enable, bist_enable, bist_clock, delay, mask, data, address, read_enable,
                 write_enable, memory_enable};

  initial begin
    foreach (toggles[group, kind]) toggles[group][kind] = 0;
    foreach (state_rises[state]) begin
      state_rises[state] = 0;
      state_falls[state] = 0;
    end
    foreach (high_ns[bit_index]) begin
      high_ns[bit_index] = 0.0;
      high_since[bit_index] = 0.0;
    end
    latest = pins;
    settled = pins;
  end

  // Count the last value of each time step against the step before
  // A toggle is counted in the memory-enable state that holds after it.
  function automatic void settle();
    logic selected;
    selected = latest[0] === 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = FIRST[group]; bit_index <= LAST[group]; bit_index++) begin
        if (settled[bit_index] === 1'b0 && latest[bit_index] === 1'b1) toggles[group][selected ? 0 : 2]++;
        if (settled[bit_index] === 1'b1 && latest[bit_index] === 1'b0) toggles[group][selected ? 1 : 3]++;
      end
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (settled[bit_index] === 1'b1 && latest[bit_index] !== 1'b1) high_ns[bit_index] += changed_at - high_since[bit_index];
      if (settled[bit_index] !== 1'b1 && latest[bit_index] === 1'b1) high_since[bit_index] = changed_at;
    end
    settled = latest;
  endfunction

  always @(pins) begin
    if ($realtime != changed_at) settle();
    latest = pins;
    changed_at = $realtime;
  end

  // Take the enables from held this time step, as the macro's setup requires
  // A step that has already changed them held the edge is a race of the zero-delay netlist.
  function automatic logic [2:0] enables_before_edge();
    logic [2:0] held;
    held = changed_at == $realtime ? settled[2:0] : latest[2:0];
    if (held !== pins[2:0]) races++;
    return {held[0], held[1], held[2]};
  endfunction

  always @(posedge clock) begin
    logic [2:0] state;
    state = enables_before_edge();
    if ($realtime == last_rise) glitches++;
    last_rise = $realtime;
    rises++;
    if ($isunknown(state) || $isunknown(clock)) unknown_rises++;
    else state_rises[state]++;
  end

  always @(negedge clock) begin
    logic [2:0] state;
    state = enables_before_edge();
    falls++;
    if ($isunknown(state) || $isunknown(clock)) unknown_falls++;
    else state_falls[state]++;
  end

  // Report once at the end of the run
  final begin
    string line;
    string counts;
    settle();
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (settled[bit_index] === 1'b1) high_ns[bit_index] += $realtime - high_since[bit_index];
    end
    line = $sformatf("SRAM_PROBE %m end_ns=%0.4f rises=%0d falls=%0d glitches=%0d races=%0d unknown=%0d,%0d",
                     $realtime, rises, falls, glitches, races, unknown_rises, unknown_falls);
    counts = "";
    foreach (state_rises[state]) counts = {counts, $sformatf("%s%0d", state == 0 ? "" : ",", state_rises[state])};
    line = {line, " state_rises=", counts};
    counts = "";
    foreach (state_falls[state]) counts = {counts, $sformatf("%s%0d", state == 0 ? "" : ",", state_falls[state])};
    line = {line, " state_falls=", counts};
    line = {line, $sformatf(" high_ns=%0.4f,%0.4f,%0.4f", high_ns[0], high_ns[1], high_ns[2])};
    for (int group = 0; group < GROUPS; group++) begin
      line = {line, $sformatf(" %s=%0d,%0d,%0d,%0d", NAMES[group], toggles[group][0], toggles[group][1],
                               toggles[group][2], toggles[group][3])};
    end
    $display("%s", line);
  end

endmodule

bind `SRAM_MACRO sram_access_probe u_sram_access_probe (
  .clock              (A_CLK),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .address            (A_ADDR),
  .data               (A_DIN),
  .mask               (A_BM),
  .delay              (A_DLY),
  .bist_clock         (A_BIST_CLK),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_write_enable  (A_BIST_WEN),
  .bist_read_enable   (A_BIST_REN),
  .bist_address       (A_BIST_ADDR),
  .bist_data          (A_BIST_DIN),
  .bist_mask          (A_BIST_BM)
);
