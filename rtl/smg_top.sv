// ----------------------------------------------------------------------------
// smg_top.sv  Beamformed system-matrix generator top level
// ----------------------------------------------------------------------------

module smg_top #(
  parameter int GRAM_LANES = 2
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // channel estimates
  input  logic [31:0] chest_data,
  input  logic        chest_valid,
  output logic        chest_ready,
  input  logic [6:0]  chest_slot,
  input  logic        chest_first,
  input  logic        chest_last,

  // beam weights
  input  logic [31:0] bw_data,
  input  logic        bw_valid,
  output logic        bw_ready,
  input  logic [6:0]  bw_slot,
  input  logic [3:0]  bw_code,
  input  logic        bw_single,
  input  logic        bw_first,
  input  logic        bw_last,

  // band output
  output logic [63:0] band_data,
  output logic        band_valid,
  input  logic        band_ready,
  output logic [6:0]  band_slot,
  output logic        band_kind,
  output logic [7:0]  band_pair,
  output logic        band_last,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  logic          core_rst_sync_n;
  logic          axi_rst_sync_n;

  // configuration
  logic [127:0]  table_entry;
  logic [6:0]    table_slot;
  logic          table_read;
  logic [287:0]  scramble_table;
  logic [71:0]   slot_enable;
  logic [4:0]    control_shift;
  logic          config_clear;
  logic          clear_toggle;
  logic [4:0]    clear_bits;
  logic [111:0]  counters;
  logic [4:0]    flags;
  logic [2:0]    running;

  // channel sides
  logic [3:0]    bank_en;
  logic [8:0]    bank_addr;
  logic [31:0]   bank_wdata;
  logic          full_valid;
  logic          full_side;
  logic [6:0]    full_slot;
  logic          side_activate;
  logic          side_release;
  logic          command_side;
  logic [1:0]     chest_lost;

  // weight sets
  logic [1:0]    weight_en;
  logic [7:0]    weight_addr;
  logic [31:0]   weight_wdata0;
  logic [31:0]   weight_wdata1;
  logic [6:0]    query_slot;
  logic          query_hit;
  logic [1:0]    query_set;
  logic          ready_any;
  logic          filling_any;
  logic          set_activate;
  logic [1:0]    activate_set;
  logic          set_discard;
  logic          side_skip;
  logic          skip_wait;
  logic          lost_hit;
  logic          config_reset;
  logic [1:0]    side_taken;
  logic [13:0]   side_slots;
  logic          lost_block_valid;
  logic [6:0]    lost_block_slot;
  logic          lost_beat_valid;
  logic [6:0]    lost_beat_slot;
  logic          last_full_valid;
  logic [6:0]    last_full_slot;
  logic [15:0]   last_full_mask;
  logic          beam_pending;
  logic [3:0]    beam_code;
  logic          beam_grant;
  logic          beam_copied;
  logic [1:0]     weight_lost;
  logic          beam_refused;
  logic          slot_skipped;

  // engine command and status
  logic          upd_start;
  logic          upd_beam;
  logic [6:0]    upd_slot;
  logic          upd_side;
  logic [1:0]    upd_set;
  logic [3:0]    upd_code;
  logic [15:0]   upd_mask;
  logic [63:0]   upd_code_num;
  logic [47:0]   upd_window;
  logic [15:0]   upd_scramble;
  logic [4:0]    band_shift;
  logic          upd_idle;
  logic          upd_done;
  logic          band_busy;
  logic [6:0]    band_busy_slot;
  logic          sat_event;
  logic          engine_running;
  logic          beam_running;
  logic          full_done;
  logic          beam_done;

  // memory ports
  logic [3:0]    chan_rd_en;
  logic [35:0]   chan_rd_addr;
  logic [127:0]  chan_rd_data;
  logic [1:0]    weight_rd_en;
  logic [15:0]   weight_rd_addr;
  logic [63:0]   weight_rd_data;
  logic          resp_p0_en;
  logic          resp_p0_we;
  logic [8:0]    resp_p0_addr;
  logic [31:0]   resp_p0_wdata;
  logic [31:0]   resp_p0_rdata;
  logic          resp_p1_en;
  logic [8:0]    resp_p1_addr;
  logic [31:0]   resp_p1_rdata;
  logic          stage_p0_en;
  logic          stage_p0_we;
  logic [8:0]    stage_p0_addr;
  logic [31:0]   stage_p0_wdata;
  logic [31:0]   stage_p0_rdata;
  logic          stage_p1_en;
  logic [8:0]    stage_p1_addr;
  logic [31:0]   stage_p1_rdata;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  smg_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  smg_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Register file, AXI domain
  // ---------------------------------------------------------------------------
  smg_regs #(
    .GRAM_LANES (GRAM_LANES)
  ) u_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_sync_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .fetch_slot     (query_slot),
    .table_entry    (table_entry),
    .table_slot     (table_slot),
    .table_read     (table_read),
    .scramble_table (scramble_table),
    .slot_enable    (slot_enable),
    .control_shift  (control_shift),
    .config_clear   (config_clear),
    .clear_toggle   (clear_toggle),
    .clear_bits     (clear_bits),
    .counters       (counters),
    .flags          (flags),
    .running        (running)
  );

  // ---------------------------------------------------------------------------
  // Status, core domain
  // ---------------------------------------------------------------------------
  assign full_done = band_valid & band_ready & band_last & ~band_kind;
  assign beam_done = band_valid & band_ready & band_last & band_kind;

  smg_status u_status (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .chest_lost     (chest_lost),
    .weight_lost    (weight_lost),
    .beam_refused   (beam_refused),
    .slot_skipped   (slot_skipped),
    .sat_event      (sat_event),
    .full_done      (full_done),
    .beam_done      (beam_done),
    .engine_running (engine_running),
    .beam_running   (beam_running),
    .band_busy      (band_busy),
    .clear_toggle   (clear_toggle),
    .clear_bits     (clear_bits),
    .counters       (counters),
    .flags          (flags),
    .running        (running)
  );

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------
  smg_chest_ingest u_chest_ingest (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .chest_data       (chest_data),
    .chest_valid      (chest_valid),
    .chest_ready      (chest_ready),
    .chest_slot       (chest_slot),
    .chest_first      (chest_first),
    .chest_last       (chest_last),
    .bank_en          (bank_en),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .full_valid       (full_valid),
    .full_side        (full_side),
    .full_slot        (full_slot),
    .side_activate    (side_activate),
    .side_release     (side_release),
    .command_side     (command_side),
    .chest_lost       (chest_lost),
    .lost_block_valid (lost_block_valid),
    .lost_block_slot  (lost_block_slot),
    .lost_beat_valid  (lost_beat_valid),
    .lost_beat_slot   (lost_beat_slot),
    .side_taken       (side_taken),
    .side_slots       (side_slots)
  );

  smg_weight_ingest u_weight_ingest (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .bw_data          (bw_data),
    .bw_valid         (bw_valid),
    .bw_ready         (bw_ready),
    .bw_slot          (bw_slot),
    .bw_code          (bw_code),
    .bw_single        (bw_single),
    .bw_first         (bw_first),
    .bw_last          (bw_last),
    .weight_en        (weight_en),
    .weight_addr      (weight_addr),
    .weight_wdata0    (weight_wdata0),
    .weight_wdata1    (weight_wdata1),
    .query_slot       (query_slot),
    .query_hit        (query_hit),
    .query_set        (query_set),
    .ready_any        (ready_any),
    .filling_any      (filling_any),
    .set_activate     (set_activate),
    .activate_set     (activate_set),
    .set_discard      (set_discard),
    .side_skip        (side_skip),
    .skip_wait        (skip_wait),
    .channel_lost     (|chest_lost),
    .lost_block_valid (lost_block_valid),
    .lost_block_slot  (lost_block_slot),
    .lost_beat_valid  (lost_beat_valid),
    .lost_beat_slot   (lost_beat_slot),
    .lost_hit         (lost_hit),
    .side_taken       (side_taken),
    .side_slots       (side_slots),
    .config_reset     (config_reset),
    .last_full_valid  (last_full_valid),
    .last_full_slot   (last_full_slot),
    .last_full_mask   (last_full_mask),
    .beam_pending     (beam_pending),
    .beam_code        (beam_code),
    .beam_grant       (beam_grant),
    .beam_copied      (beam_copied),
    .weight_lost      (weight_lost),
    .beam_refused     (beam_refused)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  smg_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .table_entry     (table_entry),
    .table_slot      (table_slot),
    .table_read      (table_read),
    .scramble_table  (scramble_table),
    .slot_enable     (slot_enable),
    .control_shift   (control_shift),
    .config_clear    (config_clear),
    .full_valid      (full_valid),
    .full_side       (full_side),
    .full_slot       (full_slot),
    .side_activate   (side_activate),
    .side_release    (side_release),
    .command_side    (command_side),
    .query_slot      (query_slot),
    .query_hit       (query_hit),
    .query_set       (query_set),
    .ready_any       (ready_any),
    .filling_any     (filling_any),
    .set_activate    (set_activate),
    .activate_set    (activate_set),
    .set_discard     (set_discard),
    .side_skip       (side_skip),
    .skip_wait       (skip_wait),
    .lost_hit        (lost_hit),
    .config_reset    (config_reset),
    .beam_pending    (beam_pending),
    .beam_code       (beam_code),
    .beam_grant      (beam_grant),
    .beam_copied     (beam_copied),
    .beam_refused    (beam_refused),
    .last_full_valid (last_full_valid),
    .last_full_slot  (last_full_slot),
    .last_full_mask  (last_full_mask),
    .upd_start       (upd_start),
    .upd_beam        (upd_beam),
    .upd_slot        (upd_slot),
    .upd_side        (upd_side),
    .upd_set         (upd_set),
    .upd_code        (upd_code),
    .upd_mask        (upd_mask),
    .upd_code_num    (upd_code_num),
    .upd_window      (upd_window),
    .upd_scramble    (upd_scramble),
    .band_shift      (band_shift),
    .upd_idle        (upd_idle),
    .slot_skipped    (slot_skipped)
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  smg_engine #(
    .GRAM_LANES (GRAM_LANES)
  ) u_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .upd_start      (upd_start),
    .upd_beam       (upd_beam),
    .upd_slot       (upd_slot),
    .upd_side       (upd_side),
    .upd_set        (upd_set),
    .upd_code       (upd_code),
    .upd_mask       (upd_mask),
    .upd_code_num   (upd_code_num),
    .upd_window     (upd_window),
    .upd_scramble   (upd_scramble),
    .band_shift     (band_shift),
    .upd_idle       (upd_idle),
    .upd_done       (upd_done),
    .band_busy      (band_busy),
    .band_busy_slot (band_busy_slot),
    .sat_event      (sat_event),
    .engine_running (engine_running),
    .beam_running   (beam_running),
    .chan_rd_en     (chan_rd_en),
    .chan_rd_addr   (chan_rd_addr),
    .chan_rd_data   (chan_rd_data),
    .weight_rd_en   (weight_rd_en),
    .weight_rd_addr (weight_rd_addr),
    .weight_rd_data (weight_rd_data),
    .resp_p0_en     (resp_p0_en),
    .resp_p0_we     (resp_p0_we),
    .resp_p0_addr   (resp_p0_addr),
    .resp_p0_wdata  (resp_p0_wdata),
    .resp_p0_rdata  (resp_p0_rdata),
    .resp_p1_en     (resp_p1_en),
    .resp_p1_addr   (resp_p1_addr),
    .resp_p1_rdata  (resp_p1_rdata),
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
    .band_last      (band_last)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  smg_sram_512x32 u_chan_bank0 (
    .clk      (core_clk),
    .p0_en    (bank_en[0]),
    .p0_we    (bank_en[0]),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata),
    .p0_rdata (),
    .p1_en    (chan_rd_en[0]),
    .p1_addr  (chan_rd_addr[8:0]),
    .p1_rdata (chan_rd_data[31:0])
  );

  smg_sram_512x32 u_chan_bank1 (
    .clk      (core_clk),
    .p0_en    (bank_en[1]),
    .p0_we    (bank_en[1]),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata),
    .p0_rdata (),
    .p1_en    (chan_rd_en[1]),
    .p1_addr  (chan_rd_addr[17:9]),
    .p1_rdata (chan_rd_data[63:32])
  );

  smg_sram_512x32 u_chan_bank2 (
    .clk      (core_clk),
    .p0_en    (bank_en[2]),
    .p0_we    (bank_en[2]),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata),
    .p0_rdata (),
    .p1_en    (chan_rd_en[2]),
    .p1_addr  (chan_rd_addr[26:18]),
    .p1_rdata (chan_rd_data[95:64])
  );

  smg_sram_512x32 u_chan_bank3 (
    .clk      (core_clk),
    .p0_en    (bank_en[3]),
    .p0_we    (bank_en[3]),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata),
    .p0_rdata (),
    .p1_en    (chan_rd_en[3]),
    .p1_addr  (chan_rd_addr[35:27]),
    .p1_rdata (chan_rd_data[127:96])
  );

  smg_sram_256x32 u_weight_mem0 (
    .clk      (core_clk),
    .p0_en    (weight_en[0]),
    .p0_we    (weight_en[0]),
    .p0_addr  (weight_addr),
    .p0_wdata (weight_wdata0),
    .p0_rdata (),
    .p1_en    (weight_rd_en[0]),
    .p1_addr  (weight_rd_addr[7:0]),
    .p1_rdata (weight_rd_data[31:0])
  );

  smg_sram_256x32 u_weight_mem1 (
    .clk      (core_clk),
    .p0_en    (weight_en[1]),
    .p0_we    (weight_en[1]),
    .p0_addr  (weight_addr),
    .p0_wdata (weight_wdata1),
    .p0_rdata (),
    .p1_en    (weight_rd_en[1]),
    .p1_addr  (weight_rd_addr[15:8]),
    .p1_rdata (weight_rd_data[63:32])
  );

  smg_sram_512x32 u_resp_mem (
    .clk      (core_clk),
    .p0_en    (resp_p0_en),
    .p0_we    (resp_p0_we),
    .p0_addr  (resp_p0_addr),
    .p0_wdata (resp_p0_wdata),
    .p0_rdata (resp_p0_rdata),
    .p1_en    (resp_p1_en),
    .p1_addr  (resp_p1_addr),
    .p1_rdata (resp_p1_rdata)
  );

  smg_sram_512x32 u_stage_mem (
    .clk      (core_clk),
    .p0_en    (stage_p0_en),
    .p0_we    (stage_p0_we),
    .p0_addr  (stage_p0_addr),
    .p0_wdata (stage_p0_wdata),
    .p0_rdata (stage_p0_rdata),
    .p1_en    (stage_p1_en),
    .p1_addr  (stage_p1_addr),
    .p1_rdata (stage_p1_rdata)
  );

endmodule
