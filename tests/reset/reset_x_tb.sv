`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int SETTLE_PCLK_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h50465301;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.3;
    forever #5 pclk = !pclk;
  end

  // STIMULUS
  logic         rst_n;
  logic         presetn;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         smp_in_valid = 1'b0;
  logic [511:0] smp_in_data = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         casc_sum_in_valid = 1'b0;
  logic [4:0]   casc_sum_in_lane = '0;
  logic [5:0]   casc_sum_in_offset = '0;
  logic [35:0]  casc_sum_in_energy = '0;
  logic         casc_sum_in_resync = 1'b0;
  logic         casc_dec_in_valid = 1'b0;
  logic [1:0]   casc_dec_in_kind = '0;
  logic [10:0]  casc_dec_in_pair = '0;
  logic [15:0]  casc_dec_in_phase = '0;
  logic         casc_dec_in_dir = 1'b0;

  // OUTPUTS
  wire [15:0]  scan_out;
  wire [15:0]  rsm_phase;
  wire         rsm_phase_valid;
  wire         rsm_slip_req;
  wire         rsm_slip_dir;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         smp_out_valid;
  wire [511:0] smp_out_data;
  wire         smp_out_frame;
  wire         smp_out_locked;
  wire         casc_dec_out_valid;
  wire [1:0]   casc_dec_out_kind;
  wire [10:0]  casc_dec_out_pair;
  wire [15:0]  casc_dec_out_phase;
  wire         casc_dec_out_dir;
  wire         casc_sum_out_valid;
  wire [4:0]   casc_sum_out_lane;
  wire [5:0]   casc_sum_out_offset;
  wire [35:0]  casc_sum_out_energy;
  wire         casc_sum_out_resync;

  tadley_pfs dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 13;

  string names [CONTROLS] = '{
    "smp_out_valid", "smp_out_frame", "smp_out_locked",
    "rsm_phase_valid", "rsm_slip_req", "rsm_slip_dir", "rsm_phase",
    "casc_sum_out_valid", "casc_sum_out_resync", "casc_dec_out_valid", "casc_dec_out_kind",
    "apb_pready", "apb_pslverr"
  };

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0]  = $isunknown(smp_out_valid);
    unknown[1]  = $isunknown(smp_out_frame);
    unknown[2]  = $isunknown(smp_out_locked);
    unknown[3]  = $isunknown(rsm_phase_valid);
    unknown[4]  = $isunknown(rsm_slip_req);
    unknown[5]  = $isunknown(rsm_slip_dir);
    unknown[6]  = $isunknown(rsm_phase);
    unknown[7]  = $isunknown(casc_sum_out_valid);
    unknown[8]  = $isunknown(casc_sum_out_resync);
    unknown[9]  = $isunknown(casc_dec_out_valid);
    unknown[10] = $isunknown(casc_dec_out_kind);
    unknown[11] = $isunknown(apb_pready);
    unknown[12] = $isunknown(apb_pslverr);
    return unknown;
  endfunction

  // MONITOR
  // Outputs are sampled on the falling clk edge, half a cycle clear of the registers.
  bit    watching = 1'b0;
  string phase = "release";
  int    samples = 0;
  int    errors = 0;
  int    bad_count [CONTROLS];

  initial begin
    foreach (bad_count[index])
      bad_count[index] = 0;
  end

  always @(negedge clk) begin
    if (watching) begin
      logic [CONTROLS-1:0] unknown;
      unknown = unknown_controls();
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (bad_count[index] == 0)
            $display("ERROR %0t (%s): %s is unknown", $time, phase, names[index]);
          bad_count[index]++;
          errors++;
        end
      end
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge pclk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic check_value, input logic [31:0] value,
                             input logic expect_error);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if ($isunknown(data) || (check_value && data !== value) || error !== expect_error) begin
      $display("ERROR %0t (apb): read of %h gave data %h, pslverr %b", $time, address, data, error);
      errors++;
    end
  endtask

  // SEQUENCE
  // Both resets start unknown and fall at time 0, so the synchronizers see an asynchronous assertion.
  // +no_core_reset or +no_apb_reset holds that reset high instead, which must leave outputs unknown.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;
    presetn = $test$plusargs("no_apb_reset") ? 1'b1 : 1'b0;

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #2.2;
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;

    watching = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    phase = "apb";
    expect_read(12'h000, 1'b1, ID_VALUE, 1'b0);
    expect_read(12'h008, 1'b1, 32'h00000100, 1'b0);
    expect_read(12'h020, 1'b0, 32'h0, 1'b0);
    expect_read(12'h0fc, 1'b1, 32'h0, 1'b1);
    repeat (20) @(posedge clk);

    // VERDICT
    for (int index = 0; index < CONTROLS; index++) begin
      if (bad_count[index] > 0)
        $display("ERROR %s unknown in %0d of %0d samples", names[index], bad_count[index], samples);
    end
    if (errors == 0)
      $display("RESET X PASS: %0d control outputs known in %0d samples after release, idle and APB reads",
               CONTROLS, samples);
    else
      $display("RESET X FAIL: %0d unknown samples or bad reads", errors);
    $finish;
  end

endmodule
