Scrub engine
============

The scrub engine reads every written page of a range of superblocks at a
steady pace, adds up the bits that the decoders corrected, and moves the block
of one die into a replacement block when a page of it has needed too many
corrections. It runs in ``sys_clk`` beside the file engine, and is a read
client of it (Units and interfaces, sections Read requests and Relocation).
The page result carries every figure that scrub needs, and a relocation hands
the slot itself to the file engine, so scrub has no switch client port.

Walk
----

The walk starts at page 0 of the first superblock of RANGE and reads page n,
n + 1 and so on. Pages of a superblock are programmed in order of n, so the
first erased page (kind 1) ends the superblock, and page 2,047 ends it too. The
walk then goes on at page 0 of the next superblock. After the last superblock
of RANGE the range is done, STATUS bit 1 is set and the walk stops until RANGE
is written again. When the last superblock is below the first, only the first
is walked.

Reads are due INTERVAL cycles apart. A read that is due while two reads are
in flight waits, and the cycles that it waits, up to one INTERVAL, are taken
off the gap to the next read, so a late read does not put off the later ones.
Two reads are never raised less than two cycles apart. At most two reads are in flight.
Results can come back in either order and are used in request order. The
reset value of INTERVAL, 25,600 cycles, gives 3,906 pages/s, which is 16 MB/s
of page data beside recording and playback (Rates and budgets, section Flash
channels). A read takes a few hundred microseconds, so two reads in flight
keep that rate, and the time lost behind a read that is slower than two
intervals is made up by the next.

For each result that is used:

* PAGES_READ counts it,
* a page of kind 0 adds result bits 23:16 to BITS_CORRECTED and the number of
  set bits in result bits 7:4 to SECTORS_UNCORRECTABLE,
* a page of kind 2 counts in PAGES_UNKNOWN, and its die is marked for the
  rest of the walk of this superblock,
* a page of kind 3 (read failed) is passed over,
* a page of kind 0 whose corrected bits are at least THRESHOLD, on a die that
  is not marked, starts a relocation.

The slot of every result is given back, except that of a page programmed by a
relocation. Counters of a result are those of its own read, so a page read
again by a relocation is counted again.

Relocation
----------

The trigger page was read at page n, from die D at block page b
(``done_die``, ``done_block_page``). Page k of D's block in this superblock is
page n0 + 32 k with n0 = n - 32 b. A relocation goes as follows.

1. Any walk read still in flight is dropped, and the walk will go on at page
   n + 1.
2. ``rl_op`` 0 starts the relocation of D in this superblock. Status 1 (no
   replacement block) counts in RELOCATION_FAILURES and the walk goes on.
   Status 2 is followed by an abandon.
3. Pages k = 0, 1, 2 and so on are read at the walk's pace, at most two in
   flight, and used in order of k. A page of kind 0 is programmed with
   ``rl_op`` 1 at block page k, with its slot and with
   ``rl_lost`` = result bits 11:8 OR result bits 7:4, so a sector that was
   already lost or that is past the limit in this read stays reported
   (design review DR-10). The next result is used after the program's done.
4. The first erased page ends the block. If it is above b, ``rl_op`` 2
   commits, RELOCATIONS counts the relocation and LAST_RELOCATION holds it. An
   erased page at or below b means the block was not what the trigger read,
   and the relocation is abandoned. After page 63 has been programmed the
   relocation commits.
5. A page of kind 2 abandons the relocation with ``rl_op`` 3, is counted in
   PAGES_UNKNOWN, and marks the die, so the block is never committed (design
   review DR-06). A page of kind 3, a result whose die or block page differs
   from D and k, a start that ends with status 2, and a program or commit
   that ends with any status but 0 also abandon.
6. Every abandon counts in RELOCATION_FAILURES once. Copy reads still in
   flight when the relocation ends are dropped.

While a relocation is under way, STATUS bit 0 is set, no walk read is raised,
and the copy reads go on even when CONTROL bit 0 is clear. Relocation
operations are sent one at a time. A done that comes in the cycle the operation
is taken is used.

The file engine answers a start for a block that is still being written with
status 2, so a superblock that is open for recording can be walked.

Ports
-----

Every signal is in ``sys_clk``. The read signals follow Units and interfaces,
section Read requests (the top level connects them to the file engine's ``sc_``
copy), and the relocation signals section Relocation.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``sys_clk`` and its synchronous reset
   * - ``reg_valid``, ``reg_request``
     - in
     - 1, 49
     - register access ``{write, addr[15:0], wdata[31:0]}``, held until
       ``reg_ready``
   * - ``reg_ready``, ``reg_response``
     - out
     - 1, 33
     - one cycle, ``{error, rdata[31:0]}``
   * - ``rd_valid``, ``rd_superblock``, ``rd_page``, ``rd_tag``
     - out
     - 1, 12, 11, 4
     - read request, held until ``rd_ready``. The tag is the entry number
       0 or 1, bits 3:1 are zero
   * - ``rd_ready``
     - in
     - 1
     - request taken
   * - ``done_valid``, ``done_tag``, ``done_slot``, ``done_die``,
       ``done_block_page``, ``done_status``
     - in
     - 1, 4, 6, 5, 6, 32
     - page result
   * - ``done_ready``
     - out
     - 1
     - high whenever the engine is out of reset
   * - ``ret_valid``, ``ret_slot``
     - out
     - 1, 6
     - slot given back, held until ``ret_ready``
   * - ``ret_ready``
     - in
     - 1
     - slot taken back
   * - ``rl_valid``, ``rl_op``, ``rl_die``, ``rl_superblock``,
       ``rl_block_page``, ``rl_slot``, ``rl_lost``
     - out
     - 1, 2, 5, 12, 6, 6, 4
     - relocation operation, held until ``rl_ready``
   * - ``rl_ready``, ``rl_done_valid``, ``rl_done_status``
     - in
     - 1, 1, 2
     - operation taken, and its end

Registers
---------

Offsets are from 0x2100. Counters count from the ``sys_clk`` reset and wrap
modulo 2^32. A write to a read-only register is ignored without an error. An
unlisted offset, an address outside 0x2100 to 0x21FF and one with bits 1:0 set
end with an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Content
   * - 0x00
     - CONTROL
     - 0
     - bit 0 scrub enabled
   * - 0x04
     - STATUS
     - 0
     - bit 0 a relocation is under way, bit 1 the range is done and no walk
       read is in flight
   * - 0x08
     - INTERVAL
     - 25,600
     - bits 31:0, ``sys_clk`` cycles from one read request to the next
   * - 0x0C
     - THRESHOLD
     - 48
     - bits 7:0, compared with a result's corrected bits when the result
       arrives
   * - 0x10
     - RANGE
     - 0x0FBF_0004
     - bits 11:0 first superblock, bits 27:16 last superblock (reset 4 to
       4,031). A write restarts the walk at page 0 of the first superblock
   * - 0x14
     - POSITION
     - 0x0000_0004
     - bits 11:0 superblock and bits 26:16 page of the next walk read. Once
       the range is done it holds the first superblock and page 0
   * - 0x18 to 0x2C
     - PAGES_READ, BITS_CORRECTED, SECTORS_UNCORRECTABLE, RELOCATIONS,
       RELOCATION_FAILURES, PAGES_UNKNOWN
     - 0
     - counters of Register map, section Scrub, counted as above
   * - 0x30
     - LAST_RELOCATION
     - 0
     - bits 11:0 superblock, bits 20:16 die of the last committed relocation

A write to INTERVAL sets the gap that follows the next read raised.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - RANGE written with walk reads in flight
     - their results are dropped (slot given back, nothing counted), the die
       marks are cleared and the walk restarts at page 0 of the new first
       superblock
   * - RANGE written during a relocation
     - the relocation runs to its end, then the walk starts on the new range
   * - CONTROL bit 0 cleared
     - no new walk read. Results in flight are used, and a relocation under
       way runs to its end
   * - erased page while the next read of the same superblock is in flight
     - that read is dropped
   * - a trigger while the next walk read is in flight
     - that read is dropped and made again after the relocation
   * - a read raised in the cycle that a result drops it
     - dropped as well
   * - relocation ends with a copy read in flight
     - the read is dropped
   * - THRESHOLD written
     - applies to results that arrive afterwards
   * - ecc reset with a page of scrub in a decoder
     - the page is decoded again and its result comes later
   * - channel reset during a read of scrub
     - the read may end with kind 3. The walk passes over it, and a
       relocation is abandoned
   * - ``rl_done_valid`` in the cycle ``rl_ready`` takes the operation
     - used
   * - start refused because the block is still being written
     - status 2, abandon, RELOCATION_FAILURES counts it, the walk goes on
   * - a later walk of a superblock whose block was abandoned for a page of
       unknown strength
     - the relocation is tried again and abandoned again, and each start
       takes a replacement block of the die (see Limits)
   * - result for an entry that waits for none
     - ignored, and its slot is not given back

Limits
------

The die marks last for one walk of a superblock. A later walk tries a block
with a page of unknown strength again, and the file engine keeps the
replacement entry that each start takes, so each walk of such a block uses one
of the die's 64 replacement blocks. The block itself is never committed.

An erased page at or below the trigger page during the copy abandons the
relocation rather than committing a block that holds fewer pages than the walk
saw.

Implementation
--------------

``rtl/file/scrub_engine.v`` holds the engine. The result of the oldest read is
latched in one cycle and used in the next. Compares that feed the decision
(corrected bits against THRESHOLD, last page, last superblock) are made when
the result or the request is stored. A read raised in the cycle that a result
drops it is marked dropped by the result logic in the same cycle.

.. list-table:: ``make -C tb/scrub_smoke synth`` and ``ooc`` seed 1 (Yosys 0.69, nextpnr-ecp5 0.11)
   :header-rows: 1

   * - LUT4 after synthesis
     - TRELLIS_COMB after placement
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
   * - 997
     - 1,627
     - 673
     - 229
     - 13
     - 0

The engine is timed out of context at 133 MHz with ``--placer static``.

.. list-table:: Maximum frequency of ``clk`` (MHz), routed
   :header-rows: 1

   * - Seed
     - First build
     - Second build
     - Result latched
     - Present
   * - 1
     - 125.53
     - 138.16
     - 157.04
     - 144.13
   * - 2
     - 124.22
     - 135.50
     - 155.59
     - 145.18
   * - 3
     - 119.77
     - 131.08
     - 159.31
     - 159.95

The first build ran from the oldest entry's corrected bits through the
THRESHOLD compare into every decision. The second made that compare and the
last-page tests when a result or request is stored, and stopped waiting for
the result logic before raising a read. Its worst path then ran from the
oldest entry's die through the 32-to-1 select of the die marks into the
position update. The third build latches the result first. The present one
adds the pace's count of cycles waited (section Walk), and its worst path on
seeds 1 and 2 runs from the 32-bit pause through the decision to raise a read
into the walk position.

Verification
------------

``make -C tb/scrub_smoke smoke`` runs the engine in Verilator against
stand-ins for the file engine's read side and relocation. The read stand-in
answers after 200 to 2,000 cycles, out of order, from a flash image in which
page n of superblock s lies on die (n + offset) mod 32. The relocation
stand-in checks the order and lost mask of every program, that a commit
copies every written page of the block, that no block with a page of unknown
strength is committed, and then serves the block's reads from the copy. A
reference of the rules above, written in the bench, walks the same image and
gives the counters.

.. list-table:: ``make -C tb/scrub_smoke smoke``
   :header-rows: 1

   * - Part
     - Content
     - Result
   * - walk of superblocks 4 to 7 at INTERVAL 40
     - 100 pages, an empty superblock, 70 pages, 2,048 pages. One relocation
       over three block pages with a lost and a past sector, a worn page
       after a page of unknown strength on its die, one relocation abandoned
       at a page of unknown strength, one at a read failure, one start with
       no replacement block
     - 2,229 reads, 1 relocation, 3 failures, every counter as the reference
   * - range write
     - superblock 4 restarted to superblock 6 with two reads held in flight
     - first read after the write is superblock 6 page 0, the held reads are
       not counted
   * - short intervals
     - superblocks 4 to 6 at INTERVAL 0, 1, 2, 3, 5 and 9
     - every counter as the reference, 2 reads raised in the cycle that
       dropped them
   * - pacing, tags, slots
     - every request against the pace of section Walk, tags in flight, every
       slot given back or programmed
     - 18,240 checks pass, 4 reads in all raised in the cycle that dropped
       them

``make -C tb/scrub_smoke smoke-bad`` runs the bench three times with a
planted fault and passes only if each run fails: pages of unknown strength
reported as worn decoded pages (a block holding one is committed), the lost
mask of one page dropped (its program carries mask 4 instead of 5), and the
erased page 0 of superblock 5 reported as written (PAGES_READ one too high).

The bench does not reset the engine in mid traffic, does not change THRESHOLD
during a walk, and does not cover a start, program or commit that ends with
status 2. Hold time is not reported by the out-of-context runs and was not
checked.
