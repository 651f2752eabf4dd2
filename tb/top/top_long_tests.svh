// Release runs: throughput with 128 commands outstanding, the share of each
// queue against its weight, and the relink after the host's clock stops in
// the middle of a DATA OUT. Lengths come from plusargs, with the test plan's
// figures as defaults.

int      grants_by_queue [NUM_QUEUES];

always @(posedge probe.core_clk) if (probe.core_rst_n && probe.grant_taken) grants_by_queue[probe.grant.qid]++;

function automatic int total_grants();
  int total = 0;
  foreach (grants_by_queue[q]) total += grants_by_queue[q];
  return total;
endfunction

// Each queue keeps its own tags busy, resubmitting an ERASE as each ends. An
// erase moves no page, so the dies' tBERS alone sets the grant rate, and the
// simulation has no page output to time bit by bit.
bit keep_busy_stop = 1'b0;

function automatic int share_block();
  return 24'h010000 + $urandom_range(255) * 128;
endfunction

task automatic keep_busy(int q, int tags[$]);
  foreach (tags[i]) command(q, tags[i], OP_ERASE, target(tags[i] % 8, (tags[i] / 8) % 4), share_block());
  while (!keep_busy_stop) begin
    @(tag_event);
    foreach (tags[i])
      if (!keep_busy_stop && tag_done[tags[i]] && !tag_open[tags[i]]) begin
        check_status(tags[i], ST_SUCCESS);
        command(q, tags[i], OP_ERASE, target($urandom_range(7), $urandom_range(3)), share_block());
      end
  end
endtask

// The share run reads the arbiter's stage, so it is left out of the netlist
// build like the area tests.
`ifndef TOP_NETLIST
wire [4:0] share_stage = dut.u_arbiter.stage;
wire [2:0] share_fetch = dut.u_front.u_queue_manager.fetch_state;
localparam bit [4:0] SHARE_ELIGIBLE = 5'b00001;
localparam int SHARE_WINDOW = 128;

// eligibility stage of every decision in the interval
bit     share_watch = 1'b0;
longint share_decisions = 0;
longint share_open_decisions = 0;
longint share_misses = 0;
longint share_open_misses = 0;
int     share_first_miss = -1;
realtime share_first_miss_time = 0;
int     share_queue_misses [NUM_QUEUES];
longint share_wrong_window = 0;
longint share_cycles = 0;
longint share_full_cycles = 0;
longint share_inflight_sum = 0;
int     share_inflight_low = 1 << 30;

// commands submitted and not yet granted, by queue, and the fewest seen at a grant in the interval
int share_waiting [NUM_QUEUES];
int share_waiting_low [NUM_QUEUES];

// a command's time from its grant to its RESPONSE at the host, and from there to the next submit of its tag
realtime share_granted_at [NUM_TAGS];
real     share_latency_sum = 0.0;
real     share_latency_low = 1.0e12;
real     share_latency_high = 0.0;
real     share_return_sum = 0.0;
real     share_return_high = 0.0;
int      share_latencies = 0;
int      share_returns = 0;

// cycles of the interval by the arbiter's stage and by the fetch's state (peek, read, tag, advance, grant, done)
longint  share_stage_cycles [5];
longint  share_fetch_cycles [8];

// commands granted to each die and not yet done there, the most any die held, and each die's erases in the interval
int      share_die_load [NUM_DIES];
int      share_die_load_high = 0;
int      share_die_erases [NUM_DIES];

always @(posedge probe.core_clk) if (probe.core_rst_n) begin
  if (probe.submit_taken) begin
    share_waiting[probe.submit.qid]++;
    if (share_watch && tag_done_time[probe.submit.tag] > share_granted_at[probe.submit.tag]) begin
      automatic real wait_ns = $realtime - tag_done_time[probe.submit.tag];
      share_returns++;
      share_return_sum += wait_ns;
      if (wait_ns > share_return_high) share_return_high = wait_ns;
    end
  end
  if (probe.die_done_taken) begin
    share_die_load[die_of(tag_target[probe.die_done.tag])]--;
    if (share_watch) share_die_erases[die_of(tag_target[probe.die_done.tag])]++;
  end
  if (probe.grant_taken) begin
    automatic int die = die_of(tag_target[probe.grant.tag]);
    share_die_load[die]++;
    if (share_watch && share_die_load[die] > share_die_load_high) share_die_load_high = share_die_load[die];
    share_granted_at[probe.grant.tag] = $realtime;
    share_waiting[probe.grant.qid]--;
    if (share_watch && share_waiting[probe.grant.qid] < share_waiting_low[probe.grant.qid])
      share_waiting_low[probe.grant.qid] = share_waiting[probe.grant.qid];
  end

  if (share_watch) begin
    for (int k = 0; k < 5; k++) share_stage_cycles[k] += share_stage[k];
    share_fetch_cycles[share_fetch]++;
    share_cycles++;
    share_full_cycles += probe.inflight == SHARE_WINDOW;
    share_inflight_sum += probe.inflight;
    if (probe.inflight < share_inflight_low) share_inflight_low = probe.inflight;
    if (share_stage == SHARE_ELIGIBLE) begin
      automatic bit open = probe.inflight < probe.window;
      share_decisions++;
      share_open_decisions += open;
      if (probe.window != SHARE_WINDOW) share_wrong_window++;
      if (probe.sq_backlog != '1) begin
        share_misses++;
        share_open_misses += open;
        for (int q = 0; q < NUM_QUEUES; q++) share_queue_misses[q] += !probe.sq_backlog[q];
        if (share_first_miss < 0) begin
          for (int q = NUM_QUEUES - 1; q >= 0; q--) if (!probe.sq_backlog[q]) share_first_miss = q;
          share_first_miss_time = $realtime;
        end
      end
    end
  end
end

// Each ERASE goes to the die with the fewest of the run's commands open (the
// next in turn among equals), so the die queues and the commands' latencies
// stay even. The run uses two dies of each channel, 16 in all: with eight of
// the 128 in flight on each die instead of four, a die's queue, and so a
// command's latency, varies less against its mean.
int share_tags [NUM_QUEUES][$];
int share_dies = 16;
int share_die_open [NUM_DIES];
int share_next_die = 0;
int share_tag_die [NUM_TAGS];

function automatic byte unsigned share_die(int tag);
  int die = share_next_die;
  for (int k = 1; k < share_dies; k++) begin
    int candidate = (share_next_die + k) % share_dies;
    if (share_die_open[candidate] < share_die_open[die]) die = candidate;
  end
  share_next_die = (die + 1) % share_dies;
  share_die_open[die]++;
  share_tag_die[tag] = die;
  return target(die % NUM_CHANNELS, die / NUM_CHANNELS);
endfunction

task automatic share_keep_busy(int q, int tags[$]);
  while (!keep_busy_stop) begin
    @(tag_event);
    foreach (tags[i])
      if (!keep_busy_stop && tag_done[tags[i]] && !tag_open[tags[i]]) begin
        check_status(tags[i], ST_SUCCESS);
        share_die_open[share_tag_die[tags[i]]]--;
        if (share_watch) begin
          automatic real latency = tag_done_time[tags[i]] - share_granted_at[tags[i]];
          share_latencies++;
          share_latency_sum += latency;
          if (latency < share_latency_low) share_latency_low = latency;
          if (latency > share_latency_high) share_latency_high = latency;
        end
        command(q, tags[i], OP_ERASE, share_die(tags[i]), share_block());
      end
  end
endtask

// long_share: weights 2^(q mod 4) - 1 at window 128, each queue's tags in
// proportion to its grants with margin; shares over the interval against the
// weights, and every queue backlogged at every decision
task automatic test_long_share();
  int warmup, interval, start_total, counted_total;
  int start_counts [NUM_QUEUES];
  int weight_sum = 0;
  int next_tag = 0;
  int tags_by_weight [4] = '{3, 5, 9, 15};
  int planted_weight = -1;
  string tags_text;
  if (!$value$plusargs("warmup_grants=%d", warmup)) warmup = 10000;
  if (!$value$plusargs("interval_grants=%d", interval)) interval = 100000;
  if ($value$plusargs("share_tags=%s", tags_text))
    void'($sscanf(tags_text, "%d,%d,%d,%d", tags_by_weight[0], tags_by_weight[1], tags_by_weight[2],
                  tags_by_weight[3]));
  void'($value$plusargs("plant_share_weight=%d", planted_weight));
  void'($value$plusargs("share_dies=%d", share_dies));

  start_link();
  for (int q = 0; q < NUM_QUEUES; q++) begin
    int weight = (1 << (q % 4)) - 1;
    if (q == 3 && planted_weight >= 0) begin
      note($sformatf("planted: queue 3 written with weight %0d, the check expects %0d", planted_weight, weight));
      weight = planted_weight;
    end
    register_write(16'h0100 + 4 * q, weight);
    weight_sum += 1 << (q % 4);
  end
  register_write(16'h0010, SHARE_WINDOW);
  for (int q = 0; q < NUM_QUEUES; q++)
    if (real'(1 << (q % 4)) / weight_sum * SHARE_WINDOW >= 31.0)
      fail($sformatf("queue %0d's weight share of the window reaches 31 commands", q));

  for (int q = 0; q < NUM_QUEUES; q++) begin
    repeat (tags_by_weight[q % 4]) share_tags[q].push_back(next_tag++);
  end
  if (next_tag > NUM_TAGS) begin
    fail($sformatf("%0d tags asked for, the module has %0d", next_tag, NUM_TAGS));
    finish_test();
  end

  // The first commands go to the dies in turn, spaced over one erase time.
  // Every die then stays busy with its phase spread over the erase, so
  // completions come evenly instead of all at once.
  for (int q = 0; q < NUM_QUEUES; q++) begin
    command(q, share_tags[q][0], OP_ERASE, share_die(share_tags[q][0]), share_block());
    if (q < share_dies) #(DIE_T_BERS / share_dies);
  end
  for (int q = 0; q < NUM_QUEUES; q++)
    for (int i = 1; i < share_tags[q].size(); i++)
      command(q, share_tags[q][i], OP_ERASE, share_die(share_tags[q][i]), share_block());
  for (int q = 0; q < NUM_QUEUES; q++)
    fork
      automatic int queue = q;
      share_keep_busy(queue, share_tags[queue]);
    join_none
  note($sformatf("%0d tags in use over 32 queues, %0d, %0d, %0d and %0d per queue of weight 0, 1, 3 and 7, on %0d dies",
                 next_tag, tags_by_weight[0], tags_by_weight[1], tags_by_weight[2], tags_by_weight[3], share_dies));

  while (total_grants() < warmup) #(10000.0);
  start_counts = grants_by_queue;
  start_total = total_grants();
  foreach (share_waiting_low[q]) share_waiting_low[q] = share_waiting[q];
  share_watch = 1'b1;
  note($sformatf("warm-up done at %0d grants", total_grants()));
  while (total_grants() - start_total < interval) begin
    #(100000.0);
    note($sformatf("%0d grants, %0d decisions found a queue not backlogged", total_grants(), share_misses));
  end
  share_watch = 1'b0;
  keep_busy_stop = 1'b1;

  begin
    int counted = 0;
    real worst = 0.0;
    foreach (grants_by_queue[q]) counted += grants_by_queue[q] - start_counts[q];
    counted_total = counted;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      real share = real'(grants_by_queue[q] - start_counts[q]) / counted;
      real weight_share = real'(1 << (q % 4)) / weight_sum;
      real error = (share - weight_share) / weight_share;
      $display("share: queue %2d weight %0d grants %6d share %0.5f target %0.5f error %0.2f%% fewest waiting %0d", q,
               (1 << (q % 4)) - 1, grants_by_queue[q] - start_counts[q], share, weight_share, 100.0 * error,
               share_waiting_low[q]);
      if (error > 0.05 || error < -0.05) fail($sformatf("queue %0d share off its weight by %0.2f%%", q, 100.0 * error));
      if (error > worst || -error > worst) worst = error > 0.0 ? error : -error;
    end
    note($sformatf("share run: %0d grants measured after %0d of warm-up, largest share error %0.2f%%", counted,
                   start_total, 100.0 * worst));
    note($sformatf("share run: %0d decisions, %0d of them with the window open; inflight %0.2f on average, lowest %0d, peak %0d, at %0d for %0.1f%% of the interval",
                   share_decisions, share_open_decisions, real'(share_inflight_sum) / share_cycles,
                   share_inflight_low, inflight_peak, SHARE_WINDOW, 100.0 * share_full_cycles / share_cycles));
  end
  note($sformatf("share run: grant to RESPONSE %0.1f us on average, %0.1f to %0.1f; RESPONSE to the next submit %0.2f us on average, at most %0.2f; at most %0d commands on one die",
                 share_latency_sum / share_latencies / 1000.0, share_latency_low / 1000.0, share_latency_high / 1000.0,
                 share_return_sum / share_returns / 1000.0, share_return_high / 1000.0, share_die_load_high));
  begin
    int fewest = 1 << 30;
    int most = 0;
    for (int die = 0; die < share_dies; die++) begin
      int done = share_die_erases[die_of(target(die % NUM_CHANNELS, die / NUM_CHANNELS))];
      if (done < fewest) fewest = done;
      if (done > most) most = done;
    end
    note($sformatf("share run: erases by die %0d to %0d", fewest, most));
  end
  note($sformatf("share run: cycles per grant in the arbiter's eligibility %0.1f, find %0.1f, credit %0.1f, commit %0.1f, wait %0.1f; in the fetch's peek %0.1f, read %0.1f, tag %0.1f, advance %0.1f, grant %0.1f, done %0.1f",
                 real'(share_stage_cycles[0]) / counted_total, real'(share_stage_cycles[1]) / counted_total,
                 real'(share_stage_cycles[2]) / counted_total, real'(share_stage_cycles[3]) / counted_total,
                 real'(share_stage_cycles[4]) / counted_total, real'(share_fetch_cycles[1]) / counted_total,
                 real'(share_fetch_cycles[2]) / counted_total, real'(share_fetch_cycles[3]) / counted_total,
                 real'(share_fetch_cycles[4]) / counted_total, real'(share_fetch_cycles[5]) / counted_total,
                 real'(share_fetch_cycles[6]) / counted_total));
  if (share_wrong_window != 0) fail($sformatf("the window was not %0d at %0d decisions", SHARE_WINDOW,
                                              share_wrong_window));
  if (share_misses != 0) begin
    for (int q = 0; q < NUM_QUEUES; q++)
      if (share_queue_misses[q] != 0) note($sformatf("queue %0d not backlogged at %0d decisions", q,
                                                     share_queue_misses[q]));
    fail($sformatf("a queue was not backlogged at %0d decisions of the interval (%0d with the window open), first queue %0d at %0.1f us",
                   share_misses, share_open_misses, share_first_miss, share_first_miss_time / 1000.0));
  end
  wait_all(2.0e7);

  // the GRANTS registers against the grants the tag engine took
  for (int q = 0; q < NUM_QUEUES; q++) begin
    int value;
    register_read(16'h0200 + 4 * q, value);
    if (value != grants_by_queue[q])
      fail($sformatf("GRANTS %0d reads %0d, the tag engine took %0d grants of queue %0d", q, value,
                     grants_by_queue[q], q));
  end
  settle();
endtask
`endif

// long_throughput_*: 128 commands outstanding over 32 queues at random dies;
// reads read pages programmed first, payload counted at the host
task automatic test_long_throughput(int read_percent, string label);
  int interval_us, warmup_us;
  longint bytes_start;
  realtime time_start;
  real rate;
  if (!$value$plusargs("interval_us=%d", interval_us)) interval_us = 50000;
  if (!$value$plusargs("warmup_us=%d", warmup_us)) warmup_us = 2000;

  start_link();
  for (int die = 0; die < NUM_DIES; die++)
    program_page(die % NUM_QUEUES, die, target(die / 4, die % 4), 0, random_page(die));
  wait_all();
  for (int die = 0; die < NUM_DIES; die++) begin
    know_page(target(die / 4, die % 4), 0, tag_page_out[die]);
    next_row[die] = 1;
  end

  fork
    traffic(1 << 30, 128, read_percent, NUM_QUEUES);
    begin
      #(warmup_us * 1000.0);
      bytes_start = payload_bytes_in + payload_bytes_out;
      time_start = $realtime;
      #(interval_us * 1000.0);
      rate = real'(payload_bytes_in + payload_bytes_out - bytes_start) / (($realtime - time_start) * 1.0e-9) / 1.0e6;
    end
  join_any
  disable fork;

  note($sformatf("%s: %0.1f MB/s of payload over %0d us after %0d us of warm-up, inflight peak %0d",
                 label, rate, interval_us, warmup_us, inflight_peak));
  if (label != "long_throughput_program" && rate < 340.0) fail($sformatf("%s at %0.1f MB/s, below 340 MB/s", label, rate));
  wait_all(2.0e7);
  settle();
endtask

// relink: the host's clock stops 2,048 bytes into a DATA OUT with traffic in
// flight; the module's first accepted frame must follow the clock's return
// within 2 ms
realtime first_accept_after = 0;
realtime first_accept_time = 0;
realtime module_clock_last_edge = 0;
realtime module_clock_longest_gap = 0;

always @(posedge link_tx_clk_p) begin
  if (module_clock_last_edge > 0 && $realtime - module_clock_last_edge > module_clock_longest_gap)
    module_clock_longest_gap = $realtime - module_clock_last_edge;
  module_clock_last_edge = $realtime;
end

always @(posedge probe.core_clk)
  if (probe.rx_valid && probe.rx_ready && probe.rx_eof && probe.rx_good && first_accept_after > 0 &&
      first_accept_time == 0)
    first_accept_time = $realtime;

task automatic test_relink();
  realtime stopped, returned, downed;
  int count_before;
  start_link();
  traffic_disturbed = 1'b1;
  fork
    traffic(80, 40, 50, 16);
    begin
      #(60000.0);
      while (!(host.current.size() > 300 && host.current[0][15:8] == TYPE_DATA_OUT && host.current_index == 2 + 256))
        #(1.0);
      count_before = link_downs_seen;
      stopped = $realtime;
      module_clock_longest_gap = 0;
      note("host clock stopped 2,048 bytes into a DATA OUT");
      fork
        host.stop_clock(3000.0);
        begin
          while (link_downs_seen == count_before) @(posedge probe.core_clk);
          downed = $realtime;
        end
      join
      while (host.clock_return_time <= stopped) #(10.0);
      returned = host.clock_return_time;
      first_accept_after = returned;
      first_accept_time = 0;
    end
  join
  if (downed - stopped > 1100.0) fail($sformatf("link down %0.2f us after the clock stopped", (downed - stopped) / 1000.0));
  if (module_clock_longest_gap < 4000.0)
    fail($sformatf("the module's clock stopped for only %0.2f us", module_clock_longest_gap / 1000.0));
  if (first_accept_time == 0) fail("no frame accepted after the relink");
  else begin
    note($sformatf("relink: link down %0.2f us after the stop, module clock stopped %0.2f us, first frame accepted %0.1f us after the clock returned",
                   (downed - stopped) / 1000.0, module_clock_longest_gap / 1000.0, (first_accept_time - returned) / 1000.0));
    if (first_accept_time - returned > 2.0e6) fail("relink took longer than 2 ms");
  end
  wait_all();
  settle();
endtask

task automatic run_long_test(string name, output bit found);
  found = 1'b1;
  case (name)
`ifndef TOP_NETLIST
    "long_share":              test_long_share();
`endif
    "long_throughput_read":    test_long_throughput(100, name);
    "long_throughput_mix":     test_long_throughput(70, name);
    "long_throughput_program": test_long_throughput(0, name);
    "relink":                  test_relink();
    default:                   found = 1'b0;
  endcase
endtask
