// Reset synchronizer with asynchronous assertion and synchronous release.
module pfs_reset_synchronizer (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

endmodule
