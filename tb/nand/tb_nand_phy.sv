`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
module tb_nand_phy;

  localparam real T_R_TEST    = 5000.0;
  localparam real T_PROG_TEST = 20000.0;
  localparam real BIT_SKEW    = 0.4;

  logic clk = 1'b0, dqs_clk = 1'b0;
  logic rst_n = 1'b0, dqs_rst_n = 1'b0;

  // +strobe_in_phase runs the strobe clock in phase with nand_clk, which the strobe check
  // must catch
  always #5.0 clk = !clk;
  initial begin
    if (!$test$plusargs("strobe_in_phase")) #2.5;
    forever #5.0 dqs_clk = !dqs_clk;
  end

  // bus side, driven as the bus engine would
  logic        step;
  logic [3:0]  ce_n = 4'hF;
  logic        cle = 1'b0, ale = 1'b0, we_n = 1'b1, re_n = 1'b1;
  logic [1:0]  re_toggle = '0, dqs_toggle = '0;
  logic [31:0] dq = '0;
  logic        dq_oe = 1'b0, dqs_oe = 1'b0;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic [3:0]  latency = '0;
  logic        delay_load = 1'b0;
  logic [8:0]  delay_step = '0;
  logic [31:0] signature;
  logic [63:0] first_words;

  wire  [7:0]  pin_dq;
  wire         pin_dqs;
  logic        pin_re_n, pin_we_n, pin_cle, pin_ale, rb_n;
  logic [3:0]  pin_ce_n;

  nand_phy_x1 u_phy (
    .clk(clk), .rst_n(rst_n), .dqs_clk(dqs_clk), .dqs_rst_n(dqs_rst_n),
    .step(step), .ce_n(ce_n), .cle(cle), .ale(ale), .we_n(we_n), .re_n(re_n), .re_toggle(re_toggle),
    .dq(dq), .dq_oe(dq_oe), .dqs_oe(dqs_oe), .dqs_toggle(dqs_toggle), .rd_data(rd_data), .rd_valid(rd_valid),
    .latency(latency), .delay_load(delay_load), .delay_step(delay_step), .signature(signature),
    .first_words(first_words),
    .pin_dq(pin_dq), .pin_dqs(pin_dqs), .pin_re_n(pin_re_n), .pin_we_n(pin_we_n), .pin_cle(pin_cle),
    .pin_ale(pin_ale), .pin_ce_n(pin_ce_n)
  );

  nand_die #(.DIE(0), .T_R(T_R_TEST), .T_PROG(T_PROG_TEST), .T_BIT_SKEW(BIT_SKEW)) u_die (
    .ce_n(pin_ce_n[0]), .cle(pin_cle), .ale(pin_ale), .we_n(pin_we_n), .re_n(pin_re_n), .wp_n(1'b1),
    .dq(pin_dq), .dqs(pin_dqs), .rb_n(rb_n)
  );

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("FAIL at %0t: %s", $time, what);
  endfunction

  // the strobe sits in the middle of each written beat
  real last_dq_change = 0.0;
  int  strobes = 0;

  always @(pin_dq) if (u_phy.dq_drive_pin) last_dq_change = $realtime;

  always @(pin_dqs) if (checking_strobes && u_phy.dqs_drive_pin && u_phy.dq_drive_pin) begin
    if (pin_dqs === 1'b1 || (pin_dqs === 1'b0 && strobes % 2 == 1)) begin
      if ($realtime - last_dq_change < 2.4 || $realtime - last_dq_change > 2.6)
        fail($sformatf("strobe edge %0.3f ns after the data (%0d edges before)", $realtime - last_dq_change, strobes));
      strobes++;
    end
  end

  // one bus word: inputs change in the cycle after a step, as the bus engine's do
  task automatic word();
    do @(negedge clk); while (step);
  endtask

  task automatic words(int count);
    repeat (count) word();
  endtask

  task automatic latch(bit command, logic [7:0] value, bit fast);
    word();
    cle   = command;
    ale   = !command;
    dq    = {4{value}};
    dq_oe = 1'b1;
    words(fast ? 1 : 2);
    we_n = 1'b0;
    words(fast ? 1 : 3);
    we_n = 1'b1;
    words(fast ? 1 : 2);
    cle   = 1'b0;
    ale   = 1'b0;
    dq_oe = 1'b0;
  endtask

  // a parameter byte, latched by WE_n in SDR and by one strobe in NV-DDR2
  task automatic feature_byte(logic [7:0] value);
    word();
    dq     = {4{value}};
    dq_oe  = 1'b1;
    dqs_oe = 1'b1;
    words(2);
    we_n = 1'b0;
    words(3);
    we_n       = 1'b1;
    dqs_toggle = 2'b01;
    word();
    dqs_toggle = 2'b00;
    words(1);
    dq_oe  = 1'b0;
    dqs_oe = 1'b0;
  endtask

  task automatic wait_ready();
    words(4);
    while (rb_n !== 1'b1) word();
    words(2);
  endtask

  // RE_n's delay from the bus side to the pin, measured on every burst
  real re_set = 0.0, re_first_fall = 0.0, re_lead = 0.0;

  always @(negedge pin_re_n) if (re_first_fall < re_set) begin
    re_first_fall = $realtime;
    re_lead       = re_first_fall - re_set;
  end

  // the burst's first RE_n edge reaches the pin after fall_after
  task automatic read_burst(int groups, real fall_after = 0.0);
    do word(); while ($realtime + re_lead <= fall_after);
    re_n   = 1'b0;
    re_set = $realtime;
    words(3);
    re_toggle = 2'b11;
    words(groups);
    re_toggle = 2'b00;
    words(3);
    re_n = 1'b1;
    words(8);
  endtask

  task automatic column(logic [15:0] address);
    latch(1'b1, 8'h05, 1'b1);
    latch(1'b0, address[7:0], 1'b1);
    latch(1'b0, address[15:8], 1'b1);
    latch(1'b1, 8'hE0, 1'b1);
    words(26);
  endtask

  task automatic set_taps(int re_taps, int dq_taps);
    @(negedge clk) delay_load = 1'b1;
    @(negedge clk) delay_load = 1'b0;
    for (int k = 0; k < 127; k++) begin
      @(negedge clk) delay_step = {k < re_taps, {8{k < dq_taps}}};
      @(negedge clk) delay_step = '0;
    end
  endtask

  // captured words of a whole-page read, checked against the model's parameter page
  logic [31:0] captured [$];

  always @(posedge clk) if (rd_valid && step) captured.push_back(rd_data);

  function automatic int page_errors(int groups, int first_byte);
    int bad;
    bad = 0;
    if (captured.size() != groups) return 1000;
    for (int g = 0; g < groups; g++)
      for (int b = 0; b < 4; b++)
        if (captured[g][8*b +: 8] != u_die.param_page[(first_byte + (4 * g + b) / 2) % 256]) bad++;
    return bad;
  endfunction

  // consecutive bytes differ, so every beat moves the data lines
  function automatic logic [7:0] written(int index);
    return 8'(7 * index + 3);
  endfunction

  localparam logic [63:0] SIGNATURE_WORDS = 64'h49494646_4E4E4F4F;

  task automatic set_total(int total);
    if (total < 0) total = 0;
    if (total > 254) total = 254;
    set_taps(total > 127 ? 127 : 0, total > 127 ? total - 127 : total);
  endtask

  // a sweep of the total delay in steps of four taps, RE_n first and the DQ lines after,
  // with the word latency searched at each point
  task automatic scan(real dqsre, output int centre, output int best_latency);
    bit pass [64][16];
    int run, best_run;
    u_die.set_dqsre(dqsre);
    best_run     = 0;
    centre       = 0;
    best_latency = 0;
    for (int position = 0; position < 64; position++) begin
      set_total(4 * position);
      for (int l = 0; l < 16; l++) begin
        latency = 4'(l);
        column(16'd0);
        read_burst(2);
        pass[position][l] = first_words == SIGNATURE_WORDS;
      end
    end
    for (int l = 0; l < 16; l++) begin
      run = 0;
      for (int position = 0; position < 64; position++) begin
        run = pass[position][l] ? run + 1 : 0;
        if (run > best_run) begin
          best_run     = run;
          centre       = 4 * position - 2 * (run - 1);
          best_latency = l;
        end
      end
    end
    $display("%0t: tDQSRE %0.1f ns: widest pass at latency %0d, %0d taps centred on %0d", $time, dqsre,
             best_latency, 4 * best_run, centre);
    // the eye is the data valid window less the bit skew and the strobe skew
    if (4 * best_run * 0.025 < 2.4 || 4 * best_run * 0.025 > 3.8)
      fail($sformatf("eye of %0.2f ns", 4 * best_run * 0.025));
  endtask

  int x, l;
  logic [31:0] reference;
  bit checking_strobes = 1'b0;

  // the training signature needs every DQ bit to change within bytes 88 to 136
  function automatic void check_page_activity();
    logic [7:0] changed;
    changed = '0;
    for (int i = 89; i <= 136; i++) changed |= u_die.param_page[i] ^ u_die.param_page[i - 1];
    if (changed != 8'hFF) fail($sformatf("parameter page bits %08b never change in bytes 88 to 136", ~changed));
  endfunction

  initial begin
    #100;
    check_page_activity();
    @(negedge clk);
    rst_n     = 1'b1;
    dqs_rst_n = 1'b1;

    // reset and NV-DDR2 timing mode 4, in SDR timing
    word();
    ce_n = 4'b1110;
    words(2);
    latch(1'b1, 8'hFF, 1'b0);
    wait_ready();
    latch(1'b1, 8'hEF, 1'b0);
    latch(1'b0, 8'h01, 1'b0);
    words(10);
    feature_byte(8'h24);
    feature_byte(8'h00);
    feature_byte(8'h00);
    feature_byte(8'h00);
    wait_ready();
    if (!u_die.nvddr2) fail("die not in NV-DDR2");

    // parameter page
    latch(1'b1, 8'hEC, 1'b1);
    latch(1'b0, 8'h00, 1'b1);
    wait_ready();

    for (int end_point = 0; end_point < 2; end_point++) begin
      scan(end_point == 0 ? 2.0 : 25.0, x, l);
      latency = 4'(l);
      set_total(x);

      // the whole page at the centre, and its signature steady across the middle of the eye
      column(16'd0);
      captured.delete();
      read_burst(128);
      if (page_errors(128, 0) != 0) fail($sformatf("%0d parameter page bytes wrong", page_errors(128, 0)));
      column(16'd80);
      read_burst(32);
      reference = signature;
      for (int offset = -20; offset <= 20; offset += 10) begin
        set_total(x + offset);
        column(16'd80);
        read_burst(32);
        if (signature != reference) fail($sformatf("signature moves %0d taps from the centre", offset));
      end
      set_total(x >= 100 ? x - 100 : x + 100);
      column(16'd80);
      read_burst(32);
      if (signature == reference) fail("signature unchanged half a beat from the centre");
    end

    // data in through the strobe, then back out
    latch(1'b1, 8'h80, 1'b1);
    for (int i = 0; i < 5; i++) latch(1'b0, i == 2 ? 8'h05 : 8'h00, 1'b1);
    words(10);
    word();
    dq_oe  = 1'b1;
    dqs_oe = 1'b1;
    words(2);
    checking_strobes = 1'b1;
    for (int g = 0; g < 64; g++) begin
      for (int b = 0; b < 4; b++) dq[8*b +: 8] = written(4 * g + b);
      dqs_toggle = 2'b11;
      word();
    end
    dqs_toggle = 2'b00;
    words(2);
    checking_strobes = 1'b0;
    dq_oe  = 1'b0;
    dqs_oe = 1'b0;
    latch(1'b1, 8'h10, 1'b1);
    wait_ready();
    for (int i = 0; i < 256; i++)
      if (u_die.stored(5, i) != written(i))
        fail($sformatf("programmed byte %0d is %02h", i, u_die.stored(5, i)));
    if (strobes < 256) fail($sformatf("%0d strobe edges checked", strobes));

    // A status read may start just after the die turns ready, which tRR does not govern.
    // +plant_trr starts the page's data output there instead, which the die model must stop.
    // Half the delay goes to RE_n, so its edge falls between two edges of the bus clock, and
    // a first status read measures RE_n's lead with that delay.
    begin
      real ready_at;
      set_taps(x / 2, x - x / 2);
      latch(1'b1, 8'h70, 1'b1);
      words(10);
      read_burst(1);
      latch(1'b1, 8'h00, 1'b1);
      for (int i = 0; i < 5; i++) latch(1'b0, i == 2 ? 8'h05 : 8'h00, 1'b1);
      latch(1'b1, 8'h30, 1'b1);
      ready_at = u_die.t_we_rise + T_R_TEST;
      if (!$test$plusargs("plant_trr")) latch(1'b1, 8'h70, 1'b1);
      captured.delete();
      read_burst(1, ready_at);
      if (re_first_fall - u_die.ready_time <= 0.0 || re_first_fall - u_die.ready_time >= u_die.T_RR)
        fail($sformatf("read started %0.3f ns after ready, not inside tRR", re_first_fall - u_die.ready_time));
      else if (captured.size() != 1 || captured[0][7:0] != 8'hE0)
        fail($sformatf("status read %0.3f ns after ready is not one word of E0h (%0d words)", re_first_fall - u_die.ready_time,
                       captured.size()));
      else
        $display("%0t: status E0h read %0.3f ns after ready", $time, re_first_fall - u_die.ready_time);
    end

    if (errors == 0) $display("tb_nand_phy: 1 passed, 0 failed");
    else $fatal(1, "tb_nand_phy: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_nand_phy: time-out");
  end

endmodule
