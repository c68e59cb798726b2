// Pilot-aided timing and frame synchronizer, one copy of a cascaded column.
module tadley_pfs #(
  parameter int HYPOTHESES = 32
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  // The APB reset also reaches the core through a plain synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic         presetn,
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,              // read by the stitched chains
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  output logic [15:0]  scan_out,

  // SAMPLE INPUT
  input  logic         smp_in_valid,
  input  logic [511:0] smp_in_data,

  // RESAMPLER CONTROL
  output logic [15:0]  rsm_phase,
  output logic         rsm_phase_valid,
  output logic         rsm_slip_req,
  output logic         rsm_slip_dir,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SAMPLE OUTPUT
  output logic         smp_out_valid,
  output logic [511:0] smp_out_data,
  output logic         smp_out_frame,
  output logic         smp_out_locked,

  // CASCADE, NORTH
  input  logic         casc_sum_in_valid,
  input  logic [4:0]   casc_sum_in_lane,
  input  logic [5:0]   casc_sum_in_offset,
  input  logic [35:0]  casc_sum_in_energy,
  input  logic         casc_sum_in_resync,
  output logic         casc_dec_out_valid,
  output logic [1:0]   casc_dec_out_kind,
  output logic [10:0]  casc_dec_out_pair,
  output logic [15:0]  casc_dec_out_phase,
  output logic         casc_dec_out_dir,

  // CASCADE, SOUTH
  output logic         casc_sum_out_valid,
  output logic [4:0]   casc_sum_out_lane,
  output logic [5:0]   casc_sum_out_offset,
  output logic [35:0]  casc_sum_out_energy,
  output logic         casc_sum_out_resync,
  input  logic         casc_dec_in_valid,
  input  logic [1:0]   casc_dec_in_kind,
  input  logic [10:0]  casc_dec_in_pair,
  input  logic [15:0]  casc_dec_in_phase,
  input  logic         casc_dec_in_dir
);

  assign scan_out = 16'd0;

  // RESETS
  logic rst_n_sync;
  logic rst_stage;
  logic rst;
  logic presetn_sync;
  logic prst_stage;
  logic prst;

  pfs_reset_synchronizer u_core_reset (.clk(clk),  .arst_n(rst_n),   .rst_n(rst_n_sync));
  pfs_reset_synchronizer u_apb_reset  (.clk(pclk), .arst_n(presetn), .rst_n(presetn_sync));

  always_ff @(posedge clk) begin
    rst_stage <= !rst_n_sync;
    rst       <= rst_stage;
  end

  always_ff @(posedge pclk) begin
    prst_stage <= !presetn_sync;
    prst       <= prst_stage;
  end

  // APB REGISTERS
  logic         apb_alive;
  logic         config_toggle;
  logic         restart_toggle;
  logic         clear_toggle;
  logic [6:0]   held_chain;
  logic [11:0]  held_dwell;
  logic [6:0]   held_depth;
  logic [31:0]  held_threshold;
  logic [12:0]  held_loop;
  logic [5:0]   held_slip_latency;
  logic [191:0] status_held;
  logic         status_toggle;
  logic         status_ack;

  pfs_apb_registers u_apb_registers (
    .pclk              (pclk),
    .prst              (prst),
    .test_mode         (test_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_alive         (apb_alive),
    .config_toggle     (config_toggle),
    .restart_toggle    (restart_toggle),
    .clear_toggle      (clear_toggle),
    .held_chain        (held_chain),
    .held_dwell        (held_dwell),
    .held_depth        (held_depth),
    .held_threshold    (held_threshold),
    .held_loop         (held_loop),
    .held_slip_latency (held_slip_latency),
    .status_held       (status_held),
    .status_toggle     (status_toggle),
    .status_ack        (status_ack)
  );

  // CONFIGURATION CROSSING
  logic [2:0]   position;
  logic [3:0]   length;
  logic         head;
  logic         first;
  logic [11:0]  config_dwell;
  logic [6:0]   config_depth;
  logic [31:0]  threshold;
  logic [4:0]   err_shift;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [5:0]   config_slip_latency;
  logic         reloaded;
  logic         restart;
  logic         clear;
  logic [191:0] status_live;

  pfs_config_sync u_config_sync (
    .clk               (clk),
    .rst               (rst),
    .presetn           (presetn),
    .apb_alive         (apb_alive),
    .config_toggle     (config_toggle),
    .restart_toggle    (restart_toggle),
    .clear_toggle      (clear_toggle),
    .held_chain        (held_chain),
    .held_dwell        (held_dwell),
    .held_depth        (held_depth),
    .held_threshold    (held_threshold),
    .held_loop         (held_loop),
    .held_slip_latency (held_slip_latency),
    .status_ack        (status_ack),
    .position          (position),
    .length            (length),
    .head              (head),
    .first             (first),
    .dwell             (config_dwell),
    .depth             (config_depth),
    .threshold         (threshold),
    .err_shift         (err_shift),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .slip_latency      (config_slip_latency),
    .reloaded          (reloaded),
    .restart           (restart),
    .clear             (clear),
    .status_live       (status_live),
    .status_held       (status_held),
    .status_toggle     (status_toggle)
  );

  // CASCADE
  logic        own_valid;
  logic [4:0]  own_lane;
  logic [5:0]  own_offset;
  logic [31:0] own_energy;
  logic        resync_request;
  logic        decision_valid;
  logic [1:0]  decision_kind;
  logic [10:0] decision_pair;
  logic [15:0] decision_phase;
  logic        decision_dir;
  logic        tag_mismatch;
  logic        arrival_valid;
  logic [1:0]  arrival_kind;
  logic        apply_valid;
  logic [1:0]  apply_kind;
  logic [10:0] apply_pair;
  logic [15:0] apply_phase;
  logic        apply_dir;

  pfs_cascade u_cascade (
    .clk                 (clk),
    .rst                 (rst),
    .position            (position),
    .first               (first),
    .head                (head),
    .own_valid           (own_valid),
    .own_lane            (own_lane),
    .own_offset          (own_offset),
    .own_energy          (own_energy),
    .own_resync          (resync_request),
    .casc_sum_in_valid   (casc_sum_in_valid),
    .casc_sum_in_lane    (casc_sum_in_lane),
    .casc_sum_in_offset  (casc_sum_in_offset),
    .casc_sum_in_energy  (casc_sum_in_energy),
    .casc_sum_in_resync  (casc_sum_in_resync),
    .casc_sum_out_valid  (casc_sum_out_valid),
    .casc_sum_out_lane   (casc_sum_out_lane),
    .casc_sum_out_offset (casc_sum_out_offset),
    .casc_sum_out_energy (casc_sum_out_energy),
    .casc_sum_out_resync (casc_sum_out_resync),
    .own_decision_valid  (decision_valid),
    .own_decision_kind   (decision_kind),
    .own_decision_pair   (decision_pair),
    .own_decision_phase  (decision_phase),
    .own_decision_dir    (decision_dir),
    .casc_dec_in_valid   (casc_dec_in_valid),
    .casc_dec_in_kind    (casc_dec_in_kind),
    .casc_dec_in_pair    (casc_dec_in_pair),
    .casc_dec_in_phase   (casc_dec_in_phase),
    .casc_dec_in_dir     (casc_dec_in_dir),
    .casc_dec_out_valid  (casc_dec_out_valid),
    .casc_dec_out_kind   (casc_dec_out_kind),
    .casc_dec_out_pair   (casc_dec_out_pair),
    .casc_dec_out_phase  (casc_dec_out_phase),
    .casc_dec_out_dir    (casc_dec_out_dir),
    .tag_mismatch        (tag_mismatch),
    .arrival_valid       (arrival_valid),
    .arrival_kind        (arrival_kind),
    .apply_valid         (apply_valid),
    .apply_kind          (apply_kind),
    .apply_pair          (apply_pair),
    .apply_phase         (apply_phase),
    .apply_dir           (apply_dir)
  );

  // CORE CONTROL
  logic [11:0] active_dwell_last;
  logic [6:0]  active_depth;
  logic [5:0]  active_slip_latency;
  logic        locked;
  logic        buffer_stop;
  logic        occupancy_error;
  logic [31:0] peak;

  pfs_core_control u_core_control (
    .clk                 (clk),
    .rst                 (rst),
    .head                (head),
    .first               (first),
    .config_dwell        (config_dwell),
    .config_depth        (config_depth),
    .config_slip_latency (config_slip_latency),
    .reloaded            (reloaded),
    .restart             (restart),
    .clear               (clear),
    .arrival_valid       (arrival_valid),
    .arrival_kind        (arrival_kind),
    .apply_valid         (apply_valid),
    .apply_kind          (apply_kind),
    .apply_pair          (apply_pair),
    .apply_phase         (apply_phase),
    .apply_dir           (apply_dir),
    .tag_mismatch        (tag_mismatch),
    .occupancy_error     (occupancy_error),
    .peak                (peak),
    .rsm_phase           (rsm_phase),
    .rsm_phase_valid     (rsm_phase_valid),
    .rsm_slip_req        (rsm_slip_req),
    .rsm_slip_dir        (rsm_slip_dir),
    .locked              (locked),
    .buffer_stop         (buffer_stop),
    .active_dwell_last   (active_dwell_last),
    .active_depth        (active_depth),
    .active_slip_latency (active_slip_latency),
    .resync_request      (resync_request),
    .status              (status_live)
  );

  assign smp_out_locked = locked;

  // INPUT STAGE
  logic         word_valid;
  logic [511:0] word_data;
  logic         word_accumulate;
  logic         word_clear;
  logic         word_end;
  logic         word_track;
  logic         word_pass;
  logic [4:0]   word_h0;
  logic [5:0]   word_index;
  logic         word_first;
  logic         word_slip;
  logic         word_slip_dir;
  logic [1:0]   pilot_previous;
  logic [1:0]   pilot_current;
  logic [1:0]   pilot_next;
  logic [5:0]   dwell_offset;
  logic         dwell_last;
  logic         dwell_clean;
  logic [3:0]   dwell_epoch;
  logic [3:0]   epoch;

  pfs_input_stage #(
    .HYPOTHESES (HYPOTHESES)
  ) u_input_stage (
    .clk                 (clk),
    .rst                 (rst),
    .smp_in_valid        (smp_in_valid),
    .smp_in_data         (smp_in_data),
    .apply_valid         (apply_valid),
    .apply_kind          (apply_kind),
    .apply_pair          (apply_pair),
    .apply_dir           (apply_dir),
    .locked              (locked),
    .active_dwell_last   (active_dwell_last),
    .active_slip_latency (active_slip_latency),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_accumulate     (word_accumulate),
    .word_clear          (word_clear),
    .word_end            (word_end),
    .word_track          (word_track),
    .word_pass           (word_pass),
    .word_h0             (word_h0),
    .word_index          (word_index),
    .word_first          (word_first),
    .word_slip           (word_slip),
    .word_slip_dir       (word_slip_dir),
    .pilot_previous      (pilot_previous),
    .pilot_current       (pilot_current),
    .pilot_next          (pilot_next),
    .dwell_offset        (dwell_offset),
    .dwell_last          (dwell_last),
    .dwell_clean         (dwell_clean),
    .dwell_epoch         (dwell_epoch),
    .epoch               (epoch)
  );

  // CORRELATOR BANK
  logic       partial_active;
  logic       partial_close;
  logic       partial_final;
  logic       partial_track;
  logic       partial_last;
  logic       partial_clean;
  logic [3:0] partial_epoch;

  pfs_correlator_bank #(
    .HYPOTHESES (HYPOTHESES)
  ) u_correlator_bank (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .position        (position),
    .word_data       (word_data),
    .word_accumulate (word_accumulate),
    .word_clear      (word_clear),
    .word_end        (word_end),
    .word_track      (word_track),
    .word_pass       (word_pass),
    .word_h0         (word_h0),
    .pilot_previous  (pilot_previous),
    .pilot_current   (pilot_current),
    .pilot_next      (pilot_next),
    .dwell_offset    (dwell_offset),
    .dwell_last      (dwell_last),
    .dwell_clean     (dwell_clean),
    .dwell_epoch     (dwell_epoch),
    .partial_active  (partial_active),
    .partial_valid   (own_valid),
    .partial_lane    (own_lane),
    .partial_offset  (own_offset),
    .partial_energy  (own_energy),
    .partial_close   (partial_close),
    .partial_final   (partial_final),
    .partial_track   (partial_track),
    .partial_last    (partial_last),
    .partial_clean   (partial_clean),
    .partial_epoch   (partial_epoch)
  );

  // PEAK AND TIMING
  pfs_peak_timing u_peak_timing (
    .clk            (clk),
    .rst            (rst),
    .head           (head),
    .length         (length),
    .threshold      (threshold),
    .err_shift      (err_shift),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .epoch          (epoch),
    .partial_active (partial_active),
    .partial_close  (partial_close),
    .partial_final  (partial_final),
    .partial_track  (partial_track),
    .partial_last   (partial_last),
    .partial_clean  (partial_clean),
    .partial_epoch  (partial_epoch),
    .sum_valid      (casc_sum_out_valid),
    .sum_lane       (casc_sum_out_lane),
    .sum_offset     (casc_sum_out_offset),
    .sum_energy     (casc_sum_out_energy),
    .sum_resync     (casc_sum_out_resync),
    .apply_valid    (apply_valid),
    .apply_kind     (apply_kind),
    .decision_valid (decision_valid),
    .decision_kind  (decision_kind),
    .decision_pair  (decision_pair),
    .decision_phase (decision_phase),
    .decision_dir   (decision_dir),
    .peak           (peak)
  );

  // ELASTIC BUFFER
  pfs_elastic_buffer u_elastic_buffer (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .in_valid        (word_valid),
    .in_data         (word_data),
    .in_first        (word_first),
    .first_align     (word_h0),
    .first_index     (word_index),
    .in_slip         (word_slip),
    .in_slip_dir     (word_slip_dir),
    .stop            (buffer_stop || rst),
    .depth           (active_depth),
    .out_valid       (smp_out_valid),
    .out_data        (smp_out_data),
    .out_frame       (smp_out_frame),
    .occupancy_error (occupancy_error)
  );

endmodule
