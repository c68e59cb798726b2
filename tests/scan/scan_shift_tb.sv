`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD = 10.0;

  // CLOCKS
  // Both clocks shift at 100 MHz in phase. They start high, so the first edge is the falling one
  // that drives the first pattern bit.
  logic clk = 1'b1;
  logic pclk = 1'b1;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  // INPUTS
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in;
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

  // PATTERN
  // Sixteen bits of 0011, a marker that names the chain, then 0011 again. Any two markers differ
  // in at least two bits, so a chain fed from its neighbour cannot pass.
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] marker;
    marker = {4'hc, 4'(chain), 4'h3, ~4'(chain)};
    if (index >= 16 && index < 32)
      return marker[31 - index];
    return index % 4 >= 2;
  endfunction

  // SHIFT
  // Every flop inverts (SDFH has only QN), so a chain of odd length returns the pattern inverted.
  // Flops start unknown, which makes the first known bit at a scan output mark the chain length.
  int max_chain = 1024;
  int expected_flops = 0;
  int cycle = 0;
  int errors = 0;
  int length [CHAINS];
  int matched [CHAINS];

  initial begin
    foreach (length[chain]) begin
      length[chain] = -1;
      matched[chain] = 0;
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bit_out;
      bit_out = scan_out[chain];
      if (length[chain] < 0 && !$isunknown(bit_out))
        length[chain] = cycle;
      if (length[chain] >= 0 && cycle - length[chain] < PATTERN_BITS) begin
        if (bit_out !== (pattern_bit(chain, cycle - length[chain]) ^ length[chain][0])) begin
          if (errors < 20)
            $display("ERROR chain %0d bit %0d after %0d cycles: got %b", chain, cycle - length[chain],
                     length[chain], bit_out);
          errors++;
        end else begin
          matched[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
    cycle++;
  end

  function automatic bit finished();
    foreach (length[chain]) begin
      if (length[chain] < 0 || cycle - length[chain] < PATTERN_BITS)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // VERDICT
  initial begin
    int total;
    int shortest;
    int longest;
    void'($value$plusargs("max_chain=%d", max_chain));
    void'($value$plusargs("flops=%d", expected_flops));

    wait (cycle == max_chain + PATTERN_BITS + 1 || finished());

    total = 0;
    shortest = max_chain;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("ERROR chain %0d: scan_out[%0d] still unknown after %0d cycles", chain, chain, cycle);
        errors++;
        continue;
      end
      $display("chain %2d  length %4d  %-8s  %0d of %0d pattern bits", chain, length[chain],
               length[chain][0] ? "inverted" : "true", matched[chain], PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS)
        errors++;
      total += length[chain];
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (expected_flops > 0 && total != expected_flops) begin
      $display("ERROR chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
      errors++;
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, lengths %0d to %0d", CHAINS, total, shortest, longest);
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
