// The host side of the queue rules: it adopts QUEUE STATE after each link
// up, reuses a tag only after its CQ entry, and knows a completion by its
// queue and CQ POINTER. Counts run past 64, and their low six bits are the
// ring pointers.

typedef byte unsigned page_t[$];

int  sq_write [NUM_QUEUES];
int  sq_tail [NUM_QUEUES];
int  cq_received [NUM_QUEUES];
int  cq_head_sent [NUM_QUEUES];
int  queue_busy [NUM_QUEUES];
int  slot_tag [NUM_QUEUES][64];
bit  queue_state_seen = 1'b0;
int  queue_states = 0;
event queue_state_event;

// per tag
bit      tag_open [NUM_TAGS];
int      tag_qid [NUM_TAGS];
byte unsigned tag_opcode [NUM_TAGS];
byte unsigned tag_target [NUM_TAGS];
int      tag_row [NUM_TAGS];
bit      tag_done [NUM_TAGS];
int      tag_status [NUM_TAGS];
bit      tag_hold_data [NUM_TAGS];
bit      tag_ready_seen [NUM_TAGS];
bit      tag_data_in_seen [NUM_TAGS];
page_t   tag_page_out [NUM_TAGS];
page_t   tag_page_in [NUM_TAGS];
realtime tag_sent_time [NUM_TAGS];
realtime tag_done_time [NUM_TAGS];
event    tag_event;

// frames without a tag to wait on
link_frame register_answers[$];
link_frame task_answers[$];
link_frame rejects[$];
event      answer_event;
byte unsigned task_reference = 0;

int  completions = 0;
int  copies = 0;
longint payload_bytes_in = 0;
longint payload_bytes_out = 0;

localparam int STATUS_LOST = -1;

function automatic bit [31:0] le32(byte unsigned bytes[$], int at);
  return {bytes[at+3], bytes[at+2], bytes[at+1], bytes[at]};
endfunction

// pages
function automatic page_t random_page(int seed);
  page_t page;
  int unsigned state = seed * 32'h9E3779B9 + 1;
  repeat (PAGE_BYTES) begin
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    page.push_back(state[7:0]);
  end
  return page;
endfunction

// dispatcher of every accepted module frame
initial forever begin
  link_frame frame;
  host.receive(frame);
  give_module_frame(frame);
  case (frame.frame_type)
    TYPE_QUEUE_STATE:       adopt_queue_state(frame);
    TYPE_RESPONSE:          take_response(frame);
    TYPE_READY:             take_ready(frame);
    TYPE_DATA_IN:           take_data_in(frame);
    TYPE_TASK_RESPONSE:     begin task_answers.push_back(frame); -> answer_event; end
    TYPE_REGISTER_RESPONSE: begin register_answers.push_back(frame); -> answer_event; end
    TYPE_REJECT:            begin rejects.push_back(frame); -> answer_event; end
    default: ;
  endcase
end

always @(host.down_event) queue_state_seen = 1'b0;

function automatic void end_tag(int tag, int status);
  tag_open[tag] = 1'b0;
  tag_done[tag] = 1'b1;
  tag_status[tag] = status;
  tag_done_time[tag] = $realtime;
  queue_busy[tag_qid[tag]]--;
  -> tag_event;
endfunction

// a command whose COMMAND or DOORBELL went with the link is found from the
// reported SQ write and SQ tail, and a core_clk reset reports all zeros
function automatic void adopt_queue_state(link_frame frame);
  bit all_zero = 1'b1;
  bit any_ours = 1'b0;
  foreach (frame.payload[i]) all_zero &= frame.payload[i] == 0;
  foreach (sq_write[q]) any_ours |= sq_write[q] != 0 || cq_received[q] != 0;
  queue_states++;

  if (all_zero && any_ours) begin
    note("QUEUE STATE is all zero: every command outstanding ends without status");
    foreach (tag_open[t]) if (tag_open[t]) end_tag(t, STATUS_LOST);
    foreach (sq_write[q]) begin
      sq_write[q] = 0;
      sq_tail[q] = 0;
      cq_received[q] = 0;
      cq_head_sent[q] = 0;
      queue_busy[q] = 0;
    end
  end else begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int lost = (sq_write[q] - frame.payload[8*q]) & 63;
      for (int k = 0; k < lost; k++) begin
        int tag = slot_tag[q][(frame.payload[8*q] + k) & 63];
        if (tag_open[tag] && tag_qid[tag] == q) end_tag(tag, STATUS_LOST);
      end
      sq_write[q] -= lost;
      sq_tail[q] = sq_write[q] - ((sq_write[q] - frame.payload[8*q + 1]) & 63);
      cq_head_sent[q] = cq_received[q] - ((cq_received[q] - frame.payload[8*q + 4]) & 63);
    end
  end
  queue_state_seen = 1'b1;
  -> queue_state_event;

  for (int q = 0; q < NUM_QUEUES; q++)
    if (sq_tail[q] != sq_write[q] || cq_head_sent[q] != cq_received[q]) ring(q);
endfunction

function automatic void take_response(link_frame frame);
  int q = frame.qid;
  int pointer = frame.payload[3];
  int behind = ((cq_received[q] & 63) - pointer) & 63;
  int tag = frame.payload[0];
  if (q >= NUM_QUEUES) return;
  if (behind != 0) begin
    if (behind > 32) fail($sformatf("RESPONSE on queue %0d at CQ POINTER %0d, the next is %0d", q, pointer,
                                    cq_received[q] & 63));
    copies++;
    return;
  end
  cq_received[q]++;
  completions++;
  if (!tag_open[tag] || tag_qid[tag] != q) begin
    fail($sformatf("RESPONSE for tag %0d on queue %0d, which the host has not open there", tag, q));
  end else begin
    if (tag_opcode[tag] == OP_READ && frame.payload[1] == ST_SUCCESS && !tag_data_in_seen[tag])
      note($sformatf("READ tag %0d ended SUCCESS without its DATA IN, so its data went with the link", tag));
    if (frame.payload[1] == ST_DATA_INTEGRITY) report_integrity(tag);
    end_tag(tag, frame.payload[1]);
  end
  ring(q);
endfunction

function automatic void take_ready(link_frame frame);
  link_frame data;
  int tag = frame.tag;
  tag_ready_seen[tag] = 1'b1;
  if (tag_hold_data[tag] || !tag_open[tag]) return;
  data = new(TYPE_DATA_OUT, frame.qid, tag);
  data.payload = tag_page_out[tag];
  payload_bytes_out += PAGE_BYTES;
  host.send(data);
endfunction

function automatic void take_data_in(link_frame frame);
  tag_data_in_seen[frame.tag] = 1'b1;
  tag_page_in[frame.tag] = frame.payload;
  payload_bytes_in += PAGE_BYTES;
endfunction

// a DOORBELL that submits every command written and consumes every entry received
function automatic void ring(int q);
  link_frame frame;
  if (!host.link_up || !queue_state_seen) return;
  frame = new(TYPE_DOORBELL, q, 0, {32'h0, 8'h80 | 8'(cq_received[q] & 63), 8'h80 | 8'(sq_write[q] & 63)});
  sq_tail[q] = sq_write[q];
  cq_head_sent[q] = cq_received[q];
  host.send(frame);
endfunction

task automatic wait_link();
  while (!host.link_up || !queue_state_seen) @(queue_state_event or host.up_event or host.down_event);
endtask

task automatic wait_queue_room(int q, int limit = 31);
  while (queue_busy[q] >= limit) @(tag_event);
endtask

function automatic int free_tag(int start = 0);
  for (int k = 0; k < NUM_TAGS; k++) if (!tag_open[(start + k) % NUM_TAGS]) return (start + k) % NUM_TAGS;
  return -1;
endfunction

function automatic link_frame command_frame(int q, int tag, byte unsigned opcode, byte unsigned target, int row);
  link_frame frame = new(TYPE_COMMAND, q, tag);
  frame.payload = {opcode, 8'h00, 8'h00, 8'h00, target, row[7:0], row[15:8], row[23:16]};
  for (int i = 8; i < 64; i++) frame.payload.push_back(8'(i * 7 + tag));
  return frame;
endfunction

// sends a COMMAND, and the DOORBELL that submits it unless ring_now is clear
task automatic command(int q, int tag, byte unsigned opcode, byte unsigned target, int row, bit ring_now = 1'b1);
  wait_link();
  wait_queue_room(q);
  if (tag_open[tag]) fail($sformatf("test reuses tag %0d while it is open", tag));
  tag_open[tag] = 1'b1;
  tag_done[tag] = 1'b0;
  tag_qid[tag] = q;
  tag_opcode[tag] = opcode;
  tag_target[tag] = target;
  tag_row[tag] = row;
  tag_ready_seen[tag] = 1'b0;
  tag_data_in_seen[tag] = 1'b0;
  tag_page_in[tag].delete();
  tag_sent_time[tag] = $realtime;
  slot_tag[q][sq_write[q] & 63] = tag;
  sq_write[q]++;
  queue_busy[q]++;
  host.send(command_frame(q, tag, opcode, target, row));
  if (ring_now) ring(q);
endtask

task automatic program_page(int q, int tag, byte unsigned target, int row, page_t page, bit ring_now = 1'b1);
  tag_page_out[tag] = page;
  tag_hold_data[tag] = 1'b0;
  command(q, tag, OP_PROGRAM, target, row, ring_now);
endtask

task automatic wait_tag(int tag, real limit_ns = 5.0e6);
  realtime start = $realtime;
  while (!tag_done[tag] && $realtime - start < limit_ns) begin
    fork
      @(tag_event);
      #(10000.0);
    join_any
    disable fork;
  end
  if (!tag_done[tag]) begin
    fail($sformatf("tag %0d did not end within %0.0f us", tag, limit_ns / 1000.0));
    finish_test();
  end
endtask

task automatic wait_all(real limit_ns = 5.0e6);
  realtime start = $realtime;
  int open;
  forever begin
    open = 0;
    foreach (tag_open[t]) open += tag_open[t];
    if (open == 0) break;
    if ($realtime - start >= limit_ns) begin
      fail($sformatf("%0d tags still open after %0.0f us", open, limit_ns / 1000.0));
      finish_test();
    end
    fork
      @(tag_event);
      #(10000.0);
    join_any
    disable fork;
  end
endtask

function automatic void expect_status(int tag, int status);
  if (tag_status[tag] != status)
    fail($sformatf("tag %0d ended with status %0d, the test expects %0d", tag, tag_status[tag], status));
endfunction

function automatic void expect_page(int tag, page_t page);
  if (!tag_data_in_seen[tag]) fail($sformatf("no DATA IN for tag %0d", tag));
  else if (tag_page_in[tag] != page) fail($sformatf("DATA IN of tag %0d differs from the page programmed", tag));
endfunction

// registers
task automatic register_access(bit write, int address, int value, output int result, output int status);
  link_frame frame = new(TYPE_REGISTER, 0, 0, {16'h0, 16'(address), 8'h00, 8'(write)});
  realtime start = $realtime;
  if (write) frame.payload = {value[7:0], value[15:8], value[23:16], value[31:24], 8'h0, 8'h0, 8'h0, 8'h0};
  while (!host.link_up) @(host.up_event);
  host.send(frame);
  forever begin
    foreach (register_answers[i])
      if ({register_answers[i].param_byte(11), register_answers[i].param_byte(10)} == 16'(address)) begin
        result = le32(register_answers[i].payload, 0);
        status = register_answers[i].param_byte(9);
        register_answers.delete(i);
        return;
      end
    if ($realtime - start > 200000.0) begin
      fail($sformatf("no REGISTER RESPONSE for address %04h", address));
      return;
    end
    fork
      @(answer_event);
      #(5000.0);
    join_any
    disable fork;
  end
endtask

task automatic register_read(int address, output int value);
  int status;
  register_access(1'b0, address, 0, value, status);
endtask

task automatic register_write(int address, int value);
  int result, status;
  register_access(1'b1, address, value, result, status);
endtask

// task management, each matched by its host reference
task automatic task_management(int q, int tag, byte unsigned function_code, output int response);
  byte unsigned reference = ++task_reference;
  link_frame frame = new(TYPE_TASK_MANAGEMENT, q, tag, {32'h0, reference, function_code});
  realtime start = $realtime;
  wait_link();
  host.send(frame);
  response = -1;
  forever begin
    foreach (task_answers[i])
      if (task_answers[i].param_byte(9) == reference) begin
        response = task_answers[i].param_byte(10);
        task_answers.delete(i);
        return;
      end
    if ($realtime - start > 2.0e6) begin
      fail($sformatf("no TASK MANAGEMENT RESPONSE for reference %0d", reference));
      return;
    end
    fork
      @(answer_event);
      #(5000.0);
    join_any
    disable fork;
  end
endtask

task automatic abort_task(int q, int tag, output int response);
  task_management(q, tag, TMF_ABORT_TASK, response);
endtask

task automatic wait_reject(byte unsigned reason, output link_frame frame, input real limit_ns = 200000.0);
  realtime start = $realtime;
  frame = null;
  forever begin
    foreach (rejects[i])
      if (rejects[i].param_byte(9) == reason) begin
        frame = rejects[i];
        rejects.delete(i);
        return;
      end
    if ($realtime - start > limit_ns) begin
      fail($sformatf("no REJECT with reason %0d", reason));
      return;
    end
    fork
      @(answer_event);
      #(5000.0);
    join_any
    disable fork;
  end
endtask
