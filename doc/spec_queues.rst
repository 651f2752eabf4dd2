Queue manager
=============

The queue manager is part of the front (``transport_front``). It holds, for
each of the 32 queue pairs, an SQ of 32 entries of 64 bytes, a CQ of 32
entries of 16 bytes and the five ring pointers of the interface document.
It decodes received frames, checks COMMANDs and DOORBELLs, fetches SQ
entries when the arbiter grants a queue, writes completions into the CQs and
builds each frame the module sends.

Per slot it keeps two bits beside the entry: ``written``, set by a COMMAND
stored in the slot and cleared by the fetch, and ``void``. Per queue it keeps
the count of open tags (from ``submit_resp_open`` up to ``post_done``), which
the CQ check needs, and per tag the queue of its open command, written at
submit, which the DATA OUT check needs.

Normal operation
----------------

A COMMAND is checked in the order of the interface document's table. A
command that passes is stored at SQ write with byte 2 replaced by TAG, SQ
write advances, and the submit event goes to the tag engine. The front waits
for ``submit_resp_valid`` before reading its next frame. When the tag was
already open, the slot is marked void and REJECT ``TAG OPEN`` is sent. A
command refused with ``CQ FULL`` is also stored and marked void, so SQ write
and the host's count of written slots stay equal (DR5).

A DOORBELL moves SQ tail and CQ head as the interface document describes.
Each slot a new SQ tail newly covers whose ``written`` bit is clear is
marked void and reported with REJECT ``UNWRITTEN SLOT``, one frame per slot
(DR5). The new CQ head frees the CQ slots it passes.

``sq_backlog[q]`` is high when SQ head differs from SQ tail and the slot at
SQ head is not void. The front advances SQ head over a void head slot on its
own, one slot per core_clk cycle, clearing ``written`` and ``void``, without
a grant. A void slot therefore never reaches the arbiter and never produces a
CQ entry.

On ``grant_req`` for queue ``q`` the front reads the head entry, clears its
``written`` bit, advances SQ head, hands the grant event (queue, slot, tag) to
the tag engine and then raises ``grant_done``. A slot is voided only as it is
written or newly covered by SQ tail, never while it is the covered head, so a
granted head slot is never void.

A DATA OUT is taken when, at its header, ``expect_data[TAG]`` is set and
QID equals the queue of the tag's open command. Its payload is then written
to the tag's buffer slot, the CRC-32C is computed as it enters, and the data
received event carries ``rx_good`` and the CRC. Any other DATA OUT is
answered with REJECT ``UNEXPECTED DATA`` and its payload is never written to
the buffer, so it cannot disturb a slot that holds another command's page.

Completion posts
~~~~~~~~~~~~~~~~

A completion item on ``tag_out`` is written into its queue's CQ at CQ tail,
CQ tail advances, ``post_done`` pulses with the queue, and the RESPONSE
carrying the entry is queued for the link. The entry holds the queue's SQ
head at the moment of writing and the CQ POINTER (slot and lap) where it was
written. Because every open tag reserved a CQ slot when it opened, a post
never waits for the host.

READY TO TRANSFER and DATA IN items are turned into frames in ``tag_out``
order, so each tag's frames leave in the order the tag engine issued them.
The egress reads a DATA IN page from the tag's slot, computes its CRC-32C as
it leaves, compares it with the CRC in the item and reports ``egress_done``
with the result once the frame is handed to the link layer.

QUEUE STATE and the resend
--------------------------

When ``link_up`` rises, the front takes a snapshot of all five pointers and
the open-tag count of each queue, sends QUEUE STATE as the first sequenced
frame, and then sends again, queue by queue in ring order, each CQ entry
between the snapshot's CQ head and CQ tail, as RESPONSE frames identical to
the first ones. Completions posted after the snapshot are sent after the
resend. A DOORBELL taken during the resend does not shorten it.

Host obligations
~~~~~~~~~~~~~~~~

The interface document requires the host to adopt QUEUE STATE before its
first COMMAND or DOORBELL. With a relink in mind, a host must also follow
these rules.

1. A completion is identified by its queue and its CQ POINTER, never by its
   tag alone. A RESPONSE whose CQ POINTER the host already holds for that
   queue is a copy and is dropped, whatever its tag. This keeps an old
   completion from being taken for a new command that reused its tag.
2. A tag that was open at the link loss and whose RESPONSE has not arrived
   will end with ABORTED. For a started program or erase the RESPONSE may
   come only after the die is ready, up to the die's longest operation
   time.
3. A READ whose RESPONSE (SUCCESS or DATA INTEGRITY ERROR) arrives without
   the host having accepted its DATA IN since the COMMAND has lost its data
   in a link loss, and the host reads again. This can only happen across a
   link loss, because DATA IN always precedes its RESPONSE in one ordered
   stream.
4. A host that received a DATA IN for a tag that then ends with ABORTED
   discards the data.
5. After a core_clk reset QUEUE STATE reports all pointers as zero. A host
   that had commands outstanding then treats them as ended without status.
6. When every slot of a queue that the host wrote was aborted before the
   module fetched it, no CQ entry shows the SQ head passing those slots.
   The host may still send a COMMAND to that queue, and sends it again if it
   is refused with SQ FULL, because the module fetches and drops the aborted
   slots as the arbiter grants the queue.

What happens when a host ignores them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The module's own state stays consistent whatever the host does. A host that
keeps stale pointers gets its DOORBELLs refused with ``BAD POINTER``, or
voids slots it did not write and gets ``UNWRITTEN SLOT`` for each, and a
COMMAND it sends lands at the module's SQ write. Each accepted command
still produces exactly one CQ entry, and no void slot is ever granted. A
host that matches completions by tag alone can take the resent entry of a
tag's earlier command as the completion of its newer command, which is a
fault of the host that the module cannot see. The host link driver must
follow rule 1.

Timing at the ports
-------------------

The front's ports face units placed elsewhere on the die, so every output
leaves from a register or one LUT of registers, and every input meets at
most four LUT levels before a register. The table gives the registers this
adds at each boundary and the latency they cost.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registered as
     - Latency
   * - ``tag_out``
     - two-entry skid buffer, ``tag_out_ready`` from its register
     - an item reaches the egress one cycle after its transfer
   * - ``link_up``, ``link_walk_busy``, ``link_down``
     - one register each, read by the ingress, the egress and the reply
       queue
     - one cycle, the same as an item, so each item keeps its place against
       a link change as it had at the ports
   * - ``post_done``, ``post_qid``
     - output registers
     - one cycle after the CQ write
   * - ``egress_done``
     - the CRC comparison is registered before the event is offered
     - two cycles after the page's last word instead of one
   * - SDRAM port 0 (``req``, ``wr``) and port 1 (``req``, ``rd``)
     - two-entry skid buffer on each stream, ``wr_ack`` registered
     - one cycle each way. A burst's words may reach port 0 before its
       request, which the port allows
   * - ``expect_data``
     - sampled in two registers, 16 tags chosen by the header word itself
       and then the tag
     - the flag is the one seen as the header word is taken
   * - ``tm_resp_valid``, ``tm_resp_code``, ``reg_resp``
     - one register each
     - the reply is formed one cycle after the answer
   * - frame and reject counters
     - the counted events are registered
     - one cycle

A DATA OUT that the tag engine took with ``rx_good`` high holds the next
frame until ``expect_data`` for its tag has dropped. One taken with
``rx_good`` low frees the ingress in the next cycle.
