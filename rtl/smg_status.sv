// ----------------------------------------------------------------------------
// smg_status.sv  Core-domain status counters and sticky flags
// ----------------------------------------------------------------------------

module smg_status (
  input  logic         clk,
  input  logic         rst_n,

  // events, one-cycle pulses
  input  logic [1:0]   chest_lost,
  input  logic [1:0]   weight_lost,
  input  logic         beam_refused,
  input  logic         slot_skipped,
  input  logic         sat_event,
  input  logic         full_done,
  input  logic         beam_done,

  // levels
  input  logic         engine_running,
  input  logic         beam_running,
  input  logic         band_busy,

  // write-one-to-clear request, AXI-domain flops
  input  logic         clear_toggle,
  input  logic [4:0]   clear_bits,

  output logic [111:0] counters,
  output logic [4:0]   flags,
  output logic [2:0]   running
);

  logic [13:0] amounts;
  logic [16:0] sums [7];
  logic [4:0]  flag_events;
  logic        toggle_seen;
  logic [4:0]  clear_now;

  assign amounts     = {1'b0, beam_done, 1'b0, full_done, 1'b0, sat_event, 1'b0, slot_skipped, 1'b0, beam_refused, weight_lost, chest_lost};
  assign flag_events = {slot_skipped, beam_refused, 1'b0, |weight_lost, |chest_lost};

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 7; i++) begin : g_counter
    assign sums[i] = {1'b0, counters[16*i +: 16]} + 17'(amounts[2*i +: 2]);

    // Counters stop at 0xFFFF
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[16*i +: 16] <= 16'd0;
      end else if (sums[i][16]) begin
        counters[16*i +: 16] <= 16'hFFFF;
      end else begin
        counters[16*i +: 16] <= sums[i][15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------------------
  // The AXI side flips clear_toggle at the write edge and holds it for a
  // whole axi_clk cycle. Comparing it with a copy from the previous core edge
  // limits the clear to the first core cycle of that axi_clk cycle.
  always_ff @(posedge clk) begin
    toggle_seen <= clear_toggle;
  end

  assign clear_now = (clear_toggle != toggle_seen) ? clear_bits : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~clear_now) | flag_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Running levels
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 3'd0;
    end else begin
      running <= {band_busy, beam_running, engine_running};
    end
  end

endmodule
