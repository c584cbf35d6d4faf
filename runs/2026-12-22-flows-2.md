# Three flows at once, run 2

The top-level test `three_flows` again, after the change that run 1 pointed
to. Playback now keeps up to six pages in flight (eight entries in the
playback engine, a playback share of six in the file engine and a playback
result queue of eight), and scrub makes up the time that a read waits behind
its two reads in flight (Scrub engine, section Walk). The engine also holds
back the last page of a stopping extent when the page's metadata record is
lost (Playback engine, section Lost metadata record).

The bench was built with Verilator 5.046 from a copy of the working tree
taken at 23:24 UTC on commit 22964bb, with the uncommitted changes of that
time (among them the firmware, the processor in the top level and the file
engine's erase ahead, none of them made for this run), and with the playback
engine and scrub engine of this change. The array times are scaled to 1/100,
and each flow is offered 5 % above its target (168, 42 and 16.8 MB/s) and
measured from 10 % to 90 % of the recorded words acknowledged:

    Vtb_recorder +test=three_flows +flash_config=time_scale=0.01 +timeout_us=20000 \
        +sim_limit_us=60000 +program=golden.hex +commands=registers +flow_errors=N

Every run passes. The run at 16 errors per sector was made on the final
engine (see "Out-of-context timing"), the others before it.

## Result

| Errors per sector | Recording (MB/s) | Playback (MB/s) | Scrub (MB/s) | Peak pool | Playback read, mean and longest (us) | Slot held after the result (us) | Decoding, mean (us) |
|---|---|---|---|---|---|---|---|
| 0 | 167.9 | 42.0 | 16.8 | 48 of 48 | 261.0, 545.3 | 312.9 | 83.4 |
| 8 | 167.9 | 42.0 | 17.0 | 48 of 48 | 324.7, 563.0 | 245.3 | 149.5 |
| 16 | 167.9 | 41.9 | 17.5 | 48 of 48 | 348.4, 581.2 | 220.9 | 164.5 |
| 24 | 167.9 | 41.9 | 17.5 | 48 of 48 | 356.1, 580.9 | 217.2 | 172.3 |

Before, with four pages in flight and the old scrub pace (run 1):

| Errors per sector | Recording (MB/s) | Playback (MB/s) | Scrub (MB/s) | Peak pool |
|---|---|---|---|---|
| 0 | 167.9 | 40.5 | 16.5 | 44 of 48 |
| 8 | 167.9 | 35.4 | 16.3 | 45 of 48 |
| 16 | 167.9 | 35.3 | 16.2 | 45 of 48 |
| 24 | 167.9 | 32.5 | 15.2 | 45 of 48 |

```
figure measuring window: 5065.0 to 7564.0 us
figure sustained recording rate: 167.9 MB/s of 160.0 (offered 168.0)
figure sustained playback rate: 41.9 MB/s of 40.0 (offered 42.0, 26188 words)
figure sustained scrub rate: 17.5 MB/s of 16.0 (offered 16.8, 10 reads requested)
figure peak pool occupancy: 48 of 48 slots
figure playback read steps, mean (us): slot 0.4, queued 24.0, issued 0.0, read 127.1, to the decoder 32.6, decoded 171.9, to the result 0.1
figure stream 16 played on port 0 VC 0: 49152 of 49152 words, 0 not compared, 0 mismatches
test three_flows: PASS
```

(24 errors per sector). Every played word compared equal in every run, and
scrub's BITS_CORRECTED was 4 x N bits for each of its 20 pages.

## Cause and fix

Playback held a slot from the request for the read, 248 to 345 us on
average, and then for about one page time while the page went out, so four
slots covered 390 us per page at 42 MB/s and fell short. The playback
chapter now derives the read-ahead from the read time at the limit and the
port's rate, (345 + 157) / 97.5 = 5.1 pages, and takes six. A slot is now
held longer after its result (217 to 313 us) because the pages wait in
request order for the port, which is the port's rate and no longer the
reads' time setting the pace.

Scrub kept its pace from the raise of the previous read, so a read that
waited for one of its two slots delayed every later read. A read that waits
now counts the cycles, up to one INTERVAL, and the next gap is shorter by as
much. Its rate over the window is above the offered 16.8 MB/s with errors in
the sectors because the window holds reads that made up delays from before
it. The window holds only ten scrub reads, so one read more or less moves
the figure by about 1.9 MB/s.

The pool reached all 48 slots in every run, against 44 or 45 before, and
recording still held 167.9 MB/s. The pool budget of "Rates and budgets"
counts six slots of read-ahead, and now has to count eight.

## Other runs on the same build

| Test | Result | Figures |
|---|---|---|
| `aligned16` | pass | 158.8 MB/s, peak pool 40 of 48 |
| `metadata_lost` | pass | 7,168 of 7,168 words, 256 not compared, PAGES_SENT 7, WORDS_SENT 7,168, SECTORS_LOST 1, PAGES_UNREADABLE 1, EXTENTS_DONE 1 |

`metadata_lost` plays a loaded file of eight pages whose sector 3 is 25 bits
past the limit on page 3 and on page 7, its last, with records stored as 1,000
valid bytes for 4,096 and 1,912 for 1,904. Page 3 arrives whole and page 7 not
at all. Its first run failed on the bench: it read the counters as soon as the
seventh page had arrived, before the last page's result, which came later
behind an erase on its die, had been decided. The test now waits for
STATUS bit 0 to clear.

The test was also run once on a bad input, a bench built with the engine's
rule of "Lost metadata record" taken out (both records used as read), and
failed as it must:

```
figure stream 16 played on port 0 VC 2: 6872 of 7168 words, 256 not compared, 3294 mismatches
24853.000 us: check failed: every page but the last sent whole, and no word of the last
25435.000 us: check failed: partner 0 logged 10 protocol errors
test metadata_lost: FAIL
```

Page 3 went out as 250 words and page 7 as 478, two words past the file's
1,904 bytes.

## Unit benches

The benches were changed for the interface and the pace only (Read path unit
tests), and run on the working tree with the final engines:

| Command | Result |
|---|---|
| `make -C tb/unit/playback test` | 13 of 13 pass, 6 reads in flight at the peak |
| `make -C tb/unit/playback fault` | 4 of 4 planted faults caught |
| `make -C tb/playback_smoke smoke smoke-bad` | 666,688 checks pass, 72.5 MB/s, 3 of 3 faults caught |
| `make -C tb/unit/scrub test fault` | 14 of 14 pass, 4 of 4 faults caught |
| `make -C tb/scrub_smoke smoke smoke-bad` | 18,240 checks pass, 3 of 3 faults caught |
| `make -C tb/unit/file_read test fault` | 14 of 14 pass, 4 of 4 faults caught |
| `make -C tb/file_smoke smoke smoke-bad` | 5,337 and 5,344 checks pass (without and with erase suspend), 5 of 5 faults caught |
| `make -C tb/unit/file_engine test fault` | 15 of 15 pass, planted fault caught |

The first runs of the scrub benches on the new pace failed in 2 of 14 unit
tests besides the old gap check. The count of cycles waited kept its value
when the walk ended with a read waiting, so the first gap of the next walk was
short, and it also counted the cycles in which the previous request was not
yet taken, which the two-cycle floor already covers. The count is now
cleared while no read is to be raised and counts only while two reads are in
flight.

## Out-of-context timing

Yosys 0.69 and nextpnr-ecp5 0.11, `--placer static`, 133 MHz, routed figures:

| Seed | Playback engine (MHz) | Scrub engine (MHz) |
|---|---|---|
| 1 | 147.45 | 144.13 |
| 2 | 144.70 | 145.18 |
| 3 | 150.22 | 159.95 |

The playback engine with eight entries first reached 138.0, 137.5 and
132.5 MHz. Its worst path ran from the extent queue's head through the LUT
RAM of extent serial numbers into the entries' write enables. The serial
number equals the queue position modulo eight, so the head pointer now
stands for it, which is the same logic. The top-level runs above were made
before that change and the unit benches after it. `three_flows` at 24 errors
per sector and `metadata_lost` were run again on a bench built with the final
engine and gave the same figures (41.9 MB/s of playback, 17.5 MB/s of scrub,
48 of 48 slots, and the counters 7, 7,168, 1, 1, 1).

## Short suite

`make -C tb/top short JOBS=2` on the same design, rebuilt with the test's
wait for an idle engine, with
`three_flows` (24 errors per sector) and `metadata_lost` now in the suite:
21 of 21 pass in 2,710 s, two at a time on a machine with a load of about 22.

| Test | Wall time (s) | Test | Wall time (s) |
|---|---|---|---|
| `playback_port_reset` | 574 | `ecc_reset_decoding` | 229 |
| `port_reset_commit` | 540 | `clock_drop` | 231 |
| `port_reset_ack` | 501 | `aligned16` | 193 |
| `playback_all` | 428 | `erase_suspend` | 184 |
| `three_flows` | 286 | `metadata_lost` | 170 |
| `reset_port1` | 249 | `lane_errors` | 165 |
| `reg_clock_loss` | 241 | `smoke` | 164 |
| `reset_port0` | 236 | `channel_reset_tprog` | 164 |
| `bit_errors` | 211 | `channel_reset_datain` | 156 |
| `reset_ecc` | 156 | `reset_channel3` | 152 |
| `program_failure` | 136 | | |

## Not run

- `three_flows` at the assumed array times (`make -C tb/top long-assumed` and
  `long-allmax`).
- The fault checks of the top-level bench (`fault-check`,
  `pending-fault-check`).
- The pool budget with eight slots of read-ahead was not derived again here.
  The pool was full in every `three_flows` run, so whether four slots of
  margin ride out the slow tenth of programs at full array times is open.
