module tag_engine_stall
  import timaru_pkg::*;
  import tag_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         submit_valid,
  input  submit_t      submit,
  input  logic         grant_valid,
  input  grant_t       grant,
  input  logic         data_rx_valid,
  input  data_rx_t     data_rx,
  input  logic         tm_req_valid,
  input  tm_req_t      tm_req,
  input  logic         tag_out_ready,
  input  logic         egress_done_valid,
  input  egress_done_t egress_done,
  input  logic         post_done,
  input  qid_t         post_qid,
  input  logic         link_up,
  input  logic         link_down,
  input  logic [NUM_CHANNELS-1:0] die_cmd_ready,
  input  logic         die_cmd_close,
  input  logic         die_done_valid,
  input  die_done_t    die_done
);

  logic         submit_ready;
  logic         submit_resp_valid;
  logic         submit_resp_open;
  logic         grant_ready;
  logic         data_rx_ready;
  logic [NUM_TAGS-1:0] expect_data;
  logic         tm_req_ready;
  logic         tm_resp_valid;
  logic [7:0]   tm_resp_code;
  logic         tag_out_valid;
  tag_out_t     tag_out;
  logic         egress_done_ready;
  logic [8:0]   inflight;
  logic         stale_event;
  logic         link_walk_busy;
  logic [NUM_CHANNELS-1:0] die_cmd_valid;
  die_cmd_t     die_cmd [NUM_CHANNELS];
  logic         die_done_ready;

  tag_engine dut (.*);

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb
    if (!started) assume (!rst_n);
    else          assume (rst_n);

  // every port holds its event still until the tag engine answers it
  always_ff @(posedge clk)
    if (started) begin
      if ($past(submit_valid && !submit_ready)) assume (submit_valid && submit == $past(submit));
      if ($past(grant_valid && !grant_ready)) assume (grant_valid && grant == $past(grant));
      if ($past(data_rx_valid && !data_rx_ready)) assume (data_rx_valid && data_rx == $past(data_rx));
      if ($past(tm_req_valid && !tm_req_ready)) assume (tm_req_valid && tm_req == $past(tm_req));
      if ($past(egress_done_valid && !egress_done_ready))
        assume (egress_done_valid && egress_done == $past(egress_done));
      if ($past(die_done_valid && !die_done_ready)) assume (die_done_valid && die_done == $past(die_done));
    end

  // link_up falls with link_down
  always_comb assume (!(link_down && link_up));

  // stages
  logic        stage_valid [4];
  event_kind_e stage_kind [4];
  tag_t        stage_tag [4];

  assign stage_valid = '{dut.s1_valid, dut.s2_valid, dut.s3_valid, dut.s4_valid};
  assign stage_kind  = '{dut.s1_kind, dut.s2_kind, dut.s3_kind, dut.s4_kind};
  assign stage_tag   = '{dut.s1_tag, dut.s2_tag, dut.s3_tag, dut.s4_tag};

  logic [NUM_SOURCES-1:0] kind_held;
  logic [NUM_SOURCES-1:0] kind_twice;
  logic [NUM_SOURCES-1:0] own_tag_held;

  always_comb
    for (int s = 0; s < NUM_SOURCES; s++) begin
      kind_held[s]    = 1'b0;
      kind_twice[s]   = 1'b0;
      own_tag_held[s] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (stage_valid[i] && stage_kind[i] == event_kind_e'(s)) begin
          kind_twice[s] = kind_twice[s] || kind_held[s];
          kind_held[s]  = 1'b1;
          if (stage_tag[i] == dut.source_tag[s]) own_tag_held[s] = 1'b1;
        end
      end
    end

  // port answers and held copies
  logic [NUM_SOURCES-1:0] answered;
  logic [NUM_SOURCES-1:0] held_valid;

  always_comb begin
    answered = '0;
    answered[EV_SUBMIT]      = dut.submit_ready;
    answered[EV_GRANT]       = dut.grant_ready;
    answered[EV_DATA]        = dut.data_rx_ready;
    answered[EV_DIE_DONE]    = dut.die_done_ready;
    answered[EV_EGRESS_DONE] = dut.egress_done_ready;
    held_valid = '0;
    held_valid[EV_SUBMIT]      = dut.submit_held_valid;
    held_valid[EV_GRANT]       = dut.grant_held_valid;
    held_valid[EV_DATA]        = dut.data_rx_held_valid;
    held_valid[EV_DIE_DONE]    = dut.die_done_held_valid;
    held_valid[EV_EGRESS_DONE] = dut.egress_done_held_valid;
    held_valid[EV_ABORT]       = dut.tm_req_held_valid;
  end

  localparam logic [NUM_SOURCES-1:0] PORT_KINDS =
    NUM_SOURCES'(1) << EV_DIE_DONE | NUM_SOURCES'(1) << EV_EGRESS_DONE | NUM_SOURCES'(1) << EV_DATA |
    NUM_SOURCES'(1) << EV_GRANT | NUM_SOURCES'(1) << EV_SUBMIT;

  // the die of an issue event in each stage
  logic [4:0] stage_die [4];

  assign stage_die = '{dut.s1_die, dut.s2_die, dut.s3_die, dut.s4_die};

  always_ff @(posedge clk)
    if (started && rst_n) begin
      // no tag is held in two stages
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          assert (!(stage_valid[i] && stage_valid[j] && stage_tag[i] == stage_tag[j]));

      // a port is answered as its event reaches S4, and its held copy is the event until then
      for (int s = 0; s < NUM_SOURCES; s++)
        if (PORT_KINDS[s]) begin
          assert (answered[s] == (dut.s4_valid && dut.s4_kind == event_kind_e'(s)));
          if (kind_held[s]) assert (held_valid[s] && own_tag_held[s]);
        end

      // an abort in the pipeline holds the task management sequencer
      if (kind_held[EV_ABORT]) assert (held_valid[EV_ABORT] && own_tag_held[EV_ABORT]);
      if (dut.s1_valid && dut.s1_kind == EV_ABORT) assert (dut.tm_state == 2'd0);
      for (int i = 1; i < 4; i++)
        if (stage_valid[i] && stage_kind[i] == EV_ABORT) assert (dut.tm_state == 2'd1);
      if (dut.tm_state == 2'd1) assert (kind_held[EV_ABORT] && !(dut.s1_valid && dut.s1_kind == EV_ABORT));

      // no port event or task management request is taken twice
      for (int s = 0; s < NUM_SOURCES; s++)
        if (PORT_KINDS[s] || s == int'(EV_ABORT)) begin
          assert (!kind_twice[s]);
          if (dut.source_pick[s]) assert (!kind_held[s]);
        end

      // one issue event at a time, and the next one only as the last writes back,
      // for a die on another channel
      assert (!kind_twice[EV_ISSUE]);
      if (dut.source_pick[EV_ISSUE]) begin
        for (int i = 0; i < 3; i++) assert (!(stage_valid[i] && stage_kind[i] == EV_ISSUE));
        if (dut.s4_valid && dut.s4_kind == EV_ISSUE) assert (dut.offer_die[2:0] != dut.s4_die[2:0]);
      end
      if (dut.die_queues.state == 3'b100) assert (dut.die_queues.claimed[dut.offer_die[2:0]]);
      for (int i = 0; i < 4; i++)
        if (stage_valid[i] && stage_kind[i] == EV_ISSUE) begin
          assert (dut.die_queues.claimed[stage_die[i][2:0]]);
          if (dut.die_queues.state == 3'b010) assert (dut.die_queues.picked_die[2:0] != stage_die[i][2:0]);
          if (dut.die_queues.state == 3'b100) assert (dut.offer_die[2:0] != stage_die[i][2:0]);
        end
    end

endmodule
