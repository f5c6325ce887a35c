// Load gate pulse probe

module load_pulse_probe (
  input logic        ch_clk,
  input logic        fab_clk,
  input logic        ldc_clk,
  input logic        bank0_clk,
  input logic        bank1_clk,
  input logic        frame_clk,

  input logic [7:0]  remainder_clk,
  input logic [1:0]  write_clk,
  input logic [7:0]  capture_clk,
  input logic [1:0]  landing_clk,
  input logic        picket_clk,
  input logic [15:0] entry_clk,

  input logic        raw_pop,
  input logic [5:0]  codeword,
  input logic [7:0]  row,
  input logic        fill_bank,
  input logic        fill_commit,
  input logic        commit_bank,
  input logic        drain_issue,
  input logic        drain_first,
  input logic        drain_issue_bank,
  input logic        drain_done,
  input logic        drain_bank,

  input logic        tready,
  input logic [4:0]  write_pointer
);

  localparam int GATES = 21;
  localparam int ENTRIES = 16;

  // Gate order: remainders 0 to 7, writes 8 and 9, captures 10 to 17 (bank 0's macros, then bank 1's),
  // landings 18 and 19, picket 20
  logic [GATES-1:0] gate_clk;
  logic [GATES-1:0] open_event;
  logic [GATES-1:0] close_event;

  longint pulses [GATES];
  longint window_pulses [GATES];
  longint cluster_pulses [GATES];
  longint early_pulses [GATES];
  longint between_pulses [GATES];
  int     clusters [GATES];
  bit     window_open [GATES];
  bit     window_seen [GATES];

  longint entry_pulses [ENTRIES];
  longint entry_expected [ENTRIES];
  longint off_edge [GATES];
  longint entry_off_edge [ENTRIES];

  longint channel_edges = 0;
  longint fabric_edges = 0;
  longint ldc_edges = 0;
  longint bank0_edges = 0;
  longint bank1_edges = 0;
  longint frame_edges = 0;

  logic fill_start;
  logic drain_start;

  assign gate_clk = {picket_clk, landing_clk, capture_clk, write_clk, remainder_clk};

  // Name each gate as the design does
  function automatic string gate_name(input int gate);
    if (gate < 8)
      return $sformatf("u_ldc.g_encoder[%0d].u_encoder.u_load_gate", gate);
    if (gate < 10)
      return $sformatf("u_buffer.u_bank%0d.u_write.u_load_gate", gate - 8);
    if (gate < 18)
      return $sformatf("u_buffer.u_bank%0d.g_capture[%0d].u_capture.u_load_gate", (gate - 10) / 4, (gate - 10) % 4);
    if (gate < 20)
      return $sformatf("u_frame_builder.u_landing%0d.u_load_gate", gate - 18);
    return "u_frame_builder.u_picket.u_load_gate";
  endfunction

  function automatic int gate_bank(input int gate);
    return (gate < 10) ? gate - 8 : (gate - 10) / 4;
  endfunction

  function automatic string region_name(input int gate);
    if (gate < 8)
      return "u_cg_ldc";
    if (gate < 18)
      return (gate_bank(gate) == 0) ? "u_cg_bank0" : "u_cg_bank1";
    return "u_cg_frame";
  endfunction

  function automatic longint region_edges(input int gate);
    if (gate < 8)
      return ldc_edges;
    if (gate < 18)
      return (gate_bank(gate) == 0) ? bank0_edges : bank1_edges;
    return frame_edges;
  endfunction

  // Count the free and regional clock edges
  always @(posedge ch_clk) channel_edges++;
  always @(posedge fab_clk) fabric_edges++;
  always @(posedge ldc_clk) if (ldc_clk === 1'b1) ldc_edges++;
  always @(posedge bank0_clk) if (bank0_clk === 1'b1) bank0_edges++;
  always @(posedge bank1_clk) if (bank1_clk === 1'b1) bank1_edges++;
  always @(posedge frame_clk) if (frame_clk === 1'b1) frame_edges++;

  // Count each gated clock's rising edges
  // An edge from an unknown enable before reset is not a pulse, so only a rise to 1 counts. Pulses ahead of
  // the first cluster (a flush at the fabric reset's release) are kept apart from those between clusters. A
  // pulse that rises while its source clock is low came from the wrong edge.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    initial begin
      pulses[gate] = 0;
      window_pulses[gate] = 0;
      cluster_pulses[gate] = 0;
      early_pulses[gate] = 0;
      between_pulses[gate] = 0;
      off_edge[gate] = 0;
      clusters[gate] = 0;
      window_open[gate] = 0;
      window_seen[gate] = 0;
    end

    always @(posedge gate_clk[gate]) begin
      if (gate_clk[gate] === 1'b1) begin
        pulses[gate]++;
        if (ch_clk !== 1'b1)
          off_edge[gate]++;
        if (window_open[gate])
          window_pulses[gate]++;
        else if (window_seen[gate])
          between_pulses[gate]++;
        else
          early_pulses[gate]++;
      end
    end
  end

  // Count entry loads against tready and the write pointer before each fabric edge
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    initial begin
      entry_pulses[index] = 0;
      entry_expected[index] = 0;
      entry_off_edge[index] = 0;
    end

    always @(posedge entry_clk[index]) begin
      if (entry_clk[index] === 1'b1) begin
        entry_pulses[index]++;
        if (fab_clk !== 1'b1)
          entry_off_edge[index]++;
      end
    end

    always @(posedge fab_clk) begin
      if (tready === 1'b1 && write_pointer[3:0] == 4'(index))
        entry_expected[index]++;
    end
  end

  // Find the cluster boundaries of each gate
  // A fill starts with the raw write of codeword 0, row 0 and ends at its commit. A drain starts with the
  // read of frame 0, picket 0 and ends at drain_done. A bank's capture gates serve both, from the fill
  // start to the drain's end.
  assign fill_start = raw_pop && codeword == 6'd0 && row == 8'd0;
  assign drain_start = drain_issue && drain_first;

  always_comb begin
    open_event = '0;
    close_event = '0;
    open_event[7:0] = {8{fill_start}};
    close_event[7:0] = {8{fill_commit}};
    for (int bank = 0; bank < 2; bank++) begin
      open_event[8 + bank] = fill_start && fill_bank == 1'(bank);
      close_event[8 + bank] = fill_commit && commit_bank == 1'(bank);
      for (int macro = 0; macro < 4; macro++) begin
        open_event[10 + 4 * bank + macro] = fill_start && fill_bank == 1'(bank);
        close_event[10 + 4 * bank + macro] = drain_done && drain_bank == 1'(bank);
      end
      open_event[18 + bank] = drain_start && drain_issue_bank == 1'(bank);
      close_event[18 + bank] = drain_done && drain_bank == 1'(bank);
    end
    open_event[20] = drain_start;
    close_event[20] = drain_done;
  end

  // Close and open windows between edges
  // Events are sampled at the falling edge, after every pulse of the rising edge has been counted.
  always @(negedge ch_clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (close_event[gate] === 1'b1 && window_open[gate]) begin
        clusters[gate]++;
        cluster_pulses[gate] += window_pulses[gate];
        $display("LOAD_CLUSTER %s cluster %0d pulses %0d", gate_name(gate), clusters[gate], window_pulses[gate]);
        window_open[gate] = 0;
      end
      if (open_event[gate] === 1'b1 && !window_open[gate]) begin
        window_open[gate] = 1;
        window_seen[gate] = 1;
        window_pulses[gate] = 0;
      end
    end
  end

  // Print one line a gate
  final begin
    $display("LOAD_EDGES ch_clk %0d fab_clk %0d ldc_clk %0d bank0_clk %0d bank1_clk %0d frame_clk %0d",
             channel_edges, fabric_edges, ldc_edges, bank0_edges, bank1_edges, frame_edges);
    for (int gate = 0; gate < GATES; gate++) begin
      $write("LOAD_GATE %s clock ch_clk region %s pulses %0d clusters %0d per_cluster %0.1f early %0d between %0d open %0d",
             gate_name(gate), region_name(gate), pulses[gate], clusters[gate],
             clusters[gate] ? real'(cluster_pulses[gate]) / real'(clusters[gate]) : 0.0, early_pulses[gate],
             between_pulses[gate], window_open[gate] ? window_pulses[gate] : 0);
      $display(" regional_edges %0d duty_regional %0.4f duty_free %0.4f off_edge %0d", region_edges(gate),
               real'(pulses[gate]) / real'(region_edges(gate)), real'(pulses[gate]) / real'(channel_edges), off_edge[gate]);
    end
    for (int index = 0; index < ENTRIES; index++) begin
      $display("LOAD_GATE u_stream_in.g_entry[%0d].u_entry.u_load_gate clock fab_clk pulses %0d tready_edges %0d duty_free %0.4f off_edge %0d",
               index, entry_pulses[index], entry_expected[index], real'(entry_pulses[index]) / real'(fabric_edges),
               entry_off_edge[index]);
    end
    $display("LOAD_END gates %0d", GATES + ENTRIES);
  end

endmodule

bind percale_enc load_pulse_probe u_load_pulse_probe (
  .ch_clk           (ch_clk),
  .fab_clk          (fab_clk),
  .ldc_clk          (ldc_clk),
  .bank0_clk        (bank0_clk),
  .bank1_clk        (bank1_clk),
  .frame_clk        (frame_clk),
  .remainder_clk    ({u_ldc.g_encoder[7].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[6].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[5].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[4].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[3].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[2].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[1].u_encoder.u_load_gate.gated_clk,
                      u_ldc.g_encoder[0].u_encoder.u_load_gate.gated_clk}),
  .write_clk        ({u_buffer.u_bank1.u_write.u_load_gate.gated_clk,
                      u_buffer.u_bank0.u_write.u_load_gate.gated_clk}),
  .capture_clk      ({u_buffer.u_bank1.g_capture[3].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank1.g_capture[2].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank1.g_capture[1].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank1.g_capture[0].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank0.g_capture[3].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank0.g_capture[2].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank0.g_capture[1].u_capture.u_load_gate.gated_clk,
                      u_buffer.u_bank0.g_capture[0].u_capture.u_load_gate.gated_clk}),
  .landing_clk      ({u_frame_builder.u_landing1.u_load_gate.gated_clk,
                      u_frame_builder.u_landing0.u_load_gate.gated_clk}),
  .picket_clk       (u_frame_builder.u_picket.u_load_gate.gated_clk),
  .entry_clk        ({u_stream_in.g_entry[15].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[14].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[13].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[12].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[11].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[10].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[9].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[8].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[7].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[6].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[5].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[4].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[3].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[2].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[1].u_entry.u_load_gate.gated_clk,
                      u_stream_in.g_entry[0].u_entry.u_load_gate.gated_clk}),
  .raw_pop          (u_ldc.raw_pop),
  .codeword         (u_ldc.codeword),
  .row              (u_ldc.row),
  .fill_bank        (u_ldc.fill_bank),
  .fill_commit      (u_ldc.fill_commit),
  .commit_bank      (u_ldc.fill_port_bank),
  .drain_issue      (u_frame_builder.issue),
  .drain_first      (u_frame_builder.read_frame == 7'd0 && u_frame_builder.read_picket == 2'd0 && !u_frame_builder.read_bis),
  .drain_issue_bank (u_frame_builder.cluster_bank),
  .drain_done       (u_frame_builder.drain_done),
  .drain_bank       (u_frame_builder.drain_bank),
  .tready           (u_stream_in.s_axis_tready),
  .write_pointer    (u_stream_in.write_pointer)
);
