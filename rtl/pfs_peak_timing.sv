// Head decisions: sweep peak search, lock, early-late loop and resync starts.
module pfs_peak_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic        head,
  input  logic [3:0]  length,
  input  logic [31:0] threshold,
  input  logic [4:0]  err_shift,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [3:0]  epoch,

  // OWN READOUT, ALIGNED WITH THE PARTIAL REGISTER
  input  logic        partial_active,
  input  logic        partial_close,
  input  logic        partial_final,
  input  logic        partial_track,
  input  logic        partial_last,
  input  logic        partial_clean,
  input  logic [3:0]  partial_epoch,

  // COLUMN SUM AT THE SOUTH OUTPUT REGISTERS
  input  logic        sum_valid,
  input  logic [4:0]  sum_lane,
  input  logic [5:0]  sum_offset,
  input  logic [35:0] sum_energy,
  input  logic        sum_resync,

  // APPLIED DECISION OF THIS COPY
  input  logic        apply_valid,
  input  logic [1:0]  apply_kind,

  // OWN DECISION
  output logic        decision_valid,
  output logic [1:0]  decision_kind,
  output logic [10:0] decision_pair,
  output logic [15:0] decision_phase,
  output logic        decision_dir,
  output logic [31:0] peak                  // bits 35:4 of the last sweep peak
);

  localparam logic [1:0] KIND_SWEEP  = 2'd0;
  localparam logic [1:0] KIND_LOCK   = 2'd1;
  localparam logic [1:0] KIND_SLIP   = 2'd2;
  localparam logic [1:0] KIND_UNLOCK = 2'd3;

  localparam logic signed [24:0] PHASE_MAX = 25'sd8388607;
  localparam logic signed [24:0] PHASE_MIN = -25'sd8388608;
  localparam logic signed [24:0] STEP_MAX  = 25'sd8388607;
  localparam logic signed [24:0] STEP_MIN  = -25'sd8388607;

  // READOUT FLAGS AT THE SUM REGISTERS
  logic       sum_active;
  logic       sum_close;
  logic       sum_final;
  logic       sum_track;
  logic       sum_last;
  logic       sum_clean;
  logic [3:0] sum_epoch;
  logic       sum_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_active <= 1'b0;
      sum_close  <= 1'b0;
      sum_final  <= 1'b0;
      sum_track  <= 1'b0;
      sum_last   <= 1'b0;
      sum_clean  <= 1'b0;
      sum_epoch  <= 4'd0;
    end else begin
      sum_active <= partial_active;
      sum_close  <= partial_close;
      sum_final  <= partial_final;
      sum_track  <= partial_track;
      sum_last   <= partial_last;
      sum_clean  <= partial_clean;
      sum_epoch  <= partial_epoch;
    end
  end

  assign sum_current = head && sum_active && sum_epoch == epoch;

  // OUTSTANDING DECISIONS
  // Loop and sweep results are dropped while a decision of this head waits
  // for its apply cycle, because they were measured before it.
  logic [1:0] outstanding;
  logic       issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else if (issue && !apply_valid) begin
      outstanding <= (outstanding == 2'd3) ? outstanding : outstanding + 2'd1;
    end else if (!issue && apply_valid && outstanding != 2'd0) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // PEAK SEARCH, PAIRING
  // An applied decision flushes the search because the sums in flight
  // belong to the previous epoch.
  logic        pick_valid;
  logic [35:0] pick_energy;
  logic [10:0] pick_pair;
  logic        pick_close;
  logic        pick_end;
  logic        hold_valid;
  logic [35:0] hold_energy;
  logic [10:0] hold_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_close <= 1'b0;
      pick_end   <= 1'b0;
    end else begin
      pick_valid <= sum_current && !sum_track && sum_valid && !apply_valid;
      pick_close <= sum_current && !sum_track && sum_close && !apply_valid;
      pick_end   <= sum_current && !sum_track && sum_final && sum_last && !apply_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_energy <= sum_energy;
    pick_pair   <= {sum_offset, sum_lane};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid  <= 1'b0;
      hold_energy <= 36'd0;
      hold_pair   <= 11'd0;
    end else if (pick_close) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid  <= pick_valid;
      hold_energy <= pick_energy;
      hold_pair   <= pick_pair;
    end
  end

  // PEAK SEARCH, PAIR WINNER
  logic        candidate_valid;
  logic [35:0] candidate_energy;
  logic [10:0] candidate_pair;
  logic        candidate_end;
  logic        second_wins;

  assign second_wins = pick_valid && (!hold_valid || pick_energy > hold_energy);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid  <= 1'b0;
      candidate_energy <= 36'd0;
      candidate_pair   <= 11'd0;
      candidate_end    <= 1'b0;
    end else begin
      candidate_valid  <= pick_close && (pick_valid || hold_valid) && !apply_valid;
      candidate_energy <= second_wins ? pick_energy : hold_energy;
      candidate_pair   <= second_wins ? pick_pair : hold_pair;
      candidate_end    <= pick_end && !apply_valid;
    end
  end

  // PEAK SEARCH, RUNNING MAXIMUM
  // Pairs close at most every second cycle, which gives the compare and
  // the update of the maximum a cycle each.
  logic        greater;
  logic [35:0] greater_energy;
  logic [10:0] greater_pair;
  logic        greater_end;
  logic [35:0] maximum;
  logic [10:0] maximum_pair;
  logic        sweep_done;
  logic        sweep_start_applied;

  assign sweep_start_applied = apply_valid && (apply_kind == KIND_SWEEP || apply_kind == KIND_UNLOCK);

  always_ff @(posedge clk) begin
    if (rst) begin
      greater        <= 1'b0;
      greater_energy <= 36'd0;
      greater_pair   <= 11'd0;
      greater_end    <= 1'b0;
      maximum        <= 36'd0;
      maximum_pair   <= 11'd0;
      sweep_done     <= 1'b0;
    end else begin
      greater        <= candidate_valid && candidate_energy > maximum && !apply_valid;
      greater_energy <= candidate_energy;
      greater_pair   <= candidate_pair;
      greater_end    <= candidate_end && !apply_valid;
      sweep_done     <= greater_end && !apply_valid;
      if (sweep_start_applied) begin
        maximum      <= 36'd0;
        maximum_pair <= 11'd0;
      end else if (greater && !apply_valid) begin
        maximum      <= greater_energy;
        maximum_pair <= greater_pair;
      end
    end
  end

  // LOCK TEST
  logic        lock_found;
  logic [10:0] lock_pair;
  logic [31:0] sweep_peak;
  logic [1:0]  sweep_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_found  <= 1'b0;
      lock_pair   <= 11'd0;
      sweep_peak  <= 32'd0;
      sweep_delay <= 2'd0;
    end else begin
      sweep_delay <= apply_valid ? 2'd0 : {sweep_delay[0], sweep_done};
      if (sweep_done) begin
        lock_found <= maximum >= {4'd0, threshold};
        lock_pair  <= maximum_pair;
        sweep_peak <= maximum[35:4];
      end
    end
  end

  // LOOP PAIR AND STATE
  logic [10:0]        loop_pair;
  logic signed [23:0] loop_phase;
  logic signed [23:0] integrator;

  // TRACKING SUMS
  logic [4:0]  early_lane;
  logic [4:0]  late_lane;
  logic [35:0] energy_early;
  logic [35:0] energy_on;
  logic [35:0] energy_late;
  logic        track_eval;
  logic [3:0]  track_epoch;

  assign early_lane = loop_pair[4:0] - 5'd1;
  assign late_lane  = loop_pair[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (sum_current && sum_track && sum_valid) begin
      if (sum_lane == early_lane) begin
        energy_early <= sum_energy;
      end
      if (sum_lane == loop_pair[4:0]) begin
        energy_on <= sum_energy;
      end
      if (sum_lane == late_lane) begin
        energy_late <= sum_energy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_eval  <= 1'b0;
      track_epoch <= 4'd0;
    end else begin
      track_eval  <= sum_current && sum_track && sum_final && sum_clean;
      track_epoch <= sum_epoch;
    end
  end

  // LOOP STEP 1, DIFFERENCE AND UNLOCK TEST
  logic [4:0]         gain_err;
  logic [3:0]         gain_kp;
  logic [3:0]         gain_ki;
  logic signed [36:0] difference;
  logic               on_time_low;
  logic [4:0]         loop_valid;
  logic [4:0][3:0]    loop_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= '0;
      loop_epoch <= '0;
    end else begin
      loop_valid <= {loop_valid[3:0], track_eval};
      loop_epoch <= {loop_epoch[3:0], track_epoch};
    end
  end

  always_ff @(posedge clk) begin
    if (track_eval) begin
      gain_err   <= err_shift;
      gain_kp    <= kp_shift;
      gain_ki    <= ki_shift;
      difference <= $signed({1'b0, energy_late}) - $signed({1'b0, energy_early});
      on_time_low       <= energy_on < {5'd0, threshold[31:1]};
    end
  end

  // LOOP STEP 2, ERROR
  logic signed [36:0] shifted;
  logic signed [23:0] error_scaled;

  assign shifted = difference >>> gain_err;

  always_ff @(posedge clk) begin
    if (shifted > 37'sd32767) begin
      error_scaled <= 24'sh7fff00;
    end else if (shifted < -37'sd32768) begin
      error_scaled <= 24'sh800000;
    end else begin
      error_scaled <= {shifted[15:0], 8'd0};
    end
  end

  // LOOP STEP 3, GAINS
  logic signed [23:0] term_kp;
  logic signed [23:0] term_ki;

  always_ff @(posedge clk) begin
    term_kp <= error_scaled >>> gain_kp;
    term_ki <= error_scaled >>> gain_ki;
  end

  // LOOP STEP 4, INTEGRATOR
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator_next;
  logic signed [23:0] term_kp_q;

  assign integrator_sum = 25'(integrator) + 25'(term_ki);

  always_ff @(posedge clk) begin
    term_kp_q <= term_kp;
    if (integrator_sum > 25'sd8388607) begin
      integrator_next <= 24'sh7fffff;
    end else if (integrator_sum < -25'sd8388608) begin
      integrator_next <= 24'sh800000;
    end else begin
      integrator_next <= integrator_sum[23:0];
    end
  end

  // LOOP STEP 5, STEP
  logic signed [24:0] step_sum;
  logic signed [24:0] step;
  logic signed [23:0] integrator_hold;

  assign step_sum = 25'(term_kp_q) + 25'(integrator_next);

  always_ff @(posedge clk) begin
    integrator_hold <= integrator_next;
    if (step_sum > STEP_MAX) begin
      step <= STEP_MAX;
    end else if (step_sum < STEP_MIN) begin
      step <= STEP_MIN;
    end else begin
      step <= step_sum;
    end
  end

  // LOOP STEP 6, PHASE AND DECISION
  logic signed [24:0] phase_sum;
  logic [10:0]        pair_later;
  logic [10:0]        pair_earlier;
  logic               loop_take;
  logic               sweep_take;

  assign phase_sum = 25'(loop_phase) + step;

  always_comb begin
    pair_later   = (loop_pair[4:0] == 5'd31) ? {loop_pair[10:5] + 6'd1, 5'd0} : {loop_pair[10:5], loop_pair[4:0] + 5'd1};
    pair_earlier = (loop_pair[4:0] == 5'd0) ? {loop_pair[10:5] - 6'd1, 5'd31} : {loop_pair[10:5], loop_pair[4:0] - 5'd1};
  end

  assign loop_take  = head && loop_valid[4] && loop_epoch[4] == epoch && outstanding == 2'd0;
  assign sweep_take = head && sweep_delay[1] && outstanding == 2'd0;

  // LOOP DECISION REGISTER
  logic               result_valid;
  logic [1:0]         result_kind;
  logic [10:0]        result_pair;
  logic signed [23:0] result_phase;
  logic               result_dir;
  logic               result_update;
  logic               result_lock;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid  <= 1'b0;
      result_kind   <= 2'd0;
      result_pair   <= 11'd0;
      result_phase  <= 24'sd0;
      result_dir    <= 1'b0;
      result_update <= 1'b0;
      result_lock   <= 1'b0;
    end else begin
      result_valid  <= 1'b0;
      result_kind   <= KIND_SWEEP;
      result_pair   <= 11'd0;
      result_phase  <= 24'sd0;
      result_dir    <= 1'b0;
      result_update <= 1'b0;
      result_lock   <= 1'b0;
      if (loop_take) begin
        result_valid <= 1'b1;
        if (on_time_low) begin
          result_kind <= KIND_UNLOCK;
        end else if (phase_sum > PHASE_MAX) begin
          result_kind   <= KIND_SLIP;
          result_pair   <= pair_later;
          result_phase  <= phase_sum[23:0];
          result_dir    <= 1'b1;
          result_update <= 1'b1;
        end else if (phase_sum < PHASE_MIN) begin
          result_kind   <= KIND_SLIP;
          result_pair   <= pair_earlier;
          result_phase  <= phase_sum[23:0];
          result_update <= 1'b1;
        end else begin
          result_kind   <= KIND_LOCK;
          result_pair   <= loop_pair;
          result_phase  <= phase_sum[23:0];
          result_update <= 1'b1;
        end
      end else if (sweep_take) begin
        result_valid <= 1'b1;
        if (lock_found) begin
          result_kind <= KIND_LOCK;
          result_pair <= lock_pair;
          result_lock <= 1'b1;
        end
      end
    end
  end

  // RESYNC WINDOW
  logic [5:0] window;
  logic       resync_start;

  assign resync_start = head && sum_resync && window == 6'd0;

  // OWN DECISION
  always_comb begin
    if (resync_start) begin
      decision_valid = 1'b1;
      decision_kind  = KIND_SWEEP;
      decision_pair  = 11'd0;
      decision_phase = 16'd0;
      decision_dir   = 1'b0;
    end else begin
      decision_valid = result_valid;
      decision_kind  = result_kind;
      decision_pair  = result_pair;
      decision_phase = result_phase[23:8];
      decision_dir   = result_dir;
    end
  end

  assign issue = decision_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 6'd0;
    end else if (issue && (decision_kind == KIND_SWEEP || decision_kind == KIND_UNLOCK)) begin
      window <= {length, 2'd0} + 6'd8;
    end else if (window != 6'd0) begin
      window <= window - 6'd1;
    end
  end

  // LOOP STATE COMMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_pair  <= 11'd0;
      loop_phase <= 24'sd0;
      integrator <= 24'sd0;
    end else if (!resync_start) begin
      if (result_lock) begin
        loop_pair  <= result_pair;
        loop_phase <= 24'sd0;
        integrator <= 24'sd0;
      end else if (result_update) begin
        loop_pair  <= result_pair;
        loop_phase <= result_phase;
        integrator <= integrator_hold;
      end
    end
  end

  // PEAK OF THE LAST SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      peak <= 32'd0;
    end else if (sweep_take) begin
      peak <= sweep_peak;
    end
  end

endmodule
