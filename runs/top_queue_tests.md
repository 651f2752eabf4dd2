# Queue, window, arbiter and back-end tests at the pins

The tests of `tb/top/top_queue_tests.svh` run in the top-level bench against
the reference model, on the short build (tR 5 us, tPROG 20 us, tBERS
40 us). Each checks its own criterion at the pins or at the arbiter's commit,
and the common checks apply as in every test. The CI figures below come from
the bench of 1741cd1, run two at a time on a machine shared with other jobs
(load 15 to 27 on 15 cores), `TOP_SEED` 1. The same tests gave the same
simulated results on the bench of 4fced8c, whose link layer predates the
alignment watch, and the share run comes from that bench. Its area file
differs from 1741cd1 only by a planted erased page that no target used.

## Results

| Test | Result | Simulated | Run time |
|---|---|---|---|
| `erased_page_read` | passes | 1,442 us | 87 s |
| `crc_fault_program` | passes | 1,305 us | 77 s |
| `crc_fault_read` | passes | 1,351 us | 90 s |
| `window_limit` | passes | 3,426 us | 160 s |
| `weight_zero_among` | passes | 4,761 us | 177 s |
| `retry_buffer_full` | passes | 1,683 us | 142 s |
| `test-top-queues-planted-round` | fails as it must | 2,779 us | 138 s |
| `test-top-queues-planted-retry` | fails as it must | 1,683 us | 158 s |
| `release-top-share-bound` | fails, queue 0 at 5.62% below 31/128 | 188 ms | 95 min |

The bench of 1741cd1 took 81 minutes to build on that machine, most of it
gcc on one generated file of 13.5 MB that holds the test dispatcher's
coroutine, against 22 minutes for the bench of 4fced8c.

About 1.2 ms of each run is the link's training and the NAND channels'
start-up. A READ of an erased page ends ERASED with no DATA IN and DATA CRC
`0x25C1FE13`, a page programmed with 4,096 bytes of `0xFF` reads back with
SUCCESS and that CRC, and the same page with one stored CRC bit flipped, and
an erased page with one CRC byte that is not `0xFF`, each send their DATA IN
and end with DATA INTEGRITY ERROR:

```
1422123750 top_tb: erased_page_read: statuses 3 0 0 2 2 for the erased page, the 0xFF program, its read, its read with a damaged CRC and the erased page with a damaged CRC
1233015000 top_tb: buffer slot 21 word 100 flipped at the die command
1284483750 top_tb: crc_fault_program: PROGRAM status 2, the row then reads with status 3, die programs 0
1331003750 top_tb: crc_fault_read: status 2 with DATA CRC d13d9229, the page programmed has 66f6f36c
```

In `window_limit` the window write comes with 48 ERASEs granted and 24
waiting. The drain to the new window took 245 us without a grant, and the
waiting ERASEs then ran with at most 4 in flight. Every ERASE ended with
SUCCESS.

```
2906703750 top_tb: WINDOW written to 4 with inflight 48 and 24 commands in SQs
3151463750 top_tb: drained to the window of 4 with 0 grants on the way
3405623750 top_tb: the ERASEs still waiting ran at window 4, inflight peak 4
4449263750 top_tb: weight_zero_among: 3 full rounds of 513 grants checked up to grant 2086 at 50% invalid commands and window 24; 0 decisions found a queue not backlogged
1662723750 top_tb: stalled 20 us with 12400 bytes unacknowledged and a frame of 4120 bytes waiting
1662723750 top_tb: retry_buffer_full: 12400 unacknowledged bytes at the pins at most, 12440 in the retry buffer, 9 frames replayed, limit reached
```

The GRANTS registers read after `weight_zero_among` equal the commits the
bench counted (66, 1,044 and 1,045).

## Fixes during the runs

The first `retry_buffer_full` reported a stall with a 16-byte frame waiting
and failed on "never held back a frame". The size was taken from a variable
declared with an initializer inside an `always` block, which is static and
so kept the value of time zero. It is now assigned on each pass, and the
waiting frame reads as the DATA IN of 4,120 bytes.

`weight_zero_among` first kept its three queues busy with ERASEs alone at
window 32 and passed in 254 s. With three quarters of the commands invalid
the grants came faster than the host and the front could refill the SQs,
and round 1 was cut short with a queue that had lost its backlog at 10
decisions. Half of the commands invalid at window 24 keeps every queue
backlogged at every decision.

| Run | Before | After |
|---|---|---|
| `retry_buffer_full` waiting frame | 16 bytes, limit not reached | 4,120 bytes, limit reached |
| `weight_zero_among`, ERASEs only at window 32 | 254 s, passes | |
| the same, 75% invalid at window 16 | backlog lost in round 1 | |
| the same, 50% invalid at window 24 | | 177 to 189 s, passes |
| `share_bound`, 31 tags on queue 0, 12,000 grants | 21.86% (-9.74%) | |
| `share_bound`, 32 tags on queue 0, 110,000 grants | | 22.86% (-5.62%) |

## Share bound

Queue 0 has weight 255 and 32 tags, queues 1 to 7 weight 0 and 31 tags
each, every command an ERASE to a random die, window 128. The run measures
the specification's interval of 100,000 grants after 10,000 of warm-up.
Over blocks of 1,000 grants queue 0's share has a deviation of 0.0114, so the
interval's mean is known to about 0.0011, or 0.5% of the bound.

```
share: queue 0 weight 255 grants 22861 share 0.22857 bound 31/128 0.24219 error -5.62%
share: queue 1 weight 0 grants 11023 share 0.11021 of the rest 0.11020 error 0.01%, against (1 - 31/128) / 7 1.80%
187732943750 top_tb: share_bound: 100017 grants after 10000 of warm-up; queue 0 backlogged at 50916 of 100017 decisions; its share in blocks of 1,000 grants 0.2286 mean, 0.0114 deviation over 100 blocks
187732943750 top_tb: queue 0, mean of 22835 commands: 6.65 us from COMMAND to submit, 18.87 us in the SQ, 211.96 us from grant to RESPONSE
```

The seven queues of weight 0 share the rest equally to 0.01%. Queue 0 holds
on average 29.3 of the 128 granted commands instead of 31. Each of its
commands waits 18.9 us in the SQ, because a reload gives every queue of
weight 0 its grant and the rotation serves them before queue 0's waiting
entries, and it spends 6.7 us between the host's COMMAND and the tag
engine's submit. Both keep tags of queue 0 out of the window. With the host
model's own hold of 31 open tags per queue the share was 9.7% low, so the
test gives queue 0 the 32 tags the CQ takes.

## Not checked

`window_limit` does not run windows of 128 and 256 under traffic. The common
check holds `inflight` to the window continuously, so during the drain the
bench forces its copy of the window to the old value until `inflight` has
fallen to the new one. The planted runs cover the round count and the retry
buffer's byte limit. The erased-page statuses, the CRC faults and the window
drain have no planted run of their own, and the retry test's "limit never
reached" check failed only in the first run described above.
