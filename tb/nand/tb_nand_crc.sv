`timescale 1ns / 1ps
module tb_nand_crc;

  import timaru_pkg::*;

  logic [31:0] crc, middle, next;
  logic [31:0] data_low, data_high;
  int          errors;

  nand_crc32c u_low  (.crc(crc),    .data(data_low),  .next(middle));
  nand_crc32c u_high (.crc(middle), .data(data_high), .next(next));

  initial begin
    errors = 0;

    // two half-word steps against the package's bit-serial word step
    for (int i = 0; i < 2000; i++) begin
      crc       = $urandom();
      data_low  = $urandom();
      data_high = $urandom();
      #1;
      if (next != crc32c_word(crc, {data_high, data_low})) begin
        errors++;
        $display("FAIL: crc %08h data %08h %08h gives %08h, expected %08h", crc, data_high, data_low,
                 next, crc32c_word(crc, {data_high, data_low}));
      end
    end

    // an erased page
    crc       = 32'hFFFF_FFFF;
    data_low  = '1;
    data_high = '1;
    for (int i = 0; i < 512; i++) begin
      #1;
      crc = next;
    end
    if (~crc != ERASED_PAGE_CRC) begin
      errors++;
      $display("FAIL: erased page crc %08h, expected %08h", ~crc, ERASED_PAGE_CRC);
    end

    if (errors == 0) $display("tb_nand_crc: 1 passed, 0 failed");
    else $fatal(1, "tb_nand_crc: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
