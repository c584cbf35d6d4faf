Read path unit tests
====================

Three Verilator benches test the read path: the playback engine with both
senders, the scrub engine, and the read part of the file engine. Each bench
was written from the unit's chapter and from Units and interfaces, and the RTL
was read for its port list only. The neighbours of the unit under test are
stand-ins that follow the interface chapters, and a reference written in the
bench gives the expected words, reads, relocation operations and counters.
A test passes only when it prints its verdict line, no check failed and it
ended before its cycle limit.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C tb/unit/playback test``
     - builds ``tb_playback`` into ``build/unit_playback`` and makes 13 runs of
       8 tests
   * - ``make -C tb/unit/scrub test``
     - builds ``tb_scrub`` into ``build/unit_scrub`` and makes 14 runs of 11
       tests
   * - ``make -C tb/unit/file_read test``
     - builds ``tb_file_read`` with ``ERASE_SUSPEND`` = 1 into
       ``build/unit_file_read`` and makes 18 runs of 14 tests
   * - ``make -C tb/unit/<unit> fault``
     - runs four tests, each with one planted fault, and fails unless every
       one of them fails

.. list-table:: Wall times of the last runs, in seconds
   :header-rows: 1

   * - Unit
     - Clean build
     - ``test``
     - ``fault``
   * - playback
     - 20
     - 12
     - 24
   * - scrub
     - 23
     - 15
     - 15
   * - file engine, read part
     - 26
     - 3
     - 1

A test is selected with ``+test=``, its random seed with ``+seed=`` and a
planted fault with ``+fault=``. ``+verbose`` prints every request, result,
frame and reset. Scenarios that are tables of pages rather than random
traffic are kept as case files in tests/cases/playback and tests/cases/scrub,
one command a line, with the format at the head of each file. A line that is
not understood, a missing file and a file without a command fail the test.

Playback
--------

Bench
~~~~~

``tb_playback`` runs ``playback_engine`` and two ``playback_sender`` units,
with ``sys_clk`` at 100 MHz and the word clocks at 125 MHz and 122.85 MHz so
that their phases drift.

.. list-table::
   :header-rows: 1

   * - Interface
     - Stand-in
   * - Read requests (``pb_`` side of the file engine)
     - takes a request in 80% of cycles, answers after 300 to 1,500 cycles in
       any order, puts the page into a random free slot of 48, and takes a
       return in 80% of cycles
   * - Switch client port
     - takes a request in 85% of cycles and answers in request order 14 to 21
       cycles later
   * - Data-link transmit source, one per port
     - takes the first word of a frame three cycles after it is offered, on
       20% of frames after 1 to 30 cycles more, and then one word per cycle.
       A port reset abandons a frame that was not taken whole. Frames taken
       whole are the retry buffer's and are never taken back

Every link word in the pool carries the serial number of the read that
filled the slot, its word index and a check byte, so each received word tells
which page and word it is. The reference applies the extent rules of the
playback chapter to the page image when an extent is pushed and lists the
frames that each port must carry.

The bench checks:

* every frame taken whole, word by word against the slot and against the
  reference's order, its length (1 to 256), its VC and its port,
* the source rules: the offer and its first word held until taken, a word in
  every cycle of the frame, ``src_last`` exactly at ``src_length``,
* the read requests: pages of each extent in order, where only the tail after
  a decided end may be left out, tags 0 to 7 taken in turn and never reused
  while held, at most six pages from request to return, no request while
  CONTROL bit 0 is clear and never two in consecutive cycles,
* pool reads only of slots that playback holds, and data reads only of pages
  that are to be sent,
* the return of a sent page's slot only after all of its words are in frames
  taken whole (design review DR-16),
* ``done_ready`` high whenever the engine is out of reset, every held
  handshake, and the six counters and STATUS against the reference.

Tests
~~~~~

Figures are from ``make -C tb/unit/playback test``.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Result
   * - ``extents``
     - case ``extents``: five refused pushes (0 pages, 2,049 pages, past page
       2,047), a push refused with four extents queued, extents of 1 to 20
       pages on both ports and all VCs, valid bytes 0, 1, 4, 5, 8, 1,024,
       1,028, 2,047, 2,049, 3,000, 4,000, 4,095, 4,096 and 5,000, pages 2,040
       to 2,047, long waits of the data link
     - passes, 1,591 checks, 243 frames, 58,942 words
   * - ``extent_end``
     - case ``extent_end``: stop on the last-page flag, the flag without the
       stop bit, an erased page ending an extent, pages of kind 2 and 3 with
       and without the flag, lost sectors from bits 7:4 and 11:8, an erased
       first page, page 2,047 as a one-page extent
     - passes, 683 checks, 85 frames
   * - ``order``
     - results 20 to 6,000 cycles after the request, a slow client port, 2%
       of pool words with ``rsp_error``
     - passes, 1,872 checks, 37 results out of order, 6 reads in flight at
       the peak
   * - ``port_reset``, seeds 1 to 5
     - 16 extents alternating between the ports every two extents, pages of
       random length, random resets of either port of 1 to 200 cycles (some
       of 2,000 to 5,000 and some twice inside the settle time), resets aimed
       at a frame's middle, at a frame offered and not taken, at the boundary
       between two frames of a page and after a page's last frame, and
       periods of 2,000 to 6,000 cycles with the link not up
     - passes on every seed, 4,284 to 4,650 checks each, no gap and no
       repeat, every slot held until its last frame was taken (table below)
   * - ``hard_reset``, seeds 1 and 2
     - external reset of idle port 1 and an extent after it, then external
       resets of port 0 aimed at the same windows as ``port_reset``
     - passes on both seeds, 992 and 808 checks, 17 and 12 external resets
       of port 0 besides the one of idle port 1
   * - ``device_reset``
     - external reset of the whole device during traffic on both ports, a
       STATUS read in the first cycle after it, counters, then new extents
     - passes, 367 checks
   * - ``abandon``
     - CONTROL bit 1 written six pages into a 40-page extent, two new
       extents, a pause of 20,000 cycles with CONTROL bit 0 clear
     - passes, 379 checks, 7 whole pages of the abandoned extent sent
   * - ``registers``
     - reset values, the fields of the staging registers, CONTROL bit 1 not
       stored, writes to read-only registers, unlisted, outside and
       misaligned addresses, STATUS with extents queued and running
     - passes, 182 checks

All 13 runs pass. The two ``hard_reset`` runs failed on the engine as first
written. At the restart after an external reset the engine took the port's
count base afresh and, in the next cycle, released the oldest page on a
release test still made against the old base, then read the returned slot
again for the restart. The engine now also waits two cycles after a base is
taken afresh, as the playback chapter (section Release) requires, and the
other eleven runs, the planted faults and ``make -C tb/playback_smoke smoke``
(669,417 checks) give the same results as before.

The playback share then went from four pages to six (Playback engine,
sections Requests and entries, and Read-ahead), with tags 0 to 7. The bench
followed with a read-ahead limit of six, tags in bits 2:0 with bit 3 zero, and
a STATUS test in ``registers`` that allows up to six pages in flight. Each of
these was compared with the playback chapter and checks exactly what it
states. The limit counts a page from its request until its slot has been
taken back, as an entry is held, and ``order`` still requires the peak to
reach six. The tag check was looser than the chapter, which makes the tag the
entry number and takes the entries in turn modulo eight, because it only
caught a tag reused while held. The bench now also fails a tag that does not
follow the one before it. An engine whose tags were the entry number with its
three bits reversed failed that check at the second request of ``extents``.

The figures above are from that version, whose engine also holds back the
last page of a stopping extent when its metadata record is lost. No case of
``extent_end`` meets that rule, because its one page with sector 3 past the
limit carries the last-page flag and is not the last of its extent.

``make -C tb/playback_smoke smoke`` had only its tag check changed (tags 0 to
7). It had no check of the pages held, so it now counts each page from its
request to the return of its slot and fails above six, fails a peak other than
six, and fails a tag out of turn as the unit bench does. It passes with
667,031 checks, 72.5 MB/s and a peak of six pages held, and ``smoke-bad``
still fails on each of its three faults. The reversed-tag engine fails it at
its second request.

The port resets met the traffic as follows, counted when each reset was
asserted and summed over both ports. A reset "after a page" came when every
frame of a page had been taken whole and its slot was not yet released.

.. list-table:: ``port_reset`` resets by what they met
   :header-rows: 1

   * - Seed
     - Middle of a frame
     - Frame offered
     - Between frames of a page
     - After a page
     - Reads in flight only
     - Idle
     - Restarts inside a page
   * - 1
     - 60
     - 3
     - 35
     - 13
     - 48
     - 0
     - 47
   * - 2
     - 51
     - 9
     - 44
     - 18
     - 42
     - 0
     - 62
   * - 3
     - 51
     - 9
     - 36
     - 15
     - 45
     - 0
     - 45
   * - 4
     - 57
     - 12
     - 29
     - 16
     - 49
     - 0
     - 52
   * - 5
     - 64
     - 8
     - 23
     - 14
     - 41
     - 0
     - 47

The test fails unless at least three resets fell in the middle of a frame,
three between frames of a page and three after a page, and each port was reset
at least five times.

Planted faults
~~~~~~~~~~~~~~

.. list-table:: ``make -C tb/unit/playback fault``
   :header-rows: 1

   * - Fault
     - Test
     - First error
   * - one bit of pool word 77 flipped by the client port
     - ``extents``
     - frame 1 word 155 is 00009ac0, expected 00009bc0
   * - the partial frame of a port reset kept as taken whole
     - ``port_reset``
     - frame of words 0+142, expected 0+256
   * - the last frame of a page left out of the count of taken words
     - ``extents``
     - slot returned with 768 of its 1,024 words taken
   * - the reference's SECTORS_LOST one too low
     - ``extent_end``
     - SECTORS_LOST reads 9, expected 8

Scrub
-----

Bench
~~~~~

``tb_scrub`` runs ``scrub_engine`` alone at 100 MHz. The read stand-in takes
a request in 80% of cycles, answers after 100 to 2,000 cycles (as each test
sets them) in any order from a flash image in which page n of superblock s
lies on die (n + offset) mod 32 at block page n div 32, and takes a return in
80% of cycles. A page that a case does not list is decoded with
(7 s + 13 n) mod 10 bits corrected, and pages from the written count on are
erased. A case can
give a page a different result when a relocation copies it, which stands for
flash that changed between the walk and the copy.

The relocation stand-in accepts an operation in 70% of the cycles that offer
one and answers after 1 to 3,000 cycles, in 15% of operations in the cycle of
``rl_ready``. Its status is 0 unless a case sets one. It checks each program
against the slot it names (that slot must hold the page at the next block page
of the block, read with kind 0, and ``rl_lost`` must be its lost mask OR its
sectors past the limit), and checks at a commit that every written page of the
old block was programmed and that no page of it is of unknown strength. After
a passing commit it serves the block's pages from the copy, with no bit
corrected and the programmed lost mask.

The reference walks the same image by the rules of the scrub chapter and
lists the reads whose results are used, the relocation operations and the
counters. A request that is not the next expected read is accepted only as a
read whose result will be dropped, at most two in a row and each the next page
or the next block page after the request before it. Because a dropped read can
look like the next expected one, the bench follows every way of matching the
requests to the expected reads and fails when none is left.

The bench also checks the gap between every two reads raised against the
pace of the scrub chapter (see the pace check below), the tags 0 and 1 and at
most two reads in flight,
``done_ready`` out of reset, one relocation operation at a time, no read while
CONTROL bit 0 is clear outside a relocation, and that every slot comes back or
is programmed.

Tests
~~~~~

Figures are from ``make -C tb/unit/scrub test``.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Result
   * - ``walk``
     - case ``walk``: superblocks of 40, 0, 2,048, 33 and 1 pages, a failed
       read, a page of unknown strength, sectors past the limit, then a range
       whose last superblock is below the first
     - passes, 2,205 checks, 2,165 reads
   * - ``threshold``
     - case ``threshold``: corrected bits one below and at THRESHOLD for 48
       and 100, 128 bits against 200
     - passes, 270 checks, 2 relocations committed
   * - ``relocate``
     - case ``relocate``: a relocation over three block pages with a lost and
       a past sector, the same superblock walked again from the copy, a full
       block of 64 pages committed after page 63, a block of one page
     - passes, 2,712 checks, 3 commits with every lost mask as expected
   * - ``unknown``
     - case ``unknown``: a die marked by a page of unknown strength, a worn
       page on another die, unknown pages at block page 4, at block page 0 and
       at the trigger page when copied, a superblock walked twice
     - passes, 998 checks, 5 starts, 1 commit, 4 abandons, no commit of a
       block with an unknown page
   * - ``refusals``
     - case ``refusals``: start with status 1 and 2, programs failing with
       status 2 and 1, a commit failing, a failed copy read, a copy result
       from another die, the trigger page erased when copied
     - passes, 700 checks, 9 starts, 1 commit, 7 abandons
   * - ``pacing``
     - INTERVAL 0, 1, 2, 3, 5, 9, 30, 100, 257 and 1,000 with reads of 20 to
       60 cycles, then INTERVAL changed during a walk
     - passes, 1,573 checks, table below
   * - ``rate``
     - the reset INTERVAL with reads of 150 to 400 us, then reads of 550 to
       650 us
     - passes, 16.000 MB/s (3,906.2 pages/s) against 16 MB/s; 14.028 MB/s
       with the slower reads, shown and not judged
   * - ``range_write``
     - RANGE written with two reads held in flight after 40 used results
     - passes, 417 checks, the held results not counted
   * - ``control``
     - CONTROL bit 0 cleared during a relocation, 40,000 cycles paused
     - passes, 385 checks, the relocation committed and no read while paused
   * - ``registers``
     - reset values, fields, read-only registers, unlisted, outside and
       misaligned addresses, POSITION while paused and after the range
     - passes, 141 checks
   * - ``reset``
     - reset of the engine and its stand-ins during a relocation, a STATUS
       read in the first cycle after it, reset values, then a walk with a
       relocation
     - passes, 244 checks
   * - ``relocate``, ``unknown``, ``refusals``, seed 2
     - the same cases with other timing
     - pass, 2,711, 998 and 701 checks

All 14 runs pass.

Pace check
~~~~~~~~~~

The scrub pace changed after this bench was written, so that the time that a
read waits behind the two in flight is made up by the next gap (Scrub engine,
section Walk). The bench first followed the rule with a gap check that took
any lateness of a read, whatever its cause, off the next gap. That bounded the
make-up from above only, and loosely: a read held back by a relocation or by
CONTROL bit 0 could earn a short gap, and an engine that never made up a wait
passed. A copy of the engine with the make-up removed passed all 14 runs of
that version.

The bench now follows the chapter's rule. A read is counted in flight from the
cycle it is raised until its result is used, and results are used in request
order, so a result that overtakes an older one frees nothing until the older
one has arrived. For each read the bench counts the cycles from its earliest
due time during which two reads were in flight, and the cycles during which
the read before it was still held for ``rd_ready``. The gap after a read must
then lie between two bounds:

* at least INTERVAL less the cycles waited (at most INTERVAL) and never below
  two cycles, which is checked on every gap,
* at most INTERVAL less the cycles waited, plus the wait and the hold of the
  read itself, which is checked where neither gap met a register write, a
  relocation operation or CONTROL bit 0 clear.

The chapter gives no time from a result's handshake to its use, so each bound
allows five cycles for it (``PACE_SKEW``). In ``pacing`` the largest excess
was four cycles, at INTERVAL 2, and the other tests do not report theirs. The
``pacing`` test asks for a shortest gap of INTERVAL wherever two reads in
flight cover a read of the test's longest latency (60 cycles) with room to
spare, which holds from INTERVAL 100 up in its list.

With this check the engine without make-up fails all 14 runs, and a copy of
the engine that gives a whole INTERVAL back after any wait fails ``pacing``.
``make -C tb/scrub_smoke smoke`` has the same two bounds and passes with
18,332 checks, and the engine without make-up fails it. ``smoke-bad`` still
fails on each of its three faults.

.. list-table:: ``pacing``, gaps between reads raised
   :header-rows: 1

   * - INTERVAL
     - Reads
     - Shortest gap
     - Mean gap
     - Largest excess (cycles)
   * - 0
     - 152
     - 2
     - 23.57
     - 3
   * - 1
     - 152
     - 2
     - 23.62
     - 3
   * - 2
     - 152
     - 2
     - 24.26
     - 4
   * - 3
     - 152
     - 2
     - 22.95
     - 3
   * - 5
     - 152
     - 2
     - 23.87
     - 3
   * - 9
     - 152
     - 2
     - 23.41
     - 3
   * - 30
     - 152
     - 21
     - 30.00
     - 3
   * - 100
     - 151
     - 100
     - 100.00
     - 0
   * - 257
     - 61
     - 257
     - 257.00
     - 0
   * - 1,000
     - 61
     - 1,000
     - 1,000.00
     - 0

Below INTERVAL 30 the two reads in flight set the pace. From 30 up the mean
gap must be within three cycles of INTERVAL. The last column gives the
largest number of cycles by which a gap ended after INTERVAL less the
shortest make-up plus its own wait, against the five allowed. The rate test
measures from the first to the last read raised. Two reads in flight keep
16 MB/s only while a read takes at most 2 x 25,600 cycles (512 us).

Planted faults
~~~~~~~~~~~~~~

.. list-table:: ``make -C tb/unit/scrub fault``
   :header-rows: 1

   * - Fault
     - Test
     - First error
   * - the reference's PAGES_READ one too high
     - ``walk``
     - PAGES_READ reads 0x84e, expected 0x84f
   * - lost masks expected without the sectors past the limit
     - ``relocate``
     - program lost 0x2, expected 0x0
   * - pages of unknown strength answered as worn decoded pages
     - ``unknown``
     - start of die 3, expected die 4; the stand-in also reports two
       commits of blocks that hold a page of unknown strength
   * - INTERVAL taken as five cycles more than written
     - ``pacing``
     - read raised 2 cycles after the previous one, INTERVAL is 5
   * - INTERVAL taken as 20 cycles less than written, from 41 up
       (``+fault=interval_short``, run by hand and not in ``fault``)
     - ``pacing``
     - read raised 100 cycles after the previous one, INTERVAL is 80, due
       after 80

File engine, read part
----------------------

Bench
~~~~~

``tb_file_read`` runs ``file_engine`` (with ``file_queue``) with
``ERASE_SUSPEND`` = 1, as the top level builds it. The tables and the flash
content are loaded through TABLE_DATA and a flash image rather than by
recording, so the reads do not depend on the placement rules.

.. list-table::
   :header-rows: 1

   * - Interface
     - Stand-in
   * - Switch: allocator, free list, client port, stream pages
     - grants a free slot in 70% of the cycles that ask, frees in 80%, takes
       a client request in 80% and answers reads in order after 14 to 21
       cycles. It follows the owner of every slot and fails a write, read,
       free or channel operation on a slot that the engine does not hold
   * - Channels, 8 of 4 targets
     - take a command in 70% of cycles. Reads take 300 to 700 cycles,
       programs 1,200, erases 2,500, RESET 100, a suspend 50. A read writes
       all data and spare words of the slot at its completion, with bit
       errors and sectors past the limit where a test sets them. The
       contract is checked: one operation per target, suspend only during an
       erase, RESET first after power-up, after a channel reset and after a
       completion with status 2 of any other operation, pages of a block
       programmed in order. Status 2 stands for a time-out. A RESET forgets a
       suspended erase, and a read sent to a target that timed out on a read
       and has not been reset returns the page of the earlier read
   * - Decoders, two
     - take a slot in 70% of cycles while one is free, decode it after 100
       to 600 cycles from the slot's spare words 30 and 31 (majority as in
       "Page, code and flash layout"), correct the bit errors in the pool and
       give the page result
   * - Read clients, playback and scrub
     - raise requests with tags 0 to 7 and 0 to 1, take results in 70% of
       cycles and return each slot 20 to 400 cycles later
   * - Relocation
     - the tests drive ``rl_*`` themselves

Each result is checked for its tag, slot, die and block page, the row that the
channel read (the superblock map's offset and the remap list's block), the
page result against the decoder's (0x00000003 for a failed read), and every
data word of the slot against the page after correction. A slot must go to the
decoders no sooner than 21 cycles after its read completed, and never when the
read failed. A client's requests, counted from the take until the engine frees
the slot, must stay within its share.

Tests
~~~~~

Figures are from ``make -C tb/unit/file_read test``.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Result
   * - ``reads``, seeds 1 to 3
     - 382 reads of three superblocks by both clients, remap entries below
       and at from_page, an entry of 4,095 below the count, erased pages, bit
       errors, a sector past the limit, reads failing with status 1 and 2,
       then a channel reset while a read is under way
     - passes, 1,579 checks each, one read cut by the reset and read again,
       READS and READ_FAILURES as counted by the stand-ins
   * - ``shares``
     - eight playback and three scrub requests with no slot returned, a return
       of scrub's slot by playback
     - passes, 97 checks, 6 and 2 taken, READ_SLOTS 0x26, the foreign return
       ignored
   * - ``decoder``
     - decoders of 2,000 to 5,000 cycles, strength 0x20 and an undecided
       strength, a code-strength field with one wrong copy, a lost-sector
       tie, a result for a slot that no read holds
     - passes, 206 checks, the stray result dropped
   * - ``access``
     - erase, window writes of data and spare words, program, decoded and raw
       reads, a failed read and a failed program, commands refused while one
       runs and for values 0, 6 and 7, a window read answered with
       ``rsp_error``, release and window accesses with no slot
     - passes, 290 checks
   * - ``scan``
     - scans of blocks 4,030 to 4,033 and 2 to 11 with marks on page 0 and
       page 1, a marked system block, bad replacements at and above the
       count, a data block that steps over one, a read failing with status
       2, a scan of no block and one past block 4,095
     - passes, 564 checks, every scan read in order, remap entries, bad marks
       and counts as expected
   * - ``relocation``, seeds 1 and 2
     - start, four programs with lost masks in scrub's share of two, reads
       before and after the commit, a second relocation abandoned, program,
       commit and abandon with none under way, a die with no replacement,
       a start during a relocation, an abandon of another block, a program
       from a slot scrub does not hold, starts for an open superblock
     - passes, 109 checks each, the copied pages' lost-sector word
       {~lost, lost} and the lost mask of the later read as programmed
   * - ``reset_map``
     - a map entry written, a reset, a STATUS read in its first cycle, a read
       request and a table write during the map clear
     - passes, 589 checks, STATUS bit 11 set for 4,109 cycles, the entry 0
       after it, the read taken after the clear
   * - ``stuck_target``, seeds 1 and 2
     - die 13 answers every RESET with status 2 after a reset of channel 5,
       with six reads of die 13 and recording pages on it, then a second
       channel reset with the die answering again
     - passes, 62 checks each, eight RESETs and no status read, DIES_FAILED
       bit 13, the six reads ended with kind 3, 2 recording pages freed and
       counted in PAGES_LOST, no slot held by the engine
   * - ``suspend_read``
     - reads of another superblock on a die during a recording erase of
       40,000 cycles
     - passes, 44 checks, both reads answered after 1,937 cycles with a
       suspend and a resume
   * - ``registers``
     - reset values and fields of the read-part registers, writes to
       read-only registers, write-only registers reading 0, unlisted and
       misaligned offsets
     - passes, 69 checks
   * - ``access_timeout``
     - an access read of die 12 row 19,201 answered with status 2, then an
       access read of row 19,202 (3 bit errors) of the same die, then an
       access erase of block 301 answered with status 2 and an access
       program of its page 0
     - passes, 188 checks, ACCESS_RESULT 0x00000003 and ACCESS_STATUS bits
       3:2 of 2 after the first read, READS 1 and READ_FAILURES 1, then die
       12 took read 300.1, reset, read 300.2, the second read gave
       ACCESS_RESULT 0x01030000 and the window row 19,202's page, and die 12
       took erase 301, reset, program 301.0
   * - ``read_timeout``
     - a playback read of die 12 answered with status 2 while the next read
       of the die waits in its queue
     - passes, 39 checks, kind 3 for the first read, die 12 took read 100.0,
       reset, read 100.1
   * - ``suspend_timeout``
     - a read of another superblock during a suspended recording erase of
       40,000 cycles, answered with status 2
     - passes, 37 checks, kind 3 for the read, the die took erase 700,
       suspend, read 120.0, reset, erase 700, program 700.0 and no resume
   * - ``relocation_timeout``
     - a relocation start whose erase of block 4,032 on die 7 is answered
       with status 2, a read, a second start, then a relocation program
       answered with status 2 and a read
     - passes, 43 checks, both operations ended with ``rl_done_status`` 2, die
       7 took erase 4032, reset, read 100.0, erase 4033, read 100.1, program
       4033.1, reset, read 100.2

All 18 runs pass. Each of the four time-out cases also checks that no other
die took a RESET after the time-out. Built with an engine that keeps a die in
use after a completion with status 2 (no RESET before its next command), the
four time-out cases fail, and so do ``reads`` with its three seeds and
``scan``, which contain a read answered with status 2. ``access_timeout``
then reports "op 1 to die 12 before its RESET after a completion with status
2", "ACCESS_RESULT of the second read is 0x00000000, expected 0x01030000 (3
bits corrected)", the window words of row 19,201 and "die 12 took: read 300.1,
read 300.2; expected: read 300.1, reset, read 300.2". ``suspend_timeout``
reports "die 1 took: erase 700, suspend, read 120.0, resume, program 700.0;
expected: erase 700, suspend, read 120.0, reset, erase 700, program 700.0".

The playback share went from four slots to six after this bench was written.
The bench followed with a share of six in its check of the slots held, tags 0
to 7 for the playback stand-in, and eight playback requests in ``shares``,
which must see six and two results with no slot returned, two and one
requests left, READ_SLOTS 0x26 (six in bits 2:0, two in bits 6:4) and peaks
of six and two. Compared with Units and interfaces, section Read requests, and
the register's fields, each of these checks exactly what is stated, and none
was changed. The figures above are from that version. ``make -C
tb/file_smoke smoke`` changed the same way, with eight playback requests of
which exactly six are taken before a slot comes back and READ_SLOTS 6, and
passes with 5,337 and 5,344 checks (without and with erase suspend). Its count
of reads grew by the two extra requests, which matches.

Planted faults
~~~~~~~~~~~~~~

.. list-table:: ``make -C tb/unit/file_read fault``
   :header-rows: 1

   * - Fault
     - Test
     - First error
   * - the bench's remap lists ignored
     - ``reads``
     - superblock 101 page 24 read from block 4,032, expected block 101
   * - the lost-sector word expected with its halves swapped
     - ``relocation``
     - page 0 lost-sector word f0f0f0f0f0f0f0f0
   * - one factory mark left out of the expected scan
     - ``scan``
     - 254 scan reads, expected 255
   * - the map entry expected to survive a reset
     - ``reset_map``
     - map entry 300 reads 0 after the reset

Readings of the specification
-----------------------------

Where a chapter left a case open, the benches take these readings.

* A copy read of a relocation does not start another relocation, whatever
  its corrected bits. Copy reads count in PAGES_READ, BITS_CORRECTED,
  SECTORS_UNCORRECTABLE and PAGES_UNKNOWN like walk reads.
* The erased page that ends a superblock counts in PAGES_READ.
* After an external reset of a port, WORDS_SENT may lack up to 256 words per
  reset, the words of a frame whose count had not reached ``sys_clk`` when
  the count was cleared. ``hard_reset`` allows that much.
* A program of a slot that scrub holds passes the slot to the file engine
  even when the program is refused, and the engine frees it.

Known issues
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Frames lost with the retry buffer
     - the data-link stand-in has no far end, so the loss of frames in a
       discarded retry buffer after an external reset is not modelled
   * - Abandon counters
     - after CONTROL bit 1 only the pages sent whole are counted by the
       reference, so ``abandon`` has no page of kind 2 or 3 and no finished
       extent before the abandon
   * - Not tested in playback
     - an access in the first cycle after a port reset, ``rsp_error`` beyond
       the 2% of ``order``, a sys_clk reset alone (the specification has
       none)
   * - Not tested in scrub
     - a result whose block page differs from the copy's (only another die
       is tested), the clearing of the die marks by a RANGE write, a
       THRESHOLD write during a walk, INTERVAL writes within two cycles of a
       read raised (the gap check skips them)
   * - Scrub pace bounds
     - both bounds allow five cycles for the result path, which the chapter
       does not fix. The upper bound is not applied across register writes,
       relocation operations or CONTROL bit 0 clear, so a read late for one
       of those reasons is not judged. The ``interval_short`` fault is not in
       the ``fault`` target's list
   * - Scrub smoke pace
     - its reads of 200 to 2,000 cycles at INTERVAL 40 and below nearly
       always wait behind two in flight, so the lower bound seldom binds. An
       engine that gives a whole INTERVAL back after any wait, or that keeps
       its count of cycles waited from one read to the next, passes it. The
       unit test ``pacing`` fails both
   * - Slot shares in the file engine chapter
     - File engine, section Slot shares, still gives playback four slots and
       four results in its queue, against six in Units and interfaces,
       section Read requests. The benches follow Units and interfaces
   * - Not tested in the file engine
     - the build with ``ERASE_SUSPEND`` = 0, a second decoder result for a
       slot that a client holds, the order of results under load, turns
       between the two clients, a read of a page whose program is queued,
       stopped dies, relocation refusals for a queued page or a suspend,
       the window running from data word 511 into the spare words, a scan
       of a die that fails, ``rsp_error`` on a scan read, the scrub engine
       and the file engine together
   * - Stand-in timing
     - the switch stand-in performs a pool write when it takes it, so the
       21-cycle write bound is checked only as the engine's wait before a
       decoder request, and flash array times are far below the assumed
       ones
