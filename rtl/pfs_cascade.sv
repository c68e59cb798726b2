// Column cascade with the energy sum bus south and the decision bus north.
module pfs_cascade (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  position,
  input  logic        first,
  input  logic        head,

  // OWN PARTIAL
  input  logic        own_valid,
  input  logic [4:0]  own_lane,
  input  logic [5:0]  own_offset,
  input  logic [31:0] own_energy,
  input  logic        own_resync,

  // SUM BUS
  input  logic        casc_sum_in_valid,
  input  logic [4:0]  casc_sum_in_lane,
  input  logic [5:0]  casc_sum_in_offset,
  input  logic [35:0] casc_sum_in_energy,
  input  logic        casc_sum_in_resync,
  output logic        casc_sum_out_valid,
  output logic [4:0]  casc_sum_out_lane,
  output logic [5:0]  casc_sum_out_offset,
  output logic [35:0] casc_sum_out_energy,
  output logic        casc_sum_out_resync,

  // OWN DECISION, HEAD ONLY
  input  logic        own_decision_valid,
  input  logic [1:0]  own_decision_kind,
  input  logic [10:0] own_decision_pair,
  input  logic [15:0] own_decision_phase,
  input  logic        own_decision_dir,

  // DECISION BUS
  input  logic        casc_dec_in_valid,
  input  logic [1:0]  casc_dec_in_kind,
  input  logic [10:0] casc_dec_in_pair,
  input  logic [15:0] casc_dec_in_phase,
  input  logic        casc_dec_in_dir,
  output logic        casc_dec_out_valid,
  output logic [1:0]  casc_dec_out_kind,
  output logic [10:0] casc_dec_out_pair,
  output logic [15:0] casc_dec_out_phase,
  output logic        casc_dec_out_dir,

  // ARRIVAL AND APPLY
  output logic        tag_mismatch,
  output logic        arrival_valid,
  output logic [1:0]  arrival_kind,
  output logic        apply_valid,
  output logic [1:0]  apply_kind,
  output logic [10:0] apply_pair,
  output logic [15:0] apply_phase,
  output logic        apply_dir
);

  // SUM PIN REGISTERS
  logic        sum_in_valid;
  logic [4:0]  sum_in_lane;
  logic [5:0]  sum_in_offset;
  logic [35:0] sum_in_energy;
  logic        sum_in_resync;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_in_valid  <= 1'b0;
      sum_in_lane   <= 5'd0;
      sum_in_offset <= 6'd0;
      sum_in_energy <= 36'd0;
      sum_in_resync <= 1'b0;
    end else begin
      sum_in_valid  <= casc_sum_in_valid;
      sum_in_lane   <= casc_sum_in_lane;
      sum_in_offset <= casc_sum_in_offset;
      sum_in_energy <= casc_sum_in_energy;
      sum_in_resync <= casc_sum_in_resync;
    end
  end

  // TAG CHECK
  assign tag_mismatch = !first && ((sum_in_valid != own_valid)
                        || (own_valid && (sum_in_lane != own_lane || sum_in_offset != own_offset)));

  // SUM OUTPUT REGISTERS
  logic [35:0] north_energy;

  assign north_energy = first ? 36'd0 : sum_in_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      casc_sum_out_valid  <= 1'b0;
      casc_sum_out_lane   <= 5'd0;
      casc_sum_out_offset <= 6'd0;
      casc_sum_out_energy <= 36'd0;
      casc_sum_out_resync <= 1'b0;
    end else begin
      casc_sum_out_valid  <= own_valid;
      casc_sum_out_lane   <= own_lane;
      casc_sum_out_offset <= own_offset;
      casc_sum_out_energy <= own_valid ? north_energy + {4'd0, own_energy} : 36'd0;
      casc_sum_out_resync <= (!first && sum_in_resync) || own_resync;
    end
  end

  // ARRIVAL REGISTER
  logic        arrival_pick;
  logic [1:0]  arrival_kind_next;
  logic [10:0] arrival_pair_next;
  logic [15:0] arrival_phase_next;
  logic        arrival_dir_next;
  logic [10:0] arrival_pair;
  logic [15:0] arrival_phase;
  logic        arrival_dir;

  always_comb begin
    if (head) begin
      arrival_pick       = own_decision_valid;
      arrival_kind_next  = own_decision_kind;
      arrival_pair_next  = own_decision_pair;
      arrival_phase_next = own_decision_phase;
      arrival_dir_next   = own_decision_dir;
    end else begin
      arrival_pick       = casc_dec_in_valid;
      arrival_kind_next  = casc_dec_in_kind;
      arrival_pair_next  = casc_dec_in_pair;
      arrival_phase_next = casc_dec_in_phase;
      arrival_dir_next   = casc_dec_in_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !arrival_pick) begin
      arrival_valid <= 1'b0;
      arrival_kind  <= 2'd0;
      arrival_pair  <= 11'd0;
      arrival_phase <= 16'd0;
      arrival_dir   <= 1'b0;
    end else begin
      arrival_valid <= 1'b1;
      arrival_kind  <= arrival_kind_next;
      arrival_pair  <= arrival_pair_next;
      arrival_phase <= arrival_phase_next;
      arrival_dir   <= arrival_dir_next;
    end
  end

  // DECISION OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      casc_dec_out_valid <= 1'b0;
      casc_dec_out_kind  <= 2'd0;
      casc_dec_out_pair  <= 11'd0;
      casc_dec_out_phase <= 16'd0;
      casc_dec_out_dir   <= 1'b0;
    end else begin
      casc_dec_out_valid <= arrival_valid;
      casc_dec_out_kind  <= arrival_kind;
      casc_dec_out_pair  <= arrival_pair;
      casc_dec_out_phase <= arrival_phase;
      casc_dec_out_dir   <= arrival_dir;
    end
  end

  // APPLY DELAY
  // Two slots are enough because the head issues at most a loop decision
  // and one sweep start within the 14 cycles of the longest delay.
  logic [1:0]       slot_valid;
  logic [1:0][3:0]  slot_count;
  logic [1:0][1:0]  slot_kind;
  logic [1:0][10:0] slot_pair;
  logic [1:0][15:0] slot_phase;
  logic [1:0]       slot_dir;
  logic [1:0]       slot_due;
  logic             delayed;
  logic             push_slot;

  assign delayed   = position != 3'd0;
  assign slot_due  = {slot_valid[1] && slot_count[1] == 4'd0, slot_valid[0] && slot_count[0] == 4'd0};
  assign push_slot = slot_valid[0] && !slot_due[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_count <= '0;
      slot_kind  <= '0;
      slot_pair  <= '0;
      slot_phase <= '0;
      slot_dir   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_due[s]) begin
          slot_valid[s] <= 1'b0;
        end else if (slot_valid[s]) begin
          slot_count[s] <= slot_count[s] - 4'd1;
        end
      end

      if (arrival_valid && delayed) begin
        slot_valid[push_slot] <= 1'b1;
        slot_count[push_slot] <= {position, 1'b0} - 4'd1;
        slot_kind[push_slot]  <= arrival_kind;
        slot_pair[push_slot]  <= arrival_pair;
        slot_phase[push_slot] <= arrival_phase;
        slot_dir[push_slot]   <= arrival_dir;
      end
    end
  end

  always_comb begin
    if (!delayed) begin
      apply_valid = arrival_valid;
      apply_kind  = arrival_kind;
      apply_pair  = arrival_pair;
      apply_phase = arrival_phase;
      apply_dir   = arrival_dir;
    end else if (slot_due[1]) begin
      apply_valid = 1'b1;
      apply_kind  = slot_kind[1];
      apply_pair  = slot_pair[1];
      apply_phase = slot_phase[1];
      apply_dir   = slot_dir[1];
    end else begin
      apply_valid = slot_due[0];
      apply_kind  = slot_kind[0];
      apply_pair  = slot_pair[0];
      apply_phase = slot_phase[0];
      apply_dir   = slot_dir[0];
    end
  end

endmodule
