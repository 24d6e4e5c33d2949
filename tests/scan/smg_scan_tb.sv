// ----------------------------------------------------------------------------
// smg_scan_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module smg_scan_tb;

  localparam real SHIFT_HALF = 25.0;
  localparam int  MAX_CHAINS = 8;
  localparam int  PATTERN    = 96;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clock;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        chest_ready;
  logic        bw_ready;
  logic [63:0] band_data;
  logic        band_valid;
  logic [6:0]  band_slot;
  logic        band_kind;
  logic [7:0]  band_pair;
  logic        band_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  // Both clocks share the shift waveform, and the reset ports stay released,
  // since test_mode routes them straight to the flops.
  smg_top dut (
    .core_clk      (clock),
    .axi_clk       (clock),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .chest_data    (32'd0),
    .chest_valid   (1'b0),
    .chest_ready   (chest_ready),
    .chest_slot    (7'd0),
    .chest_first   (1'b0),
    .chest_last    (1'b0),
    .bw_data       (32'd0),
    .bw_valid      (1'b0),
    .bw_ready      (bw_ready),
    .bw_slot       (7'd0),
    .bw_code       (4'd0),
    .bw_single     (1'b0),
    .bw_first      (1'b0),
    .bw_last       (1'b0),
    .band_data     (band_data),
    .band_valid    (band_valid),
    .band_ready    (1'b0),
    .band_slot     (band_slot),
    .band_kind     (band_kind),
    .band_pair     (band_pair),
    .band_last     (band_last),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Chains traced from the netlist
  // ---------------------------------------------------------------------------
  int chains;
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];

  initial begin
    `include "scan_chains.svh"
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain takes a pseudo-random stream, and its first PATTERN bits must
  // leave scan_out in order, starting exactly that chain's length of rising
  // edges after they entered. scan_out is read late in the low phase.
  logic [PATTERN-1:0] sent [MAX_CHAINS];
  logic [31:0]        state [MAX_CHAINS];
  int                 mismatches [MAX_CHAINS];
  int                 first_bad [MAX_CHAINS];
  int                 longest;
  int                 passed;
  int                 failed;
  logic               expected;

  initial begin
    clock   = 1'b0;
    scan_in = 8'd0;
    #1;
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      state[c]      = 32'hACE1_0000 + 32'(c * 7919 + 1);
      mismatches[c] = 0;
      first_bad[c]  = -1;
      if (length[c] > longest) longest = length[c];
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      #(SHIFT_HALF - 5.0);

      // check
      for (int c = 0; c < chains; c++) begin
        if (length[c] > 0 && cycle >= length[c] && cycle < length[c] + PATTERN) begin
          expected = sent[c][cycle - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = cycle - length[c];
          end
        end
      end

      // drive
      for (int c = 0; c < chains; c++) begin
        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};
        scan_in[c] = state[c][0];
        if (cycle < PATTERN) sent[c][cycle] = state[c][0];
      end

      #5.0 clock = 1'b1;
      #(SHIFT_HALF) clock = 1'b0;
    end

    // ---------------------------------------------------------------------------
    // Result
    // ---------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    for (int c = 0; c < MAX_CHAINS; c++) begin
      if (c >= chains || length[c] == 0) begin
        $display("chain %0d: FAIL, not traced in the netlist", c);
        failed++;
      end else if (mismatches[c] != 0) begin
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], mismatches[c], PATTERN, first_bad[c]);
        failed++;
      end else begin
        $display("chain %0d: ok, %0d flops, %0d bits out after exactly %0d shifts",
                 c, length[c], PATTERN, length[c]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
