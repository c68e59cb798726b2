`timescale 1ns/1ps

module pfs_crossing_tb;

  localparam logic [11:0] CONTROL_ADDR      = 12'h004;
  localparam logic [11:0] CHAIN_ADDR        = 12'h008;
  localparam logic [11:0] DWELL_ADDR        = 12'h00C;
  localparam logic [11:0] DEPTH_ADDR        = 12'h010;
  localparam logic [11:0] THRESHOLD_ADDR    = 12'h014;
  localparam logic [11:0] LOOP_ADDR         = 12'h018;
  localparam logic [11:0] SLIP_LATENCY_ADDR = 12'h01C;

  localparam int WIDTHS = 8;
  localparam int PHASES = 5;

  // presetn low time and fall after the pclk edge, in ns
  function automatic int width_ns(input int index);
    case (index)
      0: return 5;
      1: return 10;
      2: return 15;
      3: return 25;
      4: return 40;
      5: return 60;
      6: return 100;
      default: return 250;
    endcase
  endfunction

  function automatic real phase_ns(input int index);
    case (index)
      0: return 0.1;
      1: return 2.1;
      2: return 4.6;
      3: return 7.1;
      default: return 9.6;
    endcase
  endfunction

  // CLOCKS
  // clk is offset by 230 ps so that no clk edge meets a pclk or presetn edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #0.23;
    forever #0.5 clk = !clk;
  end

  always #5 pclk = !pclk;

  // STIMULUS
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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

  // LATE ALIVE SYNCHRONIZER
  // The flop stands for u_sync_alive resolving one clk cycle after the toggle
  // synchronizers, which zero-delay simulation never does on its own.
  logic alive_late;
  logic alive_to_core;
  bit   delay_alive = 1'b0;

  always_ff @(posedge clk) begin
    alive_late <= apb_alive;
  end

  assign alive_to_core = delay_alive ? alive_late : apb_alive;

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
  logic [191:0] status_live = '0;

  pfs_config_sync u_config_sync (
    .clk               (clk),
    .rst               (rst),
    .presetn           (presetn),
    .apb_alive         (alive_to_core),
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

  // CAPTURED CONFIGURATION
  // CHAIN 0x402, DWELL 200, DEPTH 40, THRESHOLD 0x5F10, LOOP 0x70201, SLIP_LATENCY 9
  localparam logic [78:0] EXPECTED = {3'd2, 4'd4, 1'b0, 1'b0, 12'd200, 7'd40, 32'h0000_5F10,
                                      5'd1, 4'd2, 4'd7, 6'd9};

  logic [78:0] captured;

  assign captured = {position, length, head, first, config_dwell, config_depth, threshold,
                     err_shift, kp_shift, ki_shift, config_slip_latency};

  function automatic string config_text(input logic [78:0] value);
    return $sformatf("position %0d length %0d head %0d first %0d dwell %0d depth %0d threshold %h loop %0d/%0d/%0d slip %0d",
                     value[78:76], value[75:72], value[71], value[70], value[69:58], value[57:51],
                     value[50:19], value[9:6], value[13:10], value[18:14], value[5:0]);
  endfunction

  // MONITOR
  // Sampled on the falling clk edge, half a cycle away from the registers
  bit          watching = 1'b0;
  int          restart_pulses = 0;
  int          clear_pulses = 0;
  int          config_changes = 0;
  logic [78:0] first_wrong;

  always @(negedge clk) begin
    if (watching) begin
      if (restart === 1'b1)
        restart_pulses++;
      if (clear === 1'b1)
        clear_pulses++;
      if (captured !== EXPECTED) begin
        if (config_changes == 0)
          first_wrong = captured;
        config_changes++;
      end
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge pclk);
    end
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    apb_access(1'b1, address, wdata, ignored);
  endtask

  // ONE CASE
  int cases = 0;
  int failures = 0;
  bit failed_width [2][WIDTHS];

  function automatic string alive_text(input bit late);
    if (late)
      return "delayed";
    return "on time";
  endfunction

  // Icarus returns an empty string from a ternary of strings, so plain ifs are used.
  function automatic string add_problem(input string problem, input string text);
    if (problem == "")
      return text;
    return {problem, ", ", text};
  endfunction

  task automatic run_case(input bit late, input bit odd_writes, input int width_index, input int phase_index);
    string       problem;
    int          faults;
    logic [31:0] chain_read;
    logic [78:0] settled;

    problem = "";
    faults = 0;

    // BOTH RESETS
    rst_n = 1'b0;
    presetn = 1'b0;
    delay_alive = late;
    repeat (4) @(posedge pclk);
    #2.2;
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    // SETUP
    // Six configuration writes leave config_toggle at 0, so a second CHAIN
    // write is added to have the APB reset change that toggle as well.
    restart_pulses = 0;
    clear_pulses = 0;
    config_changes = 0;
    apb_write(CHAIN_ADDR, 32'h0000_0402);
    apb_write(DWELL_ADDR, 32'd200);
    apb_write(DEPTH_ADDR, 32'd40);
    apb_write(THRESHOLD_ADDR, 32'h0000_5F10);
    apb_write(LOOP_ADDR, 32'h0007_0201);
    apb_write(SLIP_LATENCY_ADDR, 32'd9);
    if (odd_writes)
      apb_write(CHAIN_ADDR, 32'h0000_0402);
    watching = 1'b1;
    apb_write(CONTROL_ADDR, 32'd3);
    repeat (10) @(posedge pclk);
    watching = 1'b0;
    settled = captured;

    if (settled !== EXPECTED) begin
      faults++;
      problem = add_problem(problem, {"setup left ", config_text(settled)});
    end
    if (restart_pulses != 1 || clear_pulses != 1) begin
      faults++;
      problem = add_problem(problem, $sformatf("setup gave restart %0d clear %0d", restart_pulses, clear_pulses));
    end
    if ({config_toggle, restart_toggle, clear_toggle} !== {odd_writes, 2'b11}) begin
      faults++;
      problem = add_problem(problem, $sformatf("setup left toggles %b%b%b", config_toggle, restart_toggle,
                                               clear_toggle));
    end

    // APB RESET ALONE
    restart_pulses = 0;
    clear_pulses = 0;
    config_changes = 0;
    watching = 1'b1;
    @(posedge pclk);
    #(phase_ns(phase_index));
    presetn = 1'b0;
    #(width_ns(width_index));
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    // The registers must be back at their defaults, or the pulse was missed.
    apb_access(1'b0, CHAIN_ADDR, 32'd0, chain_read);
    repeat (10) @(posedge pclk);
    watching = 1'b0;

    if (chain_read !== 32'h0000_0100 || {config_toggle, restart_toggle, clear_toggle} !== 3'b000) begin
      faults++;
      problem = add_problem(problem, $sformatf("APB side not reset, CHAIN %h toggles %b%b%b", chain_read,
                                               config_toggle, restart_toggle, clear_toggle));
    end
    if (config_changes != 0) begin
      faults++;
      problem = add_problem(problem, {"core took ", config_text(first_wrong)});
    end
    if (restart_pulses != 0 || clear_pulses != 0) begin
      faults++;
      problem = add_problem(problem, $sformatf("restart %0d clear %0d", restart_pulses, clear_pulses));
    end

    // VERDICT
    cases++;
    if (faults != 0) begin
      failures++;
      failed_width[late][width_index] = 1'b1;
      problem = {"FAIL  ", problem};
    end else begin
      problem = "PASS";
    end
    $display("alive %s  config toggle %0d  width %3d ns  phase %.1f ns  %s", alive_text(late), odd_writes,
             width_ns(width_index), phase_ns(phase_index), problem);
  endtask

  // SEQUENCE
  initial begin
    string widths;

    foreach (failed_width[late, index])
      failed_width[late][index] = 1'b0;

    for (int late = 1; late >= 0; late--)
      for (int odd_writes = 1; odd_writes >= 0; odd_writes--)
        for (int width_index = 0; width_index < WIDTHS; width_index++)
          for (int phase_index = 0; phase_index < PHASES; phase_index++)
            run_case(late[0], odd_writes[0], width_index, phase_index);

    // SUMMARY
    if (failures == 0) begin
      $display("CROSSING PASS: %0d of %0d cases", cases, cases);
      $finish;
    end
    widths = "";
    for (int late = 1; late >= 0; late--) begin
      string list;
      list = "";
      for (int index = 0; index < WIDTHS; index++)
        if (failed_width[late][index])
          list = {list, $sformatf(" %0d", width_ns(index))};
      if (list != "")
        widths = {widths, $sformatf(", alive %s at widths%s ns", alive_text(late[0]), list)};
    end
    $display("CROSSING FAIL: %0d of %0d cases%s", failures, cases, widths);
    $fatal(1);
  end

endmodule
