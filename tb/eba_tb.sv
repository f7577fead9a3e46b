// Zither-EBA top-level testbench: drivers, port checks and the runs selected by +test=NAME
`timescale 1ns/1ps

module eba_tb;
  import eba_model_pkg::*;

  // ---------------------------------------------------------------------------
  // clocks

  localparam real FABRIC_PERIOD = 2.5;

  real core_period = 1.111;
  real core_high;
  real core_low;
  real reset_ns;
  logic core_clk;
  logic fabric_clk;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    fabric_clk = 0;
    #0.37;
    forever begin
      #(FABRIC_PERIOD / 2.0) fabric_clk = 1;
      #(FABRIC_PERIOD / 2.0) fabric_clk = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // design under test

  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  logic         ing_valid;
  wire          ing_ready;
  logic [255:0] ing_data;
  logic         ing_last;
  logic [7:0]   ing_peer;
  logic [15:0]  ing_tag;
  logic [6:0]   ing_len;

  wire          crd_valid;
  wire  [7:0]   crd_peer;
  wire  [3:0]   crd_count;

  wire          egr_valid;
  logic         egr_ready;
  wire  [255:0] egr_data;
  wire          egr_last;
  wire          egr_evict;
  wire          egr_ecc_err;
  wire  [8:0]   egr_slot;
  wire  [7:0]   egr_peer;
  wire  [15:0]  egr_tag;
  wire  [6:0]   egr_len;
  wire  [2:0]   egr_epoch;

  logic         rel_valid;
  wire          rel_ready;
  logic [8:0]   rel_slot;
  logic [7:0]   rel_peer;

  wire          ntf_valid;
  logic         ntf_ready;
  wire          ntf_evicted;
  wire  [8:0]   ntf_slot;
  wire  [7:0]   ntf_peer;
  wire  [15:0]  ntf_tag;
  wire  [6:0]   ntf_len;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  eba_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .ing_peer      (ing_peer),
    .ing_tag       (ing_tag),
    .ing_len       (ing_len),
    .crd_valid     (crd_valid),
    .crd_peer      (crd_peer),
    .crd_count     (crd_count),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_evict     (egr_evict),
    .egr_ecc_err   (egr_ecc_err),
    .egr_slot      (egr_slot),
    .egr_peer      (egr_peer),
    .egr_tag       (egr_tag),
    .egr_len       (egr_len),
    .egr_epoch     (egr_epoch),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_slot      (rel_slot),
    .rel_peer      (rel_peer),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_evicted   (ntf_evicted),
    .ntf_slot      (ntf_slot),
    .ntf_peer      (ntf_peer),
    .ntf_tag       (ntf_tag),
    .ntf_len       (ntf_len),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // run state

  string test_name;
  int seed;
  eba_model model;
  eba_random core_rng;
  eba_random test_rng;
  eba_random fabric_rng;
  int bench_errors;
  // errors of the models of the earlier runs in a list
  int earlier_model_errors;
  longint cyc;
  longint fcyc;
  longint watchdog_cycles;
  bit finishing;
  bit trace;
  bit ahb_busy;
  // outcomes of the reset sweep by reset: write OKAY, ERROR, cut; read OKAY, ERROR, cut
  int sweep_outcome[3][6];
  int ahb_wait_max_table;
  int ahb_wait_max_other;

  // last transfers seen, for the directed phases that time one event against another
  longint last_second_cyc;
  int last_second_tag;
  longint last_rel_cyc;
  longint last_notice_cyc;
  int last_notice_slot;
  int last_notice_tag;
  // grant and credit words of two watched peers in consecutive cycles
  int watch_word_peer[2];
  longint prev_word_cyc;
  int prev_word_peer;
  int words_back_to_back_same;
  int words_back_to_back_pair;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("%0t ERROR bench: %s", $time, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + earlier_model_errors + (model == null ? 0 : model.errors);
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // core reset as seen at the core edges
  //   0 before the first reset, 1 running, 2 first edges of a reset (transfers ignored),
  //   3 reset or table clear (every core port quiet)

  int core_phase;
  bit core_low_seen;
  longint core_assert_edge;
  longint core_release_edge;
  longint ready_deadline;
  bit ing_ready_seen;
  // first cycle with ing_ready high after the last core reset
  longint ing_ready_cyc;
  bit rel_ready_seen;
  int core_resets;

  // fabric reset as seen at the fabric edges, with the same phases
  int fabric_phase;
  bit fabric_low_seen;
  longint fabric_assert_edge;
  longint fabric_release_edge;

  // ---------------------------------------------------------------------------
  // sender (link layer)

  typedef struct {
    int peer;
    int len;
    bit first_last;
    bit second_last;
    bit single;
    bit use_credit;
  } special_t;

  bit snd_on;
  int snd_gap_pct;
  int snd_len_min;
  int snd_len_max;
  int snd_peers[$];
  int snd_balance[PEERS];
  int snd_started;
  int snd_limit;
  int snd_next_tag;
  special_t snd_special[$];
  int snd_frame_burst;
  bit junk_on;

  bit cur_active;
  bit cur_second;
  bit cur_single;
  bit cur_offering;
  logic [255:0] cur_beat0;
  logic [255:0] cur_beat1;
  int cur_peer;
  int cur_tag;
  int cur_len;
  bit cur_first_last;
  bit cur_second_last;

  // ---------------------------------------------------------------------------
  // matcher

  typedef struct {
    int slot;
    int peer;
    int tag;
    longint due;
  } release_t;

  int ntf_ready_pct;
  int rel_delay_min;
  int rel_delay_max;
  int rel_long_pct;
  int rel_long_min;
  int rel_long_max;
  bit matcher_hold;
  bit [3:0] hold_pools;
  int hold_peer;
  release_t rel_queue[$];
  release_t rel_held[$];
  release_t rel_forced[$];
  bit rel_offering;
  release_t rel_cur;

  // host
  int egr_ready_pct;

  // port history for the hold and order checks
  bit prev_ntf_stall;
  logic [42:0] prev_ntf_fields;
  bit prev_egr_stall;
  logic [299:0] prev_egr_fields;
  bit prev_egr_first_taken;
  bit prev_rel_taken;
  longint last_activity;

  // notices seen, for the runs that look at steering
  int notices_seen;
  int notice_pool_count[POOLS];
  int eviction_notices;

  // throughput windows: first beats taken at ingress and at egress
  bit measure_on;
  int ing_idle_cycles;
  int ing_stall_cycles;
  int rel_stall_cycles;
  int rel_idle_cycles;
  longint ing_first_cycles[$];
  longint egr_first_cycles[$];

  // ---------------------------------------------------------------------------
  // start-up

  initial begin
    core_rst_n = 1;
    fabric_rst_n = 1;
    scan_en = 0;
    scan_in = 0;
    ing_valid = 0;
    ing_data = 0;
    ing_last = 0;
    ing_peer = 0;
    ing_tag = 0;
    ing_len = 0;
    egr_ready = 0;
    rel_valid = 0;
    rel_slot = 0;
    rel_peer = 0;
    ntf_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    cyc = 0;
    fcyc = 0;
    bench_errors = 0;
    finishing = 0;
    core_phase = 0;
    core_low_seen = 0;
    core_assert_edge = NEVER;
    core_release_edge = NEVER;
    ready_deadline = NEVER;
    ing_ready_seen = 0;
    ing_ready_cyc = NEVER;
    rel_ready_seen = 0;
    core_resets = 0;
    fabric_phase = 0;
    fabric_low_seen = 0;
    fabric_assert_edge = NEVER;
    fabric_release_edge = NEVER;
    snd_next_tag = 1;
    cur_active = 0;
    cur_second = 0;
    cur_single = 0;
    cur_offering = 0;
    for (int p = 0; p < PEERS; p++) snd_balance[p] = 0;
    rel_offering = 0;
    prev_ntf_stall = 0;
    prev_egr_stall = 0;
    prev_egr_first_taken = 0;
    prev_rel_taken = 0;
    last_activity = 0;
    ahb_busy = 0;
    ahb_wait_max_table = 0;
    ahb_wait_max_other = 0;
    answer_max_table_ns = 0.0;
    answer_max_other_ns = 0.0;
    accesses_in_clear = 0;
    access_address_cyc = NEVER;
    access_reset_count = 0;
    access_core_reset = 0;
    last_second_cyc = NEVER;
    last_second_tag = -1;
    last_rel_cyc = NEVER;
    last_notice_cyc = NEVER;
    last_notice_slot = -1;
    last_notice_tag = -1;
    earlier_model_errors = 0;
    watchdog_cycles = 200000;
    run_defaults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model = new();
    core_rng = new(seed * 3 + 1);
    test_rng = new(seed * 5 + 2);
    fabric_rng = new(seed * 7 + 3);
    reset_ns = 16.0 * core_period;
    if (reset_ns < 8.0 * FABRIC_PERIOD) reset_ns = 8.0 * FABRIC_PERIOD;
    $display("run %s seed %0d core period %0.3f ns, reset pulse %0.3f ns", test_name, seed, core_period, reset_ns);

    run_test();
    finish_run();
  end

  // the sender, matcher and host as each run finds them
  function automatic void run_defaults();
    snd_on = 0;
    snd_gap_pct = 0;
    snd_len_min = 1;
    snd_len_max = 64;
    snd_started = 0;
    snd_limit = -1;
    snd_frame_burst = 0;
    junk_on = 1;
    ntf_ready_pct = 100;
    rel_delay_min = 0;
    rel_delay_max = 4;
    rel_long_pct = 0;
    rel_long_min = 0;
    rel_long_max = 0;
    matcher_hold = 0;
    hold_pools = 0;
    hold_peer = -1;
    egr_ready_pct = 100;
    notices_seen = 0;
    eviction_notices = 0;
    foreach (notice_pool_count[i]) notice_pool_count[i] = 0;
    measure_on = 0;
    watch_word_peer = '{-1, -1};
    prev_word_cyc = NEVER;
    prev_word_peer = -1;
    words_back_to_back_same = 0;
    words_back_to_back_pair = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // core side: monitors, model and drivers, once a core edge

  always @(posedge core_clk) begin
    cyc++;
    if (!finishing) begin
      track_core_reset();
      if (core_phase == 1) begin
        monitor_core();
        // evictions need room at egress and in the notice queue: the liveness rule counts cycles with both idle
        model.cycle(cyc, egr_valid !== 1'b1 && ntf_valid !== 1'b1);
      end else if (core_phase == 3) begin
        check_core_quiet();
      end
      if (core_phase == 1 || core_phase == 3) check_core_unknown();
      if (total_errors() >= 10 && !finishing) finish_run();
      if (cyc > watchdog_cycles) begin
        bench_error($sformatf("watchdog: run still going after %0d core cycles", cyc));
        finish_run();
      end
      drive_core();
    end
  end

  function automatic void track_core_reset();
    if (core_rst_n === 1'b0 && !core_low_seen) begin
      core_low_seen = 1;
      core_assert_edge = cyc;
      core_release_edge = NEVER;
      core_phase = 2;
      core_resets++;
      model.core_reset_start(cyc);
      ing_ready_cyc = NEVER;
      reset_core_drivers();
    end else if (core_rst_n === 1'b1 && core_low_seen) begin
      core_low_seen = 0;
      core_release_edge = cyc;
      model.core_reset_release(cyc);
    end
    // two synchronizer stages and the output register
    if (core_phase == 2 && cyc >= core_assert_edge + 4) core_phase = 3;
    // the table clear takes 128 cycles after the reset ends
    if (core_phase == 3 && !core_low_seen && core_release_edge != NEVER && cyc > core_release_edge + 127) begin
      core_phase = 1;
      ready_deadline = core_release_edge + 128 + 24;
      ing_ready_seen = 0;
      ing_ready_cyc = NEVER;
      rel_ready_seen = 0;
      last_activity = cyc;
    end
  endfunction

  function automatic void check_core_quiet();
    if (ing_ready !== 1'b0 || rel_ready !== 1'b0 || egr_valid !== 1'b0 || ntf_valid !== 1'b0 || crd_valid !== 1'b0)
      bench_error($sformatf("core port active during the reset or the table clear: ing_ready %b rel_ready %b egr_valid %b ntf_valid %b crd_valid %b",
                            ing_ready, rel_ready, egr_valid, ntf_valid, crd_valid));
  endfunction

  function automatic void check_core_unknown();
    if ($isunknown({ing_ready, rel_ready, egr_valid, ntf_valid, crd_valid}))
      bench_error($sformatf("unknown control output: ing_ready %b rel_ready %b egr_valid %b ntf_valid %b crd_valid %b",
                            ing_ready, rel_ready, egr_valid, ntf_valid, crd_valid));
    if (egr_valid === 1'b1 && $isunknown({egr_last, egr_evict, egr_ecc_err, egr_slot, egr_peer, egr_tag, egr_len, egr_epoch}))
      bench_error("unknown egress sideband while egr_valid is high");
    if (ntf_valid === 1'b1 && $isunknown({ntf_evicted, ntf_slot, ntf_peer, ntf_tag, ntf_len}))
      bench_error("unknown notice fields while ntf_valid is high");
    if (crd_valid === 1'b1 && $isunknown({crd_peer, crd_count}))
      bench_error("unknown credit word while crd_valid is high");
  endfunction

  function automatic void monitor_core();
    bit rel_taken = rel_valid && rel_ready;
    bit ntf_taken = ntf_valid && ntf_ready;
    bit egr_taken = egr_valid && egr_ready;
    bit ing_taken = ing_valid && ing_ready;
    logic [42:0] ntf_fields = {ntf_evicted, ntf_slot, ntf_peer, ntf_tag, ntf_len};
    logic [299:0] egr_fields = {egr_data, egr_last, egr_evict, egr_ecc_err, egr_slot, egr_peer, egr_tag, egr_len, egr_epoch};

    if (ing_ready === 1'b1 && !ing_ready_seen) ing_ready_cyc = cyc;
    if (ing_ready === 1'b1) ing_ready_seen = 1;
    if (rel_ready === 1'b1) rel_ready_seen = 1;
    if (cyc > ready_deadline && !(ing_ready_seen && rel_ready_seen)) begin
      bench_error("ing_ready or rel_ready still low 24 cycles after the table clear");
      ready_deadline = NEVER;
    end

    // credit words
    if (crd_valid === 1'b1) begin
      if (trace) $display("%0d crd peer %0d count %0d", cyc, crd_peer, crd_count);
      model.credit_word(cyc, crd_peer, crd_count);
      snd_balance[crd_peer] += crd_count;
      if (crd_peer == watch_word_peer[0] || crd_peer == watch_word_peer[1]) begin
        if (prev_word_cyc == cyc - 1 && prev_word_peer == crd_peer) words_back_to_back_same++;
        else if (prev_word_cyc == cyc - 1 && prev_word_peer >= 0) words_back_to_back_pair++;
        prev_word_cyc = cyc;
        prev_word_peer = crd_peer;
      end
      last_activity = cyc;
    end

    // releases
    if (prev_rel_taken && rel_ready === 1'b1) bench_error("rel_ready high in the cycle after a taken release");
    if (rel_taken) begin
      if (trace) $display("%0d rel slot %0d peer %0d", cyc, rel_slot, rel_peer);
      void'(model.release_taken(cyc, rel_slot, rel_peer));
      last_rel_cyc = cyc;
      last_activity = cyc;
    end
    prev_rel_taken = rel_taken;

    // notices
    if (prev_ntf_stall && (ntf_valid !== 1'b1 || ntf_fields !== prev_ntf_fields))
      bench_error("notice changed or withdrawn while ntf_ready was low");
    if (ntf_taken) begin
      if (trace) $display("%0d ntf evicted %0d slot %0d peer %0d tag %0d len %0d", cyc, ntf_evicted, ntf_slot, ntf_peer,
                          ntf_tag, ntf_len);
      model.notice(cyc, ntf_evicted, ntf_slot, ntf_peer, ntf_tag, ntf_len);
      if (!ntf_evicted) begin
        last_notice_cyc = cyc;
        last_notice_slot = ntf_slot;
        last_notice_tag = ntf_tag;
        notices_seen++;
        notice_pool_count[ntf_slot[8:7]]++;
        matcher_notice(ntf_slot, ntf_peer, ntf_tag);
      end else begin
        eviction_notices++;
      end
      last_activity = cyc;
    end
    prev_ntf_stall = ntf_valid === 1'b1 && ntf_ready !== 1'b1;
    prev_ntf_fields = ntf_fields;

    // egress
    if (prev_egr_stall && (egr_valid !== 1'b1 || egr_fields !== prev_egr_fields))
      bench_error("egress beat changed or withdrawn while egr_ready was low");
    if (prev_egr_first_taken && egr_valid !== 1'b1)
      bench_error("second egress beat not offered in the cycle after the first");
    if (egr_taken) begin
      if (trace) $display("%0d egr last %0d evict %0d ecc_err %0d slot %0d peer %0d tag %0d len %0d epoch %0d", cyc,
                          egr_last, egr_evict, egr_ecc_err, egr_slot, egr_peer, egr_tag, egr_len, egr_epoch);
      model.egress_beat(cyc, egr_data, egr_last, egr_evict, egr_ecc_err, egr_slot, egr_peer, egr_tag, egr_len,
                        egr_epoch);
      if (!egr_last && measure_on) egr_first_cycles.push_back(cyc);
      last_activity = cyc;
    end
    prev_egr_first_taken = egr_taken && !egr_last;
    prev_egr_stall = egr_valid === 1'b1 && egr_ready !== 1'b1;
    prev_egr_fields = egr_fields;

    if (measure_on && snd_on) begin
      if (ing_valid !== 1'b1) ing_idle_cycles++;
      else if (ing_ready !== 1'b1) ing_stall_cycles++;
      if (rel_valid !== 1'b1) rel_idle_cycles++;
      else if (rel_ready !== 1'b1) rel_stall_cycles++;
    end

    // ingress
    if (ing_taken) begin
      if (trace) $display("%0d ing last %0d peer %0d tag %0d len %0d", cyc, ing_last, ing_peer, ing_tag, ing_len);
      model.ingress_beat(cyc, ing_data, ing_last, ing_peer, ing_tag, ing_len);
      if (cur_second) begin
        last_second_cyc = cyc;
        last_second_tag = cur_tag;
      end
      if (measure_on && !cur_second) ing_first_cycles.push_back(cyc);
      last_activity = cyc;
    end

    // no transfer for a long time while work is waiting
    if ((model.busy() || ing_valid || rel_valid) && cyc - last_activity > 4000) begin
      bench_error("no progress at any port for 4000 cycles while work is waiting");
      last_activity = cyc;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // drivers

  function automatic void reset_core_drivers();
    special_t probe;
    release_t release_probe;
    cur_active = 0;
    cur_offering = 0;
    snd_on = 0;
    snd_special.delete();
    for (int p = 0; p < PEERS; p++) snd_balance[p] = 0;
    rel_queue.delete();
    rel_held.delete();
    rel_forced.delete();
    rel_offering = 0;
    prev_ntf_stall = 0;
    prev_egr_stall = 0;
    prev_egr_first_taken = 0;
    prev_rel_taken = 0;
    matcher_hold = 0;
    hold_pools = 0;
    hold_peer = -1;
    // a message and a release wait at the ports through the reset, so that each is taken in the
    // first cycle the block accepts it: the message has no credit and the slot is free
    probe.peer = 255;
    probe.len = 64;
    probe.first_last = 0;
    probe.second_last = 1;
    probe.single = 0;
    probe.use_credit = 0;
    snd_special.push_back(probe);
    release_probe.slot = core_rng.range(0, SLOTS - 1);
    release_probe.peer = core_rng.range(0, 255);
    release_probe.tag = -1;
    release_probe.due = cyc + 4;
    rel_forced.push_back(release_probe);
  endfunction

  function automatic logic [255:0] junk256();
    return junk_on ? core_rng.beat() : 256'b0;
  endfunction

  function automatic void drive_core();
    bit offer_now;
    // core phase 2: hold every handshake low for the first edges of a reset
    if (core_phase == 2) begin
      ing_valid <= 0;
      rel_valid <= 0;
      egr_ready <= 0;
      ntf_ready <= 0;
      return;
    end
    if (core_phase == 0) return;
    drive_sender();
    drive_matcher();
    egr_ready <= egr_ready_pct >= 100 ? 1'b1 : core_rng.percent(egr_ready_pct);
    ntf_ready <= ntf_ready_pct >= 100 ? 1'b1 : core_rng.percent(ntf_ready_pct);
  endfunction

  function automatic int pick_peer();
    int count = snd_peers.size();
    int start;
    if (count == 0) return -1;
    start = core_rng.range(0, count - 1);
    for (int i = 0; i < count; i++) begin
      int p = snd_peers[(start + i) % count];
      if (snd_balance[p] > 0) return p;
    end
    return -1;
  endfunction

  function automatic void start_message();
    special_t s;
    int p;
    if (snd_frame_burst > 0) begin
      // a first beat with ing_last high, dropped alone
      snd_frame_burst--;
      cur_peer = core_rng.range(0, 255);
      cur_len = core_rng.range(0, 127);
      cur_first_last = 1;
      cur_second_last = 1;
      cur_single = 1;
    end else if (snd_special.size() != 0) begin
      s = snd_special.pop_front();
      cur_peer = s.peer;
      cur_len = s.len;
      cur_first_last = s.first_last;
      cur_second_last = s.second_last;
      cur_single = s.single;
      if (s.use_credit && snd_balance[s.peer] > 0) snd_balance[s.peer]--;
    end else begin
      if (!snd_on || (snd_limit >= 0 && snd_started >= snd_limit)) return;
      p = pick_peer();
      if (p < 0) return;
      snd_balance[p]--;
      snd_started++;
      cur_peer = p;
      cur_len = core_rng.range(snd_len_min, snd_len_max);
      cur_first_last = 0;
      cur_second_last = 1;
      cur_single = 0;
    end
    cur_tag = snd_next_tag & 16'hffff;
    snd_next_tag++;
    cur_beat0 = core_rng.beat();
    cur_beat1 = core_rng.beat();
    cur_active = 1;
    cur_second = 0;
    cur_offering = 0;
  endfunction

  function automatic void drive_sender();
    if (ing_valid === 1'b1 && ing_ready === 1'b1 && cur_offering) begin
      cur_offering = 0;
      if (!cur_second && !cur_single) cur_second = 1;
      else cur_active = 0;
    end
    if (!cur_active) start_message();
    if (cur_active && !cur_offering) begin
      if (core_phase == 3 || snd_gap_pct == 0 || !core_rng.percent(snd_gap_pct)) cur_offering = 1;
    end
    ing_valid <= cur_offering;
    if (cur_offering && !cur_second) begin
      ing_data <= cur_beat0;
      ing_last <= cur_first_last;
      ing_peer <= cur_peer;
      ing_tag <= cur_tag;
      ing_len <= cur_len;
    end else if (cur_offering) begin
      // the header is read with the first beat only
      ing_data <= cur_beat1;
      ing_last <= cur_second_last;
      ing_peer <= core_rng.range(0, 255);
      ing_tag <= core_rng.range(0, 65535);
      ing_len <= core_rng.range(0, 127);
    end else if (junk_on) begin
      ing_data <= junk256();
      ing_last <= core_rng.range(0, 1);
      ing_peer <= core_rng.range(0, 255);
      ing_tag <= core_rng.range(0, 65535);
      ing_len <= core_rng.range(0, 127);
    end
  endfunction

  function automatic int release_delay();
    if (rel_long_pct > 0 && core_rng.percent(rel_long_pct)) return core_rng.range(rel_long_min, rel_long_max);
    return core_rng.range(rel_delay_min, rel_delay_max);
  endfunction

  function automatic void queue_release(release_t r);
    int i = rel_queue.size();
    while (i > 0 && rel_queue[i - 1].due > r.due) i--;
    rel_queue.insert(i, r);
  endfunction

  function automatic void matcher_notice(int slot, int peer, int tag);
    release_t r;
    r.slot = slot;
    r.peer = peer;
    r.tag = tag;
    r.due = 0;
    if (matcher_hold || hold_pools[slot >> 7]) begin
      rel_held.push_back(r);
      return;
    end
    r.due = cyc + release_delay();
    queue_release(r);
  endfunction

  function automatic void drive_matcher();
    if (rel_valid === 1'b1 && rel_ready === 1'b1 && rel_offering) rel_offering = 0;
    if (!rel_offering) begin
      if (rel_forced.size() != 0 && rel_forced[0].due <= cyc) begin
        rel_cur = rel_forced.pop_front();
        rel_offering = 1;
      end else begin
        for (int i = 0; i < rel_queue.size(); i++) begin
          if (rel_queue[i].due > cyc) break;
          if (rel_queue[i].peer == hold_peer) continue;
          rel_cur = rel_queue[i];
          rel_queue.delete(i);
          rel_offering = 1;
          break;
        end
      end
    end
    rel_valid <= rel_offering;
    if (rel_offering) begin
      rel_slot <= rel_cur.slot;
      rel_peer <= rel_cur.peer;
    end else if (junk_on) begin
      rel_slot <= core_rng.range(0, SLOTS - 1);
      rel_peer <= core_rng.range(0, 255);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // fabric side: reset tracking and the AHB response checks

  bit prev_hresp_first;

  always @(posedge fabric_clk) begin
    fcyc++;
    if (!finishing) begin
      if (fabric_rst_n === 1'b0 && !fabric_low_seen) begin
        fabric_low_seen = 1;
        fabric_assert_edge = fcyc;
        fabric_release_edge = NEVER;
        fabric_phase = 2;
      end else if (fabric_rst_n === 1'b1 && fabric_low_seen) begin
        fabric_low_seen = 0;
        fabric_release_edge = fcyc;
      end
      if (fabric_phase == 2 && fcyc >= fabric_assert_edge + 3) fabric_phase = 3;
      if (fabric_phase == 3 && !fabric_low_seen) fabric_phase = 1;
      if (fabric_phase == 2) prev_hresp_first = 0;
      if (fabric_phase == 3) begin
        // the slave sits idle while the fabric reset is on
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          bench_error($sformatf("AHB slave not idle during the fabric reset: hreadyout %b hresp %b", ahb_hreadyout,
                                ahb_hresp));
        prev_hresp_first = 0;
      end
      if (fabric_phase == 1) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          bench_error($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        // ERROR takes two cycles: hresp with hreadyout low, then with hreadyout high
        if (prev_hresp_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          bench_error("ERROR response not completed in its second cycle");
        if (!prev_hresp_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          bench_error("ERROR response without its first cycle");
        prev_hresp_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  // every access is answered within 150 core cycles plus 8 fabric cycles of its address phase
  function automatic real ahb_answer_bound_ns();
    return 150.0 * core_period + 8.0 * FABRIC_PERIOD;
  endfunction

  function automatic bit is_peer_addr(logic [11:0] addr);
    return addr >= REG_PEER_BASE && addr < REG_PEER_BASE + 12'h400;
  endfunction

  function automatic string response(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string reset_name(int which);
    if (which == 0) return "core";
    if (which == 1) return "fabric";
    return "both";
  endfunction

  function automatic string direction(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic bit is_table_access(logic [11:0] addr, bit write);
    return is_peer_addr(addr) || (write && addr == REG_RECLAIM);
  endfunction

  task automatic ahb_lock();
    while (ahb_busy) @(posedge fabric_clk);
    ahb_busy = 1;
  endtask

  // The test threads drive the bus 100 ps after a fabric edge, and read the slave's outputs at
  // the edge itself, so that neither side races the other.
  localparam real DRIVE_DELAY = 0.1;

  logic        seen_hreadyout;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;

  // the last transfer: core cycle of its address phase, the model's reset count then, and
  // whether a core reset was asserted before its answer
  longint      access_address_cyc;
  int          access_reset_count;
  bit          access_core_reset;
  event        address_phase;
  real         answer_max_table_ns;
  real         answer_max_other_ns;
  int          accesses_in_clear;

  task automatic fabric_edge();
    @(posedge fabric_clk);
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    #(DRIVE_DELAY);
  endtask

  // one transfer; with align the address phase starts after the next fabric edge, else at once
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted, input bit bounded = 1, input bit align = 1);
    real address_ns, answer_ns;
    error = 0;
    aborted = 0;
    waits = 0;
    rdata = 0;
    if (align) fabric_edge();
    if (fabric_rst_n !== 1'b1) begin
      aborted = 1;
      return;
    end
    if (align && seen_hreadyout !== 1'b1 && fabric_phase == 1) bench_error("hreadyout low with no transfer in progress");
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = fabric_rng.next32();
    fabric_edge();
    address_ns = $realtime - DRIVE_DELAY;
    access_address_cyc = cyc;
    access_reset_count = model.reset_count;
    -> address_phase;
    // the write data stays on the bus through the data phase, even if a reset cuts it short
    ahb_hwdata = wdata;
    if (fabric_rst_n !== 1'b1) begin
      ahb_idle();
      aborted = 1;
      return;
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = fabric_rng.next32();
    ahb_hwrite = fabric_rng.next32() & 1;
    forever begin
      fabric_edge();
      if (fabric_rst_n !== 1'b1 || fabric_low_seen) begin
        ahb_idle();
        aborted = 1;
        return;
      end
      if (seen_hreadyout === 1'b1) break;
      waits++;
      if (waits > 1000) begin
        bench_error($sformatf("AHB access to 0x%03h never completed", addr));
        ahb_idle();
        aborted = 1;
        return;
      end
    end
    rdata = seen_hrdata;
    error = seen_hresp;
    answer_ns = $realtime - DRIVE_DELAY;
    access_core_reset = model.reset_count != access_reset_count;
    if (trace) $display("%0d ahb %s 0x%03h data 0x%08h resp %0d waits %0d", cyc, write ? "write" : "read", addr,
                        write ? wdata : rdata, error, waits);
    if (bounded) begin
      if (is_table_access(addr, write)) begin
        if (waits > ahb_wait_max_table) ahb_wait_max_table = waits;
        if (answer_ns - address_ns > answer_max_table_ns) answer_max_table_ns = answer_ns - address_ns;
      end else begin
        if (waits > ahb_wait_max_other) ahb_wait_max_other = waits;
        if (answer_ns - address_ns > answer_max_other_ns) answer_max_other_ns = answer_ns - address_ns;
      end
      if (answer_ns - address_ns > ahb_answer_bound_ns())
        bench_error($sformatf("AHB %s of 0x%03h answered %0.2f ns after its address phase, above the bound of %0.2f ns (150 core and 8 fabric cycles)",
                              direction(write), addr, answer_ns - address_ns, ahb_answer_bound_ns()));
    end
    // From the assertion of core_rst_n until the table clear is done, every access gets ERROR,
    // the first ones after a fabric reset too.
    if (model.access_must_fail(access_address_cyc)) begin
      accesses_in_clear++;
      if (!error)
        bench_error($sformatf("AHB %s of 0x%03h at core cycle %0d, during the core reset or the table clear (reset ended at %0d), answered OKAY",
                              direction(write), addr, access_address_cyc, model.reset_release_cyc));
    end
    if (!error && !write && addr == REG_STATUS && !rdata[0])
      bench_error("STATUS answered OKAY with bit 0 clear");
    ahb_hwdata = fabric_rng.next32();
  endtask

  function automatic void ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endfunction

  function automatic void report_answer_times();
    $display("AHB answers: at most %0.1f ns after the address phase for the per-peer table (%0d wait states), %0.1f ns for other registers (%0d); bound %0.1f ns",
             answer_max_table_ns, ahb_wait_max_table, answer_max_other_ns, ahb_wait_max_other, ahb_answer_bound_ns());
  endfunction

  // register access with the model kept in step
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output bit ok, input bit bounded = 1,
                           input bit align = 1);
    logic [31:0] rdata;
    bit error, aborted;
    int waits;
    ahb_lock();
    write_begin(addr, data);
    ahb_transfer(1, addr, data, 3'd2, rdata, error, waits, aborted, bounded, align);
    ok = !error && !aborted;
    write_end(addr, data, error, aborted);
    ahb_busy = 0;
  endtask

  function automatic void write_begin(logic [11:0] addr, logic [31:0] data);
    if (is_peer_addr(addr)) model.weight_write_begin((addr - REG_PEER_BASE) >> 2, data[7:0]);
    else if (addr == REG_RECLAIM) model.reclaim_begin(data[7:0]);
    else if (addr == REG_WATERMARK) model.watermark_write(data, 1, 0);
    else if (addr == REG_AGE_LIMIT) model.age_write(data, 1, 0);
  endfunction

  // An access that a core reset answered (during the reset or the table clear, or asserted
  // before its answer) leaves nothing for the model: the reset cleared it all.
  function automatic void write_end(logic [11:0] addr, logic [31:0] data, bit error, bit aborted);
    int index = model.counter_index(addr);
    bit ok = !error && !aborted;
    int outcome = aborted ? WRITE_UNKNOWN : error ? WRITE_REFUSED : WRITE_DONE;
    if (model.access_must_fail(access_address_cyc) && !aborted) outcome = WRITE_VOID;
    if (is_peer_addr(addr)) model.weight_write_end((addr - REG_PEER_BASE) >> 2, outcome);
    else if (addr == REG_RECLAIM) model.reclaim_end(data[7:0], outcome);
    else if (addr == REG_WATERMARK) model.watermark_write(data, 0, ok);
    else if (addr == REG_AGE_LIMIT) model.age_write(data, 0, ok);
    else if (addr == REG_INJECT && ok) model.inject_write(data);
    else if (index >= 0 && ok) model.counter_clear(index);
  endfunction

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    bit ok;
    reg_write(addr, data, ok);
    if (!ok) bench_error($sformatf("write of 0x%08h to 0x%03h failed", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit ok, input bit bounded = 1);
    bit error, aborted;
    int waits;
    ahb_lock();
    ahb_transfer(0, addr, 0, 3'd2, data, error, waits, aborted, bounded);
    ok = !error && !aborted;
    ahb_busy = 0;
  endtask

  // read with the block idle: the exact value
  task automatic read_expect(input logic [11:0] addr);
    logic [31:0] data;
    bit ok;
    reg_read(addr, data, ok);
    if (!ok) bench_error($sformatf("read of 0x%03h failed", addr));
    else if (data !== model.quiet_value(addr))
      bench_error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data, model.quiet_value(addr)));
  endtask

  // read while traffic runs: a value the register held during the access
  task automatic read_in_traffic(input logic [11:0] addr);
    logic [31:0] data;
    bit ok;
    longint start;
    int peer = is_peer_addr(addr) ? (addr - REG_PEER_BASE) >> 2 : -1;
    ahb_lock();
    model.watch_begin(peer);
    repeat (20) @(posedge core_clk);
    start = cyc;
    ahb_busy = 0;
    reg_read(addr, data, ok);
    if (!ok) bench_error($sformatf("read of 0x%03h failed during traffic", addr));
    else model.check_read_in_traffic(addr, data, start);
    model.watch_begin(-1);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    fabric_rst_n = 0;
    #(length_ns);
    fabric_rst_n = 1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    fabric_rst_n = 1;
  endtask

  // the core has left its reset and the table clear: both readies seen
  task automatic wait_core_ready();
    int count = 0;
    while (!(core_phase == 1 && ing_ready_seen && rel_ready_seen)) begin
      @(posedge core_clk);
      count++;
      if (count > 2000) begin
        bench_error("core never became ready after its reset");
        finish_run();
      end
    end
    // the slave learns that the clear is done through a synchronizer of its own
    repeat (3) @(posedge fabric_clk);
  endtask

  task automatic wait_fabric_ready();
    while (fabric_phase != 1 || fcyc < fabric_release_edge + 3) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // test helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // start-up: both resets at their minimum length from the unknown power-up state
  task automatic power_up();
    wait_core(3);
    #(core_period * 0.37);
    both_reset_pulse(reset_ns);
    wait_core_ready();
    wait_fabric_ready();
    // the probe message and release of the reset are taken by now
    wait_core(8);
    // the latency limits hold with egr_ready held high, whatever the other traffic
    model.check_latency = egr_ready_pct >= 100;
  endtask

  task automatic set_weights(int peers[$], int weight_value);
    foreach (peers[i]) write_ok(REG_PEER_BASE + 12'(peers[i] * 4), weight_value);
  endtask

  // weights written and every grant word seen
  task automatic setup_peers(int peers[$], int weight_value);
    int count = 0;
    set_weights(peers, weight_value);
    while (!grants_settled()) begin
      @(posedge core_clk);
      count++;
      if (count > 5000) begin
        bench_error("grant engine did not hand out the free credits");
        break;
      end
    end
    wait_core(16);
  endtask

  function automatic bit grants_settled();
    if (model.free_credits == 0) return 1;
    for (int p = 0; p < PEERS; p++) if (model.granted[p] < 2 * model.weight[p]) return 0;
    return 1;
  endfunction

  function automatic void clear_measure();
    ing_idle_cycles = 0;
    ing_stall_cycles = 0;
    rel_idle_cycles = 0;
    rel_stall_cycles = 0;
    ing_first_cycles.delete();
    egr_first_cycles.delete();
  endfunction

  function automatic real cycles_per_message(longint first_cycles[$], int from, int to);
    if (first_cycles.size() <= to) return 99.0;
    return real'(first_cycles[to] - first_cycles[from]) / real'(to - from);
  endfunction

  // sender idle, releases delivered, nothing in flight, the ports idle for a while
  task automatic wait_quiet(int idle_cycles = 64);
    int idle = 0;
    int count = 0;
    while (idle < idle_cycles) begin
      @(posedge core_clk);
      count++;
      if (cur_active || snd_special.size() != 0 || snd_frame_burst != 0 || (snd_on && (snd_limit < 0 || snd_started < snd_limit))
          || rel_offering || rel_queue.size() != 0 || rel_forced.size() != 0 || model.busy()
          || egr_valid === 1'b1 || ntf_valid === 1'b1 || crd_valid === 1'b1)
        idle = 0;
      else
        idle++;
      if (count > 100000) begin
        bench_error("block never became quiet");
        finish_run();
      end
    end
  endtask

  // every held release delivered
  function automatic void release_held_all(int delay_max);
    release_t r;
    while (rel_held.size() != 0) begin
      r = rel_held.pop_front();
      r.due = cyc + test_rng.range(0, delay_max);
      queue_release(r);
    end
  endfunction

  function automatic void force_release(int slot, int peer, longint due);
    release_t r;
    r.slot = slot;
    r.peer = peer;
    r.tag = -1;
    r.due = due;
    rel_forced.push_back(r);
  endfunction

  function automatic void send_special(int peer, int len, bit first_last, bit second_last, bit single, bit use_credit);
    special_t s;
    s.peer = peer;
    s.len = len;
    s.first_last = first_last;
    s.second_last = second_last;
    s.single = single;
    s.use_credit = use_credit;
    snd_special.push_back(s);
  endfunction

  // the block is idle: the model settles, and every register is read and compared
  task automatic final_checks(int peers[$]);
    logic [11:0] addresses[$] = '{REG_ID, REG_STATUS, REG_WATERMARK, REG_AGE_LIMIT, REG_INJECT, REG_FREE_CREDITS,
                                  REG_POOL_FREE, REG_POOL_EVICTED, REG_REL_ERR, REG_NOCREDIT, REG_FRAME_ERR,
                                  REG_ECC_CORR, REG_ECC_UNCORR, REG_EVICT_COUNT};
    wait_quiet();
    model.settle();
    model.check_held_messages();
    model.check_grants_done();
    foreach (addresses[i]) read_expect(addresses[i]);
    foreach (peers[i]) read_expect(REG_PEER_BASE + 12'(peers[i] * 4));
    read_expect(REG_PEER_BASE + 12'(255 * 4));
    $display("checked: %0d notices, %0d matched, %0d evicted, %0d grant words, REL_ERR %0d NOCREDIT %0d FRAME_ERR %0d ECC_CORR %0d ECC_UNCORR %0d EVICT %0d",
             model.credited_messages, model.matched_messages, model.evicted_messages, model.grant_words,
             model.counter[CNT_REL_ERR], model.counter[CNT_NOCREDIT], model.counter[CNT_FRAME_ERR],
             model.counter[CNT_ECC_CORR], model.counter[CNT_ECC_UNCORR], model.counter[CNT_EVICT]);
  endtask

  // peers with traffic: even and odd neighbours share a word of the per-peer table
  function automatic void choose_peers(int count, ref int peers[$]);
    int base[$] = '{0, 1, 2, 3, 60, 61, 100, 101, 126, 127, 128, 129, 200, 201, 253, 254};
    peers.delete();
    for (int i = 0; i < count && i < base.size(); i++) peers.push_back(base[i]);
  endfunction

  task automatic run_traffic(int messages, int max_cycles);
    int count = 0;
    snd_started = 0;
    snd_limit = messages;
    snd_on = 1;
    while (snd_started < messages || cur_active) begin
      @(posedge core_clk);
      count++;
      if (count > max_cycles) begin
        bench_error($sformatf("only %0d of %0d messages sent in %0d cycles", snd_started, messages, max_cycles));
        break;
      end
    end
    snd_on = 0;
  endtask

  task automatic throughput_figures(int window_from, int window_to, bit print_figures);
    real ingress = cycles_per_message(ing_first_cycles, window_from, window_to);
    real egress = cycles_per_message(egr_first_cycles, window_from, window_to);
    if (print_figures) begin
      $display("FIGURE ingress_cycles_per_message %0.4f", ingress);
      $display("FIGURE egress_cycles_per_message %0.4f", egress);
    end else begin
      $display("ingress %0.4f, egress %0.4f cycles per message", ingress, egress);
    end
    $display("ingress: %0d cycles without a beat offered, %0d held by ing_ready; releases: %0d cycles without one offered, %0d held by rel_ready",
             ing_idle_cycles, ing_stall_cycles, rel_idle_cycles, rel_stall_cycles);
    if (ingress > 2.02) bench_error($sformatf("ingress takes %0.4f cycles per message, above 2.02", ingress));
    if (egress > 2.02) bench_error($sformatf("egress sends %0.4f cycles per message, above 2.02", egress));
  endtask

  // ---------------------------------------------------------------------------
  // runs

  // +test= takes one run or a list separated by commas, which follow each other in one
  // simulation, each from its own power-up with a fresh model, so that the sign-off's limit on
  // the number of runs is kept
  task automatic run_test();
    string names[$];
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        earlier_model_errors += model.errors;
        model = new();
        run_defaults();
      end
      if (names.size() > 1) $display("run %s, %0d of %0d in the list", names[i], i + 1, names.size());
      run_one(names[i]);
    end
  endtask

  task automatic run_one(string name);
    watchdog_cycles = cyc + 200000;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "evict_race": test_evict_race();
      "rel_errors": test_rel_errors();
      "nocredit_framing": test_nocredit_framing();
      "gaps": test_gaps();
      "one_pool": test_one_pool();
      "slow_matcher": test_slow_matcher();
      "ecc": test_ecc();
      "regs": test_regs();
      "resets": test_resets();
      "all_evicted": test_all_evicted();
      "budget": test_budget();
      "reclaim": test_reclaim();
      "clear_access": test_clear_access();
      "reg_resets": test_reg_resets();
      "stale_credit": test_stale_credit();
      default: bench_error($sformatf("unknown run %s", name));
    endcase
  endtask

  // sustained balanced traffic at full rate
  task automatic test_workload();
    int peers[$];
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    junk_on = 0;
    model.check_latency = 1;
    rel_delay_min = 0;
    rel_delay_max = 6;
    clear_measure();
    measure_on = 1;
    run_traffic(2500, 20000);
    wait_quiet();
    measure_on = 0;
    throughput_figures(200, 2200, 1);
    final_checks(peers);
  endtask

  // full-rate ingress with evictions by age and by watermark, releases as fast as allowed
  task automatic test_latency();
    int peers[$];
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    model.check_latency = 1;
    write_ok(REG_WATERMARK, 122);
    write_ok(REG_AGE_LIMIT, 1);
    rel_delay_min = 0;
    rel_delay_max = 2;
    rel_long_pct = 8;
    rel_long_min = 150;
    rel_long_max = 700;
    run_traffic(3000, 30000);
    wait_quiet();
    $display("FIGURE release_to_egress_cycles %0d", model.max_egress_latency);
    $display("FIGURE release_to_credit_cycles %0d", model.max_credit_latency);
    $display("latency over %0d matched releases and %0d credit words, %0d evictions", model.egress_samples,
             model.credit_samples, model.evicted_messages);
    if (model.max_egress_latency > 7) bench_error("release to egress above 7 cycles");
    if (model.max_credit_latency > 6) bench_error("release to credit above 6 cycles");
    if (model.evicted_messages < 50) bench_error("the latency run saw fewer than 50 evictions");
    if (model.egress_samples < 1000 || model.credit_samples < 1000) bench_error("too few latency samples");
    final_checks(peers);
  endtask

  // releases that cross the eviction of their slot, each followed by a duplicate
  task automatic test_evict_race();
    int peers[$];
    longint evict_seen;
    longint target;
    int base_notices;
    int rel_err_expected;
    int match_before, evict_before;
    eba_message m;
    choose_peers(4, peers);
    power_up();
    setup_peers(peers, 8);
    snd_peers = peers;
    model.check_latency = 1;
    write_ok(REG_AGE_LIMIT, 1);
    matcher_hold = 1;

    // one message held over a tick boundary shows where in the tick evictions leave egress
    base_notices = model.evicted_messages;
    send_special(peers[0], 64, 0, 1, 0, 1);
    while (model.evicted_messages == base_notices) @(posedge core_clk);
    evict_seen = cyc;
    release_held_all(0);
    wait_quiet();
    $display("eviction by age left egress at cycle %0d", evict_seen);

    match_before = model.release_match_first;
    evict_before = model.release_evict_first;
    rel_err_expected = model.counter[CNT_REL_ERR] + 29;
    // one message a tick, released near the predicted eviction, then released again two cycles later
    for (int offset = -22; offset <= 6; offset++) begin
      target = evict_seen + 256;
      while (target - 200 < cyc) target += 256;
      while (cyc < target - 200) @(posedge core_clk);
      base_notices = notices_seen;
      send_special(peers[(offset + 22) % 4], test_rng.range(1, 64), 0, 1, 0, 1);
      while (notices_seen == base_notices) @(posedge core_clk);
      if (rel_held.size() != 1) begin
        bench_error("evict_race expected one held message");
        break;
      end
      force_release(rel_held[0].slot, rel_held[0].peer, target + offset);
      force_release(rel_held[0].slot, rel_held[0].peer, target + offset + 1);
      void'(rel_held.pop_front());
      while (cyc < target + 40) @(posedge core_clk);
    end
    wait_quiet();
    $display("races: %0d releases came first, %0d evictions came first", model.release_match_first - match_before,
             model.release_evict_first - evict_before);
    if (model.release_match_first == match_before || model.release_evict_first == evict_before)
      bench_error("the sweep did not reach both orders of release and eviction");
    if (model.counter[CNT_REL_ERR] != rel_err_expected)
      bench_error($sformatf("model counted %0d protocol errors, expected %0d from the duplicates",
                            model.counter[CNT_REL_ERR], rel_err_expected));
    final_checks(peers);
    phase_evict_reused_slot(evict_seen);
  endtask

  // releases of free slots and with wrong peers: no egress, no credit, REL_ERR exact
  task automatic test_rel_errors();
    int peers[$];
    release_t held[$];
    int base;
    choose_peers(4, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    base = model.counter[CNT_REL_ERR];

    // slots never used
    force_release(0, 255, cyc + 1);
    force_release(127, peers[0], cyc + 1);
    force_release(128, peers[1], cyc + 1);
    force_release(383, 0, cyc + 1);
    force_release(511, peers[2], cyc + 1);
    for (int i = 0; i < 10; i++) force_release(test_rng.range(0, 511), test_rng.range(0, 255), cyc + 1);
    wait_quiet();

    // twenty messages evicted while the matcher holds them
    matcher_hold = 1;
    write_ok(REG_WATERMARK, 255);
    run_traffic(20, 2000);
    while (model.evicted_messages < 20) @(posedge core_clk);
    wait_quiet();
    write_ok(REG_WATERMARK, 0);
    // twenty more held in their slots
    run_traffic(20, 2000);
    wait_quiet();
    if (rel_held.size() != 40) bench_error($sformatf("expected 40 held messages, have %0d", rel_held.size()));

    // wrong peers: the pair neighbour, another active peer and a peer with no traffic
    held = rel_held;
    foreach (held[i]) begin
      case (i % 3)
        0: force_release(held[i].slot, held[i].peer ^ 1, cyc + 1);
        1: force_release(held[i].slot, (held[i].peer + 100) & 255, cyc + 1);
        default: force_release(held[i].slot, 255, cyc + 1);
      endcase
    end
    wait_quiet();
    if (model.credit_samples != 0) bench_error("a wrong-peer release returned a credit");

    // the right releases, then the same again on the now free slots
    release_held_all(0);
    wait_quiet();
    foreach (held[i]) force_release(held[i].slot, held[i].peer, cyc + 1);
    wait_quiet();
    for (int i = 0; i < 4; i++) force_release(i * 128 + test_rng.range(0, 127), i, cyc + 1);
    wait_quiet();
    if (model.counter[CNT_REL_ERR] != base + 99)
      bench_error($sformatf("model counted %0d protocol errors, expected %0d", model.counter[CNT_REL_ERR], base + 99));
    matcher_hold = 0;
    run_traffic(200, 3000);
    final_checks(peers);
    phase_release_on_alloc(peers);
  endtask

  // messages without credit and framing errors between normal traffic
  task automatic test_nocredit_framing();
    int peers[$];
    int a, b;
    int base;
    choose_peers(8, peers);
    power_up();
    // peers[0] and peers[1] get four credits' weight, the others none yet
    a = peers[0];
    b = peers[1];
    write_ok(REG_PEER_BASE + 12'(a * 4), 4);
    write_ok(REG_PEER_BASE + 12'(b * 4), 4);
    wait_core(200);
    if (snd_balance[a] != 8 || snd_balance[b] != 8) bench_error("peers did not receive their 8 credits");

    // a peer with no weight
    base = model.counter[CNT_NOCREDIT];
    for (int i = 0; i < 5; i++) send_special(77, test_rng.range(1, 64), 0, 1, 0, 0);
    wait_quiet();
    if (model.counter[CNT_NOCREDIT] != base + 5) bench_error("model did not drop the messages of a peer without weight");

    // peer a spends its credits on held messages, then sends three more
    matcher_hold = 1;
    for (int i = 0; i < 8; i++) send_special(a, test_rng.range(1, 64), 0, 1, 0, 1);
    wait_quiet();
    base = model.counter[CNT_NOCREDIT];
    for (int i = 0; i < 3; i++) send_special(a, 64, 0, 1, 0, 0);
    wait_quiet();
    if (model.counter[CNT_NOCREDIT] != base + 3) bench_error("model did not drop the messages beyond the credits");

    // framing errors, each followed by a good message of peer b
    send_special(b, 10, 1, 1, 1, 0);
    send_special(b, 20, 0, 1, 0, 1);
    send_special(b, 30, 0, 0, 0, 0);
    send_special(b, 40, 0, 1, 0, 1);
    send_special(b, 0, 0, 1, 0, 0);
    send_special(b, 50, 0, 1, 0, 1);
    send_special(b, 65, 0, 1, 0, 0);
    send_special(b, 64, 0, 1, 0, 1);
    send_special(b, 127, 0, 1, 0, 0);
    send_special(b, 1, 0, 1, 0, 1);
    send_special(a, 100, 0, 1, 0, 0);
    send_special(a, 5, 1, 1, 1, 0);
    send_special(a, 5, 1, 1, 1, 0);
    send_special(b, 33, 0, 0, 0, 0);
    send_special(b, 34, 0, 1, 0, 1);
    wait_quiet();

    // the held credits come back and traffic goes on
    matcher_hold = 0;
    release_held_all(20);
    wait_quiet();
    setup_peers(peers, 16);
    snd_peers = peers;
    snd_gap_pct = 10;
    run_traffic(500, 6000);
    final_checks(peers);
    snd_gap_pct = 0;
    phase_nocredit_full();

    // FRAME_ERR saturates at 0xFFFF, and a write clears it
    snd_gap_pct = 0;
    snd_frame_burst = 65540 - model.counter[CNT_FRAME_ERR];
    wait_quiet();
    read_expect(REG_FRAME_ERR);
    write_ok(REG_FRAME_ERR, 32'h1234);
    read_expect(REG_FRAME_ERR);
    send_special(peers[3], 0, 0, 1, 0, 0);
    wait_quiet();
    read_expect(REG_FRAME_ERR);
  endtask

  // gaps between beats, back-pressure on egress and notices, a few evictions by age
  task automatic test_gaps();
    int peers[$];
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    write_ok(REG_AGE_LIMIT, 2);
    snd_gap_pct = 35;
    egr_ready_pct = 75;
    model.check_latency = 0;
    ntf_ready_pct = 55;
    rel_delay_min = 0;
    rel_delay_max = 30;
    rel_long_pct = 4;
    rel_long_min = 600;
    rel_long_max = 900;
    run_traffic(1500, 40000);
    egr_ready_pct = 100;
    ntf_ready_pct = 100;
    wait_quiet();
    if (model.evicted_messages == 0) bench_error("the gaps run saw no eviction");
    final_checks(peers);
  endtask

  // three pools full of held messages, so every message goes to the fourth back to back
  task automatic test_one_pool();
    int peers[$];
    int count = 0;
    int pool0_before;
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    hold_pools = 4'b1110;
    rel_delay_min = 0;
    rel_delay_max = 3;
    snd_limit = -1;
    snd_started = 0;
    snd_on = 1;
    while (!(model.held_in_pool(1) == 128 && model.held_in_pool(2) == 128 && model.held_in_pool(3) == 128)) begin
      @(posedge core_clk);
      count++;
      if (count > 30000) begin
        bench_error("pools 1 to 3 never filled");
        break;
      end
    end
    pool0_before = notice_pool_count[0];
    foreach (notice_pool_count[i]) notice_pool_count[i] = 0;
    notice_pool_count[0] = 0;
    run_traffic(1200, 20000);
    wait_quiet();
    $display("after the fill: %0d notices in pool 0, %0d in the others", notice_pool_count[0],
             notice_pool_count[1] + notice_pool_count[2] + notice_pool_count[3]);
    if (notice_pool_count[1] + notice_pool_count[2] + notice_pool_count[3] != 0)
      bench_error("a notice named a slot of a full pool");
    if (notice_pool_count[0] < 1200) bench_error("fewer messages than sent reached pool 0");
    hold_pools = 0;
    release_held_all(400);
    final_checks(peers);
  endtask

  // slow matcher against a low watermark
  function automatic bit all_held_evicted();
    for (int i = 0; i < POOLS; i++) if (model.pool_evicted[i] != model.held_in_pool(i)) return 0;
    return 1;
  endfunction

  task automatic test_slow_matcher();
    int peers[$];
    int count;
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    write_ok(REG_WATERMARK, 8);
    matcher_hold = 1;
    ntf_ready_pct = 25;

    // every credit spent: all 512 slots hold messages, and each pool evicts down to the watermark
    run_traffic(512, 20000);
    wait_quiet(400);
    for (int i = 0; i < POOLS; i++) begin
      if (model.free_in_pool(i) + model.pool_evicted[i] != 8)
        bench_error($sformatf("pool %0d stopped with %0d free and %0d evicted slots, watermark 8", i,
                              model.free_in_pool(i), model.pool_evicted[i]));
    end
    read_expect(REG_POOL_FREE);
    read_expect(REG_POOL_EVICTED);
    read_expect(REG_EVICT_COUNT);

    // an age limit then evicts every held message, also those beyond the ordered candidate list
    write_ok(REG_AGE_LIMIT, 1);
    count = 0;
    while (!all_held_evicted() && count < 8000) begin
      @(posedge core_clk);
      count++;
    end
    if (!all_held_evicted()) bench_error("held messages left unevicted 8000 cycles after AGE_LIMIT 1");
    wait_quiet(64);
    read_expect(REG_POOL_EVICTED);
    read_expect(REG_EVICT_COUNT);
    $display("all 512 held messages evicted %0d cycles after AGE_LIMIT 1", count);
    write_ok(REG_AGE_LIMIT, 0);

    // the slow matcher works through the backlog while traffic goes on at the watermark
    matcher_hold = 0;
    rel_delay_min = 0;
    rel_delay_max = 300;
    release_held_all(3000);
    run_traffic(1500, 40000);
    ntf_ready_pct = 100;
    wait_quiet();
    final_checks(peers);
    for (int round = 0; round < 3; round++) phase_evict_order(peers, round);
    for (int round = 0; round < 3; round++) phase_evict_positions(peers, round);
    phase_evict_stamps(peers);
    phase_evict_each_position(peers);
  endtask

  // Each pool's list is filled from empty, long after every list position was last written, so
  // that each candidate is stamped as it is appended at its own position. With AGE_LIMIT well
  // above their age, WATERMARK then evicts the oldest candidates one at a time, and exactly as
  // many must leave as it asks, whichever position's candidate has come to the head.
  localparam int STAMP_LIMIT = 24;

  task automatic phase_evict_stamps(int peers[$]);
    int held[POOLS];
    int total, extra, waited;
    longint start;
    release_t r;
    write_ok(REG_WATERMARK, 0);
    write_ok(REG_AGE_LIMIT, 0);
    wait_core(STAMP_LIMIT * 256);

    // 48 held candidates in each pool, the youngest extras released again
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    start = cyc;
    for (int attempt = 0; attempt < 8; attempt++) begin
      total = 0;
      for (int pool = 0; pool < POOLS; pool++) total += model.held_in_pool(pool) < EVICT_ENTRIES ? EVICT_ENTRIES - model.held_in_pool(pool) : 0;
      if (total == 0) break;
      run_traffic(total, 2000);
      wait_quiet(16);
      for (int pool = 0; pool < POOLS; pool++) begin
        extra = model.held_in_pool(pool) - EVICT_ENTRIES;
        for (int i = rel_held.size() - 1; i >= 0 && extra > 0; i--) begin
          if (rel_held[i].slot >> 7 != pool) continue;
          r = rel_held[i];
          rel_held.delete(i);
          force_release(r.slot, r.peer, cyc + 1);
          extra--;
        end
      end
      wait_quiet(16);
      resync_balances();
    end
    for (int pool = 0; pool < POOLS; pool++) held[pool] = model.held_in_pool(pool);
    if (held[0] != EVICT_ENTRIES || held[1] != EVICT_ENTRIES || held[2] != EVICT_ENTRIES || held[3] != EVICT_ENTRIES)
      bench_error($sformatf("evict_stamps: %0d %0d %0d %0d candidates, expected %0d a pool", held[0], held[1], held[2],
                            held[3], EVICT_ENTRIES));

    // one eviction at a time, none by age
    write_ok(REG_AGE_LIMIT, STAMP_LIMIT);
    for (int target = 0; target < EVICT_ENTRIES; target++) begin
      if (target > 0) write_ok(REG_WATERMARK, POOL_SLOTS - EVICT_ENTRIES + target);
      waited = 0;
      while (waited < 300) begin
        bit done = 1;
        for (int pool = 0; pool < POOLS; pool++) if (model.pool_evicted[pool] < target) done = 0;
        if (done) break;
        @(posedge core_clk);
        waited++;
      end
      wait_quiet(24);
      for (int pool = 0; pool < POOLS; pool++)
        if (model.pool_evicted[pool] != target)
          bench_error($sformatf("evict_stamps: pool %0d evicted %0d candidates under WATERMARK %0d and AGE_LIMIT %0d, expected %0d",
                                pool, model.pool_evicted[pool], POOL_SLOTS - EVICT_ENTRIES + target, STAMP_LIMIT, target));
    end
    $display("evict_stamps: the candidates at each list position left one at a time, %0d cycles after the fill began",
             cyc - start);
    if (cyc - start > (STAMP_LIMIT - 2) * 256) bench_error("evict_stamps: the phase outlasted its age limit");
    write_ok(REG_AGE_LIMIT, 0);
    write_ok(REG_WATERMARK, 0);
    matcher_hold = 0;
    release_held_all(100);
    wait_quiet();
    resync_balances();
  endtask

  // Each pool is filled from empty with exactly EVICT_ENTRIES held candidates, the youngest extras
  // released again, so that its ordered list is full and no candidate waits unlisted.
  task automatic fill_lists_exactly(string phase);
    int total, extra;
    release_t r;
    for (int attempt = 0; attempt < 8; attempt++) begin
      total = 0;
      for (int pool = 0; pool < POOLS; pool++)
        total += model.held_in_pool(pool) < EVICT_ENTRIES ? EVICT_ENTRIES - model.held_in_pool(pool) : 0;
      if (total == 0) break;
      run_traffic(total, 2000);
      wait_quiet(16);
      for (int pool = 0; pool < POOLS; pool++) begin
        extra = model.held_in_pool(pool) - EVICT_ENTRIES;
        for (int i = rel_held.size() - 1; i >= 0 && extra > 0; i--) begin
          if (rel_held[i].slot >> 7 != pool) continue;
          r = rel_held[i];
          rel_held.delete(i);
          force_release(r.slot, r.peer, cyc + 1);
          extra--;
        end
      end
      wait_quiet(16);
      resync_balances();
    end
    for (int pool = 0; pool < POOLS; pool++)
      if (model.held_in_pool(pool) != EVICT_ENTRIES)
        bench_error($sformatf("%s: pool %0d holds %0d candidates after the fill, expected %0d", phase, pool,
                              model.held_in_pool(pool), EVICT_ENTRIES));
  endtask

  // For each list position p, from the oldest (0) to the youngest (EVICT_ENTRIES - 1), every pool
  // is filled with exactly EVICT_ENTRIES candidates, so that its list is full and nothing waits
  // unlisted, and the candidate at position p of each pool is released alone, with older and
  // younger candidates listed around it. Once the release has settled, each list holds one entry
  // less, so the first new candidate of each pool joins the ordered list at its tail and those
  // after it wait unlisted. With no traffic, WATERMARK 255 then asks each pool to evict all it
  // holds. The ports must show each pool evicting every candidate that it holds: the old ones in
  // the order in which they arrived, then its first new one, and only then the others, which
  // join the list as room appears (in the order of their slots, often ahead of the first one's).
  // POOL_FREE, POOL_EVICTED and EVICT_COUNT must read as the model has them. A list that kept a
  // copy of the released entry, or of a neighbour, would stay full, and its first new candidate
  // would wait unlisted with the others.
  task automatic phase_evict_each_position(int peers[$]);
    eba_message list[POOLS][$];
    eba_message fresh[POOLS][$];
    eba_message m;
    release_t r;
    int held[POOLS];
    int waited, evicted_before, most_waited, expected, checked_fresh, count;
    longint last_cyc, start;
    start = cyc;
    most_waited = 0;
    checked_fresh = 0;
    write_ok(REG_WATERMARK, 0);
    write_ok(REG_AGE_LIMIT, 0);
    for (int position = 0; position < EVICT_ENTRIES; position++) begin
      resync_balances();
      snd_peers = peers;
      matcher_hold = 1;
      fill_lists_exactly("evict_each_position");

      // the candidate at this position of each pool's list leaves by release
      for (int pool = 0; pool < POOLS; pool++) begin
        list[pool].delete();
        foreach (model.pool_candidates[pool][i]) begin
          m = model.pool_candidates[pool][i];
          if (m.candidate) list[pool].push_back(m);
        end
        if (list[pool].size() != EVICT_ENTRIES) begin
          bench_error($sformatf("evict_each_position: pool %0d lists %0d candidates, expected %0d", pool,
                                list[pool].size(), EVICT_ENTRIES));
          continue;
        end
        if (!take_held_slot(list[pool][position].slot, r)) begin
          bench_error($sformatf("evict_each_position: candidate in slot %0d is not held", list[pool][position].slot));
          continue;
        end
        force_release(r.slot, r.peer, cyc + 1);
        list[pool].delete(position);
      end
      wait_quiet(16);
      read_expect(REG_POOL_FREE);

      // new candidates: the first of each pool takes the freed list entry
      resync_balances();
      run_traffic(4 * POOLS, 2000);
      wait_quiet(16);
      for (int pool = 0; pool < POOLS; pool++) begin
        // the model lists a pool's candidates in the order of their notices, the old ones first
        fresh[pool].delete();
        count = 0;
        foreach (model.pool_candidates[pool][i]) begin
          m = model.pool_candidates[pool][i];
          if (!m.candidate) continue;
          if (count >= list[pool].size()) fresh[pool].push_back(m);
          else if (m != list[pool][count])
            bench_error($sformatf("evict_each_position: pool %0d candidate %0d is not the one listed before the release",
                                  pool, count));
          count++;
        end
        held[pool] = model.held_in_pool(pool);
      end

      // every candidate is evicted, the listed ones oldest first
      evicted_before = model.counter[CNT_EVICT];
      write_ok(REG_WATERMARK, 255);
      waited = 0;
      while (!all_held_evicted() && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited > most_waited) most_waited = waited;
      wait_quiet(16);
      expected = 0;
      for (int pool = 0; pool < POOLS; pool++) begin
        expected += held[pool];
        if (model.pool_evicted[pool] != held[pool])
          bench_error($sformatf("evict_each_position: position %0d released, pool %0d evicted %0d of the %0d candidates it held",
                                position, pool, model.pool_evicted[pool], held[pool]));
        last_cyc = -1;
        foreach (list[pool][k]) begin
          m = list[pool][k];
          if (!m.evict_egress) continue;
          if (m.evict_cyc <= last_cyc)
            bench_error($sformatf("evict_each_position: position %0d released, pool %0d evicted list position %0d (slot %0d, tag %0d) before an older candidate",
                                  position, pool, k < position ? k : k + 1, m.slot, m.tag));
          last_cyc = m.evict_cyc;
        end
        if (fresh[pool].size() != 0 && fresh[pool][0].evict_egress) begin
          if (fresh[pool][0].evict_cyc <= last_cyc)
            bench_error($sformatf("evict_each_position: position %0d released, pool %0d evicted its first new candidate (slot %0d, tag %0d) before an older one",
                                  position, pool, fresh[pool][0].slot, fresh[pool][0].tag));
          for (int k = 1; k < fresh[pool].size(); k++) begin
            if (fresh[pool][k].evict_egress && fresh[pool][k].evict_cyc <= fresh[pool][0].evict_cyc)
              bench_error($sformatf("evict_each_position: position %0d released, pool %0d evicted new candidate %0d (slot %0d, tag %0d) before the first new one (slot %0d, tag %0d), which had room on the list",
                                    position, pool, k, fresh[pool][k].slot, fresh[pool][k].tag, fresh[pool][0].slot,
                                    fresh[pool][0].tag));
          end
          if (fresh[pool].size() > 1) checked_fresh++;
        end
      end
      if (model.counter[CNT_EVICT] - evicted_before != expected)
        bench_error($sformatf("evict_each_position: position %0d released, %0d evictions, expected %0d", position,
                              model.counter[CNT_EVICT] - evicted_before, expected));
      read_expect(REG_POOL_EVICTED);
      read_expect(REG_EVICT_COUNT);
      model.check_held_messages();
      write_ok(REG_WATERMARK, 0);

      // the matcher releases every evicted slot
      matcher_hold = 0;
      release_held_all(50);
      wait_quiet(16);
      resync_balances();
    end
    read_expect(REG_POOL_FREE);
    if (checked_fresh < EVICT_ENTRIES * POOLS / 2)
      bench_error($sformatf("evict_each_position: only %0d of %0d pool lists got two new candidates or more", checked_fresh,
                            EVICT_ENTRIES * POOLS));
    $display("evict_each_position: one candidate released at each of the %0d list positions in every pool, the others evicted in order each time and the first new one before the later ones (%0d of %0d lists with two new or more), at most %0d cycles after WATERMARK 255, %0d cycles in all",
             EVICT_ENTRIES, checked_fresh, EVICT_ENTRIES * POOLS, most_waited, cyc - start);
  endtask

  // Every slot is held, so each pool's ordered list holds its 48 oldest candidates and the rest
  // wait unlisted. Candidates at every third list position are released, deepest first so that
  // each leaves from its own position and every position is passed over by a deeper release in
  // some round. In the first round the candidates in slots 42 to 47 of the pool go too. New
  // messages then take exactly the freed slots and wait unlisted, so that a waiting slot sits
  // above listed ones in its group of eight, which the earlier fills never leave. WATERMARK then
  // evicts as many candidates as stayed of the 48, and those must be exactly the ones evicted. A
  // watermark above the pool's size then evicts every candidate, which needs each unlisted one
  // to join the list as room appears.
  task automatic phase_evict_positions(int peers[$], int round);
    eba_message list[POOLS][$];
    bit chosen[POOLS][EVICT_ENTRIES];
    int count[POOLS];
    int kept, released, most, waited;
    release_t r;
    eba_message m;
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    run_traffic(free_slot_count(), 6000);
    wait_quiet();
    if (free_slot_count() != 0) bench_error($sformatf("evict_positions: %0d slots free after the fill", free_slot_count()));

    // the 48 oldest candidates of each pool, and the positions to release
    most = 0;
    for (int pool = 0; pool < POOLS; pool++) begin
      list[pool].delete();
      foreach (model.pool_candidates[pool][i]) begin
        m = model.pool_candidates[pool][i];
        if (m.candidate && list[pool].size() < EVICT_ENTRIES) list[pool].push_back(m);
      end
      if (list[pool].size() != EVICT_ENTRIES)
        bench_error($sformatf("evict_positions: pool %0d has %0d candidates", pool, list[pool].size()));
      count[pool] = 0;
      for (int k = 0; k < list[pool].size(); k++) begin
        chosen[pool][k] = k % 3 == round
                          || (round == 0 && (list[pool][k].slot & 127) >= 42 && (list[pool][k].slot & 127) <= 47);
        if (chosen[pool][k]) count[pool]++;
      end
      if (count[pool] > most) most = count[pool];
    end
    // WATERMARK is common to the pools, so each releases as many, the deepest ones added first
    for (int pool = 0; pool < POOLS; pool++) begin
      for (int k = list[pool].size() - 1; k >= 0 && count[pool] < most; k--) begin
        if (!chosen[pool][k]) begin
          chosen[pool][k] = 1;
          count[pool]++;
        end
      end
    end
    released = 0;
    for (int pool = 0; pool < POOLS; pool++) begin
      for (int k = list[pool].size() - 1; k >= 0; k--) begin
        if (!chosen[pool][k]) continue;
        if (!take_held_slot(list[pool][k].slot, r)) begin
          bench_error($sformatf("evict_positions: candidate in slot %0d is not held", list[pool][k].slot));
          continue;
        end
        force_release(r.slot, r.peer, cyc + 1);
        released++;
      end
    end
    wait_quiet();
    resync_balances();
    run_traffic(released, 3000);
    wait_quiet();
    if (free_slot_count() != 0) bench_error("evict_positions: the new messages did not take the freed slots");

    // exactly the candidates that stayed on the list are evicted
    kept = EVICT_ENTRIES - most;
    write_ok(REG_WATERMARK, kept);
    waited = 0;
    while (waited < 3000) begin
      bit done = 1;
      for (int pool = 0; pool < POOLS; pool++) if (model.pool_evicted[pool] < kept) done = 0;
      if (done) break;
      @(posedge core_clk);
      waited++;
    end
    wait_quiet();
    for (int pool = 0; pool < POOLS; pool++) begin
      if (model.pool_evicted[pool] != kept)
        bench_error($sformatf("evict_positions: pool %0d evicted %0d candidates, expected %0d", pool,
                              model.pool_evicted[pool], kept));
      for (int k = 0; k < list[pool].size(); k++) begin
        m = list[pool][k];
        if (!chosen[pool][k] && !m.evict_egress)
          bench_error($sformatf("evict_positions: pool %0d kept list position %0d (slot %0d, tag %0d) while evicting %0d",
                                pool, k, m.slot, m.tag, kept));
      end
    end
    model.check_held_messages();

    // then every candidate, the unlisted ones included
    write_ok(REG_WATERMARK, 255);
    waited = 0;
    while (!all_held_evicted() && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!all_held_evicted()) bench_error("evict_positions: held messages left unevicted under WATERMARK 255");
    wait_quiet();
    read_expect(REG_POOL_EVICTED);
    $display("evict_positions round %0d: %0d list positions released per pool, the %0d that stayed evicted first, all evicted %0d cycles after WATERMARK 255",
             round, most, kept, waited);
    write_ok(REG_WATERMARK, 0);
    matcher_hold = 0;
    release_held_all(100);
    wait_quiet();
    resync_balances();
  endtask

  // About 40 candidates a pool, all on the ordered list. Every third candidate is released from
  // the middle of each list, deepest first so that each leaves from its own position, and new
  // messages take the freed slots. WATERMARK 120 then evicts all but the eight youngest
  // candidates of every pool, which must be the oldest ones (the model checks the order).
  task automatic phase_evict_order(int peers[$], int round);
    int list[$];
    int held_before[POOLS];
    int released, count, ordered_before;
    release_t r;
    eba_message m;
    ordered_before = model.ordered_evictions;
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    run_traffic(160, 3000);
    wait_quiet();
    released = 0;
    for (int pool = 0; pool < POOLS; pool++) begin
      list.delete();
      foreach (model.pool_candidates[pool][i]) begin
        m = model.pool_candidates[pool][i];
        if (m.candidate) list.push_back(m.slot);
      end
      for (int position = 38 - round; position >= 0; position -= 3) begin
        if (position >= list.size() - 1) continue;
        if (!take_held_slot(list[position], r)) begin
          bench_error($sformatf("evict_order: candidate in slot %0d is not held", list[position]));
          continue;
        end
        force_release(r.slot, r.peer, cyc + 1);
        released++;
      end
    end
    wait_quiet();
    resync_balances();
    run_traffic(released + 8, 3000);
    wait_quiet();
    for (int pool = 0; pool < POOLS; pool++) held_before[pool] = model.held_in_pool(pool);
    $display("evict_order round %0d: %0d released from the middle of the lists; candidates per pool %0d %0d %0d %0d",
             round, released, held_before[0], held_before[1], held_before[2], held_before[3]);
    write_ok(REG_WATERMARK, 120);
    count = 0;
    while (count < 4000) begin
      bit done = 1;
      for (int pool = 0; pool < POOLS; pool++)
        if (model.pool_evicted[pool] < held_before[pool] - 8) done = 0;
      if (done) break;
      @(posedge core_clk);
      count++;
    end
    wait_quiet();
    for (int pool = 0; pool < POOLS; pool++)
      if (model.pool_evicted[pool] != held_before[pool] - 8)
        bench_error($sformatf("evict_order: pool %0d evicted %0d of %0d candidates, expected all but 8", pool,
                              model.pool_evicted[pool], held_before[pool]));
    read_expect(REG_POOL_EVICTED);
    model.check_held_messages();
    $display("evict_order round %0d: %0d evictions of ordered candidates", round, model.ordered_evictions - ordered_before);
    write_ok(REG_WATERMARK, 0);
    matcher_hold = 0;
    release_held_all(100);
    wait_quiet();
    resync_balances();
  endtask

  // single and double errors injected in each word, data and check bits
  task automatic test_ecc();
    int peers[$];
    int bit0, bit1;
    bit double_error;
    logic [31:0] value;
    int evicted_before;
    int injections = 0;
    // about 10,000 injected messages of some 47 cycles each
    watchdog_cycles = cyc + 700000;
    choose_peers(2, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    rel_delay_min = 2;
    rel_delay_max = 10;
    // kinds: 0 data bit, 1 check bit, 2 two data bits, 3 data and check bit, 4 two check bits,
    // 5 and 6 a single and a double error in a message that is evicted
    for (int kind = 0; kind < 7; kind++) begin
      for (int word = 0; word < 4; word++) begin
        if (kind >= 5 && word != 0 && word != 3) continue;
        double_error = kind == 2 || kind == 3 || kind == 4 || kind == 6;
        case (kind)
          0: begin bit0 = test_rng.range(0, 63); bit1 = test_rng.range(0, 127); end
          1: begin bit0 = test_rng.range(64, 71); bit1 = test_rng.range(0, 127); end
          2: begin bit0 = test_rng.range(0, 63); bit1 = (bit0 + test_rng.range(1, 63)) % 64; end
          3: begin bit0 = test_rng.range(0, 63); bit1 = test_rng.range(64, 71); end
          4: begin bit0 = test_rng.range(64, 71); bit1 = 64 + (bit0 - 64 + test_rng.range(1, 7)) % 8; end
          5: begin bit0 = word * 16 + 5; bit1 = test_rng.range(0, 127); end
          default: begin bit0 = 63 - word; bit1 = 71 - word; end
        endcase
        // a single error carries a random second position, which must be ignored
        value = {14'b0, 7'(bit1), 7'(bit0), 2'(word), double_error, 1'b1};
        if (kind >= 5) matcher_hold = 1;
        write_ok(REG_INJECT, value);
        read_expect(REG_STATUS);
        read_expect(REG_INJECT);
        evicted_before = model.evicted_messages;
        send_special(peers[word % 2], test_rng.range(1, 64), 0, 1, 0, 1);
        wait_quiet(8);
        read_expect(REG_INJECT);
        read_expect(REG_STATUS);
        if (kind >= 5) begin
          write_ok(REG_WATERMARK, 255);
          while (model.evicted_messages == evicted_before) @(posedge core_clk);
          write_ok(REG_WATERMARK, 0);
          matcher_hold = 0;
          release_held_all(4);
          wait_quiet(16);
        end
        // a clean message after each
        send_special(peers[(word + 1) % 2], 64, 0, 1, 0, 1);
        wait_quiet(16);
        injections++;
      end
    end
    read_expect(REG_ECC_CORR);
    read_expect(REG_ECC_UNCORR);
    $display("%0d injections: ECC_CORR %0d, ECC_UNCORR %0d", injections, model.counter[CNT_ECC_CORR],
             model.counter[CNT_ECC_UNCORR]);
    write_ok(REG_ECC_CORR, 0);
    write_ok(REG_ECC_UNCORR, 0);
    read_expect(REG_ECC_CORR);
    read_expect(REG_ECC_UNCORR);
    run_traffic(300, 4000);
    final_checks(peers);
    phase_ecc_pools(peers);
  endtask

  // Every slot is held but one, in the pool under test, so that each injected message must take
  // that slot. Single errors in each word, in data and check bits, and double errors whose second
  // position sets and clears each bit of its field, data and check bits mixed.
  task automatic phase_ecc_pools(int peers[$]);
    int single_word[14] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 0, 1, 2, 3};
    int single_bit[14] = '{0, 1, 2, 4, 8, 16, 32, 63, 64, 71, 65, 67, 69, 70};
    int double_word[15] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1, 2, 3};
    int double_bit0[15] = '{9, 40, 17, 50, 33, 0, 30, 5, 12, 60, 63, 0, 66, 64, 67};
    int double_bit1[15] = '{1, 2, 4, 8, 16, 32, 63, 0, 64, 71, 68, 65, 70, 71, 20};
    int slot, tag, injections;
    release_t r;
    injections = 0;
    setup_peers(peers, 128);
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    run_traffic(free_slot_count(), 6000);
    wait_quiet();
    if (free_slot_count() != 0) bench_error($sformatf("ecc: %0d slots free after the fill", free_slot_count()));
    for (int pool = 0; pool < POOLS; pool++) begin
      if (!take_held_in_pool(pool, r)) begin
        bench_error($sformatf("ecc: no held message in pool %0d", pool));
        break;
      end
      slot = r.slot;
      force_release(r.slot, r.peer, cyc + 1);
      wait_quiet(8);
      for (int i = 0; i < 14; i++) begin
        ecc_injection(peers, slot, single_word[i], single_bit[i], test_rng.range(0, 127), 0);
        injections++;
      end
      for (int i = 0; i < 15; i++) begin
        ecc_injection(peers, slot, double_word[i], double_bit0[i], double_bit1[i], 1);
        injections++;
      end
      ecc_sweep(peers, pool, injections);
      // the slot is taken again, so that the next pool's slot is the only free one
      tag = next_tag();
      send_special(peer_with_credit(peers), 64, 0, 1, 0, 1);
      wait_notice(tag);
      wait_quiet(8);
    end
    $display("ecc: %0d injections over the four pools, ECC_CORR %0d, ECC_UNCORR %0d", injections,
             model.counter[CNT_ECC_CORR], model.counter[CNT_ECC_UNCORR]);
    matcher_hold = 0;
    release_held_all(100);
    wait_quiet();
    resync_balances();
    final_checks(peers);
  endtask

  // Every codeword position of every word in turn as a single error, and in the word numbered like
  // the pool as the second of a double error whose first position is fixed. The injected messages
  // follow each other as fast as the arming allows: INJECT is written again once the previous
  // notice is out, because only the notice shows that its first beat was written. The model checks
  // each beat, and the counters are read once per word.
  task automatic ecc_sweep(int peers[$], int pool, inout int injections);
    int first_bit[4] = '{0, 37, 63, 66};
    int delay_min = rel_delay_min;
    int delay_max = rel_delay_max;
    matcher_hold = 0;
    rel_delay_min = 0;
    rel_delay_max = 1;
    for (int word = 0; word < 4; word++) begin
      for (int position = 0; position < 72; position++) begin
        ecc_sweep_message(peers, pool, word, position, test_rng.range(0, 127), 0);
        injections++;
      end
      for (int position = 0; position < 72 && word == pool; position++) begin
        if (position == first_bit[word]) continue;
        ecc_sweep_message(peers, pool, word, first_bit[word], position, 1);
        injections++;
      end
      // Every data bit with every check bit as a double error. Its syndrome differs from the
      // data bit's own column in one row only, so a decoder that ignores that row for that bit
      // would correct the bit instead of leaving the word as stored.
      for (int data_bit = 0; data_bit < 64; data_bit++) begin
        for (int check_bit = 64; check_bit < 72; check_bit++) begin
          ecc_sweep_message(peers, pool, word, data_bit, check_bit, 1);
          injections++;
        end
      end
      wait_quiet(8);
      read_expect(REG_INJECT);
      read_expect(REG_ECC_CORR);
      read_expect(REG_ECC_UNCORR);
    end
    matcher_hold = 1;
    rel_delay_min = delay_min;
    rel_delay_max = delay_max;
  endtask

  task automatic ecc_sweep_message(int peers[$], int pool, int word, int bit0, int bit1, bit double_error);
    logic [31:0] value = {14'b0, 7'(bit1), 7'(bit0), 2'(word), double_error, 1'b1};
    int peer, tag;
    int count = 0;
    write_ok(REG_INJECT, value);
    peer = peer_with_credit(peers);
    while (peer < 0 && count < 400) begin
      @(posedge core_clk);
      peer = peer_with_credit(peers);
      count++;
    end
    if (peer < 0) begin
      bench_error($sformatf("ecc: no credit returned for the injection in pool %0d word %0d", pool, word));
      return;
    end
    tag = next_tag();
    send_special(peer, test_rng.range(1, 64), 0, 1, 0, 1);
    wait_notice(tag);
    if (last_notice_tag != tag)
      bench_error($sformatf("ecc: no notice for injected message tag %0d", tag));
    else if (last_notice_slot >> 7 != pool)
      bench_error($sformatf("ecc: injected message tag %0d stored in slot %0d, outside pool %0d", tag,
                            last_notice_slot, pool));
  endtask

  // one injected message in the only free slot, released at once; the counters read exactly
  task automatic ecc_injection(int peers[$], int slot, int word, int bit0, int bit1, bit double_error);
    logic [31:0] value = {14'b0, 7'(bit1), 7'(bit0), 2'(word), double_error, 1'b1};
    int tag;
    release_t r;
    write_ok(REG_INJECT, value);
    read_expect(REG_STATUS);
    tag = next_tag();
    send_special(peer_with_credit(peers), test_rng.range(1, 64), 0, 1, 0, 1);
    wait_notice(tag);
    if (last_notice_tag != tag || last_notice_slot != slot) begin
      bench_error($sformatf("ecc: injected message tag %0d not notified in slot %0d, the only free one", tag, slot));
      return;
    end
    if (!take_held_tag(tag, r)) begin
      bench_error($sformatf("ecc: injected message tag %0d not held by the matcher", tag));
      return;
    end
    force_release(r.slot, r.peer, cyc + 1);
    wait_quiet(8);
    read_expect(REG_INJECT);
    read_expect(REG_ECC_CORR);
    read_expect(REG_ECC_UNCORR);
  endtask

  // register access and weight changes during the workload
  task automatic test_regs();
    int peers[$];
    int active[$];
    int idle_peer;
    int raise_peer, lower_peer;
    logic [31:0] data;
    bit ok, error, aborted;
    int waits;
    logic [11:0] unlisted[$] = '{12'h044, 12'h048, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    logic [11:0] all_regs[$] = '{REG_ID, REG_STATUS, REG_WATERMARK, REG_AGE_LIMIT, REG_INJECT, REG_FREE_CREDITS,
                                 REG_POOL_FREE, REG_POOL_EVICTED, REG_REL_ERR, REG_NOCREDIT, REG_FRAME_ERR,
                                 REG_ECC_CORR, REG_ECC_UNCORR, REG_EVICT_COUNT, REG_REFUSED, REG_WEIGHT_SUM,
                                 REG_RECLAIM};
    choose_peers(13, peers);
    power_up();

    // reset values
    foreach (all_regs[i]) read_expect(all_regs[i]);
    for (int p = 0; p < PEERS; p += 51) read_expect(REG_PEER_BASE + 12'(p * 4));
    read_expect(REG_PEER_BASE + 12'h3FC);
    foreach (unlisted[i]) read_expect(unlisted[i]);

    // read-only and unlisted addresses ignore writes
    write_ok(REG_ID, 32'h1234_5678);
    write_ok(REG_STATUS, 32'hffff_ffff);
    write_ok(REG_FREE_CREDITS, 32'h0);
    write_ok(REG_POOL_FREE, 32'h0);
    write_ok(REG_POOL_EVICTED, 32'hffff_ffff);
    write_ok(REG_WEIGHT_SUM, 32'hffff_ffff);
    foreach (unlisted[i]) write_ok(unlisted[i], 32'hffff_ffff);
    foreach (all_regs[i]) if (all_regs[i] != REG_WATERMARK && all_regs[i] != REG_AGE_LIMIT && all_regs[i] != REG_INJECT)
      read_expect(all_regs[i]);
    foreach (unlisted[i]) read_expect(unlisted[i]);

    // field widths
    write_ok(REG_WATERMARK, 32'hffff_ff00);
    read_expect(REG_WATERMARK);
    write_ok(REG_AGE_LIMIT, 32'hffff_ff00);
    read_expect(REG_AGE_LIMIT);
    write_ok(REG_INJECT, 32'hfffc_0000);
    read_expect(REG_INJECT);
    write_ok(REG_INJECT, 32'h0003_fffe);
    read_expect(REG_INJECT);
    read_expect(REG_STATUS);
    write_ok(REG_INJECT, 0);
    write_ok(REG_PEER_BASE + 12'h1FC, 32'hffff_ff00);
    read_expect(REG_PEER_BASE + 12'h1FC);

    // sizes other than a word get ERROR and change nothing
    write_ok(REG_WATERMARK, 32'h0000_0011);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_lock();
      ahb_transfer(1, REG_WATERMARK, 32'h0000_00ee, 3'(size), data, error, waits, aborted);
      ahb_busy = 0;
      if (!error) bench_error($sformatf("write with hsize %0d was not answered with ERROR", size));
      ahb_lock();
      ahb_transfer(0, REG_ID, 0, 3'(size), data, error, waits, aborted);
      ahb_busy = 0;
      if (!error) bench_error($sformatf("read with hsize %0d was not answered with ERROR", size));
      ahb_lock();
      ahb_transfer(1, REG_PEER_BASE + 12'h010, 32'h0000_0033, 3'(size), data, error, waits, aborted);
      ahb_busy = 0;
      if (!error) bench_error($sformatf("table write with hsize %0d was not answered with ERROR", size));
    end
    read_expect(REG_WATERMARK);
    read_expect(REG_PEER_BASE + 12'h010);
    write_ok(REG_WATERMARK, 0);
    write_ok(REG_AGE_LIMIT, 0);

    // twelve peers with traffic, one raised from idle later
    idle_peer = peers[12];
    for (int i = 0; i < 12; i++) active.push_back(peers[i]);
    setup_peers(active, 16);
    snd_peers = active;
    raise_peer = active[3];
    lower_peer = active[6];
    rel_delay_min = 0;
    rel_delay_max = 6;
    clear_measure();
    measure_on = 1;
    fork
      run_traffic(3200, 30000);
      begin
        // reads through the whole run, and three weight changes at set points
        int changes = 0;
        while (snd_started < 3200) begin
          if (changes == 0 && snd_started > 500) begin
            write_ok(REG_PEER_BASE + 12'(idle_peer * 4), 40);
            changes++;
          end else if (changes == 1 && snd_started > 1100) begin
            hold_peer = raise_peer;
            write_ok(REG_PEER_BASE + 12'(raise_peer * 4), 23);
            wait_core(20);
            hold_peer = -1;
            changes++;
          end else if (changes == 2 && snd_started > 1700) begin
            hold_peer = lower_peer;
            write_ok(REG_PEER_BASE + 12'(lower_peer * 4), 8);
            wait_core(20);
            hold_peer = -1;
            changes++;
          end else begin
            case (test_rng.range(0, 9))
              0: read_in_traffic(REG_FREE_CREDITS);
              1: read_in_traffic(REG_ID);
              2: read_in_traffic(REG_REL_ERR);
              3: read_in_traffic(REG_STATUS);
              4: read_in_traffic(REG_WATERMARK);
              5: read_in_traffic(REG_PEER_BASE + 12'(idle_peer * 4));
              default: read_in_traffic(REG_PEER_BASE + 12'(active[test_rng.range(0, 11)] * 4));
            endcase
          end
        end
        if (changes != 3) bench_error("weight changes not all made during the traffic");
      end
    join
    wait_quiet();
    measure_on = 0;
    throughput_figures(600, 2600, 1);
    report_answer_times();
    if (model.granted[idle_peer] != 80) bench_error("raised idle peer did not receive its 80 credits");
    if (model.granted[raise_peer] != 46) bench_error("raised peer did not reach its new cap of 46");
    if (model.granted[lower_peer] != 16) bench_error("lowered peer's credits were not taken back to 16");
    active.push_back(idle_peer);
    final_checks(active);

    // each counter cleared by a write, then counting again before any other access
    write_ok(REG_REL_ERR, 32'hffff_ffff);
    force_release(5, 255, cyc + 1);
    force_release(300, active[0], cyc + 1);
    wait_quiet();
    read_expect(REG_REL_ERR);
    write_ok(REG_NOCREDIT, 32'h0);
    send_special(77, 20, 0, 1, 0, 0);
    wait_quiet();
    read_expect(REG_NOCREDIT);
    write_ok(REG_FRAME_ERR, 32'h1);
    send_special(active[1], 20, 1, 1, 1, 0);
    send_special(active[1], 20, 0, 0, 0, 0);
    send_special(active[1], 0, 0, 1, 0, 0);
    wait_quiet();
    read_expect(REG_FRAME_ERR);
    phase_credit_back_to_back(idle_peer, 40);
    test_grant_order();
  endtask

  // Round robin: four peers below their cap wait while one peer holds every free credit. The
  // weights of the peers from the phases before fall to 0 first, which leaves room in the budget
  // and keeps their unspent credits out of the free count. The big peer's weight then falls to
  // zero and its releases free one credit at a time.
  task automatic test_grant_order();
    int waiting[$] = '{10, 75, 140, 205};
    int big = 201;
    int messages;
    for (int p = 0; p < PEERS; p++) if (model.weight[p] != 0) write_ok(REG_PEER_BASE + 12'(p * 4), 0);
    write_ok(REG_PEER_BASE + 12'(big * 4), fit_weight(big, (model.free_credits + 1) / 2));
    wait_core(200);
    set_weights(waiting, 8);
    wait_core(200);
    // the big peer spends up to 40 credits on held messages
    resync_balances();
    messages = unspent(big) < 40 ? unspent(big) : 40;
    snd_peers = '{big};
    matcher_hold = 1;
    run_traffic(messages, 2000);
    wait_quiet();
    model.start_grant_order_check();
    write_ok(REG_PEER_BASE + 12'(big * 4), 0);
    wait_core(20);
    matcher_hold = 0;
    release_held_all(200);
    wait_quiet();
    model.grant_order_check = 0;
    $display("round robin: %0d grant words checked for fairness, %0d credits freed one at a time", model.grant_order_words,
             messages);
    if (model.grant_order_words < 20) bench_error("too few grant words in the round-robin check");
    waiting.push_back(big);
    final_checks(waiting);
  endtask

  // Sustained workload in which every message is evicted and then released. A release of an
  // evicted slot sends nothing, so egress carries the evictions alone and both figures hold.
  task automatic test_all_evicted();
    int peers[$];
    int released_evicted, egress_matched;
    choose_peers(16, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    junk_on = 0;
    write_ok(REG_WATERMARK, 255);
    rel_delay_min = 200;
    rel_delay_max = 240;
    clear_measure();
    measure_on = 1;
    run_traffic(2500, 20000);
    wait_quiet();
    measure_on = 0;
    throughput_figures(200, 2200, 1);
    released_evicted = model.release_evict_first;
    egress_matched = model.matched_messages;
    $display("%0d of %0d messages evicted, %0d of them released after their eviction, %0d sent to host DMA",
             model.evicted_messages, model.credited_messages, released_evicted, egress_matched);
    if (model.evicted_messages * 100 < model.credited_messages * 99) bench_error("not every message was evicted");
    if (released_evicted != model.evicted_messages)
      bench_error($sformatf("%0d messages evicted, but %0d released after their eviction", model.evicted_messages,
                            released_evicted));
    if (released_evicted + egress_matched != model.credited_messages)
      bench_error($sformatf("%0d notices, but %0d releases taken", model.credited_messages, released_evicted + egress_matched));
    final_checks(peers);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // one register access with a reset landing some time after its address phase
  task automatic access_with_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input int which, input real delay_ns, output bit error, output bit aborted,
                                   output logic [31:0] rdata);
    int waits;
    ahb_lock();
    fork
      ahb_transfer(write, addr, wdata, 3'd2, rdata, error, waits, aborted, 0);
      begin
        @(posedge fabric_clk);
        #(delay_ns);
        case (which)
          0: core_reset_pulse(reset_ns);
          1: fabric_reset_pulse(reset_ns);
          default: both_reset_pulse(reset_ns);
        endcase
      end
    join
    ahb_busy = 0;
  endtask

  task automatic test_resets();
    int peers[$];
    logic [31:0] data;
    bit ok, error, aborted;
    int span_cycles;
    int waits;
    real start_ns;
    choose_peers(8, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    snd_gap_pct = 10;
    egr_ready_pct = 90;
    model.check_latency = 0;
    rel_delay_min = 0;
    rel_delay_max = 20;
    write_ok(REG_AGE_LIMIT, 3);

    // core reset alone, in mid-traffic, with a register read crossing its start
    snd_limit = -1;
    snd_on = 1;
    wait_core(900);
    fork
      begin
        wait_core(12);
        #(test_rng.range(0, 999) * core_period / 1000.0);
        core_reset_pulse(reset_ns);
        first_access_after_core_reset();
      end
      begin
        reg_read(REG_AGE_LIMIT, data, ok, 0);
        if (ok && data != 3 && data != 0) bench_error($sformatf("AGE_LIMIT read 0x%08h across a core reset", data));
      end
    join
    read_expect(REG_STATUS);
    read_expect(REG_NOCREDIT);
    read_expect(REG_REL_ERR);
    setup_peers(peers, 16);
    write_ok(REG_AGE_LIMIT, 3);
    snd_limit = -1;
    snd_on = 1;
    wait_core(900);

    // fabric reset alone, in mid-traffic: the core keeps its registers and its traffic
    fork
      begin
        wait_core(test_rng.range(0, 40));
        fabric_reset_pulse(reset_ns);
      end
      begin
        while (!fabric_low_seen && fabric_rst_n === 1'b1) begin
          reg_read(REG_AGE_LIMIT, data, ok, 0);
          if (ok && data != 3) bench_error($sformatf("AGE_LIMIT read 0x%08h across a fabric reset", data));
        end
      end
    join
    first_access_after_fabric_reset();
    read_in_traffic(REG_AGE_LIMIT);
    read_in_traffic(REG_PEER_BASE + 12'(peers[2] * 4));
    wait_core(900);

    // both resets together, in mid-traffic
    #(test_rng.range(0, 999) * core_period / 1000.0);
    both_reset_pulse(reset_ns);
    first_access_after_fabric_reset(1);
    wait_core_ready();
    read_expect(REG_STATUS);
    read_expect(REG_AGE_LIMIT);
    read_expect(REG_NOCREDIT);
    read_expect(REG_REL_ERR);
    setup_peers(peers, 16);

    // a long core reset: accesses inside it get ERROR, and STATUS shows the table clear after it
    fork
      core_reset_pulse(300.0);
      begin
        #(60.0);
        reg_read(REG_ID, data, ok);
        if (ok) bench_error("read during a core reset was not answered with ERROR");
        reg_write(REG_WATERMARK, 32'h44, ok);
        if (ok) bench_error("write during a core reset was not answered with ERROR");
        reg_read(REG_PEER_BASE + 12'h008, data, ok);
        if (ok) bench_error("table read during a core reset was not answered with ERROR");
      end
    join
    while (core_phase != 3) @(posedge core_clk);
    start_ns = $realtime;
    reg_read(REG_STATUS, data, ok, 0);
    if (ok && data[0] && $realtime - start_ns < 120.0 * core_period)
      bench_error("STATUS shows ready during the table clear");
    wait_core_ready();
    read_expect(REG_WATERMARK);
    read_expect(REG_STATUS);

    // a long fabric reset: a transfer during it is ignored
    write_ok(REG_WATERMARK, 32'h12);
    fork
      fabric_reset_pulse(100.0);
      begin
        #(30.0);
        fabric_edge();
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_WATERMARK;
        ahb_hwrite = 1;
        ahb_hsize = 3'd2;
        fabric_edge();
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h99;
        fabric_edge();
      end
    join
    wait_fabric_ready();
    read_expect(REG_WATERMARK);

    // resets landing in each core cycle of an access that crosses the clocks
    ahb_lock();
    ahb_transfer(1, REG_WATERMARK, 32'h11, 3'd2, data, error, waits, aborted);
    ahb_busy = 0;
    model.watermark = 32'h11;
    model.watermark_hi = 32'h11;
    span_cycles = $rtoi((waits + 3) * FABRIC_PERIOD / core_period) + 2;
    $display("an idle register write takes %0d wait states; resets swept over %0d core cycles", waits, span_cycles);
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k <= span_cycles; k++) begin
        reset_sweep_step(which, k, 1);
        reset_sweep_step(which, k, 0);
      end
      $display("reset %s across an access: writes %0d done, %0d refused, %0d cut; reads %0d done, %0d refused, %0d cut",
               which == 0 ? "core" : which == 1 ? "fabric" : "both", sweep_outcome[which][0], sweep_outcome[which][1],
               sweep_outcome[which][2], sweep_outcome[which][3], sweep_outcome[which][4], sweep_outcome[which][5]);
    end
    setup_peers(peers, 16);
    run_traffic(300, 5000);
    final_checks(peers);
  endtask

  // a register write in the first fabric cycle after the core reset input rises: either ERROR
  // and no effect, or done
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit ok, read_ok;
    if (ahb_busy) $display("note: the bus was still busy when the core reset ended");
    reg_write(REG_WATERMARK, 32'h21, ok, 0, 0);
    wait_core_ready();
    reg_read(REG_WATERMARK, data, read_ok);
    if (!read_ok || data != (ok ? 32'h21 : 32'h0))
      bench_error($sformatf("WATERMARK 0x%08h after a write (response %s) in the first cycle after a core reset", data,
                            ok ? "OKAY" : "ERROR"));
    model.watermark = data;
    model.watermark_hi = data;
    write_ok(REG_WATERMARK, 0);
  endtask

  // first accesses after a fabric reset: in the first fabric cycle after the input rises, and
  // a few cycles later; each gets its own answer
  task automatic first_access_after_fabric_reset(input bit core_too = 0);
    logic [31:0] data;
    bit error, aborted;
    int waits;
    while (fabric_rst_n !== 1'b1) @(posedge fabric_clk);
    ahb_lock();
    ahb_transfer(0, REG_ID, 0, 3'd2, data, error, waits, aborted, 0, 0);
    if (!error && !aborted && data !== ID_VALUE)
      bench_error($sformatf("read of ID in the first fabric cycle after the reset gave 0x%08h with OKAY", data));
    // and again from the third edge after the rise
    while (fcyc < fabric_release_edge + 1) @(posedge fabric_clk);
    ahb_transfer(0, REG_ID, 0, 3'd2, data, error, waits, aborted);
    ahb_busy = 0;
    // with the core reset too, the slave may still see the core in reset and answer ERROR
    if (aborted || (error && !core_too) || (!error && data !== ID_VALUE))
      bench_error($sformatf("read of ID after the fabric reset gave 0x%08h (error %0d)", data, error));
  endtask

  // which: 0 core, 1 fabric, 2 both; write: a write of WATERMARK, else a read
  task automatic reset_sweep_step(int which, int k, bit write);
    logic [31:0] data, after, later;
    bit error, aborted, ok;
    logic [31:0] old_value = model.watermark;
    logic [31:0] new_value = 32'h5a;
    // a write of WATERMARK, or a read of ID, whose value no reset changes
    access_with_reset(write, write ? REG_WATERMARK : REG_ID, new_value, which, k * core_period + 0.13, error,
                      aborted, data);
    if (write) sweep_outcome[which][error ? 1 : aborted ? 2 : 0]++;
    else sweep_outcome[which][error ? 4 : aborted ? 5 : 3]++;
    if (which != 1) wait_core_ready();
    wait_fabric_ready();
    reg_read(REG_WATERMARK, after, ok);
    if (!ok) bench_error($sformatf("read after reset %0d step %0d failed", which, k));
    if (which == 1) begin
      // the core kept its registers: the write happened in full or not at all
      if (write && after != old_value && after != new_value)
        bench_error($sformatf("WATERMARK 0x%08h after a write crossed by a fabric reset %0d core cycles after its address phase",
                              after, k));
      if (!write && after != old_value)
        bench_error($sformatf("WATERMARK 0x%08h after a read crossed by a fabric reset", after));
      if (!write && !error && !aborted && data != ID_VALUE)
        bench_error($sformatf("read of ID crossed by a fabric reset returned 0x%08h", data));
    end else begin
      if (write && after != 0 && after != new_value)
        bench_error($sformatf("WATERMARK 0x%08h after a write crossed by a reset (%0d) %0d core cycles after its address phase",
                              after, which, k));
      if (write && error && !aborted && after == new_value)
        bench_error("write answered with ERROR took effect");
      if (!write && !error && !aborted && data != ID_VALUE)
        bench_error($sformatf("read of ID crossed by a reset (%0d) %0d core cycles after its address phase returned 0x%08h",
                              which, k, data));
    end
    wait_core(60);
    reg_read(REG_WATERMARK, later, ok);
    if (later != after) bench_error($sformatf("WATERMARK changed from 0x%08h to 0x%08h after the reset", after, later));
    model.watermark = after;
    model.watermark_hi = after;
    if (after != 32'h11) write_ok(REG_WATERMARK, 32'h11);
  endtask

  // ---------------------------------------------------------------------------
  // directed phases from the protocol models

  // a held message of one peer (any peer for -1), taken out of the matcher's hold list
  function automatic bit take_held(int peer, output release_t r);
    for (int i = 0; i < rel_held.size(); i++) begin
      if (peer < 0 || rel_held[i].peer == peer) begin
        r = rel_held[i];
        rel_held.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit take_held_tag(int tag, output release_t r);
    for (int i = 0; i < rel_held.size(); i++) begin
      if (rel_held[i].tag == tag) begin
        r = rel_held[i];
        rel_held.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit take_held_slot(int slot, output release_t r);
    for (int i = 0; i < rel_held.size(); i++) begin
      if (rel_held[i].slot == slot) begin
        r = rel_held[i];
        rel_held.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit take_held_in_pool(int pool, output release_t r);
    for (int i = 0; i < rel_held.size(); i++) begin
      if (rel_held[i].slot >> 7 == pool) begin
        r = rel_held[i];
        rel_held.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int free_slot_count();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) if (model.slot_owner[s] == null) count++;
    return count;
  endfunction

  function automatic int first_free_slot();
    for (int s = 0; s < SLOTS; s++) if (model.slot_owner[s] == null) return s;
    return -1;
  endfunction

  // the largest weight up to want that the budget of 256 takes
  function automatic int fit_weight(int peer, int want);
    int room = WEIGHT_BUDGET - (model.weight_sum - model.weight[peer]);
    if (want > 255) want = 255;
    return want < room ? want : room;
  endfunction

  function automatic int unspent(int peer);
    return model.granted[peer] - model.outstanding[peer];
  endfunction

  // with the block quiet the model's totals are exact: the sender's balances follow them
  function automatic void resync_balances();
    for (int p = 0; p < PEERS; p++) snd_balance[p] = unspent(p);
  endfunction

  function automatic int peer_with_credit(int peers[$]);
    foreach (peers[i]) if (unspent(peers[i]) > 0) return peers[i];
    return -1;
  endfunction

  function automatic int next_tag();
    return (snd_next_tag + snd_special.size()) & 16'hffff;
  endfunction

  task automatic wait_notice(int tag, int limit = 400);
    int count = 0;
    while (last_notice_tag != tag && count < limit) begin
      @(posedge core_clk);
      count++;
    end
  endtask

  task automatic wait_granted(int peer, int total);
    int count = 0;
    while (model.granted[peer] != total && count < 2000) begin
      @(posedge core_clk);
      count++;
    end
    if (model.granted[peer] != total)
      bench_error($sformatf("peer %0d holds %0d credits, expected %0d", peer, model.granted[peer], total));
  endtask

  // held messages and unspent credits of one peer brought to a set number of unspent credits
  task automatic set_unspent(int peer, int target);
    release_t r;
    while (unspent(peer) > target) begin
      for (int i = unspent(peer); i > target; i--) send_special(peer, test_rng.range(1, 64), 0, 1, 0, 1);
      wait_quiet(8);
    end
    while (unspent(peer) < target) begin
      if (!take_held(peer, r)) begin
        bench_error($sformatf("peer %0d has no held message to release", peer));
        return;
      end
      force_release(r.slot, r.peer, cyc + 1);
      wait_quiet(8);
    end
    resync_balances();
  endtask

  // release_on_alloc: every slot is held, and each round one held message of the old peer is
  // released. Its credit goes to the free count and on to the new peer, whose message must take
  // that slot, while a release of the slot with the old peer or an idle peer is taken around it.
  task automatic phase_release_on_alloc(int peers[$]);
    int old_peer = 40;
    int new_peer = 43;
    int offsets[int];
    int rel_err_before, nocredit_before, slot, errant_peer, tag, offset;
    longint start, second_cyc;
    release_t r;
    int all_peers[$];
    write_ok(REG_PEER_BASE + 12'(old_peer * 4), fit_weight(old_peer, (model.free_credits + model.granted[old_peer] + 1) / 2));
    wait_granted(old_peer, model.free_credits + model.granted[old_peer]);
    resync_balances();
    snd_peers = peers;
    snd_peers.push_back(old_peer);
    matcher_hold = 1;
    run_traffic(free_slot_count(), 6000);
    wait_quiet();
    if (free_slot_count() != 0) bench_error($sformatf("release_on_alloc: %0d slots free after the fill", free_slot_count()));
    // the new peer's weight comes out of the old peer's share of the budget
    write_ok(REG_PEER_BASE + 12'(old_peer * 4), 0);
    write_ok(REG_PEER_BASE + 12'(new_peer * 4), 16);
    rel_err_before = model.counter[CNT_REL_ERR];
    nocredit_before = model.counter[CNT_NOCREDIT];
    for (int i = 0; i < 28; i++) begin
      if (!take_held(old_peer, r)) begin
        bench_error("release_on_alloc: no held message of the old peer left");
        break;
      end
      slot = r.slot;
      force_release(slot, old_peer, cyc + 1);
      start = cyc;
      while (snd_balance[new_peer] == 0 && cyc - start < 300) @(posedge core_clk);
      if (snd_balance[new_peer] == 0) begin
        bench_error("release_on_alloc: the reclaimed credit never reached the new peer");
        break;
      end
      wait_quiet(8);
      errant_peer = i % 2 == 0 ? old_peer : 255;
      start = cyc;
      force_release(slot, errant_peer, start + 1 + i / 2);
      while (cyc < start + 5) @(posedge core_clk);
      tag = next_tag();
      send_special(new_peer, test_rng.range(1, 64), 0, 1, 0, 1);
      wait_notice(tag);
      second_cyc = last_second_cyc;
      wait_quiet(8);
      offset = int'(last_rel_cyc - second_cyc);
      if (offsets.exists(offset)) offsets[offset]++;
      else offsets[offset] = 1;
      if (last_notice_tag != tag) bench_error($sformatf("release_on_alloc: message tag %0d got no arrival notice", tag));
      else if (last_notice_slot != slot)
        bench_error($sformatf("release_on_alloc: message steered to slot %0d while slot %0d was the only free one",
                              last_notice_slot, slot));
      if (model.counter[CNT_REL_ERR] != rel_err_before + i + 1)
        bench_error($sformatf("release_on_alloc: %0d protocol errors counted, expected %0d",
                              model.counter[CNT_REL_ERR] - rel_err_before, i + 1));
    end
    if (model.counter[CNT_NOCREDIT] != nocredit_before) bench_error("release_on_alloc: a credited message was dropped");
    read_expect(REG_REL_ERR);
    read_expect(REG_PEER_BASE + 12'(new_peer * 4));
    read_expect(REG_PEER_BASE + 12'(old_peer * 4));
    $write("release_on_alloc: errant release taken at these cycles from the message's second beat:");
    foreach (offsets[k]) $write(" %0d (%0dx)", k, offsets[k]);
    $display("");
    matcher_hold = 0;
    release_held_all(200);
    wait_quiet();
    resync_balances();
    all_peers = peers;
    all_peers.push_back(old_peer);
    all_peers.push_back(new_peer);
    final_checks(all_peers);
  endtask

  // nocredit_full: every slot but one is held, messages without credit come first and a credited
  // message follows at once; then every slot in turn is the only free one
  task automatic phase_nocredit_full();
    int peers[$];
    int holder, other, tag, count, latency, alone;
    int nocredit_before, rounds;
    longint second_cyc;
    release_t r;
    alone = -1;
    choose_peers(16, peers);
    setup_peers(peers, 16);
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    run_traffic(free_slot_count() - 1, 6000);
    wait_quiet();
    if (free_slot_count() != 1) bench_error($sformatf("nocredit_full: %0d slots free after the fill", free_slot_count()));
    for (int i = 0; i < 9; i++) begin
      count = i % 5;
      holder = peer_with_credit(peers);
      other = peers[(i * 5 + 3) % 16];
      if (other == holder) other = peers[(i * 5 + 4) % 16];
      nocredit_before = model.counter[CNT_NOCREDIT];
      for (int k = 0; k < count; k++) send_special(k % 2 == 0 ? other : 77, test_rng.range(1, 64), 0, 1, 0, 0);
      tag = next_tag();
      send_special(holder, 64, 0, 1, 0, 1);
      wait_notice(tag);
      second_cyc = last_second_cyc;
      latency = int'(last_notice_cyc - second_cyc);
      if (last_notice_tag != tag) begin
        bench_error($sformatf("nocredit_full: the credited message after %0d without credit got no notice", count));
      end else if (count == 0) begin
        alone = latency;
      end else if (alone >= 0 && latency > alone + 2) begin
        bench_error($sformatf("nocredit_full: credited message notified %0d cycles after its second beat behind %0d messages without credit, %0d alone",
                              latency, count, alone));
      end
      wait_quiet(16);
      if (model.counter[CNT_NOCREDIT] != nocredit_before + count)
        bench_error($sformatf("nocredit_full: %0d messages dropped, expected %0d", model.counter[CNT_NOCREDIT] - nocredit_before,
                              count));
      // the last round leaves every slot held for the sweep below
      if (i < 8) begin
        void'(take_held(-1, r));
        force_release(r.slot, r.peer, cyc + 1);
        wait_quiet(8);
      end
    end
    $display("nocredit_full: a credited message alone is notified %0d cycles after its second beat", alone);

    // each slot in turn is the only free one, and the released peer's next message must take it
    rounds = rel_held.size();
    for (int i = 0; i < rounds; i++) begin
      longint start;
      void'(take_held(-1, r));
      force_release(r.slot, r.peer, cyc + 1);
      start = cyc;
      while (snd_balance[r.peer] == 0 && cyc - start < 100) @(posedge core_clk);
      tag = next_tag();
      send_special(r.peer, 64, 0, 1, 0, 1);
      wait_notice(tag, 200);
      if (last_notice_tag != tag) begin
        bench_error($sformatf("nocredit_full: no notice for a credited message with slot %0d free", r.slot));
        break;
      end
      if (last_notice_slot != r.slot)
        bench_error($sformatf("nocredit_full: message steered to slot %0d while slot %0d was the only free one",
                              last_notice_slot, r.slot));
    end
    $display("nocredit_full: %0d slots were each the only free slot in turn", rounds);
    matcher_hold = 0;
    release_held_all(300);
    wait_quiet();
    resync_balances();
    final_checks(peers);
  endtask

  // evict_reused_slot: every other slot is held and evicted, the last free slot holds a message
  // that ages out at a known cycle, and its release around that cycle frees the slot for a
  // second message of the same peer; the second message must not be evicted before its notice
  task automatic phase_evict_reused_slot(longint evict_seen);
    int peers[$];
    int holder, slot, pool, tag1, tag2, offset, extra, count;
    int reused, released_first, evicted_first, match_before, evict_before;
    longint target;
    release_t r, fill[$], kept[$];
    eba_message second;
    choose_peers(16, peers);
    setup_peers(peers, 16);
    resync_balances();
    snd_peers = peers;
    matcher_hold = 1;
    run_traffic(free_slot_count() - 1, 6000);
    count = 0;
    while (!all_held_evicted() && count < 8000) begin
      @(posedge core_clk);
      count++;
    end
    wait_quiet();
    if (!all_held_evicted() || free_slot_count() != 1)
      bench_error($sformatf("evict_reused_slot: %0d slots free and not every held message evicted", free_slot_count()));
    fill = rel_held;
    rel_held.delete();
    reused = 0;
    match_before = model.release_match_first;
    evict_before = model.release_evict_first;
    for (int i = 0; i < 24; i++) begin
      offset = i < 16 ? -14 + i : -10 + (i - 16);
      extra = i < 16 ? 0 : 2;
      holder = peer_with_credit(peers);
      slot = first_free_slot();
      pool = slot >> 7;
      target = evict_seen + 256;
      while (target - 200 < cyc) target += 256;
      while (cyc < target - 200) @(posedge core_clk);
      tag1 = next_tag();
      send_special(holder, 64, 0, 1, 0, 1);
      wait_notice(tag1);
      if (last_notice_tag != tag1 || last_notice_slot != slot) begin
        bench_error($sformatf("evict_reused_slot: first message not in slot %0d, the only free one", slot));
        break;
      end
      void'(take_held(-1, r));
      force_release(slot, holder, target + offset);
      // releases of evicted slots of the same pool with an idle peer keep the pool busy behind it
      kept.delete();
      for (int k = 0; k < fill.size() && kept.size() < extra; k++) begin
        if (fill[k].slot >> 7 == pool) kept.push_back(fill[k]);
      end
      foreach (kept[k]) force_release(kept[k].slot, 255, target + offset + 1);
      while (cyc < target + offset + 3) @(posedge core_clk);
      tag2 = next_tag();
      send_special(holder, 64, 0, 1, 0, 1);
      wait_notice(tag2, 300);
      if (last_notice_tag == tag2 && last_notice_slot == slot) reused++;
      while (cyc < target + 60) @(posedge core_clk);
      if (model.by_tag.exists(tag2)) begin
        second = model.by_tag[tag2];
        if (second.evict_egress && !(second.notified && second.evict_cyc > second.notice_cyc))
          bench_error($sformatf("evict_reused_slot: tag %0d in reused slot %0d evicted before its arrival notice", tag2, slot));
      end
      if (take_held(-1, r)) force_release(r.slot, r.peer, cyc + 1);
      wait_quiet(16);
    end
    released_first = model.release_match_first - match_before;
    evicted_first = model.release_evict_first - evict_before;
    $display("evict_reused_slot: %0d of 24 second messages took the released slot; %0d releases came first, %0d evictions",
             reused, released_first, evicted_first);
    if (reused < 20) bench_error("evict_reused_slot: too few second messages took the released slot");
    if (released_first == 0 || evicted_first == 0) bench_error("evict_reused_slot: the sweep did not reach both orders");
    rel_held = fill;
    matcher_hold = 0;
    release_held_all(300);
    wait_quiet();
    resync_balances();
    final_checks(peers);
  endtask

  // credit_back_to_back: per-peer updates of one peer, and of the two peers of one table word,
  // in consecutive table cycles
  task automatic phase_credit_back_to_back(int lender, int lender_weight);
    int p0 = 90;
    int p1 = 91;
    int free_before, arrival_peer, tag, gap, room, weight0, nocredit_before, strict;
    longint start;
    release_t r;
    int both[$];
    both = '{p0, p1};
    strict = 0;
    free_before = model.free_credits;
    watch_word_peer = '{p0, p1};

    // the lender spends its credits, so that enough are free for both peers
    resync_balances();
    write_ok(REG_PEER_BASE + 12'(lender * 4), 0);
    matcher_hold = 0;
    snd_peers = '{lender};
    run_traffic(unspent(lender), 4000);
    wait_quiet();
    write_ok(REG_PEER_BASE + 12'(p0 * 4), 5);
    write_ok(REG_PEER_BASE + 12'(p1 * 4), 4);
    wait_granted(p0, 10);
    wait_granted(p1, 8);
    resync_balances();
    matcher_hold = 1;

    // release then arrival, and arrival then release, of p0, and of p0 and p1
    for (int d = -5; d <= 6; d++) begin
      for (int kind = 0; kind < 4; kind++) begin
        arrival_peer = kind >= 2 ? p1 : p0;
        set_unspent(p0, kind % 2);
        set_unspent(p1, 3);
        nocredit_before = model.counter[CNT_NOCREDIT];
        void'(take_held(p0, r));
        start = cyc;
        force_release(r.slot, p0, start + 8);
        while (cyc < start + 7 + d) @(posedge core_clk);
        tag = next_tag();
        send_special(arrival_peer, 64, 0, 1, 0, 1);
        wait_notice(tag, 60);
        if (last_notice_tag != tag) model.drop_unsure();
        wait_quiet(16);
        gap = int'(last_second_cyc - last_rel_cyc);
        // from three cycles after the release its table update comes first, so the arrival of a
        // peer with no unspent credit before the release must see the released one
        if (kind == 0 && gap >= 3) begin
          strict++;
          if (model.counter[CNT_NOCREDIT] != nocredit_before)
            bench_error($sformatf("credit_back_to_back: message of peer %0d dropped %0d cycles after a release of the same peer",
                                  p0, gap));
        end
        read_expect(REG_PEER_BASE + 12'(p0 * 4));
        read_expect(REG_PEER_BASE + 12'(p1 * 4));
      end
    end
    $display("credit_back_to_back: %0d arrivals checked to see the release ahead of them", strict);

    // grant then grant of one peer: room for words of 15, 15 and a short one
    set_unspent(p0, 0);
    set_unspent(p1, 0);
    words_back_to_back_same = 0;
    words_back_to_back_pair = 0;
    weight0 = fit_weight(p0, (model.granted[p0] + model.free_credits - 1) / 2);
    room = 2 * weight0 - model.granted[p0];
    write_ok(REG_PEER_BASE + 12'(p0 * 4), weight0);
    wait_granted(p0, 2 * weight0);
    read_expect(REG_PEER_BASE + 12'(p0 * 4));
    read_expect(REG_FREE_CREDITS);
    $display("credit_back_to_back: %0d credits granted to one peer, %0d words in the cycle after another", room,
             words_back_to_back_same);

    // grant then grant of both peers of the word: raised while traffic holds the table, so
    // their words wait and leave together when the traffic stops
    write_ok(REG_PEER_BASE + 12'(p0 * 4), 4);
    matcher_hold = 0;
    release_held_all(20);
    wait_quiet();
    resync_balances();
    words_back_to_back_pair = 0;
    snd_peers = '{0, 1, 2, 3, 60, 61, 100, 101};
    fork
      run_traffic(500, 4000);
      begin
        wait_core(40);
        write_ok(REG_PEER_BASE + 12'(p1 * 4), fit_weight(p1, (model.granted[p1] + model.free_credits / 2) / 2));
        write_ok(REG_PEER_BASE + 12'(p0 * 4), fit_weight(p0, (model.granted[p0] + model.free_credits) / 2));
      end
    join
    wait_quiet();
    resync_balances();
    read_expect(REG_PEER_BASE + 12'(p0 * 4));
    read_expect(REG_PEER_BASE + 12'(p1 * 4));
    read_expect(REG_FREE_CREDITS);
    $display("credit_back_to_back: grant words of the two peers of one word in consecutive cycles: %0d", words_back_to_back_pair);

    // weight write then a release over the cap: a stream of releases crosses the write
    matcher_hold = 1;
    set_unspent(p0, 0);
    set_unspent(p1, 0);
    for (int step = 0; step < 3; step++) begin
      int written = step == 2 ? p0 : step == 1 ? p1 : p0;
      int releasing = step == 2 ? p1 : p0;
      int value = step == 0 ? 2 : step == 1 ? 1 : 6;
      fork
        write_ok(REG_PEER_BASE + 12'(written * 4), value);
        begin
          for (int k = 0; k < 14; k++) begin
            if (!take_held(releasing, r)) break;
            force_release(r.slot, r.peer, cyc + 1);
          end
        end
      join
      wait_quiet(16);
      read_expect(REG_PEER_BASE + 12'(p0 * 4));
      read_expect(REG_PEER_BASE + 12'(p1 * 4));
      read_expect(REG_FREE_CREDITS);
      resync_balances();
      set_unspent(releasing, 0);
    end

    // both peers give their credits back and the lender takes them again
    write_ok(REG_PEER_BASE + 12'(p0 * 4), 0);
    write_ok(REG_PEER_BASE + 12'(p1 * 4), 0);
    matcher_hold = 0;
    release_held_all(20);
    wait_quiet();
    resync_balances();
    snd_peers = both;
    run_traffic(unspent(p0) + unspent(p1), 4000);
    wait_quiet();
    write_ok(REG_PEER_BASE + 12'(lender * 4), lender_weight);
    wait_core(100);
    wait_quiet();
    resync_balances();
    watch_word_peer = '{-1, -1};
    if (model.free_credits != free_before || model.granted[p0] != 0 || model.granted[p1] != 0)
      bench_error($sformatf("credit_back_to_back: %0d credits free after the phase, %0d before", model.free_credits, free_before));
    both.push_back(lender);
    final_checks(both);
  endtask


  // ---------------------------------------------------------------------------
  // credit budget, RECLAIM and the register port around resets

  function automatic logic [11:0] peer_address(int peer);
    return REG_PEER_BASE + 12'(peer * 4);
  endfunction

  // every weighted peer at its cap, or nothing free; error past the bound
  task automatic wait_grants_settled(int bound, output int elapsed);
    elapsed = 0;
    while (!grants_settled() && elapsed <= bound) begin
      @(posedge core_clk);
      elapsed++;
    end
    if (!grants_settled()) bench_error($sformatf("peers below their cap %0d cycles after credits became free", bound));
  endtask

  // The weights are a budget of 256: weight 2 for every peer, then weight 1
  task automatic test_budget();
    int sample[$] = '{0, 1, 2, 126, 127, 128, 129, 200, 254, 255};
    int owners[$];
    int accepted, refused, elapsed;
    longint settled;
    bit ok;
    power_up();

    // weight 2 for every peer: the first 128 writes fill the budget, the other 128 are refused
    accepted = 0;
    refused = 0;
    for (int p = 0; p < PEERS; p++) begin
      reg_write(peer_address(p), 2, ok);
      if (ok) accepted++;
      else refused++;
      if (ok != (p < 128))
        bench_error($sformatf("budget: weight 2 for peer %0d answered %s, expected %s", p, response(!ok), response(p >= 128)));
    end
    $display("budget: weight 2 written to every peer: %0d OKAY, %0d ERROR", accepted, refused);
    read_expect(REG_REFUSED);
    read_expect(REG_WEIGHT_SUM);
    if (model.counter[CNT_REFUSED] != 128 || model.weight_sum != 256)
      bench_error($sformatf("budget: model counts %0d refusals and a weight sum of %0d, expected 128 and 256",
                            model.counter[CNT_REFUSED], model.weight_sum));
    wait_grants_settled(4 * 256 + 64, elapsed);
    read_expect(REG_FREE_CREDITS);

    // weight 1 for every peer, lowered ones first, so that the sum stays within the budget
    for (int p = 0; p < PEERS; p++) write_ok(peer_address(p), 1);
    read_expect(REG_WEIGHT_SUM);
    read_expect(REG_REFUSED);

    // Peers 0 to 127 spend their 4 credits on held messages. The first two releases of each find
    // the peer over its cap and free 256 credits, which the grant engine hands to peers 128 to 255.
    for (int p = 0; p < 128; p++) owners.push_back(p);
    snd_peers = owners;
    matcher_hold = 1;
    run_traffic(512, 8000);
    wait_quiet();
    if (free_slot_count() != 0) bench_error($sformatf("budget: %0d slots free after 512 credited messages", free_slot_count()));
    matcher_hold = 0;
    release_held_all(0);
    settled = NEVER;
    elapsed = 0;
    while ((rel_queue.size() != 0 || rel_offering) && elapsed < 4000) begin
      @(posedge core_clk);
      elapsed++;
      if (!grants_settled()) settled = NEVER;
      else if (settled == NEVER) settled = cyc;
    end
    while (settled == NEVER && cyc < last_rel_cyc + 4 * 256 + 64 + 100) begin
      @(posedge core_clk);
      if (grants_settled()) settled = cyc;
    end
    if (settled == NEVER) bench_error("budget: peers still below their cap after the releases");
    elapsed = int'(settled - model.last_free_up_cyc);
    $display("budget: every peer at its cap of 2 credits %0d cycles after the last release over a cap (bound %0d)",
             elapsed, 4 * 256 + 64);
    if (elapsed > 4 * 256 + 64) bench_error("budget: a peer got its credits later than the grant bound");
    for (int p = 0; p < PEERS; p++)
      if (model.granted[p] != 2) bench_error($sformatf("budget: peer %0d holds %0d credits, expected 2", p, model.granted[p]));
    wait_quiet();
    read_expect(REG_FREE_CREDITS);
    read_expect(REG_WEIGHT_SUM);
    write_ok(REG_REFUSED, 32'h0);
    read_expect(REG_REFUSED);
    resync_balances();
    final_checks(sample);
    report_answer_times();
  endtask

  // Peer 0 holds 510 unspent credits and stops sending, until a RECLAIM frees them
  task automatic test_reclaim();
    int holder = 0;
    int other = 1;
    int newcomer = 2;
    int nocredit_before, elapsed;
    longint answered;
    power_up();

    // peer 0 takes 510 credits, the most one peer can hold, and peer 1 the other 2
    write_ok(peer_address(holder), 255);
    wait_granted(holder, 510);
    write_ok(peer_address(other), 1);
    wait_granted(other, 2);
    read_expect(REG_FREE_CREDITS);
    read_expect(REG_WEIGHT_SUM);

    // its weight falls to 0, but its credits stay, so a newly weighted peer gets nothing
    write_ok(peer_address(holder), 0);
    write_ok(peer_address(newcomer), 1);
    wait_core(4 * 256 + 64 + 100);
    if (model.granted[newcomer] != 0) bench_error("reclaim: peer 2 was granted credits while none were free");
    read_expect(peer_address(newcomer));
    read_expect(peer_address(holder));

    // the sender discards its credits and has nothing in flight, then RECLAIM
    snd_balance[holder] = 0;
    model.reclaim_begin(holder);
    wait_core(20);
    write_ok(REG_RECLAIM, holder);
    answered = access_address_cyc;
    $display("reclaim: RECLAIM of peer %0d freed %0d credits", holder, 510);
    wait_granted(newcomer, 2);
    elapsed = int'(cyc - answered);
    $display("reclaim: peer %0d received its 2 credits %0d cycles after the RECLAIM's address phase (bound %0d)", newcomer,
             elapsed, 4 * 256 + 64);
    if (elapsed > 4 * 256 + 64) bench_error("reclaim: grant after the RECLAIM later than the bound");
    wait_quiet();
    read_expect(REG_FREE_CREDITS);
    read_expect(peer_address(holder));
    read_expect(peer_address(newcomer));
    read_expect(REG_RECLAIM);

    // late messages of peer 0 find no credit: dropped and counted, no slot and no notice
    nocredit_before = model.counter[CNT_NOCREDIT];
    for (int i = 0; i < 3; i++) send_special(holder, test_rng.range(1, 64), 0, 1, 0, 0);
    wait_quiet();
    if (model.counter[CNT_NOCREDIT] != nocredit_before + 3)
      bench_error("reclaim: the late messages of the reclaimed peer were not all dropped");
    read_expect(REG_NOCREDIT);
    read_expect(REG_POOL_FREE);
    phase_reclaim_crossing(holder);
    final_checks('{holder, other, newcomer});
    report_answer_times();
  endtask

  // A RECLAIM of peer p meets a release and an arrival of p, taken at a sweep of offsets from its
  // address phase, so that the table takes them in the cycles around the RECLAIM's own cycle.
  task automatic phase_reclaim_crossing(int peer);
    int ahead = 0;
    int behind = 0;
    int tag;
    release_t r;
    for (int offset = 0; offset < 32; offset++) begin
      // the peer holds 2 messages in slots and 4 unspent credits, with weight 0
      write_ok(peer_address(peer), 3);
      wait_granted(peer, 6);
      resync_balances();
      snd_peers = '{peer};
      matcher_hold = 1;
      run_traffic(2, 400);
      wait_quiet(16);
      write_ok(peer_address(peer), 0);
      snd_balance[peer] = 0;
      wait_quiet(16);
      tag = next_tag();
      model.reclaim_begin(peer);
      wait_core(20);
      fork
        write_ok(REG_RECLAIM, peer);
        begin
          @(address_phase);
          wait_core(offset);
          if (take_held(peer, r)) force_release(r.slot, r.peer, cyc + 2);
          // its second beat is taken two cycles after the message is queued
          send_special(peer, 64, 0, 1, 0, 0);
        end
      join
      wait_notice(tag, 100);
      if (last_notice_tag == tag) begin
        ahead++;
      end else begin
        model.drop_unsure();
        behind++;
      end
      wait_quiet(16);
      read_expect(peer_address(peer));
      read_expect(REG_FREE_CREDITS);
      matcher_hold = 0;
      release_held_all(4);
      wait_quiet(16);
    end
    $display("reclaim: late arrivals checked ahead of the RECLAIM %0d times, behind it %0d times", ahead, behind);
    if (ahead == 0 || behind == 0) bench_error("reclaim: the sweep did not reach both orders of arrival and RECLAIM");
    resync_balances();
  endtask

  // Every register access from the assertion of a core reset to the end of the table clear gets
  // ERROR, and the weight sum starts again from 0. The first resets have accesses from their
  // assertion on. Further resets are made until an access has started in every core cycle of
  // the clear, each with its first access aimed at the earliest cycle that none has reached.
  int clear_cover[CLEAR_CYCLES];

  task automatic test_clear_access();
    int covered, resets, first;
    int tries[CLEAR_CYCLES];
    real aim_ns;
    bit ok, full;
    power_up();
    foreach (clear_cover[i]) clear_cover[i] = 0;
    foreach (tries[i]) tries[i] = 0;
    covered = 0;
    resets = 0;
    for (int offset = 0; offset < 100 && (offset < 4 || covered < CLEAR_CYCLES); offset++) begin
      // The first resets come with weights, peer 200 at 7 as in the review's case, and traffic.
      // The others only add phases of the clocks.
      full = offset < 4;
      if (full) begin
        write_ok(peer_address(200), 7);
        write_ok(peer_address(0), 100);
        write_ok(peer_address(201), 50);
        write_ok(REG_WATERMARK, 32'h21);
        wait_core(300);
        resync_balances();
        snd_peers = '{0, 200, 201};
        snd_limit = -1;
        snd_on = 1;
        wait_core(200);
      end
      // nine core cycles span four fabric cycles, so the reset's phase against both clocks is
      // drawn from the nine
      wait_core(test_rng.range(0, 8));
      first = -1;
      if (!full) foreach (clear_cover[i]) if (clear_cover[i] == 0 && first < 0) first = i;
      fork
        core_reset_pulse(reset_ns);
        begin
          #(0.01);
          if (full) begin
            repeat (offset % 3) @(posedge fabric_clk);
            #(DRIVE_DELAY);
          end else begin
            // the address phase is the first fabric edge after the drive, so aim half a fabric
            // cycle early, and a little later on each new try at the same cycle
            aim_ns = reset_ns + first * core_period - FABRIC_PERIOD / 2.0 + (tries[first] % 4) * 0.6;
            tries[first]++;
            if (aim_ns > 0.0) #(aim_ns);
          end
          clear_access_sequence();
        end
      join
      resets++;
      wait_core_ready();
      read_expect(REG_WEIGHT_SUM);
      if (full) begin
        read_expect(REG_STATUS);
        read_expect(REG_WATERMARK);
        read_expect(REG_INJECT);
        read_expect(REG_REL_ERR);
        read_expect(peer_address(200));
        read_expect(peer_address(201));

        // raises are taken again from a sum of 0, up to the budget
        write_ok(peer_address(200), 7);
        write_ok(peer_address(201), 249);
        reg_write(peer_address(0), 1, ok);
        if (ok) bench_error("clear_access: a raise beyond the budget was accepted after the clear");
        read_expect(REG_WEIGHT_SUM);
        read_expect(REG_REFUSED);
        write_ok(peer_address(201), 0);
      end
      covered = 0;
      foreach (clear_cover[i]) if (clear_cover[i] != 0) covered++;
    end
    $display("clear_access: %0d accesses in %0d core resets and their table clears, all ERROR; %0d of the %0d core cycles of the clear started one",
             accesses_in_clear, resets, covered, CLEAR_CYCLES);
    if (covered < CLEAR_CYCLES) bench_error("clear_access: not every core cycle of the table clear started an access");
    write_ok(peer_address(200), 7);
    write_ok(peer_address(0), 100);
    wait_core(300);
    resync_balances();
    snd_peers = '{0, 200};
    run_traffic(200, 3000);
    final_checks('{0, 200, 201});
    report_answer_times();
  endtask

  // accesses of every kind, 0 to 3 idle fabric cycles apart, then STATUS reads until the first OKAY
  task automatic clear_access_sequence();
    logic [31:0] data;
    bit error, aborted, answered_ok;
    int waits, kind, index;
    longint ready_cyc;
    logic [11:0] addr;
    logic [31:0] value;
    bit write;
    kind = 0;
    answered_ok = 0;
    while (!answered_ok) begin
      ready_cyc = model.reset_release_cyc == NEVER ? NEVER : model.reset_release_cyc + CLEAR_CYCLES;
      if (ready_cyc != NEVER && cyc >= ready_cyc - 4) begin
        // no write once the clear may be done, so that a late one cannot take effect
        write = 0;
        addr = REG_STATUS;
        value = 0;
      end else begin
        case (kind % 9)
          0: begin write = 1; addr = peer_address(200); value = 0; end
          1: begin write = 1; addr = peer_address(201); value = 200; end
          2: begin write = 1; addr = REG_RECLAIM; value = 200; end
          3: begin write = 1; addr = REG_WATERMARK; value = 32'h33; end
          4: begin write = 1; addr = REG_INJECT; value = 32'h1; end
          5: begin write = 1; addr = REG_REL_ERR; value = 0; end
          6: begin write = 0; addr = REG_STATUS; value = 0; end
          7: begin write = 0; addr = peer_address(200); value = 0; end
          default: begin write = 0; addr = REG_WEIGHT_SUM; value = 0; end
        endcase
        kind++;
      end
      ahb_lock();
      if (write) write_begin(addr, value);
      ahb_transfer(write, addr, value, 3'd2, data, error, waits, aborted, 1, 0);
      if (write) write_end(addr, value, error, aborted);
      ahb_busy = 0;
      repeat (test_rng.range(0, 3)) fabric_edge();
      // core cycles of the clear, counted from the edge that first sees core_rst_n high
      if (model.reset_release_cyc != NEVER && access_address_cyc >= model.reset_release_cyc
          && model.access_must_fail(access_address_cyc)) begin
        index = int'(access_address_cyc - model.reset_release_cyc);
        if (index < CLEAR_CYCLES) clear_cover[index]++;
      end
      // every access from the rise of ing_ready on is served
      if (error && ing_ready_cyc != NEVER && access_address_cyc >= ing_ready_cyc)
        bench_error($sformatf("clear_access: %s of 0x%03h at core cycle %0d, after ing_ready rose at %0d, answered ERROR",
                              direction(write), addr, access_address_cyc, ing_ready_cyc));
      if (!error && !aborted) begin
        answered_ok = 1;
        if (model.reset_release_cyc != NEVER)
          $display("clear_access: first OKAY for an access %0d core cycles after the reset ended (clear %0d)",
                   access_address_cyc - model.reset_release_cyc, CLEAR_CYCLES);
      end
    end
  endtask

  // The senders keep the credits of the old epoch through a core reset alone
  task automatic test_stale_credit();
    int peers[$];
    int saved[PEERS];
    int stale, nocredit_before, notices_before;
    choose_peers(8, peers);
    power_up();
    setup_peers(peers, 16);
    snd_peers = peers;
    rel_delay_min = 0;
    rel_delay_max = 10;
    snd_limit = -1;
    snd_on = 1;
    wait_core(700);
    for (int p = 0; p < PEERS; p++) saved[p] = snd_balance[p];
    core_reset_pulse(reset_ns);
    wait_core_ready();
    wait_quiet();

    // every stale credit is spent while every weight is 0
    stale = 0;
    for (int p = 0; p < PEERS; p++) begin
      snd_balance[p] = saved[p];
      stale += saved[p];
    end
    nocredit_before = model.counter[CNT_NOCREDIT];
    notices_before = notices_seen;
    snd_peers = peers;
    run_traffic(stale, 20 * stale + 1000);
    wait_quiet();
    $display("stale_credit: %0d messages sent on credits from before the core reset, %0d dropped, %0d notices", stale,
             model.counter[CNT_NOCREDIT] - nocredit_before, notices_seen - notices_before);
    if (stale < 50) bench_error("stale_credit: too few stale credits to test");
    if (model.counter[CNT_NOCREDIT] != nocredit_before + stale) bench_error("stale_credit: not every stale message was dropped");
    if (notices_seen != notices_before) bench_error("stale_credit: a stale message got an arrival notice");
    read_expect(REG_NOCREDIT);
    read_expect(REG_POOL_FREE);
    read_expect(REG_FREE_CREDITS);

    // fresh weights, fresh credits, normal traffic
    setup_peers(peers, 16);
    snd_peers = peers;
    run_traffic(400, 6000);
    final_checks(peers);
    report_answer_times();
  endtask

  // Fabric and core resets in each cycle of a weight write that waits for its table cycle
  // under full traffic, and of a RECLAIM, each followed by an access in the first fabric cycle
  // after the reset ends. Peer 5 has no traffic, so its PEER word is known. Peer 251 is raised
  // to 255, which the budget always refuses.
  localparam int RR_PEER = 5;
  localparam int RR_IDLE = 251;
  localparam int RR_GAP = 60;
  // outcomes by reset (0 core, 1 fabric) and access (0 weight write, 1 RECLAIM): answered before
  // the reset, answered ERROR or cut by it
  int rr_answered[2][2];
  int rr_cut[2][2];
  int rr_ignored;
  bit rr_pending;

  task automatic rr_setup(bit traffic);
    int elapsed;
    write_ok(REG_WATERMARK, 32'h11);
    if (traffic) begin
      write_ok(peer_address(0), 16);
      write_ok(peer_address(1), 16);
    end
    write_ok(peer_address(RR_PEER), 1);
    wait_core(40);
    wait_grants_settled(2000, elapsed);
    rr_pending = 0;
    resync_balances();
    if (traffic) begin
      snd_peers = '{0, 1};
      rel_delay_min = 0;
      rel_delay_max = 6;
      snd_limit = -1;
      snd_on = 1;
      wait_core(100);
    end
  endtask

  // a table access ahead of a weight write makes the write wait for the next held ingress cycle;
  // it also reads back the outcome of a write that a fabric reset cut
  task automatic rr_table_read();
    logic [31:0] data;
    bit ok;
    reg_read(peer_address(RR_PEER), data, ok);
    if (!ok) bench_error("reg_resets: read of PEER[5] failed");
    if (rr_pending) model.weight_resolve(RR_PEER, data[7:0]);
    else if (data[7:0] != model.weight[RR_PEER])
      bench_error($sformatf("reg_resets: PEER[5] weight %0d, expected %0d", data[7:0], model.weight[RR_PEER]));
    rr_pending = 0;
  endtask

  // one access under test with a reset at an offset from its address phase; returns its length
  // in core cycles when no reset is asked for
  task automatic rr_access(bit reclaim, int which, int offset, output bit aborted, output bit error,
                           output int length);
    logic [11:0] addr;
    logic [31:0] value, data;
    int waits, elapsed;
    longint start;
    if (reclaim) begin
      write_ok(peer_address(RR_PEER), 1 + offset % 2);
      wait_core(40);
      wait_grants_settled(2000, elapsed);
      write_ok(peer_address(RR_PEER), 0);
      addr = REG_RECLAIM;
      value = RR_PEER;
      model.reclaim_begin(RR_PEER);
      wait_core(20);
    end else begin
      addr = peer_address(RR_PEER);
      value = model.weight[RR_PEER] == 1 ? 2 : 1;
      rr_table_read();
      wait_core(RR_GAP);
    end
    ahb_lock();
    write_begin(addr, value);
    fork
      ahb_transfer(1, addr, value, 3'd2, data, error, waits, aborted, which < 0);
      begin
        @(address_phase);
        start = cyc;
        if (which >= 0) begin
          #(offset * core_period + 0.13);
          if (which == 1) fabric_reset_pulse(reset_ns);
          else core_reset_pulse(reset_ns);
        end
      end
    join
    length = int'(cyc - start);
    write_end(addr, value, error, aborted);
    ahb_busy = 0;
    if (aborted && which == 1) begin
      if (reclaim) rr_resolve_reclaim();
      else rr_pending = 1;
    end
  endtask

  task automatic rr_resolve_reclaim();
    logic [31:0] data;
    bit ok;
    reg_read(peer_address(RR_PEER), data, ok);
    if (!ok) bench_error("reg_resets: read of PEER[5] failed");
    model.reclaim_resolve(RR_PEER, data[17:8]);
  endtask

  // Accesses back to back from the first fabric cycle after the reset input rises: a read of ID,
  // a read of WATERMARK or a refused weight write. After a fabric reset none may be ignored with
  // a zero-wait OKAY; one refused at once with ERROR has no effect, and the first one that the
  // slave takes must get its own answer, which after a core reset is ERROR.
  task automatic rr_first_access(int which, int kind);
    logic [11:0] addr;
    logic [31:0] value, data, expected;
    bit write, error, aborted, ignored, refused, taken;
    int waits;
    write = kind % 3 == 2;
    addr = kind % 3 == 0 ? REG_ID : kind % 3 == 1 ? REG_WATERMARK : peer_address(RR_IDLE);
    value = write ? 255 : 0;
    taken = 0;
    for (int attempt = 0; attempt < 6 && !taken; attempt++) begin
      expected = model.quiet_value(addr);
      ahb_lock();
      if (write) write_begin(addr, value);
      ahb_transfer(write, addr, value, 3'd2, data, error, waits, aborted, 1, 0);
      ignored = which == 1 && !error && !aborted && waits == 0;
      refused = which == 1 && error && !aborted && waits <= 1;
      if (write) begin
        if (ignored || refused) model.weight_write_end(RR_IDLE, WRITE_VOID);
        else write_end(addr, value, error, aborted);
      end
      ahb_busy = 0;
      if (ignored) bench_error($sformatf("reg_resets: access to 0x%03h after a fabric reset ignored with a zero-wait OKAY", addr));
      if (ignored || refused) begin
        rr_ignored++;
        continue;
      end
      taken = 1;
      if (aborted)
        bench_error($sformatf("reg_resets: access to 0x%03h after reset %0d was cut", addr, which));
      else if (which == 1 && !write && (error || data !== expected))
        bench_error($sformatf("reg_resets: read of 0x%03h, the first access after a fabric reset, gave 0x%08h (%s), expected 0x%08h",
                              addr, data, response(error), expected));
      else if (which == 1 && write && !error)
        bench_error("reg_resets: refused weight write, the first access after a fabric reset, answered OKAY");
    end
    if (!taken) bench_error("reg_resets: no access taken in the first 12 fabric cycles after a fabric reset");
    if (which == 1) read_expect(REG_ID);
  endtask

  task automatic rr_step(bit reclaim, int which, int offset);
    bit aborted, error;
    int length;
    rr_access(reclaim, which, offset, aborted, error, length);
    if (aborted || error) rr_cut[which][reclaim]++;
    else rr_answered[which][reclaim]++;
    rr_first_access(which, offset);
    if (which == 0) begin
      wait_core_ready();
      read_expect(REG_WEIGHT_SUM);
      read_expect(peer_address(RR_PEER));
      read_expect(REG_FREE_CREDITS);
      read_expect(REG_WATERMARK);
      rr_setup(!reclaim);
    end else begin
      read_expect(REG_WATERMARK);
      // a cut weight write is read back by the next step's table access
      if (!rr_pending) read_expect(REG_WEIGHT_SUM);
    end
  endtask

  task automatic test_reg_resets();
    int span, length;
    bit aborted, error;
    power_up();
    rr_pending = 0;
    rr_ignored = 0;
    foreach (rr_answered[i, j]) begin
      rr_answered[i][j] = 0;
      rr_cut[i][j] = 0;
    end
    rr_setup(1);

    // a waiting weight write under full traffic: its length, then the two sweeps over it
    span = 0;
    for (int i = 0; i < 4; i++) begin
      rr_access(0, -1, 0, aborted, error, length);
      if (length > span) span = length;
    end
    $display("reg_resets: a weight write behind a table access takes up to %0d core cycles under traffic", span);
    for (int offset = 0; offset <= span + 4; offset++) rr_step(0, 1, offset);
    rr_table_read();
    read_expect(REG_WEIGHT_SUM);
    for (int offset = 0; offset <= span + 4; offset++) rr_step(0, 0, offset);

    // RECLAIM with the ports idle
    snd_on = 0;
    wait_quiet();
    span = 0;
    for (int i = 0; i < 2; i++) begin
      rr_access(1, -1, i, aborted, error, length);
      if (length > span) span = length;
    end
    $display("reg_resets: a RECLAIM takes %0d core cycles with the ports idle", span);
    for (int offset = 0; offset <= span + 4; offset++) rr_step(1, 1, offset);
    for (int offset = 0; offset <= span + 4; offset++) rr_step(1, 0, offset);

    for (int which = 0; which < 2; which++)
      $display("reg_resets: %s reset: weight writes %0d answered before it, %0d ERROR or cut; RECLAIM %0d and %0d",
               reset_name(which), rr_answered[which][0], rr_cut[which][0], rr_answered[which][1], rr_cut[which][1]);
    $display("reg_resets: %0d accesses right after a fabric reset refused at once or ignored", rr_ignored);
    if (rr_cut[1][0] == 0 || rr_cut[0][0] == 0 || rr_cut[1][1] == 0 || rr_cut[0][1] == 0)
      bench_error("reg_resets: some sweep never cut its access");
    rr_setup(1);
    run_traffic(200, 4000);
    final_checks('{0, 1, RR_PEER, RR_IDLE});
    report_answer_times();
  endtask

endmodule
