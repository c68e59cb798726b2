// Registered group rotator with substitution of one spill group.
module pfs_lane_rotator #(
  parameter int GROUP_BITS = 16,  // bits in one group
  parameter int GROUPS     = 32,  // output groups
  parameter int SOURCES    = 35,  // source groups, indexed modulo SOURCES
  parameter int SHIFTS     = 4    // output group k takes source k + s, s < SHIFTS
) (
  input  logic                          clk,
  input  logic [SOURCES*GROUP_BITS-1:0] source,
  input  logic [GROUPS*SHIFTS-1:0]      shift,       // one-hot per output group
  input  logic [GROUPS-1:0]             substitute,  // takes spill, shift must be zero
  input  logic [GROUP_BITS-1:0]         spill,
  output logic [GROUPS*GROUP_BITS-1:0]  result
);

  logic [GROUPS*GROUP_BITS-1:0] selected;

  // AND-OR SELECT
  always_comb begin
    selected = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int step = 0; step < SHIFTS; step++) begin
        selected[group*GROUP_BITS +: GROUP_BITS] |=
          source[((group + step) % SOURCES)*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{shift[group*SHIFTS + step]}};
      end
      selected[group*GROUP_BITS +: GROUP_BITS] |= spill & {GROUP_BITS{substitute[group]}};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result <= selected;
  end

endmodule
