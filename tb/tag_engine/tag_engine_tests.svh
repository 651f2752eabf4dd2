  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic release_die(logic [4:0] die);
    die_hold[die] = 1'b0;
  endtask

  // completion status for every die result
  task automatic test_status_mapping();
    $display("status mapping");

    run_read(8'd1, 5'd0, 5'd0, 5'd1);
    expect_end(8'd1, ST_SUCCESS, die_crc[1]);
    wait_end(8'd1);
    check(rec_data_in[1], "READ OK sent no DATA IN");

    open_tag(8'd2, 5'd0, 5'd1, OP_READ, 8'h02);
    egress_crc_ok[2] = 1'b0;
    expect_end(8'd2, ST_DATA_INTEGRITY, die_crc[2]);
    grant_slot(5'd0, 5'd1, 8'd2);
    wait_end(8'd2);
    check(rec_data_in[2], "READ with a failed egress check sent no DATA IN");

    open_tag(8'd3, 5'd0, 5'd2, OP_READ, 8'h03);
    die_status[3] = DST_CRC_ERROR;
    expect_end(8'd3, ST_DATA_INTEGRITY, die_crc[3]);
    grant_slot(5'd0, 5'd2, 8'd3);
    wait_end(8'd3);
    check(rec_data_in[3], "READ CRC_ERROR sent no DATA IN");

    open_tag(8'd4, 5'd0, 5'd3, OP_READ, 8'h04);
    die_status[4] = DST_ERASED;
    die_crc[4] = ERASED_PAGE_CRC;
    expect_end(8'd4, ST_ERASED, ERASED_PAGE_CRC);
    grant_slot(5'd0, 5'd3, 8'd4);
    wait_end(8'd4);
    check(!rec_data_in[4], "READ ERASED sent DATA IN");

    open_tag(8'd5, 5'd0, 5'd4, OP_READ, 8'h05);
    die_status[5] = DST_FAIL;
    die_crc[5] = '0;
    expect_end(8'd5, ST_READ_FAIL, 0);
    grant_slot(5'd0, 5'd4, 8'd5);
    wait_end(8'd5);
    check(!rec_data_in[5], "READ FAIL sent DATA IN");

    run_program(8'd6, 5'd1, 5'd0, 5'd6, 32'hA5A5_0006);
    expect_end(8'd6, ST_SUCCESS, 32'hA5A5_0006);
    wait_end(8'd6);

    open_tag(8'd7, 5'd1, 5'd1, OP_PROGRAM, 8'h07);
    die_status[7] = DST_FAIL;
    expect_end(8'd7, ST_PROGRAM_FAIL, 32'hA5A5_0007);
    grant_slot(5'd1, 5'd1, 8'd7);
    wait_rtt(8'd7);
    data_out(5'd1, 8'd7, 32'hA5A5_0007);
    wait_end(8'd7);

    open_tag(8'd8, 5'd1, 5'd2, OP_PROGRAM, 8'h08);
    die_status[8] = DST_CRC_ERROR;
    expect_end(8'd8, ST_DATA_INTEGRITY, 32'hA5A5_0008);
    grant_slot(5'd1, 5'd2, 8'd8);
    wait_rtt(8'd8);
    data_out(5'd1, 8'd8, 32'hA5A5_0008);
    wait_end(8'd8);

    open_tag(8'd9, 5'd1, 5'd3, OP_ERASE, 8'h09);
    expect_end(8'd9, ST_SUCCESS, 0);
    grant_slot(5'd1, 5'd3, 8'd9);
    wait_end(8'd9);

    open_tag(8'd10, 5'd1, 5'd4, OP_ERASE, 8'h0A);
    die_status[10] = DST_FAIL;
    expect_end(8'd10, ST_ERASE_FAIL, 0);
    grant_slot(5'd1, 5'd4, 8'd10);
    wait_end(8'd10);

    // a DATA OUT whose frame failed leaves the tag waiting for the replay
    open_tag(8'd11, 5'd1, 5'd5, OP_PROGRAM, 8'h0B);
    expect_end(8'd11, ST_SUCCESS, 32'hA5A5_000B);
    grant_slot(5'd1, 5'd5, 8'd11);
    wait_rtt(8'd11);
    data_out(5'd1, 8'd11, 32'hDEAD_BEEF, 1'b0);
    settle(20);
    check(expect_data[11], "a DATA OUT with good low cleared expect_data");
    check(!rec_started[11], "a DATA OUT with good low started the program");
    data_out(5'd1, 8'd11, 32'hA5A5_000B);
    wait_end(8'd11);
  endtask

  // unknown opcode and bad target bits complete at grant without a die
  task automatic test_invalid_command();
    $display("invalid command");
    open_tag(8'd20, 5'd2, 5'd0, 8'h07, 8'h01);
    expect_end(8'd20, ST_INVALID, 0);
    grant_slot(5'd2, 5'd0, 8'd20);
    open_tag(8'd21, 5'd2, 5'd1, OP_READ, 8'h81);
    expect_end(8'd21, ST_INVALID, 0);
    grant_slot(5'd2, 5'd1, 8'd21);
    open_tag(8'd22, 5'd2, 5'd2, OP_PROGRAM, 8'h21);
    expect_end(8'd22, ST_INVALID, 0);
    grant_slot(5'd2, 5'd2, 8'd22);
    wait_end(8'd20);
    wait_end(8'd21);
    wait_end(8'd22);
    check(!rec_started[20] && !rec_started[21] && !rec_started[22], "an invalid command reached a die");
    check(!rec_rtt[22], "an invalid PROGRAM was sent READY TO TRANSFER");
  endtask

  // a refused COMMAND's slot, a stale slot and a free tag give no grant (DR5)
  task automatic test_refused_then_grant();
    $display("refused submit then grant");
    open_tag(8'd40, 5'd3, 5'd3, OP_READ, 8'h03);
    open_tag(8'd40, 5'd3, 5'd4, OP_READ, 8'h04, 24'h000100, 1'b1);
    open_tag(8'd40, 5'd4, 5'd4, OP_PROGRAM, 8'h04, 24'h000100, 1'b1);
    grant_slot(5'd3, 5'd4, 8'd40);
    grant_slot(5'd4, 5'd3, 8'd40);
    grant_slot(5'd3, 5'd3, 8'd41);
    settle(60);
    check(!rec_started[40], "a grant of a refused or stale slot started the tag");
    check(inflight == 0, $sformatf("dropped grants counted in inflight (%0d)", inflight));
    expect_end(8'd40, ST_SUCCESS, die_crc[40]);
    grant_slot(5'd3, 5'd3, 8'd40);
    wait_end(8'd40);
    check(rec_target[40] == 8'h03 && die_log[3][$] == 8'd40, "tag 40 ran on the wrong die");
    run_read(8'd41, 5'd3, 5'd5, 5'd3);
    wait_end(8'd41);
  endtask

  // abort at every stage of a completion, each tag reused at once
  task automatic test_abort_stages();
    $display("abort at every stage");

    // in SQ, not granted, then the old slot's grant after reuse
    open_tag(8'd60, 5'd5, 5'd0, OP_READ, 8'h0C);
    expect_end(8'd60, ST_ABORTED, 0);
    abort_task(5'd5, 8'd60, TMR_FUNCTION_COMPLETE);
    wait_end(8'd60);
    open_tag(8'd60, 5'd5, 5'd1, OP_READ, 8'h0D);
    grant_slot(5'd5, 5'd0, 8'd60);
    settle(40);
    check(!rec_started[60], "the aborted command's grant started the reused tag");
    expect_end(8'd60, ST_SUCCESS, die_crc[60]);
    grant_slot(5'd5, 5'd1, 8'd60);
    wait_end(8'd60);

    // waiting for DATA OUT
    open_tag(8'd61, 5'd5, 5'd2, OP_PROGRAM, 8'h0E);
    grant_slot(5'd5, 5'd2, 8'd61);
    wait_rtt(8'd61);
    expect_end(8'd61, ST_ABORTED, 0);
    abort_task(5'd5, 8'd61, TMR_FUNCTION_COMPLETE);
    settle(4);
    check(!expect_data[61], "abort left expect_data set");
    wait_end(8'd61);
    open_tag(8'd61, 5'd6, 5'd0, OP_PROGRAM, 8'h0E);
    data_out(5'd5, 8'd61, 32'h0BAD_0061);
    settle(20);
    check(!rec_started[61], "the old DATA OUT started the reused tag");
    expect_end(8'd61, ST_SUCCESS, 32'h600D_0061);
    grant_slot(5'd6, 5'd0, 8'd61);
    wait_rtt(8'd61);
    data_out(5'd6, 8'd61, 32'h600D_0061);
    wait_end(8'd61);

    // queued on a die list behind a held erase
    die_hold[15] = 1'b1;
    run_read(8'd62, 5'd5, 5'd3, 5'd15);
    wait_started(8'd62);
    run_read(8'd63, 5'd5, 5'd4, 5'd15);
    settle(20);
    expect_end(8'd63, ST_ABORTED, 0);
    abort_task(5'd5, 8'd63, TMR_FUNCTION_COMPLETE);
    settle(60);
    check(!rec_posted[63], "a queued tag posted ABORTED before its pop");
    expect_end(8'd62, ST_SUCCESS, die_crc[62]);
    release_die(5'd15);
    wait_end(8'd63);
    check(!rec_started[63], "an aborted queued tag was started");
    run_read(8'd63, 5'd5, 5'd5, 5'd15);
    expect_end(8'd63, ST_SUCCESS, die_crc[63]);
    wait_end(8'd63);
    wait_end(8'd62);

    // die operation started
    die_hold[16] = 1'b1;
    run_read(8'd64, 5'd5, 5'd6, 5'd16);
    wait_started(8'd64);
    expect_end(8'd64, ST_ABORTED, 0);
    abort_task(5'd5, 8'd64, TMR_FUNCTION_COMPLETE);
    abort_task(5'd5, 8'd64, TMR_FUNCTION_COMPLETE);
    settle(40);
    check(!rec_posted[64], "a started tag posted before its die done");
    release_die(5'd16);
    wait_end(8'd64);
    check(!rec_data_in[64], "an aborted READ sent DATA IN");
    run_read(8'd64, 5'd5, 5'd7, 5'd16);
    expect_end(8'd64, ST_SUCCESS, die_crc[64]);
    wait_end(8'd64);

    // DATA IN leaving
    hold_egress = 1'b1;
    run_read(8'd65, 5'd5, 5'd8, 5'd17);
    wait_data_in(8'd65);
    expect_end(8'd65, ST_SUCCESS, die_crc[65]);
    tm_answered = 1'b0;
    fork
      abort_task(5'd5, 8'd65, TMR_ALREADY_COMPLETE);
    join_none
    settle(60);
    check(!tm_answered, "abort of a tag in DATA IN answered before its post");
    hold_egress = 1'b0;
    wait (tm_answered);
    check(tm_answer_cycle > end_cycle[65], "ALREADY COMPLETE came before the tag's post");
    run_read(8'd65, 5'd5, 5'd9, 5'd17);
    wait_end(8'd65);

    // completion being posted
    hold_posts = 1'b1;
    open_tag(8'd66, 5'd5, 5'd10, OP_ERASE, 8'h12);
    expect_end(8'd66, ST_SUCCESS, 0);
    grant_slot(5'd5, 5'd10, 8'd66);
    wait_posted(8'd66);
    tm_answered = 1'b0;
    fork
      abort_task(5'd5, 8'd66, TMR_ALREADY_COMPLETE);
    join_none
    settle(60);
    check(!tm_answered, "abort of a posting tag answered before post_done");
    hold_posts = 1'b0;
    wait (tm_answered);
    check(tm_answer_cycle > end_cycle[66], "ALREADY COMPLETE came before post_done");

    // already posted, then reused on another queue
    abort_task(5'd5, 8'd66, TMR_ALREADY_COMPLETE);
    abort_task(5'd6, 8'd66, TMR_NOT_FOUND);
    abort_task(5'd5, 8'd67, TMR_NOT_FOUND);
    open_tag(8'd66, 5'd6, 5'd1, OP_ERASE, 8'h12);
    abort_task(5'd5, 8'd66, TMR_NOT_FOUND);
    expect_end(8'd66, ST_ABORTED, 0);
    abort_task(5'd6, 8'd66, TMR_FUNCTION_COMPLETE);
    wait_end(8'd66);
    abort_task(5'd6, 8'd66, TMR_ALREADY_COMPLETE);
    task_management(8'h05, 5'd6, 8'd66, TMR_NOT_SUPPORTED);
  endtask

  // an aborted queued tag is reused at once, on its die and on another
  task automatic test_abort_queued_reuse();
    $display("aborted queued tag reused");
    die_hold[12] = 1'b1;
    open_tag(8'd70, 5'd7, 5'd0, OP_ERASE, 8'h0C);
    grant_slot(5'd7, 5'd0, 8'd70);
    wait_started(8'd70);
    run_read(8'd71, 5'd7, 5'd1, 5'd12);
    run_program(8'd72, 5'd7, 5'd2, 5'd12, 32'h7272_7272);
    run_read(8'd73, 5'd7, 5'd3, 5'd12);
    settle(20);
    expect_end(8'd72, ST_ABORTED, 0);
    abort_task(5'd7, 8'd72, TMR_FUNCTION_COMPLETE);
    expect_end(8'd71, ST_ABORTED, 0);
    abort_task(5'd7, 8'd71, TMR_FUNCTION_COMPLETE);
    settle(40);
    check(!rec_posted[71] && !rec_posted[72], "queued tags posted before their pops");
    release_die(5'd12);
    wait_end(8'd72);

    // reuse 72 at once on another die, and 71 on the same die
    die_log[13].delete();
    run_read(8'd72, 5'd7, 5'd4, 5'd13);
    wait_end(8'd71);
    run_read(8'd71, 5'd7, 5'd5, 5'd12);
    run_read(8'd74, 5'd7, 5'd6, 5'd12);
    wait_end(8'd70);
    wait_end(8'd73);
    wait_end(8'd71);
    wait_end(8'd74);
    wait_end(8'd72);
    check(die_log[12].size() == 4 && die_log[12][0] == 8'd70 && die_log[12][1] == 8'd73 &&
          die_log[12][2] == 8'd71 && die_log[12][3] == 8'd74,
          $sformatf("die 12 order %p", die_log[12]));
    check(die_log[13].size() == 1 && die_log[13][0] == 8'd72, $sformatf("die 13 order %p", die_log[13]));
  endtask

  // an abort and the tag's die done reach the selector in one cycle
  task automatic test_abort_same_cycle();
    $display("abort and die done together");
    die_hold[14] = 1'b1;
    run_read(8'd80, 5'd8, 5'd0, 5'd14);
    wait_started(8'd80);
    hold_die_done = 1'b1;
    release_die(5'd14);
    settle(30);
    expect_end(8'd80, ST_SUCCESS, die_crc[80]);
    @(negedge clk);
    hold_die_done = 1'b0;
    tm_answered = 1'b0;
    fork
      abort_task(5'd8, 8'd80, TMR_ALREADY_COMPLETE);
    join_none
    @(posedge clk);
    @(posedge clk);
    check(die_done_valid && tm_req_valid, "die done and the abort were not offered together");
    wait (tm_answered);
    check(rec_data_in[80], "the completion lost to an abort taken in the same cycle");
  endtask

  // DR6: 129 programs wait on one die in DATA OUT order
  task automatic test_programs_one_die();
    tag_t order [$];
    $display("129 programs to one die");
    die_time = 6;
    for (int i = 0; i < 129; i++) begin
      automatic tag_t t = 8'(100 + i);
      open_tag(t, 5'(10 + i % 5), 5'(i / 5), OP_PROGRAM, 8'h14, 24'(i));
      grant_slot(5'(10 + i % 5), 5'(i / 5), t);
    end
    for (int i = 0; i < 129; i++) wait_rtt(8'(100 + i));
    for (int i = 0; i < 129; i++) order.push_back(8'(100 + (i * 37) % 129));
    die_log[20].delete();
    foreach (order[i]) begin
      automatic tag_t t = order[i];
      expect_end(t, ST_SUCCESS, {16'h5EED, t, 8'h00});
      data_out(rec_qid[t], t, {16'h5EED, t, 8'h00});
    end
    for (int i = 0; i < 129; i++) wait_end(8'(100 + i), 20000);
    check(die_log[20].size() == 129, $sformatf("die 20 ran %0d programs", die_log[20].size()));
    foreach (order[i])
      if (die_log[20][i] != order[i]) begin
        fail($sformatf("die 20 program %0d was tag %0d, appended %0d", i, die_log[20][i], order[i]));
        break;
      end
    die_time = 20;
  endtask

  // ABORT TASK SET with the queue's tags in every state
  task automatic test_abort_task_set();
    $display("abort task set");
    die_hold[3] = 1'b1;
    die_hold[4] = 1'b1;
    die_hold[7] = 1'b1;
    open_tag(8'd153, 5'd21, 5'd0, OP_ERASE, 8'h03);
    grant_slot(5'd21, 5'd0, 8'd153);
    run_read(8'd157, 5'd21, 5'd1, 5'd7);
    wait_started(8'd153);

    open_tag(8'd150, 5'd20, 5'd0, OP_READ, 8'h01);
    open_tag(8'd151, 5'd20, 5'd1, OP_PROGRAM, 8'h02);
    grant_slot(5'd20, 5'd1, 8'd151);
    run_read(8'd152, 5'd20, 5'd2, 5'd3);
    run_read(8'd154, 5'd20, 5'd3, 5'd4);
    hold_egress = 1'b1;
    run_read(8'd155, 5'd20, 5'd4, 5'd5);
    open_tag(8'd156, 5'd20, 5'd5, OP_ERASE, 8'h06);
    grant_slot(5'd20, 5'd5, 8'd156);
    wait_rtt(8'd151);
    wait_started(8'd154);
    wait_data_in(8'd155);
    hold_posts = 1'b1;
    wait_posted(8'd156);

    expect_end(8'd150, ST_ABORTED, 0);
    expect_end(8'd151, ST_ABORTED, 0);
    expect_end(8'd152, ST_ABORTED, 0);
    expect_end(8'd154, ST_ABORTED, 0);
    expect_end(8'd155, ST_SUCCESS, die_crc[155]);
    expect_end(8'd156, ST_SUCCESS, 0);
    expect_end(8'd153, ST_SUCCESS, 0);
    expect_end(8'd157, ST_SUCCESS, die_crc[157]);
    tm_answered = 1'b0;
    fork
      task_management(TMF_ABORT_TASK_SET, 5'd20, 8'd0, TMR_FUNCTION_COMPLETE);
    join_none
    settle(800);
    check(!tm_answered, "ABORT TASK SET answered before its committed tags posted");
    check(rec_posted[150] && rec_posted[151], "SUBMITTED or WAIT_DATA tag not posted by the walk");
    check(!rec_posted[152] && !rec_posted[154], "queued or started tag posted during the walk");
    hold_posts = 1'b0;
    settle(100);
    check(!tm_answered, "ABORT TASK SET answered while a DATA IN was leaving");
    hold_egress = 1'b0;
    wait (tm_answered);
    check(tm_answer_cycle > end_cycle[155] && tm_answer_cycle > end_cycle[156],
          "ABORT TASK SET answered before its committed tags ended");
    release_die(5'd4);
    release_die(5'd3);
    release_die(5'd7);
    for (int t = 150; t < 158; t++) wait_end(8'(t));
    check(!rec_started[152], "a queued tag of the aborted set was started");
    task_management(TMF_ABORT_TASK_SET, 5'd22, 8'd0, TMR_FUNCTION_COMPLETE);
  endtask

  // link loss with programs on dies, queued, waiting for data and in SQ
  task automatic test_link_down();
    $display("link-down purge");
    die_hold[8] = 1'b1;
    die_hold[9] = 1'b1;
    die_hold[10] = 1'b1;
    run_program(8'd160, 5'd24, 5'd0, 5'd8, 32'h1600_0000);
    run_program(8'd161, 5'd24, 5'd1, 5'd9, 32'h1610_0000);
    wait_started(8'd160);
    wait_started(8'd161);
    run_program(8'd162, 5'd24, 5'd2, 5'd8, 32'h1620_0000);
    open_tag(8'd163, 5'd24, 5'd3, OP_PROGRAM, 8'h0B);
    grant_slot(5'd24, 5'd3, 8'd163);
    wait_rtt(8'd163);
    open_tag(8'd164, 5'd25, 5'd0, OP_READ, 8'h0B);
    hold_egress = 1'b1;
    run_read(8'd165, 5'd25, 5'd1, 5'd11);
    wait_data_in(8'd165);
    run_read(8'd250, 5'd25, 5'd2, 5'd10);
    wait_started(8'd250);
    hold_posts = 1'b1;
    open_tag(8'd166, 5'd25, 5'd3, OP_ERASE, 8'h0D);
    grant_slot(5'd25, 5'd3, 8'd166);
    wait_posted(8'd166);
    settle(10);

    for (int t = 160; t < 166; t++) expect_end(8'(t), ST_ABORTED, 0);
    expect_end(8'd250, ST_ABORTED, 0);
    expect_end(8'd166, ST_SUCCESS, 0);
    @(negedge clk);
    link_down = 1'b1;
    link_up   = 1'b0;
    link_is_down = 1'b1;
    release_die(5'd10);
    @(negedge clk);
    link_down = 1'b0;
    grant_slot(5'd25, 5'd0, 8'd164);
    data_out(5'd24, 8'd163, 32'h1630_0000);
    settle(1000);
    check(rec_posted[162] && rec_posted[163] && rec_posted[164], "queued, waiting or submitted tag not purged");
    check(rec_posted[250] && !rec_data_in[250], "a READ done during the walk was not ABORTED");
    check(!rec_posted[160] && !rec_posted[161], "a started program posted before its die done");
    check(!rec_posted[165], "a READ in egress posted before egress done");
    check(!rec_started[162] && !rec_started[164], "a purged tag was started");
    hold_egress = 1'b0;
    hold_posts = 1'b0;
    release_die(5'd8);
    release_die(5'd9);
    for (int t = 160; t < 167; t++) wait_end(8'(t));
    wait_end(8'd250);

    // a submit that reaches the engine while the link is down ends at once
    open_tag(8'd167, 5'd25, 5'd4, OP_READ, 8'h0E);
    expect_end(8'd167, ST_ABORTED, 0);
    wait_end(8'd167);

    @(negedge clk);
    link_up = 1'b1;
    link_is_down = 1'b0;
    settle(10);
    run_program(8'd162, 5'd24, 5'd4, 5'd8, 32'h1621_0000);
    expect_end(8'd162, ST_SUCCESS, 32'h1621_0000);
    run_program(8'd160, 5'd24, 5'd5, 5'd9, 32'h1601_0000);
    expect_end(8'd160, ST_SUCCESS, 32'h1601_0000);
    wait_end(8'd162);
    wait_end(8'd160);
  endtask

  // a second link loss restarts the walk at tag 0 while the first steps are
  // still in the pipeline
  task automatic test_link_down_twice();
    $display("link lost twice in one walk");
    for (int gap = 1; gap < 12; gap++) begin
      @(negedge clk);
      link_down    = 1'b1;
      link_up      = 1'b0;
      link_is_down = 1'b1;
      @(negedge clk);
      link_down = 1'b0;
      repeat (gap) @(negedge clk);
      link_down = 1'b1;
      @(negedge clk);
      link_down = 1'b0;
      `WAIT_UNTIL(!link_walk_busy, "the link-loss walk")
      @(negedge clk);
      link_up      = 1'b1;
      link_is_down = 1'b0;
      settle(20);
    end
  endtask

  // a die done for a tag that is not ACTIVE is dropped and counted
  task automatic test_stale_die_done();
    int stale_before = stale_count;
    $display("stale die done");
    die_done_injected.tag = 8'd199;
    die_done_injected.channel = 3'd1;
    die_done_injected.die = 2'd2;
    die_done_injected.status = DST_OK;
    die_done_injected.crc = '0;
    die_done_inject = 1'b1;
    settle(40);
    check(stale_count == stale_before + 1, "stale die done not counted");
    check(!open[199], "stale die done opened a tag");
  endtask

  // random traffic with aborts and link losses, checked by the invariants
  task automatic test_random(int steps);
    int next_slot [NUM_QUEUES];
    int answers [5];
    int losses = 0;
    int sets = 0;
    int ended_before = ended_total;
    $display("random traffic, %0d steps", steps);
    foreach (answers[i]) answers[i] = 0;
    foreach (next_slot[q]) next_slot[q] = 0;
    for (int i = 0; i < steps; i++) begin
      automatic int action = $urandom_range(99);
      automatic tag_t t = 8'($urandom_range(200, 255));
      automatic qid_t q = 5'($urandom_range(26, 29));
      if (action < 25) begin
        if (!open[t]) begin
          automatic int kind = $urandom_range(99);
          automatic logic [7:0] opcode = kind < 40 ? OP_READ : kind < 80 ? OP_PROGRAM : kind < 95 ? OP_ERASE : 8'h09;
          open_tag(t, q, 5'(next_slot[q]), opcode, 8'($urandom_range(0, 5)), 24'($urandom));
          next_slot[q]++;
          die_status[t] = die_status_e'($urandom_range(9) < 7 ? 0 : $urandom_range(1, 3));
          egress_crc_ok[t] = $urandom_range(9) != 0;
        end
      end else if (action < 55) begin
        if (open[t] && !rec_granted[t] && !rec_posted[t])
          grant_slot(rec_qid[t], $urandom_range(9) == 0 ? rec_slot[t] + 1'b1 : rec_slot[t], t);
      end else if (action < 80) begin
        if (open[t] && rec_rtt[t] && expect_data[t]) data_out(rec_qid[t], t, $urandom);
      end else if (action < 94) begin
        abort_task(open[t] ? rec_qid[t] : q, t, -1);
        answers[tm_answer]++;
      end else if (action < 96) begin
        task_management(TMF_ABORT_TASK_SET, q, 8'd0, TMR_FUNCTION_COMPLETE);
        sets++;
      end else if (action < 97) begin
        losses++;
        @(negedge clk);
        link_down = 1'b1;
        link_up   = 1'b0;
        link_is_down = 1'b1;
        @(negedge clk);
        link_down = 1'b0;
        settle($urandom_range(600, 1500));
        @(negedge clk);
        link_up = 1'b1;
        link_is_down = 1'b0;
      end else begin
        settle($urandom_range(1, 60));
      end
    end

    // grant and feed every command still waiting
    for (int t = 0; t < NUM_TAGS; t++)
      if (open[t] && !rec_granted[t] && !rec_posted[t]) grant_slot(rec_qid[t], rec_slot[t], 8'(t));
    settle(50);
    for (int t = 0; t < NUM_TAGS; t++)
      if (open[t] && expect_data[t]) data_out(rec_qid[t], 8'(t), $urandom);
    $display("  ABORT TASK answers: %0d complete, %0d already complete, %0d not found",
             answers[0], answers[1], answers[2]);
    $display("  %0d ABORT TASK SET, %0d link losses, %0d commands ended so far",
             sets, losses, ended_total - ended_before);
  endtask

  // a core reset in mid-traffic loses every open tag, and a submit offered
  // in the first cycle after the reset is held off until the contexts are clear
  task automatic test_core_reset();
    int released;
    $display("core reset in mid-traffic");
    die_hold[21] = 1'b1;
    run_read(8'd170, 5'd28, 5'd0, 5'd21);
    open_tag(8'd171, 5'd28, 5'd1, OP_PROGRAM, 8'h16);
    grant_slot(5'd28, 5'd1, 8'd171);
    open_tag(8'd172, 5'd28, 5'd2, OP_ERASE, 8'h16);
    run_read(8'd173, 5'd28, 5'd3, 5'd21);
    hold_egress = 1'b1;
    run_read(8'd174, 5'd28, 5'd4, 5'd22);
    wait_data_in(8'd174);
    wait_rtt(8'd171);

    @(negedge clk);
    rst_n = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++)
      if (open[t]) begin
        open[t] = 1'b0;
        ends[t] = ends[t] + 1;
      end
    foreach (die_hold[d]) die_hold[d] = 1'b0;
    hold_egress = 1'b0;
    repeat (3) @(negedge clk);
    check(!tag_out_valid && die_cmd_valid == '0 && inflight == 0 && expect_data == '0,
          "outputs active during reset");
    rst_n = 1'b1;
    released = cycle;
    run_read(8'd170, 5'd28, 5'd5, 5'd21);
    check(cycle - released > NUM_TAGS, $sformatf("a submit was taken %0d cycles after reset", cycle - released));
    expect_end(8'd170, ST_SUCCESS, die_crc[170]);
    wait_end(8'd170);
    run_program(8'd171, 5'd28, 5'd6, 5'd22, 32'h1710_0000);
    expect_end(8'd171, ST_SUCCESS, 32'h1710_0000);
    wait_end(8'd171);
  endtask

  // ABORT TASK swept over cycle offsets around a die done. Whichever event
  // the selector takes first decides, and the answer must agree with the end.
  task automatic test_abort_sweep();
    int won = 0;
    int lost_race = 0;
    $display("abort swept around die done");
    for (int offset = -5; offset < 6; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        automatic tag_t t = 8'(180 + kind);
        automatic logic [4:0] die = 5'(24 + kind);
        die_hold[die] = 1'b1;
        if (kind == 0) run_read(t, 5'd30, 5'(kind), die);
        else if (kind == 1) run_program(t, 5'd30, 5'(kind), die, 32'h1800_0000 + offset);
        else begin
          open_tag(t, 5'd30, 5'(kind), OP_ERASE, {3'b000, die});
          grant_slot(5'd30, 5'(kind), t);
        end
        wait_started(t);
        die_left[die] = 0;
        @(negedge clk);
        if (offset < 0) begin
          release_die(die);
          repeat (-offset) @(negedge clk);
        end
        tm_answered = 1'b0;
        fork
          abort_task(5'd30, t, -1);
        join_none
        repeat (offset) @(negedge clk);
        release_die(die);
        wait (tm_answered);
        wait_end(t);
        if (tm_answer == TMR_FUNCTION_COMPLETE) begin
          won++;
          check(rec_status[t] == ST_ABORTED && !rec_data_in[t],
                $sformatf("offset %0d: FUNCTION COMPLETE but tag %0d ended with %0h", offset, t, rec_status[t]));
        end else begin
          lost_race++;
          check(tm_answer == TMR_ALREADY_COMPLETE && rec_status[t] == ST_SUCCESS && (kind != 0 || rec_data_in[t]),
                $sformatf("offset %0d: answer %0h and tag %0d ended with %0h", offset, tm_answer, t, rec_status[t]));
          check(tm_answer_cycle > end_cycle[t], $sformatf("offset %0d kind %0d: ALREADY COMPLETE at %0d, post_done at %0d", offset, kind, tm_answer_cycle, end_cycle[t]));
        end
      end
    check(won > 0 && lost_race > 0, $sformatf("the sweep never changed the winner (%0d won, %0d lost)", won, lost_race));
    $display("  abort won %0d times, completion won %0d times", won, lost_race);
  endtask

  // the message model's counterexamples, at the tag engine's ports (tests/cases/murphi_*.txt)

  // an aborted tag queued behind a running command posts only at its pop
  task automatic murphi_queued_abort();
    $display("murphi_queued_abort");
    die_hold[0] = 1'b1;
    run_read(8'd1, 5'd0, 5'd8, 5'd0);
    run_read(8'd0, 5'd0, 5'd9, 5'd0);
    wait_started(8'd1);
    expect_end(8'd0, ST_ABORTED, 0);
    abort_task(5'd0, 8'd0, TMR_FUNCTION_COMPLETE);
    settle(40);
    check(!rec_posted[0], "tag 0 posted while die 0 was busy");
    expect_end(8'd1, ST_SUCCESS, die_crc[1]);
    release_die(5'd0);
    wait_end(8'd1);
    wait_end(8'd0);
    check(!rec_started[0], "the aborted tag 0 started on die 0");
    run_read(8'd0, 5'd1, 5'd8, 5'd1);
    expect_end(8'd0, ST_SUCCESS, die_crc[0]);
    wait_end(8'd0);
    check(die_log[1][$] == 8'd0, "the reused tag 0 did not run on die 1");
  endtask

  // ABORT TASK SET finds a PROGRAM waiting for its page and a READ on the
  // queue of an idle die, held there because its channel port is full
  task automatic murphi_queued_abort_set();
    $display("murphi_queued_abort_set");
    hold_channel[0] = 1'b1;
    open_tag(8'd1, 5'd0, 5'd10, OP_PROGRAM, 8'h01);
    grant_slot(5'd0, 5'd10, 8'd1);
    run_read(8'd2, 5'd0, 5'd11, 5'd8);
    run_read(8'd0, 5'd0, 5'd12, 5'd0);
    wait_rtt(8'd1);
    settle(20);
    check(!rec_started[0], "tag 0 left its die queue while the channel port was full");
    expect_end(8'd1, ST_ABORTED, 0);
    expect_end(8'd0, ST_ABORTED, 0);
    expect_end(8'd2, ST_ABORTED, 0);
    task_management(TMF_ABORT_TASK_SET, 5'd0, 8'd0, TMR_FUNCTION_COMPLETE);
    settle(40);
    check(rec_posted[1] && !rec_posted[0], "the walk posted a queued tag, or not the waiting PROGRAM");
    hold_channel[0] = 1'b0;
    wait_end(8'd0);
    wait_end(8'd1);
    wait_end(8'd2);
    check(!rec_started[0], "the aborted queued tag 0 started on its die");
  endtask

  // ABORT TASK SET ends two commands never fetched, whose later grants of
  // the stale slots are dropped
  task automatic murphi_sq_head_after_abort();
    $display("murphi_sq_head_after_abort");
    open_tag(8'd1, 5'd0, 5'd16, OP_READ, 8'h00);
    open_tag(8'd0, 5'd0, 5'd17, OP_PROGRAM, 8'h00);
    expect_end(8'd1, ST_ABORTED, 0);
    expect_end(8'd0, ST_ABORTED, 0);
    task_management(TMF_ABORT_TASK_SET, 5'd0, 8'd0, TMR_FUNCTION_COMPLETE);
    wait_end(8'd1);
    wait_end(8'd0);
    open_tag(8'd1, 5'd0, 5'd18, OP_READ, 8'h01);
    grant_slot(5'd0, 5'd16, 8'd1);
    grant_slot(5'd0, 5'd17, 8'd0);
    settle(40);
    check(!rec_started[1] && !rec_rtt[0], "a stale slot's grant reached a die or sent READY TO TRANSFER");
    expect_end(8'd1, ST_SUCCESS, die_crc[1]);
    grant_slot(5'd0, 5'd18, 8'd1);
    wait_end(8'd1);
  endtask

  // a READ whose DATA IN went to the link before the loss keeps its status
  task automatic murphi_read_data_lost_at_relink();
    $display("murphi_read_data_lost_at_relink");
    open_tag(8'd1, 5'd0, 5'd20, OP_PROGRAM, 8'h01);
    grant_slot(5'd0, 5'd20, 8'd1);
    wait_rtt(8'd1);
    hold_posts = 1'b1;
    run_read(8'd0, 5'd0, 5'd21, 5'd1);
    wait_posted(8'd0);
    expect_end(8'd1, ST_ABORTED, 0);
    expect_end(8'd0, ST_SUCCESS, die_crc[0]);
    @(negedge clk);
    link_down = 1'b1;
    link_up   = 1'b0;
    link_is_down = 1'b1;
    @(negedge clk);
    link_down = 1'b0;
    settle(600);
    hold_posts = 1'b0;
    wait_end(8'd1);
    wait_end(8'd0);
    @(negedge clk);
    link_up = 1'b1;
    link_is_down = 1'b0;
    settle(10);
  endtask

  // grants offered back to back, each in the cycle after the last one's ready
  task automatic test_back_to_back();
    $display("grants back to back");
    for (int i = 0; i < 4; i++)
      open_tag(8'(200 + i), 5'd21, 5'(i), OP_READ, 8'(16 + i));
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      grant_valid = 1'b1;
      grant.qid   = 5'd21;
      grant.slot  = 5'(i);
      grant.tag   = 8'(200 + i);
      while (!grant_ready) @(negedge clk);
      rec_granted[200 + i] = 1'b1;
      @(negedge clk);
    end
    grant_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      wait_end(8'(200 + i));
      check(rec_started[200 + i], $sformatf("tag %0d ended without its die command", 200 + i));
    end
  endtask


  // A data event for a PROGRAM waiting for its page, offered on each cycle
  // from 12 before to 10 after link_down, with the tag's die idle and with it
  // busy. Whatever the order, the tag ends once with ABORTED, no list is
  // linked and no die command is issued while the link is down, and the tag
  // runs normally on the same die after the relink.
  bit   race_watch = 1'b0;
  bit   race_down_seen;
  int   race_down_cycle;
  int   race_taken_cycle;
  tag_t race_tag;
  logic [2:0] race_state_at_down;
  bit   plant_race_linked = 1'b0;
  bit   plant_race_early = 1'b0;

  always @(posedge clk) if (rst_n && race_watch) begin
    if (link_down) begin
      race_down_seen     = 1'b1;
      race_down_cycle    = cycle;
      race_state_at_down = dut.contexts[race_tag].state;
    end
    if (data_rx_valid && data_rx_ready && data_rx.tag == race_tag) race_taken_cycle = cycle;
    if (race_down_seen && link_is_down && cycle > race_down_cycle + 1 && dut.die_queues.linked != '0)
      fail($sformatf("die lists %08h linked while the link is down", dut.die_queues.linked));
    if (race_down_seen && link_is_down && cycle > race_down_cycle + 1 && dut.die_queues.issued &&
        dut.die_queues.issued_start)
      fail($sformatf("die command for tag %0d issued %0d cycles after link_down", dut.die_queues.issued_cmd.tag,
                     cycle - race_down_cycle));
  end

  function automatic string race_state_name(logic [2:0] state);
    case (state)
      3'd0: return "FREE";
      3'd1: return "SUBMITTED";
      3'd2: return "WAIT_DATA";
      3'd3: return "QUEUED";
      3'd4: return "ACTIVE";
      3'd5: return "EGRESS";
      3'd6: return "POSTING";
      default: return "unknown";
    endcase
  endfunction

  task automatic test_data_race();
    int ahead = 0;
    int level = 0;
    int behind = 0;
    int slot = 0;
    int first_offset = -20;
    int last_offset = plant_race_early ? -14 : 10;
    $display("data event around link_down");
    race_tag = 8'd90;
    for (int busy = 0; busy < 2; busy++)
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        int link_at = 24;
        int data_at = 24 + offset;
        bit data_on = 1'b0;
        bit data_ack = 1'b0;
        bit data_done = 1'b0;
        int taken;

        if (busy) begin
          die_hold[19] = 1'b1;
          open_tag(8'd91, 5'd23, 5'(slot++), OP_ERASE, 8'h13);
          grant_slot(5'd23, 5'(slot - 1), 8'd91);
          wait_started(8'd91);
          expect_end(8'd91, ST_ABORTED, 0);
        end
        open_tag(8'd90, 5'd23, 5'(slot), OP_PROGRAM, 8'h13, 24'(offset + 64));
        grant_slot(5'd23, 5'(slot), 8'd90);
        slot++;
        wait_rtt(8'd90);
        expect_end(8'd90, ST_ABORTED, 0);

        // link_down and the data event, each from its own negative edge
        race_down_seen = 1'b0;
        race_taken_cycle = -1;
        race_watch = 1'b1;
        for (int c = 0; !data_done || c <= link_at + 6; c++) begin
          @(negedge clk);
          if (c == link_at) begin
            link_down    = 1'b1;
            link_up      = 1'b0;
            link_is_down = 1'b1;
          end
          if (c == link_at + 1) link_down = 1'b0;
          // the planted run links die 19 for one cycle on the cleared lists, once
          if (plant_race_linked && busy == 0 && offset == first_offset && c == link_at + 4)
            force dut.die_queues.linked[19] = 1'b1;
          if (plant_race_linked && busy == 0 && offset == first_offset && c == link_at + 5)
            release dut.die_queues.linked[19];
          if (data_on && data_ack) begin
            data_rx_valid = 1'b0;
            data_on       = 1'b0;
            data_done     = 1'b1;
          end else if (data_on && data_rx_ready) begin
            data_ack = 1'b1;
          end
          if (c == data_at) begin
            data_rx_valid = 1'b1;
            data_rx.qid   = 5'd23;
            data_rx.tag   = 8'd90;
            data_rx.good  = 1'b1;
            data_rx.crc   = 32'h9090_0000 + offset;
            data_on       = 1'b1;
            if (expect_data[90]) rec_crc[90] = data_rx.crc;
          end
          if (c > 400) begin
            fail($sformatf("offset %0d: the data event was not taken", offset));
            data_rx_valid = 1'b0;
            break;
          end
        end

        settle(4);
        `WAIT_UNTIL(!link_walk_busy, "the link-loss walk")
        wait_end(8'd90);
        taken = race_taken_cycle - race_down_cycle;
        if (taken < 0) ahead++;
        else if (taken == 0) level++;
        else behind++;
        $display("  die %s, data offered at %0d, taken at %0d cycles from link_down, tag 90 %s at link_down",
                 busy ? "busy" : "idle", offset, taken, race_state_name(race_state_at_down));
        check(rec_status[90] == ST_ABORTED, $sformatf("offset %0d: tag 90 ended with %0h", offset, rec_status[90]));
        check(!expect_data[90], $sformatf("offset %0d: expect_data still set for tag 90", offset));

        @(negedge clk);
        link_up      = 1'b1;
        link_is_down = 1'b0;
        race_watch   = 1'b0;
        settle(10);
        if (busy) begin
          release_die(5'd19);
          wait_end(8'd91);
        end

        // the tag and die after the relink
        run_program(8'd90, 5'd23, 5'(slot), 5'd19, 32'h9191_0000 + offset);
        slot++;
        expect_end(8'd90, ST_SUCCESS, 32'h9191_0000 + offset);
        wait_end(8'd90);
        check(rec_started[90] && die_log[19][$] == 8'd90, $sformatf("offset %0d: tag 90 did not run on die 19 after the relink", offset));
      end
    $display("  data event taken before link_down %0d times, in its cycle %0d, after it %0d", ahead, level, behind);
    check(ahead > 0, "no data event was taken before link_down");
    check(level > 0, "no data event was taken in the cycle of link_down");
    check(behind > 0, "no data event was taken after link_down");
  endtask

  task automatic run_tests();
    plant_race_linked = $test$plusargs("plant_race_linked");
    plant_race_early = $test$plusargs("plant_race_early");
    if ($test$plusargs("only_data_race")) begin
      test_data_race();
      return;
    end
    test_status_mapping();
    test_invalid_command();
    test_refused_then_grant();
    test_abort_stages();
    test_abort_queued_reuse();
    test_abort_same_cycle();
    test_abort_sweep();
    murphi_queued_abort();
    murphi_queued_abort_set();
    murphi_sq_head_after_abort();
    murphi_read_data_lost_at_relink();
    test_programs_one_die();
    test_abort_task_set();
    test_link_down();
    test_link_down_twice();
    test_data_race();
    test_stale_die_done();
    test_core_reset();
    wait_quiet();
    test_back_to_back();
    test_random(20000);
  endtask
