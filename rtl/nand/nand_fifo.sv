module nand_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   level,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int LW    = DEPTH_LOG2 + 1;

  // A word is held a cycle in an input register before it enters the memory. The memory
  // is read into a two-word output queue whenever that has room, without looking at
  // rd_ready, so no reader's ready reaches the memory in the same cycle. A reader gets
  // two words in every three cycles at the most. The level counts every stage, and the
  // memory addresses carry a wrap bit to tell a full memory from an empty one.
  logic [WIDTH-1:0]      mem [DEPTH];
  logic [WIDTH-1:0]      held, read_word;
  logic [WIDTH-1:0]      queue [2];
  logic                  held_valid, reading;
  logic [LW-1:0]         write_address, read_address;
  logic [1:0]            queued;
  logic                  write, fetch, pop;

  assign wr_ready = level != LW'(DEPTH);
  assign write    = wr_valid && wr_ready;
  assign fetch    = write_address != read_address && queued + 2'(reading) < 2'd2;
  assign pop      = rd_valid && rd_ready;
  assign rd_valid = queued != '0;
  assign rd_data  = queue[0];

  always_ff @(posedge clk) begin
    if (write)      held <= wr_data;
    if (held_valid) mem[write_address[DEPTH_LOG2-1:0]] <= held;
    if (fetch)      read_word <= mem[read_address[DEPTH_LOG2-1:0]];
    if (pop) queue[0] <= queue[1];
    if (reading)
      if (queued == 2'd0 || (queued == 2'd1 && pop)) queue[0] <= read_word;
      else                                             queue[1] <= read_word;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid    <= 1'b0;
      reading       <= 1'b0;
      write_address <= '0;
      read_address  <= '0;
      queued        <= '0;
      level         <= '0;
    end else begin
      held_valid <= write;
      reading    <= fetch;
      if (held_valid) write_address <= write_address + 1'b1;
      if (fetch)      read_address  <= read_address + 1'b1;
      queued <= queued + 2'(reading) - 2'(pop);
      level  <= level + {{(LW - 1){pop && !write}}, write ^ pop};
    end

endmodule
