// Feeds the reference model. Host frames are taken where the front reads
// them from the link layer. A DATA OUT whose tag expects data and a TASK
// MANAGEMENT frame go to the model only when the tag engine takes their
// event, because their races are decided there. Every other frame goes at
// once. The tag engine's events go in the order its ports answer them.

class held_frame;
  longint unsigned words[$];
  byte unsigned    frame_type;
  byte unsigned    qid;
  byte unsigned    tag;
  realtime         taken;
endclass

held_frame       held[$];
longint unsigned reading[$];
bit              reading_expected = 1'b0;
bit [4:0]        open_queue [NUM_TAGS];
bit              link_up_seen = 1'b0;
int              link_downs_seen = 0;
int              link_ups_seen = 0;
realtime         link_up_seen_time = 0;
int              grants_seen = 0;
int              die_commands_seen = 0;
int              die_dones_seen = 0;
int              inflight_peak = 0;
bit              plant_status = 1'b0;
bit              planted = 1'b0;
bit              trace = 1'b0;

initial begin
  plant_status = $test$plusargs("plant_status");
  trace = $test$plusargs("trace");
end

function automatic void give_host_frame(longint unsigned words[$]);
  if (trace) note($sformatf("model: host %s qid %0d tag %0d param %012h, %0d words", type_name(words[0][15:8]),
                            words[0][55:48], words[0][63:56], words[1][47:0], words.size()));
  foreach (words[i]) ref_host_word(words[i], i == words.size() - 1);
endfunction

// DATA OUTs given to the model at a link loss, whose data event may still come before the relink
held_frame given_at_loss[$];

function automatic int frame_index(ref held_frame frames[$], input byte unsigned frame_type, byte unsigned tag,
                                  byte unsigned qid);
  foreach (frames[i])
    if (frames[i].frame_type == frame_type && frames[i].tag == tag && frames[i].qid == qid) return i;
  return -1;
endfunction

function automatic void release_held(byte unsigned frame_type, byte unsigned tag, byte unsigned qid);
  int index = frame_index(held, frame_type, tag, qid);
  if (index >= 0) begin
    give_host_frame(held[index].words);
    held.delete(index);
    return;
  end
  index = frame_index(given_at_loss, frame_type, tag, qid);
  if (index >= 0) begin
    given_at_loss.delete(index);
    return;
  end
  fail($sformatf("the tag engine took a %s event for tag %0d queue %0d with no such frame read by the front",
                 type_name(frame_type), tag, qid));
endfunction

// a frame read by the front, once its last word is in
function automatic void front_read(longint unsigned word, bit first, bit last, bit good);
  held_frame frame;
  byte unsigned frame_type;
  if (first) begin
    reading.delete();
    reading_expected = probe.expect_data[word[63:56]] && open_queue[word[63:56]] == word[52:48] &&
                       word[55:53] == 3'b000;
  end
  reading.push_back(word);
  if (!last) return;
  if (!good) return;

  frame_type = reading[0][15:8];
  if (frame_type == TYPE_TASK_MANAGEMENT && reading[0][55:48] < NUM_QUEUES ||
      frame_type == TYPE_DATA_OUT && reading_expected) begin
    frame = new();
    frame.words = reading;
    frame.frame_type = frame_type;
    frame.qid = reading[0][55:48];
    frame.tag = reading[0][63:56];
    frame.taken = $realtime;
    held.push_back(frame);
  end else begin
    give_host_frame(reading);
  end
endfunction

function automatic void check_pending();
  foreach (held[i])
    fail($sformatf("%s for tag %0d read by the front at %t never reached the tag engine",
                   type_name(held[i].frame_type), held[i].tag, held[i].taken));
endfunction

always @(negedge probe.core_rst_n) begin
  if ($realtime > 0) begin
    note("core_clk reset, the reference model restarts");
    ref_init();
  end
  held.delete();
  given_at_loss.delete();
  reading.delete();
  link_up_seen = 1'b0;
end

always @(posedge probe.core_clk) if (probe.core_rst_n) begin
  // an ABORT TASK answers the cycle after its write stage, so it goes first
  if (probe.tm_taken) release_held(TYPE_TASK_MANAGEMENT, probe.tm_req.tag, 8'(probe.tm_req.qid));
  if (probe.submit_taken) open_queue[probe.submit.tag] = probe.submit.qid;
  if (trace && probe.grant_taken) note($sformatf("model: grant queue %0d slot %0d tag %0d", probe.grant.qid,
                                                probe.grant.slot, probe.grant.tag));
  if (trace && probe.die_done_taken) note($sformatf("model: die done tag %0d status %0d crc %08h", probe.die_done.tag,
                                                   probe.die_done.status, probe.die_done.crc));
  if (trace && probe.egress_taken) note($sformatf("model: egress done tag %0d crc_ok %0d", probe.egress_done.tag,
                                                 probe.egress_done.crc_ok));
  if (trace && probe.link_down) note("model: link_down");
  if (trace && probe.link_up && !link_up_seen) note("model: link_up");
  if (probe.grant_taken) begin
    grants_seen++;
    ref_grant(probe.grant.qid, probe.grant.slot, probe.grant.tag);
  end
  if (probe.data_taken && probe.data_rx.good) release_held(TYPE_DATA_OUT, probe.data_rx.tag, 8'(probe.data_rx.qid));
  if (probe.die_done_taken) begin
    die_dones_seen++;
    ref_die_done(probe.die_done.tag, probe.die_done.status, probe.die_done.crc);
  end
  if (probe.egress_taken) ref_egress_crc(probe.egress_done.tag, probe.egress_done.crc_ok);
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (probe.die_cmd_taken[channel]) begin
      die_commands_seen++;
      if (trace) note($sformatf("model: die command channel %0d die %0d tag %0d op %0d row %06h crc %08h", channel,
                                probe.die_cmd[channel].die, probe.die_cmd[channel].tag, probe.die_cmd[channel].op,
                                probe.die_cmd[channel].row, probe.die_cmd[channel].crc));
      void'(ref_die_command(channel, probe.die_cmd[channel].die, probe.die_cmd[channel].tag,
                            probe.die_cmd[channel].op, probe.die_cmd[channel].row, probe.die_cmd[channel].crc));
    end

  if (probe.rx_valid && probe.rx_ready) front_read(probe.rx_data, probe.rx_sof, probe.rx_eof, probe.rx_good);

  // frames the front read before the loss took effect before it
  if (probe.link_down) begin
    link_downs_seen++;
    foreach (held[i]) begin
      give_host_frame(held[i].words);
      given_at_loss.push_back(held[i]);
    end
    held.delete();
    ref_link_down();
  end
  if (probe.link_up && !link_up_seen) begin
    given_at_loss.delete();
    link_ups_seen++;
    link_up_seen_time = $realtime;
    ref_link_up();
  end
  link_up_seen = probe.link_up;

  if (int'(probe.inflight) > inflight_peak) inflight_peak = probe.inflight;
  if (probe.inflight > probe.window && probe.window != 0)
    fail($sformatf("inflight %0d above the window %0d", probe.inflight, probe.window));
end

// module frames the host accepted, each once, in order; the planted run
// flips one RESPONSE status so the model must report it
function automatic void give_module_frame(link_frame frame);
  longint unsigned words[$];
  link_frame       given = frame;
  if (!probe.model_events) return;
  if (plant_status && !planted && frame.frame_type == TYPE_RESPONSE) begin
    given = frame.copy();
    given.payload[1] ^= 8'h04;
    planted = 1'b1;
    note("planted: RESPONSE status changed before the model sees it");
  end
  given.port_words(words);
  if (trace) note({"model: module ", given.describe()});
  foreach (words[i])
    if (ref_module_word(words[i], i == words.size() - 1) != 0)
      fail($sformatf("reference model refused module frame %s", frame.describe()));
endfunction

// the buffer requests of each slot, for the report of a page CRC error
string slot_requests [int][$];

function automatic void log_request(int port);
  int slot = probe.sdram_request_slot[port];
  slot_requests[slot].push_back($sformatf("%0t port %0d %s burst %0d", $realtime, port,
                                          probe.sdram_request_write[port] ? "write" : "read",
                                          probe.sdram_request_burst[port]));
  if (slot_requests[slot].size() > 48) void'(slot_requests[slot].pop_front());
endfunction

always @(posedge probe.core_clk)
  for (int port = 0; port < 2; port++) if (probe.sdram_request[port]) log_request(port);

always @(posedge probe.nand_clk)
  for (int port = 2; port < SDRAM_PORTS; port++) if (probe.sdram_request[port]) log_request(port);

function automatic void report_requests(int slot);
  if (!slot_requests.exists(slot)) return;
  foreach (slot_requests[slot][i]) note($sformatf("slot %0d request: %s", slot, slot_requests[slot][i]));
endfunction
