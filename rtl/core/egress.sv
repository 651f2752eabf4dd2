module egress
  import timaru_pkg::*;
  import transport_front_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // link
  output logic           tx_valid,
  input  logic           tx_ready,
  output logic [63:0]    tx_data,
  output logic           tx_sof,
  output logic           tx_eof,
  input  logic           link_up,
  input  logic           link_down,

  // tag engine
  input  logic           tag_out_valid,
  output logic           tag_out_ready,
  input  tag_out_t       tag_out,
  output logic           egress_done_valid,
  input  logic           egress_done_ready,
  output egress_done_t   egress_done,
  output logic           post_done,
  output qid_t           post_qid,

  // frames from the ingress
  input  logic           reply_valid,
  output logic           reply_ready,
  input  reply_t         reply,

  // queue manager
  output logic           queue_valid,
  output queue_request_t queue_request,
  input  logic           queue_done,
  // only the queue's pointers are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  queue_result_t  queue_result,
  /* verilator lint_on UNUSEDSIGNAL */
  output cq_entry_t      post_entry,
  output logic [9:0]     cq_read_address,
  input  cq_entry_t      cq_read_data,

  // sdram port 1
  output logic           sdram_req_valid,
  input  logic           sdram_req_ready,
  output logic [7:0]     sdram_req_slot,
  output logic [2:0]     sdram_req_burst,
  input  logic           sdram_rd_valid,
  output logic           sdram_rd_ready,
  input  logic [63:0]    sdram_rd_data,

  // counters
  output logic           frame_sent,
  output logic [3:0]     sent_type
);

  typedef enum logic [3:0] {
    E_IDLE,
    E_POST,
    E_HEADER0,
    E_HEADER1,
    E_RESPONSE0,
    E_RESPONSE1,
    E_VALUE,
    E_PAGE,
    E_PAGE_CHECK,
    E_EGRESS_DONE,
    E_STATE_READ,
    E_STATE_WORD,
    E_RESEND_READ,
    E_RESEND_NEXT,
    E_RESEND_LOAD
  } egress_state_e;

  typedef enum logic [2:0] {
    K_PLAIN,
    K_RESPONSE,
    K_VALUE,
    K_PAGE,
    K_QUEUE_STATE
  } body_e;

  egress_state_e state;
  body_e         body;

  // output stage, emptied while the link is down
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_eof;
  logic        send;
  logic        emit;
  logic        emit_ready;

  skid_buffer #(.WIDTH(66)) u_tx_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (link_down || !link_up),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   ({out_eof, out_sof, out_data}),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_eof, tx_sof, tx_data})
  );

  // a frame that is not sent still runs through, so its reads and events complete
  assign emit_ready = !send || out_ready;
  assign out_valid  = emit && send;
  assign frame_sent = out_valid && out_ready && out_eof;

  // frame fields
  logic [3:0]  head_type;
  logic [15:0] head_len;
  logic [7:0]  head_qid;
  tag_t        head_tag;
  logic [47:0] head_param;
  logic [31:0] value;
  qid_t        event_qid;
  tag_t        event_tag;
  slot_t       event_slot;
  logic [7:0]  event_opcode;
  logic [7:0]  event_status;
  logic [31:0] event_crc;
  cq_entry_t   entry;
  ring_ptr_t   entry_pointer;
  logic        resending;
  logic        prefer_reply;

  assign sent_type = head_type;

  // link up, QUEUE STATE and resend
  logic       running;
  logic       link_up_q;
  logic       link_rise;
  logic       resync_pending;
  logic       resync_due;
  qid_t       queue_index;
  ring_ptr_t  resend_pointer;
  ring_ptr_t  resend_end;
  ring_ptr_t  snapshot_head [NUM_QUEUES];
  ring_ptr_t  snapshot_tail [NUM_QUEUES];
  logic [63:0] state_word;

  // a rise seen while idle starts QUEUE STATE at once, ahead of any waiting frame
  assign link_rise  = link_up && !link_up_q;
  assign resync_due = resync_pending || link_rise;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running        <= 1'b0;
      link_up_q      <= 1'b0;
      resync_pending <= 1'b0;
    end else begin
      running   <= 1'b1;
      link_up_q <= link_up;
      if (!link_up || state == E_IDLE) resync_pending <= 1'b0;
      else if (link_rise)              resync_pending <= 1'b1;
    end

  // page reader
  logic [3:0]  request_count;
  logic [8:0]  word_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        page_word;

  transport_front_crc32c u_crc (.crc(crc), .data(sdram_rd_data), .next(crc_next));

  assign sdram_req_valid = body == K_PAGE && state inside {E_HEADER0, E_HEADER1, E_PAGE} && request_count != 4'd8;
  assign sdram_req_slot  = head_tag;
  assign sdram_req_burst = request_count[2:0];
  assign sdram_rd_ready  = state == E_PAGE && emit_ready;
  assign page_word       = state == E_PAGE && sdram_rd_valid && emit_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_count <= '0;
      word_count    <= '0;
      crc           <= '1;
    end else if (state == E_IDLE) begin
      request_count <= '0;
      word_count    <= '0;
      crc           <= '1;
    end else begin
      if (sdram_req_valid && sdram_req_ready) request_count <= request_count + 1'b1;
      if (page_word) begin
        word_count <= word_count + 1'b1;
        crc        <= crc_next;
      end
    end

  // words
  always_comb begin
    emit     = 1'b0;
    out_sof  = 1'b0;
    out_eof  = 1'b0;
    out_data = '0;
    case (state)
      E_HEADER0: begin
        emit     = 1'b1;
        out_sof  = 1'b1;
        out_data = {head_tag, head_qid, head_len, 16'd0, 4'd0, head_type, SOF};
      end
      E_HEADER1: begin
        emit     = 1'b1;
        out_eof  = body == K_PLAIN;
        out_data = {16'd0, head_param};
      end
      E_RESPONSE0: begin
        emit     = 1'b1;
        out_data = {16'd0, entry.opcode, 2'd0, entry.sq_head, 2'd0, entry_pointer,
                    3'd0, entry.sq_slot, entry.status, entry.tag};
      end
      E_RESPONSE1: begin
        emit     = 1'b1;
        out_eof  = 1'b1;
        out_data = {32'd0, entry.crc};
      end
      E_VALUE: begin
        emit     = 1'b1;
        out_eof  = 1'b1;
        out_data = {32'd0, value};
      end
      E_PAGE: begin
        emit     = sdram_rd_valid;
        out_eof  = word_count == 9'd511;
        out_data = sdram_rd_data;
      end
      E_STATE_WORD: begin
        emit     = 1'b1;
        out_eof  = queue_index == 5'd31;
        out_data = state_word;
      end
      default: ;
    endcase
  end

  // frame sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= E_IDLE;
      body           <= K_PLAIN;
      send           <= 1'b0;
      head_type      <= '0;
      head_len       <= '0;
      head_qid       <= '0;
      head_tag       <= '0;
      head_param     <= '0;
      value          <= '0;
      event_qid      <= '0;
      event_tag      <= '0;
      event_slot     <= '0;
      event_opcode   <= '0;
      event_status   <= '0;
      event_crc      <= '0;
      entry          <= '0;
      entry_pointer  <= '0;
      resending      <= 1'b0;
      prefer_reply   <= 1'b0;
      queue_index    <= '0;
      resend_pointer <= '0;
      resend_end     <= '0;
      state_word     <= '0;
    end else begin
      if (link_down || !link_up) send <= 1'b0;

      case (state)
        E_IDLE: begin
          head_param <= '0;
          resending  <= 1'b0;
          if (resync_due) begin
            send        <= link_up;
            head_type   <= FT_QUEUE_STATE;
            head_len    <= 16'd256;
            head_qid    <= '0;
            head_tag    <= '0;
            body        <= K_QUEUE_STATE;
            queue_index <= '0;
            state       <= E_HEADER0;
          end else if (reply_ready) begin
            send         <= link_up;
            prefer_reply <= 1'b0;
            head_type    <= reply.ftype;
            head_len     <= reply.has_value ? 16'd8 : 16'd0;
            head_qid     <= reply.qid;
            head_tag     <= reply.tag;
            head_param   <= reply.param;
            value        <= reply.value;
            body         <= reply.has_value ? K_VALUE : K_PLAIN;
            state        <= E_HEADER0;
          end else if (tag_out_valid && tag_out_ready) begin
            send         <= link_up;
            prefer_reply <= 1'b1;
            event_qid    <= tag_out.qid;
            event_tag    <= tag_out.tag;
            event_slot   <= tag_out.sq_slot;
            event_opcode <= tag_out.opcode;
            event_status <= tag_out.status;
            event_crc    <= tag_out.crc;
            head_qid     <= {3'd0, tag_out.qid};
            head_tag     <= tag_out.tag;
            case (tag_out.kind)
              TO_RTT: begin
                head_type <= FT_RTT;
                head_len  <= 16'd0;
                body      <= K_PLAIN;
                state     <= E_HEADER0;
              end
              // a page dropped with the link is not read, so the queue drains fast
              TO_DATA_IN: begin
                head_type <= FT_DATA_IN;
                head_len  <= 16'(PAGE_BYTES);
                body      <= K_PAGE;
                state     <= link_up && !link_down ? E_HEADER0 : E_EGRESS_DONE;
              end
              default: begin
                head_type <= FT_RESPONSE;
                head_len  <= 16'd16;
                body      <= K_RESPONSE;
                state     <= E_POST;
              end
            endcase
          end
        end

        // the entry is in the ring before its RESPONSE leaves
        E_POST:
          if (queue_done) begin
            entry         <= post_entry;
            entry.sq_head <= queue_result.prior.sq_head;
            entry_pointer <= queue_result.prior.cq_tail;
            state         <= E_HEADER0;
          end

        E_HEADER0:
          if (emit_ready) state <= E_HEADER1;

        E_HEADER1:
          if (emit_ready)
            case (body)
              K_PLAIN:       state <= resending ? E_RESEND_NEXT : E_IDLE;
              K_RESPONSE:    state <= E_RESPONSE0;
              K_VALUE:       state <= E_VALUE;
              K_PAGE:        state <= E_PAGE;
              default:       state <= E_STATE_READ;
            endcase

        E_RESPONSE0:
          if (emit_ready) state <= E_RESPONSE1;

        E_RESPONSE1, E_VALUE:
          if (emit_ready) state <= resending ? E_RESEND_NEXT : E_IDLE;

        E_PAGE:
          if (page_word && word_count == 9'd511) state <= E_PAGE_CHECK;

        // a page is done only once its last word has left for the link layer
        E_PAGE_CHECK:
          if (!send || !tx_valid) state <= E_EGRESS_DONE;

        E_EGRESS_DONE:
          if (egress_done_ready) state <= E_IDLE;

        // QUEUE STATE, then every unconsumed CQ entry again in ring order
        E_STATE_READ:
          if (queue_done) begin
            state_word <= {16'd0,
                           2'd0, queue_result.prior.open_tags,
                           2'd0, queue_result.prior.cq_head,
                           2'd0, queue_result.prior.cq_tail,
                           2'd0, queue_result.prior.sq_head,
                           2'd0, queue_result.prior.sq_tail,
                           2'd0, queue_result.prior.sq_write};
            state      <= E_STATE_WORD;
          end

        E_STATE_WORD:
          if (emit_ready) begin
            queue_index <= queue_index + 1'b1;
            state       <= queue_index == 5'd31 ? E_RESEND_READ : E_STATE_READ;
          end

        E_RESEND_READ: begin
          resend_pointer <= snapshot_head[queue_index];
          resend_end     <= snapshot_tail[queue_index];
          state          <= E_RESEND_NEXT;
        end

        E_RESEND_NEXT:
          if (resend_pointer != resend_end) state <= E_RESEND_LOAD;
          else begin
            queue_index <= queue_index + 1'b1;
            state       <= queue_index == 5'd31 ? E_IDLE : E_RESEND_READ;
          end

        E_RESEND_LOAD: begin
          entry          <= cq_read_data;
          entry_pointer  <= resend_pointer;
          resend_pointer <= resend_pointer + 1'b1;
          head_type      <= FT_RESPONSE;
          head_len       <= 16'd16;
          head_qid       <= {3'd0, queue_index};
          head_tag       <= cq_read_data.tag;
          body           <= K_RESPONSE;
          resending      <= 1'b1;
          state          <= E_HEADER0;
        end

        default: state <= E_IDLE;
      endcase
    end

  // the resend covers the CQ entries of the snapshot, whatever DOORBELLs come meanwhile
  always_ff @(posedge clk)
    if (state == E_STATE_READ && queue_done) begin
      snapshot_head[queue_index] <= queue_result.prior.cq_head;
      snapshot_tail[queue_index] <= queue_result.prior.cq_tail;
    end

  // A reply waits for the link. Replies of frames taken before a loss never reach this point.
  assign reply_ready   = state == E_IDLE && !resync_due && reply_valid && link_up && (prefer_reply || !tag_out_valid);
  assign tag_out_ready = state == E_IDLE && !resync_due && !reply_ready && running;

  // queue manager
  always_comb begin
    queue_valid       = state inside {E_POST, E_STATE_READ};
    queue_request     = '0;
    queue_request.op  = state == E_POST ? QOP_POST : QOP_PEEK;
    queue_request.qid = state == E_POST ? event_qid : queue_index;

    post_entry         = '0;
    post_entry.tag     = event_tag;
    post_entry.status  = event_status;
    post_entry.sq_slot = event_slot;
    post_entry.opcode  = event_opcode;
    post_entry.crc     = event_crc;

    cq_read_address = {queue_index, resend_pointer[4:0]};
  end

  // the tag engine's event ports see registers only
  logic crc_match;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      post_done <= 1'b0;
      post_qid  <= '0;
      crc_match <= 1'b0;
    end else begin
      post_done <= state == E_POST && queue_done;
      post_qid  <= event_qid;
      if (state == E_PAGE_CHECK)        crc_match <= ~crc == event_crc;
      else if (state != E_EGRESS_DONE) crc_match <= 1'b0;
    end

  assign egress_done_valid  = state == E_EGRESS_DONE;
  assign egress_done.tag    = head_tag;
  assign egress_done.crc_ok = crc_match;

endmodule
