`timescale 1ns / 1ps
// Bring-up run of the register block on a flash model, one build per image.
// +plant changes one image byte after the host's read-back check, so the
// golden run must then fail its expected boot result.
module registers_smoke_tb;
  import timaru_pkg::*;

  parameter bit UPDATE_IMAGE = 1'b0;

  localparam int CYCLES_PER_MS      = 400;
  localparam int CONFIRM_TIMEOUT_MS = 40;
  localparam int POLL_TIMEOUT_MS    = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic board_rst_n = 1'b0;

  always #6.25 clk = !clk;

  logic        req_valid = 1'b0;
  logic        req_ready;
  reg_req_t    req = '0;
  logic        resp_valid;
  reg_resp_t   resp;
  logic [7:0]  weight [NUM_QUEUES];
  logic [8:0]  window;
  logic [31:0] grant_count [NUM_QUEUES];
  logic [31:0] link_counter [6];
  logic        link_up = 1'b0;
  logic        link_down = 1'b0;
  logic        stale_event = 1'b0;
  logic        nand_reset_seen = 1'b0;
  logic        sdram_reset_seen = 1'b0;
  logic        nand_domain_reset;
  logic        sdram_domain_reset;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        cfg_reload_n;
  transport_front_pkg::front_status_t front_status;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_grants
    assign grant_count[q] = 32'h1000_0000 + q;
  end
  for (genvar i = 0; i < 6; i++) begin : g_link
    assign link_counter[i] = 32'h2000_0000 + i;
  end
  for (genvar i = 0; i < 7; i++) begin : g_front
    assign front_status.sent[i]     = 32'h4000_0000 + i;
    assign front_status.rejected[i] = 32'h5000_0000 + i;
    if (i < 6) begin : g_received
      assign front_status.received[i] = 32'h3000_0000 + i;
    end
  end

  registers #(
    .UPDATE_IMAGE       (UPDATE_IMAGE),
    .CYCLES_PER_MS      (CYCLES_PER_MS),
    .CONFIRM_TIMEOUT_MS (CONFIRM_TIMEOUT_MS),
    .POLL_TIMEOUT_MS    (POLL_TIMEOUT_MS)
  ) dut (
    .clk, .rst_n, .board_rst_n,
    .reg_req_valid (req_valid), .reg_req_ready (req_ready), .reg_req (req),
    .reg_resp_valid (resp_valid), .reg_resp_ready (1'b1), .reg_resp (resp),
    .weight, .window, .inflight (9'd77), .grant_count, .stale_event,
    .link_up, .link_down, .link_counter, .front_status,
    .nand_reset_seen, .sdram_reset_seen, .nand_domain_reset, .sdram_domain_reset,
    .spi_cs_n, .spi_mosi, .spi_miso, .cfg_reload_n
  );

  smoke_flash flash (.cs_n (spi_cs_n), .clk (dut.u_mclk.MCLK), .mosi (spi_mosi), .miso (spi_miso));

  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      $display("%t registers_smoke: error: %s", $realtime, text);
      errors++;
    end
  endfunction

  // one register access, inputs changed on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value);
    @(negedge clk);
    req_valid = 1'b1;
    req       = '{write: write, addr: address, wdata: data};
    while (!req_ready) @(negedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    while (!resp_valid) @(negedge clk);
    status = resp.status;
    value  = resp.rdata;
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] want_status, input logic [31:0] want_value);
    logic [7:0]  status;
    logic [31:0] value;
    access(write, address, data, status, value);
    check(status == want_status && value == want_value,
          $sformatf("%s %04h: status %02h value %08h, expected %02h %08h", write ? "write" : "read", address,
                    status, value, want_status, want_value));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(1'b0, address, '0, status, value);
    check(status == 8'h00, $sformatf("read %04h: status %02h", address, status));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == 8'h00, $sformatf("write %04h: status %02h", address, status));
  endtask

  task automatic wait_flash_idle(output logic [31:0] flash_status);
    do read(16'h0410, flash_status); while (flash_status[0]);
  endtask

  task automatic wait_boot_idle(output logic [31:0] boot_status);
    do read(16'h0420, boot_status); while (boot_status[8]);
  endtask

  // crc-32 register without final xor, as FLASH CRC
  function automatic logic [31:0] crc_byte(logic [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++) crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ CRC32_POLY_R) : (crc >> 1);
    return crc;
  endfunction

  // flash operations through the registers
  task automatic flash_command(input logic [3:0] code, input logic [23:0] address, input int length);
    logic [31:0] flash_status;
    write(16'h0404, {8'h0, address});
    write(16'h040C, length);
    write(16'h0400, {28'h0, code});
    wait_flash_idle(flash_status);
    check(!flash_status[1], $sformatf("command %0d at %06h refused", code, address));
  endtask

  task automatic program_bytes(input logic [23:0] address, input byte unsigned data [$]);
    for (int at = 0; at < data.size(); at += 256) begin
      int length = data.size() - at < 256 ? data.size() - at : 256;
      for (int i = 0; i < length; i += 4)
        write(16'h0408, {data[at + i + 3], data[at + i + 2], data[at + i + 1], data[at + i]});
      flash_command(4'd2, address + 24'(at), length);
    end
  endtask

  byte unsigned image [$];
  byte unsigned record [$];
  logic [31:0]  image_crc;

  task automatic build_image();
    logic [31:0] record_crc = 32'hFFFF_FFFF;
    image_crc = 32'hFFFF_FFFF;
    image.delete();
    record.delete();
    for (int i = 0; i < 600; i++) image.push_back(byte'(i * 37 + 11));
    foreach (image[i]) image_crc = crc_byte(image_crc, image[i]);
    for (int i = 0; i < 4; i++) record.push_back(byte'(32'h544D_4254 >> (8 * i)));
    for (int i = 0; i < 4; i++) record.push_back(byte'(32'd600 >> (8 * i)));
    for (int i = 0; i < 4; i++) record.push_back(byte'(image_crc >> (8 * i)));
    foreach (record[i]) record_crc = crc_byte(record_crc, record[i]);
    for (int i = 0; i < 4; i++) record.push_back(byte'(record_crc >> (8 * i)));
  endtask

  function automatic logic [31:0] flash_word(int unsigned at);
    return {flash.peek(at + 3), flash.peek(at + 2), flash.peek(at + 1), flash.peek(at)};
  endfunction

  task automatic set_flash_word(int unsigned at, logic [31:0] value);
    for (int i = 0; i < 4; i++) flash.poke(at + i, value[8*i +: 8]);
  endtask

  // cycles cfg_reload_n stays low from its next fall, or 0 when it does not fall in time
  task automatic reload_pulse(input int limit_cycles, output int low_cycles);
    int waited = 0;
    low_cycles = 0;
    while (cfg_reload_n && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    while (!cfg_reload_n) begin
      @(negedge clk);
      low_cycles++;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic power_up();
    rst_n       = 1'b0;
    board_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    board_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  endtask

  // registers that do not depend on the image
  task automatic common_registers();
    int high;
    expect_access(1'b0, 16'h0000, '0, 8'h00, 32'h544D_5255);
    expect_access(1'b1, 16'h0004, 32'h1, 8'h02, 32'h0001_0000);
    expect_access(1'b1, 16'h0008, 32'hA5A5_0001, 8'h00, 32'hA5A5_0001);
    expect_access(1'b0, 16'h0008, '0, 8'h00, 32'hA5A5_0001);
    expect_access(1'b1, 16'h0010, 32'd0, 8'h00, 32'd0);
    check(window == 9'd256, "window 0 not taken as 256");
    expect_access(1'b1, 16'h0010, 32'd64, 8'h00, 32'd64);
    check(window == 9'd64, "window not 64");
    expect_access(1'b0, 16'h0014, '0, 8'h00, 32'd77);
    expect_access(1'b0, 16'h0024, '0, 8'h00, 32'h2000_0001);
    expect_access(1'b1, 16'h0134, 32'h1FF, 8'h00, 32'hFF);
    check(weight[13] == 8'hFF, "weight 13 not written");
    expect_access(1'b0, 16'h0134, '0, 8'h00, 32'hFF);
    expect_access(1'b0, 16'h027C, '0, 8'h00, 32'h1000_001F);
    expect_access(1'b0, 16'h0314, '0, 8'h00, 32'h3000_0005);
    expect_access(1'b0, 16'h0338, '0, 8'h00, 32'h4000_0006);
    expect_access(1'b0, 16'h0340, '0, 8'h00, 32'h5000_0000);
    expect_access(1'b0, 16'h0318, '0, 8'h01, 32'h0);
    expect_access(1'b0, 16'h0012, '0, 8'h01, 32'h0);
    expect_access(1'b0, 16'h041C, '0, 8'h00, 32'h0040_0000);

    // reset events: reset value, a set, a clear
    expect_access(1'b0, 16'h0038, '0, 8'h00, 32'h1);
    pulse(link_down);
    pulse(sdram_reset_seen);
    expect_access(1'b0, 16'h0038, '0, 8'h00, 32'hB);
    expect_access(1'b1, 16'h0038, 32'h3, 8'h00, 32'h8);
    repeat (3) pulse(stale_event);
    expect_access(1'b0, 16'h0040, '0, 8'h00, 32'd3);

    // domain reset length and key
    expect_access(1'b1, 16'h003C, 32'h5253_0003, 8'h02, 32'h0);
    expect_access(1'b1, 16'h003C, 32'h5253_0002, 8'h00, 32'h0);
    high = 0;
    while (sdram_domain_reset) begin
      @(negedge clk);
      high++;
    end
    check(high == 1024, $sformatf("sdram domain reset held %0d cycles", high));
    check(!nand_domain_reset, "nand domain reset raised");
  endtask

  // golden image: update sequence, boot check outcomes, guards and time-out
  task automatic golden();
    logic [31:0] value;
    int          low;

    build_image();
    expect_access(1'b0, 16'h0410, '0, 8'h02, 32'h0);
    wait_boot_idle(value);
    check(value[7:4] == 4'd0 && !value[0], $sformatf("empty flash boot status %08h", value));
    common_registers();

    // guards: no instruction reaches the flash
    begin
      int sent = flash.instructions;
      flash_command_refused(4'd2, 24'h3F_FF00);
      flash_command_refused(4'd3, 24'h00_0000);
      flash_command_refused(4'd2, 24'h7F_0200);
      check(flash.instructions == sent, "a refused command reached the flash");
    end
    expect_access(1'b1, 16'h0424, 32'h434F_4E46, 8'h02, 32'h0);

    // a full page buffer, then a refused PROGRAM empties it
    for (int i = 0; i < 64; i++) write(16'h0408, i);
    expect_access(1'b1, 16'h0408, 32'h1234, 8'h02, 32'h0);
    flash_command_refused(4'd2, 24'h00_0100);

    // update sequence, with the data registers denied while an erase runs
    flash_command(4'd3, 24'h7F_0000, 256);
    write(16'h0404, 32'h40_0000);
    write(16'h0400, 32'h3);
    expect_access(1'b1, 16'h0408, 32'h1234, 8'h02, 32'h0);
    expect_access(1'b0, 16'h0408, '0, 8'h02, 32'h0);
    expect_access(1'b1, 16'h0400, 32'h3, 8'h00, 32'h0);
    flash_command(4'd3, 24'h40_0000, 256);
    program_bytes(24'h40_0000, image);
    write(16'h0414, 32'h0);
    for (int at = 0; at < image.size(); at += 256) begin
      int length = image.size() - at < 256 ? image.size() - at : 256;
      flash_command(4'd1, 24'h40_0000 + 24'(at), length);
      for (int i = 0; i < length; i += 4) begin
        read(16'h0408, value);
        for (int b = 0; b < 4 && i + b < length; b++)
          check(value[8*b +: 8] == image[at + i + b], $sformatf("read back byte %0d", at + i + b));
      end
    end
    expect_access(1'b0, 16'h0414, '0, 8'h00, image_crc);
    program_bytes(24'h7F_0000, record);
    if ($test$plusargs("plant")) flash.poke(32'h40_0101, flash.peek(32'h40_0101) ^ 8'h04);

    // first boot check loads the update and marks it tried
    expect_access(1'b1, 16'h0418, 32'h524C_4F44, 8'h00, 32'h0);
    reload_pulse(200_000, low);
    check(low == CYCLES_PER_MS, $sformatf("reload pulse %0d cycles", low));
    wait_boot_idle(value);
    check(value[7:4] == 4'd3, $sformatf("boot status %08h after a good update", value));
    check(flash_word(32'h7F_0100) == 32'h0, "TRIED not programmed");

    // tried and not confirmed stays
    write(16'h0418, 32'h524C_4F44);
    reload_pulse(20_000, low);
    check(low == 0, "reload of an unconfirmed tried update");
    wait_boot_idle(value);
    check(value[7:4] == 4'd2, $sformatf("boot status %08h for a tried update", value));

    // corrupt image stays
    set_flash_word(32'h7F_0100, 32'hFFFF_FFFF);
    flash.poke(32'h40_0010, image[16] ^ 8'h80);
    write(16'h0418, 32'h524C_4F44);
    reload_pulse(100_000, low);
    check(low == 0, "reload of a corrupt update");
    wait_boot_idle(value);
    check(value[7:4] == 4'd1, $sformatf("boot status %08h for a corrupt update", value));

    // confirmed loads without marking, after a core reset restarts the check
    flash.poke(32'h40_0010, image[16]);
    set_flash_word(32'h7F_0200, 32'h0);
    write(16'h0418, 32'h524C_4F44);
    repeat (200) @(posedge clk);
    flash.allow_abort = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    flash.allow_abort = 1'b0;
    read(16'h0420, value);
    check(value[8], "core reset stopped the boot check");
    reload_pulse(200_000, low);
    check(low == CYCLES_PER_MS, "no reload of a confirmed update");
    wait_boot_idle(value);
    check(flash_word(32'h7F_0100) == 32'hFFFF_FFFF, "TRIED written for a confirmed update");

    // a flash that stays busy times out the TRIED write
    set_flash_word(32'h7F_0200, 32'hFFFF_FFFF);
    flash.stuck_busy = 1'b1;
    write(16'h0418, 32'h524C_4F44);
    wait_boot_idle(value);
    check(value[7:4] == 4'd4, $sformatf("boot status %08h after a time-out", value));
    read(16'h0410, value);
    check(value[2], "time-out not shown in FLASH STATUS");
    flash.stuck_busy = 1'b0;

    // a core reset alone runs no boot check
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    read(16'h0420, value);
    check(value[8] == 1'b0 && value[7:4] == 4'd4, $sformatf("boot status %08h after a core reset", value));
  endtask

  task automatic flash_command_refused(input logic [3:0] code, input logic [23:0] address);
    logic [31:0] flash_status;
    write(16'h0404, {8'h0, address});
    write(16'h0400, {28'h0, code});
    wait_flash_idle(flash_status);
    check(flash_status[1], $sformatf("command %0d at %06h not refused", code, address));
  endtask

  // the update image starts from its record marked tried, as the golden image leaves it
  task automatic place_update();
    build_image();
    foreach (image[i]) flash.poke(32'h40_0000 + i, image[i]);
    foreach (record[i]) flash.poke(32'h7F_0000 + i, record[i]);
    set_flash_word(32'h7F_0100, 32'h0);
  endtask

  // update image: confirmation and the watchdog
  task automatic update();
    logic [31:0] value;
    int          low;

    wait_boot_idle(value);
    check(value[0] && value[10:9] == 2'b00, $sformatf("boot status %08h at start", value));
    common_registers();
    expect_access(1'b1, 16'h0424, 32'h434F_4E46, 8'h02, 32'h0);
    link_up = 1'b1;
    expect_access(1'b1, 16'h0424, 32'h434F_4E45, 8'h02, 32'h0);

    // refused while the record is not marked tried
    begin
      int sent;
      set_flash_word(32'h7F_0100, 32'hFFFF_FFFF);
      sent = flash.instructions;
      expect_access(1'b1, 16'h0424, 32'h434F_4E46, 8'h00, 32'h0);
      wait_boot_idle(value);
      check(value[10:9] == 2'b10, $sformatf("boot status %08h after a refused BOOT CONFIRM", value));
      check(flash.instructions == sent + 2, $sformatf("refused BOOT CONFIRM sent %0d instructions, expected two reads",
                                                      flash.instructions - sent));
      check(flash_word(32'h7F_0200) == 32'hFFFF_FFFF, "CONFIRMED programmed by a refused BOOT CONFIRM");
      set_flash_word(32'h7F_0100, 32'h0);
    end

    expect_access(1'b1, 16'h0424, 32'h434F_4E46, 8'h00, 32'h0);
    wait_boot_idle(value);
    check(value[10:9] == 2'b01, $sformatf("boot status %08h after BOOT CONFIRM", value));
    check(flash_word(32'h7F_0200) == 32'h0, "CONFIRMED not programmed");
    reload_pulse((CONFIRM_TIMEOUT_MS + 5) * CYCLES_PER_MS, low);
    check(low == 0, "watchdog fired after confirmation");

    // unconfirmed after a board reset: the watchdog reloads
    set_flash_word(32'h7F_0200, 32'hFFFF_FFFF);
    link_up = 1'b0;
    power_up();
    wait_boot_idle(value);
    check(!value[9], "confirmed with CONFIRMED erased");
    reload_pulse((CONFIRM_TIMEOUT_MS + 5) * CYCLES_PER_MS, low);
    check(low == CYCLES_PER_MS, $sformatf("watchdog pulse %0d cycles", low));
    reload_pulse(5 * CYCLES_PER_MS, low);
    check(low == 0, "second watchdog pulse");

    // RELOAD goes straight to the golden image
    write(16'h0418, 32'h524C_4F44);
    reload_pulse(100, low);
    check(low == CYCLES_PER_MS, "RELOAD in the update image");
  endtask

  initial begin
    if (UPDATE_IMAGE) place_update();
    power_up();
    if (UPDATE_IMAGE) update();
    else              golden();
    check(flash.errors == 0, "flash model errors");
    if (errors != 0) begin
      $display("registers_smoke: %s image FAILED with %0d errors", UPDATE_IMAGE ? "update" : "golden", errors);
      $fatal(1);
    end
    $display("registers_smoke: %s image passed at %0.1f us", UPDATE_IMAGE ? "update" : "golden", $realtime / 1000.0);
    $finish;
  end

  initial begin
    #50ms;
    $display("registers_smoke: time-out");
    $fatal(1);
  end

endmodule
