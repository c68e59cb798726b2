`timescale 1ns / 1ps

module pfs_column_tb;

  localparam int COPIES       = 4;
  localparam int PILOT_LANE   = 13;
  localparam int PILOT_OFFSET = 45;
  localparam int SLIP_LATENCY = 8;
  localparam int LOCK_LIMIT   = 20000;
  localparam longint WATCHDOG = 60000;

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CONTROL_ADDR      = 12'h004;
  localparam logic [11:0] CHAIN_ADDR        = 12'h008;
  localparam logic [11:0] DWELL_ADDR        = 12'h00C;
  localparam logic [11:0] LOOP_ADDR         = 12'h018;
  localparam logic [11:0] SLIP_LATENCY_ADDR = 12'h01C;
  localparam logic [11:0] STATUS_ADDR       = 12'h020;
  localparam logic [11:0] PAIR_ADDR         = 12'h024;

  // Small loop gains keep the phase within a few hundredths of a symbol for
  // the whole run, so any slip request here points at the loop arithmetic.
  localparam logic [31:0] LOOP_SETTING = 32'h000C_040A;

  // CLOCKS
  real    clk_period = 1.0;
  logic   clk        = 1'b0;
  logic   pclk       = 1'b0;
  bit     running    = 1'b1;
  longint cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    while (running)
      #(clk_period / 2.0) clk = ~clk;
  end

  initial
    while (running)
      #5.0 pclk = ~pclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SHARED WORD TIMING
  logic [31:0] gap_state = 32'h1234_5678;
  logic        word_enable = 1'b0;

  initial
    void'($value$plusargs("gap_seed=%h", gap_state));

  always @(posedge clk) begin
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
    word_enable <= (gap_state[3:0] != 4'd0);
  end

  // COPY PORTS
  logic [COPIES-1:0] rst_n   = '0;
  logic [COPIES-1:0] presetn = '0;

  logic [COPIES-1:0] smp_in_valid;
  logic [511:0]      smp_in_data [COPIES];
  logic [15:0]       rsm_phase [COPIES];
  logic [COPIES-1:0] rsm_phase_valid;
  logic [COPIES-1:0] rsm_slip_req;
  logic [COPIES-1:0] rsm_slip_dir;
  logic [COPIES-1:0] smp_out_valid;
  logic [511:0]      smp_out_data [COPIES];
  logic [COPIES-1:0] smp_out_frame;
  logic [COPIES-1:0] smp_out_locked;
  logic [15:0]       scan_out [COPIES];

  logic [11:0]       apb_paddr [COPIES];
  logic [COPIES-1:0] apb_psel    = '0;
  logic [COPIES-1:0] apb_penable = '0;
  logic [COPIES-1:0] apb_pwrite  = '0;
  logic [31:0]       apb_pwdata [COPIES];
  logic [31:0]       apb_prdata [COPIES];
  logic [COPIES-1:0] apb_pready;
  logic [COPIES-1:0] apb_pslverr;

  logic [5:0]        sweep_offset [COPIES];
  int                sweep_count [COPIES];
  int                slip_count [COPIES];
  int                words_checked [COPIES];
  int                channel_errors [COPIES];

  // CASCADE BUSES
  // Entry s of the sum bus feeds copy s from the north, and entry d of the
  // decision bus feeds copy d - 1 from the south. The open ends are tied low.
  logic              sum_valid [COPIES+1];
  logic [4:0]        sum_lane [COPIES+1];
  logic [5:0]        sum_offset [COPIES+1];
  logic [35:0]       sum_energy [COPIES+1];
  logic              sum_resync [COPIES+1];
  logic              dec_valid [COPIES+1];
  logic [1:0]        dec_kind [COPIES+1];
  logic [10:0]       dec_pair [COPIES+1];
  logic [15:0]       dec_phase [COPIES+1];
  logic              dec_dir [COPIES+1];

  assign sum_valid[0]       = 1'b0;
  assign sum_lane[0]        = '0;
  assign sum_offset[0]      = '0;
  assign sum_energy[0]      = '0;
  assign sum_resync[0]      = 1'b0;
  assign dec_valid[COPIES]  = 1'b0;
  assign dec_kind[COPIES]   = '0;
  assign dec_pair[COPIES]   = '0;
  assign dec_phase[COPIES]  = '0;
  assign dec_dir[COPIES]    = 1'b0;

  initial
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_paddr[copy]  = '0;
      apb_pwdata[copy] = '0;
    end

  // COLUMN
  for (genvar p = 0; p < COPIES; p++) begin : u_copy
    tadley_pfs u_pfs (
      .clk                (clk),
      .pclk               (pclk),
      .rst_n              (rst_n[p]),
      .presetn            (presetn[p]),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            (16'h0000),
      .scan_out           (scan_out[p]),
      .smp_in_valid       (smp_in_valid[p]),
      .smp_in_data        (smp_in_data[p]),
      .rsm_phase          (rsm_phase[p]),
      .rsm_phase_valid    (rsm_phase_valid[p]),
      .rsm_slip_req       (rsm_slip_req[p]),
      .rsm_slip_dir       (rsm_slip_dir[p]),
      .apb_paddr          (apb_paddr[p]),
      .apb_psel           (apb_psel[p]),
      .apb_penable        (apb_penable[p]),
      .apb_pwrite         (apb_pwrite[p]),
      .apb_pwdata         (apb_pwdata[p]),
      .apb_prdata         (apb_prdata[p]),
      .apb_pready         (apb_pready[p]),
      .apb_pslverr        (apb_pslverr[p]),
      .smp_out_valid      (smp_out_valid[p]),
      .smp_out_data       (smp_out_data[p]),
      .smp_out_frame      (smp_out_frame[p]),
      .smp_out_locked     (smp_out_locked[p]),
      .casc_sum_in_valid  (sum_valid[p]),
      .casc_sum_in_lane   (sum_lane[p]),
      .casc_sum_in_offset (sum_offset[p]),
      .casc_sum_in_energy (sum_energy[p]),
      .casc_sum_in_resync (sum_resync[p]),
      .casc_sum_out_valid (sum_valid[p+1]),
      .casc_sum_out_lane  (sum_lane[p+1]),
      .casc_sum_out_offset(sum_offset[p+1]),
      .casc_sum_out_energy(sum_energy[p+1]),
      .casc_sum_out_resync(sum_resync[p+1]),
      .casc_dec_in_valid  (dec_valid[p+1]),
      .casc_dec_in_kind   (dec_kind[p+1]),
      .casc_dec_in_pair   (dec_pair[p+1]),
      .casc_dec_in_phase  (dec_phase[p+1]),
      .casc_dec_in_dir    (dec_dir[p+1]),
      .casc_dec_out_valid (dec_valid[p]),
      .casc_dec_out_kind  (dec_kind[p]),
      .casc_dec_out_pair  (dec_pair[p]),
      .casc_dec_out_phase (dec_phase[p]),
      .casc_dec_out_dir   (dec_dir[p])
    );

    pfs_column_channel #(
      .COPY            (p),
      .CARRIER_DEGREES (100.0 * p),
      .PILOT_LANE      (PILOT_LANE),
      .PILOT_OFFSET    (PILOT_OFFSET),
      .SLIP_LATENCY    (SLIP_LATENCY)
    ) u_channel (
      .clk             (clk),
      .cycle           (cycle),
      .word_enable     (word_enable),
      .rsm_phase       (rsm_phase[p]),
      .rsm_phase_valid (rsm_phase_valid[p]),
      .rsm_slip_req    (rsm_slip_req[p]),
      .rsm_slip_dir    (rsm_slip_dir[p]),
      .smp_out_valid   (smp_out_valid[p]),
      .smp_out_data    (smp_out_data[p]),
      .smp_out_frame   (smp_out_frame[p]),
      .smp_out_locked  (smp_out_locked[p]),
      .smp_in_valid    (smp_in_valid[p]),
      .smp_in_data     (smp_in_data[p]),
      .sweep_offset    (sweep_offset[p]),
      .sweep_count     (sweep_count[p]),
      .slip_count      (slip_count[p]),
      .words_checked   (words_checked[p]),
      .error_count     (channel_errors[p])
    );
  end

  // FAILURE COUNT
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // SHARED VALID
  int valid_mismatches = 0;

  always @(posedge clk) begin
    assert (smp_in_valid == '0 || smp_in_valid == '1)
    else begin
      valid_mismatches++;
      $error("cycle %0d: smp_in_valid differs between copies (%b)", cycle, smp_in_valid);
    end
  end

  // COLUMN COHERENCE
  // Once the whole column has applied one sweep start together, every copy
  // must apply every later decision in the same cycle.
  bit armed    = 1'b0;
  bit coherent = 1'b0;
  int coherence_errors = 0;

  always @(negedge clk) begin
    if (rst_n != '1)
      coherent = 1'b0;
    else if (armed && rsm_phase_valid == '1 && smp_out_locked == '0)
      coherent = 1'b1;

    if (coherent) begin
      for (int copy = 1; copy < COPIES; copy++) begin
        if (rsm_phase_valid[copy] != rsm_phase_valid[0]
            || rsm_slip_req[copy] != rsm_slip_req[0]
            || rsm_phase[copy] != rsm_phase[0]
            || smp_out_locked[copy] != smp_out_locked[0]) begin
          coherence_errors++;
          if (coherence_errors <= 10)
            $error("cycle %0d: copy %0d differs from copy 0 (phase_valid %b/%b slip %b/%b phase %h/%h locked %b/%b)",
                   cycle, copy, rsm_phase_valid[copy], rsm_phase_valid[0], rsm_slip_req[copy], rsm_slip_req[0],
                   rsm_phase[copy], rsm_phase[0], smp_out_locked[copy], smp_out_locked[0]);
        end
      end
    end
  end

  // APB ACCESS
  task automatic apb_access(input int copy, input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;

    @(negedge pclk);
    apb_psel[copy]    = 1'b1;
    apb_penable[copy] = 1'b0;
    apb_pwrite[copy]  = write;
    apb_paddr[copy]   = address;
    apb_pwdata[copy]  = write_data;

    // Sample just ahead of the completing edge to stay clear of its updates.
    @(negedge pclk);
    apb_penable[copy] = 1'b1;
    #4.0;
    waits = 0;
    while (!apb_pready[copy] && waits < 20) begin
      @(negedge pclk);
      #4.0;
      waits++;
    end
    if (!apb_pready[copy])
      fail($sformatf("copy %0d APB access to %h never completed", copy, address));
    if (apb_pslverr[copy])
      fail($sformatf("copy %0d APB access to %h returned pslverr", copy, address));
    read_data = apb_prdata[copy];

    @(negedge pclk);
    apb_psel[copy]    = 1'b0;
    apb_penable[copy] = 1'b0;
    apb_pwrite[copy]  = 1'b0;
  endtask

  task automatic apb_write(input int copy, input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] unused;
    apb_access(copy, 1'b1, address, write_data, unused);
  endtask

  task automatic apb_read(input int copy, input logic [11:0] address, output logic [31:0] read_data);
    apb_access(copy, 1'b0, address, '0, read_data);
  endtask

  // LOCK WAIT
  // Waits until every copy has seen a new sweep start and all four are locked.
  task automatic wait_for_lock(input longint start_cycle, input string name, output longint taken,
                               output logic [10:0] expected_pair [COPIES]);
    int sweeps_before [COPIES];
    bit swept;

    for (int copy = 0; copy < COPIES; copy++)
      sweeps_before[copy] = sweep_count[copy];
    taken = -1;
    while (cycle - start_cycle <= longint'(LOCK_LIMIT)) begin
      @(negedge clk);
      swept = 1'b1;
      for (int copy = 0; copy < COPIES; copy++)
        if (sweep_count[copy] == sweeps_before[copy])
          swept = 1'b0;
      if (swept && smp_out_locked == '1) begin
        taken = cycle - start_cycle;
        break;
      end
    end

    for (int copy = 0; copy < COPIES; copy++)
      expected_pair[copy] = {sweep_offset[copy], 5'(PILOT_LANE)};
    if (taken < 0)
      fail($sformatf("%s: column not locked within %0d cycles (locked %b, sweeps %0d %0d %0d %0d)",
                     name, LOCK_LIMIT, smp_out_locked, sweep_count[0], sweep_count[1],
                     sweep_count[2], sweep_count[3]));
  endtask

  // PAIR AND STATUS
  task automatic check_column(input string name, input logic [10:0] expected_pair [COPIES]);
    logic [31:0] pair, status;

    for (int copy = 0; copy < COPIES; copy++)
      apb_write(copy, CONTROL_ADDR, 32'h2);
    repeat (40) @(negedge pclk);

    for (int copy = 0; copy < COPIES; copy++) begin
      apb_read(copy, PAIR_ADDR, pair);
      $display("COLUMN %s copy %0d PAIR h0 %0d k0 %0d (sent h0 %0d k0 %0d)", name, copy, pair[4:0], pair[13:8],
               expected_pair[copy][4:0], expected_pair[copy][10:5]);
      if (pair[4:0] != expected_pair[copy][4:0] || pair[13:8] != expected_pair[copy][10:5])
        fail($sformatf("%s: copy %0d PAIR h0 %0d k0 %0d, sent h0 %0d k0 %0d", name, copy, pair[4:0], pair[13:8],
                       expected_pair[copy][4:0], expected_pair[copy][10:5]));
      if (expected_pair[copy] != expected_pair[0])
        fail($sformatf("%s: copy %0d swept from a different word than copy 0", name, copy));

      apb_read(copy, STATUS_ADDR, status);
      if (!status[0])
        fail($sformatf("%s: copy %0d STATUS.LOCKED clear (STATUS %h)", name, copy, status));
      if (status[1] != (copy == COPIES - 1))
        fail($sformatf("%s: copy %0d STATUS.HEAD is %0d", name, copy, status[1]));
      if (status[2] != (copy == 0))
        fail($sformatf("%s: copy %0d STATUS.FIRST is %0d", name, copy, status[2]));
      if (status[3])
        fail($sformatf("%s: copy %0d resync request still set in a locked column", name, copy));
      if (status[8] || status[9])
        fail($sformatf("%s: copy %0d error bits set after CLEAR in a locked column (STATUS %h)", name, copy, status));
    end
  endtask

  // WATCHDOG
  initial begin
    wait (cycle >= WATCHDOG);
    fail($sformatf("watchdog expired at cycle %0d", cycle));
    $display("COLUMN FAIL");
    running = 1'b0;
  end

  // SEQUENCE
  longint      lock_cycles;
  longint      relock_cycles;
  longint      restart_cycle;
  longint      release_cycle;
  logic [10:0] expected_pair [COPIES];
  logic [31:0] read_data;
  int          checked_before [COPIES];

  initial begin
    repeat (20) @(negedge pclk);
    presetn = '1;
    @(negedge clk);
    rst_n = '1;
    repeat (5) @(negedge pclk);

    for (int copy = 0; copy < COPIES; copy++) begin
      apb_read(copy, ID_ADDR, read_data);
      if (read_data != 32'h5046_5301)
        fail($sformatf("copy %0d ID reads %h", copy, read_data));
    end

    // column set-up
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_write(copy, CHAIN_ADDR, 32'(COPIES) << 8 | 32'(copy));
      apb_write(copy, DWELL_ADDR, 32'd64);
      apb_write(copy, LOOP_ADDR, LOOP_SETTING);
      apb_write(copy, SLIP_LATENCY_ADDR, 32'(SLIP_LATENCY));
    end
    repeat (20) @(negedge pclk);

    // lock from restart
    apb_write(0, CONTROL_ADDR, 32'h1);
    restart_cycle = cycle;
    armed = 1'b1;
    wait_for_lock(restart_cycle, "lock", lock_cycles, expected_pair);
    $display("COLUMN lock_cycles %0d", lock_cycles);
    if (lock_cycles >= 0)
      check_column("lock", expected_pair);

    // single copy reset
    for (int copy = 0; copy < COPIES; copy++)
      checked_before[copy] = words_checked[copy];
    repeat (1500) @(negedge clk);
    for (int copy = 0; copy < COPIES; copy++)
      if (words_checked[copy] == checked_before[copy])
        fail($sformatf("copy %0d gave no output words while locked", copy));

    rst_n[1] = 1'b0;
    repeat (5) @(negedge clk);
    rst_n[1] = 1'b1;
    release_cycle = cycle;
    wait_for_lock(release_cycle, "relock", relock_cycles, expected_pair);
    $display("COLUMN relock_cycles %0d", relock_cycles);
    if (relock_cycles >= 0)
      check_column("relock", expected_pair);

    for (int copy = 0; copy < COPIES; copy++)
      checked_before[copy] = words_checked[copy];
    repeat (1500) @(negedge clk);

    // summary
    for (int copy = 0; copy < COPIES; copy++) begin
      $display("COLUMN copy %0d sweeps %0d slips %0d words_checked %0d errors %0d", copy, sweep_count[copy],
               slip_count[copy], words_checked[copy], channel_errors[copy]);
      if (words_checked[copy] == checked_before[copy])
        fail($sformatf("copy %0d gave no output words after relock", copy));
      if (channel_errors[copy] != 0)
        fail($sformatf("copy %0d output or resampler check failed %0d times", copy, channel_errors[copy]));
      if (slip_count[copy] != 0)
        fail($sformatf("copy %0d requested %0d slips with a static timing offset of zero", copy, slip_count[copy]));
    end
    if (valid_mismatches != 0)
      fail($sformatf("smp_in_valid differed between copies in %0d cycles", valid_mismatches));
    if (coherence_errors != 0)
      fail($sformatf("copies applied decisions in different cycles %0d times", coherence_errors));

    if (failures == 0)
      $display("COLUMN PASS");
    else
      $display("COLUMN FAIL");
    running = 1'b0;
  end

endmodule
