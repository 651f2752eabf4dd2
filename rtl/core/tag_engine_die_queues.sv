module tag_engine_die_queues
  import timaru_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // list changes, from the write stage
  input  logic       append,
  input  tag_t       append_tag,
  input  logic [4:0] append_die,
  input  logic       pop,
  input  logic [4:0] pop_die,
  input  tag_t       next_pop_tag,
  input  logic [4:0] next_pop_die,

  // head offered to the selector as an issue event
  output logic       offer_valid,
  input  logic       offer_taken,
  output tag_t       offer_tag,
  output logic [4:0] offer_die,

  // outcome of an issue event, and die done
  input  logic       issued,
  input  logic       issued_start,
  input  logic [4:0] issued_die,
  input  die_cmd_t   issued_cmd,
  input  logic       done,
  input  logic [4:0] done_die,

  input  logic       hold,
  input  logic       clear,
  input  logic       close,

  output logic [NUM_CHANNELS-1:0] die_cmd_valid,
  input  logic [NUM_CHANNELS-1:0] die_cmd_ready,
  output die_cmd_t   die_cmd [NUM_CHANNELS]
);

  typedef enum logic [2:0] {
    O_PICK  = 3'b001,
    O_LOAD  = 3'b010,
    O_OFFER = 3'b100
  } offer_state_e;

  offer_state_e state;

  tag_t head [NUM_DIES];
  tag_t tail [NUM_DIES];
  tag_t next_tag [NUM_TAGS];
  logic [NUM_DIES-1:0]     linked;
  logic [NUM_DIES-1:0]     busy;
  logic [NUM_CHANNELS-1:0] claimed;
  logic [NUM_CHANNELS-1:0] port_full;
  logic [NUM_CHANNELS-1:0] port_closed;

  logic [NUM_DIES-1:0] ready;
  logic [NUM_DIES-1:0] picked;
  logic [4:0]          picked_die;
  tag_t                picked_head;

  // dies that may take a command
  // Die d is die d[4:3] on channel d[2:0], as in TARGET.
  always_comb
    for (int d = 0; d < NUM_DIES; d++)
      ready[d] = linked[d] && !busy[d] && !claimed[d % NUM_CHANNELS] && !port_closed[d % NUM_CHANNELS];

  always_comb begin
    picked_die  = '0;
    picked_head = '0;
    for (int d = 0; d < NUM_DIES; d++)
      if (picked[d]) begin
        picked_die  = picked_die | 5'(d);
        picked_head = picked_head | head[d];
      end
  end

  // offer
  // Loading an offer reserves the die and its channel port, so no second
  // offer names either until the issue event has written back.
  logic reserve;
  logic cancel;

  assign reserve = state == O_LOAD && !hold && !clear && !close;
  assign cancel  = state == O_OFFER && (clear || close) && !offer_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= O_PICK;
      picked    <= '0;
      offer_tag <= '0;
      offer_die <= '0;
    end else begin
      case (state)
        O_PICK:
          if (!hold && !clear && ready != '0) begin
            picked <= ready & (~ready + 1'b1);
            state  <= O_LOAD;
          end
        O_LOAD: begin
          offer_tag <= picked_head;
          offer_die <= picked_die;
          state     <= reserve ? O_OFFER : O_PICK;
        end
        O_OFFER: if (offer_taken || clear || close) state <= O_PICK;
        default: state <= O_PICK;
      endcase
    end

  assign offer_valid = state == O_OFFER;

  // lists
  // A pop's tail compare and next pointer are read a cycle ahead, from the event in S3, with
  // the append then in the write stage folded in, because the tail multiplexer and the
  // pointer memory in front of the head registers missed core_clk. A pop that finds its list
  // cleared by a link loss changes nothing.
  logic pop_last;
  tag_t pop_next;
  logic ahead_append;
  logic ahead_is_tail;

  assign ahead_append  = append && !clear && append_die == next_pop_die;
  assign ahead_is_tail = tail[next_pop_die] == next_pop_tag;

  always_ff @(posedge clk) begin
    pop_last <= ahead_append ? append_tag == next_pop_tag : ahead_is_tail;
    pop_next <= ahead_append && linked[next_pop_die] && ahead_is_tail ? append_tag : next_tag[next_pop_tag];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      linked <= '0;
      for (int d = 0; d < NUM_DIES; d++) begin
        head[d] <= '0;
        tail[d] <= '0;
      end
    end else if (clear) begin
      linked <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (append && append_die == 5'(d)) begin
          if (!linked[d]) head[d] <= append_tag;
          tail[d]   <= append_tag;
          linked[d] <= 1'b1;
        end
        if (pop && pop_die == 5'(d) && linked[d]) begin
          if (pop_last) linked[d] <= 1'b0;
          else          head[d]   <= pop_next;
        end
      end
    end

  always_ff @(posedge clk)
    if (append && !clear && linked[append_die])
      next_tag[tail[append_die]] <= append_tag;

  // die and channel ownership
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy    <= '0;
      claimed <= '0;
    end else begin
      for (int d = 0; d < NUM_DIES; d++) begin
        if (reserve && picked[d]) busy[d] <= 1'b1;
        if ((cancel && offer_die == 5'(d)) || (issued && !issued_start && issued_die == 5'(d)) ||
            (done && done_die == 5'(d)))
          busy[d] <= 1'b0;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (reserve && picked_die[2:0] == 3'(c)) claimed[c] <= 1'b1;
        if ((cancel && offer_die[2:0] == 3'(c)) || (issued && issued_die[2:0] == 3'(c)))
          claimed[c] <= 1'b0;
      end
    end

  // channel ports
  // A port is closed while it holds a command and while the back end shows it not ready, which
  // it does until the channel can start a command at once. A tag left QUEUED meanwhile can still
  // be dropped by an abort or a link loss. The closed flag takes ready a cycle late, to keep the
  // back end's logic out of the pick. A command already offered can still reach a port after
  // ready falls, so a nand_clk reset first raises close, which withdraws any offer not yet
  // taken, and reaches the back end only after a taken one has been written and accepted.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_full   <= '0;
      port_closed <= '1;
      for (int c = 0; c < NUM_CHANNELS; c++) die_cmd[c] <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        port_closed[c] <= !die_cmd_ready[c] || close;
        if (die_cmd_ready[c]) port_full[c] <= 1'b0;
        if (issued && issued_start && issued_die[2:0] == 3'(c)) begin
          port_full[c]   <= 1'b1;
          port_closed[c] <= 1'b1;
          die_cmd[c]     <= issued_cmd;
        end
      end
    end

  assign die_cmd_valid = port_full;

endmodule
