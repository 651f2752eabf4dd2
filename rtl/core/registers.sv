module registers
  import timaru_pkg::*;
#(
  parameter bit UPDATE_IMAGE       = 1'b0,
  parameter int CYCLES_PER_MS      = 80_000,
  parameter int CONFIRM_TIMEOUT_MS = 120_000,
  parameter int POLL_TIMEOUT_MS    = 4_000
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          board_rst_n,

  input  logic          reg_req_valid,
  output logic          reg_req_ready,
  input  reg_req_t      reg_req,
  output logic          reg_resp_valid,
  input  logic          reg_resp_ready,
  output reg_resp_t     reg_resp,

  output logic [7:0]    weight [NUM_QUEUES],
  output logic [8:0]    window,
  input  logic [8:0]    inflight,
  input  logic [31:0]   grant_count [NUM_QUEUES],
  input  logic          stale_event,

  input  logic          link_up,
  input  logic          link_down,
  input  logic [31:0]   link_counter [6],
  input  transport_front_pkg::front_status_t front_status,

  input  logic          nand_reset_seen,
  input  logic          sdram_reset_seen,
  output logic          nand_domain_reset,
  output logic          sdram_domain_reset,

  output logic          spi_cs_n,
  output logic          spi_mosi,
  input  logic          spi_miso,
  output logic          cfg_reload_n
);

  localparam logic [31:0] ID_VALUE      = 32'h544D_5255;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] RELOAD_KEY    = 32'h524C_4F44;
  localparam logic [31:0] CONFIRM_KEY   = 32'h434F_4E46;
  localparam logic [15:0] DOMAIN_KEY    = 16'h5253;
  localparam logic [23:0] GUARD_LIMIT   = 24'h40_0000;
  localparam int          DOMAIN_RESET_CYCLES = 1024;

  // boot record
  localparam logic [23:0] RECORD_ADDRESS    = 24'h7F_0000;
  localparam logic [23:0] TRIED_ADDRESS     = 24'h7F_0100;
  localparam logic [23:0] CONFIRMED_ADDRESS = 24'h7F_0200;
  localparam logic [23:0] UPDATE_ADDRESS    = 24'h40_0000;
  localparam logic [31:0] RECORD_MAGIC      = 32'h544D_4254;
  localparam logic [31:0] UPDATE_BYTES      = 32'h003F_0000;

  localparam logic [7:0] RS_DONE   = 8'h00;
  localparam logic [7:0] RS_NO_REG = 8'h01;
  localparam logic [7:0] RS_DENIED = 8'h02;

  localparam logic [3:0] FLASH_READ    = 4'd1;
  localparam logic [3:0] FLASH_PROGRAM = 4'd2;

  localparam logic [3:0] BOOT_NO_UPDATE    = 4'd0;
  localparam logic [3:0] BOOT_CORRUPT      = 4'd1;
  localparam logic [3:0] BOOT_UNCONFIRMED  = 4'd2;
  localparam logic [3:0] BOOT_LOADING      = 4'd3;
  localparam logic [3:0] BOOT_TRIED_FAILED = 4'd4;

  localparam int MS_BITS      = $clog2(CYCLES_PER_MS + 1);
  localparam int CONFIRM_BITS = $clog2(CONFIRM_TIMEOUT_MS + 1);

  typedef enum logic [4:0] {
    SEL_NONE, SEL_READ_ONLY, SEL_SCRATCH, SEL_WINDOW, SEL_RESET_EVENTS, SEL_DOMAIN_RESET,
    SEL_WEIGHT, SEL_FLASH_COMMAND, SEL_FLASH_ADDRESS, SEL_FLASH_DATA, SEL_FLASH_LENGTH,
    SEL_FLASH_STATUS, SEL_FLASH_CRC, SEL_RELOAD, SEL_GUARD_LIMIT, SEL_BOOT_STATUS, SEL_BOOT_CONFIRM
  } select_e;

  typedef enum logic [3:0] {
    B_IDLE, B_RECORD, B_TRIED, B_CONFIRMED, B_IMAGE, B_MARK, B_MARK_CHECK, B_CONFIRM_RECORD,
    B_CONFIRM_TRIED, B_CONFIRM, B_CONFIRM_CHECK, B_RELOAD, B_FINISH
  } boot_state_e;

  // boot domain, reset only at power-up and by the board reset pin
  logic boot_rst_n;

  reset_sync u_boot_reset (
    .clk    (clk),
    .arst_n (board_rst_n),
    .rst_n  (boot_rst_n)
  );

  // stored registers
  logic [31:0] scratch;
  logic [8:0]  window_reg;
  logic [3:0]  reset_events;
  logic [31:0] stale_count;
  logic [23:0] flash_address;
  logic [8:0]  flash_length;

  // Every word read without side effects is one input of an and-or tree
  // behind a one-hot select decoded at capture, which takes fewer LUTs than
  // a binary mux tree over the same 100 words.
  localparam int SRC_GRANTS      = 0;
  localparam int SRC_WEIGHTS     = 32;
  localparam int SRC_FRONT       = 64;
  localparam int SRC_LINK        = 88;
  localparam int SRC_ID          = 94;
  localparam int SRC_VERSION     = 95;
  localparam int SRC_INFLIGHT    = 96;
  localparam int SRC_LINK_STATUS = 97;
  localparam int SRC_STALE       = 98;
  localparam int SRC_GUARD       = 99;
  localparam int SOURCES         = 100;
  localparam int GROUPS          = (SOURCES + 15) / 16;

  logic [31:0] sources [SOURCES];

  always_comb begin
    for (int i = 0; i < SOURCES; i++) sources[i] = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      sources[SRC_GRANTS + q]  = grant_count[q];
      sources[SRC_WEIGHTS + q] = {24'h0, weight[q]};
    end
    for (int i = 0; i < 6; i++) sources[SRC_FRONT + i] = front_status.received[i];
    for (int i = 0; i < 7; i++) begin
      sources[SRC_FRONT + 8 + i]  = front_status.sent[i];
      sources[SRC_FRONT + 16 + i] = front_status.rejected[i];
    end
    for (int i = 0; i < 6; i++) sources[SRC_LINK + i] = link_counter[i];
    sources[SRC_ID]          = ID_VALUE;
    sources[SRC_VERSION]     = VERSION_VALUE;
    sources[SRC_INFLIGHT]    = {23'h0, inflight};
    sources[SRC_LINK_STATUS] = {31'h0, link_up};
    sources[SRC_STALE]       = stale_count;
    sources[SRC_GUARD]       = {8'h0, GUARD_LIMIT};
  end

  // request copy
  // The request is copied into registers before it is decoded, because the
  // front that holds it lies elsewhere on the die. Ready is a register that
  // rises in the cycle after the copy is taken, and the copy's valid drops
  // in that cycle, so a request is never taken twice.
  logic     request_copy_valid;
  reg_req_t request_copy;
  logic     take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_copy_valid <= 1'b0;
      request_copy       <= '0;
    end else begin
      request_copy_valid <= reg_req_valid && !reg_req_ready && !take;
      request_copy       <= reg_req;
    end

  // decode at capture
  logic [15:0]        address;
  select_e            select;
  logic [SOURCES-1:0] source;

  assign address = request_copy.addr;

  always_comb begin
    select = SEL_NONE;
    source = '0;
    if (address[1:0] == 2'b00)
      case (address[15:8])
        8'h00:
          case (address[7:0])
            8'h00: begin select = SEL_READ_ONLY; source[SRC_ID] = 1'b1; end
            8'h04: begin select = SEL_READ_ONLY; source[SRC_VERSION] = 1'b1; end
            8'h08: select = SEL_SCRATCH;
            8'h10: select = SEL_WINDOW;
            8'h14: begin select = SEL_READ_ONLY; source[SRC_INFLIGHT] = 1'b1; end
            8'h18: begin select = SEL_READ_ONLY; source[SRC_LINK_STATUS] = 1'b1; end
            8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34: begin
              select                            = SEL_READ_ONLY;
              source[SRC_LINK + 32'(address[4:2])] = 1'b1;
            end
            8'h38: select = SEL_RESET_EVENTS;
            8'h3C: select = SEL_DOMAIN_RESET;
            8'h40: begin select = SEL_READ_ONLY; source[SRC_STALE] = 1'b1; end
            default: ;
          endcase
        8'h01:
          if (!address[7]) begin
            select                                = SEL_WEIGHT;
            source[SRC_WEIGHTS + 32'(address[6:2])] = 1'b1;
          end
        8'h02:
          if (!address[7]) begin
            select                               = SEL_READ_ONLY;
            source[SRC_GRANTS + 32'(address[6:2])] = 1'b1;
          end
        8'h03:
          if (address[7:2] < 6'd6 || (address[7:2] >= 6'd8 && address[7:2] < 6'd15) ||
              (address[7:2] >= 6'd16 && address[7:2] < 6'd23)) begin
            select                               = SEL_READ_ONLY;
            source[SRC_FRONT + 32'(address[6:2])] = 1'b1;
          end
        8'h04:
          case (address[7:0])
            8'h00: select = SEL_FLASH_COMMAND;
            8'h04: select = SEL_FLASH_ADDRESS;
            8'h08: select = SEL_FLASH_DATA;
            8'h0C: select = SEL_FLASH_LENGTH;
            8'h10: select = SEL_FLASH_STATUS;
            8'h14: select = SEL_FLASH_CRC;
            8'h18: select = SEL_RELOAD;
            8'h1C: begin select = SEL_GUARD_LIMIT; source[SRC_GUARD] = 1'b1; end
            8'h20: select = SEL_BOOT_STATUS;
            8'h24: select = SEL_BOOT_CONFIRM;
            default: ;
          endcase
        default: ;
      endcase
  end

  // request pipeline: capture, look up, answer
  logic               lookup;
  logic               answer;
  logic               request_write;
  logic [4:0]         index;
  logic [31:0]        request_data;
  logic               reload_key;
  logic               confirm_key;
  select_e            select_q;
  logic [SOURCES-1:0] source_q;
  logic [31:0]        group_word [GROUPS];
  logic [31:0]        group_word_q [GROUPS];
  logic [31:0]        table_word;

  // no request is taken while the block is in reset, nor in its first cycle
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  assign take = request_copy_valid && running && !lookup && !answer && !reg_resp_valid;

  // The look-up registers one word for each group of 16 sources and the
  // answer combines the groups, so a counter of another unit meets only the
  // and-or of its own group before a register.
  always_comb begin
    table_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = '0;
      for (int i = 16 * g; i < 16 * g + 16 && i < SOURCES; i++)
        group_word[g] |= sources[i] & {32{source_q[i]}};
      table_word |= group_word_q[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lookup        <= 1'b0;
      answer        <= 1'b0;
      request_write <= 1'b0;
      index         <= '0;
      request_data  <= '0;
      reload_key    <= 1'b0;
      confirm_key   <= 1'b0;
      select_q      <= SEL_NONE;
      source_q      <= '0;
      group_word_q  <= '{default: '0};
      reg_req_ready <= 1'b0;
    end else begin
      reg_req_ready <= take;
      lookup        <= take;
      answer        <= lookup;
      if (take) begin
        request_write <= request_copy.write;
        index         <= address[6:2];
        request_data  <= request_copy.wdata;
        reload_key    <= request_copy.wdata == RELOAD_KEY;
        confirm_key   <= request_copy.wdata == CONFIRM_KEY;
        select_q      <= select;
        source_q      <= source;
      end
      if (lookup) group_word_q <= group_word;
    end

  // flash port signals
  logic        flash_busy;
  logic        flash_refused;
  logic        flash_timed_out;
  logic [7:0]  flash_status;
  logic [31:0] flash_crc;
  logic [31:0] flash_read_data;
  logic        flash_page_full;
  logic        flash_word_valid;
  logic [31:0] flash_word;

  // boot check signals
  boot_state_e boot_state;
  logic        boot_pending;
  logic        boot_busy;
  logic [3:0]  boot_result;
  logic        confirmed;
  logic        confirm_refused;
  logic [31:0] boot_status;

  assign boot_busy   = boot_state != B_IDLE || boot_pending;
  assign boot_status = {21'h0, confirm_refused, confirmed, boot_busy, boot_result, 3'h0, UPDATE_IMAGE};

  // answer
  logic [7:0]  status;
  logic [31:0] rdata;
  logic [31:0] written;
  logic [3:0]  event_set;
  logic [3:0]  events_cleared;

  assign event_set      = {sdram_reset_seen, nand_reset_seen, link_down, 1'b0};
  assign events_cleared = (reset_events & ~request_data[3:0]) | event_set;

  always_comb begin
    status  = RS_DONE;
    rdata   = '0;
    written = '0;
    case (select_q)
      SEL_READ_ONLY: begin
        rdata = table_word;
        if (request_write) status = RS_DENIED;
      end
      SEL_SCRATCH: begin
        rdata   = scratch;
        written = request_data;
      end
      SEL_WINDOW: begin
        rdata   = {23'h0, window_reg};
        written = {23'h0, request_data[8:0]};
      end
      SEL_RESET_EVENTS: begin
        rdata   = {28'h0, reset_events};
        written = {28'h0, events_cleared};
      end
      SEL_DOMAIN_RESET:
        if (!request_write || request_data[31:16] != DOMAIN_KEY ||
            !(request_data[15:0] == 16'h0001 || request_data[15:0] == 16'h0002))
          status = RS_DENIED;
      SEL_WEIGHT: begin
        rdata   = table_word;
        written = {24'h0, request_data[7:0]};
      end
      SEL_FLASH_COMMAND:
        if (!request_write || boot_busy) status = RS_DENIED;
      SEL_FLASH_ADDRESS: begin
        rdata   = {8'h0, flash_address};
        written = {8'h0, request_data[23:0]};
        if (boot_busy) status = RS_DENIED;
      end
      SEL_FLASH_DATA: begin
        rdata   = request_write ? '0 : flash_read_data;
        written = request_data;
        if (boot_busy || flash_busy || (request_write && flash_page_full)) status = RS_DENIED;
      end
      SEL_FLASH_LENGTH: begin
        rdata   = {23'h0, flash_length};
        written = {23'h0, request_data[8:0]};
        if (boot_busy) status = RS_DENIED;
      end
      SEL_FLASH_STATUS: begin
        rdata = {16'h0, flash_status, 5'h0, flash_timed_out, flash_refused, flash_busy};
        if (request_write || boot_busy) status = RS_DENIED;
      end
      SEL_FLASH_CRC: begin
        rdata   = flash_crc;
        written = 32'hFFFF_FFFF;
        if (boot_busy || (request_write && flash_busy)) status = RS_DENIED;
      end
      SEL_RELOAD:
        if (!request_write || boot_busy || flash_busy || !reload_key) status = RS_DENIED;
      SEL_GUARD_LIMIT: begin
        rdata = table_word;
        if (request_write || boot_busy) status = RS_DENIED;
      end
      SEL_BOOT_STATUS: begin
        rdata = boot_status;
        if (request_write) status = RS_DENIED;
      end
      SEL_BOOT_CONFIRM:
        if (!UPDATE_IMAGE || !request_write || boot_busy || flash_busy || !link_up || !confirm_key)
          status = RS_DENIED;
      default:
        status = RS_NO_REG;
    endcase
  end

  // a write answers with the value it leaves behind, a denied read with 0
  logic [31:0] resp_data;
  logic        done;
  logic        write_done;

  assign resp_data  = status == RS_DONE ? (request_write ? written : rdata) : (request_write ? rdata : '0);
  assign done       = answer && status == RS_DONE;
  assign write_done = done && request_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
    end else if (answer) begin
      reg_resp_valid <= 1'b1;
      reg_resp       <= '{status: status, rdata: resp_data};
    end else if (reg_resp_ready) begin
      reg_resp_valid <= 1'b0;
    end

  // register writes
  // A weight or window write is never denied, so its enable skips the
  // status decode, which reaches back into the flash and boot logic.
  logic setting_write;

  assign setting_write = answer && request_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) weight[q] <= '0;
    end else if (setting_write && select_q == SEL_WEIGHT) begin
      weight[index] <= request_data[7:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_reg <= 9'd128;
      window     <= 9'd128;
    end else if (setting_write && select_q == SEL_WINDOW) begin
      window_reg <= request_data[8:0];
      window     <= request_data[8:0] == '0 || request_data[8:0] > 9'd256 ? 9'd256 : request_data[8:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch       <= '0;
      flash_address <= '0;
      flash_length  <= 9'd256;
    end else if (write_done) begin
      case (select_q)
        SEL_SCRATCH: scratch <= request_data;
        SEL_FLASH_ADDRESS: flash_address <= request_data[23:0];
        SEL_FLASH_LENGTH:  flash_length  <= request_data[8:0];
        default: ;
      endcase
    end

  // event registers, a hardware set wins over a host clear
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_events <= 4'b0001;
      stale_count  <= '0;
    end else begin
      if (write_done && select_q == SEL_RESET_EVENTS) reset_events <= events_cleared;
      else                                            reset_events <= reset_events | event_set;
      if (stale_event) stale_count <= stale_count + 1'b1;
    end

  // domain resets, nand_clk then sdram_clk, each held for 1,024 cycles from its last request
  logic       domain_write;
  logic [1:0] domain_reset;
  logic [9:0] domain_hold [2];

  // the condition of a DONE answer for this select, without the status decode
  assign domain_write       = answer && select_q == SEL_DOMAIN_RESET && request_write &&
                              request_data[31:16] == DOMAIN_KEY &&
                              (request_data[15:0] == 16'h0001 || request_data[15:0] == 16'h0002);
  assign nand_domain_reset  = domain_reset[0];
  assign sdram_domain_reset = domain_reset[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      domain_reset <= '0;
      domain_hold  <= '{default: '0};
    end else begin
      for (int d = 0; d < 2; d++)
        if (domain_write && request_data[d]) begin
          domain_reset[d] <= 1'b1;
          domain_hold[d]  <= 10'(DOMAIN_RESET_CYCLES - 1);
        end else if (domain_reset[d]) begin
          if (domain_hold[d] == '0) domain_reset[d] <= 1'b0;
          else                      domain_hold[d]  <= domain_hold[d] - 1'b1;
        end
    end

  // boot domain timers
  logic [MS_BITS-1:0]      ms_count;
  logic                    ms_tick;
  logic [CONFIRM_BITS-1:0] confirm_ms;
  logic                    watchdog_expired;
  logic                    watchdog_taken;
  logic                    watchdog_due;
  logic [MS_BITS-1:0]      reload_count;
  logic                    reload_start;

  assign ms_tick      = ms_count == MS_BITS'(CYCLES_PER_MS - 1);
  assign watchdog_due = UPDATE_IMAGE && watchdog_expired && !watchdog_taken && !confirmed;

  // boot check
  logic        boot_issued;
  logic        boot_start;
  logic        boot_op_done;
  logic [3:0]  boot_command;
  logic [23:0] boot_address;
  logic [21:0] boot_length;
  logic [3:0]  check_result;
  logic        set_confirmed;
  logic        watchdog_take;
  logic        record_tried;
  logic        record_confirmed;
  logic [31:0] record_magic;
  logic [31:0] record_length;
  logic [31:0] image_crc;
  logic [31:0] last_word;
  logic        record_valid;
  logic        record_kept;
  logic        host_reload;
  logic        host_confirm;
  logic        start_record;
  logic        refuse_confirm;

  // the update image's own record, as read at its start
  logic        loaded_valid;
  logic [21:0] loaded_length;
  logic [31:0] loaded_crc;

  // the conditions of a DONE answer for these selects, without the status decode
  assign host_reload  = answer && request_write && select_q == SEL_RELOAD && !boot_busy && !flash_busy && reload_key;
  assign host_confirm = answer && request_write && select_q == SEL_BOOT_CONFIRM && UPDATE_IMAGE && !boot_busy &&
                        !flash_busy && link_up && confirm_key;

  assign boot_start    = !boot_issued && boot_state inside {B_RECORD, B_TRIED, B_CONFIRMED, B_IMAGE, B_MARK,
                                                            B_MARK_CHECK, B_CONFIRM_RECORD, B_CONFIRM_TRIED,
                                                            B_CONFIRM, B_CONFIRM_CHECK};
  assign reload_start  = !boot_issued && boot_state == B_RELOAD;
  assign boot_op_done  = boot_issued && (boot_state == B_RELOAD ? cfg_reload_n : !flash_busy);
  assign watchdog_take = boot_state == B_IDLE && !boot_pending && watchdog_due && !flash_busy && !answer;
  assign set_confirmed = UPDATE_IMAGE && boot_op_done && (boot_state == B_CONFIRMED || boot_state == B_CONFIRM_CHECK);
  assign record_valid  = record_magic == RECORD_MAGIC && flash_crc == '0 && record_length != '0 &&
                         record_length <= UPDATE_BYTES;
  // A BOOT CONFIRM reads the record and TRIED again just before it programs CONFIRMED, and
  // refuses unless they still show the record this image started with, marked tried. The
  // host may have erased the sector for its next update, and a CONFIRMED written there would
  // stand under the next record. The comparison is registered. It settles long before the
  // read ends, because the port stays busy for the 16 deselected cycles after the last byte.
  always_ff @(posedge clk)
    record_kept <= loaded_valid && record_valid && record_length[21:0] == loaded_length && image_crc == loaded_crc;

  assign start_record   = UPDATE_IMAGE && boot_op_done && boot_state == B_RECORD;
  assign refuse_confirm = UPDATE_IMAGE && boot_op_done &&
                          ((boot_state == B_CONFIRM_RECORD && !record_kept) ||
                           (boot_state == B_CONFIRM_TRIED && last_word == 32'hFFFF_FFFF));

  always_comb begin
    boot_command = FLASH_READ;
    boot_address = CONFIRMED_ADDRESS;
    boot_length  = 22'd4;
    case (boot_state)
      B_RECORD, B_CONFIRM_RECORD: begin
        boot_address = RECORD_ADDRESS;
        boot_length  = 22'd16;
      end
      B_TRIED, B_MARK_CHECK, B_CONFIRM_TRIED:
        boot_address = TRIED_ADDRESS;
      B_IMAGE: begin
        boot_address = UPDATE_ADDRESS;
        boot_length  = record_length[21:0];
      end
      B_MARK: begin
        boot_command = FLASH_PROGRAM;
        boot_address = TRIED_ADDRESS;
      end
      B_CONFIRM:
        boot_command = FLASH_PROGRAM;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      boot_state       <= B_IDLE;
      boot_issued      <= 1'b0;
      check_result     <= BOOT_NO_UPDATE;
      record_tried     <= 1'b0;
      record_confirmed <= 1'b0;
      record_magic     <= '0;
      record_length    <= '0;
      image_crc        <= '0;
      last_word        <= '0;
    end else begin
      if (boot_start || reload_start) boot_issued <= 1'b1;
      if (boot_op_done)               boot_issued <= 1'b0;

      if (flash_word_valid) begin
        last_word <= flash_word;
        if (boot_state == B_RECORD || boot_state == B_CONFIRM_RECORD)
          {record_magic, record_length, image_crc} <= {record_length, image_crc, last_word};
      end

      case (boot_state)
        B_IDLE:
          if (boot_pending && !flash_busy) begin
            boot_state <= B_RECORD;
          end else if (host_reload && UPDATE_IMAGE) begin
            boot_state <= B_RELOAD;
          end else if (host_confirm && !confirmed) begin
            boot_state <= B_CONFIRM_RECORD;
          end else if (watchdog_take) begin
            boot_state <= B_RELOAD;
          end

        // the update image notes its record and goes on to CONFIRMED
        B_RECORD:
          if (boot_op_done) begin
            check_result <= BOOT_NO_UPDATE;
            if (UPDATE_IMAGE)      boot_state <= B_CONFIRMED;
            else if (record_valid) boot_state <= B_TRIED;
            else                   boot_state <= B_FINISH;
          end

        B_TRIED:
          if (boot_op_done) begin
            record_tried <= last_word != 32'hFFFF_FFFF;
            boot_state   <= B_CONFIRMED;
          end

        // tried and not confirmed stays without reading the image
        B_CONFIRMED:
          if (boot_op_done) begin
            record_confirmed <= last_word == '0;
            if (UPDATE_IMAGE) begin
              boot_state <= B_FINISH;
            end else if (record_tried && last_word != '0) begin
              check_result <= BOOT_UNCONFIRMED;
              boot_state   <= B_FINISH;
            end else begin
              boot_state <= B_IMAGE;
            end
          end

        B_IMAGE:
          if (boot_op_done) begin
            if (flash_crc != image_crc) begin
              check_result <= BOOT_CORRUPT;
              boot_state   <= B_FINISH;
            end else if (record_confirmed) begin
              check_result <= BOOT_LOADING;
              boot_state   <= B_RELOAD;
            end else begin
              boot_state <= B_MARK;
            end
          end

        B_MARK:
          if (boot_op_done) begin
            check_result <= BOOT_TRIED_FAILED;
            boot_state   <= flash_timed_out ? B_FINISH : B_MARK_CHECK;
          end

        B_MARK_CHECK:
          if (boot_op_done) begin
            check_result <= last_word == 32'hFFFF_FFFF ? BOOT_TRIED_FAILED : BOOT_LOADING;
            boot_state   <= last_word == 32'hFFFF_FFFF ? B_FINISH : B_RELOAD;
          end

        B_CONFIRM_RECORD:
          if (boot_op_done) boot_state <= record_kept ? B_CONFIRM_TRIED : B_FINISH;

        B_CONFIRM_TRIED:
          if (boot_op_done) boot_state <= last_word != 32'hFFFF_FFFF ? B_CONFIRM : B_FINISH;

        B_CONFIRM:
          if (boot_op_done) boot_state <= flash_timed_out ? B_FINISH : B_CONFIRM_CHECK;

        // the end of a reload is only seen when the device does not reconfigure, as in simulation
        B_CONFIRM_CHECK, B_RELOAD:
          if (boot_op_done) boot_state <= B_FINISH;

        default:
          boot_state <= B_IDLE;
      endcase
    end

  // Millisecond tick, confirm watchdog, reload pulse and boot results. These
  // flops take their inputs from the core_clk reset domain but are cleared
  // only by the board reset, so a core_clk reset alone keeps them.
  always_ff @(posedge clk or negedge boot_rst_n)
    if (!boot_rst_n) begin
      ms_count         <= '0;
      confirm_ms       <= '0;
      watchdog_expired <= 1'b0;
      watchdog_taken   <= 1'b0;
      reload_count     <= '0;
      cfg_reload_n     <= 1'b1;
      boot_pending     <= 1'b1;
      boot_result      <= BOOT_NO_UPDATE;
      confirmed        <= 1'b0;
      confirm_refused  <= 1'b0;
      loaded_valid     <= 1'b0;
      loaded_length    <= '0;
      loaded_crc       <= '0;
    end else begin
      if (watchdog_take) watchdog_taken <= 1'b1;
      if (set_confirmed) confirmed <= last_word == '0;

      if (boot_start && boot_state == B_CONFIRM_RECORD) confirm_refused <= 1'b0;
      if (refuse_confirm)                               confirm_refused <= 1'b1;

      if (start_record) begin
        loaded_valid  <= record_valid;
        loaded_length <= record_length[21:0];
        loaded_crc    <= image_crc;
      end

      if (host_reload && !UPDATE_IMAGE) boot_pending <= 1'b1;
      if (boot_state == B_FINISH) begin
        boot_pending <= 1'b0;
        if (!UPDATE_IMAGE) boot_result <= check_result;
      end

      ms_count <= ms_tick ? '0 : ms_count + 1'b1;

      if (UPDATE_IMAGE && ms_tick && !boot_pending && !confirmed && !watchdog_expired) begin
        if (confirm_ms == CONFIRM_BITS'(CONFIRM_TIMEOUT_MS - 1)) watchdog_expired <= 1'b1;
        else                                                     confirm_ms <= confirm_ms + 1'b1;
      end

      if (reload_start) begin
        reload_count <= MS_BITS'(CYCLES_PER_MS - 1);
        cfg_reload_n <= 1'b0;
      end else if (!cfg_reload_n) begin
        if (reload_count == '0) cfg_reload_n <= 1'b1;
        else                    reload_count <= reload_count - 1'b1;
      end
    end

  // flash port, the boot check takes it while the flash registers are denied
  logic        flash_start;
  logic [3:0]  flash_command;
  logic [23:0] flash_op_address;
  logic [21:0] flash_op_length;
  logic        spi_clk;

  // Each host enable of the flash port is the condition of a DONE answer for
  // its select, decoded without the status, which itself reads the port.
  logic flash_command_write;
  logic flash_page_write;
  logic flash_page_read;
  logic flash_crc_write;

  assign flash_command_write = answer && request_write && select_q == SEL_FLASH_COMMAND && !boot_busy;
  assign flash_page_write    = answer && request_write && select_q == SEL_FLASH_DATA && !boot_busy &&
                               !flash_busy && !flash_page_full;
  assign flash_page_read     = answer && !request_write && select_q == SEL_FLASH_DATA && !boot_busy && !flash_busy;
  assign flash_crc_write     = answer && request_write && select_q == SEL_FLASH_CRC && !boot_busy && !flash_busy;

  assign flash_start      = boot_start || flash_command_write;
  assign flash_command    = boot_start ? boot_command : request_data[3:0];
  assign flash_op_address = boot_start ? boot_address : flash_address;
  assign flash_op_length  = boot_start ? boot_length :
                            flash_length == '0 || flash_length > 9'd256 ? 22'd256 : 22'(flash_length);

  flash_port #(
    .GUARD_LIMIT     (GUARD_LIMIT),
    .CONFIRMED_PAGE  (CONFIRMED_ADDRESS[23:8]),
    .POLL_TIMEOUT_MS (POLL_TIMEOUT_MS)
  ) u_flash (
    .clk          (clk),
    .rst_n        (rst_n),
    .ms_tick      (ms_tick),
    .start        (flash_start),
    .command      (flash_command),
    .address      (flash_op_address),
    .length       (flash_op_length),
    .internal     (boot_start),
    .page_write   (flash_page_write),
    .page_data    (request_data),
    .page_full    (flash_page_full),
    .read_pop     (flash_page_read),
    .read_data    (flash_read_data),
    .crc_clear    (flash_crc_write || boot_state == B_FINISH),
    .crc          (flash_crc),
    .word_valid   (flash_word_valid),
    .word         (flash_word),
    .busy         (flash_busy),
    .refused      (flash_refused),
    .timed_out    (flash_timed_out),
    .flash_status (flash_status),
    .spi_cs_n     (spi_cs_n),
    .spi_clk      (spi_clk),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  // the flash clock leaves on the dedicated MCLK pin
  USRMCLK u_mclk (
    .USRMCLKI  (spi_clk),
    .USRMCLKTS (1'b0)
  );

endmodule
