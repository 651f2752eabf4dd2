module skid_buffer #(
  parameter int WIDTH   = 32,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic take;
  logic stall;

  assign take  = in_valid && in_ready;
  assign stall = out_valid && !out_ready;

  // Both readies come from flops, so neither side's ready reaches the other in one cycle.
  // One entry passes a word every other cycle at the most, two entries every cycle.
  if (ENTRIES == 1) begin : g_single
    assign in_ready = !out_valid;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)     out_valid <= 1'b0;
      else if (flush) out_valid <= 1'b0;
      else            out_valid <= take || stall;

    always_ff @(posedge clk)
      if (take) out_data <= in_data;
  end else begin : g_double
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else if (flush) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        out_valid   <= take || stall || spare_valid;
        spare_valid <= stall && (take || spare_valid);
      end

    always_ff @(posedge clk) begin
      if (!stall)        out_data   <= spare_valid ? spare_data : in_data;
      if (take && stall) spare_data <= in_data;
    end
  end

endmodule
