module tag_engine_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      mem [DEPTH];
  logic [WIDTH-1:0]      stored_head;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [DEPTH_LOG2-1:0] read_address;
  logic [DEPTH_LOG2-1:0] read_next;
  logic [DEPTH_LOG2:0]   stored;
  logic                  move;

  // The head register is refilled only once it is empty, so pop reaches no
  // address logic. An entry can leave every other cycle.
  assign move      = stored != '0 && !not_empty;
  assign read_next = read_address + DEPTH_LOG2'(move);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      not_empty     <= 1'b0;
    end else begin
      write_address <= write_address + DEPTH_LOG2'(push);
      read_address  <= read_next;
      stored        <= stored + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(move);
      if (move)     not_empty <= 1'b1;
      else if (pop) not_empty <= 1'b0;
    end

  // The RAM output always holds the entry at the next read address, forwarded
  // from the write port when both name the same entry.
  always_ff @(posedge clk) begin
    if (push) mem[write_address] <= push_data;
    stored_head <= push && write_address == read_next ? push_data : mem[read_next];
    if (move) head <= stored_head;
  end

endmodule
