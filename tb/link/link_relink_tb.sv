`timescale 1ps/1fs
module link_relink_tb;

  import timaru_pkg::*;
  import link_pkg::*;
  import link_host_pkg::*;

  localparam real CORE_HALF = 6250.0 * (1.0 + 120.0e-6);
  localparam real ECLK_HALF = 2500.0 * (1.0 - 180.0e-6);

  logic core_clk = 1'b0, eclk = 1'b0, rst_n = 1'b0;

  always #(CORE_HALF * 1ps) core_clk = !core_clk;
  always #(ECLK_HALF * 1ps) eclk = !eclk;

  logic        h_clk, m_clk;
  logic [7:0]  h_data, m_data;
  logic        rx_valid, rx_ready, rx_sof, rx_eof, rx_good;
  logic [63:0] rx_data;
  logic        link_up, link_down;
  link_pkg::link_status_t status;

  // The host model stops its clock low, so a stop that begins high is made
  // by holding the module's pin high over it.
  logic hold_high = 1'b0;
  wire  pin_clk   = hold_high ? 1'b1 : h_clk;

  // planted faults
  logic      quiet = 1'b0;
  logic      zero_word = 1'b0;
  wire [7:0] pin_data = quiet ? 8'h00 : h_data;
  wire [7:0] module_data = zero_word ? 8'h00 : m_data;

  link_layer #(.HOST_END(1'b0)) u_module (
    .core_clk (core_clk), .core_rst_n (rst_n), .tx_eclk (eclk),
    .rx_clk_p (pin_clk), .rx_data_p (pin_data), .tx_clk_p (m_clk), .tx_data_p (m_data),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data),
    .rx_sof (rx_sof), .rx_eof (rx_eof), .rx_good (rx_good),
    .tx_valid (1'b0), .tx_ready (), .tx_data (64'h0), .tx_sof (1'b0), .tx_eof (1'b0),
    .link_up (link_up), .link_down (link_down), .status (status)
  );

  link_host #(.AT_HOST(1'b1), .NAME("host"),
              .LANE_DELAY_NS('{0.0, 0.3, 0.6, 0.1, 0.5, 0.2, 0.4, 0.0})) host (
    .tx_clk(h_clk), .tx_data(h_data), .rx_clk(m_clk), .rx_data(module_data));

  link_training_watch module_blocks (.clk(m_clk), .data(module_data));
  link_training_watch host_blocks (.clk(pin_clk), .data(pin_data));

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    $display("%0.2f us link_relink_tb: error: %s", $realtime / 1.0e6, text);
    if (errors == 0) first_error = text;
    errors++;
  endfunction

  // frames the module took
  int taken = 0;

  initial rx_ready = 1'b1;

  always @(posedge core_clk)
    if (rx_valid && rx_ready && rx_eof && rx_good) taken++;

  // each link loss starts both directions' training again
  int losses = 0;

  always @(posedge core_clk)
    if (link_down) begin
      losses++;
      module_blocks.clear();
      host_blocks.clear();
    end

  // Training rule: a word other than a training word after a READY block
  // means the sender has left training, which the module may do only after
  // 16 READY blocks of its own and one received, all since its last link_down.
  always @(module_blocks.after_ready) begin
    string between;
    between = "";
    if (module_blocks.ready_session != module_blocks.session) between = " and a link_down between them";
    if (between != "" || module_blocks.ready_number < 16 || host_blocks.ready_blocks < 1)
      fail($sformatf("module sent %016h right after READY block %0d of its training%s, with %0d READY blocks received, so it had not left training",
                     module_blocks.follower, module_blocks.ready_number, between, host_blocks.ready_blocks));
  end

  task automatic wait_link(realtime from, realtime limit, string what, output bit up);
    link_frame frame;
    while (!(link_up && host.link_up) && $realtime - from < limit) #(100ns);
    up = link_up && host.link_up;
    if (!up) begin
      fail($sformatf("%s: link not up within %0.0f us of the clock's return (module link_up %0d, host receiver up %0d, transmitter up %0d)",
                     what, limit / 1.0e6, link_up, host.rx_up, host.tx_up));
      return;
    end
    frame = new(TYPE_NOP, 8'd0, 8'd0, 48'(taken + 1));
    begin
      int taken_before = taken;
      host.send(frame);
      while (taken == taken_before && $realtime - from < limit) #(100ns);
      up = taken != taken_before;
    end
    if (!up) fail($sformatf("%s: no frame taken within %0.0f us of the clock's return", what, limit / 1.0e6));
  endtask

  // the host retrains, and its clock stops once the module has sent READY
  task automatic trial(int number, bit high, real stop_ns, int offset_ns, bit plant_word, bit plant_quiet);
    string   level = "low";
    string   what;
    realtime back;
    int      losses_before = losses;
    bit      up;

    if (high) level = "high";
    what = $sformatf("trial %0d (stop %0.2f us held %s, %0d ns after a READY block)", number, stop_ns / 1000.0, level,
                     offset_ns);
    host.stop_clock(3000.0);
    while (losses == losses_before) #(100ns);
    fork
      @(module_blocks.ready_block);
      #(1ms);
    join_any
    disable fork;
    if (module_blocks.ready_blocks == 0) begin
      fail($sformatf("%s: module sent no READY block within 1 ms of the retrain", what));
      return;
    end

    if (plant_word) begin
      zero_word = 1'b1;
      #(21ns);
      zero_word = 1'b0;
      back = $realtime;
    end else begin
      #(offset_ns * 1ns);
      if (high) begin
        @(posedge h_clk);
        hold_high = 1'b1;
      end
      host.stop_clock(stop_ns, 1'b0);
      hold_high = 1'b0;
      back = $realtime;
    end

    if (plant_quiet) quiet = 1'b1;
    wait_link(back, 2ms, what, up);
    quiet = 1'b0;
    if (up) $display("%0.2f us %s: link up and a frame taken %0.1f us after the clock's return", $realtime / 1.0e6,
                     what, ($realtime - back) / 1.0e6);
  endtask

  initial begin
    real stops [3] = '{1200.0, 1550.0, 1900.0};
    bit  every = $test$plusargs("all_trials");
    bit  up;
    int  number = 0;
    int  failed = 0;
    int  errors_before;

    host.lane_skew = '{0, 0, 0, 0, 0, 0, 0, 0};
    host.ppm = 250.0;
    #(100ns);
    rst_n = 1'b1;
    host.enable = 1'b1;
    wait_link(0, 1ms, "power-up", up);

    if ($test$plusargs("plant_zero_word")) trial(0, 1'b0, 0.0, 0, 1'b1, 1'b0);
    else if ($test$plusargs("plant_quiet")) trial(0, 1'b0, stops[0], 0, 1'b0, 1'b1);
    else
      for (int level = 0; level < 2 && !(failed >= 2 && !every); level++)
        for (int s = 0; s < 3 && !(failed >= 2 && !every); s++)
          for (int offset = 0; offset < 160 && !(failed >= 2 && !every); offset += 20) begin
            errors_before = errors;
            trial(number++, level == 1, stops[s], offset, 1'b0, 1'b0);
            if (errors != errors_before) failed++;
            if (failed == 2 && !every) $display("%0.2f us two trials failed, the rest left out (+all_trials runs them)", $realtime / 1.0e6);
          end

    $display("%0d trials, %0d failed, %0d link losses", number, failed, losses);
    if (errors == 0) $display("PASS link_relink_tb");
    else $fatal(1, "link_relink_tb: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(200ms);
    $fatal(1, "link_relink_tb: time limit reached, %0d errors, first: %s", errors, first_error);
  end

endmodule
