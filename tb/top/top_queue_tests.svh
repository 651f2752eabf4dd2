// names inside the design
wire        queues_commit       = dut.u_arbiter.grant_req && dut.u_arbiter.grant_req_ready;
wire [4:0]  queues_commit_queue = dut.u_arbiter.grant_qid;
wire        queues_reload       = dut.u_arbiter.reload;
wire        queues_deciding     = dut.u_arbiter.stage == 5'b00001 && dut.u_arbiter.open;
wire [31:0] queues_backlog      = dut.u_arbiter.sq_backlog;
wire        queues_tx_valid     = dut.u_link.tx_valid;
wire        queues_tx_ready     = dut.u_link.tx_ready;
wire        queues_tx_sof       = dut.u_link.tx_sof;
wire [63:0] queues_tx_data      = dut.u_link.tx_data;
wire [11:0] queues_retry_words  = dut.u_link.u_core.u_retry.used;

localparam bit [31:0] QUEUES_ERASED_CRC  = 32'h25C1FE13;
localparam int        QUEUES_RETRY_BYTES = 16384;

bit queues_watch = 1'b0;

// module frames at the pins: the DATA CRC of each tag's last RESPONSE, and the
// bytes of every sequenced frame the host has not yet acknowledged
bit [31:0] queues_response_crc [NUM_TAGS];
int        queues_frame_bytes [int];
int        queues_unacked = 0;
int        queues_unacked_peak = 0;

always @(monitor.m2h.next_new) if (queues_watch) queues_module_frame((monitor.m2h.next_new + SEQ_SPACE - 1) % SEQ_SPACE);

always @(monitor.h2m.acks or monitor.h2m.naks) if (queues_watch) queues_host_ack(monitor.h2m.ack_value);

function automatic void queues_module_frame(int seq);
  bit [63:0] words[$] = monitor.m2h.sent[seq];
  if (words.size() < 2) return;
  if (words[0][15:8] == TYPE_RESPONSE && words.size() >= 4) queues_response_crc[words[0][63:56]] = words[3][31:0];
  queues_frame_bytes[seq] = 8 * words.size();
  queues_unacked += 8 * words.size();
  if (queues_unacked > queues_unacked_peak) queues_unacked_peak = queues_unacked;
endfunction

function automatic void queues_host_ack(int ackseq);
  int acknowledged[$];
  foreach (queues_frame_bytes[seq]) if ((ackseq - seq + SEQ_SPACE) % SEQ_SPACE < SEQ_SPACE / 2) acknowledged.push_back(seq);
  foreach (acknowledged[i]) begin
    queues_unacked -= queues_frame_bytes[acknowledged[i]];
    queues_frame_bytes.delete(acknowledged[i]);
  end
endfunction

function automatic void queues_expect_response(int tag, int status, bit [31:0] crc, bit data_in);
  expect_status(tag, status);
  if (queues_response_crc[tag] != crc)
    fail($sformatf("RESPONSE of tag %0d carries DATA CRC %08h, the test expects %08h", tag, queues_response_crc[tag], crc));
  if (tag_data_in_seen[tag] != data_in)
    fail($sformatf("READ tag %0d ended %s a DATA IN", tag, data_in ? "without" : "with"));
endfunction

task automatic queues_wait_response(int tag);
  wait_tag(tag);
  #(200.0);
endtask

function automatic page_t queues_filled_page(byte unsigned value);
  page_t page;
  repeat (PAGE_BYTES) page.push_back(value);
  return page;
endfunction

// erased_page_read: an erased page, a page programmed with 0xFF, the same
// page with a bit of its stored CRC flipped, and an erased page whose CRC
// bytes are not all 0xFF
task automatic queues_test_erased_page_read();
  page_t ones = queues_filled_page(8'hFF);
  int reads_before = g_channel[3].g_die[2].model.reads_done;

  queues_watch = 1'b1;
  start_link();
  command(0, 1, OP_READ, target(3, 2), 24'h000340);
  queues_wait_response(1);
  queues_expect_response(1, ST_ERASED, QUEUES_ERASED_CRC, 1'b0);
  if (g_channel[3].g_die[2].model.reads_done == reads_before) fail("the READ of the erased page never reached its die");

  program_page(0, 2, target(3, 2), 24'h000341, ones);
  queues_wait_response(2);
  queues_expect_response(2, ST_SUCCESS, QUEUES_ERASED_CRC, 1'b0);
  command(0, 3, OP_READ, target(3, 2), 24'h000341);
  queues_wait_response(3);
  queues_expect_response(3, ST_SUCCESS, QUEUES_ERASED_CRC, 1'b1);
  expect_page(3, ones);

  g_channel[3].g_die[2].model.flip_bit(24'h000341, PAGE_BYTES + 1, 4);
  command(0, 4, OP_READ, target(3, 2), 24'h000341);
  queues_wait_response(4);
  queues_expect_response(4, ST_DATA_INTEGRITY, QUEUES_ERASED_CRC, 1'b1);
  expect_page(4, ones);

  // an erased page after an interrupted program: data still 0xFF, one CRC byte not
  g_channel[3].g_die[2].model.flip_bit(24'h000342, PAGE_BYTES + 3, 7);
  command(0, 5, OP_READ, target(3, 2), 24'h000342);
  queues_wait_response(5);
  queues_expect_response(5, ST_DATA_INTEGRITY, QUEUES_ERASED_CRC, 1'b1);
  expect_page(5, ones);

  note($sformatf("erased_page_read: statuses %0d %0d %0d %0d %0d for the erased page, the 0xFF program, its read, its read with a damaged CRC and the erased page with a damaged CRC",
                 tag_status[1], tag_status[2], tag_status[3], tag_status[4], tag_status[5]));
  settle();
endtask

// crc_fault_program: a PROGRAM queued behind an ERASE on its die, one buffer
// word of its slot flipped in the SDRAM model when its die command is issued
int queues_corrupt_tag = -1;
int queues_corrupt_word = 100;
bit queues_corrupted = 1'b0;

always @(posedge probe.core_clk) if (queues_corrupt_tag >= 0 && !queues_corrupted)
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (probe.die_cmd_taken[channel] && probe.die_cmd[channel].tag == queues_corrupt_tag) queues_corrupt_slot();

function automatic void queues_corrupt_slot();
  int tag = queues_corrupt_tag;
  logic [23:0] key = {tag[1:0], 7'b0, tag[7:2], 9'(queues_corrupt_word)};
  logic [63:0] expected;
  for (int k = 0; k < 8; k++) expected[8*k +: 8] = tag_page_out[tag][8*queues_corrupt_word + k];
  queues_corrupted = 1'b1;
  if (!sdram.mem.exists(key) || sdram.mem[key] !== expected) begin
    fail($sformatf("buffer slot %0d word %0d does not hold the page at the die command", tag, queues_corrupt_word));
    return;
  end
  if ($realtime - sdram.written_at[key] < 1000.0)
    fail($sformatf("buffer slot %0d word %0d was written %0.0f ns before the die command", tag, queues_corrupt_word,
                   $realtime - sdram.written_at[key]));
  sdram.mem[key] = expected ^ 64'h0000_0100_0000_0000;
  note($sformatf("buffer slot %0d word %0d flipped at the die command", tag, queues_corrupt_word));
endfunction

task automatic queues_test_crc_fault_program();
  page_t page = random_page(811);
  int programs_before;

  queues_watch = 1'b1;
  start_link();
  command(1, 20, OP_ERASE, target(5, 1), 24'h010000);
  queues_corrupt_tag = 21;
  programs_before = g_channel[5].g_die[1].model.programs_done;
  program_page(1, 21, target(5, 1), 24'h000600, page);
  queues_wait_response(20);
  queues_wait_response(21);
  if (!queues_corrupted) fail("the buffer word was never flipped");
  expect_status(20, ST_SUCCESS);
  queues_expect_response(21, ST_DATA_INTEGRITY, crc32c_bytes(page), 1'b0);
  if (g_channel[5].g_die[1].model.programs_done != programs_before)
    fail($sformatf("the die confirmed %0d programs", g_channel[5].g_die[1].model.programs_done - programs_before));

  command(1, 22, OP_READ, target(5, 1), 24'h000600);
  queues_wait_response(22);
  queues_expect_response(22, ST_ERASED, QUEUES_ERASED_CRC, 1'b0);
  note($sformatf("crc_fault_program: PROGRAM status %0d, the row then reads with status %0d, die programs %0d",
                 tag_status[21], tag_status[22], g_channel[5].g_die[1].model.programs_done - programs_before));
  settle();
endtask

// crc_fault_read: a page programmed and read back, then a stored data bit
// flipped on the die, of which the reference model is told
task automatic queues_test_crc_fault_read();
  page_t page = random_page(812);
  page_t damaged;

  queues_watch = 1'b1;
  start_link();
  program_page(2, 30, target(6, 3), 24'h000700, page);
  queues_wait_response(30);
  expect_status(30, ST_SUCCESS);
  command(2, 31, OP_READ, target(6, 3), 24'h000700);
  queues_wait_response(31);
  queues_expect_response(31, ST_SUCCESS, crc32c_bytes(page), 1'b1);
  expect_page(31, page);

  g_channel[6].g_die[3].model.flip_bit(24'h000700, 1234, 5);
  ref_forget_page(6, 3, 24'h000700);
  damaged = page;
  damaged[1234] ^= 8'h20;
  command(2, 32, OP_READ, target(6, 3), 24'h000700);
  queues_wait_response(32);
  queues_expect_response(32, ST_DATA_INTEGRITY, crc32c_bytes(damaged), 1'b1);
  expect_page(32, damaged);
  note($sformatf("crc_fault_read: status %0d with DATA CRC %08h, the page programmed has %08h", tag_status[32],
                 queues_response_crc[32], crc32c_bytes(page)));
  settle();
endtask

// window_limit: windows of 1 and 2 under traffic, then a WINDOW write below
// inflight with commands still in the SQs
int queues_inflight_peak = 0;
int queues_drain_grants = 0;
bit queues_draining = 1'b0;

always @(posedge probe.core_clk) if (probe.core_rst_n && queues_watch) begin
  if (int'(probe.inflight) > queues_inflight_peak) queues_inflight_peak = probe.inflight;
  if (queues_draining && probe.grant_taken) queues_drain_grants++;
end

task automatic queues_window_traffic(int window);
  register_write(16'h0010, window);
  queues_inflight_peak = 0;
  traffic(24, 12, 50, 8, 10);
  note($sformatf("window %0d: inflight peak %0d", window, queues_inflight_peak));
  if (queues_inflight_peak > window) fail($sformatf("inflight reached %0d at window %0d", queues_inflight_peak, window));
  if (queues_inflight_peak < window) fail($sformatf("traffic never filled window %0d, peak %0d", window, queues_inflight_peak));
endtask

task automatic queues_test_window_limit();
  int value;
  int at_write;
  int grants_before;
  int tags[$];

  queues_watch = 1'b1;
  start_link();
  queues_window_traffic(1);
  queues_window_traffic(2);

  // 80 ERASEs on eight dies at window 48: the window fills and 32 wait in their SQs
  register_write(16'h0010, 48);
  grants_before = grants_seen;
  for (int i = 0; i < 80; i++) begin
    command(4 + i % 4, 100 + i, OP_ERASE, target(i % 8, 1), 24'h020000 + (i / 8) * 128);
    tags.push_back(100 + i);
  end
  fork
    wait (probe.inflight == 48);
    #(300000.0);
  join_any
  disable fork;
  if (probe.inflight != 48) fail($sformatf("inflight %0d, the window of 48 never filled", probe.inflight));

  // the common check holds inflight to the old window until the new one is reached
  at_write = probe.inflight;
  force probe.window = 9'd48;
  queues_draining = 1'b1;
  register_write(16'h0010, 4);
  queues_drain_grants = 0;
  note($sformatf("WINDOW written to 4 with inflight %0d and %0d commands in SQs", at_write, 80 - (grants_seen - grants_before)));
  fork
    wait (probe.inflight <= 4);
    #(2.0e6);
  join_any
  disable fork;
  queues_draining = 1'b0;
  release probe.window;
  if (probe.inflight > 4) fail($sformatf("inflight still %0d, 2 ms after the write", probe.inflight));
  if (queues_drain_grants > 1)
    fail($sformatf("%0d grants while inflight was at or above the new window of 4", queues_drain_grants));
  register_read(16'h0010, value);
  if (value != 4) fail($sformatf("WINDOW reads %0d after writing 4", value));
  note($sformatf("drained to the window of 4 with %0d grants on the way", queues_drain_grants));

  queues_inflight_peak = 0;
  wait_all();
  foreach (tags[i]) check_status(tags[i], ST_SUCCESS);
  if (queues_inflight_peak > 4) fail($sformatf("inflight reached %0d after the drain", queues_inflight_peak));
  if (queues_inflight_peak < 4) fail($sformatf("the waiting ERASEs never filled the window of 4, peak %0d",
                                               queues_inflight_peak));
  note($sformatf("the ERASEs still waiting ran at window 4, inflight peak %0d", queues_inflight_peak));
  settle();
endtask

// grants counted at the arbiter's commit, in rounds that start at each reload
int queues_commits [NUM_QUEUES];
int queues_round_grants [NUM_QUEUES];
int queues_round_weights [NUM_QUEUES];
bit [31:0] queues_round_set = '0;
bit queues_round_watch = 1'b0;
bit queues_round_open = 1'b0;
int queues_rounds_checked = 0;
int queues_round_misses = 0;
int queues_round_failures = 0;
int queues_round_missed = 0;

always @(posedge probe.core_clk) if (probe.core_rst_n && queues_watch) begin
  if (queues_round_open && queues_deciding && (queues_backlog & queues_round_set) != queues_round_set)
    queues_round_missed++;
  if (queues_commit) begin
    if (queues_reload) begin
      if (queues_round_open) queues_check_round();
      queues_round_open = queues_round_watch;
      queues_round_grants = '{default: 0};
      queues_round_missed = 0;
    end
    queues_commits[queues_commit_queue]++;
    queues_round_grants[queues_commit_queue]++;
  end
end

function automatic void queues_check_round();
  queues_rounds_checked++;
  if (queues_round_missed != 0) begin
    fail($sformatf("round %0d: a queue was not backlogged at %0d decisions, so the round does not show the weights",
                   queues_rounds_checked, queues_round_missed));
    queues_round_misses += queues_round_missed;
    queues_round_failures++;
    return;
  end
  for (int q = 0; q < NUM_QUEUES; q++) begin
    int expected = queues_round_set[q] ? queues_round_weights[q] + 1 : 0;
    if (queues_round_grants[q] != expected) begin
      fail($sformatf("queue %0d received %0d grants in round %0d, its weight %0d gives %0d", q, queues_round_grants[q],
                     queues_rounds_checked, queues_round_weights[q], expected));
      queues_round_failures++;
    end
  end
endfunction

// Each queue keeps its tags open with ERASEs to random dies, and with
// commands of opcode 0, which end INVALID COMMAND at their grant without a
// die. The arbiter never sees the opcode, so the invalid part only raises the
// grant rate while the ERASEs keep the window full.
bit queues_busy_stop = 1'b0;

task automatic queues_keep_busy(int queue, int tags[$], int invalid_percent);
  while (!queues_busy_stop) begin
    foreach (tags[i])
      if (!queues_busy_stop && !tag_open[tags[i]]) begin
        if (tag_done[tags[i]]) begin
          check_status(tags[i], tag_opcode[tags[i]] == OP_ERASE ? ST_SUCCESS : ST_INVALID);
          queues_share_timing(queue, tags[i]);
        end
        if ($urandom_range(99) < invalid_percent) queues_command(queue, tags[i], 8'h00, 8'h00, 0);
        else queues_command(queue, tags[i], OP_ERASE, target($urandom_range(7), $urandom_range(3)), share_block());
      end
    @(tag_event);
  end
endtask

// command() holds a queue to 31 open tags, while the CQ takes 32; the hold is
// stepped past for a queue given 32 tags, which the share bound assumes
int queues_queue_tags [NUM_QUEUES];

task automatic queues_command(int queue, int tag, byte unsigned opcode, byte unsigned target_byte, int row);
  wait_link();
  if (queues_queue_tags[queue] == 32) queue_busy[queue]--;
  command(queue, tag, opcode, target_byte, row);
  if (queues_queue_tags[queue] == 32) queue_busy[queue]++;
endtask

task automatic queues_start_busy(int queue, int first_tag, int count, int invalid_percent = 0);
  int tags[$];
  for (int i = 0; i < count; i++) tags.push_back(first_tag + i);
  queues_queue_tags[queue] = count;
  fork
    queues_keep_busy(queue, tags, invalid_percent);
  join_none
endtask

// weight_zero_among: queue 0 at weight 0 among queues 1 and 2 at weight 255,
// all three kept backlogged with ERASEs and invalid commands, each full round
// checked
task automatic queues_test_weight_zero_among();
  int rounds, warmup;
  int value;
  int planted_weight = 0;
  int invalid_percent, window;
  if (!$value$plusargs("rounds=%d", rounds)) rounds = 3;
  if (!$value$plusargs("warmup_grants=%d", warmup)) warmup = 300;
  if (!$value$plusargs("invalid_percent=%d", invalid_percent)) invalid_percent = 50;
  if (!$value$plusargs("window=%d", window)) window = 24;
  void'($value$plusargs("plant_weight=%d", planted_weight));

  queues_watch = 1'b1;
  start_link();
  queues_round_weights = '{default: 0};
  queues_round_weights[1] = 255;
  queues_round_weights[2] = 255;
  queues_round_set = 32'h7;
  if (planted_weight != 0) note($sformatf("planted: queue 0 written with weight %0d", planted_weight));
  register_write(16'h0100, planted_weight);
  register_write(16'h0104, 255);
  register_write(16'h0108, 255);
  register_write(16'h0010, window);
  queues_start_busy(0, 0, 31, invalid_percent);
  queues_start_busy(1, 31, 31, invalid_percent);
  queues_start_busy(2, 62, 31, invalid_percent);

  while (total_grants() < warmup) #(10000.0);
  queues_round_watch = 1'b1;
  note($sformatf("rounds counted from grant %0d", total_grants()));
  while (queues_rounds_checked < rounds && queues_round_failures == 0) #(10000.0);
  queues_round_watch = 1'b0;
  queues_round_open = 1'b0;
  note($sformatf("weight_zero_among: %0d full rounds of %0d grants checked up to grant %0d at %0d%% invalid commands and window %0d; %0d decisions found a queue not backlogged",
                 queues_rounds_checked, 1 + 256 + 256, total_grants(), invalid_percent, window, queues_round_misses));
  if (queues_round_failures != 0) finish_test();

  queues_busy_stop = 1'b1;
  wait_all();
  for (int q = 0; q < 3; q++) begin
    register_read(16'h0200 + 4 * q, value);
    note($sformatf("GRANTS %0d reads %0d, %0d commits seen", q, value, queues_commits[q]));
    if (value != queues_commits[q]) fail($sformatf("GRANTS %0d reads %0d, the arbiter committed %0d", q, value,
                                                   queues_commits[q]));
  end
  settle();
endtask

// retry_buffer_full: the host withholds its ACKs while sixteen READs send
// their DATA INs; a stall of the link layer's transmit port counts as the
// limit once the unacknowledged bytes and the frame waiting pass 16 KiB
bit queues_retry_watch = 1'b0;
bit queues_retry_reached = 1'b0;
int queues_retry_words_peak = 0;
int queues_stall_cycles = 0;
int queues_stalls[$];

always @(posedge probe.core_clk) if (queues_retry_watch) begin
  if (int'(queues_retry_words) > queues_retry_words_peak) queues_retry_words_peak = queues_retry_words;
  if (queues_tx_valid && queues_tx_sof && !queues_tx_ready && probe.link_up) begin
    int waiting;
    waiting = 16 + int'(queues_tx_data[47:32]) + (queues_tx_data[47:32] != 0 ? 8 : 0);
    if (queues_unacked + waiting > QUEUES_RETRY_BYTES) queues_retry_reached = 1'b1;
    if (++queues_stall_cycles == 1600) begin
      queues_stalls.push_back(queues_unacked);
      queues_stalls.push_back(waiting);
    end
  end else begin
    queues_stall_cycles = 0;
  end
end

task automatic queues_test_retry_buffer_full();
  int hold_us;
  int limit = QUEUES_RETRY_BYTES;
  int replays_before;
  if (!$value$plusargs("hold_us=%d", hold_us)) hold_us = 200;
  if ($value$plusargs("plant_retry_limit=%d", limit)) note($sformatf("planted: the limit checked is %0d bytes", limit));

  queues_watch = 1'b1;
  start_link();
  for (int i = 0; i < 16; i++) program_page(i % 8, 10 + i, target(i % 8, i / 8), 24'h000500, random_page(700 + i));
  wait_all();
  for (int i = 0; i < 16; i++) begin
    expect_status(10 + i, ST_SUCCESS);
    know_page(target(i % 8, i / 8), 24'h000500, tag_page_out[10 + i]);
  end

  queues_unacked_peak = queues_unacked;
  replays_before = monitor.m2h.replayed_frames;
  queues_retry_watch = 1'b1;
  host.hold_acks = 1'b1;
  note($sformatf("ACKs withheld for %0d us, sixteen READs sent", hold_us));
  for (int i = 0; i < 16; i++) command(i % 8, 40 + i, OP_READ, target(i % 8, i / 8), 24'h000500);
  #(hold_us * 1000.0);
  host.hold_acks = 1'b0;
  note($sformatf("ACKs resumed, %0d unacknowledged bytes at the pins", queues_unacked));

  wait_all();
  queues_retry_watch = 1'b0;
  for (int i = 0; i < 16; i++) begin
    expect_status(40 + i, ST_SUCCESS);
    expect_page(40 + i, tag_page_out[10 + i]);
  end
  for (int i = 0; i < queues_stalls.size(); i += 2)
    note($sformatf("stalled 20 us with %0d bytes unacknowledged and a frame of %0d bytes waiting", queues_stalls[i],
                   queues_stalls[i + 1]));
  note($sformatf("retry_buffer_full: %0d unacknowledged bytes at the pins at most, %0d in the retry buffer, %0d frames replayed, limit %0s",
                 queues_unacked_peak, 8 * queues_retry_words_peak, monitor.m2h.replayed_frames - replays_before,
                 queues_retry_reached ? "reached" : "not reached"));
  if (queues_unacked_peak > limit)
    fail($sformatf("%0d unacknowledged bytes at the module's transmit side, above the limit of %0d", queues_unacked_peak,
                   limit));
  if (8 * queues_retry_words_peak > QUEUES_RETRY_BYTES)
    fail($sformatf("the retry buffer held %0d bytes", 8 * queues_retry_words_peak));
  if (!queues_retry_reached) fail("the module never held back a frame for want of retry buffer room");
  settle();
endtask

// share_bound: queue 0 at weight 255 and 32 tags against queues 1 to 7 at
// weight 0 and 31 tags each, window 128, every command an ERASE
bit queues_share_watch = 1'b0;
int queues_share_decisions = 0;
int queues_share_first_backlogged = 0;
int queues_share_misses = 0;
int queues_share_block = 0;
int queues_share_block_first = 0;
int queues_share_blocks[$];

always @(posedge probe.core_clk) if (queues_share_watch) begin
  if (queues_deciding) begin
    queues_share_decisions++;
    queues_share_first_backlogged += queues_backlog[0];
    if (queues_backlog[7:1] != 7'h7F) queues_share_misses++;
  end
  if (queues_commit) begin
    queues_share_block++;
    queues_share_block_first += queues_commit_queue == 0;
    if (queues_share_block == 1000) begin
      queues_share_blocks.push_back(queues_share_block_first);
      queues_share_block = 0;
      queues_share_block_first = 0;
    end
  end
end

// where queue 0's commands spend their time: host COMMAND to submit, submit
// to grant, and grant to the RESPONSE at the host
realtime queues_submit_time [NUM_TAGS];
realtime queues_grant_time [NUM_TAGS];
real     queues_share_spans [3];
int      queues_share_timed = 0;

always @(posedge probe.core_clk) if (queues_share_watch) begin
  if (probe.submit_taken) queues_submit_time[probe.submit.tag] = $realtime;
  if (probe.grant_taken) queues_grant_time[probe.grant.tag] = $realtime;
end

function automatic void queues_share_timing(int queue, int tag);
  if (!queues_share_watch || queue != 0 || queues_submit_time[tag] < tag_sent_time[tag] ||
      queues_grant_time[tag] < queues_submit_time[tag])
    return;
  queues_share_spans[0] += queues_submit_time[tag] - tag_sent_time[tag];
  queues_share_spans[1] += queues_grant_time[tag] - queues_submit_time[tag];
  queues_share_spans[2] += tag_done_time[tag] - queues_grant_time[tag];
  queues_share_timed++;
endfunction

function automatic int queues_commit_total();
  int total = 0;
  foreach (queues_commits[q]) total += queues_commits[q];
  return total;
endfunction

task automatic queues_test_share_bound();
  int warmup, interval, counted;
  int start [NUM_QUEUES];
  real share [8];
  real bound = 31.0 / 128.0;
  real rest, spread = 0.0, mean = 0.0;
  if (!$value$plusargs("warmup_grants=%d", warmup)) warmup = 10000;
  if (!$value$plusargs("interval_grants=%d", interval)) interval = 100000;

  queues_watch = 1'b1;
  start_link();
  register_write(16'h0100, 255);
  for (int q = 1; q < 8; q++) register_write(16'h0100 + 4 * q, 0);
  register_write(16'h0010, 128);
  queues_start_busy(0, 0, 32);
  for (int q = 1; q < 8; q++) queues_start_busy(q, 32 + 31 * (q - 1), 31);

  while (queues_commit_total() < warmup) #(10000.0);
  start = queues_commits;
  queues_share_watch = 1'b1;
  note($sformatf("warm-up done at %0d grants", queues_commit_total()));
  while (queues_commit_total() - start.sum() < interval) #(20000.0);
  queues_share_watch = 1'b0;
  queues_busy_stop = 1'b1;

  counted = 0;
  for (int q = 0; q < 8; q++) counted += queues_commits[q] - start[q];
  for (int q = 0; q < 8; q++) share[q] = real'(queues_commits[q] - start[q]) / counted;
  rest = (1.0 - share[0]) / 7.0;
  foreach (queues_share_blocks[i]) mean += queues_share_blocks[i] / 1000.0 / queues_share_blocks.size();
  foreach (queues_share_blocks[i]) spread += (queues_share_blocks[i] / 1000.0 - mean) ** 2 / queues_share_blocks.size();
  $display("share: queue 0 weight 255 grants %0d share %0.5f bound 31/128 %0.5f error %0.2f%%", queues_commits[0] - start[0],
           share[0], bound, 100.0 * (share[0] - bound) / bound);
  for (int q = 1; q < 8; q++)
    $display("share: queue %0d weight 0 grants %0d share %0.5f of the rest %0.5f error %0.2f%%, against (1 - 31/128) / 7 %0.2f%%",
             q, queues_commits[q] - start[q], share[q], rest, 100.0 * (share[q] - rest) / rest,
             100.0 * (share[q] - (1.0 - bound) / 7.0) / ((1.0 - bound) / 7.0));
  note($sformatf("share_bound: %0d grants after %0d of warm-up; queue 0 backlogged at %0d of %0d decisions; its share in blocks of 1,000 grants %0.4f mean, %0.4f deviation over %0d blocks",
                 counted, warmup, queues_share_first_backlogged, queues_share_decisions, mean, spread ** 0.5,
                 queues_share_blocks.size()));
  if (queues_share_timed != 0)
    note($sformatf("queue 0, mean of %0d commands: %0.2f us from COMMAND to submit, %0.2f us in the SQ, %0.2f us from grant to RESPONSE",
                   queues_share_timed, queues_share_spans[0] / queues_share_timed / 1000.0,
                   queues_share_spans[1] / queues_share_timed / 1000.0,
                   queues_share_spans[2] / queues_share_timed / 1000.0));
  if (share[0] > 1.05 * bound || share[0] < 0.95 * bound)
    fail($sformatf("queue 0's share %0.5f is not within 5%% of 31/128", share[0]));
  for (int q = 1; q < 8; q++)
    if (share[q] > 1.05 * rest || share[q] < 0.95 * rest)
      fail($sformatf("queue %0d's share %0.5f is not within 5%% of the equal part %0.5f of the rest", q, share[q], rest));
  if (queues_share_misses != 0)
    fail($sformatf("a queue of weight 0 was not backlogged at %0d decisions", queues_share_misses));
  wait_all(2.0e7);
  settle();
endtask

task automatic run_queue_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "erased_page_read":  queues_test_erased_page_read();
    "crc_fault_program": queues_test_crc_fault_program();
    "crc_fault_read":    queues_test_crc_fault_read();
    "window_limit":      queues_test_window_limit();
    "weight_zero_among": queues_test_weight_zero_among();
    "retry_buffer_full": queues_test_retry_buffer_full();
    "share_bound":       queues_test_share_bound();
    default:             found = 1'b0;
  endcase
endtask
