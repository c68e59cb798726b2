// Complex accumulator for one hypothesis with pilot derotation.
module pfs_correlator (
  input  logic        clk,
  input  logic        enable,
  input  logic        clear,
  input  logic [15:0] sample,
  input  logic [1:0]  code,                  // reference pilot code
  output logic [19:0] accumulator_i,
  output logic [19:0] accumulator_q
);

  // SIGN AND SWAP
  // Negation is an inverted operand plus a carry in, to keep the
  // increment out of the accumulator loop.
  logic        swap;
  logic        negate_i;
  logic        negate_q;
  logic [19:0] extended_i;
  logic [19:0] extended_q;
  logic [19:0] term_i;
  logic [19:0] term_q;
  logic        carry_i;
  logic        carry_q;

  assign swap     = code[0];
  assign negate_i = code[1];
  assign negate_q = code[1] ^ code[0];

  assign extended_i = swap ? {{12{sample[7]}}, sample[7:0]} : {{12{sample[15]}}, sample[15:8]};
  assign extended_q = swap ? {{12{sample[15]}}, sample[15:8]} : {{12{sample[7]}}, sample[7:0]};

  assign term_i  = enable ? (extended_i ^ {20{negate_i}}) : 20'd0;
  assign term_q  = enable ? (extended_q ^ {20{negate_q}}) : 20'd0;
  assign carry_i = enable && negate_i;
  assign carry_q = enable && negate_q;

  // ACCUMULATE
  logic [19:0] base_i;
  logic [19:0] base_q;

  assign base_i = clear ? 20'd0 : accumulator_i;
  assign base_q = clear ? 20'd0 : accumulator_q;

  always_ff @(posedge clk) begin
    accumulator_i <= base_i + term_i + {19'd0, carry_i};
    accumulator_q <= base_q + term_q + {19'd0, carry_q};
  end

endmodule
