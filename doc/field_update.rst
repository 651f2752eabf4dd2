Field update
============

The configuration flash holds two images of the design. The golden image is
written once at manufacture and can never be changed from the link, and the
update image is replaced by the host in the field. A boot record beside
them tells the golden image whether an update is present, whether it has
been tried and whether the host has confirmed it. The module always powers
up into the golden image, which decides whether to load the update. An
update that fails in any way leaves the module running the golden image
after at most one reconfiguration and one power-up.

Both images are builds of the same design. A build parameter sets the
image's role (golden or update) and ``ecppack --bootaddr`` sets the address
the device loads from when PROGRAMN is pulsed, which is the update region
for the golden image and address 0 for the update image.

Flash layout
------------

The layout fits a 64 Mbit configuration flash (assumed, 3-byte addressing,
64 KiB erase sectors, 256-byte pages), which ignores address bit 23, so each
address from ``0x800000`` up reaches the one ``0x800000`` below it.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Region
     - Written by
   * - ``0x000000`` to ``0x3FFFFF``
     - golden image (4 MiB)
     - manufacture only. PROGRAM and ERASE below the guard limit
       ``0x400000``, and at their aliases ``0x800000`` to ``0xBFFFFF``, are
       refused by the flash port
   * - ``0x400000`` to ``0x7EFFFF``
     - update image (4,032 KiB)
     - the host, through REGISTER frames
   * - ``0x7F0000`` to ``0x7FFFFF``
     - boot record sector
     - the host (record), the golden image (TRIED), the update image
       (CONFIRMED)

An LFE5U-85 bitstream holds 13,294 frames of 1,136 bits (the Trellis device
database), 1.89 MB, plus block RAM contents and commands, so an
uncompressed image of about 2.4 MB fits either region.

The boot record sector holds three words, each in its own 256-byte page so
that each is programmed once, from all ones to its final value, without an
erase.

.. list-table::
   :header-rows: 1

   * - Address
     - Word
     - Meaning
   * - ``0x7F0000``
     - MAGIC ``0x544D4254``, LENGTH, IMAGE CRC, RECORD CRC
     - update length in bytes, the FLASH CRC register's value after reading
       exactly LENGTH bytes from ``0x400000`` starting from a cleared CRC,
       and the CRC-32 of the first twelve bytes
   * - ``0x7F0100``
     - TRIED
     - ``0xFFFFFFFF`` until the golden image has loaded the update once.
       Any other value means tried
   * - ``0x7F0200``
     - CONFIRMED
     - ``0x00000000`` once the host has confirmed the running update. Any
       other value means not confirmed

Each word is stored with its least significant byte at the lowest address,
as FLASH DATA writes it, so MAGIC is the bytes ``54 42 4D 54``. RECORD CRC
is computed like IMAGE CRC, as the FLASH CRC register would hold it after
reading the twelve bytes from a cleared value (initial value
``0xFFFFFFFF``, no final XOR). A record whose LENGTH is 0 or above the
update region's 4,128,768 bytes (``0x3F0000``) is not valid.

The flash port refuses generic PROGRAM to the CONFIRMED page (``0x7F0200``
to ``0x7F02FF``) and to its alias ``0xFF0200`` to ``0xFF02FF``, like the
golden region, so CONFIRMED can only be written through BOOT CONFIRM. A partly programmed TRIED word reads as tried and a
partly programmed CONFIRMED word as not confirmed, so a power loss while
either is written always falls back to the golden image.

Update sequence
---------------

The host performs these steps with REGISTER frames, using the flash
registers of the register map. It polls FLASH STATUS until the busy bit
clears after each PROGRAM and ERASE, and checks the guard bit.

1. Erase the boot record sector. From here on the golden image ignores the
   update region, so any failure before step 5 leaves the module on the
   golden image. A BOOT CONFIRM written after this step is refused.
2. Erase the sectors of the update region the image needs.
3. Program the image from ``0x400000``, 256 bytes at a time (64 FLASH DATA
   writes, then FLASH ADDRESS, FLASH LENGTH and a PROGRAM command).
4. Clear FLASH CRC, READ the whole image back in 256-byte steps and compare
   FLASH CRC with its own CRC of the image, computed the same way (CRC-32
   register without final XOR). On a mismatch it goes back to step 2.
5. Program the boot record page at ``0x7F0000`` and read it back. This is
   the last write of an update.
6. Write RELOAD. In the golden image this starts the boot check below,
   which loads the update. In an update image it reloads the golden image,
   which then runs the boot check.

A power loss or link loss at any step leaves either no valid record (the
golden image stays) or a complete record of a verified image (the golden
image tries it).

The golden image's boot check
-----------------------------

After configuration, and after each power-on or board reset, the golden
image runs the boot check before the flash registers answer the host. A
RELOAD write also starts it. A core_clk reset alone does not start it, but
a core_clk reset while it runs starts it again from the beginning. BOOT
STATUS bit 8 is set from the start of the check to its end.

The check reads the 16 bytes of the record page, then the TRIED word, then
the CONFIRMED word. Only when the update may be loaded does it read the
update region, LENGTH bytes from ``0x400000`` in one READ instruction, and
compare the CRC with IMAGE CRC. The first row of the table that matches
decides.

.. list-table::
   :header-rows: 1

   * - Boot record
     - Action
     - BOOT STATUS bits 7 to 4
   * - MAGIC, LENGTH or RECORD CRC wrong
     - stay in the golden image
     - 0, no update
   * - valid, not confirmed, tried
     - stay, without reading the update region
     - 2, update tried and not confirmed
   * - valid, IMAGE CRC differs from the CRC read back from the update
       region
     - stay
     - 1, update corrupt
   * - valid, CRC good, CONFIRMED
     - pulse ``cfg_reload_n``
     - 3, update loading
   * - valid, CRC good, not confirmed, TRIED all ones
     - program TRIED to zero, read it back, then pulse ``cfg_reload_n``
     - 3, update loading
   * - as the row above, but the TRIED write timed out or TRIED reads back
       as all ones
     - stay
     - 4, TRIED could not be written

The check never loads an update whose TRIED word it could not change, so a
flash that no longer programs cannot make the module load an unconfirmed
update at every power-up. Status 3 is seen only when the device does not
reconfigure, as in simulation, and the check ends when the 1 ms pulse ends.

Reading 2.4 MB back at the flash port's 20 MHz serial clock takes about 1 s,
so a module with an update present powers up about a second later than one
without. The requirements set no power-up time.

The board wires ``cfg_reload_n``, a user output in bank 8, to PROGRAMN. Its
pulse lasts 1 ms.

Confirmation and the update's watchdog
--------------------------------------

At start, after configuration and after each board reset, the update image
reads the 16 bytes of the record page and then the CONFIRMED word, with
BOOT STATUS bit 8 set while it reads, and keeps the record's LENGTH and
IMAGE CRC and whether the record was valid. If CONFIRMED is set it sets BOOT STATUS bit 9 and runs normally.
If not, it starts a 120 s confirm timer. The host confirms only after the
link has trained and it has read BOOT STATUS (bit 0 set, update running)
and whatever else it uses to accept the new image, by writing BOOT CONFIRM.
The update image then reads the record page and TRIED again, with BOOT
STATUS bit 8 set. It programs CONFIRMED to zero and reads it back only when
the record was valid at start and is valid now, its LENGTH and IMAGE CRC
equal those kept at start and TRIED is not all ones, and it sets bit 9 when the word reads as zero. A host
that does not see bit 9, for example because a core_clk reset cut the
write short, may write BOOT CONFIRM again. If the timer runs out
first, the update image pulses ``cfg_reload_n``, the device loads the golden
image from address 0, and the golden image's boot check finds the update
tried and not confirmed and stays.

A BOOT CONFIRM that finds the record erased, replaced or no longer marked
tried sends no write instruction and leaves CONFIRMED unchanged. It sets
BOOT STATUS bit 10 and leaves bit 9 clear, although the write itself is
answered with status ``0x00``. The confirm timer keeps running, so an update
started from an unconfirmed update image ends when the timer runs out, and
the golden image then either finds no valid record and stays, or tries the
new record.

The timer counts in the boot domain of the register block, so a core_clk
reset neither stops nor restarts it, and only a board reset starts it
again. When it runs out during a flash operation or a BOOT CONFIRM, the
pulse waits for their end, and a BOOT CONFIRM that succeeds cancels it.

An update that loads but cannot bring up the link therefore returns to the
golden image within 120 s, and stays there at every later power-up. An
update whose watchdog is itself broken keeps the module on that image only
until the next power-up, which comes up in the golden image because the
update is still unconfirmed. The 120 s covers a host's reboot and link
training with wide margin. It is a constant of the design.

ECP5 behaviour relied on
------------------------

The design relies on three behaviours of the device.

1. At power-up the device configures in SPI master mode from flash address
   0, which holds the golden image.
2. A bitstream can carry a next boot address, and a PROGRAMN pulse makes
   the device reconfigure from that address. The address is the BOOTADDR
   field, flash address bits 23 to 16, so images start on 64 KiB
   boundaries.
3. After configuration, user logic reaches the configuration flash through
   the ``USRMCLK`` primitive for the clock and ordinary I/O for the other
   SPI pins.

.. list-table::
   :header-rows: 1

   * - Source, as found
     - Supports
   * - Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G
       Dual Boot and Multiple Boot Feature", Introduction
     - that ECP5 supports dual and multiple boot from one SPI flash with a
       golden pattern
   * - Project Trellis ``ecppack``, option ``--bootaddr`` (its help text),
       and ``ecpmulti`` (its source)
     - 2, and that BOOTADDR holds address bits 23 to 16
   * - public descriptions of open-tool ECP5 bootloaders that chain images
       with ``--bootaddr`` and a PROGRAMN pulse
     - 2, in use on real boards
   * - web article "ECP5 and SPI data overlay"
     - 3, including the ``MASTER_SPI_PORT`` setting it needs

The ECP5 and ECP5-5G sysCONFIG Usage Guide and the ECP5 family data sheet,
the primary sources for all three, were not found in the material the
search reached, so their sections are not cited and the three behaviours
are confirmed only by the secondary sources above. It is also not
confirmed what the device does when a multiple-boot load fails its
bitstream CRC (retry, fall back to a golden pattern through a jump table, or
stay unconfigured).
The design does not depend on it, because the golden image loads the update
only after checking its CRC against the record. A failed load would leave
the module unconfigured until its next power-up, which comes up in the
golden image. The device's own dual-boot fallback (a golden pattern reached
through a jump command at the top of the flash) is not used. All three
behaviours must be checked on the first boards before the flash layout is
frozen.
