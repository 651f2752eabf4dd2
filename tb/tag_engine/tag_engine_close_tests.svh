  // port watch during nand_clk resets
  bit   close_watch = 1'b0;
  bit   close_level_before;
  bit   ready_low_before;
  int   close_age;
  int   close_age_worst;
  int   close_rise_cycle;
  int   ready_fall_cycle;
  int   ready_back_cycle;
  bit   held_port [NUM_CHANNELS];
  int   last_take [NUM_CHANNELS];
  int   take_cycle [NUM_TAGS];
  int   offer_take_cycle [NUM_TAGS];
  int   offer_withdrawn_cycle [NUM_TAGS];
  bit   abort_sent [NUM_TAGS];
  int   abort_done_cycle [NUM_TAGS];
  bit   queued_at_close [NUM_TAGS];
  bit   tm_abort;
  tag_t tm_tag;
  int   closes;
  int   withdrawn_total;
  int   late_writes;
  int   queued_total;
  int   queued_issued;
  int   closed_aborts;

  function automatic logic [7:0] failed_status(logic [7:0] opcode);
    case (opcode)
      OP_READ:    return ST_READ_FAIL;
      OP_PROGRAM: return ST_PROGRAM_FAIL;
      default:    return ST_ERASE_FAIL;
    endcase
  endfunction

  function automatic bit close_queued(int t);
    return open[t] && rec_granted[t] && !rec_started[t] && !rec_posted[t] && !abort_sent[t] &&
           (rec_opcode[t] != OP_PROGRAM || (rec_rtt[t] && !expect_data[t]));
  endfunction

  always @(posedge clk) if (rst_n && close_watch) begin
    close_age = die_cmd_close ? close_age + 1 : 0;

    // tags queued when close rises
    if (close_level && !close_level_before) begin
      close_rise_cycle = cycle;
      closes++;
      for (int t = 0; t < NUM_TAGS; t++) begin
        queued_at_close[t] = close_queued(t);
        if (queued_at_close[t]) queued_total++;
      end
    end
    close_level_before = close_level;
    if (nand_in_reset && die_cmd_ready == '0 && !ready_low_before) ready_fall_cycle = cycle;
    if (ready_low_before && die_cmd_ready != '0) ready_back_cycle = cycle;
    ready_low_before = (nand_in_reset || ready_low_before) && die_cmd_ready == '0;

    // channel ports
    // A command is new when its port did not hold it untaken a cycle ago.
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      automatic tag_t t = die_cmd[c].tag;
      automatic bit first_shown = die_cmd_valid[c] && !held_port[c];
      if (first_shown && !die_cmd_ready[c])
        fail($sformatf("channel %0d shows a die command for tag %0d while not ready", c, t));
      if (first_shown && close_age > 6)
        fail($sformatf("die command for tag %0d written to channel %0d after close was high for %0d cycles",
                       t, c, close_age));
      if (first_shown && close_age > 0) begin
        late_writes++;
        if (close_age > close_age_worst) close_age_worst = close_age;
      end
      if (die_cmd_valid[c] && die_cmd_ready[c]) begin
        take_cycle[t] = cycle;
        last_take[c]  = cycle;
        if (queued_at_close[t] && cycle > ready_back_cycle && ready_back_cycle > close_rise_cycle) queued_issued++;
        if (abort_done_cycle[t] >= 0 && cycle > abort_done_cycle[t])
          fail($sformatf("die command for tag %0d taken %0d cycles after its abort was answered",
                         t, cycle - abort_done_cycle[t]));
      end
      held_port[c] = die_cmd_valid[c] && !die_cmd_ready[c];
    end

    // issue offers
    if (dut.offer_valid && dut.offer_taken && offer_take_cycle[dut.offer_tag] < 0)
      offer_take_cycle[dut.offer_tag] = cycle;
    if (dut.offer_valid && !dut.offer_taken && die_cmd_close) begin
      offer_withdrawn_cycle[dut.offer_tag] = cycle;
      withdrawn_total++;
    end

    // aborts answered
    if (tm_req_valid && tm_req_ready) begin
      tm_abort = tm_req.function_code == TMF_ABORT_TASK;
      tm_tag   = tm_req.tag;
    end
    if (tm_resp_valid && tm_abort && tm_resp_code == TMR_FUNCTION_COMPLETE) begin
      abort_done_cycle[tm_tag] = cycle;
      if (nand_in_reset || close_level) closed_aborts++;
    end

    // ends
    if (tag_out_valid && tag_out_ready && tag_out.kind == TO_POST) begin
      automatic tag_t t = tag_out.tag;
      automatic logic [7:0] status = tag_out.status;
      automatic logic [7:0] want = lost_in_reset[t] ? failed_status(rec_opcode[t]) : ST_SUCCESS;
      if (abort_done_cycle[t] >= 0 && status != ST_ABORTED)
        fail($sformatf("tag %0d ended with %0h after its abort was answered", t, status));
      else if (status == ST_ABORTED && !abort_sent[t])
        fail($sformatf("tag %0d ended ABORTED without an abort", t));
      else if (status != ST_ABORTED && status != want)
        fail($sformatf("tag %0d ended with %0h, expected %0h (lost in a reset %0b)", t, status, want,
                       lost_in_reset[t]));
      if (status != ST_ABORTED && !rec_started[t])
        fail($sformatf("tag %0d ended with %0h without a die command", t, status));
      if (queued_at_close[t] && !abort_sent[t] && !rec_started[t])
        fail($sformatf("tag %0d, queued at the close, ended without a die command", t));
    end
  end

  function automatic void close_forget(int t);
    take_cycle[t]            = -1;
    offer_take_cycle[t]      = -1;
    offer_withdrawn_cycle[t] = -1;
    abort_sent[t]            = 1'b0;
    abort_done_cycle[t]      = -1;
    queued_at_close[t]       = 1'b0;
  endfunction

  task automatic close_open(tag_t t, qid_t q, slot_t s, logic [7:0] opcode, logic [4:0] die, logic [23:0] row);
    open_tag(t, q, s, opcode, {3'b000, die}, row);
    close_forget(t);
  endtask

  task automatic close_abort(tag_t t);
    abort_sent[t] = open[t];
    abort_task(rec_qid[t], t, -1);
  endtask

  // A nand_clk DOMAIN RESET as the top level makes it. The reset reaches the
  // back end 16 cycles after close rises and holds every channel not ready for
  // down cycles. Close falls close_after cycles into that, and the lost
  // commands are answered with DST_FAIL report_after cycles into it. A channel
  // that held a tag queued at the close must take a command within 200 cycles
  // of ready's return.
  task automatic nand_domain_reset(int down, int close_after, int report_after);
    @(negedge clk);
    close_level = 1'b1;
    repeat (15) @(negedge clk);
    nand_in_reset = 1'b1;
    for (int c = 1; c <= down; c++) begin
      @(negedge clk);
      if (c == close_after) close_level = 1'b0;
      report_lost = c == report_after;
    end
    @(negedge clk);
    close_level   = 1'b0;
    report_lost   = 1'b0;
    nand_in_reset = 1'b0;
    repeat (3) @(negedge clk);
    if (ready_fall_cycle - close_rise_cycle != 16)
      fail($sformatf("the back end showed not ready %0d cycles after close", ready_fall_cycle - close_rise_cycle));
    repeat (200) @(negedge clk);
    for (int t = 0; t < NUM_TAGS; t++)
      if (queued_at_close[t] && open[t] && !rec_started[t] && !abort_sent[t] &&
          last_take[rec_target[t][2:0]] <= ready_back_cycle)
        fail($sformatf("channel %0d took no command in 200 cycles after ready returned, tag %0d queued since the close",
                       rec_target[t][2:0], t));
  endtask

  // Close swept against the take of one tag's issue offer, with another die's
  // command held in the back end. Both dies are held until the reset ends, so a
  // command taken before it is lost. The event that queues the tag (its grant, or
  // its data for a PROGRAM) is offered from 26 cycles before close to 8 after.
  task automatic test_close_sweep();
    int early = 0;
    int level = 0;
    int withdrawn = 0;
    int unoffered = 0;
    int slot = 0;
    $display("nand_clk reset close swept against an issue offer");
    for (int kind = 0; kind < 3; kind++)
      for (int aborted = 0; aborted < 2; aborted++)
        for (int offset = -26; offset <= 8; offset++) begin
          automatic logic [7:0] opcode = kind == 0 ? OP_READ : kind == 1 ? OP_PROGRAM : OP_ERASE;
          automatic logic [4:0] die = 5'(offset + 26 + kind * 11);
          automatic logic [4:0] other = die + 5'd1;
          automatic int close_at = 40;
          automatic int down = 160 + (offset + 26) % 7 * 20;
          automatic int relative;
          automatic logic [7:0] want;
          automatic string name = kind == 0 ? "READ" : kind == 1 ? "PROGRAM" : "ERASE";
          automatic string outcome = aborted ? "aborted" : "not aborted";

          // a command the reset will lose
          die_hold[other] = 1'b1;
          die_hold[die]   = 1'b1;
          close_open(8'd11, 5'd1, 5'(slot), kind == 2 ? OP_READ : OP_ERASE, other, 24'(offset));
          grant_slot(5'd1, 5'(slot), 8'd11);
          wait_started(8'd11);

          close_open(8'd10, 5'd0, 5'(slot), opcode, die, 24'(offset + 64));
          if (kind == 1) begin
            grant_slot(5'd0, 5'(slot), 8'd10);
            wait_rtt(8'd10);
          end
          slot++;

          fork
            begin
              repeat (close_at - 1) @(negedge clk);
              nand_domain_reset(down, 1 + (offset + 26) * 13 % (down - 1), down - 30);
            end
            begin
              repeat (close_at + offset - 1) @(negedge clk);
              if (kind == 1) data_out(5'd0, 8'd10, 32'hC105_0000 + offset);
              else grant_slot(5'd0, 5'(slot - 1), 8'd10);
            end
            if (aborted) begin
              wait (nand_in_reset);
              repeat (20 + (offset + 26) * 3) @(negedge clk);
              close_abort(8'd10);
            end
          join
          release_die(other);
          release_die(die);
          wait_end(8'd10);
          wait_end(8'd11);

          relative = offer_take_cycle[10] - close_rise_cycle;
          if (offer_withdrawn_cycle[10] >= 0) withdrawn++;
          else if (offer_take_cycle[10] >= 0 && relative < 0) early++;
          else if (relative == 0) level++;
          else unoffered++;
          $display("  %0s %0s, queued %0d cycles from close, offer taken at %0d, %0s, die command %0s, ended %0h",
                   name, outcome, offset,
                   relative, offer_withdrawn_cycle[10] >= 0 ? "withdrawn" : "not withdrawn",
                   !rec_started[10] ? "none" : take_cycle[10] < ready_fall_cycle ? "before the reset" :
                   "after ready returned", rec_status[10]);

          check(rec_status[11] == failed_status(rec_opcode[11]) && lost_in_reset[11],
                $sformatf("offset %0d: the command held in the back end ended with %0h", offset, rec_status[11]));
          if (rec_started[10] && take_cycle[10] < ready_fall_cycle) begin
            want = aborted ? ST_ABORTED : failed_status(opcode);
            check(lost_in_reset[10], $sformatf("offset %0d: tag 10 taken before the reset was not lost", offset));
          end else if (aborted) begin
            want = ST_ABORTED;
            check(!rec_started[10], $sformatf("offset %0d: tag 10 aborted while queued got a die command", offset));
          end else begin
            want = ST_SUCCESS;
            check(rec_started[10] && take_cycle[10] > ready_back_cycle,
                  $sformatf("offset %0d: tag 10 queued at the close was not issued after ready returned", offset));
          end
          check(rec_status[10] == want, $sformatf("offset %0d: tag 10 ended with %0h, expected %0h",
                                                  offset, rec_status[10], want));
        end
    $display("  offer taken before close %0d times, in its cycle %0d, withdrawn %0d, not offered before close %0d",
             early, level, withdrawn, unoffered);
    check(early > 0, "no offer was taken before close");
    check(level > 0, "no offer was taken in the cycle close rose");
    check(withdrawn > 0, "no offer was withdrawn by close");
    check(unoffered > 0, "no tag was left queued without an offer at the close");
  endtask

  // random traffic on every die, with a nand_clk reset at random times
  task automatic test_close_random(int resets);
    bit resetting = 1'b1;
    int closes_before = closes;
    int lost_before = lost_total;
    $display("random traffic with %0d nand_clk resets", resets);
    die_time = 200;
    fork
      begin
        for (int r = 0; r < resets; r++) begin
          automatic int down = $urandom_range(200, 500);
          settle($urandom_range(0, 1500));
          nand_domain_reset(down, $urandom_range(1, down - 1), down - $urandom_range(10, 60));
        end
        resetting = 1'b0;
      end
      while (resetting) begin
        automatic int action = $urandom_range(99);
        automatic tag_t t = 8'($urandom_range(0, 127));
        automatic bit closed = close_level || nand_in_reset;
        if (action == 0) die_time = $urandom_range(40, 600);
        if (closed && action < 4) begin
          // a tag waiting on its die queue
          automatic int first = $urandom_range(0, 127);
          for (int i = 0; i < 128; i++)
            if (close_queued((first + i) % 128)) begin
              close_abort(8'((first + i) % 128));
              break;
            end
        end else if (action < 30) begin
          if (!open[t]) begin
            automatic qid_t q = 5'($urandom_range(0, 15));
            automatic int kind = $urandom_range(99);
            automatic int s = 0;
            for (int u = 0; u < 128; u++)
              if (open[u] && rec_qid[u] == q && rec_slot[u] == 5'(s)) begin
                s++;
                u = -1;
              end
            if (s < 32)
              close_open(t, q, 5'(s), kind < 40 ? OP_READ : kind < 80 ? OP_PROGRAM : OP_ERASE,
                         5'($urandom_range(0, 31)), 24'($urandom));
          end
        end else if (action < 60) begin
          if (open[t] && !rec_granted[t] && !rec_posted[t]) grant_slot(rec_qid[t], rec_slot[t], t);
        end else if (action < 85) begin
          if (open[t] && rec_rtt[t] && expect_data[t]) data_out(rec_qid[t], t, $urandom);
        end else if (action < 88) begin
          if (open[t] && !abort_sent[t]) close_abort(t);
        end else begin
          settle($urandom_range(1, 20));
        end
      end
    join

    for (int t = 0; t < 128; t++)
      if (open[t] && !rec_granted[t] && !rec_posted[t]) grant_slot(rec_qid[t], rec_slot[t], 8'(t));
    settle(50);
    for (int t = 0; t < 128; t++)
      if (open[t] && expect_data[t]) data_out(rec_qid[t], 8'(t), $urandom);
    wait_quiet();
    die_time = 20;
    $display("  %0d resets, %0d commands lost in them, %0d offers withdrawn", closes - closes_before,
             lost_total - lost_before, withdrawn_total);
  endtask

  task automatic test_close();
    $display("nand_clk reset at the die command ports");
    die_cmd_ready_percent = 100;
    foreach (hold_channel[c]) hold_channel[c] = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) close_forget(t);
    foreach (held_port[c]) held_port[c] = 1'b0;
    foreach (last_take[c]) last_take[c] = -1;
    close_age = 0;
    close_age_worst = 0;
    close_level_before = 1'b0;
    ready_low_before = 1'b0;
    closes = 0;
    withdrawn_total = 0;
    late_writes = 0;
    queued_total = 0;
    queued_issued = 0;
    closed_aborts = 0;
    tm_abort = 1'b0;
    settle(4);
    close_watch = 1'b1;

    test_close_sweep();
    test_close_random(120);

    $display("  %0d commands first shown while close was high, the last %0d cycles after it rose",
             late_writes, close_age_worst);
    $display("  %0d tags queued at a close, %0d of them issued after ready returned, %0d aborts answered while closed",
             queued_total, queued_issued, closed_aborts);
    check(late_writes > 0, "no command was written to a port after close rose");
    check(queued_issued > 0, "no tag queued at a close was issued after ready returned");
    check(closed_aborts > 0, "no abort was answered while closed");
    close_watch = 1'b0;
    die_cmd_ready_percent = 90;
  endtask
