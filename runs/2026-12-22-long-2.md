# Full-length recording run at the assumed array times, run 2

The top-level test `aligned16` at full array times, as in run 1
(runs/2026-12-21-long-1.md): sixteen streams of 262,144 link words each
(1 MiB), all started in the same cycle at 10 MB/s, with the flash models
drawing their array times from the assumed distribution of doc/flash.rst. The
design is that of commit 46fd0d8 with the file engine's erase ahead
(doc/file_engine.rst, section Erase ahead) and `ERASE_AHEAD` 16 set in the top
level. The other units were taken from the working tree at 22:47 UTC on
2026-12-21, and the processor runs no firmware. Two runs were made side by side
with one binary, Verilator 5.046, one thread each, on a shared machine:

    Vtb_recorder +test=aligned16 +flash_config=time_scale=1,times=distribution \
        +timeout_us=400000 +sim_limit_us=2000000 +words=262144 [+erase_ahead_wait]

Run 2A adds `+erase_ahead_wait`, with which the test enables recording and
then waits until the flash models have seen 512 erases and every target is
idle before it starts the streams, so the first round of superblocks finds its
blocks erased (doc/budgets.rst, section Erase ahead). Run 2B starts the
streams 2 us after recording is enabled, as run 1 did. The wait is an
addition to `test_aligned16` in the bench of this run and is not yet in the
repository's bench.

## Result

| Figure | Run 1 | Run 2A, streams after the erases | Run 2B, streams at once |
|---|---|---|---|
| sustained recording | 140.4 MB/s | 160.0 MB/s | 122.1 MB/s |
| peak pool occupancy | 48 of 48 | 48 of 48 | 48 of 48 |
| erases before the streams start | none | 512, done at 54.5 ms | none |
| erases in all | 512 | 1,024 | 1,050 |
| slow erases | 50 | 108 | 115 |
| slow programs | 435 | 432 | 426 |
| erase suspends, resumes | 163, 162 | 3,840, 3,753 | 926, 903 |
| pages programmed, compared with the model | 4,096 | 4,096 | 4,096 |
| simulated time | 122.7 ms | 181.9 ms | 166.1 ms |
| wall time | 92 min | 91 min | 82 min |
| verdict | 35 passed, 1 failed | 42 passed, 0 failed | 40 passed, 1 failed |

Run 2A:

```
figure erases ahead before the streams start: 512, done at 54500.0 us
figure offered rate: 160.0 MB/s
figure sustained recording rate: 160.0 MB/s
figure peak pool occupancy: 48 of 48 slots
scoreboard: 4096 programs, 4096 pages compared, 0 superseded copies, 0 failed programs, 0 unconfirmed programs, 1024 erases, 32 target resets
scoreboard: 52433 checks, 0 failed
42 passed, 0 failed
test aligned16: PASS
```

Run 2B:

```
figure offered rate: 160.0 MB/s
figure sustained recording rate: 122.1 MB/s
figure peak pool occupancy: 48 of 48 slots
166032.000 us: check failed: sustained rate within 5 % of the offered 160 MB/s
scoreboard: 4096 programs, 4096 pages compared, 0 superseded copies, 0 failed programs, 0 unconfirmed programs, 1050 erases, 32 target resets
scoreboard: 53866 checks, 0 failed
40 passed, 1 failed
```

No frame was lost and no CRC or protocol error was counted in either run, and
every programmed page compared with the model.

## Cause and fix

Run 1 recorded 140.4 MB/s because every die had to erase sixteen blocks, one
for each stream's new superblock, while the first pages of those blocks were
already waiting in the pool. Erase suspend cannot help a page whose own block
is being erased. The file engine now erases the blocks of the 16 superblocks
from NEXT_SUPERBLOCK on, on every die, whenever a die has nothing else to do,
suspends such an erase for every program and read, and programs a first page
at once when its block is in the die's erased range. doc/budgets.rst derives
the depth of 16 from the largest number of superblocks opened at once and
shows that the refill of 16 blocks per die fits between two aligned rounds at
the assumed times and with every erase at its maximum.

The first round can only find its blocks erased when recording is enabled long
enough before the streams start, 54.5 ms in run 2A, because no erase ahead
starts while CONTROL bit 0 is clear. In run 2A the streams then ran at the full
rate while every die erased the 16 blocks of the next round under them, with
about 120 suspends per die.

Run 2B recorded less than run 1, 122.1 against 140.4 MB/s, with the streams
held back by credit (2,728 and 2,665 credit waits at the partners). Its
first round had no erased blocks, as in run 1, and it also met the erases
ahead of the next round. Once the sixteen superblocks are opened,
NEXT_SUPERBLOCK is 20, and a die whose queue empties for a moment between
two pages starts an erase ahead of superblock 20 or above. The first page
that then arrives for a block of the current round carries its own erase,
which cannot run during a suspend, so it waits for the erase ahead, up to
10 ms, and the die's share of the round's erases grows by as many erases as
start this way. The figure is read from the engine's rules and the counts
above (1,050 erases, 26 more than the 1,024 of run 2A, and 926 suspends), not
traced die by die. A fix is to start no erase ahead on a die while a first
page of an open superblock is still due on it and its block is not in the
die's range. It was not made in this session, so run 2B's case, streams that
start at once with recording, is now worse than before erase ahead.

The pool still reached 48 of 48 slots in run 2A, so the margin of six slots
in doc/budgets.rst was used up at least once. The run does not record when,
so whether the slow programs, the suspends of the next round's erases or both
filled it is not known. The streams were held back by credit meanwhile and
caught up, so the sustained rate stayed at the offered 160 MB/s.

## Not run

The all-maximum run, the three flows at full array times and a second round
of superblocks (each stream here fills only an eighth of its superblock) were
not run with erase ahead. The firmware enables recording only while a file
records, so under the firmware the first round of a recording starts without
erased blocks, as in run 2B. Both runs were made on the file engine before three
later changes, which only the unit tests cover: table writes are now taken
while an erase ahead is under way (and a failure of such an erase takes no
replacement), the issue decision for an erase ahead is registered a cycle
earlier for timing, and the channel reset's die flags are indexed by cur_die.
None of them acts in this test, which writes no table.
