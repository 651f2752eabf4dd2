# NAK requested in the cycle an ACK is chosen

The retry unit (link_retry) chooses the kind of control frame in S_IDLE and
raises control_taken a cycle later. Before f71a705, link_ack cleared
nak_pending, started the 16 us NAK hold and counted NAKS SENT whenever
control_taken found a NAK pending. A NAK request that arrived in the choosing
cycle (a payload CRC failure, or a frame refused for room) was therefore
taken as sent with the ACK, and the host learnt of the lost frame only from
its own 50 us replay timer. The mend has link_retry report the kind it took
(control_taken_nak), and link_ack clears, holds and counts only on a NAK that
left.

The interface document (Sequence numbers, ACK and NAK) gives no time for a
NAK. Both tests hold it to the 2 us the same section allows an ACK, counted
from the end of the frame answered, or of the frame the module is sending then
if that ends later. That is a 25th of the host's replay time.

## Tests

`test-top-nak_ack_race` runs at the pins. With the link idle the host sends a
NOP and then a COMMAND (opcode 0x07, 64-byte payload) whose first copy has a
damaged CRC word. The COMMAND's end is swept in 20 ns steps from 0.60 to
1.40 us after the NOP's end (41 points) at host clock offsets of 100, 150,
200, 250 and 300 ppm. The ACK of the NOP comes due about 1.01 us after the
NOP's end. A point is in the choosing cycle when the payload check's NAK
request falls in the cycle the retry unit chose that ACK. The request lands a
cycle late or early with the phase of the host's words to core_clk, so at
each clock offset the points beside the choice are repeated with the NOP one to
four words later until one hits. Each point needs a NAK with the NOP's
ACKSEQ within 2 us and the COMMAND ending INVALID COMMAND after the host's
replay. At the end NAKS SENT, read with a REGISTER frame, must equal the NAKs
the host received. The planted run (`test-top-nak-ack-race-planted`) ends
the COMMANDs 0.30 to 0.50 us after the NOP and must fail on the coverage
check.

`test-link-nak-room` runs the link layer against the host model. The front
stops reading, the host sends a DATA OUT, seven NOPs and a second DATA OUT
that finds no room (NAK 0x03), and the module sends a DATA IN whose departure
from the retry unit decides when the ACK of the eight frames is chosen. The
DATA IN's start is swept in core_clk steps around the offset a first trial
measures, then aimed trial by trial until three trials refuse the frame in
the choosing cycle. Each trial needs a NAK with the seventh NOP's ACKSEQ
within 2 us and NAKS SENT to rise by the NAKs the host received. The planted
run (`test-link-nak-room-planted`) ends every DATA IN 50 to 60 cycles early.

## Results

| Run | ab72311 (before the mend) | f71a705 (the mend) |
|---|---|---|
| nak_ack_race points | 217, 5 in the choosing cycle | 227, 6 in the choosing cycle |
| points without a prompt NAK | 5 (one at each offset, the COMMAND ending 1,020 ns after the NOP) | 0 |
| NAKS SENT, NAKs at the host | 217, 212 | 227, 227 |
| NAK after the COMMAND's end | 349 to 388 ns where one came | 349 to 403 ns |
| nak_ack_race wall time | 65 s (1,337.9 us simulated) | 61 s (1,133.4 us simulated) |
| link_nak_room trials | 24, 3 in the choosing cycle, 3 failed | 32, 3 in the choosing cycle, 0 failed |
| NAKS SENT, NAKs at the host (link) | 24, 21 | 32, 32 |
| link_nak_room wall time | 8 s | 10 to 14 s |

The choosing-cycle points of ab72311 fail alike. The first failures of each
test:

```
293790000 top_tb: error: nak_ack_race: 100 ppm, COMMAND end 1020 ns after the NOP's: no NAK within 2.0 us, NAK requested in the cycle the ACK was chosen
1337883750 top_tb: error: nak_ack_race: NAKS SENT reads 217, the host received 212 NAKs
914.603 us link_nak_room_tb: error: trial 20 (DATA IN at cycle 137): no NAK within 2.0 us, refused in the cycle the ACK was chosen
974.603 us link_nak_room_tb: error: trial 20: NAKS SENT rose by 1, the host received 0 NAKs
```

On f71a705 the hits send the NAK right behind the ACK:

```
292165000 top_tb: nak_ack_race: 100 ppm, COMMAND end 1020 ns after the NOP's, NAK requested in the cycle the ACK was chosen, NAK ACKSEQ 180 377 ns after the COMMAND's end
1133383750 top_tb: nak_ack_race: 227 points, 6 in the choosing cycle, 0 failed; NAKS SENT 227, the host received 227 NAKs, the monitor saw 227
912.691 us link_nak_room_tb: trial 20: DATA IN at cycle 137, refusal 0 cycles after it left the retry unit, refused in the cycle the ACK was chosen; NAK ACKSEQ 187 0.528 us after the refused header
1381.747 us link_nak_room_tb: 32 trials, 3 refused in the cycle the ACK was chosen, 0 failed; NAKS SENT 32, the host received 32 NAKs, the monitor saw 32
```

Fault table rows 11 and 12 put each changed line of link_ack back as it was
before the mend. `scripts/mutants.py run 11 12` found test-link-nak-room
clean on the tree and caught both: row 11 on the missing NAK of trial 20,
row 12 on NAKS SENT rising by 2 for 1 NAK in trials 20, 25 and 31. Both
planted runs fail as they must, and run_tests.py passed the four new targets
and test-top-smoke (5 of 5).

## Not checked

The full fault gate (`make test-mutants`) was not run, only rows 11 and 12.
The top-level test covers the payload CRC NAK and the link bench the room
refusal. A sequence gap NAK (0x02) in the choosing cycle was not aimed at. The
host model damages the CRC word of a COMMAND, and a refusal for room at the
pins was not swept. No case was found that fails on f71a705.
