module sdram_model #(
  // Timing of the -75 speed grade (133 MHz at CAS latency 3), assumed from
  // the Micron data sheet "256Mb: x4, x8, x16 SDRAM", table "Electrical
  // Characteristics and Recommended AC Operating Conditions", unless noted.
  parameter real T_CK   = 7.5,
  parameter real T_AC   = 5.4,
  parameter real T_OH   = 3.0,
  parameter real T_LZ   = 1.0,
  parameter real T_HZ   = 5.4,
  parameter real T_CMS  = 1.5,
  parameter real T_CMH  = 0.8,
  parameter real T_DS   = 1.5,
  parameter real T_DH   = 0.8,
  parameter real T_RCD  = 20.0,
  parameter real T_RP   = 20.0,
  parameter real T_RAS  = 44.0,
  parameter real T_RAS_MAX = 120000.0,
  parameter real T_RC   = 66.0,
  parameter real T_RRD  = 15.0,
  parameter real T_WR   = 15.0,   // 1 cycle + 7.5 ns at 7.5 ns
  parameter real T_RFC  = 66.0,
  // assumed, same data sheet, 8,192 rows in 64 ms
  parameter real T_REFI = 7812.5,
  // assumed, same data sheet, section Initialization
  parameter real T_POWERUP = 100000.0,
  // assumed, same data sheet, table of AC functional characteristics
  parameter int  T_MRD_CK = 2,
  // A refresh may fall at most one interval behind, and at most eight
  // refreshes count ahead. Both are assumed, after the JEDEC rule for later
  // SDRAM generations, and are stricter than 8,192 refreshes in any 64 ms.
  parameter int  REFRESH_BEHIND = 1,
  parameter int  REFRESH_AHEAD  = 8,
  // board and I/O delay from the controller's clock pin back to its data
  // pins, added to tAC and tOH (a testbench may change out_delay before
  // the first clock edge)
  parameter real OUT_DELAY = 0.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  inout  wire  [63:0] dq,
  input  logic        host_drives
);

  localparam real EPS = 0.001;

  typedef struct packed {
    longint     edge_no;
    logic [1:0] bank;
    logic [12:0] row;
    logic [8:0] col;
  } beat_t;

  // storage, four x16 parts side by side
  logic [63:0] mem [logic [23:0]];

  // the time each word was last written, read by the testbench's reports
  realtime written_at [logic [23:0]];

  // counters read by the testbench
  longint write_words;
  longint read_words;
  longint refreshes;
  longint activates;
  real    max_refresh_gap;

  // state
  longint edge_no;
  real    first_edge;
  real    last_edge;
  real    ctrl_change;
  real    dq_change;
  real    dq_hold_until;
  int     init_state;      // 0 power-up, 1 precharged, 2 ready
  int     init_refreshes;
  int     cas_latency;
  int     burst_length;
  longint mode_edge;
  real    refresh_time;
  real    arm_time;
  longint refresh_ticks;
  int     refresh_credit;
  bit     overdue;
  real    last_act_time;
  bit     bank_active [4];
  logic [12:0] bank_row [4];
  real    act_time [4];
  real    pre_time [4];
  real    wdata_time [4];
  bit     ap_pending [4];
  real    ap_time [4];
  beat_t  write_beats [$];
  beat_t  read_beats [$];
  logic [7:0] dqm_prev;

  real         out_delay;
  logic [63:0] drive_data;
  logic        drive_en;
  bit          driving_beat;

  assign dq = drive_en ? drive_data : 'z;

  initial begin
    write_words     = 0;
    read_words      = 0;
    refreshes       = 0;
    activates       = 0;
    max_refresh_gap = 0.0;
    edge_no         = 0;
    first_edge      = -1.0;
    last_edge       = -1.0;
    ctrl_change     = 0.0;
    dq_change       = 0.0;
    dq_hold_until   = -1.0;
    init_state      = 0;
    init_refreshes  = 0;
    cas_latency     = 0;
    burst_length    = 0;
    mode_edge       = -100;
    refresh_time    = -1.0e9;
    arm_time        = 0.0;
    refresh_ticks   = 0;
    refresh_credit  = 0;
    overdue         = 1'b0;
    last_act_time   = -1.0e9;
    out_delay       = OUT_DELAY;
    drive_en        = 1'b0;
    drive_data      = '0;
    driving_beat    = 1'b0;
    dqm_prev        = '1;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      bank_row[b]    = '0;
      act_time[b]    = -1.0e9;
      pre_time[b]    = -1.0e9;
      wdata_time[b]  = -1.0e9;
      ap_pending[b]  = 1'b0;
      ap_time[b]     = -1.0e9;
    end
  end

  function automatic logic [23:0] key(logic [1:0] bank, logic [12:0] row, logic [8:0] col);
    return {bank, row, col};
  endfunction

  task automatic violation(string what);
    $fatal(1, "sdram_model: %s at %0.3f ns", what, $realtime);
  endtask

  task automatic check_since(real since, real limit, string what);
    if ($realtime - since < limit - EPS) violation(what);
  endtask

  // setup and hold of the command, address and mask pins
  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    ctrl_change = $realtime;
    if (last_edge >= 0.0 && $realtime - last_edge < T_CMH - EPS)
      violation("command or address hold time");
  end

  // setup and hold of write data
  always @(dq) begin
    dq_change = $realtime;
    if (!drive_en && $realtime < dq_hold_until - EPS)
      violation("write data hold time");
  end

  // contention on DQ
  always @(drive_en or host_drives)
    if (drive_en && host_drives) violation("DQ driven by the SDRAM and the controller at once");

  // an auto precharge that has begun closes its bank
  task automatic settle_banks();
    for (int b = 0; b < 4; b++)
      if (ap_pending[b] && $realtime >= ap_time[b] - EPS) begin
        ap_pending[b]  = 1'b0;
        bank_active[b] = 1'b0;
        pre_time[b]    = ap_time[b];
      end
  endtask

  task automatic precharge_bank(int b);
    if (ap_pending[b]) violation("PRECHARGE to a bank with auto precharge in progress");
    if (bank_active[b]) begin
      check_since(act_time[b], T_RAS, "tRAS");
      check_since(wdata_time[b], T_WR, "tWR");
      bank_active[b] = 1'b0;
      pre_time[b]    = $realtime;
    end
  endtask

  task automatic check_all_idle(string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] || ap_pending[b]) violation({what, " with a bank open"});
      check_since(pre_time[b], T_RP, {"tRP before ", what});
    end
    check_since(refresh_time, T_RFC, {"tRFC before ", what});
    if (edge_no - mode_edge < longint'(T_MRD_CK)) violation({"tMRD before ", what});
  endtask

  // Refreshes are counted against elapsed intervals. A controller that
  // falls behind is accepted only if it next starts a full
  // re-initialization, which is how the controller restarts after its own
  // reset, and the contents are then lost.
  task automatic update_refresh();
    longint ticks;
    if (init_state != 2) return;
    ticks = longint'($floor(($realtime - arm_time) / T_REFI));
    if (ticks > refresh_ticks) begin
      refresh_credit -= int'(ticks - refresh_ticks);
      refresh_ticks = ticks;
    end
    if (refresh_credit < -REFRESH_BEHIND) overdue = 1'b1;
  endtask

  task automatic start_burst(bit is_read, int b, logic [8:0] col, bit auto_pre);
    beat_t beat;
    // a new column command cuts short the burst before it
    if (is_read) begin
      while (read_beats.size() > 0 && read_beats[read_beats.size() - 1].edge_no >= edge_no + longint'(cas_latency))
        void'(read_beats.pop_back());
      write_beats.delete();
    end else begin
      if (read_beats.size() > 0 && read_beats[read_beats.size() - 1].edge_no >= edge_no)
        violation("WRITE while read data is still due");
      write_beats.delete();
    end
    for (int i = 0; i < burst_length; i++) begin
      beat.bank = 2'(b);
      beat.row  = bank_row[b];
      beat.col  = {col[8:3], col[2:0] + 3'(i)};
      beat.edge_no = edge_no + (is_read ? longint'(cas_latency) : 64'sd0) + longint'(i);
      if (is_read) read_beats.push_back(beat);
      else         write_beats.push_back(beat);
    end
    if (auto_pre) begin
      ap_pending[b] = 1'b1;
      if (is_read) ap_time[b] = $realtime + burst_length * T_CK;
      else         ap_time[b] = $realtime + (burst_length - 1) * T_CK + T_WR;
      if (ap_time[b] - act_time[b] < T_RAS - EPS) violation("tRAS before auto precharge");
    end
  endtask

  always @(posedge clk) begin
    logic [3:0] command;
    int b;

    // clock
    if (last_edge >= 0.0 && $realtime - last_edge < T_CK - EPS) violation("clock period below tCK");
    if (first_edge < 0.0) first_edge = $realtime;
    last_edge = $realtime;
    edge_no++;
    if (edge_no > 2) begin
      if (cke !== 1'b1) violation("CKE not high (power-down and self refresh are not modelled)");
      if ($realtime - ctrl_change < T_CMS - EPS) violation("command or address setup time");
    end

    settle_banks();
    update_refresh();

    // command
    command = {cs_n, ras_n, cas_n, we_n};
    b = int'(ba);
    if (cs_n !== 1'b0 || command == 4'b0111) begin
      // inhibit or no operation
    end else if (init_state == 2 && overdue) begin
      if (command == 4'b0010 && a[10]) begin
        mem.delete();
        init_state     = 1;
        init_refreshes = 0;
        overdue        = 1'b0;
        for (int i = 0; i < 4; i++) precharge_bank(i);
      end else begin
        violation("missing refresh");
      end
    end else if (init_state == 0) begin
      if ($realtime - first_edge < T_POWERUP - EPS) violation("command before the power-up wait ended");
      if (command != 4'b0010 || !a[10]) violation("first command is not PRECHARGE ALL");
      init_state = 1;
      for (int i = 0; i < 4; i++) pre_time[i] = $realtime;
    end else begin
      case (command)
        4'b0011: begin
          if (init_state != 2) violation("ACTIVE before initialization");
          if (bank_active[b] || ap_pending[b]) violation("ACTIVE to an open bank");
          check_since(pre_time[b], T_RP, "tRP");
          check_since(act_time[b], T_RC, "tRC");
          check_since(last_act_time, T_RRD, "tRRD");
          check_since(refresh_time, T_RFC, "tRFC");
          if (edge_no - mode_edge < longint'(T_MRD_CK)) violation("tMRD");
          bank_active[b] = 1'b1;
          bank_row[b]    = a;
          act_time[b]    = $realtime;
          last_act_time  = $realtime;
          activates++;
        end
        4'b0101, 4'b0100: begin
          if (init_state != 2) violation("READ or WRITE before initialization");
          if (!bank_active[b] || ap_pending[b]) violation("READ or WRITE to a closed row");
          check_since(act_time[b], T_RCD, "tRCD");
          start_burst(command == 4'b0101, b, a[8:0], a[10]);
        end
        4'b0010: begin
          if (a[10]) for (int i = 0; i < 4; i++) precharge_bank(i);
          else       precharge_bank(b);
          while (read_beats.size() > 0 && read_beats[read_beats.size() - 1].edge_no >= edge_no + longint'(cas_latency))
            void'(read_beats.pop_back());
        end
        4'b0001: begin
          check_all_idle("AUTO REFRESH");
          if (init_state == 2) begin
            if (refresh_time >= 0.0 && $realtime - refresh_time > max_refresh_gap)
              max_refresh_gap = $realtime - refresh_time;
            refresh_credit = (refresh_credit + 1 > REFRESH_AHEAD) ? REFRESH_AHEAD : refresh_credit + 1;
          end else begin
            init_refreshes++;
          end
          refresh_time = $realtime;
          refreshes++;
        end
        4'b0000: begin
          check_all_idle("LOAD MODE REGISTER");
          if (init_state == 1 && init_refreshes < 2) violation("LOAD MODE REGISTER before two AUTO REFRESH");
          if (a[12:10] != '0 || a[9] || a[8:7] != '0 || a[3]) violation("unsupported mode register value");
          if (a[2:0] != 3'b011) violation("unsupported burst length, only 8 is modelled");
          burst_length = 8;
          case (a[6:4])
            3'b010:  cas_latency = 2;
            3'b011:  cas_latency = 3;
            default: violation("unsupported CAS latency");
          endcase
          mode_edge = edge_no;
          if (init_state == 1) begin
            init_state     = 2;
            arm_time       = $realtime;
            refresh_ticks  = 0;
            refresh_credit = 0;
          end
        end
        default: violation("unsupported command");
      endcase
    end


    // write data
    while (write_beats.size() > 0 && write_beats[0].edge_no < edge_no) void'(write_beats.pop_front());
    if (write_beats.size() > 0 && write_beats[0].edge_no == edge_no) begin
      beat_t beat;
      logic [63:0] word;
      beat = write_beats.pop_front();
      if ($realtime - dq_change < T_DS - EPS) violation("write data setup time");
      dq_hold_until = $realtime + T_DH;
      word = mem.exists(key(beat.bank, beat.row, beat.col)) ? mem[key(beat.bank, beat.row, beat.col)] : 'x;
      for (int i = 0; i < 8; i++)
        if (!dqm[i]) word[8*i +: 8] = dq[8*i +: 8];
      if (dqm != '1) begin
        mem[key(beat.bank, beat.row, beat.col)] = word;
        written_at[key(beat.bank, beat.row, beat.col)] = $realtime;
        write_words++;
      end
      wdata_time[beat.bank] = $realtime;
    end

    // read data for the next edge, masked by DQM two edges ahead of it
    while (read_beats.size() > 0 && read_beats[0].edge_no <= edge_no) void'(read_beats.pop_front());
    if (read_beats.size() > 0 && read_beats[0].edge_no == edge_no + 1 && dqm_prev != '1) begin
      logic [63:0] word;
      if (dqm_prev != '0) violation("DQM masks part of a read word (only whole words are modelled)");
      word = mem.exists(key(read_beats[0].bank, read_beats[0].row, read_beats[0].col))
           ? mem[key(read_beats[0].bank, read_beats[0].row, read_beats[0].col)] : 'x;
      read_words++;
      drive_beat(word, !driving_beat);
      driving_beat = 1'b1;
    end else if (driving_beat) begin
      release_bus();
      driving_beat = 1'b0;
    end
    dqm_prev = dqm;

    for (int i = 0; i < 4; i++)
      if (bank_active[i] && !ap_pending[i] && $realtime - act_time[i] > T_RAS_MAX + EPS)
        violation("row open longer than tRAS maximum");
  end

  // Read data leaves tAC after the edge before the one it is sampled at and
  // is held tOH after the next. The word is inverted in between, so a capture
  // outside the valid window reads wrong data.
  task automatic drive_beat(logic [63:0] word, bit first);
    fork
      begin
        if (first) begin
          #(T_LZ + out_delay);
          drive_data = ~word;
          drive_en   = 1'b1;
          #(T_AC - T_LZ);
        end else begin
          #(T_OH + out_delay);
          drive_data = ~drive_data;
          #(T_AC - T_OH);
        end
        drive_data = word;
      end
    join_none
  endtask

  task automatic release_bus();
    fork
      begin
        #(T_OH + out_delay);
        drive_data = ~drive_data;
        #(T_HZ - T_OH);
        drive_en = 1'b0;
      end
    join_none
  endtask

  // called by the testbench before it finishes
  task automatic end_check();
    update_refresh();
    if (init_state == 2 && overdue) violation("missing refresh at the end of the run");
  endtask

endmodule
