Design review
=============

The plan was reviewed by readers who had only the requirements and the plan
and worked concrete cases through it. Each row holds one failing case they
showed, its severity, the fix now in the design or the reason for none, and
the test or run that covers it. The tests are those of the `test plan
<test_plan.rst>`_, whose status section gives the target and the result of
each in the clean-checkout CI run of commit 3002045 and in the release runs
it names, with their commits.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The 64-bit SDRAM needs 72 data and mask pins, and bank 0 has only 56
       in CABGA756.
     - critical
     - DQ[63:48] and DQM[7:6] move to bank 1, which then uses 41 pins and
       bank 0 54.
     - The pin and bank check against the package database and the frozen
       pin list passes in ``test-pins`` on 3002045. Both images were
       placed and routed on these pins on f71a705 (golden seeds 1 to 8, update
       seeds 1 to 4).
   * - DR2
     - The clock watcher sat inside the reset it drove. Once the link went
       down, no edge reached core_clk after the clock returned, so the link
       never came back.
     - critical
     - A divide-by-8 counter on rx_clk outside all resets, its top bit
       synchronized into core_clk, CLKDIVF never reset, edge-clock start-up
       driven from core_clk.
     - ``relink`` passes at the pins on 5aef76a: the link goes down 1.04 us
       after the host's clock stops inside a DATA OUT, and the first frame is
       accepted 84.6 us after the clock returns. The link bench and
       ``test-top-link-pins`` pass on 3002045.
   * - DR3
     - With only rx_clk reset on link loss, a clock stop in the middle of a
       DATA OUT left the framer inside the old payload, old sequence
       numbers, and stale words in the ingress FIFO.
     - critical
     - Link loss resets the link layer in rx_clk, core_clk and tx_clk.
       Training restarts the sequence numbers and unconsumed CQ entries are
       resent after QUEUE STATE.
     - ``relink``, ``linkloss_read_in_egress``, ``linkloss_data_race`` and
       ``relink_old_completion`` pass at the pins against the model on
       3002045. ``reset_rx_alone`` and ``reset_tx_alone`` pass at the pins on
       3002045, since a reset of one link part now starts the link-loss
       sequence (c11b0de).
   * - DR4
     - A READ aborted in tR had its tag reused, and the first page reached
       the new command as its DATA IN with a good CRC. The tag also ended
       twice.
     - critical
     - An aborted tag with a started die or mover operation keeps its
       context and slot until the operation is done, and only then posts
       ABORTED.
     - The abort sweep at the pins (``test-top-abort_sweep_task``) aborts
       READs in tR and in their mover transfer among every other stage and
       reuses each tag at once for a READ of another page, whose DATA IN must
       carry that page, and passes on 3002045. The message model passes
       with an abort and tag reuse (``link_abort``, ``link_reuse_abort``).
   * - DR5
     - A COMMAND refused for lack of a CQ slot, then a DOORBELL over its
       slot, granted the previous lap's command whose tag was open
       elsewhere.
     - critical
     - Refused commands fill their slot as void, each slot has a written
       bit, a DOORBELL over an unwritten slot voids it, void slots are never
       granted, and the tag engine drops a grant whose queue and slot do not
       match.
     - ``refusal_then_doorbell`` and ``doorbell_unwritten_slot`` pass in
       ``test-front``, the dropped grant of a stale slot in
       ``test-tag-engine``, and ``relink_ignore_queue_state`` at the pins,
       where no void slot is granted, on 3002045.
   * - DR6
     - A window of 64 capped all-program throughput at about 311 MB/s at
       300 us tPROG, and a larger window overflowed a 64-entry die FIFO
       with 65 programs to one die.
     - major
     - Window default 128, up to 256, derived in the budgets. Die queues are
       linked lists through a 256-entry next-tag RAM and cannot overflow.
     - ``long_throughput_program`` gives 316.9 MB/s at the die model's
       tPROG on 5aef76a, above the budgets' 284 MB/s and below 340 (known
       issue). ``programs_one_die_129`` passes in ``test-tag-engine`` at the
       tag engine alone, without the window.
   * - DR7
     - A queue holds at most 32 open tags, so its share cannot pass 31/W
       whatever its weight (24% at a window of 128).
     - major
     - The bound and its arithmetic are in the arbiter part. The share run
       keeps each weight share times the window below 31.
     - ``share_bound`` fails on 4fced8c: queue 0 at weight 255 settles at
       22.86%, 5.62% below 31/128, while the seven others share the rest
       within 0.01%. ``long_share`` passes at window 128 on 1f5c47a, every
       share within 0.06% and every queue backlogged at every decision, with
       each weight share times the window at most 8.5.
   * - DR8
     - Frame-for-frame agreement was impossible with a model that does not
       know die timing, because frame order and sequence numbers depend on
       it.
     - major
     - The model takes the back-end events in the order the tag engine
       takes them, frames are compared per tag in order, the order between
       tags is free, and a link monitor checks sequence numbers and CRCs.
       The ordering section states each outcome.
     - The scoreboard runs in every top-level test, all of which pass on
       3002045 except the listed misses, and the planted run with one
       RESPONSE status changed fails on the model's error as it must.
   * - DR9
     - A weight of 0 as the only backlogged queue reloaded the credits at
       each decision and never granted.
     - major
     - Weights are zero-based and credits reload to weight plus one.
     - ``weight_zero_alone`` passes in ``test-arbiter``, and
       ``weight_zero_among`` at the pins gives the weight-0 queue exactly one
       grant in each of three rounds of 513 on 3002045.
   * - DR10
     - The netlist smoke test could not run, because yosys maps 512x36
       memories to PDPW16KD, which has only a black box.
     - major
     - A behavioural PDPW16KD model, checked against DP16KD.
     - The PDPW16KD model agrees with DP16KD in ``test-sdram``, and the
       netlist smoke test passes on the synthesized netlist of 3bc8836
       (``release-top-netlist-smoke``).
   * - DR11
     - A planted fault in the constraints (a frequency of 8 MHz instead of
       80, or a pin moved within its bank) passed all CI steps.
     - major
     - CI checks the pins against the frozen list and each constraint
       frequency against the PLL and divider settings.
     - Passes in ``test-pins`` on 3002045, where core_clk at 8 MHz and a
       LOCATE moved within its bank are among the planted constraint cases.
       ``test-mutants`` catches all eight active planted faults, two of them
       in the constraints.
   * - DR12
     - An aborted tag still linked on its die queue posts ABORTED, the host
       reuses the tag, and the new command links the same tag a second time,
       corrupting both lists.
     - critical
     - An aborted queued tag stays linked and posts ABORTED only when
       popped at the head, or when a link-loss purge clears all lists. The
       delay is bounded by the commands ahead of it.
     - ``abort_queued_reuse`` passes in ``test-tag-engine``, and at the pins
       the replay of the message model's queued-abort counterexample and the
       abort sweep's die-queue stage pass on 3002045. Both models find the early post when it is
       planted.
   * - DR13
     - After a relink the resend of an old RESPONSE for tag 9 arrives after
       the host has reused tag 9, and is taken as the new command's
       completion.
     - critical
     - Each RESPONSE carries its CQ POINTER and the SQ head. QUEUE STATE
       comes first and the host identifies completions by queue and CQ
       POINTER, as its obligations state.
     - ``relink_old_completion`` passes at the pins on 3002045: the
       resent RESPONSE carries the old CQ POINTER and the new command's
       another, and each command ends once. ``relink_ignore_queue_state``
       passes, and the message model fails for a host that takes CQ head from
       QUEUE STATE.
   * - DR14
     - An update that loads correctly but cannot bring up the link leaves
       the module unreachable.
     - critical
     - The golden image boots first and tries an update once. The update
       returns to the golden image after 120 s without the host's
       confirmation, and an unconfirmed update is never loaded again at
       power-up.
     - ``update_unconfirmed_fallback`` and ``boot_record_power_loss`` pass
       in ``test-registers`` on 3002045, with the watchdog shortened to
       40,000 cycles. The bench models the device's reload, which is an open
       point below.
   * - DR15
     - A READ of an erased page fails the CRC check (all-ones data against
       all-ones stored CRC) and is reported as DATA INTEGRITY ERROR.
     - major
     - A page whose 4,096 data bytes and four CRC bytes are all ``0xFF``
       ends with ERASED, no DATA IN, DATA CRC ``0x25C1FE13``.
     - ``erased_page_read`` passes at the pins on 3002045: ERASED with no
       DATA IN and DATA CRC ``0x25C1FE13`` for an erased page, SUCCESS for a
       page programmed with ``0xFF``, DATA INTEGRITY ERROR for a damaged
       stored CRC.

Open points left by the review
------------------------------

Two points could not be settled from documents. The DDRDLLA lock range at
100 MHz is the pin and clock plan's to confirm. The ECP5 multiple-boot
behaviour the field update relies on is confirmed only by secondary
sources, as the field update part states, and must be checked on the first
boards.
