// The message-level counterexamples of the protocol models, each read from
// its case file and replayed at the pins against the far-end host model, the
// reference model and the common checks.

import murphi_case_pkg::murphi_step;
import murphi_case_pkg::read_case;
import murphi_case_pkg::status_name;
import murphi_case_pkg::response_name;
import murphi_case_pkg::die_op_name;

// limits, in ns
real murphi_wait_ns   = 500000.0;
real murphi_settle_ns = 20000.0;
real murphi_quiet_ns  = 20000.0;

// names inside the design
// A held tag engine event is kept from its port by forcing the valid of the
// unit that offers it. The back end's done report is held where the crossed
// events enter its output stage, so the FIFO keeps them until the release.
task automatic murphi_hold_egress_done(bit hold);
  if (hold) force dut.u_front.u_egress.egress_done_valid = 1'b0;
  else release dut.u_front.u_egress.egress_done_valid;
endtask

task automatic murphi_hold_die_done(bit hold);
  if (hold) begin
    force dut.u_backend.report_valid = 1'b0;
    force dut.u_backend.fifo_done_ready = 1'b0;
  end else begin
    release dut.u_backend.report_valid;
    release dut.u_backend.fifo_done_ready;
  end
endtask

// the next ACK the module starts has its header CRC damaged, so the host drops it
task automatic murphi_damage_next_ack(output int ackseq, output bit done);
  logic [63:0] damaged;
  realtime     start = $realtime;
  done = 1'b0;
  ackseq = -1;
  forever begin
    @(negedge probe.core_clk);
    if (dut.u_link.u_core.u_retry.control_taken && !dut.u_link.u_core.u_retry.control_is_nak) break;
    if ($realtime - start > murphi_wait_ns) return;
  end
  ackseq = int'(dut.u_link.u_core.u_retry.control_seq);
  damaged = dut.u_link.u_core.u_retry.control_word1 ^ 64'h0001_0000_0000_0000;
  force dut.u_link.u_core.u_retry.control_word1 = damaged;
  forever begin
    @(negedge probe.core_clk);
    if (dut.u_link.u_core.u_retry.out_valid && dut.u_link.u_core.u_retry.out_data[63:0] == damaged) break;
    if ($realtime - start > murphi_wait_ns) break;
  end
  release dut.u_link.u_core.u_retry.control_word1;
  done = $realtime - start <= murphi_wait_ns;
endtask

string      murphi_name = "";
murphi_step murphi_lines[$];
murphi_step murphi_now;
bit         murphi_running = 1'b0;
int         murphi_line_index = 0;

// a failed step's other words are left unread
function automatic void murphi_fail(string text);
  fail($sformatf("%s line %0d: %s", murphi_name, murphi_now == null ? 0 : murphi_now.line, text));
  if (murphi_now != null) murphi_now.skip();
endfunction

function automatic void murphi_report();
  murphi_now.check_used();
  foreach (murphi_now.problems[i]) murphi_fail(murphi_now.problems[i]);
  murphi_now.problems.delete();
endfunction

// what the host received and what the design did, each entry taken by at most one expect
link_frame murphi_frames[$];
bit        murphi_frame_taken[$];

typedef struct {
  int  tag;
  int  channel;
  int  die;
  int  op;
  int  crc_ok;
  bit  taken;
} murphi_event_t;

murphi_event_t murphi_commands[$];
murphi_event_t murphi_dones[$];
murphi_event_t murphi_egress[$];
int            murphi_acks[$];
bit            murphi_ack_taken[$];
int            murphi_naks = 0;
int            murphi_link_downs = 0;

initial forever begin
  @(host.rx_event);
  if (murphi_running) begin
    murphi_frames.push_back(host.incoming);
    murphi_frame_taken.push_back(1'b0);
  end
end

always @(monitor.m2h.acks) if (murphi_running) begin
  murphi_acks.push_back(monitor.m2h.ack_value);
  murphi_ack_taken.push_back(1'b0);
end

always @(monitor.m2h.naks) if (murphi_running) murphi_naks++;

always @(posedge probe.core_clk) if (murphi_running) begin
  automatic murphi_event_t entry;
  entry.taken = 1'b0;
  entry.crc_ok = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (probe.die_cmd_taken[channel]) begin
      entry.tag = probe.die_cmd[channel].tag;
      entry.channel = channel;
      entry.die = probe.die_cmd[channel].die;
      entry.op = probe.die_cmd[channel].op;
      murphi_commands.push_back(entry);
    end
  if (probe.die_done_taken) begin
    entry.tag = probe.die_done.tag;
    entry.channel = probe.die_done.channel;
    entry.die = probe.die_done.die;
    entry.op = 0;
    murphi_dones.push_back(entry);
  end
  if (probe.egress_taken) begin
    entry.tag = probe.egress_done.tag;
    entry.channel = 0;
    entry.die = 0;
    entry.crc_ok = probe.egress_done.crc_ok;
    murphi_egress.push_back(entry);
  end
  if (probe.link_down) murphi_link_downs++;
end

// the case's host
// The host sends only the frames of the case. The host layer's own frames
// (DOORBELLs after each RESPONSE and QUEUE STATE, DATA OUT after READY TO
// TRANSFER) are held back and dropped, while its bookkeeping still follows
// every frame.
int        murphi_first_seq = -1;

function automatic bit murphi_queued(link_frame frame);
  foreach (host.new_frames[i]) if (host.new_frames[i] == frame) return 1'b1;
  return 1'b0;
endfunction

function automatic void murphi_drop_host_frames(link_frame keep);
  for (int i = host.new_frames.size() - 1; i >= 0; i--)
    if (host.new_frames[i] != keep) host.new_frames.delete(i);
endfunction

task automatic murphi_release(link_frame frame);
  realtime start = $realtime;
  murphi_drop_host_frames(frame);
  if (!murphi_queued(frame)) begin
    murphi_fail("the host could not queue the frame, the link is down");
    return;
  end
  host.hold_frames = 1'b0;
  while (murphi_queued(frame) && $realtime - start < murphi_wait_ns) begin
    #(1.0);
    murphi_drop_host_frames(frame);
  end
  host.hold_frames = 1'b1;
  if (murphi_queued(frame)) murphi_fail("the host never sent the frame");
  if (murphi_first_seq < 0) murphi_first_seq = frame.seq;
endtask

function automatic int murphi_seq(int relative);
  return (murphi_first_seq + relative) % SEQ_SPACE;
endfunction

// pages for the READs, programmed before the case on queue 31
int    murphi_read_row [int];
page_t murphi_read_page [int];
string murphi_read_name [int];

function automatic string murphi_use_name(int ordinal);
  case (ordinal)
    1: return "";
    2: return "_second";
    3: return "_third";
    default: return $sformatf("_%0d", ordinal);
  endcase
endfunction

task automatic murphi_prepare_pages();
  int uses [int];
  int tags[$];
  int count = 0;
  foreach (murphi_lines[i]) begin
    murphi_step line = murphi_lines[i].copy();
    if (line.verb == "host" && line.names.size() != 0 && line.names[0] == "COMMAND" && line.has_key("op") &&
        line.value("op") == "READ" && line.has_key("tag") && line.has_key("die")) begin
      int tag = line.number("tag");
      int die = line.number("die");
      uses[tag] = uses.exists(tag) ? uses[tag] + 1 : 1;
      murphi_read_row[i] = 24'h000200 + count;
      murphi_read_page[i] = random_page(7000 + count);
      murphi_read_name[i] = $sformatf("tag%0d%s", tag, murphi_use_name(uses[tag]));
      program_page(31, 200 + count, target(0, die), murphi_read_row[i], murphi_read_page[i]);
      tags.push_back(200 + count);
      count++;
    end
  end
  foreach (tags[i]) begin
    wait_tag(tags[i]);
    expect_status(tags[i], ST_SUCCESS);
  end
  settle();
  note($sformatf("%s: %0d page%s programmed for its READs", murphi_name, count, count == 1 ? string'("") : string'("s")));
endtask

// entries of a tag's last command that no expect took cannot answer for its next one
function automatic void murphi_retire(int tag);
  foreach (murphi_frames[i])
    if (murphi_tagged(murphi_frames[i].frame_type) && murphi_frame_tag(murphi_frames[i]) == tag) murphi_frame_taken[i] = 1'b1;
  foreach (murphi_commands[i]) if (murphi_commands[i].tag == tag) murphi_commands[i].taken = 1'b1;
endfunction

// host steps
task automatic murphi_host_step();
  string what = murphi_now.name_at(0);
  link_frame frame;
  case (what)
    "COMMAND": begin
      int q = murphi_now.number("q");
      int tag = murphi_now.number("tag");
      int opcode = murphi_now.opcode();
      int die = murphi_now.number("die");
      int row = murphi_read_row.exists(murphi_line_index) ? murphi_read_row[murphi_line_index] : 24'h000400 + tag;
      murphi_retire(tag);
      tag_hold_data[tag] = 1'b1;
      command(q, tag, 8'(opcode), target(0, die), row, 1'b0);
      frame = host.new_frames.size() != 0 ? host.new_frames[$] : null;
    end
    "DOORBELL": begin
      int q = murphi_now.number("q");
      byte unsigned sq_byte = 0;
      byte unsigned cq_byte = 0;
      if (murphi_now.has_key("sq_tail")) begin
        sq_tail[q] = murphi_now.number("sq_tail");
        sq_byte = 8'h80 | 8'(sq_tail[q] & 63);
      end
      if (murphi_now.has_key("cq_head")) begin
        cq_head_sent[q] = murphi_now.number("cq_head");
        cq_byte = 8'h80 | 8'(cq_head_sent[q] & 63);
      end
      frame = new(TYPE_DOORBELL, 8'(q), 0, {32'h0, cq_byte, sq_byte});
      host.send(frame);
    end
    "TASK_MANAGEMENT": begin
      int q = murphi_now.number("q");
      int tag = murphi_now.has_key("tag") ? murphi_now.number("tag") : 0;
      int code = murphi_now.task_function();
      frame = new(TYPE_TASK_MANAGEMENT, 8'(q), 8'(tag), {32'h0, ++task_reference, 8'(code)});
      host.send(frame);
    end
    default: begin
      murphi_fail($sformatf("unknown host frame '%s'", what));
      return;
    end
  endcase
  if (frame == null) begin
    murphi_fail("the host layer queued no frame");
    return;
  end
  murphi_release(frame);
  if (murphi_now.has_key("seq") && frame.seq != murphi_seq(murphi_now.number("seq")))
    murphi_fail($sformatf("%s went with SEQ %0d, the case's seq=%0d is %0d", what, frame.seq,
                          murphi_now.number("seq"), murphi_seq(murphi_now.number("seq"))));
endtask

// expectations
// An expect takes the next entry of its kind for its tag, or the next one
// at all for a frame without a tag, so entries are matched in order per tag.
function automatic int murphi_frame_tag(link_frame frame);
  return frame.frame_type == TYPE_RESPONSE ? int'(frame.payload[0]) : int'(frame.tag);
endfunction

function automatic bit murphi_tagged(byte unsigned frame_type);
  return frame_type inside {TYPE_RESPONSE, TYPE_DATA_IN, TYPE_READY, TYPE_REJECT};
endfunction

function automatic int murphi_next_frame(byte unsigned frame_type, int tag);
  int last = -1;
  if (murphi_tagged(frame_type)) begin
    foreach (murphi_frames[i])
      if (murphi_frame_taken[i] && murphi_tagged(murphi_frames[i].frame_type) &&
          murphi_frame_tag(murphi_frames[i]) == tag)
        last = i;
  end else begin
    foreach (murphi_frames[i]) if (murphi_frame_taken[i] && murphi_frames[i].frame_type == frame_type) last = i;
  end
  for (int i = last + 1; i < murphi_frames.size(); i++)
    if (!murphi_frame_taken[i] && murphi_frames[i].frame_type == frame_type &&
        (!murphi_tagged(frame_type) || murphi_frame_tag(murphi_frames[i]) == tag))
      return i;
  return -1;
endfunction

task automatic murphi_wait_frame(byte unsigned frame_type, int tag, output int found);
  realtime start = $realtime;
  forever begin
    found = murphi_next_frame(frame_type, tag);
    if (found >= 0 || $realtime - start > murphi_wait_ns) return;
    #(100.0);
  end
endtask

link_frame murphi_last_response [int];

function automatic bit murphi_same(link_frame first, link_frame second);
  return first.qid == second.qid && first.tag == second.tag && first.param == second.param &&
         first.payload == second.payload;
endfunction

function automatic int murphi_page_line(string name);
  foreach (murphi_read_name[i]) if (murphi_read_name[i] == name) return i;
  return -1;
endfunction

task automatic murphi_expect_frame(string what);
  byte unsigned frame_type;
  int           tag = murphi_now.has_key("tag") ? murphi_now.number("tag") : 0;
  int           found;
  link_frame    frame;
  case (what)
    "RESPONSE":                 frame_type = TYPE_RESPONSE;
    "DATA_IN":                  frame_type = TYPE_DATA_IN;
    "READY_TO_TRANSFER":        frame_type = TYPE_READY;
    "TASK_MANAGEMENT_RESPONSE": frame_type = TYPE_TASK_RESPONSE;
    "QUEUE_STATE":              frame_type = TYPE_QUEUE_STATE;
    "REJECT":                   frame_type = TYPE_REJECT;
    default: begin
      murphi_fail($sformatf("unknown expectation '%s'", what));
      return;
    end
  endcase
  murphi_wait_frame(frame_type, tag, found);
  if (found < 0) begin
    murphi_fail($sformatf("no %s%s within %0.0f us", what, murphi_tagged(frame_type) ? $sformatf(" for tag %0d", tag) : string'(""),
                          murphi_wait_ns / 1000.0));
    return;
  end
  murphi_frame_taken[found] = 1'b1;
  frame = murphi_frames[found];

  if (murphi_now.has_key("q") && frame_type != TYPE_QUEUE_STATE && frame.qid != murphi_now.number("q"))
    murphi_fail($sformatf("%s for tag %0d on queue %0d, the case expects %0d", what, tag, frame.qid,
                          murphi_now.number("q")));
  if (frame_type == TYPE_TASK_RESPONSE && murphi_now.has_key("tag") && frame.tag != tag)
    murphi_fail($sformatf("TASK_MANAGEMENT_RESPONSE for tag %0d, the case expects %0d", frame.tag, tag));

  case (frame_type)
    TYPE_RESPONSE: begin
      if (murphi_now.has_key("status")) begin
        int want = murphi_now.status();
        if (frame.payload[1] != want)
          murphi_fail($sformatf("tag %0d RESPONSE status %s, the case expects %s", tag, status_name(frame.payload[1]),
                                status_name(want)));
      end
      if (murphi_now.has_key("cq_pointer") && (frame.payload[3] & 63) != murphi_now.number("cq_pointer"))
        murphi_fail($sformatf("tag %0d RESPONSE CQ POINTER %0d, the case expects %0d", tag, frame.payload[3] & 63,
                              murphi_now.number("cq_pointer")));
      if (murphi_now.has_key("sq_head") && (frame.payload[4] & 63) != murphi_now.number("sq_head"))
        murphi_fail($sformatf("tag %0d RESPONSE SQ HEAD %0d, the case expects %0d", tag, frame.payload[4] & 63,
                              murphi_now.number("sq_head")));
      if (murphi_now.has_name("same_as_before")) begin
        if (!murphi_last_response.exists(tag)) murphi_fail($sformatf("no earlier RESPONSE for tag %0d", tag));
        else if (!murphi_same(frame, murphi_last_response[tag]))
          murphi_fail($sformatf("tag %0d RESPONSE differs from the one before: %s, then %s", tag,
                                murphi_last_response[tag].describe(), frame.describe()));
      end
      murphi_last_response[tag] = frame;
    end
    TYPE_DATA_IN:
      if (murphi_now.has_key("page")) begin
        string name = murphi_now.value("page");
        int    line = murphi_page_line(name);
        if (line < 0) murphi_fail($sformatf("page=%s names no READ of the case", name));
        else if (frame.payload != murphi_read_page[line])
          murphi_fail($sformatf("DATA IN of tag %0d is not page %s", tag, name));
      end
    TYPE_TASK_RESPONSE: begin
      int want = murphi_now.response("response");
      if (frame.param_byte(10) != want)
        murphi_fail($sformatf("TASK_MANAGEMENT_RESPONSE %s, the case expects %s", response_name(frame.param_byte(10)),
                              response_name(want)));
    end
    TYPE_QUEUE_STATE: begin
      string fields [5] = '{"sq_write", "sq_tail", "sq_head", "cq_tail", "cq_head"};
      bit    any = 1'b0;
      foreach (fields[k]) any |= murphi_now.has_key(fields[k]);
      if (any) begin
        int q = murphi_now.number("q");
        foreach (fields[k])
          if (murphi_now.has_key(fields[k]) && frame.payload[8*q + k] != murphi_now.number(fields[k]))
            murphi_fail($sformatf("QUEUE STATE queue %0d %s %0d, the case expects %0d", q, fields[k],
                                  frame.payload[8*q + k], murphi_now.number(fields[k])));
      end
    end
    TYPE_REJECT: begin
      int want = murphi_now.reason();
      if (frame.param_byte(9) != want)
        murphi_fail($sformatf("REJECT of tag %0d with reason %0d, the case expects %0d", tag, frame.param_byte(9), want));
      // a refused COMMAND opened no tag
      if (frame.param_byte(8) == TYPE_COMMAND && tag_open[tag] && tag_qid[tag] == frame.qid) begin
        tag_open[tag] = 1'b0;
        queue_busy[frame.qid]--;
        if (frame.param_byte(9) == RJ_SQ_FULL) sq_write[frame.qid]--;
      end
    end
    default: ;
  endcase
endtask

function automatic int murphi_next_event(ref murphi_event_t list[$], input int tag);
  int last = -1;
  foreach (list[i]) if (list[i].tag == tag && list[i].taken) last = i;
  for (int i = last + 1; i < list.size(); i++) if (list[i].tag == tag && !list[i].taken) return i;
  return -1;
endfunction

task automatic murphi_wait_event(ref murphi_event_t list[$], input int tag, output int found);
  realtime start = $realtime;
  forever begin
    found = murphi_next_event(list, tag);
    if (found >= 0 || $realtime - start > murphi_wait_ns) return;
    #(100.0);
  end
endtask

task automatic murphi_expect_die_cmd();
  int    tag = murphi_now.number("tag");
  int    die = murphi_now.has_key("die") ? murphi_now.number("die") : -1;
  string op = murphi_now.has_key("op") ? murphi_now.value("op") : "";
  int    found;
  murphi_wait_event(murphi_commands, tag, found);
  if (found < 0) begin
    murphi_fail($sformatf("no die command for tag %0d within %0.0f us", tag, murphi_wait_ns / 1000.0));
    return;
  end
  murphi_commands[found].taken = 1'b1;
  if (die >= 0 && (murphi_commands[found].channel != 0 || murphi_commands[found].die != die))
    murphi_fail($sformatf("die command for tag %0d on channel %0d die %0d, the case expects die %0d", tag,
                          murphi_commands[found].channel, murphi_commands[found].die, die));
  if (op != "" && die_op_name(murphi_commands[found].op) != op)
    murphi_fail($sformatf("die command for tag %0d is a %s, the case expects %s", tag,
                          die_op_name(murphi_commands[found].op), op));
endtask

task automatic murphi_expect_ack();
  realtime start = $realtime;
  int      found = -1;
  int      want;
  if (murphi_now.value("to") != "host") murphi_fail("an ACK is expected only to=host");
  want = murphi_seq(murphi_now.number("ackseq"));
  while (found < 0 && $realtime - start <= murphi_wait_ns) begin
    foreach (murphi_acks[i]) if (!murphi_ack_taken[i] && found < 0) found = i;
    if (found < 0) #(100.0);
  end
  if (found < 0) begin
    murphi_fail($sformatf("no ACK to the host within %0.0f us", murphi_wait_ns / 1000.0));
    return;
  end
  murphi_ack_taken[found] = 1'b1;
  monitor.check_module_acks = 1'b1;
  if (murphi_acks[found] != want)
    murphi_fail($sformatf("ACK with ACKSEQ %0d, the case's ackseq=%0d is %0d", murphi_acks[found],
                          murphi_now.number("ackseq"), want));
  #(murphi_settle_ns);
  if (host.retry.size() != 0) murphi_fail($sformatf("the host still holds %0d frames for replay", host.retry.size()));
endtask

// a die is busy from its command until its done
function automatic bit murphi_die_busy(int die);
  int started = 0;
  int ended = 0;
  foreach (murphi_commands[i]) started += murphi_commands[i].channel == 0 && murphi_commands[i].die == die;
  foreach (murphi_dones[i]) ended += murphi_dones[i].channel == 0 && murphi_dones[i].die == die;
  return started > ended;
endfunction

task automatic murphi_expect_none();
  string what = murphi_now.name_at(0);
  int    tag = murphi_now.has_key("tag") ? murphi_now.number("tag") : -1;
  int    die = -1;
  if (murphi_now.has_name("while")) begin
    die = murphi_now.number("die");
    if (!murphi_now.has_name("busy")) murphi_fail("expect-none ... while needs 'die=N busy'");
  end
  #(murphi_settle_ns);
  if (die >= 0 && !murphi_die_busy(die)) murphi_fail($sformatf("die %0d is not busy", die));
  case (what)
    "die_cmd": begin
      int on_die = die < 0 && murphi_now.has_key("die") ? murphi_now.number("die") : -1;
      foreach (murphi_commands[i])
        if (!murphi_commands[i].taken && (tag < 0 || murphi_commands[i].tag == tag) &&
            (on_die < 0 || (murphi_commands[i].channel == 0 && murphi_commands[i].die == on_die))) begin
          murphi_fail($sformatf("die command for tag %0d on channel %0d die %0d, the case expects none",
                                murphi_commands[i].tag, murphi_commands[i].channel, murphi_commands[i].die));
          murphi_commands[i].taken = 1'b1;
        end
    end
    "NAK": begin
      if (murphi_now.value("to") != "host") murphi_fail("a NAK is checked only to=host");
      if (murphi_naks != 0) murphi_fail($sformatf("%0d NAKs to the host, the case expects none", murphi_naks));
    end
    "RESPONSE", "DATA_IN", "READY_TO_TRANSFER", "TASK_MANAGEMENT_RESPONSE", "REJECT": begin
      byte unsigned frame_type = what == "RESPONSE" ? TYPE_RESPONSE : what == "DATA_IN" ? TYPE_DATA_IN :
                                 what == "READY_TO_TRANSFER" ? TYPE_READY : what == "REJECT" ? TYPE_REJECT :
                                 TYPE_TASK_RESPONSE;
      foreach (murphi_frames[i])
        if (!murphi_frame_taken[i] && murphi_frames[i].frame_type == frame_type &&
            (tag < 0 || murphi_frame_tag(murphi_frames[i]) == tag)) begin
          murphi_fail($sformatf("%s, the case expects none", murphi_frames[i].describe()));
          murphi_frame_taken[i] = 1'b1;
        end
    end
    default: murphi_fail($sformatf("unknown expect-none '%s'", what));
  endcase
endtask

// holds of tag engine events
// At the pins a held event happens before the frames that the case waits
// for can be seen (the egress done of a DATA IN precedes its arrival), so
// every hold is in place from the start of the case, and its line checks
// that the event is still held.
int murphi_held_egress_tag = -1;
int murphi_held_die = -1;

task automatic murphi_arm_holds();
  foreach (murphi_lines[i]) begin
    murphi_step line = murphi_lines[i].copy();
    if (line.names.size() == 0 || line.names[0] != "hold") continue;
    if (line.verb == "port" && line.names.size() > 1 && line.names[1] == "egress_done" && line.has_key("tag")) begin
      murphi_held_egress_tag = line.number("tag");
      murphi_hold_egress_done(1'b1);
    end else if (line.verb == "backend" && line.has_key("die")) begin
      murphi_held_die = line.number("die");
      murphi_hold_die_done(1'b1);
    end
  end
endtask

task automatic murphi_release_done(ref murphi_event_t list[$], input int tag, string what, output int found);
  murphi_wait_event(list, tag, found);
  if (found < 0) murphi_fail($sformatf("no %s for tag %0d within %0.0f us", what, tag, murphi_wait_ns / 1000.0));
  else list[found].taken = 1'b1;
endtask

task automatic murphi_port_step();
  string what = murphi_now.name_at(0);
  int    found;
  if (what == "hold") begin
    int tag = murphi_now.number("tag");
    if (murphi_now.name_at(1) != "egress_done") murphi_fail("only egress_done is held at the pins");
    else if (murphi_held_egress_tag != tag) murphi_fail("the hold was not armed");
    else if (murphi_next_event(murphi_egress, tag) >= 0) murphi_fail($sformatf("egress_done of tag %0d already taken", tag));
  end else if (what == "egress_done") begin
    int tag = murphi_now.number("tag");
    int crc_ok = murphi_now.number("crc_ok");
    if (murphi_held_egress_tag == tag) begin
      murphi_hold_egress_done(1'b0);
      murphi_held_egress_tag = -1;
    end
    murphi_release_done(murphi_egress, tag, "egress_done", found);
    if (found >= 0 && murphi_egress[found].crc_ok != crc_ok)
      murphi_fail($sformatf("egress_done of tag %0d with crc_ok=%0d, the case expects %0d", tag,
                            murphi_egress[found].crc_ok, crc_ok));
  end else begin
    murphi_fail($sformatf("port '%s' is not driven at the pins", what));
  end
endtask

task automatic murphi_backend_step();
  string what = murphi_now.name_at(0);
  int    die = murphi_now.number("die");
  int    found;
  if (what == "hold") begin
    if (murphi_held_die != die) murphi_fail("the hold was not armed");
    else if (!murphi_die_busy(die)) murphi_fail($sformatf("die %0d is not busy", die));
  end else if (what == "done") begin
    int tag = murphi_now.number("tag");
    if (murphi_held_die == die) begin
      murphi_hold_die_done(1'b0);
      murphi_held_die = -1;
    end
    murphi_release_done(murphi_dones, tag, "die done", found);
    if (found >= 0 && (murphi_dones[found].channel != 0 || murphi_dones[found].die != die))
      murphi_fail($sformatf("die done of tag %0d from channel %0d die %0d, the case expects die %0d", tag,
                            murphi_dones[found].channel, murphi_dones[found].die, die));
  end else begin
    murphi_fail($sformatf("unknown backend action '%s'", what));
  end
endtask

// link steps
// The host takes the link down by stopping its forwarded clock, as a host
// does to retrain. Frames to the host are held by keeping its receiver
// deaf, so they stay in the module's retry buffer; the hold ends with the
// link.
bit murphi_deaf = 1'b0;

task automatic murphi_link_step();
  string   what = murphi_now.name_at(0);
  realtime start = $realtime;
  case (what)
    "down": begin
      int downs = murphi_link_downs;
      fork
        host.stop_clock(3000.0);
      join_none
      while (murphi_link_downs == downs && $realtime - start < murphi_wait_ns) #(100.0);
      if (murphi_link_downs == downs) murphi_fail("the module did not take the link down");
      if (murphi_deaf) begin
        host.enable = 1'b1;
        murphi_deaf = 1'b0;
      end
    end
    "up": begin
      while (!host.link_up && $realtime - start < murphi_wait_ns) #(100.0);
      if (!host.link_up) murphi_fail($sformatf("no relink within %0.0f us", murphi_wait_ns / 1000.0));
    end
    "hold": begin
      int frames = monitor.m2h.frames;
      realtime quiet = $realtime;
      if (murphi_now.value("to") != "host") murphi_fail("frames are held only to=host");
      host.enable = 1'b0;
      murphi_deaf = 1'b1;
      while ($realtime - quiet < murphi_quiet_ns && $realtime - start < murphi_wait_ns) begin
        #(100.0);
        if (monitor.m2h.frames != frames) begin
          frames = monitor.m2h.frames;
          quiet = $realtime;
        end
      end
      note($sformatf("%s: host deaf, the module quiet after %0.1f us", murphi_name, (quiet - start) / 1000.0));
    end
    "drop": begin
      int  ackseq;
      bit  done;
      int  header_errors = host.header_errors;
      if (murphi_now.value("to") != "host" || murphi_now.value("kind") != "ACK")
        murphi_fail("only an ACK to=host is dropped");
      monitor.m2h.strict = 1'b0;
      monitor.check_module_acks = 1'b0;
      murphi_damage_next_ack(ackseq, done);
      #(1000.0);
      monitor.m2h.strict = 1'b1;
      if (!done) murphi_fail("no ACK to drop");
      else if (host.header_errors != header_errors + 1)
        murphi_fail($sformatf("the host saw %0d damaged headers, not the one ACK", host.header_errors - header_errors));
      else note($sformatf("%s: ACK with ACKSEQ %0d dropped", murphi_name, ackseq));
    end
    "timeout": begin
      int timeouts = host.timeouts;
      if (murphi_now.value("at") != "host") murphi_fail("only the host's replay timer is waited for");
      while (host.timeouts == timeouts && $realtime - start < murphi_wait_ns) #(100.0);
      if (host.timeouts == timeouts) murphi_fail("the host's replay timer never fired");
      else note($sformatf("%s: host replay time-out %0.1f us after the step began", murphi_name,
                          ($realtime - start) / 1000.0));
    end
    default: murphi_fail($sformatf("unknown link action '%s'", what));
  endcase
endtask

task automatic murphi_expect();
  string what = murphi_now.name_at(0);
  if (what == "die_cmd") murphi_expect_die_cmd();
  else if (what == "ACK") murphi_expect_ack();
  else murphi_expect_frame(what);
endtask

task automatic murphi_step_run(murphi_step line);
  murphi_now = line.copy();
  note($sformatf("%s line %0d: %s", murphi_name, line.line, line.text));
  case (murphi_now.verb)
    "host":        murphi_host_step();
    "expect":      murphi_expect();
    "expect-none": murphi_expect_none();
    "port":        murphi_port_step();
    "backend":     murphi_backend_step();
    "link":        murphi_link_step();
    default:       murphi_fail($sformatf("'%s' is not a message-level step", murphi_now.verb));
  endcase
  murphi_report();
endtask

task automatic murphi_replay(string name);
  string path;
  string directory;
  if (!$value$plusargs("murphi_cases=%s", directory)) directory = "tests/cases";
  path = {directory, "/", name, ".txt"};
  murphi_name = name;
  if (!read_case(path, murphi_lines)) begin
    fail($sformatf("%s: cannot open %s", name, path));
    return;
  end
  if (murphi_lines.size() == 0) begin
    fail($sformatf("%s: the case has no steps", name));
    return;
  end

  start_link();
  murphi_prepare_pages();
  host.hold_frames = 1'b1;
  murphi_running = 1'b1;
  murphi_arm_holds();

  for (murphi_line_index = 0; murphi_line_index < murphi_lines.size(); murphi_line_index++)
    murphi_step_run(murphi_lines[murphi_line_index]);
  murphi_now = null;

  // the end: holds let go, the host's own frames dropped, its last ones acknowledged
  if (murphi_held_egress_tag >= 0) murphi_hold_egress_done(1'b0);
  if (murphi_held_die >= 0) murphi_hold_die_done(1'b0);
  monitor.check_module_acks = 1'b1;
  #(murphi_settle_ns);
  murphi_drop_host_frames(null);
  begin
    realtime start = $realtime;
    while (host.retry.size() != 0 && $realtime - start < 500000.0) #(5000.0);
    if (host.retry.size() != 0) fail($sformatf("%s: %0d host frames not acknowledged", name, host.retry.size()));
  end
  murphi_running = 1'b0;
  note($sformatf("%s: %0d steps replayed, %0d frames received", name, murphi_lines.size(), murphi_frames.size()));
endtask

task automatic run_murphi_test(string name, output bit found);
  found = name.len() > 7 && name.substr(0, 6) == "murphi_";
  if (found) murphi_replay(name);
endtask
