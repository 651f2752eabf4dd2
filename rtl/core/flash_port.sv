module flash_port
  import timaru_pkg::*;
#(
  parameter logic [23:0] GUARD_LIMIT     = 24'h40_0000,
  parameter logic [15:0] CONFIRMED_PAGE  = 16'h7F02,
  parameter int          POLL_TIMEOUT_MS = 4000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ms_tick,

  // operation, internal ones from the boot check
  input  logic        start,
  input  logic [3:0]  command,
  input  logic [23:0] address,
  input  logic [21:0] length,
  input  logic        internal,

  // buffers and crc
  input  logic        page_write,
  input  logic [31:0] page_data,
  output logic        page_full,
  input  logic        read_pop,
  output logic [31:0] read_data,
  input  logic        crc_clear,
  output logic [31:0] crc,
  output logic        word_valid,
  output logic [31:0] word,

  output logic        busy,
  output logic        refused,
  output logic        timed_out,
  output logic [7:0]  flash_status,

  output logic        spi_cs_n,
  output logic        spi_clk,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  localparam logic [3:0] CMD_READ    = 4'd1;
  localparam logic [3:0] CMD_PROGRAM = 4'd2;
  localparam logic [3:0] CMD_ERASE   = 4'd3;
  localparam logic [3:0] CMD_STATUS  = 4'd4;

  localparam logic [7:0] INS_READ    = 8'h03;
  localparam logic [7:0] INS_PROGRAM = 8'h02;
  localparam logic [7:0] INS_ERASE   = 8'hD8;
  localparam logic [7:0] INS_ENABLE  = 8'h06;
  localparam logic [7:0] INS_STATUS  = 8'h05;

  localparam int POLL_MS_BITS = $clog2(POLL_TIMEOUT_MS + 1);

  typedef enum logic [3:0] {
    S_IDLE, S_ENABLE, S_GAP, S_OPCODE, S_ADDRESS, S_DATA_OUT, S_DATA_IN,
    S_POLL, S_POLL_READ, S_END
  } state_e;

  state_e      state;
  state_e      after_gap;
  logic [3:0]  deselect_count;
  logic        deselected;
  logic [3:0]  op;
  logic        op_internal;
  logic [23:0] op_address;
  logic [21:0] remaining;
  logic [7:0]  byte_index;
  logic [1:0]  address_count;
  logic [3:0]  gap_count;
  logic [POLL_MS_BITS-1:0] op_ms;

  // The operation's inputs come from the register block, which sits away from the flash
  // pins, so they are taken into registers here. busy counts the waiting start, so it still
  // rises in the cycle after start.
  logic        start_q;
  logic [3:0]  command_q;
  logic [23:0] address_q;
  logic [21:0] length_q;
  logic        internal_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) start_q <= 1'b0;
    else        start_q <= start;

  always_ff @(posedge clk) begin
    command_q  <= command;
    address_q  <= address;
    length_q   <= length;
    internal_q <= internal;
  end

  // byte shifter, spi mode 0 at clk / 4
  logic       byte_active;
  logic [1:0] phase;
  logic [2:0] bit_index;
  logic [6:0] shift_out;
  logic [7:0] shift_in;
  logic       byte_done;

  assign byte_done = byte_active && phase == 2'd3 && bit_index == 3'd7;

  // page buffer, read two cycles ahead of the byte being sent
  logic [31:0] page_buffer [64];
  logic [6:0]  page_count;
  logic [7:0]  next_byte;
  logic [31:0] page_word;
  logic [1:0]  page_lane;
  logic [7:0]  page_byte;

  assign page_full = page_count[6];
  assign next_byte = state == S_DATA_OUT ? byte_index + 1'b1 : 8'd0;

  always_ff @(posedge clk)
    if (page_write && !page_full) page_buffer[page_count[5:0]] <= page_data;

  // the boot check writes all-zero words
  always_ff @(posedge clk) begin
    page_word <= page_buffer[next_byte[7:2]];
    page_lane <= next_byte[1:0];
    page_byte <= op_internal ? 8'h00 : page_word[8*page_lane +: 8];
  end

  // read buffer
  logic [31:0] read_buffer [64];
  logic [31:0] read_word_out;
  logic [6:0]  read_words;
  logic [6:0]  read_index;
  logic [23:0] assembly;
  logic [31:0] assembled;
  logic        word_end;

  assign assembled = {shift_in, assembly} >> (5'd24 - {byte_index[1:0], 3'b000});
  assign word_end  = state == S_DATA_IN && byte_done && (byte_index[1:0] == 2'd3 || remaining == '0);

  always_ff @(posedge clk)
    if (word_end && !op_internal) read_buffer[byte_index[7:2]] <= assembled;

  always_ff @(posedge clk) begin
    read_word_out <= read_buffer[read_index[5:0]];
    read_data     <= read_index < read_words ? read_word_out : '0;
  end

  // guard
  // A 64 Mbit part decodes address bits 22 to 0 and ignores bit 23, so the guard judges
  // those bits alone and refuses every alias of a guarded address. A PROGRAM that runs past
  // the end of its page is also judged on the next page, from the top page round to page 0,
  // because a part that did not wrap inside the page would go on writing there.
  logic [14:0] first_page;
  logic [14:0] next_page;
  logic        crosses_page;
  logic        first_guarded;
  logic        next_guarded;
  logic        refuse;

  assign first_page    = address_q[22:8];
  assign next_page     = first_page + 1'b1;
  assign crosses_page  = {1'b0, address_q[7:0]} + length_q[8:0] > 9'd256;
  assign first_guarded = address_q[22:0] < GUARD_LIMIT[22:0] ||
                         (command_q == CMD_PROGRAM && !internal_q && first_page == CONFIRMED_PAGE[14:0]);
  assign next_guarded  = {next_page, 8'h00} < GUARD_LIMIT[22:0] || (!internal_q && next_page == CONFIRMED_PAGE[14:0]);
  assign refuse        = (command_q == CMD_PROGRAM || command_q == CMD_ERASE) &&
                         (first_guarded || (command_q == CMD_PROGRAM && crosses_page && next_guarded));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= S_IDLE;
      after_gap     <= S_IDLE;
      op            <= '0;
      op_internal   <= 1'b0;
      op_address    <= '0;
      remaining     <= '0;
      byte_index    <= '0;
      address_count <= '0;
      gap_count     <= '0;
      op_ms         <= '0;
      byte_active   <= 1'b0;
      phase         <= '0;
      bit_index     <= '0;
      shift_out     <= '0;
      shift_in      <= '0;
      spi_cs_n      <= 1'b1;
      spi_clk       <= 1'b0;
      spi_mosi      <= 1'b0;
      page_count    <= '0;
      read_words    <= '0;
      read_index    <= '0;
      assembly      <= '0;
      crc           <= 32'hFFFF_FFFF;
      word_valid    <= 1'b0;
      word          <= '0;
      refused       <= 1'b0;
      timed_out     <= 1'b0;
      flash_status  <= '0;
    end else begin
      word_valid <= 1'b0;

      if (page_write && !page_full)           page_count <= page_count + 1'b1;
      if (read_pop && read_index < read_words) read_index <= read_index + 1'b1;
      if (crc_clear)                          crc        <= 32'hFFFF_FFFF;
      if (ms_tick && op_ms != POLL_MS_BITS'(POLL_TIMEOUT_MS)) op_ms <= op_ms + 1'b1;

      // shifter: data changes with the falling edge, input sampled 12.5 ns after the rising edge
      if (byte_active) begin
        phase <= phase + 1'b1;
        case (phase)
          2'd1: spi_clk <= 1'b1;
          2'd2: shift_in <= {shift_in[6:0], spi_miso};
          2'd3: begin
            spi_clk   <= 1'b0;
            bit_index <= bit_index + 1'b1;
            shift_out <= {shift_out[5:0], 1'b0};
            spi_mosi  <= shift_out[6];
          end
          default: ;
        endcase
      end

      case (state)
        S_IDLE:
          if (start_q && deselected && command_q inside {CMD_READ, CMD_PROGRAM, CMD_ERASE, CMD_STATUS}) begin
            op          <= command_q;
            op_internal <= internal_q;
            op_address  <= address_q;
            remaining   <= length_q - 1'b1;
            byte_index  <= '0;
            read_words  <= '0;
            read_index  <= '0;
            refused     <= 1'b0;
            timed_out   <= 1'b0;
            if (internal_q) crc <= 32'hFFFF_FFFF;
            if (refuse) begin
              refused <= 1'b1;
              if (command_q == CMD_PROGRAM) page_count <= '0;
              state <= S_END;
            end else if (command_q == CMD_PROGRAM || command_q == CMD_ERASE) begin
              begin_byte(INS_ENABLE);
              state <= S_ENABLE;
            end else begin
              begin_byte(command_q == CMD_READ ? INS_READ : INS_STATUS);
              state <= S_OPCODE;
            end
          end

        S_ENABLE:
          if (byte_done) end_byte(S_OPCODE);

        // chip select high between instructions
        S_GAP: begin
          gap_count <= gap_count + 1'b1;
          if (gap_count == 4'hF) begin
            if (after_gap == S_OPCODE) begin_byte(op == CMD_PROGRAM ? INS_PROGRAM : INS_ERASE);
            else                       begin_byte(INS_STATUS);
            state <= after_gap;
          end
        end

        S_OPCODE:
          if (byte_done) begin
            address_count <= '0;
            if (op == CMD_STATUS) begin
              next_byte_out(8'h00);
              state <= S_POLL_READ;
            end else begin
              next_byte_out(op_address[23:16]);
              state <= S_ADDRESS;
            end
          end

        S_ADDRESS:
          if (byte_done) begin
            address_count <= address_count + 1'b1;
            case (address_count)
              2'd0: next_byte_out(op_address[15:8]);
              2'd1: next_byte_out(op_address[7:0]);
              default:
                case (op)
                  CMD_READ: begin
                    next_byte_out(8'h00);
                    state <= S_DATA_IN;
                  end
                  CMD_PROGRAM: begin
                    next_byte_out(page_byte);
                    state <= S_DATA_OUT;
                  end
                  default: begin
                    op_ms <= '0;
                    end_byte(S_POLL);
                  end
                endcase
            endcase
          end

        S_DATA_OUT:
          if (byte_done) begin
            if (remaining == '0) begin
              if (!op_internal) page_count <= '0;
              op_ms <= '0;
              end_byte(S_POLL);
            end else begin
              remaining  <= remaining - 1'b1;
              byte_index <= byte_index + 1'b1;
              next_byte_out(page_byte);
            end
          end

        S_DATA_IN:
          if (byte_done) begin
            assembly <= {shift_in, assembly[23:8]};
            crc      <= crc32_byte(crc, shift_in);
            if (word_end) begin
              word_valid <= 1'b1;
              word       <= assembled;
              if (!op_internal) read_words <= 7'(byte_index[7:2]) + 1'b1;
            end
            if (remaining == '0) begin
              byte_active <= 1'b0;
              spi_cs_n    <= 1'b1;
              state       <= S_END;
            end else begin
              remaining  <= remaining - 1'b1;
              byte_index <= byte_index + 1'b1;
              next_byte_out(8'h00);
            end
          end

        S_POLL:
          if (byte_done) begin
            next_byte_out(8'h00);
            state <= S_POLL_READ;
          end

        // one status read per busy check
        S_POLL_READ:
          if (byte_done) begin
            flash_status <= shift_in;
            byte_active  <= 1'b0;
            spi_cs_n     <= 1'b1;
            if (op == CMD_STATUS || !shift_in[0]) begin
              state <= S_END;
            end else if (op_ms == POLL_MS_BITS'(POLL_TIMEOUT_MS)) begin
              timed_out <= 1'b1;
              state     <= S_END;
            end else begin
              gap_count <= '0;
              after_gap <= S_POLL;
              state     <= S_GAP;
            end
          end

        S_END:
          state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end

  // chip select stays high for 16 cycles between any two instructions, also
  // between operations, so the port reports busy until that time has passed
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  deselect_count <= 4'hF;
    else if (!spi_cs_n)          deselect_count <= '0;
    else if (!deselected)        deselect_count <= deselect_count + 1'b1;

  assign deselected = deselect_count == 4'hF;
  assign busy       = state != S_IDLE || !deselected || start_q;

  task automatic begin_byte(logic [7:0] value);
    spi_cs_n    <= 1'b0;
    byte_active <= 1'b1;
    phase       <= '0;
    bit_index   <= '0;
    shift_out   <= value[6:0];
    spi_mosi    <= value[7];
  endtask

  task automatic next_byte_out(logic [7:0] value);
    shift_out <= value[6:0];
    spi_mosi  <= value[7];
  endtask

  task automatic end_byte(state_e next);
    byte_active <= 1'b0;
    spi_cs_n    <= 1'b1;
    gap_count   <= '0;
    after_gap   <= next;
    state       <= S_GAP;
  endtask

  function automatic logic [31:0] crc32_byte(logic [31:0] value, logic [7:0] data);
    logic [31:0] c;
    c = value;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ CRC32_POLY_R) : (c >> 1);
    return c;
  endfunction

endmodule
