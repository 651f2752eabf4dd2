`timescale 1ns / 1ps
// A command shown in a channel's die_cmd port is taken by the back end in the
// cycle it is shown. One that waits there can outlive a nand_clk reset and the
// channel's start-up, out of reach of an abort.
module die_cmd_rule
  import timaru_pkg::*;
();

  wire                    core_clk   = top_tb.dut.core_clk;
  wire                    core_rst_n = top_tb.dut.core_rst_n;
  wire [NUM_CHANNELS-1:0] valid      = top_tb.dut.die_cmd_valid;
  wire [NUM_CHANNELS-1:0] ready      = top_tb.dut.die_cmd_ready;

  longint shown = 0;
  int     waits [NUM_CHANNELS];
  int     cycles [NUM_CHANNELS];
  bit     waiting [NUM_CHANNELS];

  final begin
    $display("top_tb: die_cmd rule checked %0d commands shown", shown);
    foreach (waits[c])
      if (waits[c] != 0)
        $display("top_tb: die_cmd rule: channel %0d held %0d commands untaken, %0d cycles in all", c, waits[c],
                 cycles[c]);
  end

  // the first cycle of each wait fails the test
  always @(posedge core_clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (core_rst_n === 1'b1 && valid[c] === 1'b1 && ready[c] !== 1'b1) begin
        if (!waiting[c]) begin
          waits[c]++;
          if (waits[c] <= 4)
            top_tb.fail($sformatf("die_cmd rule: channel %0d shows a command that its back end does not take", c));
        end
        cycles[c]++;
      end
      if (core_rst_n === 1'b1 && valid[c] === 1'b1 && ready[c] === 1'b1) shown++;
      waiting[c] = core_rst_n === 1'b1 && valid[c] === 1'b1 && ready[c] !== 1'b1;
    end

endmodule

bind top_tb die_cmd_rule die_cmd_rule ();
