// names inside the design
wire startup_nand_rst_n = dut.nand_rst_n;

// Aborted commands that must never reach their dies. A READ is matched by its
// row at 30h, an ERASE by its block at D0h, from the time the abort was
// answered or the link was lost.
class startup_watch;
  string        label;
  int           tag;
  int           die;
  byte unsigned opcode;
  int           row;
  realtime      armed;
  string        since;
endclass

startup_watch startup_watches[$];
int           startup_die_starts = 0;

function automatic string startup_opcode_name(byte unsigned opcode);
  return opcode == OP_READ ? "READ" : opcode == OP_ERASE ? "ERASE" : "PROGRAM";
endfunction

// die model operations: 1 read, 2 program, 3 erase
function automatic void startup_die_started(int die, int operation, int unsigned row);
  startup_die_starts++;
  foreach (startup_watches[i]) begin
    startup_watch watch = startup_watches[i];
    bit same;
    if (watch.die != die || watch.armed == 0 || $realtime < watch.armed) continue;
    if (watch.opcode == OP_READ) same = operation == 1 && row == watch.row;
    else                         same = operation == 3 && row >> 7 == watch.row >> 7;
    if (same)
      fail($sformatf("%s: %s tag %0d (channel %0d die %0d row %06h) reached its die (%s) at %0.3f us, %0.3f us after %s",
                     watch.label, startup_opcode_name(watch.opcode), watch.tag, die / DIES_PER_CHANNEL,
                     die % DIES_PER_CHANNEL, watch.row, watch.opcode == OP_READ ? "00h-30h" : "60h-D0h",
                     $realtime / 1000.0, ($realtime - watch.armed) / 1000.0, watch.since));
  end
endfunction

for (genvar c = 0; c < NUM_CHANNELS; c++) begin : startup_g_channel
  for (genvar d = 0; d < DIES_PER_CHANNEL; d++) begin : startup_g_die
    always @(g_channel[c].g_die[d].model.busy_serial)
      startup_die_started(c * DIES_PER_CHANNEL + d, int'(g_channel[c].g_die[d].model.busy_op),
                          g_channel[c].g_die[d].model.row);
  end
end

// eight dies drawn at random, the first four for READs and the others for ERASEs
int startup_dies [8];

function automatic void startup_draw_dies();
  int order [NUM_DIES];
  foreach (order[i]) order[i] = i;
  for (int i = NUM_DIES - 1; i > 0; i--) begin
    int j = $urandom_range(i);
    int held = order[i];
    order[i] = order[j];
    order[j] = held;
  end
  foreach (startup_dies[i]) startup_dies[i] = order[i];
endfunction

// rows: a READ die holds pages 0 and 1 of block 0, an ERASE die pages 0 and 1 of block 2
localparam int STARTUP_READ_ROW  = 24'h000000;
localparam int STARTUP_ERASE_ROW = 24'h000100;
localparam int STARTUP_TAG       = 100;
localparam int STARTUP_PROOF_TAG = 120;

function automatic byte unsigned startup_target(int index);
  return target(startup_dies[index] / DIES_PER_CHANNEL, startup_dies[index] % DIES_PER_CHANNEL);
endfunction

function automatic int startup_row(int index);
  return index < 4 ? STARTUP_READ_ROW : STARTUP_ERASE_ROW;
endfunction

task automatic startup_program_pages();
  for (int i = 0; i < 8; i++)
    for (int page = 0; page < 2; page++)
      program_page(1 + i, 2 * i + page, startup_target(i), startup_row(i) + page, random_page(3000 + 2 * i + page));
  wait_all();
  for (int i = 0; i < 8; i++)
    for (int page = 0; page < 2; page++) begin
      int tag = 2 * i + page;
      expect_status(tag, ST_SUCCESS);
      know_page(startup_target(i), startup_row(i) + page, tag_page_out[tag]);
    end
  note("two pages programmed on each of the eight dies");
endtask

task automatic startup_submit();
  for (int i = 0; i < 8; i++)
    command(1 + i, STARTUP_TAG + i, i < 4 ? OP_READ : OP_ERASE, startup_target(i), startup_row(i));
  note($sformatf("four READs and four ERASEs submitted on dies %p", startup_dies));
endtask

function automatic void startup_arm(string label, int index, realtime armed, string since);
  startup_watch watch = new();
  watch.label = label;
  watch.tag = STARTUP_TAG + index;
  watch.die = startup_dies[index];
  watch.opcode = index < 4 ? OP_READ : OP_ERASE;
  watch.row = startup_row(index);
  watch.armed = armed;
  watch.since = since;
  startup_watches.push_back(watch);
endfunction

// an ABORT TASK for each, each answer arming its command's watch
task automatic startup_abort_all(string label);
  for (int i = 0; i < 8; i++) begin
    int response;
    abort_task(1 + i, STARTUP_TAG + i, response);
    startup_arm(label, i, $realtime, "its abort was answered");
    if (response != TMR_FUNCTION_COMPLETE)
      fail($sformatf("%s: ABORT TASK of tag %0d, waiting for its die's start-up, answered %0d", label, STARTUP_TAG + i,
                     response));
  end
  note("every abort answered");
endtask

// The planted run sends a READ of the first READ's row after its abort, a
// command that reaches the die legitimately, so its watch must fire.
task automatic startup_plant_reissue();
  if (!$test$plusargs("plant_startup_reissue")) return;
  note($sformatf("planted: a new READ of row %06h on die %0d, after its abort", STARTUP_READ_ROW, startup_dies[0]));
  command(10, STARTUP_PROOF_TAG - 1, OP_READ, startup_target(0), STARTUP_READ_ROW);
endtask

task automatic startup_expect_aborted(string label);
  for (int i = 0; i < 8; i++) begin
    int tag = STARTUP_TAG + i;
    wait_tag(tag);
    if (tag_status[tag] != ST_ABORTED)
      fail($sformatf("%s: %s tag %0d ended with status %0d, expected ABORTED", label,
                     startup_opcode_name(tag_opcode[tag]), tag, tag_status[tag]));
    else if (tag_data_in_seen[tag])
      fail($sformatf("%s: aborted READ tag %0d sent its DATA IN", label, tag));
  end
  note($sformatf("every command ended, the last at %0.3f us", $realtime / 1000.0));
endtask

// Once the channels run again, the other page of each READ die and both
// pages of each ERASE block must read back. These READs queue behind anything
// still on the dies, so every stray start has come by their end.
task automatic startup_read_back(string label);
  int tag = STARTUP_PROOF_TAG;
  int first = STARTUP_PROOF_TAG;
  for (int i = 0; i < 8; i++)
    for (int page = i < 4 ? 1 : 0; page < 2; page++)
      command(11 + i, tag++, OP_READ, startup_target(i), startup_row(i) + page);
  tag = first;
  for (int i = 0; i < 8; i++)
    for (int page = i < 4 ? 1 : 0; page < 2; page++) begin
      longint key = page_key(startup_target(i), startup_row(i) + page);
      string  why = i < 4 ? "" : ", its block's ERASE was aborted";
      wait_tag(tag);
      if (tag_status[tag] != ST_SUCCESS)
        fail($sformatf("%s: row %06h of channel %0d die %0d reads with status %0d%s", label, startup_row(i) + page,
                       startup_dies[i] / DIES_PER_CHANNEL, startup_dies[i] % DIES_PER_CHANNEL, tag_status[tag], why));
      else expect_page(tag, known_pages[key]);
      tag++;
    end
  #(50000.0);
  note($sformatf("pages read back at %0.3f us, %0d array operations started on the dies", $realtime / 1000.0,
                 startup_die_starts));
endtask

// a DOMAIN RESET of nand_clk, then commands taken while the channels start
// again, each aborted or cut by a link loss
task automatic startup_test_domain_reset(bit link_loss);
  string   label = link_loss ? "linkloss_nand_startup" : "abort_nand_startup";
  realtime asserted;
  realtime submitted;
  realtime start;

  start_link();
  startup_draw_dies();
  startup_program_pages();

  fork
    register_write(16'h003C, 32'h5253_0001);
  join_none
  start = $realtime;
  while (startup_nand_rst_n && $realtime - start < 100000.0) #(100.0);
  if (startup_nand_rst_n) begin
    fail($sformatf("%s: no nand_clk reset within 100 us of DOMAIN RESET", label));
    finish_test();
  end
  asserted = $realtime;
  note($sformatf("nand_clk reset asserted at %0.3f us", asserted / 1000.0));

  #($urandom_range(60, 20) * 1000.0);
  submitted = $realtime;
  startup_submit();
  if (!link_loss) begin
    #($urandom_range(30, 5) * 1000.0);
    startup_abort_all(label);
  end else begin
    int      downs = host.down_count;
    realtime length = $urandom_range(3000, 1100);
    realtime stopped;
    realtime delay;
    delay = $urandom_range(300, 20) * 1000.0 - ($realtime - submitted);
    if (delay > 0) #(delay);
    stopped = $realtime;
    fork
      host.stop_clock(length);
    join_none
    start = $realtime;
    while (!probe.link_down && $realtime - start < 20000.0) @(posedge probe.core_clk);
    if (!probe.link_down) begin
      fail($sformatf("%s: no link_down after a %0.2f us stop of the host's clock", label, length / 1000.0));
      finish_test();
    end
    for (int i = 0; i < 8; i++) startup_arm(label, i, $realtime, "the link loss");
    note($sformatf("host clock stopped %0.1f us after the commands for %0.2f us, link_down at %0.3f us",
                   (stopped - submitted) / 1000.0, length / 1000.0, $realtime / 1000.0));
    wait_link();
    note($sformatf("relink %0.1f us after link_down", ($realtime - startup_watches[0].armed) / 1000.0));
  end
  startup_plant_reissue();
  startup_expect_aborted(label);
  startup_read_back(label);
  settle();
endtask

// the first start-up after power-up: the commands come as soon as the link is
// up, on rows never programmed, because no die takes a program before then
task automatic startup_test_power_up();
  string label = "abort_power_up_startup";
  int    tag = STARTUP_PROOF_TAG;

  start_link();
  startup_draw_dies();
  if (nand_wp_n === 1'b1) fail($sformatf("%s: the channels had started before the link was up", label));
  startup_submit();
  #($urandom_range(30, 5) * 1000.0);
  startup_abort_all(label);
  startup_plant_reissue();
  startup_expect_aborted(label);

  // the channels have started once each die answers a READ
  for (int i = 0; i < 8; i++) command(11 + i, tag++, OP_READ, startup_target(i), startup_row(i) + 1);
  for (int t = STARTUP_PROOF_TAG; t < tag; t++) begin
    wait_tag(t);
    if (tag_status[t] != ST_ERASED)
      fail($sformatf("%s: READ tag %0d of a row never programmed ended with status %0d", label, t, tag_status[t]));
  end
  #(50000.0);
  note($sformatf("channels started by %0.3f us, %0d array operations started on the dies", $realtime / 1000.0,
                 startup_die_starts));
  settle();
endtask

task automatic run_startup_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "abort_nand_startup":     startup_test_domain_reset(1'b0);
    "linkloss_nand_startup":  startup_test_domain_reset(1'b1);
    "abort_power_up_startup": startup_test_power_up();
    default:                  found = 1'b0;
  endcase
endtask
