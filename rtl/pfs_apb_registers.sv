// APB3 register file with the APB side of the crossings.
module pfs_apb_registers (
  input  logic         pclk,
  input  logic         prst,
  input  logic         test_mode,

  // APB
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,           // byte address, 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // HELD CONFIGURATION
  output logic         apb_alive,
  output logic         config_toggle,
  output logic         restart_toggle,
  output logic         clear_toggle,
  output logic [6:0]   held_chain,          // 6:3 length, 2:0 position
  output logic [11:0]  held_dwell,
  output logic [6:0]   held_depth,
  output logic [31:0]  held_threshold,
  output logic [12:0]  held_loop,
  output logic [5:0]   held_slip_latency,

  // STATUS
  input  logic [191:0] status_held,
  input  logic         status_toggle,
  output logic         status_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h5046_5301;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_CHAIN        = 10'h002;
  localparam logic [9:0] ADDR_DWELL        = 10'h003;
  localparam logic [9:0] ADDR_DEPTH        = 10'h004;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h005;
  localparam logic [9:0] ADDR_LOOP         = 10'h006;
  localparam logic [9:0] ADDR_SLIP_LATENCY = 10'h007;
  localparam logic [9:0] ADDR_STATUS       = 10'h008;
  localparam logic [9:0] ADDR_PAIR         = 10'h009;
  localparam logic [9:0] ADDR_PHASE        = 10'h00a;
  localparam logic [9:0] ADDR_PEAK         = 10'h00b;
  localparam logic [9:0] ADDR_COUNTS       = 10'h00c;
  localparam logic [9:0] ADDR_ACTIVE       = 10'h00d;

  logic [9:0] word_address;
  logic       write_strobe;

  assign word_address = apb_paddr[11:2];
  assign write_strobe = apb_psel && apb_penable && apb_pwrite && apb_pready;

  // READY AND ALIVE
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_alive  <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_alive  <= 1'b1;
    end
  end

  // WRITABLE REGISTERS
  logic register_clk;

  pfs_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (write_strobe || prst),
    .test_enable (test_mode),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (prst) begin
      config_toggle     <= 1'b0;
      restart_toggle    <= 1'b0;
      clear_toggle      <= 1'b0;
      held_chain        <= 7'h08;
      held_dwell        <= 12'd128;
      held_depth        <= 7'd16;
      held_threshold    <= 32'h0001_0000;
      held_loop         <= {4'd6, 4'd0, 5'd2};
      held_slip_latency <= 6'd8;
    end else if (write_strobe) begin
      case (word_address)
        ADDR_CONTROL: begin
          restart_toggle <= restart_toggle ^ apb_pwdata[0];
          clear_toggle   <= clear_toggle ^ apb_pwdata[1];
        end
        ADDR_CHAIN: begin
          held_chain    <= {apb_pwdata[11:8], apb_pwdata[2:0]};
          config_toggle <= !config_toggle;
        end
        ADDR_DWELL: begin
          held_dwell    <= apb_pwdata[11:0];
          config_toggle <= !config_toggle;
        end
        ADDR_DEPTH: begin
          held_depth    <= apb_pwdata[6:0];
          config_toggle <= !config_toggle;
        end
        ADDR_THRESHOLD: begin
          held_threshold <= apb_pwdata;
          config_toggle  <= !config_toggle;
        end
        ADDR_LOOP: begin
          held_loop     <= {apb_pwdata[19:16], apb_pwdata[11:8], apb_pwdata[4:0]};
          config_toggle <= !config_toggle;
        end
        ADDR_SLIP_LATENCY: begin
          held_slip_latency <= apb_pwdata[5:0];
          config_toggle     <= !config_toggle;
        end
        default: ;
      endcase
    end
  end

  // STATUS SNAPSHOT
  logic         status_sync;
  logic [191:0] snapshot;

  pfs_synchronizer u_sync_status (.clk(pclk), .d(status_toggle), .q(status_sync));

  always_ff @(posedge pclk) begin
    if (prst) begin
      snapshot   <= '0;
      status_ack <= 1'b0;
    end else if (status_sync != status_ack) begin
      snapshot   <= status_held;
      status_ack <= status_sync;
    end
  end

  // READ DATA
  // Read data and the error flag are registered from the address while
  // psel is high, which covers the setup phase of a zero-wait access.
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    case (word_address)
      ADDR_ID:           read_data = BLOCK_ID;
      ADDR_CONTROL:      read_data = 32'd0;
      ADDR_CHAIN:        read_data = {20'd0, held_chain[6:3], 5'd0, held_chain[2:0]};
      ADDR_DWELL:        read_data = {20'd0, held_dwell};
      ADDR_DEPTH:        read_data = {25'd0, held_depth};
      ADDR_THRESHOLD:    read_data = held_threshold;
      ADDR_LOOP:         read_data = {12'd0, held_loop[12:9], 4'd0, held_loop[8:5], 3'd0, held_loop[4:0]};
      ADDR_SLIP_LATENCY: read_data = {26'd0, held_slip_latency};
      ADDR_STATUS:       read_data = snapshot[31:0];
      ADDR_PAIR:         read_data = snapshot[63:32];
      ADDR_PHASE:        read_data = snapshot[95:64];
      ADDR_PEAK:         read_data = snapshot[127:96];
      ADDR_COUNTS:       read_data = snapshot[159:128];
      ADDR_ACTIVE:       read_data = snapshot[191:160];
      default:           mapped = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst || !apb_psel) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_data;
      apb_pslverr <= !mapped;
    end
  end

endmodule
