// names from the case files map to narrow port fields and back as int
/* verilator lint_off WIDTHEXPAND */
module murphi_replay_tb;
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

  // case file
  // Each line is a verb and words, a word being a bare name or key=value.
  typedef struct {
    int    number;
    string text;
    string verb;
    string names[$];
    string keys[$];
    string values[$];
  } line_t;

  line_t lines[$];

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\r" || c == "\n";
  endfunction

  function automatic void split_words(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (is_space(text[i])) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic int find_char(string text, byte c);
    for (int i = 0; i < text.len(); i++) if (text[i] == c) return i;
    return -1;
  endfunction

  function automatic bit read_case(string path);
    int    file;
    string text;
    int    number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("murphi_replay_tb: error: cannot open case file %s", path);
      return 1'b0;
    end
    while ($fgets(text, file) != 0) begin
      string  words[$];
      line_t  line;
      int     hash;
      number++;
      hash = find_char(text, "#");
      if (hash >= 0) text = text.substr(0, hash - 1);
      split_words(text, words);
      if (words.size() == 0) continue;
      line.number = number;
      line.text   = words[0];
      for (int i = 1; i < words.size(); i++) line.text = {line.text, " ", words[i]};
      line.verb   = words[0];
      for (int i = 1; i < words.size(); i++) begin
        int equals = find_char(words[i], "=");
        if (equals > 0) begin
          line.keys.push_back(words[i].substr(0, equals - 1));
          line.values.push_back(words[i].substr(equals + 1, words[i].len() - 1));
        end else begin
          line.names.push_back(words[i]);
        end
      end
      lines.push_back(line);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // field access, with every word of a line consumed exactly once
  bit used_names[$];
  bit used_keys[$];
  line_t step;

  function automatic void take_line(line_t line);
    step = line;
    current_line = line.number;
    used_names.delete();
    used_keys.delete();
    foreach (line.names[i]) used_names.push_back(1'b0);
    foreach (line.keys[i]) used_keys.push_back(1'b0);
  endfunction

  function automatic bit has_name(string name);
    foreach (step.names[i])
      if (step.names[i] == name) begin
        used_names[i] = 1'b1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic string name_at(int index);
    if (index >= step.names.size()) return "";
    used_names[index] = 1'b1;
    return step.names[index];
  endfunction

  function automatic bit has_key(string key);
    foreach (step.keys[i]) if (step.keys[i] == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string value_of(string key);
    foreach (step.keys[i])
      if (step.keys[i] == key) begin
        used_keys[i] = 1'b1;
        return step.values[i];
      end
    fail($sformatf("'%s' needs %s=", step.text, key));
    return "";
  endfunction

  function automatic int number_of(string key);
    string text = value_of(key);
    int    value;
    if (text.len() == 0 || $sscanf(text, "%d", value) != 1 || $sformatf("%0d", value) != text) begin
      fail($sformatf("%s=%s is not a number", key, text));
      return 0;
    end
    return value;
  endfunction

  // offset=a..b
  function automatic bit range_of(string text, output int first, output int last);
    int dots = -1;
    for (int i = 0; i + 1 < text.len(); i++) if (text[i] == "." && text[i+1] == ".") dots = i;
    if (dots <= 0) return 1'b0;
    if ($sscanf(text.substr(0, dots - 1), "%d", first) != 1) return 1'b0;
    if ($sscanf(text.substr(dots + 2, text.len() - 1), "%d", last) != 1) return 1'b0;
    return first <= last;
  endfunction

  // a line whose words were not all understood fails the run
  function automatic void check_consumed();
    foreach (used_names[i]) if (!used_names[i]) fail($sformatf("'%s' not understood in '%s'", step.names[i], step.text));
    foreach (used_keys[i]) if (!used_keys[i]) fail($sformatf("'%s=' not understood in '%s'", step.keys[i], step.text));
  endfunction

  function automatic int opcode_of(string name);
    case (name)
      "READ":    return OP_READ;
      "PROGRAM": return OP_PROGRAM;
      "ERASE":   return OP_ERASE;
      default:   fail($sformatf("unknown op %s", name));
    endcase
    return 0;
  endfunction

  function automatic int status_of(string name);
    case (name)
      "SUCCESS":              return ST_SUCCESS;
      "ABORTED":              return ST_ABORTED;
      "DATA_INTEGRITY_ERROR": return ST_DATA_INTEGRITY;
      "ERASED":               return ST_ERASED;
      "PROGRAM_FAIL":         return ST_PROGRAM_FAIL;
      "ERASE_FAIL":           return ST_ERASE_FAIL;
      "READ_FAIL":            return ST_READ_FAIL;
      "INVALID_COMMAND":      return ST_INVALID;
      default:                fail($sformatf("unknown status %s", name));
    endcase
    return -1;
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_SUCCESS:        return "SUCCESS";
      ST_ABORTED:        return "ABORTED";
      ST_DATA_INTEGRITY: return "DATA_INTEGRITY_ERROR";
      ST_ERASED:         return "ERASED";
      ST_PROGRAM_FAIL:   return "PROGRAM_FAIL";
      ST_ERASE_FAIL:     return "ERASE_FAIL";
      ST_READ_FAIL:      return "READ_FAIL";
      ST_INVALID:        return "INVALID_COMMAND";
      default:           return $sformatf("status %0h", status);
    endcase
  endfunction

  function automatic int code_of(string name);
    case (name)
      "FUNCTION_COMPLETE": return TMR_FUNCTION_COMPLETE;
      "ALREADY_COMPLETE":  return TMR_ALREADY_COMPLETE;
      "NOT_FOUND":         return TMR_NOT_FOUND;
      "NOT_SUPPORTED":     return TMR_NOT_SUPPORTED;
      default:             fail($sformatf("unknown task management response %s", name));
    endcase
    return -1;
  endfunction

  function automatic string code_name(int code);
    case (code)
      TMR_FUNCTION_COMPLETE: return "FUNCTION_COMPLETE";
      TMR_ALREADY_COMPLETE:  return "ALREADY_COMPLETE";
      TMR_NOT_FOUND:         return "NOT_FOUND";
      TMR_NOT_SUPPORTED:     return "NOT_SUPPORTED";
      default:               return $sformatf("code %0h", code);
    endcase
  endfunction

  function automatic int function_of(string name);
    case (name)
      "ABORT_TASK":     return TMF_ABORT_TASK;
      "ABORT_TASK_SET": return TMF_ABORT_TASK_SET;
      default:          fail($sformatf("unknown task management function %s", name));
    endcase
    return 0;
  endfunction

  function automatic int kind_of(string name);
    case (name)
      "READY_TO_TRANSFER": return TO_RTT;
      "DATA_IN":           return TO_DATA_IN;
      "POST":              return TO_POST;
      default:             fail($sformatf("unknown tag_out item %s", name));
    endcase
    return -1;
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

  function automatic string die_op_name(int op);
    case (op)
      DOP_READ:    return "READ";
      DOP_PROGRAM: return "PROGRAM";
      default:     return "ERASE";
    endcase
  endfunction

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

  task automatic drive_submit(int q, int slot, int tag, int opcode, int die);
    @(negedge clk);
    wait_host_frames();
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
  task automatic port_step(line_t line);
    string port;
    take_line(line);
    port = name_at(0);
    case (port)
      "submit": drive_submit(number_of("q"), number_of("slot"), number_of("tag"), opcode_of(value_of("op")),
                             number_of("die"));
      "grant":  drive_grant(number_of("q"), number_of("slot"), number_of("tag"));
      "tm_req": drive_tm_req(function_of(value_of("function")), number_of("q"), number_of("tag"));
      "post_done": drive_post_done(number_of("q"));
      "egress_done": drive_egress_done(number_of("tag"), number_of("crc_ok") != 0);
      default: fail($sformatf("unknown port '%s'", port));
    endcase
  endtask

  task automatic backend_step(line_t line);
    string action;
    int    die;
    take_line(line);
    action = name_at(0);
    die = number_of("die") << 3;
    case (action)
      // dies end only by a done line, so a hold needs nothing more
      "hold": if (trace) note($sformatf("%s held", die_label(die)));
      "done": drive_die_done(die, number_of("tag"));
      default: fail($sformatf("unknown backend action '%s'", action));
    endcase
  endtask

  task automatic link_step(line_t line);
    string action;
    take_line(line);
    action = name_at(0);
    case (action)
      "down": drive_link_down();
      "up": begin
        @(negedge clk);
        while (cycle - link_down_cycle < LINK_DOWN_MIN) @(negedge clk);
        if (has_name("before_walk_end") && !(dut.walk_active && dut.walk_link) && !dut.link_walk_pending)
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

  int count_checks_tag[$];
  int count_checks_kind[$];
  int count_checks_want[$];
  int count_checks_line[$];

  task automatic expect_item();
    int kind = kind_of(name_at(1));
    int tag = number_of("tag");
    int want = has_key("status") ? status_of(value_of("status")) : -1;
    int count = has_key("count") ? number_of("count") : -1;
    int spent = 0;
    int found;
    forever begin
      found = next_entry(items, kind, tag);
      if (found >= 0 || spent > WAIT_LIMIT) break;
      @(posedge clk);
      spent++;
    end
    if (found < 0) begin
      fail($sformatf("no tag_out %s for tag %0d within %0d cycles", kind_name(kind), tag, WAIT_LIMIT));
      return;
    end
    items[found].taken = 1'b1;
    if (want >= 0 && items[found].status != want)
      fail($sformatf("tag %0d %s status %s, the case expects %s", tag, kind_name(kind),
                     status_name(items[found].status), status_name(want)));
    if (count >= 0) begin
      count_checks_tag.push_back(tag);
      count_checks_kind.push_back(kind);
      count_checks_want.push_back(count);
      count_checks_line.push_back(current_line);
    end
  endtask

  task automatic expect_die_cmd();
    int tag = number_of("tag");
    int die = has_key("die") ? number_of("die") << 3 : -1;
    string op = has_key("op") ? value_of("op") : "";
    int spent = 0;
    int found;
    forever begin
      found = next_entry(commands, 0, tag);
      if (found >= 0 || spent > WAIT_LIMIT) break;
      @(posedge clk);
      spent++;
    end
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
    int want = code_of(value_of("code"));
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
      fail($sformatf("task management response %s, the case expects %s", code_name(tm_codes[tm_taken]),
                     code_name(want)));
    tm_taken++;
  endtask

  task automatic expect_submit_resp();
    int want = number_of("open");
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
    int want = number_of(key);
    settle(COUNT_SETTLE);
    if (key == "inflight") begin
      if (int'(inflight) != want) fail($sformatf("inflight is %0d, the case expects %0d", inflight, want));
    end else begin
      int tag;
      if ($sscanf(key, "expect_data[%d]", tag) != 1 || key != $sformatf("expect_data[%0d]", tag)) begin
        fail($sformatf("unknown count '%s'", key));
        return;
      end
      if (expect_data[tag] != 1'(want)) fail($sformatf("expect_data[%0d] is %0b, the case expects %0d", tag,
                                                      expect_data[tag], want));
    end
  endtask

  // QUEUE STATE waits for the level that covers the link-loss walk
  task automatic expect_queue_state();
    int spent = 0;
    void'(has_name("after"));
    void'(has_name("walk_end"));
    while ((link_walk_busy || !link_up) && spent <= WAIT_LIMIT) begin
      @(posedge clk);
      spent++;
    end
    if (link_walk_busy || !link_up) begin
      fail("link_walk_busy still high, so QUEUE STATE could not be sent");
      return;
    end
    if (dut.walk_active || dut.link_walk_pending) fail("QUEUE STATE allowed while the link-loss walk runs");
    note($sformatf("QUEUE STATE allowed %0d cycles after link_down", cycle - link_down_cycle));
  endtask

  task automatic expect_step(line_t line);
    string what;
    take_line(line);
    what = name_at(0);
    if (what == "tag_out") expect_item();
    else if (what == "die_cmd") expect_die_cmd();
    else if (what == "tm_resp") expect_tm_resp();
    else if (what == "submit_resp") expect_submit_resp();
    else if (what == "queue_state") expect_queue_state();
    else if (what == "" && step.keys.size() == 1) expect_count(step.keys[0]);
    else fail($sformatf("unknown expectation '%s'", what));
  endtask

  task automatic expect_none_step(line_t line);
    string what;
    int    since = 0;
    int    tag = -1;
    take_line(line);
    what = name_at(0);
    if (has_name("after")) begin
      if (!has_name("link_down")) fail("expect-none ... after names no known event");
      since = link_down_cycle;
    end
    if (has_key("tag")) tag = number_of("tag");
    settle(SETTLE);
    if (what == "die_cmd") begin
      foreach (commands[i])
        if (!commands[i].taken && commands[i].cycle >= since && (tag < 0 || commands[i].tag == tag))
          fail($sformatf("die command for tag %0d on %s at cycle %0d, the case expects none", commands[i].tag,
                         die_label(commands[i].die), commands[i].cycle));
    end else begin
      fail($sformatf("unknown expect-none '%s'", what));
    end
  endtask

  task automatic run_step(line_t line);
    case (line.verb)
      "port":        port_step(line);
      "backend":     backend_step(line);
      "link":        link_step(line);
      "expect":      expect_step(line);
      "expect-none": expect_none_step(line);
      default: begin
        take_line(line);
        fail($sformatf("'%s' is not a step of the tag engine's ports", line.verb));
      end
    endcase
    check_consumed();
  endtask

  // sweeps
  // offset=a..b on a step presents it that many cycles after the previous
  // step was presented. With together_with the step and the next one are
  // presented that many cycles apart, a negative offset putting the next one
  // first. A case has at most one swept step.
  int sweep_line = -1;
  int sweep_first = 0;
  int sweep_last = 0;
  bit sweep_pair = 1'b0;

  function automatic bit find_sweep();
    foreach (lines[i]) begin
      take_line(lines[i]);
      if (has_key("offset")) begin
        if (sweep_line >= 0) begin
          fail("a second swept step");
          return 1'b0;
        end
        if (!range_of(value_of("offset"), sweep_first, sweep_last)) begin
          fail($sformatf("offset=%s is not a range a..b", value_of("offset")));
          return 1'b0;
        end
        sweep_line = i;
        if (has_key("together_with")) begin
          sweep_pair = 1'b1;
          if (i + 1 >= lines.size() || lines[i + 1].verb != "port" || lines[i + 1].names.size() == 0 ||
              lines[i + 1].names[0] != value_of("together_with")) begin
            fail("together_with does not name the port of the next line");
            return 1'b0;
          end
        end else if (reference_line() < 0) begin
          fail("offset with no step before it that presents an event");
          return 1'b0;
        end
      end else if (has_key("together_with")) begin
        fail("together_with without an offset range");
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the swept line without its sweep words
  function automatic line_t plain(line_t line);
    line_t result = line;
    result.keys.delete();
    result.values.delete();
    foreach (line.keys[i])
      if (line.keys[i] != "offset" && line.keys[i] != "together_with") begin
        result.keys.push_back(line.keys[i]);
        result.values.push_back(line.values[i]);
      end
    return result;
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

  // the swept step counts from the last step before it that presents an event
  function automatic bit presents(line_t line);
    if (line.verb == "port" || line.verb == "link") return 1'b1;
    return line.verb == "backend" && line.names.size() != 0 && line.names[0] == "done";
  endfunction

  function automatic int reference_line();
    for (int j = sweep_line - 1; j >= 0; j--) if (presents(lines[j])) return j;
    return -1;
  endfunction

  task automatic run_case(int offset);
    int i = 0;
    int reference = sweep_pair ? -1 : reference_line();
    while (i < lines.size()) begin
      if (i == reference) begin
        // the reference step, and those up to the swept one, beside the swept step
        presented = 1'b0;
        fork
          for (int j = reference; j < sweep_line; j++) run_step(lines[j]);
          begin
            presented_then(offset);
            run_step(plain(lines[sweep_line]));
          end
        join
        i = sweep_line + 1;
      end else if (i == sweep_line && sweep_pair) begin
        presented = 1'b0;
        fork
          begin
            if (offset < 0) presented_then(-offset);
            run_step(plain(lines[i]));
          end
          begin
            if (offset > 0) presented_then(offset);
            run_step(lines[i + 1]);
          end
        join
        i += 2;
      end else begin
        presented = 1'b0;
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

  function automatic string base_name(string path);
    int start = 0;
    int stop = path.len();
    for (int i = 0; i < path.len(); i++) if (path[i] == "/") start = i + 1;
    if (stop - start > 4 && path.substr(stop - 4, stop - 1) == ".txt") stop -= 4;
    return path.substr(start, stop - 1);
  endfunction

  initial begin
    automatic int runs = 0;
    automatic int failed_runs = 0;
    automatic string failed_offsets = "";
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "murphi_replay_tb: no +case=FILE");
    case_name = base_name(case_path);
    if (!read_case(case_path)) $fatal(1, "murphi_replay_tb: %s FAILED, no case file", case_name);
    if (lines.size() == 0) $fatal(1, "murphi_replay_tb: %s FAILED, the case has no steps", case_name);

    // every line is parsed before the first run
    if (!find_sweep() || errors != 0) $fatal(1, "murphi_replay_tb: %s FAILED on its sweep", case_name);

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
    $display("murphi_replay_tb: %s passed, %0d run%s of %0d steps", case_name, runs, runs == 1 ? "" : "s",
             lines.size());
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "murphi_replay_tb: %s FAILED, time limit", case_name);
  end

endmodule
