// ----------------------------------------------------------------------------
// smg_engine.sv  Datapath group: combiner, convolver, Gram, band
// ----------------------------------------------------------------------------

module smg_engine #(
  parameter int GRAM_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // update command
  input  logic         upd_start,
  input  logic         upd_beam,
  input  logic [6:0]   upd_slot,
  input  logic         upd_side,
  input  logic [1:0]   upd_set,
  input  logic [3:0]   upd_code,
  input  logic [15:0]  upd_mask,
  input  logic [63:0]  upd_code_num,
  input  logic [47:0]  upd_window,
  input  logic [15:0]  upd_scramble,
  input  logic [4:0]   band_shift,
  output logic         upd_idle,
  output logic         upd_done,
  output logic         band_busy,
  output logic [6:0]   band_busy_slot,
  output logic         sat_event,
  output logic         engine_running,
  output logic         beam_running,

  // channel banks, port 1
  output logic [3:0]   chan_rd_en,
  output logic [35:0]  chan_rd_addr,
  input  logic [127:0] chan_rd_data,

  // weight memories, port 1
  output logic [1:0]   weight_rd_en,
  output logic [15:0]  weight_rd_addr,
  input  logic [63:0]  weight_rd_data,

  // response memory
  output logic         resp_p0_en,
  output logic         resp_p0_we,
  output logic [8:0]   resp_p0_addr,
  output logic [31:0]  resp_p0_wdata,
  input  logic [31:0]  resp_p0_rdata,
  output logic         resp_p1_en,
  output logic [8:0]   resp_p1_addr,
  input  logic [31:0]  resp_p1_rdata,

  // staging memory
  output logic         stage_p0_en,
  output logic         stage_p0_we,
  output logic [8:0]   stage_p0_addr,
  output logic [31:0]  stage_p0_wdata,
  input  logic [31:0]  stage_p0_rdata,
  output logic         stage_p1_en,
  output logic [8:0]   stage_p1_addr,
  input  logic [31:0]  stage_p1_rdata,

  // band port
  output logic [63:0]  band_data,
  output logic         band_valid,
  input  logic         band_ready,
  output logic [6:0]   band_slot,
  output logic         band_kind,
  output logic [7:0]   band_pair,
  output logic         band_last
);

  logic               tap_valid;
  logic [3:0]         tap_code;
  logic [3:0]         tap_index;
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;

  logic               conv_wr_valid;
  logic [8:0]         conv_wr_addr;
  logic [31:0]        conv_wr_data;
  logic [15:0]        written;

  logic               gram_busy;
  logic [15:0]        unit_done;
  logic               gram_wr_valid;
  logic [8:0]         gram_wr_addr;
  logic [31:0]        gram_wr_data;
  logic               queue_full;
  logic               head_current;

  // ---------------------------------------------------------------------------
  // Update state
  // ---------------------------------------------------------------------------
  // A full update may write the staging memory only once the band of every
  // earlier update has been read, that is when it heads the band queue.
  // A single-beam update writes at once.
  assign upd_idle       = !gram_busy && !queue_full;
  assign engine_running = gram_busy;
  assign beam_running   = gram_busy && upd_beam;

  smg_combiner u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (upd_start),
    .beam           (upd_beam),
    .beam_code      (upd_code),
    .mask           (upd_mask),
    .window         (upd_window),
    .side           (upd_side),
    .set            (upd_set),
    .chan_rd_en     (chan_rd_en),
    .chan_rd_addr   (chan_rd_addr),
    .chan_rd_data   (chan_rd_data),
    .weight_rd_en   (weight_rd_en),
    .weight_rd_addr (weight_rd_addr),
    .weight_rd_data (weight_rd_data),
    .tap_valid      (tap_valid),
    .tap_code       (tap_code),
    .tap_index      (tap_index),
    .tap_re         (tap_re),
    .tap_im         (tap_im)
  );

  smg_convolver u_convolver (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (upd_start),
    .code_num  (upd_code_num),
    .scramble  (upd_scramble),
    .tap_valid (tap_valid),
    .tap_code  (tap_code),
    .tap_index (tap_index),
    .tap_re    (tap_re),
    .tap_im    (tap_im),
    .wr_valid  (conv_wr_valid),
    .wr_addr   (conv_wr_addr),
    .wr_data   (conv_wr_data),
    .written   (written)
  );

  smg_gram #(
    .GRAM_LANES (GRAM_LANES)
  ) u_gram (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (upd_start),
    .beam           (upd_beam),
    .beam_code      (upd_code),
    .mask           (upd_mask),
    .band_shift     (band_shift),
    .write_enable   (upd_beam || head_current),
    .conv_wr_valid  (conv_wr_valid),
    .conv_wr_addr   (conv_wr_addr),
    .conv_wr_data   (conv_wr_data),
    .written        (written),
    .resp_p0_en     (resp_p0_en),
    .resp_p0_we     (resp_p0_we),
    .resp_p0_addr   (resp_p0_addr),
    .resp_p0_wdata  (resp_p0_wdata),
    .resp_p0_rdata  (resp_p0_rdata),
    .resp_p1_en     (resp_p1_en),
    .resp_p1_addr   (resp_p1_addr),
    .resp_p1_rdata  (resp_p1_rdata),
    .stage_wr_valid (gram_wr_valid),
    .stage_wr_addr  (gram_wr_addr),
    .stage_wr_data  (gram_wr_data),
    .sat_event      (sat_event),
    .busy           (gram_busy),
    .unit_done      (unit_done)
  );

  smg_band_out u_band_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (upd_start),
    .beam           (upd_beam),
    .beam_code      (upd_code),
    .slot           (upd_slot),
    .compute_busy   (gram_busy),
    .unit_done      (unit_done),
    .queue_full     (queue_full),
    .head_current   (head_current),
    .gram_wr_valid  (gram_wr_valid),
    .gram_wr_addr   (gram_wr_addr),
    .gram_wr_data   (gram_wr_data),
    .stage_p0_en    (stage_p0_en),
    .stage_p0_we    (stage_p0_we),
    .stage_p0_addr  (stage_p0_addr),
    .stage_p0_wdata (stage_p0_wdata),
    .stage_p0_rdata (stage_p0_rdata),
    .stage_p1_en    (stage_p1_en),
    .stage_p1_addr  (stage_p1_addr),
    .stage_p1_rdata (stage_p1_rdata),
    .band_data      (band_data),
    .band_valid     (band_valid),
    .band_ready     (band_ready),
    .band_slot      (band_slot),
    .band_kind      (band_kind),
    .band_pair      (band_pair),
    .band_last      (band_last),
    .upd_done       (upd_done),
    .band_busy      (band_busy),
    .band_busy_slot (band_busy_slot)
  );

endmodule
