# Data-link protocol models, run 3, 2026-12-23

Commands, from `murphi/`, with rumur v2025.02.02-1 (Debian package), cc with
`-O2 -mcx16` and 2 verifier threads per run, on a machine shared with other
jobs, with `murphi/link_messages.m` and `murphi/Makefile` as committed with
this record:

    make model BUILD=/var/cache/recorder-build/h-model3/murphi
    make fault-check BUILD=/var/cache/recorder-build/h-model3/murphi

```
link_messages-warm: pass, 3364288 states, 48 s
link_messages-one-vc: pass, 692854 states, 9 s
link_messages-restart-one-vc: pass, 483712 states, 6 s
link_messages-drops: pass, 1698078 states, 23 s
retry_pipeline-safety: pass, 3354226 states, 94 s
retry_pipeline-one-vc: pass, 549578 states, 37 s
6 passed, 0 failed
```

```
link_messages-no-refresh: fails as intended (violated), 6627376 states, 114 s
link_messages-expected-cleared: fails as intended (Assertion), 152312 states, 1 s
link_messages-no-init-answer: fails as intended (violated), 2946536 states, 44 s
retry_pipeline-no-stall: fails as intended (refilled), 175944 states, 3 s
retry_pipeline-reads-kept: fails as intended (out.of.order), 404332 states, 8 s
retry_pipeline-no-settle: fails as intended (outside.the.window), 621278 states, 14 s
link_messages-cold-while-down: fails as intended (link.comes.up), 701726 states, 8 s
link_messages-seen-cold-kept: fails as intended (frame.lost), 34549 states, 0 s
link_messages-far-cold-reset: fails as intended (frame.lost), 50841 states, 1 s
link_messages-answer-resets: fails as intended (frame.lost), 15434 states, 0 s
link_messages-no-answer-cold: fails as intended (link.comes.up), 535724 states, 6 s
link_messages-up-without-cold: fails as intended (frame.lost), 61558 states, 0 s
link_messages-unbounded-delay: fails as intended (frame.lost), 148337 states, 1 s
13 passed, 0 failed
```

The other figures below come from copies of the model with constants set by
hand (`sed` on the constant lines), compiled and run the same way. The
whole-model and two-VC restart runs were not repeated through `model-full`.

## The model

The message model now has both ends with the initialization rules of the data
link at 1d4cb19 (`my_cold`, `far_cold`, `far_settled`, the answer with COLD,
an own-COLD end that goes up only on COLD, rule 1 for INITs with UP clear only,
the window error recovery), a cold power-up start beside the warm one, the
external reset of A in any state, any number of port resets and clock
losses at both ends, and the assertion "frame lost by a cold start that no
reset called for". A frame may be dropped by a cold start only if it was sent
after an external reset or a window error and before both ends made their
cold starts.

## The echoed COLD needs a delay bound

The data link's INITs outside up carry COLD while its own or a kept far COLD
is set. With no bound on the time a word spends on the wire, the whole model
fails (6,000,321 states, 71 s, 1 thread). Short trace:

```
 1-7  both ends start cold, B goes up cold
 8    port reset of B
 10   A goes up cold on B's INIT (SEEN, COLD)
 13   B, down, receives A's INIT with COLD and keeps it (far_cold)
 14   port reset of B, far_cold kept
 16   B sends INIT, SEEN clear, COLD set: the echo of A's old COLD
 17-19  B goes up cold on A's INITs, far_cold cleared
 20   port reset of B
 24   the INIT of step 16 reaches A: A, seen, keeps COLD
 26   B goes up warm on A's INIT without COLD
 27-28  A sends INIT with COLD (its kept far COLD) and goes up cold
 31   B, entered warm, takes A's INIT with SEEN and COLD as a new reset: seen
 32-36  A sends frame 0, both ends make a second cold start, frame 0 lost
```

The INIT of step 16 stays on the wire while A, its receiver, sends three INITs. On the device
the one-way delay is a few word periods and INIT goes out every 25.6 word
periods. The model now delivers, loses or flushes every word before its
receiver has sent two periodic INITs after it (`DELAY_INITS` 2). The data
link's INIT timer is free running, so with a one-way delay below one INIT
interval at most one timer period ends while the word is on the wire, and one
more INIT can go out at once when the end leaves up, because `init_due` stays
set while up. The bound of one INIT (`DELAY_INITS` 1) was also run. The
design with the echo removed (INITs carry only the end's own COLD,
`ECHO_FAR_COLD` 0) was run with no bound.

| Scope | Echo, no bound | No echo, no bound | Echo, 1 INIT | Echo, 2 INITs |
|---|---|---|---|---|
| whole | fails, 6,000,321 states, 71 s (1 thread) | 60,279,576, 1,159 s | 68,531,656, 1,321 s | 82,071,156, 1,572 s |
| warm start only (`COLD_POWER_UP` 0) | fails, 6,397,515, 80 s (1 thread) | covered by whole | covered by whole | covered by whole |
| external reset while up, consumer stop off (`CONSUMER_STOP` 0, `RESTART_ANYWHERE` 0) | fails, 1,630,878, 10 s | 25,084,086, 525 s | 28,534,454, 583 s | 34,145,240, 610 s |
| two drops of B, 1 VC (`MAX_B_DROPS` 2) | fails, 544,956, 2 s | 1,146,376, 14 s | 1,351,116, 18 s | 1,698,078, 23 s |
| one port reset, 2 VCs, consumer stop off | 30,194,756, 605 s | 30,167,964, 577 s | 32,061,222, 583 s | 34,589,066, 578 s |

Every passing run includes the liveness properties. The echo with no bound
rows are from the model as it stood before this run. Both ways pass: the echo
under the bound, and no echo without one. The data link keeps the echo, so
the committed model has the bound, and the one-way delay from one data link
to the other, lanes and cable included, must stay below one INIT interval of
64 word_clk cycles. `link_messages-unbounded-delay` in `make fault-check`
keeps the failure without the bound.

## Counterexamples of the earlier rules

The rules of the data link at 1f8fd61 (rule 1 after a warm entry only and
for answers too, no COLD in answers, an own-COLD end up on any INIT with
SEEN, no echo) fail the scope with one port reset and 2 VCs in 5 s (1,188,118
states) with "frame released that B never committed":

```
 1-13  both ends up cold, B commits frame 0 (expected 1), ACK not yet sent
 14    port reset of A; 15-16 A's INIT without SEEN takes B to seen
 17    external reset of A: retry buffer and numbers cleared, own COLD set
 18-21 B's INITs (SEEN, COLD clear, expected 1) take A up, cold, without
       B ever seeing A's COLD
 22-24 A answers B's INIT without COLD, B goes up warm
 27-30 A sends its new frame 0, B takes it as a repeat and acknowledges 1,
       A releases a frame that B never committed
```

With an own-COLD end required to go up on COLD only, this path is closed.

Rule 1 applied to answers too (`link_messages-answer-resets`) fails in
`fault-check` with a frame lost:

```
 1-7   both ends start cold, B goes up cold
 8-9   A sends INIT with SEEN and COLD, A goes up cold on B's INIT
 10-11 B's FCT settles A (far_settled)
 12    B answers A's INIT: SEEN, UP and COLD, because B has heard only INITs
 13    A sends frame 0
 14    the answer takes A, settled, to seen with COLD kept
 15-18 frame 0 lost, A's INIT with COLD, B's answer, A goes up cold again
       and drops frame 0, which no reset called for
```

An answer carries COLD while its sender has heard only INITs since a cold
entry, so rule 1 must leave answers alone.

## Not run, and findings

Two rule variants do not fail. Rule 1 after a warm entry only
(`SETTLED_BY_WORDS` 0) and no window error recovery (`WINDOW_RECOVERY` 0)
pass the one-VC scope with any resets (1,254,986 and 692,854 states). On the
model without the echo, the whole model found no error in either within
300 s, and the runs were stopped there. Neither is in `make fault-check`. The
whole model and the two-VC restart scope take 1,572 s and 578 s, so they are
in `make model-full` only, which was not run as a make target. `make
model-deep` was not run. The traces above have no scenario in
`tests/cases/link/` yet. The delay bound is a requirement on the lanes and
cable that the model assumes and no test checks. The FCT refresh variant now
fails on the liveness of VC 1 rather than by deadlock.
