# Place and route of the whole device, run 13

Run 13 places the netlist of commit 1d4cb19, the data link with its final
COLD rules. An end that reports COLD goes from SEEN to UP only on an INIT
with COLD. INITs sent outside UP carry COLD while the end's own or a kept far
COLD is set, and an answer carries COLD while the far end has sent only INITs
since a cold entry. An up end goes to SEEN on an INIT with SEEN and COLD and
UP clear after a warm entry or once the far end has been up since
(`far_settled`). An expected number outside the transmitter's window while up
takes the link DOWN with the end's own COLD. Run 12 (2e24e79) had the last two
rules only. The extended message model then showed that a reset end could go
up on INITs sent before its COLD arrived and that the far end then went up
warm on its answer, releasing a frame that was never committed; the first
two rules close that order. Run 13 is the result; run 12 is kept for the
comparison.

The flow is that of runs 11 and 12: yosys 0.69 `synth_ecp5 -nowidelut`,
`make pnr-seeds` with nextpnr-ecp5 0.11.1 `--placer static` and the EBR
regions of `flow/floorplan.py`, one process per seed, 45 to 68 minutes per
seed on a machine shared with simulations.

## Results

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 12 seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 100 | 92.7 | 89.7 | 87.2 | 92.2 | 90.3, 88.2, 89.4, 85.6 |
| fio_clk | 200 | 171.0 | 198.3 | 185.7 | 128.6 | 192.2, 148.1, 149.2, 127.8 |
| word_clk[0] | 125 | 124.2 | 132.0 | 133.5 | 116.0 | 128.5, 139.2, 134.2, 152.1 |
| word_clk[1] | 125 | 111.4 | 125.1 | 134.9 | 124.9 | 127.6, 143.0, 133.0, 121.2 |
| rx_clk (both) | 125 | 156.6, 152.6 | 157.4, 164.5 | 163.0, 156.7 | 146.8, 166.2 | met |
| ecc_clk | 75 | 96.0 | 110.4 | 110.2 | 100.2 | met |
| cpu_clk | 50 | 99.3 | 99.6 | 107.3 | 93.5 | met |
| tx_pll_clk (both) | 250 | 478.2, 591.7 | 537.3, 533.0 | 514.7, 547.3 | 531.1, 499.0 | met |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

```
make pnr-seeds:
| 1 (committed) | missed | $glbnet$fio_clk 171.0 of 200.0 MHz, $glbnet$sys_clk 92.7 of 100.0 MHz, $glbnet$word_clk[0] 124.2 of 125.0 MHz, $glbnet$word_clk[1] 111.4 of 125.0 MHz, ...
| 2 | missed | $glbnet$fio_clk 198.3 of 200.0 MHz, $glbnet$sys_clk 89.7 of 100.0 MHz, ...
| 3 | missed | $glbnet$fio_clk 185.7 of 200.0 MHz, $glbnet$sys_clk 87.2 of 100.0 MHz, ...
| 4 | missed | $glbnet$fio_clk 128.6 of 200.0 MHz, $glbnet$sys_clk 92.2 of 100.0 MHz, $glbnet$word_clk[0] 116.0 of 125.0 MHz, $glbnet$word_clk[1] 124.9 of 125.0 MHz, ...
release bar missed: the committed seed misses
make: *** [Makefile:163: pnr-seeds] Error 1
```

Every seed routed and missed `sys_clk` and `fio_clk`, and seeds 1 and 4 both
`word_clk`s, so the release bar is missed and the target fails.
Utilization: 76,790 of 83,640 TRELLIS_COMB (91.8%), 47,336 TRELLIS_FF, 170 of
208 DP16KD, 3 MULT18X18D. The EBR rows are those of runs 11 and 12.

## Causes

```
seed 3 sys_clk: 11.47 ns (9.63 ns routing), resets.sys_unit[3].copy.q -> decoders.decoder[0].unit.pages.parity[5]
seed 2 sys_clk: 11.15 ns (9.14 ns routing), decoders.decoder[1].unit.pages.page_done -> decoders.decoder[0].unit.pages.parity[7]
seed 4 sys_clk: 10.84 ns (8.54 ns routing), decoders.decoder[1].unit.pages.page_sent -> decoders.decoder[0].unit.pages.parity[5]
seed 1 sys_clk: 10.79 ns (9.50 ns routing), flash[1].controller.held_valid -> flash[1].controller.held_valid
seed 1 word_clk[1]: 8.98 ns, resets.port[1].word_unit[0].copy.q -> link[1].link_layer.transmitter.tx_data
seed 4 word_clk[0]: 8.62 ns, resets.port[0].word_unit[0].copy.q -> link[0].link_layer.transmitter.tx_data
seed 4 fio_clk: negedge -> posedge 3.89 ns, flash[1].controller.pins.toggle_fall -> toggle_seen
```

The failing paths are those of runs 9, 11 and 12: the page hand-off between
the two decoders through its synchronous reset, a channel's command hold, the
strobe phase flag of a channel, and the reset copy of a port to the
transmitter's output register, 5 to 9.6 ns of wire. No critical path in the
four logs passes through `far_settled`, `my_cold` or `init_cold_flag`. Out of
context the data link of 1d4cb19 meets word_clk at 175.32, 175.47 and
167.34 MHz against 166.67. The fixes named in run 9 are not made.

## Release checks on the run 13 netlist

| Check | Result |
|---|---|
| crossing check of the synthesized netlist (`make -C tests/crossings design`) | 239 passed, 0 failed |
| crossing check with routed delays (`design-routed`), seeds 2, 3 and 4 | 287 passed, 2 failed: sys_clk to negedge fio_clk, 2.46, 2.49 and 3.77 ns against 1.9 ns, the strobe phase toggle |
| the same, seed 1 | 285 passed, 4 failed: toggle 2.55 ns, and sys_clk to fio_clk 4.06 ns against 4.0 ns |
| four-state run (`make xcheck`) | 29 passed, 0 failed; the planted fault fails (28 passed, 1 failed) |
| smoke test on the synthesized netlist (`make netlist-smoke`) | passes, 524 scoreboard checks; the planted block RAM fault fails; build 658 s, run 533 s |
| line coverage (`make coverage`) | not run on this RTL (the run started on c003ad5 was stopped when the rules changed) |

![placement](2026-12-23-pnr-13.png)

Run 13, seeds 1 to 4, left to right. Port logic is cyan, switch blue, file
engine, scrub and playback orange, decoders magenta, channels green.

## Not checked

As in runs 11 and 12, nextpnr printed no hold line at any stage, so the 0 hold
violations rest on its count being printed only when not zero. The images
(`make images`) were not placed on this netlist. No ECO or metal-change
script exists for any run, so none is kept.
