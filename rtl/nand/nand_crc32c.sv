module nand_crc32c
  import nand_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  logic [31:0] sum;

  assign sum = crc ^ data;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] MASK = crc32c_mask(5'(i));
    assign next[i] = ^(sum & MASK);
  end

endmodule
