// Two-flop synchronizer for a single-bit level or toggle.
module pfs_synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
