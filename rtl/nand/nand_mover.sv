module nand_mover
  import timaru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  lane_start,
  input  logic [1:0]  lane_program,
  input  tag_t        lane_slot [2],
  input  logic [31:0] lane_crc [2],
  input  logic [1:0]  lane_discard,
  output logic [1:0]  lane_busy,
  output logic [1:0]  lane_verdict,
  output logic [1:0]  lane_crc_ok,
  output logic [1:0]  lane_result,
  output die_status_e lane_status [2],
  output logic [31:0] lane_result_crc [2],

  output logic [1:0]  fifo_wvalid,
  input  logic [1:0]  fifo_wready,
  output logic [31:0] fifo_wdata [2],
  input  logic [1:0]  fifo_rvalid,
  output logic [1:0]  fifo_rready,
  input  logic [31:0] fifo_rdata [2],

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output tag_t        req_slot,
  output logic [2:0]  req_burst,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        wr_ack
);

  logic [1:0]  lane_req_valid, lane_req_ready, lane_req_write;
  tag_t        lane_req_slot [2];
  logic [2:0]  lane_req_burst [2];
  logic [1:0]  lane_rd_valid, lane_wr_valid, lane_wr_ready, lane_wr_ack;
  logic [63:0] lane_wr_data [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    nand_mover_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (lane_start[l]),
      .program_page (lane_program[l]),
      .slot         (lane_slot[l]),
      .expected_crc (lane_crc[l]),
      .discard      (lane_discard[l]),
      .busy         (lane_busy[l]),
      .verdict      (lane_verdict[l]),
      .crc_ok       (lane_crc_ok[l]),
      .result       (lane_result[l]),
      .status       (lane_status[l]),
      .result_crc   (lane_result_crc[l]),
      .req_valid    (lane_req_valid[l]),
      .req_ready    (lane_req_ready[l]),
      .req_write    (lane_req_write[l]),
      .req_slot     (lane_req_slot[l]),
      .req_burst    (lane_req_burst[l]),
      .rd_valid     (lane_rd_valid[l]),
      .rd_data      (rd_data),
      .wr_valid     (lane_wr_valid[l]),
      .wr_ready     (lane_wr_ready[l]),
      .wr_data      (lane_wr_data[l]),
      .wr_ack       (lane_wr_ack[l]),
      .fifo_wvalid  (fifo_wvalid[l]),
      .fifo_wready  (fifo_wready[l]),
      .fifo_wdata   (fifo_wdata[l]),
      .fifo_rvalid  (fifo_rvalid[l]),
      .fifo_rready  (fifo_rready[l]),
      .fifo_rdata   (fifo_rdata[l])
    );
  end

  // request arbitration; a write burst's data follows its request at once
  logic       last_grant;
  logic [1:0] eligible;
  logic       choice;
  logic       writing;
  logic       writer;
  logic [5:0] write_count;

  always_comb
    for (int l = 0; l < 2; l++) eligible[l] = lane_req_valid[l] && !(lane_req_write[l] && writing);

  assign choice    = eligible[!last_grant] ? !last_grant : last_grant;
  assign req_valid = eligible[choice];
  assign req_write = lane_req_write[choice];
  assign req_slot  = lane_req_slot[choice];
  assign req_burst = lane_req_burst[choice];

  always_comb begin
    lane_req_ready         = '0;
    lane_req_ready[choice] = req_ready && eligible[choice];
  end

  // read data and write acks return in request order; the lanes of the write bursts
  // awaiting their acks sit in distributed memory
  logic [1:0]  read_order;
  logic [1:0]  read_count;
  logic [4:0]  ack_in, ack_out;
  logic        ack_lane [16];
  logic        ack_pop;
  logic [5:0] read_words;

  assign rd_ready = read_count != 0;
  assign ack_pop  = wr_ack && ack_in != ack_out;
  always_comb begin
    lane_rd_valid = '0;
    lane_rd_valid[read_order[0]] = rd_valid && rd_ready;
    lane_wr_ack = '0;
    lane_wr_ack[ack_lane[ack_out[3:0]]] = ack_pop;
    lane_wr_ready = '0;
    lane_wr_ready[writer] = writing && wr_ready;
  end

  assign wr_valid = writing && lane_wr_valid[writer];
  assign wr_data  = lane_wr_data[writer];

  logic accepted;
  logic read_done;

  assign accepted  = req_valid && req_ready;
  assign read_done = rd_valid && rd_ready && read_words == 6'd63;

  always_ff @(posedge clk)
    if (accepted && req_write) ack_lane[ack_in[3:0]] <= choice;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_grant  <= 1'b0;
      writing     <= 1'b0;
      writer      <= 1'b0;
      write_count <= '0;
      read_order  <= '0;
      read_count  <= '0;
      read_words  <= '0;
      ack_in      <= '0;
      ack_out     <= '0;
    end else begin
      if (accepted) last_grant <= choice;

      if (accepted && req_write) begin
        writing     <= 1'b1;
        writer      <= choice;
        write_count <= '0;
      end else if (wr_valid && wr_ready) begin
        write_count <= write_count + 1'b1;
        if (write_count == 6'd63) writing <= 1'b0;
      end

      if (rd_valid && rd_ready) read_words <= read_words + 1'b1;
      case ({accepted && !req_write, read_done})
        2'b10: begin
          read_order[read_count[0]] <= choice;
          read_count                <= read_count + 1'b1;
        end
        2'b01: begin
          read_order <= {1'b0, read_order[1]};
          read_count <= read_count - 1'b1;
        end
        2'b11: begin
          read_order <= read_count == 2'd1 ? {1'b0, choice} : {choice, read_order[1]};
        end
        default: ;
      endcase

      if (accepted && req_write) ack_in  <= ack_in + 1'b1;
      if (ack_pop)               ack_out <= ack_out + 1'b1;
    end

endmodule
