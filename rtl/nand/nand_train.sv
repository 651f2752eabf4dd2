module nand_train
  import timaru_pkg::*;
  import nand_pkg::*;
#(
  parameter int SWEEP_COLUMN = 80,
  parameter int SWEEP_GROUPS = 32,
  parameter int SPAN_MIN     = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  output logic        trained,
  input  logic        ready_line,

  output logic        op_valid,
  input  logic        op_ready,
  output bus_op_t     op,
  input  logic        status_valid,
  output logic        status_ready,
  input  logic        status_marker,

  output logic [3:0]  latency,
  output logic        delay_load,
  output logic [8:0]  delay_step,
  input  logic [31:0] signature,
  input  logic [63:0] first_words
);

  // The read eye of every DQ bit is found by sweeping the total delay of RE_n and the bit
  // over 255 taps (6.4 ns, more than one 5 ns beat) in steps of two, RE_n's delay line
  // first. At each point every die reads the same parameter page bytes, and a point is
  // unstable for a bit when a die's signature of that bit differs from the point before.
  // A stable span of at least half a beat (EYE_MIN points) with unstable points on both
  // sides is an eye, and its middle is the bit's sample point. A bit crosses its data edges
  // a beat apart, so a shorter span ends at something else. Without an eye, the point half
  // a beat (100 taps) from the middle of the unstable points between two spans of at least
  // SPAN_MIN points is taken. The bits are worked through one per cycle, so their records
  // sit in small RAMs.
  localparam int POSITIONS = 128;
  localparam int HALF_BEAT = 100;
  localparam int EYE_MIN   = HALF_BEAT / 2;
  localparam int TAPS      = 127;
  // bit 0's point is kept this far inside the sweep, so a bit up to this far from it
  // still has a point on the same beat
  localparam int REFERENCE_EDGE = (2 * TAPS - 2 * HALF_BEAT) / 2;
  localparam int STEP_GAP  = 4;
  localparam int RE_LINE   = 8;

  // bus waits in steps of 20 ns: tWB, tCCS and tRHW of the die model
  localparam logic [15:0] WAIT_TWB  = 16'd6;
  localparam logic [15:0] WAIT_TCCS = 16'd25;
  localparam logic [15:0] WAIT_TRHW = 16'd5;
  localparam logic [3:0]  OPEN_LAST  = 4'd3;
  localparam logic [3:0]  BURST_LAST = 4'd7;
  localparam logic [63:0] SIGNATURE_WORDS = 64'h49494646_4E4E4F4F;

  localparam logic [7:0] NAND_PARAM_PAGE   = 8'hEC;
  localparam logic [7:0] NAND_COLUMN_SETUP = 8'h05;
  localparam logic [7:0] NAND_COLUMN_DONE  = 8'hE0;

  typedef enum logic [3:0] {
    T_IDLE,
    T_OPEN,
    T_MARK,
    T_READY,
    T_MOVE,
    T_BURST,
    T_COMPARE,
    T_SPANS,
    T_TARGETS,
    T_PLACE,
    T_RANGE,
    T_SHARE,
    T_LINES,
    T_CHECK,
    T_DONE
  } state_e;

  typedef enum logic [1:0] {
    P_OPEN,
    P_SWEEP,
    P_SIGNATURE
  } routine_e;

  typedef struct packed {
    logic [6:0] span_start;
    logic       have_eye;
    logic [7:0] eye_sum;
    logic       have_first;
    logic [6:0] first_end;
    logic       have_second;
    logic [7:0] gap_sum;
  } bit_record_t;

  state_e      state;
  state_e      after_mark;
  state_e      after_move;
  routine_e    routine;
  logic [3:0]  index;
  logic [1:0]  die;
  logic [6:0]  position, last_position;
  logic        closing;
  logic [7:0]  unstable;
  logic [3:0]  bit_index;

  // op routines: parameter page reads on every die, then repositioned bursts
  function automatic bus_op_t routine_op(routine_e kind, logic [3:0] step_index, logic [1:0] target);
    bus_op_t o;
    logic [15:0] column;
    o.die    = target;
    o.op     = BUS_CMD;
    o.arg    = '0;
    column   = kind == P_SWEEP ? 16'(SWEEP_COLUMN) : 16'd0;
    if (kind == P_OPEN)
      case (step_index)
        4'd0:    o.arg = 16'(NAND_PARAM_PAGE);
        4'd1:    o.op  = BUS_ADDR;
        4'd2:    begin o.op = BUS_WAIT; o.arg = WAIT_TWB; end
        default: begin
          o.op  = BUS_CTRL;
          o.arg = 16'((1 << CTRL_FAST) | (1 << CTRL_DESELECT) | (1 << CTRL_MARK));
        end
      endcase
    else
      case (step_index)
        4'd0:    o.arg = 16'(NAND_COLUMN_SETUP);
        4'd1:    begin o.op = BUS_ADDR; o.arg = 16'(column[7:0]); end
        4'd2:    begin o.op = BUS_ADDR; o.arg = 16'(column[15:8]); end
        4'd3:    o.arg = 16'(NAND_COLUMN_DONE);
        4'd4:    begin o.op = BUS_WAIT; o.arg = WAIT_TCCS; end
        4'd5:    begin o.op = BUS_STATUS; o.arg = kind == P_SWEEP ? 16'(SWEEP_GROUPS) : 16'd2; end
        4'd6:    begin o.op = BUS_WAIT; o.arg = WAIT_TRHW; end
        default: begin o.op = BUS_CTRL; o.arg = 16'((1 << CTRL_FAST) | (1 << CTRL_MARK)); end
      endcase
    return o;
  endfunction

  // the op is registered, so it is offered from the cycle after its index is set
  logic issuing, op_fresh;

  assign issuing      = state == T_OPEN || state == T_BURST;
  assign op_valid     = issuing && op_fresh;
  assign status_ready = state == T_MARK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op       <= '0;
      op_fresh <= 1'b0;
    end else begin
      op       <= routine_op(routine, index, die);
      op_fresh <= issuing && !(op_valid && op_ready);
    end

  // signatures of the last point, per die
  logic [31:0] previous [4];
  logic [31:0] previous_die;

  assign previous_die = previous[die];

  always_ff @(posedge clk)
    if (state == T_COMPARE) previous[die] <= signature;

  // Span records and sample points, per bit. A pass over the bits reads bit_index's
  // entries into registers, and the next cycle works on them and writes them back.
  bit_record_t records [8];
  bit_record_t record, record_next;
  logic        record_write;
  logic [8:0]  targets [8];
  logic [8:0]  target, target_next;
  logic        target_write;
  logic [2:0]  bit_read;
  logic        bit_unstable;
  state_e      bit_pass;
  logic        clearing;

  always_ff @(posedge clk) begin
    record       <= records[bit_index[2:0]];
    target       <= targets[bit_index[2:0]];
    bit_read     <= bit_index[2:0];
    bit_unstable <= unstable[bit_index[2:0]];
    if (record_write) records[bit_read] <= record_next;
    if (target_write) targets[bit_read] <= target_next;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bit_pass <= T_IDLE;
      clearing <= 1'b0;
    end else begin
      bit_pass <= !bit_index[3] ? state : T_IDLE;
      clearing <= state == T_IDLE && start && !done;
    end

  // a span ends at an unstable point or at the end of the sweep; gap_sum is the sum of the
  // first long span's end and the second's start, twice the middle of the gap between
  logic [6:0] span_end, span_length;

  assign span_end    = closing ? position : last_position;
  assign span_length = span_end - record.span_start;

  logic [9:0] reference_high, reference_low;

  function automatic logic [8:0] centred(logic [8:0] point);
    if (at_most(16'(point), 16'(REFERENCE_EDGE - 1)))
      return point + 9'(2 * HALF_BEAT);
    else if (!at_most(16'(point), 16'(2 * TAPS - REFERENCE_EDGE)))
      return point - 9'(2 * HALF_BEAT);
    return point;
  endfunction

  always_comb begin
    record_next  = record;
    record_write = 1'b0;
    target_next  = target;
    target_write = 1'b0;
    case (bit_pass)
      T_SPANS:
        if (position != 0 && (bit_unstable || closing)) begin
          record_write = 1'b1;
          if (at_most(16'(SPAN_MIN), 16'(span_length))) begin
            if (record.span_start != 0 && !closing && !record.have_eye &&
                at_most(16'(EYE_MIN), 16'(span_length))) begin
              record_next.have_eye = 1'b1;
              record_next.eye_sum  = 8'(record.span_start) + 8'(span_end);
            end
            if (!record.have_first) begin
              record_next.have_first = 1'b1;
              record_next.first_end  = span_end;
            end else if (!record.have_second) begin
              record_next.have_second = 1'b1;
              record_next.gap_sum     = 8'(record.first_end) + 8'(record.span_start);
            end
          end
          record_next.span_start = position;
        end
      T_TARGETS: begin
        target_write = 1'b1;
        if (record.have_eye)
          target_next = 9'(record.eye_sum);
        else
          target_next = 9'(record.gap_sum) + (at_most(16'(record.gap_sum), 16'(2 * TAPS - HALF_BEAT)) ?
                                              9'(HALF_BEAT) : -9'(HALF_BEAT));
      end
      // bit 0 a beat away from a near end of the sweep, the others within half a beat of it
      T_PLACE: begin
        target_write = 1'b1;
        if (bit_read == 0)
          target_next = centred(target);
        else if ({1'b0, target} > reference_high && at_most(16'(2 * HALF_BEAT), 16'(target)))
          target_next = target - 9'(2 * HALF_BEAT);
        else if (reference_low[9] == 1'b0 && {1'b0, target} < reference_low &&
                 at_most(16'(target), 16'(2 * TAPS - 2 * HALF_BEAT)))
          target_next = target + 9'(2 * HALF_BEAT);
      end
      default: ;
    endcase
    if (clearing) begin
      record_next  = '0;
      record_write = 1'b1;
    end
  end

  // delay lines: move_count MOVE pulses to the lines of move_lines, STEP_GAP cycles apart
  logic [8:0] move_lines;
  logic [7:0] move_count;
  logic [1:0] gap;
  logic [7:0] found;
  logic [8:0] lowest, highest;
  logic [8:0] share_low, share_high, share;
  logic [9:0] above_taps;
  logic [7:0] line_taps;

  assign above_taps = {1'b0, highest} - 10'(TAPS);

  // a line's taps, registered; T_MOVE's gap leaves time for it to follow bit_index
  always_ff @(posedge clk) line_taps <= 8'(bit_index == 4'(RE_LINE) ? share : target - share);

  // The placement verdict is registered, since its subtraction and compares would otherwise
  // sit in front of the state register's enable. T_SHARE reads it from its second cycle on,
  // when it follows the bounds that T_RANGE left.
  logic placed_ok;

  always_ff @(posedge clk)
    placed_ok <= &found && share_low <= share_high && at_most(16'(highest - lowest), 16'(HALF_BEAT));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= T_IDLE;
      after_mark     <= T_IDLE;
      after_move     <= T_IDLE;
      routine        <= P_OPEN;
      index          <= '0;
      die            <= '0;
      position       <= '0;
      last_position  <= '0;
      closing        <= 1'b0;
      unstable       <= '0;
      bit_index      <= '0;
      done           <= 1'b0;
      trained        <= 1'b0;
      latency        <= '0;
      delay_load     <= 1'b0;
      delay_step     <= '0;
      move_lines     <= '0;
      move_count     <= '0;
      gap            <= '0;
      found          <= '0;
      lowest         <= '0;
      highest        <= '0;
      reference_high <= '0;
      reference_low  <= '0;
      share_low      <= '0;
      share_high     <= '0;
      share          <= '0;
    end else begin
      delay_load <= 1'b0;
      delay_step <= '0;

      case (state)
        // the span records are cleared one per cycle
        T_IDLE:
          if (start && !done) begin
            bit_index <= bit_index + 1'b1;
            if (bit_index == 4'd7) begin
              state     <= T_OPEN;
              routine   <= P_OPEN;
              index     <= '0;
              die       <= '0;
              bit_index <= '0;
            end
          end

        // the page read of every die, then one mark
        T_OPEN, T_BURST:
          if (op_valid && op_ready) begin
            index <= index + 1'b1;
            if (routine == P_OPEN && index == 4'd2 && die != 2'd3) begin
              index <= '0;
              die   <= die + 1'b1;
            end
            if (index == (routine == P_OPEN ? OPEN_LAST : BURST_LAST)) begin
              state <= T_MARK;
              index <= '0;
            end
          end

        T_MARK:
          if (status_valid && status_marker) state <= after_mark;

        // every line from tap 0, then the first point
        T_READY:
          if (ready_line) begin
            state      <= T_BURST;
            routine    <= P_SWEEP;
            position   <= '0;
            die        <= '0;
            delay_load <= 1'b1;
          end

        T_MOVE:
          if (gap != 0)
            gap <= gap - 1'b1;
          else if (move_count == 0) begin
            state <= after_move;
            index <= '0;
          end else begin
            gap        <= 2'(STEP_GAP - 1);
            move_count <= move_count - 1'b1;
            delay_step <= move_lines;
          end

        T_COMPARE: begin
          for (int i = 0; i < 8; i++)
            if (signature[4*i +: 4] != previous_die[4*i +: 4]) unstable[i] <= 1'b1;
          die <= die + 1'b1;
          if (die == 2'd3) begin
            state     <= T_SPANS;
            bit_index <= '0;
          end else begin
            state <= T_BURST;
            index <= '0;
          end
        end

        // RE_n's line takes the first 127 taps and the DQ lines the rest; the point that
        // crosses over steps both by one
        T_SPANS: begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 4'd8) begin
            bit_index <= '0;
            unstable  <= '0;
            if (closing) begin
              state <= T_TARGETS;
            end else if (position == 7'(POSITIONS - 1))
              closing <= 1'b1;
            else begin
              position      <= position + 1'b1;
              last_position <= position;
              state         <= T_MOVE;
              after_move    <= T_BURST;
              gap           <= '1;
              if (position == 7'(TAPS / 2)) begin
                move_lines <= '1;
                move_count <= 8'd1;
              end else begin
                move_lines <= at_most(16'(position), 16'(TAPS / 2 - 1)) ? 9'(1 << RE_LINE) : 9'h0FF;
                move_count <= 8'd2;
              end
            end
          end
        end

        T_TARGETS: begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 4'd8) begin
            state     <= T_PLACE;
            bit_index <= '0;
          end
        end

        T_PLACE: begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 4'd8) begin
            state     <= T_RANGE;
            bit_index <= '0;
            lowest    <= '1;
            highest   <= '0;
          end
        end

        T_RANGE: begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 4'd9) begin
            state      <= T_SHARE;
            bit_index  <= '0;
            share_low  <= above_taps[9] ? 9'd0 : above_taps[8:0];
            share_high <= at_most(16'(lowest), 16'(TAPS)) ? lowest : 9'(TAPS);
          end
        end

        // RE_n's share is the middle of the range that keeps every DQ line within its taps.
        // Bits more than half a beat apart would sample different beats, so they fail.
        T_SHARE: begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 0)
            share <= (share_low + share_high) >> 1;
          else if (placed_ok) begin
            state      <= T_MOVE;
            after_move <= T_LINES;
            move_count <= '0;
            gap        <= '1;
            bit_index  <= '0;
            delay_load <= 1'b1;
          end else begin
            state <= T_DONE;
            done  <= 1'b1;
          end
        end

        // one line at a time from tap 0 to its setting
        T_LINES:
          if (bit_index == 4'd9) begin
            state      <= T_BURST;
            routine    <= P_SIGNATURE;
            after_mark <= T_CHECK;
            die        <= '0;
            latency    <= '0;
          end else begin
            state      <= T_MOVE;
            after_move <= T_LINES;
            gap        <= '1;
            move_lines <= 9'(1 << bit_index);
            move_count <= line_taps;
            bit_index  <= bit_index + 1'b1;
          end

        // the word latency that shows the parameter page signature on die 0, then the same
        // on every other die
        T_CHECK:
          if (first_words == SIGNATURE_WORDS) begin
            if (die == 2'd3) begin
              state   <= T_DONE;
              done    <= 1'b1;
              trained <= 1'b1;
            end else begin
              die   <= die + 1'b1;
              state <= T_BURST;
              index <= '0;
            end
          end else if (die != 0 || latency == 4'd15) begin
            state <= T_DONE;
            done  <= 1'b1;
          end else begin
            latency <= latency + 1'b1;
            state   <= T_BURST;
            index   <= '0;
          end

        default: ;
      endcase

      // second cycle of the passes over the bits
      case (bit_pass)
        T_TARGETS: found[bit_read] <= record.have_eye || (record.have_first && record.have_second);
        T_PLACE:
          if (bit_read == 0) begin
            reference_high <= 10'(centred(target)) + 10'(HALF_BEAT);
            reference_low  <= 10'(centred(target)) - 10'(HALF_BEAT);
          end
        T_RANGE: begin
          if (target < lowest)  lowest  <= target;
          if (target > highest) highest <= target;
        end
        default: ;
      endcase

      // after the page reads the dies are busy until the ready line rises
      if (state == T_OPEN && op_valid && op_ready && index == OPEN_LAST) after_mark <= T_READY;
      if (state == T_READY) after_mark <= T_COMPARE;
    end

endmodule
