Design review
=============

The plan was reviewed by readers who had only the requirements and the plan
and worked concrete cases through it. Each row holds one failing case they
showed, its severity, the fix now in the design or the reason for none, and
the test or run that covers it. The tests are those of the `test plan
<test_plan.rst>`_, and its status section gives the target, the bench test
and the result of each in a CI run of commit 7e4283f from a clean checkout,
in which every CI target passed, the top-level short tests included. Where a
unit bench carries part of a case, the column says which part.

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
       pin list passes in ``test-pins``. The whole design was placed and
       routed on these pins on four seeds of commit 5c99874 (run record
       *Routed full-size place and route*).
   * - DR2
     - The clock watcher sat inside the reset it drove. Once the link went
       down, no edge reached core_clk after the clock returned, so the link
       never came back.
     - critical
     - A divide-by-8 counter on rx_clk outside all resets, its top bit
       synchronized into core_clk, CLKDIVF never reset, edge-clock start-up
       driven from core_clk.
     - Passes in ``test-link`` for the link layer alone. The host's clock
       stops inside a DATA OUT and returns, the link goes down 1.08 us after
       the stop, the module's clock stops for 4.01 us and the first frame is
       taken 82.2 us after the return. ``clock_stop_mid_frame`` at the pins
       is written as ``relink``, which has not run on 7e4283f. Its one run,
       on an earlier design, relinked within the limit but failed on its
       PROGRAM statuses (run record *Top-level tests against the connected
       design*, section "Relink").
   * - DR3
     - With only rx_clk reset on link loss, a clock stop in the middle of a
       DATA OUT left the framer inside the old payload, old sequence
       numbers, and stale words in the ingress FIFO.
     - critical
     - Link loss resets the link layer in rx_clk, core_clk and tx_clk.
       Training restarts the sequence numbers and unconsumed CQ entries are
       resent after QUEUE STATE.
     - In parts. The link layer's reset and the traffic after the relink
       pass in ``test-link``, QUEUE STATE and the resend pass in
       ``test-front``, and the purge passes in ``test-tag-engine``.
       ``clock_stop_mid_frame``, which checks the whole case against the
       model, has no passing run (see DR2). ``reset_rx_alone`` and
       ``reset_tx_alone`` are not written.
   * - DR4
     - A READ aborted in tR had its tag reused, and the first page reached
       the new command as its DATA IN with a good CRC. The tag also ended
       twice.
     - critical
     - An aborted tag with a started die or mover operation keeps its
       context and slot until the operation is done, and only then posts
       ABORTED.
     - In parts. In ``test-tag-engine`` a READ aborted during its die
       operation posts ABORTED only after its die done, sends no DATA IN,
       and its tag reused at once completes (``abort_read_reuse`` and
       ``abort_sweep`` at the tag engine, passing). The message model passes
       with an abort and tag reuse (``link_abort``, ``link_reuse_abort``).
       At the pins the top-level ``abort`` test passes. It aborts a READ
       shortly after its COMMAND, meant to fall in tR, and reuses the tag at
       once for a READ of another page, whose DATA IN is compared with that
       page. Its log does not show the stage the abort met, and no abort is
       placed in a mover transfer.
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
       ``test-front``, where the refused slot still holds the previous lap's
       open command, and the dropped grant of a stale slot passes in
       ``test-tag-engine``. Not yet run at the pins.
   * - DR6
     - A window of 64 capped all-program throughput at about 311 MB/s at
       300 us tPROG, and a larger window overflowed a 64-entry die FIFO
       with 65 programs to one die.
     - major
     - Window default 128, up to 256, derived in the budgets. Die queues are
       linked lists through a 256-entry next-tag RAM and cannot overflow.
     - ``programs_one_die_129`` passes in ``test-tag-engine`` at the tag
       engine alone, without the window. ``long_throughput_program`` is
       written and not yet run.
   * - DR7
     - A queue holds at most 32 open tags, so its share cannot pass 31/W
       whatever its weight (24% at a window of 128).
     - major
     - The bound and its arithmetic are in the arbiter part. The share run
       keeps each weight share times the window below 31.
     - Not shown. ``share_bound`` is not written. ``long_share`` is written
       and has no result, because its one start, on an earlier design, ran
       too slowly to finish. The arbiter's own share run passes in
       ``test-arbiter`` with the same weights, but without tags it cannot
       show the bound.
   * - DR8
     - Frame-for-frame agreement was impossible with a model that does not
       know die timing, because frame order and sequence numbers depend on
       it.
     - major
     - The model takes the back-end events in the order the tag engine
       takes them, frames are compared per tag in order, the order between
       tags is free, and a link monitor checks sequence numbers and CRCs.
       The ordering section states each outcome.
     - The scoreboard runs in every top-level test, and ``smoke``,
       ``frames``, ``abort``, ``reset`` and ``drift`` pass with every frame
       and die command agreeing with the model. The planted run, ``smoke``
       with one RESPONSE status changed, fails on the model's error as it
       must. The model's own checks, which accept a correct trace and refuse
       wrong frames and die commands, pass in ``test-refmodel``,
       ``test-refmodel-smoke`` and ``test-refmodel-dpi``.
   * - DR9
     - A weight of 0 as the only backlogged queue reloaded the credits at
       each decision and never granted.
     - major
     - Weights are zero-based and credits reload to weight plus one.
     - ``weight_zero_alone`` passes in ``test-arbiter``.
       ``weight_zero_among`` passes there in part. A weight-0 queue among
       others, up to weight 255, gets its share within 5%, but one grant per
       round is not checked.
   * - DR10
     - The netlist smoke test could not run, because yosys maps 512x36
       memories to PDPW16KD, which has only a black box.
     - major
     - A behavioural PDPW16KD model, checked against DP16KD.
     - In part. The PDPW16KD model agrees with DP16KD over random traffic in
       five configurations of width and register mode, and a planted fault is
       caught, in ``test-sdram``. The netlist smoke test is not written.
       The whole design synthesized in ``test-synth-pack`` maps its block
       RAMs to 82 DP16KD and none to PDPW16KD.
   * - DR11
     - A planted fault in the constraints (a frequency of 8 MHz instead of
       80, or a pin moved within its bank) passed all CI steps.
     - major
     - CI checks the pins against the frozen list and each constraint
       frequency against the PLL and divider settings.
     - Passes in ``test-pins``. Among its 21 planted constraint cases,
       core_clk at 8 MHz is caught by the frequency check and a LOCATE moved
       within its bank by the frozen pin list. ``test-mutants`` passes with
       six planted faults caught and none surviving. The two in the
       constraints, both LOCATE lines, are caught by ``test-pins`` and the
       four in the RTL by their unit benches. A seventh was retired when its
       line changed.
   * - DR12
     - An aborted tag still linked on its die queue posts ABORTED, the host
       reuses the tag, and the new command links the same tag a second time,
       corrupting both lists.
     - critical
     - An aborted queued tag stays linked and posts ABORTED only when
       popped at the head, or when a link-loss purge clears all lists. The
       delay is bounded by the commands ahead of it.
     - Handled. ``abort_queued_reuse`` passes in ``test-tag-engine`` at the
       tag engine. No ABORTED comes before the pop, the tags are reused at
       once on their die and on another, and each die's command order is
       checked, though no assertion watches the next-tag RAM itself. Both
       models find the early post when it is planted
       (``bug_post_queued_abort``, ``pipe_bug_post_queued_abort``).
   * - DR13
     - After a relink the resend of an old RESPONSE for tag 9 arrives after
       the host has reused tag 9, and is taken as the new command's
       completion.
     - critical
     - Each RESPONSE carries its CQ POINTER and the SQ head. QUEUE STATE
       comes first and the host identifies completions by queue and CQ
       POINTER, as its obligations state.
     - Handled, given a host that keeps its obligations. In ``test-front``
       each resent RESPONSE carries its first copy's CQ POINTER and SQ HEAD,
       and passes. The message model with tag reuse and a link loss passes
       (``link_reuse_loss``), and fails for a host that takes CQ head from
       QUEUE STATE (``bug_host_takes_cq_head``). ``relink_old_completion``
       and ``relink_ignore_queue_state`` are not written.
   * - DR14
     - An update that loads correctly but cannot bring up the link leaves
       the module unreachable.
     - critical
     - The golden image boots first and tries an update once. The update
       returns to the golden image after 120 s without the host's
       confirmation, and an unconfirmed update is never loaded again at
       power-up.
     - Handled in the register block. ``update_unconfirmed_fallback`` and
       ``boot_record_power_loss`` pass in ``test-registers``, with the
       watchdog shortened to 40,000 cycles. The bench models the device's
       reload, which is an open point below.
   * - DR15
     - A READ of an erased page fails the CRC check (all-ones data against
       all-ones stored CRC) and is reported as DATA INTEGRITY ERROR.
     - major
     - A page whose 4,096 data bytes and four CRC bytes are all ``0xFF``
       ends with ERASED, no DATA IN, DATA CRC ``0x25C1FE13``.
     - Handled. The mover reports ERASED only when the data and the stored
       CRC are all ``0xFF``, and the tag engine then ends the READ with
       ERASED and no DATA IN. The tag engine's part passes in
       ``test-tag-engine`` and the mover's part in ``test-nand``. At the
       pins the traffic of ``frames``, ``reset`` and ``drift`` requires
       ERASED for each READ of a row never programmed, and passes.
       ``erased_page_read`` at the pins is not written, and its programmed
       ``0xFF`` page and damaged CRC are shown only in the model's unit
       tests.

Open points left by the review
------------------------------

Two points could not be settled from documents. The DDRDLLA lock range at
100 MHz is the pin and clock plan's to confirm. The ECP5 multiple-boot
behaviour the field update relies on is confirmed only by secondary
sources, as the field update part states, and must be checked on the first
boards.
