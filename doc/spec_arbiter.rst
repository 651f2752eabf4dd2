Weighted arbiter
================

The arbiter decides which queue's SQ head entry is fetched next. It never
reads tag state. Its only output is a grant request for one queue, which the
front turns into a fetch and a grant event for the tag engine.

At 340 MB/s of 4 KiB commands the engine needs 83,008 grants per second,
one per 964 core_clk cycles, so one decision in flight is enough. A decision
takes four registered stages and the next one starts only after the
previous commit has been answered with ``grant_done``. This splits the loop
that chooses among 32 queues into short paths, one stage per cycle.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - eligibility
     - samples ``sq_backlog`` and the window test ``inflight < window``.
       With the window full nothing is eligible. Otherwise the candidates
       are the backlogged queues with credit left. When no backlogged queue
       has credit, the decision is a reload and the candidates are all
       backlogged queues
   * - find
     - rotating find-first over the 32 candidates, starting at the queue
       after the last one granted. No candidate ends the decision without a
       grant
   * - credit update
     - on a reload each queue's credit is set to its weight plus one. The
       chosen queue's credit then drops by one
   * - commit
     - ``grant_req`` with the chosen queue until ``grant_req_ready``. The
       GRANTS counter of the queue counts, the rotation pointer moves past
       the queue, and the arbiter waits for ``grant_done``

A decision therefore takes four cycles plus the front's fetch, about ten
core_clk cycles in all, a hundred times faster than the rate needed.

Weights and credits
-------------------

The arbiter reads the weights and the window from copies registered in the
top level, which follow the register block's WEIGHT and WINDOW registers one
core_clk cycle later, so no write enable of the register block reaches the
arbiter's logic.

Weights are 8 bits, zero-based. A queue of weight ``w`` receives ``w + 1``
grants per round, where a round ends when no backlogged queue has credit
left. A weight of 0 still gives one grant per round, so a queue with weight
0, alone or among others, is always served (DR9). A queue that is not
backlogged keeps its unused credit until the next reload, which sets every
counter to its weight plus one. Within a round the grants interleave,
because the rotation moves past each granted queue.

While all queues in a set ``B`` stay backlogged, queue ``q`` in ``B``
receives exactly ``w_q + 1`` of every ``S = sum over B of (w_i + 1)``
grants. Its weight share is ``s_q = (w_q + 1) / S``.

In-flight window
----------------

A grant is issued only while ``inflight`` is below ``window``. ``window``
is a register from 1 to 256 with a default of 128. Its derivation from the
die model's program time is in the `budgets <budgets.rst>`_ (DR6). The tag
engine's ``inflight`` count includes each grant it has taken and not
dropped, so the count of granted, unended tags never exceeds ``window``.

Share bound
-----------

A queue pair holds at most 32 open tags, because each reserves one of its 32
CQ slots. To be backlogged a queue needs at least one open tag still in its
SQ, so a backlogged queue has at most 31 granted tags in the window. With
the window full, Little's law gives each queue a share of the throughput
equal to its share of the window's commands, since all commands take the
same time on average. A queue's share therefore cannot exceed ``31 / W``
(DR7).

.. list-table::
   :header-rows: 1

   * - Window ``W``
     - Bound ``31 / W``
   * - 64
     - 48.4%
   * - 128
     - 24.2%
   * - 256
     - 12.1%

A queue follows its weight only while ``s_q x W`` stays below 31, with
margin for the host's delay in consuming CQ entries, because each unconsumed
entry also holds a CQ slot. A queue whose weight share exceeds the bound
settles at about ``31 / W`` and the other queues share the rest in
proportion to their weights.

Share measurement
-----------------

"Each backlogged queue's share stays within 5% of its weight" is measured
as follows. The measurement interval starts after a warm-up of 10,000 grants
and lasts at least 100,000 grants. The share of queue ``q`` is its GRANTS
count over the interval divided by the sum of all queues' GRANTS counts over
the interval. The target is ``s_q`` over the set of queues backlogged for
the whole interval. The run passes when, for each queue in that set,
``|share - s_q| <= 0.05 x s_q``, and fails when any queue in the set was not
backlogged at the eligibility stage of any decision in the interval, or when
any ``s_q x W`` reaches 31. Every decision counts, including one that finds
the window full and ends without a grant. The long share run uses the
weights in the `test plan <test_plan.rst>`_ and keeps a command waiting in
every SQ, so each queue holds more tags than its weighted part of the
window.

Grants follow the weights exactly round by round, so over ``n`` grants the
count of queue ``q`` differs from ``n x s_q`` only by the partial rounds at
the two ends of the interval, at most ``w_q + 1`` grants at each end.
Relative to the expected count this is at most ``2S / n`` for every weight.
With the test plan's weights ``S`` is 120, and 100,000 grants (833 rounds)
bound it at 0.24%, a twentieth of the 5% allowed, so the test finds faults
of the arbiter, not noise.
