# Place and route of the whole device, run 9

The netlist of run 8 (commit 46fd0d8 with the files of 1e3bdcd: the registered
port-register read, the channel command and completion slices, the decoder
page count a cycle later), placed with only the EBR part of
`flow/floorplan.py` (pool, spare, port and FIFO regions of the EBRs, no logic
regions), because every seed of run 8 stayed in strict legalization with the
logic regions. nextpnr-ecp5 0.11.1 `--placer static`, seeds 1 to 4 side by
side from 00:59 UTC, on a machine shared with simulations and a CI run. The
floorplan was the committed script cut after its EBR part; that variant is
not a make target.

Every seed left legalization within 10 minutes. Seeds 1 and 3 routed in 99
and 100 minutes. Seeds 2 and 4 were still routing at 02:52 UTC (overuse 3,894
and 227) and were stopped when the session ended.

## Results

| Clock | Target (MHz) | Seed 1 | Seed 3 | Run 7, best (seed 4) |
|---|---|---|---|---|
| sys_clk | 100 | 90.8 | 93.4 | 95.0 |
| p0_word_clk | 125 | 137.3 | 137.5 | 115.2 |
| p1_word_clk | 125 | 141.0 | 149.9 | 146.5 |
| p0_rx_clk | 125 | 162.4 | 170.6 | 185.5 |
| p1_rx_clk | 125 | 176.9 | 174.5 | 171.0 |
| fio_clk (negedge to posedge) | 200 | 171.0 | 138.7 | 247.9 |
| ecc_clk | 75 | 104.3 | 90.0 | 117.6 |
| cpu_clk | 50 | 106.4 | 100.0 | 117.2 |
| tx_pll_clk (both) | 250 | 521.1, 540.5 | 527.1, 536.8 | met |

The port-register read no longer limits `p0_word_clk`, which now meets with
10% to spare on both seeds. `sys_clk` misses by 7 to 9%, and `fio_clk` misses
on the strobe phase flag, as in run 7B without the channel regions.

## Causes

```
seed 3 sys_clk: 10.70 ns (8.40 ns routing, 11 LUTs), decoders.decoder[1].unit.pages.page_busy
  -> decoders.page_turn -> decoders.decoder[0].unit.page_valid -> decoder[0].unit.pages.parity[6] (LSR)
seed 1 sys_clk: 11.01 ns, 17 steps, flash[3].completion_slice.skid_valid
  -> flash[3].controller.target_state[0]
seed 3 fio_clk: negedge to posedge 3.61 ns, flash[1].controller.pins.toggle_fall -> toggle_seen
seed 3 sys_clk to negedge fio_clk: 3.04 ns against the 1.9 ns bound, flash[1].controller.pins.sys_toggle -> toggle_fall
```

The decoder path is the hand-off of a page between the two decoders: the
alternation (`page_turn`) and the ready of both decoders decide in one cycle
which decoder takes the page, and that decision clears the taking decoder's
page state through its synchronous reset. Registering the hand-off costs a
cycle per page and removes the path across both decoders.

The completion slice of run 8 registers the file engine's side, but the
slice's ready still enters the channel's target state logic, which without
the channel regions is spread away from the slice. A slice placed with the
channel, or a registered ready inside the channel, is the fix.

Without logic regions the channels spread, and the strobe phase flag, a
half-cycle path at 200 MHz, misses as it did in run 7B. The channel regions
cannot be put back on this netlist while the static placer's strict
legalization does not end with them (run 8). The design uses 91% of the
logic sites, which limits both.

## Utilization

As run 8: 76,265 of 83,640 TRELLIS_COMB (91.2%), 47,146 TRELLIS_FF, 170 of 208
DP16KD, 3 MULT18X18D, 198 of 365 TRELLIS_IO.

## EBR placement by row

The same on both routed seeds, and as in run 7:

| Row | Used | Switch | Ports | Channels | File engine | Processor | Decoders |
|---|---|---|---|---|---|---|---|
| 22 | 44 | 0 | 42 | 2 | 0 | 0 | 0 |
| 46 | 52 | 52 | 0 | 0 | 0 | 0 | 0 |
| 70 | 50 | 50 | 0 | 0 | 0 | 0 | 0 |
| 82 | 24 | 0 | 0 | 6 | 8 | 6 | 4 |

![placement](2026-12-22-pnr-9.png)

Seeds 1 and 3, left to right. Port logic is cyan, switch blue, file engine,
scrub and playback orange, decoders magenta, channels green.

## Not checked

Hold times (nextpnr-ecp5 reports none); seeds 2 and 4 to the end; the routed
crossing check of `tests/crossings` on these netlists (the strobe toggle
figure above is from the report's worst path of the clock pair); the
processor with its firmware, which this netlist does not contain.
