`timescale 1ps/1fs
module link_channel
  import timaru_pkg::*;
  import link_pkg::*;
  import link_tb_pkg::*;
#(
  parameter string        NAME       = "channel",
  parameter logic [127:0] SKEW_PS    = '0,
  parameter int           BASE_PS    = 40000,
  parameter int           CLOCK_PS   = 1100,
  parameter int           JITTER_PS  = 100,
  parameter int           SEED       = 1
) (
  input  logic       tx_clk_p,
  input  logic [7:0] tx_data_p,
  output logic       rx_clk_p,
  output logic [7:0] rx_data_p
);

  localparam int HALF_UI_PS = 1250;

  initial begin
    rx_clk_p  = 1'b0;
    rx_data_p = '0;
  end

  int unsigned random_state = SEED;

  // A slip of one UI on every lane repeats one bit, which moves the
  // receiver's words by one bit while its clock runs on.
  int          slip_ps = 0;
  longint      column = 0;
  logic [7:0]  flips [longint];

  function automatic int skew_of(int lane);
    return int'(SKEW_PS[16*lane +: 16]);
  endfunction

  function automatic int jitter();
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >> 8) % (2 * JITTER_PS + 1)) - JITTER_PS;
  endfunction

  task automatic emit_lane(int lane, longint n, logic value, int delay_ps);
    #(delay_ps * 1ps);
    rx_data_p[lane] = value ^ (flips.exists(n) ? flips[n][lane] : 1'b0);
  endtask

  task automatic emit_clock(logic value, int delay_ps);
    #(delay_ps * 1ps);
    rx_clk_p = value;
  endtask

  // regenerating channel
  // Each bit is sampled half a UI after its forwarded clock edge and sent on
  // after a fixed delay, the lane's skew and a random jitter. Its value is read
  // again when it leaves, so a corruption decided after the whole word has been
  // decoded still reaches it.
  task automatic sample_column(logic level);
    logic [7:0] bits;
    longint     n;
    #(HALF_UI_PS * 1ps);
    bits = tx_data_p;
    n = column;
    column++;
    decode(n, bits);
    for (int lane = 0; lane < 8; lane++) begin
      automatic int l = lane;
      automatic int d = BASE_PS - HALF_UI_PS + skew_of(lane) + jitter() + slip_ps;
      fork
        emit_lane(l, n, bits[l], d);
      join_none
    end
    fork
      emit_clock(level, BASE_PS - HALF_UI_PS + CLOCK_PS);
    join_none
  endtask

  always @(posedge tx_clk_p or negedge tx_clk_p)
    fork
      sample_column(tx_clk_p);
    join_none

  // word decoder, aligned by the training marker
  logic [7:0] lane_shift [8];
  int         phase = -1;

  task automatic decode(longint n, logic [7:0] bits);
    logic        marker;
    logic [63:0] word;
    marker = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_shift[lane] = {lane_shift[lane][6:0], bits[lane]};
      marker &= lane_shift[lane] == TRAIN_MARKER_BYTE;
      word[8*lane +: 8] = lane_shift[lane];
    end
    if (marker && (state == M_TRAINING || phase < 0)) phase = 8;
    else if (phase >= 0) phase++;
    if (phase == 8) begin
      phase = 0;
      monitor(word, n - 7);
    end
  endtask

  // corruption requests
  corrupt_kind_e corrupt_kind = C_NONE;
  logic [3:0]    corrupt_type;
  int            corrupt_word;
  int            corrupt_repeat = 0;
  realtime       corrupt_until;
  int            corrupted = 0;

  task automatic flip(longint first_column, int lane, int bit_index);
    longint n;
    n = first_column + 64'(7 - bit_index);
    if (!flips.exists(n)) flips[n] = '0;
    flips[n][lane] = 1'b1;
    corrupted++;
  endtask

  // wire monitor
  monitor_state_e state = M_TRAINING;
  logic [63:0]    header0;
  logic [3:0]     frame_type;
  logic [11:0]    frame_seq;
  int             frame_words;
  int             payload_index;
  logic [31:0]    crc;
  int             training_last = 0;
  logic [11:0]    next_new_seq = 12'd0;
  logic           any_sent = 1'b0;

  int errors = 0;
  int frames = 0;
  int replays = 0;
  int acks = 0;
  int naks = 0;
  int trainings = 0;
  logic [7:0] nak_reasons = '0;

  // a link reset cuts frames short, so decoding starts again at the next
  // training block
  task automatic resync();
    phase         = -1;
    state         = M_TRAINING;
    training_last = 0;
    any_sent      = 1'b0;
    next_new_seq  = 12'd0;
  endtask

  task automatic wire_error(string what);
    $display("%0t %s monitor: %s", $time, NAME, what);
    errors++;
  endtask

  task automatic monitor(logic [63:0] word, longint first_column);
    // training words, then the status word, then the link is up
    if (word == TRAIN_PATTERN || word == TRAIN_MARKER) begin
      if (state != M_TRAINING) begin
        if (state != M_IDLE) wire_error("training inside a frame");
        state        = M_TRAINING;
        next_new_seq = 12'd0;
        any_sent     = 1'b0;
        trainings++;
      end
      training_last = word == TRAIN_MARKER ? 1 : 0;
      return;
    end
    if (state == M_TRAINING) begin
      if (training_last == 1) begin
        training_last = 2;
        return;
      end
      if (training_last != 2) return;
      state = M_IDLE;
    end

    case (state)
      M_IDLE: begin
        if (word == 64'h0) return;
        if (word[7:0] != SOF) begin
          wire_error($sformatf("word %h outside a frame", word));
          return;
        end
        header0 = word;
        state   = M_HEADER1;
        frame_type = word[11:8];
        frame_seq  = word[27:16];
        if (corrupt_kind == C_HEADER && frame_type == corrupt_type) begin
          flip(first_column, 3, 2);
          if (corrupt_repeat > 1) corrupt_repeat--;
          else corrupt_kind = C_NONE;
        end
        if (corrupt_kind == C_ACKS && frame_type == FT_ACK && $realtime < corrupt_until)
          flip(first_column, 1, 4);
      end

      M_HEADER1: begin
        if (header_crc(header0, word[47:0]) != word[63:48]) wire_error("bad HCRC");
        if (header0[47:32] > 16'd4096 || header0[34:32] != 0) wire_error("bad LEN");
        frame_words   = int'(header0[47:35]);
        payload_index = 0;
        crc           = 32'hFFFF_FFFF;
        frames++;
        if (frame_type == FT_ACK || frame_type == FT_NAK) begin
          if (frame_type == FT_ACK) acks++;
          else begin
            naks++;
            nak_reasons[word[2:0]] = 1'b1;
          end
        end else begin
          if (any_sent && frame_seq != next_new_seq) begin
            if (12'(next_new_seq - frame_seq) > 12'd2047) wire_error("sequence number jumps ahead");
            else replays += (12'(next_new_seq - frame_seq) != 0) ? 1 : 0;
          end
          if (!any_sent || frame_seq == next_new_seq) next_new_seq = frame_seq + 12'd1;
          any_sent = 1'b1;
        end
        state = frame_words == 0 ? M_IDLE : M_PAYLOAD;
      end

      M_PAYLOAD: begin
        crc = crc32_word(crc, word);
        if (corrupt_kind == C_PAYLOAD && frame_type == corrupt_type && payload_index == corrupt_word) begin
          flip(first_column, 5, 0);
          corrupt_kind = C_NONE;
        end
        payload_index++;
        if (payload_index == frame_words) state = M_CRC;
      end

      M_CRC: begin
        if (word != crc_word(crc)) wire_error("bad payload CRC word");
        state = M_IDLE;
      end

      default: state = M_IDLE;
    endcase
  endtask

endmodule
