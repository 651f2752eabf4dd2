# Top-level long runs

The long runs use the top-level bench built for the release (`make
top-release-build`), with the die model's assumed tR of 35 us, tPROG of
350 us and tBERS of 1.5 ms.

## Results

| Run | Commit | Result |
|---|---|---|
| `release-top-relink` | 4dadb15 | passes: link down 1.04 us after the host's clock stops, the module's clock stopped 4.01 us, first frame accepted 84.8 us after the clock returned (2 ms limit), 113 s of run time |
| `release-top-long-throughput-mix` | eb04fee with the die model of 6687a94 | passes: 447.4 MB/s of payload over 50 ms after 2 ms of warm-up, 128 commands in flight at the peak, 63.5 minutes of run time |
| `release-top-long-throughput-read` | 6687a94 | passes: 377.7 MB/s of payload over 50 ms after 2 ms of warm-up, 128 in flight at the peak, 55 minutes of run time |
| `release-top-long-throughput-program` | 6687a94 | 312.4 MB/s of payload over 50 ms, 128 in flight at the peak; the run holds all-program traffic to no rate, since 32 dies at the assumed tPROG cannot reach 340 MB/s (`doc/budgets.rst`), 40 minutes of run time |

## The tRR stop

At 4dadb15 the mix run stopped at 3.266 ms and the program run at 11.65 ms
on the die model's tRR check (ready to the first RE_n of an output, 20 ns).
A trace of channel 3 showed a READ STATUS (70h) sent 200 ns before die 0's
tR ended, and the status burst's first RE_n 1.325 ns after the die turned
ready. ONFI defines tRR for data output only; a status output after 70h is
timed by tWHR, which the channel met (201 ns against 80 ns). The channel
starts a data output only after a status read has shown the die ready. The
model now applies tRR to data output alone (6687a94), and the PHY bench
checks both cases: a status burst inside tRR reads E0h, and a data output
planted at the same moment is stopped by the model.
