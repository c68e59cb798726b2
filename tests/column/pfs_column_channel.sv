`timescale 1ns / 1ps

module pfs_column_channel #(
  parameter int  COPY            = 0,
  parameter real CARRIER_DEGREES = 0.0,
  parameter int  PILOT_LANE      = 13,
  parameter int  PILOT_OFFSET    = 45,  // stream pilot 0 sits in word PILOT_OFFSET
  parameter int  SLIP_LATENCY    = 8,
  parameter int  FILL_LIMIT      = 200  // cycles from lock to the first output word
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         word_enable,

  input  logic [15:0]  rsm_phase,
  input  logic         rsm_phase_valid,
  input  logic         rsm_slip_req,
  input  logic         rsm_slip_dir,

  input  logic         smp_out_valid,
  input  logic [511:0] smp_out_data,
  input  logic         smp_out_frame,
  input  logic         smp_out_locked,

  output logic         smp_in_valid,
  output logic [511:0] smp_in_data,

  output logic [5:0]   sweep_offset,  // k of the stream at the latest sweep start
  output int           sweep_count,
  output int           slip_count,
  output int           words_checked,
  output int           error_count
);

  localparam real AMPLITUDE       = 40.0;
  localparam real PI              = 3.14159265358979;
  localparam int  HISTORY         = 256;  // must stay 256, the ring is indexed by the low byte
  localparam real PILOT_TOLERANCE = 8.0;

  typedef struct {
    logic signed [15:0] phase;
    longint             apply_at;
  } pending_phase_t;

  // PILOT CODES
  logic [1:0] pilot_code [64];

  initial begin
    logic [6:0] state;
    logic [127:0] bits;

    state = 7'h7F;
    for (int i = 0; i < 128; i++) begin
      bits[i] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int i = 0; i < 64; i++)
      pilot_code[i] = {bits[2 * i], bits[2 * i + 1]};
  end

  // SYMBOL SOURCE
  real carrier_cos;
  real carrier_sin;

  initial begin
    carrier_cos = $cos(CARRIER_DEGREES * PI / 180.0);
    carrier_sin = $sin(CARRIER_DEGREES * PI / 180.0);
  end

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Symbol code of sample instant n, or -1 before the stream begins.
  function automatic int symbol_code(longint n);
    longint word;
    if (n < 0)
      return -1;
    word = n / 32;
    if (n % 32 == longint'(PILOT_LANE))
      return int'(pilot_code[6'(word - PILOT_OFFSET)]);
    return int'(mix(32'(n) ^ (32'(COPY + 1) << 28)) & 3);
  endfunction

  function automatic void code_to_point(int code, output real re, output real im);
    re = 0.0;
    im = 0.0;
    case (code)
      0: re = 1.0;
      1: im = 1.0;
      2: re = -1.0;
      3: im = -1.0;
      default: ;
    endcase
  endfunction

  function automatic real distance(real a, real b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic logic signed [7:0] to_byte(real value);
    int rounded;
    rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return 8'(rounded);
  endfunction

  // The resampler takes sample m at instant m + tau, so a wrap of tau by a
  // whole symbol is the drop or repeat itself and no extra step is added.
  function automatic logic [15:0] resample(longint m, real tau);
    real instant, fraction;
    longint base;
    real re0, im0, re1, im1, re, im;
    instant  = real'(m) + tau;
    base     = longint'($floor(instant));
    fraction = instant - real'(base);
    code_to_point(symbol_code(base), re0, im0);
    code_to_point(symbol_code(base + 1), re1, im1);
    re = (1.0 - fraction) * re0 + fraction * re1;
    im = (1.0 - fraction) * im0 + fraction * im1;
    return {to_byte(AMPLITUDE * (re * carrier_cos - im * carrier_sin)),
            to_byte(AMPLITUDE * (re * carrier_sin + im * carrier_cos))};
  endfunction

  // INPUT STREAM AND OUTPUT CHECK
  logic [511:0]   history [HISTORY];
  pending_phase_t pending [$];
  real            tau;
  longint         presented;       // valid words sent in earlier cycles
  longint         first_tracked;
  longint         output_count;
  longint         lock_cycle;
  logic           was_locked;

  initial begin
    smp_in_valid  = 1'b0;
    smp_in_data   = '0;
    sweep_offset  = '0;
    sweep_count   = 0;
    slip_count    = 0;
    words_checked = 0;
    error_count   = 0;
    tau           = 0.0;
    presented     = 0;
    first_tracked = 0;
    output_count  = 0;
    lock_cycle    = 0;
    was_locked    = 1'b0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 10)
      $error("copy %0d cycle %0d: %s", COPY, cycle, message);
  endfunction

  task automatic check_output_word();
    longint index;
    longint word;
    logic [5:0] pilot_index;
    logic [511:0] expected;
    logic signed [7:0] sample_i, sample_q;
    real pilot_re, pilot_im, derotated_re, derotated_im;
    int lane_errors;
    int first_bad;

    index       = output_count;
    word        = first_tracked + index;
    pilot_index = 6'(word - PILOT_OFFSET);
    output_count++;
    words_checked++;

    if (word + 1 >= presented) begin
      report($sformatf("output word %0d appeared before input word %0d was sent", index, word + 1));
      return;
    end
    if (word + longint'(HISTORY) <= presented + 1) begin
      report($sformatf("output word %0d is for input word %0d, which is too old to check", index, word));
      return;
    end

    for (int lane = 0; lane < 32; lane++) begin
      int sample = PILOT_LANE + lane;
      expected[16 * lane +: 16] = history[8'(word + longint'(sample / 32))][16 * (sample % 32) +: 16];
    end

    lane_errors = 0;
    first_bad   = -1;
    for (int lane = 0; lane < 32; lane++) begin
      if (smp_out_data[16 * lane +: 16] != expected[16 * lane +: 16]) begin
        lane_errors++;
        if (first_bad < 0)
          first_bad = lane;
      end
    end
    if (lane_errors > 0)
      report($sformatf("output word %0d (input word %0d) differs in %0d lanes, first lane %0d is %h, expected %h",
                       index, word, lane_errors, first_bad,
                       smp_out_data[16 * first_bad +: 16], expected[16 * first_bad +: 16]));

    // pilot in lane 0
    sample_i = smp_out_data[15:8];
    sample_q = smp_out_data[7:0];
    derotated_re = real'(sample_i) * carrier_cos + real'(sample_q) * carrier_sin;
    derotated_im = real'(sample_q) * carrier_cos - real'(sample_i) * carrier_sin;
    code_to_point(int'(pilot_code[pilot_index]), pilot_re, pilot_im);
    if (distance(derotated_re, AMPLITUDE * pilot_re) > PILOT_TOLERANCE
        || distance(derotated_im, AMPLITUDE * pilot_im) > PILOT_TOLERANCE)
      report($sformatf("output word %0d lane 0 derotates to (%0.1f, %0.1f), pilot %0d is (%0.0f, %0.0f)",
                       index, derotated_re, derotated_im, pilot_index,
                       AMPLITUDE * pilot_re, AMPLITUDE * pilot_im));

    if (smp_out_frame != (pilot_index == 0))
      report($sformatf("output word %0d frame flag %0d with pilot index %0d", index, smp_out_frame,
                       pilot_index));
  endtask

  always @(negedge clk) begin
    logic [511:0] word_data;

    // resampler control from the copy
    if (rsm_phase_valid) begin
      pending.push_back('{phase: rsm_phase, apply_at: cycle + longint'(SLIP_LATENCY)});
      if (!smp_out_locked) begin
        sweep_count++;
        sweep_offset = 6'(PILOT_OFFSET - presented);
      end else if (!was_locked) begin
        first_tracked = presented;
        output_count  = 0;
        lock_cycle    = cycle;
      end
    end
    if (rsm_slip_req) begin
      slip_count++;
      if (rsm_slip_dir != rsm_phase[15])
        report($sformatf("slip direction %0d with new phase %h", rsm_slip_dir, rsm_phase));
    end

    // output of the copy
    if (smp_out_locked && !was_locked && !rsm_phase_valid)
      report("smp_out_locked rose without rsm_phase_valid");
    if (smp_out_valid && !smp_out_locked)
      report("smp_out_valid while not locked");
    else if (smp_out_valid)
      check_output_word();
    if (smp_out_locked && output_count == 0 && cycle - lock_cycle == longint'(FILL_LIMIT))
      report($sformatf("no output word %0d cycles after lock", FILL_LIMIT));
    was_locked = smp_out_locked;

    // next input word
    if (word_enable) begin
      while (pending.size() > 0 && pending[0].apply_at <= cycle) begin
        tau = real'(pending[0].phase) / 65536.0;
        void'(pending.pop_front());
      end
      for (int lane = 0; lane < 32; lane++)
        word_data[16 * lane +: 16] = resample(32 * presented + longint'(lane), tau);
      history[8'(presented)] = word_data;
      smp_in_valid <= 1'b1;
      smp_in_data  <= word_data;
      presented++;
    end else begin
      // Idle cycles carry junk so that a copy that samples them is caught.
      smp_in_valid <= 1'b0;
      smp_in_data  <= ~smp_in_data;
    end
  end

endmodule
