// names inside the design
wire [tag_engine_pkg::NUM_SOURCES-1:0] abort_source_valid = dut.u_tags.source_valid;
wire [tag_engine_pkg::NUM_SOURCES-1:0] abort_source_pick  = dut.u_tags.source_pick;
wire [7:0] abort_walk_index = dut.u_tags.walk_index;
wire       abort_walk_link  = dut.u_tags.walk_link;
wire [4:0] abort_walk_qid   = dut.u_tags.walk_qid;
tm_req_t   abort_tm_req;
die_done_t abort_die_done;

assign abort_tm_req   = dut.u_tags.tm_req_held;
assign abort_die_done = dut.u_tags.die_done_held;

// the egress sending a DATA IN page: a frame under way (not E_IDLE) with a K_PAGE body
wire       abort_egress_page = dut.u_front.u_egress.state != 4'd0 && dut.u_front.u_egress.body == 3'd3;
wire [7:0] abort_egress_tag  = dut.u_front.u_egress.head_tag;

function automatic tag_engine_pkg::tag_context_t abort_context(int tag);
  return dut.u_tags.contexts[tag];
endfunction

function automatic transport_front_pkg::queue_state_t abort_queue_state(int q);
  return dut.u_front.u_queue_manager.state_table[q];
endfunction

// each die's record in its channel sequencer, with the values of the channel's die_state_e
localparam int ABORT_DIE_EMPTY      = 0;
localparam int ABORT_DIE_PENDING    = 1;
localparam int ABORT_DIE_ARRAY      = 2;
localparam int ABORT_DIE_DATA_READY = 3;
localparam int ABORT_DIE_TRANSFER   = 4;
localparam int ABORT_DIE_DONE       = 5;

logic [2:0] abort_die_state [NUM_DIES];
tag_t       abort_die_tag [NUM_DIES];
bit         abort_reached_die [NUM_TAGS];

for (genvar c = 0; c < NUM_CHANNELS; c++) begin : abort_g_channel
  for (genvar d = 0; d < DIES_PER_CHANNEL; d++) begin : abort_g_die
    assign abort_die_state[c * DIES_PER_CHANNEL + d] = dut.u_backend.g_channel[c].u_channel.dies[d].state;
    assign abort_die_tag[c * DIES_PER_CHANNEL + d]   = dut.u_backend.g_channel[c].u_channel.commands[d].tag;
  end

  always @(posedge probe.nand_clk)
    if (dut.u_backend.g_channel[c].u_channel.intake)
      abort_reached_die[dut.u_backend.g_channel[c].u_channel.held.tag] = 1'b1;
end

// stages of a completion, in the order one command passes them
typedef enum int {
  ABORT_NOT_RUNG,
  ABORT_WAIT_GRANT,
  ABORT_WAIT_DATA,
  ABORT_DIE_QUEUE,
  ABORT_ISSUED,
  ABORT_T_R,
  ABORT_T_PROG,
  ABORT_T_BERS,
  ABORT_READ_READY,
  ABORT_READ_TRANSFER,
  ABORT_PROGRAM_TRANSFER,
  ABORT_DONE_RETURNING,
  ABORT_EGRESS,
  ABORT_POSTING,
  ABORT_ENDED,
  ABORT_ELSEWHERE,
  ABORT_UNUSED,
  ABORT_MARKED,
  ABORT_STAGES
} abort_stage_e;

string abort_stage_names [ABORT_STAGES] = '{
  "in SQ, not rung", "rung, waiting for grant", "waiting for DATA OUT", "on a die queue",
  "die command issued, not started", "in tR", "in tPROG", "in tBERS", "read page ready in the die",
  "mover transfer of a read", "mover transfer of a program", "die done on its way", "DATA IN egress",
  "being posted", "posted, ended on this queue", "open on another queue", "not open, none ended on this queue",
  "aborted already"};

// besides the stages, each timeline keeps when the tag's DATA IN began to leave the egress
localparam int ABORT_LEAVING = ABORT_STAGES;
localparam int ABORT_MARKS   = ABORT_STAGES + 1;

function automatic string abort_mark_name(int mark);
  return mark == ABORT_LEAVING ? "DATA IN leaving" : abort_stage_names[mark];
endfunction

string abort_stage_keys [ABORT_STAGES] = '{
  "not_rung", "wait_grant", "wait_data", "die_queue", "issued", "t_r", "t_prog", "t_bers", "read_ready",
  "read_transfer", "program_transfer", "done_returning", "egress", "posting", "ended", "elsewhere", "unused",
  "marked"};

// Place along one command's life. A READ, a PROGRAM and an ERASE each pass
// their own stages in this order, so a later abort never meets an earlier one.
int abort_rank [ABORT_STAGES] = '{0, 1, 2, 3, 4, 5, 6, 5, 6, 7, 5, 8, 9, 10, 11, -1, -1, -1};

// the page ready stage is counted but not required, because the mover starts at once when it is free
bit abort_required [ABORT_STAGES] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};

localparam int ABORT_KIND_TASK = 0;
localparam int ABORT_KIND_SET  = 1;
string abort_kind_names [2] = '{"ABORT TASK", "ABORT TASK SET"};

// how a trial's command is made
typedef enum int {
  ABORT_SC_READ,
  ABORT_SC_PROGRAM,
  ABORT_SC_ERASE,
  ABORT_SC_READ_BEHIND,
  ABORT_SC_PROGRAM_HELD,
  ABORT_SC_UNRUNG,
  ABORT_SCENARIOS
} abort_scenario_e;

string abort_scenario_names [ABORT_SCENARIOS] = '{"READ", "PROGRAM", "ERASE", "READ behind a READ",
                                                   "PROGRAM, DATA OUT held", "READ, not rung"};

// dies, queues and tags of the sweep; the READ, PROGRAM and ERASE dies have movers of their own
localparam int ABORT_READ_CHANNEL    = 0;
localparam int ABORT_PROGRAM_CHANNEL = 4;
localparam int ABORT_ERASE_CHANNEL   = 6;
localparam int ABORT_REUSE_QUEUE     = 30;
localparam int ABORT_HELPER_QUEUE    = 31;
localparam int ABORT_SETUP_QUEUE     = 0;
localparam int ABORT_CALIBRATE_QUEUE = 10;
localparam int ABORT_UNUSED_TAG      = 255;

// a walk step per two cycles
localparam real ABORT_WALK_STEP_NS = 25.0;
localparam real ABORT_CYCLE_NS     = 12.5;

// Loop bounds are variables, so that Verilator keeps each loop rather than
// copying its body, and every task it calls, once per pass.
int abort_stage_count = ABORT_STAGES;
int abort_mark_count = ABORT_MARKS;
int abort_timeline_count = ABORT_SC_READ_BEHIND + 1;
int abort_kind_count = 2;
int abort_tag_count = NUM_TAGS;

// counts
int abort_hits [2][ABORT_STAGES];
int abort_scenario_hits [2][ABORT_STAGES][ABORT_SCENARIOS];
int abort_attempts [2][ABORT_STAGES];
int abort_trials = 0;
int abort_skip = -1;
int abort_race_together_completion = 0;
int abort_race_together_abort = 0;
int abort_race_abort_ahead = 0;
int abort_race_done_ahead = 0;
int abort_race_trials = 0;

// selector watch: rises and picks of the die done and abort sources, by tag, in core_clk cycles
longint abort_cycle = 0;
bit     abort_done_valid_before = 1'b0;
bit     abort_task_valid_before = 1'b0;
longint abort_done_rise [NUM_TAGS];
longint abort_task_rise [NUM_TAGS];
longint abort_done_pick [NUM_TAGS];
longint abort_task_pick [NUM_TAGS];

// die commands and die done events by tag, and the tags a walk reports on (1 for a trial, 2 counted only)
int      abort_die_commands [NUM_TAGS];
realtime abort_die_done_at [NUM_TAGS];
int      abort_watch [NUM_TAGS];

// one abort or walk and what it met
class abort_record;
  int           kind;
  int           tag;
  int           qid;
  string        role;
  realtime      sent;
  byte unsigned reference;
  int           stage = -1;
  realtime      taken;
  int           answer = -1;
  realtime      answered;
endclass

// one trial's command and how it ended
class abort_command;
  int      scenario;
  int      tag;
  int      qid;
  int      opcode;
  int      target;
  int      row;
  longint  page_key = -1;
  realtime start;
  realtime response_at;
  int      status;
  bit      data_in;
  page_t   page_in;
  int      die_commands;
  realtime die_done_at;
endclass

// Waits give up by this flag, which the sweep's loop reads, because Verilator copies every
// task into each place that calls it and the final checks are large.
bit abort_stuck = 1'b0;

task automatic abort_wait_end(int tag);
  realtime start = $realtime;
  while (!tag_done[tag]) begin
    if ($realtime - start > 5.0e6) begin
      fail($sformatf("abort sweep: tag %0d did not end within 5000 us", tag));
      abort_stuck = 1'b1;
      return;
    end
    fork
      @(tag_event);
      #(10000.0);
    join_any
    disable fork;
  end
endtask

task automatic abort_wait_idle();
  realtime start = $realtime;
  forever begin
    int open = 0;
    foreach (tag_open[t]) open += tag_open[t];
    if (open == 0) return;
    if ($realtime - start > 5.0e6) begin
      fail($sformatf("abort sweep: %0d tags still open after 5000 us", open));
      abort_stuck = 1'b1;
      return;
    end
    fork
      @(tag_event);
      #(10000.0);
    join_any
    disable fork;
  end
endtask

// aborts sent and not yet seen at the selector, by kind and tag, in the order they were sent
abort_record abort_pending [int][$];
event        abort_seen_event;

function automatic bit abort_rung(int q, int slot);
  transport_front_pkg::queue_state_t pointers = abort_queue_state(q);
  return ((slot - pointers.sq_tail) & 31) >= ((pointers.sq_write - pointers.sq_tail) & 63);
endfunction

// The stage of tag against an abort on queue q, from its context, the die's
// record in its channel and whether the command reached the channel.
function automatic int abort_classify(int tag, int q, bit ignore_mark = 1'b0);
  tag_engine_pkg::tag_context_t entry = abort_context(tag);
  int die = entry.target[2:0] * DIES_PER_CHANNEL + entry.target[4:3];
  if (entry.state == tag_engine_pkg::CS_FREE)
    return entry.ended && entry.qid == q ? ABORT_ENDED : ABORT_UNUSED;
  if (entry.qid != q) return ABORT_ELSEWHERE;
  if (entry.aborted && !ignore_mark) return ABORT_MARKED;
  case (entry.state)
    tag_engine_pkg::CS_SUBMITTED: return abort_rung(q, entry.slot) ? ABORT_WAIT_GRANT : ABORT_NOT_RUNG;
    tag_engine_pkg::CS_WAIT_DATA: return ABORT_WAIT_DATA;
    tag_engine_pkg::CS_QUEUED:    return ABORT_DIE_QUEUE;
    tag_engine_pkg::CS_EGRESS:    return ABORT_EGRESS;
    tag_engine_pkg::CS_POSTING:   return ABORT_POSTING;
    default: ;
  endcase
  if (abort_die_tag[die] == tag && abort_die_state[die] != ABORT_DIE_EMPTY)
    case (abort_die_state[die])
      ABORT_DIE_PENDING:    return ABORT_ISSUED;
      ABORT_DIE_ARRAY:      return entry.opcode == OP_READ ? ABORT_T_R :
                                   entry.opcode == OP_PROGRAM ? ABORT_T_PROG : ABORT_T_BERS;
      ABORT_DIE_DATA_READY: return ABORT_READ_READY;
      ABORT_DIE_TRANSFER:   return entry.opcode == OP_READ ? ABORT_READ_TRANSFER : ABORT_PROGRAM_TRANSFER;
      default:              return ABORT_DONE_RETURNING;
    endcase
  return abort_reached_die[tag] ? ABORT_DONE_RETURNING : ABORT_ISSUED;
endfunction

function automatic void abort_observe(int kind, int tag, int q);
  int stage = abort_classify(tag, q);
  int key = kind * NUM_TAGS + tag;
  abort_record record;
  if (stage != abort_skip) abort_hits[kind][stage]++;
  if (kind == ABORT_KIND_SET && abort_watch[tag] == 2) begin
    note($sformatf("abort sweep:   the walk on queue %0d passed tag %0d in '%s'", q, tag, abort_stage_names[stage]));
    return;
  end
  if (!abort_pending.exists(key) || abort_pending[key].size() == 0) begin
    fail($sformatf("abort sweep: %s of tag %0d on queue %0d at the selector, which the test did not send",
                   abort_kind_names[kind], tag, q));
    return;
  end
  record = abort_pending[key].pop_front();
  record.stage = stage;
  record.taken = $realtime;
  -> abort_seen_event;
endfunction

// The current trial's tag, and the first and last time it was seen in each
// stage. The trial's timeline ignores the abort's mark, so a started die
// operation shows its stages to the end.
int      abort_current_tag = -1;
int      abort_current_queue = 0;
int      abort_current_stage;
realtime abort_current_seen [ABORT_MARKS];
realtime abort_current_last [ABORT_MARKS];
event    abort_stage_event;

// the sweep's own bookkeeping, off in every other test
bit abort_sweep_on = 1'b0;

always @(posedge probe.core_clk) if (probe.core_rst_n && abort_sweep_on) begin
  abort_cycle++;
  if (abort_current_tag >= 0) begin
    abort_current_stage = abort_classify(abort_current_tag, abort_current_queue, 1'b1);
    abort_current_last[abort_current_stage] = $realtime;
    if (abort_current_seen[abort_current_stage] < 0) begin
      abort_current_seen[abort_current_stage] = $realtime;
      -> abort_stage_event;
    end
    if (abort_egress_page && abort_egress_tag == abort_current_tag && abort_current_seen[ABORT_LEAVING] < 0) begin
      abort_current_seen[ABORT_LEAVING] = $realtime;
      -> abort_stage_event;
    end
  end
  if (abort_source_valid[tag_engine_pkg::EV_DIE_DONE] && !abort_done_valid_before &&
      abort_done_rise[abort_die_done.tag] < 0)
    abort_done_rise[abort_die_done.tag] = abort_cycle;
  if (abort_source_valid[tag_engine_pkg::EV_ABORT] && !abort_task_valid_before && abort_task_rise[abort_tm_req.tag] < 0)
    abort_task_rise[abort_tm_req.tag] = abort_cycle;
  abort_done_valid_before = abort_source_valid[tag_engine_pkg::EV_DIE_DONE];
  abort_task_valid_before = abort_source_valid[tag_engine_pkg::EV_ABORT];
  if (abort_source_pick[tag_engine_pkg::EV_DIE_DONE] && abort_done_pick[abort_die_done.tag] < 0)
    abort_done_pick[abort_die_done.tag] = abort_cycle;
  if (abort_source_pick[tag_engine_pkg::EV_ABORT]) begin
    if (abort_task_pick[abort_tm_req.tag] < 0) abort_task_pick[abort_tm_req.tag] = abort_cycle;
    abort_observe(ABORT_KIND_TASK, abort_tm_req.tag, abort_tm_req.qid);
  end
  if (abort_source_pick[tag_engine_pkg::EV_PURGE] && !abort_walk_link && abort_watch[abort_walk_index] != 0)
    abort_observe(ABORT_KIND_SET, abort_walk_index, abort_walk_qid);

  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (probe.die_cmd_taken[channel]) begin
      abort_die_commands[probe.die_cmd[channel].tag]++;
      abort_reached_die[probe.die_cmd[channel].tag] = 1'b0;
    end
  if (probe.die_done_taken) abort_die_done_at[probe.die_done.tag] = $realtime;
end

// task management frames sent without waiting, and their answers found by host reference
function automatic void abort_post(abort_record record);
  int key = record.kind * NUM_TAGS + record.tag;
  byte unsigned code = record.kind == ABORT_KIND_TASK ? TMF_ABORT_TASK : TMF_ABORT_TASK_SET;
  link_frame frame;
  record.reference = ++task_reference;
  record.sent = $realtime;
  frame = new(TYPE_TASK_MANAGEMENT, record.qid, record.tag, {32'h0, record.reference, code});
  abort_pending[key].push_back(record);
  host.send(frame);
endfunction

task automatic abort_wait_answer(abort_record record);
  realtime start = $realtime;
  forever begin
    foreach (task_answers[i])
      if (task_answers[i].param_byte(9) == record.reference) begin
        record.answer = task_answers[i].param_byte(10);
        record.answered = task_answers[i].time_accepted;
        task_answers.delete(i);
        return;
      end
    if ($realtime - start > 2.0e6) begin
      fail($sformatf("abort sweep: no TASK MANAGEMENT RESPONSE for reference %0d", record.reference));
      abort_stuck = 1'b1;
      return;
    end
    fork
      @(answer_event);
      #(5000.0);
    join_any
    disable fork;
  end
endtask

task automatic abort_complete(abort_record record);
  realtime start = $realtime;
  while (record.stage < 0) begin
    if ($realtime - start > 2.0e6) begin
      fail($sformatf("abort sweep: %s %s for tag %0d on queue %0d never reached the tag at the selector",
                     record.role, abort_kind_names[record.kind], record.tag, record.qid));
      abort_stuck = 1'b1;
      return;
    end
    fork
      @(abort_seen_event);
      #(5000.0);
    join_any
    disable fork;
  end
  abort_wait_answer(record);
endtask

function automatic abort_record abort_new(int kind, int q, int tag, string role);
  abort_record record = new();
  record.kind = kind;
  record.qid = q;
  record.tag = tag;
  record.role = role;
  return record;
endfunction

function automatic string abort_answer_name(int answer);
  case (answer)
    TMR_FUNCTION_COMPLETE: return "FUNCTION COMPLETE";
    TMR_ALREADY_COMPLETE:  return "ALREADY COMPLETE";
    TMR_NOT_FOUND:         return "NOT FOUND";
    default:               return $sformatf("response %0d", answer);
  endcase
endfunction

function automatic string abort_status_name(int status);
  case (status)
    ST_SUCCESS:        return "SUCCESS";
    ST_ABORTED:        return "ABORTED";
    ST_DATA_INTEGRITY: return "DATA INTEGRITY ERROR";
    ST_ERASED:         return "ERASED";
    STATUS_LOST:       return "lost";
    default:           return $sformatf("status %0d", status);
  endcase
endfunction

// the tag engine part's answer and status for the stage the abort met
function automatic void abort_check(abort_record record, abort_command trial);
  int    expected;
  bit    ends_aborted = 1'b0;
  bit    own_status = 1'b0;
  string what;
  if (record.stage < 0) return;
  what = $sformatf("%s %s of tag %0d on queue %0d, taken at %0.3f us in '%s'", record.role,
                   abort_kind_names[record.kind], record.tag, record.qid, record.taken / 1000.0,
                   abort_stage_names[record.stage]);
  case (record.stage)
    ABORT_EGRESS, ABORT_POSTING: begin
      expected = record.kind == ABORT_KIND_TASK ? TMR_ALREADY_COMPLETE : TMR_FUNCTION_COMPLETE;
      own_status = 1'b1;
    end
    ABORT_ENDED:
      expected = record.kind == ABORT_KIND_TASK ? TMR_ALREADY_COMPLETE : TMR_FUNCTION_COMPLETE;
    ABORT_ELSEWHERE, ABORT_UNUSED:
      expected = record.kind == ABORT_KIND_TASK ? TMR_NOT_FOUND : TMR_FUNCTION_COMPLETE;
    default: begin
      expected = TMR_FUNCTION_COMPLETE;
      ends_aborted = 1'b1;
    end
  endcase

  if (record.answer != expected)
    fail($sformatf("abort sweep: %s answered %s, expected %s", what, abort_answer_name(record.answer),
                   abort_answer_name(expected)));
  if (record.stage == ABORT_ELSEWHERE || record.stage == ABORT_UNUSED || trial == null) return;

  if (ends_aborted && trial.status != ST_ABORTED)
    fail($sformatf("abort sweep: %s, and the command ended %s, expected ABORTED", what,
                   abort_status_name(trial.status)));
  if (own_status && trial.status != ST_SUCCESS)
    fail($sformatf("abort sweep: %s, and the command ended %s, expected its own status SUCCESS", what,
                   abort_status_name(trial.status)));
  if ((own_status || record.stage == ABORT_ENDED) && trial.response_at >= record.answered)
    fail($sformatf("abort sweep: %s, answered at %0.3f us, not after the RESPONSE at %0.3f us", what,
                   record.answered / 1000.0, trial.response_at / 1000.0));
endfunction

// what the stage that the first abort met says of the command's own life
function automatic void abort_check_command(abort_record record, abort_command trial);
  string what;
  if (record.stage < 0) return;
  what = $sformatf("%s of %s tag %0d on queue %0d, taken in '%s'", abort_kind_names[record.kind],
                   abort_scenario_names[trial.scenario], trial.tag, trial.qid, abort_stage_names[record.stage]);
  if (abort_rank[record.stage] >= 0 && abort_rank[record.stage] <= abort_rank[ABORT_DIE_QUEUE]) begin
    if (trial.die_commands != 0) fail($sformatf("abort sweep: %s, and the command still reached its die", what));
  end else if (abort_rank[record.stage] >= abort_rank[ABORT_ISSUED] &&
               abort_rank[record.stage] <= abort_rank[ABORT_DONE_RETURNING]) begin
    if (trial.die_commands != 1)
      fail($sformatf("abort sweep: %s, and its die got %0d commands for it", what, trial.die_commands));
    else if (trial.die_done_at <= record.taken || trial.die_done_at >= trial.response_at)
      fail($sformatf("abort sweep: %s, and its RESPONSE at %0.3f us did not follow its die done", what,
                     trial.response_at / 1000.0));
  end
  if (trial.opcode == OP_READ && trial.status == ST_ABORTED && trial.data_in)
    fail($sformatf("abort sweep: %s, ended ABORTED and still sent DATA IN", what));
  if (trial.opcode == OP_READ && trial.status == ST_SUCCESS) begin
    if (!trial.data_in) fail($sformatf("abort sweep: %s, ended SUCCESS without DATA IN", what));
    else if (trial.page_in != known_pages[trial.page_key])
      fail($sformatf("abort sweep: %s, and its DATA IN differs from the page", what));
  end
endfunction

// known pages for the trials' READs and for the reused tags
task automatic abort_setup();
  int tag = 200;
  int channels[$] = '{ABORT_READ_CHANNEL, 2, 3};
  int pages = 2 * channels.size();
  for (int i = 0; i < pages; i++) begin
    int channel = channels[i / 2];
    program_page(ABORT_SETUP_QUEUE, tag, target(channel, 0), i % 2, random_page(700 + 2 * channel + i % 2));
    tag++;
  end
  abort_wait_idle();
  for (int t = 200; t < tag; t++) begin
    expect_status(t, ST_SUCCESS);
    know_page(tag_target[t], tag_row[t], tag_page_out[t]);
  end
endtask

// Timeline of each scenario from one command without an abort: the first
// and last time after the COMMAND at which its tag was seen in each stage.
realtime abort_first [ABORT_SCENARIOS][ABORT_MARKS];
realtime abort_last [ABORT_SCENARIOS][ABORT_MARKS];
realtime abort_done_at_selector [ABORT_SCENARIOS];
int      abort_program_row = 0;
int      abort_erase_block = 0;

// the command of a scenario; a PROGRAM's page and whether the host holds its DATA OUT are set here
function automatic abort_command abort_make(int scenario, int tag);
  abort_command trial = new();
  trial.scenario = scenario;
  trial.tag = tag;
  case (scenario)
    ABORT_SC_PROGRAM, ABORT_SC_PROGRAM_HELD: begin
      trial.opcode = OP_PROGRAM;
      trial.target = target(ABORT_PROGRAM_CHANNEL, 0);
      trial.row = abort_program_row++;
      tag_page_out[tag] = random_page(3000 + abort_program_row);
      tag_hold_data[tag] = scenario == ABORT_SC_PROGRAM_HELD;
    end
    ABORT_SC_ERASE: begin
      trial.opcode = OP_ERASE;
      trial.target = target(ABORT_ERASE_CHANNEL, 0);
      trial.row = 24'h010000 + 128 * abort_erase_block++;
    end
    default: begin
      trial.opcode = OP_READ;
      trial.target = target(ABORT_READ_CHANNEL, 0);
      trial.row = 0;
      trial.page_key = page_key(trial.target, 0);
    end
  endcase
  return trial;
endfunction

task automatic abort_calibrate(int scenario, int tag);
  realtime start;
  bit      done_seen = 1'b0;
  int      q = ABORT_CALIBRATE_QUEUE;
  string   line;
  abort_command trial = abort_make(scenario, tag);
  if (scenario == ABORT_SC_READ_BEHIND)
    command(ABORT_HELPER_QUEUE, tag + 1, OP_READ, target(ABORT_READ_CHANNEL, 0), 1);
  start = $realtime;
  command(q, tag, trial.opcode, trial.target, trial.row);
  fork
    forever @(posedge probe.core_clk) begin
      int      stage = abort_classify(tag, q);
      realtime at = $realtime - start;
      if (tag_open[tag] || stage == ABORT_ENDED) begin
        if (abort_first[scenario][stage] < 0) abort_first[scenario][stage] = at;
        abort_last[scenario][stage] = at;
      end
      if (abort_egress_page && abort_egress_tag == tag && abort_first[scenario][ABORT_LEAVING] < 0)
        abort_first[scenario][ABORT_LEAVING] = at;
      if (!done_seen && abort_source_valid[tag_engine_pkg::EV_DIE_DONE] && abort_die_done.tag == tag) begin
        done_seen = 1'b1;
        abort_done_at_selector[scenario] = at;
      end
    end
    begin
      abort_wait_end(tag);
      #(1000.0);
    end
  join_any
  disable fork;
  abort_wait_idle();
  if (tag_status[tag] != ST_SUCCESS)
    fail($sformatf("abort sweep: calibration %s tag %0d ended %s", abort_scenario_names[scenario], tag,
                   abort_status_name(tag_status[tag])));
  if (scenario == ABORT_SC_PROGRAM && tag_status[tag] == ST_SUCCESS)
    know_page(tag_target[tag], tag_row[tag], tag_page_out[tag]);
  line = $sformatf("abort sweep: %s after its COMMAND:", abort_scenario_names[scenario]);
  for (int stage = 0; stage < abort_stage_count; stage++)
    if (abort_first[scenario][stage] >= 0 && abort_rank[stage] >= 0)
      line = {line, $sformatf(" '%s' %0.3f to %0.3f us,", abort_stage_names[stage],
                              abort_first[scenario][stage] / 1000.0, abort_last[scenario][stage] / 1000.0)};
  note($sformatf("%s die done at the selector %0.3f us", line, abort_done_at_selector[scenario] / 1000.0));
endtask

// Each stage's window in each scenario, as times after its anchor: the
// COMMAND, or for the stages after a die operation an earlier event of the
// trial's own command, because the die's ready line is sampled in
// microsecond ticks and a DATA IN waits behind other tags' frames. The
// windows start from the calibration and follow each trial's own timeline.
realtime abort_window_first [ABORT_SCENARIOS][ABORT_STAGES];
realtime abort_window_last [ABORT_SCENARIOS][ABORT_STAGES];

// The first aim at a stage subtracts the abort's latency last measured early
// or late in a command. Each later aim moves the last delay by the distance
// from where the last abort was taken to the window's middle, which also
// walks out of the time the front holds an abort behind the COMMAND and
// DOORBELL. Delays of ABORT TASK SET are kept as if the trial tag were tag 0
// of the walk.
realtime abort_latency [2][2];
realtime abort_last_delay [2][ABORT_STAGES][ABORT_SCENARIOS];
realtime abort_last_taken [2][ABORT_STAGES][ABORT_SCENARIOS];
bit      abort_tried [2][ABORT_STAGES][ABORT_SCENARIOS];

function automatic int abort_timeline(int scenario);
  if (scenario == ABORT_SC_PROGRAM_HELD) return ABORT_SC_PROGRAM;
  if (scenario == ABORT_SC_UNRUNG) return ABORT_SC_READ;
  return scenario;
endfunction

function automatic int abort_anchor(int stage, int scenario);
  if (stage != ABORT_DONE_RETURNING && stage != ABORT_EGRESS && stage != ABORT_POSTING) return -1;
  case (abort_timeline(scenario))
    ABORT_SC_READ:    return stage == ABORT_POSTING ? ABORT_LEAVING : ABORT_READ_TRANSFER;
    ABORT_SC_PROGRAM: return ABORT_T_PROG;
    ABORT_SC_ERASE:   return ABORT_T_BERS;
    default:          return -1;
  endcase
endfunction

function automatic bit abort_late(int stage);
  return abort_rank[stage] >= abort_rank[ABORT_T_R];
endfunction

// windows from the calibration; a stage it did not show lies between its neighbours
function automatic void abort_open_windows();
  for (int timeline = 0; timeline < abort_timeline_count; timeline++)
    for (int stage = 0; stage < abort_stage_count; stage++) begin
      int      anchor = abort_anchor(stage, timeline);
      realtime base = anchor >= 0 ? abort_first[timeline][anchor] : 0;
      realtime first = abort_first[timeline][stage];
      realtime last = abort_last[timeline][stage] + ABORT_CYCLE_NS;
      if (abort_rank[stage] < 0) continue;
      if (first < 0) begin
        first = 0;
        last = 60000.0;
        for (int s = 0; s < abort_stage_count; s++)
          if (abort_first[timeline][s] >= 0 && abort_rank[s] >= 0) begin
            if (abort_rank[s] < abort_rank[stage] && abort_last[timeline][s] > first) first = abort_last[timeline][s];
            if (abort_rank[s] > abort_rank[stage] && abort_first[timeline][s] < last) last = abort_first[timeline][s];
          end
      end
      abort_window_first[timeline][stage] = first - base;
      abort_window_last[timeline][stage] = last - base;
    end
endfunction

function automatic realtime abort_aim(int kind, int stage, int scenario, int tag);
  int      timeline = abort_timeline(scenario);
  realtime first = abort_window_first[timeline][stage];
  realtime last = abort_window_last[timeline][stage];
  realtime goal, delay;
  if (scenario == ABORT_SC_UNRUNG) return 0;
  if (scenario == ABORT_SC_PROGRAM_HELD) last = first + 2000.0;
  goal = (first + last) / 2.0 + (last - first) * ($urandom_range(1000) / 1000.0 - 0.5) / 2.0;
  if (abort_tried[kind][stage][scenario])
    delay = abort_last_delay[kind][stage][scenario] + goal - abort_last_taken[kind][stage][scenario];
  else
    delay = goal - abort_latency[kind][abort_late(stage)];
  if (kind == ABORT_KIND_SET) delay -= ABORT_WALK_STEP_NS * tag;
  return delay < 0 ? 0 : delay;
endfunction

function automatic void abort_learn(int kind, int stage, int scenario, int tag, realtime delay, realtime taken);
  realtime aimed = kind == ABORT_KIND_SET ? delay + ABORT_WALK_STEP_NS * tag : delay;
  abort_latency[kind][abort_late(stage)] = taken - aimed;
  abort_last_delay[kind][stage][scenario] = aimed;
  abort_last_taken[kind][stage][scenario] = taken;
  abort_tried[kind][stage][scenario] = 1'b1;
endfunction

// A stage's window as the trial's own command showed it, where the first
// abort did not change it: the abort came after the stage or met the
// command committed, or the stage belongs to a die operation that had
// started. The window moves most of the way to what the trial saw.
function automatic void abort_follow_windows(int scenario, int met, realtime start);
  int timeline = abort_timeline(scenario);
  for (int stage = 0; stage < abort_stage_count; stage++) begin
    int      anchor = abort_anchor(stage, scenario);
    realtime base = anchor < 0 ? start : abort_current_seen[anchor];
    bit      kept;
    if (abort_rank[stage] < 0 || abort_current_seen[stage] < 0 || base < 0 || abort_rank[met] < 0) continue;
    kept = abort_rank[met] > abort_rank[stage] || abort_rank[met] >= abort_rank[ABORT_EGRESS] ||
           abort_rank[stage] >= abort_rank[ABORT_ISSUED] && abort_rank[stage] <= abort_rank[ABORT_DONE_RETURNING] &&
           abort_rank[met] >= abort_rank[ABORT_ISSUED];
    if (!kept) continue;
    abort_window_first[timeline][stage] = 0.25 * abort_window_first[timeline][stage] +
                                          0.75 * (abort_current_seen[stage] - base);
    abort_window_last[timeline][stage] = 0.25 * abort_window_last[timeline][stage] +
                                         0.75 * (abort_current_last[stage] + ABORT_CYCLE_NS - base);
  end
endfunction

// the stages an adaptive trial aims at, and the scenarios that reach each
int abort_targets [$] = '{ABORT_NOT_RUNG, ABORT_WAIT_GRANT, ABORT_WAIT_DATA, ABORT_DIE_QUEUE, ABORT_ISSUED,
                          ABORT_T_R, ABORT_READ_TRANSFER, ABORT_T_PROG, ABORT_PROGRAM_TRANSFER, ABORT_T_BERS,
                          ABORT_DONE_RETURNING, ABORT_EGRESS, ABORT_POSTING};

function automatic void abort_scenarios(int stage, ref int list[$]);
  case (stage)
    ABORT_NOT_RUNG:         list = '{ABORT_SC_UNRUNG};
    ABORT_WAIT_GRANT:       list = '{ABORT_SC_READ, ABORT_SC_ERASE};
    ABORT_WAIT_DATA:        list = '{ABORT_SC_PROGRAM_HELD, ABORT_SC_PROGRAM};
    ABORT_DIE_QUEUE:        list = '{ABORT_SC_READ_BEHIND};
    ABORT_ISSUED:           list = '{ABORT_SC_READ, ABORT_SC_ERASE, ABORT_SC_PROGRAM};
    ABORT_T_R:              list = '{ABORT_SC_READ};
    ABORT_READ_TRANSFER:    list = '{ABORT_SC_READ};
    ABORT_T_PROG:           list = '{ABORT_SC_PROGRAM};
    ABORT_PROGRAM_TRANSFER: list = '{ABORT_SC_PROGRAM};
    ABORT_T_BERS:           list = '{ABORT_SC_ERASE};
    ABORT_DONE_RETURNING:   list = '{ABORT_SC_READ, ABORT_SC_ERASE, ABORT_SC_PROGRAM};
    ABORT_EGRESS:           list = '{ABORT_SC_READ};
    ABORT_POSTING:          list = '{ABORT_SC_ERASE, ABORT_SC_READ, ABORT_SC_PROGRAM};
    default:                list = '{ABORT_SC_READ};
  endcase
endfunction

// the sweep's demands, from plusargs
int abort_need = 1;
bit abort_every_scenario = 1'b0;
int abort_race_need = 1;
int abort_stage_bound;
int abort_trial_bound;
int abort_race_bound;
bit abort_kinds [2];

function automatic bit abort_wanted(int kind, int stage);
  int list[$];
  if (!abort_kinds[kind] || stage == abort_skip || abort_attempts[kind][stage] >= abort_stage_bound) return 1'b0;
  if (abort_hits[kind][stage] < abort_need) return 1'b1;
  abort_scenarios(stage, list);
  if (abort_every_scenario)
    foreach (list[i]) if (abort_scenario_hits[kind][stage][list[i]] == 0) return 1'b1;
  return 1'b0;
endfunction

function automatic int abort_pick_scenario(int kind, int stage);
  int list[$];
  int missing[$];
  abort_scenarios(stage, list);
  foreach (list[i]) if (abort_scenario_hits[kind][stage][list[i]] == 0) missing.push_back(list[i]);
  if (missing.size() != 0) return missing[abort_attempts[kind][stage] % missing.size()];
  return list[abort_attempts[kind][stage] % list.size()];
endfunction

function automatic bit abort_side_wanted(int kind, int stage);
  return abort_kinds[kind] && stage != abort_skip && abort_hits[kind][stage] < abort_need;
endfunction

// tags and queues that are free for a trial
int abort_next_tag [2] = '{32, 1};
int abort_next_queue [2] = '{1, 16};
int abort_next_helper = 128;
int abort_reuses = 0;
int abort_last_tag = -1;

function automatic int abort_take_tag(int kind);
  int first = kind == ABORT_KIND_TASK ? 32 : 1;
  int count = kind == ABORT_KIND_TASK ? 96 : 31;
  for (int k = 0; k < count; k++) begin
    int tag = first + (abort_next_tag[kind] - first + k) % count;
    if (!tag_open[tag]) begin
      abort_next_tag[kind] = tag + 1;
      return tag;
    end
  end
  return -1;
endfunction

function automatic int abort_take_queue(int kind);
  int first = kind == ABORT_KIND_TASK ? 1 : 16;
  for (int k = 0; k < 8; k++) begin
    int q = first + (abort_next_queue[kind] - first + k) % 8;
    if (queue_busy[q] == 0) begin
      abort_next_queue[kind] = q + 1;
      return q;
    end
  end
  return -1;
endfunction

// a reused tag's READ must bring its own page
task automatic abort_follow_reuse(int tag, longint key, longint old_key);
  abort_wait_end(tag);
  if (tag_status[tag] != ST_SUCCESS)
    fail($sformatf("abort sweep: READ reusing tag %0d ended %s", tag, abort_status_name(tag_status[tag])));
  else if (!tag_data_in_seen[tag])
    fail($sformatf("abort sweep: READ reusing tag %0d ended SUCCESS without DATA IN", tag));
  else if (tag_page_in[tag] != known_pages[key])
    fail($sformatf("abort sweep: READ reusing tag %0d got a DATA IN that is not its page%s", tag,
                   old_key >= 0 && tag_page_in[tag] == known_pages[old_key] ? ", but the aborted READ's page" : ""));
endtask

task automatic abort_follow_helper(int tag, longint key);
  abort_wait_end(tag);
  if (tag_status[tag] != ST_SUCCESS || !tag_data_in_seen[tag] || tag_page_in[tag] != known_pages[key])
    fail($sformatf("abort sweep: helper READ tag %0d ended %s with %s page", tag, abort_status_name(tag_status[tag]),
                   tag_data_in_seen[tag] ? "a wrong" : "no"));
endtask

task automatic abort_finish_side(abort_record record, abort_command trial);
  abort_complete(record);
  note($sformatf("abort sweep:   %s %s of tag %0d on queue %0d met '%s', answer %s", record.role,
                 abort_kind_names[record.kind], record.tag, record.qid, abort_stage_names[record.stage],
                 abort_answer_name(record.answer)));
  abort_check(record, trial);
endtask

// One trial: a command, an abort aimed at a stage after a delay, the
// answer and the RESPONSE checked against the stage the abort met, and the
// tag reused at once for a READ of another page. Side aborts go with it
// while their stages lack hits: a second abort while the tag is still open
// (aborted already), one of a tag never used, one sent just before the reuse
// (ended) and one just after it (open on another queue).
task automatic abort_trial(int kind, int stage, int scenario, bit race, realtime race_delay);
  int           tag = abort_take_tag(kind);
  int           q = abort_take_queue(kind);
  abort_command trial = abort_make(scenario, tag);
  abort_record  first = abort_new(kind, q, tag, "first");
  abort_record  sides[$];
  int           helper;
  int           extra = -1;
  realtime      delay;
  int           anchor = race ? ABORT_READ_TRANSFER : abort_anchor(stage, scenario);
  realtime      anchor_at;
  bit           sent = 1'b0;
  bit           ready_before;
  int           reuse_channel = 2 + abort_reuses % 2;
  int           reuse_row = (abort_reuses / 2) % 2;
  longint       reuse_key = page_key(target(reuse_channel, 0), reuse_row);
  event         sent_event;

  if (tag < 0 || q < 0) begin
    fail("abort sweep: no free tag or queue for a trial");
    abort_stuck = 1'b1;
    return;
  end
  abort_trials++;
  abort_last_tag = tag;
  if (race) abort_race_trials++;
  else abort_attempts[kind][stage]++;
  delay = race ? race_delay : abort_aim(kind, stage, scenario, tag);
  trial.qid = q;
  abort_die_commands[tag] = 0;
  abort_die_done_at[tag] = 0;
  abort_reached_die[tag] = 1'b0;
  abort_done_rise[tag] = -1;
  abort_task_rise[tag] = -1;
  abort_done_pick[tag] = -1;
  abort_task_pick[tag] = -1;
  if (kind == ABORT_KIND_SET) abort_watch[tag] = 1;
  for (int mark = 0; mark < abort_mark_count; mark++) begin
    abort_current_seen[mark] = -1;
    abort_current_last[mark] = -1;
  end
  abort_current_queue = q;
  abort_current_tag = tag;

  if (scenario == ABORT_SC_READ_BEHIND) begin
    helper = abort_next_helper;
    abort_next_helper = abort_next_helper == 159 ? 128 : abort_next_helper + 1;
    command(ABORT_HELPER_QUEUE, helper, OP_READ, target(ABORT_READ_CHANNEL, 0), 1);
    fork
      abort_follow_helper(helper, page_key(target(ABORT_READ_CHANNEL, 0), 1));
    join_none
  end
  trial.start = $realtime;
  command(q, tag, trial.opcode, trial.target, trial.row, scenario != ABORT_SC_UNRUNG);

  fork
    begin
      if (anchor >= 0)
        while (abort_current_seen[anchor] < 0 && !tag_done[tag]) @(abort_stage_event or tag_event);
      anchor_at = anchor >= 0 && abort_current_seen[anchor] >= 0 ? abort_current_seen[anchor] : trial.start;
      #(delay);
      // the walk also reports a tag never used and a reused tag open on another queue
      if (kind == ABORT_KIND_SET) begin
        if (abort_side_wanted(kind, ABORT_UNUSED)) abort_watch[ABORT_UNUSED_TAG] = 2;
        if (abort_side_wanted(kind, ABORT_ELSEWHERE))
          for (int t = 0; t < abort_tag_count; t++)
            if (extra < 0 && t != tag && tag_open[t] && tag_qid[t] == ABORT_REUSE_QUEUE && abort_watch[t] == 0) begin
              extra = t;
              abort_watch[t] = 2;
            end
      end
      ready_before = tag_ready_seen[tag];
      abort_post(first);
      sent = 1'b1;
      -> sent_event;
      abort_complete(first);
      if (kind == ABORT_KIND_SET) begin
        abort_watch[ABORT_UNUSED_TAG] = 0;
        if (extra >= 0) abort_watch[extra] = 0;
      end
      if (first.answer == TMR_FUNCTION_COMPLETE && first.stage >= 0 && abort_rank[first.stage] >= 0 &&
          abort_rank[first.stage] <= abort_rank[ABORT_DONE_RETURNING] && tag_open[tag] && tag_qid[tag] == q &&
          abort_side_wanted(kind, ABORT_MARKED)) begin
        sides.push_back(abort_new(kind, q, tag, "second"));
        abort_post(sides[$]);
      end
      if (kind == ABORT_KIND_TASK && abort_side_wanted(kind, ABORT_UNUSED)) begin
        sides.push_back(abort_new(kind, q, ABORT_UNUSED_TAG, "unused-tag"));
        abort_post(sides[$]);
      end
    end
    begin
      abort_wait_end(tag);
      trial.response_at = tag_done_time[tag];
      trial.status = tag_status[tag];
      trial.data_in = tag_data_in_seen[tag];
      trial.page_in = tag_page_in[tag];
      trial.die_commands = abort_die_commands[tag];
      trial.die_done_at = abort_die_done_at[tag];
      if (!sent) @(sent_event);
      if (abort_side_wanted(kind, ABORT_ENDED)) begin
        sides.push_back(abort_new(kind, q, tag, "after-end"));
        abort_post(sides[$]);
      end
      command(ABORT_REUSE_QUEUE, tag, OP_READ, target(reuse_channel, 0), reuse_row);
      abort_reuses++;
      fork
        abort_follow_reuse(tag, reuse_key, trial.page_key);
      join_none
      if (abort_side_wanted(kind, ABORT_ELSEWHERE)) begin
        sides.push_back(abort_new(kind, q, tag, "after-reuse"));
        abort_post(sides[$]);
      end
    end
  join
  abort_current_tag = -1;
  foreach (sides[i]) abort_finish_side(sides[i], trial);

  note($sformatf("abort sweep: trial %0d %s on %s tag %0d queue %0d, sent %0.3f us after the COMMAND%s, taken at %0.3f us in '%s' (aimed at '%s'), answer %s, %s",
                 abort_trials, abort_kind_names[kind], abort_scenario_names[scenario], tag, q,
                 (first.sent - trial.start) / 1000.0,
                 anchor < 0 ? "" : $sformatf(" and %0.3f us after '%s' began", delay / 1000.0, abort_mark_name(anchor)),
                 (first.taken - trial.start) / 1000.0, first.stage < 0 ? "none" : abort_stage_names[first.stage],
                 race ? "the die done" : abort_stage_names[stage], abort_answer_name(first.answer),
                 abort_status_name(trial.status)));
  abort_check(first, trial);
  abort_check_command(first, trial);
  if (first.stage == stage && !race) abort_scenario_hits[kind][stage][scenario]++;
  if (!race && first.stage >= 0) abort_learn(kind, stage, scenario, tag, delay, first.taken - anchor_at);
  if (first.stage >= 0) abort_follow_windows(scenario, first.stage, trial.start);

  // A DATA OUT that the host sent before the abort is taken first, so the abort finds the tag
  // on its die queue or later. A held DATA OUT sent after the abort, and one the host sent on
  // READY TO TRANSFER after it, are refused.
  if (first.stage == ABORT_WAIT_DATA && ready_before && scenario == ABORT_SC_PROGRAM)
    fail($sformatf("abort sweep: %s of PROGRAM tag %0d met it waiting for DATA OUT, but the host had sent its DATA OUT before the abort",
                   abort_kind_names[kind], tag));
  else if (first.stage == ABORT_WAIT_DATA || scenario == ABORT_SC_PROGRAM_HELD) begin
    link_frame frame;
    if (scenario == ABORT_SC_PROGRAM_HELD) begin
      frame = new(TYPE_DATA_OUT, q, tag);
      frame.payload = tag_page_out[tag];
      host.send(frame);
    end
    wait_reject(RJ_UNEXPECTED_DATA, frame);
    if (frame != null && frame.tag != tag)
      fail($sformatf("abort sweep: REJECT UNEXPECTED DATA names tag %0d, the aborted PROGRAM is tag %0d", frame.tag,
                     tag));
  end

  if (trial.opcode == OP_PROGRAM && trial.status == ST_SUCCESS)
    know_page(trial.target, trial.row, tag_page_out[tag]);
  if (kind == ABORT_KIND_SET) abort_watch[tag] = 0;
  if (kind == ABORT_KIND_TASK) abort_race_record(tag);
endtask

// An abort and a die done of one tag whose sources rose in the same cycle
// reach the selector together, and the die done must be taken first.
function automatic void abort_race_record(int tag);
  longint offset;
  if (abort_done_rise[tag] < 0 || abort_task_rise[tag] < 0) return;
  offset = abort_task_rise[tag] - abort_done_rise[tag];
  if (offset > 8 || offset < -8) return;
  if (offset < 0) abort_race_abort_ahead++;
  else if (offset > 0) abort_race_done_ahead++;
  else if (abort_done_pick[tag] >= 0 && (abort_task_pick[tag] < 0 || abort_done_pick[tag] < abort_task_pick[tag])) begin
    abort_race_together_completion++;
    note($sformatf("abort sweep: abort and die done of tag %0d reached the selector together, the die done was taken first",
                   tag));
  end else begin
    abort_race_together_abort++;
    fail($sformatf("abort sweep: abort and die done of tag %0d reached the selector together in cycle %0d, and the abort was taken first",
                   tag, abort_task_rise[tag]));
  end
endfunction


// The next trial: rounds over the aimed stages and kinds, a trial in tR for
// each kind whose side stages lack hits, and then READs aimed from the start
// of their transfer at the cycle in which their die done reaches the selector.
int      abort_round = 0;
int      abort_slot = 0;
bit      abort_round_busy = 1'b0;
bit      abort_racing = 1'b0;
realtime abort_race_delay;

function automatic bit abort_next(output int kind, output int stage, output int scenario, output bit race);
  int aimed = abort_targets.size() * 2;
  race = 1'b0;
  while (abort_round < abort_stage_bound && abort_trials < abort_trial_bound) begin
    int slot = abort_slot;
    if (slot == aimed + 2) begin
      if (!abort_round_busy) break;
      abort_round++;
      abort_slot = 0;
      abort_round_busy = 1'b0;
      continue;
    end
    abort_slot++;
    if (slot < aimed) begin
      kind = slot % 2;
      stage = abort_targets[slot / 2];
      if (abort_wanted(kind, stage)) begin
        abort_round_busy = 1'b1;
        scenario = abort_pick_scenario(kind, stage);
        return 1'b1;
      end
    end else begin
      kind = slot - aimed;
      stage = ABORT_T_R;
      scenario = ABORT_SC_READ;
      if ((abort_side_wanted(kind, ABORT_MARKED) || abort_side_wanted(kind, ABORT_ENDED) ||
           abort_side_wanted(kind, ABORT_ELSEWHERE) || abort_side_wanted(kind, ABORT_UNUSED)) &&
          abort_attempts[kind][ABORT_T_R] < abort_stage_bound) begin
        abort_round_busy = 1'b1;
        return 1'b1;
      end
    end
  end
  kind = ABORT_KIND_TASK;
  stage = ABORT_DONE_RETURNING;
  scenario = ABORT_SC_READ;
  race = 1'b1;
  if (!abort_racing) begin
    abort_racing = 1'b1;
    abort_race_delay = abort_done_at_selector[ABORT_SC_READ] - abort_first[ABORT_SC_READ][ABORT_READ_TRANSFER] -
                       abort_latency[ABORT_KIND_TASK][1];
  end
  return abort_kinds[ABORT_KIND_TASK] && abort_race_trials < abort_race_bound &&
         abort_race_together_completion + abort_race_together_abort < abort_race_need;
endfunction

// Each trial aimed at the die done moves the delay by the cycles between the
// two rises it saw, and one that came within a cycle is dithered by part of
// a link word. An abort that found no die done was too early.
function automatic void abort_race_step(int tag);
  longint offset;
  if (abort_done_rise[tag] < 0) offset = -160;
  else offset = abort_task_rise[tag] - abort_done_rise[tag];
  if (offset > 400) offset = 400;
  if (offset < -400) offset = -400;
  abort_race_delay -= offset * ABORT_CYCLE_NS;
  if (offset >= -1 && offset <= 1) abort_race_delay += 2.5 * (real'($urandom_range(8)) - 4.0);
  if (abort_race_delay < 0) abort_race_delay = 0;
endfunction

task automatic test_abort_sweep(bit long_run, bit task_kind, bit set_kind);
  string skip_key;
  int    calibration_tag = 160;
  int    kind, stage, scenario;
  bit    race;
  abort_need = long_run ? 3 : 1;
  abort_every_scenario = long_run;
  abort_race_need = long_run ? 3 : 1;
  abort_stage_bound = long_run ? 24 : 16;
  abort_trial_bound = long_run ? 480 : 240;
  abort_race_bound = long_run ? 60 : 40;
  void'($value$plusargs("abort_need=%d", abort_need));
  void'($value$plusargs("abort_races=%d", abort_race_need));
  void'($value$plusargs("abort_stage_bound=%d", abort_stage_bound));
  void'($value$plusargs("abort_race_bound=%d", abort_race_bound));
  void'($value$plusargs("abort_trial_bound=%d", abort_trial_bound));
  abort_kinds[ABORT_KIND_TASK] = task_kind;
  abort_kinds[ABORT_KIND_SET] = set_kind;
  // planted: a stage left out of the sweep and of its counts, which the final check must name
  if ($value$plusargs("plant_abort_skip=%s", skip_key)) begin
    for (int stage = 0; stage < abort_stage_count; stage++) if (abort_stage_keys[stage] == skip_key) abort_skip = stage;
    if (abort_skip < 0) fail({"abort sweep: no stage named ", skip_key});
    else note($sformatf("planted: stage '%s' left out of the sweep", abort_stage_names[abort_skip]));
  end
  for (int timeline = 0; timeline < abort_timeline_count; timeline++)
    for (int mark = 0; mark < abort_mark_count; mark++) begin
      abort_first[timeline][mark] = -1;
      abort_last[timeline][mark] = -1;
    end
  abort_latency = '{'{700.0, 700.0}, '{700.0, 700.0}};
  for (int tag = 0; tag < abort_tag_count; tag++) begin
    abort_done_rise[tag] = -1;
    abort_task_rise[tag] = -1;
    abort_done_pick[tag] = -1;
    abort_task_pick[tag] = -1;
  end

  start_link();
  abort_setup();
  for (int timeline = 0; timeline < abort_timeline_count; timeline++) begin
    abort_calibrate(timeline, calibration_tag);
    calibration_tag += 2;
  end
  abort_open_windows();

  while (!abort_stuck && abort_next(kind, stage, scenario, race)) begin
    abort_trial(kind, stage, scenario, race, abort_race_delay);
    if (race) abort_race_step(abort_last_tag);
  end
  if (abort_stuck) return;
  abort_wait_idle();
  settle();
  if (rejects.size() != 0) fail($sformatf("abort sweep: %0d REJECT frames that no trial expected", rejects.size()));
  abort_report();
endtask

// counts per stage, then every stage that was never met
function automatic void abort_report();
  for (int kind = 0; kind < abort_kind_count; kind++) begin
    if (!abort_kinds[kind]) continue;
    for (int stage = 0; stage < abort_stage_count; stage++) begin
      string line;
      int    list[$];
      line = $sformatf("abort sweep: %s '%s': %0d hits, %0d trials aimed", abort_kind_names[kind],
                       abort_stage_names[stage], abort_hits[kind][stage], abort_attempts[kind][stage]);
      abort_scenarios(stage, list);
      if (abort_attempts[kind][stage] != 0)
        foreach (list[i])
          line = {line, $sformatf(", %s %0d", abort_scenario_names[list[i]],
                                  abort_scenario_hits[kind][stage][list[i]])};
      note(line);
    end
  end
  note($sformatf("abort sweep: %0d trials, %0d aimed at the die done; abort and die done together %0d times (die done taken first %0d, abort first %0d), abort one to eight cycles ahead %0d, die done ahead %0d",
                 abort_trials, abort_race_trials, abort_race_together_completion + abort_race_together_abort,
                 abort_race_together_completion, abort_race_together_abort, abort_race_abort_ahead,
                 abort_race_done_ahead));
  for (int kind = 0; kind < abort_kind_count; kind++) begin
    if (!abort_kinds[kind]) continue;
    for (int stage = 0; stage < abort_stage_count; stage++) begin
      int list[$];
      if (!abort_required[stage]) continue;
      if (abort_hits[kind][stage] == 0)
        fail($sformatf("abort sweep: %s never met stage '%s'", abort_kind_names[kind], abort_stage_names[stage]));
      else if (abort_hits[kind][stage] < abort_need)
        fail($sformatf("abort sweep: %s met stage '%s' %0d times, %0d required", abort_kind_names[kind],
                       abort_stage_names[stage], abort_hits[kind][stage], abort_need));
      abort_scenarios(stage, list);
      if (abort_every_scenario && abort_attempts[kind][stage] != 0)
        foreach (list[i])
          if (abort_scenario_hits[kind][stage][list[i]] == 0)
            fail($sformatf("abort sweep: %s never met stage '%s' with a %s", abort_kind_names[kind],
                           abort_stage_names[stage], abort_scenario_names[list[i]]));
    end
  end
  if (abort_kinds[ABORT_KIND_TASK] && abort_race_together_completion + abort_race_together_abort < abort_race_need)
    fail($sformatf("abort sweep: abort and die done reached the selector together %0d times in %0d trials, %0d required",
                   abort_race_together_completion + abort_race_together_abort, abort_race_trials, abort_race_need));
endfunction

// CI runs the two kinds as two tests side by side; abort_sweep and the release run take both
task automatic run_abort_sweep_test(string name, output bit found);
  found = name == "abort_sweep" || name == "abort_sweep_task" || name == "abort_sweep_set" ||
          name == "abort_sweep_long";
  abort_sweep_on = found;
  if (found) test_abort_sweep(name == "abort_sweep_long", name != "abort_sweep_set", name != "abort_sweep_task");
endtask
