Test plan
=========

Each test below runs in the top-level testbench at the pins unless it names
another bench, against the reference model, the far-end link model, the NAND
die model and the SDRAM model. Each test passes only when its own criterion
holds and, in addition, the common checks hold throughout.

Common checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - scoreboard
     - a frame differs from the reference model's prediction, or a tag's
       frames come in another order
   * - link monitor
     - a sequence number, header CRC or payload CRC is wrong in either
       direction
   * - one end per tag
     - a tag ends twice, or an open tag never ends before the test's end
   * - window
     - ``inflight`` exceeds ``window``
   * - die safety (die model)
     - a die receives a command while busy, or is reset while it programs
       or erases
   * - reset port rule (assertion at each port)
     - a transfer happens on a port while the logic behind it is in reset
   * - final check
     - the reference model still expects a frame at the end

Directed tests
--------------

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``reset_rx_alone``, ``reset_tx_alone``
     - a reset of one link domain, in mid-traffic with a DATA OUT and a
       DATA IN half sent, becomes the link-loss sequence
     - link goes down in all three link domains, every open tag ends with
       ABORTED (started operations after die done), relink, QUEUE STATE,
       resend and traffic continue against the model
   * - ``reset_core_alone``
     - a core_clk reset in mid-traffic with programs, reads and erases on
       dies
     - link goes down and relinks, QUEUE STATE is all zeros, RESET EVENTS
       bit 0 is set, no done event of a pre-reset tag reaches the tag
       engine's state, confirmed programs and erases finish on the dies,
       new commands reusing the same tags complete
   * - ``reset_nand_alone``
     - a nand_clk reset with a program, an erase and a read on dies and
       commands queued
     - each tag whose command the back end had taken ends with PROGRAM
       FAIL, ERASE FAIL or READ FAIL after its die is ready (ABORTED if it
       was aborted), queued tags complete normally, ``die_cmd`` is not ready
       during the reset
   * - ``reset_sdram_alone``
     - an sdram_clk reset with pages in the buffer and bursts in flight
     - unconfirmed programs end with DATA INTEGRITY ERROR, reads with pages
       in the buffer send DATA IN and end with DATA INTEGRITY ERROR, ports
       are not ready until the poison fill ends (at most 1.2 ms), later
       commands succeed
   * - ``reset_board_read``
     - a board reset while a die sends a page
     - the first frame after link up is answered, QUEUE STATE is all
       zeros, RESET EVENTS bit 0 is set, traffic continues
   * - ``reset_first_cycle``, once per domain (rx, tx, core, nand, sdram)
     - a transfer offered on each port of the domain and on each crossing
       into it in the first cycle after its reset ends
     - each transfer is either taken and carried out correctly or held off
       with ready low, never lost, duplicated or half taken

Link
~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``clock_stop_mid_frame``
     - the host's forwarded clock stops 2,048 bytes into a DATA OUT with
       reads, programs and erases in flight, then returns (DR2, DR3)
     - link down within 1.1 us, the module's forwarded clock stops for
       4 us, purge as the tag engine part states, the first frame is
       accepted within 2 ms of the clock's return (the figure is reported,
       about 68 us expected), QUEUE STATE comes first and the resend is
       identical to the first RESPONSEs
   * - ``clock_glitch_short``
     - a stop of 0.5 us
     - no link-down, or a complete link-loss sequence, never a partial one.
       Replays recover each damaged frame
   * - ``linkloss_read_in_egress``
     - link loss while a DATA IN is half sent
     - the READ ends with ABORTED, the dropped DATA IN gets its
       ``egress_done``
   * - ``linkloss_data_race``
     - link_down placed on each cycle around the data received event of a
       DATA OUT whose tag waits for its data
     - the tag ends once with ABORTED, no die list is linked while the link
       is down, and the tag is then reused on its die
   * - ``relink_old_completion``
     - the host receives tag 9's RESPONSE, reuses tag 9 on the same queue
       before moving CQ head, then the link is lost
     - the resent RESPONSE carries the old CQ POINTER, the new command's
       RESPONSE another one, and the host model following the host
       obligations completes each command once
   * - ``relink_ignore_queue_state``
     - a host that keeps stale pointers after relink
     - its DOORBELLs are refused with BAD POINTER or void unwritten slots
       with UNWRITTEN SLOT, no void slot is granted, each accepted command
       ends once
   * - ``link_replay``
     - payload CRC errors, corrupted headers, a false frame start inside a
       payload, NAKs and the 50 us replay timer
     - each frame takes effect once and in order
   * - ``retry_buffer_full``
     - the host withholds ACKs
     - the module stops sending at 16 KiB outstanding and loses nothing
   * - ``receive_full_nak``
     - the front stops reading while the host sends DATA OUTs
     - the module sends NAK with reason ``0x03`` and the replays succeed
   * - ``nak_ack_race``
     - a NOP, then a COMMAND with a damaged CRC word whose end is swept in
       20 ns steps across the choice of the NOP's ACK, with the host's clock
       100 to 300 ppm off
     - every damaged COMMAND draws a NAK with the NOP's ACKSEQ within 2 us
       of its end and ends after the replay, at least one point per clock
       offset falls in the cycle the ACK is chosen, and NAKS SENT equals
       the NAKs the host received
   * - NAK for room as an ACK is chosen (link bench, ``test-link-nak-room``)
     - the front stops reading, and the ninth frame is refused for room at
       swept offsets around the choice of the ACK of the first eight
     - every refusal draws NAK ``0x03`` with the eighth frame's ACKSEQ
       within 2 us, at least three trials fall in the choosing cycle, and
       NAKS SENT rises by the NAKs the host received
   * - ``linkloss_egress_queue``
     - two stops of the host's clock (1.1 to 3 us), each with 20 or more
       DATA INs waiting in the egress, over up to 128 READs and PROGRAMs
     - no DATA IN or READY TO TRANSFER of a tag open at the loss leaves
       after it, every such DATA IN has its ``egress_done`` before QUEUE
       STATE, and each such tag ends ABORTED
   * - ``linkloss_doorbell_taken``
     - a DOORBELL acknowledged and read by the front just before
       ``link_down``
     - QUEUE STATE shows its CQ head, because a frame the front had taken
       before the loss takes effect
   * - link relink glitch (link bench, ``test-link-relink-glitch``)
     - after a relink, once the module sends READY, the host's clock stops
       for 1.2, 1.55 or 1.9 us, held low or high, at eight points 20 ns
       apart, with a host that follows the training rule exactly
     - the module sends no other word after a READY block before it has
       left training by the rule, and the link is up and takes a frame
       within 2 ms of the clock's return
   * - link clock controls (``test-ddr-resets``, ``test-ddr-resets-top``)
     - the synthesized link layer and the whole design
     - every RST pin of the CLKDIVF, IDDRX2F and ODDRX2F cells and every
       ECLKSYNCB STOP pin is driven by a flop output through nets alone

Tags, aborts and races
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``abort_sweep``
     - ABORT TASK, ABORT TASK SET and link loss, each against a completion
       in each stage (in SQ, waiting for DATA OUT, on a die queue, die
       operation started in tR, tPROG, tBERS and mover transfer, DATA IN
       egress, being posted, already posted), each swept over cycle offsets
       around the completion's events
     - each outcome and answer matches the tables of the tag engine part
       and the reference model frame for frame
   * - ``abort_same_cycle``
     - an abort and a die done for one tag reach the selector together
     - the completion wins
   * - ``abort_queued_reuse``
     - a tag queued behind a long program is aborted, then its number is
       reused at once after its RESPONSE, on the same die and on another
     - ABORTED comes only after the die-queue pop, the next-tag RAM stays
       consistent (assertion), every later command on that die completes
       in order
   * - ``abort_read_reuse``
     - a READ aborted in tR and another in its mover transfer, each tag
       reused at once for another READ (DR4)
     - each new READ's DATA IN carries its own page, the old page is never
       sent
   * - ``abort_egress``
     - ABORT TASK while the tag's DATA IN is leaving
     - the READ ends with its own status, ALREADY COMPLETE follows its
       RESPONSE
   * - ``abort_task_set_walk``
     - ABORT TASK SET with the queue's tags in each state while grants and
       die events continue
     - FUNCTION COMPLETE after the walk and after committed tags posted,
       every other tag of the queue ends with ABORTED
   * - ``tag_open_reject``
     - a COMMAND naming an open tag
     - REJECT ``TAG OPEN``, the slot is void and never granted
   * - ``abort_nand_startup``, ``linkloss_nand_startup``
     - four READs and four ERASEs of programmed blocks sent 20 to 60 us
       after a nand_clk DOMAIN RESET, then an ABORT TASK for each, or a
       stop of the host's clock of 1.1 to 3 us
     - no die shows ``00h``-``30h`` or ``60h``-``D0h`` of an aborted or
       cut command after the abort's answer or ``link_down``, each ends
       ABORTED, and every page of the aborted ERASEs' blocks reads back
       unchanged once the channels run
   * - ``abort_power_up_startup``
     - the same commands sent and aborted during the first start-up after
       power-up
     - no die command for them, and later READs of the rows end ERASED

Queues and arbiter
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``refusal_then_doorbell``
     - a COMMAND refused with CQ FULL, then a DOORBELL covering its slot,
       with a stale command of the previous lap in the slot (DR5)
     - the slot is void, no grant reaches the tag engine, no CQ entry
   * - ``doorbell_unwritten_slot``
     - a DOORBELL over slots never written since their fetch (DR5)
     - one REJECT ``UNWRITTEN SLOT`` per slot, the slots are void and never
       granted
   * - ``unexpected_data``
     - DATA OUT for a tag not expecting data, and for the right tag on the
       wrong queue
     - REJECT ``UNEXPECTED DATA``, the buffer slot is unchanged
   * - ``weight_zero_alone``
     - one backlogged queue, weight 0 (DR9)
     - each command is granted and completes
   * - ``weight_zero_among``
     - a weight-0 queue among queues of weight 255
     - the weight-0 queue gets exactly one grant per round
   * - ``share_bound``
     - queue 0 at weight 255 against seven queues at weight 0, window 128
       (DR7)
     - queue 0's share is within 5% of 31 / 128, the others share the rest
       equally within 5%
   * - ``window_limit``
     - windows of 1, 2, 128 and 256, and a window write below ``inflight``
     - ``inflight`` never exceeds the window, no tag is cancelled
   * - ``programs_one_die_129``
     - 129 programs to one die at windows 128 and 256 (DR6)
     - all end with SUCCESS in append order, nothing overflows

Back end
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``erased_page_read``
     - a READ of an erased page, of a page programmed with 4,096 bytes of
       ``0xFF``, and of a page with ``0xFF`` data and a damaged CRC
     - ERASED with no DATA IN and DATA CRC ``0x25C1FE13``, then SUCCESS
       with DATA IN, then DATA IN with DATA INTEGRITY ERROR
   * - ``crc_fault_program``
     - a buffer word corrupted between DATA OUT and the mover
     - DATA INTEGRITY ERROR, the die never receives the confirm command
   * - ``crc_fault_read``
     - a stored page whose data no longer matches its CRC
     - DATA IN, then DATA INTEGRITY ERROR
   * - ``invalid_command``
     - an unknown opcode and a TARGET with bit 7 set
     - INVALID COMMAND at grant, no die command
   * - read training sweep (back-end bench, ``test-nand-sweep-*``,
       ``release-nand-sweep``)
     - channel 0 trained once for each tDQSRE from 0 to 25 ns, the four dies
       alike or 0 to 0.3 ns apart, without or with a DQ skew of
       400 - 50b ps on bit b, on a parameter page laid out as a real part's
     - training succeeds and a stored page reads back on every die with
       SUCCESS, its CRC and every byte

Field update (register block bench)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Passes when
   * - ``flash_guard``
     - PROGRAM and ERASE below ``0x400000`` and PROGRAM to the CONFIRMED
       page
     - refused, no instruction on the SPI pins, guard bit set
   * - ``flash_guard_alias``, ``flash_guard_alias_update``
     - PROGRAM and ERASE at the aliases of the golden region and of the
       CONFIRMED page with address bit 23 set, in each image
     - refused with the guard bit alone, no instruction, no golden byte or
       CONFIRMED changed
   * - ``confirm_erased_record``
     - BOOT CONFIRM written after the next update has erased the boot
       record, then a new record programmed
     - CONFIRMED of the new record reads erased
   * - ``confirm_refused_cases``
     - BOOT CONFIRM after the record sector is erased, after a new record is
       written, with another valid record still marked tried, with TRIED
       erased under the same record, and after a start on an invalid record
     - each is answered ``0x00`` with no write instruction, CONFIRMED
       unchanged, BOOT STATUS bit 10 set and bit 9 clear; the record marked
       tried again confirms and clears bit 10, the watchdog still runs out
       after a refusal, and a board reset clears bit 10
   * - ``update_sequence``
     - the update sequence on the flash model, then the boot check
     - TRIED is programmed, ``cfg_reload_n`` pulses for 1 ms
   * - ``update_unconfirmed_fallback``
     - an update image never confirmed (watchdog shortened by a parameter
       in simulation only)
     - the watchdog pulses ``cfg_reload_n``, the golden boot check then and
       at the next power-up stays in the golden image with status 2
   * - ``update_corrupt``
     - a record whose IMAGE CRC does not match the region
     - the golden image stays, status 1
   * - ``boot_record_power_loss``
     - TRIED and CONFIRMED each left partly programmed
     - the golden image stays

Long runs
---------

Long runs are release targets, made from a clean checkout in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Set-up
     - Passes when
   * - ``long_share``
     - 32 queues, weight of queue ``q`` is ``2^(q mod 4) - 1`` (shares of
       1/120 to 8/120, largest share times window 8.5), window 128 and full,
       queues of weight 0, 1, 3 and 7 keeping 3, 5, 9 and 15 tags busy (256
       in all) with ERASEs, each sent to the least loaded of two dies of
       each channel, die model at the short build's 40 us tBERS, 10,000
       grants warm-up, then 100,000 grants
     - each queue's share is within 5% of its weight share as defined in
       the arbiter part, each queue was backlogged at each decision, and
       every ERASE ends with SUCCESS
   * - ``long_throughput_read``
     - 128 commands outstanding across 32 queues, all reads, random dies,
       50 ms simulated after warm-up
     - at least 340 MB/s of payload over the interval
   * - ``long_throughput_mix``
     - as above, 70% reads and 30% programs
     - at least 340 MB/s
   * - ``long_throughput_program``
     - as above, all programs, die model at 350 us tPROG
     - the figure is reported against the 284 MB/s estimate of the budgets.
       It is expected to miss 340 MB/s and is listed as a known miss
   * - ``long_soak``
     - random traffic with aborts, link losses, short frames, stalls and
       each domain reset
     - the common checks hold for 10 ms simulated

The share run keeps its queues full with ERASEs because the arbiter never
sees a command's opcode, so the share does not depend on it, while the run
time does. With READs of erased pages the four movers held the design to
about 250 grants per millisecond and the run would have taken six to nine
hours.

At window 128 each queue holds on average its share of the window in
granted commands (1.07 to 8.53), plus the commands on their way back, plus
the commands a weight-7 queue is granted in a burst at a round's end. A
queue keeps its backlog only while it has one more tag than the most it
ever has out, and the 256 tags leave one spare for the two larger weights.
The latency spread decides it. On 32 dies with four commands each a
command's grant-to-end time ranged from a quarter to 1.7 times its mean, and
the full run on 3043b16 lost the backlog of weight-7 queues at 505 of
4,360,813 decisions with every share within 0.08%. Two dies of each channel,
with eight commands each, and each ERASE sent to the die with the fewest of
the run's commands open keep the spread to about half the mean. The
derivation and the trials are in the run record *Share run at window 128
and the soak*.

Over ``n`` grants a queue's count differs from ``n x s_q`` by at most
``w_q + 1`` grants at each end of the interval, so the error is at most
``2S / n`` of its expected count for every weight, with ``S = 120`` grants a
round. The 100,000 grants of the interval bound it at 0.24%, a twentieth of
the 5% allowed, so the measurement finds faults of the arbiter and not its
granularity.

Two more release targets complete the list of release checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Set-up
     - Passes when
   * - ``release-coverage``
     - the short top-level build with line coverage running every short and
       long test (the throughput runs cut to 2 ms after 2 ms of warm-up, the
       share run to 5,000 grants after 1,000), merged with every unit bench
       built with line coverage; the runs of listed known misses are left
       out
     - every run passes, and each unit of the size table and the whole of
       ``rtl/`` reach 90% of their lines after the exclusions list, whose
       every entry names unreached points and gives its reason
   * - ``release-top-netlist-smoke``
     - ``smoke`` on the netlist that synthesis hands to place and route,
       written from its JSON, with the yosys ECP5 logic cell models and the
       I/O and clock primitives of ``sim/cells``
     - ``smoke`` passes

Line coverage comes from the short build, where every test runs at the die
timing it was written for. The long tests run cut, because the lines they
reach are reached early and the rest repeats them. Their own pass criteria
still apply. Over 1 ms after 0.5 ms of warm-up the 70/30 mix measured
327.7 MB/s and failed, so the throughput runs keep 2 ms of warm-up.
Coverage costs about 7% of run time (``smoke`` took 65 s with it and 61 s
without).

On the netlist the tag engine's ready signals and the front's read strobe
are absorbed into LUTs, so the reference model gets no events there and is
turned off. ``smoke`` then rests on its own checks (the ID register, eight
bytes of the configuration flash read back through the flash registers,
the PROGRAM and READ statuses and the page read back), the link monitor,
the host model's completion rules and the die and SDRAM models.

Protocol models
---------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
   * - message-level link replay and tag lifecycle
     - two tags on two queues and two dies, a sequence space of 4, one
       link loss
     - one end per tag, no stale data to a reused tag, frames in order, no
       deadlock
   * - cycle-level tag pipeline
     - two tags and two dies, the four stages, the selector and its two
       stall rules
     - the same properties, cycle by cycle

Each counterexample a model finds becomes a directed test named after it.

Status
------

The results below come from one run of every CI target with
``scripts/run_tests.py`` on a clean checkout of commit 35201bd in an empty
build folder (``.ci/run``), in which 104 of 108 targets passed and the four
listed known misses failed, in 31 min 24 s beside the fault gate and the
link's out-of-context runs, and
from the release runs that
each row names. A row that names an earlier commit was not run again
outside that CI run. The top-level tests ran with ``TOP_SEED`` 1 and the short build's
die timing (tR 5 us, tPROG 20 us, tBERS 40 us), the throughput and relink runs
with the die model's assumed 35 us, 350 us and 1.5 ms. Every top-level test
applies the common checks, the reset port rule included. A target listed in
``tests/known_misses.txt`` fails and is reported with its reason. Each run
record named below keeps the figures, run times and what failed on the way.

Where a unit bench also carries a case, the bench test is named by its title
or ``+test`` name. A unit bench checks its unit against its own stand-ins for
the neighbouring units, so it covers the unit's part of the case only.

.. list-table:: Directed tests
   :header-rows: 1

   * - Test
     - Target
     - Result
   * - ``reset_rx_alone``, ``reset_tx_alone``
     - ``test-top-reset_rx_alone``, ``test-top-reset_tx_alone``
     - pass in the CI run of 35201bd; on 543265b and 3002045 link_down 54 ns after the reset, relink 85 us
       after it, every open tag ABORTED or lost with its COMMAND; the first
       cycle after the domain's release is logged only, because the
       link-loss sequence holds the whole link layer until the relink
   * - ``reset_core_alone``
     - ``test-top-reset_core_alone``, and the core_clk resets of the tag
       engine, front, SDRAM, register and back-end benches
     - passes: relink 88.1 us after the reset, STALE EVENTS 0, no done
       event of a pre-reset tag reaches the tag engine (8939cea); before it a
       done event handed on at the reset reached the tag engine for a freed
       tag (run record *Resets of one domain alone at the pins*)
   * - ``reset_nand_alone``
     - ``release-top-reset-nand-alone``, "nand reset" of the back-end bench
     - passes on the short build of 75e3659 and on d9fd2c4 with the
       ``die_cmd`` rule bound: 4 PROGRAM FAIL, 3 ERASE FAIL and 4 READ FAIL
       for the 11 commands the back end held, 29 queued commands end
       normally
   * - nand_clk reset at the die command ports
     - "close" of the tag engine bench (``test-tag-engine``),
       ``test-tag-engine-close-planted``
     - passes on 7f1b5c4 and 7f4bd7d: 210 trials of ``die_cmd_close`` from
       26 cycles before to 8 after the take of an issue offer, then 120
       resets under traffic (1,015 commands lost, 376 tags queued at a
       close). No port shows a command while its channel is not ready, none
       is written more than 6 cycles after the close, and every tag ends
       once. The planted run ties the close low and fails first on a command
       shown while its channel is not ready
   * - ``reset_sdram_alone``
     - ``release-top-reset-sdram-alone``, ``reset_sdram`` of the SDRAM bench
     - passes on the short build of 75e3659 with seeds 1, 2 and 3, after the
       bench's per-port request queues were mended (88ed719); on the RTL of
       c11b0de 8 DATA INTEGRITY ERROR, 7 of them READs with their DATA IN,
       ports open again 1,111 us after the reset
   * - ``reset_board_read``
     - ``release-top-reset-board-read``
     - passes on the RTL of c11b0de. The three release runs of this
       part ran from a build of the bench with the other areas' tests left
       out
   * - ``reset_first_cycle``
     - the five domain tests above, and the first-cycle accesses of the
       front, tag engine, SDRAM, register and back-end benches
     - the requests of ports 0, 3 and 5 after the sdram_clk reset were held
       off and then carried out once; after 43d8440 and 8939cea nothing can
       wait at a nand_clk or core_clk port in the first cycle, so those
       first cycles are logged, as rx_clk's and tx_clk's are
   * - reset port rule
     - ``tb/top/reset_port_rule.sv`` in every RTL build of the top-level
       bench, ``test-top-reset-port-planted``
     - 116 handshakes watched in every top-level test; the planted transfer
       during the board reset fails the run as it must (run record *Resets
       of one domain alone at the pins*)
   * - ``clock_stop_mid_frame``
     - ``release-top-relink``, the link bench, ``test-top-link-pins``
     - passes on 5aef76a: link down 1.04 us after the stop, first frame
       accepted 84.6 us after the clock returned (top-level long runs
       record)
   * - ``clock_glitch_short``
     - ``test-top-clock_glitch_short``, ``test-top-clock_glitch_short_high``
     - ``clock_glitch_short`` passes: stops of 0.5 us from the clock low
       at headers, in payloads and between frames give no link-down and the
       damaged frames are replayed, and stops about the 1 us limit give no
       link-down or the whole sequence. ``clock_glitch_short_high`` fails,
       a listed known miss: a stop from the clock high slips every lane by a
       bit, and the test wants a frame within 150 us where the alignment
       watch takes the link down after 500 us
   * - ``linkloss_read_in_egress``
     - ``test-top-linkloss_read_in_egress`` and its planted run
     - passes; the planted run fails on its own check (run record
       *Link-loss and relink tests at the pins*)
   * - ``linkloss_data_race``
     - ``test-top-linkloss_data_race``, ``release-top-linkloss-data-race-sweep``,
       "data event around link_down" of the tag engine bench and
       ``test-tag-engine-race-planted``
     - passes: link_down placed from 4 cycles before to 4 after the data
       received event at the pins, every PROGRAM ends once with ABORTED, no
       die list linked while the link is down, the tag then reused on its
       die; in the tag engine bench the event is taken from 14 cycles before
       to 17 after link_down in 62 trials
   * - ``relink_old_completion``
     - ``test-top-relink_old_completion`` and its planted run
     - passes
   * - ``relink_ignore_queue_state``
     - ``test-top-relink_ignore_queue_state`` and its planted run
     - passes
   * - ``link_replay``
     - ``test-top-frames``, the link bench, ``test-top-link-pins``
     - passes
   * - ``retry_buffer_full``
     - ``test-top-retry_buffer_full``, ``test-top-queues-planted-retry``
     - passes: at most 12,400 unacknowledged bytes at the pins, the module
       stalls with a 4,120-byte DATA IN waiting, every page read back after
       the ACKs resume (run record *Queue, window, arbiter and back-end tests
       at the pins*)
   * - ``receive_full_nak``
     - "full receive buffer" of the link bench
     - passes in ``test-link``
   * - ``nak_ack_race``
     - ``test-top-nak_ack_race``, ``test-top-nak-ack-race-planted``, fault
       rows 11 and 12
     - passes on f71a705: 227 points, 6 in the choosing cycle, NAKS SENT
       227 against 227 NAKs at the host; on ab72311 the 5 points in the
       choosing cycle drew no NAK and NAKS SENT read 217 against 212. The
       planted run fails on its coverage check (run record *NAK requested
       in the cycle an ACK is chosen*)
   * - NAK for room as an ACK is chosen
     - ``test-link-nak-room``, ``test-link-nak-room-planted``
     - passes on f71a705: 32 trials, 3 in the choosing cycle, NAKS SENT
       equal to the host's NAKs; on ab72311 the 3 choosing-cycle trials drew
       no NAK. Fault rows 11 and 12 are caught by it
   * - ``abort_sweep``
     - ``test-top-abort_sweep_task``, ``test-top-abort_sweep_set``,
       ``test-top-abort-sweep-planted``, ``release-top-abort-sweep-long``,
       and the tag engine bench's sweeps
     - passes: ABORT TASK and ABORT TASK SET each meet every stage the tag
       engine part names, counted per stage at the selector, each outcome
       checked against the stage's row and every aborted tag reused at once;
       the planted run without tBERS fails naming it; the long run passes in
       114 trials on 4dd695f (run record *Abort sweep at the pins*). Link
       loss against each stage is not swept at the pins
   * - ``abort_same_cycle``
     - the abort sweep, "abort and die done together" of the tag engine bench
     - passes; at the pins one abort and die done reached the selector
       together and the die done was taken first
   * - ``abort_queued_reuse``
     - ``test-top-murphi_queued_abort``, the abort sweep, the tag engine bench
     - passes
   * - ``abort_read_reuse``
     - the abort sweep, ``test-top-abort``
     - passes, every reused READ's DATA IN carrying its own page
   * - ``abort_egress``
     - the abort sweep, the tag engine bench
     - passes
   * - ``abort_task_set_walk``
     - ``test-top-abort_sweep_set``, ``test-top-abort``
     - passes
   * - ``tag_open_reject``, ``refusal_then_doorbell``,
       ``doorbell_unwritten_slot``
     - the front and tag engine benches, ``test-top-relink_ignore_queue_state``
     - pass; not run at the pins outside a relink
   * - ``unexpected_data``
     - the front bench, the abort sweep
     - passes
   * - ``weight_zero_alone``
     - "weight 0 alone" of the arbiter bench
     - passes in ``test-arbiter``
   * - ``weight_zero_among``
     - ``test-top-weight_zero_among``, ``test-top-queues-planted-round``
     - passes: three rounds of 513 grants, one grant per round for the
       weight-0 queue, every queue backlogged at every decision
   * - ``share_bound``
     - ``release-top-share-bound``
     - fails: queue 0 at 22.86%, 5.62% below 31/128, the other seven equal
       within 0.01%, over 100,017 grants after 10,000 on 4fced8c
   * - ``window_limit``
     - ``test-top-window_limit``
     - passes at windows of 1 and 2 and a write from 48 in flight down to 4;
       windows of 128 and 256 are not run under traffic
   * - ``programs_one_die_129``
     - "129 programs to one die" of the tag engine bench
     - passes, without the window
   * - ``erased_page_read``
     - ``test-top-erased_page_read``
     - passes: ERASED with no DATA IN and DATA CRC ``0x25C1FE13``, SUCCESS
       for the all-``0xFF`` page, DATA INTEGRITY ERROR with DATA IN for a
       damaged stored CRC; every top-level log counts its erased-page reads
   * - ``crc_fault_program``
     - ``test-top-crc_fault_program``
     - passes: DATA INTEGRITY ERROR, no confirm to the die, the row still
       reads ERASED
   * - ``crc_fault_read``
     - ``test-top-crc_fault_read``
     - passes
   * - ``invalid_command``
     - "invalid command" of the tag engine bench, ``test-top-weight_zero_among``
     - passes
   * - ``flash_guard``, ``update_sequence``, ``update_unconfirmed_fallback``,
       ``update_corrupt``, ``boot_record_power_loss``
     - the register bench
     - pass in ``test-registers``, the watchdog shortened to 40,000 cycles
   * - ``flash_guard_alias``, ``flash_guard_alias_update``,
       ``confirm_erased_record``, ``confirm_refused_cases``
     - the register bench, the update-image smoke run
     - pass in ``test-registers`` and ``test-registers-smoke``; before
       7ccac21 and 7eb2f31 a PROGRAM at ``0x800000`` reached the flash and
       CONFIRMED of a new record read zero; the planted runs fail
   * - ``abort_nand_startup``, ``linkloss_nand_startup``,
       ``abort_power_up_startup``
     - ``test-top-abort_nand_startup``, ``test-top-linkloss_nand_startup``,
       ``test-top-abort_power_up_startup`` and their planted runs
     - pass; before 43d8440 every aborted or cut command reached its die
       0.93 to 1.17 ms later (run record *Link-loss and relink tests at the
       pins*)
   * - ``reset_nand_issue_race``
     - ``test-top-reset_nand_issue_race`` and its planted run
     - passes on 7f4bd7d (6,535.8 us simulated). The nand_clk DOMAIN RESET
       request is forced 2 and 1 cycles before, in and 2 cycles after the
       take of an issue offer under READs and ERASEs, and the 30 to 32 tags
       then open are aborted. The offer at -2 is withdrawn, the others reach
       their port 3 to 6 cycles after the request and are taken there at
       once, every tag answered FUNCTION COMPLETE ends ABORTED and no
       aborted command reaches its die. The planted run (``die_cmd_close``
       held low, the reset a cycle after the request) fails in its first
       trial on the ``die_cmd`` rule and on an aborted ERASE that reaches
       its die 1.17 ms after its abort was answered
   * - ``linkloss_egress_queue``, ``linkloss_doorbell_taken``
     - ``test-top-linkloss_egress_queue``, ``test-top-linkloss_doorbell_taken``
       and their planted runs
     - pass; before 3ce6df9 40 DATA IN and READY TO TRANSFER frames left
       after the two relinks and the taken DOORBELL was lost
   * - link relink glitch, link clock controls
     - ``test-link-relink-glitch``, ``test-ddr-resets``,
       ``test-ddr-resets-top`` and their planted runs
     - pass; before 1106aee 12 of 48 trials failed, before 4a75c7a all 21
       clock control pins were driven from LUTs
   * - read training sweep
     - ``test-nand-sweep-alike``, ``-skew``, ``-apart``, ``-apart-skew``,
       ``test-nand-sweep-planted``
     - pass at 89 points; before 5b1b838 the skewed and apart sets failed
       near 1.1, 6.1, 11.1, 16.1 and 21.1 ns; ``release-nand-sweep`` was run
       only before the mend (run record *Read training over the tDQSRE
       range*)
   * - protocol-model counterexamples
     - ``test-tag-engine-murphi_*`` (five cycle-model cases at the tag
       engine's ports), ``test-top-murphi_*`` (seven message-level cases at
       the pins), each case file read line by line, and two planted runs
     - nine pass; ``murphi_pipe_append_while_lost``,
       ``murphi_queued_abort_set`` and ``murphi_sq_head_after_abort`` fail on
       premises of their cases and are listed known misses (run record
       *Protocol-model counterexamples replayed on the design*)

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Result
   * - ``long_share``
     - passes on 1f5c47a: 100,016 grants after 10,000 of warm-up, every
       share within 0.06% of its target, every queue backlogged at every one
       of 9,371,755 decisions, 127.34 in flight on average and 128 for 86.8%
       of the interval, in 129.4 minutes; on 32 dies (3043b16) the backlog
       was lost at 505 decisions
   * - ``long_throughput_read``
     - passes: 377.7 MB/s of payload over 50 ms at 128 in flight on
       7f1b5c4, d9fd2c4 and f71a705, as on 5aef76a, 3bc8836 and 2601e0e
   * - ``long_throughput_mix``
     - passes: 451.4 MB/s on 7f1b5c4, d9fd2c4 and f71a705 (449.8 on 5aef76a)
   * - ``long_throughput_program``
     - 314.2 MB/s on 7f1b5c4, d9fd2c4 and f71a705 (316.9 on 5aef76a), against the
       budgets' estimate of 284 MB/s and below 340 MB/s, as expected
   * - ``relink``
     - passes on 7f1b5c4, d9fd2c4 and f71a705: first frame 84.6 us after the clock
       returned
   * - ``long_soak``
     - fails on 7f1b5c4, d9fd2c4 and f71a705 with one error, a REGISTER RESPONSE
       275 us after its frame against the soak's 200 us wait; each of 2,712
       commands ended exactly once with a status in its allowed set. It
       passed on 5aef76a (run record *Runs on 7f1b5c4*)
   * - ``release-coverage``
     - passes on e8025af: every unit at 98.5% or more, the whole at 99.2%
       (4,286 of 4,320) with 29 points excluded (run record *Line coverage
       per unit*)
   * - ``release-top-netlist-smoke``
     - passes on f71a705, d9fd2c4, 3bc8836 and 2601e0e

.. list-table:: Protocol model runs
   :header-rows: 1

   * - Model
     - Runs
     - Result
   * - message-level
     - ``link_faults``, ``link_loss``, ``link_abort``, ``link_loss_abort``,
       ``link_reuse_faults``, ``link_reuse_abort``, ``link_reuse_loss``
     - pass
   * - message-level, planted
     - ``bug_post_queued_abort``, ``bug_no_duplicate_ack``,
       ``bug_host_takes_cq_head``, ``bug_host_needs_data_in``,
       ``bug_host_counts_responses``, ``bug_keep_answer_at_loss``
     - each stops with its named error, as it must
   * - cycle-level
     - ``pipe_abort``, ``pipe_loss``, ``pipe_abort_loss``,
       ``pipe_live_abort``, ``pipe_live_loss``
     - pass
   * - cycle-level, planted
     - ``pipe_bug_post_queued_abort``, ``pipe_bug_grant_ignores_slot``,
       ``pipe_bug_append_while_lost``, ``pipe_bug_no_tag_stall``,
       ``pipe_bug_frames_during_walk``,
       ``pipe_bug_host_reuse_before_post_done``, ``pipe_bug_data_while_lost``
     - each stops with its named error, as it must

These are from the full ``make model`` run on commit 09b2edb (24 min 28 s,
times and state counts in the run record *Protocol model runs*), which runs
outside CI.
