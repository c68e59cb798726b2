// Applied decisions, resampler control, active settings and core status.
module pfs_core_control (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic         head,
  input  logic         first,
  input  logic [11:0]  config_dwell,
  input  logic [6:0]   config_depth,
  input  logic [5:0]   config_slip_latency,
  input  logic         reloaded,
  input  logic         restart,
  input  logic         clear,

  // DECISIONS
  input  logic         arrival_valid,
  input  logic [1:0]   arrival_kind,
  input  logic         apply_valid,
  input  logic [1:0]   apply_kind,
  input  logic [10:0]  apply_pair,
  input  logic [15:0]  apply_phase,
  input  logic         apply_dir,

  // EVENTS
  input  logic         tag_mismatch,
  input  logic         occupancy_error,
  input  logic [31:0]  peak,

  // RESAMPLER AND OUTPUT FLAGS
  output logic [15:0]  rsm_phase,
  output logic         rsm_phase_valid,
  output logic         rsm_slip_req,
  output logic         rsm_slip_dir,
  output logic         locked,
  output logic         buffer_stop,

  // ACTIVE SETTINGS
  output logic [11:0]  active_dwell_last,   // active dwell minus one
  output logic [6:0]   active_depth,
  output logic [5:0]   active_slip_latency,

  output logic         resync_request,
  output logic [191:0] status
);

  localparam logic [1:0] KIND_SWEEP  = 2'd0;
  localparam logic [1:0] KIND_LOCK   = 2'd1;
  localparam logic [1:0] KIND_SLIP   = 2'd2;
  localparam logic [1:0] KIND_UNLOCK = 2'd3;

  logic [11:0] active_dwell;
  logic        apply_start;
  logic        apply_lock;
  logic        apply_slip;
  logic        arrival_start;

  assign apply_start   = apply_valid && (apply_kind == KIND_SWEEP || apply_kind == KIND_UNLOCK);
  assign apply_lock    = apply_valid && apply_kind == KIND_LOCK;
  assign apply_slip    = apply_valid && apply_kind == KIND_SLIP;
  assign arrival_start = arrival_valid && (arrival_kind == KIND_SWEEP || arrival_kind == KIND_UNLOCK);

  // The buffer stops in the apply cycle, so that its registered output
  // falls together with smp_out_locked
  assign buffer_stop = apply_start;

  // RESAMPLER CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      rsm_phase       <= 16'd0;
      rsm_phase_valid <= 1'b0;
      rsm_slip_req    <= 1'b0;
      rsm_slip_dir    <= 1'b0;
      locked          <= 1'b0;
    end else begin
      rsm_phase_valid <= apply_valid;
      rsm_slip_req    <= apply_slip;
      rsm_slip_dir    <= apply_slip && apply_dir;
      if (apply_start) begin
        rsm_phase <= 16'd0;
        locked    <= 1'b0;
      end else if (apply_valid) begin
        rsm_phase <= apply_phase;
      end
      if (apply_lock) begin
        locked <= 1'b1;
      end
    end
  end

  // ACTIVE SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      active_dwell        <= 12'd0;
      active_dwell_last   <= 12'd0;
      active_depth        <= 7'd0;
      active_slip_latency <= 6'd0;
    end else if (apply_start) begin
      active_dwell        <= config_dwell;
      active_dwell_last   <= config_dwell - 12'd1;
      active_depth        <= config_depth;
      active_slip_latency <= config_slip_latency;
    end
  end

  // RESYNC REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_request <= 1'b0;
    end else if (reloaded || restart || tag_mismatch) begin
      resync_request <= 1'b1;
    end else if (arrival_start) begin
      resync_request <= 1'b0;
    end
  end

  // PAIR, ERRORS AND COUNTS
  logic [10:0] pair;
  logic        occupancy_sticky;
  logic        tag_sticky;
  logic [15:0] slip_count;
  logic [15:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair             <= 11'd0;
      occupancy_sticky <= 1'b0;
      tag_sticky       <= 1'b0;
      slip_count       <= 16'd0;
      sweep_count      <= 16'd0;
    end else begin
      if (apply_lock || apply_slip) begin
        pair <= apply_pair;
      end
      occupancy_sticky <= occupancy_error || (occupancy_sticky && !clear);
      tag_sticky       <= tag_mismatch || (tag_sticky && !clear);
      if (apply_slip) begin
        slip_count <= slip_count + 16'd1;
      end
      if (apply_start) begin
        sweep_count <= sweep_count + 16'd1;
      end
    end
  end

  // STATUS IMAGE, ONE WORD PER REGISTER FROM STATUS TO ACTIVE
  assign status[31:0]    = {22'd0, tag_sticky, occupancy_sticky, 4'd0, resync_request, first, head, locked};
  assign status[63:32]   = {18'd0, pair[10:5], 3'd0, pair[4:0]};
  assign status[95:64]   = {16'd0, rsm_phase};
  assign status[127:96]  = peak;
  assign status[159:128] = {sweep_count, slip_count};
  assign status[191:160] = {2'd0, active_slip_latency, 1'd0, active_depth, 4'd0, active_dwell};

endmodule
