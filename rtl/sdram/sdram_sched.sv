module sdram_sched
  import timaru_pkg::*;
  import sdram_pkg::*;
#(
  parameter int POWERUP_CYCLES = 13334,
  parameter int REFRESH_CYCLES = 1041,
  parameter int READ_DELAY     = 8,
  parameter int LEVEL_BITS     = 10
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [SDRAM_PORTS-1:0]                 head_valid,
  output logic [SDRAM_PORTS-1:0]                 head_ready,
  input  logic [SDRAM_PORTS-1:0]                 head_write,
  input  logic [SDRAM_PORTS-1:0][7:0]            head_slot,
  input  logic [SDRAM_PORTS-1:0][2:0]            head_burst,
  input  logic [SDRAM_PORTS-1:0]                 client_down,
  input  logic [SDRAM_PORTS-1:0][LEVEL_BITS-1:0] rdata_level,

  output logic [SDRAM_PORTS-1:0]                 wdata_pop,
  output logic [SDRAM_PORTS-1:0]                 rdata_push,
  output logic [SDRAM_PORTS-1:0]                 ack_push,
  output logic                                   ready,

  output logic                                   beat_write,
  output logic                                   beat_poison,
  output logic                                   beat_mask,
  output logic [PORT_BITS-1:0]                   beat_port,

  // A reset that is low when the clock starts acts only at the first edge,
  // where the pin stages already sample these two, so they start as their
  // reset values, as the flip-flops do after configuration.
  /* verilator lint_off PROCASSINIT */
  output logic [3:0]                             cmd = CMD_INHIBIT,
  output logic [1:0]                             bank,
  output logic [12:0]                            addr,
  output logic                                   mask_all = 1'b1
  /* verilator lint_on PROCASSINIT */
);

  // Each group of registers takes its own copy of the reset, asserted at once and released on
  // the next edge with the others, because one reset net to every register along the SDRAM
  // band left too little of the sdram_clk period.
  logic [2:0] group_rst_n;

  for (genvar g = 0; g < 3; g++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) group_rst_n[g] <= 1'b0;
      else        group_rst_n[g] <= 1'b1;
  end

  // timing in cycles of 7.5 ns, rounded up from the SDRAM model's figures
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RC  = 9;
  localparam int T_RRD = 2;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int CAS   = 3;
  localparam int BL    = 8;

  // column command with auto precharge to the next activate of that bank
  localparam int READ_CLOSE  = BL + T_RP;
  localparam int WRITE_CLOSE = BL - 1 + T_WR + T_RP;
  // The SDRAM releases DQ within a cycle after its last read word, and the
  // data output enable rises one cycle ahead of the first write word.
  localparam int READ_TO_WRITE = CAS + BL + 2;
  localparam int INIT_REFRESHES = 8;

  localparam int DEPTH = 1 << (LEVEL_BITS - 1);

  localparam int WAIT_BITS = $clog2(POWERUP_CYCLES + 1) + 1;
  localparam int TICK_BITS = $clog2(REFRESH_CYCLES);

  typedef enum logic [2:0] {
    PHASE_POWERUP,
    PHASE_REFRESH,
    PHASE_MODE,
    PHASE_SETTLE,
    PHASE_RUN
  } phase_e;

  phase_e                 phase;
  logic [WAIT_BITS-1:0]   wait_count;   // cycles left less one, negative when done
  logic                   wait_done;
  logic [3:0]             init_refreshes;

  // requests taken from the ports, waiting for their turn
  logic [SDRAM_PORTS-1:0]       pend_valid;
  logic [SDRAM_PORTS-1:0]       pend_write;
  logic [SDRAM_PORTS-1:0][7:0]  pend_slot;
  logic [SDRAM_PORTS-1:0][2:0]  pend_burst;
  logic [SDRAM_PORTS-1:0][1:0]  pend_age;
  logic [SDRAM_PORTS-1:0][LEVEL_BITS-1:0] level;
  logic [SDRAM_PORTS-1:0]       room;
  logic [SDRAM_PORTS-1:0][3:0]  reads_out;
  logic [SDRAM_PORTS-1:0]       kill;
  logic [SDRAM_PORTS-1:0]       kill_next;
  logic [SDRAM_PORTS-1:0]       pend_valid_next;
  logic [SDRAM_PORTS-1:0]       busy;
  logic [SDRAM_PORTS-1:0]       busy_q;
  logic [SDRAM_PORTS-1:0]       eligible;

  // poison fill after initialization, the top bit set once every burst is done
  logic [11:0]            fill_count;
  logic                   fill_active;
  logic [7:0]             fill_slot;
  logic [2:0]             fill_burst;

  // burst issuing column commands, and the one after it
  logic                   cur_valid;
  logic                   cur_write;
  logic                   cur_keep;
  logic [PORT_BITS-1:0]   cur_port;
  logic [1:0]             cur_bank;
  logic [5:0]             cur_row;
  logic [2:0]             cur_burst;
  logic [2:0]             cur_column;

  logic                   nxt_valid;
  logic                   nxt_write;
  logic                   nxt_open;
  logic [PORT_BITS-1:0]   nxt_port;
  logic [1:0]             nxt_bank;
  logic [5:0]             nxt_row;
  logic [2:0]             nxt_burst;
  logic [1:0]             nxt_rcd;

  // bank and bus timing
  logic [3:0]             bank_open;
  logic [3:0][3:0]        bank_wait;
  logic [3:0]             rfc_wait;
  logic [3:0]             col_gap;
  logic                   last_col_write;

  // refresh
  logic [TICK_BITS-1:0]   refresh_tick;
  logic                   refresh_tick_end;
  logic [1:0]             refresh_owed;

  // data beats
  logic [3:0]             wbeat_left;
  logic                   wbeat_more;     // wbeat_left > 1
  logic                   wbeat_last;
  logic [SDRAM_PORTS-1:0] wbeat_ports;
  logic [3:0]             rbeat_left;
  logic                   rbeat_last;
  logic [PORT_BITS-1:0]   rbeat_port;
  // the last word of a write burst reaches the pins three cycles after its pop
  logic [1:0]             ack_valid;
  logic [1:0][PORT_BITS-1:0] ack_port;

  // the read line's last stage is line_ports, one-hot
  logic [READ_DELAY-2:0]                 line_valid;
  logic [READ_DELAY-1:0]                 line_last;
  logic [READ_DELAY-2:0][PORT_BITS-1:0]  line_port;
  logic [SDRAM_PORTS-1:0]                line_ports;
  logic [SDRAM_PORTS-1:0]                ack_ports;
  logic [SDRAM_PORTS-1:0]                wbeat_ports_next, line_ports_next, ack_ports_next;

  // decisions of this cycle
  logic                   run;
  logic                   can_commit;
  logic                   commit;
  logic                   pick_valid;
  logic [PORT_BITS-1:0]   pick;
  logic                   pick_valid_q;
  logic [PORT_BITS-1:0]   pick_q;
  logic [PORT_BITS-1:0]   rr_last;
  logic                   cand_valid;
  logic                   cand_fill;
  logic [PORT_BITS-1:0]   cand_port;
  logic [SDRAM_PORTS-1:0] cand_ports;     // cand_port one-hot, none for the fill
  logic [SDRAM_PORTS-1:0] commit_ports;
  logic                   cand_write;
  logic [7:0]             cand_slot;
  logic [2:0]             cand_burst;
  logic                   chain;
  logic                   cur_col_ok;
  logic                   nxt_col_ok;
  logic                   act_ok;
  logic                   refresh_ok;
  logic                   col_now;
  logic                   col_is_nxt;
  logic                   col_write;
  logic                   col_last;
  logic [PORT_BITS-1:0]   col_port;
  logic                   col_close;
  logic                   act_now;
  logic                   refresh_now;
  logic                   rfc_start;
  logic [1:0]             refresh_owed_d;
  logic                   rfc_free_next;
  logic                   banks_idle_next;
  logic                   nxt_bank_free_next;
  logic                   cand_bank_free_next;

  // A request waits two cycles after it is taken. The port forwards a write
  // request a client cycle after its 64th word, so by then the FIFO pointer
  // that covers the words has passed its own synchronizer too, and the burst
  // never finds a word missing.
  always_comb
    for (int p = 0; p < SDRAM_PORTS; p++) begin
      busy[p] = (nxt_valid && nxt_port == PORT_BITS'(p))
             || (cur_valid && cur_port == PORT_BITS'(p))
             || wbeat_ports[p]
             || (ack_valid[0] && ack_port[0] == PORT_BITS'(p))
             || (ack_valid[1] && ack_port[1] == PORT_BITS'(p))
             || ack_ports[p]
             || reads_out[p] != '0;
      eligible[p] = pend_valid[p] && pend_age[p] == 2'd2 && !kill[p] && (pend_write[p] || room[p]);
      kill_next[p] = client_down[p] || (kill[p] && busy_q[p]);
      if (client_down[p])                      pend_valid_next[p] = 1'b0;
      else if (head_valid[p] && head_ready[p]) pend_valid_next[p] = 1'b1;
      else if (commit_ports[p])                pend_valid_next[p] = 1'b0;
      else                                     pend_valid_next[p] = pend_valid[p];
    end

  assign commit_ports = {SDRAM_PORTS{commit}} & cand_ports;

  // Every signal to a port's FIFOs comes straight from a flip-flop, because the FIFOs lie
  // apart from the scheduler. head_ready sees client_down a cycle late, so a request taken in
  // the first cycle of a client reset is dropped with the others.
  always_ff @(posedge clk or negedge group_rst_n[0])
    if (!group_rst_n[0]) head_ready <= '0;
    else        head_ready <= ~pend_valid_next & ~client_down;

  // round robin: the lowest eligible port above the last one served, else
  // the lowest eligible port
  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int p = SDRAM_PORTS - 1; p >= 0; p--)
      if (eligible[p] && PORT_BITS'(p) > rr_last) begin
        pick_valid = 1'b1;
        pick       = PORT_BITS'(p);
      end
    if (!pick_valid)
      for (int p = SDRAM_PORTS - 1; p >= 0; p--)
        if (eligible[p]) begin
          pick_valid = 1'b1;
          pick       = PORT_BITS'(p);
        end
  end

  // The choice takes two registered stages for timing, the port and then its
  // request. A request is never taken twice, because the next commit comes
  // at least five cycles later (activate, tRCD, first column), when both
  // stages have seen the request cleared.
  always_ff @(posedge clk or negedge group_rst_n[0])
    if (!group_rst_n[0]) begin
      pick_valid_q <= 1'b0;
      cand_valid   <= 1'b0;
      cand_fill    <= 1'b0;
    end else begin
      pick_valid_q <= pick_valid;
      cand_valid   <= fill_active || pick_valid_q;
      cand_fill    <= fill_active;
    end

  always_ff @(posedge clk) begin
    pick_q     <= pick;
    cand_port  <= fill_active ? FILL_PORT  : pick_q;
    for (int p = 0; p < SDRAM_PORTS; p++)
      cand_ports[p] <= !fill_active && pick_q == PORT_BITS'(p);
    cand_write <= fill_active || pend_write[pick_q];
    cand_slot  <= fill_active ? fill_slot  : pend_slot[pick_q];
    cand_burst <= fill_active ? fill_burst : pend_burst[pick_q];
  end

  // The next burst is chosen when the current one has two column commands
  // left, so a refresh that falls due waits for at most that burst and the
  // chosen one.
  assign commit = run && can_commit && cand_valid;

  // the same row as the current burst stays open when that burst still has
  // its last column command to come
  assign chain = cur_valid && cur_bank == cand_slot[1:0] && cur_row == cand_slot[7:2]
              && !(col_now && !col_is_nxt && cur_column == 3'd7);

  // Command choice: column, then activate, then refresh. An activate needs
  // the next burst's row closed and a column of the next burst needs it
  // open, and a refresh needs no burst at all, so an activate yields only to
  // the current burst's column and a refresh to nothing.
  assign col_now    = run && (cur_col_ok || nxt_col_ok);
  assign col_is_nxt = !cur_valid;
  assign col_write  = col_is_nxt ? nxt_write : cur_write;
  assign col_last   = !col_is_nxt && cur_column == 3'd7;
  assign col_port   = col_is_nxt ? nxt_port : cur_port;
  assign col_close  = col_last && !cur_keep;

  assign act_now     = run && act_ok && !cur_col_ok;
  assign refresh_now = run && refresh_ok;

  // initialization
  assign wait_done = wait_count[WAIT_BITS-1];

  always_ff @(posedge clk or negedge group_rst_n[0])
    if (!group_rst_n[0]) begin
      phase          <= PHASE_POWERUP;
      wait_count     <= WAIT_BITS'(POWERUP_CYCLES - 1);
      init_refreshes <= '0;
      mask_all       <= 1'b1;
      run            <= 1'b0;
    end else if (!run) begin
      if (!wait_done) wait_count <= wait_count - 1'b1;
      else
        case (phase)
          PHASE_POWERUP: begin
            phase          <= PHASE_REFRESH;
            wait_count     <= WAIT_BITS'(T_RP - 2);
            init_refreshes <= 4'(INIT_REFRESHES);
          end
          PHASE_REFRESH: begin
            wait_count     <= WAIT_BITS'(T_RFC - 2);
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) phase <= PHASE_MODE;
          end
          PHASE_MODE: begin
            phase      <= PHASE_SETTLE;
            wait_count <= WAIT_BITS'(T_MRD - 2);
          end
          PHASE_SETTLE: begin
            phase    <= PHASE_RUN;
            mask_all <= 1'b0;
            run      <= 1'b1;
          end
          default: ;
        endcase
    end

  // command outputs
  always_ff @(posedge clk or negedge group_rst_n[0])
    if (!group_rst_n[0]) begin
      cmd  <= CMD_INHIBIT;
      bank <= '0;
      addr <= '0;
    end else begin
      cmd  <= CMD_NOP;
      bank <= '0;
      addr <= '0;
      if (!run) begin
        if (wait_done)
          case (phase)
            PHASE_POWERUP: begin
              cmd      <= CMD_PRECHARGE;
              addr[10] <= 1'b1;
            end
            PHASE_REFRESH: cmd <= CMD_REFRESH;
            PHASE_MODE: begin
              cmd  <= CMD_MODE;
              addr <= MODE_WORD;
            end
            default: ;
          endcase
      end else if (col_now) begin
        cmd  <= col_write ? CMD_WRITE : CMD_READ;
        bank <= col_is_nxt ? nxt_bank : cur_bank;
        addr <= {2'b00, col_close, 1'b0, col_is_nxt ? nxt_burst : cur_burst,
                 col_is_nxt ? 3'd0 : cur_column, 3'b000};
      end else if (act_now) begin
        cmd  <= CMD_ACTIVE;
        bank <= nxt_bank;
        addr <= {7'd0, nxt_row};
      end else if (refresh_now) begin
        cmd <= CMD_REFRESH;
      end
    end

  // ports
  always_ff @(posedge clk or negedge group_rst_n[0])
    if (!group_rst_n[0]) begin
      pend_valid <= '0;
      pend_age   <= '0;
      level      <= '0;
      room       <= '0;
      reads_out  <= '0;
      kill       <= '1;
      busy_q     <= '0;
      rr_last    <= PORT_BITS'(SDRAM_PORTS - 1);
    end else begin
      pend_valid <= pend_valid_next;
      for (int p = 0; p < SDRAM_PORTS; p++) begin
        if (head_valid[p] && head_ready[p]) pend_age[p] <= '0;
        else if (pend_age[p] != 2'd2)       pend_age[p] <= pend_age[p] + 1'b1;

        // The level is registered for timing, so it may miss the word
        // pushed in the last cycle of a burst that reads_out no longer
        // counts. Two words of margin cover it.
        level[p] <= rdata_level[p];
        room[p]  <= ({1'b0, level[p]} + {reads_out[p], 6'd0}) <= (LEVEL_BITS + 1)'(DEPTH - BURST_WORDS - 2);

        case ({commit_ports[p] && !cand_write, line_ports[p] && line_last[READ_DELAY-1]})
          2'b10:   reads_out[p] <= reads_out[p] + 1'b1;
          2'b01:   reads_out[p] <= reads_out[p] - 1'b1;
          default: ;
        endcase

        // A port whose client was reset is ignored until its bursts drain. The
        // drain is seen a cycle late, which only holds the port a cycle
        // longer, because a killed port takes no new burst.
        kill[p]   <= kill_next[p];
        busy_q[p] <= busy[p];
      end
      if (commit && !cand_fill) rr_last <= cand_port;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < SDRAM_PORTS; p++)
      if (head_valid[p] && head_ready[p]) begin
        pend_write[p] <= head_write[p];
        pend_slot[p]  <= head_slot[p];
        pend_burst[p] <= head_burst[p];
      end

  // poison fill and readiness
  assign fill_active              = !fill_count[11];
  assign {fill_slot, fill_burst}  = fill_count[10:0];

  always_ff @(posedge clk or negedge group_rst_n[1])
    if (!group_rst_n[1]) begin
      fill_count <= '0;
      ready      <= 1'b0;
    end else begin
      if (commit && cand_fill) fill_count <= fill_count + 1'b1;
      ready <= run && !fill_active;
    end

  // bursts
  assign rfc_start = refresh_now || (!run && phase == PHASE_REFRESH && wait_done);

  always_ff @(posedge clk or negedge group_rst_n[1])
    if (!group_rst_n[1]) begin
      cur_valid      <= 1'b0;
      nxt_valid      <= 1'b0;
      cur_keep       <= 1'b0;
      cur_column     <= '0;
      nxt_open       <= 1'b0;
      nxt_rcd        <= '0;
      bank_open      <= '0;
      bank_wait      <= '0;
      rfc_wait       <= '0;
      col_gap        <= '1;
      last_col_write <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++)
        if (bank_wait[b] != '0) bank_wait[b] <= bank_wait[b] - 1'b1;
      if (rfc_wait != '0)  rfc_wait <= rfc_wait - 1'b1;
      if (nxt_rcd != '0)   nxt_rcd  <= nxt_rcd - 1'b1;
      if (col_gap != '1)   col_gap  <= col_gap + 1'b1;

      if (commit) begin
        nxt_valid <= 1'b1;
        nxt_open  <= chain;
        nxt_rcd   <= '0;
        if (chain) cur_keep <= 1'b1;
      end

      if (act_now) begin
        bank_open[nxt_bank] <= 1'b1;
        bank_wait[nxt_bank] <= 4'(T_RC - 1);
        nxt_open            <= 1'b1;
        nxt_rcd             <= 2'(T_RCD - 1);
      end

      if (rfc_start) rfc_wait <= 4'(T_RFC - 1);

      if (col_now) begin
        col_gap        <= 4'd1;
        last_col_write <= col_write;
        if (col_is_nxt) begin
          cur_valid  <= 1'b1;
          cur_keep   <= 1'b0;
          cur_column <= 3'd1;
          nxt_valid  <= 1'b0;
        end else begin
          cur_column <= cur_column + 1'b1;
          if (col_last) cur_valid <= 1'b0;
          if (col_close) begin
            bank_open[cur_bank] <= 1'b0;
            bank_wait[cur_bank] <= cur_write ? 4'(WRITE_CLOSE - 1) : 4'(READ_CLOSE - 1);
          end
        end
      end
    end

  // After an activate the next burst's row is open until its first column,
  // so two activates are at least T_RCD + 1 cycles apart.
  if (T_RRD > T_RCD + 1) begin : g_rrd_check
    $error("activates closer than tRRD");
  end

  // The conditions of a commit and of each command are registered, so every
  // decision is one gate from flip-flops. Each is its definition applied to
  // the registers' next state, reduced by what the decisions exclude: a commit
  // finds no next burst and leaves none ready for a column, an activate or a
  // column of the next burst leaves it not ready for an activate, a column
  // resets col_gap, and a column that closes a row leaves its bank waiting.
  // The testbench compares each with its definition in every cycle.
  always_comb begin
    rfc_free_next       = !rfc_start && rfc_wait <= 4'd1;
    banks_idle_next     = bank_open == '0 && !(col_now && col_close);
    for (int b = 0; b < 4; b++)
      if (bank_wait[b] > 4'd1) banks_idle_next = 1'b0;
    nxt_bank_free_next  = !bank_open[nxt_bank] && bank_wait[nxt_bank] <= 4'd1
                          && !(col_now && col_close && cur_bank == nxt_bank);
    cand_bank_free_next = !bank_open[cand_slot[1:0]] && bank_wait[cand_slot[1:0]] <= 4'd1
                          && !(col_now && col_close && cur_bank == cand_slot[1:0]);
  end

  always_ff @(posedge clk or negedge group_rst_n[1])
    if (!group_rst_n[1]) begin
      can_commit <= 1'b1;
      cur_col_ok <= 1'b0;
      nxt_col_ok <= 1'b0;
      act_ok     <= 1'b0;
      refresh_ok <= 1'b0;
    end else begin
      can_commit <= !commit && !nxt_valid && refresh_owed_d == '0
                    && (!cur_valid || cur_column >= 3'd6 || (col_now && cur_column == 3'd5));
      cur_col_ok <= !col_now && cur_valid && col_gap >= 4'(BL - 1);
      nxt_col_ok <= !commit && !col_now && !cur_valid && nxt_valid && nxt_open && nxt_rcd <= 2'd1
                    && col_gap >= ((nxt_write && !last_col_write) ? 4'(READ_TO_WRITE - 1) : 4'(BL - 1));
      act_ok     <= rfc_free_next && (commit ? !chain && cand_bank_free_next
                                             : nxt_valid && !nxt_open && !act_now && nxt_bank_free_next);
      refresh_ok <= refresh_owed_d != '0 && !commit && !nxt_valid && banks_idle_next && rfc_free_next
                    && (!cur_valid || (col_now && col_last));
    end

  always_ff @(posedge clk) begin
    if (commit) begin
      nxt_port  <= cand_port;
      nxt_write <= cand_write;
      nxt_bank  <= cand_slot[1:0];
      nxt_row   <= cand_slot[7:2];
      nxt_burst <= cand_burst;
    end
    if (col_now && col_is_nxt) begin
      cur_port  <= nxt_port;
      cur_write <= nxt_write;
      cur_bank  <= nxt_bank;
      cur_row   <= nxt_row;
      cur_burst <= nxt_burst;
    end
  end

  // refresh, one owed every REFRESH_CYCLES once the SDRAM runs
  always_comb begin
    refresh_owed_d = refresh_owed;
    if (run) begin
      if (refresh_tick_end && !refresh_now) begin
        if (refresh_owed != '1) refresh_owed_d = refresh_owed + 1'b1;
      end else if (refresh_now && !refresh_tick_end) begin
        refresh_owed_d = refresh_owed - 1'b1;
      end
    end
  end

  // refresh_tick_end marks the last cycle of a refresh interval
  always_ff @(posedge clk or negedge group_rst_n[2])
    if (!group_rst_n[2]) begin
      refresh_tick     <= '0;
      refresh_tick_end <= 1'b0;
      refresh_owed     <= '0;
    end else begin
      if (run) begin
        refresh_tick     <= refresh_tick_end ? '0 : refresh_tick + 1'b1;
        refresh_tick_end <= refresh_tick == TICK_BITS'(REFRESH_CYCLES - 2);
      end
      refresh_owed <= refresh_owed_d;
    end

  // write beats: the port's FIFO is popped one cycle before the word leaves
  // for the pins
  always_ff @(posedge clk or negedge group_rst_n[2])
    if (!group_rst_n[2]) begin
      wbeat_left <= '0;
      wbeat_more <= 1'b0;
      rbeat_left <= '0;
      ack_valid  <= '0;
      line_valid <= '0;
    end else begin
      if (col_now && col_write)        wbeat_left <= 4'(BL);
      else if (wbeat_left != '0)       wbeat_left <= wbeat_left - 1'b1;
      wbeat_more <= (col_now && col_write) || wbeat_left > 4'd2;
      if (col_now && !col_write)       rbeat_left <= 4'(BL);
      else if (rbeat_left != '0)       rbeat_left <= rbeat_left - 1'b1;
      ack_valid  <= {ack_valid[0], wbeat_left == 4'd1 && wbeat_last && !beat_poison};
      line_valid <= {line_valid[READ_DELAY-3:0], rbeat_left != '0};
    end

  always_ff @(posedge clk) begin
    if (col_now && col_write) begin
      beat_port  <= col_port;
      wbeat_last <= col_last;
    end
    if (col_now && !col_write) begin
      rbeat_port <= col_port;
      rbeat_last <= col_last;
    end
    ack_port  <= {ack_port[0], beat_port};
    line_port <= {line_port[READ_DELAY-3:0], rbeat_port};
    line_last <= {line_last[READ_DELAY-2:0], rbeat_left == 4'd1 && rbeat_last};
  end

  // The ports' strobes come one-hot from flip-flops. Each equals the decode of the beat's
  // port in that cycle, and the strobes to the FIFOs also leave out a killed port.
  // wbeat_ports is that decode for the write beats, so it carries itself along a burst.
  always_comb
    for (int p = 0; p < SDRAM_PORTS; p++) begin
      wbeat_ports_next[p] = (col_now && col_write) ? col_port == PORT_BITS'(p)
                                                   : wbeat_more && wbeat_ports[p];
      line_ports_next[p]  = line_valid[READ_DELAY-2] && line_port[READ_DELAY-2] == PORT_BITS'(p);
      ack_ports_next[p]   = ack_valid[1] && ack_port[1] == PORT_BITS'(p);
    end

  always_ff @(posedge clk or negedge group_rst_n[2])
    if (!group_rst_n[2]) begin
      wbeat_ports <= '0;
      line_ports  <= '0;
      ack_ports   <= '0;
      wdata_pop   <= '0;
      rdata_push  <= '0;
      ack_push    <= '0;
    end else begin
      wbeat_ports <= wbeat_ports_next;
      line_ports  <= line_ports_next;
      ack_ports   <= ack_ports_next;
      wdata_pop   <= wbeat_ports_next & ~kill_next;
      rdata_push  <= line_ports_next & ~kill_next;
      ack_push    <= ack_ports_next & ~kill_next;
    end

  assign beat_write  = wbeat_left != '0;
  assign beat_poison = beat_port == FILL_PORT;

  // a write beat of a killed port, whose FIFO is not popped
  assign beat_mask = |(wbeat_ports & kill);

endmodule
