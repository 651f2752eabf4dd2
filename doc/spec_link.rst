Link layer
==========

The link layer turns eight LVDS lanes in each direction into a reliable,
ordered stream of frames. The receive side runs on rx_clk, the 100 MHz
CLKDIVF output of the forwarded clock's edge clock, and deserializes each
lane four to one, so one 64-bit link word arrives every two rx_clk cycles.
The transmit side runs on tx_clk from PLL A. Framing checks, sequence
numbers, ACK and NAK and the retry buffer sit on core_clk, beside the
transport core. The frame format, training and the ACK and NAK rules are
defined in the interface document.

Receive path
------------

Each lane has an input delay (DELAYF) and a bit-slip control. Training
sweeps all delay steps on every lane, centres the sampling point in the
widest run of good steps, and aligns its bytes, and a per-lane
FIFO removes up to 16 unit intervals of skew so that the marker word arrives
in the same word on all lanes. Words then cross to core_clk through an
``async_fifo``.

On core_clk the receiver hunts for a header as the interface document
describes, checks the header CRC, type, length and sequence number, and
passes a good frame's header and payload to the front. The payload CRC is
checked as the payload streams, and ``rx_good`` with the last word tells the
front whether the frame took effect. The front may have written payload
words into a buffer slot before ``rx_good`` is known, because the replay of
a failed frame writes the same words to the same slot.

The receiver takes a frame only when its receive FIFO toward the front has
room for the whole frame at the header. Otherwise it discards the frame and
sends NAK with reason ``0x03``, and the host replays it. The receive FIFO
holds 1,024 words, one DATA OUT frame (515 words) and most of a second,
which covers a task management answer waiting for one DATA IN (about
10.3 us at 400 MB/s). The front can stop reading for longer, while its
answers wait behind several DATA INs in the egress or while an sdram_clk
reset's fill holds it (about 1.1 ms), and the receiver then refuses frames
with NAK. Frames left in the FIFO at a link loss are lost, whether or not
they were acknowledged, as the interface's Link loss and relink section
states.

ACK is sent within 2 us of accepting a frame and after every 8 accepted
frames, whichever comes first. An ACK or NAK waits for the frame being sent
to end, because frames are never interleaved. The kind of control frame is chosen
a cycle before it is taken, so a NAK that falls due while an ACK is chosen
goes out right behind that ACK. The 16 us NAK hold and NAKS SENT start only
from a NAK that was sent.

Transmit path
-------------

The front hands over frames with SEQ and HCRC zero. The link layer numbers
them, fills in the header CRC, appends the payload CRC word, and copies the
frame into the 16 KiB retry buffer (2,048 words) as it sends it. A new frame
is taken only while fewer than 1,533 words are outstanding, which leaves
room for a full-size frame of 515 words, so a full retry buffer stalls
``tx_ready`` rather than dropping anything. A run of DATA IN frames
therefore has at most three outstanding (12,360 bytes), against the
9,460 bytes that the budgets' round trip needs. ACK frees frames up to ACKSEQ. NAK, or 50 us
without ACKSEQ advancing while frames are outstanding, starts a replay of
each unacknowledged frame in order. The budgets show that 16 KiB covers the
round trip at full rate.

Idle words are sent whenever no frame is ready.

Link loss
---------

Three sources on core_clk take the link down: a clock watch, for a
forwarded receive clock that stops, an alignment watch, for a receiver that
keeps its clock but has lost word alignment, and a reset of the rx_clk or
tx_clk part of the link layer alone.

The forwarded receive clock is watched by a free-running divide-by-8 counter
on rx_clk that no reset touches. Its top bit toggles every four rx_clk
cycles and is synchronized into core_clk with ``sync_level``. A core_clk
timer declares the link down when that bit has not changed for 1 us (80
core_clk cycles). A stop of 1.1 us or more is always detected, and detection
takes at most about 1.1 us. A stop shorter than 1 us may pass unnoticed, and
the replay rules then recover any damaged frame.

A stop of the forwarded clock can also add or drop a bit on every lane (a
stop that begins with the clock high, for example). The receiver is then
out of word alignment with its clock running. While the link is up, every
word the receiver hunts through is an idle word, a word of a good header or
a word that a good header accounts for (the payload and CRC words of a frame
taken, skipped for lack of room, or hunted through as a duplicate or a frame
ahead). Any other word is a stray word. A healthy receiver sees stray words
only where a header was damaged, and the replay rules then bring a good
header. A receiver out of word alignment sees every word of a host frame as
stray and never finds a good header. Idle words prove nothing, because a run
of zeros reads as zeros at any bit offset.

The framer marks each good header by toggling one bit on rx_clk, and every
second stray word counted since the link came up by toggling another, and
both bits cross into core_clk with ``sync_level``. A mark comes at most every
second word, so each level holds for four rx_clk cycles. The alignment watch
opens a window at the first stray mark and closes it at the next header mark
or after 500 us. The link is declared down when a window runs the full
500 us with at least four stray marks in it, which is seven or eight stray
words, as the count before the window stands.

The window length follows from the longest time a healthy link can go
without a good header once a stray word has arrived:

.. list-table::
   :header-rows: 1

   * - Damaged frame
     - Good header that follows
     - Longest wait
   * - sequenced frame
     - the sender's replay, at most 50 us after ACKSEQ last advanced, after
       the frame it is sending then (one DATA OUT, 515 words)
     - 60.3 us
   * - ACK or NAK
     - the far end's replay after 50 us, then the ACK sent within 2 us of
       the end of the replayed frame and of the frame in progress
     - 83 us

A window of 500 us therefore needs the headers of at least five replay
rounds in a row to be damaged, with every frame in each round. A single bit
error in an idle word of an idle link gives one stray word and no good header
after it, which is why the window also needs four stray marks. A receiver
out of alignment gets at least two stray words from every host frame, and
the host replays its oldest unacknowledged frame at least every 61 us, so a
window holds at least 16 stray words. The loss is declared 500 us after the
first stray mark. With the 4 us clock stop and the relink of about
68 us (Relink time) the link carries frames again about 0.6 ms after the
first stray mark. A receiver out of alignment whose host has nothing to send
is found only when the host sends its next frame, and no frame is lost
before that.

In the link testbench (link_tb, run on commit 6561f3f), ten DATA OUT
headers damaged back to back and in their replays gave 5,150 stray words and
a longest window of 170 us without a link-down, and a one-bit slip on every
lane during a DATA OUT was declared a loss 508.6 us after the slip.

The output of each of the rx_clk and tx_clk reset synchronizers is carried
into core_clk with ``sync_level``. Its assertion is asynchronous, so a domain
whose clock is stopped still reports its reset. The link is declared down
when either level asserts while the link is training or up, that is, after
the rx_clk and core_clk parts were released for the relink. The link layer's
own reset of both parts after a loss comes when the link is already down, so
it never starts a second loss. Every reset of either part is seen, because
``reset_sync`` holds its output for three cycles of its own clock after the
source ends (30 ns at 100 MHz), longer than two core_clk cycles.

When the link goes down, in this order:

1. ``link_down`` pulses for one core_clk cycle and ``link_up`` falls.
2. The link layer is reset in rx_clk, core_clk and tx_clk (DR3). The reset
   covers the framer and hunter, both sequence numbers, the retry buffer,
   ACK and NAK state, the replay timer and both pointer sets of each link
   FIFO. Reset assertion is asynchronous, so the rx_clk part resets with its
   clock stopped. The watch counter and CLKDIVF are not reset (DR2).
3. The module holds its forwarded transmit clock output low for 4 us after
   every loss, also one in training, so the host sees the link go down too
   when the loss started on the module's side, and a host in training
   discards any READY it has received. After a loss in training the tx_clk
   part is reset 10 core_clk cycles after the clock stop is asserted, once
   the stop has reached the pins, so no word of its reset follows a READY
   block. Words sent while the link layer is reset, just before the clock
   stops, may be cut or garbled, and the host discards them with the link.
4. The front drops the frame it is sending and each frame queued for the
   link except CQ entries, which stay in the CQ. It returns ``egress_done``
   for each DATA IN it drops, without reading its page, and reports a sent
   DATA IN done only when its last word has left for the link layer. The
   front sees the link down until the tag engine's item queue has run dry
   after ``link_down``, so no item queued before the loss leaves after the
   relink, and QUEUE STATE waits for this.
5. The tag engine runs the link-loss purge. Every open tag ends with
   ABORTED, except tags whose completion is already being posted. A tag
   whose program, erase or read has started on its die posts ABORTED only
   when the die reports done, so programs and erases already started
   finish. Queued commands are dropped from the die queues at once.

Steps 2 to 5 run in parallel and the purge never holds the link. The tx_clk
part leaves reset when the 4 us clock stop ends and then sends training
blocks.

Relink
~~~~~~

The relink starts when the forwarded clock returns. After an alignment loss
the clock never stopped, and the host's own retraining stop, which follows
the module's 4 us clock stop, restarts the clean-clock count. The core_clk timer
counts transitions of the synchronized watch bit and restarts whenever the
bit holds still for 1 us. After 256 transitions, which are 1,024 clean
rx_clk cycles, core_clk runs the edge-clock start-up sequence and releases
the rx_clk and core_clk parts of the link layer. The start-up sequence may
hold the edge clock, and so rx_clk, for a few core_clk cycles. That is far
shorter than 1 us, so the watch does not declare a loss, and the timer
ignores the watch bit while the sequence runs. Training, word alignment and
deskew follow. Training sets both ends' starting sequence numbers to 0.
The first sequenced frame the module sends is QUEUE STATE, followed by the
resend of each unconsumed CQ entry (see the `queue manager
<spec_queues.rst>`_).

A host retrains by stopping its forwarded clock for at least 2 us. A host
that sees the module's forwarded clock stop for 1 us or more treats the link
as lost and retrains. The host stops its clock only when its link goes from
up to down, and the module only when it declares a loss, which it never does
while it waits for a clean clock, so the two stops never chase each other.

Relink time
~~~~~~~~~~~

The link must be up and accepting frames within 2 ms of the clock's return.
The figures below are an upper estimate. The DELAYF step count and the host's
alignment time are assumptions, marked so.

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
     - Time
   * - clean-clock count
     - 1,024 rx_clk cycles at 100 MHz, plus two core_clk cycles of
       synchronizer
     - 10.3 us
   * - edge-clock start-up and reset release
     - start-up sequence and three rx_clk cycles of ``reset_sync``
       (assumed under 1 us)
     - 1.0 us
   * - eye search
     - 128 DELAYF steps (assumed, the full delay range), each 4 cycles to
       settle and two training blocks of 16 rx_clk cycles checked, so
       128 x 36 cycles at 10 ns
     - 46.1 us
   * - bit slip and word alignment
     - at most 8 bit positions, two blocks each, 8 x 32 cycles
     - 2.6 us
   * - deskew
     - two blocks
     - 0.3 us
   * - 16 good blocks, then ALIGNED
     - 16 x 160 ns
     - 2.6 us
   * - 16 blocks with ALIGNED received, then READY
     - 16 x 160 ns, host aligned in parallel (assumed no slower than the
       module)
     - 2.6 us
   * - 16 blocks sent with READY
     - 16 x 160 ns
     - 2.6 us
   * - total to accepting frames
     -
     - 68.1 us

The estimate is 68 us, about 3.4% of the 2 ms limit. Even an eye search of 16
blocks per step (328 us) leaves the total under 0.4 ms. The purge walk takes at
most about 14 us and ends before the relink. A started program or erase may
still be running, but it holds only its die. The relink test measures the time
from the clock's return to the module's first accepted frame.
