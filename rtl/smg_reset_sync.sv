// ----------------------------------------------------------------------------
// smg_reset_sync.sv  Two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module smg_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Scan test drives the reset straight from the port so ATPG controls it
  assign rst_sync_n = test_mode ? rst_async_n : sync_n;

endmodule
