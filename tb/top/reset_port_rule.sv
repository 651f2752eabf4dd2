`timescale 1ns / 1ps
// The reset port rule, checked on the design's own handshakes. A transfer is
// valid and ready at a rising edge of the port's clock. It breaks the rule when
// a reset of the port's clock that covers either end is asserted at that edge,
// or when a reset of another clock behind the port has been asserted for more
// than LATE edges, the cycles its synchronizer and one register need to see it.
module reset_port_check #(
  parameter string NAME  = "",
  parameter int    INDEX = -1,
  parameter string SIDE  = "",
  parameter int    LATE  = 3
) (
  input logic clk,
  input logic valid,
  input logic ready,
  input logic near_rst_n,
  input logic far_rst_n
);

  int    far_edges = 0;
  int    transfers = 0;
  int    failures = 0;
  string label;

  initial begin
    label = {NAME, INDEX >= 0 ? $sformatf(" %0d", INDEX) : "", SIDE != "" ? {" ", SIDE} : ""};
    top_tb.reset_port_rule.ports++;
  end

  always @(posedge clk) begin
    far_edges = far_rst_n ? 0 : far_edges + 1;
    if (valid === 1'b1 && ready === 1'b1) begin
      transfers++;
      top_tb.reset_port_rule.transfers++;
      if (near_rst_n !== 1'b1 || far_edges > LATE) begin
        failures++;
        if (failures <= 4)
          top_tb.fail($sformatf("reset port rule: %s takes a transfer while %s", label,
                                near_rst_n !== 1'b1 ? "its own reset is asserted" :
                                $sformatf("the reset behind it has been asserted for %0d edges", far_edges)));
      end
    end
  end

endmodule

// both sides of an async_fifo crossing, each also held by the other side's reset
`define RESET_FIFO(name, label, index, fifo) \
  reset_port_check #(.NAME(label), .INDEX(index), .SIDE("write side")) u_``name``_write ( \
    .clk(fifo.wr_clk), .valid(fifo.wr_valid), .ready(fifo.wr_ready), .near_rst_n(fifo.wr_rst_n), \
    .far_rst_n(fifo.rd_rst_n)); \
  reset_port_check #(.NAME(label), .INDEX(index), .SIDE("read side")) u_``name``_read ( \
    .clk(fifo.rd_clk), .valid(fifo.rd_valid), .ready(fifo.rd_ready), .near_rst_n(fifo.rd_rst_n), \
    .far_rst_n(fifo.wr_rst_n));

// a port on core_clk whose ends share the given reset
`define RESET_CORE_PORT(name, label, valid_net, ready_net, reset_n) \
  reset_port_check #(.NAME(label)) u_``name`` ( \
    .clk(core_clk), .valid(valid_net), .ready(ready_net), .near_rst_n(reset_n), .far_rst_n(1'b1));

module reset_port_rule
  import timaru_pkg::*;
();

  int ports = 0;
  longint transfers = 0;

  initial #(1.0) top_tb.note($sformatf("reset port rule watches %0d ports", ports));
  final $display("top_tb: reset port rule checked %0d transfers on %0d ports", transfers, ports);

  // resets
  wire core_clk        = top_tb.dut.core_clk;
  wire nand_clk        = top_tb.dut.nand_clk;
  wire core_rst_n      = top_tb.dut.core_rst_n;
  wire nand_rst_n      = top_tb.dut.nand_rst_n;
  wire sdram_rst_n     = top_tb.dut.sdram_rst_n;
  wire link_core_rst_n = top_tb.dut.u_link.u_core.core_link_rst_n;
  wire link_side_rst_n = core_rst_n && link_core_rst_n;

  // link layer core part and the front
  `RESET_CORE_PORT(link_receive, "link receive to front", top_tb.dut.rx_valid, top_tb.dut.rx_ready, link_side_rst_n)
  `RESET_CORE_PORT(link_transmit, "front to link transmit", top_tb.dut.tx_valid, top_tb.dut.tx_ready,
                   link_side_rst_n)

  // link crossings between rx_clk, core_clk and tx_clk
  `RESET_FIFO(link_words, "link words crossing", -1, top_tb.dut.u_link.u_core.u_rx_words)
  `RESET_FIFO(link_credits, "link credit crossing", -1, top_tb.dut.u_link.u_core.u_credits)
  `RESET_FIFO(link_events, "link event crossing", -1, top_tb.dut.u_link.u_core.u_events)
  `RESET_FIFO(link_transmit, "link transmit crossing", -1, top_tb.dut.u_link.u_core.u_tx_fifo)

  // front, arbiter, tag engine and register block, all on core_clk
  `RESET_CORE_PORT(submit, "submit", top_tb.dut.submit_valid, top_tb.dut.submit_ready, core_rst_n)
  `RESET_CORE_PORT(grant, "grant", top_tb.dut.grant_valid, top_tb.dut.grant_ready, core_rst_n)
  `RESET_CORE_PORT(grant_request, "grant request", top_tb.dut.grant_req, top_tb.dut.grant_req_ready, core_rst_n)
  `RESET_CORE_PORT(data_rx, "data received", top_tb.dut.data_rx_valid, top_tb.dut.data_rx_ready, core_rst_n)
  `RESET_CORE_PORT(tm_req, "task management", top_tb.dut.tm_req_valid, top_tb.dut.tm_req_ready, core_rst_n)
  `RESET_CORE_PORT(tag_out, "tag_out", top_tb.dut.tag_out_valid, top_tb.dut.tag_out_ready, core_rst_n)
  `RESET_CORE_PORT(egress_done, "egress done", top_tb.dut.egress_done_valid, top_tb.dut.egress_done_ready,
                   core_rst_n)
  `RESET_CORE_PORT(reg_req, "register request", top_tb.dut.reg_req_valid, top_tb.dut.reg_req_ready, core_rst_n)
  `RESET_CORE_PORT(reg_resp, "register response", top_tb.dut.reg_resp_valid, top_tb.dut.reg_resp_ready,
                   core_rst_n)

  // register block to flash port, strobes without a ready
  wire flash_rst_n = top_tb.dut.u_regs.u_flash.rst_n;

  `RESET_CORE_PORT(flash_start, "flash start", top_tb.dut.u_regs.flash_start, 1'b1, flash_rst_n)
  `RESET_CORE_PORT(flash_page_write, "flash page write", top_tb.dut.u_regs.flash_page_write, 1'b1, flash_rst_n)
  `RESET_CORE_PORT(flash_page_read, "flash page read", top_tb.dut.u_regs.flash_page_read, 1'b1, flash_rst_n)
  `RESET_CORE_PORT(flash_word, "flash word", top_tb.dut.u_regs.flash_word_valid, 1'b1, core_rst_n)

  // tag engine and the back end's core side; die_cmd also closes once the nand_clk reset is seen
  `RESET_CORE_PORT(die_done, "die done", top_tb.dut.die_done_valid, top_tb.dut.die_done_ready, core_rst_n)

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    reset_port_check #(.NAME("die_cmd"), .INDEX(c)) u_die_cmd (
      .clk(core_clk), .valid(top_tb.dut.die_cmd_valid[c]), .ready(top_tb.dut.die_cmd_ready[c]),
      .near_rst_n(core_rst_n), .far_rst_n(nand_rst_n));
    `RESET_FIFO(command, "die command crossing", c, top_tb.dut.u_backend.g_channel[c].u_cmd_fifo)
  end

  `RESET_FIFO(done, "die done crossing", -1, top_tb.dut.u_backend.u_done_fifo)

  // buffer ports on their clients' side, requests closed once the sdram_clk reset is seen
  for (genvar p = 0; p < SDRAM_PORTS; p++) begin : g_port
    wire client_clk   = p < 2 ? core_clk : nand_clk;
    wire client_rst_n = p < 2 ? core_rst_n : nand_rst_n;

    reset_port_check #(.NAME("buffer port"), .INDEX(p), .SIDE("request")) u_request (
      .clk(client_clk), .valid(top_tb.dut.sd_req_valid[p]), .ready(top_tb.dut.sd_req_ready[p]),
      .near_rst_n(client_rst_n), .far_rst_n(sdram_rst_n));
    reset_port_check #(.NAME("buffer port"), .INDEX(p), .SIDE("write data")) u_write (
      .clk(client_clk), .valid(top_tb.dut.sd_wr_valid[p]), .ready(top_tb.dut.sd_wr_ready[p]),
      .near_rst_n(client_rst_n), .far_rst_n(1'b1));
    reset_port_check #(.NAME("buffer port"), .INDEX(p), .SIDE("read data")) u_read (
      .clk(client_clk), .valid(top_tb.dut.sd_rd_valid[p]), .ready(top_tb.dut.sd_rd_ready[p]),
      .near_rst_n(client_rst_n), .far_rst_n(1'b1));
    reset_port_check #(.NAME("buffer port"), .INDEX(p), .SIDE("write acknowledgement")) u_ack (
      .clk(client_clk), .valid(top_tb.dut.sd_wr_ack[p]), .ready(1'b1), .near_rst_n(client_rst_n),
      .far_rst_n(1'b1));

    `RESET_FIFO(request_crossing, "buffer request crossing", p, top_tb.dut.u_sdram.g_port[p].u_port.u_request)
  end

  for (genvar p = 0; p < SDRAM_PORTS; p++) begin : g_write
    if (p != 1) begin : g_crossing
      `RESET_FIFO(write, "buffer write crossing", p, top_tb.dut.u_sdram.g_port[p].u_port.g_write.u_write)
      `RESET_FIFO(ack, "buffer acknowledgement crossing", p, top_tb.dut.u_sdram.g_port[p].u_port.g_write.u_ack)
    end
  end

  for (genvar p = 1; p < SDRAM_PORTS; p++) begin : g_read
    `RESET_FIFO(read, "buffer read crossing", p, top_tb.dut.u_sdram.g_port[p].u_port.g_read.u_read)
  end

  // planted case: a transfer forced on the link's receive port while the board reset holds the core
  initial if ($test$plusargs("plant_reset_port")) begin
    #(1000.0);
    top_tb.note("planted: a transfer forced on the link receive port during the board reset");
    force top_tb.dut.rx_valid = 1'b1;
    force top_tb.dut.rx_ready = 1'b1;
    #(40.0);
    release top_tb.dut.rx_valid;
    release top_tb.dut.rx_ready;
  end

endmodule

bind top_tb reset_port_rule reset_port_rule ();
