// names inside the link layer
wire        nak_request_now       = dut.u_link.u_core.u_ack.nak_request;
wire [11:0] nak_request_value     = dut.u_link.u_core.u_ack.event_data.value;
wire        nak_ack_due           = dut.u_link.u_core.u_ack.ack_due;
wire [3:0]  nak_accepted          = dut.u_link.u_core.u_ack.accepted;
wire        nak_pending_now       = dut.u_link.u_core.u_ack.nak_pending;
wire        nak_duplicate_pending = dut.u_link.u_core.u_ack.duplicate_pending;
wire        nak_control_taken     = dut.u_link.u_core.u_retry.control_taken;
wire        nak_control_is_nak    = dut.u_link.u_core.u_retry.control_is_nak;
wire [2:0]  nak_send_state        = dut.u_link.u_core.u_retry.send_state;
wire [11:0] nak_module_unacked    = dut.u_link.u_core.u_retry.outstanding;

// the payload CRC NAK request, the ACK coming due and the first control frame of a point, in core_clk cycles
bit     nak_watch = 1'b0;
longint nak_cycle = 0;
longint nak_request_cycle = -1;
longint nak_due_cycle = -1;
longint nak_taken_cycle = -1;
bit     nak_taken_kind = 1'b0;

always @(posedge probe.core_clk) if (nak_watch) begin
  nak_cycle++;
  if (nak_request_now && nak_request_value[7:0] == NAK_PAYLOAD_CRC && nak_request_cycle < 0)
    nak_request_cycle = nak_cycle;
  if (nak_ack_due && nak_due_cycle < 0) nak_due_cycle = nak_cycle;
  if (nak_control_taken && nak_taken_cycle < 0) begin
    nak_taken_cycle = nak_cycle;
    nak_taken_kind = nak_control_is_nak;
  end
end

// The interface allows an ACK 2 us after the frame it answers when the receiver
// has no frame of its own to finish, and the module sends none in this test.
// The NAK answers the same frame end with the same kind of control frame, so it
// is held to the same 2 us, a 25th of the host's replay time.
localparam real NAK_BOUND_NS      = 2000.0;
localparam int  NAK_COMMAND_WORDS = 11;

int nak_next_tag = 0;
int nak_points = 0;
int nak_hits = 0;
int nak_failed_points = 0;
int nak_naks_seen = 0;

// link idle: the host has nothing unacknowledged and owes no ACK, the module
// owes no ACK or NAK and has nothing unacknowledged
task automatic nak_wait_idle();
  realtime start = $realtime;
  forever begin
    @(posedge probe.core_clk);
    if (host.outstanding() == 0 && !host.ack_pending && !host.nak_pending && nak_accepted == 0 &&
        !nak_pending_now && !nak_duplicate_pending && nak_module_unacked == 0 && nak_send_state == 3'd0)
      break;
    if ($realtime - start > 200000.0) begin
      fail("nak_ack_race: link not idle 200 us after a point");
      finish_test();
    end
  end
endtask

// One point: a NOP, then a COMMAND whose CRC word is damaged on its first
// copy, ending gap_words idle words plus its own length after the NOP's end.
// The offset is the cycle of the payload check's NAK request less the cycle
// the ACK of the NOP came due; hit is set when the retry unit chose that ACK
// in the request's cycle.
task automatic nak_point(int ppm, int gap_words, int shift_words, output longint offset, output bit hit);
  real       word_ns = 20.0 * (1.0 + host.ppm * 1.0e-6);
  int        tag = nak_next_tag;
  int        q = tag % NUM_QUEUES;
  int        sent;
  int        naks_before;
  int        replays_before;
  link_frame nop = new(TYPE_NOP);
  realtime   nop_end, command_start, command_end, deadline;
  string     where;

  nak_next_tag = (nak_next_tag + 1) % NUM_TAGS;
  nak_wait_idle();
  #(shift_words * word_ns);

  nak_request_cycle = -1;
  nak_due_cycle = -1;
  nak_taken_cycle = -1;
  nak_watch = 1'b1;
  naks_before = monitor.m2h.naks;
  replays_before = host.frames_replayed;

  sent = host.frames_sent;
  host.send(nop);
  while (host.frames_sent == sent) @(host.frames_sent);
  nop_end = $realtime + 2 * word_ns;

  // the COMMAND is handed over half a word before the host's word boundary it is to start on
  #(nop_end + gap_words * word_ns - word_ns / 2.0 - $realtime);
  sent = host.frames_sent;
  command(q, tag, 8'h07, target(0, 0), 0, 1'b0);
  while (host.frames_sent == sent) @(host.frames_sent);
  command_start = $realtime;
  command_end = command_start + NAK_COMMAND_WORDS * word_ns;
  if (host.current.size() != NAK_COMMAND_WORDS || host.current[0][15:8] != TYPE_COMMAND) begin
    fail($sformatf("nak_ack_race: the host started %s instead of the COMMAND", type_name(host.current[0][15:8])));
    finish_test();
  end

  // the first copy's CRC word is damaged; the replay is built again from the frame
  host.current[NAK_COMMAND_WORDS - 1] ^= 64'h1;

  deadline = command_end + NAK_BOUND_NS;
  while (monitor.m2h.naks == naks_before && $realtime < deadline) @(posedge probe.core_clk);

  offset = nak_request_cycle - nak_due_cycle;
  hit = nak_request_cycle >= 0 && nak_request_cycle == nak_due_cycle && nak_taken_cycle == nak_request_cycle + 1 &&
        !nak_taken_kind;
  if (nak_request_cycle < 0) where = "no payload CRC NAK request";
  else if (nak_due_cycle < 0) where = "NAK requested before the ACK came due";
  else if (hit) where = "NAK requested in the cycle the ACK was chosen";
  else where = $sformatf("NAK requested %0d cycles after the ACK came due", offset);
  nak_points++;
  if (hit) nak_hits++;

  if (monitor.m2h.naks == naks_before) begin
    fail($sformatf("nak_ack_race: %0d ppm, COMMAND end %0.0f ns after the NOP's: no NAK within %0.1f us, %s", ppm,
                   command_end - nop_end, NAK_BOUND_NS / 1000.0, where));
    nak_failed_points++;
  end else begin
    realtime nak_time = monitor.m2h.nak_time;
    if (monitor.m2h.ack_value != nop.seq) begin
      fail($sformatf("nak_ack_race: %0d ppm, COMMAND end %0.0f ns after the NOP's: NAK ACKSEQ %0d, the NOP was %0d",
                     ppm, command_end - nop_end, monitor.m2h.ack_value, nop.seq));
      nak_failed_points++;
    end else if (nak_time < command_end) begin
      fail($sformatf("nak_ack_race: %0d ppm, a NAK %0.0f ns before the COMMAND's end", ppm, command_end - nak_time));
      nak_failed_points++;
    end
    note($sformatf("nak_ack_race: %0d ppm, COMMAND end %0.0f ns after the NOP's, %s, NAK ACKSEQ %0d %0.0f ns after the COMMAND's end",
                   ppm, command_end - nop_end, where, monitor.m2h.ack_value, nak_time - command_end));
  end

  // the replay, then the DOORBELL, and the COMMAND ends INVALID COMMAND without a die
  ring(q);
  wait_tag(tag, 200000.0);
  expect_status(tag, ST_INVALID);
  if (host.frames_replayed == replays_before)
    fail($sformatf("nak_ack_race: %0d ppm, COMMAND end %0.0f ns after the NOP's: tag %0d ended without a replay", ppm,
                   command_end - nop_end, tag));
  nak_watch = 1'b0;
endtask

// Each host clock offset sweeps the COMMAND's end across the ACK's choice. A
// hit depends on the phase of the host's words to core_clk, so when no point
// hits, the points beside the choice are repeated with the NOP one to four
// words later, which moves that phase by 7.5 ns a word.
task automatic nak_ack_race_test();
  int  ppm_values[$] = '{100, 150, 200, 250, 300};
  int  first_gap = 19;
  int  last_gap = 59;
  int  naks_sent;
  bit  plant = $test$plusargs("plant_nak_early");

  if (plant) begin
    ppm_values = '{100};
    first_gap = 4;
    last_gap = 14;
    note("planted: the COMMAND ends 0.30 to 0.50 us after the NOP, before the ACK comes due");
  end

  host.ppm = ppm_values[0];
  start_link();

  foreach (ppm_values[i]) begin
    int     hits_before = nak_hits;
    longint offsets [int];
    host.ppm = ppm_values[i];
    for (int gap = first_gap; gap <= last_gap; gap++) begin
      longint offset;
      bit     hit;
      nak_point(ppm_values[i], gap, 0, offset, hit);
      offsets[gap] = offset;
    end
    foreach (offsets[gap])
      if (nak_hits == hits_before && offsets[gap] >= -1 && offsets[gap] <= 1)
        for (int shift = 1; shift <= 4 && nak_hits == hits_before; shift++) begin
          longint offset;
          bit     hit;
          nak_point(ppm_values[i], gap, shift, offset, hit);
        end
    note($sformatf("nak_ack_race: %0d ppm, %0d points in the choosing cycle", ppm_values[i], nak_hits - hits_before));
    if (nak_hits == hits_before)
      fail($sformatf("nak_ack_race: no point at %0d ppm had its payload check fail in the cycle the ACK of the NOP was chosen",
                     ppm_values[i]));
  end

  settle();
  register_read(16'h0028, naks_sent);
  note($sformatf("nak_ack_race: %0d points, %0d in the choosing cycle, %0d failed; NAKS SENT %0d, the host received %0d NAKs, the monitor saw %0d",
                 nak_points, nak_hits, nak_failed_points, naks_sent, host.naks_received, monitor.m2h.naks));
  if (naks_sent != host.naks_received)
    fail($sformatf("nak_ack_race: NAKS SENT reads %0d, the host received %0d NAKs", naks_sent, host.naks_received));
  if (monitor.m2h.naks != host.naks_received)
    fail($sformatf("nak_ack_race: the monitor saw %0d NAKs, the host received %0d", monitor.m2h.naks, host.naks_received));
endtask

task automatic run_nak_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "nak_ack_race": nak_ack_race_test();
    default:        found = 1'b0;
  endcase
endtask
