// ----------------------------------------------------------------------------
// smg_tb.sv  Self-checking top-level testbench of smg_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module smg_tb;
  import smg_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        axi_clk  = 1'b0;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [31:0] chest_data;
  logic        chest_valid;
  logic        chest_ready;
  logic [6:0]  chest_slot;
  logic        chest_first;
  logic        chest_last;

  logic [31:0] bw_data;
  logic        bw_valid;
  logic        bw_ready;
  logic [6:0]  bw_slot;
  logic [3:0]  bw_code;
  logic        bw_single;
  logic        bw_first;
  logic        bw_last;

  logic [63:0] band_data;
  logic        band_valid;
  logic        band_ready;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .chest_data    (chest_data),
    .chest_valid   (chest_valid),
    .chest_ready   (chest_ready),
    .chest_slot    (chest_slot),
    .chest_first   (chest_first),
    .chest_last    (chest_last),
    .bw_data       (bw_data),
    .bw_valid      (bw_valid),
    .bw_ready      (bw_ready),
    .bw_slot       (bw_slot),
    .bw_code       (bw_code),
    .bw_single     (bw_single),
    .bw_first      (bw_first),
    .bw_last       (bw_last),
    .band_data     (band_data),
    .band_valid    (band_valid),
    .band_ready    (band_ready),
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

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CAPABILITY   = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CHEST_LOST   = 12'h010;
  localparam logic [11:0] ADDR_WEIGHT_LOST  = 12'h014;
  localparam logic [11:0] ADDR_BEAM_REFUSED = 12'h018;
  localparam logic [11:0] ADDR_SLOT_SKIPPED = 12'h01C;
  localparam logic [11:0] ADDR_SAT_ENTRIES  = 12'h020;
  localparam logic [11:0] ADDR_FULL_DONE    = 12'h024;
  localparam logic [11:0] ADDR_BEAM_DONE    = 12'h028;
  localparam logic [11:0] ADDR_SLOT_ENABLE  = 12'h040;
  localparam logic [11:0] ADDR_SCRAMBLE     = 12'h080;
  localparam logic [11:0] ADDR_ENTRY        = 12'h400;

  localparam int FLAG_CHEST_LOST   = 0;
  localparam int FLAG_WEIGHT_LOST  = 1;
  localparam int FLAG_BEAM_REFUSED = 3;
  localparam int FLAG_SLOT_SKIPPED = 4;

  // Resets: minimum lengths, and the rising edge after release at which the
  // first transfer takes place (ready rises at the third edge)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int FIRST_ACCEPT_EDGE = 4;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         half_ns;
  int          errors = 0;
  longint      core_cycle = 0;
  bit          checks_on = 1'b0;
  bit          core_quiet = 1'b1;
  bit          axi_quiet = 1'b1;
  bit          chest_abort = 1'b0;
  bit          bw_abort = 1'b0;
  bit          axi_abort = 1'b0;
  int          gram_lanes;
  int          ready_mode = 0;
  int          ready_percent;

  // sampled at the falling core edge, used at the next rising edge
  logic        s_chest_ready;
  logic        s_bw_ready;
  logic        s_awready;
  logic        s_wready;
  logic        s_bvalid;
  logic [1:0]  s_bresp;
  logic        s_arready;
  logic        s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;

  // band port history
  logic        prev_band_valid;
  logic        prev_band_ready;
  logic [63:0] prev_band_data;
  logic [6:0]  prev_band_slot;
  logic        prev_band_kind;
  logic [7:0]  prev_band_pair;
  logic        prev_band_last;

  // configuration shadow
  logic [127:0] cfg_entry  [72];
  logic [15:0]  cfg_scramble [18];
  logic [71:0]  cfg_enable;
  int           cfg_shift;
  logic [95:0]  cfg_holding;

  // expected updates and counters
  band_record   expq [$];
  band_record   last_done;
  smg_model     active_model;
  int           active_slot;
  logic [31:0]  rebuilt [ENTRIES];
  int           exp_chest_lost;
  int           exp_weight_lost;
  int           exp_beam_refused;
  int           exp_slot_skipped;
  int           exp_sat_entries;
  int           exp_full_done;
  int           exp_beam_done;
  int           optional_dropped;
  int           full_done_seen;
  int           beam_done_seen;
  longint       worst_full_cycles;
  longint       worst_beam_cycles;
  longint       last_chest_cycle;
  longint       last_bw_cycle;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0t, cycle %0d: %s", $time, core_cycle, message);
    if (errors == 200)
      finish_run();
  endtask

  task automatic check_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // axi_clk rises with every second core_clk edge and is exactly twice the period.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.764;
    half_ns = period_ns / 2.0;
    #(half_ns);
    forever begin
      core_clk = 1'b1;
      axi_clk  = 1'b1;
      #(half_ns);
      core_clk = 1'b0;
      #(half_ns);
      core_clk = 1'b1;
      axi_clk  = 1'b0;
      #(half_ns);
      core_clk = 1'b0;
      #(half_ns);
    end
  end

  // Inputs change 1 ns after a rising edge, never at the edge itself
  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Sampling and port checks at the falling core edge
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    s_chest_ready = chest_ready;
    s_bw_ready    = bw_ready;
    s_awready     = s_axi_awready;
    s_wready      = s_axi_wready;
    s_bvalid      = s_axi_bvalid;
    s_bresp       = s_axi_bresp;
    s_arready     = s_axi_arready;
    s_rvalid      = s_axi_rvalid;
    s_rdata       = s_axi_rdata;
    s_rresp       = s_axi_rresp;
    if (checks_on)
      port_checks();
    prev_band_valid = band_valid;
    prev_band_ready = band_ready;
    prev_band_data  = band_data;
    prev_band_slot  = band_slot;
    prev_band_kind  = band_kind;
    prev_band_pair  = band_pair;
    prev_band_last  = band_last;
  end

  task automatic port_checks();
    if (core_quiet) begin
      if (chest_ready !== 1'b0)
        fail("chest_ready not low in core reset");
      if (bw_ready !== 1'b0)
        fail("bw_ready not low in core reset");
      if (band_valid !== 1'b0)
        fail("band_valid not low in core reset");
    end else begin
      if ($isunknown({chest_ready, bw_ready, band_valid}))
        fail("core handshake output unknown after reset");
      if (band_valid === 1'b1 && $isunknown({band_slot, band_kind, band_pair, band_last, band_data}))
        fail("band beat carries unknown bits");
      if (prev_band_valid === 1'b1 && prev_band_ready === 1'b0) begin
        if (band_valid !== 1'b1)
          fail("band_valid dropped before the beat was accepted");
        else if (band_data !== prev_band_data || band_slot !== prev_band_slot || band_kind !== prev_band_kind ||
                 band_pair !== prev_band_pair || band_last !== prev_band_last)
          fail("band beat changed before it was accepted");
      end
      if (band_valid === 1'b1 && band_ready === 1'b1)
        take_beat();
    end
    if (axi_quiet) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI ready or valid not low in AXI reset");
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown after reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Band beats against the expected updates
  // --------------------------------------------------------------------------
  function automatic bit entry_matches(band_record r, int c, int idx, logic [31:0] value);
    if (value === r.model[c].band[idx])
      return 1'b1;
    for (int v = 0; v < r.late_count[idx]; v++)
      if (value === r.late_value[idx][v])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_beat();
    band_record r;
    int         m;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    bit         any_alive;

    m = int'(band_pair);
    even_word = band_data[63:32];
    odd_word  = band_data[31:0];

    // an optional update that did not run is skipped
    while (expq.size() > 0 && expq[0].optional_update && expq[0].beats == 0 &&
           !(int'(band_slot) == expq[0].slot && band_kind == expq[0].beam && m < PAIRS && expq[0].needed[m])) begin
      optional_dropped++;
      void'(expq.pop_front());
    end
    if (expq.size() == 0) begin
      fail($sformatf("unexpected band beat: slot %0d kind %0d pair %0d", band_slot, band_kind, band_pair));
      return;
    end
    r = expq[0];

    if (int'(band_slot) != r.slot || band_kind != r.beam) begin
      fail($sformatf("band beat of slot %0d kind %0d, expected slot %0d kind %0d",
                     band_slot, band_kind, r.slot, r.beam));
      return;
    end
    if (m >= PAIRS) begin
      fail($sformatf("band pair index %0d out of range", m));
      return;
    end
    if (!r.needed[m]) begin
      fail($sformatf("single-beam update of code %0d sent pair %0d, which holds no entry of its row or column",
                     r.code, m));
      return;
    end
    if (r.seen[m]) begin
      fail($sformatf("slot %0d kind %0d sent pair %0d twice", r.slot, r.beam, m));
      return;
    end

    any_alive = 1'b0;
    for (int c = 0; c < r.candidates; c++) begin
      if (!r.alive[c])
        continue;
      if (!entry_matches(r, c, 2 * m, even_word) || !entry_matches(r, c, 2 * m + 1, odd_word))
        r.alive[c] = 1'b0;
      else
        any_alive = 1'b1;
    end
    if (!any_alive) begin
      fail($sformatf("slot %0d kind %0d pair %0d: entries %0d,%0d are %08h %08h, expected %08h %08h",
                     r.slot, r.beam, m, 2 * m, 2 * m + 1, even_word, odd_word,
                     r.model[0].band[2 * m], r.model[0].band[2 * m + 1]));
      for (int c = 0; c < r.candidates; c++)
        r.alive[c] = 1'b1;
    end

    r.seen[m] = 1'b1;
    r.beats++;
    r.remaining--;
    rebuilt[2 * m]     = even_word;
    rebuilt[2 * m + 1] = odd_word;
    if (band_last !== (r.remaining == 0))
      fail($sformatf("band_last is %0d on pair %0d with %0d pairs still to come", band_last, m, r.remaining));
    if (r.remaining == 0)
      complete_record(r);
  endtask

  task automatic complete_record(band_record r);
    int     c;
    longint cycles;

    c = r.surviving();
    if (c < 0)
      c = 0;

    // rebuilt band
    for (int e = 0; e < ENTRIES; e++)
      if (!entry_matches(r, c, e, rebuilt[e]))
        fail($sformatf("rebuilt band of slot %0d kind %0d: entry %0d is %08h, expected %08h",
                       r.slot, r.beam, e, rebuilt[e], r.model[c].band[e]));

    if (r.beam) begin
      exp_beam_done++;
      beam_done_seen++;
    end else begin
      exp_full_done++;
      full_done_seen++;
    end
    exp_sat_entries += r.saturated_entries(c);
    if (r.measured && r.start_cycle >= 0) begin
      cycles = core_cycle - r.start_cycle;
      $display("NOTE update slot %0d kind %0d took %0d cycles", r.slot, r.beam, cycles);
      if (r.beam && cycles > worst_beam_cycles)
        worst_beam_cycles = cycles;
      if (!r.beam && cycles > worst_full_cycles)
        worst_full_cycles = cycles;
    end
    if (!r.beam && r.candidates > 1 && r.slot == active_slot && active_model == r.model[0])
      active_model = r.model[c];
    last_done = r;
    void'(expq.pop_front());
  endtask

  // --------------------------------------------------------------------------
  // Band ready
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    case (ready_mode)
      0:       band_ready <= 1'b1;
      1:       band_ready <= ($urandom_range(99) < ready_percent);
      default: band_ready <= 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stimulus data
  // --------------------------------------------------------------------------
  function automatic smg_model new_model(int style);
    smg_model m;
    m = new();
    m.fill(style);
    return m;
  endfunction

  function automatic logic [127:0] random_entry(int min_codes, int max_codes);
    return smg_stimulus::entry(min_codes, max_codes);
  endfunction

  // A full update's expected band from the configuration as it stands now
  function automatic band_record full_record(int cs, smg_model m);
    band_record r;
    m.entry    = cfg_entry[cs];
    m.scramble = cfg_scramble[cs >> 2];
    m.shift    = cfg_shift;
    m.compute_full();
    r = new(cs, 1'b0, 0);
    r.add_candidate(m);
    return r;
  endfunction

  function automatic void add_candidate_entry(band_record r, logic [127:0] e);
    smg_model m;
    m = r.model[0].copy();
    m.entry = e;
    m.compute_full();
    r.add_candidate(m);
  endfunction

  // Expect a full update; it becomes the update that single-beam blocks refer to
  function automatic band_record expect_full(int cs, smg_model m);
    band_record r;
    r = full_record(cs, m);
    expq.push_back(r);
    active_slot  = cs;
    active_model = r.model[0];
    return r;
  endfunction

  // Expect a single-beam update of the active slot, or its refusal
  function automatic band_record expect_beam(int cs, int code, logic [31:0] beam_weight [ANTENNAS]);
    band_record r;
    smg_model   m;
    if (cs != active_slot || active_model == null) begin
      exp_beam_refused++;
      return null;
    end
    if (!active_model.entry[code]) begin
      exp_beam_refused++;
      return null;
    end
    m = active_model.copy();
    m.compute_beam(code, beam_weight);
    r = new(cs, 1'b1, code);
    r.add_candidate(m);

    // earlier bands of this slot still streaming may show the new entries
    foreach (expq[q]) begin
      band_record earlier;
      earlier = expq[q];
      if (earlier.slot == cs)
        earlier.add_late_values(m, code);
    end
    expq.push_back(r);
    active_model = m;
    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Stream drivers
  // --------------------------------------------------------------------------
  // One process drives each stream from a queue of jobs, so that the driving
  // code exists once however many tests send blocks. A core reset ends the
  // job in flight and empties the queue.
  stream_job chest_jobs [$];
  stream_job bw_jobs    [$];

  initial begin : chest_driver
    stream_job job;
    int        b;
    core_step();
    forever begin
      while (chest_jobs.size() == 0)
        core_step();
      job = chest_jobs[0];
      for (b = 0; b < job.data.size() && !chest_abort; b++) begin
        while (job.gap_percent > 0 && $urandom_range(99) < job.gap_percent && !chest_abort) begin
          chest_valid = 1'b0;
          chest_data  = $urandom;
          core_step();
        end
        chest_data  = job.data[b];
        chest_slot  = job.first[b] ? 7'(job.slot) : 7'($urandom);
        chest_first = job.first[b];
        chest_last  = job.last[b];
        chest_valid = 1'b1;
        if (b == 0)
          job.offer_cycle = core_cycle;
        do
          core_step();
        while (s_chest_ready !== 1'b1 && !chest_abort);
        chest_valid = 1'b0;
        if (chest_abort)
          break;
        job.sent++;
        if (b == 0)
          job.first_cycle = core_cycle;
        job.last_cycle   = core_cycle;
        last_chest_cycle = core_cycle;
      end
      if (chest_abort) begin
        foreach (chest_jobs[j])
          chest_jobs[j].done = 1'b1;
        chest_jobs.delete();
      end else begin
        job.done = 1'b1;
        void'(chest_jobs.pop_front());
      end
    end
  end

  initial begin : bw_driver
    stream_job job;
    int        b;
    core_step();
    forever begin
      while (bw_jobs.size() == 0)
        core_step();
      job = bw_jobs[0];
      for (b = 0; b < job.data.size() && !bw_abort; b++) begin
        while (job.gap_percent > 0 && $urandom_range(99) < job.gap_percent && !bw_abort) begin
          bw_valid = 1'b0;
          bw_data  = $urandom;
          core_step();
        end
        bw_data   = job.data[b];
        bw_slot   = job.first[b] ? 7'(job.slot) : 7'($urandom);
        bw_code   = job.first[b] ? 4'(job.code) : 4'($urandom);
        bw_single = job.first[b] ? job.single : 1'($urandom);
        bw_first  = job.first[b];
        bw_last   = job.last[b];
        bw_valid  = 1'b1;
        if (b == 0)
          job.offer_cycle = core_cycle;
        do
          core_step();
        while (s_bw_ready !== 1'b1 && !bw_abort);
        bw_valid = 1'b0;
        if (bw_abort)
          break;
        job.sent++;
        if (b == 0)
          job.first_cycle = core_cycle;
        job.last_cycle = core_cycle;
        last_bw_cycle  = core_cycle;
      end
      if (bw_abort) begin
        foreach (bw_jobs[j])
          bw_jobs[j].done = 1'b1;
        bw_jobs.delete();
      end else begin
        job.done = 1'b1;
        void'(bw_jobs.pop_front());
      end
    end
  end

  task automatic run_chest(stream_job job);
    chest_jobs.push_back(job);
    while (!job.done)
      core_step();
  endtask

  task automatic run_bw(stream_job job);
    bw_jobs.push_back(job);
    while (!job.done)
      core_step();
  endtask

  // A full set offered while a set is FREE must be taken at once. If it
  // stalls, nothing in the test frees a set, so the run ends here.
  task automatic run_bw_promptly(stream_job job);
    longint waited;
    bw_jobs.push_back(job);
    while (!job.done) begin
      core_step();
      waited = (job.first_cycle >= 0 ? job.first_cycle : core_cycle) - job.offer_cycle;
      if (job.offer_cycle >= 0 && waited > 4) begin
        fail($sformatf("weight set of slot %0d waited %0d cycles with a set FREE", job.slot, waited));
        finish_run();
      end
    end
  endtask

  // Beats first_beat to first_beat + count - 1 of a channel block
  function automatic stream_job chest_block(int slot, smg_model m, int gap_percent, int first_beat = 0,
                                            int count = 1024);
    stream_job job;
    job = new(slot, gap_percent);
    for (int b = first_beat; b < first_beat + count; b++)
      job.add(m.chan[b / 128][b % 128], b == 0, b == 1023);
    return job;
  endfunction

  function automatic stream_job weight_block(int slot, smg_model m, int gap_percent, int first_beat = 0,
                                             int count = 128);
    stream_job job;
    job = new(slot, gap_percent);
    job.code = $urandom_range(15);
    for (int b = first_beat; b < first_beat + count; b++)
      job.add(m.weight[b / 8][b % 8], b == 0, b == 127);
    return job;
  endfunction

  task automatic send_chest(int slot, smg_model m, int gap_percent, int count = 1024);
    run_chest(chest_block(slot, m, gap_percent, 0, count));
  endtask

  task automatic send_weights(int slot, smg_model m, int gap_percent);
    run_bw(weight_block(slot, m, gap_percent));
  endtask

  function automatic stream_job beam_block(int slot, int code, logic [31:0] beam_weight [ANTENNAS],
                                           int gap_percent);
    stream_job job;
    job = new(slot, gap_percent);
    job.code   = code;
    job.single = 1'b1;
    for (int a = 0; a < ANTENNAS; a++)
      job.add(beam_weight[a], a == 0, a == 7);
    return job;
  endfunction

  task automatic send_beam(int slot, int code, logic [31:0] beam_weight [ANTENNAS], int gap_percent);
    run_bw(beam_block(slot, code, beam_weight, gap_percent));
  endtask

  // A first beat that is also a last beat: a one-beat set, lost
  task automatic bw_beat_last(int slot);
    stream_job job;
    job = new(slot, 0);
    job.add(32'd0, 1'b1, 1'b1);
    run_bw(job);
  endtask

  // One channel beat with the given marks; returns the cycle it was taken
  task automatic chest_beat(logic [31:0] data, int slot, bit first, bit last, output longint taken_cycle);
    stream_job job;
    job = new(slot, 0);
    job.add(data, first, last);
    run_chest(job);
    taken_cycle = job.last_cycle;
  endtask

  function automatic void random_beam(int style, output logic [31:0] beam_weight [ANTENNAS]);
    for (int a = 0; a < ANTENNAS; a++)
      beam_weight[a] = smg_stimulus::word(style);
  endfunction

  // Single-beam block with its expectation; returns the record (null if refused)
  task automatic beam_update(int slot, int code, int style, bit measure, output band_record r);
    logic [31:0] beam_weight [ANTENNAS];
    random_beam(style, beam_weight);
    r = expect_beam(slot, code, beam_weight);
    send_beam(slot, code, beam_weight, 0);
    if (r != null && measure) begin
      r.measured    = 1'b1;
      r.start_cycle = last_bw_cycle;
    end
  endtask

  // Full update with both blocks sent together; measured from the later last beat
  task automatic full_update(int slot, smg_model m, int gap_percent, bit measure, output band_record r);
    r = expect_full(slot, m);
    fork
      send_weights(slot, m, gap_percent);
      send_chest(slot, m, gap_percent);
    join
    if (measure) begin
      r.measured    = 1'b1;
      r.start_cycle = (last_chest_cycle > last_bw_cycle) ? last_chest_cycle : last_bw_cycle;
    end
  endtask

  // Waits until every expected band has been received
  task automatic wait_bands(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (expq.size() > 0) begin
      core_step();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("band of slot %0d kind %0d not complete after %0d cycles (%0d pairs missing)",
                       expq[0].slot, expq[0].beam, limit_cycles, expq[0].remaining));
        expq.delete();
        return;
      end
    end
  endtask

  // Waits for the first beat of a record, which shows that its update has started
  task automatic wait_first_beat(band_record r, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (r.beats == 0 && r.remaining > 0) begin
      core_step();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("no band beat of slot %0d after %0d cycles", r.slot, limit_cycles));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite
  // --------------------------------------------------------------------------
  // One process for each direction, so that a read and a write can meet
  axi_request write_jobs [$];
  axi_request read_jobs  [$];

  initial begin : axi_write_driver
    axi_request req;
    bit         aw_done;
    bit         w_done;
    bit         bvalid_seen;
    int         waited;
    axi_step();
    forever begin
      while (write_jobs.size() == 0)
        axi_step();
      req = write_jobs[0];
      aw_done = 1'b0;
      w_done  = 1'b0;
      waited  = 0;
      s_axi_awaddr = req.addr;
      s_axi_wdata  = req.data;
      s_axi_wstrb  = req.strobe;
      while (!(aw_done && w_done) && !axi_abort) begin
        if (!aw_done && waited >= req.aw_delay)
          s_axi_awvalid = 1'b1;
        if (!w_done && waited >= req.w_delay)
          s_axi_wvalid = 1'b1;
        axi_step();
        if (s_axi_awvalid && s_awready === 1'b1) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (s_axi_wvalid && s_wready === 1'b1) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        waited++;
        if (waited > 200 && !axi_abort) begin
          fail($sformatf("AXI write to %03h not accepted", req.addr));
          aw_done = 1'b1;
          w_done  = 1'b1;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      req.accept_cycle = core_cycle;

      // response, with bready low now and then
      waited = 0;
      bvalid_seen = 1'b0;
      s_axi_bready = ($urandom_range(3) != 0);
      while (!axi_abort) begin
        axi_step();
        if (s_axi_bready && s_bvalid === 1'b1) begin
          if (s_bresp !== 2'b00)
            fail($sformatf("AXI write to %03h answered %0d", req.addr, s_bresp));
          break;
        end
        if (s_bvalid === 1'b1)
          bvalid_seen = 1'b1;
        else if (bvalid_seen)
          fail($sformatf("AXI write response for %03h withdrawn before it was accepted", req.addr));
        s_axi_bready = 1'b1;
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI write response for %03h missing", req.addr));
          break;
        end
      end
      s_axi_bready = 1'b0;
      if (axi_abort) begin
        foreach (write_jobs[j])
          write_jobs[j].done = 1'b1;
        write_jobs.delete();
      end else begin
        req.done = 1'b1;
        void'(write_jobs.pop_front());
      end
    end
  end

  initial begin : axi_read_driver
    axi_request  req;
    int          waited;
    logic [31:0] held;
    bit          holding;
    axi_step();
    forever begin
      while (read_jobs.size() == 0)
        axi_step();
      req = read_jobs[0];
      s_axi_araddr  = req.addr;
      s_axi_arvalid = 1'b1;
      waited = 0;
      do begin
        axi_step();
        waited++;
        if (waited > 200 && !axi_abort) begin
          fail($sformatf("AXI read of %03h not accepted", req.addr));
          break;
        end
      end while (s_arready !== 1'b1 && !axi_abort);
      s_axi_arvalid = 1'b0;
      req.accept_cycle = core_cycle;

      // data, with rready low now and then; data must hold while waiting
      s_axi_rready = ($urandom_range(3) != 0);
      waited  = 0;
      holding = 1'b0;
      while (!axi_abort) begin
        axi_step();
        if (holding && (s_rvalid !== 1'b1 || s_rdata !== held))
          fail($sformatf("AXI read data of %03h changed before it was accepted", req.addr));
        if (s_rvalid === 1'b1 && s_axi_rready) begin
          req.data = s_rdata;
          if (s_rresp !== 2'b00)
            fail($sformatf("AXI read of %03h answered %0d", req.addr, s_rresp));
          break;
        end
        holding = s_rvalid === 1'b1;
        held    = s_rdata;
        s_axi_rready = 1'b1;
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI read data of %03h missing", req.addr));
          break;
        end
      end
      s_axi_rready = 1'b0;
      if (axi_abort) begin
        foreach (read_jobs[j])
          read_jobs[j].done = 1'b1;
        read_jobs.delete();
      end else begin
        req.done = 1'b1;
        void'(read_jobs.pop_front());
      end
    end
  end

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, int aw_delay, int w_delay,
                           output longint accept_cycle);
    axi_request req;
    req = new(addr, data, strobe, aw_delay, w_delay);
    write_jobs.push_back(req);
    while (!req.done)
      axi_step();
    accept_cycle = req.accept_cycle;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output longint accept_cycle);
    axi_request req;
    req = new(addr, 32'd0, 4'h0, 0, 0);
    read_jobs.push_back(req);
    while (!req.done)
      axi_step();
    data = req.data;
    accept_cycle = req.accept_cycle;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    longint accept_cycle;
    axi_write(addr, data, 4'hF, 0, 0, accept_cycle);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    longint accept_cycle;
    axi_read(addr, data, accept_cycle);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  task automatic write_entry(int cs, logic [127:0] e);
    for (int j = 0; j < 4; j++)
      write_reg(ADDR_ENTRY + 12'(16 * cs + 4 * j), e[32 * j +: 32]);
    cfg_entry[cs] = e;
  endtask

  task automatic write_scramble(int cso, logic [15:0] bits);
    write_reg(ADDR_SCRAMBLE + 12'(4 * cso), {16'h0, bits});
    cfg_scramble[cso] = bits;
  endtask

  task automatic write_enables(logic [71:0] enables);
    write_reg(ADDR_SLOT_ENABLE,     enables[31:0]);
    write_reg(ADDR_SLOT_ENABLE + 4, enables[63:32]);
    write_reg(ADDR_SLOT_ENABLE + 8, {24'h0, enables[71:64]});
    cfg_enable = enables;
  endtask

  task automatic write_shift(int shift);
    write_reg(ADDR_CONTROL, 32'(shift));
    cfg_shift = shift;
  endtask

  // Entry, scrambling word and enable of one carrier-slot
  task automatic configure_slot(int cs, logic [127:0] e);
    prepare_slot(cs, e);
    write_slot(cs);
  endtask

  function automatic void prepare_slot(int cs, logic [127:0] e);
    cfg_entry[cs]         = e;
    cfg_scramble[cs >> 2] = 16'($urandom);
    cfg_enable[cs]        = 1'b1;
  endfunction

  task automatic write_slot(int cs);
    write_entry(cs, cfg_entry[cs]);
    write_scramble(cs >> 2, cfg_scramble[cs >> 2]);
    write_enables(cfg_enable);
  endtask

  // Core reset at minimum length; returns once the ports may accept again
  task automatic core_reset_pulse();
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
    repeat (FIRST_ACCEPT_EDGE - 1) core_step();
    core_quiet = 1'b0;
  endtask

  task automatic axi_reset_pulse();
    axi_reset_begin();
    axi_reset_end(AXI_RESET_CYCLES);
    repeat (FIRST_ACCEPT_EDGE - 1) axi_step();
    axi_quiet = 1'b0;
  endtask

  function automatic void clear_config_shadow();
    for (int cs = 0; cs < 72; cs++)
      cfg_entry[cs] = '0;
    for (int cso = 0; cso < 18; cso++)
      cfg_scramble[cso] = '0;
    cfg_enable  = '0;
    cfg_shift   = 20;
    cfg_holding = '0;
  endfunction

  function automatic void clear_core_expectations();
    expq.delete();
    active_slot      = -1;
    active_model     = null;
    exp_chest_lost   = 0;
    exp_weight_lost  = 0;
    exp_beam_refused = 0;
    exp_slot_skipped = 0;
    exp_sat_entries  = 0;
    exp_full_done    = 0;
    exp_beam_done    = 0;
  endfunction

  task automatic check_counters(string where);
    logic [31:0] data;
    int          expected [7];
    string       names    [7];
    expected = '{exp_chest_lost, exp_weight_lost, exp_beam_refused, exp_slot_skipped, exp_sat_entries,
                 exp_full_done, exp_beam_done};
    names    = '{"CHEST_LOST", "WEIGHT_LOST", "BEAM_REFUSED", "SLOT_SKIPPED", "SAT_ENTRIES", "FULL_DONE",
                 "BEAM_DONE"};
    for (int c = 0; c < 7; c++) begin
      read_reg(ADDR_CHEST_LOST + 12'(4 * c), data);
      check_equal({where, ": ", names[c]}, data, expected[c] > 16'hFFFF ? 16'hFFFF : expected[c]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Asserted 2 ns after a rising edge, so the reset is low across exactly
  // `cycles` rising edges and released between edges.
  task automatic core_reset_begin();
    core_step();
    #2;
    core_rst_n  = 1'b0;
    chest_abort = 1'b1;
    bw_abort    = 1'b1;
    core_quiet  = 1'b1;
    clear_core_expectations();
  endtask

  task automatic core_reset_end(int cycles_low);
    repeat (cycles_low) core_step();
    #2;
    core_rst_n  = 1'b1;
    chest_abort = 1'b0;
    bw_abort    = 1'b0;
  endtask

  task automatic axi_reset_begin();
    #2;
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    axi_quiet = 1'b1;
    clear_config_shadow();
  endtask

  task automatic axi_reset_end(int cycles_low);
    repeat (cycles_low) axi_step();
    #2;
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // After core deassertion: a beat is offered on both streams at once and
  // must be taken at exactly the FIRST_ACCEPT_EDGE-th rising edge, never earlier.
  task automatic core_first_access(smg_model m, int slot);
    int edge_index;
    bit chest_taken;
    bit bw_taken;

    chest_data  = m.chan[0][0];
    chest_slot  = 7'(slot);
    chest_first = 1'b1;
    chest_last  = 1'b0;
    chest_valid = 1'b1;
    bw_data     = m.weight[0][0];
    bw_slot     = 7'(slot);
    bw_code     = 4'($urandom);
    bw_single   = 1'b0;
    bw_first    = 1'b1;
    bw_last     = 1'b0;
    bw_valid    = 1'b1;
    chest_taken = 1'b0;
    bw_taken    = 1'b0;
    for (edge_index = 1; edge_index <= FIRST_ACCEPT_EDGE + 20 && !(chest_taken && bw_taken); edge_index++) begin
      core_step();
      if (edge_index == FIRST_ACCEPT_EDGE - 1)
        core_quiet = 1'b0;
      if (edge_index < FIRST_ACCEPT_EDGE && (s_chest_ready === 1'b1 || s_bw_ready === 1'b1))
        fail($sformatf("core port accepted at rising edge %0d after reset", edge_index));
      if (edge_index == FIRST_ACCEPT_EDGE && s_chest_ready !== 1'b1)
        fail($sformatf("chest port not accepting at rising edge %0d after reset", edge_index));
      if (edge_index == FIRST_ACCEPT_EDGE && s_bw_ready !== 1'b1)
        fail($sformatf("bw port not accepting at rising edge %0d after reset", edge_index));
      if (!chest_taken && s_chest_ready === 1'b1) begin
        chest_taken = 1'b1;
        chest_valid = 1'b0;
      end
      if (!bw_taken && s_bw_ready === 1'b1) begin
        bw_taken = 1'b1;
        bw_valid = 1'b0;
      end
    end
    if (!(chest_taken && bw_taken)) begin
      fail("first beats after core reset not taken");
      chest_valid = 1'b0;
      bw_valid    = 1'b0;
      return;
    end

    // the rest of both blocks
    fork
      run_chest(chest_block(slot, m, 0, 1, 1023));
      run_bw(weight_block(slot, m, 0, 1, 127));
    join
  endtask

  // After AXI deassertion: a read and a write are offered at once and must be
  // taken at exactly the FIRST_ACCEPT_EDGE-th rising axi_clk edge.
  task automatic axi_first_access(logic [11:0] addr, logic [31:0] expected);
    int          edge_index;
    bit          ar_taken;
    bit          aw_taken;
    bit          w_taken;
    logic [31:0] data;

    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr  = ADDR_SCRAMBLE + 12'h004;
    s_axi_wdata   = 32'h0000_5A3C;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    ar_taken = 1'b0;
    aw_taken = 1'b0;
    w_taken  = 1'b0;
    for (edge_index = 1; edge_index <= FIRST_ACCEPT_EDGE + 20 && !(ar_taken && aw_taken && w_taken); edge_index++) begin
      axi_step();
      if (edge_index == FIRST_ACCEPT_EDGE - 1)
        axi_quiet = 1'b0;
      if (edge_index < FIRST_ACCEPT_EDGE && (s_arready === 1'b1 || s_awready === 1'b1 || s_wready === 1'b1))
        fail($sformatf("AXI port accepted at rising edge %0d after reset", edge_index));
      if (edge_index == FIRST_ACCEPT_EDGE && s_arready !== 1'b1)
        fail($sformatf("AXI read address not accepted at rising edge %0d after reset", edge_index));
      if (edge_index == FIRST_ACCEPT_EDGE && s_awready !== 1'b1 && s_wready !== 1'b1)
        fail($sformatf("AXI write not accepted at rising edge %0d after reset", edge_index));
      if (!ar_taken && s_arready === 1'b1) begin
        ar_taken = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
      end
      if (!aw_taken && s_awready === 1'b1) begin
        aw_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (!w_taken && s_wready === 1'b1) begin
        w_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    if (!(ar_taken && aw_taken && w_taken)) begin
      fail("first AXI accesses after reset not taken");
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      return;
    end

    // read data, then write response
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    do axi_step(); while (s_rvalid !== 1'b1);
    s_axi_rready = 1'b0;
    if (s_rdata !== expected)
      fail($sformatf("first read after AXI reset of %03h gives %08h, expected %08h", addr, s_rdata, expected));
    while (s_bvalid !== 1'b1)
      axi_step();
    s_axi_bready = 1'b0;
    axi_step();
    cfg_scramble[1] = 16'h5A3C;
    read_reg(ADDR_SCRAMBLE + 12'h004, data);
    check_equal("scrambling word written in the first cycles after AXI reset", data, 32'h5A3C);
  endtask

  // Both domains reset at minimum length from power-up
  task automatic power_up();
    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    core_quiet  = 1'b1;
    axi_quiet   = 1'b1;
    axi_abort   = 1'b1;
    chest_abort = 1'b1;
    bw_abort    = 1'b1;
    axi_step();
    checks_on = 1'b1;
    fork
      core_reset_end(CORE_RESET_CYCLES);
      axi_reset_end(AXI_RESET_CYCLES);
    join
    fork
      begin
        repeat (FIRST_ACCEPT_EDGE - 1) core_step();
        core_quiet = 1'b0;
      end
      begin
        repeat (FIRST_ACCEPT_EDGE - 1) axi_step();
        axi_quiet = 1'b0;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Common checks
  // --------------------------------------------------------------------------
  task automatic read_capability();
    logic [31:0] data;
    read_reg(ADDR_CAPABILITY, data);
    gram_lanes = int'(data[2:0]);
    check_equal("CAPABILITY carrier-sectors", data[15:8], 18);
    check_equal("CAPABILITY codes", data[23:16], 16);
    check_equal("CAPABILITY antennas", data[31:24], 8);
    check_equal("CAPABILITY reserved bits", data[7:3], 0);
    if (gram_lanes < 2 || gram_lanes > 4)
      fail($sformatf("CAPABILITY gives %0d Gram lanes", gram_lanes));
  endtask

  task automatic finish_checks(string where);
    wait_bands();
    repeat (20) core_step();
    check_counters(where);
  endtask

  task automatic wait_beats(band_record r, int count, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (r.beats < count && r.remaining > 0) begin
      core_step();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("slot %0d sent %0d of %0d beats within %0d cycles", r.slot, r.beats, count, limit_cycles));
        return;
      end
    end
  endtask

  // Waits for every expected band; an optional update that has sent nothing
  // idle_cycles after all else is done did not run and is dropped
  task automatic wait_required(output int dropped, input int limit_cycles = 20000, input int idle_cycles = 5000);
    int waited;
    int unstarted_cycles;
    bit required;
    waited  = 0;
    unstarted_cycles = 0;
    while (expq.size() > 0 && unstarted_cycles < idle_cycles) begin
      required = 1'b0;
      foreach (expq[q])
        if (!expq[q].optional_update || expq[q].beats > 0)
          required = 1'b1;
      if (required)
        unstarted_cycles = 0;
      else
        unstarted_cycles++;
      core_step();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("band of slot %0d kind %0d not complete after %0d cycles", expq[0].slot, expq[0].beam,
                       limit_cycles));
        break;
      end
    end
    dropped = expq.size();
    expq.delete();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload and throughput
  // --------------------------------------------------------------------------
  task automatic test_workload();
    band_record r;
    smg_model   m;
    smg_model   models [6];
    int         slots [6];
    int         full_goal;
    int         beam_goal;
    int         code;

    read_capability();
    write_shift(18 + $urandom_range(3));
    slots = '{5, 22, 41, 60, 71, 0};
    configure_slot(slots[0], random_entry(16, 16));
    for (int s = 1; s < 6; s++)
      configure_slot(slots[s], random_entry(3, 15));

    // isolated updates, measured
    for (int s = 0; s < 2; s++) begin
      m = new_model(0);
      full_update(slots[s], m, 0, 1'b1, r);
      wait_bands();
    end

    // back-to-back updates with both streams busy
    for (int s = 2; s < 5; s++) begin
      models[s] = new_model(0);
      r = expect_full(slots[s], models[s]);
    end
    fork
      for (int s = 2; s < 5; s++)
        send_weights(slots[s], models[s], 10);
      for (int s = 2; s < 5; s++)
        send_chest(slots[s], models[s], 5);
    join
    wait_bands(40000);

    // back-to-back single-beam updates of active codes, the first measured
    for (int i = 0; i < 4; i++) begin
      do code = $urandom_range(15); while (!active_model.entry[code]);
      beam_update(slots[4], code, 0, i == 0, r);
    end
    wait_bands();
    do code = $urandom_range(15); while (!active_model.entry[code]);
    beam_update(slots[4], code, 0, 1'b1, r);
    wait_bands();

    // another 16-code update and a single-beam of code 15, both measured
    m = new_model(0);
    full_update(slots[0], m, 0, 1'b1, r);
    wait_bands();
    beam_update(slots[0], 15, 0, 1'b1, r);
    finish_checks("workload");

    full_goal = 1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1);
    beam_goal = 180 + 960 / (gram_lanes > 0 ? gram_lanes : 1);
    $display("FIGURE full_update_cycles %0d", worst_full_cycles);
    $display("FIGURE beam_update_cycles %0d", worst_beam_cycles);
    $display("FIGURE gram_lanes %0d", gram_lanes);
    if (worst_full_cycles <= 0 || worst_beam_cycles <= 0)
      fail("no update was measured");
    if (worst_full_cycles > full_goal)
      fail($sformatf("full update took %0d cycles, goal %0d", worst_full_cycles, full_goal));
    if (worst_beam_cycles > beam_goal)
      fail($sformatf("single-beam update took %0d cycles, goal %0d", worst_beam_cycles, beam_goal));
  endtask

  // --------------------------------------------------------------------------
  // Single-beam update time of every code
  // --------------------------------------------------------------------------
  // Each code of a 16-code carrier-slot, measured alone after its full update
  // as the Interface Specification, section 5.4, defines.
  task automatic test_codes();
    band_record r;
    smg_model   m;
    int         beam_goal;
    longint     saved;
    longint     worst;
    int         worst_code;

    read_capability();
    write_shift(20);
    configure_slot(5, random_entry(16, 16));
    m = new_model(0);
    full_update(5, m, 0, 1'b0, r);
    wait_bands();

    beam_goal  = 180 + 960 / (gram_lanes > 0 ? gram_lanes : 1);
    saved      = worst_beam_cycles;
    worst      = 0;
    worst_code = -1;
    for (int c = 0; c < 16; c++) begin
      worst_beam_cycles = 0;
      beam_update(5, c, 0, 1'b1, r);
      wait_bands();
      $display("NOTE single-beam update of code %0d took %0d cycles", c, worst_beam_cycles);
      if (worst_beam_cycles <= 0)
        fail($sformatf("single-beam update of code %0d was not measured", c));
      if (worst_beam_cycles > worst) begin
        worst      = worst_beam_cycles;
        worst_code = c;
      end
    end
    $display("NOTE single-beam update, worst over the 16 codes: %0d cycles (code %0d), goal %0d",
             worst, worst_code, beam_goal);
    if (worst > beam_goal)
      fail($sformatf("single-beam update of code %0d took %0d cycles, goal %0d", worst_code, worst, beam_goal));
    worst_beam_cycles = saved > worst ? saved : worst;
    finish_checks("codes");
  endtask

  // --------------------------------------------------------------------------
  // Full scale, band_ready stalls, overlapping single-beam
  // --------------------------------------------------------------------------
  task automatic test_stalls();
    band_record r;
    band_record first;
    smg_model   m;
    longint     stall_start;
    int         beats_before;

    write_shift(20);
    configure_slot(12, random_entry(16, 16));
    configure_slot(13, random_entry(4, 12));
    configure_slot(30, random_entry(16, 16));

    // every estimate and weight at -32768: lag-0 sums near 31 x 2^30 must not wrap
    m = new_model(3);
    full_update(12, m, 0, 1'b0, r);
    wait_bands();

    // random full-scale values, random stalls, and a single-beam update
    // granted while that band still streams
    m = new_model(1);
    ready_mode = 1;
    ready_percent = 60;
    full_update(12, m, 0, 1'b0, r);
    wait_first_beat(r);
    beam_update(12, 7, 1, 1'b0, r);
    wait_bands();

    // a 4,500-cycle stall across the start of the next update
    ready_mode = 0;
    m = new_model(0);
    first = expect_full(13, m);
    fork
      send_weights(13, m, 0);
      send_chest(13, m, 0);
    join
    wait_beats(first, 3);
    ready_mode = 2;
    repeat (2) core_step();
    stall_start = core_cycle;
    beats_before = first.beats;
    m = new_model(0);
    r = expect_full(30, m);
    fork
      send_weights(30, m, 0);
      send_chest(30, m, 0);
    join
    while (core_cycle < stall_start + 4500)
      core_step();
    if (first.beats != beats_before)
      fail("band beats accepted during the stall");
    ready_mode = 1;
    ready_percent = 30;
    wait_bands(40000);

    // saturating shift
    ready_percent = 80;
    write_shift(9);
    m = new_model(0);
    full_update(30, m, 20, 1'b0, r);
    wait_bands();
    ready_mode = 0;
    finish_checks("stalls");
  endtask

  // --------------------------------------------------------------------------
  // Single-beam updates: codes, masks, refusals
  // --------------------------------------------------------------------------
  task automatic test_beams();
    band_record   r;
    band_record   pending;
    smg_model     m;
    smg_model     beam_model;
    logic [127:0] e;
    logic [31:0]  beam_weight [ANTENNAS];
    logic [31:0]  status;

    configure_slot(3, random_entry(16, 16));
    e = random_entry(5, 5);
    e[15:0] = 16'h8063;
    configure_slot(44, e);
    e = random_entry(6, 10);
    e[1] = 1'b1;
    configure_slot(45, e);

    // 16-code slot and its single-beam updates of codes 0, 5 and 15
    m = new_model(0);
    full_update(3, m, 0, 1'b0, r);
    wait_bands();
    beam_update(3, 0, 0, 1'b0, r);
    wait_bands();
    beam_update(3, 5, 0, 1'b0, r);
    beam_update(3, 15, 0, 1'b0, r);
    wait_bands();

    // then a slot with 5 codes, single-beam of its active codes
    m = new_model(0);
    full_update(44, m, 0, 1'b0, r);
    wait_bands();

    // registers changed after the full update: single-beam updates keep the
    // captured entry, scrambling word and shift (code 7 stays inactive)
    write_entry(44, random_entry(16, 16));
    write_scramble(11, 16'($urandom));
    write_shift(cfg_shift == 20 ? 17 : 20);
    beam_update(44, 5, 0, 1'b0, r);
    wait_bands();
    beam_update(44, 15, 0, 1'b0, r);
    beam_update(44, 0, 0, 1'b0, r);
    wait_bands();

    // refused: another carrier-slot, an inactive code
    beam_update(3, 5, 0, 1'b0, r);
    beam_update(44, 7, 0, 1'b0, r);
    beam_update(45, 1, 0, 1'b0, r);
    if (exp_beam_refused != 3)
      fail("bench expected three refusals");
    repeat (100) core_step();
    read_reg(ADDR_STATUS, status);
    if (!status[FLAG_BEAM_REFUSED])
      fail("BEAM_REFUSED flag not set");
    beam_update(44, 6, 0, 1'b0, r);
    wait_bands();
    check_counters("refusals");

    // a single-beam block for slot 44 that meets the start of slot 45's update:
    // it runs first, or it is refused at its last beat or at its grant
    for (int trial = 0; trial < 3; trial++) begin
      int dropped;
      m = new_model(0);
      random_beam(0, beam_weight);
      beam_model = active_model.copy();
      beam_model.compute_beam(5, beam_weight);
      pending = new(44, 1'b1, 5);
      pending.add_candidate(beam_model);
      pending.optional_update = 1'b1;
      expq.push_back(pending);
      r = full_record(45, m);
      expq.push_back(r);
      fork
        send_weights(45, m, 0);
        send_chest(45, m, 0, 1023);
      join
      fork
        begin
          repeat (3 * trial) core_step();
          send_beam(44, 5, beam_weight, 0);
        end
        begin
          repeat (9) core_step();
          run_chest(chest_block(45, m, 0, 1023, 1));
        end
      join
      wait_bands();
      if (pending.beats == 0) begin
        exp_beam_refused++;
        $display("NOTE race trial %0d: single-beam refused", trial);
      end else begin
        $display("NOTE race trial %0d: single-beam ran first", trial);
      end
      check_counters($sformatf("race trial %0d", trial));

      // back to slot 44 for the next trial
      m = new_model(0);
      full_update(44, m, 0, 1'b0, r);
      wait_bands();
    end

    // Slot 45's channel block is FULL and waits for its set, so its side is
    // examined again and again. A single-beam update of slot 44 granted
    // meanwhile reads slot 44's ACTIVE side.
    m = new_model(0);
    send_chest(45, m, 0);
    repeat (300) core_step();
    beam_update(44, 5, 0, 1'b0, r);
    wait_bands();
    check_counters("single-beam update beside a waiting side");
    r = expect_full(45, m);
    send_weights(45, m, 0);
    wait_bands();

    // Disabled slot 8's side is skipped after slot 45's update, and a
    // single-beam update of slot 45 then reads slot 45's ACTIVE side.
    prepare_slot(8, random_entry(4, 8));
    cfg_enable[8] = 1'b0;
    write_slot(8);
    m = new_model(0);
    fork
      send_weights(8, m, 0);
      send_chest(8, m, 0);
    join
    repeat (300) core_step();
    exp_slot_skipped++;
    check_counters("disabled side skipped after a full update");
    beam_update(45, 1, 0, 1'b0, r);
    finish_checks("beams");
  endtask

  // --------------------------------------------------------------------------
  // Weight sets: five sets ahead of the first block, sectors of one slot,
  // a set left by a lost channel block
  // --------------------------------------------------------------------------
  task automatic test_weights();
    band_record  r;
    band_record  records [5];
    smg_model    models [5];
    int          slots [5];
    longint      fifth_offered;
    longint      fifth_taken;
    longint      second_block_done;
    longint      set_wait [4];
    longint      beam_wait;
    logic [31:0] beam_weight [ANTENNAS];

    write_shift(19);
    slots = '{9, 13, 17, 21, 25};
    for (int s = 0; s < 5; s++)
      configure_slot(slots[s], random_entry(4, 16));

    // five weight sets while the first channel block is still arriving
    for (int s = 0; s < 5; s++) begin
      models[s]  = new_model(0);
      records[s] = full_record(slots[s], models[s]);
      expq.push_back(records[s]);
    end
    second_block_done = -1;
    fifth_offered     = -1;
    fifth_taken       = -1;
    fork
      for (int s = 0; s < 5; s++) begin
        stream_job job;
        job = weight_block(slots[s], models[s], 0);
        if (s == 4)
          fifth_offered = core_cycle;
        run_bw(job);
        if (s == 4)
          fifth_taken = job.first_cycle;
        else
          set_wait[s] = job.first_cycle - job.offer_cycle;
      end
      for (int s = 0; s < 5; s++) begin
        send_chest(slots[s], models[s], s == 0 ? 70 : 0);
        if (s == 1)
          second_block_done = last_chest_cycle;
      end
    join
    active_slot  = slots[4];
    active_model = records[4].model[0];
    $display("NOTE fifth set offered at %0d, taken at %0d, second block complete at %0d",
             fifth_offered, fifth_taken, second_block_done);
    if (second_block_done < 0 || fifth_taken <= second_block_done)
      fail("fifth weight set taken before the second channel block was complete");

    // all four sets were FREE, so none of the first four full sets waited
    for (int s = 0; s < 4; s++) begin
      $display("NOTE weight set %0d accepted %0d cycles after it was offered", s, set_wait[s]);
      if (set_wait[s] > 4)
        fail($sformatf("weight set %0d waited %0d cycles with %0d sets FREE", s, set_wait[s], 4 - s));
    end
    wait_bands(40000);

    // two carrier-sectors of one slot back to back, the next set sent mid-combine
    configure_slot(6, random_entry(16, 16));
    configure_slot(10, random_entry(8, 16));
    models[0] = new_model(0);
    full_update(6, models[0], 0, 1'b0, r);
    repeat (300) core_step();
    models[1]  = new_model(0);
    records[1] = expect_full(10, models[1]);
    send_weights(10, models[1], 0);
    send_chest(10, models[1], 0);
    wait_first_beat(records[1]);
    beam_update(6, 3, 0, 1'b0, r);
    beam_update(10, 4, 0, 1'b0, r);
    finish_checks("weights, sectors of one slot");

    // A READY set left by a lost channel block becomes FREE when a set opened
    // after it becomes ACTIVE, so the next block of its carrier-slot pairs
    // with the newer set. A single-beam block that arrives while all four
    // sets are held needs no FREE set and must not change their order.
    core_reset_pulse();
    slots = '{31, 35, 39, 43, 31};
    for (int s = 0; s < 4; s++) begin
      configure_slot(slots[s], random_entry(4, 16));
      models[s] = new_model(0);
    end
    run_bw_promptly(weight_block(slots[0], models[0], 0));
    begin
      stream_job lost;
      lost = chest_block(slots[0], models[0], 0, 0, 100);
      lost.last[99] = 1'b1;
      run_chest(lost);
      exp_chest_lost++;
    end
    for (int s = 1; s < 4; s++)
      run_bw_promptly(weight_block(slots[s], models[s], 0));

    random_beam(0, beam_weight);
    r = expect_beam(slots[0], 0, beam_weight);
    if (r != null)
      fail("bench expected a refusal of the single-beam block");
    begin
      stream_job job;
      job = beam_block(slots[0], 0, beam_weight, 0);
      run_bw(job);
      beam_wait = job.first_cycle - job.offer_cycle;
    end
    $display("NOTE single-beam block with no FREE set accepted %0d cycles after it was offered", beam_wait);
    if (beam_wait > 4)
      fail($sformatf("single-beam block with no FREE set waited %0d cycles", beam_wait));

    models[4] = new_model(0);
    for (int s = 1; s < 5; s++)
      records[s] = expect_full(slots[s], models[s]);
    fork
      for (int s = 1; s < 5; s++)
        send_chest(slots[s], models[s], 0);
      send_weights(slots[4], models[4], 0);
    join
    finish_checks("weights, set left by a lost channel block");
  endtask

  // --------------------------------------------------------------------------
  // READY sets left by lost channel blocks, with the channel stream a block
  // ahead of the weight stream, and sides left by lost weight sets
  // --------------------------------------------------------------------------
  localparam int WEIGHT_LAG       = 100;
  localparam int RECOVERY_DELAY   = 50;
  localparam int SKIP_WAIT_CYCLES = 64;

  stream_job  lagging_blocks  [$];
  stream_job  lagging_sets    [$];
  int         lagging_follows [$];
  band_record lagging_records [$];

  // No side or set is held for longer than one full update here, so a first
  // beat that waits past the limit means that the stream has stalled.
  task automatic send_watched(stream_job job, bit weights, int limit_cycles);
    string block;
    string ready;
    if (weights) begin
      block = "weight set";
      ready = "bw_ready";
      bw_jobs.push_back(job);
    end else begin
      block = "channel block";
      ready = "chest_ready";
      chest_jobs.push_back(job);
    end
    while (!job.done) begin
      core_step();
      if (job.offer_cycle >= 0 && job.first_cycle < 0 && core_cycle - job.offer_cycle > limit_cycles) begin
        fail($sformatf("%s of slot %0d not accepted: %s low for %0d cycles with its first beat offered", block,
                       job.slot, ready, limit_cycles));
        finish_run();
      end
    end
  endtask

  // Optional full update of one slot
  function automatic void expect_lagging(int cs, smg_model m);
    band_record r;
    r = expect_full(cs, m);
    r.optional_update = 1'b1;
    lagging_records.push_back(r);
  endfunction

  // Both blocks of one slot
  task automatic add_lagging(int cs, smg_model m, bit set_ahead = 1'b0);
    expect_lagging(cs, m);
    lagging_blocks.push_back(chest_block(cs, m, 0));
    lagging_sets.push_back(weight_block(cs, m, 0));
    lagging_follows.push_back(set_ahead ? -1 : lagging_blocks.size() - 1);
  endtask

  // Channel blocks cut at beat 500
  task automatic send_cut_blocks(int first_slot, int count);
    smg_model  m;
    stream_job cut;
    for (int cs = first_slot; cs < first_slot + count; cs++) begin
      m = new_model(0);
      cut = chest_block(cs, m, 0, 0, 501);
      cut.last[500] = 1'b1;
      run_chest(cut);
      exp_chest_lost++;
      lagging_sets.push_back(weight_block(cs, m, 0));
      lagging_follows.push_back(-1);
    end
  endtask

  // Whole channel block of one slot and its weight set cut by bw_last on
  // beat 60. The set goes at once, since the next channel block can only
  // start once a later set is READY and the side is skipped.
  task automatic add_lost_set(int cs);
    smg_model  m;
    stream_job cut;
    m = new_model(0);
    expect_lagging(cs, m);
    lagging_blocks.push_back(chest_block(cs, m, 0));
    cut = weight_block(cs, m, 0, 0, 61);
    cut.last[60] = 1'b1;
    lagging_sets.push_back(cut);
    lagging_follows.push_back(-1);
    exp_weight_lost++;
  endtask

  // Channel blocks go at full rate. Weight set i starts WEIGHT_LAG cycles
  // after the last beat of channel block lagging_follows[i], or at once when
  // that index is -1.
  task automatic send_lagging(int limit_cycles);
    longint block_done [$];

    foreach (lagging_blocks[i])
      block_done.push_back(-1);
    fork
      foreach (lagging_blocks[i]) begin
        send_watched(lagging_blocks[i], 1'b0, limit_cycles);
        block_done[i] = lagging_blocks[i].last_cycle;
      end
      foreach (lagging_sets[i]) begin
        if (lagging_follows[i] >= 0) begin
          while (block_done[lagging_follows[i]] < 0)
            core_step();
          while (core_cycle < block_done[lagging_follows[i]] + WEIGHT_LAG)
            core_step();
        end
        send_watched(lagging_sets[i], 1'b1, limit_cycles);
      end
    join
    lagging_blocks.delete();
    lagging_sets.delete();
    lagging_follows.delete();
  endtask

  // Side freed by a skip. A skip comes a few cycles after the side before
  // is FULL, so SKIP_WAIT_CYCLES only allows for the sequencer's pipeline.
  task automatic check_skip_wait(string where, stream_job waiting);
    longint waited;
    waited = waiting.first_cycle - waiting.offer_cycle;
    $display("NOTE %s: channel block of slot %0d accepted %0d cycles after it was offered", where, waiting.slot,
             waited);
    if (waited > SKIP_WAIT_CYCLES)
      fail($sformatf("%s: channel block of slot %0d waited %0d cycles for the side before it to be skipped", where,
                     waiting.slot, waited));
  endtask

  function automatic logic [71:0] slots_of(int first, int second = -1);
    logic [71:0] slots;
    slots = '0;
    slots[first] = 1'b1;
    if (second >= 0)
      slots[second] = 1'b1;
    return slots;
  endfunction

  function automatic string slot_list(logic [71:0] slots);
    string text;
    text = "";
    for (int cs = 0; cs < 72; cs++)
      if (slots[cs])
        text = {text, $sformatf(" %0d", cs)};
    return text;
  endfunction

  // Skipped slots, counters and flags of one part
  task automatic finish_lost_part(string where, int limit_cycles, logic [71:0] expected_skips);
    int          dropped;
    logic [71:0] skipped;
    logic [31:0] status;

    wait_required(dropped, 4 * limit_cycles, limit_cycles);
    skipped = '0;
    foreach (lagging_records[i])
      if (lagging_records[i].beats == 0)
        skipped[lagging_records[i].slot] = 1'b1;
    lagging_records.delete();
    $display("NOTE %s: %0d slots skipped%s", where, $countones(skipped), slot_list(skipped));
    if (skipped !== expected_skips)
      fail($sformatf("%s: slots skipped (%s ), expected (%s )", where, slot_list(skipped),
                     slot_list(expected_skips)));
    exp_slot_skipped += $countones(skipped);

    // counters and flags
    repeat (20) core_step();
    check_counters(where);
    read_reg(ADDR_STATUS, status);
    check_equal({where, ": CHEST_LOST flag"}, status[FLAG_CHEST_LOST], exp_chest_lost > 0);
    check_equal({where, ": WEIGHT_LOST flag"}, status[FLAG_WEIGHT_LOST], exp_weight_lost > 0);
    check_equal({where, ": BEAM_REFUSED flag"}, status[FLAG_BEAM_REFUSED], exp_beam_refused > 0);
    check_equal({where, ": SLOT_SKIPPED flag"}, status[FLAG_SLOT_SKIPPED], exp_slot_skipped > 0);
  endtask

  task automatic test_lost_block();
    smg_model    models [10];
    band_record  r;
    stream_job   lost;
    stream_job   held;
    stream_job   late;
    stream_job   waiting;
    stream_job   waiting_next;
    stream_job   skipped_block;
    stream_job   held_block;
    int          limit_cycles;
    int          reset_beat;
    logic [31:0] skip_count;
    longint      read_cycle;
    longint      skip_clear_cycle;
    longint      skip_seen_cycle;
    longint      held_check_cycle;
    longint      held_done_cycle;

    // slots 0 to 11 with all 16 codes, enabled
    read_capability();
    limit_cycles = 3 * (1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1));
    write_shift(20);
    for (int cs = 0; cs < 12; cs++)
      prepare_slot(cs, random_entry(16, 16));
    for (int cs = 0; cs < 12; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = 0; cso < 3; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);
    foreach (models[s])
      models[s] = new_model(0);

    // slot 0 complete
    r = expect_full(0, models[0]);
    send_chest(0, models[0], 0);
    send_weights(0, models[0], 0);
    wait_bands();
    check_counters("lost block, slot 0");

    // Core reset inside slot 1's channel block. The source goes on with the
    // rest of the block, which is dropped, and slot 1's weight set is left
    // READY with no channel block. After a loss the next full set is sent at
    // once, without waiting for the channel stream.
    lost = chest_block(1, models[1], 0);
    reset_beat = $urandom_range(600, 400);
    fork
      run_chest(lost);
      begin
        while (lost.sent < reset_beat)
          core_step();
        core_reset_pulse();
      end
    join
    $display("NOTE core reset after %0d beats of slot 1's channel block", lost.sent);
    exp_chest_lost = 1;
    lagging_blocks.push_back(chest_block(1, models[1], 0, lost.sent, 1024 - lost.sent));
    lagging_sets.push_back(weight_block(1, models[1], 0));
    lagging_follows.push_back(-1);
    for (int s = 2; s <= 5; s++)
      add_lagging(s, models[s]);
    send_lagging(limit_cycles);
    finish_lost_part("lost block, core reset in a channel block", limit_cycles, slots_of(2));

    // Recovery reset while slot 6's channel block is FULL and its weight set
    // has not started. Slot 7's block waits for a side, since slot 5's side
    // stays ACTIVE until the next full update starts.
    send_watched(chest_block(6, models[6], 0), 1'b0, limit_cycles);
    held = chest_block(7, models[7], 0);
    chest_jobs.push_back(held);
    repeat (RECOVERY_DELAY) core_step();
    core_reset_pulse();
    if (held.sent != 0)
      fail($sformatf("%0d beats of slot 7's channel block accepted while neither side was FREE", held.sent));
    lagging_sets.push_back(weight_block(6, models[6], 0));
    lagging_follows.push_back(-1);
    for (int s = 7; s <= 9; s++)
      add_lagging(s, models[s]);
    send_lagging(limit_cycles);
    finish_lost_part("lost block, recovery reset", limit_cycles, slots_of(7));

    // Length error: slot 0's channel block ends at beat 500, and its weight
    // set follows whole
    core_reset_pulse();
    for (int s = 0; s <= 4; s++)
      models[s] = new_model(0);
    lost = chest_block(0, models[0], 0, 0, 501);
    lost.last[500] = 1'b1;
    run_chest(lost);
    exp_chest_lost++;
    lagging_sets.push_back(weight_block(0, models[0], 0));
    lagging_follows.push_back(-1);
    for (int s = 1; s <= 4; s++)
      add_lagging(s, models[s]);
    send_lagging(limit_cycles);
    finish_lost_part("lost block, length error", limit_cycles, slots_of(1));

    // slots 12 to 34, all 16 codes
    for (int cs = 12; cs < 35; cs++)
      prepare_slot(cs, random_entry(16, 16));
    for (int cs = 12; cs < 35; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = 3; cso < 9; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    // Two channel blocks cut in a row leave two READY sets. Slot 14 is the
    // first side whose own set has not begun, and its late set frees both.
    core_reset_pulse();
    send_cut_blocks(12, 2);
    for (int s = 14; s <= 17; s++)
      add_lagging(s, new_model(0));
    send_lagging(limit_cycles);
    finish_lost_part("two lost blocks", limit_cycles, slots_of(14));

    // Three channel blocks cut in a row after a full update. With slot 18's
    // ACTIVE set no set is FREE when slot 22 is skipped, so the first beat of
    // its late set waits until the READY sets are freed.
    core_reset_pulse();
    full_update(18, new_model(0), 0, 1'b0, r);
    wait_bands();
    send_cut_blocks(19, 3);
    for (int s = 22; s <= 25; s++)
      add_lagging(s, new_model(0));
    late = lagging_sets[3];
    send_lagging(limit_cycles);
    $display("NOTE three lost blocks: late set of slot %0d accepted %0d cycles after it was offered", late.slot,
             late.first_cycle - late.offer_cycle);
    finish_lost_part("three lost blocks", limit_cycles, slots_of(22));

    // Weight set of slot 27 cut by a length error, its channel block whole,
    // after a full update and with no channel block lost. Slot 28's set goes
    // ahead, and the skip of slot 27 lets slot 28's channel block in at once.
    core_reset_pulse();
    full_update(26, new_model(0), 0, 1'b0, r);
    wait_bands();
    add_lost_set(27);
    add_lagging(28, new_model(0), 1'b1);
    waiting = lagging_blocks[1];
    for (int s = 29; s <= 30; s++)
      add_lagging(s, new_model(0));
    send_lagging(limit_cycles);
    check_skip_wait("lost weight set", waiting);
    finish_lost_part("lost weight set", limit_cycles, slots_of(27));

    // Two weight sets lost in a row with no channel loss since slot 30's
    // update started. The second skip does not wait for a further weight
    // set, which here would only come after slot 34's channel block.
    add_lost_set(31);
    add_lost_set(32);
    add_lagging(33, new_model(0), 1'b1);
    add_lagging(34, new_model(0));
    waiting = lagging_blocks[1];
    waiting_next = lagging_blocks[2];
    send_lagging(limit_cycles);
    check_skip_wait("two lost weight sets", waiting);
    check_skip_wait("two lost weight sets", waiting_next);
    finish_lost_part("two lost weight sets", limit_cycles, slots_of(31, 32));

    // slots 35 to 39, all 16 codes
    for (int cs = 35; cs < 40; cs++)
      prepare_slot(cs, random_entry(16, 16));
    for (int cs = 35; cs < 40; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = 8; cso < 10; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    // Slot 35's channel block cut by a length error after a core reset, its
    // set whole, then the channel blocks of slots 36 and 37 back to back.
    // Slot 36 is skipped on slot 35's READY set, and the skip is kept. Slot 37
    // waits for the next full set, slot 36's late set, which the source sends
    // only after slot 37's channel block. The late set frees slot 35's set,
    // and slots 37 to 39 are updated.
    core_reset_pulse();
    models[0] = new_model(0);
    lost = chest_block(35, models[0], 0, 0, 501);
    lost.last[500] = 1'b1;
    run_chest(lost);
    exp_chest_lost++;
    lagging_sets.push_back(weight_block(35, models[0], 0));
    lagging_follows.push_back(-1);

    for (int s = 1; s <= 2; s++) begin
      models[s] = new_model(0);
      expect_lagging(35 + s, models[s]);
      lagging_blocks.push_back(chest_block(35 + s, models[s], 0));
    end
    for (int s = 1; s <= 2; s++) begin
      lagging_sets.push_back(weight_block(35 + s, models[s], 0));
      lagging_follows.push_back(1);
    end
    for (int s = 38; s <= 39; s++)
      add_lagging(s, new_model(0));
    skipped_block = lagging_blocks[0];
    held_block    = lagging_blocks[1];
    late          = lagging_sets[1];

    // SLOT_SKIPPED is read while the sides fill. The second read is issued
    // SKIP_WAIT_CYCLES after slot 37's side is FULL, so that side has been
    // examined, and returns before slot 36's late set is offered.
    skip_clear_cycle = -1;
    skip_seen_cycle  = -1;
    held_check_cycle = -1;
    held_done_cycle  = -1;
    fork
      send_lagging(limit_cycles);
      begin
        while (!skipped_block.done)
          core_step();
        do begin
          axi_read(ADDR_SLOT_SKIPPED, skip_count, read_cycle);
          if (skip_count[15:0] == 0)
            skip_clear_cycle = read_cycle;
        end while (skip_count[15:0] == 0 && core_cycle < skipped_block.last_cycle + SKIP_WAIT_CYCLES);
        skip_seen_cycle = core_cycle;
        if (skip_count[15:0] != 1)
          fail($sformatf("second skip: SLOT_SKIPPED is %0d %0d cycles after slot 36's side became FULL, %s",
                         skip_count[15:0], core_cycle - skipped_block.last_cycle,
                         "expected 1 with slot 35's set READY"));

        while (!held_block.done)
          core_step();
        while (core_cycle < held_block.last_cycle + SKIP_WAIT_CYCLES)
          core_step();
        axi_read(ADDR_SLOT_SKIPPED, skip_count, held_check_cycle);
        held_done_cycle = core_cycle;
        if (skip_count[15:0] != 1)
          fail($sformatf("second skip: SLOT_SKIPPED is %0d with slot 37's side FULL, expected 1. %s",
                         skip_count[15:0], "Slot 37 must wait for the full set after slot 36's kept skip."));
      end
    join

    // order of events
    $display("NOTE second skip: slot 36 FULL at cycle %0d, SLOT_SKIPPED read 1 by %0d%s",
             skipped_block.last_cycle, skip_seen_cycle,
             skip_clear_cycle < 0 ? "" : $sformatf(" (0 with AR at %0d)", skip_clear_cycle));
    $display("NOTE second skip: slot 37 FULL at cycle %0d, SLOT_SKIPPED read %0d from %0d to %0d",
             held_block.last_cycle, skip_count[15:0], held_check_cycle, held_done_cycle);
    $display("NOTE second skip: first beat of slot 36's late set offered at %0d, taken at %0d",
             late.offer_cycle, late.first_cycle);
    if (skip_seen_cycle < 0 || skip_seen_cycle >= held_block.last_cycle || held_done_cycle < 0 ||
        held_done_cycle >= late.offer_cycle)
      fail("second skip: the reads of SLOT_SKIPPED did not both end before slot 36's late set was offered");
    finish_lost_part("second skip", limit_cycles, slots_of(36));
    finish_checks("lost block");
  endtask

  // --------------------------------------------------------------------------
  // Later set of a skipped carrier-slot, a second skip after a core reset
  // with every set READY, and the order in which FULL sides are examined
  // --------------------------------------------------------------------------
  band_record order_records [$];
  bit         order_stalled = 1'b0;

  // Full update that the part expects, in the order of the calls
  function automatic void expect_order(int cs, smg_model m);
    band_record r;
    r = expect_full(cs, m);
    r.optional_update = 1'b1;
    order_records.push_back(r);
  endfunction

  // Weight set cut by bw_last on its 21st beat
  function automatic stream_job cut_set(int cs, smg_model m);
    stream_job job;
    job = weight_block(cs, m, 0, 0, 21);
    job.last[20] = 1'b1;
    return job;
  endfunction

  // The jobs go back to back on one stream. No side or set is held here for
  // longer than two full updates, so a first beat that waits past the limit
  // means that the stream has stalled.
  task automatic send_order(string where, stream_job jobs [$], bit weights, int limit_cycles);
    string block;
    string ready;
    block = weights ? "weight set" : "channel block";
    ready = weights ? "bw_ready" : "chest_ready";
    foreach (jobs[i])
      if (weights)
        bw_jobs.push_back(jobs[i]);
      else
        chest_jobs.push_back(jobs[i]);

    foreach (jobs[i])
      while (!jobs[i].done && !order_stalled) begin
        core_step();
        if (jobs[i].offer_cycle >= 0 && jobs[i].first_cycle < 0 &&
            core_cycle - jobs[i].offer_cycle > limit_cycles) begin
          fail($sformatf("%s: %s of slot %0d not accepted, %s low for %0d cycles with its first beat offered",
                         where, block, jobs[i].slot, ready, limit_cycles));
          order_stalled = 1'b1;
        end
      end
  endtask

  task automatic wait_accepted(stream_job job);
    while (!job.done && !order_stalled)
      core_step();
  endtask

  function automatic string order_updates(bit started);
    string text;
    text = "";
    foreach (order_records[i])
      if (!started || order_records[i].beats > 0)
        text = {text, $sformatf(" %0d", order_records[i].slot)};
    if (text == "")
      text = " none";
    return text;
  endfunction

  // Updates made, counters and flags of one part
  task automatic finish_order_part(string where, int limit_cycles, int skipped, int lost);
    int          dropped;
    string       seen;
    string       expected;
    logic [31:0] status;

    // A stalled part is cleared by a core reset, so that the next part
    // starts from a known state.
    if (order_stalled) begin
      $display("NOTE %s: updates of%s before the stall", where, order_updates(1'b1));
      order_records.delete();
      core_reset_pulse();
      order_stalled = 1'b0;
      return;
    end

    wait_required(dropped, 4 * limit_cycles, limit_cycles);
    seen     = order_updates(1'b1);
    expected = order_updates(1'b0);
    order_records.delete();
    $display("NOTE %s: updates of%s", where, seen);
    if (seen != expected)
      fail($sformatf("%s: updates of%s, expected%s", where, seen, expected));

    // counters and flags
    exp_slot_skipped = skipped;
    exp_weight_lost  = lost;
    repeat (20) core_step();
    check_counters(where);
    read_reg(ADDR_STATUS, status);
    check_equal({where, ": WEIGHT_LOST flag"}, status[FLAG_WEIGHT_LOST], lost > 0);
    check_equal({where, ": SLOT_SKIPPED flag"}, status[FLAG_SLOT_SKIPPED], skipped > 0);
  endtask

  // Slot 9 is updated first and its set stays ACTIVE. The sets of slots 10
  // and 11 are lost, and those of 12 to 14 take the three FREE sets, so the
  // second set of slot 10 waits for slot 12's update to free slot 9's set.
  // It is a set of a slot sent again, not the late set of skipped slot 10.
  // With hold_sets the source sends slot 15's set only once the second
  // channel block of slot 10 has been accepted.
  task automatic order_later_set(string where, bit hold_sets, int limit_cycles);
    smg_model  models [9];
    int        slots [9];
    stream_job blocks [$];
    stream_job sets [$];
    stream_job later_sets [$];
    stream_job second_set;

    core_reset_pulse();
    slots = '{9, 10, 11, 12, 13, 14, 10, 15, 16};
    foreach (models[s])
      models[s] = new_model(0);

    // slot 9 whole
    expect_order(slots[0], models[0]);
    blocks.push_back(chest_block(slots[0], models[0], 0));
    sets.push_back(weight_block(slots[0], models[0], 0));
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    if (order_stalled) begin
      finish_order_part(where, limit_cycles, 0, 0);
      return;
    end
    wait_bands(limit_cycles);
    blocks.delete();
    sets.delete();

    // both streams from one cycle, two sets cut
    for (int s = 1; s < 9; s++) begin
      if (s > 2)
        expect_order(slots[s], models[s]);
      blocks.push_back(chest_block(slots[s], models[s], 0));
    end
    sets.push_back(cut_set(slots[1], models[1]));
    sets.push_back(cut_set(slots[2], models[2]));
    for (int s = 3; s < 7; s++)
      sets.push_back(weight_block(slots[s], models[s], 0));
    second_set = sets[5];
    for (int s = 7; s < 9; s++)
      if (hold_sets)
        later_sets.push_back(weight_block(slots[s], models[s], 0));
      else
        sets.push_back(weight_block(slots[s], models[s], 0));
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, sets, 1'b1, limit_cycles);
        wait_accepted(blocks[5]);
        send_order(where, later_sets, 1'b1, limit_cycles);
      end
    join

    // Sets 12 to 14 and slot 9's ACTIVE set hold all four until slot 12's
    // update starts, which needs its whole channel block.
    $display("NOTE %s: second set of slot 10 offered at %0d, taken at %0d, slot 12's channel block complete at %0d",
             where, second_set.offer_cycle, second_set.first_cycle, blocks[2].last_cycle);
    if (second_set.first_cycle >= 0 && (!blocks[2].done || second_set.first_cycle <= blocks[2].last_cycle))
      fail($sformatf("%s: second set of slot 10 taken at cycle %0d, before slot 12's channel block was complete",
                     where, second_set.first_cycle));
    finish_order_part(where, limit_cycles, 2, 2);
  endtask

  // After a core reset the sets of slots 30 and 31 are lost and those of 32
  // to 35 fill all four sets. Slot 36's set follows only once slot 35's
  // channel block has been accepted, so side 31 must not wait for it.
  task automatic order_second_skip(string where, int limit_cycles);
    smg_model  models [7];
    stream_job blocks [$];
    stream_job sets [$];
    stream_job later_sets [$];

    core_reset_pulse();
    foreach (models[s])
      models[s] = new_model(0);
    for (int s = 0; s < 7; s++) begin
      if (s > 1)
        expect_order(30 + s, models[s]);
      blocks.push_back(chest_block(30 + s, models[s], 0));
    end
    sets.push_back(cut_set(30, models[0]));
    sets.push_back(cut_set(31, models[1]));
    for (int s = 2; s < 6; s++)
      sets.push_back(weight_block(30 + s, models[s], 0));
    later_sets.push_back(weight_block(36, models[6], 0));

    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, sets, 1'b1, limit_cycles);
        wait_accepted(blocks[5]);
        send_order(where, later_sets, 1'b1, limit_cycles);
      end
    join
    finish_order_part(where, limit_cycles, 2, 2);
  endtask

  // Slot 20 is disabled. Its side is skipped once its set arrives, while
  // side 21 waits for its set, and slot 22's block fills the freed side.
  // Side 21 is then the older FULL side and is examined first.
  task automatic order_oldest_side(string where, int limit_cycles);
    smg_model  models [3];
    stream_job blocks [$];
    stream_job first_sets [$];
    stream_job later_sets [$];

    core_reset_pulse();
    foreach (models[s])
      models[s] = new_model(0);
    for (int s = 0; s < 3; s++) begin
      if (s > 0)
        expect_order(20 + s, models[s]);
      blocks.push_back(chest_block(20 + s, models[s], 0));
    end
    first_sets.push_back(weight_block(20, models[0], 0));
    for (int s = 1; s < 3; s++)
      later_sets.push_back(weight_block(20 + s, models[s], 0));

    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        wait_accepted(blocks[1]);
        send_order(where, first_sets, 1'b1, limit_cycles);
        wait_accepted(blocks[2]);
        send_order(where, later_sets, 1'b1, limit_cycles);
      end
    join
    finish_order_part(where, limit_cycles, 1, 0);
  endtask

  task automatic test_lost_order();
    int limit_cycles;
    int slots [$];

    // slots 9 to 16, 20 to 22 and 30 to 36, slot 20 disabled
    read_capability();
    limit_cycles = 3 * (1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1));
    write_shift(20);
    slots = '{9, 10, 11, 12, 13, 14, 15, 16, 20, 21, 22, 30, 31, 32, 33, 34, 35, 36};
    foreach (slots[s])
      prepare_slot(slots[s], random_entry(4, 16));
    cfg_enable[20] = 1'b0;
    foreach (slots[s])
      write_entry(slots[s], cfg_entry[slots[s]]);
    for (int cso = 2; cso <= 9; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    order_later_set("lost order, later set of a skipped slot", 1'b0, limit_cycles);
    order_later_set("lost order, later set of a skipped slot, source held", 1'b1, limit_cycles);
    order_second_skip("lost order, second skip with every set READY", limit_cycles);
    order_oldest_side("lost order, oldest FULL side first", limit_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Both blocks of a carrier-slot lost, in either order, and the slot's next
  // side examined before its set opens
  // --------------------------------------------------------------------------
  localparam int EXAMINE_CYCLES = 300;
  localparam int LOST_BATCH     = 6;

  // Both blocks of one slot lost, one after the other
  task automatic lose_both(string where, int slot, bit set_first, int limit_cycles);
    smg_model  model;
    stream_job lost_block [$];
    stream_job lost_set [$];
    stream_job one_beat;

    model = new_model(0);
    if (set_first) begin
      one_beat = new(slot, 0);
      one_beat.add(model.chan[0][0], 1'b1, 1'b1);
      lost_block.push_back(one_beat);
    end else begin
      lost_block.push_back(chest_block(slot, model, 0, 0, 21));
      lost_block[0].last[20] = 1'b1;
    end
    lost_set.push_back(cut_set(slot, model));

    if (set_first) begin
      send_order(where, lost_set, 1'b1, limit_cycles);
      send_order(where, lost_block, 1'b0, limit_cycles);
    end else begin
      send_order(where, lost_block, 1'b0, limit_cycles);
      send_order(where, lost_set, 1'b1, limit_cycles);
    end
  endtask

  // The slots go in batches. Both blocks of every slot of a batch are lost in
  // turn, so each slot has the others of its batch between its lost pair and
  // its next side. The batch is then sent again whole, and each set is held
  // until its side has been FULL with the engine idle for EXAMINE_CYCLES. A
  // lost mark left behind by a lost pair would skip that side. The channel
  // block of the next slot fills the other side during the update.
  task automatic lost_both_part(string where, int slots [$], bit set_first, int limit_cycles);
    int          lost;
    int          last;
    string       batch_where;
    logic [31:0] skip_count;
    smg_model    model;
    stream_job   again_block [$];
    stream_job   again_set [$];

    core_reset_pulse();
    lost = 0;

    for (int first = 0; first < slots.size(); first += LOST_BATCH) begin
      last = (first + LOST_BATCH < slots.size() ? first + LOST_BATCH : slots.size()) - 1;
      batch_where = $sformatf("%s, slots %0d to %0d", where, slots[first], slots[last]);

      // both blocks of each slot lost
      for (int s = first; s <= last; s++) begin
        lose_both(batch_where, slots[s], set_first, limit_cycles);
        lost++;
        exp_chest_lost = lost;
      end

      // each slot again, its set held
      for (int s = first; s <= last && !order_stalled; s++) begin
        model = new_model(0);
        again_block.delete();
        again_set.delete();
        again_block.push_back(chest_block(slots[s], model, 0));
        again_set.push_back(weight_block(slots[s], model, 0));
        send_order(batch_where, again_block, 1'b0, limit_cycles);
        wait_bands(limit_cycles);
        repeat (EXAMINE_CYCLES) core_step();

        read_reg(ADDR_SLOT_SKIPPED, skip_count);
        if (skip_count[15:0] != 0)
          fail($sformatf("%s: SLOT_SKIPPED is %0d with slot %0d's side FULL and its set not yet offered, expected 0",
                         batch_where, skip_count[15:0], slots[s]));

        expect_order(slots[s], model);
        send_order(batch_where, again_set, 1'b1, limit_cycles);
      end

      // A stall ends in a core reset, which clears the counters.
      if (order_stalled)
        lost = 0;
      finish_order_part(batch_where, limit_cycles, 0, lost);
      exp_chest_lost = lost;
    end
  endtask

  // Part 1 takes every fourth slot from 0 and part 2 every fourth from 3,
  // as the run's cycle limit holds no more. Few codes keep the updates short.
  task automatic test_lost_both();
    int limit_cycles;
    int first_slots [$];
    int second_slots [$];

    read_capability();
    limit_cycles = 3 * (1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1));
    write_shift(20);
    for (int cs = 0; cs < 72; cs++) begin
      prepare_slot(cs, random_entry(2, 4));
      if (cs % 4 == 0)
        first_slots.push_back(cs);
      if (cs % 4 == 3)
        second_slots.push_back(cs);
    end
    for (int cs = 0; cs < 72; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = 0; cso < 18; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    lost_both_part("lost both, channel block first", first_slots, 1'b0, limit_cycles);
    lost_both_part("lost both, weight set first, one-beat channel block", second_slots, 1'b1, limit_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Weight sets cleared by a core reset, and the lost marks of broken sets
  // --------------------------------------------------------------------------
  band_record side_records [$];
  bit         side_skips [$];
  bit         side_either [$];

  // Side of one channel block, with whether it is to be skipped. A side
  // given as either may be skipped or updated, and its band is checked
  // when it is updated.
  function automatic void expect_side(int cs, smg_model m, bit skip, bit either = 1'b0);
    band_record r;
    r = expect_full(cs, m);
    r.optional_update = 1'b1;
    side_records.push_back(r);
    side_skips.push_back(skip);
    side_either.push_back(either);
  endfunction

  // Slots of the sides skipped or updated, in stream order, as seen or as
  // expected
  function automatic string side_list(bit skipped, bit expected);
    string text;
    bit    skip;
    text = "";
    foreach (side_records[i]) begin
      skip = expected ? side_skips[i] : (side_records[i].beats == 0);
      if (skip == skipped)
        text = {text, $sformatf(" %0d", side_records[i].slot)};
    end
    if (text == "")
      text = " none";
    return text;
  endfunction

  // A weight set that the source holds until lag cycles after a channel
  // block has been accepted
  task automatic send_after(string where, stream_job block, stream_job set, int limit_cycles, int lag = 0);
    stream_job jobs [$];
    wait_accepted(block);
    if (order_stalled)
      return;
    while (core_cycle < block.last_cycle + lag)
      core_step();
    jobs.push_back(set);
    send_order(where, jobs, 1'b1, limit_cycles);
  endtask

  // Skipped sides, band values, counters and flags of one part
  task automatic finish_side_part(string where, int limit_cycles);
    int          dropped;
    int          skips;
    string       updated;
    string       skipped;
    string       expected_updated;
    string       expected_skipped;
    logic [31:0] status;

    // A stalled part is cleared by a core reset, so that the next part
    // starts from a known state.
    if (order_stalled) begin
      $display("NOTE %s: updates of%s before the stall", where, side_list(1'b0, 1'b0));
      side_records.delete();
      side_skips.delete();
      side_either.delete();
      core_reset_pulse();
      order_stalled = 1'b0;
      return;
    end

    wait_required(dropped, 4 * limit_cycles, limit_cycles);
    foreach (side_either[i])
      if (side_either[i])
        side_skips[i] = side_records[i].beats == 0;
    updated          = side_list(1'b0, 1'b0);
    skipped          = side_list(1'b1, 1'b0);
    expected_updated = side_list(1'b0, 1'b1);
    expected_skipped = side_list(1'b1, 1'b1);
    skips = 0;
    foreach (side_skips[i])
      skips += side_skips[i];
    side_records.delete();
    side_skips.delete();
    side_either.delete();
    $display("NOTE %s: updates of%s, skipped%s", where, updated, skipped);
    if (skipped != expected_skipped)
      fail($sformatf("%s: skipped%s, expected%s", where, skipped, expected_skipped));
    if (updated != expected_updated)
      fail($sformatf("%s: updates of%s, expected%s", where, updated, expected_updated));

    // counters and flags
    exp_slot_skipped += skips;
    repeat (20) core_step();
    check_counters(where);
    read_reg(ADDR_STATUS, status);
    check_equal({where, ": CHEST_LOST flag"}, status[FLAG_CHEST_LOST], exp_chest_lost > 0);
    check_equal({where, ": WEIGHT_LOST flag"}, status[FLAG_WEIGHT_LOST], exp_weight_lost > 0);
    check_equal({where, ": BEAM_REFUSED flag"}, status[FLAG_BEAM_REFUSED], exp_beam_refused > 0);
    check_equal({where, ": SLOT_SKIPPED flag"}, status[FLAG_SLOT_SKIPPED], exp_slot_skipped > 0);
  endtask

  // The sets of slots 40 and 41 are READY when a core reset clears them, so
  // sides 40 and 41 have no set and are skipped. The second set of slot 40
  // waits behind the sets of 42 to 45, and is a set of a slot sent again,
  // not a late set. With hold_sets the source sends slot 46's set only once
  // the second channel block of slot 40 has been accepted, and slot 47's
  // once slot 46's block has.
  task automatic reset_cleared_sets(string where, bit hold_sets, int limit_cycles);
    smg_model  models [9];
    int        slots [9];
    stream_job cleared [$];
    stream_job blocks [$];
    stream_job sets [$];
    stream_job held [$];

    core_reset_pulse();
    slots = '{40, 41, 42, 43, 44, 45, 40, 46, 47};
    foreach (models[s])
      models[s] = new_model(0);

    // sets of slots 40 and 41 READY
    cleared.push_back(weight_block(40, new_model(0), 0));
    cleared.push_back(weight_block(41, new_model(0), 0));
    send_order(where, cleared, 1'b1, limit_cycles);
    repeat (20) core_step();

    // core reset, then both streams at full rate from its first accepting edge
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
    for (int s = 0; s < 9; s++) begin
      expect_side(slots[s], models[s], s < 2);
      blocks.push_back(chest_block(slots[s], models[s], 0));
    end
    for (int s = 2; s < 9; s++)
      if (hold_sets && s > 6)
        held.push_back(weight_block(slots[s], models[s], 0));
      else
        sets.push_back(weight_block(slots[s], models[s], 0));
    fork
      begin
        repeat (FIRST_ACCEPT_EDGE - 1) core_step();
        core_quiet = 1'b0;
      end
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, sets, 1'b1, limit_cycles);
        foreach (held[i])
          send_after(where, blocks[6 + i], held[i], limit_cycles);
      end
    join
    finish_side_part(where, limit_cycles);
  endtask

  // The sets of slots 50 to 52 are READY when a core reset clears them, and
  // those of 53 to 56 then fill all four sets. Slot 57's set follows only
  // once slot 56's channel block has been accepted, and slot 58's once slot
  // 57's has, so no side may wait for a further set.
  task automatic reset_second_skip(string where, int limit_cycles);
    smg_model  models [9];
    stream_job cleared [$];
    stream_job blocks [$];
    stream_job sets [$];
    stream_job held [$];

    core_reset_pulse();
    foreach (models[s])
      models[s] = new_model(0);

    // sets of slots 50 to 52 READY
    for (int s = 0; s < 3; s++)
      cleared.push_back(weight_block(50 + s, new_model(0), 0));
    send_order(where, cleared, 1'b1, limit_cycles);
    repeat (20) core_step();

    // core reset, then both streams from its first accepting edge
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
    for (int s = 0; s < 9; s++) begin
      expect_side(50 + s, models[s], s < 3);
      blocks.push_back(chest_block(50 + s, models[s], 0));
    end
    for (int s = 3; s < 7; s++)
      sets.push_back(weight_block(50 + s, models[s], 0));
    for (int s = 7; s < 9; s++)
      held.push_back(weight_block(50 + s, models[s], 0));
    fork
      begin
        repeat (FIRST_ACCEPT_EDGE - 1) core_step();
        core_quiet = 1'b0;
      end
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, sets, 1'b1, limit_cycles);
        foreach (held[i])
          send_after(where, blocks[6 + i], held[i], limit_cycles);
      end
    join
    finish_side_part(where, limit_cycles);
  endtask

  localparam int RELEASE_CYCLES = 20;
  localparam int SET_LAG        = 16;

  // Core reset at minimum length; returns RELEASE_CYCLES after its release
  task automatic core_reset_wait();
    core_reset_pulse();
    repeat (RELEASE_CYCLES - FIRST_ACCEPT_EDGE) core_step();
  endtask

  // Entries, scrambling words and enables of a range of slots
  task automatic configure_slots(int first, int last, int min_codes, int max_codes);
    for (int cs = first; cs <= last; cs++)
      prepare_slot(cs, random_entry(min_codes, max_codes));
    for (int cs = first; cs <= last; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = first >> 2; cso <= last >> 2; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);
  endtask

  // Second band of a side: its own channel block with another set's weights
  function automatic void add_candidate_weights(band_record r, smg_model other);
    smg_model m;
    m = r.model[0].copy();
    m.weight = other.weight;
    m.compute_full();
    r.add_candidate(m);
  endfunction

  // Update of a slot that has no side. Its record only shows whether the
  // slot sent band beats.
  function automatic band_record expect_no_update(int cs, smg_model m);
    band_record r;
    r = full_record(cs, m);
    r.optional_update = 1'b1;
    expq.push_back(r);
    return r;
  endfunction

  task automatic check_no_update(string where, band_record records [$]);
    string expected;
    expected = "";
    foreach (records[i])
      expected = {expected, $sformatf(" %0d", records[i].slot)};
    foreach (records[i])
      if (records[i].beats > 0)
        fail($sformatf("%s: slot %0d sent %0d band beats, expected no update of%s", where, records[i].slot,
                       records[i].beats, expected));
  endtask

  // The first lost_blocks channel blocks from slot 30 are cut by a length
  // error, and the next two then fill both sides with no set sent. A core
  // reset clears both FULL sides, so the sets of all these slots that follow
  // it are READY with no side, and with two lost blocks they fill all four
  // sets. Each of the next eight sets follows its own channel block by
  // SET_LAG cycles. The first of those sides may be skipped on the READY
  // sets or wait for its own set, and every later side must be updated.
  task automatic reset_full_sides(string where, int lost_blocks, int limit_cycles);
    int         stale_sets;
    bit         stalled;
    smg_model   models [$];
    band_record cleared [$];
    band_record first_side;
    stream_job  first_blocks [$];
    stream_job  blocks [$];
    stream_job  sets [$];
    stream_job  lagging [$];

    core_reset_pulse();
    stale_sets = lost_blocks + 2;
    for (int s = 0; s < stale_sets + 8; s++)
      models.push_back(new_model(0));

    // lost blocks cut at beat 500, the next two whole
    for (int s = 0; s < stale_sets; s++)
      if (s < lost_blocks) begin
        first_blocks.push_back(chest_block(30 + s, models[s], 0, 0, 501));
        first_blocks[s].last[500] = 1'b1;
      end else begin
        first_blocks.push_back(chest_block(30 + s, models[s], 0));
      end
    send_order(where, first_blocks, 1'b0, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    exp_chest_lost += lost_blocks;
    repeat (SKIP_WAIT_CYCLES) core_step();
    check_counters({where, ", both sides FULL"});

    // core reset, then the stale sets at once and the others behind their blocks
    core_reset_wait();
    for (int s = 0; s < stale_sets; s++) begin
      cleared.push_back(expect_no_update(30 + s, models[s]));
      sets.push_back(weight_block(30 + s, models[s], 0));
    end
    for (int s = stale_sets; s < stale_sets + 8; s++) begin
      expect_side(30 + s, models[s], 1'b0, s == stale_sets);
      blocks.push_back(chest_block(30 + s, models[s], 0));
      lagging.push_back(weight_block(30 + s, models[s], 0));
    end
    first_side = side_records[0];
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, sets, 1'b1, limit_cycles);
        foreach (lagging[i])
          send_after(where, blocks[i], lagging[i], limit_cycles, SET_LAG);
      end
    join
    stalled = order_stalled;
    finish_side_part(where, limit_cycles);
    check_no_update(where, cleared);
    if (!stalled)
      $display("NOTE %s: side %0d %s", where, first_side.slot, first_side.beats > 0 ? "updated" : "skipped");
  endtask

  // The sets of slots 40 and 41 are READY when a core reset clears them.
  // The sets of 42 to 44 and a second set of 40 then fill all four sets
  // before any channel block. That set of 40 belongs to the second channel
  // block of 40, so the first side of 40 must be skipped and not take it.
  // The slots run from first_slot. A held_slot of 0 or more has the first
  // 500 beats of its channel block on side 0 and its set READY, ahead of
  // the other two, when the core reset comes. That side must cancel the
  // record of its own slot only.
  task automatic reset_next_set(string where, int first_slot, int held_slot, int limit_cycles);
    int         slots [7];
    smg_model   models [7];
    band_record first_side;
    stream_job  held [$];
    stream_job  cleared [$];
    stream_job  ahead [$];
    stream_job  blocks [$];
    stream_job  last_set [$];

    core_reset_pulse();
    slots = '{first_slot, first_slot + 1, first_slot + 2, first_slot + 3, first_slot + 4, first_slot,
              first_slot + 5};
    foreach (models[s])
      models[s] = new_model(0);

    // part of a channel block on side 0
    if (held_slot >= 0) begin
      held.push_back(chest_block(held_slot, new_model(0), 0, 0, 500));
      send_order(where, held, 1'b0, limit_cycles);
    end

    // sets of the first two slots READY
    if (held_slot >= 0)
      cleared.push_back(weight_block(held_slot, new_model(0), 0));
    for (int s = 0; s < 2; s++)
      cleared.push_back(weight_block(slots[s], models[s], 0));
    send_order(where, cleared, 1'b1, limit_cycles);
    repeat (20) core_step();

    // core reset, then four sets ahead of every channel block
    core_reset_wait();
    for (int s = 0; s < 7; s++) begin
      expect_side(slots[s], models[s], s < 2);
      blocks.push_back(chest_block(slots[s], models[s], 0));
    end
    first_side = side_records[0];
    add_candidate_weights(first_side, models[5]);
    for (int s = 2; s < 6; s++)
      ahead.push_back(weight_block(slots[s], models[s], 0));
    last_set.push_back(weight_block(slots[6], models[6], 0));
    send_order(where, ahead, 1'b1, limit_cycles);

    // channel blocks at full rate, and slot 45's set
    if (!order_stalled)
      fork
        send_order(where, blocks, 1'b0, limit_cycles);
        send_order(where, last_set, 1'b1, limit_cycles);
      join
    finish_side_part(where, limit_cycles);
    if (first_side.beats > 0 && first_side.surviving() == 1)
      fail($sformatf("%s: first channel block of slot %0d updated with its second set, expected a skip",
                     where, first_slot));
  endtask

  // As in the part on two FULL sides, the sets of 30 to 32 are READY with
  // no side after a core reset. The channel block of 33 is then cut before
  // its set arrives, so that set is known to be stale and its cut leaves no
  // mark. Side 34 may be skipped, and 35 to 37 and the side of 33 after
  // them must be updated.
  task automatic reset_lost_block_ready_sets(string where, int limit_cycles);
    int         slots [5];
    smg_model   models [9];
    band_record cleared [$];
    stream_job  first_blocks [$];
    stream_job  sets [$];
    stream_job  cut [$];
    stream_job  blocks [$];

    core_reset_pulse();
    slots = '{34, 35, 36, 37, 33};
    foreach (models[s])
      models[s] = new_model(0);

    // slot 30 cut at beat 500, 31 and 32 whole
    first_blocks.push_back(chest_block(30, models[0], 0, 0, 501));
    first_blocks[0].last[500] = 1'b1;
    for (int s = 1; s < 3; s++)
      first_blocks.push_back(chest_block(30 + s, models[s], 0));
    send_order(where, first_blocks, 1'b0, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    repeat (SKIP_WAIT_CYCLES) core_step();

    // core reset, then the sets of 30 to 32
    core_reset_wait();
    for (int s = 0; s < 3; s++) begin
      cleared.push_back(expect_no_update(30 + s, models[s]));
      sets.push_back(weight_block(30 + s, models[s], 0));
    end
    send_order(where, sets, 1'b1, limit_cycles);
    sets.delete();

    // channel block of 33 cut at beat 500, then its set cut
    cut.push_back(chest_block(33, models[3], 0, 0, 501));
    cut[0].last[500] = 1'b1;
    send_order(where, cut, 1'b0, limit_cycles);
    cut.delete();
    cut.push_back(cut_set(33, models[3]));
    send_order(where, cut, 1'b1, limit_cycles);
    exp_chest_lost++;
    exp_weight_lost++;

    // slots 34 to 37 and 33 whole, both streams from one cycle
    foreach (slots[s]) begin
      expect_side(slots[s], models[4 + s], 1'b0, s == 0);
      blocks.push_back(chest_block(slots[s], models[4 + s], 0));
      sets.push_back(weight_block(slots[s], models[4 + s], 0));
    end
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
    check_no_update(where, cleared);
  endtask

  // The sets of slots 40 to 43 take the four sets in order and are READY
  // when a core reset clears them, so the reset records all four slots. The
  // channel block that follows for the slot in set `lost` is cut, so both
  // blocks of that occurrence are lost, and the other three sides are
  // skipped on their records. The sets of the lost + 1 slots from 44 are cut
  // and their sides skipped too, so that the slot of the lost block comes
  // round again before any full update has ended the other records. Its own
  // record ended with its lost channel block, so its second side takes its
  // second set.
  task automatic reset_record_lost_block(string where, int lost, int limit_cycles);
    int        slots [$];
    smg_model  models [$];
    stream_job cleared [$];
    stream_job blocks [$];
    stream_job sets [$];

    core_reset_pulse();
    for (int s = 0; s < lost + 5; s++)
      slots.push_back(40 + s);
    slots.push_back(40 + lost);
    slots.push_back(45 + lost);
    foreach (slots[s])
      models.push_back(new_model(0));

    // sets of 40 to 43 READY
    for (int s = 0; s < 4; s++)
      cleared.push_back(weight_block(slots[s], models[s], 0));
    send_order(where, cleared, 1'b1, limit_cycles);
    repeat (20) core_step();

    // core reset, then both streams at full rate from one cycle
    core_reset_wait();
    foreach (slots[s])
      if (s == lost) begin
        blocks.push_back(chest_block(slots[s], models[s], 0, 0, 501));
        blocks[s].last[500] = 1'b1;
      end else begin
        expect_side(slots[s], models[s], s < lost + 5);
        blocks.push_back(chest_block(slots[s], models[s], 0));
      end
    for (int s = 4; s < lost + 5; s++)
      sets.push_back(cut_set(slots[s], models[s]));
    for (int s = lost + 5; s < slots.size(); s++)
      sets.push_back(weight_block(slots[s], models[s], 0));
    exp_chest_lost++;
    exp_weight_lost += lost + 1;
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
  endtask

  // The channel block of slots[0] is cut and its set follows at once, so
  // that set is stale. The update of slots[1] then starts from the second
  // set and frees the first, and the channel block of slots[2] fills the
  // other side while the weight stream holds its set back, so that side
  // waits with no set READY. A first core reset clears it while the table
  // holds only the ACTIVE set of slots[1], so the set of slots[2] that
  // follows is known to be stale. A second core reset clears it together
  // with the sets of slots[3] to slots[5], and records only those three.
  // Their sides are skipped, the channel block of slots[6] is cut, and the
  // second side of slots[2] must take its own set.
  task automatic reset_stale_set(string where, int slots [7], int limit_cycles);
    smg_model  models [8];
    stream_job first_blocks [$];
    stream_job first_sets [$];
    stream_job stale_sets [$];
    stream_job blocks [$];
    stream_job sets [$];

    core_reset_pulse();
    foreach (models[s])
      models[s] = new_model(0);

    // slots[0] cut, its set and that of slots[1] after the lost block
    first_blocks.push_back(chest_block(slots[0], models[0], 0, 0, 501));
    first_blocks[0].last[500] = 1'b1;
    for (int s = 1; s < 3; s++)
      first_blocks.push_back(chest_block(slots[s], models[s], 0));
    for (int s = 0; s < 2; s++)
      first_sets.push_back(weight_block(slots[s], models[s], 0));
    void'(expect_full(slots[1], models[1]));
    exp_chest_lost++;
    fork
      send_order(where, first_blocks, 1'b0, limit_cycles);
      begin
        wait_accepted(first_blocks[0]);
        if (!order_stalled)
          send_order(where, first_sets, 1'b1, limit_cycles);
      end
    join
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end

    // update of slots[1] done, side of slots[2] still FULL
    wait_bands(limit_cycles);
    repeat (20) core_step();
    check_counters({where, ", side FULL"});

    // first reset, then four sets with no channel block
    core_reset_wait();
    for (int s = 2; s < 6; s++)
      stale_sets.push_back(weight_block(slots[s], models[s], 0));
    send_order(where, stale_sets, 1'b1, limit_cycles);
    repeat (20) core_step();

    // second reset, then both streams at full rate from one cycle
    core_reset_wait();
    for (int s = 3; s < 6; s++) begin
      expect_side(slots[s], models[s], 1'b1);
      blocks.push_back(chest_block(slots[s], models[s], 0));
    end
    blocks.push_back(chest_block(slots[6], models[6], 0, 0, 501));
    blocks[3].last[500] = 1'b1;
    expect_side(slots[2], models[7], 1'b0);
    blocks.push_back(chest_block(slots[2], models[7], 0));
    sets.push_back(weight_block(slots[6], models[6], 0));
    sets.push_back(weight_block(slots[2], models[7], 0));
    exp_chest_lost++;
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
  endtask

  // The sets of slots 39 and 40 are READY and the channel block of 39 has
  // sent 300 beats when a core reset clears them all, so the reset records
  // 40 alone. The set of 41 and 300 beats of the channel block of 40 follow,
  // and a second core reset clears both. That reset records 41, and the cut
  // block of 40 ends the record of 40, since it was the block of that side.
  // Slots 42 to 44 are disabled, so no full update ends the records before
  // the second side of 40, which must take its own set.
  task automatic reset_record_cut_block(string where, int limit_cycles);
    int          slots [6];
    smg_model    models [6];
    smg_model    first_models [2];
    logic [71:0] enables;
    stream_job   cleared [$];
    stream_job   cut [$];
    stream_job   blocks [$];
    stream_job   sets [$];

    core_reset_pulse();
    slots = '{41, 42, 43, 44, 40, 45};
    foreach (models[s])
      models[s] = new_model(0);
    foreach (first_models[s])
      first_models[s] = new_model(0);

    // sets of 39 and 40 READY, channel block of 39 cut by the first reset
    for (int s = 0; s < 2; s++)
      cleared.push_back(weight_block(39 + s, first_models[s], 0));
    send_order(where, cleared, 1'b1, limit_cycles);
    cut.push_back(chest_block(39, first_models[0], 0, 0, 300));
    send_order(where, cut, 1'b0, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    repeat (20) core_step();
    core_reset_wait();

    // set of 41 READY, channel block of 40 cut by the second reset
    cleared.delete();
    cut.delete();
    cleared.push_back(weight_block(41, models[0], 0));
    cut.push_back(chest_block(40, first_models[1], 0, 0, 300));
    fork
      send_order(where, cleared, 1'b1, limit_cycles);
      send_order(where, cut, 1'b0, limit_cycles);
    join
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    repeat (20) core_step();
    check_counters({where, ", before the second reset"});
    enables = cfg_enable;
    for (int cs = 42; cs <= 44; cs++)
      cfg_enable[cs] = 1'b0;
    write_enables(cfg_enable);
    core_reset_wait();

    // both streams at full rate from one cycle, 42 to 44 disabled
    for (int s = 0; s < 6; s++) begin
      expect_side(slots[s], models[s], s < 4);
      blocks.push_back(chest_block(slots[s], models[s], 0));
      if (s > 0)
        sets.push_back(weight_block(slots[s], models[s], 0));
    end
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
    write_enables(enables);
  endtask

  task automatic test_lost_reset();
    int limit_cycles;
    int slots [$];

    // slots 40 to 47 and 50 to 58, few codes
    read_capability();
    limit_cycles = 3 * (1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1));
    write_shift(20);
    for (int cs = 40; cs <= 58; cs++)
      if (cs < 48 || cs >= 50)
        slots.push_back(cs);
    foreach (slots[s])
      prepare_slot(slots[s], random_entry(2, 4));
    foreach (slots[s])
      write_entry(slots[s], cfg_entry[slots[s]]);
    for (int cso = 10; cso <= 14; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    // Slots 50 to 58 go between the two parts on slots 40 to 47, so that no
    // slot comes again within four others even across the resets.
    reset_cleared_sets("lost reset, sets cleared by a core reset", 1'b0, limit_cycles);
    reset_second_skip("lost reset, second skip after a core reset", limit_cycles);
    reset_cleared_sets("lost reset, sets cleared by a core reset, source held", 1'b1, limit_cycles);

    // slots 30 to 39, few codes
    configure_slots(30, 39, 2, 4);
    reset_full_sides("lost reset, channel block lost before a reset of two FULL sides", 1, limit_cycles);
    reset_next_set("lost reset, second set of a slot READY before its first side", 40, -1, limit_cycles);
    reset_next_set("lost reset, second set of a slot READY, a side of slot 39 cleared", 50, 39,
                   limit_cycles);
    reset_lost_block_ready_sets("lost reset, channel block lost with READY sets of other slots", limit_cycles);
    reset_record_lost_block("lost reset, record of a cleared set whose slot then loses its channel block", 0,
                            limit_cycles);
    reset_full_sides("lost reset, two channel blocks lost before a reset of two FULL sides", 2, limit_cycles);

    // Slots 0 to 7, few codes. Slot 0 holds the second set when side 2 is
    // cleared, and only a set of slot 2 itself may stop the reset from
    // keeping slot 2 for a stale set.
    configure_slots(0, 7, 2, 4);
    reset_stale_set("lost reset, stale set of a cleared side cleared by a second reset",
                    '{50, 51, 52, 53, 54, 55, 56}, limit_cycles);
    reset_stale_set("lost reset, stale set of a cleared side cleared by a second reset, slot 0 in the second set",
                    '{1, 0, 2, 3, 4, 5, 6}, limit_cycles);
    reset_record_lost_block("lost reset, record of the third cleared set whose slot then loses its channel block",
                            2, limit_cycles);
    reset_record_cut_block("lost reset, record of a cleared set whose slot's channel block a second reset cuts",
                           limit_cycles);
  endtask

  // One slot whole, its update waited for
  task automatic send_first_slot(string where, int limit_cycles, int slot = 9);
    smg_model  model;
    stream_job blocks [$];
    stream_job sets [$];
    model = new_model(0);
    expect_side(slot, model, 1'b0);
    blocks.push_back(chest_block(slot, model, 0));
    sets.push_back(weight_block(slot, model, 0));
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    if (!order_stalled)
      wait_bands(limit_cycles);
  endtask

  // Part one loses the channel block of slot 10 after its set has arrived.
  // Part two follows without a reset: the sets of 10 and 11 are broken while
  // their channel blocks arrive whole, and each must mark its slot lost
  // although slot 10 lost a channel block before. A later set of slot 10 is
  // then an ordinary set and frees no READY set.
  task automatic marks_lost_block(string where_first, string where_second, int limit_cycles);
    smg_model  models [12];
    int        slots [12];
    stream_job blocks [$];
    stream_job sets [$];
    stream_job cut [$];

    core_reset_pulse();
    slots = '{10, 11, 12, 13, 14, 10, 11, 15, 16, 17, 10, 18};
    foreach (models[s])
      models[s] = new_model(0);
    send_first_slot(where_first, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where_first, limit_cycles);
      return;
    end

    // sets of slots 10 and 11 READY, then the channel block of 10 cut at beat 500
    for (int s = 0; s < 2; s++)
      sets.push_back(weight_block(slots[s], models[s], 0));
    send_order(where_first, sets, 1'b1, limit_cycles);
    sets.delete();
    cut.push_back(chest_block(slots[0], models[0], 0, 0, 501));
    cut[0].last[500] = 1'b1;
    send_order(where_first, cut, 1'b0, limit_cycles);
    exp_chest_lost++;

    // slots 11 to 14 whole
    for (int s = 1; s < 5; s++) begin
      expect_side(slots[s], models[s], 1'b0);
      blocks.push_back(chest_block(slots[s], models[s], 0));
      if (s > 1)
        sets.push_back(weight_block(slots[s], models[s], 0));
    end
    fork
      send_order(where_first, blocks, 1'b0, limit_cycles);
      send_order(where_first, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where_first, limit_cycles);
    blocks.delete();
    sets.delete();

    // both streams from one cycle, two sets cut
    for (int s = 5; s < 12; s++) begin
      expect_side(slots[s], models[s], s < 7);
      blocks.push_back(chest_block(slots[s], models[s], 0));
      sets.push_back(s < 7 ? cut_set(slots[s], models[s]) : weight_block(slots[s], models[s], 0));
    end
    exp_weight_lost += 2;
    fork
      send_order(where_second, blocks, 1'b0, limit_cycles);
      send_order(where_second, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where_second, limit_cycles);
  endtask

  // One set is ACTIVE and three are FREE. The first three sets are broken
  // and take none, so the second set of the first slot opens while the
  // first channel block of that slot is still arriving. That side is still
  // skipped, and the slot's second channel block gets the second set.
  task automatic next_set_part(string where, int slots [7], int limit_cycles);
    smg_model  models [7];
    stream_job blocks [$];
    stream_job sets [$];

    foreach (models[s])
      models[s] = new_model(0);

    // both streams from one cycle, three sets cut
    for (int s = 0; s < 7; s++) begin
      expect_side(slots[s], models[s], s < 3);
      blocks.push_back(chest_block(slots[s], models[s], 0));
      sets.push_back(s < 3 ? cut_set(slots[s], models[s]) : weight_block(slots[s], models[s], 0));
    end
    exp_weight_lost += 3;
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
  endtask

  // Slot 9 whole, then the next-set part on slots 10 to 15
  task automatic marks_next_set(string where, int limit_cycles);
    core_reset_pulse();
    send_first_slot(where, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    next_set_part(where, '{10, 11, 12, 13, 14, 10, 15}, limit_cycles);
  endtask

  // A channel block of a single beat that carries chest_first and chest_last
  function automatic stream_job one_beat_block(int cs, smg_model m);
    stream_job job;
    job = new(cs, 0);
    job.add(m.chan[0][0], 1'b1, 1'b1);
    return job;
  endfunction

  // Slot 58 whole, then the sets of 59 and 60 READY and 59 updated. The
  // channel block of 60 is a single beat, lost after its set, which is the
  // newer of the two. Sets of 61 to 64 lag their channel blocks, so side 61
  // is skipped and its late set frees the stale set of 60, and 62 to 64 are
  // updated. Part two is the next-set part from slot 60 without a reset,
  // where the broken set of 60 must mark it as any broken set does.
  task automatic marks_one_beat_after(string where_first, string where_second, int limit_cycles);
    smg_model  models [7];
    stream_job blocks [$];
    stream_job sets [$];
    bit        stalled;

    core_reset_pulse();
    for (int s = 1; s < 7; s++)
      models[s] = new_model(0);
    send_first_slot(where_first, limit_cycles, 58);
    if (order_stalled) begin
      finish_side_part(where_first, limit_cycles);
      return;
    end

    // sets of 59 and 60 READY, 59 updated
    for (int s = 1; s < 3; s++)
      sets.push_back(weight_block(58 + s, models[s], 0));
    send_order(where_first, sets, 1'b1, limit_cycles);
    sets.delete();
    expect_side(59, models[1], 1'b0);
    blocks.push_back(chest_block(59, models[1], 0));
    send_order(where_first, blocks, 1'b0, limit_cycles);
    blocks.delete();
    if (!order_stalled)
      wait_bands(limit_cycles);

    // one beat of slot 60
    blocks.push_back(one_beat_block(60, models[2]));
    send_order(where_first, blocks, 1'b0, limit_cycles);
    blocks.delete();
    exp_chest_lost++;

    // slots 61 to 64, each set WEIGHT_LAG cycles after its channel block
    for (int s = 3; s < 7; s++) begin
      expect_side(58 + s, models[s], s == 3);
      blocks.push_back(chest_block(58 + s, models[s], 0));
      sets.push_back(weight_block(58 + s, models[s], 0));
    end
    fork
      send_order(where_first, blocks, 1'b0, limit_cycles);
      foreach (sets[i])
        send_after(where_first, blocks[i], sets[i], limit_cycles, WEIGHT_LAG);
    join

    // part two needs the state that part one leaves
    stalled = order_stalled;
    finish_side_part(where_first, limit_cycles);
    if (stalled)
      return;

    next_set_part(where_second, '{60, 65, 66, 67, 68, 60, 69}, limit_cycles);
  endtask

  // Each slot's channel block is a single beat, lost before its set, and its
  // set is then cut. Neither leaves a mark, so every slot is updated when
  // its blocks are sent again whole. The slots go in batches of LOST_BATCH.
  task automatic marks_one_beat_first(string where, int limit_cycles);
    string     batch_where;
    smg_model  model;
    stream_job lost_block [$];
    stream_job lost_set [$];
    stream_job blocks [$];
    stream_job sets [$];

    core_reset_pulse();
    for (int first = 0; first < 72 && !order_stalled; first += LOST_BATCH) begin
      batch_where = $sformatf("%s, slots %0d to %0d", where, first, first + LOST_BATCH - 1);

      // one beat, then a cut set, of each slot
      for (int cs = first; cs < first + LOST_BATCH; cs++) begin
        model = new_model(0);
        lost_block.delete();
        lost_set.delete();
        lost_block.push_back(one_beat_block(cs, model));
        lost_set.push_back(cut_set(cs, model));
        send_order(batch_where, lost_block, 1'b0, limit_cycles);
        send_order(batch_where, lost_set, 1'b1, limit_cycles);
        exp_chest_lost++;
        exp_weight_lost++;
      end

      // each slot again whole, both streams from one cycle
      blocks.delete();
      sets.delete();
      for (int cs = first; cs < first + LOST_BATCH; cs++) begin
        model = new_model(0);
        expect_side(cs, model, 1'b0);
        blocks.push_back(chest_block(cs, model, 0));
        sets.push_back(weight_block(cs, model, 0));
      end
      fork
        send_order(batch_where, blocks, 1'b0, limit_cycles);
        send_order(batch_where, sets, 1'b1, limit_cycles);
      join
      finish_side_part(batch_where, limit_cycles);
    end
  endtask

  // Slot 9 whole, then every set of slots 10 to 15 before any channel
  // block. The second set of 10 is broken while the first is READY, so its
  // mark must skip the second side of 10 and not the first.
  task automatic marks_second_set(string where, int limit_cycles);
    int         slots [7];
    bit         broken [7];
    smg_model   models [7];
    band_record second_side;
    stream_job  blocks [$];
    stream_job  sets [$];

    core_reset_pulse();
    send_first_slot(where, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end

    // four sets cut, among them the second set of 10
    slots  = '{10, 11, 12, 13, 14, 10, 15};
    broken = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    foreach (models[s])
      models[s] = new_model(0);
    for (int s = 0; s < 7; s++) begin
      expect_side(slots[s], models[s], broken[s]);
      if (s == 5)
        second_side = side_records[$];
      blocks.push_back(chest_block(slots[s], models[s], 0));
      sets.push_back(broken[s] ? cut_set(slots[s], models[s]) : weight_block(slots[s], models[s], 0));
      exp_weight_lost += broken[s];
    end
    add_candidate_weights(second_side, models[0]);

    // sets at full rate, then the channel blocks
    send_order(where, sets, 1'b1, limit_cycles);
    send_order(where, blocks, 1'b0, limit_cycles);
    finish_side_part(where, limit_cycles);
    if (second_side.beats > 0 && second_side.surviving() == 1)
      fail($sformatf("%s: second channel block of slot 10 updated with the first set of 10, expected a skip",
                     where));
  endtask

  // Slot 5's channel block is a single beat, lost before its set, and its
  // set is then cut, with no other block lost since the core reset. Neither
  // leaves a mark, so the side of 5 after slots 6 to 9 must be updated.
  task automatic marks_one_beat_alone(string where, int limit_cycles);
    int        slots [5];
    smg_model  model;
    stream_job lost_block [$];
    stream_job lost_set [$];
    stream_job blocks [$];
    stream_job sets [$];

    core_reset_pulse();
    slots = '{6, 7, 8, 9, 5};

    // one beat, then a cut set, of slot 5
    model = new_model(0);
    lost_block.push_back(one_beat_block(5, model));
    lost_set.push_back(cut_set(5, model));
    send_order(where, lost_block, 1'b0, limit_cycles);
    send_order(where, lost_set, 1'b1, limit_cycles);
    exp_chest_lost++;
    exp_weight_lost++;

    // slots 6 to 9 and 5 whole, both streams from one cycle
    foreach (slots[s]) begin
      model = new_model(0);
      expect_side(slots[s], model, 1'b0);
      blocks.push_back(chest_block(slots[s], model, 0));
      sets.push_back(weight_block(slots[s], model, 0));
    end
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, sets, 1'b1, limit_cycles);
    join
    finish_side_part(where, limit_cycles);
  endtask

  localparam int LATE_SET_LAG = 1100;

  // Slot 0's channel block is cut by a length error before its set, which
  // follows whole at once. The channel blocks of 1 to 7 go at full rate and
  // each set follows its own block by LATE_SET_LAG cycles, so the channel
  // stream runs a block ahead. Side 1 may be skipped on slot 0's stale set,
  // but no later side.
  task automatic marks_lagging_sets(string where, int limit_cycles);
    smg_model   models [8];
    band_record stale [$];
    stream_job  cut [$];
    stream_job  first_set [$];
    stream_job  blocks [$];
    stream_job  sets [$];

    core_reset_pulse();
    foreach (models[s])
      models[s] = new_model(0);

    // slot 0 cut at beat 500
    cut.push_back(chest_block(0, models[0], 0, 0, 501));
    cut[0].last[500] = 1'b1;
    send_order(where, cut, 1'b0, limit_cycles);
    exp_chest_lost++;

    // slot 0's set at once, then slots 1 to 7 with lagging sets
    stale.push_back(expect_no_update(0, models[0]));
    first_set.push_back(weight_block(0, models[0], 0));
    for (int s = 1; s < 8; s++) begin
      expect_side(s, models[s], 1'b0, s == 1);
      blocks.push_back(chest_block(s, models[s], 0));
      sets.push_back(weight_block(s, models[s], 0));
    end
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      begin
        send_order(where, first_set, 1'b1, limit_cycles);
        foreach (sets[i])
          send_after(where, blocks[i], sets[i], limit_cycles, LATE_SET_LAG);
      end
    join
    finish_side_part(where, limit_cycles);
    check_no_update(where, stale);
  endtask

  localparam int AXI_RELEASE_CYCLES = 10;

  // The sets of slots 10 and 11 are cut, and those of 12 to 14 and a second
  // set of 10 then fill all four sets before any channel block. An AXI
  // reset comes with the weight stream idle, and software then writes the
  // configuration of slots 10 to 16 again. The marks of 10 and 11 must
  // outlast that reset, so both sides are skipped and the second set of 10
  // waits for the second channel block of 10. Slot 15's set can only open
  // once the update of 13 frees the set of 12.
  task automatic marks_axi_reset(string where, int limit_cycles);
    int         slots [8];
    smg_model   models [8];
    band_record first_side;
    stream_job  early_sets [$];
    stream_job  blocks [$];
    stream_job  late_sets [$];

    core_reset_pulse();
    slots = '{10, 11, 12, 13, 14, 10, 15, 16};
    foreach (models[s])
      models[s] = new_model(0);

    // sets of 10 and 11 cut, then 12 to 14 and the second 10 READY
    for (int s = 0; s < 6; s++)
      early_sets.push_back(s < 2 ? cut_set(slots[s], models[s]) : weight_block(slots[s], models[s], 0));
    exp_weight_lost += 2;
    send_order(where, early_sets, 1'b1, limit_cycles);
    if (order_stalled) begin
      finish_side_part(where, limit_cycles);
      return;
    end
    repeat (20) core_step();
    check_counters({where, ", four sets READY"});

    // AXI reset, then the configuration of 10 to 16 again
    axi_reset_begin();
    axi_reset_end(AXI_RESET_CYCLES);
    repeat (FIRST_ACCEPT_EDGE - 1) axi_step();
    axi_quiet = 1'b0;
    repeat (AXI_RELEASE_CYCLES - FIRST_ACCEPT_EDGE) axi_step();
    configure_slots(10, 16, 2, 2);
    expect_reg(ADDR_CONTROL, 32'(cfg_shift));

    // channel blocks at full rate, and the sets of 15 and 16
    for (int s = 0; s < 8; s++) begin
      expect_side(slots[s], models[s], s < 2);
      blocks.push_back(chest_block(slots[s], models[s], 0));
    end
    first_side = side_records[0];
    add_candidate_weights(first_side, models[5]);
    for (int s = 6; s < 8; s++)
      late_sets.push_back(weight_block(slots[s], models[s], 0));
    fork
      send_order(where, blocks, 1'b0, limit_cycles);
      send_order(where, late_sets, 1'b1, limit_cycles);
    join
    if (!order_stalled && late_sets[0].first_cycle <= blocks[3].last_cycle)
      fail($sformatf("%s: set of slot 15 taken at cycle %0d, before the channel block of 13 ended at %0d",
                     where, late_sets[0].first_cycle, blocks[3].last_cycle));
    finish_side_part(where, limit_cycles);
    if (first_side.beats > 0 && first_side.surviving() == 1)
      fail($sformatf("%s: first channel block of slot 10 updated with the second set of 10, expected a skip",
                     where));
  endtask

  task automatic test_lost_marks();
    int limit_cycles;

    // Every slot with two codes, which keeps the updates short and the
    // errors of a band paired from two occurrences within those printed.
    read_capability();
    limit_cycles = 3 * (1100 + 8100 / (gram_lanes > 0 ? gram_lanes : 1));
    write_shift(20);
    for (int cs = 0; cs < 72; cs++)
      prepare_slot(cs, random_entry(2, 2));
    for (int cs = 0; cs < 72; cs++)
      write_entry(cs, cfg_entry[cs]);
    for (int cso = 0; cso < 18; cso++)
      write_scramble(cso, cfg_scramble[cso]);
    write_enables(cfg_enable);

    // Slot 10 comes again within four others only across the core reset
    // between the two tasks, which removes every lost mark and kept
    // carrier-slot.
    marks_lost_block("lost marks, channel block lost after its set",
                     "lost marks, sets broken after a lost channel block", limit_cycles);
    marks_next_set("lost marks, next set before the marked side", limit_cycles);
    marks_one_beat_after("lost marks, one-beat channel block after its set",
                         "lost marks, sets broken after a one-beat channel block", limit_cycles);
    marks_one_beat_first("lost marks, one-beat channel block before its cut set", limit_cycles);
    marks_second_set("lost marks, second set of a slot broken with its first set READY", limit_cycles);
    marks_one_beat_alone("lost marks, one-beat channel block of slot 5 before its cut set", limit_cycles);
    marks_lagging_sets("lost marks, channel block lost before its set, sets 1,100 cycles behind", limit_cycles);

    // The AXI reset clears the configuration of every other slot, so this
    // part goes last.
    marks_axi_reset("lost marks, broken sets of slots 10 and 11 before an AXI reset", limit_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  task automatic test_config();
    logic [31:0]  data;
    logic [127:0] e;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    band_record   r;
    smg_model     m;
    longint       commit_cycle;
    longint       read_cycle;
    longint       write_cycle;
    logic [11:0]  unmapped [10];

    // reset values
    read_capability();
    expect_reg(ADDR_CONTROL, 32'd20);
    expect_reg(ADDR_STATUS, 32'd0);
    for (int a = 0; a < 3; a++)
      expect_reg(ADDR_SLOT_ENABLE + 12'(4 * a), 32'd0);
    for (int cso = 0; cso < 18; cso++)
      expect_reg(ADDR_SCRAMBLE + 12'(4 * cso), 32'd0);
    for (int j = 0; j < 4; j++) begin
      expect_reg(ADDR_ENTRY + 12'(4 * j), 32'd0);
      expect_reg(ADDR_ENTRY + 12'(16 * 71 + 4 * j), 32'd0);
    end
    check_counters("after reset");

    // every register class, with unused bits written as ones
    write_reg(ADDR_CONTROL, 32'hFFFF_FFEB);
    expect_reg(ADDR_CONTROL, 32'h0000_000B);
    write_shift(20);
    write_reg(ADDR_SLOT_ENABLE + 8, 32'hFFFF_FFFF);
    expect_reg(ADDR_SLOT_ENABLE + 8, 32'h0000_00FF);
    write_enables(72'h0);
    // written upwards and then downwards, so that a write reaching a second
    // address is not hidden by that address's own later write
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 18; i++) begin
        int cso;
        cso = pass == 0 ? i : 17 - i;
        cfg_scramble[cso] = 16'($urandom);
        write_reg(ADDR_SCRAMBLE + 12'(4 * cso), 32'hA5A5_0000 | 32'(cfg_scramble[cso]));
      end
      for (int cso = 0; cso < 18; cso++)
        expect_reg(ADDR_SCRAMBLE + 12'(4 * cso), 32'(cfg_scramble[cso]));
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 72; i++) begin
        e = {$urandom, $urandom, $urandom, $urandom};
        write_entry(pass == 0 ? i : 71 - i, e);
      end
      for (int cs = 0; cs < 72; cs++)
        for (int j = 0; j < 4; j++)
          expect_reg(ADDR_ENTRY + 12'(16 * cs + 4 * j), cfg_entry[cs][32 * j +: 32]);
    end
    write_enables({8'hA5, 32'h1234_5678, 32'h9ABC_DEF0});
    expect_reg(ADDR_SLOT_ENABLE,     32'h9ABC_DEF0);
    expect_reg(ADDR_SLOT_ENABLE + 4, 32'h1234_5678);
    expect_reg(ADDR_SLOT_ENABLE + 8, 32'h0000_00A5);
    write_enables(72'h0);

    // read-only and unmapped addresses
    write_reg(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    read_capability();
    write_reg(ADDR_FULL_DONE, 32'hFFFF_FFFF);
    write_reg(ADDR_SAT_ENTRIES, 32'hFFFF_FFFF);
    check_counters("after writes to counters");
    unmapped = '{12'h00C, 12'h02C, 12'h03C, 12'h04C, 12'h07C, 12'h0C8, 12'h200, 12'h3FC, 12'h880, 12'hFFC};
    foreach (unmapped[u]) begin
      write_reg(unmapped[u], 32'hFFFF_FFFF);
      expect_reg(unmapped[u], 32'h0);
    end
    expect_reg(ADDR_CONTROL, 32'd20);
    expect_reg(ADDR_SLOT_ENABLE, 32'h0);
    expect_reg(ADDR_STATUS, 32'h0);

    // address bits [1:0] are ignored
    write_reg(ADDR_CONTROL + 12'h003, 32'd17);
    expect_reg(ADDR_CONTROL + 12'h002, 32'd17);
    write_shift(20);
    expect_reg(ADDR_CONTROL + 12'h001, 32'd20);
    expect_reg(ADDR_ENTRY + 12'(16 * 71 + 12), cfg_entry[71][127:96]);
    expect_reg(ADDR_ENTRY, cfg_entry[0][31:0]);

    // holding buffer: words 0 to 2 are shared, word 3 commits the whole entry
    old_entry = cfg_entry[7];
    new_entry = {$urandom, $urandom, $urandom, $urandom};
    for (int j = 0; j < 3; j++)
      write_reg(ADDR_ENTRY + 12'(16 * 7 + 4 * j), new_entry[32 * j +: 32]);
    for (int j = 0; j < 4; j++)
      expect_reg(ADDR_ENTRY + 12'(16 * 7 + 4 * j), old_entry[32 * j +: 32]);
    write_reg(ADDR_ENTRY + 12'(16 * 50 + 12), new_entry[127:96]);
    cfg_entry[50] = new_entry;
    for (int j = 0; j < 4; j++) begin
      expect_reg(ADDR_ENTRY + 12'(16 * 50 + 4 * j), new_entry[32 * j +: 32]);
      expect_reg(ADDR_ENTRY + 12'(16 * 7 + 4 * j), old_entry[32 * j +: 32]);
    end

    // partial strobes are ignored, for the buffer and for the commit
    axi_write(ADDR_ENTRY + 12'(16 * 7 + 4), 32'hDEAD_BEEF, 4'h3, 0, 0, write_cycle);
    axi_write(ADDR_ENTRY + 12'(16 * 7 + 12), 32'h0BAD_F00D, 4'hE, 0, 0, write_cycle);
    for (int j = 0; j < 4; j++)
      expect_reg(ADDR_ENTRY + 12'(16 * 7 + 4 * j), old_entry[32 * j +: 32]);
    axi_write(ADDR_ENTRY + 12'(16 * 7 + 12), 32'h1357_9BDF, 4'hF, 2, 0, write_cycle);
    cfg_entry[7] = {32'h1357_9BDF, new_entry[95:0]};
    for (int j = 0; j < 4; j++)
      expect_reg(ADDR_ENTRY + 12'(16 * 7 + 4 * j), cfg_entry[7][32 * j +: 32]);

    // address before data and data before address
    axi_write(ADDR_SCRAMBLE + 12'h010, 32'h0000_1111, 4'hF, 0, 3, write_cycle);
    expect_reg(ADDR_SCRAMBLE + 12'h010, 32'h0000_1111);
    axi_write(ADDR_SCRAMBLE + 12'h010, 32'h0000_2222, 4'hF, 3, 0, write_cycle);
    expect_reg(ADDR_SCRAMBLE + 12'h010, 32'h0000_2222);
    cfg_scramble[4] = 16'h2222;

    // a read and a write of one address at the same edge: the read gives the old value
    for (int trial = 0; trial < 2; trial++) begin
      fork
        axi_write(ADDR_SCRAMBLE + 12'h014, 32'(16'h4000 + 16'(trial)), 4'hF, 0, 0, write_cycle);
        axi_read(ADDR_SCRAMBLE + 12'h014, data, read_cycle);
      join
      if (read_cycle == write_cycle && data !== 32'(cfg_scramble[5]))
        fail($sformatf("read at the write edge gives %08h, expected the old %08h", data, cfg_scramble[5]));
      if (read_cycle > write_cycle && data !== 32'(16'h4000 + 16'(trial)))
        fail("read after the write edge gives the old value");
      if (read_cycle == write_cycle)
        $display("NOTE read and write met at one edge");
      cfg_scramble[5] = 16'h4000 + 16'(trial);
    end

    // entry replaced while traffic runs: committed before the last beat (new
    // entry), near the fetch (either, never a mix), after the band started (old)
    write_shift(20);
    for (int trial = 0; trial < 4; trial++) begin
      int cs;
      cs = 33 + trial;
      configure_slot(cs, random_entry(6, 14));
      old_entry = cfg_entry[cs];
      do new_entry = random_entry(6, 14); while (new_entry[15:0] == old_entry[15:0]);
      m = new_model(0);
      r = full_record(cs, m);
      if (trial == 0) begin
        r.model[0].entry = new_entry;
        r.model[0].compute_full();
      end else if (trial < 3) begin
        add_candidate_entry(r, new_entry);
      end
      expq.push_back(r);
      fork
        send_weights(cs, m, 0);
        send_chest(cs, m, 0);
        begin
          for (int j = 0; j < 3; j++)
            write_reg(ADDR_ENTRY + 12'(16 * cs + 4 * j), new_entry[32 * j +: 32]);
          if (trial == 1 || trial == 2) begin
            while (!(chest_valid && chest_last))
              core_step();
            repeat (2 * (trial - 1)) core_step();
          end else if (trial == 3) begin
            while (r.beats == 0)
              core_step();
          end
          axi_write(ADDR_ENTRY + 12'(16 * cs + 12), new_entry[127:96], 4'hF, 0, 0, commit_cycle);
          cfg_entry[cs] = new_entry;
          if (trial == 0 && chest_valid !== 1'b1)
            fail("bench: entry not committed before the last channel beat");
        end
      join
      wait_bands();
      if (trial == 1 || trial == 2)
        $display("NOTE entry committed near the fetch: candidate %0d used", last_done.surviving());
      for (int j = 0; j < 4; j++)
        expect_reg(ADDR_ENTRY + 12'(16 * cs + 4 * j), new_entry[32 * j +: 32]);
    end

    // Scrambling word committed one core edge before the last weight beat,
    // while the channel block is already FULL and waits for its set. The
    // weight set is the later block, so the update must use the new word. The
    // last channel beat is taken at an axi_clk edge and the write moves by one
    // AXI cycle per trial, so the commit meets the repeated examination of the
    // waiting side in each core-cycle phase.
    for (int trial = 0; trial < 6; trial++) begin
      int          cs;
      int          cso;
      int          differing;
      logic [15:0] old_word;
      smg_model    old_model;
      axi_request  req;
      longint      chest_done;
      longint      weight_done;

      cs  = 49 + 4 * trial;
      cso = cs >> 2;
      configure_slot(cs, random_entry(3, 6));
      old_word = cfg_scramble[cso];
      do cfg_scramble[cso] = 16'($urandom); while (cfg_scramble[cso] == old_word);
      m = new_model(0);
      r = full_record(cs, m);
      old_model = r.model[0].copy();
      old_model.scramble = old_word;
      old_model.compute_full();
      differing = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (old_model.band[e] !== r.model[0].band[e])
          differing++;
      if (differing == 0)
        fail("bench: the old and new scrambling words give the same band");
      expq.push_back(r);

      fork
        send_chest(cs, m, 0, 1023);
        run_bw(weight_block(cs, m, 0, 0, 127));
      join
      axi_step();
      #1;
      run_chest(chest_block(cs, m, 0, 1023, 1));
      chest_done = last_chest_cycle;

      repeat (4 + trial) axi_step();
      #1;
      req = new(ADDR_SCRAMBLE + 12'(4 * cso), {16'h0, cfg_scramble[cso]}, 4'hF, 0, 0);
      write_jobs.push_back(req);

      // W is taken at the axi_clk edge after a falling core edge that sees
      // wvalid and wready, and the last weight beat at the core edge after it
      do begin
        @(negedge core_clk);
        #1;
      end while (!(axi_clk === 1'b0 && s_axi_wvalid === 1'b1 && s_wready === 1'b1));
      core_step();
      bw_data  = m.weight[CODES - 1][ANTENNAS - 1];
      bw_slot  = 7'($urandom);
      bw_first = 1'b0;
      bw_last  = 1'b1;
      bw_valid = 1'b1;
      core_step();
      if (s_bw_ready !== 1'b1)
        fail("bw_ready low inside a weight block");
      bw_valid    = 1'b0;
      weight_done = core_cycle;
      while (!req.done)
        axi_step();
      if (weight_done != req.accept_cycle + 1)
        fail($sformatf("bench: last weight beat taken %0d cycles after the scrambling write, not one",
                       weight_done - req.accept_cycle));
      $display("NOTE scrambling word committed %0d cycles after the last channel beat, %0d before the last weight beat",
               req.accept_cycle - chest_done, weight_done - req.accept_cycle);
      wait_bands();
    end
    finish_checks("config");
  endtask

  // --------------------------------------------------------------------------
  // Status flags and counters
  // --------------------------------------------------------------------------
  task automatic test_status();
    logic [31:0]  status;
    logic [31:0]  data;
    logic [127:0] e;
    band_record   r;
    smg_model     m;
    longint       write_cycle;
    longint       event_cycle;
    longint       offset [12];
    bit           flag   [12];

    e = random_entry(10, 16);
    e[0] = 1'b1;
    configure_slot(20, e);
    write_shift(8);

    read_reg(ADDR_STATUS, status);
    check_equal("STATUS after reset", status, 0);

    // an event in every core cycle while clears are written: the flag never reads 0
    fork
      begin
        stream_job flood;
        flood = new(20, 0);
        for (int b = 0; b < 200; b++)
          flood.add($urandom, 1'b1, 1'b0);
        run_chest(flood);
        exp_chest_lost += 199;
      end
      begin
        repeat (12) axi_step();
        for (int trial = 0; trial < 6; trial++) begin
          fork
            write_reg(ADDR_STATUS, 32'h1F);
            begin
              repeat (trial % 3) axi_step();
              read_reg(ADDR_STATUS, status);
            end
          join
          if (!status[FLAG_CHEST_LOST])
            fail($sformatf("CHEST_LOST flag reads 0 although an event came in every cycle (trial %0d)", trial));
          read_reg(ADDR_STATUS, status);
          if (!status[FLAG_CHEST_LOST])
            fail($sformatf("CHEST_LOST flag cleared by a clear that met an event (trial %0d)", trial));
        end
      end
    join
    repeat (10) core_step();
    read_reg(ADDR_CHEST_LOST, data);
    check_equal("CHEST_LOST after the flood", data, exp_chest_lost);

    // clear with no event
    write_reg(ADDR_STATUS, 32'h1F);
    read_reg(ADDR_STATUS, status);
    check_equal("STATUS after clear", status[4:0], 0);

    // single events at offsets around a clear: a later event is never lost
    for (int trial = 0; trial < 12; trial++) begin
      chest_beat($urandom, 20, 1'b1, 1'b0, event_cycle);
      exp_chest_lost++;
      repeat (10) core_step();
      read_reg(ADDR_STATUS, status);
      if (!status[FLAG_CHEST_LOST])
        fail("CHEST_LOST flag not set by its event");
      event_cycle = -1;
      fork
        axi_write(ADDR_STATUS, 32'h01, 4'hF, 0, 0, write_cycle);
        begin
          repeat (trial) core_step();
          chest_beat($urandom, 20, 1'b1, 1'b0, event_cycle);
          exp_chest_lost++;
        end
      join
      repeat (10) core_step();
      read_reg(ADDR_STATUS, status);
      offset[trial] = event_cycle - write_cycle;
      flag[trial]   = status[FLAG_CHEST_LOST];
    end
    for (int i = 0; i < 12; i++)
      for (int j = 0; j < 12; j++)
        if (offset[j] > offset[i] && flag[i] && !flag[j])
          fail($sformatf("event %0d cycles after the clear lost, one %0d cycles after kept", offset[j], offset[i]));
    for (int i = 0; i < 12; i++)
      $display("NOTE clear trial: event %0d cycles after the clear write, flag %0d", offset[i], flag[i]);

    // weight block errors: last too early, then first again
    m = new_model(0);
    begin
      stream_job early;
      stream_job broken;
      early = weight_block(20, m, 0, 0, 100);
      early.last[99] = 1'b1;
      run_bw(early);
      exp_weight_lost++;
      broken = weight_block(20, m, 0, 0, 40);
      run_bw(broken);
    end

    // blocks of a disabled slot: skipped once both are in
    fork
      send_weights(21, m, 0);
      send_chest(21, m, 0);
    join
    exp_weight_lost++;
    exp_chest_lost++;
    exp_slot_skipped++;
    repeat (50) core_step();

    // a full update with saturation and a held band
    m = new_model(0);
    ready_mode = 2;
    full_update(20, m, 0, 1'b0, r);
    repeat (50) core_step();
    read_reg(ADDR_STATUS, status);
    if (!status[18])
      fail("STATUS band busy not set while an update has pairs still to send");
    repeat (550) core_step();
    read_reg(ADDR_STATUS, status);
    if (!status[16])
      fail("STATUS update running not set during a full update");
    while (!band_valid)
      core_step();
    repeat (3000) core_step();
    read_reg(ADDR_STATUS, status);
    if (!status[18])
      fail("STATUS band busy not set while band_ready is held low");
    ready_mode = 0;
    wait_bands();
    repeat (20) core_step();
    read_reg(ADDR_STATUS, status);
    check_equal("STATUS running bits after the band", status[18:16], 0);

    // single-beam running, then a refusal
    beam_update(20, 0, 0, 1'b0, r);
    repeat (20) core_step();
    read_reg(ADDR_STATUS, status);
    if (!status[17] && r.remaining > 0)
      fail("STATUS single-beam running not set during a single-beam update");
    wait_bands();
    beam_update(21, 0, 0, 1'b0, r);
    repeat (50) core_step();

    read_reg(ADDR_STATUS, status);
    check_equal("STATUS flags", status[4:0], 5'b11011);
    check_counters("status");
    write_reg(ADDR_STATUS, 32'h0);
    read_reg(ADDR_STATUS, status);
    check_equal("STATUS flags after a write of 0", status[4:0], 5'b11011);
    write_reg(ADDR_STATUS, 32'h12);
    read_reg(ADDR_STATUS, status);
    check_equal("STATUS flags after clearing two", status[4:0], 5'b01001);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    read_reg(ADDR_STATUS, status);
    check_equal("STATUS after clearing all", status, 0);

    // WEIGHT_LOST, one event per cycle
    begin
      stream_job flood;
      flood = new(20, 0);
      for (int b = 0; b < 300; b++)
        flood.add(32'(b), 1'b1, 1'b0);
      run_bw(flood);
      exp_weight_lost += flood.data.size() - 1;
    end
    repeat (10) core_step();
    read_reg(ADDR_WEIGHT_LOST, data);
    check_equal("WEIGHT_LOST after a flood", data, exp_weight_lost);

    // a first beat that is also a last beat loses two blocks at once: the
    // one it breaks and itself
    bw_beat_last(20);
    exp_weight_lost += 2;
    repeat (10) core_step();
    read_reg(ADDR_WEIGHT_LOST, data);
    check_equal("WEIGHT_LOST after two blocks lost at one beat", data, exp_weight_lost);

    // SAT_ENTRIES beyond 0x4000: 16-code updates at full scale and shift 0,
    // back to back, until the expected count passes that value
    begin
      smg_model saturating [$];
      int       projected;
      write_shift(0);
      configure_slot(26, random_entry(16, 16));
      projected = exp_sat_entries;
      while (projected < 16'h4000) begin
        m = new_model(1);
        r = expect_full(26, m);
        projected += r.saturated_entries(0);
        saturating.push_back(m);
      end
      fork
        foreach (saturating[u])
          send_weights(26, saturating[u], 0);
        foreach (saturating[u])
          send_chest(26, saturating[u], 0);
      join
      wait_bands();
      repeat (10) core_step();
      $display("NOTE %0d saturating updates, SAT_ENTRIES expected %0d", saturating.size(), exp_sat_entries);
      read_reg(ADDR_SAT_ENTRIES, data);
      check_equal("SAT_ENTRIES beyond 0x4000", data, exp_sat_entries);
    end

    // CHEST_LOST taken to saturation; its flag is still set by every event
    begin
      stream_job flood;
      flood = new(20, 0);
      for (int b = 0; b < 65536 - exp_chest_lost; b++)
        flood.add(32'(b), 1'b1, 1'b0);
      run_chest(flood);
      exp_chest_lost += flood.data.size() - 1;
    end
    repeat (10) core_step();
    read_reg(ADDR_CHEST_LOST, data);
    check_equal("CHEST_LOST at saturation", data, 16'hFFFF);
    write_reg(ADDR_STATUS, 32'h01);
    chest_beat(32'd0, 20, 1'b1, 1'b0, event_cycle);
    chest_beat(32'd0, 20, 1'b1, 1'b0, event_cycle);
    exp_chest_lost += 2;
    repeat (10) core_step();
    read_reg(ADDR_STATUS, status);
    check_equal("CHEST_LOST flag set by an event at saturation", status[FLAG_CHEST_LOST], 1);
    finish_checks("status");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    band_record   r;
    smg_model     m;
    smg_model     lost;
    logic [127:0] entry_before;
    int           edge_index;

    configure_slot(40, random_entry(8, 16));
    configure_slot(41, random_entry(8, 16));
    entry_before = cfg_entry[40];

    // a complete update, so that the counters are not zero
    m = new_model(0);
    full_update(41, m, 0, 1'b0, r);
    wait_bands();

    // reset at beat 600 of a channel block, with its weight set already in
    lost = new_model(0);
    send_weights(40, lost, 0);
    send_chest(40, lost, 0, 600);
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);

    // the rest of the broken block is offered at once, taken and dropped
    chest_data  = lost.chan[600 / 128][600 % 128];
    chest_slot  = 7'($urandom);
    chest_first = 1'b0;
    chest_last  = 1'b0;
    chest_valid = 1'b1;
    for (edge_index = 1; edge_index <= FIRST_ACCEPT_EDGE; edge_index++) begin
      core_step();
      if (edge_index == FIRST_ACCEPT_EDGE - 1)
        core_quiet = 1'b0;
      if (edge_index < FIRST_ACCEPT_EDGE && s_chest_ready === 1'b1)
        fail($sformatf("chest port accepted at rising edge %0d after core reset", edge_index));
    end
    if (s_chest_ready !== 1'b1)
      fail("chest port not accepting at the first allowed edge after core reset");
    while (s_chest_ready !== 1'b1)
      core_step();
    chest_valid = 1'b0;
    run_chest(chest_block(40, lost, 0, 601, 423));
    exp_chest_lost = 1;
    repeat (3000) core_step();
    check_counters("after core reset at beat 600");
    for (int j = 0; j < 4; j++)
      expect_reg(ADDR_ENTRY + 12'(16 * 40 + 4 * j), entry_before[32 * j +: 32]);

    // the next complete block gives its band
    m = new_model(0);
    full_update(40, m, 0, 1'b0, r);
    wait_bands();
    check_counters("after the block that followed the reset");

    // reset between blocks while an update runs; first access at once
    m = new_model(0);
    full_update(41, m, 0, 1'b0, r);
    repeat (1500) core_step();
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
    m = new_model(0);
    r = expect_full(40, m);
    core_first_access(m, 40);
    wait_bands();
    check_counters("after core reset between blocks");

    // reset while a band streams; single-beam refused until the next full update
    m = new_model(0);
    full_update(41, m, 0, 1'b0, r);
    wait_beats(r, 20);
    core_reset_pulse();
    repeat (20) core_step();
    beam_update(41, 0, 0, 1'b0, r);
    if (r != null)
      fail("bench expected a refusal after core reset");
    repeat (50) core_step();
    check_counters("after core reset during a band");
    m = new_model(0);
    full_update(41, m, 0, 1'b0, r);
    wait_bands();
    finish_checks("core reset");
  endtask

  // --------------------------------------------------------------------------
  // AXI reset alone
  // --------------------------------------------------------------------------
  task automatic test_axi_reset();
    band_record  r;
    smg_model    m;
    logic [31:0] data;
    int          dropped;

    // during a configuration fetch, in each core cycle of the transfer: the
    // update runs on the whole old entry, or does not start and is skipped
    for (int trial = 0; trial < 4; trial++) begin
      int cs;
      cs = 50 + trial;
      write_shift(20);
      configure_slot(cs, random_entry(12, 16));
      m = new_model(0);
      r = full_record(cs, m);
      r.optional_update = 1'b1;
      expq.push_back(r);
      send_weights(cs, m, 0);
      fork
        send_chest(cs, m, 0);
        begin
          // from three beats before the last one to a few cycles after it
          while (!(chest_jobs.size() > 0 && chest_jobs[0].sent >= 1020))
            core_step();
          repeat (2 * trial + int'(seed % 2)) core_step();
          axi_reset_pulse();
        end
      join
      wait_required(dropped);
      read_reg(ADDR_SLOT_SKIPPED, data);
      if (dropped > 0) begin
        exp_slot_skipped++;
        $display("NOTE AXI reset trial %0d: update not started", trial);
      end else begin
        $display("NOTE AXI reset trial %0d: update ran on its captured entry", trial);
      end
      check_equal("SLOT_SKIPPED after AXI reset at the fetch", data, exp_slot_skipped);
      expect_reg(ADDR_CONTROL, 32'd20);
      expect_reg(ADDR_ENTRY + 12'(16 * cs), 32'd0);
      check_counters($sformatf("AXI reset trial %0d", trial));

      // a core reset alone between trials
      core_reset_pulse();
    end

    // a full update keeps running through an AXI reset
    write_shift(20);
    configure_slot(58, random_entry(12, 16));
    m = new_model(0);
    full_update(58, m, 0, 1'b0, r);
    repeat (200) core_step();
    axi_reset_pulse();
    wait_bands();
    check_counters("after AXI reset during an update");

    // during a status read, in each core cycle of the transfer
    for (int trial = 0; trial < 4; trial++) begin
      longint accept_cycle;
      fork
        axi_read(trial < 2 ? ADDR_FULL_DONE : ADDR_STATUS, data, accept_cycle);
        begin
          while (!s_axi_arvalid)
            core_step();
          repeat (trial) core_step();
          axi_reset_begin();
          axi_reset_end(AXI_RESET_CYCLES);
        end
      join
      axi_first_access(ADDR_FULL_DONE, 32'(exp_full_done));
    end
    check_counters("after AXI resets during reads");

    // first cycle after an AXI reset: a read of the control register and a write
    axi_reset_begin();
    axi_reset_end(AXI_RESET_CYCLES);
    axi_first_access(ADDR_CONTROL, 32'd20);
    finish_checks("AXI reset");
  endtask

  // --------------------------------------------------------------------------
  // Resets at minimum length, alone and together, at random moments
  // --------------------------------------------------------------------------
  task automatic test_resets();
    band_record r;
    band_record next;
    smg_model   m;
    smg_model   next_model;
    int         kind;
    int         delay;
    int         dropped;

    for (int trial = 0; trial < 3; trial++) begin
      write_shift(20);
      configure_slot(64, random_entry(4, 16));
      m = new_model(0);
      r = expect_full(64, m);
      ready_mode    = 1;
      ready_percent = 70;
      kind  = (trial + int'(seed)) % 3;
      delay = $urandom_range(5000, 20);
      $display("NOTE reset trial %0d: kind %0d after %0d cycles", trial, kind, delay);

      // each reset is followed at once by an access on its ports
      fork
        send_weights(64, m, 10);
        send_chest(64, m, 10);
        begin
          repeat (delay) core_step();
          if ($urandom_range(1) != 0)
            core_step();
          case (kind)
            0: begin
              core_reset_begin();
              next_model = new_model(0);
              next = expect_full(64, next_model);
              core_reset_end(CORE_RESET_CYCLES);
              core_first_access(next_model, 64);
            end
            1: begin
              // the update runs on its captured entry, or it is skipped
              if (r.beats == 0)
                r.optional_update = 1'b1;
              axi_reset_begin();
              axi_reset_end(AXI_RESET_CYCLES);
              axi_first_access(ADDR_CONTROL, 32'd20);
            end
            default: begin
              // asserted together, released in either order
              axi_step();
              core_reset_begin();
              axi_reset_begin();
              prepare_slot(64, random_entry(4, 16));
              next_model = new_model(0);
              next = expect_full(64, next_model);
              fork
                begin
                  core_reset_end(CORE_RESET_CYCLES + ((seed % 2 == 0) ? 3 : 0));
                  core_first_access(next_model, 64);
                end
                begin
                  axi_reset_end(AXI_RESET_CYCLES + ((seed % 2 == 1) ? 2 : 0));
                  axi_first_access(ADDR_CONTROL, 32'd20);
                  write_shift(20);
                  write_slot(64);
                end
              join
            end
          endcase
        end
      join
      wait_required(dropped, 40000);
      if (dropped > 0)
        exp_slot_skipped++;
      ready_mode = 0;
      check_counters($sformatf("reset trial %0d", trial));

      // known state for the next trial
      core_reset_pulse();
    end
    write_shift(20);
    configure_slot(64, random_entry(4, 16));
    m = new_model(0);
    full_update(64, m, 0, 1'b0, r);
    finish_checks("resets");
  endtask

  // --------------------------------------------------------------------------
  // Table read port shared by the entry capture and AXI entry reads
  // --------------------------------------------------------------------------
  localparam int PORT_OFFSETS = 20;
  localparam int PORT_READS   = 6;
  localparam int PORT_SPAN    = 24;

  task automatic test_table_port();
    band_record   r;
    band_record   next;
    smg_model     m;
    smg_model     next_model;
    axi_request   reads [PORT_READS];
    int           read_slot [PORT_READS];
    int           read_word [PORT_READS];
    int           slots [5];
    int           cs;
    int           next_cs;
    int           last_beat_cycle;
    int           distance;
    bit           other_hit [PORT_SPAN + 1];
    bit           own_hit   [PORT_SPAN + 1];
    logic [127:0] e;
    logic [15:0]  word;
    bit           unique_value;

    // distinct entries and scrambling words, every slot enabled, so that a
    // capture of another carrier-slot's row gives another band
    write_shift(20);
    for (int c = 0; c < 72; c++) begin
      do begin
        e = random_entry(2, 4);
        unique_value = 1'b1;
        for (int d = 0; d < c; d++)
          if (cfg_entry[d] == e)
            unique_value = 1'b0;
      end while (!unique_value);
      write_entry(c, e);
    end
    for (int cso = 0; cso < 18; cso++) begin
      do begin
        word = 16'($urandom);
        unique_value = 1'b1;
        for (int d = 0; d < cso; d++)
          if (cfg_scramble[d] == word)
            unique_value = 1'b0;
      end while (!unique_value);
      write_scramble(cso, word);
    end
    write_enables({72{1'b1}});
    for (int d = 0; d <= PORT_SPAN; d++) begin
      other_hit[d] = 1'b0;
      own_hit[d]   = 1'b0;
    end

    // Every block is held back at its last channel beat. The next block is
    // sent while the previous update computes, so the engine is idle when
    // the last beat arrives and the capture follows it within a few cycles.
    slots = '{2, 19, 38, 53, 67};
    cs = slots[0];
    m  = new_model(0);
    r  = expect_full(cs, m);
    fork
      send_weights(cs, m, 0);
      send_chest(cs, m, 0, 1023);
    join

    // Reads of other slots alternate with reads of the slot being updated,
    // one every ten core cycles. The last beat moves by one core cycle per
    // update, so each read kind meets the capture in every core-cycle phase.
    // Jobs are queued 1 ns after the edge at which the drivers look for them,
    // so that each driver takes its job at its next edge whatever the order
    // of the processes.
    for (int offset = 0; offset < PORT_OFFSETS; offset++) begin
      axi_step();
      #1;
      for (int i = 0; i < PORT_READS; i++) begin
        if (i % 2 == 1) begin
          read_slot[i] = cs;
        end else begin
          do read_slot[i] = $urandom_range(71); while (read_slot[i] == cs);
        end
        read_word[i] = $urandom_range(3);
        reads[i] = new(ADDR_ENTRY + 12'(16 * read_slot[i] + 4 * read_word[i]), 32'd0, 4'h0, 0, 0);
        read_jobs.push_back(reads[i]);
      end
      repeat (offset) core_step();
      #1;
      run_chest(chest_block(cs, m, 0, 1023, 1));
      last_beat_cycle = int'(last_chest_cycle);
      foreach (reads[i])
        while (!reads[i].done)
          axi_step();

      // read data, and its data edge (two AXI edges after AR) against the last beat
      foreach (reads[i]) begin
        if (reads[i].data !== cfg_entry[read_slot[i]][32 * read_word[i] +: 32])
          fail($sformatf("ENTRY[%0d] word %0d read during the capture of slot %0d gives %08h, expected %08h",
                         read_slot[i], read_word[i], cs, reads[i].data,
                         cfg_entry[read_slot[i]][32 * read_word[i] +: 32]));
        distance = int'(reads[i].accept_cycle) + 4 - last_beat_cycle;
        if (distance >= 0 && distance <= PORT_SPAN) begin
          if (read_slot[i] == cs)
            own_hit[distance] = 1'b1;
          else
            other_hit[distance] = 1'b1;
        end
      end

      // blocks of the next update while this one computes
      if (offset < PORT_OFFSETS - 1) begin
        next_cs    = slots[(offset + 1) % 5];
        next_model = new_model(0);
        next       = expect_full(next_cs, next_model);
        fork
          send_weights(next_cs, next_model, 0);
          send_chest(next_cs, next_model, 0, 1023);
        join
      end
      wait_beats(r, PAIRS);
      r  = next;
      cs = next_cs;
      m  = next_model;
    end

    // The sweep must have put a data edge of each kind at every distance
    // from the last beat, or the capture may have missed some phases.
    for (int d = 0; d <= PORT_SPAN; d++)
      if (!other_hit[d] || !own_hit[d])
        fail($sformatf("bench: no %s-slot read data edge %0d core cycles after the last beat",
                       other_hit[d] ? "own" : "other", d));
    finish_checks("table port");
  endtask

  // --------------------------------------------------------------------------
  // Several tests in one run
  // --------------------------------------------------------------------------
  // Tests named together (+test=a,b) run in turn, with both resets at their
  // minimum length between them, since a design has at most twelve runs.
  task automatic restart_both();
    wait_bands();
    ready_mode = 0;
    repeat (20) core_step();
    fork
      core_reset_pulse();
      axi_reset_pulse();
    join
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  task automatic run_test(string name);
    $display("NOTE test %s", name);
    case (name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "beams":      test_beams();
      "weights":    test_weights();
      "lost_block": test_lost_block();
      "codes":      test_codes();
      "lost_order": test_lost_order();
      "lost_both":  test_lost_both();
      "lost_reset": test_lost_reset();
      "lost_marks": test_lost_marks();
      "config": begin
        test_config();
        test_table_port();
      end
      "status":     test_status();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "resets":     test_resets();
      "table_port": test_table_port();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    longint limit_cycles;

    errors        = 0;
    core_cycle    = 0;
    checks_on     = 1'b0;
    core_quiet    = 1'b1;
    axi_quiet     = 1'b1;
    chest_abort   = 1'b0;
    bw_abort      = 1'b0;
    axi_abort     = 1'b0;
    gram_lanes    = 0;
    ready_mode    = 0;
    ready_percent = 100;
    worst_full_cycles = 0;
    worst_beam_cycles = 0;
    last_chest_cycle  = -1;
    last_bw_cycle     = -1;
    optional_dropped  = 0;
    full_done_seen    = 0;
    beam_done_seen    = 0;
    last_done         = null;
    prev_band_valid   = 1'b0;
    prev_band_ready   = 1'b0;

    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    chest_data    = '0;
    chest_valid   = 1'b0;
    chest_slot    = '0;
    chest_first   = 1'b0;
    chest_last    = 1'b0;
    bw_data       = '0;
    bw_valid      = 1'b0;
    bw_slot       = '0;
    bw_code       = '0;
    bw_single     = 1'b0;
    bw_first      = 1'b0;
    bw_last       = 1'b0;
    band_ready    = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    clear_config_shadow();
    clear_core_expectations();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // watchdog
    limit_cycles = 400000;
    fork
      begin
        #(period_ns * limit_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
        finish_run();
      end
    join_none

    power_up();
    begin
      string rest;
      string name;
      int    comma;
      bit    first_test;
      rest = test_name;
      first_test = 1'b1;
      while (rest.len() > 0) begin
        comma = -1;
        for (int i = 0; i < rest.len() && comma < 0; i++)
          if (rest.getc(i) == ",")
            comma = i;
        if (comma < 0) begin
          name = rest;
          rest = "";
        end else begin
          name = rest.substr(0, comma - 1);
          rest = rest.substr(comma + 1, rest.len() - 1);
        end
        if (!first_test)
          restart_both();
        first_test = 1'b0;
        run_test(name);
      end
    end
    $display("NOTE %0d full and %0d single-beam bands checked, %0d optional updates not run, %0d cycles",
             full_done_seen, beam_done_seen, optional_dropped, core_cycle);
    finish_run();
  end

endmodule
