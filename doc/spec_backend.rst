Back end
========

The back end holds eight NAND channel sequencers and four data movers. Its
ports run on core_clk and cross to nand_clk inside it. Channel ``c`` drives
four SLC dies, each with its own chip enable, on one ONFI NV-DDR2 bus at
200 MT/s. Mover ``m`` serves channels ``2m`` and ``2m + 1`` and reaches the
buffer through SDRAM port ``2 + m``.

Channel sequencer
-----------------

A sequencer takes die commands from its channel's ``die_cmd`` port, at most
one per die at a time as the tag engine guarantees, and runs up to four die
operations at once, sharing the bus between them. While one die programs,
erases or reads its array, the bus serves the other dies.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bus sequence
   * - READ
     - ``00h``, address, ``30h``, wait for the die, then 4,100 bytes out
       (page data and the four stored CRC bytes) through the mover
   * - PROGRAM
     - ``80h``, address, 4,100 bytes in from the mover (page data, then its
       CRC-32C in spare bytes 0 to 3), then ``10h`` only if the mover's
       check passed, wait for the die, read status
   * - ERASE
     - ``60h``, row address, ``D0h``, wait for the die, read status

The channel has one shared ready line. The sequencer finds which die has
finished by reading each busy die's status under its own chip enable, using
the ready line only as a hint. While the ready line stays low, a busy die's
status is first read 20 us after a READ starts, 200 us after a PROGRAM's
confirm and 1,000 us after an ERASE's confirm, and then every 5 us. A ready
line that is high brings the read forward, from 2 us after the start and
1 us after the last read. A die's done is reported on ``die_done`` with
the mover's result folded in, after the die is ready and, for a READ, after
the page is in the buffer.

PHY
---

Each channel has its own PHY (``nand_phy_x1``), clocked by nand_clk. Every DQ
pin and RE_n pass through the X1 I/O registers (ODDRX1F out, IDDRX1F in), and
DQS leaves through an ODDRX1F on nand_dqs_clk, which lags nand_clk by 2.5 ns.
No edge clock, clock divider or DLL is used. The bus engine runs on nand_clk
and moves at steps, every other cycle, because the PHY sends or receives one
32-bit word of four beats over two cycles. Byte ``k`` of a word (bits
``8k+7`` to ``8k``) is beat ``k``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``step``
     - PHY to bus engine
     - high in every other cycle; the engine updates its outputs at the end
       of such a cycle
   * - ``ce_n[3:0]``, ``cle``, ``ale``, ``we_n``
     - bus engine to PHY
     - levels of the control pins
   * - ``re_n``, ``re_toggle[1:0]``
     - bus engine to PHY
     - RE_n level, and one RE_n cycle (high, then low) in each half of the
       word instead of the level
   * - ``dq[31:0]``, ``dq_oe``
     - bus engine to PHY
     - the four beats to write, and the DQ drivers' enable
   * - ``dqs_oe``, ``dqs_toggle[1:0]``
     - bus engine to PHY
     - the DQS driver's enable, and one strobe cycle in each half of the
       word instead of a low level
   * - ``rd_data[31:0]``, ``rd_valid``
     - PHY to bus engine
     - a word read, offered until the next step
   * - ``latency[3:0]``, ``delay_load``, ``delay_step[8:0]``
     - trainer to PHY
     - word latency, a reload of every delay line to tap 0, and one tap
       more on DQ bit ``i`` (bit ``i``) or RE_n (bit 8)
   * - ``signature[31:0]``, ``first_words[63:0]``
     - PHY to trainer
     - four bits per DQ bit over the last read burst, and its first two
       words

All pins of a channel change on the same nand_clk edge. A written beat
leaves on DQ for one half of nand_clk, and the DQS edge that strobes it
comes 2.5 ns after the beat starts, in the middle of the 5 ns beat. Each
RE_n cycle returns two beats. The die sends them tDQSRE after its RE_n
edges, and each DQ bit passes its own DELAYF before the IDDRX1F samples it
on both nand_clk edges. The RE_n output has a DELAYF as well. Each delay line
has 128 taps of about 25 ps, so the two together shift the data by up to
6.4 ns, more than one beat. A latency of ``L`` takes the beats of an RE_n
cycle launched in cycle ``c`` from samples ``2c + L`` and ``2c + L + 1``,
counting the rising-edge sample of each cycle first. A nand_clk reset
reloads every delay line to tap 0.

Read training
-------------

Each channel trains its read capture at the end of its start-up, after the
dies have been set to NV-DDR2 timing mode 4 and before the channel takes
commands. The trainer (``nand_train``) reads the ONFI parameter page of all
four dies (``ECh``), whose bytes are each sent twice in NV-DDR2, and then
sweeps the total delay of RE_n and DQ from 0 to 254 taps in steps of two:
RE_n's delay line goes from 0 to 126 while the DQ lines stay at tap 0, and
then stays at 127 while they go from 1 to 127. At each of the 128 points
every die repositions to byte 80 (``05h``, ``E0h``) and sends 32 words, and
the PHY forms a signature of each DQ bit over the samples taken while the
9th to 64th RE_n cycles go out, which hold bytes 88 to 136 at any latency.
The signature is a 3-bit check sum of the samples and a flag that is set
when the two samples of one nand_clk cycle differ. Because every byte comes
twice, the flag changes each time a sample point crosses an edge of the bit,
and the check sum changes with the unsettled samples near an edge.
A point is unstable for a bit when any die's signature differs from its
signature at the point before.

.. list-table::
   :header-rows: 1

   * - Found for a bit
     - Sample point, in taps of total delay
   * - a stable span of at least 50 points (half a beat) with unstable
       points on both sides
     - the middle of the first such span
   * - otherwise two stable spans of at least 16 points
     - 100 taps (half a beat) after the middle of the gap between them, or
       100 taps before it where that lies beyond 254
   * - neither
     - none, and training fails

Bit 0's sample point is moved by a beat (200 taps) when it lies within 27
taps of either end of the sweep, and every other bit's point is moved by
whole beats where that brings it nearer to bit 0's, so all bits sample the
same beat. Training fails when the points then lie more than half a beat
(100 taps) apart. RE_n then takes the
middle of the range that keeps every DQ line between tap 0 and 127, and each
DQ line the rest of its bit's point. Training fails when no such range
exists. The latency is the first from 0 to 15 at which die 0's first two
words from byte 0 read ``4F 4F 4E 4E 46 46 49 49`` (the signature ``ONFI``,
each byte twice), and dies 1 to 3 must read the same at that latency.

The back-end testbench (``make test-nand``) trains channel 0 with the die
model's tDQSRE at both ends of its assumed range, 0 to 0.3 ns apart between
the four dies, and a DQ bit skew of 0.4 ns. It trains again after a nand_clk
reset, with tDQSRE moved by the drift in between. A second bench
(``test-nand-sweep-*``, and ``release-nand-sweep`` at every 0.1 ns) trains
channel 0 once for each tDQSRE from 0 to 25 ns, with the four dies alike or
0 to 0.3 ns apart, without or with a DQ skew of 400 - 50b ps on bit b, on a
parameter page laid out as a real part's with bit 7 set only in bytes 92 and
133 of the training window. Each point must train and then read a stored
page on every die with SUCCESS, its CRC and every byte.

.. list-table::
   :header-rows: 1

   * - tDQSRE of the dies
     - Latency
     - RE_n taps
     - DQ taps, bits 0 to 7
     - Start-up done
   * - 24.7 to 25.0 ns
     - 10
     - 48
     - 64 63 60 58 55 53 52 49
     - 1.19 ms
   * - 2.0 to 2.3 ns
     - 6
     - 110
     - 111 109 106 104 101 99 100 97
     - 1.20 ms

A channel runs whether or not its training succeeded, and no register
reports the result yet. Training takes about 1.1 ms, all channels at once,
and is repeated only after a nand_clk reset, so the drift term of the I/O
timing budget must hold for as long as the channel runs. The method needs
every DQ bit to change at least once in bytes 88 to 136 of the part's
parameter page, which the PHY testbench checks for the die model's page.
The four dies of a channel share one setting, so their spread of tDQSRE
comes off the read margin.

Data mover and sector CRC
-------------------------

The page CRC is CRC-32C over the 4,096 data bytes, as the interface document
defines it. It is computed by the front as a DATA OUT enters the buffer and
stored in the tag context, checked by the mover before a program is
confirmed, stored in the page's spare bytes 0 to 3, checked by the mover on
each read, and checked by the egress as DATA IN leaves the buffer.

For a PROGRAM the mover reads the slot in eight 512-byte bursts, streams the
bytes to the die while computing their CRC-32C, and then writes the computed
CRC into the spare bytes. When the computed CRC equals ``die_cmd.crc`` the
sequencer sends the confirm command. Otherwise it sends none, the die
programs nothing, and the result is ``DST_CRC_ERROR``. ``done.crc`` carries
the computed CRC.

For a READ the mover writes the 4,096 data bytes into the slot in eight
bursts while computing their CRC-32C, and compares it with the four stored
CRC bytes.

.. list-table::
   :header-rows: 1

   * - Page as read
     - ``die_done`` status
     - ``done.crc``
   * - all 4,096 data bytes and the 4 stored CRC bytes are ``0xFF``
     - ``DST_ERASED``
     - ``0x25C1FE13``
   * - computed CRC equals the stored CRC
     - ``DST_OK``
     - computed CRC
   * - computed CRC differs from the stored CRC
     - ``DST_CRC_ERROR``
     - computed CRC
   * - the die reported an uncorrectable read
     - ``DST_FAIL``
     - zero

The erased test is made on the bytes as they stream, so an erased page is
never reported as a data-integrity error. A page the host programmed with
4,096 bytes of ``0xFF`` has stored CRC bytes ``13 FE C1 25`` and reads as an
ordinary page with SUCCESS and DATA IN. A page whose data bytes are all
``0xFF`` but whose CRC bytes are neither all ``0xFF`` nor the right CRC, for
example after an interrupted program, ends with DATA INTEGRITY ERROR.

A mover carries one page at a time, so the two channels of a pair take turns
on it. At 200 MB/s a page takes 20.5 us on the bus. The pair's mover
therefore limits the pair to about 195 MB/s, far above its share of 340 MB/s.

Die errors
----------

A failed program or erase status gives ``DST_FAIL``, which the tag engine
turns into PROGRAM FAIL or ERASE FAIL. A die that never becomes ready is not
timed out by the sequencer, because the host can still abort the tag but the
die cannot be freed without a reset. The NAND die model marks the die
timings it assumes, and the `budgets <budgets.rst>`_ give them.

Resets
------

The back end's behaviour under a core_clk or nand_clk reset is given in the
`reset part <spec_resets.rst>`_. In both cases no die is reset while it
programs or erases.
