Host link interface
===================

The module and the host processor are joined by eight LVDS data lanes in each
direction, each direction with its own forwarded clock. Both ends of the link
are defined here, so this document is the reference for the host's link
driver, the far-end model in the testbench, the reference model and any
checker that watches the module's ports.

All multi-byte fields are little-endian. Bit 0 is the least significant bit.
A difference of two ring pointers is taken modulo 64, and a difference of two
sequence numbers modulo 4,096.

Physical layer
--------------

Each direction has eight data pairs and one clock pair, LVDS at 2.5 V. The
forwarded clock runs at 200 MHz and data is sent on both edges, so every lane
carries 400 Mb/s and the direction carries 400 MB/s. The transmitter sends
the clock edge-aligned with the data. The receiver centres its sampling point
per lane during training.

A link word is 64 bits. Lane ``i`` carries byte ``i`` of every word
(bits ``8i+7`` to ``8i``), most significant bit first, so one word takes
eight unit intervals on every lane at once. Successive words follow with no
gap. The receiver tolerates up to 16 unit intervals of lane-to-lane skew.

Training
--------

A transmitter that is not up sends training blocks continuously. A training
block is eight words:

.. list-table::
   :header-rows: 1

   * - Word
     - Every lane carries
     - Purpose
   * - 0 to 5
     - ``0x0F``
     - bit alignment, because no other rotation of this byte equals it
   * - 6
     - ``0x5A``
     - block marker, used for word alignment and lane deskew
   * - 7
     - status byte
     - handshake, defined below

The status byte has two bits, and its other bits are zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ALIGNED
     - the sender's receiver has bit and word alignment on all eight lanes
       and has seen at least 16 consecutive good training blocks
   * - 1
     - READY
     - the sender has seen ALIGNED in at least 16 consecutive received
       blocks and will leave training after 16 more blocks of its own

A receiver adjusts each lane's input delay and bit slip until every lane
shows ``0x0F`` in the six pattern words, then aligns the lanes so that the
marker arrives in the same word on all of them. A training block counts as
good when all eight lanes carry the pattern, the marker and the same status
byte in the same word.

An end sends READY once it is aligned and has received 16 consecutive good
blocks with ALIGNED set. After sending 16 blocks with READY set, and once it
has received at least one block with READY set, it leaves training and its
transmitter goes up. Its receiver goes up on the first word after a good
block with READY set that is not a training word. Both directions then start
their sequence numbers at 0.

The module enters training after a reset of its link layer, which happens at
power-up and at each link loss (see `Link loss and relink`_). The host
starts training by starting its forwarded clock. Training blocks received
while the link is up are treated as ordinary words, because the host must
stop its clock to retrain.

Word framing
------------

When the link is up, each word is either an idle word (all zero) or part of a
frame. A frame is a two-word header, then ``LEN / 8`` payload words, then,
when ``LEN`` is not zero, one CRC word. Frames and idle words may follow each
other in any order, and a frame may start on any word. The module sends only
idle words between its frames.

The receiver hunts for a header by looking for ``0xFB`` in byte 0 of a word.
The two words starting there form a good header when all of these hold:

- the header CRC is good,
- TYPE bits 7 to 4 and SEQ bits 15 to 12 are zero,
- the type is defined and allowed in that direction,
- ``LEN`` is a multiple of 8 not above 4,096 and allowed for the type.

A good header of a sequenced frame is taken only when its SEQ equals the
next expected sequence number and the receiver has room for the whole frame.
After a taken header the receiver takes the payload and CRC words by count,
without looking for ``0xFB``. A frame that finds no room is answered as
`Flow control`_ describes, and its payload and CRC words are skipped by
count. Every other word, including a good header with another sequence
number, is discarded and hunting continues on the next word, so the payload
of such a frame is hunted through. ACK and NAK carry no sequence number and
act as the next sections describe.

Recovery after a corrupted header therefore needs no special state. The
receiver goes on hunting, may find a false start inside the lost frame's
payload, and rejects it by the header CRC, the length rules and the sequence
number. Only a payload that holds a complete, correctly coded header carrying
the next expected sequence number can pass, and then the real frame that
follows fails its sequence check, so the receiver sends NAK and the far end
replays. Note that a host must not send such a payload inside a frame whose
header may be corrupted, and the host link driver documents this limit.

Frame header
------------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - SOF
     - ``0xFB``
   * - 1
     - TYPE
     - frame type in bits 3 to 0, bits 7 to 4 zero
   * - 2 to 3
     - SEQ
     - 12-bit sequence number in bits 11 to 0, bits 15 to 12 zero. ACK and
       NAK carry ACKSEQ here
   * - 4 to 5
     - LEN
     - payload length in bytes, 0 to 4,096, a multiple of 8
   * - 6
     - QID
     - queue pair, 0 to 31 in bits 4 to 0, bits 7 to 5 zero
   * - 7
     - TAG
     - task tag
   * - 8 to 13
     - PARAM
     - type-specific fields (below), zero where unused
   * - 14 to 15
     - HCRC
     - CRC-16 of bytes 0 to 13

In the 64-bit words, header word 0 holds bytes 0 to 7 and word 1 holds bytes 8
to 15, byte ``k`` of a word at bits ``8k+7`` to ``8k``.

HCRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value ``0xFFFF``,
no reflection, no final XOR) over bytes 0 to 13 in order, each byte most
significant bit first. The CRC of the nine ASCII bytes ``123456789`` is
``0x29B1``, and fourteen zero bytes give ``0xA96A``, stored as byte 14
``0x6A`` and byte 15 ``0xA9``.

The payload follows the header. The CRC word after it holds the payload CRC
in bytes 0 to 3 and zero in bytes 4 to 7, and a CRC word that differs in any
of its eight bytes fails the payload check. The payload CRC is CRC-32 as used
by Ethernet (polynomial ``0x04C11DB7``, reflected, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the payload bytes in order.
The CRC of the nine ASCII bytes ``123456789`` is ``0xCBF43926``.

The module ignores the fields that a host frame does not use (reserved bytes,
unused PARAM bytes, the TAG of a DOORBELL and of ABORT TASK SET, and the QID
of a REGISTER or NOP) and echoes QID and TAG in its answers. In the frames the
module sends, a field that the type does not use is zero, and QID and
TAG are as follows.

.. list-table::
   :header-rows: 1

   * - Module frame
     - QID
     - TAG
   * - QUEUE STATE
     - 0
     - 0
   * - RESPONSE, READY TO TRANSFER, DATA IN
     - queue of the command
     - tag of the command
   * - TASK MANAGEMENT RESPONSE, REGISTER RESPONSE, REJECT
     - byte 6 of the frame answered, as received
     - byte 7 of the frame answered
   * - ACK, NAK
     - 0
     - 0

Frame types
-----------

.. list-table::
   :header-rows: 1

   * - TYPE
     - Name
     - Direction
     - LEN
     - Sequenced
   * - ``0x1``
     - COMMAND
     - host to module
     - 64
     - yes
   * - ``0x2``
     - DOORBELL
     - host to module
     - 0
     - yes
   * - ``0x3``
     - DATA OUT
     - host to module
     - 4,096
     - yes
   * - ``0x4``
     - TASK MANAGEMENT
     - host to module
     - 0
     - yes
   * - ``0x5``
     - REGISTER
     - host to module
     - 0 (read) or 8 (write)
     - yes
   * - ``0x6``
     - NOP
     - both
     - 0
     - yes
   * - ``0x7``
     - QUEUE STATE
     - module to host
     - 256
     - yes
   * - ``0x8``
     - RESPONSE
     - module to host
     - 16
     - yes
   * - ``0x9``
     - READY TO TRANSFER
     - module to host
     - 0
     - yes
   * - ``0xA``
     - DATA IN
     - module to host
     - 4,096
     - yes
   * - ``0xB``
     - TASK MANAGEMENT RESPONSE
     - module to host
     - 0
     - yes
   * - ``0xC``
     - REGISTER RESPONSE
     - module to host
     - 8
     - yes
   * - ``0xD``
     - REJECT
     - module to host
     - 0
     - yes
   * - ``0xE``
     - ACK
     - both
     - 0
     - no
   * - ``0xF``
     - NAK
     - both
     - 0
     - no

A frame of a defined type arriving in the wrong direction, or with a length
the table does not allow, fails the header checks and is discarded as a
corrupted header.

Sequence numbers, ACK and NAK
-----------------------------

Each direction numbers its sequenced frames 0, 1, 2 and so on modulo 4,096,
starting from 0 when the link comes up. A receiver accepts a sequenced frame
only when its SEQ is the next expected number, its header checks pass and its
payload CRC is good. Only then does the frame take effect and the expected
number advance. For a good header, ``SEQ - expected`` is 0 for the frame in
order, 1 to 2,047 for a frame ahead and 2,048 to 4,095 for a frame behind.

ACK and NAK carry ACKSEQ, the sequence number of the last frame accepted in
order, which acknowledges it and every earlier frame. Before any frame has
been accepted ACKSEQ is ``0xFFF``. NAK also asks for a replay: the
transmitter sends again every frame after ACKSEQ, in the original order with
the original sequence numbers. PARAM byte 8 of a NAK holds a reason
(``0x01`` payload CRC, ``0x02`` sequence gap, ``0x03`` receive buffer full),
which is informational. The module does not look at the QID, TAG or PARAM of
an ACK or NAK it receives.

A receiver sends NAK when a sequenced frame with a good header fails its
payload CRC, when a good header carries a sequence number ahead of the
expected one, or when it has no room to take a frame. It sends no second NAK
for the same ACKSEQ until it has accepted a frame or 16 us have passed. A
frame whose SEQ is behind the expected one (a duplicate from a replay) is
discarded without NAK, and the receiver sends ACK as after accepting a
frame, so a sender whose last ACK was lost stops replaying. A receiver sends
ACK at least once for every 8 accepted frames, and within 2 us of accepting
any frame or of the end of the frame it is sending when it accepts the
frame, whichever is later, because frames are never interleaved.

A transmitter keeps every sent sequenced frame until it is acknowledged, and
holds at most 2,047 unacknowledged frames. When no ACK or NAK has advanced
ACKSEQ for 50 us while frames are outstanding, it replays from the oldest
unacknowledged frame.

ACK and NAK are never replayed and never acknowledged. A receiver acts on an
ACK or NAK only if its header checks pass, and ignores one whose ACKSEQ is
not in the range from the frame before the oldest unacknowledged one to the
last frame sent, both included.

Flow control
------------

The link has no credits. Each end takes a frame only when it has room for all
of it. Otherwise it discards the frame and sends NAK with reason ``0x03``, and
the sender replays the frame. The module's room is its receive FIFO toward
the front, whose depth and the longest time the front stops reading are given
in the `Link layer <spec_link.rst>`_ part of the specification (Receive
path). The front reads more slowly than the link delivers while it waits for
the tag engine, the buffer or the departure of its own answers, and NAK
``0x03`` is an ordinary event under load.

A transmitter sends a new sequenced frame only when its retry buffer has room
for the frame. A full retry buffer holds back new frames but not ACK and NAK.
The module's retry buffer holds 16 KiB, and it takes a new sequenced frame
only while a full-size frame of room is left, so at most three DATA IN
frames (12,360 bytes) are outstanding. The budgets show that this covers
the round trip at full rate (9,460 bytes).

Queues and tags
---------------

The module has 32 queue pairs, numbered by QID. Each has a submission queue
(SQ) of 32 entries of 64 bytes and a completion queue (CQ) of 32 entries of
16 bytes, all held in the module. Ring pointers are six bits wide: bits 4 to
0 give the slot and bit 5 toggles on each lap, so a ring can hold all 32
entries. Two pointers that are equal enclose no entry, and two that differ in
bit 5 alone enclose 32.

Per queue the module keeps these pointers, which QUEUE STATE reports:

.. list-table::
   :header-rows: 1

   * - Pointer
     - Moved by
     - Meaning
   * - SQ write
     - each COMMAND the module stores, and a DOORBELL whose SQ tail passes
       it
     - slot the next COMMAND fills
   * - SQ tail
     - DOORBELL
     - end of the entries the host has submitted
   * - SQ head
     - the module, as it fetches entries
     - next entry to be fetched
   * - CQ tail
     - the module, as it writes completions
     - slot the next completion fills
   * - CQ head
     - DOORBELL
     - first entry the host has not yet consumed

The open tags of a queue are its commands whose CQ entry has not yet been
written. These relations hold at all times:

.. list-table::
   :header-rows: 1

   * - Relation
     - Reason
   * - ``SQ tail - SQ head <= SQ write - SQ head <= 32``
     - only written slots are submitted, and an SQ holds 32 entries
   * - ``open tags + (CQ tail - CQ head) <= 32``
     - each open tag holds a CQ slot for its entry

The sum ``open tags + (CQ tail - CQ head)`` counts the queue's accepted
commands whose entries the host has not yet consumed. It rises by one with
each accepted COMMAND and falls with each move of CQ head. It therefore
follows the host's frames alone, and a checker can keep the same count.

A COMMAND is stored in the slot at SQ write, and SQ write advances. The host
then submits it with a DOORBELL that moves SQ tail past it. The module fetches
submitted entries in ring order as the arbiter grants the queue.

Every command carries an 8-bit task tag chosen by the host. Tags are global
across queues, and a tag is open on one queue at most. A tag is open from the
acceptance of its COMMAND until its one CQ entry is written, and the RESPONSE
that carries the entry is sent after the write. The host may reuse a tag only
after it has received that entry. For each tag the module also keeps the
queue of its last command that ended, which the answers to ABORT TASK use,
until a core_clk reset.

Every accepted command produces exactly one CQ entry, either with its own
status or with ABORTED. The entry's RESPONSE is sent when the entry is
written, and again after each relink for as long as the entry is not
consumed (see `QUEUE STATE`_).

Host to module frames
---------------------

COMMAND
~~~~~~~

QID and TAG name the queue and the command's tag. The payload is the SQ
entry:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - OPCODE
     - ``0x01`` READ, ``0x02`` PROGRAM, ``0x03`` ERASE
   * - 1 to 3
     - reserved
     - not interpreted
   * - 4
     - TARGET
     - channel in bits 2 to 0, die in bits 4 to 3, bits 7 to 5 zero
   * - 5 to 7
     - ROW
     - 24-bit ONFI row address (block and page) sent to the die
   * - 8 to 63
     - host context
     - not interpreted

The module takes the command into the slot at SQ write and records the
header's TAG there. Only the tag is read back from the ring, when the entry
is fetched, and the opcode, target and row go to the tag's context when the
tag opens. It then either opens the tag or refuses the command.

.. list-table::
   :header-rows: 1

   * - Condition, checked in this order
     - Outcome
   * - QID above 31
     - REJECT ``BAD QUEUE``. Nothing is stored
   * - ``SQ write - SQ head = 32``
     - REJECT ``SQ FULL``. Nothing is stored and SQ write does not move
   * - ``open tags + (CQ tail - CQ head) = 32``
     - REJECT ``CQ FULL``. The slot is filled and marked void
   * - the tag is open, on any queue
     - REJECT ``TAG OPEN``. The slot is filled and marked void
   * - otherwise
     - the tag opens and reserves one CQ slot of the queue

A void slot is stepped over when it is fetched. It is never granted and never
produces a CQ entry.

OPCODE and TARGET are not checked here. A command with another opcode, or
with a TARGET bit 7 to 5 set, opens its tag like any other and ends with
INVALID COMMAND without using a die. When that status is posted is fixed in
the `Controller specification <specification.rst>`_ (Decisions beyond the
interface document).

DOORBELL
~~~~~~~~

PARAM byte 8 carries the new SQ tail in bits 5 to 0 and, in bit 7, a flag
that it is present. Byte 9 carries the new CQ head in the same way. Bit 6 of
both bytes and TAG are ignored. A DOORBELL with neither flag set has no
effect and is not answered.

.. list-table::
   :header-rows: 1

   * - Field
     - Valid when
   * - new SQ tail ``P``
     - ``SQ tail - SQ head <= P - SQ head <= 32``. SQ tail does not move back
       and covers at most 32 entries
   * - new CQ head ``P``
     - ``P - CQ head <= CQ tail - CQ head``. CQ head passes only written
       entries

Both fields are checked before either takes effect. A DOORBELL with a field
that is not valid is refused whole with REJECT ``BAD POINTER`` and changes
nothing.

Otherwise, when the new SQ tail passes SQ write, each slot from SQ write up
to the new SQ tail is marked void and reported with one REJECT ``UNWRITTEN
SLOT`` naming the slot, in ring order, and SQ write moves to the new SQ tail.
Then SQ tail and CQ head take their new values. Each entry CQ head passes is
consumed, and its slot becomes free for another completion. A DOORBELL that
moves SQ tail forward no further than SQ write, and CQ head forward no
further than the entries the host has received, is always taken.

DATA OUT
~~~~~~~~

QID and TAG name a PROGRAM that the module has asked for with READY TO
TRANSFER. The payload is the 4,096-byte page. A DATA OUT is taken only while
its tag is open on that queue, is a PROGRAM and has received READY TO
TRANSFER but no accepted DATA OUT. Any other DATA OUT is answered with REJECT
``UNEXPECTED DATA`` and its payload is discarded.

TASK MANAGEMENT
~~~~~~~~~~~~~~~

PARAM byte 8 holds the function and byte 9 a host reference that the
response echoes.

.. list-table::
   :header-rows: 1

   * - Function
     - Name
     - Target
   * - ``0x01``
     - ABORT TASK
     - the tag TAG, which must be open on queue QID
   * - ``0x02``
     - ABORT TASK SET
     - every open tag of queue QID
   * - other
     - not supported
     - answered with FUNCTION NOT SUPPORTED

A TASK MANAGEMENT frame with a QID up to 31 is answered by one TASK
MANAGEMENT RESPONSE, unless the link is lost first. It acts only on commands
accepted before it, because no later host frame takes effect until its answer
has been formed. The answers and what each guarantees are given in `Abort and
task management`_.

REGISTER
~~~~~~~~

PARAM byte 8 is the operation (``0x00`` read, ``0x01`` write) and bytes 10 to
11 the register byte address, a multiple of 4. Any other operation value is
taken as a read and echoed. A write carries an 8-byte payload whose bytes 0
to 3 are the value, and bytes 4 to 7 are ignored. A write without a payload
writes 0, and the payload of a read is ignored. An address that is not a
multiple of 4 is not in the map, and a write to an address not in the map is
answered like a read of it and changes nothing.

Accesses take effect one at a time in frame order. A write has taken effect
before its REGISTER RESPONSE is sent and before any later host frame takes
effect. The register map is given in `Registers`_ below.

NOP
~~~

A NOP has no effect beyond its sequence number and is not answered. A host
may send one to check the link. The module sends none.

Module to host frames
---------------------

RESPONSE
~~~~~~~~

QID and TAG name the completed command. The payload is the CQ entry:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - TAG
     - tag of the command
   * - 1
     - STATUS
     - completion status (below)
   * - 2
     - SQ SLOT
     - slot of the command's SQ entry, bits 4 to 0
   * - 3
     - CQ POINTER
     - CQ tail pointer at which this entry was written, bits 5 to 0, so
       bits 4 to 0 are its slot and bit 5 its lap
   * - 4
     - SQ HEAD
     - the queue's SQ head pointer when the entry was written, bits 5 to 0
   * - 5
     - OPCODE
     - opcode of the command
   * - 6 to 7
     - reserved
     - zero
   * - 8 to 11
     - DATA CRC
     - page CRC-32C (below) or zero, by opcode and status as the `Tag engine
       <spec_tags.rst>`_ part of the specification gives (Normal operation)
   * - 12 to 15
     - reserved
     - zero

.. list-table::
   :header-rows: 1

   * - STATUS
     - Name
     - Meaning
   * - ``0x00``
     - SUCCESS
     -
   * - ``0x01``
     - ABORTED
     - ended by ABORT TASK, ABORT TASK SET or link loss
   * - ``0x02``
     - DATA INTEGRITY ERROR
     - a page CRC check failed on the way to or from the die
   * - ``0x03``
     - ERASED
     - a READ found an erased page
   * - ``0x04``
     - PROGRAM FAIL
     - the die reported a failed program
   * - ``0x05``
     - ERASE FAIL
     - the die reported a failed erase
   * - ``0x06``
     - READ FAIL
     - the die reported an uncorrectable read
   * - ``0x07``
     - INVALID COMMAND
     - unknown opcode, or a TARGET with a bit 7 to 5 set. No die is used

The CQ entry is written into the queue's CQ at CQ tail, and the RESPONSE
that carries it is sent at once. Entries between CQ head and CQ tail stay in
the module until a DOORBELL consumes them, and are sent again after the link
comes back up (see `QUEUE STATE`_).

A checker can hold the first copy the host receives of each entry to these
rules:

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - CQ POINTER
     - one queue's entries arrive with consecutive pointers, and no pointer is
       skipped. After a relink the first entry written after QUEUE STATE
       carries the CQ tail that QUEUE STATE reported
   * - SQ HEAD
     - over one queue's entries and its QUEUE STATE bytes it does not move
       back, and it does not pass the SQ tail of the last DOORBELL the host
       sent before the RESPONSE arrived. For a status other than ABORTED it
       lies past the command's own slot, because the command was fetched
   * - SQ SLOT, OPCODE
     - the slot the COMMAND was stored in and its opcode byte

QUEUE STATE
~~~~~~~~~~~

The module sends QUEUE STATE as its first sequenced frame, with SEQ 0, each
time the link comes up. The payload holds eight bytes per queue, queue 0
first:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - What a checker can expect
   * - 0
     - SQ write
     - the value left by the host's COMMAND and DOORBELL frames that took
       effect (see `Link loss and relink`_)
   * - 1
     - SQ tail
     - likewise
   * - 2
     - SQ head
     - from the last SQ HEAD received for the queue up to SQ tail
   * - 3
     - CQ tail
     - at or past the pointer after the last CQ POINTER received, and at
       most 32 past CQ head
   * - 4
     - CQ head
     - the value left by the last DOORBELL that took effect
   * - 5
     - open tags of the queue
     - its sum with CQ tail equals, modulo 64, the count of commands
       accepted on the queue since the last core_clk reset
   * - 6 to 7
     - zero
     -

The module sends QUEUE STATE only after the purge of the link loss has
passed every tag. After it the module sends again, queue by queue in ring
order, every CQ entry between the reported CQ head and CQ tail, as RESPONSE
frames identical to the first ones. No other sequenced frame leaves the
module between QUEUE STATE and the end of this resend, and completions
written later follow it.

The host must take these pointers as its own before it sends its first
COMMAND or DOORBELL, except CQ head: a host whose own CQ head is ahead of the
reported one keeps its own, skips the resent entries behind it and sends a
DOORBELL with it. A host frees SQ slots by the SQ HEAD field of the entries it
receives, never by counting RESPONSEs, because a slot of a command aborted
before its fetch is freed only when a later entry or QUEUE STATE shows SQ
head past it. A host identifies a completion by its queue and CQ POINTER,
never by its tag alone, because a RESPONSE can be sent again after a relink.

READY TO TRANSFER
~~~~~~~~~~~~~~~~~

QID and TAG name a PROGRAM whose page the module is ready to receive. It is
sent once per PROGRAM, after the command is granted, and not again after a
relink. A PROGRAM that ends with ABORTED may have received it.

DATA IN
~~~~~~~

QID and TAG name a READ. The payload is the page. The module sends DATA IN
once per READ that ends with SUCCESS or DATA INTEGRITY ERROR, always before
the RESPONSE. It sends none for any other status, except for a READ that a
link loss ends with ABORTED after its DATA IN was sent. A DATA IN is not
sent again after a relink.

For SUCCESS the CRC-32C of the payload equals DATA CRC. For DATA INTEGRITY
ERROR it equals DATA CRC when only the page read from the die failed its
stored CRC, and differs from it when the page was damaged in the buffer.

TASK MANAGEMENT RESPONSE
~~~~~~~~~~~~~~~~~~~~~~~~

PARAM byte 8 echoes the function, byte 9 the host reference, and byte 10
holds the response. An answer still outstanding when the link is lost is
dropped, so a host resends its request on the new link if it still needs
one.

.. list-table::
   :header-rows: 1

   * - Response
     - Name
   * - ``0x00``
     - FUNCTION COMPLETE
   * - ``0x01``
     - ALREADY COMPLETE
   * - ``0x02``
     - NOT FOUND
   * - ``0x04``
     - FUNCTION NOT SUPPORTED

REGISTER RESPONSE
~~~~~~~~~~~~~~~~~

PARAM byte 8 echoes the operation, byte 9 holds the status (``0x00`` done,
``0x01`` no such register, ``0x02`` denied) and bytes 10 to 11 echo the
address. The payload holds the register value after the access in bytes 0
to 3 and zero in bytes 4 to 7. The value of a denied access is given in
`Registers`_.

REJECT
~~~~~~

PARAM byte 8 holds the refused frame's TYPE, byte 9 the reason, bytes 10 to
11 the refused frame's SEQ and byte 12 the SQ slot concerned, or zero.

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - Refused frame
     - Byte 12
   * - ``0x01``
     - TAG OPEN
     - COMMAND
     - the voided slot
   * - ``0x02``
     - CQ FULL
     - COMMAND
     - the voided slot
   * - ``0x03``
     - SQ FULL
     - COMMAND
     - zero
   * - ``0x04``
     - UNWRITTEN SLOT
     - DOORBELL, which still takes effect
     - the voided slot
   * - ``0x05``
     - UNEXPECTED DATA
     - DATA OUT
     - zero
   * - ``0x06``
     - BAD POINTER
     - DOORBELL
     - zero
   * - ``0x07``
     - BAD QUEUE
     - COMMAND, DOORBELL, DATA OUT or TASK MANAGEMENT with a QID above 31
     - zero

REJECT, TASK MANAGEMENT RESPONSE and REGISTER RESPONSE frames leave in the
order of the host frames they answer. Their order against READY TO TRANSFER,
DATA IN and RESPONSE frames is free, except as `Abort and task management`_
states.

Page CRC
--------

Each page of 4,096 bytes has one CRC-32C (Castagnoli polynomial
``0x1EDC6F41``, reflected, initial value ``0xFFFFFFFF``, final XOR
``0xFFFFFFFF``). The CRC of ``123456789`` is ``0xE3069283``. The module
computes it as a DATA OUT payload enters the buffer, stores it in bytes 0 to
3 of the page's spare area, checks it before confirming a program, checks it
when a READ brings the page back and again as DATA IN leaves the buffer.

A page whose 4,096 data bytes and four stored CRC bytes all read ``0xFF`` is
an erased page. A READ of it ends with ERASED, sends no DATA IN, and carries
in DATA CRC the CRC-32C of 4,096 bytes of ``0xFF``.

Abort and task management
-------------------------

Whether an abort meets a command before or after its completion is decided
inside the module, so the answer to ABORT TASK for a command that may be
running is not fixed by the frames alone. Each answer carries a guarantee
that a checker can hold the module to.

.. list-table::
   :header-rows: 1

   * - Answer to ABORT TASK
     - Given when
     - Guarantee
   * - FUNCTION COMPLETE
     - the tag is open on the queue and its completion was not yet decided,
       or an earlier abort or link loss has marked the tag
     - the command ends with ABORTED. Its RESPONSE may come before or after
       the answer
   * - ALREADY COMPLETE
     - the tag is open on the queue and its completion was decided before
       the abort, or the tag is not open and its last ended command was on
       this queue
     - the RESPONSE of the tag's last command on the queue is sent before
       the answer. A command still open at the abort ends with its own
       status
   * - NOT FOUND
     - the tag is open on another queue, or it is not open and its last
       ended command was on another queue or none has ended since the last
       core_clk reset
     - nothing changes

A checker accepts FUNCTION COMPLETE or ALREADY COMPLETE for a tag that is
open and whose RESPONSE has not arrived, each with its guarantee. Only
FUNCTION COMPLETE is possible where the command cannot have completed: a
command whose slot no DOORBELL has covered, and a PROGRAM with a valid TARGET
whose DATA OUT the host has not sent. A READ that ends with ABORTED through an
abort, with no link loss since its COMMAND, has no DATA IN. A DATA OUT that
follows an ABORT TASK answered with FUNCTION COMPLETE is refused with REJECT
``UNEXPECTED DATA``.

ABORT TASK SET is always answered with FUNCTION COMPLETE, also for a queue
with no open tag. Each command of the queue accepted before the request
either has its RESPONSE sent before the answer, with any status, or ends with
ABORTED. The RESPONSEs of the commands that end with ABORTED may come before
or after the answer.

The ABORTED RESPONSE of a command waiting behind others for its die comes
only when the die reaches it, which the `Tag engine <spec_tags.rst>`_ part
of the specification bounds (Die queues). The FUNCTION COMPLETE answer does
not wait for it.

Link loss and relink
--------------------

The module declares its link lost when its forwarded receive clock has
stopped for 1 us, or when its receiver has found no good header for 500 us
while receiving host words that are neither idle words nor part of a frame,
which is how a receiver out of word alignment shows. The `Link layer
<spec_link.rst>`_ part of the specification (Link loss) gives the rule. A
reset of any of its link clock domains has the same effect (`Resets
<spec_resets.rst>`_). The host stops its forwarded clock
only when its link goes from up to down. The module holds its clock low for
4 us at every link loss it declares, also one during training, and sends no
word after a READY block until it leaves training by the rule above. A host
in training that sees this stop starts its training again and discards any
READY it has received, because the module's receiver retrains after the
loss. A host retrains by stopping its clock for at least 2 us, and treats
a stop of the module's clock for 1 us or more as a link loss. The time within
which the module accepts frames again after the host's clock returns is set
and derived in the `Link layer <spec_link.rst>`_ part of the specification
(Relink time).

.. list-table::
   :header-rows: 1

   * - Item at the loss
     - Outcome
   * - frames the module sent that the host did not accept
     - lost, and not replayed. Unconsumed CQ entries among them are resent
       after QUEUE STATE
   * - REJECT, TASK MANAGEMENT RESPONSE and REGISTER RESPONSE not yet sent,
       including those that answer host frames taken before the loss and
       are formed after it
     - dropped
   * - host frames the module's front had not yet taken
     - lost, whether or not the module had acknowledged them. The frames
       that took effect are therefore a leading part of the host's frames,
       which may end before the last one acknowledged. The host does not send
       the others again as they were, and learns from QUEUE STATE which
       COMMAND and DOORBELL frames took effect. A frame is taken once the
       link layer has handed its last word to the front, and a frame taken
       before the loss takes effect
   * - DATA OUT that the front is still handling
     - completed if the front had read its last word. Its page is written
       to the command's buffer slot and, with a good payload CRC, it counts
       in FRAMES RECEIVED ``0x3``. The PROGRAM's completion is not yet
       decided, so it ends with ABORTED, whether the page reached the tag
       engine before the loss or after it. A DATA OUT cut off by the loss
       is one the front had not taken
   * - accepted command whose completion was not yet decided
     - ends with ABORTED
   * - accepted command whose completion was already decided
     - keeps its own status
   * - command whose program, erase or read had started on its die
     - the operation finishes on the die, then the command ends with
       ABORTED, possibly long after the relink
   * - command waiting for its die
     - ends with ABORTED without reaching the die
   * - die commands
     - none is issued from the loss until the relink. One issued just before
       the loss may still reach the die's pins, within about 70 us of the
       loss, because the channel's bus may first carry the page transfers of
       its three other dies (4,100 bytes, about 20.5 us each)

A completion is decided once the die has reported the end of its operation
and, for a READ that sends DATA IN, once that DATA IN has left the module.
INVALID COMMAND is decided when it is posted. A checker that cannot
see these points accepts the own status of a command whose die operation had
ended before the loss, and ABORTED for it too.

Across a link loss a READ can end ABORTED after its DATA IN has arrived, or
with SUCCESS or DATA INTEGRITY ERROR although its DATA IN was lost with the
link. What the host does then is given in the `Queue manager
<spec_queues.rst>`_ part of the specification (Host obligations).

A core_clk reset also takes the link down, but loses all commands without
an entry, as the `Resets <spec_resets.rst>`_ part of the specification
gives.

NAND operations at the pins
---------------------------

TARGET names one die: channel ``c`` drives the pins of NAND channel ``c``,
and die ``d`` is selected by that channel's chip enable ``CE_n[d]``. The bus
sequence of each operation is given in the `Back end <spec_backend.rst>`_
part of the specification (Channel sequencer). READ and PROGRAM send two
column address cycles of zero and then the three ROW bytes, bits 7 to 0
first, and ERASE sends the three ROW bytes alone.

The sequencer reads a busy die's status (``70h``) under its own chip enable
until bit 6 (RDY) is set, using R/B_n only as a hint, and then takes bit 0
(FAIL). The `Back end <spec_backend.rst>`_ part of the specification (Channel
sequencer) gives when the status is read. The host sees the result as the completion status.

.. list-table::
   :header-rows: 1

   * - Operation
     - At the die's pins
     - Status
   * - READ
     - FAIL set after ``30h``. The page is not read out
     - READ FAIL
   * - READ
     - FAIL clear, and the 4,096 data bytes and the 4 stored CRC bytes all
       ``0xFF``
     - ERASED
   * - READ
     - FAIL clear, the stored CRC matches the data read
     - SUCCESS, or DATA INTEGRITY ERROR when the page fails its check as it
       leaves the buffer
   * - READ
     - FAIL clear, the stored CRC differs from the data read
     - DATA INTEGRITY ERROR
   * - PROGRAM
     - the data sent does not match the page CRC, so ``10h`` is not sent
     - DATA INTEGRITY ERROR
   * - PROGRAM
     - FAIL set after ``10h``
     - PROGRAM FAIL
   * - PROGRAM
     - FAIL clear after ``10h``
     - SUCCESS
   * - ERASE
     - FAIL set after ``D0h``
     - ERASE FAIL
   * - ERASE
     - FAIL clear after ``D0h``
     - SUCCESS

A command that has been aborted ends with ABORTED whatever its die reports,
and one aborted before its die command is issued does not reach the die. A
die that does not show RDY keeps its command open, because the module has no
time-out (`Back end <spec_backend.rst>`_, Die errors). WP_n is held low from
configuration until all channels have finished their start-up, and stays high
after that. No die command is issued before a channel has finished its
start-up, so a command taken during the first start-up waits on its die
queue.

Errors and statuses
-------------------

.. list-table::
   :header-rows: 1

   * - Error
     - Seen by the host as
     - Counted in
   * - a word with ``0xFB`` where a header may start, whose header CRC fails
     - nothing, hunting goes on
     - HEADER CRC ERRORS, which also counts such words inside a payload
       being hunted through
   * - header with an undefined type, a type of the other direction, a
       length not allowed or a reserved bit set
     - nothing, hunting goes on
     -
   * - sequenced frame in order whose payload CRC fails
     - NAK ``0x01``
     - PAYLOAD CRC ERRORS
   * - sequenced frame ahead
     - NAK ``0x02``
     -
   * - sequenced frame behind
     - ACK
     -
   * - sequenced frame in order without room
     - NAK ``0x03``
     -
   * - any NAK the module sends
     - as above, at most one for each ACKSEQ until a frame is accepted or
       the hold time has passed
     - NAKS SENT
   * - NAK from the host with ACKSEQ in range
     - replay
     - NAKS RECEIVED, REPLAYS
   * - no advance of ACKSEQ for the replay time
     - replay
     - REPLAYS
   * - ACK or NAK with ACKSEQ out of range
     - nothing
     -
   * - host frame refused
     - REJECT with its reason
     - REJECTS
   * - task management on a tag not open, or an unknown function
     - NOT FOUND, ALREADY COMPLETE or FUNCTION NOT SUPPORTED
     -
   * - register access not allowed
     - REGISTER RESPONSE status ``0x01`` or ``0x02``
     -
   * - die failure, page CRC failure, invalid command
     - completion status, see `NAND operations at the pins`_
     -
   * - link loss
     - ABORTED for open commands, see `Link loss and relink`_
     - LINK LOSSES, RESET EVENTS
   * - reset of core_clk, nand_clk or sdram_clk
     - all commands lost, failure statuses or DATA INTEGRITY ERROR, as the
       `Resets <spec_resets.rst>`_ part of the specification gives
     - RESET EVENTS

Races at the ports
------------------

Where two requests meet inside the module, `Ordering`_ below gives the
outcome. Several of those outcomes depend on steps that the ports do not
show, such as the fetch of an SQ entry or the write of a CQ entry. The table
gives, for each race seen at the ports, what a checker must accept.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - What a checker accepts
   * - two DOORBELLs of one queue
     - frame order. The second is checked against the pointers the first
       left
   * - a DOORBELL's SQ tail ``P`` and fetches of the queue
     - the check uses SQ head as it is when the DOORBELL is taken. With
       ``h`` the last SQ HEAD received for the queue, ``P`` is taken when
       ``P - SQ tail <= 32 - (SQ tail - h)`` and refused when
       ``P - SQ tail > 32``. Between these bounds either outcome is accepted
   * - a COMMAND and fetches of its queue
     - SQ FULL when ``SQ write - SQ tail = 32``, acceptance when
       ``SQ write - h < 32``, either outcome between
   * - a DOORBELL's CQ head and completions of the queue
     - the check uses CQ tail as it is when the DOORBELL is taken. A CQ head
       up to the entries received is taken, one past the queue's accepted
       and unconsumed commands is refused, either outcome between
   * - a COMMAND reusing a tag and the end of the tag's previous command
     - after the previous RESPONSE has arrived the tag is free. Before it,
       TAG OPEN or acceptance
   * - a DATA OUT sent before its READY TO TRANSFER arrived and the grant of
       its PROGRAM
     - taken, or REJECT ``UNEXPECTED DATA``
   * - a TASK MANAGEMENT frame and the frames around it
     - frame order. It acts on the commands accepted before it
   * - an abort and a command in flight
     - as `Abort and task management`_ gives
   * - a link loss and commands in flight
     - as `Link loss and relink`_ gives
   * - a relink and unconsumed completions
     - as `QUEUE STATE`_ gives
   * - completions of two commands of one queue
     - either command first, with CQ POINTERs as `RESPONSE`_ gives
   * - frames of different tags, and answers against READY TO TRANSFER, DATA
       IN and RESPONSE
     - any order, except ALREADY COMPLETE after the tag's RESPONSE and the
       FUNCTION COMPLETE of ABORT TASK SET after the RESPONSEs it waits for
   * - commands for one die
     - the die's pins see them in the order `Ordering`_ gives (One die).
       Dies are independent
   * - a read of a counter or status register and hardware updates
     - any value the register held between the REGISTER frame's acceptance
       and its REGISTER RESPONSE. Reads of one counter in frame order do not
       go back, except by wrapping or a core_clk reset
   * - a register write and a hardware update of that register
     - as `Ordering`_ gives (One register)
   * - a WEIGHT or WINDOW write and grants
     - a decision in flight at the write uses the old value, and a decision
       started after the REGISTER RESPONSE uses the new one. The first grant
       after the write is checked against the larger of the two windows
   * - the buffer's six ports and its refresh
     - contention changes only when frames and die commands occur, not
       their content or the order of one tag's frames (`Ordering`_, One
       buffer slot)

.. include:: registers.rst

.. include:: ordering.rst
