# Place and route of the whole device, run 12

Run 12 places the netlist of commit 2e24e79, which adds two rules to the data
link. An up end whose last entry to UP was warm, or whose far end has sent an
ACK, NACK, FCT or frame since the entry (`far_settled`), keeps the COLD of an
INIT with SEEN and goes to SEEN, because the far end must have been reset
since. An expected number outside the transmitter's window while up takes the
link DOWN and sets the end's own COLD, so its INITs carry COLD with SEEN clear
and both ends make a cold start. Run 11's netlist had neither: after a warm
entry the far end's COLD was answered and ignored, and a window error was only
counted.

The flow is that of run 11: yosys 0.69 `synth_ecp5 -nowidelut` (3.5 min),
`make pnr-seeds` with nextpnr-ecp5 0.11.1 `--placer static` and the EBR
regions of `flow/floorplan.py`, one process per seed, 56 minutes for all four
on a machine shared with simulations. `scripts/pnr_report.py` judges setup
from the report and from the log after routing, and hold from the log's
count of hold violations; `scripts/pnr_judge.py` reports all four seeds.
An earlier start of this run on 1f8fd61 (the warm-entry rule alone) was
stopped during placement when the rule was extended to `far_settled`.

## Results

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 11 seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 100 | 90.3 | 88.2 | 89.4 | 85.6 | 86.3, 87.3, 89.1, 82.0 |
| fio_clk | 200 | 192.2 | 148.1 | 149.2 | 127.8 | 138.0, 153.9, 163.1, 119.0 |
| word_clk[0] | 125 | 128.5 | 139.2 | 134.2 | 152.1 | 148.3, 119.5, 133.0, 138.9 |
| word_clk[1] | 125 | 127.6 | 143.0 | 133.0 | 121.2 | 133.7, 141.7, 122.8, 131.5 |
| rx_clk (both) | 125 | 147.0, 164.0 | 155.2, 176.8 | 168.5, 161.3 | 160.1, 164.5 | met |
| ecc_clk | 75 | 103.3 | 109.4 | 99.5 | 109.5 | met |
| cpu_clk | 50 | 93.1 | 94.1 | 94.2 | 100.8 | met |
| tx_pll_clk (both) | 250 | 542.6, 485.9 | 458.1, 532.8 | 490.9, 561.5 | 492.4, 502.3 | met |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

```
make pnr-seeds:
| 1 (committed) | missed | $glbnet$fio_clk 192.2 of 200.0 MHz, $glbnet$sys_clk 90.3 of 100.0 MHz, ...
| 2 | missed | $glbnet$fio_clk 148.1 of 200.0 MHz, $glbnet$sys_clk 88.2 of 100.0 MHz, ...
| 3 | missed | $glbnet$fio_clk 149.2 of 200.0 MHz, $glbnet$sys_clk 89.4 of 100.0 MHz, ...
| 4 | missed | $glbnet$fio_clk 127.8 of 200.0 MHz, $glbnet$sys_clk 85.6 of 100.0 MHz, $glbnet$word_clk[1] 121.2 of 125.0 MHz, ...
release bar missed: the committed seed misses
make: *** [Makefile:163: pnr-seeds] Error 1
```

Every seed routed and missed `sys_clk` and `fio_clk`, so the release bar is
missed and the target fails. Utilization: 76,831 of 83,640 TRELLIS_COMB
(91.9%), 47,336 TRELLIS_FF, 170 of 208 DP16KD, 3 MULT18X18D, two cells and
two flip-flops more than run 11. The EBR rows are those of run 11.

## Causes

```
seed 4 sys_clk: 11.68 ns (9.84 ns routing), flash[3].completion_slice.skid_valid -> flash[3].controller.target_state[1]
seed 2 sys_clk: 11.34 ns (10.04 ns routing), flash[0].controller.held_valid -> flash[0].controller.held_valid
seed 3 sys_clk: 11.18 ns (8.88 ns routing), decoders.decoder[1].unit.pages.page_sent -> decoders.decoder[0].unit.pages.parity[5]
seed 1 sys_clk: 11.08 ns (8.59 ns routing), flash[0].controller.target_state[2] -> flash[0].controller.grant_step
seed 4 word_clk[1]: 8.25 ns, resets.port[1].word_unit[0].copy.q -> link[1].link_layer.transmitter.tx_data
seed 2 fio_clk: 6.75 ns, flash[0].controller.pins.toggle_last -> f0_we_n output register
seed 4 fio_clk: negedge -> posedge 3.91 ns, flash[1].controller.pins.toggle_fall -> toggle_seen
```

The failing paths are those of runs 9 and 11: a channel's command hold and
target state spread between its pins and the middle of the die, the page
hand-off between the two decoders through its synchronous reset, and the
strobe phase flag of a channel, a half-cycle path at 200 MHz. Neither new rule
is on a failing path; no critical path in the four logs passes through
`far_settled` or `my_cold`. The fixes named in run 9 (a registered decoder
hand-off, the completion slice moved into the channel, channel regions that
the static placer can legalize) are not made.

## Release checks on the run 12 netlist

| Check | Result |
|---|---|
| crossing check of the synthesized netlist (`make -C tests/crossings design`) | 239 passed, 0 failed |
| crossing check with routed delays (`design-routed`), seeds 1 and 3 | 287 passed, 2 failed: sys_clk to negedge fio_clk, 2.67 and 3.09 ns against 1.9 ns, `flash[1]` strobe phase toggle |
| the same, seed 2 | 285 passed, 4 failed: toggle 3.46 ns, and sys_clk to fio_clk 4.09 ns against 4.0 ns (`flash[0]` DQ level) |
| the same, seed 4 | 285 passed, 4 failed: toggle 4.32 ns, and fio_clk to sys_clk 4.01 ns against 4.0 ns (`flash[0]` DQ samples) |
| four-state run (`make xcheck`) | 29 passed, 0 failed; the planted fault fails (28 passed, 1 failed) |
| smoke test on the synthesized netlist (`make netlist-smoke`) | passes, 524 scoreboard checks, 32 pages compared, links up at 2,670 us; the planted block RAM fault fails; build 757 s, run 556 s |
| data link out of context (`make -C rtl/dlink ooc`, 2e24e79) | word_clk 170.13, 170.82, 178.76 MHz against 166.67; sys_clk 141.78, 141.60, 145.82 against 133.33 |

![placement](2026-12-23-pnr-12.png)

Run 12, seeds 1 to 4, left to right. Port logic is cyan, switch blue, file
engine, scrub and playback orange, decoders magenta, channels green.

## Not checked

As in run 11, nextpnr printed no hold line at any stage, so the 0 hold
violations rest on its count being printed only when not zero. The images
(`make images`) were not placed on this netlist. No ECO or metal-change
script exists for any run, so none is kept.
