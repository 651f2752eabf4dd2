// Tests at the pins. Each drives the host model and the board and leaves the
// checking of frames to the reference model, the link monitor and the
// common checks at the end.

function automatic byte unsigned target(int channel, int die);
  return {3'b000, 2'(die), 3'(channel)};
endfunction

function automatic int die_of(byte unsigned target_byte);
  return target_byte[2:0] * DIES_PER_CHANNEL + target_byte[4:3];
endfunction

// pages the host knows it programmed, by die and row
page_t  known_pages [longint];
longint known_keys[$];
int     next_row [NUM_DIES];

function automatic void know_page(byte unsigned target_byte, int row, page_t page);
  longint key = page_key(target_byte, row);
  if (!known_pages.exists(key)) known_keys.push_back(key);
  known_pages[key] = page;
endfunction

function automatic longint page_key(byte unsigned target_byte, int row);
  return longint'(die_of(target_byte)) << 24 | row;
endfunction

// board reset released, the link trained, QUEUE STATE taken
task automatic start_link(realtime limit_ns = 3.0e6);
  realtime start = $realtime;
  host.lane_skew = '{0, 5, 16, 2, 11, 7, 1, 13};
  host.clock_phase_ns = HOST_CLOCK_PHASE_NS;
  host.enable = 1'b1;
  #(2000.0);
  board_rst_n = 1'b1;
  fork
    wait_link();
    #(limit_ns);
  join_any
  disable fork;
  if (!queue_state_seen) begin
    fail($sformatf("link not up with QUEUE STATE %0.0f us after the board reset", limit_ns / 1000.0));
    finish_test();
  end
  note($sformatf("link up and QUEUE STATE taken, %0.1f us after the start", ($realtime - start) / 1000.0));
endtask

// the last ACKs and frames settle before the final checks
task automatic settle();
  realtime start = $realtime;
  #(20000.0);
  while (host.outstanding() != 0 && $realtime - start < 500000.0) #(5000.0);
  if (host.outstanding() != 0) fail($sformatf("%0d host frames not acknowledged", host.outstanding()));
endtask

function automatic void check_read(int tag);
  longint key = page_key(tag_target[tag], tag_row[tag]);
  if (tag_status[tag] != ST_SUCCESS) return;
  if (known_pages.exists(key)) expect_page(tag, known_pages[key]);
endfunction

// commands at random over the queues and dies, up to outstanding at once;
// programs fill each die's rows in order, reads pick a row already programmed
task automatic traffic(int commands, int outstanding, int read_percent, int queues = NUM_QUEUES,
                       int erase_percent = 0);
  int issued = 0;
  int q = 0;
  int program_tags[$];
  int read_tags[$];
  int erase_tags[$];
  while (issued < commands) begin
    int open = 0;
    int tag;
    int die;
    int channel;
    int pick;
    retire(program_tags, read_tags, erase_tags);
    foreach (tag_open[t]) open += tag_open[t];
    if (open >= outstanding) begin
      fork
        @(tag_event);
        #(20000.0);
      join_any
      disable fork;
      retire(program_tags, read_tags, erase_tags);
      continue;
    end
    tag = free_tag($urandom_range(NUM_TAGS - 1));
    q = (q + 1) % queues;
    if (queue_busy[q] >= 31) continue;
    channel = $urandom_range(NUM_CHANNELS - 1);
    die = $urandom_range(DIES_PER_CHANNEL - 1);
    pick = $urandom_range(99);
    if (pick < read_percent) begin
      // a row whose program has ended, or one never programmed
      int row = 24'h00F000 + $urandom_range(255);
      if (known_keys.size() != 0 && $urandom_range(9) != 0) begin
        longint key = known_keys[$urandom_range(known_keys.size() - 1)];
        channel = int'(key >> 24) / DIES_PER_CHANNEL;
        die = int'(key >> 24) % DIES_PER_CHANNEL;
        row = int'(key & 24'hFFFFFF);
      end
      command(q, tag, OP_READ, target(channel, die), row);
      read_tags.push_back(tag);
    end else if (pick < read_percent + erase_percent) begin
      command(q, tag, OP_ERASE, target(channel, die), 24'h010000 + $urandom_range(255) * 128);
      erase_tags.push_back(tag);
    end else begin
      int row = next_row[channel * DIES_PER_CHANNEL + die]++;
      program_page(q, tag, target(channel, die), row, random_page(issued * 131 + tag));
      program_tags.push_back(tag);
    end
    issued++;
    retire(program_tags, read_tags, erase_tags);
  end
  wait_all();
  retire(program_tags, read_tags, erase_tags);
endtask

// a program's page is known once its RESPONSE says SUCCESS; a read is checked
// against it, and a row never programmed reads ERASED. Without a reset or an
// abort in the test, every command must end with the status its die allows.
bit traffic_disturbed = 1'b0;

function automatic void check_status(int tag, int status);
  if (traffic_disturbed && (tag_status[tag] == STATUS_LOST || tag_status[tag] == ST_ABORTED)) return;
  if (tag_status[tag] != status)
    fail($sformatf("tag %0d (opcode %0d, channel %0d die %0d row %06h) ended with status %0d, expected %0d", tag,
                   tag_opcode[tag], tag_target[tag] & 7, tag_target[tag] >> 3, tag_row[tag], tag_status[tag], status));
endfunction

// READs of rows never programmed, which end ERASED; the count closes every test's log
int traffic_reads = 0;
int traffic_erased_reads = 0;

final $display("top_tb: traffic READs %0d, %0d of them of rows never programmed and ended ERASED", traffic_reads,
               traffic_erased_reads);

function automatic void retire(ref int program_tags[$], ref int read_tags[$], ref int erase_tags[$]);
  for (int i = erase_tags.size() - 1; i >= 0; i--)
    if (tag_done[erase_tags[i]]) begin
      check_status(erase_tags[i], ST_SUCCESS);
      erase_tags.delete(i);
    end
  for (int i = program_tags.size() - 1; i >= 0; i--)
    if (tag_done[program_tags[i]]) begin
      int tag = program_tags[i];
      check_status(tag, ST_SUCCESS);
      if (tag_status[tag] == ST_SUCCESS) know_page(tag_target[tag], tag_row[tag], tag_page_out[tag]);
      program_tags.delete(i);
    end
  for (int i = read_tags.size() - 1; i >= 0; i--)
    if (tag_done[read_tags[i]]) begin
      int tag = read_tags[i];
      bit erased = !known_pages.exists(page_key(tag_target[tag], tag_row[tag]));
      check_status(tag, erased ? ST_ERASED : ST_SUCCESS);
      check_read(tag);
      traffic_reads++;
      if (erased && tag_status[tag] == ST_ERASED) traffic_erased_reads++;
      read_tags.delete(i);
    end
endfunction

// where a PROGRAM failed its page check, the buffer slot in the SDRAM model
// (bank tag[1:0], row tag[7:2], one 64-bit word per column) is compared with the page
function automatic void report_slot(int tag, page_t page);
  int differing = 0;
  for (int word = 0; word < PAGE_WORDS; word++) begin
    logic [23:0] key = {tag[1:0], 7'b0, tag[7:2], word[8:0]};
    logic [63:0] expected;
    for (int k = 0; k < 8; k++) expected[8*k +: 8] = page[8*word + k];
    if (!sdram.mem.exists(key) || sdram.mem[key] !== expected) begin
      if (differing < 4)
        note($sformatf("buffer slot %0d word %0d holds %016h, written at %0t, the page has %016h", tag, word,
                       sdram.mem.exists(key) ? sdram.mem[key] : 64'hx,
                       sdram.written_at.exists(key) ? sdram.written_at[key] : -1.0, expected));
      differing++;
    end
  end
  note($sformatf("buffer slot %0d: %0d of %0d words differ from the page", tag, differing, PAGE_WORDS));
endfunction

// a RESPONSE with DATA INTEGRITY ERROR: the page against the buffer slot and the DATA IN, and the slot's requests
function automatic void report_integrity(int tag);
  longint key = page_key(tag_target[tag], tag_row[tag]);
  note($sformatf("tag %0d (opcode %0d, channel %0d die %0d row %06h) ended with DATA INTEGRITY ERROR", tag,
                 tag_opcode[tag], tag_target[tag] & 7, tag_target[tag] >> 3, tag_row[tag]));
  if (tag_opcode[tag] == OP_PROGRAM) report_slot(tag, tag_page_out[tag]);
  if (tag_opcode[tag] == OP_READ && known_pages.exists(key)) begin
    int differing = 0;
    report_slot(tag, known_pages[key]);
    if (tag_data_in_seen[tag]) begin
      for (int i = 0; i < PAGE_BYTES; i++) differing += tag_page_in[tag][i] != known_pages[key][i];
      note($sformatf("DATA IN of tag %0d: %0d of %0d bytes differ from the page", tag, differing, PAGE_BYTES));
    end
  end
  report_requests(tag);
endfunction

// eight bytes placed in the flash model, read back through the flash registers
// once the boot check has let go of the port
task automatic flash_read_back();
  int value;
  int tries = 0;
  for (int i = 0; i < 8; i++) flash.memory[32'h7E0000 + i] = 8'h5A ^ 8'(37 * i);
  do begin
    register_read(16'h0420, value);
    tries++;
  end while (value[8] && tries < 200);
  register_write(16'h0404, 32'h7E0000);
  register_write(16'h040C, 8);
  register_write(16'h0400, 1);
  do begin
    register_read(16'h0410, value);
    tries++;
  end while (value[0] && tries < 400);
  if (tries >= 400) fail("flash port still busy after 400 status reads");
  for (int word = 0; word < 2; word++) begin
    int expected = 0;
    for (int k = 0; k < 4; k++) expected[8*k +: 8] = 8'h5A ^ 8'(37 * (4 * word + k));
    register_read(16'h0408, value);
    if (value != expected) fail($sformatf("FLASH DATA word %0d reads %08h, the flash holds %08h", word, value, expected));
  end
endtask

task automatic test_smoke();
  int id;
  page_t page = random_page(1);
  start_link();
  register_read(16'h0000, id);
  if (id != 32'h544D5255) fail($sformatf("ID register reads %08h", id));
  flash_read_back();
  program_page(0, 1, target(2, 1), 24'h000100, page);
  wait_tag(1);
  expect_status(1, ST_SUCCESS);
  if (tag_status[1] != ST_SUCCESS) begin
    int differing = 0;
    report_slot(1, page);
    for (int i = 0; i < PAGE_BYTES; i++)
      if (g_channel[2].g_die[1].model.page_reg[i] !== page[i]) begin
        if (differing < 4) note($sformatf("die page register byte %0d holds %02h, the page has %02h", i,
                                          g_channel[2].g_die[1].model.page_reg[i], page[i]));
        differing++;
      end
    note($sformatf("die page register: %0d of %0d bytes differ from the page", differing, PAGE_BYTES));
  end
  command(0, 2, OP_READ, target(2, 1), 24'h000100);
  wait_tag(2);
  expect_status(2, ST_SUCCESS);
  expect_page(2, page);
  settle();
endtask

// a DATA OUT whose header is damaged and whose page holds false frame starts:
// a good header behind the expected number, one far ahead, and bad HCRCs
function automatic page_t false_start_page();
  page_t page = random_page(77);
  link_frame behind = new(TYPE_NOP);
  link_frame ahead = new(TYPE_NOP);
  longint unsigned words[$];
  behind.seq = (host.next_seq + SEQ_SPACE - 5) % SEQ_SPACE;
  ahead.seq = (host.next_seq + 1500) % SEQ_SPACE;
  behind.words(words);
  for (int k = 0; k < 16; k++) page[512 + k] = words[k / 8][8 * (k % 8) +: 8];
  ahead.words(words);
  for (int k = 0; k < 16; k++) page[1024 + k] = words[k / 8][8 * (k % 8) +: 8];
  page[2048] = 8'hFB;
  page[2056] = 8'hFB;
  page[3000 & ~7] = 8'hFB;
  return page;
endfunction

task automatic test_frames();
  int value;
  link_frame frame;
  page_t page;

  start_link();

  // short frames back to back
  for (int i = 0; i < 24; i++) begin
    register_write(16'h0008, 32'h1234_0000 + i);
    register_read(16'h0008, value);
    if (value != 32'h1234_0000 + i) fail($sformatf("SCRATCH reads %08h after writing %08h", value, 32'h1234_0000 + i));
    frame = new(TYPE_NOP);
    host.send(frame);
  end
  traffic(40, 24, 40, 8, 10);

  // the host stops sending for a while, then withholds its ACKs so the module's retry buffer fills
  host.hold_frames = 1'b1;
  fork
    traffic(30, 30, 70, 8);
    begin
      #(30000.0);
      host.hold_frames = 1'b0;
      #(20000.0);
      host.hold_acks = 1'b1;
      #(60000.0);
      host.hold_acks = 1'b0;
    end
  join

  // header and payload CRC errors, lost ACKs, each recovered by NAK, replay or time-out
  host.inject_header_errors = 4;
  host.inject_payload_errors = 4;
  host.inject_ack_drops = 3;
  traffic(60, 32, 50, 16);
  if (host.injected_headers == 0 || host.injected_payloads == 0) fail("the injected errors were not all sent");

  // a false frame start inside the payload of a DATA OUT whose header is damaged
  tag_hold_data[40] = 1'b1;
  tag_page_out[40] = '{};
  command(4, 40, OP_PROGRAM, target(5, 3), 24'h000200);
  while (!tag_ready_seen[40] && !tag_done[40]) @(tag_event or answer_event or host.rx_event);
  page = false_start_page();
  tag_page_out[40] = page;
  host.inject_type = TYPE_DATA_OUT;
  host.inject_header_errors = 1;
  frame = new(TYPE_DATA_OUT, 4, 40);
  frame.payload = page;
  host.send(frame);
  wait_tag(40);
  host.inject_type = -1;
  expect_status(40, ST_SUCCESS);
  know_page(target(5, 3), 24'h000200, page);
  command(4, 41, OP_READ, target(5, 3), 24'h000200);
  wait_tag(41);
  expect_page(41, page);

  settle();
  note($sformatf("host sent %0d frames, %0d replayed, %0d NAKs received, %0d time-outs; monitor saw %0d header and %0d payload CRC errors",
                 host.frames_sent, host.frames_replayed, host.naks_received, host.timeouts,
                 monitor.h2m.header_crc_errors, monitor.h2m.payload_crc_errors));
  if (host.naks_received == 0) fail("the module sent no NAK");
  if (monitor.h2m.payload_crc_errors == 0) fail("no payload CRC error reached the module");

  // the module's own counts; frames it refused for room are hunted through, so its figures may exceed the monitor's
  begin
    int header_errors, payload_errors;
    register_read(16'h0020, header_errors);
    register_read(16'h0024, payload_errors);
    note($sformatf("HEADER CRC ERRORS %0d and PAYLOAD CRC ERRORS %0d, the monitor saw %0d and %0d", header_errors,
                   payload_errors, monitor.h2m.header_crc_errors, monitor.h2m.payload_crc_errors));
    if (header_errors < host.injected_headers) fail("HEADER CRC ERRORS below the headers damaged");
    if (payload_errors == 0) fail("PAYLOAD CRC ERRORS is zero");
  end
endtask

// aborts at several stages, each tag reused as soon as its RESPONSE is in
task automatic test_abort();
  int response;
  link_frame frame;
  page_t old_page = random_page(501);
  page_t new_page = random_page(502);

  start_link();

  // in the SQ, before the DOORBELL: ABORTED at once, the later grant dropped
  command(1, 10, OP_READ, target(0, 0), 5, 1'b0);
  abort_task(1, 10, response);
  wait_tag(10);
  ring(1);
  command(1, 10, OP_ERASE, target(0, 0), 24'h000080);
  wait_tag(10);

  // a PROGRAM waiting for its DATA OUT; the late DATA OUT is refused
  tag_hold_data[11] = 1'b1;
  command(1, 11, OP_PROGRAM, target(1, 0), 0);
  while (!tag_ready_seen[11] && !tag_done[11]) @(tag_event or host.rx_event);
  abort_task(1, 11, response);
  wait_tag(11);
  frame = new(TYPE_DATA_OUT, 1, 11);
  frame.payload = random_page(3);
  host.send(frame);
  wait_reject(RJ_UNEXPECTED_DATA, frame);
  program_page(1, 11, target(1, 0), 0, old_page);
  wait_tag(11);

  // a READ on a die queue behind a program, aborted there, its tag reused on the same die and on another
  program_page(2, 20, target(3, 2), 0, new_page);
  command(2, 21, OP_READ, target(3, 2), 0);
  abort_task(2, 21, response);
  wait_tag(21);
  command(2, 21, OP_READ, target(3, 2), 1);
  wait_tag(21);
  command(2, 21, OP_READ, target(4, 2), 0);
  wait_tag(20);
  wait_tag(21);

  // a READ aborted in tR, its tag reused at once for a READ of another page (DR4)
  command(3, 30, OP_READ, target(1, 0), 0);
  #(DIE_T_R * 0.3);
  abort_task(3, 30, response);
  wait_tag(30);
  command(3, 30, OP_READ, target(3, 2), 0);
  wait_tag(30);
  if (tag_status[30] == ST_SUCCESS) expect_page(30, new_page);

  // an ERASE in tBERS
  command(3, 31, OP_ERASE, target(6, 1), 24'h000100);
  #(DIE_T_BERS * 0.3);
  abort_task(3, 31, response);
  wait_tag(31);

  // aborts swept over the life of a READ, a PROGRAM and an ERASE
  for (int step = 0; step < 8; step++) begin
    realtime delay = step * step * 1200.0;
    int tag = 100 + step;
    command(5 + step % 4, tag, OP_READ, target(step % 8, step % 4), 0);
    #(delay);
    abort_task(5 + step % 4, tag, response);
    wait_tag(tag);
    command(5 + step % 4, tag, OP_READ, target(1, 0), 0);

    program_page(9, 150 + step, target(7, step % 4), 8 + step, random_page(600 + step));
    #(delay * 3.0);
    abort_task(9, 150 + step, response);
    wait_tag(150 + step);

    command(10, 180 + step, OP_ERASE, target(2, step % 4), 24'h000400 + step * 128);
    #(delay * 4.0);
    abort_task(10, 180 + step, response);
    wait_tag(180 + step);
  end
  wait_all();

  // abort of a tag that has ended, and of one never used
  abort_task(5, 100, response);
  if (response != TMR_ALREADY_COMPLETE) fail($sformatf("abort of an ended tag answers %0d", response));
  abort_task(5, 250, response);
  if (response != TMR_NOT_FOUND) fail($sformatf("abort of an unused tag answers %0d", response));

  // ABORT TASK SET with the queue's tags in several states
  tag_hold_data[60] = 1'b1;
  command(12, 60, OP_PROGRAM, target(0, 3), 0);
  command(12, 61, OP_READ, target(0, 3), 0);
  command(12, 62, OP_ERASE, target(5, 0), 24'h000200);
  command(12, 63, OP_READ, target(1, 0), 0);
  command(12, 64, OP_READ, target(2, 2), 0, 1'b0);
  #(DIE_T_R * 0.5);
  task_management(12, 0, TMF_ABORT_TASK_SET, response);
  if (response != TMR_FUNCTION_COMPLETE) fail($sformatf("ABORT TASK SET answers %0d", response));
  ring(12);
  wait_all();
  settle();
endtask

// a board reset in mid-traffic, the relink, and frames offered in the first
// word after the link comes back
task automatic test_reset();
  int value;
  int count_before;
  page_t page = random_page(900);

  start_link();
  program_page(0, 1, target(4, 1), 0, page);
  next_row[die_of(target(4, 1))] = 1;
  wait_tag(1);
  expect_status(1, ST_SUCCESS);
  if (tag_status[1] == ST_SUCCESS) know_page(target(4, 1), 0, page);

  traffic_disturbed = 1'b1;
  fork
    traffic(60, 40, 50, 8);
  join_none

  // the reset falls 3 us into a page's data input, 1.25 ns into a strobe half cycle
  #(120000.0);
  fork
    begin
      fork
        wait (probe.nand_data_input != 0);
        #(200000.0);
      join_any
      disable fork;
    end
  join
  if (probe.nand_data_input == 0) fail("no data input to a die within 200 us to place the board reset in");
  #(3001.25);
  note($sformatf("board reset asserted, channels in data input %08b, in data output %08b", probe.nand_data_input,
                 probe.nand_data_output));
  board_rst_n = 1'b0;
  #(2000.0);
  board_rst_n = 1'b1;
  note("board reset released");
  disable fork;

  // the first word after link up carries a REGISTER read, before QUEUE STATE is taken
  count_before = host.up_count;
  while (host.up_count == count_before || !host.link_up) @(host.up_event);
  register_read(16'h0000, value);
  if (value != 32'h544D5255) fail($sformatf("ID reads %08h after the reset", value));
  register_read(16'h0038, value);
  if (!value[0]) fail("RESET EVENTS bit 0 clear after a board reset");
  wait_link();
  wait_all();

  // tags reused at once, and a page programmed before the reset still reads back
  command(0, 1, OP_READ, target(4, 1), 0);
  wait_tag(1);
  expect_page(1, page);
  foreach (next_row[d]) next_row[d] += 4;
  traffic(30, 30, 50, 8);
  settle();
endtask

// both ends' clocks off their nominal rate, the host's drifting through the run
task automatic test_drift();
  ref_ppm = 150.0;
  host.ppm = 250.0;
  host.ppm_limit = 300.0;
  host.drift_ppm_per_us = 2.0;
  start_link();
  traffic(120, 48, 50, 16, 5);
  host.drift_ppm_per_us = -3.0;
  traffic(60, 48, 50, 16);
  settle();
  note($sformatf("host clock at %0.1f ppm at the end", host.ppm));
endtask

// Every test runs in an initial block of its own, which waits for its name.
// Each task is inlined into the process that calls it, and one process
// holding every test took gcc over half an hour to compile.
string test_wanted = "";
int    tests_declined = 0;
int    tests_known = 0;
bit    test_ran = 1'b0;

`define TOP_TEST(test, body) \
  initial begin \
    tests_known++; \
    wait (test_wanted != ""); \
    if (test_wanted == test) begin \
      body; \
      test_ran = 1'b1; \
    end else tests_declined++; \
  end

`define TOP_AREA(dispatch) \
  initial begin \
    bit found; \
    tests_known++; \
    wait (test_wanted != ""); \
    dispatch(test_wanted, found); \
    if (found) test_ran = 1'b1; \
    else tests_declined++; \
  end

// the picosecond lets every test's block count itself in first
task automatic run_test(string name);
  #0.001;
  test_wanted = name;
  wait (test_ran || tests_declined == tests_known);
  if (!test_ran) fail({"no test named ", name});
endtask

`TOP_TEST("smoke", test_smoke())
`TOP_TEST("frames", test_frames())
`TOP_TEST("abort", test_abort())
`TOP_TEST("reset", test_reset())
`TOP_TEST("drift", test_drift())

`include "top_long_tests.svh"

`TOP_AREA(run_long_test)

// the tests below read names inside the design, which the netlist does not keep
`ifndef TOP_NETLIST
`include "top_reset_tests.svh"
`include "top_link_tests.svh"
`include "top_abort_tests.svh"
`include "top_queue_tests.svh"
`include "top_soak_tests.svh"
`include "top_murphi_tests.svh"
`include "top_startup_tests.svh"
`include "top_relink_tests.svh"
`include "top_issue_race_tests.svh"
`include "top_nak_tests.svh"

`TOP_AREA(run_reset_test)
`TOP_AREA(run_link_test)
`TOP_AREA(run_abort_sweep_test)
`TOP_AREA(run_queue_test)
`TOP_AREA(run_soak_test)
`TOP_AREA(run_murphi_test)
`TOP_AREA(run_startup_test)
`TOP_AREA(run_relink_test)
`TOP_AREA(run_issue_race_test)
`TOP_AREA(run_nak_test)
`endif
