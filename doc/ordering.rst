Ordering
--------

This section gives, for each resource where two requests can meet, which
one takes effect first and what each sees, or states that the order is free.
Frames from the host take effect in sequence-number order. Internal events
for one tag take effect in the order the tag engine's selector takes them,
and when an abort and a completion event for one tag arrive together the
completion goes first. Where an outcome below depends on a step that the
module's ports do not show, what a checker at the ports must accept is given
in section Races at the ports of the host link interface.

One tag
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two COMMANDs with the same TAG, on one queue or on two
     - frame order. The first opens the tag, the second is refused with
       REJECT ``TAG OPEN`` and its slot is void
   * - COMMAND and a TASK MANAGEMENT frame for its tag
     - frame order. An abort before the COMMAND answers NOT FOUND or
       ALREADY COMPLETE for the tag's previous command
   * - ABORT TASK, ABORT TASK SET or link loss against the tag's completion
     - the abort wins when the selector takes it before the tag's die done
       event. Once die done is taken for an unmarked tag, the completion
       wins, except that link loss still ends with ABORTED a READ whose
       data is still going out (EGRESS). A tag already posting its
       completion keeps its own status. Each stage is listed in the tag
       engine part
   * - grant of the tag's SQ slot and an abort of the tag
     - either order gives ABORTED. An abort first leaves the grant to be
       dropped
   * - DATA OUT and an abort of the tag
     - frame order. A DATA OUT after the abort is refused with REJECT
       ``UNEXPECTED DATA``
   * - DATA OUT and a link loss
     - the outcome depends only on the tag's state at ``link_down``. A
       PROGRAM still waiting for its page then ends exactly once with
       ABORTED, whether the tag engine takes the DATA OUT's data received
       event before ``link_down`` or after it, and the tag is never linked
       on a cleared die queue
   * - two aborts of one tag
     - frame order. The second answers FUNCTION COMPLETE while the tag is
       still open and ALREADY COMPLETE once it has ended
   * - ABORTED RESPONSE and the TASK MANAGEMENT RESPONSE with FUNCTION
       COMPLETE
     - order free. The host matches the answer by its host reference
   * - the tag's RESPONSE and a TASK MANAGEMENT RESPONSE with ALREADY
       COMPLETE
     - the RESPONSE is sent first
   * - frames of one tag (READY TO TRANSFER, DATA IN, RESPONSE)
     - in the order the tag engine issues them. DATA IN and READY TO
       TRANSFER always precede the tag's RESPONSE, and no frame for the tag
       follows its RESPONSE
   * - a tag's RESPONSE and the host's reuse of the tag
     - the host reuses a tag only after its RESPONSE, so each event of the
       new command follows the old command's end

One SQ slot
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - COMMAND storing into the slot and a DOORBELL covering it
     - frame order. Covered before written voids the slot with REJECT
       ``UNWRITTEN SLOT``, and the COMMAND then goes to the next slot
   * - COMMAND storing and the arbiter's fetch
     - cannot meet. SQ write never reaches a slot between SQ head and SQ
       tail, because a COMMAND that would is refused with ``SQ FULL``
   * - fetch of a void slot
     - the front steps over it without a grant. It never reaches the tag
       engine
   * - fetch of a slot whose tag was aborted or reused
     - the grant is dropped by the queue and slot check

One CQ slot
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - completion post and a DOORBELL moving CQ head
     - the CQ head check uses CQ tail as it is when the DOORBELL is taken.
       A post never needs a free slot, because each open tag reserved one
   * - posts of two tags of one queue
     - ``tag_out`` order, which is the tag engine's order of deciding them.
       Order between tags is otherwise free
   * - resend after relink and new posts
     - QUEUE STATE first, then the resend, then completions posted after
       the snapshot

One die
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two commands for one die
     - issued in the order they joined the die queue, which is grant order
       for READ and ERASE and DATA OUT order for PROGRAM. The order between
       commands, even for one page, is otherwise free. A host that reads back a
       page it programmed waits for the PROGRAM's RESPONSE first
   * - commands for different dies
     - order free
   * - a started operation and an abort or purge
     - the operation finishes on the die. The tag posts ABORTED after it

One buffer slot
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - DATA OUT writing the slot and the mover reading it
     - the data received event is sent after the last write burst's
       ``wr_ack``, so the mover reads the whole page
   * - mover writing a read page and the egress reading it
     - die done is reported after the mover's last ``wr_ack``, so the egress
       reads the whole page
   * - a replayed DATA OUT and the first copy
     - the replay writes the same words to the same slot
   * - a DATA OUT for a tag not expecting data and the slot's owner
     - the refused payload is never written
   * - a DATA OUT completed across a link loss and the tag's next owner
     - cannot meet. The front issues every write of the page before it
       reads a later frame, and the next owner's frames come after the
       relink
   * - an old command's late transfer and the tag's next owner
     - cannot meet. A tag with a started die or mover operation keeps its
       slot until the operation is done
   * - bursts of different slots
     - order free

One register
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two accesses to one register
     - frame order. Each REGISTER RESPONSE returns the value after its own
       access
   * - a write to a counter or read-only register and hardware updates
     - the write is denied and changes nothing
   * - a host clear and a hardware set of one RESET EVENTS bit in one cycle
     - the set wins
   * - a WEIGHT write and an arbiter decision in flight
     - the decision in flight is unaffected. The new weight is loaded at the
       next reload
   * - a WINDOW write below ``inflight``
     - no grant until ``inflight`` drops below it. No tag is cancelled
   * - a flash register write and a running flash operation
     - FLASH COMMAND is ignored while busy, as the register map says. A
       FLASH DATA write while busy is denied and changes nothing
   * - a flash register access and the boot check
     - denied while the boot check runs
