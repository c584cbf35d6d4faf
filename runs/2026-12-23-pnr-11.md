# Place and route of the whole device, runs 10 and 11

Both runs are `make pnr-seeds` of the flow that now judges the release bar:
seeds 1 to 4 each run to their end, `scripts/pnr_report.py` judges setup from
the report and from the log after routing, and hold from the log's count of
hold (min time) violations, and `scripts/pnr_judge.py` reports all four and
fails unless the committed seed and one other meet every clock. The floorplan
is the EBR part of `flow/floorplan.py` (`FLOORPLAN_REGIONS=ebr`, the default
since run 9 showed that every seed leaves legalization with it). yosys 0.69
`synth_ecp5 -nowidelut` took 3 minutes; nextpnr-ecp5 0.11.1 `--placer
static`, one process per seed, on a machine shared with simulations.

Run 10 placed the netlist of 9eb0143 with the repairs of the decoder register
aliases, the 8b/10b running disparity, the time-out recovery of the file
engine, and a first COLD rule of the data link (kept from any state). The
message model and the port test `cold_restart_warm` then showed that rule
wrong: a COLD with SEEN that arrives while up, from a far end finishing its
cold start, was kept and made a later warm initialization a cold start of
this end alone. Run 11 places the netlist with the final rule (while up, only
an INIT without SEEN carries a COLD to keep; the flag survives a port reset),
which is the RTL of commit 1a4264c. Run 11 is the result; run 10 is kept for
the comparison.

## Results

| Clock | Target (MHz) | Run 11 seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 10 seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 100 | 86.3 | 87.3 | 89.1 | 82.0 | 78.8, 92.8, 81.2, 83.6 |
| fio_clk | 200 | 138.0 | 153.9 | 163.1 | 119.0 | 185.3, 169.5, 175.2, 174.0 |
| word_clk[0] | 125 | 148.3 | 119.5 | 133.0 | 138.9 | 137.0, 135.6, 131.5, 126.1 |
| word_clk[1] | 125 | 133.7 | 141.7 | 122.8 | 131.5 | 134.7, 133.7, 144.8, 146.0 |
| rx_clk (both) | 125 | 171.2, 154.7 | 166.6, 166.6 | 159.2, 171.5 | 169.4, 160.2 | met |
| ecc_clk | 75 | 102.4 | 103.4 | 101.1 | 116.4 | met |
| cpu_clk | 50 | 96.1 | 105.0 | 110.0 | 95.5 | met |
| tx_pll_clk (both) | 250 | 482.6, 444.0 | 501.8, 498.0 | 572.1, 492.4 | 528.5, 543.2 | met |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

```
run 11, make pnr-seeds (70 min):
| 1 (committed) | missed | $glbnet$fio_clk 138.0 of 200.0 MHz, $glbnet$sys_clk 86.3 of 100.0 MHz, ...
| 2 | missed | $glbnet$fio_clk 153.9 of 200.0 MHz, $glbnet$sys_clk 87.3 of 100.0 MHz, $glbnet$word_clk[0] 119.5 of 125.0 MHz, ...
| 3 | missed | $glbnet$fio_clk 163.1 of 200.0 MHz, $glbnet$sys_clk 89.1 of 100.0 MHz, $glbnet$word_clk[1] 122.8 of 125.0 MHz, ...
| 4 | missed | $glbnet$fio_clk 119.0 of 200.0 MHz, $glbnet$sys_clk 82.0 of 100.0 MHz, ...
release bar missed: the committed seed misses
make: *** [Makefile:163: pnr-seeds] Error 1
```

Every seed of both runs routed and missed `sys_clk` and `fio_clk`, so the
release bar is missed, and the targets fail as they now must (the earlier
flow exited 0 here). Utilization of run 11: 76,829 of 83,640 TRELLIS_COMB
(91.9%), 47,334 TRELLIS_FF, 170 of 208 DP16KD, 3 MULT18X18D; 57,411 LUT4 and
5,737 CCU2C after synthesis. The EBR rows are those of runs 7 and 9 (row 22:
42 port, 2 channel; rows 46 and 70: the pool; row 82: 24).

## Causes

```
seed 4 sys_clk: 12.19 ns (10.90 ns routing), flash[1].controller.held_valid -> flash[1].controller.held_valid (CE)
seed 1 sys_clk: 11.59 ns (9.75 ns routing), flash[3].completion_slice.skid_valid -> flash[3].controller.target_state[3] (CE)
seed 3 sys_clk: 11.22 ns (8.92 ns routing), decoders.decoder[1].unit.pages.page_done -> decoder[1].unit.pages.parity[7] (LSR)
seed 2 sys_clk: 11.46 ns (9.34 ns routing), resets.sys_unit[3].copy.q -> decoders.decoder[0].unit.pages.parity[7] (LSR)
seed 2 word_clk[0]: 8.37 ns (6.53 ns routing), resets.port[0].word_unit[0].copy.q -> link[0].link_layer.transmitter.tx_data (DI)
seed 3 fio_clk: sys_clk -> negedge fio_clk 3.12 ns against 1.9 ns, flash[1].controller.pins.sys_toggle -> toggle_fall
```

The paths are those of run 9: without logic regions a channel's command hold
and target state spread between its pins and the middle of the die (run 10,
seed 1 placed `flash[1].controller.held_valid` at (80,3) and its enable logic
at (109,83)), the decoders' page hand-off clears page state through the
synchronous reset, and the strobe phase flag of a channel, a half-cycle path
at 200 MHz, misses. Two seeds of run 11 also miss a `word_clk` on the path
from a reset copy to the transmitter's data register, 5 to 6.5 ns of routing.
None of the repairs of these runs is on a failing path, except that the
data link's `far_cold` register is the end of `word_clk[0]`'s worst path on
seed 1, which meets. The fixes named in run 9 (a registered decoder hand-off,
the completion slice moved into the channel, channel regions that the static
placer can legalize) are not made.

## Release checks on the run 11 netlist

| Check | Result |
|---|---|
| crossing check of the synthesized netlist (`make -C tests/crossings design`) | 239 passed, 0 failed |
| crossing check with routed delays (`design-routed`), seeds 1, 2, 3 | 287 passed, 2 failed: sys_clk to negedge fio_clk, 3.17, 3.38 and 3.12 ns against 1.9 ns, `flash[1]` strobe phase toggle |
| the same, seed 4 | 283 passed, 6 failed: also fio_clk to sys_clk 4.38 ns and sys_clk to fio_clk 4.78 ns against 4.0 ns |
| four-state run (`make xcheck`) | 29 passed, 0 failed; the planted fault fails (28 passed, 1 failed) |
| smoke test on the synthesized netlist (`make netlist-smoke`) | passes, 524 scoreboard checks, 32 pages compared; the planted block RAM fault fails; build 736 s, run 653 s |

The netlist smoke test first did not build on the current testbench, because
the shim tied lost signals low as single bits and the bench indexes
`dut.cmd_valid`; lost signals are now tied low 256 bits wide. With that, the
run 10 netlist passed (build 736 s, run 587 s, 524 scoreboard checks).

![placement](2026-12-23-pnr-11.png)

Run 11, seeds 1 to 4, left to right. Port logic is cyan, switch blue, file
engine, scrub and playback orange, decoders magenta, channels green.

## Not checked

nextpnr printed no hold line at any stage of either run. By its source, the
timing summary lists hold violations only when there are some, so the count
is 0, but no nextpnr-ecp5 run here has shown a hold violation, so it is not
shown that its min-delay check covers this device's paths. The images
(`make images`) were not placed on these netlists; the processor runs no
program in this netlist, as in runs 7 to 9.
