module ingress
  import timaru_pkg::*;
  import transport_front_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // link
  input  logic           rx_valid,
  output logic           rx_ready,
  input  logic [63:0]    rx_data,
  input  logic           rx_sof,
  input  logic           rx_eof,
  input  logic           rx_good,
  input  logic           link_down,

  // queue manager
  output logic           queue_valid,
  output queue_request_t queue_request,
  input  logic           queue_done,
  // the fetch flags of the shared result are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  queue_result_t  queue_result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           sq_write_enable,
  output logic [12:0]    sq_write_address,
  output logic [63:0]    sq_write_data,

  // tag engine
  output logic           submit_valid,
  input  logic           submit_ready,
  output submit_t        submit,
  input  logic           submit_resp_valid,
  input  logic           submit_resp_open,
  output logic           data_rx_valid,
  input  logic           data_rx_ready,
  output data_rx_t       data_rx,
  input  logic [255:0]   expect_data,
  output logic           tm_req_valid,
  input  logic           tm_req_ready,
  output tm_req_t        tm_req,
  input  logic           tm_resp_valid,
  input  logic [7:0]     tm_resp_code,

  // registers
  output logic           reg_req_valid,
  input  logic           reg_req_ready,
  output reg_req_t       reg_req,
  input  logic           reg_resp_valid,
  output logic           reg_resp_ready,
  input  reg_resp_t      reg_resp,

  // sdram port 0
  output logic           sdram_req_valid,
  input  logic           sdram_req_ready,
  output logic [7:0]     sdram_req_slot,
  output logic [2:0]     sdram_req_burst,
  output logic           sdram_wr_valid,
  input  logic           sdram_wr_ready,
  output logic [63:0]    sdram_wr_data,
  input  logic           sdram_wr_ack,

  // frames for the egress
  output logic           reply_valid,
  input  logic           reply_ready,
  output reply_t         reply,
  output logic           reply_lost,

  // counters
  output logic           frame_taken,
  output logic [3:0]     frame_type
);

  typedef enum logic [4:0] {
    I_HEADER,
    I_PARAM,
    I_COMMAND_BODY,
    I_REGISTER_BODY,
    I_DATA_START,
    I_DATA_BODY,
    I_DATA_END,
    I_SKIP,
    I_PAD,
    I_DISPATCH,
    I_COMMAND_CHECK,
    I_COMMAND_COPY,
    I_SUBMIT,
    I_SUBMIT_WAIT,
    I_OPEN,
    I_DOORBELL_CHECK,
    I_UNWRITTEN_VOID,
    I_UNWRITTEN_REPLY,
    I_DOORBELL,
    I_DATA_ACK,
    I_DATA_RX,
    I_DATA_CLEAR,
    I_TM_REQ,
    I_TM_WAIT,
    I_REG_REQ,
    I_REG_WAIT,
    I_REG_ANSWER,
    I_REPLY
  } ingress_state_e;

  ingress_state_e state;

  // input stage
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic        in_good;
  logic        take_word;
  logic        running;
  logic        skid_ready;

  // no word is taken while in reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  // frames taken before a loss
  // A frame whose last word the link layer has handed over was taken and
  // takes effect, even when the loss finds it still in the skid buffer. The
  // skid is emptied only of words after the last frame end it holds, and no
  // word is taken from the link layer until then.
  logic [1:0] ends_held;
  logic       draining;
  logic       cut;

  assign cut      = (link_down || draining) && ends_held == '0;
  assign rx_ready = skid_ready && running && !draining && !link_down;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ends_held <= '0;
      draining  <= 1'b0;
    end else begin
      ends_held <= ends_held + 2'(rx_valid && rx_ready && rx_eof) - 2'(take_word && in_eof);
      draining  <= (link_down || draining) && !cut;
    end

  skid_buffer #(.WIDTH(67)) u_rx_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (cut),
    .in_valid  (rx_valid && running),
    .in_ready  (skid_ready),
    .in_data   ({rx_good, rx_eof, rx_sof, rx_data}),
    .out_valid (in_valid),
    .out_ready (in_ready),
    .out_data  ({in_good, in_eof, in_sof, in_data})
  );

  assign take_word = in_valid && in_ready && !(draining && ends_held == '0);

  // header fields
  logic [3:0]  head_type;
  logic [15:0] head_seq;
  logic [7:0]  head_qid;
  tag_t        head_tag;
  logic [31:0] head_param;
  logic        bad_queue;
  logic        queue_type;

  assign bad_queue  = head_qid[7:5] != 3'd0;
  assign queue_type = head_type == FT_COMMAND || head_type == FT_DOORBELL ||
                      head_type == FT_DATA_OUT || head_type == FT_TASK_MGMT;

  // command entry, held until the checks have passed
  logic [63:0] command_buffer [8];
  logic [7:0]  command_opcode;
  logic [31:0] command_address;
  logic [2:0]  word_index;
  logic [2:0]  copy_index;
  slot_t       command_slot;
  logic        cq_refused;
  logic        opened;

  always_ff @(posedge clk)
    if (state == I_COMMAND_BODY && take_word) command_buffer[word_index] <= in_data;

  always_ff @(posedge clk)
    if (state == I_COMMAND_BODY && take_word && word_index == 3'd0) begin
      command_opcode  <= in_data[7:0];
      command_address <= in_data[63:32];
    end

  // queue of each opened tag, for the DATA OUT queue check
  logic [4:0] tag_queue [NUM_TAGS];
  logic [4:0] tag_queue_q;

  always_ff @(posedge clk)
    if (state == I_OPEN && queue_done && opened) tag_queue[head_tag] <= head_qid[4:0];

  always_ff @(posedge clk) tag_queue_q <= tag_queue[head_tag];

  // expect_data is sampled in two steps, 16 tags and then one of them, so
  // the tag engine's flags meet four LUTs before a register. The group is
  // chosen by the header word itself, so the sample is ready when the data
  // starts.
  logic [15:0] expect_group;
  logic [3:0]  group_index;
  logic        expect_sample;

  assign group_index = state == I_HEADER ? in_data[63:60] : head_tag[7:4];

  always_ff @(posedge clk) begin
    expect_group  <= expect_data[16 * group_index +: 16];
    expect_sample <= expect_group[head_tag[3:0]];
  end

  // page writer
  logic        data_take;
  logic        data_good;
  logic [9:0]  word_count;
  logic [3:0]  request_count;
  logic [4:0]  acks_pending;
  logic        burst_open;
  logic        bursts_filled;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        page_word;
  logic        pad_word;

  transport_front_crc32c u_crc (.crc(crc), .data(in_data), .next(crc_next));

  // the next burst is requested while the current one fills
  assign burst_open         = request_count > 4'(word_count[9:6]);
  assign sdram_req_valid    = state == I_DATA_BODY && data_take && request_count != 4'd8 &&
                              request_count <= 4'(word_count[9:6]) + 4'd1;
  assign sdram_req_slot     = head_tag;
  assign sdram_req_burst    = request_count[2:0];
  assign sdram_wr_valid     = (state == I_DATA_BODY && data_take && burst_open && in_valid) ||
                              (state == I_PAD && !bursts_filled);
  assign sdram_wr_data      = state == I_PAD ? 64'd0 : in_data;
  assign page_word          = state == I_DATA_BODY && take_word;
  assign pad_word           = state == I_PAD && !bursts_filled && sdram_wr_ready;
  assign bursts_filled      = {request_count, 6'd0} == word_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) acks_pending <= '0;
    else        acks_pending <= acks_pending + 5'(sdram_req_valid && sdram_req_ready) - 5'(sdram_wr_ack);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_count    <= '0;
      request_count <= '0;
      crc           <= '1;
    end else if (state == I_DATA_START) begin
      word_count    <= '0;
      request_count <= '0;
      crc           <= '1;
    end else begin
      if (sdram_req_valid && sdram_req_ready) request_count <= request_count + 1'b1;
      if (page_word || pad_word)              word_count    <= word_count + 1'b1;
      if (page_word)                          crc           <= crc_next;
    end

  always_comb
    case (state)
      I_HEADER, I_PARAM, I_COMMAND_BODY, I_REGISTER_BODY, I_SKIP: in_ready = 1'b1;
      I_DATA_BODY: in_ready = !data_take || (burst_open && sdram_wr_ready);
      default:     in_ready = 1'b0;
    endcase

  // replies
  function automatic reply_t reject(logic [7:0] reason, slot_t slot);
    reject           = '0;
    reject.ftype     = FT_REJECT;
    reject.qid       = head_qid;
    reject.tag       = head_tag;
    reject.param     = {8'd0, 3'd0, slot, head_seq, reason, 4'd0, head_type};
    return reject;
  endfunction

  function automatic reply_t tm_reply(logic [7:0] code);
    tm_reply         = '0;
    tm_reply.ftype   = FT_TM_RESPONSE;
    tm_reply.qid     = head_qid;
    tm_reply.tag     = head_tag;
    tm_reply.param   = {24'd0, code, head_param[15:0]};
    return tm_reply;
  endfunction

  // unwritten slots of a doorbell
  ring_ptr_t  void_pointer;
  logic [5:0] unwritten_left;

  // Answers from the tag engine and the register block are taken into
  // registers before the sequencer sees them. The tag engine's answer is a
  // pulse that can come with its ready, and the register block keeps its
  // answer until the next request.
  logic       tm_answered;
  logic [7:0] tm_answer;
  reg_resp_t  register_answer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tm_answered     <= 1'b0;
      tm_answer       <= '0;
      register_answer <= '0;
    end else begin
      tm_answered     <= tm_resp_valid;
      tm_answer       <= tm_resp_code;
      register_answer <= reg_resp;
    end

  // frame sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= I_HEADER;
      head_type      <= '0;
      head_seq       <= '0;
      head_qid       <= '0;
      head_tag       <= '0;
      head_param     <= '0;
      word_index     <= '0;
      copy_index     <= '0;
      command_slot   <= '0;
      cq_refused     <= 1'b0;
      opened         <= 1'b0;
      data_take      <= 1'b0;
      data_good      <= 1'b0;
      void_pointer   <= '0;
      unwritten_left <= '0;
      reply          <= '0;
      reg_req        <= '0;
    end else if (link_down && (state inside {I_TM_REQ, I_TM_WAIT} ||
                               cut && state inside {I_HEADER, I_PARAM, I_COMMAND_BODY, I_REGISTER_BODY,
                                                    I_DATA_START, I_DATA_BODY, I_SKIP})) begin
      // a frame cut by link loss leaves no effect, but started bursts are filled,
      // and a task management answer still outstanding is dropped with the link
      state <= state == I_DATA_BODY && data_take ? I_PAD : I_HEADER;
    end else begin
      case (state)
        I_HEADER:
          if (take_word && in_sof && !in_eof) begin
            head_type <= in_data[11:8];
            head_seq  <= in_data[31:16];
            head_qid  <= in_data[55:48];
            head_tag  <= in_data[63:56];
            state     <= I_PARAM;
          end

        I_PARAM:
          if (take_word) begin
            head_param    <= in_data[31:0];
            word_index    <= '0;
            reg_req.wdata <= '0;
            if (in_eof)                        state <= in_good ? I_DISPATCH : I_HEADER;
            else if (head_type == FT_COMMAND)  state <= I_COMMAND_BODY;
            else if (head_type == FT_DATA_OUT) state <= I_DATA_START;
            else if (head_type == FT_REGISTER) state <= I_REGISTER_BODY;
            else                               state <= I_SKIP;
          end

        I_COMMAND_BODY:
          if (take_word) begin
            word_index <= word_index + 1'b1;
            if (in_eof) state <= in_good && word_index == 3'd7 ? I_DISPATCH : I_HEADER;
          end

        I_REGISTER_BODY:
          if (take_word) begin
            reg_req.wdata <= in_data[31:0];
            state         <= in_eof ? (in_good ? I_DISPATCH : I_HEADER) : I_SKIP;
          end

        I_SKIP:
          if (take_word && in_eof) state <= I_HEADER;

        // expect_sample and tag_queue_q were taken while the header was read
        I_DATA_START: begin
          data_take <= expect_sample && !bad_queue && tag_queue_q == head_qid[4:0];
          state     <= I_DATA_BODY;
        end

        I_DATA_BODY:
          if (take_word && in_eof) begin
            data_good <= in_good;
            if (data_take)                               state <= I_DATA_END;
            else if (in_good && word_count == 10'd511) state <= I_DISPATCH;
            else                                         state <= I_HEADER;
          end

        // a taken page reports rx_good low too, which the tag engine drops
        I_DATA_END:
          if (!bursts_filled)              state <= I_PAD;
          else if (word_count != 10'd512) state <= I_HEADER;
          else                             state <= data_good ? I_DISPATCH : I_DATA_ACK;

        I_PAD:
          if (bursts_filled) state <= I_HEADER;

        I_DISPATCH: begin
          reg_req.write <= head_param[7:0] == 8'h01;
          reg_req.addr  <= head_param[31:16];
          if (queue_type && bad_queue) begin
            reply <= reject(RJ_BAD_QUEUE, '0);
            state <= I_REPLY;
          end else
            case (head_type)
              FT_COMMAND:  state <= I_COMMAND_CHECK;
              FT_DOORBELL: state <= I_DOORBELL_CHECK;
              FT_DATA_OUT:
                if (data_take) state <= I_DATA_ACK;
                else begin
                  reply <= reject(RJ_UNEXPECTED_DATA, '0);
                  state <= I_REPLY;
                end
              FT_TASK_MGMT:
                if (head_param[7:0] == TMF_ABORT_TASK || head_param[7:0] == TMF_ABORT_TASK_SET)
                  state <= I_TM_REQ;
                else begin
                  reply <= tm_reply(TMR_NOT_SUPPORTED);
                  state <= I_REPLY;
                end
              FT_REGISTER: state <= I_REG_REQ;
              default:     state <= I_HEADER;
            endcase
        end

        // command
        I_COMMAND_CHECK:
          if (queue_done) begin
            command_slot <= queue_result.prior.sq_write[4:0];
            cq_refused   <= queue_result.cq_full;
            copy_index   <= '0;
            if (queue_result.sq_full) begin
              reply <= reject(RJ_SQ_FULL, '0);
              state <= I_REPLY;
            end else
              state <= I_COMMAND_COPY;
          end

        I_COMMAND_COPY: begin
          copy_index <= copy_index + 1'b1;
          if (copy_index == 3'd7) begin
            if (cq_refused) begin
              reply <= reject(RJ_CQ_FULL, command_slot);
              state <= I_REPLY;
            end else
              state <= I_SUBMIT;
          end
        end

        I_SUBMIT:
          if (submit_ready) begin
            opened <= submit_resp_open;
            state  <= submit_resp_valid ? I_OPEN : I_SUBMIT_WAIT;
          end

        I_SUBMIT_WAIT:
          if (submit_resp_valid) begin
            opened <= submit_resp_open;
            state  <= I_OPEN;
          end

        I_OPEN:
          if (queue_done) begin
            if (opened) state <= I_HEADER;
            else begin
              reply <= reject(RJ_TAG_OPEN, command_slot);
              state <= I_REPLY;
            end
          end

        // doorbell, with every newly covered unwritten slot voided before the tail moves
        I_DOORBELL_CHECK:
          if (queue_done) begin
            void_pointer   <= queue_result.prior.sq_write;
            unwritten_left <= queue_result.unwritten;
            if (queue_result.bad_pointer) begin
              reply <= reject(RJ_BAD_POINTER, '0);
              state <= I_REPLY;
            end else
              state <= queue_result.unwritten != '0 ? I_UNWRITTEN_VOID : I_DOORBELL;
          end

        I_UNWRITTEN_VOID:
          if (queue_done) begin
            reply <= reject(RJ_UNWRITTEN_SLOT, void_pointer[4:0]);
            state <= I_UNWRITTEN_REPLY;
          end

        I_UNWRITTEN_REPLY:
          if (reply_ready) begin
            void_pointer   <= void_pointer + 1'b1;
            unwritten_left <= unwritten_left - 1'b1;
            state          <= unwritten_left == 6'd1 ? I_DOORBELL : I_UNWRITTEN_VOID;
          end

        I_DOORBELL:
          if (queue_done) state <= I_HEADER;

        // data out
        I_DATA_ACK:
          if (acks_pending == '0) state <= I_DATA_RX;

        I_DATA_RX:
          if (data_rx_ready) state <= I_DATA_CLEAR;

        // a second DATA OUT for the tag must not pass before the tag engine has
        // taken this one and dropped expect_data
        I_DATA_CLEAR:
          if (!data_good || !expect_sample) state <= I_HEADER;

        // task management, answered from registers
        I_TM_REQ:
          if (tm_req_ready) state <= I_TM_WAIT;

        I_TM_WAIT:
          if (tm_answered) begin
            reply <= tm_reply(tm_answer);
            state <= I_REPLY;
          end

        // register access, answered from registers
        I_REG_REQ:
          if (reg_req_ready) state <= I_REG_WAIT;

        I_REG_WAIT:
          if (reg_resp_valid) state <= I_REG_ANSWER;

        I_REG_ANSWER: begin
          reply           <= '0;
          reply.ftype     <= FT_REG_RESPONSE;
          reply.qid       <= head_qid;
          reply.tag       <= head_tag;
          reply.param     <= {16'd0, head_param[31:16], register_answer.status, head_param[7:0]};
          reply.has_value <= 1'b1;
          reply.value     <= register_answer.rdata;
          state           <= I_REPLY;
        end

        I_REPLY:
          if (reply_ready) state <= I_HEADER;

        default: state <= I_HEADER;
      endcase
    end

  // queue manager requests
  always_comb begin
    queue_valid              = 1'b0;
    queue_request            = '0;
    queue_request.qid        = head_qid[4:0];
    queue_request.sq_valid   = head_param[7];
    queue_request.sq_pointer = head_param[5:0];
    queue_request.cq_valid   = head_param[15];
    queue_request.cq_pointer = head_param[13:8];
    case (state)
      I_COMMAND_CHECK: begin
        queue_valid      = 1'b1;
        queue_request.op = QOP_COMMAND;
      end
      I_OPEN: begin
        queue_valid              = 1'b1;
        queue_request.op         = opened ? QOP_OPEN : QOP_VOID;
        queue_request.sq_pointer = {1'b0, command_slot};
      end
      I_DOORBELL_CHECK: begin
        queue_valid      = 1'b1;
        queue_request.op = QOP_DOORBELL_CHECK;
      end
      I_UNWRITTEN_VOID: begin
        queue_valid              = 1'b1;
        queue_request.op         = QOP_VOID;
        queue_request.sq_pointer = void_pointer;
      end
      I_DOORBELL: begin
        queue_valid      = 1'b1;
        queue_request.op = QOP_DOORBELL;
      end
      default: ;
    endcase
  end

  // command entry into the ring, byte 2 replaced by the header's tag
  always_comb begin
    sq_write_enable  = state == I_COMMAND_COPY;
    sq_write_address = {head_qid[4:0], command_slot, copy_index};
    sq_write_data    = command_buffer[copy_index];
    if (copy_index == 3'd0) sq_write_data[23:16] = head_tag;
  end

  // tag engine events
  always_comb begin
    submit_valid  = state == I_SUBMIT;
    submit.qid    = head_qid[4:0];
    submit.slot   = command_slot;
    submit.tag    = head_tag;
    submit.opcode = command_opcode;
    submit.target = command_address[7:0];
    submit.row    = command_address[31:8];

    data_rx_valid = state == I_DATA_RX;
    data_rx.qid   = head_qid[4:0];
    data_rx.tag   = head_tag;
    data_rx.good  = data_good;
    data_rx.crc   = ~crc;

    tm_req_valid         = state == I_TM_REQ;
    tm_req.function_code = head_param[7:0];
    tm_req.qid           = head_qid[4:0];
    tm_req.tag           = head_tag;

    reg_req_valid  = state == I_REG_REQ;
    reg_resp_ready = state == I_REG_WAIT;
    reply_valid    = state == I_REPLY || state == I_UNWRITTEN_REPLY;
  end

  // replies to frames taken before the last loss are dropped
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      reply_lost <= 1'b0;
    else if (link_down)              reply_lost <= 1'b1;
    else if (state == I_HEADER && take_word && in_sof && !in_eof && !draining)
                                     reply_lost <= 1'b0;

  assign frame_taken = state == I_DISPATCH;
  assign frame_type  = head_type;

endmodule
