module link_retry
  import timaru_pkg::*;
  import link_pkg::*;
#(
  parameter int CORE_MHZ    = 80,
  parameter int FIFO_DEPTH  = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_sof,
  input  logic        tx_eof,

  input  logic        peer_valid,
  input  logic        peer_nak,
  input  logic [11:0] peer_ackseq,

  input  logic        control_request,
  input  logic        control_nak,
  input  logic [11:0] control_ackseq,
  input  logic [7:0]  control_reason,
  output logic        control_taken,
  output logic        control_taken_nak,

  output logic        out_valid,
  output logic [64:0] out_data,
  input  logic [$clog2(FIFO_DEPTH):0] out_level,

  output logic        nak_received,
  output logic        replay_started
);

  localparam int BUFFER_WORDS  = 1 << RETRY_ADDR_BITS;
  localparam int MAX_FRAMES    = (1 << RETRY_SEQ_BITS) - 1;
  localparam int REPLAY_CYCLES = 50 * CORE_MHZ;

  typedef logic [RETRY_ADDR_BITS:0] pointer_t;

  // frame store and frame start table
  logic [63:0]                  buffer [BUFFER_WORDS];
  logic [RETRY_ADDR_BITS-1:0]   starts [1 << RETRY_SEQ_BITS];

  logic                         buffer_write;
  logic [RETRY_ADDR_BITS-1:0]   buffer_write_address;
  logic [63:0]                  buffer_write_data;
  logic                         buffer_read;
  logic [RETRY_ADDR_BITS-1:0]   buffer_read_address;
  logic [63:0]                  buffer_read_data;

  logic                         start_write;
  logic [RETRY_SEQ_BITS-1:0]    start_write_index;
  logic [RETRY_ADDR_BITS-1:0]   start_write_data;
  logic                         start_read;
  logic [RETRY_SEQ_BITS-1:0]    start_read_index;
  logic [RETRY_ADDR_BITS-1:0]   start_read_data;

  always_ff @(posedge clk)
    if (buffer_write) buffer[buffer_write_address] <= buffer_write_data;

  always_ff @(posedge clk)
    if (buffer_read) buffer_read_data <= buffer[buffer_read_address];

  always_ff @(posedge clk)
    if (start_write) starts[start_write_index] <= start_write_data;

  always_ff @(posedge clk)
    if (start_read) start_read_data <= starts[start_read_index];

  // pointers
  // Frames from tail to commit are stored and not yet acknowledged, and frames
  // from send to next are stored and not yet sent. Sent frames run from tail to
  // sent_end, which only moves forward.
  pointer_t    write_pointer, commit_pointer, tail_pointer, read_pointer;
  logic [11:0] next_seq, tail_seq, send_seq, sent_end;
  logic [11:0] outstanding, stored;
  pointer_t    used;

  assign used        = write_pointer - tail_pointer;
  assign outstanding = sent_end - tail_seq;
  assign stored      = next_seq - tail_seq;

  // store side
  typedef enum logic [1:0] {
    W_IDLE,
    W_HEADER,
    W_PAYLOAD,
    W_CRC
  } store_state_e;

  store_state_e store_state;
  logic [15:0]  header_part;
  logic [31:0]  payload_crc;
  logic         store_room;
  logic         take;
  logic [63:0]  word0;

  // registered, and a cycle old, so one word and one frame are kept spare
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) store_room <= 1'b0;
    else        store_room <= used < pointer_t'(BUFFER_WORDS - MAX_FRAME_WORDS) &&
                              stored < 12'(MAX_FRAMES - 1);

  assign tx_ready = link_up && (store_state == W_IDLE ? store_room : store_state != W_CRC);
  assign take     = tx_valid && tx_ready;
  assign word0    = {tx_data[63:32], 4'h0, next_seq, tx_data[15:0]};

  always_comb begin
    buffer_write         = 1'b0;
    buffer_write_address = write_pointer[RETRY_ADDR_BITS-1:0];
    buffer_write_data    = tx_data;
    start_write          = 1'b0;
    start_write_index    = next_seq[RETRY_SEQ_BITS-1:0];
    start_write_data     = write_pointer[RETRY_ADDR_BITS-1:0];
    case (store_state)
      W_IDLE: begin
        buffer_write      = take && tx_sof;
        buffer_write_data = word0;
        start_write       = take && tx_sof;
      end
      W_HEADER: begin
        buffer_write      = take;
        buffer_write_data = {header_part ^ hcrc_param_part(tx_data[47:0]), tx_data[47:0]};
      end
      W_PAYLOAD: buffer_write = take;
      W_CRC: begin
        buffer_write      = 1'b1;
        buffer_write_data = crc_word(payload_crc);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_state    <= W_IDLE;
      write_pointer  <= '0;
      commit_pointer <= '0;
      next_seq       <= '0;
      header_part    <= '0;
      payload_crc    <= '0;
    end else begin
      if (buffer_write) write_pointer <= write_pointer + 1'b1;
      case (store_state)
        W_IDLE:
          if (take && tx_sof) begin
            header_part <= hcrc_word0_part(word0);
            store_state <= W_HEADER;
          end
        W_HEADER:
          if (take) begin
            payload_crc <= 32'hFFFF_FFFF;
            if (tx_eof) begin
              commit_pointer <= write_pointer + 1'b1;
              next_seq       <= next_seq + 12'd1;
              store_state    <= W_IDLE;
            end else begin
              store_state <= W_PAYLOAD;
            end
          end
        W_PAYLOAD:
          if (take) begin
            payload_crc <= crc32_word_fast(payload_crc, tx_data);
            if (tx_eof) store_state <= W_CRC;
          end
        W_CRC: begin
          commit_pointer <= write_pointer + 1'b1;
          next_seq       <= next_seq + 12'd1;
          store_state    <= W_IDLE;
        end
      endcase
    end

  // acknowledgements from the peer
  // An ACK or NAK is taken if its ACKSEQ lies between the frame before the
  // oldest unacknowledged one and the last frame sent. The latest one waits
  // until the sender is between frames, because the tail must not pass a frame
  // that is being read.
  logic        ack_pending, ack_pending_nak;
  logic [11:0] ack_pending_seq;
  logic        peer_in_range;

  assign peer_in_range = 12'(peer_ackseq - tail_seq + 12'd1) <= outstanding;

  // send side
  typedef enum logic [2:0] {
    S_IDLE,
    S_ACK_LOOKUP,
    S_ACK_DISTANCE,
    S_ACK_APPLY,
    S_CONTROL0,
    S_CONTROL1,
    S_FRAME
  } send_state_e;

  send_state_e send_state;
  logic        replay_pending;
  logic [12:0] replay_timer;
  logic [11:0] new_tail_seq;
  logic        control_is_nak;
  logic [11:0] control_seq;
  logic [7:0]  control_why;
  logic [9:0]  to_issue, to_write;
  logic        first_word, issued, read_valid;
  logic [63:0] read_word;
  logic        credit;
  logic [63:0] control_word0, control_word1;
  logic [47:0] control_param;
  logic [11:0] advance, send_offset;
  pointer_t    lookup_pointer;
  logic [RETRY_ADDR_BITS-1:0] lookup_distance;
  logic [RETRY_ADDR_BITS-1:0] lookup_start;

  // Reads in flight and registered words count against the fifo space. The
  // credit is registered, so it is a cycle old and keeps two words spare.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) credit <= 1'b0;
    else        credit <= 6'(out_level) + 6'(issued) + 6'(read_valid) + 6'(out_valid) + 6'(buffer_read) <
                          6'(FIFO_DEPTH - 2);

  // the block ram's output goes through a register before any logic
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word  <= '0;
    end else begin
      read_valid <= issued;
      if (issued) read_word <= buffer_read_data;
    end

  // control frames; the kind is chosen a cycle before control_taken, and
  // control_taken_nak reports it with control_taken
  assign control_taken_nak = control_is_nak;
  assign control_word0 = header_word0(control_is_nak ? FT_NAK : FT_ACK, control_seq, '0, '0, '0);
  assign control_param = {40'h0, control_is_nak ? control_why : 8'h00};
  assign control_word1 = header_word1(control_param,
                                      hcrc_word0_part(control_word0) ^ hcrc_param_part(control_param));

  // tail update
  assign advance     = new_tail_seq - tail_seq;
  assign send_offset = send_seq - tail_seq;

  // The table holds addresses without the wrap bit. The new tail lies at most
  // one buffer behind the write pointer, which gives the wrap bit back.
  assign lookup_distance = write_pointer[RETRY_ADDR_BITS-1:0] - lookup_start;
  assign lookup_pointer  = new_tail_seq == next_seq ? commit_pointer
                                                    : write_pointer - pointer_t'(lookup_distance);

  always_comb begin
    buffer_read         = send_state == S_FRAME && to_issue != 0 && credit;
    buffer_read_address = read_pointer[RETRY_ADDR_BITS-1:0];
    start_read          = send_state == S_IDLE && ack_pending;
    start_read_index    = 10'(ack_pending_seq + 12'd1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      send_state      <= S_IDLE;
      read_pointer    <= '0;
      tail_pointer    <= '0;
      tail_seq        <= '0;
      send_seq        <= '0;
      sent_end        <= '0;
      ack_pending     <= 1'b0;
      ack_pending_nak <= 1'b0;
      ack_pending_seq <= '0;
      replay_pending  <= 1'b0;
      replay_timer    <= '0;
      new_tail_seq    <= '0;
      lookup_start    <= '0;
      control_is_nak  <= 1'b0;
      control_seq     <= '0;
      control_why     <= '0;
      control_taken   <= 1'b0;
      to_issue        <= '0;
      to_write        <= '0;
      first_word      <= 1'b0;
      issued          <= 1'b0;
      out_valid       <= 1'b0;
      out_data        <= '0;
      nak_received    <= 1'b0;
      replay_started  <= 1'b0;
    end else begin
      control_taken  <= 1'b0;
      out_valid      <= 1'b0;
      nak_received   <= 1'b0;
      replay_started <= 1'b0;
      issued         <= buffer_read;

      // latest acknowledgement in range
      if (peer_valid && peer_in_range) begin
        ack_pending     <= 1'b1;
        ack_pending_seq <= peer_ackseq;
        if (peer_nak) begin
          ack_pending_nak <= 1'b1;
          nak_received    <= 1'b1;
        end
      end

      // replay timer runs while sent frames wait for acknowledgement
      if (outstanding == 0)                        replay_timer   <= '0;
      else if (replay_timer != 13'(REPLAY_CYCLES)) replay_timer   <= replay_timer + 13'd1;
      if (replay_timer == 13'(REPLAY_CYCLES - 1))  replay_pending <= 1'b1;

      case (send_state)
        S_IDLE:
          if (ack_pending) begin
            new_tail_seq <= ack_pending_seq + 12'd1;
            send_state   <= S_ACK_LOOKUP;
          end else if (replay_pending) begin
            replay_pending <= 1'b0;
            replay_timer   <= '0;
            replay_started <= outstanding != 0;
            read_pointer   <= tail_pointer;
            send_seq       <= tail_seq;
          end else if (link_up && control_request) begin
            control_is_nak <= control_nak;
            control_seq    <= control_ackseq;
            control_why    <= control_reason;
            control_taken  <= 1'b1;
            send_state     <= S_CONTROL0;
          end else if (link_up && send_seq != next_seq) begin
            to_issue   <= 10'd2;
            to_write   <= 10'd2;
            first_word <= 1'b1;
            send_state <= S_FRAME;
          end

        // the start table has one cycle of latency, and its output is
        // registered before the arithmetic
        S_ACK_LOOKUP: send_state <= S_ACK_DISTANCE;

        S_ACK_DISTANCE: begin
          lookup_start <= start_read_data;
          send_state   <= S_ACK_APPLY;
        end

        S_ACK_APPLY: begin
          ack_pending     <= (peer_valid && peer_in_range) ||
                             ack_pending_seq + 12'd1 != new_tail_seq;
          ack_pending_nak <= peer_valid && peer_in_range && peer_nak;
          send_state      <= S_IDLE;
          if (advance != 0) begin
            tail_seq     <= new_tail_seq;
            tail_pointer <= lookup_pointer;
            replay_timer <= '0;
            if (send_offset < advance) begin
              send_seq     <= new_tail_seq;
              read_pointer <= lookup_pointer;
            end
          end
          if (ack_pending_nak) replay_pending <= 1'b1;
        end

        S_CONTROL0:
          if (credit) begin
            out_valid  <= 1'b1;
            out_data   <= {1'b1, control_word0};
            send_state <= S_CONTROL1;
          end

        S_CONTROL1:
          if (credit) begin
            out_valid  <= 1'b1;
            out_data   <= {1'b0, control_word1};
            send_state <= S_IDLE;
          end

        S_FRAME: begin
          if (buffer_read) begin
            read_pointer <= read_pointer + 1'b1;
            to_issue     <= to_issue - 10'd1;
          end
          if (read_valid) begin
            first_word <= 1'b0;
            out_valid  <= 1'b1;
            out_data   <= {to_write != 10'd1 || first_word, read_word};
            to_write   <= to_write - 10'd1;
            if (first_word) begin
              to_issue <= to_issue - 10'(buffer_read) + 10'(read_word[47:35]) + 10'(read_word[47:32] != 0);
              to_write <= 10'd1 + 10'(read_word[47:35]) + 10'(read_word[47:32] != 0);
            end else if (to_write == 10'd1) begin
              send_seq   <= send_seq + 12'd1;
              send_state <= S_IDLE;
              if (send_seq == sent_end) sent_end <= sent_end + 12'd1;
            end
          end
        end

        default: send_state <= S_IDLE;
      endcase
    end

endmodule
