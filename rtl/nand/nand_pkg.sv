package nand_pkg;

  import timaru_pkg::*;

  // page layout on the die: data, then the page crc in spare bytes 0 to 3
  localparam int PAGE_GROUPS  = PAGE_BYTES / 4 + 1;

  // bus operations, nand_clk to the bus engine
  typedef enum logic [2:0] {
    BUS_CMD    = 3'd0,
    BUS_ADDR   = 3'd1,
    BUS_PARAM  = 3'd2,
    BUS_WRITE  = 3'd3,
    BUS_READ   = 3'd4,
    BUS_STATUS = 3'd5,
    BUS_WAIT   = 3'd6,
    BUS_CTRL   = 3'd7
  } bus_op_e;

  typedef struct packed {
    bus_op_e     op;
    logic [1:0]  die;
    logic [15:0] arg;
  } bus_op_t;

  // BUS_CTRL argument bits
  localparam int CTRL_FAST     = 0;
  localparam int CTRL_DESELECT = 1;
  localparam int CTRL_MARK     = 2;

  // status fifo entry: marker flag and status byte
  typedef struct packed {
    logic       marker;
    logic [7:0] value;
  } bus_status_t;

  // onfi command set
  localparam logic [7:0] NAND_READ_SETUP    = 8'h00;
  localparam logic [7:0] NAND_READ_CONFIRM  = 8'h30;
  localparam logic [7:0] NAND_PROG_SETUP    = 8'h80;
  localparam logic [7:0] NAND_PROG_CONFIRM  = 8'h10;
  localparam logic [7:0] NAND_ERASE_SETUP   = 8'h60;
  localparam logic [7:0] NAND_ERASE_CONFIRM = 8'hD0;
  localparam logic [7:0] NAND_STATUS        = 8'h70;
  localparam logic [7:0] NAND_SET_FEATURES  = 8'hEF;
  localparam logic [7:0] NAND_RESET         = 8'hFF;

  localparam logic [7:0] FEATURE_TIMING     = 8'h01;
  // NV-DDR2 data interface (bits 5:4 = 2), timing mode 4 (tRC 10 ns, 200 MT/s)
  localparam logic [7:0] TIMING_NVDDR2_M4   = 8'h24;

  localparam int STATUS_FAIL = 0;
  localparam int STATUS_RDY  = 6;

  // value <= limit, built from gates: yosys maps a comparison to a carry chain even when
  // one side is constant, where a few LUTs do
  function automatic logic at_most(logic [15:0] value, logic [15:0] limit);
    logic below, equal;
    below = 1'b0;
    equal = 1'b1;
    for (int i = 15; i >= 0; i--) begin
      below = below || (equal && !value[i] && limit[i]);
      equal = equal && value[i] == limit[i];
    end
    return below || equal;
  endfunction

  // crc-32c of one 32-bit word as a xor mask per result bit over crc ^ data; the step is
  // linear in crc ^ data, so a column is the package's word step with that bit alone in the
  // word's second half and a zero crc
  function automatic logic [31:0] crc32c_mask(logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result  = crc32c_word(32'd0, {32'd1 << j, 32'd0});
      mask[j] = result[bit_index];
    end
    return mask;
  endfunction

endpackage
