// Correlator bank with shadow copy and energy readout of every hypothesis.
module pfs_correlator_bank #(
  parameter int HYPOTHESES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [2:0]   position,

  // WORD STAGE
  input  logic [511:0] word_data,
  input  logic         word_accumulate,
  input  logic         word_clear,
  input  logic         word_end,
  input  logic         word_track,
  input  logic         word_pass,
  input  logic [4:0]   word_h0,
  input  logic [1:0]   pilot_previous,
  input  logic [1:0]   pilot_current,
  input  logic [1:0]   pilot_next,
  input  logic [5:0]   dwell_offset,
  input  logic         dwell_last,
  input  logic         dwell_clean,
  input  logic [3:0]   dwell_epoch,

  // PARTIAL ENERGY
  output logic         partial_active,       // a readout slot, valid or not
  output logic         partial_valid,
  output logic [4:0]   partial_lane,
  output logic [5:0]   partial_offset,
  output logic [31:0]  partial_energy,
  output logic         partial_close,        // closes a pair for the peak search
  output logic         partial_final,        // hypothesis H - 1
  output logic         partial_track,
  output logic         partial_last,         // last dwell of a sweep
  output logic         partial_clean,
  output logic [3:0]   partial_epoch
);

  localparam int H = HYPOTHESES;
  localparam logic LAST_PARITY = 1'((H - 1) % 2);

  // Lane l is one of the tracked lanes h0 - 1, h0 and h0 + 1
  function automatic logic near_lane(input logic [4:0] lane, input logic [4:0] h0);
    near_lane = (lane == h0) || (lane == h0 + 5'd1) || (lane == h0 - 5'd1);
  endfunction

  // LANE AND PILOT SELECTION
  logic [H-1:0][15:0] sample_q;
  (* keep *) logic [H-1:0][1:0] code_q;       // one register per correlator, never merged
  logic [H-1:0]       enable_q;
  logic [H-1:0]       clear_q;
  logic               end_q;
  logic               end_shadow;

  for (genvar j = 0; j < H; j++) begin : g_select
    localparam int LOW_LANE  = j;
    localparam int HIGH_LANE = j + H;

    logic       take_high;
    logic       lane_used;
    logic [1:0] reference;

    if (HIGH_LANE <= 31) begin : g_two_lanes
      assign take_high = word_track ? near_lane(5'(HIGH_LANE), word_h0) : word_pass;
      assign lane_used = 1'b1;

      always_ff @(posedge clk) begin
        sample_q[j] <= take_high ? word_data[16*HIGH_LANE +: 16] : word_data[16*LOW_LANE +: 16];
      end
    end else begin : g_one_lane
      assign take_high = 1'b0;
      assign lane_used = word_track || !word_pass;

      always_ff @(posedge clk) begin
        sample_q[j] <= word_data[16*LOW_LANE +: 16];
      end
    end

    always_comb begin
      reference = 2'd0;
      if (word_track) begin
        if (word_h0 == 5'd0 && (take_high ? HIGH_LANE : LOW_LANE) == 31) begin
          reference = 2'd2;
        end
        if (word_h0 == 5'd31 && !take_high && LOW_LANE == 0) begin
          reference = 2'd1;
        end
      end
    end

    // The pilot code is selected and registered beside each correlator, so the
    // broadcast pilot bus has a whole cycle to reach all of them.
    always_ff @(posedge clk) begin
      case (reference)
        2'd1:    code_q[j] <= pilot_previous;
        2'd2:    code_q[j] <= pilot_next;
        default: code_q[j] <= pilot_current;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q[j] <= 1'b0;
      end else begin
        enable_q[j] <= word_accumulate && lane_used;
      end
    end

    // Reset reaches the accumulator through its own registered clear, which keeps
    // the reset tree off the accumulator loop.
    always_ff @(posedge clk) begin
      clear_q[j] <= rst || word_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_q      <= 1'b0;
      end_shadow <= 1'b0;
    end else begin
      end_q      <= word_end;
      end_shadow <= end_q;
    end
  end


  // ACCUMULATORS
  logic [H-1:0][19:0] accumulator_i;
  logic [H-1:0][19:0] accumulator_q;

  for (genvar j = 0; j < H; j++) begin : g_correlator
    pfs_correlator u_correlator (
      .clk              (clk),
      .enable           (enable_q[j]),
      .clear            (clear_q[j]),
      .sample           (sample_q[j]),
      .code             (code_q[j]),
      .accumulator_i    (accumulator_i[j]),
      .accumulator_q    (accumulator_q[j])
    );
  end

  // DWELL RECORD
  logic       record_track;
  logic       record_pass;
  logic [4:0] record_h0;
  logic [5:0] record_offset;
  logic       record_last;
  logic       record_clean;
  logic [3:0] record_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_track  <= 1'b0;
      record_pass   <= 1'b0;
      record_h0     <= 5'd0;
      record_offset <= 6'd0;
      record_last   <= 1'b0;
      record_clean  <= 1'b0;
      record_epoch  <= 4'd0;
    end else if (word_end) begin
      record_track  <= word_track;
      record_pass   <= word_pass;
      record_h0     <= word_h0;
      record_offset <= dwell_offset;
      record_last   <= dwell_last;
      record_clean  <= dwell_clean;
      record_epoch  <= dwell_epoch;
    end
  end

  // SHADOW BANK
  // Each group of four correlators has its own gate, so that no gated branch of the
  // clock tree carries more than about 160 flip-flops.
  localparam int GROUP = 4;
  localparam int GROUPS = (H + GROUP - 1) / GROUP;

  logic               control_clk;
  logic [H-1:0][19:0] shadow_i;
  logic [H-1:0][19:0] shadow_q;
  logic               shadow_track;
  logic               shadow_pass;
  logic [4:0]         shadow_h0;
  logic [5:0]         shadow_offset;
  logic               shadow_last;
  logic               shadow_clean;
  logic [3:0]         shadow_epoch;

  for (genvar g = 0; g < GROUPS; g++) begin : g_shadow
    localparam int FIRST = g * GROUP;
    localparam int LAST = (FIRST + GROUP < H) ? FIRST + GROUP - 1 : H - 1;

    logic                          group_clk;
    logic [LAST-FIRST:0][19:0]     group_i;
    logic [LAST-FIRST:0][19:0]     group_q;

    pfs_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (end_shadow || rst),
      .test_enable (test_mode),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_i <= '0;
        group_q <= '0;
      end else begin
        group_i <= accumulator_i[LAST:FIRST];
        group_q <= accumulator_q[LAST:FIRST];
      end
    end

    assign shadow_i[LAST:FIRST] = group_i;
    assign shadow_q[LAST:FIRST] = group_q;
  end

  pfs_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (end_shadow || rst),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      shadow_track  <= 1'b0;
      shadow_pass   <= 1'b0;
      shadow_h0     <= 5'd0;
      shadow_offset <= 6'd0;
      shadow_last   <= 1'b0;
      shadow_clean  <= 1'b0;
      shadow_epoch  <= 4'd0;
    end else begin
      shadow_track  <= record_track;
      shadow_pass   <= record_pass;
      shadow_h0     <= record_h0;
      shadow_offset <= record_offset;
      shadow_last   <= record_last;
      shadow_clean  <= record_clean;
      shadow_epoch  <= record_epoch;
    end
  end

  // READOUT SEQUENCE
  // The readout of copy p starts 2p cycles later to meet the column sum
  // from the north in its cascade adder.
  logic       waiting;
  logic       reading;
  logic [3:0] delay;
  logic [4:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      reading <= 1'b0;
      delay   <= 4'd0;
      index   <= 5'd0;
    end else if (end_shadow) begin
      waiting <= 1'b1;
      reading <= 1'b0;
      delay   <= {position, 1'b0};
    end else if (waiting) begin
      if (delay == 4'd0) begin
        waiting <= 1'b0;
        reading <= 1'b1;
        index   <= 5'd0;
      end else begin
        delay <= delay - 4'd1;
      end
    end else if (reading) begin
      index <= index + 5'd1;
      if (index == 5'(H - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  // READOUT TAG
  logic       tag_high;
  logic [5:0] tag_lane;
  logic       tag_valid;
  logic [5:0] tag_offset;

  always_comb begin
    if (shadow_track) begin
      tag_high = ({1'b0, index} + 6'(H) <= 6'd31) && near_lane(5'(index + 5'(H)), shadow_h0);
    end else begin
      tag_high = shadow_pass;
    end
    tag_lane  = {1'b0, index} + (tag_high ? 6'(H) : 6'd0);
    tag_valid = reading && tag_lane <= 6'd31;

    tag_offset = shadow_offset;
    if (shadow_track && shadow_h0 == 5'd0 && tag_lane == 6'd31) begin
      tag_offset = shadow_offset - 6'd1;
    end
    if (shadow_track && shadow_h0 == 5'd31 && tag_lane == 6'd0) begin
      tag_offset = shadow_offset + 6'd1;
    end
  end

  // READOUT REGISTER
  logic        read_active;
  logic        read_valid;
  logic [4:0]  read_lane;
  logic [5:0]  read_offset;
  logic        read_close;
  logic        read_final;
  logic [19:0] read_i;
  logic [19:0] read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_valid  <= 1'b0;
      read_lane   <= 5'd0;
      read_offset <= 6'd0;
      read_close  <= 1'b0;
      read_final  <= 1'b0;
    end else begin
      read_active <= reading;
      read_valid  <= tag_valid;
      read_lane   <= tag_valid ? tag_lane[4:0] : 5'd0;
      read_offset <= tag_valid ? tag_offset : 6'd0;
      read_close  <= reading && index[0] == LAST_PARITY;
      read_final  <= reading && index == 5'(H - 1);
    end
  end

  always_ff @(posedge clk) begin
    read_i <= shadow_i[index];
    read_q <= shadow_q[index];
  end

  // SQUARING, PARTIAL PRODUCTS
  // Each component is split into a signed high half and an unsigned low
  // half of 10 bits to keep the products small enough for one cycle.
  logic        [18:0] i_high_high;
  logic signed [20:0] i_high_low;
  logic        [19:0] i_low_low;
  logic        [18:0] q_high_high;
  logic signed [20:0] q_high_low;
  logic        [19:0] q_low_low;

  always_ff @(posedge clk) begin
    i_high_high <= 19'($signed(read_i[19:10]) * $signed(read_i[19:10]));
    i_high_low  <= $signed(read_i[19:10]) * $signed({1'b0, read_i[9:0]});
    i_low_low   <= read_i[9:0] * read_i[9:0];
    q_high_high <= 19'($signed(read_q[19:10]) * $signed(read_q[19:10]));
    q_high_low  <= $signed(read_q[19:10]) * $signed({1'b0, read_q[9:0]});
    q_low_low   <= read_q[9:0] * read_q[9:0];
  end

  // SQUARING, COMPONENT SQUARES
  logic [38:0] square_i;
  logic [38:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= {i_high_high, 20'd0} + {{7{i_high_low[20]}}, i_high_low, 11'd0} + {19'd0, i_low_low};
    square_q <= {q_high_high, 20'd0} + {{7{q_high_low[20]}}, q_high_low, 11'd0} + {19'd0, q_low_low};
  end

  // SQUARING, ENERGY
  logic [31:0] energy;

  assign energy = 32'((square_i + square_q) >> 7);

  // READOUT TAG PIPELINE
  logic [1:0]       stage_active;
  logic [1:0]       stage_valid;
  logic [1:0][4:0]  stage_lane;
  logic [1:0][5:0]  stage_offset;
  logic [1:0]       stage_close;
  logic [1:0]       stage_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_active <= '0;
      stage_valid  <= '0;
      stage_lane   <= '0;
      stage_offset <= '0;
      stage_close  <= '0;
      stage_final  <= '0;
    end else begin
      stage_active <= {stage_active[0], read_active};
      stage_valid  <= {stage_valid[0], read_valid};
      stage_lane   <= {stage_lane[0], read_lane};
      stage_offset <= {stage_offset[0], read_offset};
      stage_close  <= {stage_close[0], read_close};
      stage_final  <= {stage_final[0], read_final};
    end
  end

  // PARTIAL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_active <= 1'b0;
      partial_valid  <= 1'b0;
      partial_lane   <= 5'd0;
      partial_offset <= 6'd0;
      partial_energy <= 32'd0;
      partial_close  <= 1'b0;
      partial_final  <= 1'b0;
    end else begin
      partial_active <= stage_active[1];
      partial_valid  <= stage_valid[1];
      partial_lane   <= stage_lane[1];
      partial_offset <= stage_offset[1];
      partial_energy <= stage_valid[1] ? energy : 32'd0;
      partial_close  <= stage_close[1];
      partial_final  <= stage_final[1];
    end
  end

  // The dwell record is read straight from the shadow bank. The next
  // shadow copy comes at least 64 cycles after this readout started.
  assign partial_track = shadow_track;
  assign partial_last  = shadow_last;
  assign partial_clean = shadow_clean;
  assign partial_epoch = shadow_epoch;

endmodule
