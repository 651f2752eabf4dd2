// names inside the design
wire                link_walk_busy_now  = dut.u_tags.link_walk_busy;
wire [NUM_DIES-1:0] link_lists_linked   = dut.u_tags.die_queues.linked;
wire                link_die_start      = dut.u_tags.die_queues.issued && dut.u_tags.die_queues.issued_start;
wire [7:0]          link_die_start_tag  = dut.u_tags.die_queues.issued_cmd.tag;
wire                link_submit_open    = dut.u_tags.submit_resp_open;
wire                link_tx_taken       = dut.u_link.tx_valid && dut.u_link.tx_ready;
wire [63:0]         link_tx_word        = dut.u_link.tx_data;
wire                link_tx_sof         = dut.u_link.tx_sof;
wire                link_tx_eof         = dut.u_link.tx_eof;

function automatic logic [2:0] link_tag_state(int tag);
  return dut.u_tags.contexts[tag].state;
endfunction

function automatic string link_state_name(logic [2:0] state);
  case (state)
    3'd0: return "FREE";
    3'd1: return "SUBMITTED";
    3'd2: return "WAIT_DATA";
    3'd3: return "QUEUED";
    3'd4: return "ACTIVE";
    3'd5: return "EGRESS";
    3'd6: return "POSTING";
    default: return "unknown";
  endcase
endfunction

localparam logic [2:0] LINK_STATE_EGRESS = 3'd5;
localparam real        LINK_CORE_NS      = 12.5;

// module frames as the front hands them to the link layer, RESPONSEs and
// QUEUE STATE whole, other frames by their header
class link_sent;
  byte unsigned    frame_type;
  byte unsigned    qid;
  byte unsigned    tag;
  longint unsigned words[$];
  int              length;
  realtime         time_sent;
endclass

link_sent link_sent_frames[$];
link_sent link_sending;
link_sent link_sending_at_down;
int       link_sending_words_at_down = 0;

// what the tests watch at the core clock, gathered while link_watch is set
bit      link_watch = 1'b0;
longint  link_cycle = 0;
int      link_down_count = 0;
longint  link_down_cycle = 0;
realtime link_down_time = 0;
bit      link_lost = 1'b0;
bit      link_up_before = 1'b0;
int      link_up_falls = 0;
int      link_walk_starts = 0;
bit      link_walk_before = 1'b0;
int      link_accepted [NUM_QUEUES];
int      link_grant_queue[$];
int      link_grant_slot[$];
realtime link_grant_time[$];
int      link_egress_tag[$];
longint  link_egress_cycle[$];
logic [2:0] link_state_at_down [NUM_TAGS];

// the tag of the data race and its events
int      link_race_tag = -1;
realtime link_race_sof_time = 0;
bit      link_race_taken = 1'b0;
longint  link_race_data_cycle = 0;
bit      link_race_down_seen = 1'b0;
longint  link_race_down_cycle = 0;
realtime link_race_down_time = 0;
bit      link_rx_in_race = 1'b0;

always @(posedge probe.core_clk) if (probe.core_rst_n && link_watch) begin
  if (link_tx_taken) begin
    if (link_tx_sof) begin
      link_sending = new();
      link_sending.frame_type = link_tx_word[15:8];
      link_sending.qid = link_tx_word[55:48];
      link_sending.tag = link_tx_word[63:56];
      link_sending.length = 0;
    end
    if (link_sending != null) begin
      link_sending.length++;
      if (link_sending.words.size() < 40) link_sending.words.push_back(link_tx_word);
      if (link_tx_eof) begin
        link_sending.time_sent = $realtime;
        link_sent_frames.push_back(link_sending);
        link_sending = null;
      end
    end
  end

  if (probe.link_down) begin
    link_down_count++;
    link_down_cycle = link_cycle;
    link_down_time = $realtime;
    link_lost = 1'b1;
    link_sending_at_down = link_sending;
    link_sending_words_at_down = link_sending == null ? 0 : link_sending.length;
    for (int t = 0; t < NUM_TAGS; t++) link_state_at_down[t] = link_tag_state(t);
  end
  if (link_up_before && !probe.link_up) link_up_falls++;
  if (!link_up_before && probe.link_up) link_lost = 1'b0;
  link_up_before = probe.link_up;
  if (link_walk_busy_now && !link_walk_before) link_walk_starts++;
  link_walk_before = link_walk_busy_now;

  // rule 1 of the link loss: the lists stay cleared and no die command starts
  if (link_lost && link_cycle > link_down_cycle + 1 && link_lists_linked != '0)
    fail($sformatf("die lists %08h linked %0d cycles after link_down, with the link down", link_lists_linked,
                   link_cycle - link_down_cycle));
  if (link_lost && link_cycle > link_down_cycle + 1 && link_die_start)
    fail($sformatf("die command for tag %0d started %0d cycles after link_down, with the link down",
                   link_die_start_tag, link_cycle - link_down_cycle));

  if (probe.submit_taken && link_submit_open) link_accepted[probe.submit.qid]++;
  if (probe.grant_taken) begin
    link_grant_queue.push_back(probe.grant.qid);
    link_grant_slot.push_back(probe.grant.slot);
    link_grant_time.push_back($realtime);
  end
  if (probe.egress_taken) begin
    link_egress_tag.push_back(probe.egress_done.tag);
    link_egress_cycle.push_back(link_cycle);
  end

  // the race's DATA OUT as the front reads it, and its data event
  if (probe.rx_valid && probe.rx_ready) begin
    if (probe.rx_sof) begin
      link_rx_in_race = probe.rx_data[15:8] == TYPE_DATA_OUT && int'(probe.rx_data[63:56]) == link_race_tag;
      if (link_rx_in_race) link_race_sof_time = $realtime;
    end
  end
  if (probe.data_taken && int'(probe.data_rx.tag) == link_race_tag && !link_race_taken) begin
    link_race_taken = 1'b1;
    link_race_data_cycle = link_cycle;
  end
  if (probe.link_down && link_race_tag >= 0 && !link_race_down_seen) begin
    link_race_down_seen = 1'b1;
    link_race_down_cycle = link_cycle;
    link_race_down_time = $realtime;
  end

  link_cycle++;
end

// the module's forwarded clock, for its stops of 100 ns or more
realtime link_tx_edge_last = 0;
realtime link_tx_gap_start[$];
realtime link_tx_gap_length[$];

always @(posedge link_tx_clk_p) begin
  if (link_tx_edge_last > 0 && $realtime - link_tx_edge_last >= 100.0) begin
    link_tx_gap_start.push_back(link_tx_edge_last);
    link_tx_gap_length.push_back($realtime - link_tx_edge_last);
  end
  link_tx_edge_last = $realtime;
end

// the stops that end after a time, one still going included
function automatic void link_tx_gaps(realtime since, ref realtime starts[$], ref realtime lengths[$]);
  starts.delete();
  lengths.delete();
  foreach (link_tx_gap_start[i])
    if (link_tx_gap_start[i] + link_tx_gap_length[i] >= since) begin
      starts.push_back(link_tx_gap_start[i]);
      lengths.push_back(link_tx_gap_length[i]);
    end
  if ($realtime - link_tx_edge_last >= 100.0) begin
    starts.push_back(link_tx_edge_last);
    lengths.push_back($realtime - link_tx_edge_last);
  end
endfunction

// RESPONSE fields from the words the front handed over
function automatic int link_cq_pointer(link_sent frame);
  return frame.words[2][29:24];
endfunction

function automatic int link_response_tag(link_sent frame);
  return frame.words[2][7:0];
endfunction

function automatic bit link_same_words(link_sent first, link_sent second);
  if (first == null || second == null || first.words.size() != second.words.size()) return 1'b0;
  foreach (first.words[i]) if (first.words[i] != second.words[i]) return 1'b0;
  return 1'b1;
endfunction

// RESPONSEs of one queue and tag sent after a time
function automatic void link_responses(int q, int tag, realtime after, ref link_sent found[$]);
  found.delete();
  foreach (link_sent_frames[i])
    if (link_sent_frames[i].frame_type == TYPE_RESPONSE && link_sent_frames[i].qid == q &&
        link_response_tag(link_sent_frames[i]) == tag && link_sent_frames[i].time_sent > after)
      found.push_back(link_sent_frames[i]);
endfunction

// the host's own frames leave before anything else is held
task automatic link_wait_host_sent(realtime limit_ns = 100000.0);
  realtime start = $realtime;
  while (host.new_frames.size() != 0 && $realtime - start < limit_ns) #(20.0);
  if (host.new_frames.size() != 0) fail("host frames still waiting to be sent");
endtask

// A DOORBELL of the queue that is still waiting in the host loses its CQ
// head, so the entries the host has received stay unconsumed in the module.
function automatic void link_withhold_cq_head(int q);
  foreach (host.new_frames[i])
    if (host.new_frames[i].frame_type == TYPE_DOORBELL && host.new_frames[i].qid == q)
      host.new_frames[i].param[15] = 1'b0;
endfunction

task automatic link_wait_tag_ready(int tag, realtime limit_ns = 200000.0);
  realtime start = $realtime;
  while (!tag_ready_seen[tag] && !tag_done[tag] && $realtime - start < limit_ns) #(50.0);
  if (!tag_ready_seen[tag]) fail($sformatf("no READY TO TRANSFER for tag %0d", tag));
endtask

// the host loses the link: its clock stops for 3 us, which the module sees after about 1 us
task automatic link_lose(realtime limit_ns = 20000.0);
  int count = link_down_count;
  realtime start = $realtime;
  fork
    host.stop_clock(3000.0);
  join_none
  while (link_down_count == count && $realtime - start < limit_ns) @(posedge probe.core_clk);
  if (link_down_count == count) begin
    fail("no link_down after the host's clock stopped");
    finish_test();
  end
endtask

// The first die command waits for the NAND channels' start-up and the first
// DATA OUT for the buffer's fill after reset, about 1.1 ms in all, so a
// PROGRAM runs to its end before the timed part of a test.
task automatic link_warm_up();
  page_t page = random_page(2500);
  program_page(0, 250, target(7, 3), 24'h000300, page);
  wait_tag(250);
  expect_status(250, ST_SUCCESS);
  note("warm-up PROGRAM done");
endtask

// clock_glitch_short: stops of the host's clock that the module may miss,
// each either unseen or followed by the whole link-loss sequence
int link_glitch_damaged = 0;
int link_glitch_downs = 0;

task automatic link_glitch(int index, realtime length_ns, bit damage, bit plant, bit clock_high = 1'b0);
  int      downs = link_down_count;
  int      falls = link_up_falls;
  int      walks = link_walk_starts;
  int      host_downs = host.down_count;
  int      states = queue_states;
  int      errors_before = monitor.h2m.header_crc_errors + monitor.h2m.payload_crc_errors;
  int      naks = host.naks_received;
  int      replays = host.replays;
  int      damaged;
  realtime start = $realtime;
  realtime gap_starts[$];
  realtime gap_lengths[$];
  realtime longest = 0;
  string   place = "idle";

  // the planted run stops the module's clock without a link-down, a partial sequence
  if (plant)
    fork
      begin
        note("planted: the module's forwarded clock held low for 2 us without a link-down");
        force link_tx_clk_p = 1'b0;
        #(2000.0);
        release link_tx_clk_p;
      end
    join_none

  // The host model checks for a stop after each edge it makes, before the
  // test's process runs, and ends a high phase with an edge of its own. So a
  // stop asked for after a rising edge follows the next falling edge with the
  // clock low, and one asked for after a falling edge holds the clock high for
  // one more bit, then adds a falling edge that carries no bit.
  if (clock_high) @(negedge link_rx_clk_p);
  else            @(posedge link_rx_clk_p);
  if (host.current_index < host.current.size() && host.current.size() > 2)
    place = $sformatf("word %0d of a %s", host.current_index, type_name(host.current[0][15:8]));
  host.stop_clock(length_ns, 1'b0);

  // bits taken wrongly as the clock restarts
  if (damage) begin
    force link_rx_data_p = 8'hA5;
    #(5.0);
    release link_rx_data_p;
  end

  #(12000.0);
  link_tx_gaps(start, gap_starts, gap_lengths);
  foreach (gap_lengths[i]) if (gap_lengths[i] > longest) longest = gap_lengths[i];

  if (link_down_count == downs) begin
    foreach (gap_starts[i])
      fail($sformatf("clock_glitch_short: partial link-loss sequence, the module's forwarded clock stopped for %0.2f us at %t without a link-down",
                     gap_lengths[i] / 1000.0, gap_starts[i]));
    if (host.down_count != host_downs)
      fail("clock_glitch_short: partial link-loss sequence, the host lost the link without a link-down");
    if (link_walk_starts != walks)
      fail("clock_glitch_short: partial link-loss sequence, the link-loss walk ran without a link-down");
    if (link_up_falls != falls)
      fail("clock_glitch_short: partial link-loss sequence, link_up fell without a link-down");
    if (queue_states != states)
      fail("clock_glitch_short: partial link-loss sequence, QUEUE STATE without a link-down");
  end else begin
    link_glitch_downs += link_down_count - downs;
    if (link_down_count - downs != 1)
      fail($sformatf("clock_glitch_short: %0d link-downs for one stop", link_down_count - downs));
    if (link_up_falls == falls)
      fail("clock_glitch_short: partial link-loss sequence, link_up stayed high after link_down");
    foreach (gap_starts[i])
      if (gap_starts[i] < link_down_time)
        fail($sformatf("clock_glitch_short: partial link-loss sequence, the module's forwarded clock stopped for %0.2f us at %t, before link_down at %t",
                       gap_lengths[i] / 1000.0, gap_starts[i], link_down_time));
    if (longest < 4000.0)
      fail($sformatf("clock_glitch_short: partial link-loss sequence, the module's forwarded clock stopped for only %0.2f us after link_down",
                     longest / 1000.0));
    if (link_walk_starts == walks)
      fail("clock_glitch_short: partial link-loss sequence, no link-loss walk after link_down");
    if (host.down_count == host_downs)
      fail("clock_glitch_short: partial link-loss sequence, the host kept the link after link_down");
    if (plant && errors != 0) finish_test();
    wait_link();
    if (queue_states == states) fail("clock_glitch_short: partial link-loss sequence, no QUEUE STATE after the relink");
  end

  // replays of the damaged frames
  damaged = monitor.h2m.header_crc_errors + monitor.h2m.payload_crc_errors - errors_before;
  link_glitch_damaged += damaged;
  if (damaged != 0 && link_down_count == downs && host.replays == replays)
    fail($sformatf("clock_glitch_short: %0d damaged frames at glitch %0d and no replay", damaged, index));
  note($sformatf("glitch %0d: %0.2f us stop from the clock %0s at %s, %0d damaged bits at the restart, link-down %0d, longest module clock stop %0.3f us, %0d frames damaged, %0d NAKs, %0d replays",
                 index, length_ns / 1000.0, clock_high ? "high" : "low", place, damage ? 2 : 0,
                 link_down_count - downs, longest / 1000.0, damaged, host.naks_received - naks, host.replays - replays));
  if (plant && errors != 0) finish_test();
  link_check_alive($sformatf("glitch %0d", index));
endtask

// the link carries frames again: a REGISTER read is answered within 150 us,
// time for two replays after the 50 us time-out
task automatic link_check_alive(string after);
  link_frame frame = new(TYPE_REGISTER, 0, 0, {16'h0, 16'h0000, 8'h00, 8'h00});
  realtime   start = $realtime;
  host.send(frame);
  forever begin
    foreach (register_answers[i])
      if ({register_answers[i].param_byte(11), register_answers[i].param_byte(10)} == 16'h0000) begin
        register_answers.delete(i);
        return;
      end
    if ($realtime - start > 150000.0) begin
      fail($sformatf("clock_glitch_short: after %s no host frame took effect for 150 us, with the link up at both ends and %0d replays by the host",
                     after, host.replays));
      finish_test();
    end
    #(1000.0);
  end
endtask

// waits for the host to be in the middle of a frame of the given type, or at its header
task automatic link_wait_host_at(byte unsigned frame_type, int first_word, int last_word,
                                 realtime limit_ns = 100000.0);
  realtime start = $realtime;
  while ($realtime - start < limit_ns) begin
    if (host.current.size() > last_word && host.current[0][15:8] == frame_type &&
        host.current_index >= first_word && host.current_index <= last_word)
      return;
    #(2.5);
  end
endtask

// Stops that begin with the host's clock low pause the bit stream, and
// those that begin with it high add one bit on every lane (see link_glitch).
task automatic link_test_clock_glitch(bit from_high);
  int  losses_before;
  int  losses_after;
  int  events;
  bit  plant = $test$plusargs("plant_glitch_partial");

  start_link();
  link_warm_up();
  link_watch = 1'b1;
  register_read(16'h0034, losses_before);
  if (plant) traffic_disturbed = 1'b1;

  if (from_high) begin
    fork
      traffic(40, 24, 40, 8, 10);
      begin
        #(10000.0);
        link_wait_host_at(TYPE_DATA_OUT, 100, 400);
        link_glitch(0, 500.0, 1'b0, 1'b0, 1'b1);
        #(9000.0);
        link_glitch(1, 500.0, 1'b0, 1'b0, 1'b1);
      end
    join
    settle();
    register_read(16'h0034, losses_after);
    if (losses_after - losses_before != link_glitch_downs)
      fail($sformatf("clock_glitch_short: LINK LOSSES moved by %0d over %0d link-downs", losses_after - losses_before,
                     link_glitch_downs));
    return;
  end

  // 0.5 us stops in payloads, at headers and anywhere, half with damaged bits at the restart
  fork
    traffic(70, 24, 40, 8, 10);
    begin
      #(10000.0);
      link_wait_host_at(TYPE_DATA_OUT, 100, 400);
      link_glitch(0, 500.0, 1'b0, plant);
      #(9000.0);
      link_wait_host_at(TYPE_DATA_OUT, 100, 400);
      link_glitch(1, 500.0, 1'b1, 1'b0);
      #(7000.0);
      link_wait_host_at(TYPE_COMMAND, 1, 1);
      link_glitch(2, 500.0, 1'b1, 1'b0);
      #(11000.0);
      link_glitch(3, 500.0, 1'b0, 1'b0);
      #(5000.0);
      link_wait_host_at(TYPE_DATA_OUT, 300, 500);
      link_glitch(4, 500.0, 1'b1, 1'b0);
      #(13000.0);
      link_glitch(5, 500.0, 1'b1, 1'b0);
    end
  join
  settle();
  register_read(16'h0034, losses_after);
  if (losses_after - losses_before != link_glitch_downs)
    fail($sformatf("clock_glitch_short: LINK LOSSES moved by %0d over %0d link-downs", losses_after - losses_before,
                   link_glitch_downs));
  if (link_glitch_damaged == 0) fail("clock_glitch_short: no frame was damaged by the glitches, so no replay was shown");

  // Stops about the 1 us detection limit, with no traffic; 1.2 us must
  // always be seen. The link monitor takes a stop of 0.8 us as a loss, so
  // none falls between 0.8 us and the limit. A frame that the front has
  // taken from the link layer but not yet decoded is dropped at link_down,
  // while the scoreboard has already given it to the model, so the module
  // is idle at these stops. Traffic follows the relinks.
  #(10000.0);
  link_glitch(6, 750.0, 1'b0, 1'b0);
  #(5000.0);
  link_glitch(7, 1050.0, 1'b0, 1'b0);
  #(5000.0);
  events = link_down_count;
  link_glitch(8, 1200.0, 1'b0, 1'b0);
  if (link_down_count == events) fail("clock_glitch_short: a 1.2 us stop was not seen as a link loss");
  traffic(20, 16, 50, 8);
  settle();
  register_read(16'h0034, losses_after);
  if (losses_after - losses_before != link_glitch_downs)
    fail($sformatf("clock_glitch_short: LINK LOSSES moved by %0d over %0d link-downs", losses_after - losses_before,
                   link_glitch_downs));
  note($sformatf("clock_glitch_short: %0d link-downs, %0d frames damaged and replayed, host sent %0d frames and replayed %0d",
                 link_glitch_downs, link_glitch_damaged, host.frames_sent, host.frames_replayed));
endtask

// linkloss_read_in_egress: three READs finish together, the link is lost
// while the first DATA IN leaves and the others wait behind it
task automatic link_test_read_in_egress();
  int      read_tags [3] = '{2, 3, 4};
  page_t   pages [3];
  int      first = -1;
  realtime start;
  bit      plant = $test$plusargs("plant_egress_unseen");

  start_link();
  link_watch = 1'b1;
  for (int i = 0; i < 3; i++) begin
    pages[i] = random_page(700 + i);
    program_page(1, 20 + i, target(i + 1, 0), 0, pages[i]);
  end
  for (int i = 0; i < 3; i++) begin
    wait_tag(20 + i);
    expect_status(20 + i, ST_SUCCESS);
  end

  traffic_disturbed = 1'b1;
  for (int i = 0; i < 3; i++) command(2, read_tags[i], OP_READ, target(i + 1, 0), 0);
  start = $realtime;
  while ((link_sending == null || link_sending.frame_type != TYPE_DATA_IN) && $realtime - start < 200000.0)
    @(posedge probe.core_clk);
  if (link_sending == null || link_sending.frame_type != TYPE_DATA_IN) begin
    fail("linkloss_read_in_egress: no DATA IN began");
    finish_test();
  end
  first = link_sending.tag;
  note($sformatf("DATA IN of tag %0d begins, the host's clock stops 2 us later", first));
  #(2000.0);
  link_lose();
  note($sformatf("link_down with %0d words of the DATA IN of tag %0d handed to the link layer", link_sending_words_at_down,
                 first));

  if (link_sending_at_down == null || link_sending_at_down.frame_type != TYPE_DATA_IN ||
      link_sending_at_down.tag != first || link_sending_words_at_down < 3 || link_sending_words_at_down > 513)
    fail($sformatf("linkloss_read_in_egress: the DATA IN of tag %0d was not half sent at link_down", first));

  wait_link();
  foreach (read_tags[i]) wait_tag(read_tags[i]);

  foreach (read_tags[i]) begin
    int tag = read_tags[i];
    int egress_after = 0;
    foreach (link_egress_tag[k])
      if (link_egress_tag[k] == tag && link_egress_cycle[k] >= link_down_cycle && !plant) egress_after++;
    note($sformatf("tag %0d: %s at link_down, %0d egress_done after it, ended with status %0d, DATA IN %0s", tag,
                   link_state_name(link_state_at_down[tag]), egress_after, tag_status[tag],
                   tag_data_in_seen[tag] ? "received" : "not received"));
    if (link_state_at_down[tag] == LINK_STATE_EGRESS) begin
      if (egress_after != 1)
        fail($sformatf("linkloss_read_in_egress: %0d egress_done after link_down for tag %0d, whose DATA IN was dropped",
                       egress_after, tag));
      if (tag_status[tag] != ST_ABORTED)
        fail($sformatf("linkloss_read_in_egress: tag %0d in egress at link_down ended with status %0d", tag,
                       tag_status[tag]));
    end
  end
  if (link_state_at_down[first] != LINK_STATE_EGRESS)
    fail($sformatf("linkloss_read_in_egress: tag %0d was %s at link_down", first,
                   link_state_name(link_state_at_down[first])));
  if (tag_data_in_seen[first]) fail($sformatf("linkloss_read_in_egress: the host accepted the DATA IN of tag %0d", first));

  // each tag and page again on the new link
  traffic_disturbed = 1'b0;
  for (int i = 0; i < 3; i++) command(2, read_tags[i], OP_READ, target(i + 1, 0), 0);
  for (int i = 0; i < 3; i++) begin
    wait_tag(read_tags[i]);
    expect_status(read_tags[i], ST_SUCCESS);
    expect_page(read_tags[i], pages[i]);
  end
  settle();
endtask

// relink_old_completion: tag 9 is reused on its queue while the entry of its
// first command is not consumed, then the link is lost
task automatic link_test_old_completion();
  link_sent first[$];
  link_sent second[$];
  link_sent found[$];
  realtime  reused;
  realtime  relinked;
  int       old_pointer;
  int       received;
  int       copies_before;
  realtime  start;
  bit       plant = $test$plusargs("plant_tag_alone");

  start_link();
  link_watch = 1'b1;
  for (int i = 0; i < 3; i++) command(3, 30 + i, OP_READ, target(0, 1), 24'h00E000 + i);
  wait_all();
  received = cq_received[3];

  // the new command is open when the link goes
  command(3, 9, OP_READ, target(2, 1), 24'h00E100);
  link_wait_host_sent();
  host.hold_frames = 1'b1;
  wait_tag(9);
  link_responses(3, 9, 0, first);
  if (first.size() != 1) begin
    fail($sformatf("relink_old_completion: %0d RESPONSEs for tag 9 on queue 3", first.size()));
    finish_test();
  end
  old_pointer = link_cq_pointer(first[0]);
  reused = $realtime;
  command(3, 9, OP_ERASE, target(5, 2), 24'h010080);
  link_withhold_cq_head(3);
  host.hold_frames = 1'b0;
  start = $realtime;
  while (link_grant_time.size() == 0 || link_grant_time[$] < reused || link_grant_queue[$] != 3) begin
    #(100.0);
    if ($realtime - start > 200000.0) begin
      fail("relink_old_completion: the reused tag 9 was not granted");
      finish_test();
    end
  end
  copies_before = copies;
  link_lose();
  relinked = link_down_time;
  wait_link();
  wait_tag(9);
  expect_status(9, ST_ABORTED);
  settle();

  link_responses(3, 9, reused, found);
  foreach (found[i])
    note($sformatf("RESPONSE of tag 9 on queue 3 after the reuse: CQ POINTER %0d, status %0d, at %t",
                   link_cq_pointer(found[i]), found[i].words[2][15:8], found[i].time_sent));
  begin
    bit resent = 1'b0;
    int new_pointer = -1;
    foreach (found[i]) begin
      if (found[i].time_sent > relinked && link_cq_pointer(found[i]) == old_pointer) begin
        resent = 1'b1;
        if (!link_same_words(found[i], first[0]))
          fail("relink_old_completion: the resent RESPONSE of tag 9 differs from the first");
      end
      // a host that matched by tag alone would take the first one after the reuse
      if (plant ? new_pointer < 0 && found[i].time_sent > relinked : link_cq_pointer(found[i]) != old_pointer)
        new_pointer = link_cq_pointer(found[i]);
    end
    if (!resent) fail($sformatf("relink_old_completion: no resent RESPONSE at CQ POINTER %0d after the relink", old_pointer));
    if (new_pointer < 0) fail("relink_old_completion: no RESPONSE for the new command of tag 9");
    else if (new_pointer == old_pointer)
      fail($sformatf("relink_old_completion: tag 9's new command took CQ POINTER %0d of its old completion", old_pointer));
  end
  if (cq_received[3] - received != 2)
    fail($sformatf("relink_old_completion: the host completed %0d commands of queue 3, not 2", cq_received[3] - received));
  if (copies == copies_before) fail("relink_old_completion: the host dropped no copy after the relink");

  // both commands of tag 9 completed before the loss, neither entry consumed
  received = cq_received[4];
  command(4, 9, OP_READ, target(3, 1), 24'h00E200);
  link_wait_host_sent();
  host.hold_frames = 1'b1;
  wait_tag(9);
  command(4, 9, OP_READ, target(3, 2), 24'h00E201);
  link_withhold_cq_head(4);
  host.hold_frames = 1'b0;
  link_wait_host_sent();
  host.hold_frames = 1'b1;
  wait_tag(9);
  link_responses(4, 9, 0, first);
  copies_before = copies;
  link_lose();
  relinked = link_down_time;
  host.hold_frames = 1'b0;
  wait_link();
  #(20000.0);
  link_responses(4, 9, relinked, second);
  if (first.size() != 2 || second.size() != 2 ||
      !link_same_words(first[0], second[0]) || !link_same_words(first[1], second[1]))
    fail($sformatf("relink_old_completion: queue 4 sent %0d RESPONSEs of tag 9 before the loss and resent %0d, not the same two",
                   first.size(), second.size()));
  else if (link_cq_pointer(second[0]) == link_cq_pointer(second[1]))
    fail("relink_old_completion: both commands of tag 9 on queue 4 carry one CQ POINTER");
  if (cq_received[4] - received != 2)
    fail($sformatf("relink_old_completion: the host completed %0d commands of queue 4, not 2", cq_received[4] - received));
  if (copies - copies_before != 2)
    fail($sformatf("relink_old_completion: the host dropped %0d copies on queue 4, not 2", copies - copies_before));
  settle();
endtask

// relink_ignore_queue_state: after the relink a host goes on from its own
// pointers, counts the resent entries as new and covers the slots of the
// COMMANDs it lost
task automatic link_test_ignore_queue_state();
  int        q = 7;
  int        stale_write;
  int        stale_head;
  int        copies_before;
  int        void_slots[$];
  int        first_voided;
  realtime   voided;
  realtime   start;
  link_frame frame;
  link_sent  found[$];
  bit        plant = $test$plusargs("plant_void_granted");

  start_link();
  link_watch = 1'b1;
  for (int i = 0; i < 3; i++) command(q, 40 + i, OP_READ, target(4, 1), 24'h00E300 + i);
  wait_all();

  // two completions whose CQ head moves are lost with the link, and two COMMANDs lost with it
  command(q, 43, OP_READ, target(4, 2), 24'h00E310);
  command(q, 44, OP_READ, target(4, 3), 24'h00E311);
  link_wait_host_sent();
  host.hold_frames = 1'b1;
  wait_tag(43);
  wait_tag(44);
  command(q, 45, OP_READ, target(5, 1), 24'h00E312);
  command(q, 46, OP_READ, target(5, 1), 24'h00E313);
  stale_write = sq_write[q];
  stale_head = cq_received[q];
  copies_before = copies;
  traffic_disturbed = 1'b1;
  link_lose();
  host.hold_frames = 1'b0;
  wait_link();
  start = $realtime;
  while (copies - copies_before < 2 && $realtime - start < 100000.0) #(200.0);
  if (copies - copies_before != 2)
    fail($sformatf("relink_ignore_queue_state: %0d entries resent on queue %0d, not 2", copies - copies_before, q));
  if (tag_status[45] != STATUS_LOST || tag_status[46] != STATUS_LOST)
    fail("relink_ignore_queue_state: the COMMANDs held at the loss were not lost");

  // the resent entries counted as new: a CQ head past CQ tail refuses the whole DOORBELL
  frame = new(TYPE_DOORBELL, q, 0, {32'h0, 8'h80 | 8'((stale_head + 2) & 63), 8'h80 | 8'(stale_write & 63)});
  host.send(frame);
  wait_reject(RJ_BAD_POINTER, frame);

  // the SQ tail alone voids the two slots never written
  first_voided = (stale_write - 2) & 63;
  frame = new(TYPE_DOORBELL, q, 0, {32'h0, 8'h00, 8'h80 | 8'(stale_write & 63)});
  host.send(frame);
  voided = $realtime;
  for (int k = 0; k < 2; k++) begin
    wait_reject(RJ_UNWRITTEN_SLOT, frame);
    if (frame == null) continue;
    void_slots.push_back(frame.param_byte(12));
    if (frame.param_byte(12) != ((first_voided + k) & 31))
      fail($sformatf("relink_ignore_queue_state: UNWRITTEN SLOT names slot %0d, expected %0d", frame.param_byte(12),
                     (first_voided + k) & 31));
  end

  // the host goes on from the pointers the module now has
  sq_write[q] = stale_write;
  sq_tail[q] = stale_write;
  if (plant) begin
    void_slots.push_back(stale_write & 31);
    note($sformatf("planted: slot %0d counted as voided", stale_write & 31));
  end
  traffic_disturbed = 1'b0;
  command(q, 47, OP_READ, target(5, 2), 24'h00E314);
  command(q, 48, OP_READ, target(5, 3), 24'h00E315);
  wait_tag(47);
  wait_tag(48);
  expect_status(47, ST_ERASED);
  expect_status(48, ST_ERASED);
  settle();

  foreach (link_grant_queue[i])
    if (link_grant_queue[i] == q && link_grant_time[i] > voided)
      foreach (void_slots[k])
        if (link_grant_slot[i] == void_slots[k])
          fail($sformatf("relink_ignore_queue_state: queue %0d slot %0d granted at %t after it was voided", q,
                         void_slots[k], link_grant_time[i]));

  // each accepted command has one entry, and each entry is first sent once
  begin
    bit pointers [64];
    int entries = 0;
    foreach (link_sent_frames[i])
      if (link_sent_frames[i].frame_type == TYPE_RESPONSE && link_sent_frames[i].qid == q &&
          !pointers[link_cq_pointer(link_sent_frames[i])]) begin
        pointers[link_cq_pointer(link_sent_frames[i])] = 1'b1;
        entries++;
      end
    note($sformatf("queue %0d: %0d commands accepted, %0d CQ entries, voided slots %p", q, link_accepted[q], entries,
                   void_slots));
    if (entries != link_accepted[q])
      fail($sformatf("relink_ignore_queue_state: %0d commands accepted on queue %0d and %0d CQ entries", link_accepted[q],
                     q, entries));
  end
endtask

// linkloss_data_race: the host's clock stops so that link_down falls around
// the data event of a DATA OUT. Three ABORT TASK SETs keep the front from
// reading the DATA OUT until all of it is in the receive buffer, so the
// front's read, and with it the data event, no longer depends on the link.
// The stop is then placed from the time the front starts the frame.
realtime link_race_lead = 0;
int      link_race_leads = 0;
byte unsigned link_task_reference = 200;

task automatic link_stall_front(int count);
  for (int i = 0; i < count; i++) begin
    link_frame frame = new(TYPE_TASK_MANAGEMENT, 31, 0, {32'h0, link_task_reference, TMF_ABORT_TASK_SET});
    host.send(frame);
    link_task_reference = link_task_reference == 8'd255 ? 8'd200 : link_task_reference + 8'd1;
  end
endtask

task automatic link_race_trial(int trial, int aim, bit calibrate, output bit taken, output int offset);
  int      q = 5;
  int      tag = 77;
  realtime start;
  realtime stopped;
  realtime delay;
  link_frame data;

  tag_hold_data[tag] = 1'b1;
  tag_page_out[tag] = random_page(1000 + trial);
  command(q, tag, OP_PROGRAM, target(6, 3), 24'h000400 + trial);
  link_wait_tag_ready(tag);

  link_race_tag = tag;
  link_race_sof_time = 0;
  link_race_taken = 1'b0;
  link_race_down_seen = 1'b0;
  link_stall_front(3);
  data = new(TYPE_DATA_OUT, q, tag);
  data.payload = tag_page_out[tag];
  host.send(data);

  start = $realtime;
  while (link_race_sof_time == 0 && $realtime - start < 100000.0) @(posedge probe.core_clk);
  if (link_race_sof_time == 0) begin
    fail("linkloss_data_race: the front did not read the DATA OUT");
    finish_test();
  end
  if (calibrate) begin
    while (!link_race_taken && $realtime - start < 200000.0) @(posedge probe.core_clk);
  end else begin
    delay = link_race_lead - aim * LINK_CORE_NS;
    if (link_race_sof_time + delay > $realtime) #(link_race_sof_time + delay - $realtime);
  end
  stopped = $realtime;
  link_lose();
  repeat (200) @(posedge probe.core_clk);

  taken = link_race_taken;
  offset = int'(link_race_data_cycle - link_race_down_cycle);
  if (taken) begin
    link_race_lead = (link_race_lead * link_race_leads + offset * LINK_CORE_NS + (stopped - link_race_sof_time)) /
                     (link_race_leads + 1);
    link_race_leads++;
  end
  note($sformatf("trial %0d aimed at %0d: the host's clock stopped %0.1f ns after the front began the DATA OUT, link_down %0.1f ns later, %s, tag %0d %s at link_down",
                 trial, aim, stopped - link_race_sof_time, link_race_down_time - stopped,
                 taken ? $sformatf("data event %0d cycles from link_down", offset) :
                         "the DATA OUT was cut and no data event came", tag, link_state_name(link_state_at_down[tag])));

  wait_link();
  wait_tag(tag);
  expect_status(tag, ST_ABORTED);
  link_race_tag = -1;
  for (int i = task_answers.size() - 1; i >= 0; i--)
    if (task_answers[i].param_byte(9) >= 200) task_answers.delete(i);
endtask

task automatic link_test_data_race(int first_aim, int last_aim, int passes);
  int    ahead = 0;
  int    level = 0;
  int    behind = 0;
  int    cut = 0;
  int    trial = 0;
  int    offset;
  bit    taken;
  int    aims[$];
  page_t page = random_page(1999);
  bit    plant = $test$plusargs("plant_race_early");

  start_link();
  link_warm_up();
  link_watch = 1'b1;
  traffic_disturbed = 1'b1;
  if (plant) begin
    first_aim = -24;
    last_aim = -20;
    note("planted: every trial aimed 20 cycles or more before link_down");
  end

  link_race_trial(trial++, 0, 1'b1, taken, offset);
  for (int pass = 0; pass < passes; pass++)
    for (int aim = first_aim; aim <= last_aim; aim++) aims.push_back(aim);
  for (int i = 0; i < aims.size(); i++) begin
    link_race_trial(trial++, aims[i], 1'b0, taken, offset);
    if (!taken) cut++;
    else if (offset < 0) ahead++;
    else if (offset == 0) level++;
    else behind++;
    // A side not yet hit gets up to ten more trials. The cycle of link_down
    // itself is hit least often, so those are aimed at 0, -1 and +1 in turn.
    if (i == aims.size() - 1 && !plant && aims.size() < (last_aim - first_aim + 1) * passes + 10) begin
      if (ahead == 0) aims.push_back(-3);
      else if (level == 0) aims.push_back((aims.size() % 3) - 1);
      else if (behind == 0) aims.push_back(3);
    end
  end
  note($sformatf("linkloss_data_race: %0d trials, data event before link_down %0d, in its cycle %0d, after it %0d, DATA OUT cut %0d",
                 trial - 1, ahead, level, behind, cut));
  if (ahead == 0) fail("linkloss_data_race: no trial had its data event before link_down");
  if (level == 0) fail("linkloss_data_race: no trial had its data event in the cycle of link_down");
  if (behind == 0) fail("linkloss_data_race: no trial had its data event after link_down");

  // the tag on the same die after the last relink
  traffic_disturbed = 1'b0;
  program_page(5, 77, target(6, 3), 24'h000500, page);
  wait_tag(77);
  expect_status(77, ST_SUCCESS);
  command(5, 77, OP_READ, target(6, 3), 24'h000500);
  wait_tag(77);
  expect_status(77, ST_SUCCESS);
  expect_page(77, page);
  settle();
endtask

task automatic run_link_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "clock_glitch_short":        link_test_clock_glitch(1'b0);
    "clock_glitch_short_high":   link_test_clock_glitch(1'b1);
    "linkloss_read_in_egress":   link_test_read_in_egress();
    "relink_old_completion":     link_test_old_completion();
    "relink_ignore_queue_state": link_test_ignore_queue_state();
    "linkloss_data_race":        link_test_data_race(-4, 4, 1);
    "linkloss_data_race_sweep":  link_test_data_race(-12, 12, 2);
    default:                     found = 1'b0;
  endcase
endtask
