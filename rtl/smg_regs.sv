// ----------------------------------------------------------------------------
// smg_regs.sv  AXI4-Lite slave and configuration tables
// ----------------------------------------------------------------------------

module smg_regs #(
  parameter int GRAM_LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // AXI4-Lite
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // configuration towards the sequencer
  input  logic [6:0]    fetch_slot,
  output logic [127:0]  table_entry,
  output logic [6:0]    table_slot,
  output logic          table_read,
  output logic [287:0]  scramble_table,
  output logic [71:0]   slot_enable,
  output logic [4:0]    control_shift,
  output logic          config_clear,

  // status, core-domain flops
  output logic          clear_toggle,
  output logic [4:0]    clear_bits,
  input  logic [111:0]  counters,
  input  logic [4:0]    flags,
  input  logic [2:0]    running
);

  localparam logic [31:0] CAPABILITY = {8'd8, 8'd16, 8'd18, 5'd0, 3'(GRAM_LANES)};

  logic         aw_fire;
  logic         w_fire;
  logic         ar_fire;
  logic         r_fire;
  logic         write_commit;

  logic         aw_have;
  logic         aw_have_n;
  logic         bvalid_n;
  logic         rd_busy;
  logic         rd_busy_n;
  logic         arready_n;
  logic         write_turn;
  logic [11:2]  aw_addr_q;
  logic [11:2]  ar_addr_q;
  logic         rd_step1;
  logic         rd_step2;

  // write decode
  logic [71:0]  wr_entry_q;
  logic [2:0]   wr_hold_q;
  logic [17:0]  wr_scramble_q;
  logic [2:0]   wr_enable_q;
  logic         wr_control_q;
  logic         wr_status_q;

  // read decode
  logic         rd_entry_q;
  logic [1:0]   rd_entry_word_q;
  logic         rd_scramble_q;
  logic [4:0]   rd_scramble_index_q;
  logic         rd_enable_q;
  logic [1:0]   rd_enable_index_q;
  logic         rd_misc_q;
  logic [3:0]   rd_misc_index_q;

  logic [71:0]  entry_load;
  logic [127:0] group_entry [9];
  logic         ar_entry;

  logic [95:0]  hold;
  logic [127:0] entry_bus;
  logic [31:0]  word_bus;
  logic [95:0]  enable_words;
  logic [31:0]  misc_word;
  logic [31:0]  read_word;

  assign aw_fire      = s_axi_awvalid & s_axi_awready;
  assign w_fire       = s_axi_wvalid & s_axi_wready;
  assign ar_fire      = s_axi_arvalid & s_axi_arready;
  assign r_fire       = s_axi_rvalid & s_axi_rready;
  assign write_commit = w_fire & (s_axi_wstrb == 4'hF);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------
  // One registered copy of the synchronized reset clears every table flop at
  // the same edge, one edge after the sequencer can see it.
  always_ff @(posedge clk) begin
    config_clear <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  // W is taken only after AW has been decoded, so a table write is a decoded
  // select and wvalid. A read and a write never meet on one edge, and no
  // write lands between a read's acceptance and the edge that samples it.
  assign aw_have_n = (aw_have | aw_fire) & ~w_fire;
  assign bvalid_n  = w_fire | (s_axi_bvalid & ~s_axi_bready);
  assign rd_busy_n = (rd_busy | ar_fire) & ~r_fire;
  assign arready_n = s_axi_arvalid & ~ar_fire & ~rd_busy_n & ~(write_turn & aw_have & ~w_fire & s_axi_wvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_awready <= ~aw_have_n & ~bvalid_n;
      s_axi_wready  <= aw_have & ~w_fire & ~arready_n & ~ar_fire;
      s_axi_bvalid  <= bvalid_n;
      s_axi_arready <= arready_n;
      s_axi_rvalid  <= rd_step2 | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_have    <= 1'b0;
      rd_busy    <= 1'b0;
      write_turn <= 1'b0;
      rd_step1   <= 1'b0;
      rd_step2   <= 1'b0;
    end else begin
      aw_have  <= aw_have_n;
      rd_busy  <= rd_busy_n;
      rd_step1 <= ar_fire;
      rd_step2 <= rd_step1;
      if (ar_fire) begin
        write_turn <= 1'b1;
      end else if (w_fire) begin
        write_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
    if (ar_fire) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int e = 0; e < 72; e++) begin
      wr_entry_q[e] <= (aw_addr_q[11:4] == 8'(8'h40 + e)) && (aw_addr_q[3:2] == 2'd3);
    end
    for (int j = 0; j < 3; j++) begin
      wr_hold_q[j] <= (aw_addr_q[11:4] >= 8'h40) && (aw_addr_q[11:4] <= 8'h87) && (aw_addr_q[3:2] == 2'(j));
    end
    for (int c = 0; c < 18; c++) begin
      wr_scramble_q[c] <= (aw_addr_q[11:2] == 10'(10'h020 + c));
    end
    for (int w = 0; w < 3; w++) begin
      wr_enable_q[w] <= (aw_addr_q[11:2] == 10'(10'h010 + w));
    end
    wr_control_q <= (aw_addr_q[11:2] == 10'h001);
    wr_status_q  <= (aw_addr_q[11:2] == 10'h002);
  end

  // ---------------------------------------------------------------------------
  // Configuration tables
  // ---------------------------------------------------------------------------
  // Every group sits behind its own clock gate and loads a shared bus, so the
  // flops need no enable mux. The gates open during the clear.
  assign entry_bus = config_clear ? 128'd0 : {s_axi_wdata, hold};
  assign word_bus  = config_clear ? 32'd0 : s_axi_wdata;

  // The table is built from groups of eight entries. Synthesis keeps each
  // group whole, so the first levels of the read selection stay beside the
  // entries that they read.
  for (genvar e = 0; e < 72; e++) begin : g_load
    assign entry_load[e] = (write_commit & wr_entry_q[e]) | config_clear;
  end

  for (genvar g = 0; g < 9; g++) begin : g_group
    smg_entry_group u_group (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (entry_load[8*g +: 8]),
      .entry_bus  (entry_bus),
      .selected   (table_slot[6:3] == 4'(g)),
      .slot       (table_slot[2:0]),
      .read_entry (group_entry[g])
    );
  end

  for (genvar j = 0; j < 3; j++) begin : g_hold
    logic hold_clk;

    smg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_commit & wr_hold_q[j]) | config_clear),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold[32*j +: 32] <= word_bus;
    end
  end

  for (genvar c = 0; c < 18; c++) begin : g_scramble
    logic scramble_clk;

    smg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_commit & wr_scramble_q[c]) | config_clear),
      .test_enable (scan_en),
      .gated_clk   (scramble_clk)
    );

    always_ff @(posedge scramble_clk) begin
      scramble_table[16*c +: 16] <= word_bus[15:0];
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_enable
    localparam int BITS = (w == 2) ? 8 : 32;
    logic enable_clk;

    smg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_commit & wr_enable_q[w]) | config_clear),
      .test_enable (scan_en),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      slot_enable[32*w +: BITS] <= word_bus[BITS-1:0];
    end
  end

  logic control_clk;

  smg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((write_commit & wr_control_q) | config_clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_shift <= config_clear ? 5'd20 : s_axi_wdata[4:0];
  end

  // ---------------------------------------------------------------------------
  // Status clear request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (config_clear) begin
      clear_toggle <= 1'b0;
      clear_bits   <= 5'd0;
    end else if (write_commit && wr_status_q) begin
      clear_toggle <= ~clear_toggle;
      clear_bits   <= s_axi_wdata[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read decode
  // ---------------------------------------------------------------------------
  assign ar_entry = (ar_addr_q[11:4] >= 8'h40) && (ar_addr_q[11:4] <= 8'h87);

  always_ff @(posedge clk) begin
    rd_entry_q          <= ar_entry;
    rd_entry_word_q     <= ar_addr_q[3:2];
    rd_scramble_q       <= (ar_addr_q[11:2] >= 10'h020) && (ar_addr_q[11:2] <= 10'h031);
    rd_scramble_index_q <= ar_addr_q[6:2];
    rd_enable_q         <= (ar_addr_q[11:2] >= 10'h010) && (ar_addr_q[11:2] <= 10'h012);
    rd_enable_index_q   <= ar_addr_q[3:2];
    rd_misc_q           <= (ar_addr_q[11:6] == 6'd0);
    rd_misc_index_q     <= ar_addr_q[5:2];
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  assign enable_words = {24'd0, slot_enable};

  always_comb begin
    case (rd_misc_index_q)
      4'd0:    misc_word = CAPABILITY;
      4'd1:    misc_word = {27'd0, control_shift};
      4'd2:    misc_word = {13'd0, running, 11'd0, flags};
      4'd4:    misc_word = {16'd0, counters[15:0]};
      4'd5:    misc_word = {16'd0, counters[31:16]};
      4'd6:    misc_word = {16'd0, counters[47:32]};
      4'd7:    misc_word = {16'd0, counters[63:48]};
      4'd8:    misc_word = {16'd0, counters[79:64]};
      4'd9:    misc_word = {16'd0, counters[95:80]};
      4'd10:   misc_word = {16'd0, counters[111:96]};
      default: misc_word = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Shared entry read port
  // ---------------------------------------------------------------------------
  // The sequencer and the AXI port read the table through one 72-way
  // selection, eight entries in each group and an OR of the groups. Its
  // select register follows the sequencer's slot, except that
  // an AXI entry read takes it for the AXI cycle before its data edge. The
  // sequencer captures only while the select holds its own slot.
  always_ff @(posedge clk) begin
    if (rd_step1 && ar_entry) begin
      table_slot <= ar_addr_q[10:4] - 7'h40;
    end else begin
      table_slot <= fetch_slot;
    end
  end

  assign table_read = rd_step2 & rd_entry_q;

  always_comb begin
    table_entry = 128'd0;
    for (int g = 0; g < 9; g++) begin
      table_entry = table_entry | group_entry[g];
    end
  end

  always_comb begin
    read_word = 32'd0;
    if (rd_entry_q) begin
      read_word = table_entry[32*rd_entry_word_q +: 32];
    end
    if (rd_scramble_q) begin
      read_word = {16'd0, scramble_table[rd_scramble_index_q * 16 +: 16]};
    end
    if (rd_enable_q) begin
      read_word = enable_words[rd_enable_index_q * 32 +: 32];
    end
    if (rd_misc_q) begin
      read_word = misc_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_step2) begin
      s_axi_rdata <= read_word;
    end
  end

endmodule
