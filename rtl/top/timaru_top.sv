module timaru_top
  import timaru_pkg::*;
  import link_pkg::*;
  import transport_front_pkg::*;
#(
  parameter bit UPDATE_IMAGE = 1'b0
) (
  // board clock and reset, bank 1
  input  logic                                          ref_clk,
  input  logic                                          board_rst_n,

  // link receive, bank 7, lvds with the complement pins implied
  input  logic                                          link_rx_clk_p,
  input  logic [7:0]                                    link_rx_data_p,

  // link transmit, bank 2, lvds with the complement pins implied
  output logic                                          link_tx_clk_p,
  output logic [7:0]                                    link_tx_data_p,

  // nand channels 0 to 3 in bank 6, 4 to 7 in bank 3, overflow in bank 4
  inout  wire  [NUM_CHANNELS-1:0][7:0]                  nand_dq,
  inout  wire  [NUM_CHANNELS-1:0]                       nand_dqs,
  output logic [NUM_CHANNELS-1:0]                       nand_re_n,
  output logic [NUM_CHANNELS-1:0]                       nand_we_n,
  output logic [NUM_CHANNELS-1:0]                       nand_cle,
  output logic [NUM_CHANNELS-1:0]                       nand_ale,
  output logic [NUM_CHANNELS-1:0][DIES_PER_CHANNEL-1:0] nand_ce_n,
  input  logic [NUM_CHANNELS-1:0]                       nand_rb_n,
  output logic                                          nand_wp_n,

  // sdram, banks 0 and 1
  inout  wire  [63:0]                                   sdram_dq,
  output logic [7:0]                                    sdram_dqm,
  output logic [12:0]                                   sdram_a,
  output logic [1:0]                                    sdram_ba,
  output logic                                          sdram_cs_n,
  output logic                                          sdram_ras_n,
  output logic                                          sdram_cas_n,
  output logic                                          sdram_we_n,
  output logic                                          sdram_cke,
  output logic                                          sdram_clk_out,

  // configuration flash, reload and status, bank 8
  output logic                                          cfg_cs_n,
  inout  wire  [3:0]                                    cfg_dq,
  output logic                                          cfg_reload_n,
  output logic                                          status_link_up,
  output logic                                          status_fault
);

  // clocks and resets
  logic core_clk;
  logic nand_clk;
  logic nand_dqs_clk;
  logic sdram_clk;
  logic sdram_ck_clk;
  logic tx_eclk;
  logic core_rst_n;
  logic nand_domain_reset;
  logic sdram_domain_reset;
  logic nand_rst_n;
  logic nand_dqs_rst_n;
  logic sdram_rst_n;

  timaru_clocks u_clocks (
    .ref_clk        (ref_clk),
    .board_rst_n        (board_rst_n),
    .nand_domain_reset  (nand_domain_reset),
    .sdram_domain_reset (sdram_domain_reset),
    .core_clk       (core_clk),
    .nand_clk       (nand_clk),
    .nand_dqs_clk   (nand_dqs_clk),
    .sdram_clk      (sdram_clk),
    .sdram_ck_clk   (sdram_ck_clk),
    .tx_eclk        (tx_eclk),
    .core_rst_n     (core_rst_n),
    .nand_rst_n     (nand_rst_n),
    .nand_dqs_rst_n (nand_dqs_rst_n),
    .sdram_rst_n    (sdram_rst_n)
  );

  // link layer
  logic         rx_valid, rx_ready, rx_sof, rx_eof, rx_good;
  logic [63:0]  rx_data;
  logic         tx_valid, tx_ready, tx_sof, tx_eof;
  logic [63:0]  tx_data;
  logic         link_up, link_down;
  logic         link_walk_busy;
  link_status_t link_status;

  link_layer u_link (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tx_eclk    (tx_eclk),
    .rx_clk_p   (link_rx_clk_p),
    .rx_data_p  (link_rx_data_p),
    .tx_clk_p   (link_tx_clk_p),
    .tx_data_p  (link_tx_data_p),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_sof     (rx_sof),
    .rx_eof     (rx_eof),
    .rx_good    (rx_good),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_sof     (tx_sof),
    .tx_eof     (tx_eof),
    .link_up    (link_up),
    .link_down  (link_down),
    .status     (link_status)
  );

  // transport front
  logic [NUM_QUEUES-1:0] sq_backlog;
  logic                  grant_req, grant_req_ready, grant_done;
  qid_t                  grant_qid;
  logic                  submit_valid, submit_ready, submit_resp_valid, submit_resp_open;
  submit_t               submit;
  logic                  grant_valid, grant_ready;
  grant_t                grant;
  logic                  data_rx_valid, data_rx_ready;
  data_rx_t              data_rx;
  logic [NUM_TAGS-1:0]   expect_data;
  logic                  tm_req_valid, tm_req_ready, tm_resp_valid;
  tm_req_t               tm_req;
  logic [7:0]            tm_resp_code;
  logic                  tag_out_valid, tag_out_ready;
  tag_out_t              tag_out;
  logic                  egress_done_valid, egress_done_ready;
  egress_done_t          egress_done;
  logic                  post_done;
  qid_t                  post_qid;
  logic                  reg_req_valid, reg_req_ready, reg_resp_valid, reg_resp_ready;
  reg_req_t              reg_req;
  reg_resp_t             reg_resp;
  front_status_t         front_status;

  logic [SDRAM_PORTS-1:0]       sd_req_valid, sd_req_ready, sd_req_write;
  logic [SDRAM_PORTS-1:0][7:0]  sd_req_slot;
  logic [SDRAM_PORTS-1:0][2:0]  sd_req_burst;
  logic [SDRAM_PORTS-1:0]       sd_wr_valid, sd_wr_ready, sd_rd_valid, sd_rd_ready, sd_wr_ack;
  logic [SDRAM_PORTS-1:0][63:0] sd_wr_data, sd_rd_data;

  transport_front u_front (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_sof            (rx_sof),
    .rx_eof            (rx_eof),
    .rx_good           (rx_good),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_sof            (tx_sof),
    .tx_eof            (tx_eof),
    .link_up           (link_up),
    .link_down         (link_down),
    .link_walk_busy    (link_walk_busy),
    .sq_backlog        (sq_backlog),
    .grant_req         (grant_req),
    .grant_req_ready   (grant_req_ready),
    .grant_qid         (grant_qid),
    .grant_done        (grant_done),
    .submit_valid      (submit_valid),
    .submit_ready      (submit_ready),
    .submit            (submit),
    .submit_resp_valid (submit_resp_valid),
    .submit_resp_open  (submit_resp_open),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant             (grant),
    .data_rx_valid     (data_rx_valid),
    .data_rx_ready     (data_rx_ready),
    .data_rx           (data_rx),
    .expect_data       (expect_data),
    .tm_req_valid      (tm_req_valid),
    .tm_req_ready      (tm_req_ready),
    .tm_req            (tm_req),
    .tm_resp_valid     (tm_resp_valid),
    .tm_resp_code      (tm_resp_code),
    .tag_out_valid     (tag_out_valid),
    .tag_out_ready     (tag_out_ready),
    .tag_out           (tag_out),
    .egress_done_valid (egress_done_valid),
    .egress_done_ready (egress_done_ready),
    .egress_done       (egress_done),
    .post_done         (post_done),
    .post_qid          (post_qid),
    .sdram0_req_valid  (sd_req_valid[0]),
    .sdram0_req_ready  (sd_req_ready[0]),
    .sdram0_req_write  (sd_req_write[0]),
    .sdram0_req_slot   (sd_req_slot[0]),
    .sdram0_req_burst  (sd_req_burst[0]),
    .sdram0_wr_valid   (sd_wr_valid[0]),
    .sdram0_wr_ready   (sd_wr_ready[0]),
    .sdram0_wr_data    (sd_wr_data[0]),
    .sdram0_wr_ack     (sd_wr_ack[0]),
    .sdram1_req_valid  (sd_req_valid[1]),
    .sdram1_req_ready  (sd_req_ready[1]),
    .sdram1_req_write  (sd_req_write[1]),
    .sdram1_req_slot   (sd_req_slot[1]),
    .sdram1_req_burst  (sd_req_burst[1]),
    .sdram1_rd_valid   (sd_rd_valid[1]),
    .sdram1_rd_ready   (sd_rd_ready[1]),
    .sdram1_rd_data    (sd_rd_data[1]),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (reg_req_ready),
    .reg_req           (reg_req),
    .reg_resp_valid    (reg_resp_valid),
    .reg_resp_ready    (reg_resp_ready),
    .reg_resp          (reg_resp),
    .status            (front_status)
  );

  // the ingress port only writes and the egress port only reads
  assign sd_wr_valid[1] = 1'b0;
  assign sd_wr_data[1]  = '0;
  assign sd_rd_ready[0] = 1'b1;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_port_side;
  assign unused_port_side = ^{sd_wr_ready[1], sd_wr_ack[1], sd_rd_valid[0], sd_rd_data[0],
                              link_status.state, link_status.lanes_aligned, link_status.tx_underrun};
  // verilator lint_on UNUSEDSIGNAL

  // arbiter
  logic [7:0]  weight [NUM_QUEUES];
  logic [8:0]  window;
  logic [8:0]  inflight;
  logic [31:0] grant_count [NUM_QUEUES];

  // The arbiter takes the weights and the window from copies of the register
  // block's registers, so that no write enable of the register block drives
  // flip-flops placed beside the arbiter. A write takes effect a cycle later.
  logic [7:0]  arbiter_weight [NUM_QUEUES];
  logic [8:0]  arbiter_window;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      arbiter_weight <= '{default: '0};
      arbiter_window <= 9'd128;
    end else begin
      arbiter_weight <= weight;
      arbiter_window <= window;
    end

  arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .sq_backlog      (sq_backlog),
    .grant_req       (grant_req),
    .grant_req_ready (grant_req_ready),
    .grant_qid       (grant_qid),
    .grant_done      (grant_done),
    .weight          (arbiter_weight),
    .window          (arbiter_window),
    .inflight        (inflight),
    .grant_count     (grant_count)
  );

  // tag engine
  logic [NUM_CHANNELS-1:0] die_cmd_valid, die_cmd_ready;
  logic                    die_cmd_close;
  die_cmd_t                die_cmd [NUM_CHANNELS];
  logic                    die_done_valid, die_done_ready;
  die_done_t               die_done;
  logic                    stale_event;

  tag_engine u_tags (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .submit_valid      (submit_valid),
    .submit_ready      (submit_ready),
    .submit            (submit),
    .submit_resp_valid (submit_resp_valid),
    .submit_resp_open  (submit_resp_open),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant             (grant),
    .data_rx_valid     (data_rx_valid),
    .data_rx_ready     (data_rx_ready),
    .data_rx           (data_rx),
    .expect_data       (expect_data),
    .tm_req_valid      (tm_req_valid),
    .tm_req_ready      (tm_req_ready),
    .tm_req            (tm_req),
    .tm_resp_valid     (tm_resp_valid),
    .tm_resp_code      (tm_resp_code),
    .tag_out_valid     (tag_out_valid),
    .tag_out_ready     (tag_out_ready),
    .tag_out           (tag_out),
    .egress_done_valid (egress_done_valid),
    .egress_done_ready (egress_done_ready),
    .egress_done       (egress_done),
    .post_done         (post_done),
    .post_qid          (post_qid),
    .link_up           (link_up),
    .link_down         (link_down),
    .inflight          (inflight),
    .stale_event       (stale_event),
    .link_walk_busy    (link_walk_busy),
    .die_cmd_valid     (die_cmd_valid),
    .die_cmd_ready     (die_cmd_ready),
    .die_cmd_close     (die_cmd_close),
    .die_cmd           (die_cmd),
    .die_done_valid    (die_done_valid),
    .die_done_ready    (die_done_ready),
    .die_done          (die_done)
  );

  // registers and configuration flash
  logic [31:0] link_counter [6];
  logic        nand_reset_request, sdram_reset_request;
  logic        spi_mosi, spi_miso;
  logic        nand_in_reset, sdram_in_reset;
  logic        nand_in_reset_q, sdram_in_reset_q;

  assign link_counter[0] = link_status.header_crc_errors;
  assign link_counter[1] = link_status.payload_crc_errors;
  assign link_counter[2] = link_status.naks_sent;
  assign link_counter[3] = link_status.naks_received;
  assign link_counter[4] = link_status.replays;
  assign link_counter[5] = link_status.link_losses;

  // domain resets seen from core_clk
  sync_level #(.WIDTH(2), .RESET_VALUE(1'b1)) u_reset_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({!nand_rst_n, !sdram_rst_n}),
    .q     ({nand_in_reset, sdram_in_reset})
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      nand_in_reset_q  <= 1'b1;
      sdram_in_reset_q <= 1'b1;
    end else begin
      nand_in_reset_q  <= nand_in_reset;
      sdram_in_reset_q <= sdram_in_reset;
    end

  registers #(
    .UPDATE_IMAGE (UPDATE_IMAGE)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .board_rst_n        (board_rst_n),
    .reg_req_valid      (reg_req_valid),
    .reg_req_ready      (reg_req_ready),
    .reg_req            (reg_req),
    .reg_resp_valid     (reg_resp_valid),
    .reg_resp_ready     (reg_resp_ready),
    .reg_resp           (reg_resp),
    .weight             (weight),
    .window             (window),
    .inflight           (inflight),
    .grant_count        (grant_count),
    .stale_event        (stale_event),
    .link_up            (link_up),
    .link_down          (link_down),
    .link_counter       (link_counter),
    .front_status       (front_status),
    .nand_reset_seen    (nand_in_reset && !nand_in_reset_q),
    .sdram_reset_seen   (sdram_in_reset && !sdram_in_reset_q),
    .nand_domain_reset  (nand_reset_request),
    .sdram_domain_reset (sdram_reset_request),
    .spi_cs_n           (cfg_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .cfg_reload_n       (cfg_reload_n)
  );

  // A pin that is only ever driven with z is demoted to an output by synthesis, which then
  // removes the flash port's reader, so the data input takes an explicit buffer.
  BB u_spi_miso (.I(1'b0), .T(1'b1), .O(spi_miso), .B(cfg_dq[1]));

  // The clock unit takes the domain reset requests from copies, so the register
  // block's own registers stay beside its logic. A request is a cycle later.
  // A nand_clk request first closes the tag engine's channel ports and reaches the clock unit
  // 16 cycles later. An issue event already taken writes its port within 6 cycles, and the
  // back end then accepts it while nand_clk still runs, so no command waits in a port through
  // the channel's start-up, where an abort could no longer drop it.
  logic [15:0] nand_reset_delay;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      nand_reset_delay   <= '0;
      die_cmd_close      <= 1'b0;
      nand_domain_reset  <= 1'b0;
      sdram_domain_reset <= 1'b0;
    end else begin
      nand_reset_delay   <= {nand_reset_delay[14:0], nand_reset_request};
      die_cmd_close      <= nand_reset_request || nand_reset_delay != '0;
      nand_domain_reset  <= nand_reset_delay[15];
      sdram_domain_reset <= sdram_reset_request;
    end

  // The data output takes an explicit buffer as well. Its register has an asynchronous reset,
  // so abc9 models it as a box, and a box output wired straight to an inout pin is rejected
  // by abc9 as a combinational loop.
  OB u_spi_mosi (.I(spi_mosi), .O(cfg_dq[0]));

  assign cfg_dq[2] = 1'b1;
  assign cfg_dq[3] = 1'b1;

  // nand back end
  logic [NUM_MOVERS-1:0] mv_req_valid, mv_req_ready, mv_req_write, mv_wr_valid, mv_wr_ready;
  logic [NUM_MOVERS-1:0] mv_rd_valid, mv_rd_ready, mv_wr_ack;
  tag_t                  mv_req_slot [NUM_MOVERS];
  logic [2:0]            mv_req_burst [NUM_MOVERS];
  logic [63:0]           mv_wr_data [NUM_MOVERS];
  logic [63:0]           mv_rd_data [NUM_MOVERS];

  nand_backend u_backend (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .nand_clk        (nand_clk),
    .nand_rst_n      (nand_rst_n),
    .nand_dqs_clk    (nand_dqs_clk),
    .nand_dqs_rst_n  (nand_dqs_rst_n),
    .die_cmd_valid   (die_cmd_valid),
    .die_cmd_ready   (die_cmd_ready),
    .die_cmd         (die_cmd),
    .die_done_valid  (die_done_valid),
    .die_done_ready  (die_done_ready),
    .die_done        (die_done),
    .sdram_req_valid (mv_req_valid),
    .sdram_req_ready (mv_req_ready),
    .sdram_req_write (mv_req_write),
    .sdram_req_slot  (mv_req_slot),
    .sdram_req_burst (mv_req_burst),
    .sdram_wr_valid  (mv_wr_valid),
    .sdram_wr_ready  (mv_wr_ready),
    .sdram_wr_data   (mv_wr_data),
    .sdram_rd_valid  (mv_rd_valid),
    .sdram_rd_ready  (mv_rd_ready),
    .sdram_rd_data   (mv_rd_data),
    .sdram_wr_ack    (mv_wr_ack),
    .nand_dq         (nand_dq),
    .nand_dqs        (nand_dqs),
    .nand_re_n       (nand_re_n),
    .nand_we_n       (nand_we_n),
    .nand_cle        (nand_cle),
    .nand_ale        (nand_ale),
    .nand_ce_n       (nand_ce_n),
    .nand_rb_n       (nand_rb_n),
    .nand_wp_n       (nand_wp_n)
  );

  for (genvar m = 0; m < NUM_MOVERS; m++) begin : g_mover_ports
    assign sd_req_valid[2+m] = mv_req_valid[m];
    assign sd_req_write[2+m] = mv_req_write[m];
    assign sd_req_slot[2+m]  = mv_req_slot[m];
    assign sd_req_burst[2+m] = mv_req_burst[m];
    assign sd_wr_valid[2+m]  = mv_wr_valid[m];
    assign sd_wr_data[2+m]   = mv_wr_data[m];
    assign sd_rd_ready[2+m]  = mv_rd_ready[m];
    assign mv_req_ready[m]   = sd_req_ready[2+m];
    assign mv_wr_ready[m]    = sd_wr_ready[2+m];
    assign mv_rd_valid[m]    = sd_rd_valid[2+m];
    assign mv_rd_data[m]     = sd_rd_data[2+m];
    assign mv_wr_ack[m]      = sd_wr_ack[2+m];
  end

  // sdram buffer
  sdram_ctrl u_sdram (
    .sdram_clk    (sdram_clk),
    .sdram_rst_n  (sdram_rst_n),
    .sdram_ck_clk (sdram_ck_clk),
    .sdram_rd_clk (sdram_clk),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .nand_clk     (nand_clk),
    .nand_rst_n   (nand_rst_n),
    .req_valid    (sd_req_valid),
    .req_ready    (sd_req_ready),
    .req_write    (sd_req_write),
    .req_slot     (sd_req_slot),
    .req_burst    (sd_req_burst),
    .wr_valid     (sd_wr_valid),
    .wr_ready     (sd_wr_ready),
    .wr_data      (sd_wr_data),
    .rd_valid     (sd_rd_valid),
    .rd_ready     (sd_rd_ready),
    .rd_data      (sd_rd_data),
    .wr_ack       (sd_wr_ack),
    .sd_clk       (sdram_clk_out),
    .sd_cke       (sdram_cke),
    .sd_cs_n      (sdram_cs_n),
    .sd_ras_n     (sdram_ras_n),
    .sd_cas_n     (sdram_cas_n),
    .sd_we_n      (sdram_we_n),
    .sd_ba        (sdram_ba),
    .sd_a         (sdram_a),
    .sd_dqm       (sdram_dqm),
    .sd_dq        (sdram_dq)
  );

  // status outputs
  assign status_link_up = link_up;
  assign status_fault   = !core_rst_n || !sdram_rst_n || !nand_rst_n;

endmodule
