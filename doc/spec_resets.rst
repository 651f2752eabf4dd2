Resets
======

Each clock domain has its own reset, asserted asynchronously and released
synchronously through ``reset_sync``. The domains are rx_clk, tx_clk,
core_clk, nand_clk together with nand_dqs_clk (reset with nand_clk as one
domain), and sdram_clk. The power-on reset (configuration done or the board reset
pin) asserts the reset of all domains. The other sources are listed below.

.. list-table::
   :header-rows: 1

   * - Source
     - Domains reset
   * - power-on or board reset pin
     - all, and the boot check of the field update runs
   * - PLL A loses lock
     - core_clk, nand_clk, tx_clk
   * - PLL B loses lock
     - sdram_clk
   * - link loss, or a reset of any one link domain
     - the link layer in rx_clk, core_clk and tx_clk (not the rest of the
       core)
   * - DOMAIN RESET register
     - nand_clk or sdram_clk, for recovery and test. A request for the
       other domain while one is held is taken, and both are held

The watch counter on rx_clk and the CLKDIVF dividers are outside every
domain reset (DR2).

Port rule
---------

No port accepts a transfer while the logic behind it is in reset. A port
inside one domain holds its ready and valid outputs low while its domain is
in reset. A crossing is an ``async_fifo``, which shows full on its write side
and empty on its read side while either side is held, and clears both
pointer sets before either side runs again. A transfer offered in the first
cycle after a reset ends is either taken and carried out correctly or held
off with ready low. It is never lost, duplicated or half taken.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Link
     - Open tags
     - Rings
     - Buffer
     - Dies
   * - rx_clk or tx_clk
     - link layer reset in all three link domains, link down, relink
     - purged, every one ends with ABORTED except those already being
       posted (started operations first finish on the die)
     - kept, unconsumed CQ entries resent after QUEUE STATE
     - kept
     - untouched
   * - core_clk
     - forced link-down, relink, QUEUE STATE reports zeros
     - lost without CQ entries. Back-end results for them are discarded
     - lost, all pointers zero
     - contents kept but owned by no tag
     - committed programs and erases finish, others are abandoned
   * - nand_clk
     - untouched
     - each tag whose die command the back end had taken ends with READ
       FAIL, PROGRAM FAIL or ERASE FAIL once its die is ready (ABORTED if
       marked). Queued tags are untouched
     - kept
     - kept
     - never reset mid-operation. The sequencer waits for ready, then
       re-initializes each die
   * - sdram_clk
     - untouched
     - each tag whose page is in the buffer ends with DATA INTEGRITY ERROR
     - kept
     - filled with the poison pattern
     - untouched

rx_clk or tx_clk
~~~~~~~~~~~~~~~~

A link domain cannot be reset on its own without breaking the sequence
numbers and the retry buffer, so any reset of rx_clk or tx_clk is turned into
the full link-loss sequence of the `link layer <spec_link.rst>`_. The core
sees ``link_down``, the tag engine purges, and the host relinks. The outcome
is the one the link-loss tests check.

core_clk
~~~~~~~~

A core_clk reset loses the rings, the tag contexts, the die queues, the
arbiter's credits and the registers (weights return to 0 and the window to
128). The link layer's core part is in the same domain, so the reset also
resets the link layer in rx_clk and tx_clk and the link goes down. After the
relink, QUEUE STATE reports all pointers and open-tag counts as zero and
nothing is resent. The RESET EVENTS register reads with its CORE bit set,
because that bit's reset value is 1.

The host treats each command it had outstanding as ended without a status.
Reads may be sent again. Programs and erases have an unknown outcome and the
dies concerned may still be busy.

The back end keeps running on nand_clk. Its crossings from core_clk are
cleared, so commands not yet taken by a sequencer are lost. The back end
sees the core side reset through its crossing and marks each operation in
progress as orphaned. An orphaned program or erase whose confirm command has
been sent runs to completion. One whose data input has not been confirmed is
abandoned without its confirm. An orphaned read is abandoned after its
array read ends. No done event of an orphaned operation reaches the tag
engine, because the back end drops every done event it holds on nand_clk
when it sees the reset, or that a channel hands on during it, until the
die done crossing has finished its own reset, and no mover writes the buffer for one after the reset ends. A die
with an orphaned operation takes no new command until it is ready, so a
command the tag engine issues to it waits in the back end. A done event that
still reaches the tag engine for a tag that is not ACTIVE is dropped and
counted.

nand_clk
~~~~~~~~

A nand_clk reset loses the sequencers' and movers' state. It resets neither
the dies nor their operations, because the dies run their programs and
erases on their own. The back end's core_clk side is not reset and keeps, for
each die, the tag of the command it took on ``die_cmd`` and has not yet
answered on ``die_done``. When the nand_clk side leaves reset, each
sequencer waits until the die shows ready on its status, re-runs the die's
interface initialization, and then the core side reports ``die_done`` with
``DST_FAIL`` for that die's outstanding tag. The tag engine folds this into
READ FAIL, PROGRAM FAIL or ERASE FAIL by opcode, or ABORTED when the tag
was marked.

A die mid-program is therefore never reset, and its tag still ends once,
with a status that tells the host the page's state is unknown. Commands that
were in the crossing FIFO and never started also end with the failure status
of their opcode, which is pessimistic but safe. Tags still on die queues are
not affected. A channel's ``die_cmd`` shows not ready from the reset until
its sequencer has re-initialized the dies and trained, and no die of that
channel is offered a command meanwhile, so these tags stay QUEUED. An abort
or a link loss in that time ends them with ABORTED without a die command,
and the others are issued once the sequencers are ready. The movers' SDRAM
ports take no request while nand_clk is in reset.

A DOMAIN RESET of nand_clk first raises ``die_cmd_close`` to the tag engine,
which then offers no die a command and withdraws an offer not yet taken, and
asserts the nand_clk reset 16 core_clk cycles later. An issue event taken
before the close writes its command into the port within six cycles, and the
back end takes it while nand_clk still runs, so the command ends by the rule
above for a command the back end had taken. A command therefore never waits
in a ``die_cmd`` port through a nand_clk reset, and a command in a port is
taken in the cycle it is shown.

A DOMAIN RESET can cut the bus cycle in progress, because WE_n, CLE, ALE
and the chip enables change at once. The die may or may not take that
cycle, and the RESET (``FFh``) of the re-initialization ends any partly
entered sequence. A channel starts again only when all four of its dies show
ready, so a die that never becomes ready holds its whole channel after a
DOMAIN RESET.

sdram_clk
~~~~~~~~~

An sdram_clk reset loses the controller's state and any burst in progress,
and the SDRAM may miss refreshes, so the buffer contents are treated as
lost. Each port's client-side logic runs in its client's clock and is not
reset. It completes each request outstanding at the reset. A read burst is
delivered as 64 words of the poison pattern, and a write burst is
acknowledged although its data may not have been written.

When the controller leaves reset it runs the SDRAM initialization and then
writes the poison pattern, ``0xBAD0BAD0BAD0BAD0`` in each word, into all 256
slots before it takes any port request. This takes about 1.1 ms (see the
budgets). Ports show not ready until it is done. Module frames can wait
behind a DATA IN until the fill ends, the REGISTER RESPONSE to the DOMAIN
RESET write among them.

Each page then in the buffer fails its CRC check where it leaves. A PROGRAM
whose mover had not yet confirmed it ends with DATA INTEGRITY ERROR from the
mover's check. A READ whose data was in the buffer, or on its way in, sends
its DATA IN with the poisoned payload and ends with DATA INTEGRITY ERROR from
the egress check. A page whose real content equals the poison page passes,
which is correct because it is then intact. A PROGRAM whose DATA OUT arrives
after the fill, and a READ whose mover writes after the fill, are unaffected.

Timing of the reset sources
---------------------------

Each domain's reset is held for at least 16 cycles of its own clock after
its source ends, then released through ``reset_sync``. The DOMAIN RESET
register holds the selected domain in reset for 1,024 core_clk cycles. The
link-layer reset is held as described in the link-loss sequence.
