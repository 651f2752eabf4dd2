`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
module tb_nand_sweep;

  import timaru_pkg::*;

  localparam int  DIES = 4;
  localparam int  ROW  = 'h000100;
  localparam real LIMIT_US = 3000.0;

  `include "backend_harness.svh"

  // one programmed page per die, with its CRC-32C in spare bytes 0 to 3
  logic [63:0] page_words [DIES][512];
  logic [31:0] page_crc [DIES];

  initial
    for (int d = 0; d < DIES; d++) begin
      page_crc[d] = 32'hFFFF_FFFF;
      for (int i = 0; i < 512; i++) begin
        page_words[d][i] = {$urandom(1000 * (d + 1) + i), $urandom()};
        page_crc[d] = crc32c_word(page_crc[d], page_words[d][i]);
      end
      page_crc[d] = ~page_crc[d];
    end

  // point of the sweep
  int    dqsre_ps;
  bit    skew, apart, plant;
  string page_path;
  string point, skew_name, apart_name;

  initial begin
    if (!$value$plusargs("dqsre_ps=%d", dqsre_ps)) $fatal(1, "tb_nand_sweep: no +dqsre_ps");
    if (!$value$plusargs("page=%s", page_path)) page_path = "tests/cases/nand_param_page_onfi.hex";
    skew  = $test$plusargs("skew");
    apart = $test$plusargs("apart");
    plant = $test$plusargs("plant_damage");
    skew_name  = skew ? "400-50b ps" : "none";
    apart_name = apart ? "0 to 0.3 ns apart" : "alike";
    point = $sformatf("tDQSRE %0.2f ns, skew %0s, dies %0s", real'(dqsre_ps) / 1000.0, skew_name, apart_name);
  end

  // Channel 0 carries four dies, the other channels none. With +apart each die lies 0.1 ns
  // further from die 0 towards the middle of the range, so every die stays inside it.
  logic [DIES-1:0] die_rb_n;
  int              reads_done [DIES];

  function automatic real die_dqsre(int d);
    real base;
    base = real'(dqsre_ps) / 1000.0;
    if (!apart) return base;
    return base < 12.5 ? base + 0.1 * d : base - 0.1 * d;
  endfunction

  for (genvar d = 0; d < DIES; d++) begin : g_die
    nand_die #(.DIE(d), .T_DQSRE_MIN(0.0)) u_die (
      .ce_n(nand_ce_n[0][d]), .cle(nand_cle[0]), .ale(nand_ale[0]), .we_n(nand_we_n[0]),
      .re_n(nand_re_n[0]), .wp_n(nand_wp_n), .dq(nand_dq[0]), .dqs(nand_dqs[0]), .rb_n(die_rb_n[d])
    );

    initial begin
      #1;
      u_die.set_dqsre(die_dqsre(d));
      if (skew) for (int b = 0; b < 8; b++) u_die.set_bit_delay(b, 0.4 - 0.05 * b);
      // +page=model keeps the die model's own page
      if (page_path != "model") begin
        u_die.load_parameter_page(page_path);
        if (!u_die.param_page[92][7] || !u_die.param_page[133][7])
          $fatal(1, "tb_nand_sweep: parameter page %0s lacks bit 7 in bytes 92 and 133", page_path);
      end

      // the programmed page
      for (int i = 0; i < 4096; i++) u_die.store(ROW, i, page_words[d][i / 8][8 * (i % 8) +: 8]);
      for (int i = 0; i < 4; i++) u_die.store(ROW, 4096 + i, page_crc[d][8 * i +: 8]);
      if (plant && d == 2) u_die.damage_output(1000, 8'h10);
    end

    always @(u_die.reads_done) reads_done[d] = u_die.reads_done;
  end

  assign nand_rb_n = {{(NUM_CHANNELS - 1){1'b1}}, &die_rb_n};

  // results
  die_done_t done_log [$];
  string     faults [$];

  assign die_done_ready = 1'b1;

  always @(negedge core_clk)
    if (die_done_valid && die_done_ready) done_log.push_back(die_done);

  function automatic void fault(string what);
    faults.push_back(what);
  endfunction

  task automatic issue(int tag, int die);
    @(negedge core_clk);
    die_cmd[0]       = '{tag: tag_t'(tag), die: 2'(die), op: DOP_READ, row: 24'(ROW), crc: 32'h0};
    die_cmd_valid[0] = 1'b1;
    while (!die_cmd_ready[0]) @(negedge core_clk);
    @(negedge core_clk);
    die_cmd_valid[0] = 1'b0;
  endtask

  // every read must end by the deadline
  task automatic expect_read(int die, real deadline);
    int found;
    found = -1;
    while (found < 0 && $realtime < deadline) begin
      @(posedge core_clk);
      foreach (done_log[i]) if (found < 0 && done_log[i].tag == tag_t'(die + 1)) found = i;
    end
    if (found < 0) fault($sformatf("die %0d no done", die));
    else begin
      if (done_log[found].status != DST_OK)
        fault($sformatf("die %0d %s", die, done_log[found].status.name()));
      else if (done_log[found].crc != page_crc[die])
        fault($sformatf("die %0d crc %08h, expected %08h", die, done_log[found].crc, page_crc[die]));
      done_log.delete(found);
    end
  endtask

  function automatic int dq_taps(int i);
    return int'(u_dut.g_channel[0].u_channel.u_train.targets[i]) - int'(u_dut.g_channel[0].u_channel.u_train.share);
  endfunction

  // the first byte of the four pages, in die order, that differs in the buffer
  string first_wrong = "";

  function automatic void compare_pages();
    logic [7:0] got, want;
    first_wrong = "";
    for (int d = 0; d < DIES && first_wrong == ""; d++)
      for (int i = 0; i < 4096 && first_wrong == ""; i++) begin
        got  = u_sdram.buffer[(d + 1) * 512 + i / 8][8 * (i % 8) +: 8];
        want = page_words[d][i / 8][8 * (i % 8) +: 8];
        if (got != want) first_wrong = $sformatf("die %0d byte %0d reads %02h, expected %02h", d, i, got, want);
      end
  endfunction

  function automatic void verdict();
    string line;
    if (faults.size() == 0 && first_wrong == "") begin
      $display("nand sweep %s: pass", point);
      $finish;
      return;
    end
    line = $sformatf("nand sweep %s: FAIL", point);
    foreach (faults[i]) line = {line, i == 0 ? " " : ", ", faults[i]};
    if (first_wrong != "") line = {line, "; first wrong byte: ", first_wrong};
    $display("%s", line);
    $fatal(1, "tb_nand_sweep failed");
  endfunction

  real deadline;

  initial begin
    die_cmd_valid = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) die_cmd[c] = '0;
    #300;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge nand_clk) nand_rst_n = 1'b1;
    @(negedge nand_dqs_clk) nand_dqs_rst_n = 1'b1;

    // start-up and training of every channel
    while (u_dut.write_enable !== 1'b1) @(posedge nand_clk);
    $display("%0t: %s: channel 0 trained %b, latency %0d, RE_n %0d taps, DQ %0d %0d %0d %0d %0d %0d %0d %0d taps",
             $time, point, u_dut.trained[0], u_dut.g_channel[0].u_channel.u_train.latency,
             u_dut.g_channel[0].u_channel.u_train.share, dq_taps(0), dq_taps(1), dq_taps(2), dq_taps(3),
             dq_taps(4), dq_taps(5), dq_taps(6), dq_taps(7));
    if (u_dut.trained[0] !== 1'b1) fault("training failed");

    // one read per die, all four at once
    for (int d = 0; d < DIES; d++) issue(d + 1, d);
    deadline = $realtime + 400000.0;
    for (int d = 0; d < DIES; d++) expect_read(d, deadline);
    compare_pages();
    if (done_log.size() != 0) fault($sformatf("%0d unexpected done events", done_log.size()));
    for (int d = 0; d < DIES; d++)
      if (reads_done[d] != 1) fault($sformatf("die %0d read its array %0d times", d, reads_done[d]));

    verdict();
  end

  initial begin
    #(LIMIT_US * 1000.0);
    fault("time-out");
    verdict();
  end

endmodule
