module transport_front
  import timaru_pkg::*;
  import transport_front_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // link layer
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic [63:0]   rx_data,
  input  logic          rx_sof,
  input  logic          rx_eof,
  input  logic          rx_good,
  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [63:0]   tx_data,
  output logic          tx_sof,
  output logic          tx_eof,
  input  logic          link_up,
  input  logic          link_down,
  input  logic          link_walk_busy,

  // arbiter
  output logic [31:0]   sq_backlog,
  input  logic          grant_req,
  output logic          grant_req_ready,
  input  qid_t          grant_qid,
  output logic          grant_done,

  // tag engine
  output logic          submit_valid,
  input  logic          submit_ready,
  output submit_t       submit,
  input  logic          submit_resp_valid,
  input  logic          submit_resp_open,
  output logic          grant_valid,
  input  logic          grant_ready,
  output grant_t        grant,
  output logic          data_rx_valid,
  input  logic          data_rx_ready,
  output data_rx_t      data_rx,
  input  logic [255:0]  expect_data,
  output logic          tm_req_valid,
  input  logic          tm_req_ready,
  output tm_req_t       tm_req,
  input  logic          tm_resp_valid,
  input  logic [7:0]    tm_resp_code,
  input  logic          tag_out_valid,
  output logic          tag_out_ready,
  input  tag_out_t      tag_out,
  output logic          egress_done_valid,
  input  logic          egress_done_ready,
  output egress_done_t  egress_done,
  output logic          post_done,
  output qid_t          post_qid,

  // sdram port 0, link ingress
  output logic          sdram0_req_valid,
  input  logic          sdram0_req_ready,
  output logic          sdram0_req_write,
  output logic [7:0]    sdram0_req_slot,
  output logic [2:0]    sdram0_req_burst,
  output logic          sdram0_wr_valid,
  input  logic          sdram0_wr_ready,
  output logic [63:0]   sdram0_wr_data,
  input  logic          sdram0_wr_ack,

  // sdram port 1, link egress
  output logic          sdram1_req_valid,
  input  logic          sdram1_req_ready,
  output logic          sdram1_req_write,
  output logic [7:0]    sdram1_req_slot,
  output logic [2:0]    sdram1_req_burst,
  input  logic          sdram1_rd_valid,
  output logic          sdram1_rd_ready,
  input  logic [63:0]   sdram1_rd_data,

  // registers
  output logic          reg_req_valid,
  input  logic          reg_req_ready,
  output reg_req_t      reg_req,
  input  logic          reg_resp_valid,
  output logic          reg_resp_ready,
  input  reg_resp_t     reg_resp,
  output front_status_t status
);

  logic           ingress_queue_valid;
  queue_request_t ingress_queue_request;
  logic           ingress_queue_done;
  logic           egress_queue_valid;
  queue_request_t egress_queue_request;
  logic           egress_queue_done;
  queue_result_t  queue_result;
  cq_entry_t      post_entry;
  logic           sq_write_enable;
  logic [12:0]    sq_write_address;
  logic [63:0]    sq_write_data;
  logic [9:0]     cq_read_address;
  cq_entry_t      cq_read_data;

  logic           reply_in_valid;
  logic           reply_in_ready;
  reply_t         reply_in;
  logic           reply_lost;
  logic           reply_queue_ready;
  logic           reply_out_valid;
  logic           reply_out_ready;
  reply_t         reply_out;

  logic           frame_taken;
  logic [3:0]     taken_type;
  logic           frame_sent;
  logic [3:0]     sent_type;

  // no port takes a transfer while in reset, nor in its first cycle
  logic running;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) running <= 1'b0;
    else             running <= 1'b1;

  // sdram port 0, link ingress
  // Requests and words pass two-entry skid buffers, so every signal to and
  // from the port lies between flip-flops, and the acknowledgement is
  // registered.
  logic        ingress_req_valid;
  logic        ingress_req_ready;
  logic [7:0]  ingress_req_slot;
  logic [2:0]  ingress_req_burst;
  logic        ingress_wr_valid;
  logic        ingress_wr_ready;
  logic [63:0] ingress_wr_data;
  logic        ingress_wr_ack;

  skid_buffer #(.WIDTH(11)) u_sdram0_request (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (ingress_req_valid),
    .in_ready  (ingress_req_ready),
    .in_data   ({ingress_req_slot, ingress_req_burst}),
    .out_valid (sdram0_req_valid),
    .out_ready (sdram0_req_ready),
    .out_data  ({sdram0_req_slot, sdram0_req_burst})
  );

  skid_buffer #(.WIDTH(64)) u_sdram0_write (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (ingress_wr_valid),
    .in_ready  (ingress_wr_ready),
    .in_data   (ingress_wr_data),
    .out_valid (sdram0_wr_valid),
    .out_ready (sdram0_wr_ready),
    .out_data  (sdram0_wr_data)
  );

  assign sdram0_req_write = 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) ingress_wr_ack <= 1'b0;
    else             ingress_wr_ack <= sdram0_wr_ack;

  // sdram port 1, link egress
  logic        egress_req_valid;
  logic        egress_req_ready;
  logic [7:0]  egress_req_slot;
  logic [2:0]  egress_req_burst;
  logic        egress_rd_valid;
  logic        egress_rd_ready;
  logic [63:0] egress_rd_data;
  logic        read_skid_ready;

  skid_buffer #(.WIDTH(11)) u_sdram1_request (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (egress_req_valid),
    .in_ready  (egress_req_ready),
    .in_data   ({egress_req_slot, egress_req_burst}),
    .out_valid (sdram1_req_valid),
    .out_ready (sdram1_req_ready),
    .out_data  ({sdram1_req_slot, sdram1_req_burst})
  );

  skid_buffer #(.WIDTH(64)) u_sdram1_read (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (sdram1_rd_valid && running),
    .in_ready  (read_skid_ready),
    .in_data   (sdram1_rd_data),
    .out_valid (egress_rd_valid),
    .out_ready (egress_rd_ready),
    .out_data  (egress_rd_data)
  );

  assign sdram1_req_write = 1'b0;
  assign sdram1_rd_ready  = read_skid_ready && running;

  // link levels, taken into registers like the tag engine's
  logic link_down_q;
  logic egress_link_up;
  logic items_before_loss;
  logic items_idle;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      link_down_q    <= 1'b0;
      egress_link_up <= 1'b0;
    end else begin
      link_down_q    <= link_down;
      egress_link_up <= link_up && !link_walk_busy && !items_before_loss;
    end

  // tag engine items
  // Items pass a two-entry skid buffer, so tag_out_ready is a register. The
  // skid delays an item as much as the registers delay the link levels, so
  // the egress sees each item in the same place against a link change as
  // the front's ports do.
  logic     item_valid;
  logic     item_ready;
  tag_out_t item;
  logic     item_skid_ready;

  skid_buffer #(.WIDTH($bits(tag_out_t))) u_items (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (1'b0),
    .in_valid  (tag_out_valid && running),
    .in_ready  (item_skid_ready),
    .in_data   (tag_out),
    .out_valid (item_valid),
    .out_ready (item_ready),
    .out_data  (item)
  );

  assign tag_out_ready = item_skid_ready && running;

  // items queued at a loss
  // The egress sees the link down until every item the tag engine held at
  // link_down has been taken, so none of them leaves after the relink. The
  // tag engine's queue can look empty for one cycle between entries and
  // shows a new entry two cycles after its write, so only two empty cycles
  // after link_down_q prove that it has run dry.
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      items_before_loss <= 1'b0;
      items_idle        <= 1'b0;
    end else begin
      items_idle <= !tag_out_valid && !link_down_q;
      if (link_down_q)                                       items_before_loss <= 1'b1;
      else if (items_idle && !tag_out_valid && !item_valid) items_before_loss <= 1'b0;
    end

  ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_sof            (rx_sof),
    .rx_eof            (rx_eof),
    .rx_good           (rx_good),
    .link_down         (link_down_q),
    .queue_valid       (ingress_queue_valid),
    .queue_request     (ingress_queue_request),
    .queue_done        (ingress_queue_done),
    .queue_result      (queue_result),
    .sq_write_enable   (sq_write_enable),
    .sq_write_address  (sq_write_address),
    .sq_write_data     (sq_write_data),
    .submit_valid      (submit_valid),
    .submit_ready      (submit_ready),
    .submit            (submit),
    .submit_resp_valid (submit_resp_valid),
    .submit_resp_open  (submit_resp_open),
    .data_rx_valid     (data_rx_valid),
    .data_rx_ready     (data_rx_ready),
    .data_rx           (data_rx),
    .expect_data       (expect_data),
    .tm_req_valid      (tm_req_valid),
    .tm_req_ready      (tm_req_ready),
    .tm_req            (tm_req),
    .tm_resp_valid     (tm_resp_valid),
    .tm_resp_code      (tm_resp_code),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (reg_req_ready),
    .reg_req           (reg_req),
    .reg_resp_valid    (reg_resp_valid),
    .reg_resp_ready    (reg_resp_ready),
    .reg_resp          (reg_resp),
    .sdram_req_valid   (ingress_req_valid),
    .sdram_req_ready   (ingress_req_ready),
    .sdram_req_slot    (ingress_req_slot),
    .sdram_req_burst   (ingress_req_burst),
    .sdram_wr_valid    (ingress_wr_valid),
    .sdram_wr_ready    (ingress_wr_ready),
    .sdram_wr_data     (ingress_wr_data),
    .sdram_wr_ack      (ingress_wr_ack),
    .reply_valid       (reply_in_valid),
    .reply_ready       (reply_in_ready),
    .reply             (reply_in),
    .reply_lost        (reply_lost),
    .frame_taken       (frame_taken),
    .frame_type        (taken_type)
  );

  // replies left over from a lost link are dropped with it
  assign reply_in_ready = reply_queue_ready || reply_lost;

  egress_queue #(.WIDTH($bits(reply_t))) u_replies (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (link_down_q),
    .in_valid  (reply_in_valid && !reply_lost),
    .in_ready  (reply_queue_ready),
    .in_data   (reply_in),
    .out_valid (reply_out_valid),
    .out_ready (reply_out_ready),
    .out_data  (reply_out)
  );

  queue_manager u_queue_manager (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ingress_valid    (ingress_queue_valid),
    .ingress_request  (ingress_queue_request),
    .ingress_done     (ingress_queue_done),
    .egress_valid     (egress_queue_valid),
    .egress_request   (egress_queue_request),
    .egress_done      (egress_queue_done),
    .post_entry       (post_entry),
    .result           (queue_result),
    .sq_write_enable  (sq_write_enable),
    .sq_write_address (sq_write_address),
    .sq_write_data    (sq_write_data),
    .cq_read_address  (cq_read_address),
    .cq_read_data     (cq_read_data),
    .sq_backlog       (sq_backlog),
    .grant_req        (grant_req),
    .grant_req_ready  (grant_req_ready),
    .grant_qid        (grant_qid),
    .grant_done       (grant_done),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant            (grant)
  );

  egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_sof            (tx_sof),
    .tx_eof            (tx_eof),
    .link_up           (egress_link_up),
    .link_down         (link_down_q),
    .tag_out_valid     (item_valid),
    .tag_out_ready     (item_ready),
    .tag_out           (item),
    .egress_done_valid (egress_done_valid),
    .egress_done_ready (egress_done_ready),
    .egress_done       (egress_done),
    .post_done         (post_done),
    .post_qid          (post_qid),
    .reply_valid       (reply_out_valid),
    .reply_ready       (reply_out_ready),
    .reply             (reply_out),
    .queue_valid       (egress_queue_valid),
    .queue_request     (egress_queue_request),
    .queue_done        (egress_queue_done),
    .queue_result      (queue_result),
    .post_entry        (post_entry),
    .cq_read_address   (cq_read_address),
    .cq_read_data      (cq_read_data),
    .sdram_req_valid   (egress_req_valid),
    .sdram_req_ready   (egress_req_ready),
    .sdram_req_slot    (egress_req_slot),
    .sdram_req_burst   (egress_req_burst),
    .sdram_rd_valid    (egress_rd_valid),
    .sdram_rd_ready    (egress_rd_ready),
    .sdram_rd_data     (egress_rd_data),
    .frame_sent        (frame_sent),
    .sent_type         (sent_type)
  );

  // counters, a cycle after their events
  logic       taken_counted;
  logic [3:0] taken_counted_type;
  logic       sent_counted;
  logic [3:0] sent_counted_type;
  logic       reject_counted;
  logic [2:0] reject_index;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      taken_counted      <= 1'b0;
      taken_counted_type <= '0;
      sent_counted       <= 1'b0;
      sent_counted_type  <= '0;
      reject_counted     <= 1'b0;
      reject_index       <= '0;
    end else begin
      taken_counted      <= frame_taken;
      taken_counted_type <= taken_type;
      sent_counted       <= frame_sent;
      sent_counted_type  <= sent_type;
      reject_counted     <= reply_in_valid && reply_in_ready && reply_in.ftype == FT_REJECT;
      reject_index       <= 3'(reply_in.param[15:8] - 8'd1);
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) status <= '0;
    else begin
      for (int i = 0; i < 6; i++)
        if (taken_counted && taken_counted_type == 4'(i + 1)) status.received[i] <= status.received[i] + 1'b1;
      for (int i = 0; i < 7; i++)
        if (sent_counted && sent_counted_type == 4'(i + 7)) status.sent[i] <= status.sent[i] + 1'b1;
      for (int i = 0; i < 7; i++)
        if (reject_counted && reject_index == 3'(i)) status.rejected[i] <= status.rejected[i] + 1'b1;
    end

endmodule
