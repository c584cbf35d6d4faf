Rates and budgets
=================

The figures below are derived once here and used everywhere else. Flash array
times are the assumptions of the flash specification (doc/flash.rst) and are
marked (A) where they enter.

Link
----

A lane runs at 500 Mb/s, which is 50 MB/s of bytes after 8b/10b coding, so a
port of four lanes moves 50 Mword/s or 200 MB/s.

A full frame is 258 words for 256 data words. The lane layer adds one ALIGN per
256 word periods when the link is busy. Control words for the opposite
direction share the same lanes: at 40 MB/s of playback on that port the far
end's receiver returns one FCT per 64 words and one ACK per frame, about
195,000 words/s. The payload rate of a busy port is therefore

    200 MB/s x 256 / (258 + 258/256) x (1 - 0.0039) = 196.8 MB/s,

so either port alone carries the 160 MB/s of recording with 19% to spare.

The retry buffer holds 8 frames of 256 words. One frame lasts 258 x 20 ns =
5.16 us on the lanes, so the window covers 41 us, far beyond the round trip of
an ACK (under 1 us including one frame of the far end's traffic ahead of it).
The window never limits the rate.

The VC receive buffer holds 1,024 words, which is 20 us of a full port. GRANT
moves in blocks of 64 words, so the sender sees new credit within 64 words of
the switch reading them.

Switch
------

Each of the eight banks does one 64-bit write and one 64-bit read per
``sys_clk`` cycle, which is 6.4 GB/s each way for the pool.

.. list-table::
   :header-rows: 1

   * - Flow
     - Writes (MB/s)
     - Reads (MB/s)
   * - recording from the links
     - 160
     -
   * - channels, program data
     -
     - 170
   * - channels, read data (playback and scrub pages with spare)
     - 60
     -
   * - decoders, sector reads and corrections
     - 10
     - 56
   * - playback to a port
     -
     - 40
   * - total
     - 240
     - 326

Peak demand is about 0.8 GB/s each way when both ports burst at 200 MB/s and
all eight channels transfer at 50 MB/s, an eighth of the pool's bandwidth.

Flash channels
--------------

The interface timing budget (doc/flash_timing.rst) makes the 10 ns strobe high
time the default, so a transfer takes 22.5 ns (44.4 MT/s) and a page of 4,352
bytes takes 97.9 us. Recording at 160 MB/s is 39,063 pages/s, which is 170 MB/s
on the channels with parity and spare. Playback of 40 MB/s is 9,766 pages/s and
scrub of 16 MB/s is 3,906 pages/s, together 59.5 MB/s. The channels carry
229.5 MB/s against 8 x 44.4 MB/s x 70% = 249 MB/s, so each channel is busy 65%
of the time, and 8% of the channels' rate is left where the requirements'
50 MT/s (280 MB/s at 70%) would leave 22%. The required 50 MT/s is missed:
its 20 ns cycle is exactly the mode 5 tWC and tRC minimum, so no strobe
pattern keeps a margin against jitter, and the 12.5 ns low and 7.5 ns high
setting also misses tWH and tREH by 0.15 ns once the assumed distortion is
counted (Flash interface timing, section Strobe widths). That setting stays
available in the TIMING register for a board whose strobe distortion and
jitter are shown to be small enough.

Die load
--------

Thirty-two dies share the 39,063 programs per second, 1,221 each, which also
means 19.1 block erases per die per second.

.. list-table::
   :header-rows: 1

   * - Operation per die
     - Rate (1/s)
     - Mean time (A)
     - Busy share
   * - program data in
     - 1,221
     - 98 us
     - 12.0%
   * - program (tPROG)
     - 1,221
     - 272.5 us
     - 33.3%
   * - erase (tBERS)
     - 19.1
     - 2.4 ms
     - 4.6%
   * - read (tR and data out)
     - 427
     - 123 us
     - 5.3%
   * - total
     -
     -
     - 55.2%

The mean times take the slow tenth of programs as uniform between 250 us and
700 us (mean 475 us) and the slow tenth of erases as uniform between 2 ms and
10 ms (mean 6 ms). If every program took 700 us and every erase 10 ms, a die
would be busy 120% of the time and recording would fall to about 132 MB/s. That
is a limit of the flash, recorded here and shown by an all-maximum run.

Erases
~~~~~~

An erase of 10 ms would hold every page that arrives for its die meanwhile,
about 12 pages at 1,221 pages/s, and about 61 such erases start per second over
the 32 dies. The 4 slots left over by the pool budget below would fill in 3.3 ms
and stop every stream for about 7 ms each time. Reads would fare worse: 5.3% of
playback reads would meet an erasing die and wait 2.4 ms on average against
0.6 ms of read-ahead.

The flash is therefore required to support erase suspend (a marked assumption
of doc/flash.rst). The file engine suspends an erase as soon as a program or a
read is due on that die, runs the queued operations, and resumes the erase when
the die's queue is empty. An erase then delays the die's pages by at most the
suspend latency (A, 50 us), which is treated like a slow
program in the pool budget.

Erase ahead
~~~~~~~~~~~

Suspend alone does not help a page whose own block is still to be erased.
Sixteen streams started together open sixteen superblocks in one round, and
every die then needs sixteen erased blocks within the first 32 pages of each
stream, which is 32 x 4,096 B / 10 MB/s = 13.1 ms. Sixteen erases take
16 x 2.4 ms = 38 ms at the mean time and up to 160 ms, and meanwhile the die's
pages stay in the pool, which fills within about 1 ms. The full-length run of
runs/2026-12-21-long-1.md recorded 140.4 MB/s for this reason. Blocks must
therefore be erased before their superblock is opened.

The depth is set by the largest number of superblocks that can be opened at
once, which is one per active stream. The file engine keeps the blocks of the
16 superblocks from NEXT_SUPERBLOCK on erased on every die, so every die holds
16 erased blocks, 512 in all. A smaller depth leaves the blocks of the last
streams of an aligned round unerased. A single stream of 160 MB/s opens a
superblock every 8 MiB / 160 MB/s = 52 ms, so the same depth covers 0.84 s of
recording in that case.

The refill must end before the next round. Sixteen aligned streams of 10 MB/s
open their next round 8 MiB / 10 MB/s = 839 ms later. Programs and reads take
50.6% of a die's time at the assumed times (see Die load), so erases ahead run
in the other 49.4%. The 16 erases take 38 ms of array time at the mean and
about 78 ms of elapsed time. With every erase at its maximum of 10 ms they take
160 ms of array time and about 325 ms elapsed, still within the 839 ms. The
die's erase share then becomes 19.1 x 10 ms = 19.1%, and its busy time
12.0% + 33.3% + 5.3% + 19.1% = 69.7%. The depth of 16 therefore holds at the
assumed times and with every erase at its maximum, with the programs at their
assumed distribution.

An erase ahead runs when its die has nothing queued, and is suspended for
every program or read that arrives meanwhile. At the assumed times erases take
4.6% of a die's time, so about 4.6% of the 1,648 programs and reads per die
and second meet a running erase and pay 50 us for the suspend, which is 0.4%
of the die's time. With every erase at its maximum this becomes 19.1% of the
operations and 1.6% of the die's time, for a total of 71.3%.

After a reset, or when NEXT_SUPERBLOCK or the remap lists are written, the
engine starts again from NEXT_SUPERBLOCK, and recording must be enabled about
40 ms before the streams start (160 ms with every erase at its maximum) for the
first round to find its blocks erased. A block that is not yet erased when its
first page arrives is erased in the queue as before, and that page then waits
for the erase. It can also wait for an erase ahead of a later superblock that
its die started just before, because an erase cannot run during a suspend.
Sixteen streams started together with recording therefore sustained only
122.1 MB/s at the assumed times, against 160.0 MB/s when recording was
enabled 54.5 ms before them (runs/2026-12-22-long-2.md).

Pool
----

The pool holds:

* one open page per active stream, 16;
* every programmed page until its status is read, 39,063 pages/s for about
  460 us of queueing, data in and tPROG, which is 18 pages;
* pages held by erase suspends: every die may be erasing ahead at once, and
  each suspend adds at most 50 us to a page, so 39,063 pages/s x 50 us, which
  is 2 pages;
* the read-ahead of playback and scrub, 8 pages (six and two, derived in the
  playback chapter, section Read-ahead).

That is 44 pages. A 32-page pool cannot ride out typical program times at
160 MB/s, so the pool has 48 slots, and 4 slots of margin absorb the slow tenth
of programs. The access slot takes one of them while it is held. The full-length run with erase ahead still reached 48 of 48 slots
at least once and sustained 160.0 MB/s (runs/2026-12-22-long-2.md), so the
margin is used up at times, and the streams then wait on credit and catch up.

Decoders
--------

A decoder takes one byte per ``ecc_clk`` cycle for the syndromes and evaluates
at least four positions per cycle in the Chien search. Its three stages
(syndromes, key equation, search) work on three sectors at once. The slowest
stage is the search over the 8,656 positions of sector 3, 2,164 cycles or
28.9 us at 75 MHz. The key equation must stay below that, which the binary BCH
form of Berlekamp-Massey does in t = 24 iterations. One decoder therefore
corrects 34,700 sectors/s, about 35 MB/s, even with every sector at the
correction limit, and two correct about 70 MB/s against 56 MB/s of playback and
scrub reads.
