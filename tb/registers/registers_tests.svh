  // common steps

  task automatic wait_boot_done(output longint done, input int limit = 3_000_000);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      read(BOOT_STATUS, status);
      if (!status[8]) break;
      if (cycle - start > limit) begin
        fail("BOOT STATUS bit 8 stayed set");
        break;
      end
    end
    done = cycle;
  endtask

  task automatic start_image(int which);
    longint done;
    power_up(which);
    wait_boot_done(done);
  endtask

  function automatic bytes_t random_bytes(int length);
    bytes_t data;
    repeat (length) data.push_back(8'($urandom));
    return data;
  endfunction

  function automatic bit covers(int index, int word);
    return flash.instructions[index].opcode == FLASH_READ && !flash.instructions[index].cut
           && flash.instructions[index].address <= 24'(word)
           && int'(flash.instructions[index].address) + flash.instructions[index].bytes >= word + 4;
  endfunction

  function automatic int find_read(int word, int from);
    for (int i = from; i < flash.instructions.size(); i++)
      if (covers(i, word)) return i;
    return -1;
  endfunction

  task automatic expect_no_instruction(int first, string what);
    sync();
    if (flash.instructions.size() != first) begin
      fail($sformatf("%s sent %0d flash instructions", what, flash.instructions.size() - first));
      show_instructions(first);
    end
  endtask

  // write enable, the instruction, then status reads to the end
  task automatic expect_write_sequence(int first, logic [7:0] code, int address, int bytes, string what);
    int n;
    bit good;
    sync();
    n = flash.instructions.size() - first;
    good = n >= 3;
    if (good) begin
      good = flash.instructions[first].opcode == FLASH_WRITE_ENABLE
             && flash.instructions[first + 1].opcode == code
             && flash.instructions[first + 1].address == 24'(address)
             && flash.instructions[first + 1].bytes == bytes;
      for (int i = first + 2; i < flash.instructions.size(); i++)
        good &= flash.instructions[i].opcode == FLASH_READ_STATUS && flash.instructions[i].bytes >= 1;
    end
    if (!good) begin
      fail($sformatf("%s: expected 0x06, 0x%02x at 0x%06x with %0d bytes, then 0x05 until ready", what, code,
                     address, bytes));
      show_instructions(first);
    end
  endtask

  // status polls about once a microsecond
  function automatic void expect_poll_rate(int first, string what);
    realtime previous = -1.0;
    for (int i = first; i < flash.instructions.size(); i++) begin
      if (flash.instructions[i].opcode != FLASH_READ_STATUS) continue;
      if (previous >= 0.0 && (flash.instructions[i].start - previous < 500.0
                              || flash.instructions[i].start - previous > 2_000.0)) begin
        fail($sformatf("%s: status polls %0.1f ns apart", what, flash.instructions[i].start - previous));
        return;
      end
      previous = flash.instructions[i].start;
    end
  endfunction

  function automatic int changed_bytes(int low, int high);
    int changed = 0;
    foreach (snapshot[i])
      if ((i < low || i >= high) && snapshot[i] !== flash.memory[i]) begin
        if (changed < 4)
          fail($sformatf("flash byte 0x%06x changed from 0x%02x to 0x%02x", i, snapshot[i], flash.memory[i]));
        changed++;
      end
    return changed;
  endfunction

  task automatic pulse_input(ref logic signal, input int cycles = 1);
    sync();
    @(negedge clk) signal = 1'b1;
    repeat (cycles) @(negedge clk);
    signal = 1'b0;
  endtask

  // flash_model: the model alone, driven from the testbench pins

  task automatic tb_byte(logic [7:0] out, output logic [7:0] in);
    for (int b = 7; b >= 0; b--) begin
      tb_mosi = out[b];
      #(25.0) tb_clk = 1'b1;
      #(12.5) in[b] = flash_miso;
      #(12.5) tb_clk = 1'b0;
    end
  endtask

  task automatic tb_instruction(logic [7:0] out [$], int read_bytes, output logic [7:0] in [$]);
    logic [7:0] b;
    in.delete();
    tb_cs_n = 1'b0;
    foreach (out[i]) tb_byte(out[i], b);
    repeat (read_bytes) begin
      tb_byte(8'h00, b);
      in.push_back(b);
    end
    #(25.0) tb_cs_n = 1'b1;
    #(200.0);
  endtask

  task automatic test_flash_model();
    logic [7:0] in [$];
    logic [7:0] data [$];
    int errors_before;

    active = TESTBENCH;
    #(1_000.0);

    // erased part reads all ones
    tb_instruction('{FLASH_READ, 8'h00, 8'h12, 8'h00}, 8, in);
    foreach (in[i]) check(in[i] == 8'hFF, "erased flash does not read 0xFF");

    // page program wraps inside its page
    data = random_bytes(32);
    tb_instruction('{FLASH_WRITE_ENABLE}, 0, in);
    tb_instruction('{FLASH_READ_STATUS}, 2, in);
    check(in[0] == 8'h02 && in[1] == 8'h02, $sformatf("status 0x%02x after WRITE ENABLE", in[0]));
    begin
      logic [7:0] instruction [$] = '{FLASH_PAGE_PROGRAM, 8'h00, 8'h12, 8'hF0};
      foreach (data[i]) instruction.push_back(data[i]);
      tb_instruction(instruction, 0, in);
    end
    tb_instruction('{FLASH_READ_STATUS}, 1, in);
    check(in[0] == 8'h03, $sformatf("status 0x%02x while programming", in[0]));
    #(flash.program_time);
    tb_instruction('{FLASH_READ_STATUS}, 1, in);
    check(in[0] == 8'h00, $sformatf("status 0x%02x after programming", in[0]));
    for (int i = 0; i < 16; i++) begin
      check(flash.memory['h12F0 + i] == data[i], "page program did not write the end of the page");
      check(flash.memory['h1200 + i] == data[16 + i], "page program did not wrap to the start of the page");
    end
    check(flash.memory['h1300] == 8'hFF && flash.memory['h1210] == 8'hFF, "page program wrote outside its bytes");

    // read runs on across pages
    tb_instruction('{FLASH_READ, 8'h00, 8'h12, 8'hF8}, 24, in);
    for (int i = 0; i < 8; i++) check(in[i] == data[8 + i], "read returned the wrong bytes");
    for (int i = 8; i < 24; i++) check(in[i] == 8'hFF, "read did not run on into the next page");

    // sector erase
    tb_instruction('{FLASH_WRITE_ENABLE}, 0, in);
    tb_instruction('{FLASH_SECTOR_ERASE, 8'h00, 8'h34, 8'h56}, 0, in);
    tb_instruction('{FLASH_READ_STATUS}, 1, in);
    check(in[0] == 8'h03, "status not busy while erasing");
    #(flash.erase_time);
    tb_instruction('{FLASH_READ_STATUS}, 1, in);
    check(in[0] == 8'h00, "status busy after erasing");
    for (int i = 0; i < 32; i++) check(flash.memory['h12F0 + i % 16] == 8'hFF, "sector erase left data");

    // instructions the part would ignore, and one the port must never send
    $display("note: the model must report the next four instructions");
    errors_before = flash.errors;
    tb_instruction('{FLASH_PAGE_PROGRAM, 8'h00, 8'h00, 8'h00, 8'h00}, 0, in);
    check(flash.errors == errors_before + 1, "PAGE PROGRAM without WRITE ENABLE was not reported");
    check(flash.memory[0] == 8'hFF, "PAGE PROGRAM without WRITE ENABLE changed the flash");
    tb_instruction('{8'hC7}, 0, in);
    check(flash.errors == errors_before + 2, "CHIP ERASE 0xC7 was not reported");
    tb_instruction('{8'h01, 8'h00}, 0, in);
    check(flash.errors == errors_before + 3, "WRITE STATUS 0x01 was not reported");
    tb_instruction('{8'h9F}, 3, in);
    check(flash.errors == errors_before + 4, "READ ID 0x9F was not reported");

    // a planted run keeps the model's errors, so it must fail
    if (!plant) flash.errors = errors_before;
  endtask

  // reset_values

  task automatic check_common_reset_values();
    expect_read(ID, plant ? 32'h544D_5256 : 32'h544D_5255);
    expect_read(VERSION, 32'h0001_0000);
    expect_read(SCRATCH, 32'h0);
    expect_read(WINDOW, 32'd128);
    check(window[in_use()] == 9'd128, "window output is not 128 after reset");
    expect_read(INFLIGHT, 32'h0);
    expect_read(LINK_STATUS, 32'h0);
    for (int i = 0; i < 6; i++) expect_read(LINK_COUNTERS + 16'(4 * i), 32'h0);
    expect_read(RESET_EVENTS, 32'h1);
    expect_read(DOMAIN_RESET, 32'h0, DENIED);
    expect_read(STALE_EVENTS, 32'h0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expect_read(WEIGHTS + 16'(4 * q), 32'h0);
      check(weight[in_use()][q] == 8'h0, $sformatf("weight output %0d is not 0 after reset", q));
      expect_read(GRANTS + 16'(4 * q), 32'h0);
    end
    for (int t = 0; t < 6; t++) expect_read(FRAMES_RECEIVED + 16'(4 * t), 32'h0);
    for (int t = 0; t < 7; t++) expect_read(FRAMES_SENT + 16'(4 * t), 32'h0);
    for (int r = 0; r < 7; r++) expect_read(REJECTS + 16'(4 * r), 32'h0);
    expect_read(FLASH_COMMAND, 32'h0, DENIED);
    expect_read(FLASH_DATA, 32'h0);
    expect_read(FLASH_STATUS, 32'h0);
    expect_read(FLASH_CRC, 32'hFFFF_FFFF);
    expect_read(RELOAD, 32'h0, DENIED);
    expect_read(GUARD_LIMIT, 32'h0040_0000);
    expect_read(BOOT_CONFIRM, 32'h0, DENIED);
    sync();
    check(!nand_domain_reset[in_use()] && !sdram_domain_reset[in_use()], "a domain reset output is set after reset");
    check(reload_n[in_use()], "cfg_reload_n is low after reset");
    check(flash_cs_n, "the flash is selected while idle");
  endtask

  task automatic test_reset_values();
    int first;
    logic [31:0] status;

    check_port_rule = 1'b1;
    start_image(GOLDEN);
    check_common_reset_values();
    expect_read(BOOT_STATUS, 32'h0);

    // a core_clk reset alone also shows the flash registers' own reset values
    first = flash.instructions.size();
    core_reset();
    wait_cycles(2);
    check_common_reset_values();
    expect_read(FLASH_ADDRESS, 32'h0);
    expect_read(FLASH_LENGTH, 32'd256);
    expect_read(BOOT_STATUS, 32'h0);
    expect_no_instruction(first, "a core_clk reset after the boot check");

    // the update image differs in BOOT STATUS bit 0
    flash.poke_word(CONFIRMED_WORD, 32'h0);
    start_image(UPDATE);
    check_common_reset_values();
    read(BOOT_STATUS, status);
    check((status & 32'h301) == 32'h201, $sformatf("update image BOOT STATUS 0x%08x, expected bit 0 and bit 9", status));
  endtask

  // access_types: what each kind of register answers

  task automatic test_access_types();
    logic [15:0] unknown [] = '{16'h000C, 16'h001C, 16'h0044, 16'h0048, 16'h00FC, 16'h0180, 16'h01FC,
                                16'h0280, 16'h02FC, 16'h0318, 16'h031C, 16'h033C, 16'h035C, 16'h03FC,
                                16'h0428, 16'h0500, 16'h1000, 16'hFFFC, 16'h0002, 16'h0402};
    logic [15:0] read_only [$];
    logic [31:0] values [$];

    start_image(GOLDEN);
    stall_responses = 1'b1;

    // read-write registers answer with what they hold afterwards
    expect_write(SCRATCH, 32'hA5A5_5A5A, 32'hA5A5_5A5A);
    expect_read(SCRATCH, 32'hA5A5_5A5A);
    expect_write(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    expect_write(SCRATCH, 32'h0, 32'h0);
    expect_write(WINDOW, 32'd64, 32'd64);
    expect_read(WINDOW, 32'd64);
    expect_write(WEIGHTS + 16'h0C, 32'hFFFF_FF5A, 32'h5A);
    expect_read(WEIGHTS + 16'h0C, 32'h5A);
    expect_write(FLASH_ADDRESS, 32'hFFAB_CDEF, 32'h00AB_CDEF);
    expect_read(FLASH_ADDRESS, 32'h00AB_CDEF);
    expect_write(FLASH_LENGTH, 32'd100, 32'd100);
    expect_read(FLASH_LENGTH, 32'd100);
    expect_write(FLASH_CRC, 32'h1234_5678, 32'hFFFF_FFFF);
    expect_write(RESET_EVENTS, 32'h0, 32'h1);
    expect_write(RESET_EVENTS, 32'h1, 32'h0);

    // read-only registers refuse writes and answer with their unchanged value
    inflight = 9'h123;
    link_up = 1'b1;
    foreach (link_counter[i]) link_counter[i] = 32'h1000_0000 + 32'(i);
    foreach (grant_count[q]) grant_count[q] = 32'h2000_0000 + 32'(q);
    for (int t = 0; t < 6; t++) front_status.received[t] = 32'h3000_0000 + 32'(t);
    for (int t = 0; t < 7; t++) front_status.sent[t] = 32'h4000_0000 + 32'(t);
    for (int r = 0; r < 7; r++) front_status.rejected[r] = 32'h5000_0000 + 32'(r);
    pulse_input(stale_event);
    pulse_input(stale_event);
    wait_cycles(4);
    read_only = '{ID, VERSION, INFLIGHT, LINK_STATUS, STALE_EVENTS, FLASH_STATUS, GUARD_LIMIT, BOOT_STATUS};
    values = '{32'h544D_5255, 32'h0001_0000, 32'h123, 32'h1, 32'h2, 32'h0, 32'h0040_0000, 32'h0};
    for (int i = 0; i < 6; i++) begin
      read_only.push_back(LINK_COUNTERS + 16'(4 * i));
      values.push_back(link_counter[i]);
    end
    for (int q = 0; q < NUM_QUEUES; q += 7) begin
      read_only.push_back(GRANTS + 16'(4 * q));
      values.push_back(grant_count[q]);
    end
    read_only.push_back(FRAMES_RECEIVED + 16'h14);
    values.push_back(front_status.received[5]);
    read_only.push_back(FRAMES_SENT + 16'h18);
    values.push_back(front_status.sent[6]);
    read_only.push_back(REJECTS + 16'h18);
    values.push_back(front_status.rejected[6]);
    foreach (read_only[i]) begin
      expect_write(read_only[i], ~values[i], values[i], DENIED);
      expect_read(read_only[i], values[i]);
    end

    // write-only registers refuse reads with 0
    expect_read(FLASH_COMMAND, 32'h0, DENIED);
    expect_read(DOMAIN_RESET, 32'h0, DENIED);
    expect_read(RELOAD, 32'h0, DENIED);
    expect_read(BOOT_CONFIRM, 32'h0, DENIED);

    // addresses not in the map
    foreach (unknown[i]) begin
      expect_read(unknown[i], 32'h0, NO_REGISTER);
      expect_write_status(unknown[i], 32'hDEAD_BEEF, NO_REGISTER);
    end
    expect_read(SCRATCH, 32'h0);
    expect_read(WINDOW, 32'd64);
    expect_read(WEIGHTS + 16'h0C, 32'h5A);
    expect_read(FLASH_ADDRESS, 32'h00AB_CDEF);
    sync();
    check(nand_pulses.size() == 0 && sdram_pulses.size() == 0 && reload_pulses.size() == 0,
          $sformatf("accesses to unknown addresses gave %0d nand_clk, %0d sdram_clk and %0d reload pulses",
                    nand_pulses.size(), sdram_pulses.size(), reload_pulses.size()));
  endtask

  // back_to_back: requests offered without a gap are answered once each, in order

  task automatic test_back_to_back();
    int ids [$];
    answer_t answer;

    start_image(GOLDEN);
    for (int round = 0; round < 2; round++) begin
      stall_responses = round == 1;
      ids.delete();
      for (int i = 0; i < 8; i++) begin
        int id;
        post(1'b1, SCRATCH, 32'(i * 16 + round), id);
        ids.push_back(id);
        post(1'b0, SCRATCH, 32'h0, id);
        ids.push_back(id);
        post(1'b0, ID, 32'h0, id);
        ids.push_back(id);
      end
      for (int i = 0; i < 8; i++) begin
        wait_answer(ids[3 * i], answer);
        check(answer.status == DONE && answer.value == 32'(i * 16 + round), "a write in a burst was answered wrongly");
        wait_answer(ids[3 * i + 1], answer);
        check(answer.status == DONE && answer.value == 32'(i * 16 + round), "a read in a burst did not see the write before it");
        wait_answer(ids[3 * i + 2], answer);
        check(answer.status == DONE && answer.value == 32'h544D_5255, "an ID read in a burst was answered wrongly");
      end
    end
    check(pending.size() == 0 && taken.size() == 0, "accesses left unanswered");
  endtask

  // window

  task automatic test_window();
    logic [31:0] written [] = '{32'd1, 32'd255, 32'd256, 32'd128, 32'd0, 32'd257, 32'd300, 32'd511,
                                32'h200, 32'h400, 32'hFFFF_FFFF, 32'd2};
    logic [31:0] taken_as [] = '{32'd1, 32'd255, 32'd256, 32'd128, 32'd256, 32'd256, 32'd256, 32'd256,
                                 32'd256, 32'd256, 32'd256, 32'd2};
    answer_t answer;

    // The map leaves open whether the register reads back 256 or the bits
    // written, so either is accepted. The arbiter's window must be 256.
    start_image(GOLDEN);
    foreach (written[i]) begin
      logic [31:0] held = written[i] & 32'h1FF;
      access(1'b1, WINDOW, written[i], answer);
      check(answer.status == DONE && (answer.value == taken_as[i] || answer.value == held),
            $sformatf("WINDOW write of %0d answered 0x%02x %0d, expected %0d", written[i], answer.status,
                      answer.value, taken_as[i]));
      if (answer.value != taken_as[i]) $display("note: WINDOW holds %0d after a write of %0d", answer.value, written[i]);
      check(answer.window == 9'(taken_as[i]),
            $sformatf("window output %0d when the write of %0d was answered, expected %0d", answer.window,
                      written[i], taken_as[i]));
      expect_read(WINDOW, answer.value);
      sync();
      check(window[in_use()] == 9'(taken_as[i]), "window output changed after the answer");
    end
  endtask

  // weights of all 32 queues

  task automatic test_weights();
    answer_t answer;
    logic [7:0] value [NUM_QUEUES];

    start_image(GOLDEN);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      value[q] = 8'(q * 53 + 7);
      access(1'b1, WEIGHTS + 16'(4 * q), {24'hABCD_E0 | 24'(q), value[q]}, answer);
      check(answer.status == DONE && answer.value == {24'h0, value[q]},
            $sformatf("WEIGHT %0d write answered 0x%02x 0x%08x", q, answer.status, answer.value));
      check(answer.weight == value[q], $sformatf("weight output %0d not updated when the write was answered", q));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expect_read(WEIGHTS + 16'(4 * q), {24'h0, value[q]});
      check(weight[in_use()][q] == value[q], $sformatf("weight output %0d is 0x%02x, expected 0x%02x", q, weight[in_use()][q], value[q]));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expect_write(WEIGHTS + 16'(4 * q), 32'hFF, 32'hFF);
      sync();
      for (int other = 0; other < NUM_QUEUES; other++)
        check(weight[in_use()][other] == (other <= q ? 8'hFF : value[other]),
              $sformatf("writing weight %0d changed weight %0d", q, other));
    end
    for (int q = 0; q < NUM_QUEUES; q++) expect_write(WEIGHTS + 16'(4 * q), 32'h0, 32'h0);
    sync();
    for (int q = 0; q < NUM_QUEUES; q++) check(weight[in_use()][q] == 8'h0, "weight output not cleared");
  endtask

  // counters read their inputs

  task automatic test_counters();
    start_image(GOLDEN);
    for (int round = 0; round < 3; round++) begin
      sync();
      @(negedge clk);
      inflight = 9'($urandom);
      link_up = round[0];
      foreach (link_counter[i]) link_counter[i] = $urandom;
      foreach (grant_count[q]) grant_count[q] = $urandom;
      front_status = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom};
      if (round == 2) begin
        inflight = 9'h100;
        foreach (grant_count[q]) grant_count[q] = 32'hFFFF_FFFF - 32'(q);
      end
      wait_cycles(3);
      expect_read(INFLIGHT, {23'h0, inflight});
      expect_read(LINK_STATUS, {31'h0, link_up});
      for (int i = 0; i < 6; i++) expect_read(LINK_COUNTERS + 16'(4 * i), link_counter[i]);
      for (int q = 0; q < NUM_QUEUES; q++) expect_read(GRANTS + 16'(4 * q), grant_count[q]);
      for (int t = 0; t < 6; t++) expect_read(FRAMES_RECEIVED + 16'(4 * t), front_status.received[t]);
      for (int t = 0; t < 7; t++) expect_read(FRAMES_SENT + 16'(4 * t), front_status.sent[t]);
      for (int r = 0; r < 7; r++) expect_read(REJECTS + 16'(4 * r), front_status.rejected[r]);
      expect_write(GRANTS + 16'h40, 32'h0, grant_count[16], DENIED);
      expect_write(FRAMES_SENT, 32'h0, front_status.sent[0], DENIED);
      expect_write(LINK_COUNTERS + 16'h14, 32'h0, link_counter[5], DENIED);
    end
  endtask

  // reset_events: write 1 to clear, each source, and a set in the cycle of a clear

  task automatic test_reset_events();
    answer_t answer;
    longint seen;
    int effect;

    start_image(GOLDEN);
    expect_read(RESET_EVENTS, 32'h1);
    expect_write(RESET_EVENTS, 32'h0, 32'h1);
    expect_write(RESET_EVENTS, 32'hFFFF_FFF0, 32'h1);
    expect_write(RESET_EVENTS, 32'h1, 32'h0);

    pulse_input(link_down);
    wait_cycles(3);
    expect_read(RESET_EVENTS, 32'h2);
    expect_write(RESET_EVENTS, 32'h2, 32'h0);
    pulse_input(nand_reset_seen);
    wait_cycles(3);
    expect_read(RESET_EVENTS, 32'h4);
    expect_write(RESET_EVENTS, 32'h4, 32'h0);
    pulse_input(sdram_reset_seen);
    wait_cycles(3);
    expect_read(RESET_EVENTS, 32'h8);
    expect_write(RESET_EVENTS, 32'h8, 32'h0);

    pulse_input(link_down);
    pulse_input(nand_reset_seen);
    pulse_input(sdram_reset_seen);
    wait_cycles(3);
    expect_read(RESET_EVENTS, 32'hE);
    expect_write(RESET_EVENTS, 32'h4, 32'hA);
    expect_write(RESET_EVENTS, 32'h1, 32'hA);
    expect_write(RESET_EVENTS, 32'hFFFF_FFFF, 32'h0);

    // every core_clk reset sets bit 0 and clears the others
    pulse_input(link_down);
    pulse_input(sdram_reset_seen);
    core_reset();
    wait_cycles(2);
    expect_read(RESET_EVENTS, 32'h1);
    expect_write(RESET_EVENTS, 32'h1, 32'h0);

    // the edge at which a write takes effect, seen on a weight output
    seen = -1;
    fork
      begin
        while (weight[in_use()][5] !== 8'h33) @(posedge clk);
        seen = cycle;
      end
    join_none
    access(1'b1, WEIGHTS + 16'h14, 32'h33, answer);
    while (seen < 0) @(posedge clk);
    effect = int'(seen - 1 - answer.taken);
    $display("note: a write takes effect %0d edges after the request is taken, answered after %0d",
             effect, answer.answered - answer.taken);
    check(answer.answered - answer.taken <= 4, "a write took more than 4 cycles to be answered");

    // link_down sampled at each edge around the clear
    for (int offset = 1; offset <= effect + 3; offset++) begin
      int id;
      logic [31:0] value;
      pulse_input(link_down);
      wait_cycles(3);
      expect_read(RESET_EVENTS, 32'h2);
      post(1'b1, RESET_EVENTS, 32'h2, id);
      while (last_taken_id != id) @(negedge clk);
      while (cycle < last_taken_cycle + offset) @(negedge clk);
      link_down = 1'b1;
      @(negedge clk) link_down = 1'b0;
      wait_answer(id, answer);
      wait_cycles(3);
      read(RESET_EVENTS, value);
      $display("note: link_down at taken + %0d: RESET EVENTS 0x%0x afterwards", offset, value);
      if (offset >= effect)
        check(value == 32'h2, $sformatf("link_down sampled %0d edges after the clear was taken was lost", offset));
      expect_write(RESET_EVENTS, 32'h2, 32'h0);
    end
  endtask

  // domain_reset

  task automatic test_domain_reset();
    logic [31:0] refused [] = '{32'h5253_0003, 32'h5253_0000, 32'h5253_0004, 32'h5253_0101, 32'h5254_0001,
                                32'h5252_0001, 32'h0000_0001, 32'h0000_0002, 32'hFFFF_FFFF, 32'hFFFF_0001};
    answer_t answer;
    answer_t second;

    start_image(GOLDEN);
    expect_read(DOMAIN_RESET, 32'h0, DENIED);

    access(1'b1, DOMAIN_RESET, NAND_RESET_KEY, answer);
    check(answer.status == DONE && answer.value == 32'h0, "the nand_clk key was not taken");
    wait_cycles(1_100);
    check(nand_pulses.size() == 1 && sdram_pulses.size() == 0, "the nand_clk key did not give one nand_domain_reset pulse alone");
    if (nand_pulses.size() == 1) begin
      check(nand_pulses[0].length == 1024, $sformatf("nand_domain_reset held for %0d cycles", nand_pulses[0].length));
      check(nand_pulses[0].start - answer.taken <= 5, "nand_domain_reset rose late");
    end

    access(1'b1, DOMAIN_RESET, SDRAM_RESET_KEY, answer);
    check(answer.status == DONE && answer.value == 32'h0, "the sdram_clk key was not taken");
    wait_cycles(1_100);
    check(nand_pulses.size() == 1 && sdram_pulses.size() == 1, "the sdram_clk key did not give one sdram_domain_reset pulse alone");
    if (sdram_pulses.size() == 1)
      check(sdram_pulses[0].length == 1024, $sformatf("sdram_domain_reset held for %0d cycles", sdram_pulses[0].length));

    foreach (refused[i]) expect_write(DOMAIN_RESET, refused[i], 32'h0, DENIED);
    wait_cycles(20);
    check(nand_pulses.size() == 1 && sdram_pulses.size() == 1 && nand_start < 0 && sdram_start < 0,
          "a refused DOMAIN RESET value reset a domain");

    // a second request while held restarts the count
    access(1'b1, DOMAIN_RESET, NAND_RESET_KEY, answer);
    wait_cycles(300);
    access(1'b1, DOMAIN_RESET, NAND_RESET_KEY, second);
    wait_cycles(1_100);
    check(nand_pulses.size() == 2, "a repeated request did not give one longer pulse");
    if (nand_pulses.size() == 2)
      check(nand_pulses[1].length == 1024 + second.taken - answer.taken,
            $sformatf("a repeated request held nand_domain_reset for %0d cycles, expected %0d", nand_pulses[1].length,
                      1024 + second.taken - answer.taken));

    // the two domains are held independently
    access(1'b1, DOMAIN_RESET, NAND_RESET_KEY, answer);
    wait_cycles(100);
    access(1'b1, DOMAIN_RESET, SDRAM_RESET_KEY, second);
    wait_cycles(1_200);
    check(nand_pulses.size() == 3 && sdram_pulses.size() == 2, "overlapping requests did not give one pulse each");
    if (nand_pulses.size() == 3 && sdram_pulses.size() == 2)
      check(nand_pulses[2].length == 1024 && sdram_pulses[1].length == 1024, "overlapping requests changed a pulse length");
  endtask

  // stale_events

  task automatic test_stale_events();
    start_image(GOLDEN);
    expect_read(STALE_EVENTS, 32'h0);
    repeat (5) begin
      pulse_input(stale_event);
      wait_cycles(3);
    end
    pulse_input(stale_event, 7);
    wait_cycles(3);
    expect_read(STALE_EVENTS, 32'd12);
    expect_write(STALE_EVENTS, 32'h0, 32'd12, DENIED);
    expect_read(STALE_EVENTS, 32'd12);

    // counted while a read of it is in progress
    sync();
    fork
      begin
        @(negedge clk) stale_event = 1'b1;
        repeat (20) @(negedge clk);
        stale_event = 1'b0;
      end
    join_none
    repeat (3) begin
      logic [31:0] value;
      read(STALE_EVENTS, value);
    end
    wait_cycles(25);
    expect_read(STALE_EVENTS, 32'd32);

    core_reset();
    wait_cycles(2);
    expect_read(STALE_EVENTS, 32'h0);
  endtask

  // flash_read of 1 to 256 bytes, the read buffer and the running CRC

  task automatic test_flash_read();
    logic [31:0] lengths [] = '{32'h0, 32'd257, 32'h3FF};
    logic [7:0] data [$];
    logic [31:0] crc;
    logic [31:0] status;

    start_image(GOLDEN);
    pattern('h10_0000, 'h2000, 5);
    expect_write(FLASH_CRC, 32'h0, 32'hFFFF_FFFF);
    crc = 32'hFFFF_FFFF;

    for (int n = 1; n <= 256; n++) begin
      int address = 'h10_0000 + (n * 37) % 'h1000;
      int first = flash.instructions.size();
      expect_write(FLASH_ADDRESS, 32'(address), 32'(address));
      expect_write(FLASH_LENGTH, 32'(n), 32'(n));
      flash_command(OP_FLASH_READ);

      // while busy: data and CRC refused, a command ignored
      if (n == 200) begin
        read(FLASH_STATUS, status);
        check(status[0], "FLASH STATUS not busy during a READ");
        expect_read(FLASH_DATA, 32'h0, DENIED);
        expect_write_status(FLASH_DATA, 32'h1234_5678, DENIED);
        expect_write_status(FLASH_CRC, 32'h0, DENIED);
        expect_write(FLASH_COMMAND, OP_FLASH_STATUS, 32'h0);
      end

      flash_wait_idle();
      wait_cycles(n == 200 ? 300 : 0);
      flash_drain(n, data);
      for (int i = 0; i < n; i++)
        if (data[i] !== flash.memory[address + i]) begin
          fail($sformatf("READ of %0d bytes at 0x%06x: byte %0d is 0x%02x, expected 0x%02x", n, address, i, data[i],
                         flash.memory[address + i]));
          break;
        end
      expect_read(FLASH_DATA, 32'h0);
      crc = crc32_bytes(crc, data);
      expect_read(FLASH_CRC, crc);
      if (flash.instructions.size() != first + 1 || flash.instructions[first].opcode != FLASH_READ
          || flash.instructions[first].address != 24'(address) || flash.instructions[first].bytes < n) begin
        fail($sformatf("READ of %0d bytes at 0x%06x: expected one 0x03 instruction", n, address));
        show_instructions(first);
      end
    end

    // a length of 0 or above 256 reads 256 bytes, whether it reads back as 256 or as written
    foreach (lengths[i]) begin
      answer_t answer;
      int first = flash.instructions.size();
      expect_write(FLASH_CRC, 32'h5555_5555, 32'hFFFF_FFFF);
      expect_write(FLASH_ADDRESS, 32'h10_0100, 32'h10_0100);
      access(1'b1, FLASH_LENGTH, lengths[i], answer);
      check(answer.status == DONE && (answer.value == 32'd256 || answer.value == (lengths[i] & 32'h1FF)),
            $sformatf("FLASH LENGTH write of 0x%0x answered 0x%02x 0x%0x", lengths[i], answer.status, answer.value));
      if (answer.value != 32'd256) $display("note: FLASH LENGTH holds 0x%0x after a write of 0x%0x", answer.value, lengths[i]);
      flash_command(OP_FLASH_READ);
      flash_wait_idle();
      flash_drain(256, data);
      for (int j = 0; j < 256; j++)
        if (data[j] !== flash.memory['h10_0100 + j]) begin
          fail($sformatf("READ with FLASH LENGTH 0x%0x: byte %0d wrong", lengths[i], j));
          break;
        end
      expect_read(FLASH_DATA, 32'h0);
      expect_read(FLASH_CRC, crc32_bytes(32'hFFFF_FFFF, data));
      sync();
      check(flash.instructions.size() == first + 1 && flash.instructions[first].bytes >= 256,
            $sformatf("FLASH LENGTH 0x%0x did not read 256 bytes", lengths[i]));
    end

    // starting any command empties the read buffer
    expect_write(FLASH_ADDRESS, 32'h10_0040, 32'h10_0040);
    expect_write(FLASH_LENGTH, 32'd16, 32'd16);
    flash_command(OP_FLASH_READ);
    flash_wait_idle();
    expect_read(FLASH_DATA, flash.peek_word('h10_0040));
    expect_write(FLASH_ADDRESS, 32'h10_0080, 32'h10_0080);
    expect_write(FLASH_LENGTH, 32'd16, 32'd16);
    flash_command(OP_FLASH_READ);
    flash_wait_idle();
    begin
      logic [31:0] word;
      read(FLASH_DATA, word);
      check(word == flash.peek_word('h10_0080), "a partly read buffer was not replaced by the next READ");
    end
    flash_command(OP_FLASH_STATUS);
    flash_wait_idle();
    expect_read(FLASH_DATA, 32'h0);
  endtask

  // flash_program within a page, the page buffer

  task automatic test_flash_program();
    int addresses [] = '{'h40_0000, 'h40_0123, 'h40_0200, 'h40_02F0, 'h40_0310};
    int lengths [] = '{256, 5, 1, 32, 100};
    logic [7:0] data [$];

    start_image(GOLDEN);
    foreach (addresses[k]) begin
      int first;
      int page = addresses[k] & ~'hFF;
      bit saw_busy = 1'b0;
      logic [31:0] status;
      string what = $sformatf("PROGRAM of %0d bytes at 0x%06x", lengths[k], addresses[k]);

      data = random_bytes((lengths[k] + 3) / 4 * 4);
      take_snapshot();
      flash_fill(data);
      first = flash.instructions.size();
      expect_write(FLASH_ADDRESS, 32'(addresses[k]), 32'(addresses[k]));
      expect_write(FLASH_LENGTH, 32'(lengths[k]), 32'(lengths[k]));
      flash_command(OP_FLASH_PROGRAM);
      do begin
        read(FLASH_STATUS, status);
        if (status[0] && status[15:8] == 8'h03) saw_busy = 1'b1;
      end while (status[0]);
      check(status == 32'h0, $sformatf("%s: FLASH STATUS 0x%08x at the end", what, status));
      check(saw_busy, $sformatf("%s: FLASH STATUS never showed the flash busy", what));
      expect_write_sequence(first, FLASH_PAGE_PROGRAM, addresses[k], lengths[k], what);
      check(flash.count(FLASH_READ_STATUS, first) >= 2, $sformatf("%s: the flash was polled only once", what));
      expect_poll_rate(first, what);

      // the part wraps inside the page
      for (int b = 0; b < 256; b++) begin
        logic [7:0] expected = snapshot[page + b];
        for (int i = 0; i < lengths[k]; i++)
          if (8'(addresses[k] + i) == 8'(b)) expected &= data[i];
        if (flash.memory[page + b] !== expected) begin
          fail($sformatf("%s: byte 0x%06x is 0x%02x, expected 0x%02x", what, page + b, flash.memory[page + b], expected));
          break;
        end
      end
      void'(changed_bytes(page, page + 256));
    end

    // the page buffer takes 256 bytes, and a PROGRAM empties it
    data = random_bytes(256);
    flash_fill(data);
    expect_write_status(FLASH_DATA, 32'hDEAD_BEEF, DENIED);
    take_snapshot();
    expect_write(FLASH_ADDRESS, 32'h40_0400, 32'h40_0400);
    expect_write(FLASH_LENGTH, 32'd256, 32'd256);
    flash_command(OP_FLASH_PROGRAM);
    flash_wait_idle();
    for (int i = 0; i < 256; i++)
      if (flash.memory['h40_0400 + i] !== data[i]) begin
        fail($sformatf("full page buffer: byte %0d is 0x%02x, expected 0x%02x", i, flash.memory['h40_0400 + i], data[i]));
        break;
      end
    void'(changed_bytes('h40_0400, 'h40_0500));
    data = random_bytes(256);
    flash_fill(data);
    expect_write_status(FLASH_DATA, 32'hDEAD_BEEF, DENIED);
  endtask

  // flash_erase of a 64 KiB sector

  task automatic test_flash_erase();
    int first;
    logic [31:0] status;

    start_image(GOLDEN);
    pattern('h40_F000, 'h2_1000, 9);
    take_snapshot();
    first = flash.instructions.size();
    flash_erase('h41_ABCD);
    expect_write_sequence(first, FLASH_SECTOR_ERASE, 'h41_ABCD, 0, "ERASE at 0x41ABCD");
    check(flash.count(FLASH_READ_STATUS, first) >= 10, "ERASE: the flash was not polled while it erased");
    expect_poll_rate(first, "ERASE");
    for (int i = 'h41_0000; i < 'h42_0000; i++)
      if (flash.memory[i] !== 8'hFF) begin
        fail($sformatf("ERASE left 0x%02x at 0x%06x", flash.memory[i], i));
        break;
      end
    void'(changed_bytes('h41_0000, 'h42_0000));
    read(FLASH_STATUS, status);
    check(status == 32'h0, $sformatf("FLASH STATUS 0x%08x after ERASE", status));

    // the boot record sector may be erased whole
    put_record(RECORD_MAGIC, 32'd16, 32'h1234_5678);
    flash.poke_word(TRIED_WORD, 32'h0);
    flash.poke_word(CONFIRMED_WORD, 32'h0);
    first = flash.instructions.size();
    flash_erase(CONFIRMED_WORD);
    expect_write_sequence(first, FLASH_SECTOR_ERASE, CONFIRMED_WORD, 0, "ERASE at 0x7F0200");
    check(flash.peek_word(RECORD_BASE) == 32'hFFFF_FFFF && flash.peek_word(CONFIRMED_WORD) == 32'hFFFF_FFFF,
          "ERASE of the boot record sector left data");
    read(FLASH_STATUS, status);
    check(status == 32'h0, $sformatf("FLASH STATUS 0x%08x after ERASE of the boot record sector", status));
  endtask

  // flash_read_status

  task automatic test_flash_read_status();
    logic [7:0] values [] = '{8'h80, 8'h40, 8'h00};
    int first;
    logic [7:0] data [$];

    start_image(GOLDEN);
    foreach (values[i]) begin
      flash.status_high = values[i];
      first = flash.instructions.size();
      flash_command(OP_FLASH_STATUS);
      flash_wait_idle();
      expect_read(FLASH_STATUS, {16'h0, values[i], 8'h00});
      if (flash.instructions.size() != first + 1 || flash.instructions[first].opcode != FLASH_READ_STATUS
          || flash.instructions[first].bytes < 1) begin
        fail("READ STATUS did not send one 0x05 instruction");
        show_instructions(first);
      end
    end

    // it empties the read buffer
    pattern('h10_0000, 64, 1);
    flash_read('h10_0000, 4, data);
    expect_write(FLASH_LENGTH, 32'd16, 32'd16);
    flash_command(OP_FLASH_READ);
    flash_wait_idle();
    begin
      logic [31:0] word;
      read(FLASH_DATA, word);
    end
    flash_command(OP_FLASH_STATUS);
    flash_wait_idle();
    expect_read(FLASH_DATA, 32'h0);
  endtask

  // flash_spi_timing: chip select high for 16 cycles between instructions

  task automatic test_flash_spi_timing();
    logic [7:0] data [$];

    put_record(RECORD_MAGIC, 32'd64, put_update(64, 1));
    flash.poke_word(TRIED_WORD, 32'h0);
    start_image(GOLDEN);
    pattern('h10_0000, 64, 2);
    flash_read('h10_0000, 16, data);
    flash_command(OP_FLASH_STATUS);
    flash_wait_idle();
    flash_program(UPDATE_BASE, random_bytes(8));
    flash_erase(UPDATE_BASE + 'h1_0000);
    flash_read('h10_0000, 4, data);
    for (int i = 1; i < flash.instructions.size(); i++)
      if (flash.instructions[i].start - flash.instructions[i - 1].finish < 199.9)
        $display("note: chip select high for %0.1f ns between 0x%02x at 0x%06x and 0x%02x at 0x%06x",
                 flash.instructions[i].start - flash.instructions[i - 1].finish, flash.instructions[i - 1].opcode,
                 flash.instructions[i - 1].address, flash.instructions[i].opcode, flash.instructions[i].address);
    check(flash.short_deselects == 0,
          $sformatf("chip select high for less than 16 cycles between instructions %0d times, %0.1f ns at least",
                    flash.short_deselects, flash.shortest_deselect));
  endtask

  // flash_guard: golden region and CONFIRMED page

  task automatic guard_case(logic [31:0] code, int address, bit refused);
    int first;
    logic [31:0] status;
    answer_t answer;
    string what = $sformatf("%s at 0x%06x", pick(code == OP_FLASH_PROGRAM, "PROGRAM", "ERASE"), address);

    // a PROGRAM finds the page buffer full
    if (code == OP_FLASH_PROGRAM) expect_write_status(FLASH_DATA, 32'h0, DENIED);
    expect_write(FLASH_ADDRESS, 32'(address), 32'(address));
    expect_write(FLASH_LENGTH, 32'd4, 32'd4);
    first = flash.instructions.size();
    access(1'b1, FLASH_COMMAND, code, answer);
    $display("note: %s answered status 0x%02x value 0x%08x", what, answer.status, answer.value);
    flash_wait_idle();
    wait_cycles(100);
    read(FLASH_STATUS, status);
    if (refused) begin
      check(status[2:0] == 3'b010, $sformatf("%s: FLASH STATUS 0x%08x, expected the guard bit alone", what, status));
      expect_no_instruction(first, what);
    end else begin
      check(status[2:0] == 3'b000, $sformatf("%s: FLASH STATUS 0x%08x, expected no guard bit", what, status));
      expect_write_sequence(first, code == OP_FLASH_PROGRAM ? FLASH_PAGE_PROGRAM : FLASH_SECTOR_ERASE, address,
                            code == OP_FLASH_PROGRAM ? 4 : 0, what);
    end

    // sent or refused, a PROGRAM leaves the page buffer empty, and it is filled again
    if (code == OP_FLASH_PROGRAM) begin
      for (int i = 0; i < 64; i++) expect_write_status(FLASH_DATA, 32'hFFFF_FFFF, DONE);
      expect_write_status(FLASH_DATA, 32'hFFFF_FFFF, DENIED);
    end
  endtask

  task automatic flash_guard(int which);
    int refused_programs [] = '{0, 'h12_3456, 'h3F_FF00, 'h3F_FFFF, 'h7F_0200, 'h7F_0280, 'h7F_02FF};
    int refused_erases [] = '{0, 'h20_0000, 'h3F_0000, 'h3F_FFFF};
    logic [7:0] data [$];
    logic [31:0] status;

    if (which == UPDATE) flash.poke_word(CONFIRMED_WORD, 32'h0);
    start_image(which);
    pattern(0, 'h1000, 1);
    pattern('h3F_F000, 'h1000, 2);
    pattern('h20_0000, 'h100, 3);
    take_snapshot();
    flash_fill(random_bytes(256));

    foreach (refused_programs[i]) guard_case(OP_FLASH_PROGRAM, refused_programs[i], 1'b1);
    foreach (refused_erases[i]) guard_case(OP_FLASH_ERASE, refused_erases[i], 1'b1);
    void'(changed_bytes(0, 0));

    // a READ clears the guard bit, and reads the golden region
    flash_read(0, 16, data);
    for (int i = 0; i < 16; i++) check(data[i] == flash.memory[i], "READ of the golden region failed");
    read(FLASH_STATUS, status);
    check(status[1] == 1'b0, "the guard bit stayed set after a READ");

    // just outside the guarded ranges
    guard_case(OP_FLASH_PROGRAM, 'h3F_FFFF, 1'b1);
    guard_case(OP_FLASH_PROGRAM, 'h40_0000, 1'b0);
    guard_case(OP_FLASH_PROGRAM, 'h7F_0100, 1'b0);
    guard_case(OP_FLASH_PROGRAM, 'h7F_01FC, 1'b0);
    guard_case(OP_FLASH_PROGRAM, 'h7F_0300, 1'b0);
    guard_case(OP_FLASH_ERASE, 'h3F_FFFF, 1'b1);
    guard_case(OP_FLASH_ERASE, 'h40_0000, 1'b0);
    guard_case(OP_FLASH_ERASE, 'h7F_0200, 1'b0);
    void'(changed_bytes('h40_0000, 'h80_0000));
  endtask

  task automatic test_flash_guard();
    flash_guard(GOLDEN);
  endtask

  task automatic test_flash_guard_update();
    flash_guard(UPDATE);
  endtask

  // flash_guard_alias: the golden region and CONFIRMED page again through address bit 23, which
  // a 64 Mbit part ignores

  task automatic alias_case(logic [31:0] code, int address, int length);
    int first;
    logic [31:0] status;
    answer_t answer;
    string what = code == OP_FLASH_PROGRAM ? $sformatf("PROGRAM of %0d bytes at 0x%06x", length, address)
                                           : $sformatf("ERASE at 0x%06x", address);

    if (code == OP_FLASH_PROGRAM) begin
      bytes_t zeros;
      repeat (length) zeros.push_back(8'h00);
      flash_fill(zeros);
    end
    expect_write(FLASH_ADDRESS, 32'(address), 32'(address));
    expect_write(FLASH_LENGTH, 32'(length), 32'(length));
    first = flash.instructions.size();
    access(1'b1, FLASH_COMMAND, code, answer);
    flash_wait_idle();
    wait_cycles(100);
    read(FLASH_STATUS, status);
    check(status[2:0] == 3'b010, $sformatf("%s: FLASH STATUS 0x%08x, expected the guard bit alone", what, status));
    expect_no_instruction(first, what);
  endtask

  task automatic flash_guard_alias(int which);
    int programs [] = '{'h80_0000, 'h92_3456, 'hBF_0100, 'hBF_FF00, 'hFF_0200, 'hFF_0280};
    int program_lengths [] = '{64, 4, 64, 256, 4, 128};
    int erases [] = '{'h80_0000, 'hA0_0000, 'hBF_0000, 'hBF_FFFF};
    int golden [] = '{'h00_0000, 'h12_3400, 'h20_0000, 'h3F_0000, 'h3F_FF00};
    logic [31:0] confirmed;
    logic [7:0] data [$];

    if (which == UPDATE) flash.poke_word(CONFIRMED_WORD, 32'h0);
    start_image(which);
    foreach (golden[i]) pattern(golden[i], 'h100, i + 1);
    confirmed = flash.peek_word(CONFIRMED_WORD);
    take_snapshot();

    // the part answers bit 23 set with the low address
    flash_read('h80_0010, 16, data);
    for (int i = 0; i < 16; i++)
      check(data[i] == flash.memory['h10 + i], "READ at 0x800010 did not return the golden bytes at 0x000010");

    if (plant) begin
      // a golden sector erased through bit 23 from the testbench pins
      logic [7:0] in [$];
      sync();
      active = TESTBENCH;
      tb_instruction('{FLASH_WRITE_ENABLE}, 0, in);
      #(250.0);
      tb_instruction('{FLASH_SECTOR_ERASE, 8'h92, 8'h34, 8'h00}, 0, in);
      #(flash.erase_time + 1_000.0);
      active = which;
    end else begin
      foreach (programs[i]) alias_case(OP_FLASH_PROGRAM, programs[i], program_lengths[i]);
      foreach (erases[i]) alias_case(OP_FLASH_ERASE, erases[i], 0);
    end

    check(flash.peek_word(CONFIRMED_WORD) == confirmed,
          $sformatf("CONFIRMED reads 0x%08x, was 0x%08x", flash.peek_word(CONFIRMED_WORD), confirmed));
    void'(changed_bytes(0, 0));
  endtask

  task automatic test_flash_guard_alias();
    flash_guard_alias(GOLDEN);
  endtask

  task automatic test_flash_guard_alias_update();
    flash_guard_alias(UPDATE);
  endtask

  // flash_busy: what is refused or ignored while an operation runs

  task automatic test_flash_busy();
    logic [31:0] codes [] = '{32'h0, 32'h5, 32'h6, 32'h7, 32'h8, 32'hF, 32'h10};
    logic [7:0] data [$];
    logic [7:0] page [$];
    logic [31:0] crc;
    logic [31:0] status;
    int first;

    start_image(GOLDEN);
    pattern('h10_0000, 64, 4);
    pattern('h42_0000, 64, 6);
    flash_read('h10_0000, 16, data);
    crc = crc32_bytes(32'hFFFF_FFFF, data);
    expect_read(FLASH_CRC, crc);
    page = random_bytes(8);
    flash_fill(page);
    take_snapshot();

    first = flash.instructions.size();
    expect_write(FLASH_ADDRESS, 32'h42_0000, 32'h42_0000);
    flash_command(OP_FLASH_ERASE);
    read(FLASH_STATUS, status);
    check(status[0], "FLASH STATUS not busy during ERASE");
    expect_write_status(FLASH_DATA, 32'h1111_1111, DENIED);
    expect_read(FLASH_DATA, 32'h0, DENIED);
    expect_write(FLASH_CRC, 32'h0, crc, DENIED);
    expect_write(FLASH_ADDRESS, 32'h43_0000, 32'h43_0000);
    expect_write(FLASH_LENGTH, 32'd8, 32'd8);
    expect_write(FLASH_COMMAND, OP_FLASH_PROGRAM, 32'h0);
    expect_write(FLASH_COMMAND, OP_FLASH_READ, 32'h0);
    expect_write(FLASH_COMMAND, OP_FLASH_ERASE, 32'h0);
    expect_write(RELOAD, RELOAD_KEY, 32'h0, DENIED);
    read(FLASH_STATUS, status);
    check(status[0], "FLASH STATUS not busy after the refused accesses");
    flash_wait_idle();
    wait_cycles(300);
    expect_write_sequence(first, FLASH_SECTOR_ERASE, 'h42_0000, 0, "ERASE with commands written while busy");
    expect_read(FLASH_CRC, crc);
    check(reload_pulses.size() == 0, "RELOAD while busy pulsed cfg_reload_n");
    check(flash.memory['h42_0000] == 8'hFF, "the ERASE did not run");

    // the ignored PROGRAM left the page buffer as it was
    first = flash.instructions.size();
    flash_command(OP_FLASH_PROGRAM);
    flash_wait_idle();
    expect_write_sequence(first, FLASH_PAGE_PROGRAM, 'h43_0000, 8, "PROGRAM after the ignored one");
    for (int i = 0; i < 8; i++)
      check(flash.memory['h43_0000 + i] == page[i], "the page buffer lost the bytes written before the ERASE");

    // codes not in the table are ignored
    foreach (codes[i]) begin
      first = flash.instructions.size();
      expect_write(FLASH_COMMAND, codes[i], 32'h0);
      read(FLASH_STATUS, status);
      check(!status[0], $sformatf("FLASH COMMAND 0x%0x made the port busy", codes[i]));
      wait_cycles(200);
      expect_no_instruction(first, $sformatf("FLASH COMMAND 0x%0x", codes[i]));
    end
  endtask

  // flash_timeout of PROGRAM and ERASE

  task automatic timeout_case(logic [31:0] code, int address);
    int first;
    logic [31:0] status;
    longint finished;
    longint elapsed;
    string what = pick(code == OP_FLASH_PROGRAM, "PROGRAM", "ERASE");

    flash.stuck_busy = 1'b1;
    if (code == OP_FLASH_PROGRAM) flash_fill(random_bytes(4));
    expect_write(FLASH_ADDRESS, 32'(address), 32'(address));
    expect_write(FLASH_LENGTH, 32'd4, 32'd4);
    first = flash.instructions.size();
    flash_command(code);
    do read(FLASH_STATUS, status); while (status[0] && cycle < 10_000_000);
    finished = cycle;
    check(status[2] && status[1:0] == 2'b00, $sformatf("%s time-out: FLASH STATUS 0x%08x", what, status));
    check(status[15:8] == 8'h03, $sformatf("%s time-out: FLASH STATUS bits 15 to 8 are 0x%02x, not the last status read",
                                           what, status[15:8]));
    if (flash.instructions.size() > first + 1) begin
      elapsed = finished - cycle_of(flash.instructions[first + 1].finish);
      $display("note: %s time-out after %0d cycles from the end of its instruction", what, elapsed);
      check(elapsed >= longint'(POLL_TIMEOUT_MS - 1) * CYCLES_PER_MS
            && elapsed <= longint'(POLL_TIMEOUT_MS + 1) * CYCLES_PER_MS + 200,
            $sformatf("%s timed out after %0d cycles, expected about %0d", what, elapsed,
                      POLL_TIMEOUT_MS * CYCLES_PER_MS));
    end
    expect_write_sequence(first, code == OP_FLASH_PROGRAM ? FLASH_PAGE_PROGRAM : FLASH_SECTOR_ERASE, address,
                          code == OP_FLASH_PROGRAM ? 4 : 0, $sformatf("%s that times out", what));
    first = flash.instructions.size();
    wait_cycles(1_000);
    expect_no_instruction(first, $sformatf("the port after the %s time-out", what));

    // a later operation that completes clears the bit
    flash.stuck_busy = 1'b0;
    while (flash.busy) @(posedge clk);
    if (code == OP_FLASH_PROGRAM) flash_fill(random_bytes(4));
    flash_command(code);
    flash_wait_idle();
    read(FLASH_STATUS, status);
    check(status[2:0] == 3'b000, $sformatf("%s after a time-out: FLASH STATUS 0x%08x", what, status));
  endtask

  task automatic test_flash_timeout();
    start_image(GOLDEN);
    timeout_case(OP_FLASH_PROGRAM, 'h40_0000);
    timeout_case(OP_FLASH_ERASE, 'h41_0000);
  endtask

  // the golden image's boot check

  typedef struct {
    int         result;
    int         length;
    bit         reads_update;
    bit         writes_tried;
    bit         tried_changes;
    bit         reads_back;
    bit         pulses;
    logic [2:0] flash_status;
  } boot_expect_t;

  function automatic boot_expect_t expect_boot(int result, int length = 0, bit reads_update = 0,
                                               bit writes_tried = 0, bit tried_changes = 0, bit reads_back = 0,
                                               bit pulses = 0, logic [2:0] flash_status = 3'b000);
    boot_expect_t expected;
    expected.result = result;
    expected.length = length;
    expected.reads_update = reads_update;
    expected.writes_tried = writes_tried;
    expected.tried_changes = tried_changes;
    expected.reads_back = reads_back;
    expected.pulses = pulses;
    expected.flash_status = flash_status;
    return expected;
  endfunction

  task automatic check_boot(int first, int pulses_before, longint done, boot_expect_t expected);
    logic [31:0] status;
    int update_reads = 0;
    int update_read = -1;
    int pulses_new;
    int record_read;

    read(BOOT_STATUS, status);
    check(status[7:4] == 4'(expected.result) && status[9:8] == 2'b00 && status[0] == 1'b0,
          $sformatf("BOOT STATUS 0x%08x after the boot check, expected result %0d", status, expected.result));

    // record page, then TRIED, then CONFIRMED
    record_read = find_read(RECORD_BASE + 12, first);
    check(record_read == first && flash.instructions[first].address == 24'(RECORD_BASE),
          "the boot check did not begin by reading the record page");
    if (expected.result != 0) begin
      int tried_read = find_read(TRIED_WORD, first);
      int confirmed_read = tried_read < 0 ? -1 : find_read(CONFIRMED_WORD, tried_read + 1);
      check(tried_read > record_read && confirmed_read > tried_read,
            "the boot check did not read TRIED and then CONFIRMED after the record");
    end

    // the update region, in one READ, only when the update may be loaded
    for (int i = first; i < flash.instructions.size(); i++)
      if (flash.instructions[i].opcode == FLASH_READ && in_update_region(flash.instructions[i].address)) begin
        update_reads++;
        update_read = i;
      end
    if (expected.reads_update)
      check(update_reads == 1 && flash.instructions[update_read].address == 24'(UPDATE_BASE)
            && flash.instructions[update_read].bytes >= expected.length,
            $sformatf("the boot check did not read the %0d-byte update in one READ from 0x400000", expected.length));
    else
      check(update_reads == 0, "the boot check read the update region");

    // TRIED programmed and read back, nothing else written
    if (expected.writes_tried) begin
      int page_program = -1;
      for (int i = first; i < flash.instructions.size(); i++)
        if (flash.instructions[i].opcode == FLASH_PAGE_PROGRAM) page_program = i;
      check(count_writes(first) == 2 && page_program > first
            && flash.instructions[page_program - 1].opcode == FLASH_WRITE_ENABLE
            && flash.instructions[page_program].address == 24'(TRIED_WORD) && flash.instructions[page_program].bytes >= 4,
            "the boot check did not program the TRIED word with one WRITE ENABLE and PAGE PROGRAM");
      if (expected.reads_back)
        check(page_program >= 0 && find_read(TRIED_WORD, page_program + 1) > page_program, "the boot check did not read TRIED back");
    end else begin
      check(count_writes(first) == 0, "the boot check wrote to the flash");
    end
    if (count_writes(first) != (expected.writes_tried ? 2 : 0) || record_read != first) show_instructions(first);

    if (expected.tried_changes) begin
      void'(changed_bytes(TRIED_WORD, TRIED_WORD + 4));
      check(flash.peek_word(TRIED_WORD) == 32'h0, $sformatf("TRIED is 0x%08x after the boot check", flash.peek_word(TRIED_WORD)));
    end else begin
      void'(changed_bytes(0, 0));
    end

    // reload pulse, and the check ends with it
    pulses_new = reload_pulses.size() - pulses_before;
    if (expected.pulses) begin
      check(pulses_new == 1, $sformatf("%0d reload pulses from the boot check, expected one", pulses_new));
      if (pulses_new == 1) begin
        pulse_t pulse = reload_pulses[$];
        check(pulse.which == GOLDEN && pulse.length >= CYCLES_PER_MS - 2 && pulse.length <= CYCLES_PER_MS + 2,
              $sformatf("cfg_reload_n low for %0d cycles, expected %0d", pulse.length, CYCLES_PER_MS));
        check(done >= pulse.start + pulse.length && done <= pulse.start + pulse.length + 100,
              "BOOT STATUS bit 8 did not clear when the reload pulse ended");
        check(pulse.start >= cycle_of(flash.instructions[$].finish), "cfg_reload_n fell before the boot check's last read");
      end
    end else begin
      wait_cycles(2 * CYCLES_PER_MS);
      check(reload_pulses.size() == pulses_before, "the boot check pulsed cfg_reload_n");
    end

    // left for the host
    expect_read(FLASH_CRC, 32'hFFFF_FFFF);
    expect_read(FLASH_DATA, 32'h0);
    read(FLASH_STATUS, status);
    check(status[2:0] == expected.flash_status, $sformatf("FLASH STATUS 0x%08x after the boot check", status));
  endtask

  task automatic golden_boot(boot_expect_t expected);
    int first = flash.instructions.size();
    int pulses_before = reload_pulses.size();
    logic [31:0] status;
    longint done;

    take_snapshot();
    power_up(GOLDEN);
    read(BOOT_STATUS, status);
    check(status[8], "BOOT STATUS bit 8 not set right after power-up");
    expect_read(FLASH_STATUS, 32'h0, DENIED);
    wait_boot_done(done);
    check_boot(first, pulses_before, done, expected);
  endtask

  // the result stays across a core_clk reset, and the check does not run again
  task automatic core_reset_keeps_result(int result);
    int first = flash.instructions.size();
    logic [31:0] status;
    core_reset();
    wait_cycles(2 * CYCLES_PER_MS);
    read(BOOT_STATUS, status);
    check(status[8:4] == 5'(result), $sformatf("BOOT STATUS 0x%08x after a core_clk reset, expected result %0d", status, result));
    expect_no_instruction(first, "a core_clk reset after the boot check");
  endtask

  task automatic test_boot_no_update();
    int first;

    golden_boot(expect_boot(0));
    core_reset_keeps_result(0);

    // BOOT CONFIRM has no meaning in the golden image
    link_up = 1'b1;
    first = flash.instructions.size();
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0, DENIED);
    wait_cycles(500);
    expect_no_instruction(first, "BOOT CONFIRM in the golden image");
  endtask

  task automatic test_boot_bad_record();
    logic [31:0] crc = put_update(600, 1);

    put_record(RECORD_MAGIC ^ 32'h0100_0000, 32'd600, crc);
    golden_boot(expect_boot(0));
    put_record(RECORD_MAGIC, 32'd600, crc, 32'h1);
    golden_boot(expect_boot(0));
    put_record(RECORD_MAGIC, 32'd600, crc, 32'h8000_0000);
    golden_boot(expect_boot(0));
    put_record(RECORD_MAGIC, 32'd0, 32'hFFFF_FFFF);
    golden_boot(expect_boot(0));
    put_record(RECORD_MAGIC, UPDATE_REGION_BYTES + 1, crc);
    golden_boot(expect_boot(0));
    put_record(RECORD_MAGIC, 32'hFFFF_FFFF, crc);
    golden_boot(expect_boot(0));

    // the shortest update is valid
    crc = crc_of(UPDATE_BASE, 1);
    put_record(RECORD_MAGIC, 32'd1, crc);
    golden_boot(expect_boot(3, 1, 1, 1, 1, 1, 1));
  endtask

  task automatic test_update_corrupt();
    logic [31:0] crc = put_update(600, 2);

    put_record(RECORD_MAGIC, 32'd600, crc ^ 32'h0000_0100);
    golden_boot(expect_boot(1, 600, 1));
    core_reset_keeps_result(1);

    // the region changed after the record was written
    put_record(RECORD_MAGIC, 32'd600, crc);
    flash.memory[UPDATE_BASE + 599] ^= 8'h01;
    golden_boot(expect_boot(1, 600, 1));
  endtask

  task automatic test_boot_tried_unconfirmed();
    logic [31:0] crc = put_update(600, 3);

    put_record(RECORD_MAGIC, 32'd600, crc);
    flash.poke_word(TRIED_WORD, 32'h0);
    golden_boot(expect_boot(2));
    core_reset_keeps_result(2);
    golden_boot(expect_boot(2));

    // tried, with a corrupt image, is still reported as tried
    put_record(RECORD_MAGIC, 32'd600, crc ^ 32'h1);
    golden_boot(expect_boot(2));
  endtask

  task automatic test_boot_confirmed();
    logic [31:0] crc = put_update(700, 4);

    put_record(RECORD_MAGIC, 32'd700, crc);
    flash.poke_word(TRIED_WORD, 32'h0);
    flash.poke_word(CONFIRMED_WORD, 32'h0);
    golden_boot(expect_boot(3, 700, 1, 0, 0, 0, 1));
    core_reset_keeps_result(3);

    // confirmed and untried also loads, without writing TRIED
    flash.poke_word(TRIED_WORD, 32'hFFFF_FFFF);
    golden_boot(expect_boot(3, 700, 1, 0, 0, 0, 1));

    // confirmed with a corrupt image stays
    put_record(RECORD_MAGIC, 32'd700, crc ^ 32'h8000_0000);
    golden_boot(expect_boot(1, 700, 1));
  endtask

  task automatic test_boot_untried_load();
    logic [31:0] crc = put_update(700, 5);

    put_record(RECORD_MAGIC, 32'd700, crc);
    golden_boot(expect_boot(3, 700, 1, 1, 1, 1, 1));

    // the next power-up finds it tried and not confirmed
    golden_boot(expect_boot(2));
  endtask

  task automatic test_boot_tried_write_fails();
    logic [31:0] crc = put_update(500, 6);

    put_record(RECORD_MAGIC, 32'd500, crc);
    flash.program_fails = 1'b1;
    golden_boot(expect_boot(4, 500, 1, 1, 0, 1, 0));
    flash.program_fails = 1'b0;
  endtask

  task automatic test_boot_tried_write_timeout();
    logic [31:0] crc = put_update(500, 7);

    put_record(RECORD_MAGIC, 32'd500, crc);
    flash.stuck_busy = 1'b1;
    // an instruction sent to the stuck part after the time-out is ignored, as a real part does
    flash.ignore_while_busy = 1'b1;
    golden_boot(expect_boot(4, 500, 1, 1, 0, 0, 0, 3'b100));
    flash.stuck_busy = 1'b0;
  endtask

  task automatic test_boot_record_power_loss();
    logic [31:0] crc = put_update(400, 8);
    logic [31:0] tried [] = '{32'hFFFF_00FF, 32'hFFFF_FFFE, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
    logic [31:0] confirmed [] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_0000, 32'hFFFF_FF00, 32'h0000_0001};

    put_record(RECORD_MAGIC, 32'd400, crc);
    foreach (tried[i]) begin
      flash.poke_word(TRIED_WORD, tried[i]);
      flash.poke_word(CONFIRMED_WORD, confirmed[i]);
      golden_boot(expect_boot(2));
    end
  endtask

  // boot_check_denies: the flash registers while the check runs

  task automatic test_boot_check_denies();
    logic [31:0] crc = put_update(3000, 9);
    int first = flash.instructions.size();
    int pulses_before = reload_pulses.size();
    logic [31:0] status;
    longint done;

    put_record(RECORD_MAGIC, 32'd3000, crc);
    take_snapshot();
    power_up(GOLDEN);
    link_up = 1'b1;
    while (flash.data_bytes_now() <= 100) @(posedge clk);
    for (logic [15:0] address = FLASH_COMMAND; address <= GUARD_LIMIT; address += 4) begin
      expect_read(address, 32'h0, DENIED);
      expect_write_status(address, address == RELOAD ? RELOAD_KEY : 32'h0, DENIED);
    end
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0, DENIED);
    expect_read(ID, 32'h544D_5255);
    expect_write(SCRATCH, 32'h55, 32'h55);
    read(BOOT_STATUS, status);
    check(status[8], "the boot check ended while the denials were tested");
    wait_boot_done(done);
    check_boot(first, pulses_before, done, expect_boot(3, 3000, 1, 1, 1, 1, 1));
  endtask

  // boot_first_cycle: an access offered in the first cycle after the resets end

  task automatic test_boot_first_cycle();
    int id_flash;
    int id_boot;
    answer_t answer;
    longint released;
    longint done;

    @(negedge clk);
    for (int i = 0; i < 2; i++) begin
      board_rst_n[i] = 1'b0;
      rst_n[i] = 1'b0;
    end
    repeat (8) @(negedge clk);
    active = GOLDEN;
    board_rst_n[GOLDEN] = 1'b1;
    hold_requests = 1'b1;
    post(1'b0, FLASH_STATUS, 32'h0, id_flash);
    post(1'b0, BOOT_STATUS, 32'h0, id_boot);
    repeat (16) @(negedge clk);
    #(1.0);
    rst_n[GOLDEN] = 1'b1;
    hold_requests = 1'b0;
    released = cycle;

    wait_answer(id_flash, answer);
    $display("note: the first access was taken %0d cycles after the reset ended", answer.taken - released);
    check(answer.status == DENIED && answer.value == 32'h0,
          $sformatf("FLASH STATUS in the first cycle after power-up answered 0x%02x 0x%08x, expected denied",
                    answer.status, answer.value));
    wait_answer(id_boot, answer);
    check(answer.status == DONE && answer.value[8], "BOOT STATUS right after power-up does not show the boot check");
    wait_boot_done(done);
    expect_read(FLASH_STATUS, 32'h0);
  endtask

  // boot_core_reset_restart: a core_clk reset during the check starts it again

  task automatic test_boot_core_reset_restart();
    logic [31:0] crc = put_update(2000, 10);
    int first = flash.instructions.size();
    int pulses_before = reload_pulses.size();
    int restart;
    longint done;

    put_record(RECORD_MAGIC, 32'd2000, crc);
    take_snapshot();
    power_up(GOLDEN);
    while (flash.data_bytes_now() <= 500 || !in_update_region(flash.address)) @(posedge clk);
    flash.allow_cut = 1'b1;
    restart = flash.instructions.size() + 1;
    core_reset();
    wait_cycles(2);
    flash.allow_cut = 1'b0;
    wait_boot_done(done);
    if (flash.instructions[restart - 1].bytes >= 2000) begin
      fail("the READ under way was not stopped by the core_clk reset");
      show_instructions(restart - 2);
    end
    check(find_read(RECORD_BASE + 12, restart) == restart, "the boot check did not start again after a core_clk reset");
    check_boot(restart, pulses_before, done, expect_boot(3, 2000, 1, 1, 1, 1, 1));
    core_reset_keeps_result(3);
  endtask

  // boot_reload_golden: RELOAD starts the check

  task automatic test_boot_reload_golden();
    logic [31:0] crc;
    int first;
    int pulses_before;
    logic [31:0] status;
    longint done;

    start_image(GOLDEN);
    crc = put_update(800, 11);
    put_record(RECORD_MAGIC, 32'd800, crc);
    take_snapshot();
    first = flash.instructions.size();
    pulses_before = reload_pulses.size();
    expect_write(RELOAD, RELOAD_KEY ^ 32'h1, 32'h0, DENIED);
    expect_write(RELOAD, 32'h0, 32'h0, DENIED);
    wait_cycles(200);
    expect_no_instruction(first, "a refused RELOAD");
    check(reload_pulses.size() == pulses_before, "a refused RELOAD pulsed cfg_reload_n");

    expect_write(RELOAD, RELOAD_KEY, 32'h0);
    read(BOOT_STATUS, status);
    check(status[8], "BOOT STATUS bit 8 not set after RELOAD in the golden image");
    check(reload_n[in_use()], "RELOAD in the golden image pulsed cfg_reload_n before its boot check");
    wait_boot_done(done);
    check_boot(first, pulses_before, done, expect_boot(3, 800, 1, 1, 1, 1, 1));
  endtask

  // the update image

  task automatic test_update_start();
    logic [31:0] status;
    longint done;

    for (int round = 0; round < 2; round++) begin
      int first = flash.instructions.size();
      flash.poke_word(CONFIRMED_WORD, round == 0 ? 32'hFFFF_FFFF : 32'h0);
      take_snapshot();
      power_up(UPDATE);
      read(BOOT_STATUS, status);
      check(status[8], "BOOT STATUS bit 8 not set while the update image reads the record and CONFIRMED");
      expect_read(FLASH_STATUS, 32'h0, DENIED);
      wait_boot_done(done);
      read(BOOT_STATUS, status);
      check((status & 32'h701) == (round == 0 ? 32'h001 : 32'h201),
            $sformatf("BOOT STATUS 0x%08x after the update image started with CONFIRMED %s", status,
                      pick(round == 0, "erased", "zero")));
      if (flash.instructions.size() != first + 2 || !covers(first, RECORD_BASE + 12)
          || flash.instructions[first].address != 24'(RECORD_BASE) || !covers(first + 1, CONFIRMED_WORD)) begin
        fail("the update image did not read the record page and then the CONFIRMED word alone at start");
        show_instructions(first);
      end
      void'(changed_bytes(0, 0));
      expect_read(FLASH_CRC, 32'hFFFF_FFFF);
      expect_read(FLASH_DATA, 32'h0);
      expect_read(FLASH_STATUS, 32'h0);
    end
  endtask

  // a valid record for a 700-byte update, marked tried by the golden image
  function automatic logic [31:0] put_tried_update(int seed);
    logic [31:0] crc = put_update(700, seed);
    put_record(RECORD_MAGIC, 32'd700, crc);
    flash.poke_word(TRIED_WORD, 32'h0);
    return crc;
  endfunction

  function automatic bytes_t record_bytes(logic [31:0] length, logic [31:0] image_crc);
    bytes_t record = '{8'h54, 8'h42, 8'h4D, 8'h54};
    logic [31:0] record_crc;
    for (int i = 0; i < 4; i++) record.push_back(length[8*i +: 8]);
    for (int i = 0; i < 4; i++) record.push_back(image_crc[8*i +: 8]);
    record_crc = crc32_bytes(32'hFFFF_FFFF, record);
    for (int i = 0; i < 4; i++) record.push_back(record_crc[8*i +: 8]);
    return record;
  endfunction

  task automatic confirm(bit expect_confirmed, string what);
    int first = flash.instructions.size();
    logic [31:0] status;
    longint done;
    bit saw_busy;

    take_snapshot();
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0);
    read(BOOT_STATUS, status);
    saw_busy = status[8];
    if (status[8]) expect_read(FLASH_STATUS, 32'h0, DENIED);
    wait_boot_done(done);
    check(saw_busy, $sformatf("%s: BOOT STATUS bit 8 not set during BOOT CONFIRM", what));
    read(BOOT_STATUS, status);
    check(status[10:9] == {1'b0, expect_confirmed}, $sformatf("%s: BOOT STATUS 0x%08x after BOOT CONFIRM", what, status));

    // the record page and TRIED again before the write
    if (flash.instructions.size() < first + 6 || !covers(first, RECORD_BASE + 12)
        || flash.instructions[first].address != 24'(RECORD_BASE) || !covers(first + 1, TRIED_WORD)
        || flash.instructions[first + 2].opcode != FLASH_WRITE_ENABLE
        || flash.instructions[first + 3].opcode != FLASH_PAGE_PROGRAM
        || flash.instructions[first + 3].address != 24'(CONFIRMED_WORD) || flash.instructions[first + 3].bytes < 4
        || !covers(flash.instructions.size() - 1, CONFIRMED_WORD) || count_writes(first) != 2) begin
      fail($sformatf("%s: BOOT CONFIRM did not read the record and TRIED, then program CONFIRMED and read it back",
                     what));
      show_instructions(first);
    end
    if (!flash.program_fails) begin
      void'(changed_bytes(CONFIRMED_WORD, CONFIRMED_WORD + 4));
      check(flash.peek_word(CONFIRMED_WORD) == 32'h0, $sformatf("%s: CONFIRMED is 0x%08x", what, flash.peek_word(CONFIRMED_WORD)));
    end
    expect_read(FLASH_CRC, 32'hFFFF_FFFF);
    expect_read(FLASH_DATA, 32'h0);
    read(FLASH_STATUS, status);
    check(status[2:0] == 3'b000, $sformatf("%s: FLASH STATUS 0x%08x after BOOT CONFIRM", what, status));
  endtask

  task automatic test_confirm_write();
    int first;
    logic [31:0] status;
    longint released;

    void'(put_tried_update(20));
    start_image(UPDATE);
    released = cycle;
    link_up = 1'b1;
    confirm(1'b1, "BOOT CONFIRM");

    // a confirmed image ignores another
    first = flash.instructions.size();
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0);
    wait_cycles(500);
    expect_no_instruction(first, "BOOT CONFIRM of a confirmed image");
    read(BOOT_STATUS, status);
    check(status[9], "bit 9 cleared by a second BOOT CONFIRM");

    // the watchdog is cancelled
    wait_cycles(int'(released + (CONFIRM_TIMEOUT_MS + 3) * CYCLES_PER_MS - cycle));
    check(reload_pulses.size() == 0, "the watchdog pulsed cfg_reload_n after BOOT CONFIRM");
  endtask

  task automatic test_confirm_denied();
    logic [31:0] values [] = '{CONFIRM_KEY ^ 32'h1, 32'h0, 32'hFFFF_FFFF, RELOAD_KEY};
    int first;
    logic [31:0] status;
    longint done;

    void'(put_tried_update(21));
    power_up(UPDATE);
    link_up = 1'b1;
    first = flash.instructions.size();
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0, DENIED);
    read(BOOT_STATUS, status);
    check(status[8], "the start read ended before BOOT CONFIRM was tested against it");
    wait_boot_done(done);
    check(count_writes(first) == 0, "BOOT CONFIRM during the start read wrote to the flash");

    // wrong values
    foreach (values[i]) begin
      first = flash.instructions.size();
      expect_write(BOOT_CONFIRM, values[i], 32'h0, DENIED);
      wait_cycles(200);
      expect_no_instruction(first, $sformatf("BOOT CONFIRM of 0x%08x", values[i]));
    end

    // during a flash operation
    first = flash.instructions.size();
    expect_write(FLASH_ADDRESS, UPDATE_BASE, UPDATE_BASE);
    flash_command(OP_FLASH_ERASE);
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0, DENIED);
    flash_wait_idle();
    wait_cycles(300);
    expect_write_sequence(first, FLASH_SECTOR_ERASE, UPDATE_BASE, 0, "BOOT CONFIRM during ERASE");

    // with the link down it does not confirm
    link_up = 1'b0;
    first = flash.instructions.size();
    begin
      answer_t answer;
      access(1'b1, BOOT_CONFIRM, CONFIRM_KEY, answer);
      $display("note: BOOT CONFIRM with the link down answered status 0x%02x", answer.status);
    end
    wait_cycles(2_000);
    check(count_writes(first) == 0, "BOOT CONFIRM with the link down wrote to the flash");
    read(BOOT_STATUS, status);
    check(!status[9], "BOOT CONFIRM with the link down confirmed the image");

    link_up = 1'b1;
    confirm(1'b1, "BOOT CONFIRM after the refusals");
  endtask

  task automatic test_confirm_already();
    int first;
    logic [31:0] status;

    flash.poke_word(CONFIRMED_WORD, 32'h0);
    start_image(UPDATE);
    read(BOOT_STATUS, status);
    check((status & 32'h301) == 32'h201, $sformatf("BOOT STATUS 0x%08x with CONFIRMED zero", status));
    link_up = 1'b1;
    first = flash.instructions.size();
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0);
    wait_cycles((CONFIRM_TIMEOUT_MS + 3) * CYCLES_PER_MS);
    expect_no_instruction(first, "a confirmed image after its start");
    check(reload_pulses.size() == 0, "a confirmed image pulsed cfg_reload_n");
  endtask

  task automatic test_confirm_failure();
    void'(put_tried_update(22));
    start_image(UPDATE);
    link_up = 1'b1;
    flash.program_fails = 1'b1;
    confirm(1'b0, "BOOT CONFIRM on a flash that does not program");
    check(flash.peek_word(CONFIRMED_WORD) == 32'hFFFF_FFFF, "CONFIRMED changed although the program failed");
    flash.program_fails = 1'b0;
    confirm(1'b1, "BOOT CONFIRM written again");
  endtask

  task automatic test_confirm_core_reset();
    logic [31:0] status;
    longint released;

    void'(put_tried_update(23));
    start_image(UPDATE);
    released = cycle;
    link_up = 1'b1;
    flash.program_time = 30_000.0;
    expect_write(BOOT_CONFIRM, CONFIRM_KEY, 32'h0);
    while (flash.count(FLASH_READ_STATUS, 0) < 3) @(posedge clk);
    flash.allow_cut = 1'b1;
    core_reset();
    wait_cycles(2);
    flash.allow_cut = 1'b0;
    read(BOOT_STATUS, status);
    check(!status[9] && !status[8], $sformatf("BOOT STATUS 0x%08x after a core_clk reset cut BOOT CONFIRM short", status));
    while (flash.busy) @(posedge clk);
    confirm(1'b1, "BOOT CONFIRM after a core_clk reset");
    wait_cycles(int'(released + (CONFIRM_TIMEOUT_MS + 3) * CYCLES_PER_MS - cycle));
    check(reload_pulses.size() == 0, "the watchdog pulsed cfg_reload_n after BOOT CONFIRM");
  endtask

  // the watchdog

  task automatic expect_watchdog(longint released, string what);
    longint expiry = released + longint'(CONFIRM_TIMEOUT_MS) * CYCLES_PER_MS;
    logic [31:0] status;

    while (reload_start < 0 && cycle < expiry + 3 * CYCLES_PER_MS) @(posedge clk);
    check(reload_start >= 0, $sformatf("%s: the watchdog did not pulse cfg_reload_n", what));
    if (reload_start < 0) return;
    $display("note: %s: cfg_reload_n fell %0d cycles after the update image started", what, reload_start - released);
    check(reload_start >= expiry - CYCLES_PER_MS && reload_start <= expiry + CYCLES_PER_MS + 500,
          $sformatf("%s: cfg_reload_n fell %0d cycles after the update image started, expected about %0d", what,
                    reload_start - released, expiry - released));
    read(BOOT_STATUS, status);
    check(status[8], $sformatf("%s: BOOT STATUS bit 8 not set during the reload", what));
    expect_read(FLASH_STATUS, 32'h0, DENIED);
    while (reload_start >= 0) @(posedge clk);
    check(reload_pulses[$].length >= CYCLES_PER_MS - 2 && reload_pulses[$].length <= CYCLES_PER_MS + 2,
          $sformatf("%s: cfg_reload_n low for %0d cycles", what, reload_pulses[$].length));
  endtask

  task automatic test_confirm_timeout();
    int first;
    longint released;

    power_up(UPDATE);
    released = cycle;
    first = flash.instructions.size();
    link_up = 1'b1;
    expect_watchdog(released, "no BOOT CONFIRM");
    check(reload_pulses.size() == 1 && reload_pulses[0].which == UPDATE, "the watchdog pulsed more than once");
    check(count_writes(first) == 0, "the watchdog wrote to the flash");
  endtask

  task automatic test_confirm_timeout_core_reset();
    longint released;

    power_up(UPDATE);
    released = cycle;
    wait_cycles(CONFIRM_TIMEOUT_MS * CYCLES_PER_MS / 2);
    core_reset();
    expect_watchdog(released, "a core_clk reset half way");
  endtask

  task automatic test_confirm_timeout_waits();
    longint released;
    longint expiry;
    int first;

    power_up(UPDATE);
    released = cycle;
    expiry = released + longint'(CONFIRM_TIMEOUT_MS) * CYCLES_PER_MS;
    flash.erase_time = 5.0 * CYCLES_PER_MS * CLOCK_PERIOD;
    wait_cycles(int'(expiry - 2 * CYCLES_PER_MS - cycle));
    first = flash.instructions.size();
    expect_write(FLASH_ADDRESS, UPDATE_BASE, UPDATE_BASE);
    flash_command(OP_FLASH_ERASE);
    while (reload_start < 0 && cycle < expiry + 8 * CYCLES_PER_MS) @(posedge clk);
    check(reload_start >= 0, "the watchdog did not pulse after the ERASE");
    if (reload_start >= 0) begin
      longint erase_end = cycle_of(flash.instructions[$].finish);
      $display("note: cfg_reload_n fell %0d cycles after the last status poll", reload_start - erase_end);
      check(!flash.busy && flash.instructions[$].opcode == FLASH_READ_STATUS,
            "the watchdog pulsed cfg_reload_n while the ERASE ran");
      check(reload_start >= erase_end && reload_start <= erase_end + CYCLES_PER_MS + 100,
            "the watchdog did not pulse when the ERASE ended");
    end
    expect_write_sequence(first, FLASH_SECTOR_ERASE, UPDATE_BASE, 0, "ERASE across the watchdog's expiry");
  endtask

  task automatic test_confirm_cancels_timeout();
    longint released;
    longint expiry;

    void'(put_tried_update(24));
    power_up(UPDATE);
    released = cycle;
    expiry = released + longint'(CONFIRM_TIMEOUT_MS) * CYCLES_PER_MS;
    link_up = 1'b1;
    flash.program_time = 3.0 * CYCLES_PER_MS * CLOCK_PERIOD;
    wait_cycles(int'(expiry - CYCLES_PER_MS - cycle));
    confirm(1'b1, "BOOT CONFIRM across the watchdog's expiry");
    wait_cycles(int'(expiry + 4 * CYCLES_PER_MS - cycle));
    check(reload_pulses.size() == 0, "a BOOT CONFIRM that succeeded did not cancel the watchdog");
  endtask

  task automatic test_update_reload();
    int first;
    answer_t answer;
    logic [31:0] status;

    flash.poke_word(CONFIRMED_WORD, 32'h0);
    start_image(UPDATE);
    first = flash.instructions.size();
    expect_write(RELOAD, RELOAD_KEY ^ 32'h100, 32'h0, DENIED);
    wait_cycles(100);
    check(reload_pulses.size() == 0 && reload_start < 0, "a refused RELOAD pulsed cfg_reload_n");
    access(1'b1, RELOAD, RELOAD_KEY, answer);
    check(answer.status == DONE && answer.value == 32'h0, "RELOAD in the update image was not taken");
    wait_cycles(10);
    check(reload_start >= 0 && reload_start - answer.taken <= 10, "RELOAD in the update image did not pulse cfg_reload_n");
    read(BOOT_STATUS, status);
    check(status[8], "BOOT STATUS bit 8 not set during the reload");
    expect_read(FLASH_ADDRESS, 32'h0, DENIED);
    while (reload_start >= 0) @(posedge clk);
    check(reload_pulses.size() == 1 && reload_pulses[0].length >= CYCLES_PER_MS - 2
          && reload_pulses[0].length <= CYCLES_PER_MS + 2, "RELOAD pulse length wrong");
    wait_cycles(20);
    read(BOOT_STATUS, status);
    check(!status[8], "BOOT STATUS bit 8 stayed set after the reload pulse");
    expect_no_instruction(first, "RELOAD in the update image");
  endtask

  // whole field update across both images

  task automatic wait_configuration(int count, int limit);
    longint start = cycle;
    while (configurations < count && cycle - start < limit) @(posedge clk);
    check(configurations >= count, $sformatf("configuration %0d did not happen", count));
  endtask

  task automatic test_update_sequence();
    logic [7:0] update [$];
    logic [7:0] data [$];
    logic [7:0] record [$];
    logic [31:0] crc;
    logic [31:0] status;
    longint done;

    start_image(GOLDEN);
    link_up = 1'b1;
    update = random_bytes(1000);
    crc = crc32_bytes(32'hFFFF_FFFF, update);

    flash_erase(RECORD_BASE);
    flash_erase(UPDATE_BASE);
    for (int at = 0; at < update.size(); at += 256) begin
      logic [7:0] page [$] = update[at : at + 255 < update.size() ? at + 255 : update.size() - 1];
      flash_program(UPDATE_BASE + at, page);
    end
    expect_write(FLASH_CRC, 32'h0, 32'hFFFF_FFFF);
    for (int at = 0; at < update.size(); at += 256) begin
      flash_read(UPDATE_BASE + at, update.size() - at < 256 ? update.size() - at : 256, data);
      foreach (data[i]) check(data[i] == update[at + i], "update read back wrong");
    end
    expect_read(FLASH_CRC, crc);

    record = record_bytes(32'(update.size()), crc);
    flash_program(RECORD_BASE, record);
    flash_read(RECORD_BASE, 16, data);
    foreach (data[i]) check(data[i] == record[i], "boot record read back wrong");

    // RELOAD runs the boot check, which tries the update
    reconfigure = 1'b1;
    expect_write(RELOAD, RELOAD_KEY, 32'h0);
    wait_configuration(2, 200_000);
    check(reload_pulses.size() == 1 && reload_pulses[0].which == GOLDEN, "the golden image did not pulse cfg_reload_n once");
    check(flash.peek_word(TRIED_WORD) == 32'h0, "the golden image did not mark the update tried");
    check(active == UPDATE, "the update image was not loaded");

    // the host accepts the running update
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check((status & 32'h301) == 32'h001, $sformatf("update image BOOT STATUS 0x%08x before BOOT CONFIRM", status));
    confirm(1'b1, "BOOT CONFIRM of the new update");
    wait_cycles((CONFIRM_TIMEOUT_MS + 3) * CYCLES_PER_MS);
    check(reload_pulses.size() == 1, "the confirmed update image pulsed cfg_reload_n");

    // the next power-up loads the confirmed update
    power_up(GOLDEN);
    wait_configuration(4, 200_000);
    check(reload_pulses.size() == 2 && reload_pulses[1].which == GOLDEN, "the golden image did not load the confirmed update");
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check(active == UPDATE && (status & 32'h301) == 32'h201,
          $sformatf("the update image after power-up shows BOOT STATUS 0x%08x", status));
    reconfigure = 1'b0;
  endtask

  task automatic test_update_unconfirmed_fallback();
    logic [31:0] crc = put_update(700, 12);
    logic [31:0] status;
    longint done;
    longint configured;

    put_record(RECORD_MAGIC, 32'd700, crc);
    reconfigure = 1'b1;
    link_up = 1'b1;
    power_up(GOLDEN);
    wait_configuration(2, 200_000);
    configured = cycle;
    check(active == UPDATE && flash.peek_word(TRIED_WORD) == 32'h0, "the golden image did not try the update");
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check((status & 32'h301) == 32'h001, $sformatf("update image BOOT STATUS 0x%08x", status));

    // no BOOT CONFIRM: the watchdog brings back the golden image, which stays
    wait_configuration(3, (CONFIRM_TIMEOUT_MS + 4) * CYCLES_PER_MS);
    check(reload_pulses.size() == 2 && reload_pulses[1].which == UPDATE, "the update image's watchdog did not pulse");
    if (reload_pulses.size() == 2)
      check(reload_pulses[1].start - configured >= (CONFIRM_TIMEOUT_MS - 1) * CYCLES_PER_MS,
            "the watchdog pulsed early");
    check(active == GOLDEN, "the golden image was not loaded after the watchdog");
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check(status[7:4] == 4'd2, $sformatf("golden BOOT STATUS 0x%08x after the watchdog, expected result 2", status));
    wait_cycles(3 * CYCLES_PER_MS);
    check(reload_pulses.size() == 2, "the golden image loaded the unconfirmed update again");
    reconfigure = 1'b0;

    // and at the next power-up
    golden_boot(expect_boot(2));
  endtask

  // confirm_erased_record: the next update erases the boot record while the running update is
  // still unconfirmed, and BOOT CONFIRM must not mark the record programmed after it

  task automatic test_confirm_erased_record();
    logic [31:0] crc = put_update(700, 13);
    logic [7:0] record [$];
    logic [7:0] data [$];
    logic [31:0] status;
    answer_t answer;
    longint done;

    put_record(RECORD_MAGIC, 32'd700, crc);
    flash.poke_word(TRIED_WORD, 32'h0);
    start_image(UPDATE);
    link_up = 1'b1;
    read(BOOT_STATUS, status);
    check((status & 32'h301) == 32'h001, $sformatf("update image BOOT STATUS 0x%08x before the next update", status));

    // update step 1, then BOOT CONFIRM
    flash_erase(RECORD_BASE);
    check(flash.peek_word(CONFIRMED_WORD) == 32'hFFFF_FFFF, "the record sector erase left CONFIRMED programmed");
    if (!plant) begin
      access(1'b1, BOOT_CONFIRM, CONFIRM_KEY, answer);
      wait_boot_done(done);
      read(BOOT_STATUS, status);
      $display("note: BOOT CONFIRM after the record erase answered status 0x%02x, BOOT STATUS 0x%08x", answer.status,
               status);
    end

    // update step 5, a record for a new image
    crc = put_update(900, 14);
    record = record_bytes(32'd900, crc);
    flash_program(RECORD_BASE, record);
    flash_read(RECORD_BASE, 16, data);
    foreach (data[i]) check(data[i] == record[i], "new boot record read back wrong");
    if (plant) flash.poke_word(CONFIRMED_WORD, 32'h0);

    wait_cycles(200);
    check(flash.peek_word(TRIED_WORD) == 32'hFFFF_FFFF,
          $sformatf("TRIED of the new record reads 0x%08x, expected erased 0xffffffff", flash.peek_word(TRIED_WORD)));
    check(flash.peek_word(CONFIRMED_WORD) == 32'hFFFF_FFFF,
          $sformatf("CONFIRMED of the new record reads 0x%08x, expected erased 0xffffffff before its image has run",
                    flash.peek_word(CONFIRMED_WORD)));
  endtask

  // confirm_refused_cases: BOOT CONFIRM finds the record it started with gone, replaced or no longer
  // marked tried

  task automatic refused_confirm(string what, bit reads_tried);
    int first = flash.instructions.size();
    logic [31:0] confirmed = flash.peek_word(CONFIRMED_WORD);
    logic [31:0] status;
    answer_t answer;
    longint done;
    bit good;

    take_snapshot();
    access(1'b1, BOOT_CONFIRM, CONFIRM_KEY, answer);
    check(answer.status == DONE && answer.value == 32'h0,
          $sformatf("%s: BOOT CONFIRM answered 0x%02x 0x%08x, expected 0x00 0x00000000", what, answer.status,
                    answer.value));
    read(BOOT_STATUS, status);
    check(status[8] && !status[10],
          $sformatf("%s: BOOT STATUS 0x%08x during BOOT CONFIRM, expected bit 8 set and bit 10 clear", what, status));
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check(status[10:9] == 2'b10,
          $sformatf("%s: BOOT STATUS 0x%08x after BOOT CONFIRM, expected bit 10 set and bit 9 clear", what, status));

    // the record page read first, TRIED too when the record still matches
    good = covers(first, RECORD_BASE + 12) && flash.instructions[first].address == 24'(RECORD_BASE);
    if (reads_tried) good &= find_read(TRIED_WORD, first + 1) > first;
    if (!good) begin
      fail($sformatf("%s: BOOT CONFIRM did not read the record page%s", what, pick(reads_tried, " and TRIED", "")));
      show_instructions(first);
    end
    if (count_writes(first) != 0) begin
      fail($sformatf("%s: BOOT CONFIRM sent %0d write instructions", what, count_writes(first)));
      show_instructions(first);
    end
    check(flash.peek_word(CONFIRMED_WORD) == confirmed,
          $sformatf("%s: CONFIRMED reads 0x%08x, was 0x%08x", what, flash.peek_word(CONFIRMED_WORD), confirmed));
    void'(changed_bytes(0, 0));
  endtask

  task automatic test_confirm_refused_cases();
    logic [31:0] crc = put_tried_update(30);
    logic [31:0] status;
    longint released;
    longint done;

    start_image(UPDATE);
    released = cycle;
    link_up = 1'b1;
    read(BOOT_STATUS, status);
    check((status & 32'h701) == 32'h001, $sformatf("update image BOOT STATUS 0x%08x at start", status));

    // update step 1, the record sector erased
    flash_erase(RECORD_BASE);
    refused_confirm("record erased", 1'b0);

    // and a record for the next image written there
    flash_program(RECORD_BASE, record_bytes(32'd900, put_update(900, 31)));
    refused_confirm("a new record", 1'b0);

    // another valid record, still marked tried
    // A planted run writes the kept record back here, so the BOOT CONFIRM confirms and the test must fail.
    put_record(RECORD_MAGIC, 32'd700, plant ? crc : crc ^ 32'h0000_0100);
    flash.poke_word(TRIED_WORD, 32'h0);
    refused_confirm("another IMAGE CRC", 1'b0);
    put_record(RECORD_MAGIC, 32'd701, crc);
    refused_confirm("another LENGTH", 1'b0);

    // the same record written again after an erase, so TRIED reads erased
    flash_erase(RECORD_BASE);
    flash_program(RECORD_BASE, record_bytes(32'd700, crc));
    refused_confirm("TRIED erased under the same record", 1'b1);

    // the record marked tried again confirms, and clears bit 10
    flash_program(TRIED_WORD, '{8'h00, 8'h00, 8'h00, 8'h00});
    $display("note: the refusals ended %0d cycles after the update image started", cycle - released);
    check(reload_pulses.size() == 0, "the watchdog pulsed cfg_reload_n before the last BOOT CONFIRM");
    confirm(1'b1, "BOOT CONFIRM with the record marked tried again");
    wait_cycles(int'(released + (CONFIRM_TIMEOUT_MS + 3) * CYCLES_PER_MS - cycle));
    check(reload_pulses.size() == 0, "the watchdog pulsed cfg_reload_n after BOOT CONFIRM");

    // a refusal leaves the confirm timer running
    flash.poke_word(CONFIRMED_WORD, 32'hFFFF_FFFF);
    power_up(UPDATE);
    released = cycle;
    wait_boot_done(done);
    flash.poke_word(TRIED_WORD, 32'hFFFF_FFFF);
    refused_confirm("TRIED erased after a board reset", 1'b1);
    expect_watchdog(released, "a refused BOOT CONFIRM");

    // a board reset clears bit 10, and an image that started on an invalid record confirms none
    crc = put_update(700, 32);
    put_record(RECORD_MAGIC, 32'd700, crc, 32'h1);
    flash.poke_word(TRIED_WORD, 32'h0);
    power_up(UPDATE);
    wait_boot_done(done);
    read(BOOT_STATUS, status);
    check((status & 32'h701) == 32'h001, $sformatf("BOOT STATUS 0x%08x after a board reset that followed a refusal",
                                                   status));
    put_record(RECORD_MAGIC, 32'd700, crc);
    refused_confirm("the record CRC mended after the start", 1'b0);
  endtask

  // core_clk reset in the middle of a flash operation

  task automatic check_after_core_reset(string what);
    expect_read(FLASH_ADDRESS, 32'h0);
    expect_read(FLASH_LENGTH, 32'd256);
    expect_read(FLASH_CRC, 32'hFFFF_FFFF);
    expect_read(FLASH_DATA, 32'h0);
    expect_read(SCRATCH, 32'h0);
    expect_read(WINDOW, 32'd128);
    expect_read(WEIGHTS + 16'h7C, 32'h0);
    expect_read(RESET_EVENTS, 32'h1);
    expect_read(BOOT_STATUS, 32'h0);
  endtask

  task automatic dirty_registers();
    expect_write(SCRATCH, 32'h55, 32'h55);
    expect_write(WINDOW, 32'd7, 32'd7);
    expect_write(WEIGHTS + 16'h7C, 32'h9, 32'h9);
    expect_write(RESET_EVENTS, 32'h1, 32'h0);
  endtask

  // a FLASH STATUS read offered in the first cycle after a core_clk reset
  task automatic core_reset_with_first_access(output answer_t answer);
    int id;
    sync();
    #(3.0) rst_n[active] = 1'b0;
    hold_requests = 1'b1;
    post(1'b0, FLASH_STATUS, 32'h0, id);
    repeat (16) @(negedge clk);
    #(1.0);
    rst_n[active] = 1'b1;
    hold_requests = 1'b0;
    wait_answer(id, answer);
  endtask

  task automatic test_core_reset_program();
    answer_t answer;
    logic [7:0] data [$];
    int first;
    int programmed;

    start_image(GOLDEN);
    dirty_registers();
    take_snapshot();
    data = random_bytes(256);
    flash_fill(data);
    expect_write(FLASH_ADDRESS, UPDATE_BASE, UPDATE_BASE);
    expect_write(FLASH_LENGTH, 32'd256, 32'd256);
    flash_command(OP_FLASH_PROGRAM);

    // two bits into a data byte, so that the part drops the instruction
    while (flash.data_bytes_now() < 100) @(posedge clk);
    wait_cycles(9);
    flash.allow_cut = 1'b1;
    first = flash.instructions.size();
    core_reset_with_first_access(answer);
    check(answer.status == DONE && answer.value == 32'h0,
          $sformatf("FLASH STATUS right after the core_clk reset answered 0x%02x 0x%08x", answer.status, answer.value));
    check(flash.instructions.size() == first + 1 && flash.instructions[first].opcode == FLASH_PAGE_PROGRAM
          && flash.instructions[first].bytes < 256, "the PAGE PROGRAM was not stopped by the core_clk reset");
    flash.allow_cut = 1'b0;
    programmed = flash.instructions[first].cut ? 0 : flash.instructions[first].bytes;
    $display("note: the core_clk reset ended the PAGE PROGRAM after %0d bytes%s", flash.instructions[first].bytes,
             pick(flash.instructions[first].cut, " and part of a byte", ""));
    wait_cycles(2_000);
    for (int i = 0; i < programmed; i++) check(flash.memory[UPDATE_BASE + i] == data[i], "a partial PAGE PROGRAM wrote the wrong bytes");
    void'(changed_bytes(UPDATE_BASE, UPDATE_BASE + programmed));
    check_after_core_reset("PROGRAM");
    expect_no_instruction(first + 1, "the port after a core_clk reset");

    // the page buffer starts empty and the port works again
    data = random_bytes(256);
    flash_fill(data);
    expect_write_status(FLASH_DATA, 32'h0, DENIED);
    expect_write(FLASH_ADDRESS, UPDATE_BASE + 'h100, UPDATE_BASE + 'h100);
    flash_command(OP_FLASH_PROGRAM);
    flash_wait_idle();
    for (int i = 0; i < 256; i++)
      if (flash.memory[UPDATE_BASE + 'h100 + i] !== data[i]) begin
        fail("PROGRAM after a core_clk reset wrote the wrong bytes");
        break;
      end
  endtask

  task automatic test_core_reset_erase();
    answer_t answer;
    logic [31:0] status;
    logic [7:0] data [$];
    int polls = 0;

    start_image(GOLDEN);
    dirty_registers();
    pattern('h41_0000, 'h100, 3);
    expect_write(FLASH_ADDRESS, 32'h41_0000, 32'h41_0000);
    flash_command(OP_FLASH_ERASE);
    while (flash.count(FLASH_READ_STATUS, 0) < 2) @(posedge clk);
    flash.allow_cut = 1'b1;
    core_reset_with_first_access(answer);
    flash.allow_cut = 1'b0;
    check(answer.status == DONE && answer.value == 32'h0,
          $sformatf("FLASH STATUS right after the core_clk reset answered 0x%02x 0x%08x", answer.status, answer.value));
    check_after_core_reset("ERASE");

    // the part is still erasing, and READ STATUS shows it
    flash_command(OP_FLASH_STATUS);
    flash_wait_idle();
    read(FLASH_STATUS, status);
    check(flash.busy && status == 32'h0300, $sformatf("READ STATUS during the erase gave FLASH STATUS 0x%08x", status));
    do begin
      flash_command(OP_FLASH_STATUS);
      flash_wait_idle();
      read(FLASH_STATUS, status);
      polls++;
    end while (status[8] && polls < 1_000);
    check(status == 32'h0, $sformatf("FLASH STATUS 0x%08x after the erase ended", status));
    flash_read('h41_0000, 16, data);
    foreach (data[i]) check(data[i] == 8'hFF, "the erase started before the core_clk reset did not finish");
  endtask

  task automatic test_core_reset_read();
    answer_t answer;
    logic [7:0] data [$];

    start_image(GOLDEN);
    dirty_registers();
    pattern('h10_0000, 'h200, 8);
    expect_write(FLASH_ADDRESS, 32'h10_0000, 32'h10_0000);
    flash_command(OP_FLASH_READ);
    while (flash.data_bytes_now() < 100) @(posedge clk);
    flash.allow_cut = 1'b1;
    core_reset_with_first_access(answer);
    flash.allow_cut = 1'b0;
    check(answer.status == DONE && answer.value == 32'h0,
          $sformatf("FLASH STATUS right after the core_clk reset answered 0x%02x 0x%08x", answer.status, answer.value));
    check_after_core_reset("READ");
    flash_read('h10_0000, 256, data);
    foreach (data[i])
      if (data[i] !== flash.memory['h10_0000 + i]) begin
        fail("READ after a core_clk reset returned the wrong bytes");
        break;
      end
    expect_read(FLASH_CRC, crc32_bytes(32'hFFFF_FFFF, data));
  endtask

  // first_cycle_after_reset: accesses offered in the first cycle after a core_clk reset

  task automatic test_first_cycle_after_reset();
    int write_id;
    int read_id;
    int id_read_id;
    answer_t answer;
    longint released;

    start_image(GOLDEN);
    expect_write(SCRATCH, 32'h1234, 32'h1234);
    sync();

    @(posedge clk);
    #(3.0) rst_n[GOLDEN] = 1'b0;
    hold_requests = 1'b1;
    post(1'b1, SCRATCH, 32'hCAFE_0001, write_id);
    post(1'b0, SCRATCH, 32'h0, read_id);
    post(1'b0, ID, 32'h0, id_read_id);
    repeat (16) @(negedge clk);
    #(1.0);
    rst_n[GOLDEN] = 1'b1;
    hold_requests = 1'b0;
    released = cycle;
    wait_answer(write_id, answer);
    $display("note: the first access was taken %0d cycles after the reset ended", answer.taken - released);
    check(answer.status == DONE && answer.value == 32'hCAFE_0001, "the write offered as the reset ended went wrong");
    wait_answer(read_id, answer);
    check(answer.status == DONE && answer.value == 32'hCAFE_0001, "the read after it did not see the write");
    wait_answer(id_read_id, answer);
    check(answer.status == DONE && answer.value == 32'h544D_5255, "the ID read offered as the reset ended went wrong");

    // an access taken just before the reset is dropped or answered, never answered twice
    post(1'b0, ID, 32'h0, id_read_id);
    while (last_taken_id != id_read_id) @(negedge clk);
    fork
      core_reset(16, 1'b0);
    join_none
    @(posedge clk);
    hold_requests = 1'b1;
    post(1'b0, SCRATCH, 32'h0, read_id);
    wait_answer(id_read_id, answer);
    $display("note: an access taken the cycle before the reset was %s", pick(answer.lost, "dropped", "answered"));
    while (core_in_reset()) @(negedge clk);
    hold_requests = 1'b0;
    wait_answer(read_id, answer);
    check(answer.status == DONE && answer.value == 32'h0, "the access after a reset was answered wrongly");
    wait_cycles(20);
    check(taken.size() == 0 && pending.size() == 0, "an access was left over after the reset");
  endtask

  // offered_through_reset: accesses offered while the core_clk reset is held are taken only after it

  task automatic test_offered_through_reset();
    int write_id;
    int read_id;
    answer_t answer;
    longint released;

    check_port_rule = 1'b1;
    start_image(GOLDEN);
    sync();
    @(posedge clk);
    #(3.0) rst_n[GOLDEN] = 1'b0;
    post(1'b1, SCRATCH, 32'hCAFE_0002, write_id);
    post(1'b0, SCRATCH, 32'h0, read_id);
    repeat (16) @(negedge clk);
    rst_n[GOLDEN] = 1'b1;
    released = cycle;
    wait_answer(write_id, answer);
    while (core_in_reset()) @(posedge clk);
    $display("note: the first access was taken %0d cycles after the reset ended", answer.taken - released);
    check(answer.taken >= released, "an access was taken before the reset ended");
    check(answer.status == DONE && answer.value == 32'hCAFE_0002, "the write offered through the reset went wrong");
    wait_answer(read_id, answer);
    check(answer.status == DONE && answer.value == 32'hCAFE_0002, "the read after it did not see the write");
  endtask

  // every test is its own process, so each compiles to a function of its own
  `REGISTERS_TEST(flash_model)
  `REGISTERS_TEST(reset_values)
  `REGISTERS_TEST(access_types)
  `REGISTERS_TEST(back_to_back)
  `REGISTERS_TEST(window)
  `REGISTERS_TEST(weights)
  `REGISTERS_TEST(counters)
  `REGISTERS_TEST(reset_events)
  `REGISTERS_TEST(domain_reset)
  `REGISTERS_TEST(stale_events)
  `REGISTERS_TEST(flash_read)
  `REGISTERS_TEST(flash_program)
  `REGISTERS_TEST(flash_erase)
  `REGISTERS_TEST(flash_read_status)
  `REGISTERS_TEST(flash_spi_timing)
  `REGISTERS_TEST(flash_guard)
  `REGISTERS_TEST(flash_guard_update)
  `REGISTERS_TEST(flash_guard_alias)
  `REGISTERS_TEST(flash_guard_alias_update)
  `REGISTERS_TEST(flash_busy)
  `REGISTERS_TEST(flash_timeout)
  `REGISTERS_TEST(boot_no_update)
  `REGISTERS_TEST(boot_bad_record)
  `REGISTERS_TEST(update_corrupt)
  `REGISTERS_TEST(boot_tried_unconfirmed)
  `REGISTERS_TEST(boot_confirmed)
  `REGISTERS_TEST(boot_untried_load)
  `REGISTERS_TEST(boot_tried_write_fails)
  `REGISTERS_TEST(boot_tried_write_timeout)
  `REGISTERS_TEST(boot_record_power_loss)
  `REGISTERS_TEST(boot_check_denies)
  `REGISTERS_TEST(boot_first_cycle)
  `REGISTERS_TEST(boot_core_reset_restart)
  `REGISTERS_TEST(boot_reload_golden)
  `REGISTERS_TEST(update_start)
  `REGISTERS_TEST(confirm_write)
  `REGISTERS_TEST(confirm_denied)
  `REGISTERS_TEST(confirm_already)
  `REGISTERS_TEST(confirm_failure)
  `REGISTERS_TEST(confirm_core_reset)
  `REGISTERS_TEST(confirm_timeout)
  `REGISTERS_TEST(confirm_timeout_core_reset)
  `REGISTERS_TEST(confirm_timeout_waits)
  `REGISTERS_TEST(confirm_cancels_timeout)
  `REGISTERS_TEST(update_reload)
  `REGISTERS_TEST(update_sequence)
  `REGISTERS_TEST(update_unconfirmed_fallback)
  `REGISTERS_TEST(confirm_erased_record)
  `REGISTERS_TEST(confirm_refused_cases)
  `REGISTERS_TEST(core_reset_program)
  `REGISTERS_TEST(core_reset_erase)
  `REGISTERS_TEST(core_reset_read)
  `REGISTERS_TEST(first_cycle_after_reset)
  `REGISTERS_TEST(offered_through_reset)
