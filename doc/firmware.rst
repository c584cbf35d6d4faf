Firmware
========

The firmware of the control processor is written in C and runs from the
16 KB program memory with its data and stack in the 8 KB data memory. It owns
the file directory, keeps the bad-block and remap tables in the flash system
area, serves the host commands of "Register map", section "Host commands",
sets up scrubbing, keeps the error counters and runs the boot rule of the
configuration chapter. Every register is reached through the window at
0x8000_0000, and BUS_ERROR is read after each group of accesses.

The golden and the primary image run the same sources. The build sets
``IMAGE_PRIMARY`` to 0 or 1, which selects the boot behaviour and is checked
against BOOT bit 0 at start-up.

Build
-----

``make -C fw`` compiles both images with ``riscv64-unknown-elf-gcc
-march=rv32im -mabi=ilp32 -Os`` and the picolibc specs file
(``--specs=picolibc.specs``, Debian packages gcc-riscv64-unknown-elf and
picolibc-riscv64-unknown-elf). The start-up code (``fw/src/start.S``) and the
linker script (``fw/link.ld``) are the project's own, and picolibc supplies
``memset`` and ``memcpy``. The only CSR instructions are the writes of mtvec
and the reads of mcause, mepc and mtval in the trap entry.

.. list-table::
   :header-rows: 1

   * - Product
     - Content
   * - ``build/fw/golden.elf``, ``build/fw/primary.elf``
     - linked images with their maps
   * - ``build/fw/golden.hex``, ``build/fw/primary.hex``
     - program memory for ``$readmemh``, one 32-bit word a line, word 0 first

``fw/tools/image.py`` writes the hex file from the flat binary. The last word
of the image is the checksum of every word before it, which the self-check
recomputes. The checksum of words w0 to wn-1 starts with s = 1 and m = 0,
adds each word to s and then s to m, modulo 2^32, and is (m rotated left by
one bit) XOR s. The build fails when the image does not fit the 4,096 words.

.. list-table::
   :header-rows: 1

   * - Image
     - Program words
     - Data memory (bss)
   * - golden
     - 2,825 of 4,096
     - 3,820 bytes
   * - primary
     - 2,835 of 4,096
     - 3,820 bytes

The figures are those of ``make -C fw`` on the committed sources. The stack
takes the rest of the data memory, and the linker fails when less than
1,536 bytes are left for it.

Start-up
--------

The start-up code sets gp and sp, copies the initialized data from program
memory, clears bss, points mtvec at the trap entry and calls ``main``. The image
fills the program memory only, and the data memory is all zero after
configuration, so initialized data must be copied.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - feed the watchdog
   * - 2
     - self-checks, then the boot rule of the configuration chapter. The
       golden image may stop here to start the primary, and the primary stops
       here when a check fails
   * - 3
     - restore the tables and the directory from the system area
   * - 4
     - log the self-check result and the boot record, take the first reading
       of every counter, set up scrub
   * - 5
     - main loop: feed the watchdog, serve a host command, push playback
       extents, and every 100 ms read the counters and update scrub

Self-checks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Check
   * - 0
     - ID reads 0x5353_5243
   * - 1
     - BOOT bit 0 matches ``IMAGE_PRIMARY``
   * - 2
     - the program memory checksum matches the last word of the image
   * - 3
     - two patterns written and read back over the free data memory between
       bss and the stack
   * - 4
     - the configuration flash answers 9Fh with an identification that is
       neither all 0x00 nor all 0xFF
   * - 5
     - SLOTS_FREE, file engine CONTROL, scrub CONTROL, decoder STATUS and
       playback CONTROL read without a bus error

The primary image confirms itself only when every check passes. The golden
image logs a failure and continues, because it is the image that remains.

Traps
~~~~~

No trap is expected. The trap entry stores mcause, mepc and mtval in
``trap_record`` (three words in bss) and spins without feeding the watchdog,
so the configuration reloads one watchdog period later.

Watchdog
~~~~~~~~

The main loop and every wait loop feed the watchdog. A wait on the access
slot, the factory scan, the configuration flash or a register bit feeds it
on every poll, and the long table and window loops feed it every 64 to 256
accesses. The longest stretch without a feed is 27,589 instructions, in the
self-checks (``make -C fw test``). The firmware stops feeding in four cases:
the golden image starting the primary, a primary that fails its self-checks,
the reload after IMAGE_CONFIRM, and a trap.

Host commands
-------------

The main loop reads HOST_COMMAND. A sequence number different from the last
one served starts the command, the last one served being the sequence number
of HOST_REPLY at start-up. The firmware reads the three arguments, runs the
command, writes HOST_RESULT 0 to 2 and then HOST_REPLY. A command that would
reply 0x00 but during which a register access ended with a bus error replies
0x04 instead, except CLOSE, whose page search is described below.

.. list-table::
   :header-rows: 1

   * - Command
     - Refused with 0x02
     - Refused with 0x03
     - Action
   * - RECORD
     - stream above 15, file number 0xFFFF or above, a closed file of that
       number exists
     - the stream records, the file records, the directory is full
     - reads NEXT_SUPERBLOCK as the file's start, writes STREAM with the
       record bit and the file number, sets file engine CONTROL bit 0
   * - CLOSE
     - stream above 15 or not recording
     - never
     - see "Close"
   * - PLAY
     - file number 0xFFFF or above, no such file, argument 1 with bits other
       than 0 and 6:4
     - the file records, a play is still pushing extents
     - see "Play"
   * - LIST
     - never
     - never
     - the index-th file in use, in directory order
   * - DELETE
     - no such file
     - the file records or is being pushed to playback
     - removes the directory entry. Its superblocks are not reused until a
       format from block 0, because superblocks are taken in increasing order
   * - FORMAT
     - bits 15:12 or 31:28 set, first block + count above 4,096
     - a file records, a play is pushing extents, the file engine or scrub
       does not become idle within 2 s
     - see "Format"
   * - SAVE
     - never
     - never
     - writes the system area, result 0 is the pages written (16 with both
       copies)
   * - IMAGE_WRITE
     - offset not a multiple of 4 or not below 0x40_0000, argument 2 above 1
     - a bit would go from 0 to 1 without an erase, the configuration flash
       fails or times out
     - see "Configuration flash"
   * - IMAGE_CONFIRM
     - never
     - the record cannot be written
     - see "Configuration flash"

An unknown command, command 0 included, replies 0x01. Note that result 0x03
also reports a failure of the configuration flash, because the register map
has no result for it.

Close
~~~~~

CLOSE writes the stream to the file engine's CLOSE register and waits for
the stream's CLOSING bit to clear, which happens when the switch reports the
open page and the engine marks it last. It then writes STREAM with the
record bit clear. When the open page was empty the CLOSING bit stays set, and
this write closes the superblock and clears the bit. The record bit is
cleared only after the last page is placed, because a page of a stream whose
record bit is clear is dropped. CONTROL bit 0 is cleared when no stream
records any more.

The wait is 200 us. The switch acts on a close within four cycles and pads a
partial page at one pool word per three cycles (at most about 31 us), and the
engine takes a page in at most about 310 cycles, so the sixteen streams'
reports are placed within about 80 us. A bit still set after 200 us
therefore means an empty open page. When STATUS bit 8 shows that pages wait
for a free superblock, the wait goes on for up to 20 ms.

The last page must be in flash before the search can find it, and a page stays
queued until its program has passed. After an empty open page the firmware
waits until no page is queued, for at most 100 ms, and then finds the number
of pages. After a close that produced the flagged last page it waits the same
way for at most 1 ms, because other streams can keep pages queued for long,
and then makes the search again every 100 us while it ends at a page whose
metadata lacks the last-page flag, until 100 ms after the first wait began.

The file's superblocks are the map entries at or above its start that are
opened and carry its number, in increasing order. Every superblock but the
last is full. In the last one the firmware reads pages through the access
slot: pages 1, 2, 4 and so on until one is absent, and then it halves the gap
between the highest page present and the lowest absent. Page 0 is read only
when page 1 is absent. The read of page n goes to die (n + offset) mod 32 at
page n div 32 of the block that the remap list gives, searched by the firmware
as "File engine", section "Remapping" describes.

The blocks of a superblock are erased when it opens and a superblock holds
one file, so a page read as erased lies past the end and any other page
belongs to the file. A decoded page with sector 3 within the correction limit
must carry metadata that names the file, the superblock and sequence number
2,048 k + n for page n of superblock k of the file (k from 0), and the search
stops at a page whose last-page flag is set. A page with sector 3 past the
limit, or of an unknown strength, counts as present without its metadata. A
read that fails is made once more. A read that fails again, a result of kind
3 or metadata that names another page leaves the count unknown.

.. list-table::
   :header-rows: 1

   * - Pages in the last superblock
     - Reads
   * - 1
     - 2
   * - 2, the last one partial
     - 1
   * - 4, all full
     - 4
   * - 2,048
     - 21

Result 0 is the number of pages, or 0xFFFF_FFFF when the count is unknown. The
directory keeps the count, the first superblock and the number of
superblocks.

Play
~~~~

PLAY pushes one extent per superblock of the file, in order, with the target
of argument 1. Every extent starts at page 0 and has 2,048 pages, except the
last of a file whose count is known, which has the pages that are left. The
last extent has EXTENT_TARGET bit 8 set. The playback queue holds four
extents, so the firmware pushes while STATUS bits 7:4 are below 4 and the main
loop pushes the rest as the queue drains. Result 0 is the number of extents
that the play pushes. PLAYBACK CONTROL bit 0 is set and left set.

Format
~~~~~~

FORMAT clears file engine CONTROL bit 0, stops scrub and waits until no page
is queued, no die recovers and no relocation runs. A format whose first block
is 0 starts afresh: it writes 0 to every entry of tables 0 to 2, sets
NEXT_SUPERBLOCK to 4, empties the directory and checks the system blocks (see
"Bad system blocks"). A format of a later range adds to the tables, so the
scan of a device can be split, and two commands are needed for all 4,096
blocks, because the count field has 12 bits. The firmware then writes
SCAN_BLOCKS and SCAN_START, waits for SCAN_STATUS bit 0 to clear (at most
60 s), returns the marked blocks found in result 0 and saves the system
area.

Directory
---------

The directory holds 128 entries of 16 bytes in data memory. The system area
stores the same bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - file number
   * - 2
     - state: 0 free, 1 recording, 2 closed
   * - 3
     - stream while recording
   * - 4 to 5
     - start, NEXT_SUPERBLOCK when the recording began
   * - 6 to 7
     - first superblock, 0 before the file has one
   * - 8 to 9
     - superblocks
   * - 10 to 11
     - flags, bit 0 page count known
   * - 12 to 15
     - pages

System area
-----------

The system area is kept in two copies, on die 0 (channel 0, target 0) and on
die 1 (channel 1, target 0). Each copy turns through blocks 0 to 3 of its
die. A save is one generation of eight pages, and a block holds eight
generations at pages 0, 8, ..., 56. A generation that starts a block erases
the block first. Pages are read and programmed through the access slot with
ACCESS_COMMAND 1 and 3, so they are always written with t = 24 and never
remapped.

.. list-table::
   :header-rows: 1

   * - Page
     - Content
   * - 0
     - header, below
   * - 1
     - directory, 128 entries of 16 bytes, then zero
   * - 2 to 5
     - superblock map (table 0), entries 1,024 k to 1,024 k + 1,023 in
       page 2 + k, one 32-bit word each
   * - 6 to 7
     - remap lists (table 1), dies 16 k to 16 k + 15 in page 6 + k, 64 words
       a die: bits 17:0 the table entry, bits 29:18 the block that the entry
       replaces, bit 31 the entry is in use

Bits 29:18 of the remap words are the bad-block table. The block that entry
r replaces is its superblock, or the replacement of the previous entry of the
same superblock, and an entry whose superblock is not a data superblock
replaces nothing (0xFFF). Data is little-endian, word 2w in bits 31:0 of pool
word w.

Every page carries its own metadata record in spare words 28 and 29. The
file number field holds the page number 0 to 7, the sequence number the
generation, the superblock field the block, the write count field the
checksum of the page's 1,024 data words of 32 bits, the valid bytes 4,096 and the flags
0x02 (system area). Spare words 30 and 31 hold 0x1818181818181818 and
0xF0F0F0F0F0F0F0F0.

.. list-table::
   :header-rows: 1

   * - Header word
     - Content
   * - 0
     - 0x5359_5341
   * - 1
     - layout, 1
   * - 2
     - generation
   * - 3
     - NEXT_SUPERBLOCK
   * - 4
     - WRITE_COUNT
   * - 5
     - files in the directory
   * - 6
     - bad system blocks, bit 4 c + b for block b of copy c
   * - 8 to 15
     - replacement counts (table 2), die d in byte d
   * - 16 to 43
     - the 14 counter totals of "Counters", 64 bits each, low word first
   * - 44
     - DIES_STOPPED at the last reading
   * - 45
     - index of the next log entry
   * - 46 to 109
     - log, 32 entries of two words (see "Counters")

Saving
~~~~~~

SAVE reads the tables through TABLE_DATA and writes each page into the
access slot through WINDOW_LOW and WINDOW_HIGH, the slot being taken by a raw
read of the first page of the generation. Table reads are allowed while
recording, so a save can run at any time. A copy whose block fails to erase
or program, or is marked bad, moves to the start of the next block. Both
copies carry the same generation number, and the result counts the pages of
the copies that were written.

Restoring
~~~~~~~~~

At start-up the firmware waits up to 2 s for the file engine to finish
resetting the targets and then reads the header page of every generation,
block by block, stopping in a block at the first page that is not a system
header page. The generations found are tried newest first. A generation is
taken when all eight pages decode with no sector past the limit, carry the
expected metadata and match their checksums. Its pages are then read again
and written to tables 0 to 2, NEXT_SUPERBLOCK and WRITE_COUNT, and the
directory and counters are copied. A file that was recording at the save is
closed with its page count unknown and its superblocks counted again from the
map. Later saves go to the generation after the newest one found on each
copy.

A device with no valid generation starts with an empty directory and the
file engine at its reset values. The pages recorded after the last save are
not in the restored directory, and the superblocks that they took are handed
out again.

Bad system blocks
~~~~~~~~~~~~~~~~~

A format from block 0 reads the factory mark (byte 0 of data word 491 of a
raw read of pages 0 and 1) of the four system blocks of both copies, unless
page 0 already holds a system header page, whose data has overwritten the
mark. A marked block is skipped by later saves.

Scrub and counters
------------------

Scrub reads closed files only. Superblocks are taken in increasing order, so
every superblock below the lowest start of a recording file, or below
NEXT_SUPERBLOCK when nothing records, belongs to a closed or deleted file. The
firmware sets RANGE from 4 to that bound less one and enables scrub while a
closed file lies in the range, writes RANGE again when the bound moves or
STATUS bit 1 shows the range read through, and disables scrub otherwise.
INTERVAL and THRESHOLD keep their reset values.

Every 100 ms the firmware reads the counters below. A counter wraps modulo
2^32 and restarts at 0 when its domain is reset, so the total takes the
difference from the last reading, and a smaller value counts as a restart.
The totals are saved with the system area.

.. list-table::
   :header-rows: 1

   * - Code
     - Counter
     - Logged value
   * - 1
     - file engine PROGRAM_FAILURES
     - increase
   * - 2
     - file engine ERASE_FAILURES
     - increase
   * - 3
     - file engine READ_FAILURES
     - increase
   * - 4
     - scrub SECTORS_UNCORRECTABLE
     - increase
   * - 5
     - scrub RELOCATIONS
     - LAST_RELOCATION
   * - 6
     - scrub RELOCATION_FAILURES
     - increase
   * - 7
     - scrub PAGES_UNKNOWN
     - increase
   * - 8
     - decoder SECTORS_UNCORRECTABLE
     - increase
   * - 9
     - decoder PAGES_UNKNOWN
     - increase
   * - 10
     - playback SECTORS_LOST
     - increase
   * - 11
     - playback PAGES_UNREADABLE
     - increase
   * - 12
     - switch SECDED_DOUBLE
     - increase
   * - 13
     - scrub PAGES_READ
     - not logged
   * - 14
     - scrub BITS_CORRECTED
     - not logged

Other log codes are 15 DIES_STOPPED changed (value the new mask), 16 a failed
self-check (value the bits above), 17 no system area restored (value the
generation), 18 a save (value generation x 256 + pages) and 19 the boot
record at start-up (value its state). A log entry is two words: code in bits 7:0 and
the seconds since start-up modulo 65,536 in bits 31:16, then the value. The
log keeps the last 32 entries.

A change of codes 1, 2 or 5, or of DIES_STOPPED, means that the remap tables
changed, and the firmware saves the system area at the next reading that is
at least 10 s after the previous automatic save.

Configuration flash
-------------------

The firmware drives the configuration flash through CFG_DATA and CFG_CONTROL
at divider 1 (12.5 MHz) with READ (03h), WREN (06h), page program (02h),
64 KB sector erase (D8h), RDSR (05h) and RDID (9Fh). It never clears a chip
select in the middle of a byte, because a read of CFG_DATA waits for the
transfer. Every program is read back. The boot-state record and the layout
are in the configuration chapter.

IMAGE_WRITE first records the state writing, once, so that the golden image
never starts a half-written primary. With argument 2 set to 1 it erases the
64 KB sector that holds the offset. It then programs the four bytes of
argument 1, bits 7:0 at the offset, to 0x40_0000 + offset. IMAGE_CONFIRM
records the state untried, replies, and stops feeding the watchdog, so the
configuration reloads within 1.34 s and the golden image tries the new
primary.

Verification
------------

``make -C fw test`` builds both images and a test program that runs them on
the instruction-set model (model/iss) with a stand-in of the register map
(``fw/test/standin.cpp``) and the SPI NOR model of ``tb/spinor`` behind
CFG_DATA. It runs every script in ``tests/cases/fw``, and then every script
in ``tests/cases/fw/bad``, each of which holds one wrong expectation and must
fail. The stand-in follows the register map and the file engine chapter. It
places recorded pages at once in a page store, finishes an access-slot
command after two status reads and a scan after three, reports a table write
that the engine would refuse, a window access without a finished slot, a
program of a row that is not erased and a program without the t = 24 spare
words, and refuses an extent push to a full queue. Every such report fails
the script, and so does a trap, a watchdog period without a feed (at 5
cycles an instruction) or an error of the flash model.

.. list-table::
   :header-rows: 1

   * - Script
     - Content
     - Checks
   * - ``boot_golden_untried``
     - the golden image records the try and stops feeding
     - 5
   * - ``boot_golden_confirmed``
     - a confirmed primary is tried again
     - 4
   * - ``boot_golden_tried``, ``boot_golden_none``
     - the golden image stays and serves commands, unknown commands
     - 13, 4
   * - ``boot_primary``
     - the primary confirms in BOOT and in the record
     - 8
   * - ``boot_primary_role``
     - a primary whose BOOT bit 0 reads 0 halts unconfirmed
     - 5
   * - ``commands``
     - format with factory marks, two files recorded together, close of a
       partial and of an empty page, refusals, list, play, delete, save,
       restore after a power cycle, a file recording at the save, a play of
       five superblocks through the four-deep queue
     - 113
   * - ``remap``
     - the page search follows a remap entry of the last superblock
     - 16
   * - ``image``
     - image writes with and without erase, the last offset, refusals,
       IMAGE_CONFIRM
     - 52
   * - ``scrub``
     - scrub range and its changes, a relocation logged and saved
     - 26
   * - ``restore_fallback``
     - a damaged page on one copy, then on both copies of the newest
       generation
     - 38
   * - ``format_scan``
     - a scan in two parts, a bad replacement block, a bad system block
     - 19
   * - ``close_search``
     - the page search of CLOSE: a last page with sector 3 past the limit, a
       full last page after an empty open page, a page read that fails twice
     - 34

Every good script passed and each of the four bad scripts (a wrong page
count, a last page with sector 3 past the limit left out of the count, a
wrong boot record and an extent without the stop flag) failed, in ``make -C
fw test`` on the sources of this version. The scripts and the stand-in
were not written independently of the firmware.

The top-level testbench runs the golden image on the RTL in every test, and
with ``COMMANDS=firmware`` it sends RECORD, CLOSE, PLAY, LIST and DELETE
through the host port, and FORMAT in ``bad_blocks``, which was not run
("Top-level testbench", section Firmware). The 19 tests of its short list
passed in that mode, and the page counts of all 261 closes equalled the words
acknowledged ("Top-level testbench", section Firmware runs).

Limits
------

* The stand-in places pages at once and never queues one, so the waits of
  CLOSE for the last page are exercised by the top-level testbench only, and
  program failures during a save are not exercised.
* The stand-in takes offsets two dies apart and never applies the offset
  rule of the file engine. The firmware reads offsets from the map only.
* CLOSE can miss a page that arrives on the stream between the close of the
  open page and the STREAM write that clears the record bit. Such a page
  opens a new superblock of the same file, which the page search does not
  count.
* The page search assumes that every page below a present one is present,
  which holds while pages are programmed in order within a superblock.
* A close waits 200 us for a partial page. A partial page that the engine
  has not placed by then, while STATUS bit 8 is clear, is dropped by the
  STREAM write, and its words are lost. The bound of about 80 us comes from
  the switch and file engine chapters, not from a measurement.
* After an empty open page, CLOSE waits for no page to be queued in the
  whole engine, so while other streams record at full rate the wait can
  reach its 100 ms limit, and the search may then miss a full last page that
  is still queued.
* A file whose last superblock holds 2,048 pages takes 21 reads to count,
  about 3 ms with the array times of the flash specification.
* Superblocks of deleted files are reclaimed only by a format from block 0.
* The host cannot read the error log or the counter totals, because no
  command returns them. They are in the saved header page.
* Pages recorded after the last save are lost to the directory after a power
  loss, and WRITE_COUNT restarts from the saved value.
* The processor's cycle counts make the instruction counts above about five
  times longer in ``cpu_clk`` cycles. The boot bench of the configuration
  chapter and the top-level testbench run the firmware on the RTL, the latter
  with an erased configuration flash, so only the golden image's "none" row
  of the boot rule and the commands RECORD, CLOSE, PLAY, LIST, DELETE and
  FORMAT are exercised there ("Top-level testbench", section Firmware).
