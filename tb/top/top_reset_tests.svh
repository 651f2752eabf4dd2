// Resets of one domain alone in mid-traffic, a board reset in a die's data
// output, and the transfers offered in the first cycle after each reset.

// names inside the design
wire        reset_rx_clk      = dut.u_link.u_core.rx_clk;
wire        reset_tx_clk      = dut.u_link.u_core.tx_clk;
wire        reset_sdram_clk   = dut.sdram_clk;
wire        reset_rx_rst_n    = dut.u_link.u_core.rx_rst_n;
wire        reset_tx_rst_n    = dut.u_link.u_core.tx_rst_n;
wire        reset_link_rst_n  = dut.u_link.u_core.core_link_rst_n;
wire        reset_nand_rst_n  = dut.nand_rst_n;
wire        reset_sdram_rst_n = dut.sdram_rst_n;
wire        reset_sdram_ready = dut.u_sdram.ready;
wire [NUM_CHANNELS-1:0] reset_die_cmd_valid = dut.die_cmd_valid;
wire [NUM_CHANNELS-1:0] reset_die_cmd_ready = dut.die_cmd_ready;
wire [SDRAM_PORTS-1:0]  reset_port_valid    = dut.sd_req_valid;
wire [SDRAM_PORTS-1:0]  reset_port_ready    = dut.sd_req_ready;
wire [SDRAM_PORTS-1:0]  reset_port_write    = dut.sd_req_write;
wire [SDRAM_PORTS-1:0]  reset_port_read     = dut.sd_rd_valid & dut.sd_rd_ready;
wire [SDRAM_PORTS-1:0]  reset_port_written  = dut.sd_wr_valid & dut.sd_wr_ready;
wire        reset_done_offered = dut.u_backend.u_done_fifo.wr_valid;
wire        reset_done_ready   = dut.u_backend.u_done_fifo.wr_ready;
wire        reset_credit_valid = dut.u_link.u_core.u_credits.wr_valid;
wire        reset_credit_ready = dut.u_link.u_core.u_credits.wr_ready;
wire        reset_words_valid  = dut.u_link.u_core.u_rx_words.wr_valid;
wire        reset_events_valid = dut.u_link.u_core.u_events.wr_valid;
wire        reset_transmit_valid = dut.u_link.u_core.u_tx_fifo.wr_valid;
wire        reset_transmit_ready = dut.u_link.u_core.u_tx_fifo.wr_ready;
wire        reset_transmit_read  = dut.u_link.u_core.u_tx_fifo.rd_valid;
wire [NUM_CHANNELS-1:0] reset_channel_cmd_valid;
wire [NUM_CHANNELS-1:0] reset_channel_done_valid;

for (genvar c = 0; c < NUM_CHANNELS; c++) begin : reset_g_channel
  assign reset_channel_cmd_valid[c]  = dut.u_backend.g_channel[c].u_cmd_fifo.rd_valid;
  assign reset_channel_done_valid[c] = dut.u_backend.g_channel[c].u_channel.done_valid;
end

// the forces below stand for a reset source that the domain does not have at
// its pins or in a register: each holds that domain's reset synchronizer input low
task automatic reset_force_source(string domain, realtime length_ns);
  note($sformatf("%s reset source held low for %0.0f ns by the testbench", domain, length_ns));
  case (domain)
    "rx_clk":   force dut.u_link.u_core.u_rx_reset.arst_n = 1'b0;
    "tx_clk":   force dut.u_link.u_core.u_tx_reset.arst_n = 1'b0;
    "core_clk": force dut.u_clocks.u_core_rst.arst_n = 1'b0;
    default:    fail({"no reset source for ", domain});
  endcase
  #(length_ns);
  case (domain)
    "rx_clk":   release dut.u_link.u_core.u_rx_reset.arst_n;
    "tx_clk":   release dut.u_link.u_core.u_tx_reset.arst_n;
    "core_clk": release dut.u_clocks.u_core_rst.arst_n;
    default: ;
  endcase
endtask

// dies, sampled on nand_clk
int reset_die_busy_op [NUM_DIES];
bit reset_die_output [NUM_DIES];
int reset_die_operations [NUM_DIES];

for (genvar c = 0; c < NUM_CHANNELS; c++) begin : reset_g_die_channel
  for (genvar d = 0; d < DIES_PER_CHANNEL; d++) begin : reset_g_die
    always @(posedge probe.nand_clk) begin
      reset_die_busy_op[c * DIES_PER_CHANNEL + d] = g_channel[c].g_die[d].model.busy ?
                                                    int'(g_channel[c].g_die[d].model.busy_op) : 0;
      reset_die_output[c * DIES_PER_CHANNEL + d] = g_channel[c].g_die[d].model.burst &&
                                                   int'(g_channel[c].g_die[d].model.out_mode) == 2 &&
                                                   g_channel[c].g_die[d].model.column > 1024 &&
                                                   g_channel[c].g_die[d].model.column < 3072;
      reset_die_operations[c * DIES_PER_CHANNEL + d] = g_channel[c].g_die[d].model.programs_done +
                                                       g_channel[c].g_die[d].model.erases_done +
                                                       g_channel[c].g_die[d].model.reads_done;
    end
  end
end

// die model operations: 1 read, 2 program, 3 erase
function automatic bit reset_die_in_array(int die);
  return reset_die_busy_op[die] inside {1, 2, 3};
endfunction

// what each tag's current command has done, from the tag engine's and the buffer's ports
realtime reset_cmd_time [NUM_TAGS];
realtime reset_done_time [NUM_TAGS];
int      reset_done_status [NUM_TAGS];
int      reset_cmd_count [NUM_TAGS];
int      reset_done_count [NUM_TAGS];
realtime reset_data_out_time [NUM_TAGS];
realtime reset_mover_write_time [NUM_TAGS];
int      reset_mover_words [NUM_TAGS];
realtime reset_mover_read_end [NUM_TAGS];
int      reset_egress_words [NUM_TAGS];
realtime reset_egress_end [NUM_TAGS];
int      reset_port_requests [SDRAM_PORTS][NUM_TAGS];
int      reset_words_in [NUM_TAGS];
realtime reset_first_word_time [NUM_TAGS];
int      reset_stray_words = 0;

// Each port's requests wait for their words in a ring, read requests in ring 0 and write
// requests in ring 1. Verilator 5.046 keeps only one entry in a queue that is an element
// of an unpacked array, which left a port's later requests without their words.
localparam int RESET_RING = 64;
int reset_ring [2][SDRAM_PORTS][RESET_RING];
int reset_ring_first [2][SDRAM_PORTS];
int reset_ring_count [2][SDRAM_PORTS];
int reset_ring_words [2][SDRAM_PORTS];

function automatic void reset_ring_clear(int port);
  for (int kind = 0; kind < 2; kind++) begin
    reset_ring_first[kind][port] = 0;
    reset_ring_count[kind][port] = 0;
    reset_ring_words[kind][port] = 0;
  end
endfunction

function automatic void reset_ring_push(int kind, int port, int slot);
  if (reset_ring_count[kind][port] == RESET_RING) begin
    fail($sformatf("more than %0d requests wait for their words on buffer port %0d", RESET_RING, port));
    return;
  end
  reset_ring[kind][port][(reset_ring_first[kind][port] + reset_ring_count[kind][port]) % RESET_RING] = slot;
  reset_ring_count[kind][port]++;
endfunction

// the slot that a word on the port belongs to, or -1
function automatic int reset_ring_word(int kind, int port);
  int owner;
  if (reset_ring_count[kind][port] == 0) return -1;
  owner = reset_ring[kind][port][reset_ring_first[kind][port]];
  reset_ring_words[kind][port]++;
  if (reset_ring_words[kind][port] == BURST_WORDS) begin
    reset_ring_words[kind][port] = 0;
    reset_ring_first[kind][port] = (reset_ring_first[kind][port] + 1) % RESET_RING;
    reset_ring_count[kind][port]--;
  end
  return owner;
endfunction

function automatic void reset_clear_tag(int tag);
  reset_cmd_time[tag] = 0;
  reset_done_time[tag] = 0;
  reset_done_status[tag] = -1;
  reset_cmd_count[tag] = 0;
  reset_done_count[tag] = 0;
  reset_data_out_time[tag] = 0;
  reset_mover_write_time[tag] = 0;
  reset_mover_words[tag] = 0;
  reset_mover_read_end[tag] = 0;
  reset_egress_words[tag] = 0;
  reset_egress_end[tag] = 0;
  reset_words_in[tag] = 0;
  reset_first_word_time[tag] = 0;
  for (int p = 0; p < SDRAM_PORTS; p++) reset_port_requests[p][tag] = 0;
endfunction

always @(posedge probe.core_clk) if (probe.core_rst_n) begin
  for (int c = 0; c < NUM_CHANNELS; c++)
    if (probe.die_cmd_taken[c]) begin
      reset_cmd_time[probe.die_cmd[c].tag] = $realtime;
      reset_cmd_count[probe.die_cmd[c].tag]++;
    end
  if (probe.die_done_taken) begin
    reset_done_time[probe.die_done.tag] = $realtime;
    reset_done_status[probe.die_done.tag] = probe.die_done.status;
    reset_done_count[probe.die_done.tag]++;
  end
end

// a read request's words come back in request order on its port
function automatic void reset_port_step(int port);
  int slot = probe.sdram_request_slot[port];
  if (probe.sdram_request[port]) begin
    reset_port_requests[port][slot]++;
    if (probe.sdram_request_write[port]) begin
      if (port == 0 && reset_data_out_time[slot] == 0) reset_data_out_time[slot] = $realtime;
      if (port >= 2 && reset_mover_write_time[slot] == 0) reset_mover_write_time[slot] = $realtime;
    end
    reset_ring_push(probe.sdram_request_write[port], port, slot);
  end

  // write words follow their request in order on each port
  if (reset_port_written[port]) begin
    int owner = reset_ring_word(1, port);
    if (owner < 0) begin
      reset_stray_words++;
    end else begin
      if (reset_words_in[owner] == 0) reset_first_word_time[owner] = $realtime;
      reset_words_in[owner]++;
    end
  end

  if (reset_port_read[port]) begin
    int owner = reset_ring_word(0, port);
    if (owner >= 0 && port == 1) begin
      reset_egress_words[owner]++;
      if (reset_egress_words[owner] == PAGE_WORDS) reset_egress_end[owner] = $realtime;
    end else if (owner >= 0) begin
      reset_mover_words[owner]++;
      if (reset_mover_words[owner] == PAGE_WORDS) reset_mover_read_end[owner] = $realtime;
    end
  end
endfunction

always @(posedge probe.core_clk)
  if (!probe.core_rst_n) begin
    for (int p = 0; p < 2; p++) reset_ring_clear(p);
  end else begin
    for (int p = 0; p < 2; p++) reset_port_step(p);
  end

always @(posedge probe.nand_clk)
  if (!reset_nand_rst_n) begin
    for (int p = 2; p < SDRAM_PORTS; p++) reset_ring_clear(p);
  end else begin
    for (int p = 2; p < SDRAM_PORTS; p++) reset_port_step(p);
  end

// frames the front hands to the link, to find a DATA IN half sent
bit reset_sending_data_in = 1'b0;
int reset_data_in_words = 0;

always @(posedge probe.core_clk)
  if (!reset_link_rst_n) begin
    reset_sending_data_in = 1'b0;
  end else if (dut.tx_valid && dut.tx_ready) begin
    if (dut.tx_sof) begin
      reset_sending_data_in = dut.tx_data[15:8] == TYPE_DATA_IN;
      reset_data_in_words = 0;
    end
    reset_data_in_words++;
    if (dut.tx_eof) reset_sending_data_in = 1'b0;
  end

// one command of the test's traffic and the outcomes its stage at the reset allows
class reset_command;
  int           tag;
  int           queue;
  byte unsigned opcode;
  byte unsigned target_byte;
  int           row;
  bit           known;
  page_t        page;
  bit           ended;
  int           status;
  bit           data_in;
  page_t        data;
  realtime      end_time;
  bit           open_at_reset;
  string        stage;
  string        detail;
  int           allowed[$];
  bit           need_data_in;
  int           die_commands;
  int           port_requests [SDRAM_PORTS];
endclass

reset_command reset_commands[$];
reset_command reset_current [NUM_TAGS];
bit           reset_traffic_stop = 1'b0;
bit           reset_traffic_hold = 1'b0;
int           reset_traffic_issued = 0;
int           reset_row_base = 0;

function automatic int reset_normal_status(reset_command entry);
  if (entry.opcode == OP_READ) return entry.known ? ST_SUCCESS : ST_ERASED;
  return ST_SUCCESS;
endfunction

function automatic int reset_fail_status(reset_command entry);
  case (entry.opcode)
    OP_READ:    return ST_READ_FAIL;
    OP_PROGRAM: return ST_PROGRAM_FAIL;
    default:    return ST_ERASE_FAIL;
  endcase
endfunction

// commands whose RESPONSE the host has taken are closed, a PROGRAM's page becomes known
function automatic void reset_retire();
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.ended || !tag_done[tag]) continue;
    entry.ended = 1'b1;
    entry.status = tag_status[tag];
    entry.data_in = tag_data_in_seen[tag];
    entry.data = tag_page_in[tag];
    entry.end_time = tag_done_time[tag];
    entry.die_commands = reset_cmd_count[tag];
    for (int p = 0; p < SDRAM_PORTS; p++) entry.port_requests[p] = reset_port_requests[p][tag];
    if (entry.opcode == OP_PROGRAM && entry.status == ST_SUCCESS)
      know_page(entry.target_byte, entry.row, entry.page);
  end
endfunction

task automatic reset_issue(int q, int tag, byte unsigned opcode, byte unsigned target_byte, int row);
  reset_command entry = new();
  longint key = page_key(target_byte, row);
  reset_retire();
  entry.tag = tag;
  entry.queue = q;
  entry.opcode = opcode;
  entry.target_byte = target_byte;
  entry.row = row;
  entry.known = known_pages.exists(key);
  reset_traffic_issued++;

  // the entry takes the tag once the host has cleared the tag's last end, which is
  // in the same time step as the COMMAND, long before any event of the new command
  if (opcode == OP_PROGRAM) begin
    entry.page = random_page(reset_traffic_issued * 977 + tag);
    program_page(q, tag, target_byte, row, entry.page);
  end else begin
    if (entry.known) entry.page = known_pages[key];
    command(q, tag, opcode, target_byte, row);
  end
  reset_commands.push_back(entry);
  reset_current[tag] = entry;
  reset_clear_tag(tag);
endtask

// programs to fresh rows, reads of pages already programmed or of rows never
// programmed, and erases of blocks apart from both, up to outstanding at once
task automatic reset_traffic(int outstanding, int queues = 8);
  int q = 0;
  while (!reset_traffic_stop) begin
    int open = 0;
    int tag, channel, die, pick;
    reset_retire();
    foreach (tag_open[t]) open += tag_open[t];
    if (open >= outstanding || reset_traffic_hold || !host.link_up || !queue_state_seen) begin
      fork
        @(tag_event);
        @(queue_state_event);
        #(2000.0);
      join_any
      disable fork;
      continue;
    end
    tag = free_tag($urandom_range(247));
    if (tag < 0 || tag >= 248) continue;
    if (reset_current[tag] != null) begin
      reset_command last = reset_current[tag];
      if (!last.ended) continue;
    end
    q = (q + 1) % queues;
    if (queue_busy[q] >= 31) continue;
    channel = $urandom_range(NUM_CHANNELS - 1);
    die = $urandom_range(DIES_PER_CHANNEL - 1);
    pick = $urandom_range(99);
    if (pick < 45) begin
      int row = 24'h00F000 + $urandom_range(127);
      if (known_keys.size() != 0 && $urandom_range(9) != 0) begin
        longint key = known_keys[$urandom_range(known_keys.size() - 1)];
        channel = int'(key >> 24) / DIES_PER_CHANNEL;
        die = int'(key >> 24) % DIES_PER_CHANNEL;
        row = int'(key & 24'hFFFFFF);
      end
      reset_issue(q, tag, OP_READ, target(channel, die), row);
    end else if (pick < 60) begin
      reset_issue(q, tag, OP_ERASE, target(channel, die), 24'h010000 + $urandom_range(255) * 128);
    end else begin
      reset_issue(q, tag, OP_PROGRAM, target(channel, die), next_row[channel * DIES_PER_CHANNEL + die]++);
    end
  end
endtask

// The traffic runs in a process of its own, because the host tasks end their
// waits with disable fork, which would also end a traffic forked by the test.
int   reset_traffic_outstanding = 40;
int   reset_traffic_queues = 8;
event reset_traffic_start;

initial forever begin
  @(reset_traffic_start);
  reset_traffic(reset_traffic_outstanding, reset_traffic_queues);
end

function automatic void reset_start_traffic(int outstanding, int queues = 8);
  reset_traffic_outstanding = outstanding;
  reset_traffic_queues = queues;
  -> reset_traffic_start;
endfunction

// one page per die programmed and known before the traffic starts
task automatic reset_prepare();
  realtime start;
  start_link();
  start = $realtime;
  for (int die = 0; die < NUM_DIES; die++)
    reset_issue(die % 8, die, OP_PROGRAM, target(die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL),
                next_row[die]++);
  wait_all();
  reset_retire();
  foreach (reset_commands[i]) reset_commands[i].allowed = '{ST_SUCCESS};
  note($sformatf("one page programmed on each die in %0.1f us, traffic starts", ($realtime - start) / 1000.0));
endtask

function automatic void reset_mark_open(string why);
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.ended || entry.open_at_reset) continue;
    if (!tag_open[tag]) continue;
    entry.open_at_reset = 1'b1;
    entry.stage = why;
  end
endfunction

// every command ended once with a status its stage allows; a READ that ended
// SUCCESS carries its page
function automatic void reset_check_commands(string label);
  int counts [string];
  foreach (reset_commands[i]) begin
    reset_command entry = reset_commands[i];
    bit allowed = 1'b0;
    string allowed_text = "";
    if (!entry.ended) begin
      fail($sformatf("%s: tag %0d (opcode %0d) never ended", label, entry.tag, entry.opcode));
      continue;
    end
    if (entry.allowed.size() == 0) entry.allowed = '{reset_normal_status(entry)};
    foreach (entry.allowed[k]) begin
      allowed |= entry.status == entry.allowed[k];
      allowed_text = {allowed_text, $sformatf(" %0d", entry.allowed[k])};
    end
    if (!allowed)
      fail($sformatf("%s: tag %0d (opcode %0d, channel %0d die %0d row %06h, %s) ended with status %0d at %0.3f us, allowed%s%s",
                     label, entry.tag, entry.opcode, entry.target_byte & 7, entry.target_byte >> 3,
                     entry.row, entry.open_at_reset ? entry.stage : "after the reset", entry.status,
                     entry.end_time / 1000.0, allowed_text, entry.detail));
    if (entry.opcode == OP_READ && entry.status == ST_SUCCESS && entry.known) begin
      if (!entry.data_in) fail($sformatf("%s: READ tag %0d ended SUCCESS without its DATA IN", label, entry.tag));
      else if (entry.data != entry.page)
        fail($sformatf("%s: DATA IN of READ tag %0d differs from its page", label, entry.tag));
    end
    if (entry.need_data_in && !entry.data_in)
      fail($sformatf("%s: READ tag %0d ended %0d with no DATA IN", label, entry.tag, entry.status));
    counts[$sformatf("%s, status %0d", entry.open_at_reset ? entry.stage : "not open at the reset", entry.status)]++;
  end
  foreach (counts[key]) note($sformatf("%s: %0d commands %s", label, counts[key], key));
endfunction

// the traffic stops, every command ends, and the host's frames settle
task automatic reset_finish(string label);
  reset_traffic_stop = 1'b1;
  #(5000.0);
  wait_all();
  reset_retire();
  reset_check_commands(label);
  settle();
endtask

// first cycle after a reset: what each port and crossing of the domain is offered
int      reset_offered = 0;
string   reset_offered_list = "";
reset_command reset_offered_entries[$];
int      reset_offered_ports[$];
realtime reset_release_time = 0;

function automatic void reset_offer(bit valid, bit ready, string port, int tag = -1, int buffer_port = -1);
  if (!valid) return;
  reset_offered++;
  reset_offered_list = {reset_offered_list, $sformatf(" %s%s", port, ready ? " (taken)" : " (held off)")};
  if (tag >= 0) begin
    reset_offered_entries.push_back(reset_current[tag]);
    reset_offered_ports.push_back(buffer_port);
  end
endfunction

task automatic reset_first_cycle(string domain);
  reset_offered = 0;
  reset_offered_list = "";
  reset_offered_entries.delete();
  reset_offered_ports.delete();
  case (domain)
    "nand_clk": begin
      @(posedge reset_nand_rst_n);
      reset_release_time = $realtime;
      fork
        begin
          @(posedge probe.core_clk);
          for (int c = 0; c < NUM_CHANNELS; c++)
            reset_offer(reset_die_cmd_valid[c], reset_die_cmd_ready[c], $sformatf("die_cmd %0d", c),
                        probe.die_cmd[c].tag);
        end
        begin
          @(posedge probe.nand_clk);
          for (int c = 0; c < NUM_CHANNELS; c++)
            reset_offer(reset_channel_cmd_valid[c], 1'b0, $sformatf("channel %0d command", c));
          for (int p = 2; p < SDRAM_PORTS; p++)
            reset_offer(reset_port_valid[p], reset_port_ready[p], $sformatf("buffer port %0d request", p));
        end
      join
    end
    "sdram_clk": begin
      @(posedge reset_sdram_rst_n);
      reset_release_time = $realtime;
      fork
        begin
          @(posedge probe.core_clk);
          for (int p = 0; p < 2; p++)
            reset_offer(reset_port_valid[p], reset_port_ready[p], $sformatf("buffer port %0d request", p),
                        probe.sdram_request_slot[p], p);
        end
        begin
          @(posedge probe.nand_clk);
          for (int p = 2; p < SDRAM_PORTS; p++)
            reset_offer(reset_port_valid[p], reset_port_ready[p], $sformatf("buffer port %0d request", p),
                        probe.sdram_request_slot[p], p);
        end
      join
    end
    "core_clk": begin
      @(posedge probe.core_rst_n);
      reset_release_time = $realtime;
      fork
        begin
          @(posedge probe.core_clk);
          reset_offer(dut.die_done_valid, dut.die_done_ready, "die done");
          reset_offer(dut.rx_valid, dut.rx_ready, "link receive");
        end
        begin
          @(posedge probe.nand_clk);
          reset_offer(reset_done_offered, reset_done_ready, "die done crossing");
        end
      join
    end
    "rx_clk": begin
      @(posedge reset_rx_rst_n);
      reset_release_time = $realtime;
      fork
        begin
          @(posedge probe.core_clk);
          reset_offer(reset_credit_valid, reset_credit_ready, "credit crossing");
        end
        begin
          @(posedge reset_rx_clk);
          reset_offer(reset_words_valid, 1'b0, "receive words crossing");
          reset_offer(reset_events_valid, 1'b0, "receive events crossing");
        end
      join
    end
    "tx_clk": begin
      @(posedge reset_tx_rst_n);
      reset_release_time = $realtime;
      fork
        begin
          @(posedge probe.core_clk);
          reset_offer(reset_transmit_valid, reset_transmit_ready, "transmit crossing");
        end
        begin
          @(posedge reset_tx_clk);
          reset_offer(reset_transmit_read, 1'b0, "transmit lanes");
        end
      join
    end
    default: fail({"no first-cycle ports for ", domain});
  endcase
  note($sformatf("first cycle after the %s reset at %0.3f us: %0d transfers offered:%s", domain,
                 reset_release_time / 1000.0, reset_offered, reset_offered_list));
endtask

// A die command offered in the first cycle is carried out once and its tag
// completes. A buffer request belongs to a page that then moves in exactly its
// eight bursts on that port, and its tag ends as its stage at the reset allows.
function automatic void reset_check_offered(string domain, bit empty_allowed = 1'b0);
  if (reset_offered == 0 && empty_allowed)
    note($sformatf("no transfer was offered in the first cycle after the %s reset, as none can be", domain));
  else if (reset_offered == 0)
    fail($sformatf("no transfer was offered in the first cycle after the %s reset", domain));
  foreach (reset_offered_entries[i]) begin
    reset_command entry = reset_offered_entries[i];
    int port = reset_offered_ports[i];
    if (entry == null) begin
      fail($sformatf("a transfer offered after the %s reset names a tag the test never used", domain));
      continue;
    end
    note($sformatf("offered after the %s reset: tag %0d opcode %0d ended with status %0d", domain, entry.tag,
                   entry.opcode, entry.status));
    if (port < 0) begin
      if (entry.status != reset_normal_status(entry))
        fail($sformatf("tag %0d offered after the %s reset ended with %0d, expected %0d", entry.tag, domain,
                       entry.status, reset_normal_status(entry)));
      if (entry.die_commands != 1)
        fail($sformatf("tag %0d offered after the %s reset reached the back end %0d times", entry.tag, domain,
                       entry.die_commands));
    end else if (entry.port_requests[port] != BURSTS_PER_PAGE) begin
      fail($sformatf("slot %0d offered on buffer port %0d after the %s reset moved in %0d requests, not %0d",
                     entry.tag, port, domain, entry.port_requests[port], BURSTS_PER_PAGE));
    end
  end
endfunction

// a READ, a PROGRAM and an ERASE in flight, each waited for up to limit
task automatic reset_wait_busy(realtime limit_ns = 400000.0);
  realtime start = $realtime;
  forever begin
    bit programming = 1'b0, erasing = 1'b0, reading = 1'b0;
    foreach (reset_die_busy_op[die]) begin
      reading |= reset_die_busy_op[die] == 1;
      programming |= reset_die_busy_op[die] == 2;
      erasing |= reset_die_busy_op[die] == 3;
    end
    if (reading && programming && erasing) break;
    if ($realtime - start > limit_ns) begin
      fail("no READ, PROGRAM and ERASE on dies at once to place the reset in");
      break;
    end
    #(200.0);
  end
endtask

// A register access that may wait behind frames the front cannot take while the
// buffer ports are closed, up to 1.1 ms after an sdram_clk reset.
task automatic reset_register(bit write, int address, int value, output int result);
  link_frame frame = new(TYPE_REGISTER, 0, 0, {16'h0, 16'(address), 8'h00, 8'(write)});
  realtime start = $realtime;
  if (write) frame.payload = {value[7:0], value[15:8], value[23:16], value[31:24], 8'h0, 8'h0, 8'h0, 8'h0};
  result = 0;
  while (!host.link_up) @(host.up_event);
  host.send(frame);
  while ($realtime - start < 2.0e6) begin
    foreach (register_answers[i])
      if ({register_answers[i].param_byte(11), register_answers[i].param_byte(10)} == 16'(address)) begin
        result = le32(register_answers[i].payload, 0);
        register_answers.delete(i);
        return;
      end
    #(2000.0);
  end
  fail($sformatf("no REGISTER RESPONSE for address %04h within 2 ms", address));
endtask

task automatic reset_expect_register(int bit_index, string label);
  int value;
  reset_register(1'b0, 16'h0038, 0, value);
  note($sformatf("RESET EVENTS reads %08h after the %s reset", value, label));
  if (!value[bit_index]) fail($sformatf("RESET EVENTS bit %0d clear after the %s reset", bit_index, label));
  reset_register(1'b1, 16'h0038, 32'hF, value);
endtask

// nand_clk alone: commands the back end had taken fail once their die is
// ready, queued ones complete
bit reset_watch_nand = 1'b0;
int reset_nand_ready_seen = 0;

always @(posedge probe.core_clk) if (reset_watch_nand && probe.core_rst_n) begin
  if (probe.die_done_taken && probe.die_done.status == DST_FAIL) begin
    int die = probe.die_done.channel * DIES_PER_CHANNEL + probe.die_done.die;
    if (reset_die_in_array(die))
      fail($sformatf("DST_FAIL for tag %0d while its die %0d still runs its operation", probe.die_done.tag, die));
  end
end

// a die that no open command of the test names
function automatic int reset_idle_die();
  bit busy [NUM_DIES];
  foreach (reset_current[tag])
    if (reset_current[tag] != null) begin
      reset_command entry = reset_current[tag];
      if (!entry.ended) busy[die_of(entry.target_byte)] = 1'b1;
    end
  for (int die = NUM_DIES - 1; die >= 0; die--) if (!busy[die]) return die;
  return NUM_DIES - 1;
endfunction

task automatic test_reset_nand_alone();
  realtime asserted, seen;
  int value;
  reset_prepare();
  traffic_disturbed = 1'b1;
  reset_start_traffic(40);

  #(60000.0);
  reset_wait_busy();
  note("a READ, a PROGRAM and an ERASE on dies");
  reset_watch_nand = 1'b1;

  // The REGISTER RESPONSE of DOMAIN RESET may come after the reset has ended, so
  // the reset's own edges start the checks.
  fork
    register_write(16'h003C, 32'h5253_0001);
    reset_first_cycle("nand_clk");
    begin
      @(negedge reset_nand_rst_n);
      asserted = $realtime;
      note($sformatf("nand_clk reset asserted at %0.3f us by DOMAIN RESET", asserted / 1000.0));

      // taken on die_cmd by the time the back end sees the reset
      #(50.0);
      seen = $realtime;
      foreach (reset_current[tag]) begin
        reset_command entry = reset_current[tag];
        if (entry == null) continue;
        if (entry.ended || !tag_open[tag]) continue;
        entry.open_at_reset = 1'b1;
        if (reset_cmd_time[tag] != 0 && (reset_done_time[tag] == 0 || reset_done_time[tag] >= asserted)) begin
          entry.stage = "taken by the back end";
          entry.allowed = '{reset_fail_status(entry), reset_normal_status(entry)};
        end else begin
          entry.stage = "queued";
        end
      end

      // die_cmd stays closed while nand_clk is in reset, and a READ to an idle die waits on it
      fork
        begin
          int idle_die = reset_idle_die();
          reset_traffic_hold = 1'b1;
          reset_issue(30, 250, OP_READ, target(idle_die / DIES_PER_CHANNEL, idle_die % DIES_PER_CHANNEL),
                      24'h00F07F);
        end
      join_none
      while (reset_nand_rst_n == 1'b0) begin
        @(posedge probe.core_clk);
        if (reset_nand_rst_n == 1'b0 && reset_die_cmd_ready != 0)
          fail($sformatf("die_cmd ready %08b while nand_clk is in reset", reset_die_cmd_ready));
      end
      reset_traffic_hold = 1'b0;
    end
  join
  note($sformatf("nand_clk reset released at %0.3f us", reset_release_time / 1000.0));

  // a done taken within 200 ns of the reset was already on the core side; later ones must fail
  #(1000.0);
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.stage != "taken by the back end") continue;
    if (!(reset_done_time[tag] > asserted && reset_done_time[tag] < seen + 150.0))
      entry.allowed = '{reset_fail_status(entry)};
  end

  reset_expect_register(2, "nand_clk");
  #(100000.0);
  reset_finish("reset_nand_alone");

  // A channel's die_cmd shows not ready from the reset until its start-up ends and the movers
  // and command crossings start empty, so nothing can be offered when nand_clk leaves reset.
  reset_check_offered("nand_clk", 1'b1);
  for (int tag = 0; tag < NUM_TAGS; tag++)
    if (reset_cmd_count[tag] > 1 || reset_done_count[tag] > 1)
      fail($sformatf("tag %0d: %0d die commands and %0d done events for one command", tag, reset_cmd_count[tag],
                     reset_done_count[tag]));
endtask

// where a command's page stood on the buffer ports, in us, for the failure message
function automatic string reset_page_detail(string label, int tag);
  return $sformatf("; %s: die command %0.3f, DATA OUT request %0.3f, mover write request %0.3f, %0d words in from %0.3f, mover read %0d words ending %0.3f, egress read %0d words ending %0.3f, done %0.3f",
                   label, reset_cmd_time[tag] / 1000.0, reset_data_out_time[tag] / 1000.0,
                   reset_mover_write_time[tag] / 1000.0, reset_words_in[tag], reset_first_word_time[tag] / 1000.0,
                   reset_mover_words[tag], reset_mover_read_end[tag] / 1000.0, reset_egress_words[tag],
                   reset_egress_end[tag] / 1000.0, reset_done_time[tag] / 1000.0);
endfunction

function automatic void reset_note_pages(string label);
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset) entry.detail = {entry.detail, reset_page_detail(label, tag)};
  end
endfunction

// sdram_clk alone: pages in the buffer at the reset end with DATA INTEGRITY ERROR
task automatic test_reset_sdram_alone();
  realtime asserted, closed, ready_time, open_time;
  int value;
  int transfers_while_closed = 0;
  reset_prepare();
  traffic_disturbed = 1'b1;
  reset_start_traffic(40);

  #(60000.0);
  reset_wait_busy();
  note("a READ, a PROGRAM and an ERASE on dies");
  fork
    reset_register(1'b1, 16'h003C, 32'h5253_0002, value);
    reset_first_cycle("sdram_clk");
    begin
      @(negedge reset_sdram_rst_n);
      asserted = $realtime;
      closed = asserted + 100.0;
      note($sformatf("sdram_clk reset asserted at %0.3f us by DOMAIN RESET", asserted / 1000.0));
      reset_mark_open("not in the buffer");
      reset_note_pages("at the reset");

      // a PROGRAM and a READ sent during the reset, each to wait at a buffer port over its release
      reset_traffic_hold = 1'b1;
      fork
        begin
          reset_issue(30, 251, OP_PROGRAM, target(1, 3), next_row[die_of(target(1, 3))]++);
          reset_issue(31, 252, OP_READ, target(6, 3), 0);
        end
      join_none

      // ports stay closed from the reset until the poison fill ends
      while (!(reset_sdram_rst_n && reset_sdram_ready)) begin
        @(posedge probe.core_clk);
        if ($realtime > closed && (reset_port_valid & reset_port_ready) != 0) transfers_while_closed++;
      end
      ready_time = $realtime;
      while (reset_port_ready == 0) @(posedge probe.core_clk);
      open_time = $realtime;
    end
  join
  note($sformatf("sdram_clk reset released at %0.3f us, buffer ready %0.1f us and ports open %0.1f us after the reset",
                 reset_release_time / 1000.0, (ready_time - asserted) / 1000.0, (open_time - asserted) / 1000.0));
  if (open_time - asserted > 1.2e6) fail("buffer ports closed for more than 1.2 ms after the sdram_clk reset");
  if (transfers_while_closed != 0) fail($sformatf("%0d buffer requests taken before the poison fill ended",
                                                  transfers_while_closed));
  if (reset_stray_words != 0) note($sformatf("%0d buffer write words came before their request", reset_stray_words));
  reset_note_pages("after the fill");

  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (!entry.open_at_reset) continue;
    if (entry.opcode == OP_PROGRAM && reset_data_out_time[tag] != 0 && reset_data_out_time[tag] < closed) begin
      entry.stage = "page in the buffer";
      entry.allowed = '{ST_DATA_INTEGRITY};
      if (reset_mover_read_end[tag] != 0 && reset_mover_read_end[tag] < asserted) begin
        entry.stage = "page read by the mover";
        entry.allowed = '{ST_SUCCESS};
      end else if (reset_mover_read_end[tag] != 0 && reset_mover_read_end[tag] < closed) begin
        entry.allowed.push_back(ST_SUCCESS);
      end
    end
    if (entry.opcode == OP_READ && entry.known && reset_mover_write_time[tag] != 0 &&
        reset_mover_write_time[tag] < closed) begin
      entry.stage = "page in the buffer";
      entry.allowed = '{ST_DATA_INTEGRITY};
      entry.need_data_in = 1'b1;
      if (reset_egress_end[tag] != 0 && reset_egress_end[tag] < asserted) begin
        entry.stage = "page sent";
        entry.allowed = '{ST_SUCCESS};
        entry.need_data_in = 1'b0;
      end else if (reset_egress_end[tag] != 0 && reset_egress_end[tag] < closed) begin
        entry.allowed.push_back(ST_SUCCESS);
      end
    end
  end

  reset_traffic_hold = 1'b0;
  reset_expect_register(3, "sdram_clk");
  #(100000.0);
  reset_finish("reset_sdram_alone");
  reset_check_offered("sdram_clk");
endtask

// core_clk alone: tags, rings and registers lost, the link relinks with a QUEUE
// STATE of zeros, the back end lets confirmed programs and erases finish
bit      reset_core_watch = 1'b0;
realtime reset_core_released = 0;

always @(posedge probe.core_clk) if (reset_core_watch && probe.core_rst_n && probe.die_done_taken) begin
  if (reset_cmd_time[probe.die_done.tag] < reset_core_released)
    fail($sformatf("done event for tag %0d, whose die command came before the core_clk reset, reached the tag engine",
                   probe.die_done.tag));
end

task automatic test_reset_core_alone();
  realtime asserted;
  int value;
  int downs, states;
  int die_operations_at [NUM_DIES];
  bit die_committed [NUM_DIES];
  reset_prepare();
  traffic_disturbed = 1'b1;
  reset_start_traffic(40);

  #(60000.0);
  reset_wait_busy();
  note("a READ, a PROGRAM and an ERASE on dies");

  // the reset comes as a channel's done event leaves it, so that event waits at the crossing into core_clk
  begin
    realtime start = $realtime;
    while (reset_channel_done_valid == 0 && $realtime - start < 100000.0) @(posedge probe.nand_clk);
  end
  if (reset_channel_done_valid == 0) note("no done event within 100 us to place the core_clk reset on");
  else note($sformatf("core_clk reset as channels %08b hand a done event on", reset_channel_done_valid));
  downs = host.down_count;
  states = queue_states;
  asserted = $realtime;
  foreach (die_committed[die]) begin
    die_committed[die] = reset_die_busy_op[die] inside {2, 3};
    die_operations_at[die] = reset_die_operations[die];
  end
  reset_mark_open("open at the reset");
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset) entry.allowed = '{STATUS_LOST};
  end
  reset_traffic_hold = 1'b1;
  fork
    reset_force_source("core_clk", 200.0);
    reset_first_cycle("core_clk");
  join
  reset_core_released = $realtime;
  reset_core_watch = 1'b1;
  if (!reset_nand_rst_n || !reset_sdram_rst_n) fail("the core_clk reset source reset another domain");

  // a RESPONSE the host took before its link went down keeps its own status
  while (host.down_count == downs) @(host.down_event);
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset) entry.allowed.push_back(reset_normal_status(entry));
  end
  #(1.0);
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset && !(entry.ended && entry.end_time <= host.down_time))
      entry.allowed = '{STATUS_LOST};
  end

  // relink, QUEUE STATE of zeros
  while (queue_states == states) @(queue_state_event);
  note($sformatf("relinked, QUEUE STATE taken %0.1f us after the core_clk reset", ($realtime - asserted) / 1000.0));
  foreach (sq_write[q])
    if (sq_write[q] != 0 || cq_received[q] != 0) begin
      fail($sformatf("QUEUE STATE after the core_clk reset leaves queue %0d at SQ write %0d, CQ %0d", q, sq_write[q],
                     cq_received[q]));
      break;
    end
  reset_expect_register(0, "core_clk");

  // tags open at the reset are reused at once, for READs of pages programmed before it
  begin
    int reused = 0;
    foreach (reset_current[tag]) begin
      reset_command entry = reset_current[tag];
      if (entry == null) continue;
      if (!entry.open_at_reset || reused == 8 || known_keys.size() == 0) continue;
      begin
        longint key = known_keys[reused % known_keys.size()];
        reset_issue(reused % 8, tag, OP_READ, target(int'(key >> 24) / DIES_PER_CHANNEL,
                                                     int'(key >> 24) % DIES_PER_CHANNEL), int'(key & 24'hFFFFFF));
      end
      reused++;
    end
    note($sformatf("%0d tags open at the core_clk reset reused at once", reused));
  end
  reset_traffic_hold = 1'b0;
  #(150000.0);
  reset_finish("reset_core_alone");
  register_read(16'h0040, value);
  if (value != 0) fail($sformatf("STALE EVENTS reads %0d after the core_clk reset", value));
  foreach (die_committed[die])
    if (die_committed[die] && reset_die_operations[die] == die_operations_at[die])
      fail($sformatf("die %0d, programming or erasing at the core_clk reset, never finished", die));

  // The back end drops the done events it holds at a core_clk reset and the link layer stays in
  // reset until the relink, so nothing can be offered when core_clk leaves reset.
  reset_check_offered("core_clk", 1'b1);
endtask

// rx_clk or tx_clk alone: the link-loss sequence
task automatic test_reset_link_alone(string domain);
  realtime asserted;
  int downs_seen, ups_seen;
  reset_prepare();
  traffic_disturbed = 1'b1;
  reset_start_traffic(40, 16);

  // the host 2,048 bytes into a DATA OUT while the module is sending a DATA IN
  #(40000.0);
  begin
    realtime start = $realtime;
    while (!(host.current.size() > 300 && host.current[0][15:8] == TYPE_DATA_OUT && host.current_index > 64 &&
             host.current_index < 448 && reset_sending_data_in) && $realtime - start < 500000.0)
      #(5.0);
    if (!reset_sending_data_in || host.current.size() <= 300)
      fail("no DATA OUT and DATA IN half sent at once within 500 us to place the reset in");
  end
  note($sformatf("%s reset with DATA OUT word %0d of %0d sent and DATA IN word %0d handed to the link", domain,
                 host.current_index, host.current.size(), reset_data_in_words));
  downs_seen = link_downs_seen;
  ups_seen = link_ups_seen;
  asserted = $realtime;
  reset_mark_open("open at the link loss");
  reset_traffic_hold = 1'b1;

  // The link-loss sequence holds the domain past its source, so its first cycle
  // comes with the relink (rx_clk) or the end of the clock stop (tx_clk).
  fork
    reset_force_source(domain, 200.0);
    reset_first_cycle(domain);
    begin
      while (link_downs_seen == downs_seen && $realtime - asserted < 20000.0) @(posedge probe.core_clk);
      if (link_downs_seen == downs_seen) begin
        fail($sformatf("no link_down within 20 us of the %s reset (link_up %0d, link core reset %0d, rx reset %0d, tx reset %0d)",
                       domain, probe.link_up, reset_link_rst_n, reset_rx_rst_n, reset_tx_rst_n));
        finish_test();
      end
      note($sformatf("link_down %0.3f us after the %s reset", ($realtime - asserted) / 1000.0, domain));

      // the link layer in reset in all three link domains, and nothing else
      repeat (8) @(posedge probe.core_clk);
      if (reset_link_rst_n || reset_rx_rst_n || reset_tx_rst_n)
        fail($sformatf("link_down leaves a part of the link layer out of reset (core part %0d, rx %0d, tx %0d)",
                       reset_link_rst_n, reset_rx_rst_n, reset_tx_rst_n));
      if (!probe.core_rst_n || !reset_nand_rst_n || !reset_sdram_rst_n)
        fail({"the ", domain, " reset reset a domain outside the link layer"});

      // open tags end ABORTED, except completions decided before the loss
      foreach (reset_current[tag]) begin
        reset_command entry = reset_current[tag];
        if (entry == null) continue;
        if (!entry.open_at_reset) continue;
        entry.allowed = '{ST_ABORTED, STATUS_LOST};
        if (reset_done_time[tag] != 0 && reset_done_time[tag] < $realtime)
          entry.allowed.push_back(reset_normal_status(entry));
      end

      while (link_ups_seen == ups_seen && $realtime - asserted < 1.0e6) #(1000.0);
      if (link_ups_seen == ups_seen) begin
        fail($sformatf("no relink within 1 ms of the %s reset", domain));
        finish_test();
      end
      note($sformatf("link up again %0.1f us after the %s reset", ($realtime - asserted) / 1000.0, domain));
    end
  join
  reset_traffic_hold = 1'b0;
  #(100000.0);
  reset_finish({"reset_", domain == "rx_clk" ? "rx" : "tx", "_alone"});
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (!entry.open_at_reset || entry.status != ST_ABORTED) continue;
    if (reset_cmd_time[tag] != 0 && reset_cmd_time[tag] < asserted && reset_done_time[tag] > asserted &&
        entry.end_time < reset_done_time[tag])
      fail($sformatf("tag %0d ended ABORTED before its die reported done", tag));
  end

  // A link domain leaves reset with the rest of the link layer still held or
  // just released, so nothing can be waiting for it, and an empty first cycle
  // is logged rather than failed.
  reset_check_offered(domain, 1'b1);
endtask

// a board reset while a READ's page leaves a die
task automatic test_reset_board_read();
  int value;
  int count_before;
  int die = -1;
  reset_prepare();
  traffic_disturbed = 1'b1;
  reset_start_traffic(40);

  #(40000.0);
  begin
    realtime start = $realtime;
    while (die < 0 && $realtime - start < 300000.0) begin
      @(posedge probe.nand_clk);
      foreach (reset_die_output[d]) if (reset_die_output[d]) die = d;
    end
  end
  if (die < 0) begin
    fail("no die in the middle of a page's data output within 300 us to place the board reset in");
    finish_test();
  end
  note($sformatf("board reset asserted while channel %0d die %0d sends a page, channels in data input %08b",
                 die / DIES_PER_CHANNEL, die % DIES_PER_CHANNEL, probe.nand_data_input));
  reset_mark_open("open at the reset");
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset) entry.allowed = '{STATUS_LOST, reset_normal_status(entry)};
  end
  reset_traffic_hold = 1'b1;
  board_rst_n = 1'b0;
  #(2000.0);
  board_rst_n = 1'b1;
  note("board reset released");

  // a REGISTER read is the first frame after the link comes up, before QUEUE STATE is taken
  count_before = host.up_count;
  while (host.up_count == count_before || !host.link_up) @(host.up_event);
  register_read(16'h0000, value);
  if (value != 32'h544D5255) fail($sformatf("ID reads %08h after the board reset", value));
  wait_link();
  reset_expect_register(0, "board");
  foreach (reset_current[tag]) begin
    reset_command entry = reset_current[tag];
    if (entry == null) continue;
    if (entry.open_at_reset && !(entry.ended && entry.end_time < host.down_time))
      entry.allowed = '{STATUS_LOST};
  end
  reset_traffic_hold = 1'b0;
  #(100000.0);
  reset_finish("reset_board_read");
endtask

task automatic run_reset_test(string name, output bit found);
  found = 1'b1;
  case (name)
    "reset_rx_alone":    test_reset_link_alone("rx_clk");
    "reset_tx_alone":    test_reset_link_alone("tx_clk");
    "reset_core_alone":  test_reset_core_alone();
    "reset_nand_alone":  test_reset_nand_alone();
    "reset_sdram_alone": test_reset_sdram_alone();
    "reset_board_read":  test_reset_board_read();
    default:             found = 1'b0;
  endcase
endtask
