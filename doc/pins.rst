Pin and bank plan
=================

The controller uses 284 of the 365 user I/O of the LFE5U-85F in CABGA756.
Every top-level port of ``timaru_top`` has one LOCATE and one IOBUF line in
``constraints/timaru.lpf``, which is the only source of pins, I/O standards
and frequencies for nextpnr. An LVDS port is declared as its positive pin
only. nextpnr places the differential standard on that pin and the
complement is the other pin of the pair.

The plan is checked by ``scripts/check_pins.py`` against the package
database of Project Trellis and the rules below, and by a place and route of
a probe design with the real ports (``make test-pins-probe``, described in
the clock plan, `clocks.rst <clocks.rst>`_).

Banks
-----

Each bank has one I/O voltage, fixed by the board.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 10 50

   * - Bank
     - Side
     - VCCIO
     - Pins
     - Used
     - Use
   * - 0
     - top
     - 3.3 V
     - 56
     - 54
     - SDRAM DQ[47:0] and DQM[5:0]
   * - 1
     - top
     - 3.3 V
     - 48
     - 41
     - SDRAM DQ[63:48], DQM[7:6], address, command and clock, ref_clk,
       board reset
   * - 2
     - right
     - 2.5 V
     - 48
     - 18
     - link transmit, eight lanes and the forwarded clock
   * - 3
     - right
     - 1.8 V
     - 64
     - 63
     - NAND channels 4 to 7, and VREF
   * - 4
     - bottom
     - 1.8 V
     - 24
     - 19
     - NAND chip enables and ready lines that do not fit their group, WP_n
   * - 6
     - left
     - 1.8 V
     - 64
     - 63
     - NAND channels 0 to 3, and VREF
   * - 7
     - left
     - 2.5 V
     - 48
     - 18
     - link receive, eight lanes and the forwarded clock
   * - 8
     - bottom, configuration
     - 3.3 V
     - 13
     - 8
     - configuration flash, reload, status

Pin count
---------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Interface
     - Pins
     - Made of
   * - link receive
     - 18
     - 8 lanes and the forwarded clock, two pins each
   * - link transmit
     - 18
     - 8 lanes and the forwarded clock, two pins each
   * - NAND
     - 145
     - 18 per channel (DQ[7:0], DQS, RE_n, WE_n, CLE, ALE, CE_n[3:0], R/B_n),
       and one WP_n
   * - SDRAM
     - 93
     - DQ[63:0], DQM[7:0], A[12:0], BA[1:0], CS_n, RAS_n, CAS_n, WE_n, CKE,
       CLK
   * - board clock and reset
     - 2
     - ref_clk, board_rst_n
   * - configuration flash, reload and status
     - 8
     - cfg_cs_n, cfg_dq[3:0], cfg_reload_n, status_link_up, status_fault
   * - total
     - 284
     - 46 fewer than the estimate of about 330

The estimate of about 330 pins is 46 above the real count. Two VREF pins are
taken by the board, and 79 user I/O stay free.

NAND channels
-------------

Each channel keeps DQ[7:0], DQS and RE_n in one DQS group, with DQS on the
group's DQS pin, and puts WE_n, CLE, ALE and as many chip enables as fit in
the same group. The group with the bank's VREF pin has one pin less. What
does not fit goes to bank 4. DQS is single-ended (SSTL18), so the group's
DQSN pin carries a chip enable.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 60

   * - Channel
     - Bank
     - Group
     - DQS pin
     - Lines in bank 4
   * - 0
     - 6
     - LDQ53
     - R4
     - CE_n[2], CE_n[3], R/B_n (the group holds VREF V4)
   * - 1
     - 6
     - LDQ65
     - R1
     - CE_n[3], R/B_n
   * - 2
     - 6
     - LDQ77
     - AB5
     - CE_n[3], R/B_n
   * - 3
     - 6
     - LDQ89
     - AC3
     - CE_n[3], R/B_n
   * - 4
     - 3
     - RDQ53
     - R29
     - CE_n[2], CE_n[3], R/B_n (the group holds VREF V29)
   * - 5
     - 3
     - RDQ65
     - R32
     - CE_n[3], R/B_n
   * - 6
     - 3
     - RDQ77
     - AB28
     - CE_n[3], R/B_n
   * - 7
     - 3
     - RDQ89
     - AC30
     - CE_n[3], R/B_n

The two-dimensional ports are flattened in the LPF, so ``nand_dq[8c+b]`` is
bit b of channel c and ``nand_ce_n[4c+d]`` is die d of channel c.

Board connections
-----------------

- V4 (bank 6) and V29 (bank 3) carry the SSTL18 reference, half of VCCIO,
  from the board. They are not user I/O.
- The LVDS receivers are terminated on chip with 100 ohm (DIFFRESISTOR), so
  the board needs no receive termination. The host terminates the transmit
  lanes.
- Each R/B_n line is an open-drain wired-OR of the channel's four dies and
  needs a pull-up on the board. The internal pull-up is enabled as well.
- cfg_reload_n (AK1) is wired to PROGRAMN, which has a pull-up on the board,
  so the pin cannot reload the device while it is not driven.
- The configuration flash uses the device's own boot pins: cfg_cs_n on
  SN/CSN (AG3) and cfg_dq[3:0] on D3 to D0 (AL1, AM2, AJ2, AK2). Its clock is
  the dedicated MCLK pin, driven through USRMCLK after configuration.
- ref_clk enters on B29, the dedicated input of the upper right PLL, and the
  forwarded receive clock on N6, the PCLKT7_1 clock input of bank 7.
- Trellis sets DRIVE only on 3.3 V pins, so the 1.8 V LVCMOS outputs use the
  default drive strength and only their slew rate is set.

Two status outputs are meant for board indicators.

.. list-table::
   :header-rows: 1

   * - Pin
     - Meaning
   * - status_link_up
     - high while the link is up
   * - status_fault
     - high while the core_clk, nand_clk or sdram_clk domain is in reset

Rules
-----

``scripts/check_pins.py`` prints one line per rule and fails on any
violation, and on any line of the LPF or of the port list that it cannot
parse. ``scripts/pin_cases.py`` runs it on the real plan and on the bad
cases in ``tests/cases/pins_*.case``, each of which must fail its named rule.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Rule
     - Requirement
   * - one locate per port
     - every port bit of ``timaru_top`` has exactly one LOCATE, and every
       LOCATE names a port bit
   * - io type per port
     - every port bit has an IOBUF line with an IO_TYPE
   * - sites exist, sites used once
     - every site is a pin of CABGA756, used by one port
   * - one vccio per bank
     - the I/O standards of a bank need one voltage, the one in the bank
       table
   * - bank plan
     - every port sits in a bank the bank table gives its interface
   * - lvds outputs on true pairs
     - an LVDS output sits on pio A of bank 2, 3, 6 or 7, the pairs with a
       true LVDS driver (ECP5 and ECP5-5G sysIO Usage Guide, section sysIO
       Buffer Overview)
   * - differential inputs on true pins, complement pins free
     - a differential input sits on pio A or C, and the other pin of every
       differential pair is unused
   * - nand dqs groups
     - DQ, DQS and RE_n of a channel share one DQS group and DQS is on the
       group's DQS pin
   * - vref pins free
     - the VREF pins of a bank with SSTL18 are unused
   * - ref_clk on a pll input, receive clock on a pclk pin
     - ref_clk is on a PLL input pin and link_rx_clk_p on a PCLKT pin
   * - frozen pin list
     - every LOCATE is the one in the LPF at the frozen commit below

Freeze
------

The pin plan is frozen at commit ``99826282b2b9fdcc1c7cba3299e9b024c89ecc0f``.
No pin moves after it. The frozen pin list rule compares every LOCATE with
the LPF at that commit, so a moved pin fails the check even when it breaks
no other rule.

Pin table
---------

The table is generated from the LPF by ``scripts/pins_table.py``
(``make pins-table``), and ``make test-pins`` fails when it is out of date.

.. include:: pins_table.inc
