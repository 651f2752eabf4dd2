`timescale 1ps/1fs
module link_nak_room_tb;

  import timaru_pkg::*;
  import link_host_pkg::*;

  localparam real CORE_HALF = 6250.0 * (1.0 + 120.0e-6);
  localparam real ECLK_HALF = 2500.0 * (1.0 - 180.0e-6);

  logic core_clk = 1'b0, eclk = 1'b0, rst_n = 1'b0;

  always #(CORE_HALF * 1ps) core_clk = !core_clk;
  always #(ECLK_HALF * 1ps) eclk = !eclk;

  logic        h_clk, m_clk;
  logic [7:0]  h_data, m_data;
  logic        rx_valid, rx_sof, rx_eof, rx_good;
  logic        rx_ready = 1'b1;
  logic [63:0] rx_data;
  logic        tx_valid, tx_ready, tx_sof, tx_eof;
  logic [63:0] tx_data;
  logic        link_up, link_down;
  link_pkg::link_status_t status;

  link_layer #(.HOST_END(1'b0)) u_module (
    .core_clk (core_clk), .core_rst_n (rst_n), .tx_eclk (eclk),
    .rx_clk_p (h_clk), .rx_data_p (h_data), .tx_clk_p (m_clk), .tx_data_p (m_data),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data),
    .rx_sof (rx_sof), .rx_eof (rx_eof), .rx_good (rx_good),
    .tx_valid (tx_valid), .tx_ready (tx_ready), .tx_data (tx_data),
    .tx_sof (tx_sof), .tx_eof (tx_eof),
    .link_up (link_up), .link_down (link_down), .status (status)
  );

  link_host #(.AT_HOST(1'b1), .NAME("host"),
              .LANE_DELAY_NS('{0.0, 0.3, 0.9, 0.1, 1.1, 0.5, 0.7, 0.2})) host (
    .tx_clk(h_clk), .tx_data(h_data), .rx_clk(m_clk), .rx_data(m_data));

  link_monitor monitor (.h2m_clk(h_clk), .h2m_data(h_data), .m2h_clk(m_clk), .m2h_data(m_data));

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    string line = $sformatf("%0.3f us link_nak_room_tb: error: %s", $realtime / 1.0e6, text);
    $display("%s", line);
    if (errors == 0) first_error = line;
    errors++;
  endfunction

  function automatic void note(string text);
    $display("%0.3f us link_nak_room_tb: %s", $realtime / 1.0e6, text);
  endfunction

  // names inside the link layer
  wire        room_nak_request  = u_module.u_core.u_ack.nak_request;
  wire [11:0] room_event_value  = u_module.u_core.u_ack.event_data.value;
  wire [3:0]  room_accepted     = u_module.u_core.u_ack.accepted;
  wire        room_nak_pending  = u_module.u_core.u_ack.nak_pending;
  wire        room_duplicate    = u_module.u_core.u_ack.duplicate_pending;
  wire        room_taken        = u_module.u_core.u_retry.control_taken;
  wire        room_taken_nak    = u_module.u_core.u_retry.control_is_nak;
  wire [2:0]  room_send_state   = u_module.u_core.u_retry.send_state;
  wire [11:0] room_unacked      = u_module.u_core.u_retry.outstanding;
  wire [10:0] room_free         = u_module.u_core.u_framer.room;

  localparam logic [2:0] SEND_FRAME = 3'd6;

  // the refusal's NAK request, the end of the module's frame and the first
  // control frame of a trial, in core_clk cycles
  longint cycle = 0;
  bit     watch = 1'b0;
  longint refusal_cycle = -1;
  longint frame_end_cycle = -1;
  longint taken_cycle = -1;
  bit     taken_kind = 1'b0;
  bit     was_sending = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (watch) begin
      if (room_nak_request && room_event_value[7:0] == 8'h03 && refusal_cycle < 0) refusal_cycle = cycle;
      if (was_sending && room_send_state != SEND_FRAME) frame_end_cycle = cycle;
      if (room_taken && taken_cycle < 0) begin
        taken_cycle = cycle;
        taken_kind = room_taken_nak;
      end
    end
    was_sending = room_send_state == SEND_FRAME;
  end

  // module to host: frames handed to the link layer a word a cycle
  logic [63:0] sending[$];
  int          taken_words = 0;

  initial begin
    tx_valid = 1'b0;
    tx_sof   = 1'b0;
    tx_eof   = 1'b0;
    tx_data  = '0;
  end

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      void'(sending.pop_front());
      taken_words++;
    end
    tx_valid <= link_up && sending.size() != 0;
    tx_data  <= sending.size() != 0 ? sending[0] : '0;
    tx_sof   <= taken_words == 0;
    tx_eof   <= sending.size() == 1;
  end

  function automatic void send_data_in(int number);
    link_frame       frame = new(TYPE_DATA_IN, 8'(number % 32), 8'(number), {16'h0, 32'(number)});
    longint unsigned words[$];
    repeat (4096) frame.payload.push_back(8'($urandom));
    frame.port_words(words);
    words[0][27:16] = '0;
    words[1][63:48] = '0;
    taken_words = 0;
    foreach (words[i]) sending.push_back(words[i]);
  endfunction

  // the host's view of the module's frames
  realtime data_in_time = 0;
  int      data_ins = 0;

  initial forever begin
    link_frame frame;
    host.receive(frame);
    // the host model keeps its times in ns
    if (frame.frame_type == TYPE_DATA_IN) begin
      data_in_time = frame.time_accepted * 1000.0;
      data_ins++;
    end
  end

  // host to module: the front reads the frames in order, each once
  logic [11:0] next_seq = '0;
  logic [11:0] reading_seq;
  int          delivered = 0;

  always @(posedge core_clk)
    if (rx_valid && rx_ready) begin
      if (rx_sof) reading_seq = rx_data[27:16];
      if (rx_eof && rx_good) begin
        if (reading_seq != next_seq) fail($sformatf("front got SEQ %0d, expected %0d", reading_seq, next_seq));
        next_seq = reading_seq + 12'd1;
        delivered++;
      end
    end

  // The link is idle when neither end owes an ACK or NAK or holds an
  // unacknowledged frame, and the receive buffer has all its room.
  task automatic wait_idle();
    realtime start = $realtime;
    forever begin
      @(posedge core_clk);
      if (host.outstanding() == 0 && !host.ack_pending && !host.nak_pending && room_accepted == 0 &&
          !room_nak_pending && !room_duplicate && room_unacked == 0 && room_send_state == 3'd0 &&
          sending.size() == 0 && !rx_valid && room_free == 11'd1024)
        break;
      if ($realtime - start > 300us) begin
        fail("link not idle 300 us after a trial");
        $fatal(1, "link_nak_room_tb: %0d errors, first: %s", errors, first_error);
      end
    end
  endtask

  // The interface allows an ACK 2 us after the frame it answers, or after the
  // end of the frame the receiver is sending when it takes it. The NAK for a
  // frame refused for room is held to the same allowance.
  localparam real BOUND_PS   = 2.0e6;
  localparam int  HOST_START = 600;

  int trials = 0;
  int hits = 0;
  int failed_trials = 0;

  // One trial: the front stops reading, and the module starts a DATA IN
  // offset cycles into the trial. At HOST_START cycles the host sends a DATA
  // OUT, seven NOPs and a second DATA OUT, which finds no room. The ACK of the
  // first eight is due once the eighth is taken and is chosen when the DATA IN
  // has left the retry unit. The result is the refusal's cycle less the cycle
  // the first control frame was chosen in.
  task automatic trial(int offset, output longint distance, output longint frame_to_refusal, output bit hit);
    link_frame frames[$];
    longint    start;
    int        sent;
    int        naks_before;
    int        host_naks_before;
    int        counted_before;
    int        data_ins_before;
    int        delivered_before;
    realtime   header_end, deadline;
    real       word_ps = 20000.0 * (1.0 + host.ppm * 1.0e-6);
    string     where;

    wait_idle();
    naks_before = monitor.m2h.naks;
    host_naks_before = host.naks_received;
    counted_before = status.naks_sent;
    data_ins_before = data_ins;
    delivered_before = delivered;
    rx_ready = 1'b0;
    refusal_cycle = -1;
    frame_end_cycle = -1;
    taken_cycle = -1;
    watch = 1'b1;
    start = cycle;

    begin
      link_frame frame = new(TYPE_DATA_OUT, 3, 8'(trials), {16'h0, 32'(trials)});
      repeat (4096) frame.payload.push_back(8'($urandom));
      frames.push_back(frame);
      for (int i = 0; i < 7; i++) begin
        link_frame nop = new(TYPE_NOP);
        frames.push_back(nop);
      end
      frame = new(TYPE_DATA_OUT, 3, 8'(trials + 1), {16'h0, 32'(trials + 1)});
      repeat (4096) frame.payload.push_back(8'($urandom));
      frames.push_back(frame);
    end

    while (cycle < start + offset) @(posedge core_clk);
    send_data_in(trials);
    while (cycle < start + HOST_START) @(posedge core_clk);
    sent = host.frames_sent;
    foreach (frames[i]) host.send(frames[i]);
    while (host.frames_sent != sent + frames.size()) @(host.frames_sent);
    header_end = $realtime + 2 * word_ps;

    // the NAK, within the allowance of the refused header and of the DATA IN's end
    forever begin
      @(posedge core_clk);
      deadline = header_end + BOUND_PS;
      if (data_ins != data_ins_before && data_in_time + BOUND_PS > deadline) deadline = data_in_time + BOUND_PS;
      if (monitor.m2h.naks != naks_before || data_ins != data_ins_before && $realtime > deadline) break;
      if ($realtime > header_end + 50us) break;
    end

    distance = refusal_cycle - (taken_cycle - 1);
    frame_to_refusal = refusal_cycle - frame_end_cycle;
    hit = refusal_cycle >= 0 && taken_cycle == refusal_cycle + 1 && !taken_kind;
    trials++;
    if (hit) hits++;
    if (refusal_cycle < 0) where = "no refusal for room";
    else if (hit) where = "refused in the cycle the ACK was chosen";
    else if (distance < 0) where = $sformatf("refused %0d cycles before the first control frame was chosen", -distance);
    else where = $sformatf("refused %0d cycles after the first control frame was chosen", distance);

    if (monitor.m2h.naks == naks_before) begin
      fail($sformatf("trial %0d (DATA IN at cycle %0d): no NAK within %0.1f us, %s", trials - 1, offset,
                     BOUND_PS / 1.0e6, where));
      failed_trials++;
    end else if (monitor.m2h.ack_value != frames[7].seq) begin
      fail($sformatf("trial %0d (DATA IN at cycle %0d): NAK ACKSEQ %0d, the seventh NOP was %0d, %s", trials - 1,
                     offset, monitor.m2h.ack_value, frames[7].seq, where));
      failed_trials++;
    end else begin
      note($sformatf("trial %0d: DATA IN at cycle %0d, refusal %0d cycles after it left the retry unit, %s; NAK ACKSEQ %0d %0.3f us after the refused header",
                     trials - 1, offset, frame_to_refusal, where, monitor.m2h.ack_value,
                     (monitor.m2h.nak_time * 1000.0 - header_end) / 1.0e6));
    end

    // the front reads again, and the refused DATA OUT is taken on a replay
    rx_ready = 1'b1;
    while (host.outstanding() != 0 && $realtime - header_end < 200us) #(1us);
    if (host.outstanding() != 0) fail($sformatf("trial %0d: host frames not acknowledged 200 us after the refusal", trials - 1));
    if (delivered - delivered_before != frames.size())
      fail($sformatf("trial %0d: the front got %0d frames, the host sent %0d", trials - 1, delivered - delivered_before,
                     frames.size()));
    if (status.naks_sent - counted_before != host.naks_received - host_naks_before)
      fail($sformatf("trial %0d: NAKS SENT rose by %0d, the host received %0d NAKs", trials - 1,
                     status.naks_sent - counted_before, host.naks_received - host_naks_before));
    watch = 1'b0;
  endtask

  // A first trial finds the offset at which the DATA IN's end meets the
  // refusal, and the sweep covers the cycles around it. The end falls on the
  // transmit side's word slots and the refusal on the host's, 1.6 cycles apart
  // each, so an offset can step over the cycle sought. The three clocks drift
  // about a cycle from one trial to the next, so up to sixteen more trials
  // follow, each aimed by the one before, until three in all have hit.
  initial begin
    longint distance, frame_to_refusal;
    bit     hit;
    int     aligned;
    int     aim;
    int     first = -8, last = 8;
    bit     plant = $test$plusargs("plant_room_early");

    host.lane_skew = '{0, 3, 16, 7, 1, 12, 5, 9};
    host.ppm = 150.0;
    #(100ns);
    rst_n = 1'b1;
    host.enable = 1'b1;
    while (!(link_up && host.link_up) && $realtime < 1ms) #(100ns);
    if (!(link_up && host.link_up)) $fatal(1, "link_nak_room_tb: link not up after 1 ms");
    note("link up");

    trial(HOST_START - 465, distance, frame_to_refusal, hit);
    aligned = HOST_START - 465 + int'(frame_to_refusal);
    if (plant) begin
      first = -60;
      last = -50;
      note("planted: the DATA IN ends 50 to 60 cycles before the refusal");
    end
    for (int offset = aligned + first; offset <= aligned + last; offset++) begin
      trial(offset, distance, frame_to_refusal, hit);
      aim = offset + int'(frame_to_refusal);
    end
    for (int i = 0; i < 16 && hits < 3 && !plant; i++) begin
      trial(aim, distance, frame_to_refusal, hit);
      aim += int'(frame_to_refusal);
    end

    wait_idle();
    note($sformatf("%0d trials, %0d refused in the cycle the ACK was chosen, %0d failed; NAKS SENT %0d, the host received %0d NAKs, the monitor saw %0d",
                   trials, hits, failed_trials, status.naks_sent, host.naks_received, monitor.m2h.naks));
    if (hits == 0) fail("no trial refused a frame for room in the cycle the ACK was chosen");
    if (status.naks_sent != host.naks_received)
      fail($sformatf("NAKS SENT %0d, the host received %0d NAKs", status.naks_sent, host.naks_received));
    if (monitor.total_errors() != 0) fail({"link monitor: ", monitor.first_failure()});
    if (errors == 0) $display("PASS link_nak_room_tb");
    else $fatal(1, "link_nak_room_tb: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "link_nak_room_tb: time limit reached");
  end

endmodule
