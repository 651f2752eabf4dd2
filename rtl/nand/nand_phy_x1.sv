module nand_phy_x1 #(
  parameter int WINDOW_SKIP = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dqs_clk,
  input  logic        dqs_rst_n,

  output logic        step,
  input  logic [3:0]  ce_n,
  input  logic        cle,
  input  logic        ale,
  input  logic        we_n,
  input  logic        re_n,
  input  logic [1:0]  re_toggle,
  input  logic [31:0] dq,
  input  logic        dq_oe,
  input  logic        dqs_oe,
  input  logic [1:0]  dqs_toggle,
  output logic [31:0] rd_data,
  output logic        rd_valid,

  input  logic [3:0]  latency,
  input  logic        delay_load,
  input  logic [8:0]  delay_step,
  output logic [31:0] signature,
  output logic [63:0] first_words,

  inout  wire  [7:0]  pin_dq,
  inout  wire         pin_dqs,
  output logic        pin_re_n,
  output logic        pin_we_n,
  output logic        pin_cle,
  output logic        pin_ale,
  output logic [3:0]  pin_ce_n
);

  // The bus engine holds each 32-bit word (four beats) for two cycles and moves on at the
  // end of a cycle with step high. The first cycle launches beats 0 and 1, the second
  // beats 2 and 3, each through an I/O register a cycle later.
  logic second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) second <= 1'b0;
    else        second <= !second;

  assign step = second;

  // launch stage
  logic [15:0] beat_pair;
  logic [1:0]  re_beats;
  logic [1:0]  dqs_beats;
  logic        dq_drive, dqs_drive;
  logic [3:0]  ce_n_q;
  logic [2:0]  control_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_pair    <= '0;
      re_beats     <= 2'b11;
      dqs_beats    <= 2'b00;
      dq_drive     <= 1'b0;
      dqs_drive    <= 1'b0;
      ce_n_q       <= 4'hF;
      control_q    <= 3'b001;
    end else begin
      beat_pair    <= second ? dq[31:16] : dq[15:0];
      re_beats     <= re_toggle[second] ? 2'b01 : {2{re_n}};
      dqs_beats    <= dqs_toggle[second] ? 2'b01 : 2'b00;
      dq_drive     <= dq_oe;
      dqs_drive    <= dqs_oe;
      ce_n_q       <= ce_n;
      control_q    <= {cle, ale, we_n};
    end

  // The DQ and DQS enables at the pins have no reset and follow registers that do, so a
  // reset in the middle of a data input releases the bus at a clock edge, after the strobe
  // has finished its half cycle and the last byte its hold time. The die goes on taking
  // data through a reset of the controller and would otherwise see a runt strobe.
  /* verilator lint_off PROCASSINIT */
  logic dq_drive_pin = 1'b0;

  always_ff @(posedge clk) dq_drive_pin <= dq_drive;

  // control pins, one I/O register each, level with the data registers
  for (genvar i = 0; i < 4; i++) begin : g_ce
    (* syn_useioff, ioff_dir = "output" *) logic q = 1'b1;
    always_ff @(posedge clk) q <= ce_n_q[i];
    assign pin_ce_n[i] = q;
  end

  for (genvar i = 0; i < 3; i++) begin : g_control
    (* syn_useioff, ioff_dir = "output" *) logic q = i == 0;
    always_ff @(posedge clk) q <= control_q[i];
  end
  /* verilator lint_on PROCASSINIT */

  assign {pin_cle, pin_ale, pin_we_n} = {g_control[2].q, g_control[1].q, g_control[0].q};

  // The strobe leaves on nand_dqs_clk, 90 degrees behind nand_clk, so its edges fall in the
  // middle of the data beats. Its pattern and enable take the 2.5 ns step between the two
  // clocks in one register each, as the clock plan's crossing list allows.
  logic [1:0] dqs_beats_late;
  logic       dqs_drive_late;
  logic       dqs_out;

  always_ff @(posedge dqs_clk or negedge dqs_rst_n)
    if (!dqs_rst_n) begin
      dqs_beats_late <= 2'b00;
      dqs_drive_late <= 1'b0;
    end else begin
      dqs_beats_late <= dqs_beats;
      dqs_drive_late <= dqs_drive;
    end

  // the strobe pattern stops low at the rising edge where the enable drops
  /* verilator lint_off PROCASSINIT */
  logic dqs_drive_pin = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dqs_clk) dqs_drive_pin <= dqs_drive_late;

  ODDRX1F u_dqs_out (
    .SCLK(dqs_clk), .RST(1'b0), .D0(dqs_beats_late[0]), .D1(dqs_beats_late[1]), .Q(dqs_out)
  );

  assign pin_dqs = dqs_drive_pin ? dqs_out : 1'bz;

  // Delay lines: LOADN returns every tap to 0 and each MOVE pulse adds one tap. The taps
  // are kept through a reset, because a line that changes its delay while RE_n toggles cuts
  // a pulse short. The trainer loads tap 0 before its sweep.
  /* verilator lint_off PROCASSINIT */
  logic       delay_load_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [8:0] move_q;

  always_ff @(posedge clk) delay_load_q <= delay_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) move_q <= '0;
    else        move_q <= delay_step;

  // RE_n
  logic re_out;
  logic unused_re_flag;

  ODDRX1F u_re_out (.SCLK(clk), .RST(1'b0), .D0(re_beats[0]), .D1(re_beats[1]), .Q(re_out));

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_re_delay (
    .A(re_out), .LOADN(!delay_load_q), .MOVE(move_q[8]), .DIRECTION(1'b0), .Z(pin_re_n),
    .CFLAG(unused_re_flag)
  );

  // DQ
  logic [7:0] dq_out, dq_delayed, sample_early, sample_late;
  logic [7:0] unused_dq_flag;

  for (genvar i = 0; i < 8; i++) begin : g_dq
    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(beat_pair[i]), .D1(beat_pair[8 + i]), .Q(dq_out[i]));

    assign pin_dq[i] = dq_drive_pin ? dq_out[i] : 1'bz;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pin_dq[i]), .LOADN(!delay_load_q), .MOVE(move_q[i]), .DIRECTION(1'b0), .Z(dq_delayed[i]),
      .CFLAG(unused_dq_flag[i])
    );

    IDDRX1F u_in (.D(dq_delayed[i]), .SCLK(clk), .RST(1'b0), .Q0(sample_early[i]), .Q1(sample_late[i]));
  end

  // The beats of a toggle launched in cycle c are samples 2c + latency and 2c + latency + 1,
  // counting two samples per cycle with the rising-edge sample first. They are both out of
  // the input registers ceil(latency / 2) cycles later, in one cycle for an even latency
  // and across two for an odd one.
  localparam int LINE = 9;

  logic [LINE-1:0] launch_line, half_line;
  logic [7:0]      late_previous;
  logic [15:0]     pair;
  logic [3:0]      arrive_at;
  logic            arrive, arrive_second;
  logic [15:0]     first_half;

  assign arrive_at     = 4'((5'(latency) + 5'd1) >> 1);
  assign arrive        = launch_line[arrive_at];
  assign arrive_second = half_line[arrive_at];
  assign pair          = latency[0] ? {sample_early, late_previous} : {sample_late, sample_early};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      launch_line   <= '0;
      half_line     <= '0;
      late_previous <= '0;
      first_half    <= '0;
      rd_data       <= '0;
      rd_valid      <= 1'b0;
    end else begin
      launch_line   <= {launch_line[LINE-2:0], re_toggle[second]};
      half_line     <= {half_line[LINE-2:0], second};
      late_previous <= sample_late;
      if (arrive && !arrive_second) first_half <= pair;
      // a word waits for the next step, where the bus engine takes it
      if (arrive && arrive_second) begin
        rd_data  <= {pair, first_half};
        rd_valid <= 1'b1;
      end else if (second)
        rd_valid <= 1'b0;
    end

  // Training view of a read burst: the first two words at the current latency, and a
  // signature of each DQ bit over the samples taken while the burst's toggles go out,
  // after the first WINDOW_SKIP toggles. The window does not depend on the delays, so two
  // bursts of the same bytes give the same signature unless a sample point crosses an edge.
  // Bit 3 of each bit's signature is set once the two samples of a cycle differ. The page
  // sends every byte twice, so the flag changes at each crossing wherever the bit changes
  // inside the window. The check sum in bits 2 to 0 catches the unsettled samples near an
  // edge, but it can miss a clean crossing, which only shifts the stream by one sample.
  function automatic logic [2:0] signature_step(logic [2:0] value, logic sample);
    return {value[1:0], 1'b0} ^ ((value[2] ^ sample) ? 3'h3 : 3'h0);
  endfunction

  logic       burst;
  logic [3:0] toggles;
  logic       in_window;
  logic [1:0] words;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst       <= 1'b0;
      toggles     <= '0;
      in_window   <= 1'b0;
      words       <= '0;
      signature   <= '0;
      first_words <= '0;
    end else begin
      burst     <= !re_n;
      in_window <= re_toggle[second] && toggles == 4'(WINDOW_SKIP);
      if (!re_n && !burst) begin
        toggles   <= '0;
        words     <= '0;
        signature <= '0;
      end else begin
        if (re_toggle[second] && toggles != 4'(WINDOW_SKIP)) toggles <= toggles + 1'b1;
        if (in_window)
          for (int i = 0; i < 8; i++)
            signature[4*i +: 4] <= {signature[4*i + 3] || sample_early[i] != sample_late[i],
                                    signature_step(signature_step(signature[4*i +: 3], sample_early[i]),
                                                   sample_late[i])};
        if (arrive && arrive_second && words != 2'd2) begin
          words <= words + 1'b1;
          if (words == 2'd0) first_words[31:0]  <= {pair, first_half};
          else               first_words[63:32] <= {pair, first_half};
        end
      end
    end

endmodule
