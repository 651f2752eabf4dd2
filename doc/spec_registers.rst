Registers and configuration flash port
======================================

The register block answers REGISTER frames from the front on ``reg_req``
and ``reg_resp``. It holds the arbiter's weights and window, the link,
front and grant counters, the reset registers and the configuration flash
port with the field update's boot check. The register map and the flash
operations are given in the Registers section of the interface document,
which this part does not repeat. One build parameter, ``UPDATE_IMAGE``,
makes the block the golden image (0) or the update image (1).

Behaviour
---------

Each register access is answered, in frame order, by one REGISTER
RESPONSE. The block takes one access at a time. It copies the request into
registers in every cycle, takes the copy and decodes its address in the
cycle after ``reg_req_valid`` is first seen (or once the previous response
has been taken), and raises ``reg_req_ready`` one cycle later. The counter
or constant is selected in the cycle after the decode, and in the cycle
after the selection the access takes effect and its response is
registered. From ``reg_req_valid`` to ``reg_resp_valid`` an idle block
therefore takes four cycles, two of them after ``reg_req_ready``. The
selection registers one word for each group of 16 sources and the response
combines them, so a counter of another unit meets only the and-or of its
group before a register.

A write takes effect before its response is sent. The arbiter reads copies
of the weights and the window that follow the block's registers one cycle
later, so a host that has the response of a WEIGHT or WINDOW write knows
that the next arbiter decision uses the new value. A weight or window
change never cancels a decision already in flight, and the credits of the
current round keep their values until the next reload.

The counters wrap and are cleared only by a core_clk reset. The GRANTS
counters count each commit of the arbiter, including the grants the tag
engine drops for a void or stale slot. The link, frame and reject counters
are kept by the link layer and the front and read here. STALE EVENTS counts
the tag engine's ``stale_event`` pulses.

RESET EVENTS bit 0 is set by its reset value. Bits 1 to 3 are set by the
``link_down``, ``nand_reset_seen`` and ``sdram_reset_seen`` pulses. A
DOMAIN RESET request raises ``nand_domain_reset`` or ``sdram_domain_reset``
for 1,024 core_clk cycles, from a register, so the clock unit can use it as
an asynchronous reset source of the domain. The clock unit takes copies
registered in the top level, one cycle later.

Ports
-----

The units document gives ``reg_req``, ``reg_resp`` and the arbiter's ports.
The block's other ports are listed here.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core_clk and core_rst_n
   * - ``board_rst_n``
     - in
     - board reset pin, asynchronous, active low. Resets the boot domain
   * - ``stale_event``
     - in, pulse
     - the tag engine dropped a die done
   * - ``link_up``, ``link_down``
     - in, level and pulse
     - from the link layer
   * - ``link_counter[6]``
     - in
     - the link layer's counters in register order, ``0x0020`` first
   * - ``front_status``
     - in, ``front_status_t``
     - the front's frame and reject counters
   * - ``nand_reset_seen``, ``sdram_reset_seen``
     - in, pulse on core_clk
     - the domain was reset
   * - ``nand_domain_reset``, ``sdram_domain_reset``
     - out, level
     - DOMAIN RESET request, held for 1,024 cycles
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - out, out, in
     - flash chip select and DQ0 and DQ1 of the flash in single-bit SPI
   * - ``cfg_reload_n``
     - out
     - to PROGRAMN, low for 1 ms per reload

The flash clock has no port, because it leaves through the ``USRMCLK``
primitive inside the block. The block drives neither DQ2 (WP_n) nor DQ3
(HOLD_n) of the flash, which the top level must hold high.

The parameters ``CYCLES_PER_MS`` (80,000), ``CONFIRM_TIMEOUT_MS`` (120,000)
and ``POLL_TIMEOUT_MS`` (4,000) set the reload pulse, the update's watchdog
and the flash time-out. They are changed only to shorten simulations.

Resets
------

Two resets on core_clk divide the block. core_rst_n resets the registers,
the counters, the flash port and the boot check's sequencer. A boot domain,
released through ``reset_sync`` from ``board_rst_n`` and reset at
configuration, holds what a core_clk reset alone must not lose: the boot
check's pending start and its result, the confirmed flag, the millisecond
timer, the update's watchdog and the reload pulse. A core_clk reset that
comes while the boot check runs therefore restarts the check, and one that
comes after it has finished does not start it again.

Configuration flash port
------------------------

The flash port drives the configuration SPI flash in bank 8 after
configuration, its clock through the ECP5 ``USRMCLK`` primitive. It runs
one operation at a time. PROGRAM and ERASE below the guard limit are
refused in hardware, so no REGISTER frame can ever erase or write the
golden image. The guard judges address bits 22 to 0, so every alias with
bit 23 set is refused as well. PROGRAM to the boot record's CONFIRMED page is refused the
same way, so only BOOT CONFIRM writes it. The guard limit is a constant of
the design, not a register value. Only the instructions listed in the
register section are ever sent, so the flash's status register and its
whole-chip erase are out of reach.

The port runs SPI mode 0 at core_clk / 4 (20 MHz). It changes chip select
and DQ0 with the falling flash clock and samples DQ1 one core_clk cycle
after the rising edge, as the I/O timing budget assumes, and keeps chip
select high for 16 cycles (200 ns) between instructions, also between two
operations, and reports busy until that time has passed. A core_clk reset
ends an instruction by raising chip select, and the port is idle when the
reset ends. A PROGRAM or ERASE
polls the status register about once a microsecond until the busy bit
clears. The page buffer and the read buffer are one block RAM each, and
neither block RAM output drives logic without a register.

The flash time-out of about 4 s is twice the 2 s longest 64 KiB sector
erase assumed for a typical 64 Mbit SPI NOR flash, the longest operation
the port starts.

The field update built on this port, the boot record and the boot check of
the golden image are specified in the `field update <field_update.rst>`_.

Resources and timing
--------------------

Synthesis (``synth_ecp5 -nowidelut``) and out-of-context place and route
at 106 MHz (``make ooc-registers``, seeds 1 to 4 of each image) gave the
figures below, against the requirements' estimate of 2,500 LUTs and 4
block RAMs. The out-of-context run record of the register block keeps the
details.

.. list-table::
   :header-rows: 1

   * - Image
     - LUT4
     - Flip-flops
     - Carry cells
     - Block RAMs
     - Fmax over four seeds
   * - golden
     - 2,843
     - 1,461
     - 120
     - 2
     - 148.1 to 154.2 MHz
   * - update
     - 2,900
     - 1,532
     - 129
     - 2
     - 142.0 to 151.6 MHz

The block exceeds the LUT estimate because it reads 58 counters of 32 bits
(32 GRANTS, 20 frame and reject counters, 6 link counters). Their read-out
is an and-or tree behind a one-hot select and takes about 1,400 LUTs. A
four-input LUT takes at most two data inputs of such a tree, so the first
level over those 1,856 inputs alone needs 928 LUTs. The estimate's
four block RAMs are not needed, because each 256-byte buffer fits one.
