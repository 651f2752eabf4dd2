`timescale 1ns / 1ps
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
module nand_die #(
  parameter int  DIE            = 0,

  // array, assumed: Micron "16Gb, 32Gb, 64Gb Asynchronous/Synchronous NAND"
  // (MT29F16G08ABACA), section Features: 4,096 + 224 byte pages, 128 pages per block,
  // read page 35 us (maximum), program page 350 us and erase block 1.5 ms (typical)
  parameter int  DATA_BYTES     = 4096,
  parameter int  SPARE_BYTES    = 224,
  parameter int  PAGE_BITS      = 7,
  parameter real T_R            = 35000.0,
  parameter real T_PROG         = 350000.0,
  parameter real T_BERS         = 1500000.0,
  // assumed: reset of an idle die, feature change, busy after the confirm edge
  parameter real T_RST          = 5000.0,
  parameter real T_FEAT         = 1000.0,
  parameter real T_WB           = 50.0,
  // assumed: parameter page read, as long as a page read
  parameter real T_R_PARAM      = 35000.0,

  // interface limits, assumed: ONFI SDR timing mode 0 and NV-DDR2 timing mode 4 (10 ns)
  parameter real SDR_WP         = 50.0,
  parameter real SDR_WH         = 30.0,
  parameter real SDR_WC         = 100.0,
  parameter real SDR_CALS       = 50.0,
  parameter real SDR_CALH       = 20.0,
  parameter real SDR_DS         = 40.0,
  parameter real SDR_DH         = 20.0,
  parameter real SDR_CS         = 70.0,
  parameter real SDR_CH         = 20.0,
  parameter real DDR_WP         = 11.0,
  parameter real DDR_WH         = 11.0,
  parameter real DDR_WC         = 25.0,
  parameter real DDR_CALS       = 15.0,
  parameter real DDR_CALH       = 5.0,
  parameter real DDR_CAS        = 5.0,
  parameter real DDR_CAH        = 5.0,
  parameter real DDR_CS         = 20.0,
  parameter real DDR_CH         = 5.0,
  parameter real T_WHR          = 80.0,
  parameter real T_ADL          = 150.0,
  parameter real T_RHW          = 100.0,
  parameter real T_RR           = 20.0,
  parameter real T_CCS          = 500.0,
  parameter real T_DS           = 1.0,
  parameter real T_DH           = 1.0,
  parameter real T_HALF_MIN     = 4.0,
  parameter real T_CYCLE_MIN    = 10.0,
  parameter real T_WPRE         = 15.0,
  parameter real T_WPST         = 6.5,
  parameter real T_RPRE         = 15.0,
  parameter real T_RHZ          = 30.0,
  // output timing of the die, assumed: DQS after RE_n, each DQ bit up to T_DQSQ after DQS,
  // and a changing bit held for T_QH after the DQS edge of its previous value (half of tRC
  // less tQHS, 0.8 ns, of NV-DDR2 timing mode 4). T_BIT_SKEW spreads the DQ bits of the die
  // and the board, bit i arriving T_BIT_SKEW * i / 7 later, and T_DRIFT bounds the slow
  // wander of tDQSRE that set_drift turns on.
  parameter real T_DQSRE_MIN    = 2.0,
  parameter real T_DQSRE_MAX    = 25.0,
  parameter real T_DQSQ         = 0.5,
  parameter real T_QH           = 4.2,
  parameter real T_BIT_SKEW     = 0.0,
  parameter real T_DRIFT        = 0.3
) (
  input  wire       ce_n,
  input  wire       cle,
  input  wire       ale,
  input  wire       we_n,
  input  wire       re_n,
  input  wire       wp_n,
  inout  wire [7:0] dq,
  inout  wire       dqs,
  output wire       rb_n
);

  localparam int PAGE_TOTAL = DATA_BYTES + SPARE_BYTES;

  typedef enum int {
    M_IDLE,
    M_READ_ADDR,
    M_PROG_ADDR,
    M_PROG_DATA,
    M_ERASE_ADDR,
    M_FEAT_ADDR,
    M_FEAT_DATA,
    M_PARAM_ADDR,
    M_COLUMN_ADDR
  } mode_e;

  typedef enum int {
    OUT_NONE,
    OUT_STATUS,
    OUT_DATA,
    OUT_PARAM
  } out_e;

  typedef enum int {
    OP_NONE,
    OP_READ,
    OP_PROGRAM,
    OP_ERASE,
    OP_RESET,
    OP_FEATURE,
    OP_PARAM
  } op_e;

  // storage, sparse: an unwritten byte reads 0xFF
  logic [7:0] memory [longint];
  bit         page_used [int unsigned];
  logic [7:0] page_reg [PAGE_TOTAL];
  logic [7:0] param_page [256];

  // fault hooks for tests
  bit         fail_program [int unsigned];
  bit         fail_read [int unsigned];
  logic [7:0] output_damage [int];

  // interface state
  bit         nvddr2;
  mode_e      mode;
  out_e       out_mode;
  int         address [5];
  int         address_count;
  int         column;
  int unsigned row;
  int         param_beat;
  bit         column_change;
  logic [7:0] feature_address;
  logic [7:0] params [4];
  int         param_edges;

  // array state
  bit         busy;
  bit         busy_visible;
  op_e        busy_op;
  bit         fail_bit;
  real        ready_time;
  int         busy_serial;

  // counters for the testbench
  int         programs_done;
  int         erases_done;
  int         reads_done;
  int         commands_seen;

  // drivers
  logic [7:0] dq_out;
  logic       dq_oe;
  logic       dqs_out;
  logic       dqs_oe;

  assign dq   = dq_oe  ? dq_out  : 8'bzzzzzzzz;
  assign dqs  = dqs_oe ? dqs_out : 1'bz;
  assign rb_n = !busy_visible;

  // tDQSRE of the next read burst; the testbench may set it inside its range and let it drift
  real        dqsre;
  real        drift_centre;
  bit         drift;
  real        drift_step;

  // delay of each DQ bit after its DQS edge, T_BIT_SKEW * i / 7 unless the testbench sets it
  real        bit_delay [8];

  // the last byte handed to the DQ drivers and the time of its DQS edge
  logic [7:0] scheduled_value;
  real        scheduled_edge;
  bit         burst_data;

  // event times
  real t_we_fall, t_we_rise, t_ce_fall, t_cal_change, t_dq_change, t_dqs_edge, t_dqs_drive;
  real t_re_fall, t_re_rise, t_preamble, t_last_address, t_out_end;
  bit  hold_cal, hold_dq, hold_ce, burst, data_hold, output_recent;
  int  dqs_edges;

  initial begin
    nvddr2        = 1'b0;
    mode          = M_IDLE;
    out_mode      = OUT_NONE;
    address_count = 0;
    column        = 0;
    row           = 0;
    busy          = 1'b0;
    busy_visible  = 1'b0;
    busy_op       = OP_NONE;
    fail_bit      = 1'b0;
    ready_time    = 0.0;
    busy_serial   = 0;
    dq_oe         = 1'b0;
    dqs_oe        = 1'b0;
    dq_out        = 8'h00;
    dqs_out       = 1'b0;
    dqsre         = T_DQSRE_MAX;
    drift_centre  = T_DQSRE_MAX;
    drift         = 1'b0;
    drift_step    = 0.02;
    scheduled_value = 8'h00;
    scheduled_edge  = -1.0e9;
    burst_data    = 1'b0;
    param_beat    = 0;
    column_change = 1'b0;
    for (int i = 0; i < 8; i++) bit_delay[i] = T_BIT_SKEW * real'(i) / 7.0;
    build_parameter_page();
    t_we_fall     = -1.0e9;
    t_we_rise     = -1.0e9;
    t_ce_fall     = -1.0e9;
    t_cal_change  = -1.0e9;
    t_dq_change   = -1.0e9;
    t_dqs_edge    = -1.0e9;
    t_dqs_drive   = -1.0e9;
    t_re_fall     = -1.0e9;
    t_re_rise     = -1.0e9;
    t_preamble    = -1.0e9;
    t_last_address = -1.0e9;
    t_out_end     = -1.0e9;
    hold_cal      = 1'b0;
    hold_dq       = 1'b0;
    hold_ce       = 1'b0;
    burst         = 1'b0;
    data_hold     = 1'b0;
    output_recent = 1'b0;
    dqs_edges     = 0;
    programs_done = 0;
    erases_done   = 0;
    reads_done    = 0;
    commands_seen = 0;
  end

  function automatic void violation(string what, real measured, real limit);
    $fatal(1, "nand_die %0d: %s %0.3f ns, limit %0.3f ns at %0t", DIE, what, measured, limit, $time);
  endfunction

  function automatic void check_min(string what, real measured, real limit);
    if (measured < limit - 0.001) violation(what, measured, limit);
  endfunction

  function automatic longint key(int unsigned page_row, int byte_index);
    return longint'(page_row) * 8192 + longint'(byte_index);
  endfunction

  function automatic logic [7:0] status_byte();
    return {wp_n === 1'b1, !busy, !busy, 4'b0000, fail_bit};
  endfunction

  // hooks
  function automatic void inject_program_fail(int unsigned page_row);
    fail_program[page_row] = 1'b1;
  endfunction

  function automatic void inject_read_fail(int unsigned page_row);
    fail_read[page_row] = 1'b1;
  endfunction

  function automatic void flip_bit(int unsigned page_row, int byte_index, int bit_index);
    logic [7:0] value;
    value = memory.exists(key(page_row, byte_index)) ? memory[key(page_row, byte_index)] : 8'hFF;
    value[bit_index] = !value[bit_index];
    memory[key(page_row, byte_index)] = value;
    page_used[page_row] = 1'b1;
  endfunction

  function automatic void store(int unsigned page_row, int byte_index, logic [7:0] value);
    memory[key(page_row, byte_index)] = value;
    page_used[page_row] = 1'b1;
  endfunction

  // the byte leaves the page register changed by mask on every data output, the array keeps it
  function automatic void damage_output(int byte_index, logic [7:0] mask);
    output_damage[byte_index] = mask;
  endfunction

  function automatic logic [7:0] stored(int unsigned page_row, int byte_index);
    return memory.exists(key(page_row, byte_index)) ? memory[key(page_row, byte_index)] : 8'hFF;
  endfunction

  function automatic void set_drift(bit enable);
    drift        = enable;
    drift_centre = dqsre;
  endfunction

  function automatic void set_bit_delay(int index, real value);
    bit_delay[index] = value;
  endfunction

  function automatic void set_dqsre(real value);
    if (value < T_DQSRE_MIN - 0.001 || value > T_DQSRE_MAX + 0.001)
      $fatal(1, "nand_die %0d: tDQSRE %0.3f ns outside %0.3f to %0.3f ns", DIE, value, T_DQSRE_MIN, T_DQSRE_MAX);
    dqsre        = value;
    drift_centre = value;
  endfunction

  // parameter page built from the model's own geometry and timing, the fields it does not
  // use left zero, with the integrity CRC of the ONFI layout (CRC-16, polynomial 8005h,
  // initial value 4F4Eh, over bytes 0 to 253)
  function automatic void put_bytes(int offset, int value, int count);
    for (int i = 0; i < count; i++) param_page[offset + i] = 8'(value >> (8 * i));
  endfunction

  function automatic void put_text(int offset, string text, int count);
    for (int i = 0; i < count; i++) param_page[offset + i] = i < text.len() ? text[i] : 8'h20;
  endfunction

  function automatic void build_parameter_page();
    for (int i = 0; i < 256; i++) param_page[i] = 8'h00;
    put_text(0, "ONFI", 4);
    put_bytes(4, 'h0040, 2);
    put_bytes(6, 'h0218, 2);
    put_bytes(8, 'h003C, 2);
    put_bytes(16, 3, 1);
    put_text(32, "", 12);
    put_text(44, "NV-DDR2 DIE MODEL", 20);
    put_bytes(80, DATA_BYTES, 4);
    put_bytes(84, SPARE_BYTES, 2);
    put_bytes(92, 1 << PAGE_BITS, 4);
    put_bytes(96, 1 << (24 - PAGE_BITS), 4);
    put_bytes(100, 1, 1);
    put_bytes(101, 'h23, 1);
    put_bytes(102, 1, 1);
    put_bytes(103, 80, 2);
    put_bytes(105, 100000, 2);
    put_bytes(107, 1, 1);
    put_bytes(110, 1, 1);
    put_bytes(128, 'h06, 1);
    put_bytes(129, 'h003F, 2);
    put_bytes(133, int'(T_PROG / 1000.0), 2);
    put_bytes(135, int'(T_BERS / 1000.0), 2);
    put_bytes(137, int'(T_R / 1000.0), 2);
    put_bytes(139, int'(T_CCS), 2);
    put_bytes(141, 'h001F, 2);
    put_bytes(142, 'h1F, 1);
    put_bytes(143, 'h07, 1);
    put_bytes(254, int'(parameter_page_crc()), 2);
  endfunction

  function automatic logic [15:0] parameter_page_crc();
    logic [15:0] crc;
    crc = 16'h4F4E;
    for (int i = 0; i < 254; i++)
      for (int b = 7; b >= 0; b--) crc = (crc[15] ^ param_page[i][b]) ? ((crc << 1) ^ 16'h8005) : (crc << 1);
    return crc;
  endfunction

  // a whole page of 256 bytes in hex, whose own integrity CRC must hold, so a short file fails
  function automatic void load_parameter_page(string path);
    $readmemh(path, param_page);
    if ({param_page[255], param_page[254]} != parameter_page_crc())
      $fatal(1, "nand_die %0d: parameter page %s has CRC %02h%02h, computed %04h", DIE, path,
             param_page[255], param_page[254], parameter_page_crc());
  endfunction

  // array operations
  function automatic void start_busy(op_e op, real duration);
    int serial;
    busy        = 1'b1;
    busy_op     = op;
    busy_serial = busy_serial + 1;
    serial      = busy_serial;
    fork
      begin
        #(T_WB) if (busy_serial == serial) busy_visible = 1'b1;
      end
      begin
        #(duration) if (busy_serial == serial) finish_busy();
      end
    join_none
  endfunction

  function automatic void finish_busy();
    case (busy_op)
      OP_READ: begin
        fail_bit = fail_read.exists(row);
        for (int i = 0; i < PAGE_TOTAL; i++) page_reg[i] = stored(row, i);
        reads_done = reads_done + 1;
      end
      OP_PROGRAM: begin
        fail_bit = fail_program.exists(row) || wp_n !== 1'b1;
        if (!fail_bit) begin
          for (int i = 0; i < PAGE_TOTAL; i++)
            if (page_reg[i] != 8'hFF) memory[key(row, i)] = stored(row, i) & page_reg[i];
          page_used[row] = 1'b1;
        end
        programs_done = programs_done + 1;
      end
      OP_ERASE: begin
        fail_bit = wp_n !== 1'b1;
        if (!fail_bit)
          for (int p = 0; p < (1 << PAGE_BITS); p++) begin
            int unsigned erased_row;
            erased_row = ((row >> PAGE_BITS) << PAGE_BITS) | p;
            if (page_used.exists(erased_row)) begin
              for (int i = 0; i < PAGE_TOTAL; i++)
                if (memory.exists(key(erased_row, i))) memory.delete(key(erased_row, i));
              page_used.delete(erased_row);
            end
          end
        erases_done = erases_done + 1;
      end
      OP_FEATURE:
        if (feature_address == 8'h01) nvddr2 = params[0][5:4] == 2'd2;
      OP_PARAM:
        param_beat = 0;
      default: ;
    endcase
    busy         = 1'b0;
    busy_visible = 1'b0;
    busy_op      = OP_NONE;
    ready_time   = $realtime;
  endfunction

  function automatic void command(logic [7:0] value);
    commands_seen = commands_seen + 1;
    dqs_edges     = 0;
    column_change = 1'b0;
    if (busy && value != 8'h70 && value != 8'hFF)
      $fatal(1, "nand_die %0d: command %02h while busy at %0t", DIE, value, $time);
    release_outputs();
    burst = 1'b0;
    case (value)
      8'hFF: begin
        if (busy && busy_op inside {OP_PROGRAM, OP_ERASE})
          $fatal(1, "nand_die %0d: RESET cuts a running program or erase at %0t", DIE, $time);
        mode     = M_IDLE;
        out_mode = OUT_NONE;
        fail_bit = 1'b0;
        start_busy(OP_RESET, T_RST);
      end
      8'hEF: begin
        mode          = M_FEAT_ADDR;
        address_count = 0;
      end
      8'h00: begin
        mode          = M_READ_ADDR;
        address_count = 0;
        out_mode      = OUT_DATA;
      end
      8'h30: begin
        if (mode != M_READ_ADDR || address_count != 5)
          $fatal(1, "nand_die %0d: 30h without a full address at %0t", DIE, $time);
        column   = address[0] | (address[1] << 8);
        row      = address[2] | (address[3] << 8) | (address[4] << 16);
        mode     = M_IDLE;
        out_mode = OUT_DATA;
        start_busy(OP_READ, T_R);
      end
      8'h80: begin
        mode          = M_PROG_ADDR;
        address_count = 0;
        out_mode      = OUT_NONE;
        for (int i = 0; i < PAGE_TOTAL; i++) page_reg[i] = 8'hFF;
      end
      8'h10: begin
        if (mode != M_PROG_DATA)
          $fatal(1, "nand_die %0d: 10h without program data at %0t", DIE, $time);
        mode = M_IDLE;
        start_busy(OP_PROGRAM, T_PROG);
      end
      8'h60: begin
        mode          = M_ERASE_ADDR;
        address_count = 0;
        out_mode      = OUT_NONE;
      end
      8'hD0: begin
        if (mode != M_ERASE_ADDR || address_count != 3)
          $fatal(1, "nand_die %0d: D0h without a row address at %0t", DIE, $time);
        row  = address[0] | (address[1] << 8) | (address[2] << 16);
        mode = M_IDLE;
        start_busy(OP_ERASE, T_BERS);
      end
      8'h70: out_mode = OUT_STATUS;
      8'hEC: begin
        mode          = M_PARAM_ADDR;
        address_count = 0;
      end
      8'h05: begin
        if (out_mode != OUT_DATA && out_mode != OUT_PARAM)
          $fatal(1, "nand_die %0d: 05h without a read to reposition at %0t", DIE, $time);
        mode          = M_COLUMN_ADDR;
        address_count = 0;
      end
      8'hE0: begin
        if (mode != M_COLUMN_ADDR || address_count != 2)
          $fatal(1, "nand_die %0d: E0h without a column address at %0t", DIE, $time);
        if (out_mode == OUT_PARAM) param_beat = (address[0] | (address[1] << 8)) * (nvddr2 ? 2 : 1);
        else                       column     = address[0] | (address[1] << 8);
        mode          = M_IDLE;
        column_change = 1'b1;
      end
      default: $fatal(1, "nand_die %0d: unsupported command %02h at %0t", DIE, value, $time);
    endcase
  endfunction

  function automatic void address_cycle(logic [7:0] value);
    if (address_count < 5) address[address_count] = int'(value);
    address_count = address_count + 1;
    t_last_address = $realtime;
    case (mode)
      M_FEAT_ADDR: begin
        feature_address = value;
        mode            = M_FEAT_DATA;
        param_edges     = 0;
      end
      M_PROG_ADDR:
        if (address_count == 5) begin
          column = address[0] | (address[1] << 8);
          row    = address[2] | (address[3] << 8) | (address[4] << 16);
          mode   = M_PROG_DATA;
        end
      M_PARAM_ADDR: begin
        if (value != 8'h00) $fatal(1, "nand_die %0d: parameter page address %02h at %0t", DIE, value, $time);
        mode       = M_IDLE;
        out_mode   = OUT_PARAM;
        start_busy(OP_PARAM, T_R_PARAM);
      end
      M_READ_ADDR, M_ERASE_ADDR, M_COLUMN_ADDR: ;
      default: $fatal(1, "nand_die %0d: unexpected address cycle at %0t", DIE, $time);
    endcase
  endfunction

  function automatic void parameter_byte(logic [7:0] value);
    if (param_edges < 4) params[param_edges] = value;
    param_edges = param_edges + 1;
    if (param_edges == 4) begin
      mode = M_IDLE;
      start_busy(OP_FEATURE, T_FEAT);
    end
  endfunction

  function automatic void release_outputs();
    dq_oe  = 1'b0;
    dqs_oe = 1'b0;
  endfunction

  // command and address latch
  wire selected = ce_n === 1'b0;

  always @(negedge ce_n) t_ce_fall = $realtime;

  always @(posedge ce_n) begin
    if (hold_ce) check_min("tCH", $realtime - t_we_rise, nvddr2 ? DDR_CH : SDR_CH);
    hold_ce = 1'b0;
    release_outputs();
    burst = 1'b0;
  end

  always @(cle or ale) begin
    if (selected && hold_cal) check_min("tCALH", $realtime - t_we_rise, nvddr2 ? DDR_CALH : SDR_CALH);
    hold_cal     = 1'b0;
    t_cal_change = $realtime;
  end

  always @(dq) if (selected && !dq_oe) begin
    if (hold_dq) check_min("tCAH", $realtime - t_we_rise, nvddr2 ? DDR_CAH : SDR_DH);
    if (data_hold) check_min("tDH", $realtime - t_dqs_edge, T_DH);
    hold_dq     = 1'b0;
    data_hold   = 1'b0;
    t_dq_change = $realtime;
  end

  always @(negedge we_n) if (selected) begin
    check_min("tWH", $realtime - t_we_rise, nvddr2 ? DDR_WH : SDR_WH);
    if (dq_oe || dqs_oe) $fatal(1, "nand_die %0d: latch cycle while the die drives the bus at %0t", DIE, $time);
    if (output_recent) check_min("tRHW", $realtime - t_re_rise, T_RHW);
    output_recent = 1'b0;
    t_we_fall = $realtime;
  end

  always @(posedge we_n) if (selected) begin
    if (cle === 1'b1 || ale === 1'b1 || (!nvddr2 && mode == M_FEAT_DATA)) begin
      check_min("tWP", $realtime - t_we_fall, nvddr2 ? DDR_WP : SDR_WP);
      check_min("tWC", $realtime - t_we_rise, nvddr2 ? DDR_WC : SDR_WC);
      check_min("tCALS", $realtime - t_cal_change, nvddr2 ? DDR_CALS : SDR_CALS);
      check_min("tCAS", $realtime - t_dq_change, nvddr2 ? DDR_CAS : SDR_DS);
      check_min("tCS", $realtime - t_ce_fall, nvddr2 ? DDR_CS : SDR_CS);
      if (re_n !== 1'b1) $fatal(1, "nand_die %0d: RE_n low in a latch cycle at %0t", DIE, $time);
      if (cle === 1'b1 && ale === 1'b1) $fatal(1, "nand_die %0d: CLE and ALE both high at %0t", DIE, $time);
      hold_cal = 1'b1;
      hold_dq  = 1'b1;
      hold_ce  = 1'b1;
      if (cle === 1'b1)      command(dq);
      else if (ale === 1'b1) address_cycle(dq);
      else                   parameter_byte(dq);
    end
    t_we_rise = $realtime;
  end

  // data input on DQS (NV-DDR2 only). The nets may be two-state, so the preamble is timed
  // from the moment DQS was last seen low outside a burst and released strobes are not seen.
  logic dqs_previous;

  initial dqs_previous = 1'b0;

  always @(dqs) begin
    if (selected && nvddr2 && !dqs_oe && dqs !== dqs_previous) begin
      if (mode == M_PROG_DATA || mode == M_FEAT_DATA) begin
        if (dqs_edges == 0) begin
          check_min("tWPRE", $realtime - t_dqs_drive, T_WPRE);
          check_min("tADL", $realtime - t_last_address, T_ADL);
          if (dqs !== 1'b1) $fatal(1, "nand_die %0d: data input starts on a falling DQS at %0t", DIE, $time);
        end else
          check_min("tDQSH/tDQSL", $realtime - t_dqs_edge, T_HALF_MIN);
        if (cle !== 1'b0 || ale !== 1'b0 || re_n !== 1'b1 || we_n !== 1'b1)
          $fatal(1, "nand_die %0d: control pins not idle in data input at %0t", DIE, $time);
        check_min("tDS", $realtime - t_dq_change, T_DS);
        if (mode == M_PROG_DATA) begin
          if (column < PAGE_TOTAL) page_reg[column] = dq;
          column = column + 1;
        end else if (dqs_edges % 2 == 0)
          parameter_byte(dq);
        dqs_edges  = dqs_edges + 1;
        t_dqs_edge = $realtime;
        data_hold  = 1'b1;
      end
    end
    if (dqs === 1'b0 && dqs_previous !== 1'b0) t_dqs_drive = $realtime;
    dqs_previous = dqs;
  end

  // data and status output on RE_n
  task automatic drive_bit(int index, logic value, real delay);
    fork
      begin
        #(delay);
        if (burst) begin
          dq_oe         = 1'b1;
          dq_out[index] = value;
        end
      end
    join_none
  endtask

  // A bit that changes is unknown from T_QH after the previous DQS edge until it settles,
  // which the model shows as a random level.
  task automatic drive_edge(logic level, logic [7:0] value, real delay);
    real edge_time, offset, settle, hold;
    edge_time = $realtime + delay;
    fork
      begin
        #(delay);
        if (burst) begin
          dqs_oe  = 1'b1;
          dqs_out = level;
        end
      end
    join_none
    for (int i = 0; i < 8; i++) begin
      offset = bit_delay[i];
      settle = delay + offset + T_DQSQ * real'($urandom_range(0, 100)) / 100.0;
      hold   = scheduled_edge + T_QH + offset - $realtime;
      if (burst_data && scheduled_value[i] != value[i] && hold < settle)
        drive_bit(i, 1'($urandom_range(0, 1)), hold > 0.0 ? hold : 0.0);
      drive_bit(i, value[i], settle);
    end
    scheduled_value = value;
    scheduled_edge  = edge_time;
    burst_data      = 1'b1;
  endtask

  function automatic logic [7:0] next_output();
    logic [7:0] value;
    if (out_mode == OUT_STATUS) return status_byte();
    // each parameter page byte is sent twice in NV-DDR2, and the page repeats
    if (out_mode == OUT_PARAM) begin
      value      = param_page[(param_beat >> 1) % 256];
      param_beat = param_beat + 1;
      return value;
    end
    value  = column < PAGE_TOTAL ? page_reg[column] : 8'hFF;
    if (output_damage.exists(column)) value = value ^ output_damage[column];
    column = column + 1;
    return value;
  endfunction

  always @(negedge re_n) if (selected && nvddr2 && out_mode != OUT_NONE) begin
    if (!burst) begin
      check_min("tWHR", $realtime - t_we_rise, T_WHR);
      // tRR holds for data output only. A status read is timed from its 70h by tWHR and may
      // start as the die turns ready, because its status byte follows the die as it changes.
      if (out_mode != OUT_STATUS) check_min("tRR", $realtime - ready_time, T_RR);
      if (column_change) check_min("tCCS", $realtime - t_we_rise, T_CCS);
      column_change = 1'b0;
      if (busy && out_mode inside {OUT_DATA, OUT_PARAM})
        $fatal(1, "nand_die %0d: data output while busy at %0t", DIE, $time);
      // slow wander around the value set, inside the assumed range
      if (drift) begin
        dqsre = dqsre + drift_step;
        if (dqsre > drift_centre + T_DRIFT || dqsre < drift_centre - T_DRIFT ||
            dqsre > T_DQSRE_MAX || dqsre < T_DQSRE_MIN) begin
          drift_step = -drift_step;
          dqsre      = dqsre + 2.0 * drift_step;
        end
      end
      burst      = 1'b1;
      burst_data = 1'b0;
      t_preamble = $realtime;
      fork
        begin
          #(dqsre);
          if (burst) begin
            dqs_oe  = 1'b1;
            dqs_out = 1'b0;
          end
        end
      join_none
    end else begin
      check_min("tRP", $realtime - t_re_rise, T_HALF_MIN);
      drive_edge(1'b0, next_output(), dqsre);
    end
    t_re_fall     = $realtime;
    output_recent = 1'b1;
  end

  always @(posedge re_n) if (selected && nvddr2 && burst) begin
    if (t_re_rise < t_preamble) check_min("tRPRE", $realtime - t_preamble, T_RPRE);
    else begin
      check_min("tREH", $realtime - t_re_fall, T_HALF_MIN);
      check_min("tRC", $realtime - t_re_rise, T_CYCLE_MIN);
    end
    drive_edge(1'b1, next_output(), dqsre);
    t_re_rise = $realtime;
    fork
      begin
        #(T_RHZ + T_DQSRE_MAX);
        if (re_n === 1'b1 && $realtime - t_re_rise >= T_RHZ + T_DQSRE_MAX - 0.001) begin
          burst = 1'b0;
          release_outputs();
        end
      end
    join_none
  end

endmodule
