Registers
---------

Registers are 32 bits wide and reached with REGISTER frames at byte
addresses that are multiples of 4. A read of an address not listed returns
status ``0x01`` and the value 0. A write to a read-only register returns
status ``0x02`` and changes nothing. A read of a write-only register returns
status ``0x02`` and the value 0. Bits not defined read as 0.

A write answers with the value the register holds after it, which is 0 for a
write-only register. A denied write answers with the unchanged value, and a
denied read with 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x0000``
     - ID
     - RO
     - ``0x544D5255``
     - identifies the controller
   * - ``0x0004``
     - VERSION
     - RO
     - ``0x00010000``
     - register map version
   * - ``0x0008``
     - SCRATCH
     - RW
     - 0
     - no effect
   * - ``0x0010``
     - WINDOW
     - RW
     - 128
     - in-flight window, bits 8 to 0. A value of 0 or above 256 is taken as
       256 and reads back as written
   * - ``0x0014``
     - INFLIGHT
     - RO
     - 0
     - granted commands not yet ended, bits 8 to 0
   * - ``0x0018``
     - LINK STATUS
     - RO
     -
     - bit 0 link up
   * - ``0x0020``
     - HEADER CRC ERRORS
     - RO
     - 0
     - received headers that failed HCRC, counted while the link is up
   * - ``0x0024``
     - PAYLOAD CRC ERRORS
     - RO
     - 0
     - received frames that failed the payload CRC
   * - ``0x0028``
     - NAKS SENT
     - RO
     - 0
     -
   * - ``0x002C``
     - NAKS RECEIVED
     - RO
     - 0
     -
   * - ``0x0030``
     - REPLAYS
     - RO
     - 0
     - replays started by NAK or time-out
   * - ``0x0034``
     - LINK LOSSES
     - RO
     - 0
     - link losses declared: stops of the forwarded receive clock of 1 us
       or more (also while training), alignment losses and resets of the
       rx_clk or tx_clk part of the link layer
   * - ``0x0038``
     - RESET EVENTS
     - RW, write 1 to clear
     - ``0x1``
     - bit 0 core state lost (set by each core_clk reset), bit 1 link
       lost, bit 2 nand_clk reset, bit 3 sdram_clk reset. A bit set by
       hardware in the cycle of a clear stays set
   * - ``0x003C``
     - DOMAIN RESET
     - WO
     -
     - bits 31 to 16 must be ``0x5253``. Bit 0 resets the nand_clk domain,
       bit 1 the sdram_clk domain, for 1,024 core_clk cycles. Only
       ``0x52530001`` and ``0x52530002`` are taken, and any other value is
       denied. A request while its domain is held restarts the 1,024 cycles.
       A request for the other domain while one is held is taken, and both
       are held
   * - ``0x0040``
     - STALE EVENTS
     - RO
     - 0
     - die done events the tag engine dropped because the tag was not
       ACTIVE
   * - ``0x0100 + 4q``
     - WEIGHT q
     - RW
     - 0
     - weight of queue q, bits 7 to 0, zero-based
   * - ``0x0200 + 4q``
     - GRANTS q
     - RO
     - 0
     - grants issued to queue q, wrapping
   * - ``0x0300 + 4(t - 0x1)``
     - FRAMES RECEIVED t
     - RO
     - 0
     - host frames of TYPE t (``0x1`` to ``0x6``) that the front took with
       a good payload CRC, wrapping
   * - ``0x0320 + 4(t - 0x7)``
     - FRAMES SENT t
     - RO
     - 0
     - module frames of TYPE t (``0x7`` to ``0xD``) that the front handed to
       the link layer, resent RESPONSEs included and link replays not,
       wrapping
   * - ``0x0340 + 4(r - 0x01)``
     - REJECTS r
     - RO
     - 0
     - REJECT frames the front issued with reason r (``0x01`` to ``0x07``),
       wrapping
   * - ``0x0400``
     - FLASH COMMAND
     - WO
     -
     - starts a flash operation (below)
   * - ``0x0404``
     - FLASH ADDRESS
     - RW
     - 0
     - byte address in the configuration flash, bits 23 to 0
   * - ``0x0408``
     - FLASH DATA
     - RW
     -
     - a write appends four bytes to the page buffer, byte 0 in bits 7 to
       0 first, and is denied once the buffer holds 256 bytes. A read
       returns the next four bytes of the read buffer in the same order,
       or 0 once the bytes of the last READ have all been read
   * - ``0x040C``
     - FLASH LENGTH
     - RW
     - 256
     - bytes for READ and PROGRAM, 1 to 256 in bits 8 to 0. A value of 0
       or above 256 is taken as 256 and reads back as written
   * - ``0x0410``
     - FLASH STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 last operation refused by the guard, bit 2 last
       PROGRAM or ERASE timed out, bits 15 to 8 the flash status register
       as last read
   * - ``0x0414``
     - FLASH CRC
     - RW
     - ``0xFFFFFFFF``
     - running CRC-32 register (no final XOR) of every byte that READ has
       brought in. A write of any value sets it to ``0xFFFFFFFF``
   * - ``0x0418``
     - RELOAD
     - WO
     -
     - writing ``0x524C4F44`` pulses ``cfg_reload_n`` low for 1 ms, which the
       board wires to PROGRAMN. In the golden image it starts the boot check
       instead. Any other value is denied, and so is a write while a flash
       operation runs
   * - ``0x041C``
     - GUARD LIMIT
     - RO
     - ``0x00400000``
     - first address outside the golden region
   * - ``0x0420``
     - BOOT STATUS
     - RO
     -
     - bit 0 set in the update image. Bits 7 to 4 the result of the golden
       image's last boot check (see the field update). Bit 8 set while the
       boot check, a BOOT CONFIRM or a reload runs. Bit 9 set once the
       running update image is confirmed. Bit 10 set when the last BOOT
       CONFIRM found the boot record no longer the one the running update
       image started with, or its TRIED word erased, and did not program
       CONFIRMED; cleared when the next BOOT CONFIRM starts its checks and
       by a board reset
   * - ``0x0424``
     - BOOT CONFIRM
     - WO
     -
     - writing ``0x434F4E46`` in the update image while the link is up
       confirms it, provided the boot record it started with is still in
       the flash and marked tried (see the field update). Any other value is denied, and so is a write in the
       golden image, while BOOT STATUS bit 8 is set or while a flash
       operation runs. A write to a confirmed image changes nothing

Flash operations
~~~~~~~~~~~~~~~~

FLASH COMMAND bits 3 to 0 select the operation. The operation runs while
FLASH STATUS bit 0 is set. A command written while busy, or with a code not
in the table, is ignored and answered with status ``0x00``. While busy,
FLASH DATA reads and writes and FLASH CRC writes are denied.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Flash instructions
   * - 1
     - READ: FLASH LENGTH bytes from FLASH ADDRESS into the read buffer
     - ``0x03``
   * - 2
     - PROGRAM: FLASH LENGTH bytes of the page buffer to FLASH ADDRESS,
       within one 256-byte page
     - ``0x06``, ``0x02``, then ``0x05`` until not busy
   * - 3
     - ERASE the 64 KiB sector at FLASH ADDRESS
     - ``0x06``, ``0xD8``, then ``0x05`` until not busy
   * - 4
     - READ STATUS into FLASH STATUS bits 15 to 8
     - ``0x05``

The guard compares FLASH ADDRESS bits 22 to 0, because a 64 Mbit part
ignores bit 23. PROGRAM and ERASE below GUARD LIMIT, and PROGRAM in the boot
record's CONFIRMED page (``0x7F0200`` to ``0x7F02FF``), are refused, and so
is a PROGRAM whose bytes run past the end of its page into one of these
pages (from ``0x7FFF00`` the next page is page 0). No flash instruction is sent and FLASH STATUS bit 1 is set.
Starting any command empties the read buffer, and a PROGRAM empties the page
buffer once it has been sent or refused. A PROGRAM or ERASE whose flash
still reports busy about 4 s after the last byte of its instruction ends with
FLASH STATUS bit 2 set.

The flash registers (``0x0400`` to ``0x041C``) answer with status ``0x02``
(denied) while BOOT STATUS bit 8 is set. BOOT STATUS always answers. The
boot check and BOOT CONFIRM leave FLASH CRC at ``0xFFFFFFFF`` and the read
buffer empty, and FLASH STATUS shows their last operation.
