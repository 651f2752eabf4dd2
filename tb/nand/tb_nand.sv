`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
module tb_nand;

  import timaru_pkg::*;

  // array times shortened to keep the run short; the interface timings are the model's own
  localparam real T_PROG_TEST = 60000.0;
  localparam real T_BERS_TEST = 120000.0;
  localparam int  DIES        = 8;
  // spread of the DQ bits at the pins, from the die and the board
  localparam real BIT_SKEW    = 0.4;

  bit plant;

  `include "backend_harness.svh"

  // channels 0 and 1 (the two lanes of mover 0) each carry four dies, whose tDQSRE lies
  // at one end of its assumed range (+dqsre_min for the low end) and differs by up to
  // 0.3 ns between dies; +skewed_die moves die 2 half a beat away, which leaves channel 0
  // no common eye
  logic [DIES-1:0] die_rb_n;
  bit              drift_on = 1'b0;

  for (genvar d = 0; d < DIES; d++) begin : g_die
    localparam int CH = d / 4;
    nand_die #(.DIE(d), .T_PROG(T_PROG_TEST), .T_BERS(T_BERS_TEST), .T_BIT_SKEW(BIT_SKEW)) u_die (
      .ce_n(nand_ce_n[CH][d % 4]), .cle(nand_cle[CH]), .ale(nand_ale[CH]), .we_n(nand_we_n[CH]),
      .re_n(nand_re_n[CH]), .wp_n(nand_wp_n), .dq(nand_dq[CH]), .dqs(nand_dqs[CH]), .rb_n(die_rb_n[d])
    );

    initial #1 u_die.set_dqsre(($test$plusargs("dqsre_min") ? 2.0 + 0.1 * (d % 4) : 25.0 - 0.1 * (d % 4)) -
                               ($test$plusargs("skewed_die") && d == 2 ? 2.5 : 0.0));
    always @(drift_on) u_die.set_drift(drift_on);
  end

  function automatic int dq_taps(int i);
    return int'(u_dut.g_channel[0].u_channel.u_train.targets[i]) - int'(u_dut.g_channel[0].u_channel.u_train.share);
  endfunction

  // every channel with dies trains, the others find no eye
  task automatic report_training();
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (u_dut.trained[c] !== (c < 2)) fail($sformatf("channel %0d trained %b", c, u_dut.trained[c]));
    $display("%0t: channel 0 latency %0d, RE_n %0d taps, DQ %0d %0d %0d %0d %0d %0d %0d %0d taps", $time,
             u_dut.g_channel[0].u_channel.u_train.latency, u_dut.g_channel[0].u_channel.u_train.share,
             dq_taps(0), dq_taps(1), dq_taps(2), dq_taps(3), dq_taps(4), dq_taps(5), dq_taps(6), dq_taps(7));
  endtask

  assign nand_rb_n = {{(NUM_CHANNELS - 2){1'b1}}, &die_rb_n[7:4], &die_rb_n[3:0]};

  // die handles for the hooks
  function automatic void die_program_fail(int d, int unsigned row);
    case (d)
      0: g_die[0].u_die.inject_program_fail(row);
      1: g_die[1].u_die.inject_program_fail(row);
      2: g_die[2].u_die.inject_program_fail(row);
      3: g_die[3].u_die.inject_program_fail(row);
      default: $fatal(1, "no hook for die %0d", d);
    endcase
  endfunction

  function automatic void die_read_fail(int d, int unsigned row);
    case (d)
      1: g_die[1].u_die.inject_read_fail(row);
      default: $fatal(1, "no hook for die %0d", d);
    endcase
  endfunction

  function automatic void die_flip(int d, int unsigned row, int byte_index, int bit_index);
    case (d)
      0: g_die[0].u_die.flip_bit(row, byte_index, bit_index);
      default: $fatal(1, "no hook for die %0d", d);
    endcase
  endfunction

  function automatic logic [7:0] die_byte(int d, int unsigned row, int byte_index);
    case (d)
      0: return g_die[0].u_die.stored(row, byte_index);
      1: return g_die[1].u_die.stored(row, byte_index);
      2: return g_die[2].u_die.stored(row, byte_index);
      3: return g_die[3].u_die.stored(row, byte_index);
      4: return g_die[4].u_die.stored(row, byte_index);
      5: return g_die[5].u_die.stored(row, byte_index);
      6: return g_die[6].u_die.stored(row, byte_index);
      default: return g_die[7].u_die.stored(row, byte_index);
    endcase
  endfunction

  function automatic int die_programs(int d);
    case (d)
      0: return g_die[0].u_die.programs_done;
      1: return g_die[1].u_die.programs_done;
      2: return g_die[2].u_die.programs_done;
      default: return g_die[3].u_die.programs_done;
    endcase
  endfunction

  function automatic bit die_busy(int d);
    case (d)
      0: return g_die[0].u_die.busy;
      1: return g_die[1].u_die.busy;
      2: return g_die[2].u_die.busy;
      default: return g_die[3].u_die.busy;
    endcase
  endfunction

  // results
  die_done_t done_log [$];
  real       done_time [$];
  int        errors;

  assign die_done_ready = 1'b1;

  always @(negedge core_clk)
    if (die_done_valid && die_done_ready) begin
      done_log.push_back(die_done);
      done_time.push_back($realtime);
    end

  function automatic void fail(string what);
    errors = errors + 1;
    $display("FAIL at %0t: %s", $time, what);
  endfunction

  // The channel takes a command and a lane report a cycle after it checks the die's state,
  // and a lane offers its request a cycle after the burst is ready, so those checks must
  // still hold when they are used.
  int held_free_seen, lane_write_seen, request_seen;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_check
    always @(posedge nand_clk)
      if (nand_rst_n) begin
        if (u_dut.g_channel[c].u_channel.held_free) begin
          held_free_seen++;
          if (!u_dut.g_channel[c].u_channel.held_valid ||
              u_dut.g_channel[c].u_channel.dies[u_dut.g_channel[c].u_channel.held.die].state != 3'd0)
            fail($sformatf("channel %0d takes a command for a die that is not free", c));
        end
        if (u_dut.g_channel[c].u_channel.lane_write) begin
          lane_write_seen++;
          if (u_dut.g_channel[c].u_channel.dies[u_dut.g_channel[c].u_channel.lane_die].state != 3'd4)
            fail($sformatf("channel %0d takes a lane report for a die not in transfer", c));
        end
      end
  end

  for (genvar m = 0; m < NUM_MOVERS; m++) begin : g_mover_check
    for (genvar l = 0; l < 2; l++) begin : g_lane_check
      always @(posedge nand_clk)
        if (nand_rst_n && u_dut.g_mover[m].u_mover.g_lane[l].u_lane.req_valid) begin
          request_seen++;
          if (!u_dut.g_mover[m].u_mover.g_lane[l].u_lane.req_wanted)
            fail($sformatf("mover %0d lane %0d requests a burst that is not ready", m, l));
        end
    end
  end

  // slot data and its page crc
  function automatic logic [31:0] fill_slot(int slot, int seed);
    logic [31:0] crc;
    logic [63:0] value;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) begin
      value = {$urandom(seed * 1000 + i), $urandom()};
      u_sdram.buffer[slot * 512 + i] = value;
      crc = crc32c_word(crc, value);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] slot_crc(int slot);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) crc = crc32c_word(crc, u_sdram.buffer[slot * 512 + i]);
    return ~crc;
  endfunction

  task automatic issue(int channel, int tag, int die, die_op_e op, int unsigned row, logic [31:0] crc);
    // drive and sample on the falling edge, away from the edge the dut uses
    @(negedge core_clk);
    die_cmd[channel]       = '{tag: tag_t'(tag), die: 2'(die), op: op, row: row[23:0], crc: crc};
    die_cmd_valid[channel] = 1'b1;
    while (!die_cmd_ready[channel]) @(negedge core_clk);
    @(negedge core_clk);
    die_cmd_valid[channel] = 1'b0;
  endtask

  task automatic expect_done(int tag, die_status_e status, logic [31:0] crc, bit check_crc, real timeout_us);
    real start;
    int  found;
    start = $realtime;
    found = -1;
    while (found < 0 && $realtime - start < timeout_us * 1000.0) begin
      @(posedge core_clk);
      foreach (done_log[i]) if (found < 0 && done_log[i].tag == tag_t'(tag)) found = i;
    end
    if (found < 0) fail($sformatf("no done for tag %0d", tag));
    else begin
      if (done_log[found].status != status)
        fail($sformatf("tag %0d status %s, expected %s", tag, done_log[found].status.name(), status.name()));
      if (check_crc && done_log[found].crc != crc)
        fail($sformatf("tag %0d crc %08h, expected %08h", tag, done_log[found].crc, crc));
      done_log.delete(found);
      done_time.delete(found);
    end
  endtask

  function automatic void check_page(int d, int unsigned row, int slot, logic [31:0] crc);
    int bad;
    bad = 0;
    for (int i = 0; i < 4096; i++)
      if (die_byte(d, row, i) != u_sdram.buffer[slot * 512 + i / 8][8 * (i % 8) +: 8]) bad++;
    for (int i = 0; i < 4; i++)
      if (die_byte(d, row, 4096 + i) != crc[8 * i +: 8]) bad++;
    if (bad != 0) fail($sformatf("die %0d row %0h: %0d bytes differ from slot %0d", d, row, bad, slot));
  endfunction

  function automatic void compare_slots(int a, int b);
    int bad;
    bad = 0;
    for (int i = 0; i < 512; i++) if (u_sdram.buffer[a * 512 + i] != u_sdram.buffer[b * 512 + i]) bad++;
    if (bad != 0) fail($sformatf("slot %0d and slot %0d differ in %0d words", a, b, bad));
  endfunction

  task automatic core_reset_pulse();
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  logic [31:0] crc_a, crc_b, crc_c [4];
  real         started_at;
  int          programs;

  initial begin
    errors = 0;
    plant  = $test$plusargs("plant");
    die_cmd_valid = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) die_cmd[c] = '0;

    #300;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge nand_clk) nand_rst_n = 1'b1;
    @(negedge nand_dqs_clk) nand_dqs_rst_n = 1'b1;

    while (u_dut.write_enable !== 1'b1) @(posedge nand_clk);
    $display("%0t: start-up done, tDQSRE %0.1f ns", $time, g_die[0].u_die.dqsre);
    if (!g_die[0].u_die.nvddr2 || !g_die[7].u_die.nvddr2) fail("dies not in NV-DDR2 after start-up");
    report_training();

    // from here tDQSRE wanders around its trained value, a drift that takes far longer than a
    // training run, so it stops while the channels train again
    drift_on = 1'b1;

    // program, then read back
    crc_a = fill_slot(1, 1);
    issue(0, 1, 0, DOP_PROGRAM, 24'h000100, crc_a);
    expect_done(1, DST_OK, crc_a, 1'b1, 400.0);
    check_page(0, 24'h000100, 1, crc_a);
    issue(0, 2, 0, DOP_READ, 24'h000100, 32'h0);
    expect_done(2, DST_OK, crc_a, 1'b1, 200.0);
    compare_slots(1, 2);
    $display("%0t: program and read back done", $time);

    // erased page
    issue(0, 3, 1, DOP_READ, 24'h000200, 32'h0);
    expect_done(3, plant ? DST_OK : DST_ERASED, ERASED_PAGE_CRC, 1'b1, 200.0);
    $display("%0t: erased read done", $time);

    // crc mismatch: no confirm, nothing programmed
    crc_b = fill_slot(4, 4);
    issue(0, 4, 2, DOP_PROGRAM, 24'h000300, crc_b ^ 32'h1);
    expect_done(4, DST_CRC_ERROR, crc_b, 1'b1, 400.0);
    if (die_programs(2) != 0) fail("a program was confirmed despite the crc mismatch");
    issue(0, 5, 2, DOP_READ, 24'h000300, 32'h0);
    expect_done(5, DST_ERASED, ERASED_PAGE_CRC, 1'b1, 200.0);
    $display("%0t: crc mismatch done", $time);

    // program fail
    die_program_fail(3, 24'h000400);
    crc_b = fill_slot(6, 6);
    issue(0, 6, 3, DOP_PROGRAM, 24'h000400, crc_b);
    expect_done(6, DST_FAIL, 32'h0, 1'b0, 400.0);
    $display("%0t: program fail done", $time);

    // stored page with a flipped bit fails its crc on read
    die_flip(0, 24'h000100, 17, 3);
    issue(0, 7, 0, DOP_READ, 24'h000100, 32'h0);
    expect_done(7, DST_CRC_ERROR, 32'h0, 1'b0, 200.0);
    $display("%0t: read crc error done", $time);

    // uncorrectable read
    die_read_fail(1, 24'h000500);
    issue(0, 8, 1, DOP_READ, 24'h000500, 32'h0);
    expect_done(8, DST_FAIL, 32'h0, 1'b1, 200.0);
    $display("%0t: read fail done", $time);

    // four dies interleaved, and the second channel of the mover at the same time
    started_at = $realtime;
    for (int d = 0; d < 4; d++) crc_c[d] = fill_slot(10 + d, 10 + d);
    crc_a = fill_slot(20, 20);
    fork
      begin
        for (int d = 0; d < 4; d++) issue(0, 10 + d, d, DOP_PROGRAM, 24'h001000 + d, crc_c[d]);
      end
      issue(1, 20, 0, DOP_PROGRAM, 24'h000700, crc_a);
    join
    for (int d = 0; d < 4; d++) expect_done(10 + d, DST_OK, crc_c[d], 1'b1, 800.0);
    expect_done(20, DST_OK, crc_a, 1'b1, 800.0);
    // serial execution would take four full programs
    if ($realtime - started_at > 2.5 * (T_PROG_TEST + 21000.0))
      fail($sformatf("four programs took %0.1f us, not interleaved", ($realtime - started_at) / 1000.0));
    for (int d = 0; d < 4; d++) check_page(d, 24'h001000 + d, 10 + d, crc_c[d]);
    check_page(4, 24'h000700, 20, crc_a);
    fork
      begin
        for (int d = 0; d < 4; d++) issue(0, 30 + d, d, DOP_READ, 24'h001000 + d, 32'h0);
      end
      issue(1, 40, 0, DOP_READ, 24'h000700, 32'h0);
    join
    for (int d = 0; d < 4; d++) expect_done(30 + d, DST_OK, crc_c[d], 1'b1, 400.0);
    expect_done(40, DST_OK, crc_a, 1'b1, 400.0);
    for (int d = 0; d < 4; d++) compare_slots(10 + d, 30 + d);
    compare_slots(20, 40);
    $display("%0t: interleaved programs and reads done", $time);

    // the other die's polls fall while the first page is read out, which must still land
    // in the first tag's slot
    issue(0, 54, 0, DOP_READ, 24'h001000, 32'h0);
    wait_us(25.0);
    issue(0, 55, 1, DOP_READ, 24'h001001, 32'h0);
    expect_done(54, DST_OK, crc_c[0], 1'b1, 200.0);
    expect_done(55, DST_OK, crc_c[1], 1'b1, 200.0);
    compare_slots(10, 54);
    compare_slots(11, 55);
    $display("%0t: read beside polls done", $time);

    // erase
    issue(0, 50, 0, DOP_ERASE, 24'h000100, 32'h0);
    expect_done(50, DST_OK, 32'h0, 1'b1, 400.0);
    issue(0, 51, 0, DOP_READ, 24'h000100, 32'h0);
    expect_done(51, DST_ERASED, ERASED_PAGE_CRC, 1'b1, 200.0);
    $display("%0t: erase done", $time);

    // core_clk reset once the program is confirmed: the program finishes, no done appears
    crc_b = fill_slot(60, 60);
    issue(0, 60, 1, DOP_PROGRAM, 24'h002000, crc_b);
    while (!die_busy(1)) @(posedge nand_clk);
    core_reset_pulse();
    issue(0, 61, 1, DOP_READ, 24'h002000, 32'h0);
    expect_done(61, DST_OK, crc_b, 1'b1, 400.0);
    compare_slots(60, 61);
    if (done_log.size() != 0) fail("a done appeared for the orphaned program");
    $display("%0t: core reset done", $time);

    // core_clk reset while a page is read out: no done, and the die takes the next command
    issue(0, 62, 1, DOP_READ, 24'h001001, 32'h0);
    while (!u_dut.lane_busy[0]) @(posedge nand_clk);
    core_reset_pulse();
    issue(0, 63, 1, DOP_READ, 24'h001001, 32'h0);
    expect_done(63, DST_OK, crc_c[1], 1'b1, 400.0);
    compare_slots(11, 63);
    if (done_log.size() != 0) fail("a done appeared for the orphaned read");
    $display("%0t: core reset during a read done", $time);

    // core_clk reset while a program's page goes to the die: no confirm, no done, and the
    // die then carries out the next command
    crc_b    = fill_slot(64, 64);
    programs = die_programs(3);
    issue(0, 64, 3, DOP_PROGRAM, 24'h002100, crc_b);
    while (!u_dut.lane_busy[0]) @(posedge nand_clk);
    core_reset_pulse();
    issue(0, 65, 3, DOP_READ, 24'h001003, 32'h0);
    expect_done(65, DST_OK, crc_c[3], 1'b1, 400.0);
    compare_slots(13, 65);
    if (die_programs(3) != programs) fail("the orphaned program was confirmed");
    if (done_log.size() != 0) fail("a done appeared for the orphaned program");
    $display("%0t: core reset during a program transfer done", $time);

    // nand_clk reset during a program: the die finishes, the tag ends with DST_FAIL
    crc_b = fill_slot(70, 70);
    issue(0, 70, 2, DOP_PROGRAM, 24'h003000, crc_b);
    while (!die_busy(2)) @(posedge nand_clk);
    @(negedge nand_clk) begin
      nand_rst_n     = 1'b0;
      nand_dqs_rst_n = 1'b0;
      drift_on       = 1'b0;
    end
    repeat (5) @(negedge nand_clk);
    nand_rst_n = 1'b1;
    @(negedge nand_dqs_clk) nand_dqs_rst_n = 1'b1;
    // a command offered from the first cycle after the reset waits for the training and is
    // then carried out
    fork
      begin
        wait (u_dut.started[1:0] == 2'b11);
        drift_on = 1'b1;
      end
    join_none
    issue(0, 72, 3, DOP_READ, 24'h001003, 32'h0);
    expect_done(70, DST_FAIL, 32'h0, 1'b1, 1500.0);
    expect_done(72, DST_OK, crc_c[3], 1'b1, 400.0);
    report_training();
    compare_slots(13, 72);
    check_page(2, 24'h003000, 70, crc_b);
    issue(0, 71, 2, DOP_READ, 24'h003000, 32'h0);
    expect_done(71, DST_OK, crc_b, 1'b1, 400.0);
    $display("%0t: nand reset done", $time);

    if (done_log.size() != 0) fail($sformatf("%0d unexpected done events", done_log.size()));
    if (held_free_seen == 0 || lane_write_seen == 0 || request_seen == 0)
      fail($sformatf("registered checks not exercised: %0d intakes, %0d lane reports, %0d requests",
                     held_free_seen, lane_write_seen, request_seen));
    if (errors == 0) $display("tb_nand: 1 passed, 0 failed");
    else             $display("tb_nand: 0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0) $fatal(1, "tb_nand failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_nand: time-out");
  end

endmodule
