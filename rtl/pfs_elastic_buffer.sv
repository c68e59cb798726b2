// Elastic buffer that realigns the tracked stream so that every output word starts on a pilot.
module pfs_elastic_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_first,
  input  logic [4:0]   first_align,
  input  logic [5:0]   first_index,
  input  logic         in_slip,
  input  logic         in_slip_dir,      // 0 drop, 1 repeat
  input  logic         stop,
  input  logic [6:0]   depth,            // D, 4 to 120
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_frame,
  output logic         occupancy_error
);

  // CONTROL

  logic tracking;
  logic clear;
  logic restart;
  logic flush;
  logic next_word;

  assign clear     = rst | stop;
  assign restart   = in_valid & in_first & ~stop;
  assign flush     = clear | restart;
  assign next_word = in_valid & ~in_first & ~stop & tracking;

  always_ff @(posedge clk) begin
    if (clear) begin
      tracking <= 1'b0;
    end
    else if (restart) begin
      tracking <= 1'b1;
    end
  end

  // WRITE SIDE

  logic [511:0] previous_word;
  logic [4:0]   previous_align;   // a of previous_word
  logic [6:0]   write_row;        // row number of previous_word
  logic [4:0]   next_align;
  logic         wrap;
  logic [3:0]   fine_shift;       // one-hot f of previous_word
  logic [511:0] row;

  always_comb begin
    next_align = previous_align;
    if (in_slip && in_slip_dir) begin
      next_align = previous_align + 5'd1;
    end
    else if (in_slip) begin
      next_align = previous_align - 5'd1;
    end
  end

  assign wrap = in_slip & (in_slip_dir ? previous_align[1:0] == 2'd3 : previous_align[1:0] == 2'd0);

  // The wide registers are enabled by in_valid alone, or not at all, to keep stop and the
  // read decisions out of their enables. A word taken outside tracking is never written.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_word <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      previous_align <= '0;
      fine_shift     <= 4'b0001;
      write_row      <= '0;
    end
    else if (restart) begin
      previous_align <= first_align;
      fine_shift     <= 4'b0001 << first_align[1:0];
      write_row      <= '0;
    end
    else if (next_word) begin
      previous_align <= next_align;
      fine_shift     <= 4'b0001 << next_align[1:0];
      write_row      <= write_row + 7'd1;
    end
  end

  // Write rotator
  pfs_lane_rotator #(
    .GROUP_BITS (16),
    .GROUPS     (32),
    .SOURCES    (35),
    .SHIFTS     (4)
  ) u_write_rotator (
    .clk        (clk),
    .source     ({in_data[47:0], previous_word}),
    .shift      ({32{fine_shift}}),
    .substitute (32'd0),
    .spill      (16'd0),
    .result     (row)
  );

  // Bank write port
  logic       bank_write_enable;
  logic [6:0] bank_write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_enable  <= 1'b0;
      bank_write_address <= '0;
    end
    else begin
      bank_write_enable <= next_word;
      if (next_word) begin
        bank_write_address <= write_row;
      end
    end
  end

  // SPILL QUEUE

  logic        push_pending;    // wrapping slip, quad taken from row in the next cycle
  logic        push_repeat;
  logic [7:0]  push_bank;       // one-hot c of the old row
  logic [6:0]  push_tag;
  logic [63:0] push_quad;
  logic        push_accept;

  always_ff @(posedge clk) begin
    if (flush) begin
      push_pending <= 1'b0;
    end
    else begin
      push_pending <= next_word & wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (next_word) begin
      push_repeat <= in_slip_dir;
      push_bank   <= 8'b1 << previous_align[4:2];
      push_tag    <= write_row;
    end
  end

  // By now the slip word has moved to previous_word, so a drop quad is lane 31 of the
  // row followed by lanes 0 to 2 of previous_word.
  always_comb begin
    push_quad = '0;
    for (int bank = 0; bank < 8; bank++) begin
      push_quad |= row[64*bank +: 64] & {64{push_repeat && push_bank[bank]}};
    end
    if (!push_repeat) begin
      push_quad = {previous_word[47:0], row[511:496]};
    end
  end

  logic [63:0] spill_quad [4];
  logic [6:0]  spill_tag [4];
  logic [3:0]  spill_repeat;
  logic [1:0]  spill_head;
  logic [1:0]  spill_tail;
  logic [2:0]  spill_count;
  logic        spill_pop;
  logic        spill_overflow;
  logic        head_valid;      // copy of the head entry, kept in flops for the read side
  logic [6:0]  head_tag;
  logic        head_repeat;

  // A push to a full queue counts as an overflow even if the head leaves in the same cycle,
  // which keeps the pop out of the queue write path.
  assign spill_overflow = push_pending & spill_count[2];
  assign push_accept    = push_pending & ~spill_overflow;

  always_ff @(posedge clk) begin
    if (flush) begin
      spill_head  <= '0;
      spill_tail  <= '0;
      spill_count <= '0;
    end
    else begin
      if (push_accept) begin
        spill_tail <= spill_tail + 2'd1;
      end
      if (spill_pop) begin
        spill_head <= spill_head + 2'd1;
      end
      if (push_accept && !spill_pop) begin
        spill_count <= spill_count + 3'd1;
      end
      else if (spill_pop && !push_accept) begin
        spill_count <= spill_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
    end
    else if (spill_pop) begin
      head_valid <= spill_count >= 3'd2 || push_accept;
    end
    else if (push_accept) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pop && spill_count >= 3'd2) begin
      head_tag    <= spill_tag[spill_head + 2'd1];
      head_repeat <= spill_repeat[spill_head + 2'd1];
    end
    else if ((spill_pop || !head_valid) && push_accept) begin
      head_tag    <= push_tag;
      head_repeat <= push_repeat;
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept) begin
      spill_quad[spill_tail]   <= push_quad;
      spill_tag[spill_tail]    <= push_tag;
      spill_repeat[spill_tail] <= push_repeat;
    end
  end

  // READ SIDE

  logic [6:0] read_row;        // row of the next output word
  logic [3:0] read_coarse;     // c of that word, 8 for the word of a lost pilot
  logic [7:0] excess;          // unread rows minus D, negative while filling
  logic [7:0] unread;
  logic [5:0] pilot_index;
  logic       issue;

  assign issue = tracking & ~excess[7];

  // Junction after read_row
  logic head_here;
  logic use_drop;
  logic use_repeat;
  logic lost_pilot;

  assign head_here   = head_valid && (head_tag == read_row);
  assign use_drop    = head_here & ~head_repeat & (read_coarse != 4'd0);
  assign use_repeat  = head_here & head_repeat;
  assign lost_pilot  = head_here & ~head_repeat & (read_coarse == 4'd0);
  assign spill_pop   = issue & (use_drop | use_repeat);

  // Coarse part of the following row
  logic [2:0] next_coarse;

  always_comb begin
    next_coarse = read_coarse[2:0];
    if (use_drop) begin
      next_coarse = read_coarse[2:0] - 3'd1;
    end
    if (use_repeat) begin
      next_coarse = read_coarse[2:0] + 3'd1;
    end
  end

  // Rows passed by this word, one-hot for none, one and two
  logic [2:0] advance;

  always_comb begin
    advance = 3'b001;
    if (issue && !lost_pilot) begin
      advance = (use_repeat && read_coarse == 4'd7) ? 3'b100 : 3'b010;
    end
  end

  logic [6:0] row_after;
  logic [6:0] row_skip;

  assign row_after = read_row + 7'd1;
  assign row_skip  = read_row + 7'd2;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_row    <= '0;
      read_coarse <= '0;
      pilot_index <= '0;
    end
    else if (restart) begin
      read_row    <= '0;
      read_coarse <= {1'b0, first_align[4:2]};
      pilot_index <= first_index;
    end
    else if (issue) begin
      pilot_index <= pilot_index + 6'd1;
      read_row    <= ({7{advance[0]}} & read_row) | ({7{advance[1]}} & row_after) | ({7{advance[2]}} & row_skip);
      if (lost_pilot) begin
        read_coarse <= 4'd8;
      end
      else if (use_drop || use_repeat) begin
        read_coarse <= {1'b0, next_coarse};
      end
    end
  end

  // Occupancy counters
  // The steps are AND-ORed rather than muxed, so that synthesis keeps the adders ahead of
  // the select and out of the issue loop. The same holds for read_row above.
  logic [3:0] step;   // one-hot +1, 0, -1, -2

  assign step = next_word ? {1'b0, advance} : {advance, 1'b0};

  function automatic logic [7:0] count_step(input logic [7:0] count, input logic [3:0] select);
    return ({8{select[0]}} & (count + 8'd1)) | ({8{select[1]}} & count) |
           ({8{select[2]}} & (count - 8'd1)) | ({8{select[3]}} & (count - 8'd2));
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      excess <= 8'h80;
      unread <= '0;
    end
    else if (restart) begin
      excess <= 8'd0 - {1'b0, depth};
      unread <= '0;
    end
    else begin
      excess <= count_step(excess, step);
      unread <= count_step(unread, step);
    end
  end

  // A write that leaves 124 rows unread is flagged, which keeps four rows of margin to the
  // oldest row still wanted by the read pipeline.
  always_ff @(posedge clk) begin
    if (flush) begin
      occupancy_error <= 1'b0;
    end
    else begin
      occupancy_error <= (next_word && unread >= 8'd123) || spill_overflow;
    end
  end

  // Bank read ports
  logic       bank_read_enable;
  logic [6:0] bank_read_address [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_enable <= 1'b0;
    end
    else begin
      bank_read_enable <= issue & ~flush;
    end
  end

  // Banks c to 7 read read_row and the others the row after it. At a repeat bank c is
  // needed for the row after, and its quad of read_row comes from the spill queue.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (4'(bank) >= read_coarse && !(use_repeat && 4'(bank) == read_coarse)) begin
        bank_read_address[bank] <= read_row;
      end
      else begin
        bank_read_address[bank] <= row_after;
      end
    end
  end

  // BANKS

  logic [511:0] bank_read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pfs_sram_bank u_bank (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address[bank]),
      .write_enable  (bank_write_enable),
      .write_address (bank_write_address),
      .write_data    (row[64*bank +: 64]),
      .read_data     (bank_read_data[64*bank +: 64])
    );
  end

  // READ PIPELINE

  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_valid_3;
  logic        frame_1;
  logic        frame_2;
  logic        frame_3;
  logic [3:0]  coarse_1;
  logic [3:0]  coarse_2;
  logic [2:0]  next_coarse_1;
  logic [2:0]  next_coarse_2;
  logic        drop_1;
  logic        drop_2;
  logic        repeat_1;
  logic        repeat_2;
  logic [1:0]  spill_entry_1;
  logic [63:0] slot_shift;
  logic [7:0]  slot_spill;
  logic [63:0] slot_shift_3;
  logic [7:0]  slot_spill_3;
  logic [63:0] spill_hold;
  logic [511:0] read_data;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      out_valid    <= 1'b0;
    end
    else begin
      read_valid_1 <= issue;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
      out_valid    <= read_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      frame_1       <= pilot_index == 6'd0;
      coarse_1      <= read_coarse;
      next_coarse_1 <= next_coarse;
      drop_1        <= use_drop;
      repeat_1      <= use_repeat;
      spill_entry_1 <= spill_head;
    end
    if (read_valid_1) begin
      frame_2       <= frame_1;
      coarse_2      <= coarse_1;
      next_coarse_2 <= next_coarse_1;
      drop_2        <= drop_1;
      repeat_2      <= repeat_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_frame <= 1'b0;
    end else if (read_valid_3) begin
      out_frame <= frame_3;
    end
  end

  // Stage 3 and the output word load every cycle. The banks hold their outputs while not
  // read, so the output word only changes with a new read.
  always_ff @(posedge clk) begin
    frame_3      <= frame_2;
    slot_shift_3 <= slot_shift;
    slot_spill_3 <= slot_spill;
    read_data    <= bank_read_data;
  end

  // The quad is read one cycle after its pop and held until the rotator uses it. A push
  // can reuse the entry no earlier than the end of that cycle, and wrapping slips are at
  // least 64 words apart, so no second quad overwrites the held one.
  always_ff @(posedge clk) begin
    if (read_valid_1 && (drop_1 || repeat_1)) begin
      spill_hold <= spill_quad[spill_entry_1];
    end
  end

  // Slot k takes bank c + k of read_row while c + k < 8, else bank next_coarse + k of the
  // following row. The spill quad replaces slot 8 - c at a drop and slot 0 at a repeat.
  always_comb begin
    slot_shift = '0;
    slot_spill = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (drop_2 && 4'(slot) == 4'd8 - coarse_2) begin
        slot_spill[slot] = 1'b1;
      end
      else if (repeat_2 && slot == 0) begin
        slot_spill[slot] = 1'b1;
      end
      else if (4'(slot) + coarse_2 < 4'd8) begin
        slot_shift[8*slot + 32'(coarse_2[2:0])] = 1'b1;
      end
      else begin
        slot_shift[8*slot + 32'(next_coarse_2)] = 1'b1;
      end
    end
  end

  pfs_lane_rotator #(
    .GROUP_BITS (64),
    .GROUPS     (8),
    .SOURCES    (8),
    .SHIFTS     (8)
  ) u_read_rotator (
    .clk        (clk),
    .source     (read_data),
    .shift      (slot_shift_3),
    .substitute (slot_spill_3),
    .spill      (spill_hold),
    .result     (out_data)
  );

endmodule
