# Place and route of the whole device, run 8

Commit 46fd0d8 with these files changed: `rtl/ctrl/port_regs.v` (a request is
held, then read in two registered steps), `rtl/top/recorder_top.v` (a command
and a completion `register_slice` per channel), `rtl/common/register_slice.v`
(new), `rtl/files.f`, `rtl/ecc/decoder_pages.v` (the correction count added a
cycle later, one counter per sector), `flow/floorplan.py` (channel regions to
the middle of the die, decoder regions, the fill check), `Makefile` (a time
limit on `make pnr`) and `scripts/pnr_report.py` (placement picture coloured by
unit). yosys 0.69 `synth_ecp5 -nowidelut` took 11 minutes. nextpnr-ecp5
0.11.1 `--placer static` ran `make pnr-seeds` (seeds 1 to 4) from 22:11 UTC
and `make pnr SEED=5` and `SEED=6` from 23:11, on a machine shared with other
jobs at a load of 15 to 17 on 15 cores. The processor runs no program, as in
run 7.

No seed finished placement. Every seed stayed in the static placer's strict
legalization (`Strict legalising 76581 cells...`), and so did every trial on
this netlist below, whatever its logic regions, and two trials on commit
46fd0d8 alone. There is no clock figure for this netlist.

## Result

| Seed | Strict legalization from | State |
|---|---|---|
| 1 | about 22:22 | not done at 00:58, stopped |
| 2 | about 22:22 | not done at 00:58, stopped |
| 3 | about 22:22 | not done at 22:49, stopped to free a core for trial V2 |
| 4 | about 22:22 | not done at 22:49, stopped to free a core for trial V2 |
| 5 | about 23:24 | not done at 00:58, stopped |
| 6 | about 23:24 | not done at 00:58, stopped |

The targets (`sys_clk` 100 MHz, `p0_word_clk` and `p1_word_clk` 125 MHz, and
the six other clocks) are therefore neither met nor missed on any seed. The
best complete figures are still those of run 6 (`sys_clk` 97.1, `p0_word_clk`
109.8 MHz) and run 7 (seeds 3 and 4: 91.7 and 95.0, 110.4 and 115.2 MHz).

## Trials

Static placer and seed 1 unless noted. "Run 7 netlist" is the synthesized
netlist of run 7 (commit 9a36794), "run 8 netlist" that of this run.

| Trial | Netlist | Change | Outcome |
|---|---|---|---|
| T1 | run 7 | heap placer, run 7 floorplan | stopped after its second iteration with `Unable to find legal placement for cell 'flash[5].controller.pins.we_fio_TRELLIS_FF_Q_3' of type 'TRELLIS_FF' after 10001 attempts` |
| T2 | run 7 | as T1, `--placer-heap-cell-placement-timeout 20000` | the same error on the same cell |
| T3 | run 7 | seed 3, `--router router2` | placement identical to run 7 seed 3 (HPWL 683,709 after legalization); router2 overuse 123,942 at iteration 1, 17,585 at 9, 22,003 at 13 after about 20 minutes, stopped. router1 had routed this placement in 5,805 s |
| T4 | run 7 | channel regions to the middle of the die | strict legalization done in under 8 minutes, where run 7 seed 1 with the channel regions of runs 3 to 7 was not done after 25. router2 overuse 13,378 at iteration 10 and rising, stopped. The same placement again for router1 was stopped in its annealing to free a core |
| V1 | run 8 | no decoder pipeline regions | legalizing from about 22:44, stopped at 23:26 |
| V2 | run 8 | channel regions only, the floorplan of T4 | legalizing from about 22:58, stopped at 23:34 |
| V3 | run 8 | only the `pins` logic of each channel in a region | legalizing from about 23:10, stopped at 23:34 |
| V4 | run 8 | heap placer, EBR regions only | `Unable to find legal placement for cell 'flash[3].controller.pins.pair_late_TRELLIS_FF_Q_15'` in its first iteration |
| S | run 8 RTL without `-nowidelut` | synthesis only | 57,508 LUT4, 5,842 PFUMX and 504 L6MUX21 against 57,101 LUT4, so no saving; not placed |
| H1 | commit 46fd0d8 alone | run 7 floorplan | legalizing from about 00:15, stopped at 00:26 (this is the floorplan that stalled run 7 seed 1) |
| H2 | commit 46fd0d8 alone | the floorplan of T4 | legalizing from about 00:35, not done at 00:58, stopped |
| I | run 8 | the committed floorplan, and 78,233 logic cells bound first at the sites that run 7 seed 3 gave cells of the same name (1,173 refused as illegal, carry chains and distributed RAM left out) | the remaining 27,268 cells legalizing from about 00:10, not done at 00:58, stopped |

The scripts of trials V1 to V4 and I are variants of `flow/floorplan.py` kept
outside the repository.

## Causes

The run stops in the placer, before any path is timed. In the static placer's
source in the nextpnr repository (read for this run; its version against
0.11.1 was not checked) the strict legalization takes one cell at a time, draws
random sites in a square around its spread position that widens after every
few draws, takes a legal site inside the cell's region, and rips up a placed
cell when the square has grown past a limit. A ripped-up cell is queued again.
Nothing in the log shows progress once `Strict legalising` is printed.

The trials separate the causes only in part:

- Logic regions can lengthen the legalization: on the run 7 netlist the regions
  beside the pins stalled seeds 1 and 2, and the regions reaching to the
  middle of the die let seed 1 finish (T4).
- On the current netlists the regions are not the cause: the run 8 netlist
  stalled with every floorplan tried, down to 128 cells per channel held
  beside the pins (V3), and commit 46fd0d8 alone stalled with the floorplan
  that let the run 7 netlist finish (H2).
- The changes of this run are not the only cause: commit 46fd0d8 alone stalls
  too. They add 389 LUT4, 45 CCU2C and 882 FF, and take the device from 90.5%
  to 91.2% of the TRELLIS_COMB sites.
- The heap placer fails in its first iterations on an `fio_clk` register of
  the strobe logic of some channel, with and without logic regions, so it
  offers no way round.

The design is at 91% of the logic sites, and at that fill whether the strict
legalization finishes depends on the netlist and the seed: run 6 (92.3%)
finished on seed 1, its primary image did not in two hours on seed 1 and
finished on seed 2, run 7 finished on two seeds of four. The next run needs a
design that uses fewer logic sites. Candidates found in a synthesis that keeps
the hierarchy (LUT4 plus two per CCU2C): the file engine with 5,275 LUTs
against the requirements' 2,600 for file engine and scrub together, the system registers
1,033 LUT4 and 79 FF for one read multiplexer, the two switch rotators 3,744
LUT4 and as many FF, the command slices of this run (about 240 LUT4 and 480
FF, where a one-entry slice would do for commands, which are thousands of
cycles apart). Without a smaller design, more seeds side by side with a time
limit on each are the only lever left in the flow.

The paths that limited runs 6 and 7 are fixed in the RTL, but their effect is
unmeasured:

| Path in run 7 | Fix |
|---|---|
| `fabric.crossing[0].cdc.dst_request` -> port register read multiplexer -> `reg_response`, 9.06 ns | the request is held in `port_regs`, then each group of four registers picks its word into a register, then the group is picked; `reg_ready` three word-clock cycles after `reg_valid` instead of one |
| `flash[7].controller.cpl_valid` -> `files.cpl_ready`, 10.52 ns | a `register_slice` on each channel's completion interface, and one on its command interface, where `cmd_ready` came from the channel's target state back into the file engine |
| `decoders.decoder[0].unit.pages.applied[1]` -> `fix_bits` carry chain -> `applied[1]`, 10.91 ns | the count added a cycle later in a counter of its own per sector, and the page side held in a region |
| reset copies (run 6) | not changed: no reset path was among the worst paths of run 7 |

## Utilization

After synthesis, against the estimates of the requirements (LUTs as LUT4 plus
two per CCU2C):

| Resource | Run 8 netlist | Commit 46fd0d8 alone | Run 7 netlist | Estimate |
|---|---|---|---|---|
| LUTs | 68,455 (57,101 LUT4, 5,677 CCU2C) | 67,976 | 67,689 | 52,500 |
| TRELLIS_COMB after packing | 76,265 of 83,640 (91.2%) | 75,726 (90.5%) | 75,391 (90.1%) | |
| TRELLIS_FF after packing | 47,146 (56.4%) | 46,264 | 46,182 | |
| TRELLIS_DPR16X4 | 625 | 625 | 625 | |
| DP16KD | 170 of 208 | 170 | 170 | 148 |
| MULT18X18D | 3 of 156 | 3 | 3 | 4 |
| TRELLIS_IO | 198 of 365 | 198 | 198 | |

## EBR placement by row

Not recorded: no seed was placed. The EBR part of the floorplan is that of
run 7, and the script reported the same grouping (`floorplan: EBRs by region:
... ebr_rest 18, pool_bank0 12, ... port0_buffers 21, port1_buffers 21`).

## Crossings

Not measured: there is no routed netlist.

No placement picture is given, because no placement finished.

## Checks on the tree of this run

| Check | Result |
|---|---|
| `make -C tb/top short JOBS=2` | 17 of 17 passed (38 minutes) |
| `make decoder-benches` | passed: smoke 349 of 349, generator check 220 of 220 and the damaged table refused, both planted faults failed the bench, unit test 10 of 10 and both of its faults failed |
| `make -C tb/dec_smoke smoke-t32` | 528 of 528 passed |
| `make lint`, `make -C rtl/ecc lint` | no warning |
| `nextpnr-ecp5 --pack-only` on the run 8 netlist | packed |
| floorplan fill check with its limit at 20% | stopped nextpnr, exit status 125 |

## Not checked

Hold times (nextpnr-ecp5 reports none), every clock and every crossing on this
netlist, the routing time of router1 on it, and the top-level tests outside the
short set.
