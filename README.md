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
| `make pnr` | places and routes the whole top level with the committed seed (1) and `--placer static`, writes `summary.md` and `placement.png`, packs the bitstream, and fails if a clock misses or the run passes its time limit (`PNR_TIME_LIMIT`, 4 h) |
| `make pnr-seeds` | the same for seeds 1 to 4 side by side |
| `make images` | golden and primary images and the configuration-flash layout |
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
| Reference model | met | 193 checks pass; t+1 to 3t errors all detected over 2,000 trials per row | `make -C model tests`, doc/model.rst |
| Protocol models | met | link_messages 2.05M states; retry_pipeline, staged as the RTL, 3.35M states (safety) and 0.55M (one VC); six fault variants fail | runs/2026-12-21-model-2.md |
| Flash model, link partner | met | self-tests pass, every bad run flagged; strobes while every CE# is high are ignored, so no power-up waiver is left | doc/flash_model.rst, doc/link_partner.rst |
| Pin plan | met | 218 of 259 pins, every port with LOCATE and IO_TYPE | `make -C tests/pins test`, doc/pins.rst |
| Top-level short suite | met | 25 tests pass with the golden firmware loaded in every one, and the five bad runs of the fault checks fail on their own checks (clean-checkout CI run below) | doc/testbench.rst, CI run below |
| Recording path, top level | met | smoke, lane errors, 16 aligned streams, clock drop, port and domain resets with a read in the first cycle after each, program failure, erase_suspend, channel_reset_tprog, channel_reset_datain, port_reset_commit, reg_clock_loss; every programmed page bit-exact with the model | doc/testbench.rst |
| Read path, top level | met at scaled array times | every recorded file played back word for word while recording continues (playback_all), bit errors to and past the limit with the registers equal to the model's plan (bit_errors), playback_port_reset, ecc_reset_decoding, bad_blocks, unknown_strength (DR-06), relocate_lost (DR-10), metadata_lost | doc/testbench.rst |
| Three flows at once, scaled array times | met | recording 167.9, playback 41.9 to 42.0, scrub 16.8 to 17.5 MB/s (offered 168, 42 and 16.8) at 0 to 24 errors per sector, pool 48 of 48 | runs/2026-12-22-flows-2.md |
| Firmware commands at the top level | partly met | the golden firmware runs in every top-level test; `host_commands` (record, list, play, delete) in CI; the short suite of that tree with every file command sent to the firmware passed 19 of 19 (three_flows, metadata_lost and unknown_strength were not in it; relocate_lost passes in that mode and bad_blocks fails) | runs/2026-12-22-firmware-1.md |
| 16 equal streams started together (DR-01) | met at scaled array times | 158.8 MB/s of 160, peak pool 40 of 48 | `aligned16`, runs/2026-12-22-flows-2.md |
| Recording at the assumed array times (DR-04) | missed in the top level's setting | 140.4 MB/s without erase ahead (the top level's setting); with erase ahead 160.0 MB/s when recording is enabled 54.5 ms before the streams and 122.1 MB/s when they start together | runs/2026-12-21-long-1.md, runs/2026-12-22-long-2.md |
| Three flows at the assumed array times (`long_assumed`) | missed | recording held, playback 6.3 and scrub 5.4 MB/s: reads waited 332 us on average for a pool slot (design of b0b6c6c, before erase ahead and six pages of read-ahead) | runs/2026-12-22-long-3.md |
| Every program and erase at its maximum (`long_allmax`) | recorded | 53.1 MB/s for 16 files of 1 MiB (their erases allow at most 67 MB/s); three flows not finished (stopped after more than three hours) | runs/2026-12-22-long-3.md |
| Port rate | met | 196.9 MB/s of payload on one port; 11 of 11 port tests on link-partner seeds 1 to 13 | `make -C tb/unit/port test`, doc/lanes.rst |
| Sector decoders | met | 69.2 MB/s for both at the correction limit against 56; ecc_clk 134.0, 131.0, 138.1 MHz against 100 (before the page-count change); unit test 10 of 10 | doc/decoder.rst, doc/decoder_tests.rst |
| Playback | met alone | six pages in flight; 72.5 MB/s with a decoder-rate stand-in; 147.5, 144.7, 150.2 MHz against 133; unit test 13 of 13 | doc/playback.rst, doc/read_path_tests.rst |
| Scrub | met alone | 144.1, 145.2, 160.0 MHz against 133; unit test 14 of 14 | doc/scrub.rst |
| File engine at 133 MHz | met | 136.6, 135.5, 139.8 MHz with the erase-ahead logic | doc/file_engine.rst |
| Control processor | met | RV32IM, 90.4 to 92.8 MHz against 67; 11 instruction tests in lockstep with the instruction-set model | doc/processor.rst, doc/iss.rst |
| Switch alone at 133 MHz | met | 138.8 to 147.6 MHz | doc/switch.rst, "Timing" |
| Lanes at 167 MHz | met | receive core 177.1 to 178.5 MHz | doc/lanes.rst |
| Data link at 167 / 133 MHz | met | word_clk 175.3 to 188.9 MHz, sys_clk 141.6 to 148.8 MHz (before the INIT interval change) | doc/datalink.rst, "Implementation" |
| Channel with encoder at 133 MHz | met | 144.5, 137.0, 139.7 MHz | doc/channel.rst |
| Whole device without the read path | met | every clock met on seeds 1 to 4 (run 4) and 1 and 2 with the final floorplan (run 5), netlist of 6b9f565 | runs/2026-12-21-pnr-4.md, runs/2026-12-21-pnr-5.md |
| Whole device with every unit | missed | run 9 (EBR regions only, seeds 1 and 3 routed): sys_clk 90.8 and 93.4 MHz against 100, fio_clk 171.0 and 138.7 against 200 on the strobe phase flag, p0_word_clk met at 137.3 and 137.5 since the registered port-register read, every other clock met; run 8 with logic regions: no seed left strict legalization; best sys_clk 97.1 (run 6) | runs/2026-12-22-pnr-9.md, runs/2026-12-22-pnr-8.md, runs/2026-12-21-pnr-6.md, runs/2026-12-21-pnr-7.md |
| Planted faults | met | 16 active rows, all caught; F002 equivalent | doc/planted_faults.rst |
| Crossing check | met on the synthesized top | 239 passed, 0 failed with every unit (46fd0d8); routed on run 7: seeds 3 and 4 pass, 7B seeds 1 and 2 fail the strobe phase toggle (2.70 and 2.72 ns against 1.9) | doc/crossings.rst |
| Four-state run | met | 29 of 29 control pin groups never X or Z from 2 to 20 us; the planted fault is caught | doc/verification.rst, "Release checks" |
| Netlist smoke test | met | smoke passes on the synthesized netlist of 46fd0d8 (34 checks, 32 pages compared); build 70 min, run 17 min | doc/verification.rst |
| Line coverage | missed | 81.9% of 6,165 lines against 90% (short suite of 46fd0d8) | doc/verification.rst |
| CI | passes, over the 20-minute aim | a copy of the tree of dcb70ba outside git ran `.ci/run` in 37 min 21 s on a machine shared with four place-and-route seeds and a long simulation, and passed every check but planted-faults, whose runner needs a git checkout; the clean-checkout run of dcb70ba passed planted-faults and the other checks that had ended when this README was written. The clean-checkout run of 1e199e8 on an idle machine took 15 min 58 s | `.ci/run` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

| Item | Reason |
|---|---|
| Whole device with every unit | Best figures: sys_clk 97.1 MHz (run 6, golden image, seed 1, with the channel regions) and 93.4 MHz on the current netlist (run 9, seed 3, EBR regions only, where fio_clk then misses at 138.7 MHz on the strobe phase flag); p0_word_clk meets since the port-register read is registered (137.5 MHz, run 9). The sys_clk paths are the page hand-off between the two decoders and a channel's target state behind its completion slice, mostly wire; registering the hand-off and moving the slice into the channel are the next fixes. The design takes 91% of the logic sites: 68,455 LUTs against the requirements' 52,500 (channels 18,832 against 15,600, ports 14,212 against 11,000, decoders 11,357 LUT4 against 9,400, switch 11,423 against 7,500, file engine 5,275 against 2,600 with scrub), and the 32-bit code, about 3,000 more cells, would not fit as is. At that fill the static placer's strict legalization ends or not depending on the netlist and the seed (run 8: no seed of 1 to 6 ended with the logic regions, nor commit 46fd0d8 alone), and the heap placer finds no legal site for a strobe register. The paths that limited runs 6 and 7 are registered (port-register read, channel command and completion slices, decoder page count), unmeasured on a whole-device run with the logic regions. Candidates for a smaller design are in run 8. Four placement attempts (runs 6, 7, 8, 9) missed |
| Three flows at the assumed array times | `long_assumed` on b0b6c6c: playback 6.3 and scrub 5.4 MB/s, because recording pages filled the pool and reads waited for slots. Erase ahead and six pages of read-ahead are now built but were not in the run; a reserve of pool slots for the read clients, with the pool budget derived again, is the next change and is not built |
| Erase ahead when streams start with recording | erase ahead is built in the file engine and off in the top level (`ERASE_AHEAD` 0): the firmware enables recording only while a file records, so the streams start with recording, and run 2B then gave 122.1 MB/s, because first pages of the open round wait behind erases ahead of the next round. A fix (no erase ahead on a die while a first page of the open round is due there) passed its new unit case and two benches but not the whole unit suite in the session, so it is not in; the case `ahead_first_round` is run and shown as a known miss by the file-engine bench. The top level records at 140.4 MB/s at the assumed array times (run 1) |
| Every program and erase at its maximum | 16 files of 1 MiB give at most 67 MB/s, because each opens a superblock whose 16 erases per die take 160 ms at 10 ms each; the budget's 132 MB/s holds for full blocks. A limit of the flash, recorded |
| CI suite and the firmware | the golden firmware runs in every CI test, but the CI suite sends the file commands of most tests to the registers, because the whole suite with firmware commands takes about twice as long (9,320 s of test time against 4,817 s); `host_commands` and the firmware fault checks run in CI, and `make -C tb/top short COMMANDS=firmware` passed 19 of 19 outside CI (runs/2026-12-22-firmware-1.md). bad_blocks fails in firmware mode: FORMAT's system-area save takes longer than the 20 ms command limit |
| Line coverage | 81.9% against 90%: the processor runs little of its code in the short suite (cpu 56.6%), the file engine's relocation, table access and scan are reached by few tests (58.4%), and constant functions (CRC, encoder tables) count as lines never run |
| Routed crossing check | run only on run 7's routed netlists; the strobe phase toggle exceeds its 1.9 ns bound without the channel regions (run 7B), and `make pnr` does not run the routed check |
| Lost metadata record | a page whose sector 3 is past the limit is sent whole when its last-page flag reads clear, and used as read when it reads set, so such a page can send short or end a file early; the error plan keeps sector 3 within the limit, so only `metadata_lost` plays such pages |
| Firmware, boot rule and images (DR-14) | `boot_unconfirmed` passes against a behavioural configuration engine written here; the device's own configuration engine is not simulated (doc/configuration.rst). `make images` failed on the primary at seed 1 (strict legalization); the primary routed by hand on seed 2 (sys_clk 82.9 MHz) |
| Retry buffer DP16KD cells at the top level | simulated with the project's own DP16KD model (yosys has only a black box) in the port-level test, the data-link smoke and the netlist smoke test; the RTL top-level bench builds the retry buffer from behavioural RTL |
| Deskew | confirmed only when lanes are within 7 symbols; a far end that sends INIT more often than every 15 word periods never deskews (the link specification sets no shortest interval) |
| Hold times | nextpnr-ecp5 reports setup only; hold is not checked (doc/floorplan.rst) |
| Reset copies | each unit's reset copy asserts one clock edge after its synchronizer, so after a clock restart a unit sees one edge without reset |
| Clock start-up sequence | implemented; its order and step lengths come from the Lattice high-speed I/O note as recalled, not read here |
| Channel reset recovery | every die of a reset channel gets RESET; the top-level channel_reset_tprog no longer meets a cut erase setup, so the fix is shown by the file-engine unit test only |
| Slow link recovery | the end that comes up first has its resends and FCTs discarded by the far end still in seen, so recovery waits for the acknowledgment time-out or FCT refresh (up to about 41 us) |
| Cold start in traffic | not modelled in Murphi and not tested |
| File engine | scan of a whole device takes about 32 s with one access slot; a die out of replacements hangs an access or relocation already queued on it; no unit test covers reads during an erase ahead |
| Scrub | remembers a block with an unknown-strength page for one walk only and uses a replacement block each later walk; its pace check allows 5 cycles of slack |
| CI time | with 25 top-level tests, the firmware in each and the file-engine bench's erase-ahead build, `.ci/run` took 37 min on a loaded machine, against the 20-minute aim; the top-level suite and the file-engine bench are the longest checks |
| Icarus and yosys warnings | Icarus refuses names used before their declaration in four RTL files, so the four-state run simulates edited copies; yosys warns of conflicting drivers on the loop variable of dlink_rx and dlink_tx |
