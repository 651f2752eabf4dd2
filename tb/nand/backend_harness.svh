// clocks: core_clk from its own crystal, nand_clk and nand_dqs_clk (90 degrees later)
// from one PLL
logic core_clk = 1'b0, nand_clk = 1'b0, nand_dqs_clk = 1'b0;

always #6.25 core_clk = !core_clk;
always #5.0  nand_clk = !nand_clk;

initial begin
  #2.5;
  forever #5.0 nand_dqs_clk = !nand_dqs_clk;
end

// resets
logic core_rst_n = 1'b0, nand_rst_n = 1'b0, nand_dqs_rst_n = 1'b0;

// dut
logic [NUM_CHANNELS-1:0] die_cmd_valid, die_cmd_ready;
die_cmd_t                die_cmd [NUM_CHANNELS];
logic                    die_done_valid, die_done_ready;
die_done_t               die_done;

logic [NUM_MOVERS-1:0] req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid, rd_ready, wr_ack;
tag_t        req_slot [NUM_MOVERS];
logic [2:0]  req_burst [NUM_MOVERS];
logic [63:0] wr_data [NUM_MOVERS];
logic [63:0] rd_data [NUM_MOVERS];

wire  [NUM_CHANNELS-1:0][7:0] nand_dq;
wire  [NUM_CHANNELS-1:0]      nand_dqs;
logic [NUM_CHANNELS-1:0]      nand_re_n, nand_we_n, nand_cle, nand_ale, nand_rb_n;
logic [NUM_CHANNELS-1:0][DIES_PER_CHANNEL-1:0] nand_ce_n;
logic                         nand_wp_n;

nand_backend u_dut (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .nand_clk        (nand_clk),
  .nand_rst_n      (nand_rst_n),
  .nand_dqs_clk    (nand_dqs_clk),
  .nand_dqs_rst_n  (nand_dqs_rst_n),
  .die_cmd_valid   (die_cmd_valid),
  .die_cmd_ready   (die_cmd_ready),
  .die_cmd         (die_cmd),
  .die_done_valid  (die_done_valid),
  .die_done_ready  (die_done_ready),
  .die_done        (die_done),
  .sdram_req_valid (req_valid),
  .sdram_req_ready (req_ready),
  .sdram_req_write (req_write),
  .sdram_req_slot  (req_slot),
  .sdram_req_burst (req_burst),
  .sdram_wr_valid  (wr_valid),
  .sdram_wr_ready  (wr_ready),
  .sdram_wr_data   (wr_data),
  .sdram_rd_valid  (rd_valid),
  .sdram_rd_ready  (rd_ready),
  .sdram_rd_data   (rd_data),
  .sdram_wr_ack    (wr_ack),
  .nand_dq         (nand_dq),
  .nand_dqs        (nand_dqs),
  .nand_re_n       (nand_re_n),
  .nand_we_n       (nand_we_n),
  .nand_cle        (nand_cle),
  .nand_ale        (nand_ale),
  .nand_ce_n       (nand_ce_n),
  .nand_rb_n       (nand_rb_n),
  .nand_wp_n       (nand_wp_n)
);

sdram_ports_model #(.PORTS(NUM_MOVERS)) u_sdram (
  .clk      (nand_clk),
  .rst_n    (nand_rst_n),
  .req_valid(req_valid),
  .req_ready(req_ready),
  .req_write(req_write),
  .req_slot (req_slot),
  .req_burst(req_burst),
  .wr_valid (wr_valid),
  .wr_ready (wr_ready),
  .wr_data  (wr_data),
  .rd_valid (rd_valid),
  .rd_ready (rd_ready),
  .rd_data  (rd_data),
  .wr_ack   (wr_ack)
);
