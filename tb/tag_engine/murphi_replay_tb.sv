// names from the case files map to narrow port fields and back as int
/* verilator lint_off WIDTHEXPAND */
module murphi_replay_tb;
  import timaru_pkg::*;
  import murphi_case_pkg::*;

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
  logic                    die_cmd_close = 1'b0;
  die_cmd_t     die_cmd [NUM_CHANNELS];
  logic         die_done_valid;
  logic         die_done_ready;
  die_done_t    die_done;
  logic         stale_event;
  logic         link_walk_busy;

  tag_engine dut (.*);

  always #6.25 clk = ~clk;

  // limits in core cycles
  localparam int WAIT_LIMIT = 4000;
  localparam int SETTLE     = 64;
  localparam int COUNT_SETTLE = 16;
  // link_up cannot return before the link layer's 4 us clock stop has ended
  localparam int LINK_DOWN_MIN = 320;

  string case_path;
  string case_name;
  int    errors = 0;
  int    run_errors = 0;
  int    cycle = 0;
  int    run_offset = 0;
  string run_label = "";
  int    current_line = 0;

  function automatic void fail(string text);
    $display("%0t murphi_replay_tb: error: %s line %0d%s: %s", $time, case_name, current_line, run_label, text);
    errors++;
    run_errors++;
  endfunction

  function automatic void note(string text);
    $display("%0t murphi_replay_tb: %s%s: %s", $time, case_name, run_label, text);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  murphi_step lines[$];
  murphi_step step;

  // the problems of the step just run, and its words left over
  function automatic void report_step();
    step.check_used();
    foreach (step.problems[i]) fail(step.problems[i]);
    step.problems.delete();
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      TO_RTT:     return "READY_TO_TRANSFER";
      TO_DATA_IN: return "DATA_IN";
      default:    return "POST";
    endcase
  endfunction

  // Die N of a case is die N of channel 0, so TARGET is N << 3.
  function automatic logic [7:0] target_of(int die);
    return {3'b000, 2'(die), 3'b000};
  endfunction

  function automatic string die_label(int index);
    if (index % NUM_CHANNELS == 0) return $sformatf("die %0d", index / NUM_CHANNELS);
    return $sformatf("channel %0d die %0d", index % NUM_CHANNELS, index / NUM_CHANNELS);
  endfunction

  // observations
  // Every output the engine gives is logged with its cycle. An expect takes
  // the next entry of its kind for its tag, so entries are matched in order
  // per tag; an expect-none looks for entries no expect has taken.
  typedef struct {
    int  kind;
    int  tag;
    int  status;
    int  die;
    int  op;
    int  cycle;
    bit  taken;
  } seen_t;

  seen_t items[$];
  seen_t commands[$];
  int    tm_codes[$];
  int    tm_taken = 0;
  int    submit_answers[$];
  int    submit_taken = 0;
  int    link_down_cycle = -1;
  int    posts_waiting = 0;
  int    data_in_waiting [NUM_TAGS];
  int    die_running [NUM_DIES];

  initial begin
    tag_out_ready = 1'b1;
    die_cmd_ready = '1;
  end

  always @(posedge clk) if (rst_n) begin
    if (tag_out_valid && tag_out_ready) begin
      automatic seen_t item;
      item.kind   = int'(tag_out.kind);
      item.tag    = int'(tag_out.tag);
      item.status = int'(tag_out.status);
      item.cycle  = cycle;
      item.taken  = 1'b0;
      items.push_back(item);
      if (trace) note($sformatf("cycle %0d tag_out %s tag %0d%s", cycle, kind_name(item.kind), item.tag,
                                item.kind == TO_POST ? {" status ", status_name(item.status)} : ""));
      if (tag_out.kind == TO_POST) posts_waiting++;
      if (tag_out.kind == TO_DATA_IN) data_in_waiting[tag_out.tag]++;
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++)
      if (die_cmd_valid[channel] && die_cmd_ready[channel]) begin
        automatic seen_t command;
        automatic int    die = {die_cmd[channel].die, 3'(channel)};
        command.kind  = 0;
        command.tag   = int'(die_cmd[channel].tag);
        command.die   = die;
        command.op    = int'(die_cmd[channel].op);
        command.cycle = cycle;
        command.taken = 1'b0;
        commands.push_back(command);
        if (trace) note($sformatf("cycle %0d die command tag %0d %s", cycle, command.tag, die_label(die)));
        if (die_running[die] >= 0)
          fail($sformatf("die command for tag %0d on %s, which runs tag %0d", command.tag, die_label(die),
                         die_running[die]));
        die_running[die] = command.tag;
      end
    if (trace && dut.s4_valid)
      note($sformatf("cycle %0d write stage %s tag %0d%s", cycle, dut.s4_kind.name(), dut.s4_tag,
                     dut.lost ? string'(", link lost") : string'("")));
    if (tm_resp_valid) tm_codes.push_back(int'(tm_resp_code));
    if (submit_resp_valid) submit_answers.push_back(int'(submit_resp_open));

    // the front may send QUEUE STATE once link_up is high and the level is low
    if (link_up && !link_walk_busy && (dut.link_walk_pending || (dut.walk_active && dut.walk_link)))
      fail("link_walk_busy is low while the link-loss walk runs and the link is up");
  end


  // port drivers
  // Inputs change at the falling edge; a ready seen there completes the
  // transfer at the next rising edge.
  int present_cycle;
  bit presented;

  task automatic mark_presented();
    present_cycle = cycle;
    presented = 1'b1;
    if (trace) note($sformatf("cycle %0d line %0d presented", cycle, current_line));
  endtask

  task automatic wait_ready(ref logic ready, input string what);
    int spent = 0;
    while (!ready) begin
      @(negedge clk);
      if (++spent > WAIT_LIMIT) begin
        fail($sformatf("%s not taken within %0d cycles", what, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // The front reads host frames only once QUEUE STATE may go, which waits for
  // the link-loss walk.
  task automatic wait_host_frames();
    int spent = 0;
    while ((!link_up || link_walk_busy) && spent <= WAIT_LIMIT) begin
      @(negedge clk);
      spent++;
    end
    if (!link_up || link_walk_busy) fail("host frames held off: the link is down or its walk never ends");
  endtask

  // entries of a tag's last command that no expect took cannot answer for its next one
  function automatic void retire(int tag);
    foreach (items[i]) if (items[i].tag == tag) items[i].taken = 1'b1;
    foreach (commands[i]) if (commands[i].tag == tag) commands[i].taken = 1'b1;
  endfunction

  task automatic drive_submit(int q, int slot, int tag, int opcode, int die);
    @(negedge clk);
    wait_host_frames();
    retire(tag);
    submit_valid  = 1'b1;
    submit.qid    = 5'(q);
    submit.slot   = 5'(slot);
    submit.tag    = 8'(tag);
    submit.opcode = 8'(opcode);
    submit.target = target_of(die);
    submit.row    = 24'(16'h0100 + tag);
    mark_presented();
    wait_ready(submit_ready, $sformatf("submit of tag %0d", tag));
    @(negedge clk);
    submit_valid = 1'b0;
  endtask

  task automatic drive_grant(int q, int slot, int tag);
    @(negedge clk);
    grant_valid = 1'b1;
    grant.qid   = 5'(q);
    grant.slot  = 5'(slot);
    grant.tag   = 8'(tag);
    mark_presented();
    wait_ready(grant_ready, $sformatf("grant of tag %0d", tag));
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic drive_tm_req(int function_code, int q, int tag);
    @(negedge clk);
    wait_host_frames();
    tm_req_valid = 1'b1;
    tm_req.function_code = 8'(function_code);
    tm_req.qid = 5'(q);
    tm_req.tag = 8'(tag);
    mark_presented();
    wait_ready(tm_req_ready, $sformatf("task management request for tag %0d", tag));
    @(negedge clk);
    tm_req_valid = 1'b0;
  endtask

  task automatic drive_post_done(int q);
    @(negedge clk);
    if (posts_waiting == 0) fail("post_done with no post taken from tag_out");
    else posts_waiting--;
    post_done = 1'b1;
    post_qid  = 5'(q);
    mark_presented();
    @(negedge clk);
    post_done = 1'b0;
  endtask

  task automatic drive_egress_done(int tag, bit crc_ok);
    @(negedge clk);
    if (data_in_waiting[tag] == 0) fail($sformatf("egress_done for tag %0d with no DATA_IN taken", tag));
    else data_in_waiting[tag]--;
    egress_done_valid  = 1'b1;
    egress_done.tag    = 8'(tag);
    egress_done.crc_ok = crc_ok;
    mark_presented();
    wait_ready(egress_done_ready, $sformatf("egress_done of tag %0d", tag));
    @(negedge clk);
    egress_done_valid = 1'b0;
  endtask

  task automatic drive_die_done(int die, int tag);
    @(negedge clk);
    if (die_running[die] != tag) begin
      fail($sformatf("backend done for tag %0d on %s, which runs %s", tag, die_label(die),
                     die_running[die] < 0 ? "nothing" : $sformatf("tag %0d", die_running[die])));
      return;
    end
    die_done_valid   = 1'b1;
    die_done.tag     = 8'(tag);
    die_done.channel = 3'(die);
    die_done.die     = 2'(die >> 3);
    die_done.status  = DST_OK;
    die_done.crc     = {16'hC0DE, 8'(run_offset), 8'(tag)};
    mark_presented();
    wait_ready(die_done_ready, $sformatf("die done of tag %0d", tag));
    die_running[die] = -1;
    @(negedge clk);
    die_done_valid = 1'b0;
  endtask

  task automatic drive_link_down();
    @(negedge clk);
    link_down = 1'b1;
    link_up   = 1'b0;
    mark_presented();
    link_down_cycle = cycle;
    @(negedge clk);
    link_down = 1'b0;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // steps
  // A port step presents its event and ends when the port takes it.
  task automatic port_step();
    string port = step.name_at(0);
    case (port)
      "submit": begin
        int q = step.number("q");
        int slot = step.number("slot");
        int tag = step.number("tag");
        int opcode = step.opcode();
        int die = step.number("die");
        drive_submit(q, slot, tag, opcode, die);
      end
      "grant": begin
        int q = step.number("q");
        int slot = step.number("slot");
        int tag = step.number("tag");
        drive_grant(q, slot, tag);
      end
      "tm_req": begin
        int code = step.task_function();
        int q = step.number("q");
        int tag = step.number("tag");
        drive_tm_req(code, q, tag);
      end
      "post_done": drive_post_done(step.number("q"));
      "egress_done": begin
        int tag = step.number("tag");
        bit crc_ok = step.number("crc_ok") != 0;
        drive_egress_done(tag, crc_ok);
      end
      default: fail($sformatf("unknown port '%s'", port));
    endcase
  endtask

  task automatic backend_step();
    string action = step.name_at(0);
    int    die = step.number("die") << 3;
    case (action)
      // dies end only by a done line, so a hold needs nothing more
      "hold": if (trace) note($sformatf("%s held", die_label(die)));
      "done": drive_die_done(die, step.number("tag"));
      default: fail($sformatf("unknown backend action '%s'", action));
    endcase
  endtask

  task automatic link_step();
    string action = step.name_at(0);
    case (action)
      "down": drive_link_down();
      "up": begin
        bit before_walk_end = step.has_name("before_walk_end");
        @(negedge clk);
        while (cycle - link_down_cycle < LINK_DOWN_MIN) @(negedge clk);
        if (before_walk_end && !(dut.walk_active && dut.walk_link) && !dut.link_walk_pending)
          fail("link up before_walk_end: the link-loss walk had already ended");
        link_up = 1'b1;
        mark_presented();
      end
      default: fail($sformatf("unknown link action '%s'", action));
    endcase
  endtask

  // the next entry of a kind for a tag, after the entries already matched
  function automatic int next_entry(ref seen_t list[$], input int kind, int tag);
    int last = -1;
    foreach (list[i]) if (list[i].tag == tag && list[i].taken) last = i;
    for (int i = last + 1; i < list.size(); i++)
      if (list[i].tag == tag && list[i].kind == kind && !list[i].taken) return i;
    return -1;
  endfunction

  task automatic wait_entry(ref seen_t list[$], input int kind, int tag, output int found);
    int spent = 0;
    forever begin
      found = next_entry(list, kind, tag);
      if (found >= 0 || spent > WAIT_LIMIT) break;
      @(posedge clk);
      spent++;
    end
  endtask

  int count_checks_tag[$];
  int count_checks_kind[$];
  int count_checks_want[$];
  int count_checks_line[$];

  task automatic expect_item();
    string name = step.name_at(1);
    int    kind = name == "READY_TO_TRANSFER" ? TO_RTT : name == "DATA_IN" ? TO_DATA_IN : name == "POST" ? TO_POST : -1;
    int    tag = step.number("tag");
    int    want = step.has_key("status") ? step.status() : -1;
    int    count = step.has_key("count") ? step.number("count") : -1;
    int    found;
    if (kind < 0) begin
      fail($sformatf("unknown tag_out item '%s'", name));
      return;
    end
    wait_entry(items, kind, tag, found);
    if (found < 0) begin
      fail($sformatf("no tag_out %s for tag %0d within %0d cycles", name, tag, WAIT_LIMIT));
      return;
    end
    items[found].taken = 1'b1;
    if (want >= 0 && items[found].status != want)
      fail($sformatf("tag %0d %s status %s, the case expects %s", tag, name, status_name(items[found].status),
                     status_name(want)));
    if (count >= 0) begin
      count_checks_tag.push_back(tag);
      count_checks_kind.push_back(kind);
      count_checks_want.push_back(count);
      count_checks_line.push_back(current_line);
    end
  endtask

  task automatic expect_die_cmd();
    int    tag = step.number("tag");
    int    die = step.has_key("die") ? step.number("die") << 3 : -1;
    string op = step.has_key("op") ? step.value("op") : "";
    int    found;
    wait_entry(commands, 0, tag, found);
    if (found < 0) begin
      fail($sformatf("no die command for tag %0d within %0d cycles", tag, WAIT_LIMIT));
      return;
    end
    commands[found].taken = 1'b1;
    if (die >= 0 && commands[found].die != die)
      fail($sformatf("die command for tag %0d on %s, the case expects %s", tag, die_label(commands[found].die),
                     die_label(die)));
    if (op != "" && die_op_name(commands[found].op) != op)
      fail($sformatf("die command for tag %0d is a %s, the case expects %s", tag, die_op_name(commands[found].op), op));
  endtask

  task automatic expect_tm_resp();
    int want = step.response("code");
    int spent = 0;
    while (tm_codes.size() <= tm_taken && spent <= WAIT_LIMIT) begin
      @(posedge clk);
      spent++;
    end
    if (tm_codes.size() <= tm_taken) begin
      fail($sformatf("no task management response within %0d cycles", WAIT_LIMIT));
      return;
    end
    if (tm_codes[tm_taken] != want)
      fail($sformatf("task management response %s, the case expects %s", response_name(tm_codes[tm_taken]),
                     response_name(want)));
    tm_taken++;
  endtask

  task automatic expect_submit_resp();
    int want = step.number("open");
    if (submit_answers.size() <= submit_taken) begin
      fail("no submit answer to check");
      return;
    end
    if (submit_answers[$] != want)
      fail($sformatf("submit answered open=%0d, the case expects open=%0d", submit_answers[$], want));
    submit_taken = submit_answers.size();
  endtask

  // a count is read once the events before it have written back
  task automatic expect_count(string key);
    int want = step.number(key);
    int tag;
    settle(COUNT_SETTLE);
    if (key == "inflight") begin
      if (int'(inflight) != want) fail($sformatf("inflight is %0d, the case expects %0d", inflight, want));
    end else if ($sscanf(key, "expect_data[%d]", tag) == 1 && key == $sformatf("expect_data[%0d]", tag) &&
                 tag >= 0 && tag < NUM_TAGS) begin
      if (expect_data[tag] != 1'(want))
        fail($sformatf("expect_data[%0d] is %0b, the case expects %0d", tag, expect_data[tag], want));
    end else begin
      fail($sformatf("unknown count '%s'", key));
    end
  endtask

  // QUEUE STATE waits for the level that covers the link-loss walk
  task automatic expect_queue_state();
    int spent = 0;
    if (!step.has_name("after") || !step.has_name("walk_end")) begin
      fail("expect queue_state needs 'after walk_end'");
      return;
    end
    while ((link_walk_busy || !link_up) && spent <= WAIT_LIMIT) begin
      @(posedge clk);
      spent++;
    end
    if (link_walk_busy || !link_up) begin
      fail("link_walk_busy still high, so QUEUE STATE could not be sent");
      return;
    end
    if (dut.walk_active || dut.link_walk_pending) fail("QUEUE STATE allowed while the link-loss walk runs");
    if (trace) note($sformatf("QUEUE STATE allowed %0d cycles after link_down", cycle - link_down_cycle));
  endtask

  task automatic expect_step();
    string what = step.name_at(0);
    if (what == "tag_out") expect_item();
    else if (what == "die_cmd") expect_die_cmd();
    else if (what == "tm_resp") expect_tm_resp();
    else if (what == "submit_resp") expect_submit_resp();
    else if (what == "queue_state") expect_queue_state();
    else if (what == "" && step.keys.size() == 1) expect_count(step.keys[0]);
    else fail($sformatf("unknown expectation '%s'", what));
  endtask

  task automatic expect_none_step();
    string what = step.name_at(0);
    int    since = 0;
    int    tag = step.has_key("tag") ? step.number("tag") : -1;
    if (step.has_name("after")) begin
      if (!step.has_name("link_down")) fail("expect-none ... after names no known event");
      since = link_down_cycle;
    end
    if (what != "die_cmd") begin
      fail($sformatf("unknown expect-none '%s'", what));
      return;
    end
    settle(SETTLE);
    foreach (commands[i])
      if (!commands[i].taken && commands[i].cycle >= since && (tag < 0 || commands[i].tag == tag)) begin
        fail($sformatf("die command for tag %0d on %s at cycle %0d, the case expects none", commands[i].tag,
                       die_label(commands[i].die), commands[i].cycle));
        commands[i].taken = 1'b1;
      end
  endtask

  // each run takes a fresh copy of the line, so its words are checked each time
  task automatic run_step(murphi_step line, string drop = "");
    step = line.copy(drop);
    current_line = step.line;
    case (step.verb)
      "port":        port_step();
      "backend":     backend_step();
      "link":        link_step();
      "expect":      expect_step();
      "expect-none": expect_none_step();
      default:       fail($sformatf("'%s' is not a step of the tag engine's ports", step.verb));
    endcase
    report_step();
  endtask

  // sweeps
  // offset=a..b on a step presents it that many cycles after the last step
  // before it that presents an event. With together_with the step and the
  // next one are presented that many cycles apart, a negative offset putting
  // the next one first. A case has at most one swept step.
  int sweep_line = -1;
  int sweep_first = 0;
  int sweep_last = 0;
  bit sweep_pair = 1'b0;

  function automatic bit presents(murphi_step line);
    if (line.verb == "port" || line.verb == "link") return 1'b1;
    return line.verb == "backend" && line.names.size() != 0 && line.names[0] == "done";
  endfunction

  function automatic int reference_line();
    for (int j = sweep_line - 1; j >= 0; j--) if (presents(lines[j])) return j;
    return -1;
  endfunction

  function automatic void find_sweep();
    foreach (lines[i]) begin
      step = lines[i].copy();
      current_line = step.line;
      if (step.has_key("offset")) begin
        if (sweep_line >= 0) fail("a second swept step");
        void'(step.range("offset", sweep_first, sweep_last));
        sweep_line = i;
        if (step.has_key("together_with")) begin
          sweep_pair = 1'b1;
          if (i + 1 >= lines.size() || lines[i + 1].verb != "port" || lines[i + 1].names.size() == 0 ||
              lines[i + 1].names[0] != step.value("together_with"))
            fail("together_with does not name the port of the next line");
        end else if (reference_line() < 0) begin
          fail("offset with no step before it that presents an event");
        end
      end else if (step.has_key("together_with")) begin
        fail("together_with without an offset range");
      end
      foreach (step.problems[k]) fail(step.problems[k]);
    end
  endfunction

  // a driver presents at the next falling edge, so a wait of n cycles ends
  // one rising edge short of it
  task automatic presented_then(int cycles);
    int spent = 0;
    if (cycles == 0) return;
    while (!presented && spent < WAIT_LIMIT) begin
      @(posedge clk);
      spent++;
    end
    if (!presented) fail("the step before the swept one was never presented");
    repeat (cycles - 1) @(posedge clk);
  endtask

  task automatic run_case(int offset);
    int i = 0;
    int reference = sweep_pair ? -1 : reference_line();
    while (i < lines.size()) begin
      presented = 1'b0;
      if (i == reference) begin
        // the reference step, and those up to the swept one, beside the swept step
        fork
          for (int j = reference; j < sweep_line; j++) run_step(lines[j]);
          begin
            presented_then(offset);
            run_step(lines[sweep_line], "offset");
          end
        join
        i = sweep_line + 1;
      end else if (i == sweep_line && sweep_pair) begin
        fork
          begin
            if (offset < 0) presented_then(-offset);
            run_step(lines[i].copy("together_with"), "offset");
          end
          begin
            if (offset > 0) presented_then(offset);
            run_step(lines[i + 1]);
          end
        join
        i += 2;
      end else begin
        run_step(lines[i]);
        i++;
      end
    end
    settle(SETTLE);
    foreach (count_checks_tag[k]) begin
      int count = 0;
      current_line = count_checks_line[k];
      foreach (items[j]) count += items[j].tag == count_checks_tag[k] && items[j].kind == count_checks_kind[k];
      if (count != count_checks_want[k])
        fail($sformatf("tag %0d had %0d %s items, the case expects %0d", count_checks_tag[k], count,
                       kind_name(count_checks_kind[k]), count_checks_want[k]));
    end
  endtask

  // each run starts from reset, with the contexts cleared
  task automatic reset_engine();
    @(negedge clk);
    rst_n = 1'b0;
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
    items.delete();
    commands.delete();
    tm_codes.delete();
    tm_taken = 0;
    submit_answers.delete();
    submit_taken = 0;
    link_down_cycle = -1;
    posts_waiting = 0;
    foreach (data_in_waiting[t]) data_in_waiting[t] = 0;
    foreach (die_running[d]) die_running[d] = -1;
    count_checks_tag.delete();
    count_checks_kind.delete();
    count_checks_want.delete();
    count_checks_line.delete();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    settle(NUM_TAGS + 8);
  endtask

  initial begin
    automatic int runs = 0;
    automatic int failed_runs = 0;
    automatic string failed_offsets = "";
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "murphi_replay_tb: no +case=FILE");
    case_name = murphi_case_pkg::case_name(case_path);
    if (!read_case(case_path, lines)) $fatal(1, "murphi_replay_tb: %s FAILED, cannot open %s", case_name, case_path);
    if (lines.size() == 0) $fatal(1, "murphi_replay_tb: %s FAILED, the case has no steps", case_name);
    find_sweep();
    if (errors != 0) $fatal(1, "murphi_replay_tb: %s FAILED on its sweep", case_name);

    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      run_offset = offset;
      run_label = sweep_line >= 0 ? $sformatf(" offset %0d", offset) : "";
      run_errors = 0;
      reset_engine();
      run_case(offset);
      runs++;
      if (sweep_line >= 0) note(run_errors == 0 ? "passed" : $sformatf("failed, %0d errors", run_errors));
      if (run_errors != 0) begin
        failed_runs++;
        failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
      end
    end

    current_line = 0;
    run_label = "";
    if (errors != 0) begin
      if (sweep_line >= 0) note($sformatf("runs failed at offsets%s", failed_offsets));
      $fatal(1, "murphi_replay_tb: %s FAILED, %0d of %0d runs, %0d errors", case_name, failed_runs, runs, errors);
    end
    $display("murphi_replay_tb: %s passed, %0d run%s of %0d steps", case_name, runs, runs == 1 ? string'("") : string'("s"),
             lines.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "murphi_replay_tb: %s FAILED, time limit", case_name);
  end

endmodule
