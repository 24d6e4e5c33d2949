// ----------------------------------------------------------------------------
// smg_xprop_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module smg_xprop_tb;

  localparam real CORE_HALF    = 5.882;
  localparam int  CORE_RESET   = 8;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  AXI_TIMEOUT  = 50;
  localparam int  TAIL_CYCLES  = 100;
  localparam int  SIGNALS      = 10;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [7:0]  scan_out;
  logic        chest_ready;
  logic        bw_ready;
  logic [63:0] band_data;
  logic        band_valid;
  logic [6:0]  band_slot;
  logic        band_kind;
  logic [7:0]  band_pair;
  logic        band_last;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  smg_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Both clocks are driven from one process so that every axi_clk rising edge
  // falls in the same time step as a core_clk rising edge, as in the chip.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk  = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk  = 1'b0;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control output checks
  // ---------------------------------------------------------------------------
  string       phase_name;
  logic        checking;
  int          passed;
  int          failed;
  int          errors [SIGNALS];
  string       names  [SIGNALS];
  logic [7:0]  values [SIGNALS];
  logic [7:0]  known;

  initial begin
    names[0] = "chest_ready";
    names[1] = "bw_ready";
    names[2] = "band_valid";
    names[3] = "band_last";
    names[4] = "s_axi_awready";
    names[5] = "s_axi_wready";
    names[6] = "s_axi_bvalid";
    names[7] = "s_axi_arready";
    names[8] = "s_axi_rvalid";
    names[9] = "scan_out";
  end

  task automatic sample_outputs();
    values[0] = {7'd0, chest_ready};
    values[1] = {7'd0, bw_ready};
    values[2] = {7'd0, band_valid};
    values[3] = {7'd0, band_last};
    values[4] = {7'd0, s_axi_awready};
    values[5] = {7'd0, s_axi_wready};
    values[6] = {7'd0, s_axi_bvalid};
    values[7] = {7'd0, s_axi_arready};
    values[8] = {7'd0, s_axi_rvalid};
    values[9] = scan_out;
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(values[i])) begin
        if (errors[i] == 0) begin
          $display("FAIL %s is %b at %0.3f ns (%s)", names[i], values[i], $realtime, phase_name);
        end
        errors[i]++;
      end
    end
  endtask

  // Outputs are sampled in the middle of every core cycle, where both the
  // RTL and a unit-delay netlist have settled.
  always @(negedge core_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  task automatic close_phase(input string next_name);
    for (int i = 0; i < SIGNALS; i++) begin
      if (errors[i] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d samples (%s)", names[i], errors[i], phase_name);
      end
      errors[i] = 0;
    end
    phase_name = next_name;
  endtask

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns", what, $realtime);
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI transfers
  // ---------------------------------------------------------------------------
  // Inputs change 1 ns after an axi_clk rising edge, clear of the hold window
  // of a unit-delay netlist.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic aw_done;
    logic w_done;
    int   cycles;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycles  = 0;
    while (!(aw_done && w_done) && cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
      end
      #1;
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      cycles++;
    end
    check(aw_done && w_done, "write address and data accepted");
    cycles = 0;
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      cycles++;
    end
    check(s_axi_bvalid === 1'b1 && s_axi_bresp === 2'b00, "write response OKAY");
    @(posedge axi_clk);
    #1;
    s_axi_bready  = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge axi_clk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    cycles = 0;
    while (s_axi_arvalid && cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        #1;
        s_axi_arvalid = 1'b0;
      end
      cycles++;
    end
    check(!s_axi_arvalid, "read address accepted");
    cycles = 0;
    data = 'x;
    while (cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      cycles++;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        break;
      end
    end
    check(s_axi_rvalid === 1'b1 && s_axi_rresp === 2'b00, "read response OKAY");
    #1;
    s_axi_rready = 1'b0;
    s_axi_araddr = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam logic [11:0] CONTROL = 12'h004;

  logic [31:0] read_data;

  initial begin
    checking      = 1'b0;
    passed        = 0;
    failed        = 0;
    phase_name    = "reset";
    for (int i = 0; i < SIGNALS; i++) begin
      errors[i] = 0;
    end
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    core_rst_n    = 1'bx;
    axi_rst_n     = 1'bx;

    // Both resets at their minimum length: 8 core cycles equal 4 axi cycles
    #1;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    // One sample just after the release, then every cycle
    #(CORE_HALF / 4);
    sample_outputs();
    close_phase("idle");
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    close_phase("write");

    axi_write(CONTROL, 32'h0000_000C);
    close_phase("read");

    axi_read(CONTROL, read_data);
    check(read_data[4:0] === 5'd12, "CONTROL reads back the written BAND_SHIFT");
    close_phase("tail");

    repeat (TAIL_CYCLES) @(posedge core_clk);
    close_phase("end");

    checking = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unknown control outputs or failed transfers");
    end
    $finish;
  end

endmodule
