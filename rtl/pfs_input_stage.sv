// Sample input register with word, dwell and pilot sequencing.
module pfs_input_stage #(
  parameter int HYPOTHESES = 32
) (
  input  logic         clk,
  input  logic         rst,

  // SAMPLE PINS
  input  logic         smp_in_valid,
  input  logic [511:0] smp_in_data,

  // APPLIED DECISION
  input  logic         apply_valid,
  input  logic [1:0]   apply_kind,
  input  logic [10:0]  apply_pair,
  input  logic         apply_dir,
  input  logic         locked,
  input  logic [11:0]  active_dwell_last,
  input  logic [5:0]   active_slip_latency,

  // WORD STAGE
  output logic         word_valid,
  output logic [511:0] word_data,
  output logic         word_accumulate,
  output logic         word_clear,
  output logic         word_end,
  output logic         word_track,
  output logic         word_pass,
  output logic [4:0]   word_h0,
  output logic [5:0]   word_index,
  output logic         word_first,
  output logic         word_slip,
  output logic         word_slip_dir,
  output logic [1:0]   pilot_previous,
  output logic [1:0]   pilot_current,
  output logic [1:0]   pilot_next,

  // DWELL RECORD, VALID WITH WORD_END
  output logic [5:0]   dwell_offset,
  output logic         dwell_last,
  output logic         dwell_clean,
  output logic [3:0]   dwell_epoch,
  output logic [3:0]   epoch
);

  localparam logic [1:0] KIND_SWEEP  = 2'd0;
  localparam logic [1:0] KIND_LOCK   = 2'd1;
  localparam logic [1:0] KIND_SLIP   = 2'd2;
  localparam logic [1:0] KIND_UNLOCK = 2'd3;

  localparam logic [6:0] LAST_DWELL = (HYPOTHESES == 32) ? 7'd63 : 7'd127;

  // SEQUENCING STATE
  logic        sweeping;
  logic        tracking;
  logic        sweep_armed;
  logic        lock_armed;
  logic        slip_armed;
  logic [5:0]  slip_count;
  logic [10:0] lock_pair;
  logic [10:0] slip_pair;
  logic        slip_dir;
  logic [11:0] word_count;                  // words already in the dwell
  logic [6:0]  dwell_index;
  logic [4:0]  h0;
  logic [5:0]  k0;
  logic [5:0]  word_number;                 // w mod 64 of the next valid word
  logic        clean;

  // WORD AT THE PINS
  logic        slip_due;
  logic        start_sweep;
  logic        start_lock;
  logic        start_slip;
  logic        restart;
  logic        now_sweeping;
  logic        now_tracking;
  logic        now_active;
  logic [11:0] now_count;
  logic [6:0]  now_dwell;
  logic [4:0]  now_h0;
  logic [5:0]  now_k0;
  logic [5:0]  now_offset;
  logic [5:0]  now_word;
  logic        now_start;
  logic        now_end;
  logic        now_last;
  logic        now_clean;

  always_comb begin
    slip_due     = slip_armed && slip_count == 6'd0;
    start_sweep  = sweep_armed;
    start_lock   = !sweep_armed && lock_armed;
    start_slip   = !sweep_armed && !lock_armed && tracking && slip_due;
    restart      = start_sweep || start_lock || start_slip;

    now_sweeping = start_sweep || (sweeping && !start_lock);
    now_tracking = start_lock || (tracking && !start_sweep);
    now_active   = now_sweeping || now_tracking;
    now_count    = restart ? 12'd0 : word_count;
    now_dwell    = start_sweep ? 7'd0 : dwell_index;
    now_h0       = start_lock ? lock_pair[4:0] : (start_slip ? slip_pair[4:0] : h0);
    now_k0       = start_lock ? lock_pair[10:5] : (start_slip ? slip_pair[10:5] : k0);
    now_offset   = now_sweeping ? now_dwell[5:0] : now_k0;
    now_word     = start_sweep ? 6'd0 : word_number;
    now_start    = now_active && now_count == 12'd0;
    now_end      = now_active && !restart && word_count == active_dwell_last;
    now_last     = now_sweeping && now_dwell == LAST_DWELL;

    // A dwell that starts while a slip waits for its word began before that word
    now_clean    = now_start ? (restart || !slip_armed) : clean;
  end

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b0;
      tracking    <= 1'b0;
      sweep_armed <= 1'b0;
      lock_armed  <= 1'b0;
      slip_armed  <= 1'b0;
      slip_count  <= 6'd0;
      lock_pair   <= 11'd0;
      slip_pair   <= 11'd0;
      slip_dir    <= 1'b0;
      word_count  <= 12'd0;
      dwell_index <= 7'd0;
      h0          <= 5'd0;
      k0          <= 6'd0;
      word_number <= 6'd0;
      clean       <= 1'b0;
      epoch       <= 4'd0;
    end else begin
      if (slip_armed && slip_count != 6'd0) begin
        slip_count <= slip_count - 6'd1;
      end

      if (smp_in_valid) begin
        word_number <= now_word + 6'd1;
        sweeping    <= now_sweeping && !(now_end && now_last);
        tracking    <= now_tracking;
        h0          <= now_h0;
        k0          <= now_k0;
        word_count  <= now_end ? 12'd0 : now_count + 12'd1;
        dwell_index <= (now_sweeping && now_end) ? now_dwell + 7'd1 : now_dwell;
        clean       <= now_clean;
        if (start_sweep) begin
          sweep_armed <= 1'b0;
        end
        if (start_lock) begin
          lock_armed <= 1'b0;
        end
        if (start_slip) begin
          slip_armed <= 1'b0;
        end
      end

      // Applied decisions override the word of the apply cycle
      if (apply_valid) begin
        epoch <= epoch + 4'd1;
        clean <= 1'b0;
        case (apply_kind)
          KIND_SWEEP, KIND_UNLOCK: begin
            sweep_armed <= 1'b1;
            lock_armed  <= 1'b0;
            slip_armed  <= 1'b0;
            sweeping    <= 1'b0;
            tracking    <= 1'b0;
          end
          KIND_LOCK: begin
            if (!locked) begin
              lock_armed <= 1'b1;
              lock_pair  <= apply_pair;
              sweeping   <= 1'b0;
            end
          end
          KIND_SLIP: begin
            slip_armed <= 1'b1;
            slip_count <= active_slip_latency;
            slip_pair  <= apply_pair;
            slip_dir   <= apply_dir;
          end
          default: ;
        endcase
      end
    end
  end

  // WORD STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid      <= 1'b0;
      word_accumulate <= 1'b0;
      word_clear      <= 1'b0;
      word_end        <= 1'b0;
      word_first      <= 1'b0;
      word_slip       <= 1'b0;
    end else begin
      word_valid      <= smp_in_valid;
      word_accumulate <= smp_in_valid && now_active;
      word_clear      <= smp_in_valid && now_start;
      word_end        <= smp_in_valid && now_end;
      word_first      <= smp_in_valid && start_lock;
      word_slip       <= smp_in_valid && start_slip;
    end
  end

  always_ff @(posedge clk) begin
    word_data     <= smp_in_data;
    word_track    <= now_tracking;
    word_pass     <= now_sweeping && now_dwell[6];
    word_h0       <= now_h0;
    word_index    <= now_word - now_offset;
    word_slip_dir <= slip_dir;
    dwell_offset  <= now_offset;
    dwell_last    <= now_last;
    dwell_clean   <= now_clean;
    dwell_epoch   <= epoch;
  end

  // PILOTS OF THE WORD STAGE
  pfs_pilot_generator u_pilots (
    .index          (word_index),
    .pilot_previous (pilot_previous),
    .pilot_current  (pilot_current),
    .pilot_next     (pilot_next)
  );

endmodule
