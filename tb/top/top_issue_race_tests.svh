// reset_nand_issue_race: a nand_clk DOMAIN RESET requested a few cycles before,
// in and after the cycle the tag engine takes an issue offer, under READs and
// ERASEs of programmed blocks, and then an ABORT TASK for every open tag.

// names inside the design
wire       race_core_clk    = dut.core_clk;
wire       race_nand_rst_n  = dut.nand_rst_n;
wire       race_request     = dut.nand_reset_request;
wire       race_close       = dut.die_cmd_close;
wire       race_domain      = dut.nand_domain_reset;
wire [2:0] race_state       = dut.u_tags.die_queues.state;
wire       race_offer_valid = dut.u_tags.die_queues.offer_valid;
wire       race_offer_taken = dut.u_tags.die_queues.offer_taken;
wire       race_cancel      = dut.u_tags.die_queues.cancel;
wire       race_reserve     = dut.u_tags.die_queues.reserve;
wire       race_queue_hold  = dut.u_tags.die_queues.hold;
wire       race_queue_clear = dut.u_tags.die_queues.clear;
wire [7:0] race_offer_tag   = dut.u_tags.die_queues.offer_tag;
wire [7:0] race_picked_tag  = dut.u_tags.die_queues.picked_head;
wire [tag_engine_pkg::NUM_SOURCES-1:0] race_source_open = dut.u_tags.source_open;
wire       race_pick_any    = dut.u_tags.pick_any;
wire [NUM_CHANNELS-1:0] race_cmd_valid = dut.die_cmd_valid;
wire [NUM_CHANNELS-1:0] race_cmd_ready = dut.die_cmd_ready;

// offer states of the die queues
localparam logic [2:0] RACE_PICK  = 3'b001;
localparam logic [2:0] RACE_LOAD  = 3'b010;
localparam logic [2:0] RACE_OFFER = 3'b100;

// the register block holds its DOMAIN RESET request for 1,024 core_clk cycles
localparam int RACE_REQUEST_CYCLES = 1024;

// Dies 0 and 1 of each channel each hold page 0 of block 0 for the READs and page 0 of
// block 2 for the ERASEs. Half the dies halve the programs before the first trial.
localparam int RACE_DIES      = 16;
localparam int RACE_READ_ROW  = 24'h000000;
localparam int RACE_ERASE_ROW = 24'h000100;

function automatic int race_die(int index);
  return index / 2 * DIES_PER_CHANNEL + index % 2;
endfunction

// requests relative to the take of an issue offer, or to the first cycle it can be taken in
localparam int RACE_OFFSETS [4] = '{-2, -1, 0, 2};

// core_clk cycles, counted from power-up
longint race_cycle = 0;

always @(posedge race_core_clk) race_cycle++;

// what became of each tag's issue offer and die command in the trial window, by cycle
longint race_shown [NUM_TAGS];
longint race_taken [NUM_TAGS];
longint race_withdrawn [NUM_TAGS];
longint race_port_shown [NUM_TAGS];
longint race_port_taken [NUM_TAGS];
longint race_close_cycle = -1;
longint race_domain_cycle = -1;
longint race_reset_cycle = -1;
bit     race_recording = 1'b0;
longint race_takes[$];
int     race_take_tags[$];

function automatic void race_clear_records();
  foreach (race_shown[tag]) begin
    race_shown[tag] = -1;
    race_taken[tag] = -1;
    race_withdrawn[tag] = -1;
    race_port_shown[tag] = -1;
    race_port_taken[tag] = -1;
  end
  race_takes.delete();
  race_take_tags.delete();
  race_close_cycle = -1;
  race_domain_cycle = -1;
  race_reset_cycle = -1;
endfunction

// mid-cycle, where every core_clk signal has settled
always @(negedge race_core_clk) if (race_recording) begin
  if (race_offer_valid && race_shown[race_offer_tag] < 0) race_shown[race_offer_tag] = race_cycle;
  if (race_offer_taken && race_taken[race_offer_tag] < 0) begin
    race_taken[race_offer_tag] = race_cycle;
    race_takes.push_back(race_cycle);
    race_take_tags.push_back(race_offer_tag);
  end
  if (race_cancel && race_withdrawn[race_offer_tag] < 0) race_withdrawn[race_offer_tag] = race_cycle;
  if (race_close && race_close_cycle < 0) race_close_cycle = race_cycle;
  if (race_domain && race_domain_cycle < 0) race_domain_cycle = race_cycle;
  for (int c = 0; c < NUM_CHANNELS; c++)
    if (race_cmd_valid[c]) begin
      int tag;
      tag = probe.die_cmd[c].tag;
      if (race_port_shown[tag] < 0) race_port_shown[tag] = race_cycle;
      if (race_cmd_ready[c] && race_port_taken[tag] < 0) race_port_taken[tag] = race_cycle;
    end
end

always @(negedge race_nand_rst_n) if (race_recording && race_reset_cycle < 0) race_reset_cycle = race_cycle;

// The bench raises the register block's nand_clk DOMAIN RESET request itself,
// because a register write cannot be placed at a chosen cycle. The force holds
// the request net for the register's 1,024 cycles, as the reset-alone tests
// hold a reset synchronizer input.
event race_request_event;

initial forever begin
  @(race_request_event);
  repeat (RACE_REQUEST_CYCLES) @(posedge race_core_clk);
  #(1.0);
  release dut.nand_reset_request;
end

// Planted: the ports are never closed and the reset takes the request at each edge, as before
// die_cmd_close, so a command taken near the request can wait in its port through the start-up.
// Each edge forces a constant, which takes effect at that edge like the register it replaces.
bit race_plant = 1'b0;

initial if ($test$plusargs("plant_issue_race")) begin
  race_plant = 1'b1;
  force dut.die_cmd_close = 1'b0;
end

always @(posedge race_core_clk)
  if (race_plant) begin
    if (race_request) force dut.nand_domain_reset = 1'b1;
    else              force dut.nand_domain_reset = 1'b0;
  end

// READs and ERASEs at random over the dies, at most one of each open per die,
// so the dies' watches name the one tag that could start there
bit race_traffic_hold = 1'b1;
int race_traffic_issued = 0;

function automatic byte unsigned race_target(int die);
  return target(die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL);
endfunction

function automatic bit race_die_open(int die, byte unsigned opcode);
  foreach (tag_open[tag])
    if (tag_open[tag] && die_of(tag_target[tag]) == die && tag_opcode[tag] == opcode) return 1'b1;
  return 1'b0;
endfunction

initial begin
  int q = 0;
  forever begin
    int           die;
    byte unsigned opcode;
    wait (!race_traffic_hold);
    die = race_die($urandom_range(RACE_DIES - 1));
    opcode = $urandom_range(1) ? OP_READ : OP_ERASE;
    q = (q + 1) % 16;
    if (race_die_open(die, opcode) || queue_busy[q] >= 31) begin
      fork
        @(tag_event);
        #(500.0);
      join_any
      disable fork;
      continue;
    end
    command(q, free_tag($urandom_range(NUM_TAGS - 1)), opcode, race_target(die),
            opcode == OP_READ ? RACE_READ_ROW : RACE_ERASE_ROW);
    race_traffic_issued++;
  end
end

task automatic race_program_pages();
  for (int i = 0; i < RACE_DIES; i++) begin
    program_page(i, 2 * i, race_target(race_die(i)), RACE_READ_ROW, random_page(4000 + 2 * i));
    program_page(i, 2 * i + 1, race_target(race_die(i)), RACE_ERASE_ROW, random_page(4001 + 2 * i));
  end
  wait_all();
  for (int tag = 0; tag < 2 * RACE_DIES; tag++) expect_status(tag, ST_SUCCESS);
  note($sformatf("a page programmed in block 0 and in block 2 of dies 0 and 1 of each channel by %0.3f us",
                 $realtime / 1000.0));
endtask

task automatic race_step();
  @(posedge race_core_clk);
  #(1.0);
endtask

// The request is forced in the cycle found here, and the register takes it at
// the cycle's end. An offer is loaded in one cycle, shown in the next and can
// be taken from the one after. Offset -1 waits for an offer whose take in that
// cycle is certain: the issue source is open, nothing is picked now and no
// source ahead of it is open. Offsets from 0 count from a take.
task automatic race_place(int offset, output int anchor_tag, output longint earliest);
  realtime    start = $realtime;
  logic [2:0] last_state = RACE_PICK;
  anchor_tag = -1;
  earliest = -1;
  while ($realtime - start < 300000.0) begin
    race_step();
    if (race_close || race_queue_hold || race_queue_clear) begin
      last_state = race_state;
      continue;
    end
    case (offset)
      -2:
        if (race_state == RACE_LOAD && race_reserve) begin
          anchor_tag = race_picked_tag;
          earliest = race_cycle + 2;
          return;
        end
      -1:
        if (race_state == RACE_OFFER && last_state == RACE_LOAD && !race_pick_any &&
            race_source_open[tag_engine_pkg::EV_ISSUE] && race_source_open[2:0] == 0) begin
          anchor_tag = race_offer_tag;
          earliest = race_cycle + 1;
          return;
        end
      default:
        if (race_offer_taken) begin
          anchor_tag = race_offer_tag;
          earliest = race_cycle;
          repeat (offset) race_step();
          return;
        end
    endcase
    last_state = race_state;
  end
  fail($sformatf("reset_nand_issue_race: no offer within 300 us to place a request at offset %0d, %0d offers taken",
                 offset, race_takes.size()));
  finish_test();
endtask

function automatic string race_at(longint cycle, longint request);
  if (cycle < 0) return "never";
  if (cycle < request) return $sformatf("R-%0d", request - cycle);
  return $sformatf("R+%0d", cycle - request);
endfunction

function automatic int race_fail_status(byte unsigned opcode);
  return opcode == OP_READ ? ST_READ_FAIL : ST_ERASE_FAIL;
endfunction

// one trial: the request placed, every open tag aborted, each ending checked
task automatic race_trial(int trial, int offset);
  string        label = "reset_nand_issue_race";
  int           anchor_tag;
  longint       earliest;
  longint       request;
  int           aborted[$];
  int           answers [int];
  int           counts [string];
  int           downs = host.down_count;
  string        takes = "";
  realtime      ended;

  // Sending a COMMAND takes no time, so the traffic stops with the force and the tags
  // open at that moment are those the host has sent.
  race_traffic_hold = 1'b0;
  #(25000.0);
  race_clear_records();
  race_recording = 1'b1;
  race_place(offset, anchor_tag, earliest);
  force dut.nand_reset_request = 1'b1;
  request = race_cycle;
  race_traffic_hold = 1'b1;
  -> race_request_event;
  foreach (tag_open[tag]) if (tag_open[tag]) aborted.push_back(tag);

  // an ABORT TASK for every tag open at the request, each answer arming its tag's watch
  foreach (aborted[i]) begin
    int tag = aborted[i];
    int response;
    startup_watch watch = new();
    abort_task(tag_qid[tag], tag, response);
    answers[tag] = response;
    if (response == TMR_ALREADY_COMPLETE && !tag_done[tag])
      fail($sformatf("%s: ABORT TASK of tag %0d answered ALREADY COMPLETE before its RESPONSE", label, tag));
    if (response != TMR_FUNCTION_COMPLETE && response != TMR_ALREADY_COMPLETE)
      fail($sformatf("%s: ABORT TASK of open tag %0d answered %0d", label, tag, response));
    watch.label = label;
    watch.tag = tag;
    watch.die = die_of(tag_target[tag]);
    watch.opcode = tag_opcode[tag];
    watch.row = tag_row[tag];
    watch.armed = $realtime;
    watch.since = "its abort was answered";
    startup_watches.push_back(watch);
  end
  race_recording = 1'b0;

  foreach (race_takes[i])
    if (race_takes[i] >= request - 8 && race_takes[i] <= request + 8)
      takes = {takes, $sformatf(" %s (tag %0d)", race_at(race_takes[i], request), race_take_tags[i])};
  if (takes == "") takes = " none";
  note($sformatf("trial %0d at offset %0d: request in cycle R against the take of tag %0d (channel %0d die %0d) expected at %s; the offer shown %s, taken %s, withdrawn %s; its command shown in the port %s, taken %s; die_cmd_close from %s, nand_domain_reset from %s, nand_rst_n low from %s; offers taken from R-8 to R+8:%s",
                 trial, offset, anchor_tag, tag_target[anchor_tag] & 7, tag_target[anchor_tag] >> 3,
                 race_at(earliest, request), race_at(race_shown[anchor_tag], request),
                 race_at(race_taken[anchor_tag], request), race_at(race_withdrawn[anchor_tag], request),
                 race_at(race_port_shown[anchor_tag], request), race_at(race_port_taken[anchor_tag], request),
                 race_at(race_close_cycle, request), race_at(race_domain_cycle, request),
                 race_at(race_reset_cycle, request), takes));
  if (race_taken[anchor_tag] >= 0 && race_taken[anchor_tag] != earliest)
    note($sformatf("trial %0d: the offer was taken at %s, not at %s, so the request came %0d cycles before the take",
                   trial, race_at(race_taken[anchor_tag], request), race_at(earliest, request),
                   race_taken[anchor_tag] - request));
  if (!answers.exists(anchor_tag))
    fail($sformatf("%s: trial %0d, tag %0d of the offer was not open at the request", label, trial, anchor_tag));

  // every aborted tag ends once, with ABORTED where the abort came first
  wait_all();
  foreach (aborted[i]) begin
    int    tag = aborted[i];
    string what = $sformatf("%s tag %0d (channel %0d die %0d)", startup_opcode_name(tag_opcode[tag]), tag,
                            tag_target[tag] & 7, tag_target[tag] >> 3);
    string answer = "ALREADY COMPLETE";
    if (answers[tag] == TMR_FUNCTION_COMPLETE) begin
      answer = "FUNCTION COMPLETE";
      if (tag_status[tag] != ST_ABORTED)
        fail($sformatf("%s: %s, aborted with FUNCTION COMPLETE, ended with status %0d", label, what, tag_status[tag]));
      else if (tag_data_in_seen[tag])
        fail($sformatf("%s: aborted %s sent its DATA IN", label, what));
    end else if (tag_status[tag] != ST_SUCCESS && tag_status[tag] != race_fail_status(tag_opcode[tag])) begin
      fail($sformatf("%s: %s, answered ALREADY COMPLETE, ended with status %0d", label, what, tag_status[tag]));
    end
    counts[$sformatf("%s, status %0d", answer, tag_status[tag])]++;
  end
  foreach (counts[key]) note($sformatf("trial %0d: %0d tags %s", trial, counts[key], key));
  if (host.down_count != downs) fail($sformatf("%s: trial %0d, the link went down", label, trial));

  // every start of an aborted command has come once its channel takes commands again
  ended = $realtime;
  while (race_cmd_ready != '1 && $realtime - ended < 3.0e6) #(1000.0);
  if (race_cmd_ready != '1) fail($sformatf("%s: die_cmd ready %08b 3 ms after the reset", label, race_cmd_ready));
  note($sformatf("trial %0d: %0d tags aborted, all ended by %0.3f us, every die_cmd ready at %0.3f us", trial,
                 aborted.size(), ended / 1000.0, $realtime / 1000.0));
  #(10000.0);
  for (int i = startup_watches.size() - 1; i >= 0; i--)
    if (startup_watches[i].label == label) startup_watches.delete(i);
endtask

task automatic race_test();
  start_link();
  race_program_pages();
  traffic_disturbed = 1'b1;
  if (race_plant) note("planted: die_cmd_close held low, the nand_clk reset a cycle after the request");
  foreach (RACE_OFFSETS[i]) begin
    race_trial(i, RACE_OFFSETS[i]);
    // the planted run has shown what it must once a trial has failed
    if (race_plant && errors != 0) break;
  end
  note($sformatf("%0d READs and ERASEs sent, %0d array operations started on the dies", race_traffic_issued,
                 startup_die_starts));
  settle();
endtask

task automatic run_issue_race_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "reset_nand_issue_race": race_test();
    default:                 found = 1'b0;
  endcase
endtask
