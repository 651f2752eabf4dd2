module ddr_reset_case #(
  parameter bit DECODED = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       eclk_in,
  input  logic       data_in,
  input  logic [3:0] data_out,
  output logic [3:0] bits,
  output logic       pin
);

  logic [4:0] step;
  logic       stop, ddr_reset, eclk, sclk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step      <= '0;
      stop      <= 1'b1;
      ddr_reset <= 1'b1;
    end else begin
      if (step != 5'd24) step <= step + 5'd1;
      stop      <= step < 5'd15;
      ddr_reset <= step < 5'd7;
    end

  ECLKSYNCB u_eclk (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // the planted case decodes one reset from the step counter
  IDDRX2F u_in (
    .D (data_in), .SCLK (sclk), .ECLK (eclk), .RST (DECODED ? step < 5'd8 : ddr_reset), .ALIGNWD (1'b0),
    .Q0 (bits[3]), .Q1 (bits[2]), .Q2 (bits[1]), .Q3 (bits[0])
  );

  ODDRX2F u_out (
    .SCLK (sclk), .ECLK (eclk), .RST (ddr_reset),
    .D0 (data_out[3]), .D1 (data_out[2]), .D2 (data_out[1]), .D3 (data_out[0]), .Q (pin)
  );

endmodule
