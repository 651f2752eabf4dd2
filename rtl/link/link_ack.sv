module link_ack
  import timaru_pkg::*;
  import link_pkg::*;
#(
  parameter int CORE_MHZ = 80
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_valid,
  input  link_event_t event_data,

  output logic        control_request,
  output logic        control_nak,
  output logic [11:0] control_ackseq,
  output logic [7:0]  control_reason,
  input  logic        control_taken,
  input  logic        control_taken_nak,

  output logic        peer_valid,
  output logic        peer_nak,
  output logic [11:0] peer_ackseq,

  output logic        header_error,
  output logic        payload_error,
  output logic        nak_sent
);

  // ACK goes out 1 us after the first unacknowledged frame, leaving half of the
  // 2 us allowance for the frame already on the wire
  localparam int ACK_DELAY  = CORE_MHZ;
  localparam int NAK_HOLD   = 16 * CORE_MHZ;
  localparam int ACK_FRAMES = 8;

  logic        accept, duplicate, nak_request;
  logic [3:0]  accepted;
  logic [10:0] ack_timer;
  logic        duplicate_pending;
  logic        nak_pending;
  logic        nak_blocked;
  logic [10:0] nak_timer;
  logic        ack_due;
  logic [11:0] ackseq_sent;

  assign accept      = event_valid && event_data.kind == EV_ACCEPT;
  assign duplicate   = event_valid && event_data.kind == EV_DUPLICATE;
  assign nak_request = event_valid && event_data.kind == EV_NAK_REQUEST;

  assign ack_due = accepted >= 4'(ACK_FRAMES) ||
                   (accepted != 0 && ack_timer >= 11'(ACK_DELAY)) ||
                   duplicate_pending;

  assign control_request = nak_pending || ack_due;
  assign control_nak     = nak_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control_ackseq    <= ACKSEQ_NONE;
      ackseq_sent       <= ACKSEQ_NONE;
      control_reason    <= '0;
      accepted          <= '0;
      ack_timer         <= '0;
      duplicate_pending <= 1'b0;
      nak_pending       <= 1'b0;
      nak_blocked       <= 1'b0;
      nak_timer         <= '0;
    end else begin
      if (accept) control_ackseq <= event_data.value;
      ackseq_sent <= control_ackseq;

      // acknowledgement
      // the retry buffer latched ACKSEQ a cycle before control_taken, so a
      // frame accepted in that cycle is still owed an ACK
      if (control_taken) begin
        accepted          <= (accept || control_ackseq != ackseq_sent) ? 4'd1 : 4'd0;
        ack_timer         <= '0;
        duplicate_pending <= 1'b0;
      end else begin
        if (accept && accepted != 4'hF) accepted <= accepted + 4'd1;
        if (accepted != 0 && ack_timer != 11'h7FF) ack_timer <= ack_timer + 11'd1;
        if (duplicate) duplicate_pending <= 1'b1;
      end

      // negative acknowledgement, at most one per ACKSEQ until a frame is
      // accepted or the hold time has passed. The retry unit chose the kind of
      // control frame a cycle before control_taken, so a NAK requested in that
      // cycle stays pending behind the ACK, and a frame accepted in that cycle
      // (ACKSEQ moved on after the NAK was chosen) lifts the hold.
      if (control_taken && control_taken_nak) begin
        nak_pending <= 1'b0;
        nak_blocked <= 1'b1;
        nak_timer   <= '0;
      end else if (nak_request && !nak_blocked && !nak_pending) begin
        nak_pending    <= 1'b1;
        control_reason <= event_data.value[7:0];
      end

      if (accept || control_ackseq != ackseq_sent || nak_timer == 11'(NAK_HOLD - 1)) nak_blocked <= 1'b0;
      if (nak_blocked) nak_timer <= nak_timer + 11'd1;
    end

  // frames from the peer and error counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      peer_valid    <= 1'b0;
      peer_nak      <= 1'b0;
      peer_ackseq   <= '0;
      header_error  <= 1'b0;
      payload_error <= 1'b0;
      nak_sent      <= 1'b0;
    end else begin
      peer_valid    <= event_valid && (event_data.kind == EV_ACK_RECEIVED ||
                                       event_data.kind == EV_NAK_RECEIVED);
      peer_nak      <= event_data.kind == EV_NAK_RECEIVED;
      peer_ackseq   <= event_data.value;
      header_error  <= event_valid && event_data.kind == EV_HEADER_ERROR;
      payload_error <= nak_request && event_data.value[7:0] == NAK_PAYLOAD_CRC;
      nak_sent      <= control_taken && control_taken_nak;
    end

endmodule
