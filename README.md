# Recorder controller

FPGA image of a solid-state recorder's network and storage controller for the
Lattice ECP5-85F (LFE5U-85F, speed grade 8, CABGA554). Two source-synchronous
4-lane LVDS ports with a SpaceFibre-style data link feed a banked page-buffer
switch in block RAM, which writes BCH-protected pages across eight ONFI
channels of four targets each. The specification is in `doc/` (start at
`doc/index.rst`); the design review table is `doc/design_review.rst`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, design review table, test plan |
| `rtl/` | synthesizable Verilog, one folder per unit; `rtl/files.f` lists the top level's files |
| `constraints/` | pin plan (`pinplan.csv`) and the LPF generated from it by `scripts/gen_lpf.py` |
| `model/` | bit-exact C++ reference model, its unit tests and command-line tool |
| `murphi/` | Murphi models of the data-link messages and the retry-buffer pipeline |
| `tb/` | flash model, link partner, behavioural models of the ECP5 cells, unit and top-level testbenches |
| `tests/` | pin-plan check, crossing check, planted-fault table; `tests/cases/` holds inputs written by the project |
| `runs/` | records of the runs that decided something |
| `scripts/`, `flow/` | generators, checks and flow scripts |

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make test

It needs yosys, nextpnr-ecp5, ecppack, Verilator 5 and Icarus Verilog on the
path, and g++, make, Python 3 and the Debian RISC-V cross compiler with picolibc
(gcc-riscv64-unknown-elf, picolibc-riscv64-unknown-elf), which `.ci/run`
installs. Build products go to
`build/`, which may be a link to a cache folder. Flow stages are redone when
the content of their inputs changes, not their dates.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models (Debian package rumur, compiled with -O2 -mcx16) |
| `make pnr` | places and routes the whole top level with the committed seed (1), `--placer static` and the EBR regions of the floorplan (`FLOORPLAN_REGIONS=all` adds the logic regions), writes `summary.md` and `placement.png`, and fails if a clock misses setup or hold (from the report and the log after routing) or the run passes its time limit (`PNR_TIME_LIMIT`, 4 h); the bitstream is packed only when every clock is met |
| `make pnr-seeds` | seeds 1 to 4 side by side, each to its end, then `scripts/pnr_judge.py`, which reports all four and fails unless the committed seed and at least one other meet every clock |
| `make images` | golden and primary images, each placed, routed and judged as `make pnr` does, and the configuration-flash layout; an image that misses a clock is not packed |
| `make -C tb/top long long-assumed long-allmax` | full-length top-level runs (`long_assumed` and `long_allmax` are three_flows at the assumed and at every maximum array time) |
| `make -C tb/top short COMMANDS=firmware` | the short suite with every file command sent to the firmware through the HOST registers |
| `make xcheck`, `make netlist-smoke`, `make coverage` | four-state Icarus run, smoke test on the synthesized netlist, line coverage |
| `make -C rtl/<unit> ooc` | out-of-context timing of a unit on three seeds (ecc, cpu, file, playback, channel, lane, switch, dlink) |
| `make -k results` | rebuilds every result from committed files |

## Status

Each figure names the run that made it. Unit figures are out-of-context
nextpnr runs (`--placer static`, three seeds), recorded in the unit's chapter.
CI figures come from the clean-checkout run of `.ci/run` named in the last
row; top-level figures have their array times scaled to 1/100 unless the row
says otherwise.

| Item | State | Figure | Source |
|---|---|---|---|
| Interface specification | written | the external interfaces, resets, and about 60 cases where requests meet on one address or resource with their outcome; rules read from the RTL or the firmware are marked, and five undecided cases are listed | doc/interface.rst |
| Reference model | met | 193 checks pass; t+1 to 3t errors all detected over 2,000 trials per row | `make -C model tests`, doc/model.rst |
| Protocol models | met under the link's delay bound | link_messages with both ends running the data link's rules, cold restarts and port resets anywhere, a word delivered before its receiver sends two periodic INITs: `make model` 6 of 6 within 300 s each (the two-VC restart scope 34.6M states, 578 s, and the whole model 82.1M states, 1,572 s, run by hand outside `make model`); 13 fault variants fail; without the delay bound an echoed COLD can drop a frame | doc/protocol_models.rst, runs/2026-12-23-model-3.md |
| Flash model, link partner | met | self-tests pass, every bad run flagged; strobes while every CE# is high are ignored, so no power-up waiver is left | doc/flash_model.rst, doc/link_partner.rst |
| Pin plan | met | 218 of 259 pins, every port with LOCATE and IO_TYPE | `make -C tests/pins test`, doc/pins.rst |
| Top-level short suite | met | 30 tests pass with the golden firmware loaded in every one, and the five bad runs of the fault checks fail on their own checks (clean-checkout CI run below) | doc/testbench.rst, CI run below |
| Repaired faults | met | each has a test that fails on 9eb0143 and passes on 1a4264c: a far end that restarts cold while this end is up (message model with three fault variants, port tests `cold_restart_up` and `cold_restart_warm`, top-level `cold_restart_up`); a read after a channel time-out gets RESET first (eight unit cases, top-level `access_timeout`); decoder registers answer 0x4000 to 0x40FF only (`reg_aliases`); 8b/10b running disparity (all 4,096 decoder cases and a lane case in `tb/lane_smoke code`); release timing targets that fail (`tests/flow`, 23 cases) | doc/lanes.rst, doc/protocol_models.rst, doc/file_engine.rst, doc/read_path_tests.rst, doc/testbench.rst, doc/verification.rst |
| Data-link cold-start repairs | met | on 1d4cb19: an up end keeps the COLD of an INIT with SEEN and UP clear after a warm entry or once the far end has been up since (port `warm_then_reset`, `reset_after_cold_entry`, top-level `warm_then_reset`); an expected number outside the window in an ACK, NACK or INIT takes the link down with COLD (port `window_error_cold`, `_nack`, `_init`, top-level `window_error_cold`); INITs echo a kept COLD, answers carry COLD until the far end has been heard, and an end that reports COLD goes up only on a COLD (port `cold_restart_up`, `cold_answer`, `hard_reset_warm_inits`, `cold_answer_settled`); each fails on an earlier data link as doc/lanes.rst lists | doc/link.rst, doc/datalink.rst, doc/lanes.rst, doc/testbench.rst |
| Recording path, top level | met | smoke, lane errors, 16 aligned streams, clock drop, port and domain resets with a read in the first cycle after each, program failure, erase_suspend, channel_reset_tprog, channel_reset_datain, port_reset_commit, reg_clock_loss; every programmed page bit-exact with the model | doc/testbench.rst |
| Read path, top level | met at scaled array times | every recorded file played back word for word while recording continues (playback_all), bit errors to and past the limit with the registers equal to the model's plan (bit_errors), playback_port_reset, ecc_reset_decoding, bad_blocks, unknown_strength (DR-06), relocate_lost (DR-10), metadata_lost | doc/testbench.rst |
| Three flows at once, scaled array times | met | recording 167.9, playback 41.9 to 42.0, scrub 16.8 to 17.5 MB/s (offered 168, 42 and 16.8) at 0 to 24 errors per sector, pool 48 of 48 | runs/2026-12-22-flows-2.md |
| Firmware commands at the top level | partly met | the golden firmware runs in every top-level test; `host_commands` (record, list, play, delete) in CI; the short suite of that tree with every file command sent to the firmware passed 19 of 19 (three_flows, metadata_lost and unknown_strength were not in it; relocate_lost passes in that mode and bad_blocks fails) | runs/2026-12-22-firmware-1.md |
| 16 equal streams started together (DR-01) | met at scaled array times | 158.8 MB/s of 160, peak pool 40 of 48 | `aligned16`, runs/2026-12-22-flows-2.md |
| Recording at the assumed array times (DR-04) | missed in the top level's setting | 140.4 MB/s without erase ahead (the top level's setting); with erase ahead 160.0 MB/s when recording is enabled 54.5 ms before the streams and 122.1 MB/s when they start together | runs/2026-12-21-long-1.md, runs/2026-12-22-long-2.md |
| Three flows at the assumed array times (`long_assumed`) | missed | recording held, playback 6.3 and scrub 5.4 MB/s: reads waited 332 us on average for a pool slot (design of b0b6c6c, before erase ahead and six pages of read-ahead) | runs/2026-12-22-long-3.md |
| Every program and erase at its maximum (`long_allmax`) | recorded | 53.1 MB/s for 16 files of 1 MiB (their erases allow at most 67 MB/s); three flows not finished (stopped after more than three hours) | runs/2026-12-22-long-3.md |
| Port rate | met | 196.9 MB/s of payload on one port; the 21 port tests pass with each of the link-partner seeds 1 to 13 (273 runs, design of 1d4cb19); the seed does not change the data-link tests | `make -C tb/unit/port test`, doc/lanes.rst |
| Sector decoders | met | 69.2 MB/s for both at the correction limit against 56; ecc_clk 134.0, 131.0, 138.1 MHz against 100 (before the page-count change); unit test 10 of 10 | doc/decoder.rst, doc/decoder_tests.rst |
| Playback | met alone | six pages in flight; 72.5 MB/s with a decoder-rate stand-in; 147.5, 144.7, 150.2 MHz against 133; unit test 13 of 13 | doc/playback.rst, doc/read_path_tests.rst |
| Scrub | met alone | 144.1, 145.2, 160.0 MHz against 133; unit test 14 of 14 | doc/scrub.rst |
| File engine at 133 MHz | met | 136.6, 135.5, 139.8 MHz with the erase-ahead logic | doc/file_engine.rst |
| Control processor | met | RV32IM, 90.4 to 92.8 MHz against 67; 11 instruction tests in lockstep with the instruction-set model | doc/processor.rst, doc/iss.rst |
| Switch alone at 133 MHz | met | 138.8 to 147.6 MHz | doc/switch.rst, "Timing" |
| Lanes at 167 MHz | met | receive core 177.1 to 178.5 MHz | doc/lanes.rst |
| Data link at 167 / 133 MHz | met | word_clk 175.3, 175.5, 167.3 MHz, sys_clk 141.1, 147.5, 137.8 MHz (1d4cb19) | doc/datalink.rst, "Timing and size" |
| Channel with encoder at 133 MHz | met | 144.5, 137.0, 139.7 MHz | doc/channel.rst |
| Flash channel rate | missed | 44.4 MT/s per channel (22.5 ns cycle, TIMING bit 0 at its reset value 1, which neither the firmware nor the top-level tests clear), 249 MB/s for eight channels at 70% against the required 50 MT/s and 280 MB/s; every top-level rate in this table was measured at 44.4 MT/s | doc/flash_timing.rst, doc/budgets.rst |
| Whole device without the read path | met | every clock met on seeds 1 to 4 (run 4) and 1 and 2 with the final floorplan (run 5), netlist of 6b9f565 | runs/2026-12-21-pnr-4.md, runs/2026-12-21-pnr-5.md |
| Whole device with every unit | missed | run 13 (netlist of 1d4cb19, `make pnr-seeds`, EBR regions only, all four seeds routed): sys_clk 92.7, 89.7, 87.2, 92.2 MHz against 100 and fio_clk 171.0, 198.3, 185.7, 128.6 against 200 on every seed, both word_clks on seeds 1 and 4 (111.4 to 124.9 against 125), every other clock met, 0 hold violations in the log; the release bar is missed and `make pnr-seeds` fails. Best sys_clk 97.1 (run 6, with channel regions) | runs/2026-12-23-pnr-13.md, runs/2026-12-23-pnr-12.md, runs/2026-12-21-pnr-6.md |
| Planted faults | met | 16 active rows, all caught; F002 equivalent | doc/planted_faults.rst |
| Crossing check | met on the synthesized top, missed routed | 239 passed, 0 failed on the netlist of run 13; routed on run 13: every seed fails the strobe phase toggle (2.46 to 3.77 ns against 1.9), seed 1 also one DQ crossing (4.06 ns against 4.0) | doc/crossings.rst, runs/2026-12-23-pnr-13.md |
| Four-state run | met | 29 of 29 control pin groups never X or Z from 2 to 20 us on the RTL of run 13 (1d4cb19); the planted fault is caught | doc/verification.rst, "Release checks" |
| Netlist smoke test | met | smoke passes on the synthesized netlist of run 13 (1d4cb19), 524 scoreboard checks; build 658 s, run 533 s | doc/verification.rst, runs/2026-12-23-pnr-13.md |
| Line coverage | not run on the current RTL | 91.3% of 6,297 lines against 90% on 3332383 (28 short tests), before the data-link COLD rules; not run again | doc/verification.rst |
| CI | passes | the clean-checkout `.ci/run` of af05239 passed 19 of 19 checks in 12 min 5 s (top-level 30 of 30 in 553 s) | `.ci/run` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

| Item | Reason |
|---|---|
| Whole device with every unit | Run 13 on the current netlist (1d4cb19): sys_clk 87.2 to 92.7 MHz and fio_clk 128.6 to 198.3 MHz on all four seeds, both word_clks miss on seeds 1 and 4 (reset copy to the transmitter's output register), so `make pnr-seeds` fails. Best sys_clk 97.1 MHz (run 6, golden image, seed 1, with the channel regions). The sys_clk paths are a channel's command hold and target state spread between its pins and the middle of the die, and the page hand-off between the two decoders through its synchronous reset, 9 to 11 ns of wire; fio_clk misses on the strobe phase flag without channel regions. Registering the decoder hand-off, moving the completion slice into the channel and channel regions that the static placer can legalize are the next fixes, not made. The design takes 92% of the logic sites: 68,885 LUTs (57,411 LUT4 and 5,737 CCU2C of two LUTs each) against the requirements' 52,500 (channels 18,832 against 15,600, ports 14,212 against 11,000, decoders 11,357 LUT4 against 9,400, switch 11,423 against 7,500, file engine 5,275 against 2,600 with scrub, run 8), and the 32-bit code, about 3,000 more cells, would not fit as is. At that fill the static placer's strict legalization did not end with the logic regions (run 8), and the heap placer finds no legal site for a strobe register. Five placement attempts (runs 6, 7, 8, 9, 11) missed; runs 12 and 13 placed the data-link repairs on the flow of run 11 and were not further timing attempts |
| Flash channel rate | 50 MT/s is missed: its 20 ns cycle is exactly the mode 5 tWC and tRC minimum, so no strobe pattern keeps a margin against jitter, and the 12.5 ns low, 7.5 ns high setting also misses tWH and tREH by 0.15 ns with the assumed 0.65 ns strobe distortion. The 10 ns high default gives 44.4 MT/s, 8 x 44.4 MB/s x 70% = 249 MB/s against the 229.5 MB/s of writes, reads and parity, 8% to spare where the requirements keep 22% (Flash interface timing, Strobe widths; Budgets, Flash channels). Only a synchronous (NV-DDR) interface would give more, and it is not built |
| Three flows at the assumed array times | `long_assumed` on b0b6c6c: playback 6.3 and scrub 5.4 MB/s, because recording pages filled the pool and reads waited for slots. Erase ahead and six pages of read-ahead are now built but were not in the run; a reserve of pool slots for the read clients, with the pool budget derived again, is the next change and is not built |
| Erase ahead when streams start with recording | erase ahead is built in the file engine and off in the top level (`ERASE_AHEAD` 0): the firmware enables recording only while a file records, so the streams start with recording, and run 2B then gave 122.1 MB/s, because first pages of the open round wait behind erases ahead of the next round. A fix (no erase ahead on a die while a first page of the open round is due there) passed its new unit case and two benches but not the whole unit suite in the session, so it is not in; the case `ahead_first_round` is run and shown as a known miss by the file-engine bench. The top level records at 140.4 MB/s at the assumed array times (run 1) |
| Every program and erase at its maximum | 16 files of 1 MiB give at most 67 MB/s, because each opens a superblock whose 16 erases per die take 160 ms at 10 ms each; the budget's 132 MB/s holds for full blocks. A limit of the flash, recorded |
| CI suite and the firmware | the golden firmware runs in every CI test, but the CI suite sends the file commands of most tests to the registers, because the whole suite with firmware commands takes about twice as long (9,320 s of test time against 4,817 s); `host_commands` and the firmware fault checks run in CI, and `make -C tb/top short COMMANDS=firmware` passed 19 of 19 outside CI (runs/2026-12-22-firmware-1.md). bad_blocks fails in firmware mode: FORMAT's system-area save takes longer than the 20 ms command limit |
| Routed crossing check | run by hand on run 13's routed netlists, not by `make pnr`: the strobe phase toggle exceeds its 1.9 ns bound on every seed without the channel regions (2.46 to 3.77 ns), and seed 1 also one DQ crossing (4.06 ns against 4.0) |
| Lost metadata record | a page whose sector 3 is past the limit is sent whole when its last-page flag reads clear, and used as read when it reads set, so such a page can send short or end a file early; the error plan keeps sector 3 within the limit, so only `metadata_lost` plays such pages |
| Firmware, boot rule and images (DR-14) | `boot_unconfirmed` passes against a behavioural configuration engine written here; the device's own configuration engine is not simulated (doc/configuration.rst). `make images` now judges each image as `make pnr` does and was not run on the current netlist; it would fail, as the top level misses sys_clk |
| Retry buffer DP16KD cells at the top level | simulated with the project's own DP16KD model (yosys has only a black box) in the port-level test, the data-link smoke and the netlist smoke test; the RTL top-level bench builds the retry buffer from behavioural RTL |
| Deskew | confirmed only when lanes are within 7 symbols; a far end that sends INIT more often than every 15 word periods never deskews (the link specification sets no shortest interval) |
| Hold times | judged from nextpnr's own count of hold (min time) violations in its log after routing: 0 on every seed of runs 10 to 13. nextpnr prints that count only when it is not zero, and printed no hold line at any stage, so it is not shown that its min-delay check covers this device's paths |
| Reset copies | each unit's reset copy asserts one clock edge after its synchronizer, so after a clock restart a unit sees one edge without reset |
| Clock start-up sequence | implemented; its order and step lengths come from the Lattice high-speed I/O note as recalled, not read here |
| Channel reset recovery | every die of a reset channel gets RESET; the top-level channel_reset_tprog no longer meets a cut erase setup, so the fix is shown by the file-engine unit test only |
| Slow link recovery | the end that comes up first has its resends and FCTs discarded by the far end still in seen, so recovery waits for the acknowledgment time-out or FCT refresh (up to about 41 us) |
| Cold start | the data link's COLD rules are safe in the message model only while a word reaches the far end before it has sent two periodic INITs, which the Link layer specification now requires (one-way delay below 64 word_clk cycles); with unbounded delay an echoed COLD can make a second cold start that drops a frame. Without the echo (INITs carry only the end's own COLD) the model passed every scope with no bound (60.3M states), so dropping the echo would remove the assumption; not made, because it needs another layout. In the model, rule 1 after a warm entry only and the window recovery have no fault variant that fails, so only the port tests show them needed. On an INIT with an expected number outside the window the design is up for two word_clk cycles and then down; what that pulse does to the rest of the design is not checked. Several port tests need a partner receive latency of up to 160 us to make their order happen; `warm_then_reset` and `cold_restart_warm` failed order checks (no word wrong) in 6 of 13 partner clock offsets, because they depend on the phase of the INIT timer. Line coverage, `make model-deep` and `model-full` as targets were not run on the final rules |
| File engine | scan of a whole device takes about 32 s with one access slot; a die out of replacements hangs an access or relocation already queued on it; no unit test covers reads during an erase ahead |
| Scrub | remembers a block with an unknown-strength page for one walk only and uses a replacement block each later walk; its pace check allows 5 cycles of slack |
| Time-out recovery tests | the top level times out an access read only; program, erase and suspend time-outs and reads of playback and scrub after a time-out are unit cases, and a suspend or resume that answers status 2 has no case of its own. The top-level bench polls the watched R/B# pin every 5 ns, because a process on the whole R/B# vector did not see its fall in Verilator 5.046 (cause not found) |
| Documents | the interface specification lists five cases that no chapter decides (host writes to registers that the firmware also uses, FORMAT with queued playback extents, two streams with one file number, recording during the scan, the PROGRAMN low time). The register map's rule that counters wrap modulo 2^32 does not hold for the switch's SECDED counters, which stop at all ones; a write of PEAK_USED also clears the SECDED counters, which the register map does not say; after a register crossing times out, later accesses to that clock domain end with a bus error until it answers, which Units and interfaces does not say |
| Icarus and yosys warnings | Icarus refuses names used before their declaration in four RTL files, so the four-state run simulates edited copies; yosys warns of conflicting drivers on the loop variable of dlink_rx and dlink_tx |
