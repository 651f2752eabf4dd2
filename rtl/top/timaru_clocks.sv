module timaru_clocks
  import timaru_pkg::*;
(
  input  logic ref_clk,
  input  logic board_rst_n,
  input  logic nand_domain_reset,
  input  logic sdram_domain_reset,

  output logic core_clk,
  output logic nand_clk,
  output logic nand_dqs_clk,
  output logic sdram_clk,
  output logic sdram_ck_clk,
  output logic tx_eclk,

  output logic core_rst_n,
  output logic nand_rst_n,
  output logic nand_dqs_rst_n,
  output logic sdram_rst_n
);

  logic pll_a_feedback;
  logic pll_a_lock;
  logic pll_b_feedback;
  logic pll_b_lock;

  // verilator lint_off PINCONNECTEMPTY

  // pll a, upper right corner, reference from its dedicated input pin
  // CLKOP is one of the two outputs that reach the edge clocks, and from this
  // corner it reaches banks 2 and 3 only
  // nand_dqs_clk lags nand_clk by 90 degrees (2.5 ns) and clocks only the
  // strobe output registers, which centres the write strobe on the data
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (8),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (9),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (8),
    .CLKOS3_CPHASE (7),
    .CLKOS3_FPHASE (0)
  ) u_pll_a (
    .CLKI         (ref_clk),
    .CLKFB        (pll_a_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_eclk),
    .CLKOS        (nand_dqs_clk),
    .CLKOS2       (core_clk),
    .CLKOS3       (nand_clk),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_a_feedback)
  );

  // pll b, upper left corner, reference through the fabric
  // CLKOP serves only as the feedback path, because a 133.33 MHz feedback
  // output would need a phase detector below its 10 MHz minimum
  // sdram_ck_clk clocks only the forwarded sdram clock pin and lags sdram_clk by
  // 135 degrees (2.8125 ns), which centres the read data on sdram_clk edges at
  // the i/o registers, as derived in the i/o timing budget
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("DISABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (6),
    .CLKOS3_CPHASE (7),
    .CLKOS3_FPHASE (2)
  ) u_pll_b (
    .CLKI         (ref_clk),
    .CLKFB        (pll_b_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (),
    .CLKOS        (),
    .CLKOS2       (sdram_clk),
    .CLKOS3       (sdram_ck_clk),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_b_feedback)
  );

  // verilator lint_on PINCONNECTEMPTY

  // asynchronous reset sources
  logic pll_a_arst_n;
  logic pll_b_arst_n;

  assign pll_a_arst_n = board_rst_n & pll_a_lock;
  assign pll_b_arst_n = board_rst_n & pll_b_lock;

  // domain resets
  // the nand_clk reset is also read as a level on the core_clk side
  // verilator lint_off SYNCASYNCNET
  logic nand_sync_n;
  // verilator lint_on SYNCASYNCNET
  logic nand_rst;

  reset_sync u_core_rst     (.clk(core_clk),     .arst_n(pll_a_arst_n), .rst_n(core_rst_n));
  reset_sync u_nand_rst     (.clk(nand_clk),     .arst_n(pll_a_arst_n & !nand_domain_reset), .rst_n(nand_sync_n));
  reset_sync u_nand_dqs_rst (.clk(nand_dqs_clk), .arst_n(pll_a_arst_n & !nand_domain_reset), .rst_n(nand_dqs_rst_n));
  reset_sync u_sdram_rst    (.clk(sdram_clk),    .arst_n(pll_b_arst_n & !sdram_domain_reset), .rst_n(sdram_rst_n));

  // The nand_clk reset reaches flip-flops on three sides of the die, so it goes out on a
  // global network through a DCCA. nextpnr gives the seven clocks the first globals, which leaves
  // one that may feed fabric pins. The flip-flops reset on a high LSR, so the high level
  // is buffered, and the inversion after the buffer folds into every flip-flop's reset input.
  DCCA u_nand_rst_buffer (.CLKI(!nand_sync_n), .CE(1'b1), .CLKO(nand_rst));

  assign nand_rst_n = !nand_rst;

endmodule
