module link_rx_framer
  import timaru_pkg::*;
  import link_pkg::*;
#(
  parameter bit HOST_END = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    word_valid,
  input  logic [63:0]             word,

  output logic                    buffer_valid,
  output logic [66:0]             buffer_data,
  input  logic                    credit_valid,
  input  logic [RX_BUFFER_LOG2:0] credit_words,

  output logic                    event_valid,
  output link_event_t             event_data,

  output logic                    header_seen,
  output logic                    stray_word
);

  localparam int BUFFER_DEPTH = 1 << RX_BUFFER_LOG2;

  // Words arrive every other cycle. The cycle after a word computes the checks
  // of the pair (previous, current) into registers, and the next word's cycle
  // acts on them, so no path spans more than one cycle.
  logic [63:0] current, previous;
  logic [15:0] current_part, previous_part, current_param;
  logic        current_free, previous_free;
  logic        check_cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current       <= '0;
      previous      <= '0;
      current_part  <= '0;
      previous_part <= '0;
      current_param <= '0;
      check_cycle   <= 1'b0;
    end else begin
      check_cycle <= word_valid;
      if (word_valid) begin
        current       <= word;
        previous      <= current;
        current_part  <= hcrc_word0_part(word);
        current_param <= hcrc_param_part(word[47:0]);
        previous_part <= current_part;
      end
    end

  // pair checks
  logic [3:0]  ftype;
  logic [11:0] seq;
  logic [15:0] len;
  logic [11:0] expected;
  logic [11:0] seq_distance;
  logic [9:0]  needed;
  logic [31:0] crc, crc_half, crc_step;

  logic        hit_sof, hit_hcrc, hit_allowed, hit_ack, hit_nak, hit_in_order, hit_ahead;
  logic        hit_empty, hit_room, hit_idle, crc_word_good;
  logic [9:0]  hit_words;

  // room in the receive buffer
  // A frame's words are reserved when its header is taken, and words come
  // back as credit once the buffer has handed them on.
  logic [RX_BUFFER_LOG2:0] room, room_taken, room_given;
  logic                    reserve;
  logic [9:0]              reserved;

  assign ftype        = previous[11:8];
  assign seq          = previous[27:16];
  assign len          = previous[47:32];
  assign seq_distance = seq - expected;
  assign needed       = 10'(len >> 3);

  // one 32-bit crc step serves both halves of a payload word, the low half
  // in the check cycle and the high half in the next word's cycle
  logic [31:0] step_state, step_data;

  assign step_state = check_cycle ? crc : crc_half;
  assign step_data  = check_cycle ? current[31:0] : current[63:32];
  assign crc_step   = crc32_half_fast(step_state, step_data);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hit_sof       <= 1'b0;
      hit_hcrc      <= 1'b0;
      hit_allowed   <= 1'b0;
      hit_ack       <= 1'b0;
      hit_nak       <= 1'b0;
      hit_in_order  <= 1'b0;
      hit_ahead     <= 1'b0;
      hit_empty     <= 1'b0;
      hit_room      <= 1'b0;
      hit_idle      <= 1'b0;
      hit_words     <= '0;
      crc_word_good <= 1'b0;
      crc_half      <= '0;
    end else if (check_cycle) begin
      hit_sof       <= previous[7:0] == SOF && previous_free;
      hit_hcrc      <= (previous_part ^ current_param) == current[63:48];
      hit_allowed   <= previous[15:12] == 4'h0 && previous[31:28] == 4'h0 &&
                       frame_allowed(ftype, len, HOST_END);
      hit_ack       <= ftype == FT_ACK;
      hit_nak       <= ftype == FT_NAK;
      hit_in_order  <= seq == expected;
      hit_ahead     <= seq_distance < 12'd2048;
      hit_empty     <= len == 16'd0;
      hit_room      <= room >= (RX_BUFFER_LOG2 + 1)'(needed + 10'd2);
      hit_idle      <= previous == 64'h0;
      hit_words     <= needed;
      crc_word_good <= current == crc_word(crc);
      crc_half      <= crc_step;
    end

  // frame states
  typedef enum logic [1:0] {
    F_HUNT,
    F_PAYLOAD,
    F_CRC,
    F_SKIP
  } framer_state_e;

  framer_state_e state;
  logic [9:0]    remaining;
  logic [11:0]   taking_seq;
  logic [63:0]   held;
  logic          second_pending;
  logic          second_last;

  logic header_good;
  assign header_good = hit_sof && hit_hcrc && hit_allowed;

  assign reserve  = word_valid && state == F_HUNT && header_good && !hit_ack && !hit_nak &&
                    hit_in_order && hit_room;
  assign reserved = hit_words + 10'd2;

  // The change to the room is registered first. The reservation lands a
  // cycle late, which is safe because the pair checked in that cycle holds the
  // frame's own second word and cannot start a header.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room       <= (RX_BUFFER_LOG2 + 1)'(BUFFER_DEPTH);
      room_taken <= '0;
      room_given <= '0;
    end else begin
      room_taken <= reserve ? (RX_BUFFER_LOG2 + 1)'(reserved) : '0;
      room_given <= credit_valid ? credit_words : '0;
      room       <= room + room_given - room_taken;
    end

  // The word that arrives with word_valid becomes current at the edge that acts
  // on the pair checks. A word is free when it may start a header, so every
  // word taken as part of a frame is marked as it arrives.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= F_HUNT;
      remaining      <= '0;
      expected       <= '0;
      taking_seq     <= '0;
      crc            <= '0;
      held           <= '0;
      second_pending <= 1'b0;
      second_last    <= 1'b0;
      current_free   <= 1'b0;
      previous_free  <= 1'b0;
      buffer_valid   <= 1'b0;
      buffer_data    <= '0;
      event_valid    <= 1'b0;
      event_data     <= '0;
    end else begin
      buffer_valid <= 1'b0;
      event_valid  <= 1'b0;

      // second header word, one cycle after the first
      if (second_pending) begin
        second_pending <= 1'b0;
        buffer_valid   <= 1'b1;
        buffer_data    <= {second_last, second_last, 1'b0, previous};
      end

      if (word_valid) begin
        previous_free <= current_free;
        current_free  <= 1'b1;

        case (state)
          F_HUNT: begin
            if (header_good && (hit_ack || hit_nak)) begin
              event_valid   <= 1'b1;
              event_data    <= '{kind: hit_nak ? EV_NAK_RECEIVED : EV_ACK_RECEIVED, value: seq};
              previous_free <= 1'b0;
            end else if (header_good && hit_in_order) begin
              previous_free <= 1'b0;
              remaining     <= hit_words;
              crc           <= 32'hFFFF_FFFF;
              taking_seq    <= seq;
              if (hit_room) begin
                buffer_valid   <= 1'b1;
                buffer_data    <= {2'b00, 1'b1, previous};
                second_pending <= 1'b1;
                second_last    <= hit_empty;
                if (hit_empty) begin
                  expected    <= expected + 12'd1;
                  event_valid <= 1'b1;
                  event_data  <= '{kind: EV_ACCEPT, value: seq};
                end else begin
                  current_free <= 1'b0;
                  state        <= F_PAYLOAD;
                end
              end else begin
                event_valid <= 1'b1;
                event_data  <= '{kind: EV_NAK_REQUEST, value: 12'(NAK_NO_ROOM)};
                if (!hit_empty) begin
                  current_free <= 1'b0;
                  remaining    <= hit_words + 10'd1;
                  state        <= F_SKIP;
                end
              end
            end else if (header_good) begin
              event_valid <= 1'b1;
              event_data  <= hit_ahead ? '{kind: EV_NAK_REQUEST, value: 12'(NAK_SEQ_GAP)}
                                       : '{kind: EV_DUPLICATE, value: seq};
            end else if (hit_sof && !hit_hcrc) begin
              event_valid <= 1'b1;
              event_data  <= '{kind: EV_HEADER_ERROR, value: '0};
            end
          end

          // current is the next payload word, and the last one waits for the crc
          F_PAYLOAD: begin
            current_free <= 1'b0;
            remaining    <= remaining - 10'd1;
            crc          <= crc_step;
            if (remaining == 10'd1) begin
              held  <= current;
              state <= F_CRC;
            end else begin
              buffer_valid <= 1'b1;
              buffer_data  <= {3'b000, current};
            end
          end

          F_CRC: begin
            buffer_valid <= 1'b1;
            buffer_data  <= {crc_word_good, 2'b10, held};
            event_valid  <= 1'b1;
            state        <= F_HUNT;
            if (crc_word_good) begin
              expected   <= expected + 12'd1;
              event_data <= '{kind: EV_ACCEPT, value: taking_seq};
            end else begin
              event_data <= '{kind: EV_NAK_REQUEST, value: 12'(NAK_PAYLOAD_CRC)};
            end
          end

          F_SKIP: begin
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) state <= F_HUNT;
            else                    current_free <= 1'b0;
          end
        endcase
      end
    end

  // alignment evidence
  // The word leaving the pair is stray when it is not idle, not part of a
  // frame the receiver took or skipped, and not within the span of a good
  // header that was hunted through (a duplicate or a frame ahead).
  logic [9:0] explained;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      explained   <= '0;
      header_seen <= 1'b0;
      stray_word  <= 1'b0;
    end else begin
      header_seen <= 1'b0;
      stray_word  <= 1'b0;
      if (word_valid) begin
        header_seen <= header_good;
        stray_word  <= previous_free && !hit_idle && !header_good && explained == 0;
        if (state == F_HUNT && header_good && !hit_ack && !hit_nak && !hit_in_order)
          explained <= hit_empty ? 10'd1 : hit_words + 10'd2;
        else if (explained != 0)
          explained <= explained - 10'd1;
      end
    end

endmodule
