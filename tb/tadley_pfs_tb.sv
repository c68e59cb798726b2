`timescale 1ns/1ps

module tadley_pfs_tb;

  localparam int KIND_SWEEP = 0;
  localparam int KIND_LOCK = 1;
  localparam int KIND_SLIP = 2;
  localparam int KIND_UNLOCK = 3;

  localparam int MODE_IDLE = 0;
  localparam int MODE_WAIT = 1;
  localparam int MODE_SWEEP = 2;
  localparam int MODE_TRACK = 3;

  localparam int SAMPLES_COUNT = 0;
  localparam int SAMPLES_PILOT = 1;
  localparam int SAMPLES_FULL = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CHAIN = 12'h008;
  localparam logic [11:0] ADDR_DWELL = 12'h00C;
  localparam logic [11:0] ADDR_DEPTH = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_LOOP = 12'h018;
  localparam logic [11:0] ADDR_SLIP_LATENCY = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_PAIR = 12'h024;
  localparam logic [11:0] ADDR_PHASE = 12'h028;
  localparam logic [11:0] ADDR_PEAK = 12'h02C;
  localparam logic [11:0] ADDR_COUNTS = 12'h030;
  localparam logic [11:0] ADDR_ACTIVE = 12'h034;

  localparam int VEC_LINES = 32768;
  localparam int VEC_EVENTS = 16384;

  // BUS RECORDS

  typedef struct packed {
    logic        valid;
    logic [4:0]  lane;
    logic [5:0]  offset;
    logic [35:0] energy;
  } sum_bus_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [10:0] pair;
    logic [15:0] phase;
    logic        dir;
  } dec_bus_t;

  typedef struct {
    bit          slip;
    bit          dir;
    logic [15:0] phase;
    bit          locked;
  } rsm_event_t;

  typedef struct {
    dec_bus_t decision;
    longint   apply;
    longint   effect;
    bit       started;
  } pending_t;

  typedef struct {
    longint instant;
    int     row;
    bit     extra;     // first sample of the word that stands for a lost pilot
  } ref_sample_t;

  // CLOCKS AND RESETS

  real    period_ns;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5.0 pclk = ~pclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN UNDER TEST

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         smp_in_valid = 1'b0;
  logic [511:0] smp_in_data = '0;
  wire  [15:0]  rsm_phase;
  wire          rsm_phase_valid;
  wire          rsm_slip_req;
  wire          rsm_slip_dir;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          smp_out_valid;
  wire  [511:0] smp_out_data;
  wire          smp_out_frame;
  wire          smp_out_locked;
  logic         casc_sum_in_valid = 1'b0;
  logic [4:0]   casc_sum_in_lane = '0;
  logic [5:0]   casc_sum_in_offset = '0;
  logic [35:0]  casc_sum_in_energy = '0;
  logic         casc_sum_in_resync = 1'b0;
  wire          casc_dec_out_valid;
  wire  [1:0]   casc_dec_out_kind;
  wire  [10:0]  casc_dec_out_pair;
  wire  [15:0]  casc_dec_out_phase;
  wire          casc_dec_out_dir;
  wire          casc_sum_out_valid;
  wire  [4:0]   casc_sum_out_lane;
  wire  [5:0]   casc_sum_out_offset;
  wire  [35:0]  casc_sum_out_energy;
  wire          casc_sum_out_resync;
  logic         casc_dec_in_valid = 1'b0;
  logic [1:0]   casc_dec_in_kind = '0;
  logic [10:0]  casc_dec_in_pair = '0;
  logic [15:0]  casc_dec_in_phase = '0;
  logic         casc_dec_in_dir = 1'b0;

  tadley_pfs dut (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .smp_in_valid        (smp_in_valid),
    .smp_in_data         (smp_in_data),
    .rsm_phase           (rsm_phase),
    .rsm_phase_valid     (rsm_phase_valid),
    .rsm_slip_req        (rsm_slip_req),
    .rsm_slip_dir        (rsm_slip_dir),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .smp_out_valid       (smp_out_valid),
    .smp_out_data        (smp_out_data),
    .smp_out_frame       (smp_out_frame),
    .smp_out_locked      (smp_out_locked),
    .casc_sum_in_valid   (casc_sum_in_valid),
    .casc_sum_in_lane    (casc_sum_in_lane),
    .casc_sum_in_offset  (casc_sum_in_offset),
    .casc_sum_in_energy  (casc_sum_in_energy),
    .casc_sum_in_resync  (casc_sum_in_resync),
    .casc_dec_out_valid  (casc_dec_out_valid),
    .casc_dec_out_kind   (casc_dec_out_kind),
    .casc_dec_out_pair   (casc_dec_out_pair),
    .casc_dec_out_phase  (casc_dec_out_phase),
    .casc_dec_out_dir    (casc_dec_out_dir),
    .casc_sum_out_valid  (casc_sum_out_valid),
    .casc_sum_out_lane   (casc_sum_out_lane),
    .casc_sum_out_offset (casc_sum_out_offset),
    .casc_sum_out_energy (casc_sum_out_energy),
    .casc_sum_out_resync (casc_sum_out_resync),
    .casc_dec_in_valid   (casc_dec_in_valid),
    .casc_dec_in_kind    (casc_dec_in_kind),
    .casc_dec_in_pair    (casc_dec_in_pair),
    .casc_dec_in_phase   (casc_dec_in_phase),
    .casc_dec_in_dir     (casc_dec_in_dir)
  );

  wire sum_bus_t sum_out_bus = '{casc_sum_out_valid, casc_sum_out_lane, casc_sum_out_offset,
                                 casc_sum_out_energy};
  wire dec_bus_t dec_out_bus = '{casc_dec_out_valid, casc_dec_out_kind, casc_dec_out_pair,
                                 casc_dec_out_phase, casc_dec_out_dir};

  // RUN STATE

  string  test_name;
  int     errors = 0;
  bit     finished = 1'b0;
  longint watchdog_cycles = 30000;
  int     hypotheses = 32;
  int     passes = 1;
  int     position = 1;
  int     column_length = 4;
  logic [1:0] pilot_code [64];

  // last values written over APB
  logic [31:0] cfg_chain = 32'h100;
  logic [31:0] cfg_dwell = 128;
  logic [31:0] cfg_depth = 16;
  logic [31:0] cfg_slip_latency = 8;

  // values copied at the last sweep start
  int     active_dwell = 64;
  int     active_depth = 16;
  int     active_latency = 8;

  // FAILURES AND VERDICT

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40)
      $display("ERROR further mismatches are not shown");
    if (errors >= 200)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    #(4.0e6);
    fail("watchdog: run did not end within 4 ms");
    finish_run();
  end

  always @(negedge clk)
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end

  // PILOTS AND ARITHMETIC

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic void build_pilots();
    logic [6:0] state;
    logic       bits [128];
    state = 7'h7F;
    for (int b = 0; b < 128; b++) begin
      bits[b] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int i = 0; i < 64; i++)
      pilot_code[i] = {bits[2 * i], bits[2 * i + 1]};
  endfunction

  function automatic void derotate(input logic [15:0] sample, input logic [1:0] code,
                                   output int re, output int im);
    int si;
    int sq;
    si = int'($signed(sample[15:8]));
    sq = int'($signed(sample[7:0]));
    case (code)
      2'd0: begin re = si; im = sq; end
      2'd1: begin re = sq; im = -si; end
      2'd2: begin re = -si; im = -sq; end
      default: begin re = -sq; im = si; end
    endcase
  endfunction

  function automatic int wrap20(int value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'($signed(bits));
  endfunction

  function automatic logic [31:0] partial_energy(int re, int im);
    longint power;
    power = longint'(re) * longint'(re) + longint'(im) * longint'(im);
    return power[38:7];
  endfunction

  function automatic int mod64(longint value);
    return int'(((value % 64) + 64) % 64);
  endfunction

  // SAMPLE SOURCE

  int sample_kind = SAMPLES_COUNT;

  function automatic logic [15:0] sample_of(longint instant);
    logic [31:0] hash;
    logic [1:0]  code;
    bit          pilot;
    hash = instant[31:0] * 32'h9E3779B1;
    hash = hash ^ (hash >> 13);
    pilot = (instant % 32) == 0;
    code = pilot_code[mod64(instant / 32)];
    case (sample_kind)
      SAMPLES_PILOT: begin
        if (pilot)
          case (code)
            2'd0: return {8'sd90, 8'sd0};
            2'd1: return {8'sd0, 8'sd90};
            2'd2: return {-8'sd90, 8'sd0};
            default: return {8'sd0, -8'sd90};
          endcase
        return {{3{hash[4]}}, hash[4:0], {3{hash[9]}}, hash[9:5]};
      end
      SAMPLES_FULL: begin
        if (pilot)
          case (code)
            2'd0: return {8'sd127, 8'sd127};
            2'd1: return {-8'sd127, 8'sd127};
            2'd2: return {-8'sd127, -8'sd127};
            default: return {8'sd127, -8'sd127};
          endcase
        return hash[15:0];
      end
      default: return instant[15:0];
    endcase
  endfunction

  // Idle cycles carry junk rather than zeros, because a zero sample adds nothing to an
  // accumulator and would hide a correlator that runs on invalid cycles.
  function automatic logic [15:0] idle_fill(int lane);
    logic [31:0] hash;
    hash = (32'(cycle) * 32 + 32'(lane)) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    return hash[15:0] | 16'h0101;
  endfunction

  // RESAMPLER MODEL

  bit     stream_on = 1'b0;
  longint stream_budget = 0;      // words until the stream pauses, negative for no limit
  int     gap_percent = 0;
  longint next_instant = 0;       // lane 0 of the next word
  longint words_sent = 0;
  int     resampler_latency = 8;
  bit     slip_armed = 1'b0;
  longint slip_cycle = 0;
  bit     slip_dir = 1'b0;
  longint idle_after [$];        // word counts after which an idle cycle is owed

  // CORRELATOR AND DECISION MODEL

  bit     core_in_reset = 1'b1;
  int     mode = MODE_IDLE;
  longint word_count = 0;         // w, valid words since the sweep start
  int     dwell_words = 0;
  int     dwell_index = 0;
  int     pair_h = 0;
  int     pair_k = 0;
  int     acc_i [32];
  int     acc_q [32];
  longint sweep_first_instant = 0;
  longint last_slip_word = 0;
  int     sweeps_applied = 0;
  int     slips_applied = 0;
  int     drops_at_zero = 0;
  int     repeats_at_end = 0;
  logic [35:0] upstream_override [int];   // upstream energy per lane, else random

  pending_t    pending [$];
  dec_bus_t    decision_queue [$];
  int          decisions_sent = 0;
  longint      last_apply = 0;
  rsm_event_t  rsm_events [longint];
  sum_bus_t    own_readout [longint];
  sum_bus_t    upstream_plan [longint];
  sum_bus_t    sum_sent [longint];
  dec_bus_t    dec_sent [longint];
  bit          resync_sent [longint];
  bit          skip_sum_check [longint];
  bit          resync_pulse_request = 1'b0;
  bit          corrupt_next_upstream = 1'b0;

  // expected outputs
  bit          check_casc = 1'b0;
  bit          check_rsm = 1'b0;
  bit          check_out = 1'b0;
  longint      quiet_from = -1;
  longint      quiet_until = -1;
  int          resync_expect = -1;   // own request, or -1 when not checked
  longint      resync_check_from = -1;
  logic [15:0] phase_now = '0;
  bit          locked_now = 1'b0;

  // ELASTIC BUFFER REFERENCE

  ref_sample_t ref_queue [$];
  longint      row_cycle [$];
  bit          out_allowed = 1'b0;
  bit          first_tracked = 1'b0;
  int          frame_index0 = 0;
  int          words_compared = 0;
  int          extra_words_seen = 0;
  int          slack_words = 0;
  longint      last_out_cycle = -1;
  int          out_gaps = 0;
  int          readouts_checked = 0;
  int          events_checked = 0;
  longint      latency_low = 1 << 30;
  longint      latency_high = 0;
  int          slip_kind_now = -1;
  int          slip_fine = 0;
  bit          slip_extra = 1'b0;

  // head monitor
  typedef struct {
    longint      when;
    int          kind;
    logic [10:0] pair;
  } head_decision_t;

  bit             head_watch = 1'b0;
  head_decision_t head_decisions [$];
  bit             head_sweep_pending = 1'b0;
  longint         head_word0_instant = 0;
  longint         head_last_readout = -1;
  longint         head_resync_rise = -1;
  logic [35:0]    head_best = '0;
  logic [10:0]    head_best_pair = '0;
  longint         head_jump_instant = -1;   // stream restarts here at the next word 0

  function automatic void acc_tag(int j, output bit valid, output int lane, output int tag);
    int high;
    if (mode == MODE_SWEEP) begin
      lane = j + hypotheses * (dwell_index / 64);
      valid = lane < 32 && dwell_index < 64 * passes;
      tag = dwell_index % 64;
    end else begin
      high = j + hypotheses;
      lane = j;
      if (hypotheses < 32 && high < 32 &&
          (high == pair_h || high == (pair_h + 1) % 32 || high == (pair_h + 31) % 32))
        lane = high;
      valid = 1'b1;
      if (pair_h == 0 && lane == 31)
        tag = (pair_k + 63) % 64;
      else if (pair_h == 31 && lane == 0)
        tag = (pair_k + 1) % 64;
      else
        tag = pair_k;
    end
  endfunction

  function automatic void clear_accumulators();
    for (int j = 0; j < 32; j++) begin
      acc_i[j] = 0;
      acc_q[j] = 0;
    end
    dwell_words = 0;
  endfunction

  function automatic logic [35:0] upstream_energy(int lane);
    if (upstream_override.exists(lane))
      return upstream_override[lane];
    return {1'b0, 3'($urandom_range(0, 7)), 32'($urandom)};
  endfunction

  task automatic schedule_readout(longint t_end);
    sum_bus_t own;
    sum_bus_t upstream;
    bit       valid;
    int       lane;
    int       tag;
    for (int j = 0; j < hypotheses; j++) begin
      acc_tag(j, valid, lane, tag);
      own = '0;
      if (valid) begin
        own.valid = 1'b1;
        own.lane = 5'(lane);
        own.offset = 6'(tag);
        own.energy = {4'b0, partial_energy(acc_i[j], acc_q[j])};
      end
      own_readout[t_end + 10 + 2 * position + j] = own;
      if (position > 0 && valid) begin
        upstream = own;
        upstream.energy = upstream_energy(lane);
        upstream_plan[t_end + 8 + 2 * position + j] = upstream;
      end
      if (test_name == "long_dwell" && mode == MODE_SWEEP && dwell_index == 0 && valid &&
          lane == 5) begin
        longint full;
        full = 4095 * 127;
        if (own.energy != 36'((2 * full * full) >> 7))
          fail($sformatf("bench model: pilot energy %h, closed form %h", own.energy,
                         36'((2 * full * full) >> 7)));
      end
    end
  endtask

  task automatic apply_now(pending_t entry);
    dec_bus_t decision;
    decision = entry.decision;
    case (int'(decision.kind))
      KIND_SWEEP, KIND_UNLOCK: begin
        mode = MODE_WAIT;
        out_allowed = 1'b0;
        ref_queue.delete();
        row_cycle.delete();
        active_dwell = clamp(int'(cfg_dwell[11:0]), 64, 4095);
        active_depth = clamp(int'(cfg_depth[6:0]), 4, 120);
        active_latency = clamp(int'(cfg_slip_latency[5:0]), 2, 63);
      end
      KIND_LOCK: begin
        if (mode != MODE_TRACK) begin
          mode = MODE_WAIT;
          out_allowed = 1'b0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic apply_at_word(pending_t entry, longint instant0);
    dec_bus_t decision;
    int       old_h;
    decision = entry.decision;
    case (int'(decision.kind))
      KIND_SWEEP, KIND_UNLOCK: begin
        mode = MODE_SWEEP;
        word_count = 0;
        dwell_index = 0;
        clear_accumulators();
        sweep_first_instant = instant0;
        sweeps_applied++;
      end
      KIND_LOCK: begin
        if (mode != MODE_TRACK) begin
          mode = MODE_TRACK;
          pair_h = int'(decision.pair[4:0]);
          pair_k = int'(decision.pair[10:5]);
          clear_accumulators();
          ref_queue.delete();
          row_cycle.delete();
          out_allowed = 1'b1;
          first_tracked = 1'b1;
          frame_index0 = mod64(word_count - pair_k);
          words_compared = 0;
          last_out_cycle = -1;
        end
      end
      KIND_SLIP: begin
        old_h = pair_h;
        slip_kind_now = int'(decision.dir);
        slip_fine = old_h % 4;
        slip_extra = 1'b0;
        if (!decision.dir) begin
          if (old_h == 0) begin
            pair_h = 31;
            pair_k = (pair_k + 63) % 64;
            slip_extra = 1'b1;
            drops_at_zero++;
          end else
            pair_h = old_h - 1;
        end else begin
          if (old_h == 31) begin
            pair_h = 0;
            pair_k = (pair_k + 1) % 64;
            repeats_at_end++;
          end else
            pair_h = old_h + 1;
        end
        if (decision.pair != {6'(pair_k), 5'(pair_h)})
          fail($sformatf("bench: slip decision carries pair %h, model pair k %0d h %0d",
                         decision.pair, pair_k, pair_h));
        clear_accumulators();
        slips_applied++;
        last_slip_word = words_sent;
      end
      default: ;
    endcase
  endtask

  task automatic push_sample(longint instant, int row, bit extra);
    ref_sample_t sample;
    sample.instant = instant;
    sample.row = row;
    sample.extra = extra;
    ref_queue.push_back(sample);
  endtask

  task automatic push_tracked_word(longint instant0);
    int          row;
    ref_sample_t last;
    row_cycle.push_back(cycle);
    row = row_cycle.size() - 1;
    if (first_tracked) begin
      for (int l = pair_h; l < 32; l++)
        push_sample(instant0 + l, row, 1'b0);
      first_tracked = 1'b0;
    end else if (slip_kind_now == 0) begin
      if (slip_fine == 0) begin
        last = ref_queue[$];
        push_sample(last.instant, last.row, slip_extra);
        for (int l = 0; l < 32; l++)
          push_sample(instant0 + l, row, 1'b0);
      end else begin
        for (int l = 0; l < slip_fine; l++)
          push_sample(instant0 + l, row, 1'b0);
        push_sample(instant0 + slip_fine - 1, row, 1'b0);
        for (int l = slip_fine; l < 32; l++)
          push_sample(instant0 + l, row, 1'b0);
      end
    end else if (slip_kind_now == 1) begin
      for (int l = 0; l < 32; l++)
        if (l != slip_fine)
          push_sample(instant0 + l, row, 1'b0);
    end else begin
      for (int l = 0; l < 32; l++)
        push_sample(instant0 + l, row, 1'b0);
    end
    slip_kind_now = -1;
  endtask

  task automatic start_applied();
    foreach (pending[i])
      if (!pending[i].started && cycle >= pending[i].apply + 1) begin
        apply_now(pending[i]);
        pending[i].started = 1'b1;
      end
  endtask

  task automatic model_cycle(bit valid, longint instant0, logic [511:0] data);
    int re;
    int im;
    bit acc_valid;
    int lane;
    int tag;

    start_applied();
    if (!valid)
      return;

    // word-level effects
    while (pending.size() > 0 && pending[0].started && cycle >= pending[0].effect) begin
      apply_at_word(pending[0], instant0);
      void'(pending.pop_front());
    end

    // accumulate
    if ((mode == MODE_SWEEP && dwell_index < 64 * passes) || mode == MODE_TRACK) begin
      for (int j = 0; j < hypotheses; j++) begin
        acc_tag(j, acc_valid, lane, tag);
        if (acc_valid) begin
          derotate(data[16 * lane +: 16], pilot_code[mod64(word_count - tag)], re, im);
          acc_i[j] = wrap20(acc_i[j] + re);
          acc_q[j] = wrap20(acc_q[j] + im);
        end
      end
      dwell_words++;
      if (dwell_words == active_dwell) begin
        schedule_readout(cycle);
        clear_accumulators();
        if (mode == MODE_SWEEP)
          dwell_index++;
      end
    end

    if (mode == MODE_TRACK)
      push_tracked_word(instant0);
    word_count++;
  endtask

  task automatic schedule_decision(dec_bus_t decision);
    pending_t   entry;
    rsm_event_t event_entry;
    entry.decision = decision;
    entry.apply = cycle + 1 + 2 * position;
    entry.started = 1'b0;
    entry.effect = entry.apply + 1;
    if (int'(decision.kind) == KIND_SLIP)
      entry.effect = entry.apply + 1 + active_latency;
    pending.push_back(entry);
    last_apply = entry.apply;
    event_entry.slip = int'(decision.kind) == KIND_SLIP;
    event_entry.dir = decision.dir;
    event_entry.phase = decision.phase;
    event_entry.locked = 1'b1;
    if (int'(decision.kind) == KIND_SWEEP || int'(decision.kind) == KIND_UNLOCK) begin
      event_entry.phase = '0;
      event_entry.locked = 1'b0;
    end
    rsm_events[entry.apply + 1] = event_entry;
  endtask

  // OUTPUT CHECKS OF ONE CYCLE

  task automatic check_chunk();
    ref_sample_t chunk [32];
    int          row;
    int          index;
    longint      bound;
    logic [15:0] expected;
    bit          frame;
    if (ref_queue.size() < 32) begin
      fail($sformatf("output word %0d has no matching input samples (%0d queued)",
                     words_compared, ref_queue.size()));
      ref_queue.delete();
      return;
    end
    for (int l = 0; l < 32; l++)
      chunk[l] = ref_queue.pop_front();

    for (int l = 0; l < 32; l++) begin
      expected = sample_of(chunk[l].instant);
      if (smp_out_data[16 * l +: 16] != expected) begin
        fail($sformatf("output word %0d lane %0d: expected %h (instant %0d), seen %h",
                       words_compared, l, expected, chunk[l].instant,
                       smp_out_data[16 * l +: 16]));
        break;
      end
    end

    index = (frame_index0 + words_compared) % 64;
    frame = index == 0;
    if (smp_out_frame != frame)
      fail($sformatf("output word %0d (pilot %0d): smp_out_frame %0d, expected %0d",
                     words_compared, index, smp_out_frame, frame));
    if (chunk[0].extra) begin
      extra_words_seen++;
      slack_words = 24;
    end else if (chunk[0].instant % 32 != 0 || mod64(chunk[0].instant / 32) != index)
      fail($sformatf("bench reference: word %0d starts on instant %0d, not pilot %0d",
                     words_compared, chunk[0].instant, index));

    // Latency is taken against the row that completes the read window. Words behind an
    // extra word may leave one cycle late until an idle input cycle lets the read side catch up.
    row = chunk[0].row;
    if (row + active_depth >= row_cycle.size() || cycle <= row_cycle[row + active_depth])
      fail($sformatf("output word %0d (row %0d) issued before row %0d was written",
                     words_compared, row, row + active_depth - 1));
    else begin
      bound = row_cycle[row + active_depth] + 10 + (slack_words > 0 ? 1 : 0);
      if (cycle > bound)
        fail($sformatf("output word %0d: latency %0d from its first sample exceeds D + 10 = %0d",
                       words_compared, cycle - row_cycle[row], active_depth + 10));
      if (cycle - row_cycle[row + active_depth] < latency_low)
        latency_low = cycle - row_cycle[row + active_depth];
      if (cycle - row_cycle[row + active_depth] > latency_high)
        latency_high = cycle - row_cycle[row + active_depth];
    end
    if (slack_words > 0 && !chunk[0].extra)
      slack_words--;

    if (last_out_cycle >= 0)
      out_gaps += int'(cycle - last_out_cycle - 1);
    last_out_cycle = cycle;
    words_compared++;
  endtask

  task automatic check_cycle();
    sum_bus_t   expected_sum;
    sum_bus_t   upstream;
    dec_bus_t   expected_dec;
    rsm_event_t event_entry;
    bit         expected_valid;
    bit         expected_req;
    bit         expected_resync;

    // Outputs are judged from a few cycles after rst_n falls, once the synchronizer has acted.
    if (core_in_reset && (quiet_from < 0 || cycle < quiet_from))
      return;
    if (quiet_from >= 0 && cycle >= quiet_from && (quiet_until < 0 || cycle <= quiet_until)) begin
      if (smp_out_valid || smp_out_locked || casc_sum_out_valid || casc_dec_out_valid ||
          casc_sum_out_resync || rsm_phase_valid || rsm_slip_req || rsm_slip_dir ||
          rsm_phase != 0)
        fail($sformatf("outputs not low in core reset: smp_out %b%b casc %b%b%b rsm %b%b%b %h",
                       smp_out_valid, smp_out_locked, casc_sum_out_valid, casc_dec_out_valid,
                       casc_sum_out_resync, rsm_phase_valid, rsm_slip_req, rsm_slip_dir,
                       rsm_phase));
      return;
    end

    // decisions of a head, seen at its pins
    if (head_watch) begin
      if (casc_sum_out_resync && head_resync_rise < 0)
        head_resync_rise = cycle;
      if (casc_sum_out_valid) begin
        if (casc_sum_out_energy > head_best) begin
          head_best = casc_sum_out_energy;
          head_best_pair = {casc_sum_out_offset, casc_sum_out_lane};
        end
        if (casc_sum_out_lane == 31 && casc_sum_out_offset == 63)
          head_last_readout = cycle;
      end
      if (casc_dec_out_valid) begin
        head_decisions.push_back('{cycle, int'(casc_dec_out_kind), casc_dec_out_pair});
        if (int'(casc_dec_out_kind) == KIND_SWEEP)
          head_sweep_pending = 1'b1;
        if (!rsm_phase_valid)
          fail("a decision of the head without rsm_phase_valid in the same cycle");
      end
    end

    // resampler control
    if (rsm_slip_req) begin
      slip_armed = 1'b1;
      slip_cycle = cycle + resampler_latency;
      slip_dir = rsm_slip_dir;
    end
    if (check_rsm) begin
      expected_valid = 1'b0;
      expected_req = 1'b0;
      if (rsm_events.exists(cycle)) begin
        event_entry = rsm_events[cycle];
        rsm_events.delete(cycle);
        expected_valid = 1'b1;
        expected_req = event_entry.slip;
        events_checked++;
        phase_now = event_entry.phase;
        locked_now = event_entry.locked;
        if (expected_req && rsm_slip_dir != event_entry.dir)
          fail($sformatf("rsm_slip_dir %0d, expected %0d", rsm_slip_dir, event_entry.dir));
      end
      if (rsm_phase_valid != expected_valid || rsm_slip_req != expected_req)
        fail($sformatf("rsm_phase_valid %0d rsm_slip_req %0d, expected %0d %0d",
                       rsm_phase_valid, rsm_slip_req, expected_valid, expected_req));
      if (rsm_phase != phase_now)
        fail($sformatf("rsm_phase %h, expected %h", rsm_phase, phase_now));
      if (smp_out_locked != locked_now)
        fail($sformatf("smp_out_locked %0d, expected %0d", smp_out_locked, locked_now));
    end

    // cascade, two cycles a copy
    if (check_casc) begin
      expected_dec = dec_sent.exists(cycle - 2) ? dec_sent[cycle - 2] : '0;
      dec_sent.delete(cycle - 2);
      if (dec_out_bus != expected_dec)
        fail($sformatf("casc_dec_out %h, expected %h", dec_out_bus, expected_dec));

      upstream = sum_sent.exists(cycle - 2) ? sum_sent[cycle - 2] : '0;
      sum_sent.delete(cycle - 2);
      expected_sum = own_readout.exists(cycle) ? own_readout[cycle] : '0;
      own_readout.delete(cycle);
      if (upstream.valid != expected_sum.valid)
        fail($sformatf("bench: upstream valid %0d against own readout valid %0d",
                       upstream.valid, expected_sum.valid));
      if (position > 0 && upstream.valid)
        expected_sum.energy = upstream.energy + expected_sum.energy;
      if (expected_sum.valid)
        readouts_checked++;
      if (skip_sum_check.exists(cycle))
        skip_sum_check.delete(cycle);
      else if (sum_out_bus != expected_sum)
        fail($sformatf("casc_sum_out v%0d lane %0d offset %0d energy %h, expected v%0d lane %0d offset %0d energy %h",
                       sum_out_bus.valid, sum_out_bus.lane, sum_out_bus.offset, sum_out_bus.energy,
                       expected_sum.valid, expected_sum.lane, expected_sum.offset,
                       expected_sum.energy));

      expected_resync = resync_sent.exists(cycle - 2);
      resync_sent.delete(cycle - 2);
      if (resync_check_from >= 0 && cycle >= resync_check_from) begin
        resync_expect = 0;
        resync_check_from = -1;
      end
      if (resync_expect >= 0 && casc_sum_out_resync != (expected_resync | resync_expect[0]))
        fail($sformatf("casc_sum_out_resync %0d, expected %0d", casc_sum_out_resync,
                       expected_resync | resync_expect[0]));
    end

    // aligned output, stopped from A + 1 by a sweep start or unlock
    start_applied();
    if (check_out && smp_out_valid) begin
      if (!out_allowed)
        fail("smp_out_valid outside tracking");
      else
        check_chunk();
    end
  endtask

  // STIMULUS OF ONE CYCLE

  task automatic drive_cycle();
    dec_bus_t     decision;
    sum_bus_t     upstream;
    bit           valid;
    longint       instant0;
    logic [511:0] data;

    // decision bus from the south
    decision = '0;
    if (decision_queue.size() > 0) begin
      decision = decision_queue.pop_front();
      decision.valid = 1'b1;
      decisions_sent++;
      if (!core_in_reset) begin
        dec_sent[cycle] = decision;
        schedule_decision(decision);
      end
    end
    {casc_dec_in_valid, casc_dec_in_kind, casc_dec_in_pair, casc_dec_in_phase,
     casc_dec_in_dir} = decision;

    // sum bus from the north, as copy 0
    upstream = '0;
    if (upstream_plan.exists(cycle)) begin
      upstream = upstream_plan[cycle];
      upstream_plan.delete(cycle);
      if (corrupt_next_upstream) begin
        corrupt_next_upstream = 1'b0;
        upstream.lane = upstream.lane + 1;
        skip_sum_check[cycle + 2] = 1'b1;
      end
      if (!core_in_reset)
        sum_sent[cycle] = upstream;
    end
    {casc_sum_in_valid, casc_sum_in_lane, casc_sum_in_offset, casc_sum_in_energy} = upstream;
    casc_sum_in_resync = resync_pulse_request;
    if (resync_pulse_request && !core_in_reset)
      resync_sent[cycle] = 1'b1;
    resync_pulse_request = 1'b0;

    // resampler
    valid = 1'b0;
    instant0 = 0;
    data = '0;
    if (stream_on && stream_budget != 0) begin
      if (idle_after.size() > 0 && words_sent >= idle_after[0])
        void'(idle_after.pop_front());
      else if (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent)
        valid = 1'b1;
    end
    if (valid) begin
      if (head_sweep_pending) begin
        head_sweep_pending = 1'b0;
        if (head_jump_instant >= 0) begin
          next_instant = head_jump_instant;
          head_jump_instant = -1;
        end
        head_word0_instant = next_instant;
        head_best = '0;
      end
      if (slip_armed && cycle >= slip_cycle) begin
        slip_armed = 1'b0;
        if (!slip_dir) begin
          // The idle cycle owed for an extra word must reach the read side after that word,
          // so it is placed more than D words past the slip word.
          if (next_instant % 32 == 0)
            idle_after.push_back(words_sent + active_depth + 10);
          next_instant++;
        end else
          next_instant--;
      end
      instant0 = next_instant;
      for (int l = 0; l < 32; l++)
        data[16 * l +: 16] = sample_of(instant0 + l);
      next_instant += 32;
      words_sent++;
      if (stream_budget > 0)
        stream_budget--;
    end else
      for (int l = 0; l < 32; l++)
        data[16 * l +: 16] = idle_fill(l);
    smp_in_valid = valid;
    smp_in_data = data;

    if (!core_in_reset)
      model_cycle(valid, instant0, data);
  endtask

  bit engine_on = 1'b0;

  // Outputs are sampled and inputs driven on the falling edge, clear of the design's registers.
  always @(negedge clk)
    if (engine_on && !finished) begin
      check_cycle();
      drive_cycle();
    end

  // APB DRIVER

  bit apb_first_after_reset = 1'b1;   // this access may wait for apb_pready to rise

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > 1000) begin
        fail($sformatf("apb_pready stuck low at address %h", address));
        break;
      end
      @(negedge pclk);
    end
    if (waits > 0 && !apb_first_after_reset)
      fail($sformatf("apb access to %h took %0d wait states", address, waits));
    apb_first_after_reset = 1'b0;
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("apb write to %h answered with pslverr", address));
    case (address)
      ADDR_CHAIN: cfg_chain = data;
      ADDR_DWELL: cfg_dwell = data;
      ADDR_DEPTH: cfg_depth = data;
      ADDR_SLIP_LATENCY: cfg_slip_latency = data;
      default: ;
    endcase
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("apb read of %h answered with pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected,
                     mask));
  endtask

  // TEST STEPS

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_snapshot();
    step(400);
  endtask

  task automatic send(dec_bus_t decision);
    int sent_before;
    sent_before = decisions_sent;
    decision_queue.push_back(decision);
    while (decisions_sent == sent_before)
      step();
  endtask

  task automatic wait_apply();
    while (cycle <= last_apply + 1)
      step();
  endtask

  task automatic wait_words(longint count);
    longint target;
    target = words_sent + count;
    while (words_sent < target)
      step();
  endtask

  task automatic stream_words(longint count);
    stream_budget = count;
    stream_on = 1'b1;
    while (stream_budget != 0)
      step();
  endtask

  task automatic stream_free();
    stream_budget = -1;
    stream_on = 1'b1;
  endtask

  task automatic stream_pause();
    stream_budget = 0;
  endtask

  task automatic wait_readouts();
    step(2);
    while (own_readout.size() > 0 || upstream_plan.size() > 0)
      step();
    step(4);
  endtask

  task automatic sweep_start();
    dec_bus_t decision;
    decision = '0;
    decision.kind = 2'(KIND_SWEEP);
    send(decision);
    resync_check_from = last_apply + 4;
    wait_apply();
  endtask

  task automatic lock_on_stream();
    dec_bus_t decision;
    int       h;
    longint   pilot;
    h = int'((32 - sweep_first_instant % 32) % 32);
    pilot = sweep_first_instant + h;
    decision = '0;
    decision.kind = 2'(KIND_LOCK);
    decision.pair = {6'((64 - mod64(pilot / 32)) % 64), 5'(h)};
    send(decision);
    wait_apply();
  endtask

  function automatic dec_bus_t slip_decision(bit repeat_slip);
    dec_bus_t decision;
    int       h;
    int       k;
    h = pair_h;
    k = pair_k;
    if (!repeat_slip) begin
      k = h == 0 ? (k + 63) % 64 : k;
      h = (h + 31) % 32;
    end else begin
      k = h == 31 ? (k + 1) % 64 : k;
      h = (h + 1) % 32;
    end
    decision = '0;
    decision.kind = 2'(KIND_SLIP);
    decision.pair = {6'(k), 5'(h)};
    decision.phase = 16'($urandom);
    decision.dir = repeat_slip;
    return decision;
  endfunction

  task automatic slip(bit repeat_slip);
    send(slip_decision(repeat_slip));
    while (pending.size() > 0)
      step();
  endtask

  // The decision is sent so that, on continuous input, the slip word is the given word count.
  // An idle input cycle inside the slip latency moves the slip word one word later.
  task automatic slip_on_word(bit repeat_slip, longint word, bit update_between = 1'b0);
    dec_bus_t decision;
    longint   previous;
    previous = last_slip_word;
    while (words_sent < word - 3 - 2 * position - active_latency)
      step();
    decision = slip_decision(repeat_slip);
    send(decision);

    // phase update applied while the slip waits for its word
    if (update_between) begin
      decision.kind = 2'(KIND_LOCK);
      decision.phase = 16'($urandom);
      decision.dir = 1'b0;
      send(decision);
    end

    while (pending.size() > 0)
      step();
    if (slips_applied > 1 && last_slip_word - previous < 64)
      fail($sformatf("bench: slip words %0d apart, below one dwell", last_slip_word - previous));
  endtask

  task automatic wait_resync(int limit);
    int waited;
    waited = 0;
    while (!casc_sum_out_resync && waited < limit) begin
      step();
      waited++;
    end
    if (!casc_sum_out_resync)
      fail($sformatf("casc_sum_out_resync not raised within %0d cycles", limit));
  endtask

  task automatic enter_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    quiet_from = cycle + 8;
    quiet_until = -1;
    mode = MODE_IDLE;
    pending.delete();
    rsm_events.delete();
    own_readout.delete();
    upstream_plan.delete();
    sum_sent.delete();
    dec_sent.delete();
    resync_sent.delete();
    ref_queue.delete();
    row_cycle.delete();
    out_allowed = 1'b0;
    phase_now = '0;
    locked_now = 1'b0;
    resync_expect = -1;
    resync_check_from = -1;
    slip_armed = 1'b0;
    sweeps_applied = 0;
    slips_applied = 0;
  endtask

  task automatic leave_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    quiet_until = cycle - 1;
  endtask

  task automatic configure(logic [31:0] chain, logic [31:0] dwell, logic [31:0] depth,
                           logic [31:0] latency);
    apb_write(ADDR_CHAIN, chain);
    apb_write(ADDR_DWELL, dwell);
    apb_write(ADDR_DEPTH, depth);
    apb_write(ADDR_SLIP_LATENCY, latency);
    resampler_latency = clamp(int'(latency[5:0]), 2, 63);
  endtask

  task automatic bring_up(logic [31:0] dwell, logic [31:0] depth, logic [31:0] latency);
    position = 1;
    column_length = 4;
    engine_on = 1'b1;
    check_casc = 1'b1;
    check_rsm = 1'b1;
    check_out = 1'b1;
    quiet_from = 8;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    configure(32'h0000_0401, dwell, depth, latency);
    leave_reset();
    wait_resync(600);
  endtask

  task automatic expect_status(bit locked);
    expect_register(ADDR_STATUS, {22'b0, 2'b00, 4'b0, 1'b0, 1'b0, 1'b0, locked}, 32'hFFFF_FFFF);
  endtask

  task automatic drain_stream();
    stream_pause();
    step(active_depth + 40);
    wait_readouts();
  endtask

  task automatic report_run();
    $display("%s: %0d words, %0d readouts, %0d decisions checked, %0d slips", test_name,
             words_compared, readouts_checked, events_checked, slips_applied);
    if (words_compared > 0)
      $display("%s: output words leave D + %0d .. D + %0d cycles after their first sample",
               test_name, latency_low, latency_high);
  endtask

  // OWN RUNS

  task automatic run_slips();
    string    plan;
    dec_bus_t decision;
    longint   word;
    int       tracked;
    sample_kind = SAMPLES_COUNT;
    next_instant = 2048 * 64 + 27;
    bring_up(64, 12, 5);
    sweep_start();
    stream_words(64);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(40);
    for (int i = 0; i < 64; i++) begin
      wait_words(56 + $urandom_range(0, 12));
      slip(i >= 32);
    end
    wait_words(80);
    drain_stream();
    if (drops_at_zero != 1 || repeats_at_end != 1 || extra_words_seen != 1)
      fail($sformatf("expected one drop at a = 0, one repeat at a = 31 and one extra word, saw %0d %0d %0d",
                     drops_at_zero, repeats_at_end, extra_words_seen));
    if (words_compared < words_sent - 64 - 40)
      fail($sformatf("only %0d output words for %0d input words", words_compared, words_sent));
    wait_snapshot();
    expect_status(1'b1);
    expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
    expect_register(ADDR_PHASE, {16'b0, phase_now});
    expect_register(ADDR_COUNTS, {16'd1, 16'd64});
    expect_register(ADDR_ACTIVE, {2'b0, 6'd5, 1'b0, 7'd12, 4'b0, 12'd64});

    // a restart request is kept through a slip and a phase update
    stream_free();
    wait_words(40);
    resync_expect = -1;
    apb_write(ADDR_CONTROL, 32'h1);
    wait_resync(600);
    resync_expect = 1;
    slip_on_word(1'b1, last_slip_word + 64, 1'b1);
    wait_words(40);
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
    expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
    expect_register(ADDR_PHASE, {16'b0, phase_now});

    // unlock on a running stream, which drops the words in the buffer
    apb_write(ADDR_DEPTH, 120);
    expect_register(ADDR_ACTIVE, {2'b0, 6'd5, 1'b0, 7'd12, 4'b0, 12'd64});
    tracked = row_cycle.size();
    resync_expect = -1;
    decision = '0;
    decision.kind = 2'(KIND_UNLOCK);
    send(decision);
    resync_check_from = last_apply + 4;
    wait_apply();
    if (words_compared < tracked - 12 - 16)
      fail($sformatf("only %0d output words for %0d tracked words", words_compared, tracked));
    wait_words(64 + 20);
    stream_pause();
    wait_readouts();
    wait_snapshot();
    expect_status(1'b0);
    expect_register(ADDR_ACTIVE, {2'b0, 6'd5, 1'b0, 7'd120, 4'b0, 12'd64});
    expect_register(ADDR_COUNTS, {16'd2, 16'd65});

    // The stream moves on while paused, so that tracking at D = 120 starts at a = 4.
    next_instant = 2048 * 64 * 4 + 28;
    sweep_start();
    stream_words(64);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(140);
    if (pair_h != 4)
      fail($sformatf("bench: tracking starts at a = %0d, not 4", pair_h));

    // Drops (D) and repeats (R) one dwell apart, most of them wrapping, so two spill entries
    // wait at D = 120. Every third gap is 96 words, which gives the two row tags different bit 5.
    plan = "DRDDDDDRDDDDDRDRRRRRDRR";
    for (int i = 0; i < plan.len(); i++) begin
      word = (i == 0 ? words_sent + 20 : last_slip_word) + (i % 3 == 2 ? 96 : 64);
      slip_on_word(plan[i] == "R", word, i == 4 || i == 13);
    end
    wait_words(150);
    drain_stream();
    if (pair_h != 1 || drops_at_zero != 4 || repeats_at_end != 4 || extra_words_seen != 4)
      fail($sformatf("bench: a = %0d after the plan, %0d drops at 0, %0d repeats at 31, %0d extra words",
                     pair_h, drops_at_zero, repeats_at_end, extra_words_seen));
    wait_snapshot();
    expect_status(1'b1);
    expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
    expect_register(ADDR_COUNTS, {16'd3, 16'(65 + plan.len())});
    if (sweeps_applied != 3 || slips_applied != 65 + plan.len())
      fail($sformatf("bench: %0d sweeps and %0d slips applied", sweeps_applied, slips_applied));
    report_run();
  endtask

  task automatic run_drift();
    int expected_gaps;
    sample_kind = SAMPLES_COUNT;
    next_instant = 2048 * 64 + 20;
    watchdog_cycles = 60000;
    bring_up(64, 16, 5);
    sweep_start();
    stream_words(64);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(40);
    for (int i = 0; i < 600; i++) begin
      wait_words(56);
      slip(i >= 300);
    end
    wait_words(80);
    drain_stream();
    expected_gaps = repeats_at_end;
    if (drops_at_zero != 9 || repeats_at_end != 9 || extra_words_seen != drops_at_zero)
      fail($sformatf("drops at a = 0 %0d, repeats at a = 31 %0d, extra words %0d",
                     drops_at_zero, repeats_at_end, extra_words_seen));
    if (out_gaps != expected_gaps)
      fail($sformatf("smp_out_valid had %0d gaps in tracking, expected %0d (one per 32 repeats)",
                     out_gaps, expected_gaps));
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h1, 32'h0000_030F);
    expect_register(ADDR_COUNTS, {16'd1, 16'd600});
    report_run();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    sample_kind = SAMPLES_COUNT;
    next_instant = 2048 * 64 + 23;
    bring_up(80, 10, 6);
    sweep_start();
    stream_words(80);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(70);
    slip(1'b0);
    wait_words(100);

    // core reset alone, with traffic and cascade inputs that must be ignored
    enter_reset();
    step(20);
    decision_queue.push_back('{valid: 1'b1, kind: 2'(KIND_SWEEP), default: '0});
    step(4);
    resync_pulse_request = 1'b1;
    expect_register(ADDR_CHAIN, 32'h401);
    expect_register(ADDR_DWELL, 80);
    expect_register(ADDR_DEPTH, 10);
    expect_register(ADDR_SLIP_LATENCY, 6);
    apb_write(ADDR_DWELL, 72);
    step(60);
    stream_pause();
    step(10);
    leave_reset();
    fork
      begin
        apb_access(1'b0, ADDR_DWELL, '0, data, error);
        if (data != 72 || error)
          fail($sformatf("read in the first cycle after rst_n release: %h err %0d", data, error));
      end
      wait_resync(600);
    join
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h8, 32'h0000_030F);
    sweep_start();
    stream_words(72 * 2);
    wait_readouts();
    wait_snapshot();
    expect_register(ADDR_ACTIVE, {2'b0, 6'd6, 1'b0, 7'd10, 4'b0, 12'd72});
    lock_on_stream();
    stream_free();
    wait_words(150);

    // APB reset alone, while the core tracks
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    apb_paddr = ADDR_DWELL;
    apb_pwrite = 1'b1;
    apb_pwdata = 99;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) begin
      @(negedge pclk);
      if (apb_pready)
        fail("apb_pready high during APB reset");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    if (apb_pready)
      fail("apb_pready high during APB reset");
    presetn = 1'b1;
    apb_first_after_reset = 1'b1;
    apb_access(1'b0, ADDR_ID, '0, data, error);
    if (data != 32'h5046_5301 || error)
      fail($sformatf("ID read in the first cycle after presetn release: %h err %0d", data, error));
    cfg_chain = 32'h100;
    cfg_dwell = 128;
    cfg_depth = 16;
    cfg_slip_latency = 8;
    expect_register(ADDR_CHAIN, 32'h100);
    expect_register(ADDR_DWELL, 128);
    expect_register(ADDR_DEPTH, 16);
    expect_register(ADDR_THRESHOLD, 32'h0001_0000);
    expect_register(ADDR_LOOP, 32'h0006_0002);
    expect_register(ADDR_SLIP_LATENCY, 8);
    wait_snapshot();
    expect_register(ADDR_ACTIVE, {2'b0, 6'd6, 1'b0, 7'd10, 4'b0, 12'd72});
    expect_status(1'b1);
    wait_words(100);
    slip(1'b1);
    wait_words(100);
    apb_write(ADDR_CHAIN, 32'h401);
    wait_words(100);
    drain_stream();
    if (words_compared < 300)
      fail($sformatf("only %0d output words after the core reset", words_compared));
    wait_snapshot();
    expect_register(ADDR_COUNTS, {16'd1, 16'd1});
    expect_status(1'b1);
    report_run();
  endtask

  task automatic run_dwell();
    sample_kind = SAMPLES_PILOT;
    next_instant = 2048 * 64 + 15;
    bring_up(64, 8, 4);
    sweep_start();
    stream_words(64);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(64 * 3 + 20);

    // a new dwell waits for the next sweep start
    apb_write(ADDR_DWELL, 96);
    wait_words(64 * 3);
    expect_register(ADDR_ACTIVE, {2'b0, 6'd4, 1'b0, 7'd8, 4'b0, 12'd64});
    expect_register(ADDR_DWELL, 96);
    wait_words(64);

    // restart from a copy that is not the head
    resync_expect = -1;
    apb_write(ADDR_CONTROL, 32'h1);
    wait_resync(600);
    expect_register(ADDR_CONTROL, 32'h0);
    stream_pause();
    wait_readouts();
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
    sweep_start();
    stream_words(96 * 2);
    wait_readouts();
    wait_snapshot();
    expect_register(ADDR_ACTIVE, {2'b0, 6'd4, 1'b0, 7'd8, 4'b0, 12'd96});
    expect_status(1'b0);
    lock_on_stream();
    stream_free();
    wait_words(96 * 3);

    // tag error, sticky until CLEAR
    resync_expect = -1;
    corrupt_next_upstream = 1'b1;
    wait_resync(600);
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h209, 32'h0000_030F);
    apb_write(ADDR_CONTROL, 32'h2);
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
    stream_pause();
    wait_readouts();
    sweep_start();
    stream_words(96);
    wait_readouts();
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_030F);
    expect_register(ADDR_COUNTS, {16'd3, 16'd0});
    report_run();
  endtask

  task automatic run_long_dwell();
    sample_kind = SAMPLES_FULL;
    next_instant = 2048 * 64 - 5;
    upstream_override[5] = 36'h7_FFFF_FFFF;
    bring_up(4095, 16, 8);
    sweep_start();
    stream_words(4095);
    wait_readouts();
    wait_snapshot();
    expect_register(ADDR_ACTIVE, {2'b0, 6'd8, 1'b0, 7'd16, 4'b0, 12'd4095});
    expect_register(ADDR_COUNTS, {16'd1, 16'd0});
    report_run();
  endtask

  task automatic wait_head_decision(int limit, output head_decision_t decision);
    int waited;
    waited = 0;
    while (head_decisions.size() == 0 && waited < limit) begin
      step();
      waited++;
    end
    if (head_decisions.size() == 0) begin
      fail($sformatf("no decision from the head within %0d cycles", limit));
      finish_run();
    end
    decision = head_decisions.pop_front();
  endtask

  task automatic run_head();
    localparam logic [31:0] PILOT_ENERGY = (64 * 90) * (64 * 90) / 128;
    head_decision_t decision;
    longint         word0;
    longint         pilot;
    logic [10:0]    pair;
    sample_kind = SAMPLES_PILOT;
    next_instant = 2048 * 64 + 9;
    position = 0;
    column_length = 1;
    engine_on = 1'b1;
    head_watch = 1'b1;
    quiet_from = 8;
    watchdog_cycles = 21000;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    configure(32'h0000_0100, 64, 16, 8);
    apb_write(ADDR_THRESHOLD, PILOT_ENERGY);
    leave_reset();
    stream_free();

    // a peak equal to the threshold locks
    wait_head_decision(600, decision);
    if (decision.kind != KIND_SWEEP || decision.when != head_resync_rise + 2)
      fail($sformatf("first decision kind %0d at %0d, expected a sweep start at %0d (resync at %0d)",
                     decision.kind, decision.when, head_resync_rise + 2, head_resync_rise));
    step(4);
    word0 = head_word0_instant;
    wait_head_decision(64 * 64 + 400, decision);
    pilot = word0 + (32 - word0 % 32) % 32;
    pair = {6'((64 - mod64(pilot / 32)) % 64), 5'(pilot - word0)};
    if (decision.kind != KIND_LOCK || decision.pair != pair)
      fail($sformatf("decision after the sweep: kind %0d pair %h, expected a lock on %h",
                     decision.kind, decision.pair, pair));
    if (hypotheses == 32 && decision.when != head_last_readout + 9)
      fail($sformatf("lock on casc_dec_out at %0d, last readout at %0d", decision.when,
                     head_last_readout));
    if (head_best != PILOT_ENERGY || head_best_pair != pair)
      fail($sformatf("sweep peak %h at %h, expected %h at %h", head_best, head_best_pair,
                     PILOT_ENERGY, pair));
    wait_snapshot();
    expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
    expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
    if (!smp_out_locked)
      fail("smp_out_locked low after the lock");

    // one count above the peak sends the head back to sweeping
    apb_write(ADDR_THRESHOLD, PILOT_ENERGY + 1);
    head_decisions.delete();
    head_resync_rise = -1;
    apb_write(ADDR_CONTROL, 32'h1);
    do
      wait_head_decision(600, decision);
    while (decision.kind != KIND_SWEEP);
    if (decision.when != head_resync_rise + 2)
      fail($sformatf("sweep start at %0d, resync rose at %0d", decision.when, head_resync_rise));

    // The third sweep starts on a stream moved so that lane 8 of word 0 carries pilot 55,
    // which puts the peak on k 9, h 8 and sets every pair bit that the first lock left clear.
    head_jump_instant = 2048 * 300 + 32 * 55 - 8;
    wait_head_decision(64 * 64 + 400, decision);
    if (decision.kind != KIND_SWEEP)
      fail($sformatf("decision kind %0d after a sweep whose peak is below the threshold",
                     decision.kind));
    if (hypotheses == 32 && decision.when != head_last_readout + 9)
      fail($sformatf("new sweep start at %0d, last readout at %0d", decision.when,
                     head_last_readout));
    if (smp_out_locked)
      fail("smp_out_locked high without a lock");
    wait_snapshot();
    expect_register(ADDR_STATUS, 32'h6, 32'h0000_030F);
    expect_register(ADDR_COUNTS, {16'd3, 16'd0}, 32'hFFFF_0000);

    // third sweep locks again at the old threshold
    word0 = head_word0_instant;
    pilot = word0 + (32 - word0 % 32) % 32;
    pair = {6'((64 - mod64(pilot / 32)) % 64), 5'(pilot - word0)};
    if (pair != {6'd9, 5'd8})
      fail($sformatf("bench: third sweep word 0 at instant %0d gives pair %h", word0, pair));
    apb_write(ADDR_THRESHOLD, PILOT_ENERGY);
    wait_head_decision(64 * 64 + 400, decision);
    if (decision.kind != KIND_LOCK || decision.pair != pair)
      fail($sformatf("decision after the third sweep: kind %0d pair %h, expected a lock on %h",
                     decision.kind, decision.pair, pair));
    if (hypotheses == 32 && decision.when != head_last_readout + 9)
      fail($sformatf("lock on casc_dec_out at %0d, last readout at %0d", decision.when,
                     head_last_readout));
    if (head_best != PILOT_ENERGY || head_best_pair != pair)
      fail($sformatf("third sweep peak %h at %h, expected %h at %h", head_best, head_best_pair,
                     PILOT_ENERGY, pair));
    wait_snapshot();
    expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
    expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
    expect_register(ADDR_COUNTS, {16'd3, 16'd0});
    if (!smp_out_locked)
      fail("smp_out_locked low after the third lock");
    $display("head: a lock, a sweep below the threshold, then a lock on %h", pair);
  endtask

  task automatic register_map();
    logic [31:0] data;
    bit          error;
    logic [11:0] read_only [7];
    logic [11:0] unmapped [5];
    read_only = '{ADDR_STATUS, ADDR_PAIR, ADDR_PHASE, ADDR_PEAK, ADDR_COUNTS, ADDR_ACTIVE,
                  ADDR_CONTROL};
    unmapped = '{12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};

    // reset values, core held in reset
    expect_register(ADDR_ID, 32'h5046_5301);
    expect_register(ADDR_CONTROL, 0);
    expect_register(ADDR_CHAIN, 32'h100);
    expect_register(ADDR_DWELL, 128);
    expect_register(ADDR_DEPTH, 16);
    expect_register(ADDR_THRESHOLD, 32'h0001_0000);
    expect_register(ADDR_LOOP, 32'h0006_0002);
    expect_register(ADDR_SLIP_LATENCY, 8);
    foreach (read_only[i])
      expect_register(read_only[i], 0);

    // writable fields
    apb_write(ADDR_CHAIN, 32'hFFFF_FFFF);
    apb_write(ADDR_DWELL, 32'hFFFF_FFFF);
    apb_write(ADDR_DEPTH, 32'hFFFF_FFFF);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    apb_write(ADDR_LOOP, 32'hFFFF_FFFF);
    apb_write(ADDR_SLIP_LATENCY, 32'hFFFF_FFFF);
    expect_register(ADDR_CHAIN, 32'h0000_0F07);
    expect_register(ADDR_DWELL, 32'h0000_0FFF);
    expect_register(ADDR_DEPTH, 32'h0000_007F);
    expect_register(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(ADDR_LOOP, 32'h000F_0F1F);
    expect_register(ADDR_SLIP_LATENCY, 32'h0000_003F);
    apb_write(ADDR_CHAIN, 32'h5A5A_A5A5);
    apb_write(ADDR_THRESHOLD, 32'h1234_5678);
    apb_write(ADDR_LOOP, 32'h5A5A_A5A5);
    expect_register(ADDR_CHAIN, 32'h0000_0505);
    expect_register(ADDR_THRESHOLD, 32'h1234_5678);
    expect_register(ADDR_LOOP, 32'h000A_0505);

    // read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h5046_5301);
    foreach (read_only[i]) begin
      if (read_only[i] == ADDR_CONTROL)
        continue;
      apb_write(read_only[i], 32'hFFFF_FFFF);
      expect_register(read_only[i], 0);
    end

    // byte lanes of the address are ignored
    apb_write(ADDR_DWELL | 12'h3, 32'h0000_0123);
    expect_register(ADDR_DWELL | 12'h2, 32'h0000_0123);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      apb_access(1'b0, address, '0, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h: data %h pslverr %0d", address, data, error));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
      if (!error)
        fail($sformatf("write of unmapped %h without pslverr", address));
    end
    expect_register(ADDR_CHAIN, 32'h0000_0505);
    expect_register(ADDR_DWELL, 32'h0000_0123);
    expect_register(ADDR_THRESHOLD, 32'h1234_5678);
    expect_register(ADDR_LOOP, 32'h000A_0505);
    apb_write(ADDR_THRESHOLD, 32'h0001_0000);
    apb_write(ADDR_LOOP, 32'h0006_0002);
  endtask

  task automatic run_gaps();
    sample_kind = SAMPLES_PILOT;
    next_instant = 2048 * 64 + 2;
    position = 1;
    column_length = 4;
    engine_on = 1'b1;
    check_casc = 1'b1;
    check_rsm = 1'b1;
    check_out = 1'b1;
    quiet_from = 8;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    register_map();

    // dwell, depth and slip latency below their ranges
    configure(32'h0000_0401, 20, 2, 1);
    leave_reset();
    wait_resync(600);
    gap_percent = 30;
    sweep_start();
    stream_words(64 * 3);
    wait_readouts();
    lock_on_stream();
    stream_free();
    wait_words(150);
    slip(1'b0);
    wait_words(90);
    slip(1'b1);
    wait_words(90);
    slip(1'b1);
    wait_words(90);
    slip(1'b1);
    wait_words(120);
    drain_stream();
    if (repeats_at_end != 1)
      fail($sformatf("expected one repeat at a = 31, model saw %0d", repeats_at_end));
    if (words_compared < 400)
      fail($sformatf("only %0d output words checked", words_compared));
    wait_snapshot();
    expect_status(1'b1);
    expect_register(ADDR_COUNTS, {16'd1, 16'd4});
    expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
    report_run();
  endtask

  // VECTOR RUNS

  logic [31:0]  vec_config [16];
  logic [519:0] vec_input [VEC_LINES];
  logic [79:0]  vec_casc [VEC_LINES];
  logic [95:0]  vec_sums [VEC_EVENTS];
  logic [95:0]  vec_decisions [VEC_EVENTS];
  logic [551:0] vec_output [VEC_LINES];

  bit     vec_active = 1'b0;
  longint vec_start = -1;
  int     vec_cycles = 0;
  int     vec_depth = 16;
  int     sum_index = 0;
  int     decision_index = 0;
  int     output_index = 0;
  logic [15:0] vec_phase = '0;
  longint first_locked = -1;
  longint release_cycle = 0;
  longint first_output = -1;
  longint final_output = -1;
  int     outputs_after_lock = 0;
  longint first_phase_valid = -1;

  function automatic bit terminator(logic [95:0] line);
    return &line || $isunknown(line);
  endfunction

  task automatic vector_check(longint index);
    logic [95:0]  expected;
    logic [551:0] word;
    logic [31:0]  event_cycle;
    longint       latency;

    // cascade sums
    while (!terminator(vec_sums[sum_index]) && longint'(vec_sums[sum_index][87:56]) < index) begin
      fail($sformatf("missing casc_sum_out event of cycle %0d: %h", vec_sums[sum_index][87:56],
                     vec_sums[sum_index]));
      sum_index++;
    end
    expected = vec_sums[sum_index];
    if (!terminator(expected) && longint'(expected[87:56]) == index) begin
      if (!casc_sum_out_valid || casc_sum_out_lane != expected[52:48] ||
          casc_sum_out_offset != expected[45:40] || casc_sum_out_energy != expected[35:0])
        fail($sformatf("cycle %0d casc_sum_out v%0d lane %0d offset %0d energy %h, expected lane %0d offset %0d energy %h",
                       index, casc_sum_out_valid, casc_sum_out_lane, casc_sum_out_offset,
                       casc_sum_out_energy, expected[52:48], expected[45:40], expected[35:0]));
      sum_index++;
    end else if (sum_out_bus != '0)
      fail($sformatf("cycle %0d unexpected casc_sum_out lane %0d offset %0d energy %h", index,
                     casc_sum_out_lane, casc_sum_out_offset, casc_sum_out_energy));

    // decisions and resampler control
    while (!terminator(vec_decisions[decision_index]) &&
           longint'(vec_decisions[decision_index][95:64]) < index) begin
      fail($sformatf("missing decision event of cycle %0d: %h",
                     vec_decisions[decision_index][95:64], vec_decisions[decision_index]));
      decision_index++;
    end
    expected = vec_decisions[decision_index];
    if (!terminator(expected) && longint'(expected[95:64]) == index) begin
      if (dec_out_bus != {expected[59], expected[58:57], expected[50:40], expected[39:24],
                          expected[56]} ||
          rsm_phase_valid != expected[23] || rsm_slip_req != expected[22] ||
          (expected[22] && rsm_slip_dir != expected[21]) || rsm_phase != expected[15:0])
        fail($sformatf("cycle %0d decision: casc_dec_out v%0d kind %0d pair %h phase %h dir %0d, rsm %b%b%b %h; expected %h",
                       index, casc_dec_out_valid, casc_dec_out_kind, casc_dec_out_pair,
                       casc_dec_out_phase, casc_dec_out_dir, rsm_phase_valid, rsm_slip_req,
                       rsm_slip_dir, rsm_phase, expected));
      vec_phase = expected[15:0];
      decision_index++;
    end else begin
      if (dec_out_bus != '0 || rsm_phase_valid || rsm_slip_req)
        fail($sformatf("cycle %0d unexpected decision: casc_dec_out %h rsm %b%b", index,
                       dec_out_bus, rsm_phase_valid, rsm_slip_req));
      if (rsm_phase != vec_phase)
        fail($sformatf("cycle %0d rsm_phase %h, expected %h", index, rsm_phase, vec_phase));
    end
  endtask

  task automatic vector_output();
    logic [551:0] word;
    longint       latency;
    word = vec_output[output_index];
    if (&word || $isunknown(word)) begin
      fail("output word beyond the expected list");
      return;
    end
    if (smp_out_data != word[511:0] || smp_out_frame != word[512])
      fail($sformatf("output word %0d (input cycle %0d): frame %0d data %h, expected frame %0d data %h",
                     output_index, word[547:516], smp_out_frame, smp_out_data, word[512],
                     word[511:0]));
    latency = cycle - vec_start - longint'(word[547:516]);
    if (latency < vec_depth || latency > vec_depth + 10)
      fail($sformatf("output word %0d: latency %0d outside %0d .. %0d", output_index, latency,
                     vec_depth, vec_depth + 10));
    output_index++;
  endtask

  logic [79:0] casc_driven [2] = '{default: '0};

  task automatic vector_cascade_delay();
    sum_bus_t upstream;
    dec_bus_t downstream;
    upstream = casc_driven[1][79:32];
    downstream = casc_driven[1][30:0];
    if (position < column_length - 1 && dec_out_bus != downstream)
      fail($sformatf("casc_dec_out %h two cycles after casc_dec_in %h", dec_out_bus, downstream));
    if (position > 0 && upstream.valid &&
        (!casc_sum_out_valid || casc_sum_out_lane != upstream.lane ||
         casc_sum_out_offset != upstream.offset || casc_sum_out_energy < upstream.energy))
      fail($sformatf("casc_sum_out lane %0d offset %0d energy %h two cycles after casc_sum_in lane %0d offset %0d energy %h",
                     casc_sum_out_lane, casc_sum_out_offset, casc_sum_out_energy, upstream.lane,
                     upstream.offset, upstream.energy));
  endtask

  always @(negedge clk)
    if (vec_active && !finished) begin
      longint index;
      logic [79:0] casc;
      index = vec_start >= 0 ? cycle - vec_start : -1;
      vector_cascade_delay();

      // observation
      if (rsm_phase_valid && first_phase_valid < 0)
        first_phase_valid = cycle;
      if (smp_out_locked && first_locked < 0)
        first_locked = cycle;
      if (index >= 0 && index < vec_cycles)
        vector_check(index);
      if (smp_out_valid) begin
        vector_output();
        if (first_locked >= 0) begin
          if (first_output < 0)
            first_output = cycle;
          final_output = cycle;
          outputs_after_lock++;
        end
      end

      // stimulus
      if (index >= 0 && index < vec_cycles) begin
        smp_in_valid = vec_input[index][512];
        smp_in_data = vec_input[index][511:0];
        casc = vec_casc[index];
      end else begin
        smp_in_valid = 1'b0;
        smp_in_data = '0;
        casc = '0;
      end
      casc_driven[1] = casc_driven[0];
      casc_driven[0] = casc;
      {casc_sum_in_valid, casc_sum_in_lane, casc_sum_in_offset, casc_sum_in_energy,
       casc_sum_in_resync} = casc[79:31];
      {casc_dec_in_valid, casc_dec_in_kind, casc_dec_in_pair, casc_dec_in_phase,
       casc_dec_in_dir} = casc[30:0];
    end

  task automatic run_vectors(string name);
    string  folder;
    logic [31:0] data;
    bit     head;
    int     pair;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "config.hex"}, vec_config);
    $readmemh({folder, "input.hex"}, vec_input);
    $readmemh({folder, "casc_in.hex"}, vec_casc);
    $readmemh({folder, "sums.hex"}, vec_sums);
    $readmemh({folder, "decisions.hex"}, vec_decisions);
    $readmemh({folder, "output.hex"}, vec_output);
    vec_cycles = int'(vec_config[6]);
    vec_depth = clamp(int'(vec_config[2][6:0]), 4, 120);
    position = int'(vec_config[11]);
    column_length = int'(vec_config[12]);
    head = position >= column_length - 1;
    if (int'(vec_config[10]) != hypotheses)
      fail($sformatf("vectors use %0d hypotheses, the bench %0d", vec_config[10], hypotheses));
    if (vec_cycles <= 0 || vec_cycles > VEC_LINES)
      fail($sformatf("vector length %0d out of range", vec_cycles));
    watchdog_cycles = vec_cycles + 4000;

    // configuration is held while the core is in reset
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    apb_write(ADDR_CHAIN, vec_config[0]);
    apb_write(ADDR_DWELL, vec_config[1]);
    apb_write(ADDR_DEPTH, vec_config[2]);
    apb_write(ADDR_THRESHOLD, vec_config[3]);
    apb_write(ADDR_LOOP, vec_config[4]);
    apb_write(ADDR_SLIP_LATENCY, vec_config[5]);
    vec_active = 1'b1;
    leave_reset();
    release_cycle = cycle;

    if (vec_config[7] == 0) begin
      while (first_phase_valid < 0)
        step();
      vec_start = first_phase_valid + 1;
    end else begin
      step(64);
      vec_start = cycle + 2;
    end

    // lock pair and peak, read soon after the lock
    if (vec_config[8] != 32'h7FF) begin
      while (first_locked < 0)
        step();
      wait_snapshot();
      pair = int'(vec_config[8]);
      expect_register(ADDR_PAIR, {18'b0, 6'(pair >> 5), 3'b0, 5'(pair)});
      if (head)
        expect_register(ADDR_PEAK, vec_config[9]);
      expect_register(ADDR_STATUS, {29'b0, position == 0, head, 1'b1}, 32'h7);
    end

    // Read the sticky errors before the vectors end, because the copy to the north falls
    // silent after the last line and its missing partials would raise a tag error.
    while (cycle < vec_start + vec_cycles - 300)
      step();
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_0300);
    while (cycle < vec_start + vec_cycles + 100)
      step();
    if (!terminator(vec_sums[sum_index]))
      fail($sformatf("casc_sum_out events missing from %0d on", sum_index));
    if (!terminator(vec_decisions[decision_index]))
      fail($sformatf("decision events missing from %0d on", decision_index));
    if (!(&vec_output[output_index]) && !$isunknown(vec_output[output_index]))
      fail($sformatf("output words missing from %0d on", output_index));
    $display("%s: %0d sums, %0d decisions, %0d output words checked", name, sum_index,
             decision_index, output_index);
    if (name == "workload") begin
      if (first_locked < 0)
        fail("smp_out_locked never rose");
      $display("FIGURE lock_cycles %0d", first_locked - release_cycle);
      if (outputs_after_lock < 5000)
        fail($sformatf("only %0d words of traffic after lock", outputs_after_lock));
      if (final_output > first_output)
        $display("FIGURE words_per_cycle %.3f",
                 real'(outputs_after_lock) / real'(final_output - first_output + 1));
    end
  endtask

  // MAIN

  initial begin
    logic [31:0] workload_config [16];
    build_pilots();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    foreach (workload_config[i])
      workload_config[i] = '0;
    $readmemh("tests/cases/workload/config.hex", workload_config);
    if (workload_config[10] != 0)
      hypotheses = int'(workload_config[10]);
    passes = hypotheses == 32 ? 1 : 2;
    $display("test %s, clk period %.3f ns, %0d hypotheses", test_name, period_ns, hypotheses);

    case (test_name)
      "workload", "casc_first", "casc_middle", "casc_head": run_vectors(test_name);
      "slips": run_slips();
      "drift": run_drift();
      "resets": run_resets();
      "dwell": run_dwell();
      "long_dwell": run_long_dwell();
      "gaps": run_gaps();
      "head": run_head();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(4);
    finish_run();
  end

endmodule
