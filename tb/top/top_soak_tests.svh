// names inside the design
wire       soak_nand_rst_n    = dut.nand_rst_n;
wire       soak_sdram_rst_n   = dut.sdram_rst_n;
wire [4:0] soak_ingress_state = dut.u_front.u_ingress.state;
wire       soak_ingress_held  = dut.u_front.u_ingress.in_valid;
wire       soak_ingress_eof   = dut.u_front.u_ingress.in_eof;

// Each command the soak sends is checked when it ends against its own status
// and the statuses that the disturbances met while it was open allow. Bits 0
// to 7 are the STATUS codes, bit 8 an end without status after QUEUE STATE.
localparam int SOAK_LOST = 8;

bit        soak_active = 1'b0;
bit        soak_stop = 1'b0;
bit        soak_pending [NUM_TAGS];
bit        soak_reserved [NUM_TAGS];
int        soak_own [NUM_TAGS];
bit [8:0]  soak_extra [NUM_TAGS];
bit        soak_must [NUM_TAGS];
bit        soak_on_die [NUM_TAGS];
bit        soak_link_lost [NUM_TAGS];
bit        soak_board_reset = 1'b0;
int        soak_outstanding = 64;
int        soak_outstanding_most = 128;
longint    soak_uses = 0;
int        soak_reads_without_data = 0;
longint    soak_ends = 0;
longint    soak_ends_by_status [9];
int        soak_kinds [string];
bit        soak_plant_status = 1'b0;

function automatic int soak_status_bit(int status);
  return status == STATUS_LOST ? SOAK_LOST : status;
endfunction

function automatic int soak_fail_status(byte unsigned opcode);
  case (opcode)
    OP_READ:    return ST_READ_FAIL;
    OP_PROGRAM: return ST_PROGRAM_FAIL;
    default:    return ST_ERASE_FAIL;
  endcase
endfunction

function automatic void soak_widen(int tag, int status);
  soak_extra[tag][soak_status_bit(status)] = 1'b1;
endfunction

// commands the back end has taken and not answered, for the nand_clk reset
always @(posedge probe.core_clk) if (probe.core_rst_n) begin
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (probe.die_cmd_taken[channel]) begin
      soak_on_die[probe.die_cmd[channel].tag] = 1'b1;
      if (!soak_nand_rst_n && soak_active) fail($sformatf("die_cmd of channel %0d taken while nand_clk is in reset",
                                                           channel));
    end
  if (probe.die_done_taken) soak_on_die[probe.die_done.tag] = 1'b0;
end

always @(negedge probe.core_rst_n) soak_on_die = '{default: 0};

// what the front still holds of the host's frames when the link goes down
always @(posedge probe.core_clk)
  if (soak_active && probe.link_down)
    note($sformatf("soak: link_down with the ingress in state %0d, a word waiting %0d (last word of a frame %0d), %0d frames held for the tag engine",
                   soak_ingress_state, soak_ingress_held, soak_ingress_eof, held.size()));

// Each tag whose die command the back end had taken must end with the failure
// status of its opcode, or ABORTED when an abort or a link loss marked it.
always @(negedge soak_nand_rst_n) if (soak_active && !soak_board_reset) begin
  automatic int count = 0;
  foreach (soak_on_die[tag])
    if (soak_on_die[tag] && soak_pending[tag]) begin
      count++;
      if (soak_plant_status) continue;
      soak_widen(tag, soak_fail_status(tag_opcode[tag]));
      soak_must[tag] = 1'b1;
    end
  note($sformatf("soak: nand_clk in reset with %0d commands taken by the back end%s", count,
                 soak_plant_status ? ", planted: their failure statuses not allowed" : ""));
end

// a READ or PROGRAM open at an sdram_clk reset may have had its page in the buffer
always @(negedge soak_sdram_rst_n) if (soak_active && !soak_board_reset) begin
  automatic int count = 0;
  foreach (soak_pending[tag])
    if (soak_pending[tag] && tag_opcode[tag] != OP_ERASE) begin
      soak_widen(tag, ST_DATA_INTEGRITY);
      count++;
    end
  note($sformatf("soak: sdram_clk in reset with %0d READs and PROGRAMs open", count));
end

// one end of one command, checked against its allowed set
function automatic void soak_retire(int tag);
  int status = tag_status[tag];
  bit allowed = soak_extra[tag][soak_status_bit(status)] || status == soak_own[tag] && !soak_must[tag];
  soak_pending[tag] = 1'b0;
  soak_ends++;
  soak_ends_by_status[soak_status_bit(status)]++;
  if (!allowed)
    fail($sformatf("soak: tag %0d (opcode %0d, queue %0d, channel %0d die %0d row %06h) ended with status %0d, not in its allowed set (own status %0d %0s, statuses allowed by disturbances %09b)",
                   tag, tag_opcode[tag], tag_qid[tag], tag_target[tag] & 7, tag_target[tag] >> 3, tag_row[tag],
                   status, soak_own[tag], soak_must[tag] ? "excluded" : "allowed", soak_extra[tag]));
  // a row whose PROGRAM did not succeed is never read, since its content is unknown
  if (tag_opcode[tag] == OP_PROGRAM && status == ST_SUCCESS) know_page(tag_target[tag], tag_row[tag], tag_page_out[tag]);
  // a READ posting its completion at a link loss keeps SUCCESS, though its DATA IN may have gone with the link
  if (tag_opcode[tag] == OP_READ && status == ST_SUCCESS) begin
    if (tag_data_in_seen[tag]) check_read(tag);
    else if (soak_link_lost[tag]) soak_reads_without_data++;
    else fail($sformatf("soak: READ tag %0d ended SUCCESS without DATA IN and no link loss", tag));
  end
endfunction

function automatic void soak_retire_ended();
  foreach (soak_pending[tag])
    if (soak_pending[tag] && !soak_reserved[tag] && tag_done[tag] && !tag_open[tag]) soak_retire(tag);
endfunction

initial forever begin
  @(tag_event);
  if (soak_active) soak_retire_ended();
end

// a command at random: READs of pages programmed (a tenth of rows never
// programmed), PROGRAMs appending to a die's rows, ERASEs of blocks no READ uses
task automatic soak_send(int tag);
  int q;
  int channel = $urandom_range(NUM_CHANNELS - 1);
  int die = $urandom_range(DIES_PER_CHANNEL - 1);
  int pick = $urandom_range(99);
  do q = $urandom_range(NUM_QUEUES - 1); while (queue_busy[q] >= 31);

  soak_pending[tag] = 1'b1;
  soak_extra[tag] = '0;
  soak_must[tag] = 1'b0;
  soak_link_lost[tag] = 1'b0;
  tag_done[tag] = 1'b0;
  soak_uses++;
  if (pick < 50) begin
    int row = 24'h00F000 + $urandom_range(255);
    soak_own[tag] = ST_ERASED;
    if (known_keys.size() != 0 && $urandom_range(9) != 0) begin
      longint key = known_keys[$urandom_range(known_keys.size() - 1)];
      channel = int'(key >> 24) / DIES_PER_CHANNEL;
      die = int'(key >> 24) % DIES_PER_CHANNEL;
      row = int'(key & 24'hFFFFFF);
      soak_own[tag] = ST_SUCCESS;
    end
    command(q, tag, OP_READ, target(channel, die), row);
  end else if (pick < 85) begin
    int row = next_row[channel * DIES_PER_CHANNEL + die]++;
    soak_own[tag] = ST_SUCCESS;
    program_page(q, tag, target(channel, die), row, random_page(int'(soak_uses) * 131 + tag));
  end else begin
    soak_own[tag] = ST_SUCCESS;
    command(q, tag, OP_ERASE, target(channel, die), 24'h010000 + $urandom_range(255) * 128);
  end
endtask

task automatic soak_traffic();
  while (!soak_stop) begin
    int open = 0;
    int tag = -1;
    foreach (soak_pending[t]) open += soak_pending[t];
    if (open < soak_outstanding) begin
      int start = $urandom_range(NUM_TAGS - 1);
      for (int k = 0; k < NUM_TAGS && tag < 0; k++) begin
        int t = (start + k) % NUM_TAGS;
        if (!soak_pending[t] && !soak_reserved[t] && !tag_open[t]) tag = t;
      end
    end
    if (tag >= 0) soak_send(tag);
    else begin
      fork
        @(tag_event);
        #(20000.0);
      join_any
      disable fork;
    end
  end
endtask

// The host's REGISTER and TASK MANAGEMENT waits time out after 200 us and 2 ms,
// so each such frame waits until few frames are queued ahead of it. DATA OUTs
// for a hundred open commands can otherwise hold the link for a millisecond.
task automatic soak_host_quiet();
  realtime start = $realtime;
  while (host.new_frames.size() > 2 && $realtime - start < 2.0e6) #(500.0);
endtask

task automatic soak_register_write(int address, int value);
  soak_host_quiet();
  register_write(address, value);
endtask

task automatic soak_register_read(int address, output int value);
  soak_host_quiet();
  register_read(address, value);
endtask

function automatic int soak_open_tag();
  int start = $urandom_range(NUM_TAGS - 1);
  for (int k = 0; k < NUM_TAGS; k++) begin
    int t = (start + k) % NUM_TAGS;
    if (soak_pending[t] && !soak_reserved[t] && tag_open[t]) return t;
  end
  return -1;
endfunction

// ABORT TASK: FUNCTION COMPLETE ends the command with ABORTED, ALREADY COMPLETE
// follows its RESPONSE, and NOT FOUND cannot answer a command the host holds open
task automatic soak_abort_task();
  int tag = soak_open_tag();
  int q;
  int response;
  if (tag < 0) return;
  q = tag_qid[tag];
  soak_reserved[tag] = 1'b1;
  #($urandom_range(20000) * 1.0);
  soak_host_quiet();
  abort_task(q, tag, response);
  case (response)
    TMR_FUNCTION_COMPLETE: begin
      soak_widen(tag, ST_ABORTED);
      soak_must[tag] = 1'b1;
    end
    TMR_ALREADY_COMPLETE:
      if (!tag_done[tag]) fail($sformatf("soak: ALREADY COMPLETE for tag %0d before its RESPONSE", tag));
    default: fail($sformatf("soak: ABORT TASK of open tag %0d on queue %0d answered %0d", tag, q, response));
  endcase
  soak_reserved[tag] = 1'b0;
  if (soak_pending[tag] && tag_done[tag]) soak_retire(tag);
endtask

// ABORT TASK SET: every command of the queue open when it is sent may end ABORTED
task automatic soak_abort_task_set();
  int tag = soak_open_tag();
  int q;
  int response;
  int members[$];
  if (tag < 0) return;
  q = tag_qid[tag];
  soak_host_quiet();
  foreach (soak_pending[t])
    if (soak_pending[t] && !soak_reserved[t] && tag_qid[t] == q) begin
      members.push_back(t);
      soak_reserved[t] = 1'b1;
      soak_widen(t, ST_ABORTED);
    end
  task_management(q, 0, TMF_ABORT_TASK_SET, response);
  if (response != TMR_FUNCTION_COMPLETE) fail($sformatf("soak: ABORT TASK SET of queue %0d answered %0d", q, response));
  foreach (members[i]) soak_reserved[members[i]] = 1'b0;
  foreach (members[i]) if (soak_pending[members[i]] && tag_done[members[i]]) soak_retire(members[i]);
endtask

// the host's forwarded clock stops: open commands may end ABORTED, or without
// status if their COMMAND went with the link
// The clock stops inside a DATA OUT's payload, or anywhere when none is sent
// for 200 us. A DATA OUT that has fully arrived may have its data event taken
// after link_down, which the spec allows and the scoreboard does not, so the
// stop is kept away from a DATA OUT's end.
task automatic soak_link_loss();
  realtime start = $realtime;
  int offset = 2 + 64 + $urandom_range(384);
  while (!(host.current.size() > 300 && host.current[0][15:8] == TYPE_DATA_OUT && host.current_index == offset) &&
         $realtime - start < 200000.0)
    #(1.0);
  foreach (soak_pending[tag])
    if (soak_pending[tag]) begin
      soak_widen(tag, ST_ABORTED);
      soak_widen(tag, STATUS_LOST);
      soak_link_lost[tag] = 1'b1;
    end
  host.stop_clock(2000.0 + $urandom_range(8000));
  wait_link();
endtask

task automatic soak_board_reset_pulse();
  soak_board_reset = 1'b1;
  foreach (soak_pending[tag])
    if (soak_pending[tag]) begin
      soak_widen(tag, STATUS_LOST);
      soak_link_lost[tag] = 1'b1;
    end
  board_rst_n = 1'b0;
  #(2000.0);
  board_rst_n = 1'b1;
  wait_link();
  soak_board_reset = 1'b0;

  // A DATA OUT holds the front until the buffer's poison fill ends, at most
  // 1.2 ms, which is longer than the host tasks wait for a REGISTER RESPONSE.
  #(1.2e6);
  soak_set_registers();
endtask

// DOMAIN RESET of nand_clk (bit 0) or sdram_clk (bit 1), then a wait until
// the commands open at the reset have ended, so that no later disturbance
// ends them first. Its answer can wait behind a DATA IN whose page reads
// stall until the poison fill ends, longer than the host tasks wait for a
// REGISTER RESPONSE, so the soak waits for it itself.
task automatic soak_domain_reset(int domain);
  link_frame frame = new(TYPE_REGISTER, 0, 0, {16'h0, 16'h003C, 8'h00, 8'h01});
  int value = 32'h5253_0000 | domain;
  bit open_at_reset [NUM_TAGS] = soak_pending;
  realtime start;
  soak_host_quiet();
  frame.payload = {value[7:0], value[15:8], value[23:16], value[31:24], 8'h0, 8'h0, 8'h0, 8'h0};
  host.send(frame);
  start = $realtime;
  forever begin
    int found = -1;
    foreach (register_answers[i])
      if ({register_answers[i].param_byte(11), register_answers[i].param_byte(10)} == 16'h003C) found = i;
    if (found >= 0) begin
      register_answers.delete(found);
      break;
    end
    if ($realtime - start > 3.0e6) begin
      fail("soak: no REGISTER RESPONSE for DOMAIN RESET within 3 ms");
      break;
    end
    #(5000.0);
  end

  start = $realtime;
  while ($realtime - start < 3.0e6) begin
    bit waiting = 1'b0;
    foreach (open_at_reset[tag]) waiting |= open_at_reset[tag] && soak_pending[tag];
    if (!waiting) break;
    #(5000.0);
  end
endtask

// Short frames: SCRATCH written and read back, the ID, NOPs, and a window
// raised for a while. The soak never has more than 128 commands open, so a
// window of 128 or more is never written below inflight.
task automatic soak_short_frames();
  int value;
  repeat (4 + $urandom_range(8)) begin
    int scratch = $urandom();
    link_frame frame = new(TYPE_NOP);
    host.send(frame);
    soak_register_write(16'h0008, scratch);
    soak_register_read(16'h0008, value);
    if (value != scratch) fail($sformatf("soak: SCRATCH reads %08h after writing %08h", value, scratch));
  end
  soak_register_read(16'h0000, value);
  if (value != 32'h544D5255) fail($sformatf("soak: ID register reads %08h", value));
  soak_register_write(16'h0010, 129 + $urandom_range(127));
  #($urandom_range(50000) * 1.0);
  soak_register_write(16'h0010, 128);
endtask

task automatic soak_stall(bit acks);
  if (acks) host.hold_acks = 1'b1;
  else host.hold_frames = 1'b1;
  #(10000.0 + $urandom_range(50000));
  host.hold_acks = 1'b0;
  host.hold_frames = 1'b0;
endtask

task automatic soak_link_errors();
  host.inject_header_errors = 1 + $urandom_range(2);
  host.inject_payload_errors = 1 + $urandom_range(2);
  host.inject_ack_drops = $urandom_range(2);
  #(50000.0);
endtask

task automatic soak_set_registers();
  for (int q = 0; q < NUM_QUEUES; q++) soak_register_write(16'h0100 + 4 * q, $urandom_range(15));
endtask

// The plant ends one open command at the host without its RESPONSE, so the
// RESPONSE that follows is a second end of the tag.
task automatic soak_plant_second_end();
  foreach (soak_on_die[tag])
    if (soak_on_die[tag] && soak_pending[tag] && tag_open[tag] && !soak_reserved[tag]) begin
      note($sformatf("planted: tag %0d ended at the host before its RESPONSE", tag));
      soak_reserved[tag] = 1'b1;
      soak_pending[tag] = 1'b0;
      end_tag(tag, ST_SUCCESS);
      return;
    end
endtask

// the disturbances in a fixed order, every one at least once however short the run
string soak_order[$] = '{"nand_reset", "link_loss", "abort_task", "abort_task_set", "short_frames", "stall_frames",
                         "link_errors", "sdram_reset", "stall_acks", "abort_task", "board_reset", "quiet"};

task automatic soak_disturb(realtime end_time, int episodes);
  int index = 0;
  while ($realtime < end_time || index < episodes) begin
    string kind = soak_order[index % soak_order.size()];
    index++;
    #(20000.0 + $urandom_range(150000));
    soak_outstanding = 16 + $urandom_range(soak_outstanding_most - 16);
    note($sformatf("soak: %s, %0d commands open, up to %0d", kind, soak_open_count(), soak_outstanding));
    if (!soak_kinds.exists(kind)) soak_kinds[kind] = 0;
    soak_kinds[kind]++;
    case (kind)
      "abort_task":     repeat (1 + $urandom_range(3)) soak_abort_task();
      "abort_task_set": soak_abort_task_set();
      "link_loss":      soak_link_loss();
      "board_reset":    soak_board_reset_pulse();
      "nand_reset":     soak_domain_reset(1);
      "sdram_reset":    soak_domain_reset(2);
      "short_frames":   soak_short_frames();
      "stall_frames":   soak_stall(1'b0);
      "stall_acks":     soak_stall(1'b1);
      "link_errors":    soak_link_errors();
      default: ;
    endcase
  end
endtask

function automatic int soak_open_count();
  int open = 0;
  foreach (soak_pending[t]) open += soak_pending[t];
  return open;
endfunction

// long_soak: mixed traffic with every disturbance the pins and registers can
// drive, each command ending exactly once with an allowed status
task automatic test_long_soak(int length_us, int episodes, int outstanding);
  realtime end_time;
  soak_outstanding_most = outstanding;
  void'($value$plusargs("interval_us=%d", length_us));
  void'($value$plusargs("soak_episodes=%d", episodes));
  void'($value$plusargs("soak_outstanding=%d", soak_outstanding_most));
  soak_plant_status = $test$plusargs("plant_soak_status");

  start_link();
  soak_set_registers();
  for (int die = 0; die < NUM_DIES; die++)
    program_page(die % NUM_QUEUES, die, target(die / 4, die % 4), 0, random_page(die));
  wait_all();
  for (int die = 0; die < NUM_DIES; die++) begin
    check_status(die, ST_SUCCESS);
    know_page(target(die / 4, die % 4), 0, tag_page_out[die]);
    next_row[die] = 1;
  end

  soak_outstanding = soak_outstanding_most / 2;
  soak_active = 1'b1;
  end_time = $realtime + length_us * 1000.0;
  note($sformatf("soak: %0d us of mixed traffic from %0.1f us", length_us, $realtime / 1000.0));
  // the disturbances run in a process of their own, because the host tasks
  // they call end with disable fork, which would also end the traffic
  fork
    soak_traffic();
    begin
      if ($test$plusargs("plant_soak_end")) begin
        #(50000.0);
        soak_plant_second_end();
      end
      soak_disturb(end_time, episodes);
      soak_stop = 1'b1;
    end
  join
  wait_all(2.0e7);
  soak_retire_ended();

  foreach (soak_pending[tag])
    if (soak_pending[tag]) fail($sformatf("soak: tag %0d never ended", tag));
  note($sformatf("soak: %0d commands sent, %0d ended: SUCCESS %0d, ABORTED %0d, DATA INTEGRITY ERROR %0d, ERASED %0d, PROGRAM FAIL %0d, ERASE FAIL %0d, READ FAIL %0d, without status %0d",
                 soak_uses, soak_ends, soak_ends_by_status[ST_SUCCESS], soak_ends_by_status[ST_ABORTED],
                 soak_ends_by_status[ST_DATA_INTEGRITY], soak_ends_by_status[ST_ERASED],
                 soak_ends_by_status[ST_PROGRAM_FAIL], soak_ends_by_status[ST_ERASE_FAIL],
                 soak_ends_by_status[ST_READ_FAIL], soak_ends_by_status[SOAK_LOST]));
  foreach (soak_kinds[kind]) note($sformatf("soak: %0d x %s", soak_kinds[kind], kind));
  note($sformatf("soak: %0d link losses and %0d link ups seen at the core, host sent %0d frames, %0d replayed; %0d READs kept SUCCESS at a link loss without their DATA IN",
                 link_downs_seen, link_ups_seen, host.frames_sent, host.frames_replayed, soak_reads_without_data));
  if (soak_uses != soak_ends) fail($sformatf("soak: %0d commands sent, %0d ended", soak_uses, soak_ends));
  settle();
endtask

task automatic run_soak_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "long_soak":  test_long_soak(10000, soak_order.size(), 128);
    "soak_short": test_long_soak(0, 8, 48);
    default:     found = 1'b0;
  endcase
endtask
