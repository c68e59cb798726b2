// Pilot code lookup for indices i - 1, i and i + 1.
module pfs_pilot_generator (
  input  logic [5:0] index,
  output logic [1:0] pilot_previous,
  output logic [1:0] pilot_current,
  output logic [1:0] pilot_next
);

  // PRBS7 (x^7 + x^6 + 1) from 7'h7F, code i at bits 2i+1:2i
  localparam logic [127:0] PILOT_CODES = 128'h559bb8727e5e6134af17651b452410bf;

  logic [5:0] index_previous;
  logic [5:0] index_next;

  assign index_previous = index - 6'd1;
  assign index_next     = index + 6'd1;

  assign pilot_previous = PILOT_CODES[{index_previous, 1'b0} +: 2];
  assign pilot_current  = PILOT_CODES[{index, 1'b0} +: 2];
  assign pilot_next     = PILOT_CODES[{index_next, 1'b0} +: 2];

endmodule
