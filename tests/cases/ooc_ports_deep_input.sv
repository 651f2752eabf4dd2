// Six dependent adds lie between the data input and its register, while
// every register-to-register path is a short counter.
module ooc_ports_deep_input (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [31:0] key,
  output logic [31:0] mixed,
  output logic [7:0]  count
);

  logic [31:0] round [7];

  always_comb begin
    round[0] = data;
    for (int r = 1; r < 7; r++)
      round[r] = {round[r - 1][26:0], round[r - 1][31:27]} + (round[r - 1] ^ key);
  end

  always_ff @(posedge clk) begin
    mixed <= round[6];
    count <= count + 1'b1;
  end

endmodule
