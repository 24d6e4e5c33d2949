// ----------------------------------------------------------------------------
// chest_beat_miter.sv  Channel ingest against its beat-count mutant
// ----------------------------------------------------------------------------
module chest_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] chest_data,
  input  logic        chest_valid,
  input  logic [6:0]  chest_slot,
  input  logic        chest_first,
  input  logic        chest_last,
  input  logic        side_activate,
  input  logic        side_release,
  input  logic        command_side
);
  logic        ready_a, ready_b, fv_a, fv_b, fs_a, fs_b;
  logic [3:0]  en_a, en_b;
  logic [8:0]  addr_a, addr_b;
  logic [31:0] wd_a, wd_b;
  logic [6:0]  slot_a, slot_b;
  logic [1:0]  lost_a, lost_b;

  smg_chest_ingest a (.clk(clk), .rst_n(rst_n), .chest_data(chest_data), .chest_valid(chest_valid), .chest_ready(ready_a), .chest_slot(chest_slot),
    .chest_first(chest_first), .chest_last(chest_last), .bank_en(en_a), .bank_addr(addr_a), .bank_wdata(wd_a), .full_valid(fv_a),
    .full_side(fs_a), .full_slot(slot_a), .side_activate(side_activate), .side_release(side_release), .command_side(command_side), .chest_lost(lost_a));
  smg_chest_ingest_mut b (.clk(clk), .rst_n(rst_n), .chest_data(chest_data), .chest_valid(chest_valid), .chest_ready(ready_b), .chest_slot(chest_slot),
    .chest_first(chest_first), .chest_last(chest_last), .bank_en(en_b), .bank_addr(addr_b), .bank_wdata(wd_b), .full_valid(fv_b),
    .full_side(fs_b), .full_slot(slot_b), .side_activate(side_activate), .side_release(side_release), .command_side(command_side), .chest_lost(lost_b));

  logic started;
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Every output equal after reset, the bank address only where a bank is
  // written. With LOOSE the address must match always, which the mutant
  // breaks on a stray beat, so that task must fail.
  always_ff @(posedge clk) if (started) begin
    assert (ready_a == ready_b);
    assert (en_a == en_b);
`ifdef LOOSE
    assert (addr_a == addr_b);
`else
    assert (en_a == 4'd0 || addr_a == addr_b);
`endif
    assert (wd_a == wd_b);
    assert (fv_a == fv_b);
    assert (fs_a == fs_b);
    assert (slot_a == slot_b);
    assert (lost_a == lost_b);
  end
endmodule
