// expectations mix int with narrow port fields throughout
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module tag_engine_tb;
  import timaru_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         submit_valid;
  logic         submit_ready;
  submit_t      submit;
  logic         submit_resp_valid;
  logic         submit_resp_open;
  logic         grant_valid;
  logic         grant_ready;
  grant_t       grant;
  logic         data_rx_valid;
  logic         data_rx_ready;
  data_rx_t     data_rx;
  logic [NUM_TAGS-1:0] expect_data;
  logic         tm_req_valid;
  logic         tm_req_ready;
  tm_req_t      tm_req;
  logic         tm_resp_valid;
  logic [7:0]   tm_resp_code;
  logic         tag_out_valid;
  logic         tag_out_ready;
  tag_out_t     tag_out;
  logic         egress_done_valid;
  logic         egress_done_ready;
  egress_done_t egress_done;
  logic         post_done;
  qid_t         post_qid;
  logic         link_up;
  logic         link_down;
  logic [8:0]   inflight;
  logic [NUM_CHANNELS-1:0] die_cmd_valid;
  logic [NUM_CHANNELS-1:0] die_cmd_ready;
  logic                    die_cmd_close;
  die_cmd_t     die_cmd [NUM_CHANNELS];
  logic         die_done_valid;
  logic         die_done_ready;
  die_done_t    die_done;
  logic         stale_event;
  logic         link_walk_busy;

  tag_engine dut (.*);

  // The planted run keeps close low at the port and still resets the back end.
  bit close_level = 1'b0;
  bit plant_close_tied = 1'b0;

  assign die_cmd_close = close_level && !plant_close_tied;

  always #6.25 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // a pop's tail compare and next pointer, read a cycle ahead, against the lists at the pop
  int pop_checks = 0;

  always @(posedge clk)
    if (rst_n && dut.die_queues.pop && !dut.die_queues.clear &&
        dut.die_queues.linked[dut.die_queues.pop_die]) begin
      automatic logic last = dut.die_queues.tail[dut.die_queues.pop_die] == dut.s4_tag;
      pop_checks++;
      if (dut.die_queues.pop_last !== last ||
          (!last && dut.die_queues.pop_next !== dut.die_queues.next_tag[dut.s4_tag]))
        fail($sformatf("pop of tag %0d on die %0d: last %0b next %0d read ahead, the lists give %0b and %0d",
                       dut.s4_tag, dut.die_queues.pop_die, dut.die_queues.pop_last,
                       dut.die_queues.pop_next, last, dut.die_queues.next_tag[dut.s4_tag]));
    end

  // command records
  // A record follows one command from its submit to its post_done. uses[t]
  // counts the commands that tag t has carried, ends[t] their ends.
  bit          open [NUM_TAGS];
  qid_t        rec_qid [NUM_TAGS];
  slot_t       rec_slot [NUM_TAGS];
  logic [7:0]  rec_opcode [NUM_TAGS];
  logic [7:0]  rec_target [NUM_TAGS];
  logic [23:0] rec_row [NUM_TAGS];
  bit          rec_granted [NUM_TAGS];
  bit          rec_rtt [NUM_TAGS];
  bit          rec_data_in [NUM_TAGS];
  bit          rec_started [NUM_TAGS];
  bit          rec_posted [NUM_TAGS];
  logic [7:0]  rec_status [NUM_TAGS];
  logic [31:0] rec_crc [NUM_TAGS];
  int          want_status [NUM_TAGS];
  longint      want_crc [NUM_TAGS];
  int          uses [NUM_TAGS];
  int          ends [NUM_TAGS];
  int          post_cycle [NUM_TAGS];
  int          end_cycle [NUM_TAGS];
  int          ended_total;
  int          tm_answer_cycle;
  logic [7:0]  tm_answer;
  bit          tm_answered;

  // die cmd order per die, for the in-order checks
  tag_t        die_log [NUM_DIES][$];

  function automatic bit valid_command(logic [7:0] opcode, logic [7:0] target);
    return opcode inside {OP_READ, OP_PROGRAM, OP_ERASE} && target[7:5] == 3'b000;
  endfunction

  // inflight is compared with the granted open tags, counting a tag for a few
  // cycles after its post_done while the tag engine takes that event.
  int          stale_count;
  bit          link_is_down;
  int          granted_closed [$];

  // front: tag_out, egress_done, post_done
  int          tag_out_ready_percent = 80;
  bit          hold_posts;
  bit          hold_egress;
  bit          egress_crc_ok [NUM_TAGS];
  tag_t        post_fifo [$];
  int          post_wait;
  tag_t        egress_fifo [$];
  int          egress_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_fifo.delete();
      egress_fifo.delete();
      egress_done_valid <= 1'b0;
      post_done <= 1'b0;
    end else begin
      tag_out_ready <= $urandom_range(99) < tag_out_ready_percent;

      if (tag_out_valid && tag_out_ready) begin
        automatic tag_t t = tag_out.tag;
        if (!open[t]) fail($sformatf("tag_out item %0d for tag %0d, which is not open", tag_out.kind, t));
        else if (rec_posted[t]) fail($sformatf("tag_out item %0d for tag %0d after its post", tag_out.kind, t));
        else if (tag_out.qid != rec_qid[t]) fail($sformatf("tag %0d item on queue %0d, opened on %0d", t, tag_out.qid, rec_qid[t]));
        else begin
          case (tag_out.kind)
            TO_RTT: begin
              if (rec_opcode[t] != OP_PROGRAM || !rec_granted[t] || rec_rtt[t])
                fail($sformatf("unexpected READY TO TRANSFER for tag %0d", t));
              rec_rtt[t] <= 1'b1;
            end
            TO_DATA_IN: begin
              if (rec_opcode[t] != OP_READ || !rec_started[t] || rec_data_in[t])
                fail($sformatf("unexpected DATA IN for tag %0d", t));
              rec_data_in[t] <= 1'b1;
              egress_fifo.push_back(t);
            end
            TO_POST: begin
              rec_posted[t] <= 1'b1;
              rec_status[t] <= tag_out.status;
              rec_crc[t]    <= tag_out.crc;
              post_cycle[t] <= cycle;
              if (tag_out.sq_slot != rec_slot[t] || tag_out.opcode != rec_opcode[t])
                fail($sformatf("tag %0d post echoes slot %0d opcode %0h", t, tag_out.sq_slot, tag_out.opcode));
              if (want_status[t] >= 0 && tag_out.status != 8'(want_status[t]))
                fail($sformatf("tag %0d posted status %0h, expected %0h", t, tag_out.status, want_status[t]));
              if (want_crc[t] >= 0 && tag_out.crc != 32'(want_crc[t]))
                fail($sformatf("tag %0d posted crc %08h, expected %08h", t, tag_out.crc, 32'(want_crc[t])));
              if (rec_data_in[t] && !(tag_out.status inside {ST_SUCCESS, ST_DATA_INTEGRITY, ST_ABORTED}))
                fail($sformatf("tag %0d sent DATA IN and ended with %0h", t, tag_out.status));
              if (rec_opcode[t] == OP_PROGRAM && tag_out.status != ST_ABORTED && !rec_rtt[t] && valid_command(rec_opcode[t], rec_target[t]))
                fail($sformatf("program tag %0d completed without READY TO TRANSFER", t));
              post_fifo.push_back(t);
            end
            default: fail($sformatf("tag_out kind %0d", tag_out.kind));
          endcase
        end
      end

      post_done <= 1'b0;
      if (post_fifo.size() > 0 && !hold_posts) begin
        if (post_wait == 0) begin
          automatic tag_t t = post_fifo.pop_front();
          post_done <= 1'b1;
          post_qid  <= rec_qid[t];
          if (rec_granted[t]) granted_closed.push_back(cycle);
          open[t]   <= 1'b0;
          ends[t]   <= ends[t] + 1;
          end_cycle[t] <= cycle;
          ended_total <= ended_total + 1;
          post_wait <= $urandom_range(3, 6);
        end else begin
          post_wait <= post_wait - 1;
        end
      end

      if (egress_done_valid && egress_done_ready) begin
        void'(egress_fifo.pop_front());
        egress_done_valid <= 1'b0;
        egress_wait <= $urandom_range(6);
      end else if (!egress_done_valid && egress_fifo.size() > 0 && !hold_egress) begin
        if (egress_wait == 0) begin
          egress_done_valid  <= 1'b1;
          egress_done.tag    <= egress_fifo[0];
          egress_done.crc_ok <= egress_crc_ok[egress_fifo[0]];
        end else begin
          egress_wait <= egress_wait - 1;
        end
      end
    end
  end

  // back end
  // Each die runs one command. It finishes after die_time cycles unless
  // die_hold is set, and reports die_status and die_crc of its tag.
  bit          die_busy [NUM_DIES];
  tag_t        die_tag [NUM_DIES];
  int          die_left [NUM_DIES];
  bit          die_hold [NUM_DIES];
  int          die_time = 20;
  die_status_e die_status [NUM_TAGS];
  logic [31:0] die_crc [NUM_TAGS];
  int          done_fifo [$];
  int          die_cmd_ready_percent = 90;
  bit          hold_die_done;
  bit          hold_channel [NUM_CHANNELS];
  bit          die_done_inject;
  die_done_t   die_done_injected;
  int          commands_total;

  // nand_clk reset
  // While nand_in_reset is set every channel shows not ready. In the first
  // cycle ready is low the back end loses each command it holds, except a done
  // already shown, and report_lost later answers each with DST_FAIL.
  bit          nand_in_reset;
  bit          report_lost;
  int          nand_reset_cycles;
  bit          die_lost [NUM_DIES];
  bit          lost_in_reset [NUM_TAGS];
  int          lost_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_fifo.delete();
      die_done_valid <= 1'b0;
      die_done_inject <= 1'b0;
      nand_reset_cycles <= 0;
      for (int d = 0; d < NUM_DIES; d++) begin
        die_busy[d] <= 1'b0;
        die_lost[d] <= 1'b0;
      end
    end else begin
      automatic bit lose = nand_in_reset && nand_reset_cycles == 1;
      automatic bit shown_done = die_done_valid && !die_done_inject;

      nand_reset_cycles <= nand_in_reset ? nand_reset_cycles + 1 : 0;
      if (lose) begin
        automatic int shown = shown_done ? done_fifo[0] : -1;
        done_fifo.delete();
        if (shown >= 0) done_fifo.push_back(shown);
        for (int d = 0; d < NUM_DIES; d++)
          if (die_busy[d] && d != shown && !die_lost[d]) begin
            die_lost[d] <= 1'b1;
            lost_in_reset[die_tag[d]] = 1'b1;
            lost_total++;
          end
      end
      if (report_lost)
        for (int d = 0; d < NUM_DIES; d++)
          if (die_lost[d] && !(d inside {done_fifo})) done_fifo.push_back(d);

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        die_cmd_ready[c] <= !nand_in_reset && !hold_channel[c] && $urandom_range(99) < die_cmd_ready_percent;
        if (die_cmd_valid[c] && die_cmd_ready[c]) begin
          automatic int d = {die_cmd[c].die, 3'(c)};
          automatic tag_t t = die_cmd[c].tag;
          commands_total <= commands_total + 1;
          if (die_busy[d]) fail($sformatf("command for tag %0d to die %0d, busy with tag %0d", t, d, die_tag[d]));
          if (!open[t] || rec_posted[t]) fail($sformatf("command for tag %0d, which is not open", t));
          if (rec_target[t][4:0] != 5'(d)) fail($sformatf("command for tag %0d on die %0d, target %0h", t, d, rec_target[t]));
          if (rec_started[t]) fail($sformatf("second command for tag %0d", t));
          if (die_cmd[c].row != rec_row[t]) fail($sformatf("tag %0d command row %06h", t, die_cmd[c].row));
          case (rec_opcode[t])
            OP_READ:    if (die_cmd[c].op != DOP_READ) fail($sformatf("tag %0d op %0d", t, die_cmd[c].op));
            OP_PROGRAM: if (die_cmd[c].op != DOP_PROGRAM) fail($sformatf("tag %0d op %0d", t, die_cmd[c].op));
            default:    if (die_cmd[c].op != DOP_ERASE) fail($sformatf("tag %0d op %0d", t, die_cmd[c].op));
          endcase
          if (rec_opcode[t] == OP_PROGRAM && die_cmd[c].crc != rec_crc[t])
            fail($sformatf("tag %0d program crc %08h, expected %08h", t, die_cmd[c].crc, rec_crc[t]));
          rec_started[t] <= 1'b1;
          die_busy[d] <= 1'b1;
          die_tag[d]  <= t;
          die_left[d] <= die_time;
          die_log[d].push_back(t);
        end
      end

      for (int d = 0; d < NUM_DIES; d++)
        if (die_busy[d] && die_left[d] >= 0 && !die_hold[d] && !die_lost[d] && !lose) begin
          if (die_left[d] == 0) done_fifo.push_back(d);
          die_left[d] <= die_left[d] - 1;
        end

      if (die_done_valid && die_done_ready) begin
        if (!die_done_inject) begin
          automatic int d = done_fifo.pop_front();
          die_busy[d] <= 1'b0;
          die_lost[d] <= 1'b0;
        end
        die_done_valid  <= 1'b0;
        die_done_inject <= 1'b0;
      end else if (!die_done_valid && die_done_inject) begin
        die_done_valid <= 1'b1;
        die_done       <= die_done_injected;
      end else if (!die_done_valid && done_fifo.size() > 0 && !hold_die_done) begin
        automatic int d = done_fifo[0];
        automatic tag_t t = die_tag[d];
        die_done_valid   <= 1'b1;
        die_done.tag     <= t;
        die_done.channel <= 3'(d);
        die_done.die     <= 2'(d >> 3);
        die_done.status  <= die_lost[d] ? DST_FAIL : die_status[t];
        die_done.crc     <= die_lost[d] ? '0 : die_crc[t];
      end
    end
  end

  // invariants

  always_ff @(posedge clk) begin
    automatic int granted_open = 0;
    cycle <= cycle + 1;
    if (stale_event) stale_count <= stale_count + 1;
    while (granted_closed.size() > 0 && granted_closed[0] < cycle - 16) void'(granted_closed.pop_front());
    if (rst_n) begin
      if (submit_ready && !submit_valid) fail("submit_ready without submit_valid");
      if (grant_ready && !grant_valid) fail("grant_ready without grant_valid");
      if (data_rx_ready && !data_rx_valid) fail("data_rx_ready without data_rx_valid");
      if (tm_req_ready && !tm_req_valid) fail("tm_req_ready without tm_req_valid");
      if (egress_done_ready && !egress_done_valid) fail("egress_done_ready without egress_done_valid");
      if (die_done_ready && !die_done_valid) fail("die_done_ready without die_done_valid");

      // the tag stall, which the selector checks a cycle late
      begin
        automatic bit   stage_valid [4] = '{dut.s1_valid, dut.s2_valid, dut.s3_valid, dut.s4_valid};
        automatic tag_t stage_tag [4]   = '{dut.s1_tag, dut.s2_tag, dut.s3_tag, dut.s4_tag};
        for (int i = 0; i < 4; i++)
          for (int j = i + 1; j < 4; j++)
            if (stage_valid[i] && stage_valid[j] && stage_tag[i] == stage_tag[j])
              fail($sformatf("tag %0d in S%0d and S%0d at once", stage_tag[i], i + 1, j + 1));
      end
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (expect_data[t] && !(open[t] && rec_opcode[t] == OP_PROGRAM && rec_granted[t] && !rec_posted[t]))
          fail($sformatf("expect_data set for tag %0d", t));
        if (open[t] && rec_granted[t]) granted_open++;
      end
      if (int'(inflight) > granted_open + granted_closed.size())
        fail($sformatf("inflight %0d above the %0d granted open tags", inflight, granted_open));
    end
  end

  // front event tasks
  // Inputs change at the falling edge. A ready seen high there completes the
  // transfer at the next rising edge.
  task automatic open_tag(tag_t t, qid_t q, slot_t s, logic [7:0] opcode, logic [7:0] target,
                          logic [23:0] row = 24'h000100, bit refused = 1'b0);
    logic opened;
    @(negedge clk);
    submit_valid  = 1'b1;
    submit.qid    = q;
    submit.slot   = s;
    submit.tag    = t;
    submit.opcode = opcode;
    submit.target = target;
    submit.row    = row;
    while (!submit_ready) @(negedge clk);
    if (!submit_resp_valid) fail("submit taken without its response");
    opened = submit_resp_open;
    @(negedge clk);
    submit_valid = 1'b0;
    if (opened == refused) fail($sformatf("submit of tag %0d: open %0b", t, opened));
    if (opened) begin
      if (open[t]) fail($sformatf("tag %0d opened twice", t));
      open[t]        = 1'b1;
      uses[t]        = uses[t] + 1;
      rec_qid[t]     = q;
      rec_slot[t]    = s;
      rec_opcode[t]  = opcode;
      rec_target[t]  = target;
      rec_row[t]     = row;
      rec_granted[t] = 1'b0;
      rec_rtt[t]     = 1'b0;
      rec_data_in[t] = 1'b0;
      rec_started[t] = 1'b0;
      rec_posted[t]  = 1'b0;
      rec_crc[t]     = '0;
      want_status[t] = -1;
      want_crc[t]    = -1;
      egress_crc_ok[t] = 1'b1;
      die_status[t]  = DST_OK;
      die_crc[t]     = {16'hC0DE, 8'(uses[t]), t};
      lost_in_reset[t] = 1'b0;
    end
  endtask

  // A grant counts for the record only when it names the open command's slot
  // while the link is up.
  task automatic grant_slot(qid_t q, slot_t s, tag_t t);
    @(negedge clk);
    grant_valid = 1'b1;
    grant.qid   = q;
    grant.slot  = s;
    grant.tag   = t;
    while (!grant_ready) @(negedge clk);
    if (open[t] && !rec_posted[t] && rec_qid[t] == q && rec_slot[t] == s && !rec_granted[t] && !link_is_down)
      rec_granted[t] = 1'b1;
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic data_out(qid_t q, tag_t t, logic [31:0] crc, bit good = 1'b1);
    @(negedge clk);
    data_rx_valid = 1'b1;
    data_rx.qid   = q;
    data_rx.tag   = t;
    data_rx.good  = good;
    data_rx.crc   = crc;
    if (good && open[t] && expect_data[t]) rec_crc[t] = crc;
    while (!data_rx_ready) @(negedge clk);
    @(negedge clk);
    data_rx_valid = 1'b0;
  endtask

  task automatic task_management(logic [7:0] function_code, qid_t q, tag_t t, int want = -1);
    tm_answered = 1'b0;
    @(negedge clk);
    tm_req_valid = 1'b1;
    tm_req.function_code = function_code;
    tm_req.qid = q;
    tm_req.tag = t;
    while (!tm_req_ready) @(negedge clk);
    while (!tm_resp_valid) begin
      @(negedge clk);
      tm_req_valid = 1'b0;
    end
    tm_answer = tm_resp_code;
    tm_answer_cycle = cycle;
    tm_answered = 1'b1;
    @(negedge clk);
    tm_req_valid = 1'b0;
    if (want >= 0 && tm_answer != 8'(want))
      fail($sformatf("task management %0h on queue %0d tag %0d answered %0h, expected %0h",
                     function_code, q, t, tm_answer, want));
  endtask

  task automatic abort_task(qid_t q, tag_t t, int want);
    task_management(TMF_ABORT_TASK, q, t, want);
  endtask

  task automatic settle(int cycles = 100);
    repeat (cycles) @(posedge clk);
  endtask

  `define WAIT_UNTIL(condition, what) \
    begin \
      automatic int spent = 0; \
      while (!(condition)) begin \
        @(posedge clk); \
        if (++spent > 5000) begin \
          fail($sformatf("timed out waiting for %s", what)); \
          break; \
        end \
      end \
    end

  task automatic wait_started(tag_t t);
    `WAIT_UNTIL(rec_started[t], $sformatf("die command of tag %0d", t))
  endtask

  task automatic wait_rtt(tag_t t);
    `WAIT_UNTIL(rec_rtt[t], $sformatf("READY TO TRANSFER of tag %0d", t))
  endtask

  task automatic wait_data_in(tag_t t);
    `WAIT_UNTIL(rec_data_in[t], $sformatf("DATA IN of tag %0d", t))
  endtask

  task automatic wait_posted(tag_t t);
    `WAIT_UNTIL(rec_posted[t], $sformatf("post of tag %0d", t))
  endtask

  task automatic wait_end(tag_t t, int limit = 5000);
    int spent = 0;
    while (open[t]) begin
      @(posedge clk);
      if (++spent > limit) begin
        fail($sformatf("tag %0d did not end", t));
        return;
      end
    end
  endtask

  task automatic expect_end(tag_t t, logic [7:0] status, longint crc = -1);
    want_status[t] = int'(status);
    want_crc[t]    = crc;
  endtask

  task automatic wait_quiet(int limit = 20000);
    int spent = 0;
    bit busy = 1'b1;
    while (busy) begin
      busy = post_fifo.size() != 0 || egress_fifo.size() != 0 || done_fifo.size() != 0;
      for (int t = 0; t < NUM_TAGS; t++) busy |= open[t];
      @(posedge clk);
      if (++spent > limit) begin
        for (int t = 0; t < NUM_TAGS; t++)
          if (open[t]) fail($sformatf("tag %0d still open (granted %0b started %0b posted %0b)",
                                      t, rec_granted[t], rec_started[t], rec_posted[t]));
        return;
      end
    end
    settle(20);
    if (inflight != 0) fail($sformatf("inflight %0d with every tag ended", inflight));
  endtask

  // run a command to its end
  task automatic run_read(tag_t t, qid_t q, slot_t s, logic [4:0] die);
    open_tag(t, q, s, OP_READ, {3'b000, die});
    grant_slot(q, s, t);
  endtask

  task automatic run_program(tag_t t, qid_t q, slot_t s, logic [4:0] die, logic [31:0] crc);
    open_tag(t, q, s, OP_PROGRAM, {3'b000, die});
    grant_slot(q, s, t);
    wait_rtt(t);
    data_out(q, t, crc);
  endtask

  `include "tag_engine_tests.svh"
  `include "tag_engine_close_tests.svh"

  initial begin
    submit_valid = 1'b0;
    grant_valid = 1'b0;
    data_rx_valid = 1'b0;
    tm_req_valid = 1'b0;
    submit = '0;
    grant = '0;
    data_rx = '0;
    tm_req = '0;
    egress_done_valid = 1'b0;
    egress_done = '0;
    post_done = 1'b0;
    post_qid = '0;
    link_up = 1'b1;
    link_down = 1'b0;
    die_done_valid = 1'b0;
    die_done = '0;
    die_done_inject = 1'b0;
    die_done_injected = '0;
    hold_posts = 1'b0;
    hold_die_done = 1'b0;
    stale_count = 0;
    link_is_down = 1'b0;
    hold_egress = 1'b0;
    nand_in_reset = 1'b0;
    report_lost = 1'b0;
    lost_total = 0;
    post_wait = 0;
    egress_wait = 0;
    ended_total = 0;
    commands_total = 0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      open[t] = 1'b0;
      uses[t] = 0;
      ends[t] = 0;
      rec_posted[t] = 1'b0;
      rec_started[t] = 1'b0;
      want_status[t] = -1;
      want_crc[t] = -1;
      egress_crc_ok[t] = 1'b1;
      die_status[t] = DST_OK;
      die_crc[t] = '0;
      lost_in_reset[t] = 1'b0;
    end
    foreach (hold_channel[c]) hold_channel[c] = 1'b0;
    for (int d = 0; d < NUM_DIES; d++) begin
      die_busy[d] = 1'b0;
      die_hold[d] = 1'b0;
      die_left[d] = -1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    plant_close_tied = $test$plusargs("plant_close_tied");
    if ($test$plusargs("only_close")) begin
      test_close();
    end else begin
      run_tests();
      if (!$test$plusargs("only_data_race")) begin
        wait_quiet();
        test_close();
      end
    end

    wait_quiet();
    for (int t = 0; t < NUM_TAGS; t++)
      if (ends[t] != uses[t]) fail($sformatf("tag %0d carried %0d commands and ended %0d times", t, uses[t], ends[t]));
    $display("tag_engine_tb: %0d commands ended, %0d die commands, %0d pops checked", ended_total, commands_total,
             pop_checks);
    if (pop_checks == 0) fail("no pop of a linked list was checked");
    if (errors != 0) $fatal(1, "tag_engine_tb: %0d errors", errors);
    $display("tag_engine_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tag_engine_tb: time limit");
  end

endmodule
