// each domain's reset also crosses to the other domain as a level
// verilator lint_off SYNCASYNCNET
module nand_backend
  import timaru_pkg::*;
  import nand_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic                                          nand_clk,
  input  logic                                          nand_rst_n,
  input  logic                                          nand_dqs_clk,
  input  logic                                          nand_dqs_rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic [NUM_CHANNELS-1:0]                       die_cmd_valid,
  output logic [NUM_CHANNELS-1:0]                       die_cmd_ready,
  input  die_cmd_t                                      die_cmd [NUM_CHANNELS],
  output logic                                          die_done_valid,
  input  logic                                          die_done_ready,
  output die_done_t                                     die_done,

  output logic [NUM_MOVERS-1:0]                         sdram_req_valid,
  input  logic [NUM_MOVERS-1:0]                         sdram_req_ready,
  output logic [NUM_MOVERS-1:0]                         sdram_req_write,
  output tag_t                                          sdram_req_slot [NUM_MOVERS],
  output logic [2:0]                                    sdram_req_burst [NUM_MOVERS],
  output logic [NUM_MOVERS-1:0]                         sdram_wr_valid,
  input  logic [NUM_MOVERS-1:0]                         sdram_wr_ready,
  output logic [63:0]                                   sdram_wr_data [NUM_MOVERS],
  input  logic [NUM_MOVERS-1:0]                         sdram_rd_valid,
  output logic [NUM_MOVERS-1:0]                         sdram_rd_ready,
  input  logic [63:0]                                   sdram_rd_data [NUM_MOVERS],
  input  logic [NUM_MOVERS-1:0]                         sdram_wr_ack,

  inout  wire  [NUM_CHANNELS-1:0][7:0]                  nand_dq,
  inout  wire  [NUM_CHANNELS-1:0]                       nand_dqs,
  output logic [NUM_CHANNELS-1:0]                       nand_re_n,
  output logic [NUM_CHANNELS-1:0]                       nand_we_n,
  output logic [NUM_CHANNELS-1:0]                       nand_cle,
  output logic [NUM_CHANNELS-1:0]                       nand_ale,
  output logic [NUM_CHANNELS-1:0][DIES_PER_CHANNEL-1:0] nand_ce_n,
  input  logic [NUM_CHANNELS-1:0]                       nand_rb_n,
  output logic                                          nand_wp_n
);

  // core_clk reset as seen from nand_clk, and nand_clk reset as seen from core_clk
  logic core_alive, core_in_reset;
  logic nand_alive;

  sync_level u_core_alive (.clk(nand_clk), .rst_n(nand_rst_n), .d(core_rst_n), .q(core_alive));
  sync_level u_nand_alive (.clk(core_clk), .rst_n(core_rst_n), .d(nand_rst_n), .q(nand_alive));

  assign core_in_reset = !core_alive;

  // the report logic's own copy, as each channel has below
  logic report_nand_alive;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) report_nand_alive <= 1'b0;
    else             report_nand_alive <= nand_alive;

  // write protect is released once after configuration and never raised by a reset,
  // because a program or erase may be running
  logic [NUM_CHANNELS-1:0] started;
  // verilator lint_off PROCASSINIT
  logic                    write_enable = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge nand_clk)
    if (&started) write_enable <= 1'b1;

  assign nand_wp_n = write_enable;

  // channels
  die_cmd_t    channel_cmd [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] channel_cmd_valid, channel_cmd_ready;
  die_done_t   channel_done [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] channel_done_valid, channel_done_ready;
  logic [NUM_CHANNELS-1:0] done_waiting, done_take;
  die_done_t   done_waiting_event [NUM_CHANNELS];

  // lane signals as the channel drives and sees them
  logic [NUM_CHANNELS-1:0] lane_start, lane_program, lane_discard;
  tag_t        lane_slot [NUM_CHANNELS];
  logic [31:0] lane_crc [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] channel_busy, channel_verdict, channel_crc_ok, channel_result;
  die_status_e channel_status [NUM_CHANNELS];
  logic [31:0] channel_result_crc [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] wdata_valid, wdata_ready, rdata_valid, rdata_ready;
  logic [31:0] wdata [NUM_CHANNELS];
  logic [31:0] rdata [NUM_CHANNELS];

  // the same as the mover drives and sees them
  logic [NUM_CHANNELS-1:0] mover_start, mover_program, mover_discard;
  tag_t        mover_slot [NUM_CHANNELS];
  logic [31:0] mover_crc [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] lane_busy, lane_verdict, lane_crc_ok, lane_result;
  die_status_e lane_status [NUM_CHANNELS];
  logic [31:0] lane_result_crc [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] mover_wdata_valid, mover_wdata_ready, mover_rdata_valid, mover_rdata_ready;
  logic [31:0] mover_wdata [NUM_CHANNELS];
  logic [31:0] mover_rdata [NUM_CHANNELS];

  // channels that can start a command at once, as core_clk sees them
  logic [NUM_CHANNELS-1:0] accepting, channel_up;

  // read training results, which no register reports yet; the testbench reads them
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_CHANNELS-1:0] trained;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic [2:0]  unused_cmd_level;
    logic        channel_nand_alive, channel_core_in_reset;
    // verilator lint_off PROCASSINIT
    logic        channel_write_enable = 1'b0;
    // verilator lint_on PROCASSINIT
    logic [3:0]  phy_ce_n;
    logic        phy_step, phy_cle, phy_ale, phy_we_n, phy_re_n, phy_dq_oe, phy_dqs_oe;
    logic [1:0]  phy_re_toggle, phy_dqs_toggle;
    logic [31:0] phy_dq, phy_rd_data;
    logic        phy_rd_valid;
    logic [3:0]  phy_latency;
    logic        phy_delay_load;
    logic [8:0]  phy_delay_step;
    logic [31:0] phy_signature;
    logic [63:0] phy_first_words;

    logic        cmd_stage_ready;
    logic        cmd_staged_valid, cmd_staged_ready;
    die_cmd_t    cmd_staged;

    // Each channel takes its own registered copy of the reset levels and of the write enable,
    // so no one flop drives logic on three sides of the die. The added cycle is safe. A core_clk
    // reset lasts several cycles, so the channel still drops its held command and orphans its
    // operations. The command stage, the held tags and the failure reports see the same
    // nand_alive, so a command lost in the crossing still ends with DST_FAIL. An erase or
    // program starts a cycle after the write protect pin rises.
    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) channel_nand_alive <= 1'b0;
      else             channel_nand_alive <= nand_alive;

    (* keep *)
    always_ff @(posedge nand_clk or negedge nand_rst_n)
      if (!nand_rst_n) channel_core_in_reset <= 1'b1;
      else             channel_core_in_reset <= core_in_reset;

    (* keep *)
    always_ff @(posedge nand_clk) channel_write_enable <= write_enable;

    // an erase or program waits for the write protect pin, so the first start-up opens with it
    always_ff @(posedge nand_clk or negedge nand_rst_n)
      if (!nand_rst_n) accepting[c] <= 1'b0;
      else             accepting[c] <= started[c] && channel_write_enable;

    // The command is registered on core_clk before it travels to the channel's crossing. The
    // register empties while nand_clk is in reset, because the crossing loses what it holds
    // then and the command's tag ends with DST_FAIL.
    skid_buffer #(.WIDTH($bits(die_cmd_t)), .ENTRIES(1)) u_cmd_stage (
      .clk      (core_clk), .rst_n(core_rst_n), .flush(!channel_nand_alive),
      .in_valid (die_cmd_valid[c] && die_cmd_ready[c]), .in_ready(cmd_stage_ready), .in_data(die_cmd[c]),
      .out_valid(cmd_staged_valid), .out_ready(cmd_staged_ready), .out_data(cmd_staged)
    );

    // The tag engine issues to a channel only while its die_cmd shows ready, so ready stays low
    // until the channel has started and a command taken can go to its die at once.
    assign die_cmd_ready[c] = cmd_stage_ready && channel_nand_alive && channel_up[c];

    async_fifo #(.WIDTH($bits(die_cmd_t)), .DEPTH_LOG2(2)) u_cmd_fifo (
      .wr_clk  (core_clk), .wr_rst_n(core_rst_n),
      .wr_valid(cmd_staged_valid), .wr_ready(cmd_staged_ready), .wr_data(cmd_staged),
      .wr_level(unused_cmd_level),
      .rd_clk  (nand_clk), .rd_rst_n(nand_rst_n),
      .rd_valid(channel_cmd_valid[c]), .rd_ready(channel_cmd_ready[c]), .rd_data(channel_cmd[c])
    );

    nand_channel #(.CHANNEL(c)) u_channel (
      .clk            (nand_clk),
      .rst_n          (nand_rst_n),
      .core_in_reset  (channel_core_in_reset),
      .write_enable   (channel_write_enable),
      .rb_n           (nand_rb_n[c]),
      .started        (started[c]),
      .trained        (trained[c]),
      .cmd_valid      (channel_cmd_valid[c]),
      .cmd_ready      (channel_cmd_ready[c]),
      .cmd            (channel_cmd[c]),
      .done_valid     (channel_done_valid[c]),
      .done_ready     (channel_done_ready[c]),
      .done           (channel_done[c]),
      .lane_start     (lane_start[c]),
      .lane_program   (lane_program[c]),
      .lane_slot      (lane_slot[c]),
      .lane_crc       (lane_crc[c]),
      .lane_discard   (lane_discard[c]),
      .lane_busy      (channel_busy[c]),
      .lane_verdict   (channel_verdict[c]),
      .lane_crc_ok    (channel_crc_ok[c]),
      .lane_result    (channel_result[c]),
      .lane_status    (channel_status[c]),
      .lane_result_crc(channel_result_crc[c]),
      .wdata_valid    (wdata_valid[c]),
      .wdata_ready    (wdata_ready[c]),
      .wdata          (wdata[c]),
      .rdata_valid    (rdata_valid[c]),
      .rdata_ready    (rdata_ready[c]),
      .rdata          (rdata[c]),
      .phy_step       (phy_step),
      .phy_ce_n       (phy_ce_n),
      .phy_cle        (phy_cle),
      .phy_ale        (phy_ale),
      .phy_we_n       (phy_we_n),
      .phy_re_n       (phy_re_n),
      .phy_re_toggle  (phy_re_toggle),
      .phy_dq         (phy_dq),
      .phy_dq_oe      (phy_dq_oe),
      .phy_dqs_oe     (phy_dqs_oe),
      .phy_dqs_toggle (phy_dqs_toggle),
      .phy_rd_data    (phy_rd_data),
      .phy_rd_valid   (phy_rd_valid),
      .phy_latency    (phy_latency),
      .phy_delay_load (phy_delay_load),
      .phy_delay_step (phy_delay_step),
      .phy_signature  (phy_signature),
      .phy_first_words(phy_first_words)
    );

    nand_phy_x1 u_phy (
      .clk        (nand_clk),
      .rst_n      (nand_rst_n),
      .dqs_clk    (nand_dqs_clk),
      .dqs_rst_n  (nand_dqs_rst_n),
      .step       (phy_step),
      .ce_n       (phy_ce_n),
      .cle        (phy_cle),
      .ale        (phy_ale),
      .we_n       (phy_we_n),
      .re_n       (phy_re_n),
      .re_toggle  (phy_re_toggle),
      .dq         (phy_dq),
      .dq_oe      (phy_dq_oe),
      .dqs_oe     (phy_dqs_oe),
      .dqs_toggle (phy_dqs_toggle),
      .rd_data    (phy_rd_data),
      .rd_valid   (phy_rd_valid),
      .latency    (phy_latency),
      .delay_load (phy_delay_load),
      .delay_step (phy_delay_step),
      .signature  (phy_signature),
      .first_words(phy_first_words),
      .pin_dq     (nand_dq[c]),
      .pin_dqs    (nand_dqs[c]),
      .pin_re_n   (nand_re_n[c]),
      .pin_we_n   (nand_we_n[c]),
      .pin_cle    (nand_cle[c]),
      .pin_ale    (nand_ale[c]),
      .pin_ce_n   (nand_ce_n[c])
    );

    // done events wait here, beside the channel, for the round robin, and are dropped while the
    // channel sees the core_clk reset
    skid_buffer #(.WIDTH($bits(die_done_t)), .ENTRIES(1)) u_done_stage (
      .clk      (nand_clk), .rst_n(nand_rst_n), .flush(channel_core_in_reset),
      .in_valid (channel_done_valid[c]), .in_ready(channel_done_ready[c]), .in_data(channel_done[c]),
      .out_valid(done_waiting[c]), .out_ready(done_take[c]), .out_data(done_waiting_event[c])
    );

    // Lane signals take one register each way. The channel must see the lane busy from the
    // cycle after its start, so its start and the registered start stand in until the
    // mover's busy comes back through its register.
    always_ff @(posedge nand_clk or negedge nand_rst_n)
      if (!nand_rst_n) begin
        mover_start[c]     <= 1'b0;
        mover_discard[c]   <= 1'b0;
        channel_busy[c]    <= 1'b0;
        channel_verdict[c] <= 1'b0;
        channel_result[c]  <= 1'b0;
      end else begin
        mover_start[c]     <= lane_start[c];
        mover_discard[c]   <= lane_discard[c];
        channel_busy[c]    <= lane_busy[c] || lane_start[c] || mover_start[c];
        channel_verdict[c] <= lane_verdict[c];
        channel_result[c]  <= lane_result[c];
      end

    always_ff @(posedge nand_clk) begin
      mover_program[c]      <= lane_program[c];
      mover_slot[c]         <= lane_slot[c];
      mover_crc[c]          <= lane_crc[c];
      channel_crc_ok[c]     <= lane_crc_ok[c];
      channel_status[c]     <= lane_status[c];
      channel_result_crc[c] <= lane_result_crc[c];
    end

    skid_buffer #(.WIDTH(32)) u_wdata_stage (
      .clk      (nand_clk), .rst_n(nand_rst_n), .flush(1'b0),
      .in_valid (mover_wdata_valid[c]), .in_ready(mover_wdata_ready[c]), .in_data(mover_wdata[c]),
      .out_valid(wdata_valid[c]), .out_ready(wdata_ready[c]), .out_data(wdata[c])
    );

    skid_buffer #(.WIDTH(32)) u_rdata_stage (
      .clk      (nand_clk), .rst_n(nand_rst_n), .flush(1'b0),
      .in_valid (rdata_valid[c]), .in_ready(rdata_ready[c]), .in_data(rdata[c]),
      .out_valid(mover_rdata_valid[c]), .out_ready(mover_rdata_ready[c]), .out_data(mover_rdata[c])
    );
  end

  // movers, one per channel pair
  localparam int SDRAM_STAGES = 2;
  localparam int REQUEST_BITS = 1 + $bits(tag_t) + 3;

  for (genvar m = 0; m < NUM_MOVERS; m++) begin : g_mover
    logic [SDRAM_STAGES:0]   request_valid, request_ready;
    logic [REQUEST_BITS-1:0] request [SDRAM_STAGES+1];
    logic [SDRAM_STAGES:0]   write_valid, write_ready;
    logic [63:0]             write_data [SDRAM_STAGES+1];
    logic [SDRAM_STAGES:0]   read_valid, read_ready;
    logic [63:0]             read_data [SDRAM_STAGES+1];
    logic [SDRAM_STAGES:0]   write_ack;

    // Two register stages each way lie between the mover, beside its channels, and its SDRAM
    // port, whose crossing FIFOs belong beside the scheduler at the top edge. Index 0 is the
    // mover's side. The stages keep the order of requests and of words, so write data still
    // follows its request, and read data and acknowledgements return in request order. Read
    // words may wait in a stage because the port honours the read ready, and the mover's read
    // ready stays high from a read's request to its last word.
    for (genvar s = 0; s < SDRAM_STAGES; s++) begin : g_stage
      skid_buffer #(.WIDTH(REQUEST_BITS), .ENTRIES(1)) u_request (
        .clk      (nand_clk), .rst_n(nand_rst_n), .flush(1'b0),
        .in_valid (request_valid[s]), .in_ready(request_ready[s]), .in_data(request[s]),
        .out_valid(request_valid[s+1]), .out_ready(request_ready[s+1]), .out_data(request[s+1])
      );

      skid_buffer #(.WIDTH(64)) u_write (
        .clk      (nand_clk), .rst_n(nand_rst_n), .flush(1'b0),
        .in_valid (write_valid[s]), .in_ready(write_ready[s]), .in_data(write_data[s]),
        .out_valid(write_valid[s+1]), .out_ready(write_ready[s+1]), .out_data(write_data[s+1])
      );

      skid_buffer #(.WIDTH(64)) u_read (
        .clk      (nand_clk), .rst_n(nand_rst_n), .flush(1'b0),
        .in_valid (read_valid[s+1]), .in_ready(read_ready[s+1]), .in_data(read_data[s+1]),
        .out_valid(read_valid[s]), .out_ready(read_ready[s]), .out_data(read_data[s])
      );

      always_ff @(posedge nand_clk or negedge nand_rst_n)
        if (!nand_rst_n) write_ack[s] <= 1'b0;
        else             write_ack[s] <= write_ack[s+1];
    end

    assign sdram_req_valid[m] = request_valid[SDRAM_STAGES];
    assign {sdram_req_write[m], sdram_req_slot[m], sdram_req_burst[m]} = request[SDRAM_STAGES];
    assign request_ready[SDRAM_STAGES] = sdram_req_ready[m];
    assign sdram_wr_valid[m] = write_valid[SDRAM_STAGES];
    assign sdram_wr_data[m]  = write_data[SDRAM_STAGES];
    assign write_ready[SDRAM_STAGES] = sdram_wr_ready[m];
    assign read_valid[SDRAM_STAGES] = sdram_rd_valid[m];
    assign read_data[SDRAM_STAGES]  = sdram_rd_data[m];
    assign sdram_rd_ready[m] = read_ready[SDRAM_STAGES];
    assign write_ack[SDRAM_STAGES] = sdram_wr_ack[m];

    nand_mover u_mover (
      .clk            (nand_clk),
      .rst_n          (nand_rst_n),
      .lane_start     (mover_start[2*m +: 2]),
      .lane_program   (mover_program[2*m +: 2]),
      .lane_slot      (mover_slot[2*m +: 2]),
      .lane_crc       (mover_crc[2*m +: 2]),
      .lane_discard   (mover_discard[2*m +: 2]),
      .lane_busy      (lane_busy[2*m +: 2]),
      .lane_verdict   (lane_verdict[2*m +: 2]),
      .lane_crc_ok    (lane_crc_ok[2*m +: 2]),
      .lane_result    (lane_result[2*m +: 2]),
      .lane_status    (lane_status[2*m +: 2]),
      .lane_result_crc(lane_result_crc[2*m +: 2]),
      .fifo_wvalid    (mover_wdata_valid[2*m +: 2]),
      .fifo_wready    (mover_wdata_ready[2*m +: 2]),
      .fifo_wdata     (mover_wdata[2*m +: 2]),
      .fifo_rvalid    (mover_rdata_valid[2*m +: 2]),
      .fifo_rready    (mover_rdata_ready[2*m +: 2]),
      .fifo_rdata     (mover_rdata[2*m +: 2]),
      .req_valid      (request_valid[0]),
      .req_ready      (request_ready[0]),
      .req_write      (request[0][REQUEST_BITS-1]),
      .req_slot       (request[0][3 +: $bits(tag_t)]),
      .req_burst      (request[0][2:0]),
      .wr_valid       (write_valid[0]),
      .wr_ready       (write_ready[0]),
      .wr_data        (write_data[0]),
      .rd_valid       (read_valid[0]),
      .rd_ready       (read_ready[0]),
      .rd_data        (read_data[0]),
      .wr_ack         (write_ack[0])
    );
  end

  // Done events of the eight channels, round robin, into one crossing. The choice is
  // registered and taken from its channel's stage in the next cycle, so the channel chosen
  // last is left out of the next choice. A choice is made only while the queue before the
  // crossing will have room for it.
  //
  // The crossing holds words back until its reset handshake ends, so the queue is emptied from
  // the core_clk reset until the crossing shows room again, and never sooner than a cycle after
  // the stages stop flushing. That drops an event chosen from a stage in the reset's last cycle.
  logic [2:0]  done_rr;
  logic [2:0]  done_pick, done_index;
  logic        done_any;
  logic        done_landing;
  logic [1:0]  done_count, done_count_next;
  logic        done_push;
  logic        done_slot;
  logic        done_fifo_ready;
  die_done_t   done_queue [2];
  die_done_t   fifo_done;
  logic        fifo_done_valid, fifo_done_ready;
  logic [4:0]  unused_done_level;
  logic        done_reset_seen, done_drop;

  // The lowest request at or above done_rr, else the lowest of all, each isolated as x & -x,
  // which is the loop's rotating pick in a few LUT levels and a short carry chain.
  logic [NUM_CHANNELS-1:0] done_request, done_above, done_grant;

  assign done_request = done_waiting & ~done_take;
  assign done_above   = done_request & ~((NUM_CHANNELS'(1) << done_rr) - 1'b1);
  assign done_grant   = |done_above ? done_above & -done_above : done_request & -done_request;
  assign done_any     = |done_request;

  always_comb begin
    done_pick = '0;
    for (int k = 0; k < NUM_CHANNELS; k++)
      if (done_grant[k]) done_pick |= 3'(k);
  end

  assign done_push       = done_count != 2'd0 && done_fifo_ready;
  assign done_count_next = done_count + 2'(done_landing) - 2'(done_push);
  assign done_slot       = done_count == 2'd2 || (done_count == 2'd1 && !done_push);

  always_ff @(posedge nand_clk or negedge nand_rst_n)
    if (!nand_rst_n) begin
      done_reset_seen <= 1'b1;
      done_drop       <= 1'b1;
    end else begin
      done_reset_seen <= core_in_reset;
      done_drop       <= core_in_reset || done_reset_seen || (done_drop && !done_fifo_ready);
    end

  always_ff @(posedge nand_clk or negedge nand_rst_n)
    if (!nand_rst_n) begin
      done_take    <= '0;
      done_landing <= 1'b0;
      done_index   <= '0;
      done_rr      <= '0;
      done_count   <= '0;
    end else begin
      done_take    <= '0;
      done_landing <= 1'b0;
      done_count   <= done_drop ? 2'd0 : done_count_next;
      if (done_any && done_count_next != 2'd2) begin
        done_take            <= done_grant;
        done_landing         <= 1'b1;
        done_index           <= done_pick;
        done_rr              <= done_pick + 1'b1;
      end
    end

  always_ff @(posedge nand_clk) begin
    if (done_push) done_queue[0] <= done_queue[1];
    if (done_landing) done_queue[done_slot] <= done_waiting_event[done_index];
  end

  async_fifo #(.WIDTH($bits(die_done_t)), .DEPTH_LOG2(4)) u_done_fifo (
    .wr_clk  (nand_clk), .wr_rst_n(nand_rst_n),
    .wr_valid(done_count != 2'd0), .wr_ready(done_fifo_ready), .wr_data(done_queue[0]),
    .wr_level(unused_done_level),
    .rd_clk  (core_clk), .rd_rst_n(core_rst_n),
    .rd_valid(fifo_done_valid), .rd_ready(fifo_done_ready), .rd_data(fifo_done)
  );

  // Per die, the core side keeps the tag it handed over until its done goes out. Across a
  // nand_clk reset those tags are marked, and once the channel has restarted each ends with
  // DST_FAIL.
  logic [NUM_CHANNELS-1:0][DIES_PER_CHANNEL-1:0] held, failing, held_set, held_clear;
  tag_t        held_tag [NUM_CHANNELS][DIES_PER_CHANNEL];
  logic        fail_any;
  logic [2:0]  fail_channel;
  logic [1:0]  fail_die;
  die_done_t   report;
  logic        report_valid, report_ready, report_take;

  sync_level #(.WIDTH(NUM_CHANNELS)) u_channel_up (
    .clk(core_clk), .rst_n(core_rst_n), .d(accepting), .q(channel_up)
  );

  always_comb begin
    fail_any     = 1'b0;
    fail_channel = '0;
    fail_die     = '0;
    for (int c = NUM_CHANNELS - 1; c >= 0; c--)
      for (int d = DIES_PER_CHANNEL - 1; d >= 0; d--)
        if (failing[c][d] && channel_up[c] && report_nand_alive) begin
          fail_any     = 1'b1;
          fail_channel = 3'(c);
          fail_die     = 2'(d);
        end
  end

  // crossed events first, then the failures
  assign report_valid    = fifo_done_valid || fail_any;
  assign report_take     = report_valid && report_ready;
  assign fifo_done_ready = report_ready;
  always_comb
    if (fifo_done_valid) report = fifo_done;
    else begin
      report.tag     = held_tag[fail_channel][fail_die];
      report.channel = fail_channel;
      report.die     = fail_die;
      report.status  = DST_FAIL;
      report.crc     = '0;
    end

  // A report counts as answered once it is in the output register, which no nand_clk reset
  // clears. A report taken while the reset is first seen is not marked again.
  skid_buffer #(.WIDTH($bits(die_done_t)), .ENTRIES(1)) u_report_stage (
    .clk      (core_clk), .rst_n(core_rst_n), .flush(1'b0),
    .in_valid (report_valid), .in_ready(report_ready), .in_data(report),
    .out_valid(die_done_valid), .out_ready(die_done_ready), .out_data(die_done)
  );

  always_comb begin
    held_set   = '0;
    held_clear = '0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (die_cmd_valid[c] && die_cmd_ready[c]) held_set[c][die_cmd[c].die] = 1'b1;
    if (report_take) held_clear[report.channel][report.die] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      held    <= '0;
      failing <= '0;
    end else begin
      held    <= (held | held_set) & ~held_clear;
      failing <= (report_nand_alive ? failing : failing | held) & ~held_clear;
    end

  always_ff @(posedge core_clk)
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (die_cmd_valid[c] && die_cmd_ready[c]) held_tag[c][die_cmd[c].die] <= die_cmd[c].tag;

endmodule
