module link_core
  import timaru_pkg::*;
  import link_pkg::*;
#(
  parameter bit HOST_END = 1'b0,
  parameter int CORE_MHZ = 80
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   tx_clk,

  input  logic [LANES-1:0][3:0]  rx_lane_bits,
  output logic [LANES-1:0][3:0]  tx_lane_bits,
  output logic [LANES-1:0]       delay_loadn,
  output logic [LANES-1:0]       delay_move,
  output logic                   delay_direction,
  output logic                   rx_stop,
  output logic                   rx_ddr_reset,
  output logic                   tx_stop,
  output logic                   tx_ddr_reset,
  output logic                   tx_clock_run,

  output logic                   rx_valid,
  input  logic                   rx_ready,
  output logic [63:0]            rx_data,
  output logic                   rx_sof,
  output logic                   rx_eof,
  output logic                   rx_good,

  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [63:0]            tx_data,
  input  logic                   tx_sof,
  input  logic                   tx_eof,

  output logic                   link_up,
  output logic                   link_down,
  output link_status_t           status
);

  localparam int TX_FIFO_LOG2     = 4;
  localparam int RX_WORDS_LOG2    = 4;
  localparam int CREDIT_FIFO_LOG2 = 3;
  localparam int EVENT_FIFO_LOG2  = 3;

  // clock watch
  // The counter runs on rx_clk outside every reset, so its top bit keeps
  // toggling into core_clk whenever the forwarded clock runs.
  logic [2:0] watch_count;

  initial watch_count = '0;

  always_ff @(posedge rx_clk) watch_count <= watch_count + 3'd1;

  logic hold, tx_hold, clock_stop;
  logic header_bit;
  logic [1:0] stray_count;
  logic core_link_rst_n, tx_rst_n, rx_rst_n, tx_base_rst_n;

  link_control #(.CORE_MHZ(CORE_MHZ)) u_control (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .watch_bit    (watch_count[2]),
    .header_bit   (header_bit),
    .stray_bit    (stray_count[1]),
    .link_up      (link_up),
    .rx_rst_n     (rx_rst_n),
    .tx_rst_n     (tx_rst_n),
    .rx_stop      (rx_stop),
    .rx_ddr_reset (rx_ddr_reset),
    .tx_stop      (tx_stop),
    .tx_ddr_reset (tx_ddr_reset),
    .hold         (hold),
    .tx_hold      (tx_hold),
    .clock_stop   (clock_stop),
    .link_down    (link_down)
  );

  // domain resets
  // The receive and core parts are held until the forwarded clock has run
  // cleanly, the transmit part only through the clock stop.
  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_rst_n && !hold), .rst_n(core_link_rst_n));
  reset_sync u_rx_reset   (.clk(rx_clk),   .arst_n(!hold),               .rst_n(rx_rst_n));
  reset_sync u_tx_reset   (.clk(tx_clk),   .arst_n(!tx_hold),            .rst_n(tx_rst_n));
  reset_sync u_tx_base    (.clk(tx_clk),   .arst_n(core_rst_n),          .rst_n(tx_base_rst_n));

  // forwarded clock, held low through a clock stop
  logic clock_stop_tx;

  sync_level #(.RESET_VALUE(1'b1)) u_clock_stop (
    .clk   (tx_clk),
    .rst_n (tx_base_rst_n),
    .d     (clock_stop),
    .q     (clock_stop_tx)
  );

  always_ff @(posedge tx_clk or negedge tx_base_rst_n)
    if (!tx_base_rst_n) tx_clock_run <= 1'b0;
    else                tx_clock_run <= !clock_stop_tx;

  // receive lanes and training
  logic        align_realign, aligned, align_valid;
  logic [63:0] align_word;
  logic [LANES-1:0] lanes_aligned;
  logic        rx_aligned, peer_aligned, peer_ready, rx_up;
  logic        link_word_valid;
  logic [63:0] link_word;

  link_rx_align u_align (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .lane_bits       (rx_lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .realign         (align_realign),
    .aligned         (aligned),
    .lanes_aligned   (lanes_aligned),
    .word_valid      (align_valid),
    .word            (align_word)
  );

  link_rx_train u_train (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .aligned         (aligned),
    .word_valid      (align_valid),
    .word            (align_word),
    .realign         (align_realign),
    .rx_aligned      (rx_aligned),
    .peer_aligned    (peer_aligned),
    .peer_ready      (peer_ready),
    .rx_up           (rx_up),
    .link_word_valid (link_word_valid),
    .link_word       (link_word)
  );

  // framing and the receive buffer
  // Frame words cross in a short fifo into a frame store on core_clk, and the
  // store's freed words cross back as credit, so neither crossing carries the
  // deep buffer's pointers.
  logic                    buffer_valid;
  logic [66:0]             buffer_data;
  logic                    header_seen, stray_word;
  logic                    rx_event_valid;
  link_event_t             rx_event;
  logic                    words_valid;
  logic [66:0]             words_data;
  logic                    credit_out_valid, credit_out_ready, credit_valid;
  logic [RX_BUFFER_LOG2:0] credit_out_words, credit_words;
  logic [66:0]             buffer_out;

  link_rx_framer #(.HOST_END(HOST_END)) u_framer (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .word_valid   (link_word_valid),
    .word         (link_word),
    .buffer_valid (buffer_valid),
    .buffer_data  (buffer_data),
    .credit_valid (credit_valid),
    .credit_words (credit_words),
    .event_valid  (rx_event_valid),
    .event_data   (rx_event),
    .header_seen  (header_seen),
    .stray_word   (stray_word)
  );

  // alignment marks into core_clk
  // A good header flips header_bit and every second stray word flips the top
  // bit of stray_count. Marks come at most every second word, so each level
  // holds for four rx_clk cycles, as long as the clock watch bit.
  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      header_bit  <= 1'b0;
      stray_count <= '0;
    end else begin
      if (header_seen) header_bit  <= !header_bit;
      if (stray_word)  stray_count <= stray_count + 2'd1;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(67), .DEPTH_LOG2(RX_WORDS_LOG2)) u_rx_words (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_valid (buffer_valid),
    .wr_ready (),
    .wr_data  (buffer_data),
    .wr_level (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_n),
    .rd_valid (words_valid),
    .rd_ready (1'b1),
    .rd_data  (words_data)
  );

  async_fifo #(.WIDTH(RX_BUFFER_LOG2 + 1), .DEPTH_LOG2(CREDIT_FIFO_LOG2)) u_credits (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_n),
    .wr_valid (credit_out_valid),
    .wr_ready (credit_out_ready),
    .wr_data  (credit_out_words),
    .wr_level (),
    .rd_clk   (rx_clk),
    .rd_rst_n (rx_rst_n),
    .rd_valid (credit_valid),
    .rd_ready (1'b1),
    .rd_data  (credit_words)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  link_rx_buffer u_rx_buffer (
    .clk          (core_clk),
    .rst_n        (core_link_rst_n),
    .in_valid     (words_valid),
    .in_data      (words_data),
    .out_valid    (rx_valid),
    .out_ready    (rx_ready),
    .out_data     (buffer_out),
    .credit_valid (credit_out_valid),
    .credit_ready (credit_out_ready),
    .credit_words (credit_out_words)
  );

  assign rx_data = buffer_out[63:0];
  assign rx_sof  = buffer_out[64];
  assign rx_eof  = buffer_out[65];
  assign rx_good = buffer_out[66];

  // receive events
  logic        event_valid;
  link_event_t event_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(link_event_t)), .DEPTH_LOG2(EVENT_FIFO_LOG2)) u_events (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_valid (rx_event_valid),
    .wr_ready (),
    .wr_data  (rx_event),
    .wr_level (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_n),
    .rd_valid (event_valid),
    .rd_ready (1'b1),
    .rd_data  (event_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // acknowledgement, retry buffer
  logic        control_request, control_nak, control_taken, control_taken_nak;
  logic [11:0] control_ackseq;
  logic [7:0]  control_reason;
  logic        peer_valid, peer_nak;
  logic [11:0] peer_ackseq;
  logic        header_error, payload_error, nak_sent, nak_received, replay_started;
  logic        out_valid;
  logic [64:0] out_data;
  logic [TX_FIFO_LOG2:0] out_level;

  link_ack #(.CORE_MHZ(CORE_MHZ)) u_ack (
    .clk             (core_clk),
    .rst_n           (core_link_rst_n),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .control_request (control_request),
    .control_nak     (control_nak),
    .control_ackseq  (control_ackseq),
    .control_reason  (control_reason),
    .control_taken   (control_taken),
    .control_taken_nak (control_taken_nak),
    .peer_valid      (peer_valid),
    .peer_nak        (peer_nak),
    .peer_ackseq     (peer_ackseq),
    .header_error    (header_error),
    .payload_error   (payload_error),
    .nak_sent        (nak_sent)
  );

  link_retry #(.CORE_MHZ(CORE_MHZ), .FIFO_DEPTH(1 << TX_FIFO_LOG2)) u_retry (
    .clk             (core_clk),
    .rst_n           (core_link_rst_n),
    .link_up         (link_up),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_sof          (tx_sof),
    .tx_eof          (tx_eof),
    .peer_valid      (peer_valid),
    .peer_nak        (peer_nak),
    .peer_ackseq     (peer_ackseq),
    .control_request (control_request),
    .control_nak     (control_nak),
    .control_ackseq  (control_ackseq),
    .control_reason  (control_reason),
    .control_taken   (control_taken),
    .control_taken_nak (control_taken_nak),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_level       (out_level),
    .nak_received    (nak_received),
    .replay_started  (replay_started)
  );

  // transmit crossing and lanes
  logic        tx_word_valid, tx_word_ready;
  logic [64:0] tx_word;
  logic        tx_up, underrun;
  logic [2:0]  tx_flags;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(TX_FIFO_LOG2)) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_n),
    .wr_valid (out_valid),
    .wr_ready (),
    .wr_data  (out_data),
    .wr_level (out_level),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (tx_word_valid),
    .rd_ready (tx_word_ready),
    .rd_data  (tx_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the three handshake flags are independent; at a loss in training they fall with the
  // receive part's reset, shortly before this part's own
  sync_level #(.WIDTH(3)) u_tx_flags (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     ({rx_aligned, peer_aligned, peer_ready}),
    .q     (tx_flags)
  );

  link_tx_lanes u_tx_lanes (
    .clk          (tx_clk),
    .rst_n        (tx_rst_n),
    .rx_aligned   (tx_flags[2]),
    .peer_aligned (tx_flags[1]),
    .peer_ready   (tx_flags[0]),
    .tx_up        (tx_up),
    .underrun     (underrun),
    .fifo_valid   (tx_word_valid),
    .fifo_ready   (tx_word_ready),
    .fifo_data    (tx_word),
    .lane_bits    (tx_lane_bits)
  );

  // state into core_clk
  logic       rx_up_core, tx_up_core, underrun_core;
  logic [7:0] lanes_core;

  sync_level u_rx_up (.clk(core_clk), .rst_n(core_link_rst_n), .d(rx_up), .q(rx_up_core));
  sync_level u_tx_up (.clk(core_clk), .rst_n(core_link_rst_n), .d(tx_up), .q(tx_up_core));
  sync_level u_underrun (.clk(core_clk), .rst_n(core_rst_n), .d(underrun), .q(underrun_core));
  sync_level #(.WIDTH(LANES)) u_lanes (.clk(core_clk), .rst_n(core_link_rst_n), .d(lanes_aligned), .q(lanes_core));

  always_ff @(posedge core_clk or negedge core_link_rst_n)
    if (!core_link_rst_n) link_up <= 1'b0;
    else                  link_up <= rx_up_core && tx_up_core;

  // status, counters kept across link resets
  logic [31:0] counters [6];
  logic [5:0]  count_up;

  assign count_up = {link_down, replay_started, nak_received, nak_sent, payload_error, header_error};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      for (int i = 0; i < 6; i++) counters[i] <= '0;
    end else begin
      for (int i = 0; i < 6; i++) if (count_up[i]) counters[i] <= counters[i] + 32'd1;
    end

  always_comb begin
    status.state              = hold ? LS_DOWN : link_up ? LS_UP : LS_TRAINING;
    status.lanes_aligned      = lanes_core;
    status.tx_underrun        = underrun_core;
    status.header_crc_errors  = counters[0];
    status.payload_crc_errors = counters[1];
    status.naks_sent          = counters[2];
    status.naks_received      = counters[3];
    status.replays            = counters[4];
    status.link_losses        = counters[5];
  end

endmodule
