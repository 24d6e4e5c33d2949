// ----------------------------------------------------------------------------
// smg_entry_group.sv  Eight configuration entries and their read selection
// ----------------------------------------------------------------------------

module smg_entry_group (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [7:0]    load,
  input  logic [127:0]  entry_bus,
  input  logic          selected,
  input  logic [2:0]    slot,
  output logic [127:0]  read_entry
);

  logic [1023:0] entries;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    smg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[128*e +: 128] <= entry_bus;
    end
  end

  // ---------------------------------------------------------------------------
  // Read selection
  // ---------------------------------------------------------------------------
  always_comb begin
    read_entry = 128'd0;
    for (int e = 0; e < 8; e++) begin
      if (selected && slot == 3'(e)) begin
        read_entry = entries[128*e +: 128];
      end
    end
  end

endmodule
