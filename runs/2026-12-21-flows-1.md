# Three flows at once, run 1

The top-level test `three_flows` at array times scaled to 1/100, on the design
of commit 46fd0d8 with the playback engine and testbench of this version,
taken into a separate folder with `git archive` and built with Verilator
5.046. Recording, playback and scrub are each offered 5 % above their targets
(168, 42 and 16.8 MB/s) and measured over the window from 10 % to 90 % of the
recorded words acknowledged (3,125 to 5,624 us). The played and scrubbed file
carries the same forced error count in every sector of every page:

    Vtb_recorder +test=three_flows +flash_config=time_scale=0.01 +timeout_us=20000 \
        +sim_limit_us=60000 +flow_errors=N

The run does not meet the targets with errors in the sectors.

## Result

| Errors per sector | Recording (MB/s) | Playback (MB/s) | Scrub (MB/s) | Peak pool | Playback read, mean and longest (us) | Slot held after the result (us) | Decoding, mean (us) |
|---|---|---|---|---|---|---|---|
| 0 | 167.9 | 40.5 | 16.5 | 44 of 48 | 247.8, 472.6 | 157.4 | 78.4 |
| 8 | 167.9 | 35.4 | 16.3 | 45 of 48 | 313.8, 583.1 | 157.2 | 144.0 |
| 16 | 167.9 | 35.3 | 16.2 | 45 of 48 | 319.4, 583.6 | 154.8 | 154.5 |
| 24 | 167.9 | 32.5 | 15.2 | 45 of 48 | 345.1, 665.3 | 142.1 | 162.8 |

```
figure sustained recording rate: 167.9 MB/s of 160.0 (offered 168.0)
figure sustained playback rate: 32.5 MB/s of 40.0 (offered 42.0, 20279 words)
figure sustained scrub rate: 15.2 MB/s of 16.0 (offered 16.8, 9 reads requested)
figure decoding, mean and longest: 162.8 us, 198.8 us over 31 pages, a request waiting on both decoders 5.7 % of the time
5927.000 us: check failed: sustained playback at least 40 MB/s
5927.000 us: check failed: sustained scrub at least 16 MB/s
```

Every played word compared equal and recording held its offered rate in
every run. The decoders were rarely both busy, so their throughput is not the
limit.

## Cause

Playback holds at most four pages from request to return (the file engine's
playback share, Units and interfaces, section Read requests). A page's slot is
held for its read and then until its last frame is in the retry buffer, which
at the far end's 42 MB/s takes about one page time, 97.5 us, and longer when
an earlier page's result is late, because pages are sent in request order.
Four slots therefore cover 390 us per page at 42 MB/s, and the reads took 248
to 345 us on average and up to 665 us. A sector with any error is searched
whole, so 8 errors per sector already cost almost as much decoding time as 24.
A second build of the same bench timed the steps of each playback read from
the design's nets (slot from the switch, READ issued and accepted by the
channel, read complete, decoder request, decoder result, page result):

| Errors per sector | Slot | Die queue | Channel accepts | Channel read | Decoder queue | Decoding | To the result | Total |
|---|---|---|---|---|---|---|---|---|
| 0 | 0.3 | 29.0 | 0.0 | 142.5 | 0.3 | 75.6 | 0.1 | 247.8 |
| 24 | 0.4 | 27.2 | 0.0 | 140.0 | 13.8 | 163.6 | 0.1 | 345.1 |

(means in us). The channel takes 140 us from accepting a READ to completing
it, of which the page's transfer is 98 us by "Rates and budgets". The other
42 us were not split further, and are most likely the channel serving its
other targets. Decoding a page with errors in every sector
takes 164 us from request to result, because the last sector's search ends
about four sector times after the page starts to be read. Neither can be cut
much, so the read-ahead is what falls short.

Scrub keeps at most two reads in flight and raises each read at least
INTERVAL after the previous one, so a read that waits for a slot delays every
later read and the time is not made up. At 24 errors its reads are late often
enough to fall to 15.2 MB/s.

## Trial with six playback slots

The playback engine with eight entries and a limit of six pages in flight,
with the file engine's playback share at six and its playback result queue at
eight, built in the same folder and not committed:

| Errors per sector | Recording (MB/s) | Playback (MB/s) | Scrub (MB/s) | Peak pool | Playback read, mean and longest (us) |
|---|---|---|---|---|---|
| 0 | 167.9 | 42.0 | 16.7 | 48 of 48 | 265.0, 443.9 |
| 8 | 167.9 | 42.0 | 16.8 | 48 of 48 | 327.8, 473.1 |
| 24 | 167.9 | 41.9 | 15.6 | 48 of 48 | 348.0, 581.3 |

`playback_all` passed on the same trial build. Playback then meets its
target at every error count, and scrub still misses at 24 errors per sector.
The pool reaches all 48 slots, so the pool budget of "Rates and budgets"
(section Pool, six slots of read-ahead) would have to be derived again. The
trial is an interface change (the playback share and the tag range of the
read requests) and was not made in the design.

## Trial with six playback slots and a scrub pace that makes up time

The same trial with one change to the scrub engine: the cycles for which a
read was due but had no free slot are counted, up to one INTERVAL, and taken
off the pause after the next read, so a late read no longer delays every
later one. Not committed either:

| Errors per sector | Recording (MB/s) | Playback (MB/s) | Scrub (MB/s) | Peak pool |
|---|---|---|---|---|
| 0 | 167.9 | 42.0 | 16.8 | 48 of 48 |
| 24 | 167.9 | 41.9 | 17.5 | 48 of 48 |

Both runs pass every check of the test, and `playback_all` passed on the
same build. Scrub comes out above its offered
16.8 MB/s at 24 errors because the window holds reads that made up earlier
delays. The pace rule of the scrub chapter ("Reads are raised INTERVAL cycles
apart at the most often") and its unit test, which checks every gap against
INTERVAL, would both change.

## Full array times, short

One run at the assumed array times with 16,384 words per stream (a 96-page
file with 24 errors per sector), to check that the test runs there, took 18 min of wall time for
36.5 ms of simulated time:

    Vtb_recorder +test=three_flows +flash_config=time_scale=1 +timeout_us=400000 \
        +sim_limit_us=2000000 +words=16384

| Figure | Value |
|---|---|
| window | 3,444 to 22,714 us |
| recording | 43.5 MB/s |
| playback | 2.7 MB/s, reads 1,113 us on average and up to 4,300 us |
| scrub | 1.6 MB/s |
| peak pool occupancy | 48 of 48 |
| programs, slow | 227, 33 |
| erases, slow | 242, 18 |

Every played word compared equal. With so few words per stream the window
lies inside the first round of erases, in which every die erases sixteen
blocks one after another (runs/2026-12-21-long-1.md). The pool filled, and the
run does not show whether the reads waited for slots or for erasing dies. The
figures say nothing of the steady state.

## Not run

The runs at full array times of the intended length (`make -C tb/top
long-assumed` and `long-allmax`) were not made. Scrub with a third read in
flight was not tried, and neither trial was run at full array times or
through the short suite.
