// Four flip-flops in a chain on a global clock, placed by place.py on both sides of the boundary
// between two clock spines, so that each hop is short and the routed check charges it the skew of
// two spines. A 16-bit counter gives the clock a longer worst path than the hops, as a real design
// has, so that the fix may lengthen a hop without moving that worst path.
module hold_fix_probe (
  input  logic clk,
  input  logic d,
  output logic q,
  output logic parity
);

  logic clk_global;
  DCCA u_global (.CLKI(clk), .CE(1'b1), .CLKO(clk_global));

  (* keep *) logic [3:0] stage;
  logic [15:0] count;

  always_ff @(posedge clk_global) begin
    stage  <= {stage[2:0], d};
    count  <= count + 16'd1;
    parity <= ^count;
  end

  assign q = stage[3];

endmodule
