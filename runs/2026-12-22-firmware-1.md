# Short top-level suite with the golden firmware, run 1

The 19 tests of the short list ran with the golden firmware in the processor's
program memory (`+program`), the configuration flash model on the bank 8
pins, and the top level built with `PRIMARY` 0, once with the file commands
on the registers and once through the firmware's host commands. Both runs
used commit 46fd0d8 with the working-tree changes of this version, Verilator
5.046, three tests at a time on a shared machine (load average 12 to 14):

    make -C tb/top short JOBS=3
    make -C tb/top short JOBS=3 COMMANDS=firmware

The firmware-mode run came first, on a bench that did not yet count grants
to the parked processor.

## Result

| Mode | Result | Suite | Wall times added up |
|---|---|---|---|
| registers, firmware idle in its main loop | 19 passed, 0 failed | 1,688 s | 4,817 s |
| `COMMANDS=firmware` | 19 passed, 0 failed | 3,231 s | 9,320 s |
| earlier run on 46fd0d8 without firmware (17 tests, 19 with the two added since) | 17 passed | 1,111 s | 3,092 s (3,619 s) |

```
figure firmware in its main loop: 4604.0 us
figure files closed by CLOSE, page counts equal to the acknowledged words: 16 of 16 in 6454.0 us
figure host commands: 34
test smoke: PASS
19 passed, 0 failed in 3231 s
```

Every one of the 261 CLOSE commands reported the page count of the words
that the partner saw acknowledged, every LIST agreed with the scoreboard's
superblocks, and every PLAY queued them. No test logged a reload or an error
of the configuration flash model.

## Cause of the extra time

The firmware reaches its main loop 4.6 ms after reset, 1.9 ms after the links
come up, and bring-up waits for it: the self-checks over the program and data
memories and eight reads of system headers in the restore. That wait is the
register-mode cost. In firmware mode a CLOSE of a file whose last page is
partial takes about 0.4 ms, mostly the program of that page and one read of
4,352 bytes at 50 MT/s, so 16 files take 6.4 ms. A close of an empty open page
waits 200 us and needs more reads (four for four full pages), so `aligned16`
spends 15.8 ms closing.

Before the run, the first bench build with the host commands took 29 minutes,
because every register access copied the SPI frame into the testbench's
coroutine (17 MB of C++ before, 56 MB with the commands). One process now drives
every frame and the build takes about 2 minutes (1.7 MB).

| Firmware page search | Reads for a two-page file | Reads for four full pages |
|---|---|---|
| halving 0 to 2,047 | 11 | 11 |
| pages 1, 2, 4 and so on, then halving, stopping at the last-page flag | 1 | 4 |

## Not run or not checked

Of the pending tests, `relocate_lost` was run once in each mode afterwards
and passed (249 s with the firmware's commands, 211 s without), and
`bad_blocks` was run in firmware mode and failed:

```
24625.280 us: check failed: host command 0x06 (sequence 2) answered within 20000 us
44643.280 us: check failed: host command 0x01 (sequence 3) answered within 20000 us
60000.000 us: check failed: test finished within the simulation time limit
```

FORMAT of one block scans 64 pages and then saves the system area, whose 16
pages the firmware writes word by word through the window, estimated at about
2 ms a page (not measured), so it outlasts the bench's 20 ms limit for a
command. The scoreboard would also reject the save's programs, which are not
recording pages. `three_flows` and `unknown_strength` were not run. The long
runs were not made. The firmware-mode run had no check that the arbiter never
served the parked processor. Its placed accesses still landed on their edges.
