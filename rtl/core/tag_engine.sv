module tag_engine
  import timaru_pkg::*;
  import tag_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // front
  input  logic         submit_valid,
  output logic         submit_ready,
  input  submit_t      submit,
  output logic         submit_resp_valid,
  output logic         submit_resp_open,
  input  logic         grant_valid,
  output logic         grant_ready,
  input  grant_t       grant,
  input  logic         data_rx_valid,
  output logic         data_rx_ready,
  input  data_rx_t     data_rx,
  output logic [NUM_TAGS-1:0] expect_data,
  input  logic         tm_req_valid,
  output logic         tm_req_ready,
  input  tm_req_t      tm_req,
  output logic         tm_resp_valid,
  output logic [7:0]   tm_resp_code,
  output logic         tag_out_valid,
  input  logic         tag_out_ready,
  output tag_out_t     tag_out,
  input  logic         egress_done_valid,
  output logic         egress_done_ready,
  input  egress_done_t egress_done,
  input  logic         post_done,
  // The queue of each post is known from the post FIFO.
  /* verilator lint_off UNUSEDSIGNAL */
  input  qid_t         post_qid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         link_up,
  input  logic         link_down,

  // arbiter and registers
  output logic [8:0]   inflight,
  output logic         stale_event,
  output logic         link_walk_busy,

  // back end
  output logic [NUM_CHANNELS-1:0] die_cmd_valid,
  input  logic [NUM_CHANNELS-1:0] die_cmd_ready,
  input  logic         die_cmd_close,
  output die_cmd_t     die_cmd [NUM_CHANNELS],
  input  logic         die_done_valid,
  output logic         die_done_ready,
  input  die_done_t    die_done
);

  typedef struct packed {
    logic granted;
    tag_t tag;
  } posted_t;

  // context clear after reset
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 8'hFF) clearing <= 1'b0;
    end

  // pipeline registers
  logic           s1_valid, s2_valid, s3_valid, s4_valid;
  event_kind_e    s1_kind, s2_kind, s3_kind, s4_kind;
  tag_t           s1_tag, s2_tag, s3_tag, s4_tag;
  logic [4:0]     s1_die, s2_die, s3_die;
  logic           s1_granted, s2_granted, s3_granted;
  tag_context_t   context_read;
  tag_context_t   context_now;

  // write stage actions
  tag_context_t   s4_context;
  logic           s4_out;
  tag_out_kind_e  s4_out_kind;
  logic [7:0]     s4_out_status;
  logic [31:0]    s4_out_crc;
  logic           s4_post;
  logic           s4_post_granted;
  logic           s4_append;
  logic           s4_issued;
  logic           s4_start;
  logic           s4_free_die;
  logic [4:0]     s4_die;
  logic           s4_expect_set;
  logic           s4_expect_clear;
  logic           s4_count_grant;
  logic           s4_uncount;
  logic           s4_answer;
  logic           s4_defer;
  logic           s4_release;
  logic [7:0]     s4_code;
  logic           s4_open;

  // port registers
  // Every event input, post_done and the link levels are copied into
  // registers before they reach the selector or the rules, because each comes
  // from another unit across the die. A port
  // keeps its fields still until the write stage answers it with ready, so
  // the copy holds the event through S3. The copy drops valid in the cycle
  // after the ready.
  logic         submit_held_valid;
  submit_t      submit_held;
  logic         grant_held_valid;
  grant_t       grant_held;
  logic         data_rx_held_valid;
  data_rx_t     data_rx_held;
  logic         tm_req_held_valid;
  tm_req_t      tm_req_held;
  logic         egress_done_held_valid;
  egress_done_t egress_done_held;
  logic         die_done_held_valid;
  die_done_t    die_done_held;
  logic         post_done_held;
  logic         link_up_held;
  logic         link_down_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      submit_held_valid      <= 1'b0;
      submit_held            <= '0;
      grant_held_valid       <= 1'b0;
      grant_held             <= '0;
      data_rx_held_valid     <= 1'b0;
      data_rx_held           <= '0;
      tm_req_held_valid      <= 1'b0;
      tm_req_held            <= '0;
      egress_done_held_valid <= 1'b0;
      egress_done_held       <= '0;
      die_done_held_valid    <= 1'b0;
      die_done_held          <= '0;
      post_done_held         <= 1'b0;
      link_up_held           <= 1'b0;
      link_down_held         <= 1'b0;
    end else begin
      submit_held_valid      <= submit_valid && !submit_ready;
      submit_held            <= submit;
      grant_held_valid       <= grant_valid && !grant_ready;
      grant_held             <= grant;
      data_rx_held_valid     <= data_rx_valid && !data_rx_ready;
      data_rx_held           <= data_rx;
      tm_req_held_valid      <= tm_req_valid && !tm_req_ready;
      tm_req_held            <= tm_req;
      egress_done_held_valid <= egress_done_valid && !egress_done_ready;
      egress_done_held       <= egress_done;
      die_done_held_valid    <= die_done_valid && !die_done_ready;
      die_done_held          <= die_done;
      post_done_held         <= post_done;
      link_up_held           <= link_up;
      link_down_held         <= link_down;
    end

  // link loss
  // The rules for a lost link hold from link_down until the link is up again
  // and the link-loss walk has passed every tag.
  logic lost;
  logic link_lost;
  logic link_walk_pending;
  logic walk_active;
  logic walk_link;

  assign lost = link_lost || link_down_held || !link_up_held;

  // post FIFO and post_done count
  // A completion post leaves the FIFO the cycle after the selector takes it,
  // and its granted bit travels down the pipeline.
  posted_t    posted_head;
  logic       posted_any;
  logic [8:0] post_done_count;
  logic       post_pending;
  logic       post_taken;

  // die queues and channel ports
  logic       offer_valid;
  logic       offer_taken;
  tag_t       offer_tag;
  logic [4:0] offer_die;
  die_cmd_t   s4_command;

  always_comb begin
    s4_command.tag = s4_tag;
    s4_command.die = s4_context.target[4:3];
    s4_command.op  = s4_context.opcode == OP_READ ? DOP_READ :
                     s4_context.opcode == OP_PROGRAM ? DOP_PROGRAM : DOP_ERASE;
    s4_command.row = s4_context.row;
    s4_command.crc = s4_context.opcode == OP_PROGRAM ? s4_context.crc : '0;
  end

  tag_engine_die_queues die_queues (
    .clk, .rst_n,
    .append        (s4_valid && s4_append && !lost),
    .append_tag    (s4_tag),
    .append_die    (s4_context.target[4:0]),
    .pop           (s4_valid && s4_issued),
    .pop_die       (s4_die),
    .next_pop_tag  (s3_tag),
    .next_pop_die  (s3_die),
    .offer_valid,
    .offer_taken,
    .offer_tag,
    .offer_die,
    .issued        (s4_valid && s4_issued),
    .issued_start  (s4_start),
    .issued_die    (s4_die),
    .issued_cmd    (s4_command),
    .done          (s4_valid && s4_free_die),
    .done_die      (s4_die),
    .hold          (clearing || lost),
    .clear         (link_down_held),
    .close         (die_cmd_close),
    .die_cmd_valid,
    .die_cmd_ready,
    .die_cmd
  );

  // event sources
  // Each source holds one event at a time. A port is answered with ready when
  // its event reaches the write stage, so its fields stay still until then.
  logic [NUM_SOURCES-1:0] source_valid;
  logic [NUM_SOURCES-1:0] source_open;
  logic [NUM_SOURCES-1:0] source_checked;
  logic [NUM_SOURCES-1:0] source_free;
  // only the issue, post done and purge picks drive logic
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SOURCES-1:0] source_pick;
  /* verilator lint_on UNUSEDSIGNAL */
  tag_t                   source_tag [NUM_SOURCES];
  event_kind_e            pick_kind;
  tag_t                   pick_tag;
  logic                   pick_any;
  logic                   walk_start;

  typedef enum logic [1:0] {
    TM_IDLE,
    TM_EVENT,
    TM_WALK,
    TM_ANSWER
  } tm_state_e;

  tm_state_e   tm_state;
  logic        tm_idle_ready;
  logic [7:0]  walk_index;
  logic        walk_issuing;
  qid_t        walk_qid;

  // The request stays valid in the cycle its ready is shown, so that cycle
  // never starts another.
  assign tm_idle_ready = tm_state == TM_IDLE && tm_req_held_valid && !tm_req_ready && !walk_active &&
                         !link_walk_pending && !clearing;

  always_comb begin
    source_valid[EV_POST_DONE]   = (post_pending || post_done_held) && posted_any && !post_taken;
    source_valid[EV_DIE_DONE]    = die_done_held_valid;
    source_valid[EV_EGRESS_DONE] = egress_done_held_valid;
    source_valid[EV_ISSUE]       = offer_valid && !lost;
    source_valid[EV_DATA]        = data_rx_held_valid;
    source_valid[EV_GRANT]       = grant_held_valid;
    source_valid[EV_PURGE]       = walk_issuing;
    source_valid[EV_SUBMIT]      = submit_held_valid;
    source_valid[EV_ABORT]       = tm_idle_ready && tm_req_held.function_code == TMF_ABORT_TASK;

    source_tag[EV_POST_DONE]   = posted_head.tag;
    source_tag[EV_DIE_DONE]    = die_done_held.tag;
    source_tag[EV_EGRESS_DONE] = egress_done_held.tag;
    source_tag[EV_ISSUE]       = offer_tag;
    source_tag[EV_DATA]        = data_rx_held.tag;
    source_tag[EV_GRANT]       = grant_held.tag;
    source_tag[EV_PURGE]       = walk_index;
    source_tag[EV_SUBMIT]      = submit_held.tag;
    source_tag[EV_ABORT]       = tm_req_held.tag;

    for (int s = 0; s < NUM_SOURCES; s++)
      source_open[s] = source_valid[s] &&
                       !(s1_valid && s1_tag == source_tag[s]) &&
                       !(s2_valid && s2_tag == source_tag[s]) &&
                       !(s3_valid && s3_tag == source_tag[s]) &&
                       !(s4_valid && s4_tag == source_tag[s]);
  end

  // registered stall check
  // The tag stall check is a cycle old when the selector uses it, and a pick
  // is taken only while S1 is empty. The old check then covers every event
  // now in S2 to S4. No source changes its tag while it stays valid, except
  // the purge walk when it restarts, so a restart withholds the purge source
  // for a cycle. A port's event stays valid until it reaches S4, so the
  // stall alone keeps it from being taken twice. The next issue event can
  // be taken while the last one is in S4, because the die queues keep the
  // last one's die and channel reserved until its write-back.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) source_checked <= '0;
    else        source_checked <= source_open & ~(NUM_SOURCES'(walk_start) << EV_PURGE);

  assign source_free = source_checked & source_valid & {NUM_SOURCES{!s1_valid && !clearing}};

  // fixed-priority selector
  // The tag and kind are chosen in two halves side by side, which keeps the
  // path into S1 a few LUTs deep.
  logic        first_half;
  event_kind_e first_kind, second_kind;
  tag_t        first_tag, second_tag;

  assign source_pick = source_free & (~source_free + 1'b1);
  assign pick_any    = source_free != '0;
  assign first_half  = source_free[3:0] != '0;

  always_comb begin
    first_kind  = EV_ISSUE;
    first_tag   = source_tag[EV_ISSUE];
    second_kind = EV_ABORT;
    second_tag  = source_tag[EV_ABORT];
    for (int s = 2; s >= 0; s--)
      if (source_free[s]) begin
        first_kind = event_kind_e'(s);
        first_tag  = source_tag[s];
      end
    for (int s = NUM_SOURCES - 2; s >= 4; s--)
      if (source_free[s]) begin
        second_kind = event_kind_e'(s);
        second_tag  = source_tag[s];
      end
  end

  assign pick_kind = first_half ? first_kind : second_kind;
  assign pick_tag  = first_half ? first_tag : second_tag;

  assign offer_taken = source_pick[EV_ISSUE];

  logic [8:0] post_done_next;

  assign post_done_next = post_done_count + 9'(post_done_held) - 9'(source_pick[EV_POST_DONE]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      post_done_count <= '0;
      post_pending    <= 1'b0;
      post_taken      <= 1'b0;
    end else begin
      post_done_count <= post_done_next;
      post_pending    <= post_done_next != '0;
      post_taken      <= source_pick[EV_POST_DONE];
    end

  tag_engine_fifo #(.WIDTH($bits(posted_t)), .DEPTH_LOG2(8)) posts (
    .clk, .rst_n,
    .push      (s4_valid && s4_post),
    .push_data ({s4_post_granted, s4_tag}),
    .pop       (post_taken),
    .not_empty (posted_any),
    .head      (posted_head)
  );

  // S0 to S1 to S2 to S3
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_kind    <= EV_POST_DONE;
      s1_tag     <= '0;
      s1_die     <= '0;
      s1_granted <= 1'b0;
      s2_valid   <= 1'b0;
      s2_kind    <= EV_POST_DONE;
      s2_tag     <= '0;
      s2_die     <= '0;
      s2_granted <= 1'b0;
      s3_valid   <= 1'b0;
      s3_kind    <= EV_POST_DONE;
      s3_tag     <= '0;
      s3_die     <= '0;
      s3_granted <= 1'b0;
    end else begin
      s1_valid   <= pick_any;
      s1_kind    <= pick_kind;
      s1_tag     <= pick_tag;
      s1_die     <= offer_die;
      s1_granted <= posted_head.granted;
      s2_valid   <= s1_valid;
      s2_kind    <= s1_kind;
      s2_tag     <= s1_tag;
      s2_die     <= s1_die;
      s2_granted <= s1_granted;
      s3_valid   <= s2_valid;
      s3_kind    <= s2_kind;
      s3_tag     <= s2_tag;
      s3_die     <= s2_die;
      s3_granted <= s2_granted;
    end

  // context RAM
  // The read address is applied in S1 and the word leaves the block RAM in
  // S2, where it is registered in the fabric before S3 computes on it,
  // because the block RAM's output delay leaves too little of the cycle for
  // the rules. S4 writes back. An event never reads a tag held in S1 to S4,
  // so no bypass is needed.
  tag_context_t contexts [NUM_TAGS];

  always_ff @(posedge clk) begin
    if (clearing)      contexts[clear_index] <= '0;
    else if (s4_valid) contexts[s4_tag] <= s4_context;
    context_read <= contexts[s1_tag];
    context_now  <= context_read;
  end

  // compute
  tag_context_t  next_context;
  logic          next_out;
  tag_out_kind_e next_out_kind;
  logic [7:0]    next_out_status;
  logic [31:0]   next_out_crc;
  logic          next_post;
  logic          next_post_granted;
  logic          next_append;
  logic          next_issued;
  logic          next_start;
  logic          next_free_die;
  logic [4:0]    next_die;
  logic          next_expect_set;
  logic          next_expect_clear;
  logic          next_count_grant;
  logic          next_uncount;
  logic          next_answer;
  logic          next_defer;
  logic          next_release;
  logic [7:0]    next_code;
  logic          next_open;
  logic          next_stale;

  tag_context_t  now;
  logic          is_read;
  logic          is_program;
  logic          abort_here;
  logic          abort_code_only;
  logic [7:0]    abort_code;
  logic          egress_good;

  assign now        = context_now;
  assign is_read    = now.opcode == OP_READ;
  assign is_program = now.opcode == OP_PROGRAM;
  assign egress_good = egress_done_held.crc_ok && now.status == ST_SUCCESS;

  // ABORT TASK, and ABORT TASK SET for each tag of its queue
  always_comb begin
    abort_here      = 1'b0;
    abort_code_only = 1'b1;
    abort_code      = TMR_NOT_FOUND;
    if (now.state == CS_FREE) begin
      if (now.ended && now.qid == tm_req_held.qid) abort_code = TMR_ALREADY_COMPLETE;
    end else if (now.qid == tm_req_held.qid) begin
      abort_code = TMR_FUNCTION_COMPLETE;
      if (!now.aborted) begin
        abort_here      = 1'b1;
        abort_code_only = 1'b0;
        if (now.state inside {CS_EGRESS, CS_POSTING}) abort_code = TMR_ALREADY_COMPLETE;
      end
    end
  end

  task automatic post(logic [7:0] status, logic [31:0] crc);
    next_context.state  = CS_POSTING;
    next_context.status = status;
    next_out        = 1'b1;
    next_out_kind   = TO_POST;
    next_out_status = status;
    next_out_crc    = crc;
    next_post       = 1'b1;
  endtask

  task automatic post_aborted();
    post(ST_ABORTED, '0);
    next_context.aborted = 1'b1;
    next_post_granted    = now.state != CS_SUBMITTED;
    if (now.state == CS_WAIT_DATA) next_expect_clear = 1'b1;
  endtask

  // the abort rule on an open tag of the request's queue
  task automatic apply_abort();
    case (now.state)
      CS_SUBMITTED, CS_WAIT_DATA: post_aborted();
      CS_QUEUED, CS_ACTIVE:       next_context.aborted = 1'b1;
      default: begin
        next_context.answer_pending = 1'b1;
        next_defer = 1'b1;
      end
    endcase
  endtask

  always_comb begin
    next_context      = now;
    next_out          = 1'b0;
    next_out_kind     = TO_POST;
    next_out_status   = '0;
    next_out_crc      = '0;
    next_post         = 1'b0;
    next_post_granted = 1'b1;
    next_append       = 1'b0;
    next_issued       = 1'b0;
    next_start        = 1'b0;
    next_free_die     = 1'b0;
    next_die          = s3_die;
    next_expect_set   = 1'b0;
    next_expect_clear = 1'b0;
    next_count_grant  = 1'b0;
    next_uncount      = 1'b0;
    next_answer       = 1'b0;
    next_defer        = 1'b0;
    next_release      = 1'b0;
    next_code         = abort_code;
    next_open         = 1'b0;
    next_stale        = 1'b0;

    case (s3_kind)
      EV_POST_DONE: begin
        next_context.state          = CS_FREE;
        next_context.ended          = 1'b1;
        next_context.answer_pending = 1'b0;
        next_uncount = s3_granted;
        next_release = now.answer_pending;
        next_code    = now.aborted ? TMR_FUNCTION_COMPLETE : TMR_ALREADY_COMPLETE;
      end

      EV_DIE_DONE: begin
        next_die = {die_done_held.die, die_done_held.channel};
        if (now.state != CS_ACTIVE) begin
          next_stale = 1'b1;
        end else begin
          next_free_die = 1'b1;
          if (now.aborted || lost) post_aborted();
          else if (is_read) begin
            next_context.crc = die_done_held.crc;
            case (die_done_held.status)
              DST_OK, DST_CRC_ERROR: begin
                next_context.state  = CS_EGRESS;
                next_context.status = die_done_held.status == DST_OK ? ST_SUCCESS : ST_DATA_INTEGRITY;
                next_out      = 1'b1;
                next_out_kind = TO_DATA_IN;
                next_out_crc  = die_done_held.crc;
              end
              DST_ERASED: post(ST_ERASED, die_done_held.crc);
              default:    post(ST_READ_FAIL, '0);
            endcase
          end else if (is_program) begin
            case (die_done_held.status)
              DST_OK:        post(ST_SUCCESS, now.crc);
              DST_CRC_ERROR: post(ST_DATA_INTEGRITY, now.crc);
              default:       post(ST_PROGRAM_FAIL, now.crc);
            endcase
          end else begin
            if (die_done_held.status == DST_OK) post(ST_SUCCESS, '0);
            else                           post(ST_ERASE_FAIL, '0);
          end
        end
      end

      EV_EGRESS_DONE:
        if (now.state == CS_EGRESS) begin
          if (now.aborted || lost) post_aborted();
          else post(egress_good ? ST_SUCCESS : ST_DATA_INTEGRITY, now.crc);
        end

      // an unmarked QUEUED head starts, anything else frees its die
      EV_ISSUE: begin
        next_issued = 1'b1;
        if (now.state == CS_QUEUED && !now.aborted && !lost) begin
          next_context.state = CS_ACTIVE;
          next_start = 1'b1;
        end else if (now.state == CS_QUEUED) begin
          post_aborted();
        end
      end

      EV_DATA:
        if (now.state == CS_WAIT_DATA && now.qid == data_rx_held.qid && data_rx_held.good && !lost) begin
          next_context.state = CS_QUEUED;
          next_context.crc   = data_rx_held.crc;
          next_expect_clear  = 1'b1;
          next_append        = 1'b1;
        end

      EV_GRANT:
        if (now.state == CS_SUBMITTED && now.qid == grant_held.qid && now.slot == grant_held.slot && !lost) begin
          next_count_grant = 1'b1;
          if (!(now.opcode inside {OP_READ, OP_PROGRAM, OP_ERASE}) || now.target[7:5] != 3'b000) begin
            post(ST_INVALID, '0);
          end else if (is_program) begin
            next_context.state = CS_WAIT_DATA;
            next_out           = 1'b1;
            next_out_kind      = TO_RTT;
            next_expect_set    = 1'b1;
          end else begin
            next_context.state = CS_QUEUED;
            next_append        = 1'b1;
          end
        end

      EV_PURGE:
        if (walk_link) begin
          case (now.state)
            CS_SUBMITTED, CS_WAIT_DATA, CS_QUEUED: post_aborted();
            CS_ACTIVE, CS_EGRESS:                  next_context.aborted = 1'b1;
            default: ;
          endcase
        end else if (now.state != CS_FREE && now.qid == walk_qid && !now.aborted) begin
          apply_abort();
        end

      // a command that arrives while the link is down opens and ends at once
      EV_SUBMIT:
        if (now.state == CS_FREE) begin
          next_open                   = 1'b1;
          next_context.state          = CS_SUBMITTED;
          next_context.aborted        = 1'b0;
          next_context.answer_pending = 1'b0;
          next_context.qid            = submit_held.qid;
          next_context.slot           = submit_held.slot;
          next_context.opcode         = submit_held.opcode;
          next_context.target         = submit_held.target;
          next_context.row            = submit_held.row;
          next_context.status         = '0;
          next_context.crc            = '0;
          if (lost) begin
            post(ST_ABORTED, '0);
            next_context.aborted = 1'b1;
            next_post_granted    = 1'b0;
          end
        end

      EV_ABORT: begin
        next_answer = abort_code_only || !(now.state inside {CS_EGRESS, CS_POSTING});
        if (abort_here) apply_abort();
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s4_valid        <= 1'b0;
      s4_kind         <= EV_POST_DONE;
      s4_tag          <= '0;
      s4_context      <= '0;
      s4_out          <= 1'b0;
      s4_out_kind     <= TO_POST;
      s4_out_status   <= '0;
      s4_out_crc      <= '0;
      s4_post         <= 1'b0;
      s4_post_granted <= 1'b0;
      s4_append       <= 1'b0;
      s4_issued       <= 1'b0;
      s4_start        <= 1'b0;
      s4_free_die     <= 1'b0;
      s4_die          <= '0;
      s4_expect_set   <= 1'b0;
      s4_expect_clear <= 1'b0;
      s4_count_grant  <= 1'b0;
      s4_uncount      <= 1'b0;
      s4_answer       <= 1'b0;
      s4_defer        <= 1'b0;
      s4_release      <= 1'b0;
      s4_code         <= '0;
      s4_open         <= 1'b0;
    end else begin
      s4_valid        <= s3_valid;
      s4_kind         <= s3_kind;
      s4_tag          <= s3_tag;
      s4_context      <= next_context;
      s4_out          <= next_out;
      s4_out_kind     <= next_out_kind;
      s4_out_status   <= next_out_status;
      s4_out_crc      <= next_out_crc;
      s4_post         <= next_post;
      s4_post_granted <= next_post_granted;
      s4_append       <= next_append;
      s4_issued       <= next_issued;
      s4_start        <= next_start;
      s4_free_die     <= next_free_die;
      s4_die          <= next_die;
      s4_expect_set   <= next_expect_set;
      s4_expect_clear <= next_expect_clear;
      s4_count_grant  <= next_count_grant;
      s4_uncount      <= next_uncount;
      s4_answer       <= next_answer;
      s4_defer        <= next_defer;
      s4_release      <= next_release;
      s4_code         <= next_code;
      s4_open         <= next_open;
    end

  // write stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expect_data <= '0;
      inflight    <= '0;
    end else if (s4_valid) begin
      if (s4_expect_set)   expect_data[s4_tag] <= 1'b1;
      if (s4_expect_clear) expect_data[s4_tag] <= 1'b0;
      inflight <= inflight + 9'(s4_count_grant) - 9'(s4_uncount);
    end

  tag_out_t item;

  always_comb begin
    item.kind    = s4_out_kind;
    item.qid     = s4_context.qid;
    item.tag     = s4_tag;
    item.sq_slot = s4_context.slot;
    item.opcode  = s4_context.opcode;
    item.status  = s4_out_status;
    item.crc     = s4_out_crc;
  end

  // Each tag holds at most two items here (READY TO TRANSFER and an
  // ABORTED post), so 512 entries never fill.
  tag_engine_fifo #(.WIDTH($bits(tag_out_t)), .DEPTH_LOG2(9)) items (
    .clk, .rst_n,
    .push      (s4_valid && s4_out),
    .push_data (item),
    .pop       (tag_out_valid && tag_out_ready),
    .not_empty (tag_out_valid),
    .head      (tag_out)
  );

  // port answers, registered beside S4
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      submit_ready      <= 1'b0;
      grant_ready       <= 1'b0;
      data_rx_ready     <= 1'b0;
      die_done_ready    <= 1'b0;
      egress_done_ready <= 1'b0;
      stale_event       <= 1'b0;
    end else begin
      submit_ready      <= s3_valid && s3_kind == EV_SUBMIT;
      grant_ready       <= s3_valid && s3_kind == EV_GRANT;
      data_rx_ready     <= s3_valid && s3_kind == EV_DATA;
      die_done_ready    <= s3_valid && s3_kind == EV_DIE_DONE;
      egress_done_ready <= s3_valid && s3_kind == EV_EGRESS_DONE;
      stale_event       <= s3_valid && next_stale;
    end

  assign submit_resp_valid = submit_ready;
  assign submit_resp_open  = s4_open;

  // task management
  // ABORT TASK is one event. ABORT TASK SET is a walk, answered once the walk
  // has ended and every tag it found committed has posted.
  logic [8:0] answer_waits;
  logic [7:0] answer_code;
  logic       set_request;
  logic       other_request;

  assign set_request   = tm_idle_ready && tm_req_held.function_code == TMF_ABORT_TASK_SET;
  assign other_request = tm_idle_ready && tm_req_held.function_code != TMF_ABORT_TASK &&
                         tm_req_held.function_code != TMF_ABORT_TASK_SET;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tm_state      <= TM_IDLE;
      answer_waits  <= '0;
      answer_code   <= '0;
      tm_req_ready  <= 1'b0;
      tm_resp_valid <= 1'b0;
      tm_resp_code  <= '0;
    end else begin
      tm_req_ready  <= 1'b0;
      tm_resp_valid <= 1'b0;
      answer_waits  <= answer_waits + 9'(s4_valid && s4_defer) - 9'(s4_valid && s4_release);
      if (s4_valid && s4_release && tm_state == TM_ANSWER && answer_code != TMR_FUNCTION_COMPLETE)
        answer_code <= s4_code;

      case (tm_state)
        TM_IDLE:
          if (s1_valid && s1_kind == EV_ABORT) begin
            tm_state <= TM_EVENT;
          end else if (set_request) begin
            tm_req_ready <= 1'b1;
            answer_code  <= TMR_FUNCTION_COMPLETE;
            tm_state     <= TM_WALK;
          end else if (other_request) begin
            tm_req_ready  <= 1'b1;
            tm_resp_valid <= 1'b1;
            tm_resp_code  <= TMR_NOT_SUPPORTED;
          end
        TM_EVENT:
          if (s4_valid && s4_kind == EV_ABORT) begin
            tm_req_ready <= 1'b1;
            answer_code  <= s4_code;
            if (s4_answer) begin
              tm_resp_valid <= 1'b1;
              tm_resp_code  <= s4_code;
              tm_state      <= TM_IDLE;
            end else begin
              tm_state <= TM_ANSWER;
            end
          end
        TM_WALK:
          if (!walk_active) tm_state <= TM_ANSWER;
        TM_ANSWER:
          if (answer_waits == '0) begin
            tm_resp_valid <= 1'b1;
            tm_resp_code  <= answer_code;
            tm_state      <= TM_IDLE;
          end
        default: tm_state <= TM_IDLE;
      endcase
    end

  // purge walks
  logic purge_in_flight;

  assign walk_start = link_down_held || (link_walk_pending && !walk_active) || set_request;

  // the front holds QUEUE STATE until the link-loss walk has passed every tag
  // The flag is a cycle late at both ends. Its rise is hidden because link_up
  // falls with link_down, and its fall only delays QUEUE STATE.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_walk_busy <= 1'b0;
    else        link_walk_busy <= link_walk_pending || (walk_active && walk_link);

  assign purge_in_flight = (s1_valid && s1_kind == EV_PURGE) || (s2_valid && s2_kind == EV_PURGE) ||
                           (s3_valid && s3_kind == EV_PURGE) ||
                           (s4_valid && s4_kind == EV_PURGE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walk_active       <= 1'b0;
      walk_issuing      <= 1'b0;
      walk_link         <= 1'b0;
      walk_qid          <= '0;
      walk_index        <= '0;
      link_walk_pending <= 1'b0;
      link_lost         <= 1'b0;
    end else begin
      if (source_pick[EV_PURGE]) begin
        walk_index <= walk_index + 1'b1;
        if (walk_index == 8'hFF) walk_issuing <= 1'b0;
      end
      if (walk_active && !walk_issuing && !purge_in_flight) walk_active <= 1'b0;

      if (link_down_held) begin
        link_lost <= 1'b1;
        if (walk_active && !walk_link) link_walk_pending <= 1'b1;
        else begin
          walk_active  <= 1'b1;
          walk_issuing <= 1'b1;
          walk_link    <= 1'b1;
          walk_index   <= '0;
        end
      end else if (link_walk_pending && !walk_active) begin
        link_walk_pending <= 1'b0;
        walk_active  <= 1'b1;
        walk_issuing <= 1'b1;
        walk_link    <= 1'b1;
        walk_index   <= '0;
      end else if (set_request) begin
        walk_active  <= 1'b1;
        walk_issuing <= 1'b1;
        walk_link    <= 1'b0;
        walk_qid     <= tm_req_held.qid;
        walk_index   <= '0;
      end

      if (link_lost && link_up_held && !walk_active && !link_walk_pending) link_lost <= 1'b0;
    end

endmodule
