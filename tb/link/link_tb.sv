`timescale 1ps/1fs
module link_tb;

  import timaru_pkg::*;
  import link_pkg::*;
  import link_tb_pkg::*;

  // clocks, with the two ends 400 ppm apart on the link and in the core
  localparam real MODULE_ECLK_HALF = 2500.0 * (1.0 + 150.0e-6);
  localparam real HOST_ECLK_HALF   = 2500.0 * (1.0 - 250.0e-6);
  localparam real MODULE_CORE_HALF = 6250.0 * (1.0 + 100.0e-6);
  localparam real HOST_CORE_HALF   = 6250.0 * (1.0 - 200.0e-6);

  logic m_core_clk = 1'b0, h_core_clk = 1'b0, m_eclk = 1'b0, h_eclk_free = 1'b0;
  logic h_eclk_run = 1'b1, h_eclk_enable = 1'b1;
  logic m_rst_n = 1'b0, h_rst_n = 1'b0;
  wire  h_eclk = h_eclk_free & h_eclk_enable;

  always #(MODULE_CORE_HALF * 1ps) m_core_clk = !m_core_clk;
  always #(HOST_CORE_HALF * 1ps)   h_core_clk = !h_core_clk;
  always #(MODULE_ECLK_HALF * 1ps) m_eclk = !m_eclk;
  always #(HOST_ECLK_HALF * 1ps)   h_eclk_free = !h_eclk_free;

  // the host's clock stops and starts while low, without runt pulses
  always @(negedge h_eclk_free) h_eclk_enable <= h_eclk_run;

  // the two ends
  logic       m_tx_clk, h_tx_clk, m_rx_clk, h_rx_clk;
  logic [7:0] m_tx_data, h_tx_data, m_rx_data, h_rx_data;

  logic        m_rx_valid, m_rx_ready, m_rx_sof, m_rx_eof, m_rx_good;
  logic [63:0] m_rx_data_word;
  logic        m_tx_valid, m_tx_ready, m_tx_sof, m_tx_eof;
  logic [63:0] m_tx_data_word;
  logic        m_link_up, m_link_down;
  link_status_t m_status;

  logic        h_rx_valid, h_rx_ready, h_rx_sof, h_rx_eof, h_rx_good;
  logic [63:0] h_rx_data_word;
  logic        h_tx_valid, h_tx_ready, h_tx_sof, h_tx_eof;
  logic [63:0] h_tx_data_word;
  logic        h_link_up, h_link_down;
  link_status_t h_status;

  link_layer #(.HOST_END(1'b0)) u_module (
    .core_clk (m_core_clk), .core_rst_n (m_rst_n), .tx_eclk (m_eclk),
    .rx_clk_p (m_rx_clk), .rx_data_p (m_rx_data), .tx_clk_p (m_tx_clk), .tx_data_p (m_tx_data),
    .rx_valid (m_rx_valid), .rx_ready (m_rx_ready), .rx_data (m_rx_data_word),
    .rx_sof (m_rx_sof), .rx_eof (m_rx_eof), .rx_good (m_rx_good),
    .tx_valid (m_tx_valid), .tx_ready (m_tx_ready), .tx_data (m_tx_data_word),
    .tx_sof (m_tx_sof), .tx_eof (m_tx_eof),
    .link_up (m_link_up), .link_down (m_link_down), .status (m_status)
  );

  link_layer #(.HOST_END(1'b1)) u_host (
    .core_clk (h_core_clk), .core_rst_n (h_rst_n), .tx_eclk (h_eclk),
    .rx_clk_p (h_rx_clk), .rx_data_p (h_rx_data), .tx_clk_p (h_tx_clk), .tx_data_p (h_tx_data),
    .rx_valid (h_rx_valid), .rx_ready (h_rx_ready), .rx_data (h_rx_data_word),
    .rx_sof (h_rx_sof), .rx_eof (h_rx_eof), .rx_good (h_rx_good),
    .tx_valid (h_tx_valid), .tx_ready (h_tx_ready), .tx_data (h_tx_data_word),
    .tx_sof (h_tx_sof), .tx_eof (h_tx_eof),
    .link_up (h_link_up), .link_down (h_link_down), .status (h_status)
  );

  // lane skews up to 16 UI (40 ns), a different set each way
  link_channel #(
    .NAME    ("host to module"),
    .SKEW_PS ({16'd1000, 16'd32750, 16'd22000, 16'd5500, 16'd29250, 16'd13250, 16'd40000, 16'd0}),
    .SEED    (11)
  ) u_down_wire (.tx_clk_p(h_tx_clk), .tx_data_p(h_tx_data), .rx_clk_p(m_rx_clk), .rx_data_p(m_rx_data));

  link_channel #(
    .NAME    ("module to host"),
    .SKEW_PS ({16'd3300, 16'd11000, 16'd25250, 16'd40000, 16'd18500, 16'd7250, 16'd0, 16'd36000}),
    .SEED    (23)
  ) u_up_wire (.tx_clk_p(m_tx_clk), .tx_data_p(m_tx_data), .rx_clk_p(h_rx_clk), .rx_data_p(h_rx_data));

  // traffic each way
  link_stream #(.NAME("host to module"), .SEED(5)) u_down (
    .tx_clk (h_core_clk), .tx_link_up (h_link_up), .tx_valid (h_tx_valid), .tx_ready (h_tx_ready),
    .tx_data (h_tx_data_word), .tx_sof (h_tx_sof), .tx_eof (h_tx_eof),
    .rx_clk (m_core_clk), .rx_valid (m_rx_valid), .rx_ready (m_rx_ready), .rx_data (m_rx_data_word),
    .rx_sof (m_rx_sof), .rx_eof (m_rx_eof), .rx_good (m_rx_good)
  );

  link_stream #(.NAME("module to host"), .SEED(9)) u_up (
    .tx_clk (m_core_clk), .tx_link_up (m_link_up), .tx_valid (m_tx_valid), .tx_ready (m_tx_ready),
    .tx_data (m_tx_data_word), .tx_sof (m_tx_sof), .tx_eof (m_tx_eof),
    .rx_clk (h_core_clk), .rx_valid (h_rx_valid), .rx_ready (h_rx_ready), .rx_data (h_rx_data_word),
    .rx_sof (h_rx_sof), .rx_eof (h_rx_eof), .rx_good (h_rx_good)
  );

  // checks
  int errors = 0;

  task automatic fail(string what);
    $display("%0t FAIL: %s", $time, what);
    errors++;
  endtask

  task automatic expect_at_least(string what, int got, int want);
    if (got < want) fail($sformatf("%s is %0d, expected at least %0d", what, got, want));
    else $display("%0t   %s: %0d", $time, what, got);
  endtask

  // gaps in the forwarded clocks at the module's pins
  realtime rx_clock_last = 0, rx_clock_back = 0, tx_clock_last = 0, tx_clock_gap = 0;
  logic    m_link_downs_seen = 1'b0;
  int      module_link_downs = 0;

  always @(m_rx_clk) begin
    if ($realtime - rx_clock_last > 1us) rx_clock_back = $realtime;
    rx_clock_last = $realtime;
  end

  always @(m_tx_clk) begin
    if ($realtime - tx_clock_last > tx_clock_gap && tx_clock_last > 0 && m_link_downs_seen)
      tx_clock_gap = $realtime - tx_clock_last;
    tx_clock_last = $realtime;
  end

  // a link reset loses the frames in flight both ways
  always @(posedge m_core_clk)
    if (m_link_down) begin
      module_link_downs++;
      m_link_downs_seen = 1'b1;
      u_down.flush();
      u_up.flush();
      u_up_wire.resync();
    end

  // the host retrains after a loss the module declared
  always @(posedge h_core_clk)
    if (h_link_down) u_down_wire.resync();

  // alignment watch probes
  int      m_strays = 0, h_strays = 0, m_strays_before, h_strays_before;
  int      m_marks_most = 0;
  realtime m_window_longest = 0;

  always @(posedge u_module.u_core.rx_clk)
    if (u_module.u_core.stray_word) m_strays++;

  always @(posedge u_host.u_core.rx_clk)
    if (u_host.u_core.stray_word) h_strays++;

  always @(posedge m_core_clk) begin
    if (int'(u_module.u_core.u_control.stray_marks) > m_marks_most)
      m_marks_most = int'(u_module.u_core.u_control.stray_marks);
    if (u_module.u_core.u_control.stray_timer * 1.0e6 / 80.0 > m_window_longest)
      m_window_longest = u_module.u_core.u_control.stray_timer * 1.0e6 / 80.0;
  end

  task automatic expect_no_strays(string phase, logic module_end, logic host_end);
    if (module_end && m_strays != m_strays_before)
      fail($sformatf("%s: module saw %0d stray words", phase, m_strays - m_strays_before));
    if (host_end && h_strays != h_strays_before)
      fail($sformatf("%s: host saw %0d stray words", phase, h_strays - h_strays_before));
  endtask

  // the alignment watch is forced off, and the slip test must fail
  initial
    if ($test$plusargs("plant_watch_off")) force u_module.u_core.u_control.misaligned = 1'b0;

  // no transfer while the logic behind the port is in reset
  always @(posedge m_core_clk)
    if (m_status.state == LS_DOWN && (m_tx_ready || m_rx_valid || m_link_up))
      fail("module port active while its link layer is held");

  // the sweep's run decisions, registered a cycle ahead, equal the live compares
  always @(posedge u_module.u_core.rx_clk)
    if (u_module.u_core.u_align.state == u_module.u_core.u_align.A_EVALUATE)
      for (int l = 0; l < LANES; l++)
        if (u_module.u_core.u_align.run_extends[l] != (u_module.u_core.u_align.run_length[l] != 0 &&
              u_module.u_core.u_align.rotation[l] == u_module.u_core.u_align.run_rotation[l]) ||
            u_module.u_core.u_align.run_longer[l] !=
              (u_module.u_core.u_align.run_length[l] + 8'd1 > u_module.u_core.u_align.best_length[l]) ||
            u_module.u_core.u_align.best_empty[l] != (u_module.u_core.u_align.best_length[l] == 0) ||
            u_module.u_core.u_align.run_next[l] != u_module.u_core.u_align.run_length[l] + 8'd1)
          fail($sformatf("module lane %0d run decision stale in A_EVALUATE", l));

  // the framer reserves room, so the receive crossing never refuses a word
  always @(posedge u_module.u_core.rx_clk)
    if (u_module.u_core.buffer_valid && !u_module.u_core.u_rx_words.wr_ready && m_link_up)
      fail("receive word dropped at the crossing");

  task automatic wait_cycles(int n);
    repeat (n) @(posedge m_core_clk);
  endtask

  task automatic wait_link_down(int count_then, realtime from, realtime limit, string missing, output realtime at);
    while (module_link_downs == count_then) begin
      @(posedge m_core_clk);
      if ($realtime - from > limit) begin
        fail(missing);
        break;
      end
    end
    at = $realtime;
  endtask

  task automatic wait_link_up(int limit_us, output realtime at);
    realtime start;
    start = $realtime;
    while (!(m_link_up && h_link_up)) begin
      @(posedge m_core_clk);
      if ($realtime - start > limit_us * 1.0e6) begin
        fail($sformatf("link not up after %0d us", limit_us));
        at = $realtime;
        return;
      end
    end
    at = $realtime;
  endtask

  task automatic drain(string phase, int limit_us);
    realtime start;
    start = $realtime;
    while (!(u_down.idle() && u_up.idle())) begin
      @(posedge m_core_clk);
      if ($realtime - start > limit_us * 1.0e6) begin
        fail($sformatf("%s: traffic not drained after %0d us (%0d/%0d words waiting)", phase, limit_us,
                       u_down.expected.size(), u_up.expected.size()));
        return;
      end
    end
    $display("%0t %s done, %0d and %0d frames delivered so far", $time, phase,
             u_down.delivered, u_up.delivered);
  endtask

  // every frame type each way, with each length it allows
  task automatic every_type(int rounds);
    for (int r = 0; r < rounds; r++) begin
      u_down.queue_frame(FT_COMMAND, 64, 0, 0);
      u_down.queue_frame(FT_DOORBELL, 0, 0, 0);
      u_down.queue_frame(FT_DATA_OUT, 4096, 0, 0);
      u_down.queue_frame(FT_TASK_MGMT, 0, 0, 0);
      u_down.queue_frame(FT_REGISTER, 0, 0, 0);
      u_down.queue_frame(FT_REGISTER, 8, 0, 0);
      u_down.queue_frame(FT_NOP, 0, 0, 0);
      u_up.queue_frame(FT_NOP, 0, 0, 0);
      u_up.queue_frame(FT_QUEUE_STATE, 256, 0, 0);
      u_up.queue_frame(FT_RESPONSE, 16, 0, 0);
      u_up.queue_frame(FT_RTT, 0, 0, 0);
      u_up.queue_frame(FT_DATA_IN, 4096, 0, 0);
      u_up.queue_frame(FT_TM_RESPONSE, 0, 0, 0);
      u_up.queue_frame(FT_REG_RESPONSE, 8, 0, 0);
      u_up.queue_frame(FT_REJECT, 0, 0, 0);
    end
  endtask

  link_status_t m_before, h_before;

  task automatic snapshot();
    m_before        = m_status;
    h_before        = h_status;
    m_strays_before = m_strays;
    h_strays_before = h_strays;
  endtask

  // test sequence
  realtime up_at, clock_back_at, first_frame_at, down_at, stopped_at, slipped_at;
  int      downs_before, corrupted_before;

  // A slip is found within one 500 us window of the first stray word, and
  // the queued frames bring stray words within a few microseconds of the slip.
  task automatic slip_test();
    snapshot();
    downs_before = module_link_downs;
    tx_clock_gap = 0;
    for (int i = 0; i < 3; i++) u_down.queue_frame(FT_COMMAND, 64, 0, 0);
    u_down.queue_frame(FT_DATA_OUT, 4096, 0, 0);
    for (int i = 0; i < 3; i++) u_down.queue_frame(FT_REGISTER, 0, 0, 0);
    while (!(u_down_wire.state == M_PAYLOAD && u_down_wire.payload_index > 100))
      @(posedge h_core_clk);
    u_down_wire.slip_ps = 2500;
    slipped_at = $realtime;
    wait_link_down(downs_before, slipped_at, 520us,
                   "alignment watch: no link_down within 520 us of a one-bit slip on every lane", down_at);
    if (module_link_downs == downs_before) return;
    $display("%0t alignment watch: link_down %0.1f us after the slip, %0d stray words", $time,
             (down_at - slipped_at) / 1.0e6, m_strays - m_strays_before);
    wait_cycles(40 * 80);
    if (tx_clock_gap < 3.9us) fail("alignment watch: module's forwarded clock not held low for 4 us");
    wait_link_up(1000, up_at);
    $display("%0t link up again %0.1f us after the alignment loss", $time, (up_at - down_at) / 1.0e6);
    if (m_status.link_losses != m_before.link_losses + 1) fail("module link loss count did not step by one");
    every_type(1);
    drain("traffic after the alignment loss", 400);
  endtask

  initial begin
    #(200ns);
    m_rst_n = 1'b1;
    h_rst_n = 1'b1;

    // training with skew, drift and jitter
    wait_link_up(1000, up_at);
    $display("%0t link up after %0.1f us", $time, up_at / 1.0e6);
    if (m_status.lanes_aligned != 8'hFF) fail("module lanes not all aligned");

    // a short run for the planted case
    if ($test$plusargs("plant_watch_off")) begin
      slip_test();
      if (errors == 0) $display("PASS link_tb");
      else $fatal(1, "link_tb: %0d errors", errors);
      $finish;
    end

    // frames of every length
    snapshot();
    every_type(3);
    drain("every frame type", 400);
    expect_no_strays("every frame type", 1'b1, 1'b1);

    // corrupted header: the receiver hunts, then NAKs the sequence gap
    snapshot();
    u_down_wire.corrupt_type = FT_COMMAND;
    u_down_wire.corrupt_kind = C_HEADER;
    for (int i = 0; i < 6; i++) u_down.queue_frame(FT_COMMAND, 64, 0, 0);
    drain("corrupted header", 300);
    expect_at_least("module header CRC errors", int'(m_status.header_crc_errors - m_before.header_crc_errors), 1);
    expect_at_least("module NAKs sent", int'(m_status.naks_sent - m_before.naks_sent), 1);
    expect_at_least("host NAKs received", int'(h_status.naks_received - h_before.naks_received), 1);
    expect_at_least("host replays", int'(h_status.replays - h_before.replays), 1);

    // corrupted payload: NAK for the payload CRC and a replay
    snapshot();
    u_up_wire.corrupt_type = FT_QUEUE_STATE;
    u_up_wire.corrupt_word = 5;
    u_up_wire.corrupt_kind = C_PAYLOAD;
    for (int i = 0; i < 4; i++) u_up.queue_frame(FT_QUEUE_STATE, 256, 0, 0);
    drain("corrupted payload", 300);
    expect_at_least("host payload CRC errors", int'(h_status.payload_crc_errors - h_before.payload_crc_errors), 1);
    expect_at_least("host NAKs sent", int'(h_status.naks_sent - h_before.naks_sent), 1);
    expect_at_least("module replays", int'(m_status.replays - m_before.replays), 1);
    expect_at_least("module frames delivered with rx_good low", u_up.delivered_bad, 1);

    // dropped ACKs: the sender replays after 50 us, and the duplicates draw
    // a new ACK
    snapshot();
    u_up_wire.corrupt_until = $realtime + 60us;
    u_up_wire.corrupt_kind  = C_ACKS;
    for (int i = 0; i < 3; i++) u_down.queue_frame(FT_NOP, 0, 0, 0);
    drain("dropped ACK", 100);
    wait_cycles(200 * 80);
    u_up_wire.corrupt_kind = C_NONE;
    expect_no_strays("dropped ACK with duplicates", 1'b1, 1'b0);
    expect_at_least("ACKs dropped on the wire", u_up_wire.corrupted, 1);
    expect_at_least("host replays after the time-out", int'(h_status.replays - h_before.replays), 1);
    snapshot();
    wait_cycles(150 * 80);
    if (h_status.replays != h_before.replays) fail("host still replaying after the ACK got through");

    // false frame starts inside a payload whose real header is lost
    snapshot();
    u_down_wire.corrupt_type = FT_DATA_OUT;
    u_down_wire.corrupt_kind = C_HEADER;
    u_down.queue_frame(FT_DATA_OUT, 4096, 1, 12'(u_down.next_seq + 12'd1000));
    for (int i = 0; i < 3; i++) u_down.queue_frame(FT_COMMAND, 64, 0, 0);
    drain("false frame start", 400);
    expect_at_least("module header CRC errors", int'(m_status.header_crc_errors - m_before.header_crc_errors), 2);
    expect_at_least("module NAKs sent", int'(m_status.naks_sent - m_before.naks_sent), 1);

    // full receive buffer: frames that do not fit are dropped and NAKed
    snapshot();
    u_down.stall = 1'b1;
    for (int i = 0; i < 3; i++) u_down.queue_frame(FT_DATA_OUT, 4096, 0, 0);
    for (int i = 0; i < 4; i++) u_down.queue_frame(FT_COMMAND, 64, 0, 0);
    wait_cycles(80 * 80);
    u_down.stall = 1'b0;
    drain("full receive buffer", 600);
    expect_no_strays("full receive buffer", 1'b1, 1'b0);
    expect_at_least("module NAKs sent", int'(m_status.naks_sent - m_before.naks_sent), 1);
    if (!u_up_wire.nak_reasons[NAK_NO_ROOM]) fail("no NAK for a full receive buffer on the wire");

    // clock loss in the middle of a DATA OUT, then relink
    snapshot();
    u_down.queue_frame(FT_DATA_OUT, 4096, 0, 0);
    u_up.queue_frame(FT_DATA_IN, 4096, 0, 0);
    while (!(u_down_wire.state == M_PAYLOAD && u_down_wire.payload_index > 100))
      @(posedge h_core_clk);
    h_eclk_run = 1'b0;
    h_rst_n    = 1'b0;
    stopped_at = $realtime;
    u_down_wire.resync();
    wait_link_down(0, stopped_at, 5us, "no link_down 5 us after the clock stopped", down_at);
    $display("%0t link_down %0.2f us after the clock stopped", $time, (down_at - stopped_at) / 1.0e6);
    wait_cycles(20 * 80);
    if (m_status.state != LS_DOWN) fail("module not held while the clock is stopped");
    h_rst_n    = 1'b1;
    h_eclk_run = 1'b1;
    wait_link_up(2000, up_at);
    clock_back_at = rx_clock_back;
    $display("%0t forwarded clock back at the module's pins at %0t, module's own clock stopped for %0.2f us",
             $time, clock_back_at, tx_clock_gap / 1.0e6);
    if (tx_clock_gap < 3.9us || tx_clock_gap > 6us) fail("module's forwarded clock not held low for 4 us");
    u_down.queue_frame(FT_COMMAND, 64, 0, 0);
    while (u_down.delivered == 0 || u_down.last_delivery < up_at) begin
      @(posedge m_core_clk);
      if ($realtime - clock_back_at > 2ms) begin
        fail("no frame taken within 2 ms of the clock's return");
        break;
      end
    end
    first_frame_at = $realtime;
    $display("%0t relink: link up %0.1f us and first frame taken %0.1f us after the clock returned (limit 2000 us)",
             $time, (up_at - clock_back_at) / 1.0e6, (first_frame_at - clock_back_at) / 1.0e6);
    if (first_frame_at - clock_back_at > 2ms) fail("relink slower than 2 ms");
    if (m_status.link_losses != m_before.link_losses + 1) fail("module link loss count did not step by one");

    // traffic again after relink
    every_type(1);
    drain("traffic after relink", 400);

    // damaged DATA OUT headers back to back, then in their replays: a long
    // run of stray words that every window ends with a good header
    snapshot();
    corrupted_before = u_down_wire.corrupted;
    m_marks_most     = 0;
    m_window_longest = 0;
    u_down_wire.corrupt_type   = FT_DATA_OUT;
    u_down_wire.corrupt_kind   = C_HEADER;
    u_down_wire.corrupt_repeat = 10;
    for (int i = 0; i < 4; i++) u_down.queue_frame(FT_DATA_OUT, 4096, 0, 0);
    drain("damaged headers back to back", 600);
    u_down_wire.corrupt_kind = C_NONE;
    expect_at_least("DATA OUT headers damaged", u_down_wire.corrupted - corrupted_before, 10);
    expect_at_least("module stray words", m_strays - m_strays_before, 4000);
    expect_at_least("module stray marks in one window", m_marks_most, 4);
    $display("%0t longest window without a good header %0.1f us (limit 500 us)", $time,
             m_window_longest / 1.0e6);
    if (m_status.link_losses != m_before.link_losses) fail("alignment watch took a healthy link down");

    // one-bit slip on every lane
    slip_test();

    // summary
    if (m_status.tx_underrun || h_status.tx_underrun) fail("transmit fifo ran empty inside a frame");
    errors += u_down.errors + u_up.errors + u_down_wire.errors + u_up_wire.errors;
    $display("module: HCRC errors %0d, payload CRC errors %0d, NAKs sent %0d, NAKs received %0d, replays %0d, link losses %0d",
             m_status.header_crc_errors, m_status.payload_crc_errors, m_status.naks_sent,
             m_status.naks_received, m_status.replays, m_status.link_losses);
    $display("host:   HCRC errors %0d, payload CRC errors %0d, NAKs sent %0d, NAKs received %0d, replays %0d",
             h_status.header_crc_errors, h_status.payload_crc_errors, h_status.naks_sent,
             h_status.naks_received, h_status.replays);
    $display("frames delivered: %0d host to module, %0d module to host", u_down.delivered, u_up.delivered);
    if (errors == 0) $display("PASS link_tb");
    else $fatal(1, "link_tb: %0d errors", errors);
    $finish;
  end

  // progress, with +progress
  initial
    if ($test$plusargs("progress"))
      forever begin
        #(20us);
        $display("%0t progress: module align %0d train up %0d/%0d link %0d, host align %0d up %0d/%0d link %0d",
                 $time, u_module.u_core.u_align.state, u_module.u_core.rx_up, u_module.u_core.tx_up, m_link_up,
                 u_host.u_core.u_align.state, u_host.u_core.rx_up, u_host.u_core.tx_up, h_link_up);
        $display("    wires: down frames %0d state %0d errors %0d corrupted %0d, up frames %0d state %0d errors %0d acks %0d naks %0d replays %0d",
                 u_down_wire.frames, u_down_wire.state, u_down_wire.errors, u_down_wire.corrupted,
                 u_up_wire.frames, u_up_wire.state, u_up_wire.errors, u_up_wire.acks, u_up_wire.naks, u_up_wire.replays);
      end

  // overall time limit
  initial begin
    #(4ms);
    $fatal(1, "link_tb: time limit reached");
  end

endmodule
