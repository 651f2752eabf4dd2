Tag engine
==========

The tag engine holds one context per task tag in block RAM and decides, in
one place, all changes of a tag's state. It takes events from the front,
the arbiter's grants (through the front) and the back end, and issues READY
TO TRANSFER, DATA IN and completion posts to the front on ``tag_out``, die
commands to the back end on ``die_cmd``, and the in-flight count to the
arbiter. It also owns the per-die command queues and the purge walker.

Tag context
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - state
     - 3
     - FREE, SUBMITTED, WAIT_DATA, QUEUED, ACTIVE, EGRESS or POSTING
   * - aborted
     - 1
     - an abort or purge has marked the tag, so it ends with ABORTED
   * - committed
     - 1
     - the completion status is decided and can no longer become ABORTED
       by a task management request
   * - answer_pending
     - 1
     - an ABORT TASK or ABORT TASK SET waits for this tag's post
   * - ended
     - 1
     - the tag has ended at least once since reset (FREE only)
   * - qid, sq_slot
     - 5, 5
     - queue and SQ slot of the command. Kept after the tag ends
   * - opcode, target, row
     - 8, 8, 24
     - from the SQ entry
   * - status
     - 8
     - die result folded into the completion status
   * - crc
     - 32
     - page CRC-32C from DATA OUT (PROGRAM) or from the die read (READ)

Contexts are cleared to FREE with ``ended`` low by a core_clk reset.

States
------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - FREE
     - not open
     - submit
   * - SUBMITTED
     - COMMAND accepted, entry in its SQ slot, not granted
     - grant, abort, purge step
   * - WAIT_DATA
     - PROGRAM granted, READY TO TRANSFER issued, no good DATA OUT yet
     - data received, abort, purge step
   * - QUEUED
     - linked on its die queue, no die command issued
     - issue (die-queue pop), link-loss clear
   * - ACTIVE
     - die command issued, no die done yet
     - die done
   * - EGRESS
     - DATA IN issued on ``tag_out``, no ``egress_done`` yet
     - egress done
   * - POSTING
     - completion issued on ``tag_out``, CQ write not yet acknowledged
     - completion post (``post_done``)

A tag is open in all states but FREE. It ends exactly once, at the
``post_done`` that acknowledges its completion, and returns to FREE with
``ended`` set. ``post_done`` carries only the queue, so the tag engine keeps
the tags it has posted in a FIFO and matches each ``post_done`` to the oldest
one, because the front writes CQ entries in ``tag_out`` order.

Normal operation
----------------

A COMMAND that passed the SQ and CQ checks arrives as a submit event. A FREE
tag becomes SUBMITTED and ``submit_resp_open`` is 1. A tag in any other state
is left alone and ``submit_resp_open`` is 0, so the front refuses the
command with REJECT ``TAG OPEN``.

A grant event names the queue, slot and tag of the fetched SQ entry. It
takes effect only when the tag is SUBMITTED and both queue and slot match
the context. Every other grant is dropped without effect (DR5). A grant that
takes effect counts the tag into ``inflight`` and then acts by opcode.

.. list-table::
   :header-rows: 1

   * - Command at grant
     - Next state
     - Output
   * - READ or ERASE
     - QUEUED on die ``target[4:0]``
     - none
   * - PROGRAM
     - WAIT_DATA
     - READY TO TRANSFER on ``tag_out``, ``expect_data[tag]`` set
   * - OPCODE not 1 to 3, or TARGET bits 7 to 5 set
     - POSTING with INVALID COMMAND
     - completion on ``tag_out``. No die is used

A data received event with ``good`` set, for a WAIT_DATA tag on the same
queue, stores the page CRC, clears ``expect_data[tag]`` and links the tag on
its die queue (QUEUED). A data received event with ``good`` low is dropped,
and the replay of the frame brings a good one to the same slot. The front
sends data received only for a frame whose header found ``expect_data[tag]``
set and whose QID matched the command's queue, and no other event for the
tag can come between that header and the frame's end, so while the link is
up a good event always finds the tag in WAIT_DATA. Across a link loss it can
find the tag in another state, and a good event that does not find WAIT_DATA
is dropped. A data received event taken while the link is lost is dropped
whatever the state (see Abort and purge).

The die-queue logic raises an issue event for die ``d`` when ``d`` has no
command outstanding, its queue is not empty, its channel's ``die_cmd`` port
is empty and shows ready, ``die_cmd_close`` is low, and no event that
touches ``d``'s queue is in the pipeline. The issue event pops the head tag. An unmarked tag
becomes ACTIVE and its die command is issued. A tag marked aborted posts
ABORTED instead and the die stays idle, so the next pop follows.

A die done event ends the die operation and frees the die. For a tag that is
ACTIVE and not aborted, the status is folded as below and ``committed`` is
set.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Die status
     - Next state and output
     - Final status
   * - READ
     - ``DST_OK``
     - EGRESS, DATA IN
     - SUCCESS, or DATA INTEGRITY ERROR when the egress check fails
   * - READ
     - ``DST_CRC_ERROR``
     - EGRESS, DATA IN
     - DATA INTEGRITY ERROR
   * - READ
     - ``DST_ERASED``
     - POSTING
     - ERASED, DATA CRC ``0x25C1FE13``, no DATA IN
   * - READ
     - ``DST_FAIL``
     - POSTING
     - READ FAIL
   * - PROGRAM
     - ``DST_OK``
     - POSTING
     - SUCCESS, DATA CRC of the page
   * - PROGRAM
     - ``DST_CRC_ERROR``
     - POSTING
     - DATA INTEGRITY ERROR. The die was not sent the confirm command
   * - PROGRAM
     - ``DST_FAIL``
     - POSTING
     - PROGRAM FAIL
   * - ERASE
     - ``DST_OK``
     - POSTING
     - SUCCESS, DATA CRC zero
   * - ERASE
     - ``DST_FAIL``
     - POSTING
     - ERASE FAIL

A READ stores ``done.crc`` in the context at die done. Each completion of a
READ or PROGRAM carries the context's crc in DATA CRC, the CRC from DATA OUT
for a PROGRAM and the CRC of the page as read for a READ, except that
ABORTED, READ FAIL and INVALID COMMAND carry zero. An ERASE carries zero.

A die done for a tag that is ACTIVE and aborted posts ABORTED, whatever the
die reported. A die done for a tag that is not ACTIVE is dropped and counted
in the STALE EVENTS register. The back end discards the results of
operations orphaned by a core_clk reset, so the count stays zero unless
something is wrong.

An egress done event for an EGRESS tag posts its completion. The status is
SUCCESS when the die reported ``DST_OK`` and ``crc_ok`` is set, otherwise
DATA INTEGRITY ERROR, and ABORTED when the tag was marked or the link is
down.

A completion post (``post_done``) returns the oldest POSTING tag to FREE,
sets ``ended``, removes the tag from ``inflight`` if it was granted, and
releases any task management answer waiting for it.

The tag pipeline
----------------

Each event goes through one pipeline that reads the tag's context, computes
the next context and outputs, and writes the context back. The events are
submit, grant, data received, issue, die done (with the mover's result),
egress done, abort, purge step and completion post.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 select
     - a fixed-priority selector takes one event from the source queues
   * - S1 read
     - context RAM read address applied
   * - S2 compute
     - context read, next context, die-queue operation and outputs formed
   * - S3 write
     - context written back, outputs registered into their FIFOs

The selector serves the sources in this fixed order, highest first:
completion post, die done, egress done, issue, data received, grant, purge
step, submit, task management. It skips a source whose head event names a
tag held in S1, S2 or S3, and a source whose head event touches the queue of
a die with an event in S1, S2 or S3, and takes the next source instead. A
skipped event keeps its place. Events of one source keep their order. There
is no bypass, so an event always reads the context written by every earlier
event of its tag. These two stall rules are the only ones, and the
cycle-level Murphi model of the pipeline holds exactly these.

When an abort and a completion event for the same tag are both waiting, the
completion goes first because of the priority. The order in which the
selector takes events is the order that decides each race below. The
testbench reads that order at the S0 register and hands the back-end events
to the reference model in it.

Each tag has at most two items in ``tag_out`` at a time (an aborted tag
waiting for DATA OUT can hold its READY TO TRANSFER and its ABORTED post)
and at most one command per die is outstanding, so a 512-entry ``tag_out``
FIFO and one port register per channel never overflow, and the pipeline
never waits on its outputs. The pipeline has five stages, because the
context word is registered once after the RAM before the rules run, and the
same-tag stall covers every stage between the selector and the write-back. Each source queue is bounded the same way (at most one
event per tag or per die outstanding), so a lower-priority event waits at
most for the events that were queued ahead of it, a few hundred cycles in
the worst case.

The ``inflight`` output counts grants taken at the tag engine's port that
have not been dropped and whose tags have not ended. The arbiter starts its
next decision only after ``grant_done``, which the front raises after the
tag engine has taken the grant, so ``inflight`` never exceeds ``window``.

Die queues
----------

Granted READs and ERASEs and PROGRAMs with their data wait on one queue per
die, a singly linked list through a 256-entry next-tag RAM with a head and a
tail per die. The die-queue logic alone writes these structures. An append
links the tag at the tail and a pop removes the head. Because a tag is on at
most one list and no list holds more than the 256 tags, no die queue can
overflow, and 129 or more commands to one die simply wait in order (DR6).
Commands for one die are issued in the order they were appended. Commands
for different dies are independent, so a busy die never blocks another.

A tag is never unlinked from the middle of a list. An aborted QUEUED tag
stays linked and is popped, without being started, when it reaches the head,
so reusing its tag number can never corrupt a list. A link-loss purge clears
all lists at once by resetting their heads and tails, and the purge walk then
ends the tags that were on them. Dies with a command outstanding stay busy
across the clear.

The worst-case delay before an aborted QUEUED tag posts ABORTED is the time
the die takes for each command ahead of it. With a window of ``W`` at most
``W - 1`` commands are ahead. With the assumed die maximums (see the
budgets) an erase takes at most 10 ms, so the bound is 127 x 10 ms + 10 ms,
about 1.28 s at the default window of 128. With programs at the typical
371.5 us each it is 127 x 371.5 us, about 47 ms. The abort's answer
(FUNCTION COMPLETE) is not delayed, only the ABORTED RESPONSE is.

Abort and purge
---------------

ABORT TASK names a queue and a tag. ABORT TASK SET names a queue and is
carried out by a purge walk that issues one purge step for each tag from 0
to 255, each applying the ABORT TASK rule to a tag open on that queue. The
front waits for ``tm_resp_valid`` before it reads its next frame, so no
submit from a later frame meets a walk, but grants and back-end events
continue during it. A walk takes 256 steps. Purge steps have low priority,
but during a link-loss walk the competing events are bounded by the open
tags (at most one post, one egress done and one die done per tag), so the
walk ends within about 1,100 core_clk cycles (14 us).

A link loss ends with ABORTED each tag that is open at ``link_down``,
except a tag already in POSTING, whose completion is written with its own
status. The outcome depends only on the tag's state at ``link_down``, not on
how far the walk has gone, because of three rules that hold while the link
is lost, from ``link_down`` until ``link_up`` has risen again and the walk
has passed every tag:

1. ``link_down`` clears all die queues at once, grants and data received
   events are dropped, and no tag is appended to a die queue, so nothing is
   linked on a cleared list. A grant or data received event that the
   selector took just before ``link_down`` and that writes back after it
   leaves its tag QUEUED on no list, and the walk ends it like any QUEUED
   tag.
2. A die done or egress done event ends its tag with ABORTED, whatever it
   reports. The front drops each DATA IN it has not yet handed to the link
   and returns ``egress_done`` for each.
3. The link-loss walk posts ABORTED for each SUBMITTED, WAIT_DATA and
   QUEUED tag it reaches, and marks each ACTIVE and EGRESS tag, so that a
   die done arriving after the relink still gives ABORTED.

The walk ends long before the relink can complete (about 68 us, because
the eye search alone sweeps all delay steps, see the link layer), so no
submit meets it. The rules apply to an event when it reaches S3, so every
event that the selector takes while ``link_up`` is low falls under them.

A PROGRAM in WAIT_DATA at ``link_down`` therefore ends exactly once, with
ABORTED posted by the walk, whether the data received event for its DATA
OUT is taken before ``link_down`` or after it, and before or after the
walk's step for the tag. The front completes a DATA OUT whose last word it
read before the loss: the page is written to the tag's buffer slot, a
frame with a good payload CRC counts in FRAMES RECEIVED, and the data
received event is sent. The
front then holds its next frame until ``expect_data`` for the tag falls,
which at the latest the walk's post of the tag does. A DATA OUT that the
loss cuts off gives no event and is not counted, and the write bursts it
had started are filled with zeros. Either way the tag is free for reuse
after its ABORTED completion has been posted, and the front has issued
every write of the old page before it reads any later frame.

.. list-table::
   :header-rows: 1

   * - State when the abort is taken
     - ABORT TASK or ABORT TASK SET
     - Link-loss walk
   * - FREE, last queue matches, ``ended`` set
     - answer ALREADY COMPLETE
     - nothing
   * - FREE otherwise, or open on another queue
     - answer NOT FOUND (ABORT TASK SET skips it)
     - nothing
   * - SUBMITTED
     - post ABORTED now, FUNCTION COMPLETE
     - post ABORTED now
   * - WAIT_DATA
     - clear ``expect_data``, post ABORTED now, FUNCTION COMPLETE
     - same, without answer
   * - QUEUED
     - mark aborted, FUNCTION COMPLETE. ABORTED when popped
     - lists already cleared, post ABORTED now
   * - ACTIVE
     - mark aborted, FUNCTION COMPLETE. ABORTED at die done
     - mark aborted. ABORTED at die done
   * - EGRESS
     - committed. Set ``answer_pending``, answer ALREADY COMPLETE after the
       tag's post
     - mark aborted. ABORTED at egress done
   * - POSTING
     - set ``answer_pending``, answer ALREADY COMPLETE after the post
     - nothing, the completion is written with its own status
   * - aborted already (any state)
     - FUNCTION COMPLETE
     - nothing more, except that a QUEUED tag is posted ABORTED by the walk
       because its list is cleared

For ABORT TASK the answer is the one in the table. For ABORT TASK SET the
answer is FUNCTION COMPLETE, given after the walk has ended and each tag of
the queue that had ``answer_pending`` set has posted. A queue with no open
tag also gets FUNCTION COMPLETE. When the answer is given, each tag of the
queue that is still open will end with ABORTED, as the interface document
requires.

A SUBMITTED tag that is aborted leaves its command in the SQ slot. When the
arbiter later fetches that slot, the grant names a tag that is FREE, or open
again for a newer command in another slot or queue, so the queue and slot
check drops it (DR5). The slot still counts as a grant in the GRANTS
register.

Started operations
~~~~~~~~~~~~~~~~~~

A purged or aborted tag whose read, program or erase has been issued to its
die keeps its context and its buffer slot until the die reports done, and
only then posts ABORTED (DR4). The die is never reset and a program or erase
is never cut short. The host may reuse the tag only after that RESPONSE, so
no data of the old command can reach the tag's next owner. An aborted
PROGRAM may or may not have been written to the array, and its ABORTED
status says nothing about the page.

Races with a completion
~~~~~~~~~~~~~~~~~~~~~~~

For a task management abort the outcome depends only on the order in which the
selector takes the abort (or purge step) and the completion's events. For a
link loss it depends only on the stage at ``link_down``. The table gives each
stage of a completion against each kind of abort. ABORT TASK SET behaves as
ABORT TASK for each tag it reaches, with the answer given once for the queue.

.. list-table::
   :header-rows: 1

   * - Stage of the completion when the abort is taken
     - ABORT TASK or ABORT TASK SET
     - Link-loss purge
   * - in SQ, not granted
     - ABORTED at once, later grant dropped
     - ABORTED at once, later grant dropped
   * - PROGRAM granted, waiting for DATA OUT
     - ABORTED at once. A later DATA OUT gets REJECT ``UNEXPECTED DATA``
     - ABORTED at once, also when its DATA OUT was read before the loss
       and its data received event comes after ``link_down``
   * - on a die queue
     - ABORTED when popped, not started
     - ABORTED at once, lists cleared
   * - die operation started
     - ABORTED after die done, no DATA IN
     - ABORTED after die done, no DATA IN
   * - READ data in DATA IN egress
     - completes with its own status, answer ALREADY COMPLETE after its
       RESPONSE
     - ABORTED at egress done. The front drops the DATA IN if it has not
       handed it to the link
   * - completion being posted
     - completes with its own status, ALREADY COMPLETE after the post
     - completes with its own status, RESPONSE resent after relink
   * - already posted
     - ALREADY COMPLETE (NOT FOUND once the tag is reused on another queue)
     - not open, nothing to do

A DATA OUT whose frame was fully received before the TASK MANAGEMENT frame
is always taken before the abort, because the front hands events over in
frame order. The data received event then links the tag on its die queue
and the abort finds it QUEUED.

In each case the tag ends exactly once, either with its completion or with
ABORTED, and never both. The message-level Murphi model checks this at the
smallest size at which requests collide, and the pipeline model checks it
cycle by cycle with the stall rules above.
