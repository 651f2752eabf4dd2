module link_control #(
  parameter int CORE_MHZ = 80
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic watch_bit,
  input  logic header_bit,
  input  logic stray_bit,
  input  logic link_up,
  input  logic rx_rst_n,
  input  logic tx_rst_n,

  output logic rx_stop,
  output logic rx_ddr_reset,
  output logic tx_stop,
  output logic tx_ddr_reset,

  output logic hold,
  output logic tx_hold,
  output logic clock_stop,
  output logic link_down
);

  localparam int GAP_LIMIT    = CORE_MHZ;
  localparam int RETURN_EDGES = 256;
  localparam int SEQUENCE_END = 24;
  localparam int STOP_CYCLES  = 4 * CORE_MHZ;
  localparam int STRAY_CYCLES = 500 * CORE_MHZ;
  localparam int STRAY_MARKS  = 4;
  localparam int STRAY_BITS   = $clog2(STRAY_CYCLES);

  // clock watch
  logic       watch_sync, watch_last, watch_edge;
  logic [7:0] gap;
  logic       gap_expired;

  sync_level u_watch (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (watch_bit),
    .q     (watch_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) watch_last <= 1'b0;
    else             watch_last <= watch_sync;

  assign watch_edge  = watch_sync ^ watch_last;
  assign gap_expired = gap >= 8'(GAP_LIMIT);

  // link domain resets
  // A reset of rx_clk or tx_clk alone is taken as a link loss. The level is the
  // reset_sync output, which asserts without its clock, and only its fall while
  // the watch runs counts, so the link layer's own reset after a loss is ignored.
  logic [1:0] running_sync, running_last;
  logic       domain_reset;

  sync_level #(.WIDTH(2)) u_running (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({rx_rst_n, tx_rst_n}),
    .q     (running_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) running_last <= '0;
    else             running_last <= running_sync;

  assign domain_reset = |(running_last & ~running_sync);

  // edge-clock start-up
  // Each side runs stop, divider and gearbox reset, release and restart, so the
  // divider and every gearbox start on the same edge-clock cycle. The transmit
  // side runs once after reset, the receive side each time its clock returns.
  // The stop and reset controls are flops set from the step being left,
  // because a decode of the step counter can pulse as its bits change.
  logic [4:0] tx_step, rx_step;
  logic       tx_started;

  assign tx_started = tx_step == 5'(SEQUENCE_END);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      tx_step      <= '0;
      tx_stop      <= 1'b1;
      tx_ddr_reset <= 1'b1;
    end else if (!tx_started) begin
      tx_step      <= tx_step + 5'd1;
      tx_stop      <= tx_step < 5'd15;
      tx_ddr_reset <= tx_step < 5'd7;
    end

  // watch states
  typedef enum logic [1:0] {
    W_WAIT,
    W_START,
    W_SETTLE,
    W_RUN
  } watch_state_e;

  watch_state_e state;
  logic [8:0]   edges;
  logic         lost, misaligned;

  assign lost = state == W_RUN && (gap_expired || misaligned || domain_reset);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      state        <= W_WAIT;
      gap          <= '0;
      edges        <= '0;
      rx_step      <= 5'(SEQUENCE_END);
      rx_stop      <= 1'b0;
      rx_ddr_reset <= 1'b0;
      hold         <= 1'b1;
      link_down    <= 1'b0;
    end else begin
      link_down <= 1'b0;

      if (watch_edge || state == W_START) gap <= '0;
      else if (!gap_expired)              gap <= gap + 8'd1;

      case (state)
        W_WAIT: begin
          // 256 transitions are 1,024 clean rx_clk cycles
          if (gap_expired)     edges <= '0;
          else if (watch_edge) edges <= edges + 9'd1;
          if (edges == 9'(RETURN_EDGES - 1) && watch_edge && !gap_expired) begin
            state        <= W_START;
            rx_step      <= '0;
            rx_stop      <= 1'b1;
            rx_ddr_reset <= 1'b1;
          end
        end
        W_START: begin
          rx_step      <= rx_step + 5'd1;
          rx_stop      <= rx_step < 5'd15;
          rx_ddr_reset <= rx_step < 5'd7;
          if (rx_step == 5'(SEQUENCE_END - 1)) state <= W_SETTLE;
        end
        W_SETTLE: begin
          edges <= '0;
          if (gap_expired) state <= W_WAIT;
          else if (watch_edge && tx_started) begin
            state <= W_RUN;
            hold  <= 1'b0;
          end
        end
        W_RUN: begin
          if (lost) begin
            state     <= W_WAIT;
            hold      <= 1'b1;
            link_down <= 1'b1;
          end
        end
      endcase
    end

  // alignment watch
  // A window opens at the first stray mark and closes after 500 us or at the
  // next good header. Four stray marks in one window, at least seven stray
  // words, take the link down.
  logic [1:0]            marks_sync, marks_last;
  logic                  header_edge, stray_edge;
  logic                  stray_run, stray_end;
  logic [STRAY_BITS-1:0] stray_timer;
  logic [2:0]            stray_marks;

  sync_level #(.WIDTH(2)) u_marks (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({header_bit, stray_bit}),
    .q     (marks_sync)
  );

  assign header_edge = marks_sync[1] ^ marks_last[1];
  assign stray_edge  = marks_sync[0] ^ marks_last[0];
  assign stray_run   = stray_marks != '0;
  assign misaligned  = stray_end && stray_marks >= 3'(STRAY_MARKS);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      marks_last  <= '0;
      stray_end   <= 1'b0;
      stray_timer <= '0;
      stray_marks <= '0;
    end else begin
      marks_last <= marks_sync;
      stray_end  <= stray_timer == STRAY_BITS'(STRAY_CYCLES - 2);

      if (state != W_RUN || !link_up || header_edge || stray_end) begin
        stray_timer <= '0;
        stray_marks <= '0;
      end else begin
        if (stray_edge && stray_marks != 3'd7) stray_marks <= stray_marks + 3'd1;
        if (stray_run) stray_timer <= stray_timer + STRAY_BITS'(1);
      end
    end

  // forwarded clock stop
  // After a reset and at every loss the forwarded clock stays low for 4 us,
  // so the host sees the loss too and forgets any READY it has taken. A loss
  // in training resets the transmit part only once the stop has reached the
  // pins, because a word of its reset after a READY block would read as
  // leaving training.
  localparam int RESET_DELAY = 8;

  logic [9:0] stop_timer;
  logic       stop_from_up;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      stop_timer   <= 10'(STOP_CYCLES);
      stop_from_up <= 1'b1;
      clock_stop   <= 1'b1;
      tx_hold      <= 1'b1;
    end else begin
      if (lost) begin
        stop_timer   <= 10'(STOP_CYCLES);
        stop_from_up <= link_up;
        clock_stop   <= 1'b1;
      end else if (stop_timer != 0) begin
        stop_timer <= stop_timer - 10'd1;
      end else begin
        clock_stop <= 1'b0;
      end
      tx_hold <= !tx_started || (lost && link_up) ||
                 (stop_timer != 0 && (stop_from_up || stop_timer < 10'(STOP_CYCLES - RESET_DELAY)));
    end

endmodule
