# Full-length runs at every maximum and with three flows, run 3

Three full-length runs of the top-level bench, each on one thread of
Verilator 5.046 on a shared machine, all on designs without erase ahead and
with the processor idle (no `+program`):

| Run | Test | Design | Array times | Command |
|---|---|---|---|---|
| 3A | `aligned16`, 16 streams of 262,144 words started together | 46fd0d8 | every program 700 us, every erase 10 ms | `+test=aligned16 +flash_config=time_scale=1,times=maximum +timeout_us=400000 +sim_limit_us=2000000 +words=262144` |
| 3B (`long_assumed`) | `three_flows`, 262,144 words per stream, a 1,536-page file played with 24 errors in every sector, scrub beside it | b0b6c6c (four pages of playback read-ahead) | assumed distribution | `+test=three_flows +flash_config=time_scale=1 +timeout_us=1000000 +sim_limit_us=4000000 +words=262144` |
| 3C (`long_allmax`) | as 3B | b0b6c6c | every maximum | as 3B with `times=maximum` |

## Results

| Figure | 3A | 3B | 3C |
|---|---|---|---|
| sustained recording | 53.1 MB/s of 160 | 177.8 MB/s (offered 168, measured 40.9 to 116.3 ms) | not finished |
| sustained playback | | 6.3 MB/s of 40 | not finished |
| sustained scrub | | 5.4 MB/s of 16 | not finished |
| peak pool occupancy | 48 of 48 | 48 of 48 | not finished |
| programs, slow | 4,096, all at 700 us | 4,086, 434 slow | not finished |
| erases, slow | 512, all at 10 ms | 512, 51 slow | not finished |
| playback read, mean and longest | | 795.9 us, 3,361 us over 116 reads | not finished |
| pages compared with the model | 4,096 | 4,096, and the played file word for word | not finished |
| simulated time | 319.8 ms | 258.8 ms | not finished |
| wall time | 152 min | 133 min | over 190 min |
| verdict | 35 passed, 1 failed | 41 passed, 2 failed | stopped unfinished |

```
3A: figure sustained recording rate: 53.1 MB/s
3A: figure peak pool occupancy: 48 of 48 slots
3B: figure sustained recording rate: 177.8 MB/s of 160.0 (offered 168.0)
3B: figure sustained playback rate: 6.3 MB/s of 40.0 (offered 42.0, 118784 words)
3B: figure sustained scrub rate: 5.4 MB/s of 16.0 (offered 16.8, 99 reads requested)
3B: figure playback read steps, mean (us): slot 332.2, queued 149.9, issued 0.0, read 161.8, to the decoder 0.3, decoded 151.7, to the result 0.1
3B: figure decoding, mean and longest: 152.1 us, 195.3 us over 213 pages, a request waiting on both decoders 0.1 % of the time
```

No frame was lost, no CRC or protocol error was counted, every programmed page
compared with the model, and every played word of 3B equalled the recorded one.
Run 3C was still running after more than three hours of wall time when the
session ended and gave no figure, because the bench prints its rates at the
end.

## Causes

3A is a limit of the flash for this file layout. Each of the 16 files of
1 MiB opens its own superblock, so every die erases 16 blocks for 128 pages.
At every maximum that is 16 x 10 ms + 128 x 0.7 ms = 249.6 ms of die time for
16 MiB, at most 67 MB/s even with no gap, and the run recorded 53.1 MB/s.
Larger files spread an erase over more pages, and doc/budgets.rst gives about
132 MB/s for full blocks at every maximum.

In 3B recording held its rate, catching up at 177.8 MB/s inside the window
after credit waits, and took the pool: at 48 of 48 slots a playback read waited
332 us on average for a slot from the switch before its die queue, and its
whole read took 796 us against the 390 us that four pages in flight allow at
42 MB/s. Scrub met the same wait. The decoders were not the limit (both busy
0.1% of the time). The recording pages filled the pool because each die's
erases for a round of superblocks ran one after another (run 2, DR-04).

## Fix

Erase ahead (runs/2026-12-22-long-2.md) shortens the time that recording
pages wait for their blocks, and six pages of playback read-ahead with the new
scrub pace (runs/2026-12-22-flows-2.md) cover the read times at the scaled
array times. Neither was in these runs. The slot wait shows that read-ahead
also needs slots that recording cannot take: the switch gives a free slot to
the first client that asks, and a reserve for the read clients in the
allocator, with the pool budget derived again for it, is the change that
follows. It is not built, and the three flows at the assumed array times are
not met.

## Not checked

3B and 3C ran the bench of b0b6c6c, which plays the file with 24 errors in
every sector, and none of the three runs had erase ahead, six pages of
read-ahead or the firmware. Whether the pool of 48 slots is large enough for
the three flows with those changes and a read reserve is not known.
