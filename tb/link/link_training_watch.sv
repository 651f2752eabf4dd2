`timescale 1ns / 1ps
// Lanes are read without deskew, so the bench must keep their skew at the
// pins well under one bit.
module link_training_watch
  import link_pkg::*;
#(
  parameter real SAMPLE_DELAY_NS = 1.25
) (
  input logic       clk,
  input logic [7:0] data
);

  localparam logic [55:0] BLOCK_HEAD = {{6{TRAIN_PATTERN_BYTE}}, TRAIN_MARKER_BYTE};

  logic [63:0] history [8];
  int          since = -1;
  bit          finished = 1'b0;

  int          good_blocks = 0;
  int          ready_blocks = 0;
  int          session = 0;
  int          ready_session;
  int          ready_number;
  bit          last_ready = 1'b0;
  logic [63:0] follower;
  event        ready_block;
  event        after_ready;

  // A new training session starts the counts again. The block in progress is
  // kept, because the word after it is still judged by it.
  function automatic void clear();
    session++;
    good_blocks  = 0;
    ready_blocks = 0;
    if (finished) begin
      finished   = 1'b0;
      since      = -1;
      last_ready = 1'b0;
    end
  endfunction

  function automatic logic [63:0] last_word();
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++) word[8*lane +: 8] = history[lane][7:0];
    return word;
  endfunction

  function automatic void take_bits(logic [7:0] value);
    bit head = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      history[lane] = {history[lane][62:0], value[lane] === 1'b1};
      head &= history[lane][55:0] == BLOCK_HEAD;
    end
    if (finished) return;

    if (head) begin
      since = 0;
      return;
    end
    if (since < 0) return;
    since++;

    // A block counts when six pattern words, the marker and a status word
    // with equal lanes arrive in a row.
    if (since == 8) begin
      logic [63:0] word = last_word();
      if (word == {8{word[7:0]}} && word[7:2] == 6'b0) begin
        good_blocks++;
        last_ready = word[STATUS_READY];
        if (last_ready) begin
          ready_blocks++;
          ready_number  = ready_blocks;
          ready_session = session;
          -> ready_block;
        end
      end else begin
        last_ready = 1'b0;
      end
    end else if (since == 16) begin
      follower = last_word();
      since = -1;
      if (last_ready && follower != TRAIN_PATTERN) begin
        finished = 1'b1;
        -> after_ready;
      end
    end
  endfunction

  // A far end takes a clock stop of 1 us or more as a link loss and starts
  // training again, so the block in progress ends there.
  realtime last_edge = 0;

  always @(posedge clk or negedge clk) begin
    if ($realtime - last_edge >= 1000.0) begin
      foreach (history[lane]) history[lane] = '0;
      since      = -1;
      last_ready = 1'b0;
    end
    last_edge = $realtime;
    #(SAMPLE_DELAY_NS);
    take_bits(data);
  end

endmodule
