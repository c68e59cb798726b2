// One 128 x 64 bank of the elastic buffer, written a whole row at a time.
module pfs_sram_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // CLOCK GATES
  // Each clock pin of the macro draws its full energy on every edge, enabled or not, so the read and the
  // write clocks run only in cycles that read or write. The macro acts only on enabled edges, so the
  // gates change no result.
  logic read_clock;
  logic write_clock;

  pfs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gclk        (read_clock)
  );

  pfs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gclk        (write_clock)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
