// Tags open at a link loss, and the frames the front hands to the link layer
// after it. The tag engine's state at link_down decides which tags count as
// open, and a tag counts for the command it held then until the host reuses it.
localparam logic [2:0] LOSS_STATE_POSTING = 3'd6;

bit      loss_watch = 1'b0;
int      loss_count = 0;
int      loss_open_count = 0;
realtime loss_time = 0;
bit      loss_open [NUM_TAGS];
realtime loss_open_sent [NUM_TAGS];
realtime loss_open_time [NUM_TAGS];
logic [2:0] loss_open_state [NUM_TAGS];
int      loss_late_frames = 0;

// the DOORBELL of one queue as the front reads it from the link layer
int      loss_doorbell_queue = -1;
bit      loss_rx_doorbell = 1'b0;
bit      loss_doorbell_read = 1'b0;
realtime loss_doorbell_read_time = 0;

function automatic bit loss_still_open(int tag);
  return loss_open[tag] && tag_sent_time[tag] == loss_open_sent[tag];
endfunction

always @(posedge probe.core_clk) if (probe.core_rst_n && loss_watch) begin
  // DATA IN and READY TO TRANSFER of tags open at a loss
  if (link_tx_taken && link_tx_sof && (link_tx_word[15:8] == TYPE_DATA_IN || link_tx_word[15:8] == TYPE_READY) &&
      loss_count != 0) begin
    automatic int    tag = link_tx_word[63:56];
    automatic string kind = link_tx_word[15:8] == TYPE_DATA_IN ? "DATA IN" : "READY TO TRANSFER";
    if (loss_still_open(tag)) begin
      loss_late_frames++;
      fail($sformatf("%s: %s for tag %0d, open at the link loss at %0.3f us (%s), handed to the link at %0.3f us, %0s",
                     test_name, kind, tag, loss_open_time[tag] / 1000.0,
                     link_state_name(loss_open_state[tag]), $realtime / 1000.0,
                     probe.link_up ? "after the relink" : "with the link down"));
    end
  end

  // the DATA INs dropped at the loss have had their egress_done by the relink
  if (link_tx_taken && link_tx_sof && link_tx_word[15:8] == TYPE_QUEUE_STATE && loss_count != 0) begin
    automatic int waiting = 0;
    automatic int first = -1;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      if (loss_still_open(tag) && loss_open_state[tag] == LINK_STATE_EGRESS &&
          link_tag_state(tag) == LINK_STATE_EGRESS) begin
        waiting++;
        if (first < 0) first = tag;
      end
    if (waiting != 0)
      fail($sformatf("%s: QUEUE STATE handed to the link at %0.3f us with %0d tags still in EGRESS since the link loss at %0.3f us (tag %0d first), their DATA INs not dropped at the loss",
                     test_name, $realtime / 1000.0, waiting, loss_time / 1000.0, first));
  end

  if (probe.link_down) begin
    loss_count++;
    loss_time = $realtime;
    loss_open_count = 0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      automatic logic [2:0] state = link_tag_state(tag);
      if (state == 3'd0 || state == LOSS_STATE_POSTING) continue;
      loss_open[tag] = 1'b1;
      loss_open_sent[tag] = tag_sent_time[tag];
      loss_open_time[tag] = $realtime;
      loss_open_state[tag] = state;
      loss_open_count++;
    end
  end

  if (probe.rx_valid && probe.rx_ready) begin
    if (probe.rx_sof)
      loss_rx_doorbell = probe.rx_data[15:8] == TYPE_DOORBELL && int'(probe.rx_data[55:48]) == loss_doorbell_queue;
    if (probe.rx_eof && probe.rx_good && loss_rx_doorbell && !loss_doorbell_read) begin
      loss_doorbell_read = 1'b1;
      loss_doorbell_read_time = $realtime;
    end
  end
end

// A tag open at a loss ends with ABORTED, the others with their own status.
// A READ that ends SUCCESS with its DATA IN carries its page.
int loss_aborted = 0;

function automatic void loss_retire(ref int tags[$]);
  for (int i = tags.size() - 1; i >= 0; i--) begin
    int tag = tags[i];
    if (!tag_done[tag]) continue;
    tags.delete(i);
    if (loss_still_open(tag)) begin
      loss_open[tag] = 1'b0;
      if (tag_status[tag] != ST_ABORTED)
        fail($sformatf("%s: %s tag %0d, %s at the link loss at %0.3f us, ended with status %0d, expected ABORTED",
                       test_name, startup_opcode_name(tag_opcode[tag]), tag,
                       link_state_name(loss_open_state[tag]), loss_open_time[tag] / 1000.0, tag_status[tag]));
      else loss_aborted++;
      continue;
    end
    if (tag_opcode[tag] == OP_PROGRAM && tag_status[tag] == ST_SUCCESS)
      know_page(tag_target[tag], tag_row[tag], tag_page_out[tag]);
    if (tag_opcode[tag] == OP_READ && tag_status[tag] == ST_SUCCESS && tag_data_in_seen[tag])
      check_read(tag);
  end
endfunction

// READs of known pages with a PROGRAM in every eight, up to 128 open over 16 queues
bit loss_traffic_stop = 1'b0;
bit loss_plant_pending = 1'b0;
bit loss_last_relink = 1'b0;

task automatic loss_traffic();
  int tags[$];
  int q = 0;
  int issued = 0;
  while (!loss_traffic_stop) begin
    int open = 0;
    int tag;
    loss_retire(tags);
    foreach (tag_open[t]) open += tag_open[t];
    tag = free_tag($urandom_range(NUM_TAGS - 1));
    q = (q + 1) % 16;
    if (open >= 128 || tag < 0 || queue_busy[q] >= 31 || !host.link_up || !queue_state_seen) begin
      fork
        @(tag_event);
        #(2000.0);
      join_any
      disable fork;
      continue;
    end
    if (issued % 8 == 7) begin
      int die = $urandom_range(NUM_DIES - 1);
      program_page(q, tag, target(die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL), next_row[die]++,
                   random_page(4000 + issued));
    end else begin
      longint key = known_keys[$urandom_range(known_keys.size() - 1)];
      int die = int'(key >> 24);
      command(q, tag, OP_READ, target(die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL), int'(key & 24'hFFFFFF));
      // the planted run counts a READ sent after the last relink as open at the loss, since a
      // READ sent before a later loss may be open at that loss and end ABORTED rightly
      if (loss_plant_pending && loss_last_relink) begin
        loss_plant_pending = 1'b0;
        loss_open[tag] = 1'b1;
        loss_open_sent[tag] = tag_sent_time[tag];
        loss_open_time[tag] = loss_time;
        loss_open_state[tag] = 3'd1;
        note($sformatf("planted: READ tag %0d, sent after the relink, counted as open at the loss", tag));
      end
    end
    tags.push_back(tag);
    issued++;
  end
  while (tags.size() != 0) begin
    fork
      @(tag_event);
      #(10000.0);
    join_any
    disable fork;
    loss_retire(tags);
  end
endtask

function automatic int loss_egress_waiting();
  int count = 0;
  for (int tag = 0; tag < NUM_TAGS; tag++) count += link_tag_state(tag) == LINK_STATE_EGRESS;
  return count;
endfunction

// linkloss_egress_queue: DATA INs back up behind the link, then the host's
// clock stops while 20 or more wait, twice
task automatic loss_test_egress_queue();
  realtime start;
  start_link();
  link_watch = 1'b1;
  for (int die = 0; die < NUM_DIES; die++)
    for (int page = 0; page < 2; page++)
      program_page(die % 16, 2 * die + page, target(die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL), next_row[die]++,
                   random_page(3500 + 2 * die + page));
  wait_all();
  for (int tag = 0; tag < 2 * NUM_DIES; tag++) begin
    expect_status(tag, ST_SUCCESS);
    know_page(tag_target[tag], tag_row[tag], tag_page_out[tag]);
  end
  note("two pages programmed on every die, READs start");

  loss_watch = 1'b1;
  loss_plant_pending = $test$plusargs("plant_loss_new_tag");
  fork
    loss_traffic();
    begin
      for (int stop = 0; stop < 2; stop++) begin
        int      waiting = 0;
        int      most = 0;
        int      downs = loss_count;
        realtime length = $urandom_range(3000, 1100);
        start = $realtime;
        while ($realtime - start < 2.0e6) begin
          waiting = loss_egress_waiting();
          if (waiting > most) most = waiting;
          if (waiting >= 20) break;
          #(500.0);
        end
        if (waiting < 20) begin
          fail($sformatf("%s: at most %0d DATA INs waited in the egress", test_name, most));
          finish_test();
        end
        fork
          host.stop_clock(length);
        join_none
        while (loss_count == downs && $realtime - start < 2.1e6) @(posedge probe.core_clk);
        if (loss_count == downs) begin
          fail($sformatf("%s: no link_down after a %0.2f us stop of the host's clock", test_name, length / 1000.0));
          finish_test();
        end
        note($sformatf("stop %0d: %0d DATA INs waiting in the egress, the host's clock stopped for %0.2f us, link_down at %0.3f us with %0d tags open",
                       stop, waiting, length / 1000.0, loss_time / 1000.0, loss_open_count));
        wait_link();
        note($sformatf("relink %0.1f us after link_down", ($realtime - loss_time) / 1000.0));
        loss_last_relink = stop == 1;
        #(100000.0);
      end
      loss_traffic_stop = 1'b1;
    end
  join
  wait_all();
  settle();
  foreach (loss_open[tag])
    if (loss_still_open(tag) && !tag_open[tag])
      fail($sformatf("%s: tag %0d, open at the link loss, ended without its status being checked", test_name, tag));
  note($sformatf("%s: %0d tags open at the losses ended ABORTED, %0d DATA IN or READY TO TRANSFER frames for them after a loss",
                 test_name, loss_aborted, loss_late_frames));
endtask

// linkloss_doorbell_taken: a DOORBELL that consumes three CQ entries waits in
// the front behind an ABORT TASK SET, and the host's clock stops once the host
// has its ACK and the front has read it. The front had taken it if it read its
// last word from the link layer before link_down, and then it took effect.
task automatic loss_test_doorbell();
  int        q = 9;
  int        head_before;
  int        head_after;
  int        expected;
  int        reported;
  bit        acknowledged;
  bit        taken;
  realtime   length = $urandom_range(3000, 1100);
  realtime   start;
  realtime   stopped;
  int        downs;
  link_frame doorbell;
  link_sent  state_frame;

  start_link();
  link_watch = 1'b1;

  // three commands that end INVALID COMMAND without a die, their DOORBELLs held
  head_before = cq_received[q];
  for (int i = 0; i < 3; i++) command(q, 60 + i, 8'h07, target(0, 0), 0);
  link_wait_host_sent();
  host.hold_frames = 1'b1;
  for (int i = 0; i < 3; i++) begin
    wait_tag(60 + i);
    expect_status(60 + i, ST_INVALID);
  end
  head_after = cq_received[q];

  for (int i = host.new_frames.size() - 1; i >= 0; i--)
    if (host.new_frames[i].frame_type == TYPE_DOORBELL && host.new_frames[i].qid == q) host.new_frames.delete(i);
  for (int i = 0; i < 2; i++) begin
    link_frame abort_set = new(TYPE_TASK_MANAGEMENT, 31, 0, {32'h0, 8'(190 + i), TMF_ABORT_TASK_SET});
    host.new_frames.push_back(abort_set);
  end
  doorbell = new(TYPE_DOORBELL, q, 0, {32'h0, 8'h80 | 8'(head_after & 63), 8'h80 | 8'(sq_write[q] & 63)});
  host.new_frames.push_back(doorbell);
  loss_doorbell_queue = q;
  loss_watch = 1'b1;
  host.hold_frames = 1'b0;

  // the host's ACK of the DOORBELL and the front's read of it, or 30 us
  start = $realtime;
  forever begin
    bit in_host = 1'b0;
    foreach (host.new_frames[i]) in_host |= host.new_frames[i] == doorbell;
    foreach (host.retry[i]) in_host |= host.retry[i] == doorbell;
    acknowledged = !in_host;
    if (acknowledged && loss_doorbell_read || $realtime - start > 30000.0) break;
    @(posedge probe.core_clk);
  end
  stopped = $realtime;
  downs = loss_count;
  fork
    host.stop_clock(length);
  join_none
  while (loss_count == downs && $realtime - stopped < 20000.0) @(posedge probe.core_clk);
  if (loss_count == downs) begin
    fail($sformatf("%s: no link_down after a %0.2f us stop of the host's clock", test_name, length / 1000.0));
    finish_test();
  end
  taken = loss_doorbell_read && loss_doorbell_read_time <= loss_time;
  note($sformatf("host clock stopped for %0.2f us %0.3f us after the DOORBELL was sent, %s; link_down at %0.3f us, %s",
                 length / 1000.0, (stopped - start) / 1000.0,
                 acknowledged ? "the host had its ACK" : "not yet acknowledged", loss_time / 1000.0,
                 taken ? $sformatf("the front read it %0.3f us before", (loss_time - loss_doorbell_read_time) / 1000.0) :
                         "the front had not read it"));
  if (!acknowledged) fail($sformatf("%s: the DOORBELL was not acknowledged within 30 us", test_name));

  // QUEUE STATE as the front hands it to the link layer, before the host takes it
  while (state_frame == null && $realtime - loss_time < 2.0e6) begin
    @(posedge probe.core_clk);
    if (link_sent_frames.size() != 0 && link_sent_frames[$].frame_type == TYPE_QUEUE_STATE &&
        link_sent_frames[$].time_sent > loss_time)
      state_frame = link_sent_frames[$];
  end
  if (state_frame == null || state_frame.words.size() < 2 + NUM_QUEUES) begin
    fail($sformatf("%s: no QUEUE STATE handed to the link after the relink", test_name));
    finish_test();
  end
  reported = state_frame.words[2 + q][39:32];
  expected = (taken ? head_after : head_before) & 63;
  if ($test$plusargs("plant_doorbell_head")) begin
    expected = (expected + 1) & 63;
    note($sformatf("planted: CQ head %0d expected for queue %0d", expected, q));
  end
  if (reported != expected)
    fail($sformatf("%s: QUEUE STATE queue %0d CQ head %0d, expected %0d, as the front %s",
                   test_name, q, reported, expected,
                   taken ? $sformatf("took the DOORBELL for CQ head %0d %0.3f us before link_down and the host had its ACK",
                                     head_after & 63, (loss_time - loss_doorbell_read_time) / 1000.0) :
                           $sformatf("had not taken the DOORBELL for CQ head %0d by link_down", head_after & 63)));
  else note($sformatf("QUEUE STATE queue %0d CQ head %0d", q, reported));
  wait_link();

  // the queue goes on from the reported pointers
  command(q, 63, 8'h07, target(0, 0), 0);
  wait_tag(63);
  expect_status(63, ST_INVALID);
  settle();
endtask

task automatic run_relink_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "linkloss_egress_queue":   loss_test_egress_queue();
    "linkloss_doorbell_taken": loss_test_doorbell();
    default:                   found = 1'b0;
  endcase
endtask
