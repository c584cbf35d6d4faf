Top-level testbench
===================

The top-level testbench (``tb/top/tb_recorder.sv``) runs ``recorder_top`` in
Verilator 5 with ``--timing`` and a time unit of 1 ns with 1 ps precision. It
drives the design at its pins and reaches the registers through the SPI host
port. A C++ scoreboard behind DPI-C checks every page that reaches the flash
models against the reference model. A few nets of the design are read, and
register-controlled resets are driven at their synchronizer inputs, where a
test must place an event within one clock cycle of the design (see Probes).

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Model
     - Connection
   * - reference clock
     - 50 MHz, period 20 ns
     - ``ref_clk``
   * - external reset
     - low for the first 1 us
     - ``reset_n``
   * - ``partner0``, ``partner1``
     - link partner (``tb/partner``), one per port
     - ``pN_rx_p`` driven, ``pN_tx_p`` sampled
   * - ``flash0`` to ``flash7``
     - flash model (``tb/flash``), four targets each
     - ``fC_*`` of channel C
   * - flash monitors
     - command, address and data cycles at each rising edge of WE#
     - scoreboard, and the last command of each target
   * - host
     - SPI master tasks
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
   * - probes
     - monitors of resets, register crossings and frame commits
     - nets of the design, read only
   * - processor
     - the golden firmware image, loaded with ``+program``
     - ``recorder_top`` built with ``PRIMARY`` 0
   * - configuration flash
     - SPI NOR model (``tb/spinor``), erased, busy times at 1/100
     - ``cfg_cs_n``, ``cfg_mosi``, ``cfg_miso`` and the MCLK net of the
       USRMCLK cell

The design's own ECP5 cells are simulated with the models in ``tb/prims``, so
every clock of the design is made from ``ref_clk``. The flash pins are wired
to the models without board delays. A delay on DQ would have to know which
side drives the bus, and the bench sees the pins only, not the design's
output enable. The board delays of the interface budget and the read capture
window are exercised by the channel's unit testbench (2.9 ns out, 1.6 ns in),
so the top level checks the command sequences and bus turnarounds at zero
delay. The design files come from ``rtl/files.f``, one path per line from the
repository root.

The ODDRX1F cell models start at 0, so WE# and RE# are low until the first
``fio_clk`` edge while the channels hold every CE# high. The flash model
ignores a strobe with every CE# high ("Flash model", section Behaviour at the
pins), and the bench prints the number of such strobes as a figure. No flash
model error is waived.

Host port
~~~~~~~~~

The host runs SPI mode 0 with SCK at 12.5 MHz (40 ns high, 40 ns low). It
changes MOSI 40 ns before each rising edge of SCK and samples MISO at the
rising edge. A frame sends the command byte, the address and, for a write, the
data, all most significant bit first. The host then clocks status bytes until
one differs from 0x00, for at most 64 bytes (41 us, well beyond the 256
``cpu_clk`` cycles after which the register bus gives up). A status other than
0x80 is a bus error and fails the test unless the test expects it. A read then
clocks the four data bytes. ``spi_cs_n`` stays high for 160 ns between frames.
One process of the bench drives every frame, and a register access hands it
the request and waits for the result in the same time step, so that the
frame's code is compiled once.

An access can be launched at a chosen time. The host then holds SCK low before
the rising edge that starts the access (the last address bit of a read, the
last data bit of a write) until another process of the test sets the time of
that edge. Every clock of the design repeats its phase every 40 ns, so an
access launched on the 40 ns grid (7 ns past a multiple of 40 ns) always meets
the same clock edges, and its latency, once measured, holds for every later
access on the grid.

Firmware
~~~~~~~~

Every test runs the golden firmware (``build/tbtop/firmware/golden.hex``,
built by the bench's Makefile), which the program memory loads at time 0
through ``+program``. The configuration flash model is erased, so the boot
rule finds no boot-state record and the golden image stays and enters its
main loop without a reload. The self-checks that depend on the bench are
met, because the flash model answers the identification and the bench builds
the top level with ``PRIMARY`` 0, so BOOT bit 0 matches the golden image. The
golden image only logs a failed self-check, and the bench does not read the
log. The directory is empty after the restore, which reads the header page of
each system block.
Bring-up sends LIST with index 0 once the links are up and waits for the
reply, so no test step meets the firmware's start-up. Every test ends with
another LIST, which must be answered, and fails on any error of the
configuration flash model or any pulse of ``cfg_reload``.

A host command writes HOST_ARGUMENT 0 and 1 where they differ from the
values last written, then HOST_COMMAND with the next sequence number, polls
HOST_REPLY every 2 us until it carries that number, and reads the results
that the command returns. The sequence starts at 1.

With ``+commands=firmware`` the file commands go to the firmware.

.. list-table::
   :header-rows: 1

   * - Task
     - Registers (default)
     - Firmware
   * - ``configure_streams``
     - STREAM s with the record bit, CONTROL bit 0
     - RECORD of stream s into file 0x100 + s
   * - ``close_streams``
     - CLOSE
     - CLOSE, whose page count must equal ceil(W / 1,024) for the W words
       that the partner saw acknowledged
   * - ``play_file``
     - one extent per superblock from the scoreboard's pages in flash
     - LIST of the directory, whose first superblock and superblock count
       must equal the scoreboard's, then PLAY, repeated every 20 us while it
       is refused because the previous play still pushes extents. The
       extents queued must equal the scoreboard's superblocks
   * - ``factory_scan``
     - SCAN_BLOCKS, SCAN_START, SCAN_STATUS
     - FORMAT of the range, whose result is the marked blocks found

The scoreboard then only checks what the firmware reports and never supplies
an extent or a page count to the design. The page counts and extents
pushed that ``check_playback_counters`` compares with PAGES_SENT and
EXTENTS_DONE are those of CLOSE and PLAY. A dropped stream (``+drop_stream``)
gets neither RECORD nor CLOSE.

Some registers are still written directly in either mode, none of which the
firmware writes while the test runs.

.. list-table::
   :header-rows: 1

   * - Registers
     - Tests
     - Reason
   * - RESET, SCRATCH
     - the reset tests, ``port_reset_ack``, ``playback_port_reset``,
       ``ecc_reset_decoding``, ``reg_clock_loss``, the channel resets
     - no host command resets a domain, and a placed access aims the host
       port's request at a clock edge
   * - PLAYBACK CONTROL and EXTENT registers
     - ``three_flows``, ``unknown_strength``
     - the played superblock is loaded through the flash model and belongs to
       no file of the directory
   * - scrub RANGE, CONTROL, INTERVAL, THRESHOLD
     - ``three_flows``, ``unknown_strength``, ``relocate_lost``
     - the tests need a range, pace and threshold of their own. The firmware
       sets the scrub range from its directory at start-up, when it is empty
       and nothing is written, and then every 100 ms, which the short suite's
       time limit of 60 ms never reaches
   * - PEAK_USED, DECODER PEAK_SECTOR
     - ``aligned16``, ``three_flows``, ``bit_errors``
     - counters that the firmware only reads
   * - ACCESS_COMMAND 5
     - ``bad_blocks``
     - returns the access slot after a scan through the registers. After
       FORMAT the firmware has returned it, and the write does nothing

In register mode the firmware stays in its main loop, where it reads
HOST_COMMAND and writes WATCHDOG and nothing else until its first counter
reading at 100 ms.

A placed access (see Placed events) parks the processor for the length of
its SPI frame. The bench waits for a falling edge of ``cpu_clk`` at which the
arbiter is not serving the processor and forces ``cpu_valid`` low, so the
arbiter grants the host port at once and the latency measured on the 40 ns
grid holds. At the end of the frame the net is forced to its driver's value
and released, for the reason given under Probes. The processor waits for its
grant meanwhile, which delays the firmware by a few microseconds. Every test
fails if the arbiter served the processor in any ``cpu_clk`` cycle while it
was parked.

Probes
~~~~~~

A register access takes about 7 us through the host port, so an access cannot
follow a reset's end by one cycle, and a port reset written through RESET
cannot be placed within one word-clock cycle. Tests that need this read the
nets below. The register-controlled resets are driven by forcing the input of
their synchronizer (``soft_reset_sync``) to 1 and then to 0, which is what the
RESET bit does, and the force is freed only once the bit is 0 as well, because
Verilator 5.046 keeps a released net at its forced value until its driver
changes. The RESET register path of the same resets is covered by the
``reset_<domain>`` tests.

.. list-table::
   :header-rows: 1

   * - Net
     - Use
   * - ``word_rst``, ``ecc_rst``, ``channel_rst``
     - edge at which a domain's reset rises and the first edge at which it is
       low
   * - ``domain_valid``
     - edge at which the domain side of a register crossing takes a request
       (the sys block's for the channels, whose registers it holds)
   * - ``link[N].link_layer.frame_accept``, ``expected``
     - edge of each frame commit and the SEQ committed
   * - ``host_valid``
     - time at which the host port hands an access to the register bus, and
       its end
   * - ``resets.*.soft_rst``
     - driven, to hold or release a register-controlled reset
   * - ``cpu_valid``, ``fabric.arbiter.busy`` and ``owner``,
       ``processor.external_valid`` and ``memory_address``
     - ``cpu_valid`` driven low while a placed access parks the processor
   * - ``processor.configuration_clock.MCLK``, ``cfg_reload``
     - the configuration flash clock, and reloads counted

A monitor reads each net at the edges of its own clock, where it still holds
the value of the cycle that ends. Partner times come from the link partner:
the time at which the EDF of each frame is taken for the lanes, the frame's
release and the words still to send in the frame under way.

Streams
~~~~~~~

Stream s (port x 8 + VC) records into file 0x100 + s. Each partner sends the
stream content of the link partner specification from index 0. The frame length
depends on the VC, so that frames of different lengths interleave on each port.

.. list-table::
   :header-rows: 1

   * - VC
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Data words per frame
     - 256
     - 100
     - 17
     - 64
     - 255
     - 1
     - 200
     - 37

A recording run follows the same steps in every test:

1. Release the reset, wait for the three PLL lock bits in the global STATUS
   register, check ID and SCRATCH, and wait until both partners and both port
   bits of STATUS report the link up.
2. Read WRITE_COUNT, clear PEAK_USED, write STREAM s with the file number and
   the record bit for every stream of the test, and set CONTROL bit 0.
3. Start the partners' sources 2 us later, all in the same instant unless the
   test delays a stream.
4. Wait until every partner frame is acknowledged, then 20 us more so that
   the VC buffers empty, and write CLOSE for every stream.
5. Poll the file engine's STATUS every 5 us until no page is queued and every
   R/B# pin is high, then wait 10 us.
6. Check that each partner acknowledged every word that it offered, hand the
   acknowledged word counts to the scoreboard and run its checks.

Scoreboard
----------

The monitors decode PAGE PROGRAM (80h, five address cycles, 10h) and BLOCK
ERASE (60h, three address cycles, D0h) from the pins of every channel. Each
program is checked after the run, or earlier when its block is about to be
erased, by reading the programmed page back from the flash model's array. A
program of a block that the test made fail, or of a block that failed before,
is counted as a failed program and is not compared.

Every other programmed page must pass these rules.

* ``rm_page_decode`` decodes it with t = 24, a clean lost-sector mask and no
  uncorrectable sector.
* Its file number belongs to a recording stream. Its valid byte count is a
  multiple of 4 from 4 to 4,096, its flags hold no bit other than bit 0, and
  metadata byte 15 is zero.
* All 4,352 bytes equal the page that ``rm_page_build`` makes from stream
  words 1,024n to 1,024n + 1,023 (0xFF past the valid bytes) and the metadata
  record, with t = 24 and a lost mask of zero. This gives code-strength bytes
  of 0x18 and lost-sector bytes of 0xF0. File number, page sequence, valid
  bytes and flags of the record are taken from the page and checked by the
  stream rules below, and superblock and write count by the layout rules.

A PAGE PROGRAM whose data input is ended by a command other than 10h, as
after a channel reset, programs nothing. The monitors count it as an
unconfirmed program. It is not compared, and its page must be in a
replacement block on the same die, like the page of a failed program.

A page can reach flash twice. The file engine writes a page again in a
replacement block when its program failed, or when a channel reset left the
program unconfirmed, and the first copy may then be whole. An earlier copy
counts as superseded when the later one is on the same die, in a replacement
block, with the same write count (File engine, section Pages). Any other
second copy fails. Superseded copies are left out of the rules below.

Stream rules, per recording stream with W acknowledged words:

* W is the stream's ``words_acknowledged`` count in its partner, the data
  words of the frames that the design released by ACK, NACK or the expected
  number of an INIT. A word that the design acknowledged and then lost is
  therefore missing in flash.
* Pages 0 to ceil(W / 1,024) - 1 are each in flash, and no other page of the
  stream is.
* Every page but the last holds 4,096 valid bytes and has the last-page flag
  clear. The last page holds the rest of the W words. It carries the flag when
  it is partial. A full last page may lack it, because a close with an empty
  open page produces no page.
* The valid words in flash add up to W. With the content check this puts
  every acknowledged word in flash once and in order.

Layout rules of the page format:

* Page n of a file is page n mod 2,048 of its superblock, and lies on die
  (n + offset) mod 32 at page (n mod 2,048) div 32 of the block, with one offset
  per superblock. Die d is target d div 8 of channel d mod 8.
* The block is the superblock number, or a replacement block (4,032 and up)
  on a die where that superblock's block had a failed program, a superseded
  copy, a factory bad mark or a failed erase that the test set. No block holds
  two superblocks, and no superblock holds two files.
* The pages of each block are programmed in ascending order, failed programs
  included.
* Write counts are distinct, leave no gap and rise in program order on each
  die. A program confirmed between an ERASE SUSPEND (61h) and the ERASE
  RESUME (D2h) of its target is left out of its die's order, because the file
  engine runs it ahead of the page queued behind the erase (File engine,
  section Erase suspend). The first write count is at least the WRITE_COUNT
  read before recording, and WRITE_COUNT after the run lies above the last.
* The superblock opens are replayed in write-count order, which is the order
  in which the file engine takes pages, so a superblock opens with its first
  page and closes with its flagged page or its 2,048th. At each open, the
  offset must be the next die of no other open superblock (DR-01), and must
  equal the die that the placement rule of the file engine gives: the first
  die above the next die of the most recently opened superblock that no other
  open superblock has as its next die, starting from offset 0 with no page
  after a reset.

A failed or unconfirmed program must have a copy of the same page of the same
superblock on the same die in a replacement block. At the end of every test
PAGES_PROGRAMMED must equal the programs seen at the pins less the failed and
superseded ones, and PROGRAM_FAILURES the failed, superseded and unconfirmed
ones.

The scoreboard takes corrected and uncorrectable figures only from the models:
``rm_page_decode`` on the programmed pages, and the flash model's own read
counters.

Tests
-----

Each test prints its figures as ``figure`` lines, the line ``N passed, N
failed`` for its own checks, and then ``test NAME: PASS`` or ``FAIL``. Every
test also fails when a flash model logged any error (timing, protocol or
contention), when either partner logged a protocol error or lost a frame at a
cold start, when a partner has an offered word that was not acknowledged, or
when the scoreboard has a failed check. All 16 streams record 1,500 words each
as fast as credit allows unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Test
     - Traffic and event
     - What it shows
   * - ``smoke``
     - all 16 streams
     - both ports up, interleaved streams, every page exact
   * - ``lane_errors``
     - a bit error rate of 1e-5 on every lane of both partners and one forced
       error word per lane
     - NACKs and resends on both ports, every page still exact
   * - ``aligned16``
     - 16 streams of 2.5 words/us (10 MB/s) and 4,096 words started in one
       instant
     - sustained rate from the common start to the last acknowledgment, at
       least 95 % of the offered 160 MB/s, and PEAK_USED at most 48
   * - ``clock_drop``
     - port 0's forwarded clock and lanes stopped for 20 us
     - port 1 acknowledges frames during the drop, port 0 counts a
       CLOCK_LOSSES and comes up again, nothing acknowledged is lost
   * - ``port_reset_ack``
     - port 0's streams at 0.2 words/us each. Port 0 held in reset by RESET
       bit 0 for 2 us, three times, the write launched on the grid so that
       the reset rises one or two word-clock edges after the commit edge of
       a frame (see Placed events)
     - at least one reset finds a committed frame whose ACK has not left,
       seen at the partner as a frame released by the INIT after the reset.
       Port 0 comes up after every reset and each acknowledged frame is in
       flash exactly once
   * - ``port_reset_commit``
     - port 0's streams at 0.2 words/us each. Port 0's reset driven at its
       synchronizer for 2 us, three times, rising one edge before, at and one
       edge after the commit edge of a frame
     - each reset lands on its edge, the frame is committed exactly when the
       reset rises at or after the commit edge (the INIT after the reset
       expects the next SEQ), and each acknowledged frame is in flash once
       (DR-09, DR-12)
   * - ``reset_port0``, ``reset_port1``
     - RESET bit N for 5 us during traffic, then the reset released so that
       the port's register crossing takes a read of port STATUS at the first
       word-clock edge after the reset ends
     - RESET reads back, the first-cycle read is observed and answered, the
       other port acknowledges frames during the reset
   * - ``reset_ecc``
     - RESET bit 2 for 5 us after the fifth program, released for a
       first-cycle read of the decoder STATUS
     - recording is not disturbed, and the decoders answer the read with
       status 0x80
   * - ``reset_channel<C>``
     - RESET bit 8 + C for 5 us after the fifth program, released for a
       first-cycle read of channel C's STATUS
     - channel C's STATUS answers at once and every page reaches flash
   * - ``channel_reset_tprog``
     - RESET bit 11 launched when a target of channel 3 has confirmed a
       program (10h) and its R/B# is low, held for 5 us
     - at the rise of the channel reset the target is still in tPROG. The
       page is written again in a replacement block, PROGRAM_FAILURES counts
       it and every page is exact (DR-08)
   * - ``channel_reset_datain``
     - RESET bit 11 launched when a target of channel 3 has taken 64 data
       bytes of a PAGE PROGRAM, held for 5 us
     - at the rise of the channel reset the target is in data input. The
       program is unconfirmed, the page is written again in a replacement
       block and every page is exact (DR-08)
   * - ``erase_suspend``
     - stream 0 alone with 49,152 words, stream 1 with 8,192 words from
       800 us on, every array time at its maximum (``times=maximum``: tBERS
       100 us and tPROG 7 us at the scale of the suite)
     - stream 1's superblock opens next to stream 0's, whose blocks are
       already erased, so a page of stream 0 waits behind an erase of stream
       1. The erase is suspended, the page is programmed during the suspend,
       the erase is resumed, and every page is exact (DR-11)
   * - ``reg_clock_loss``
     - a read of port 0 STATUS launched on the grid, and port 0's forwarded
       clock stopped for 40 us right after the register crossing has taken the
       request
     - the read ends within 256 ``cpu_clk`` cycles with status 0x80, reads of
       both ports during the stop are answered, port 0 STATUS shows the clock
       absent, port 1 keeps recording, and port 0 counts the loss and comes
       up again (DR-15)
   * - ``program_failure``
     - stream 0 only, 8,192 words, page 0 of block NEXT_SUPERBLOCK fails on
       every die
     - each failed page is rewritten on its die in a replacement block, and
       PROGRAM_FAILURES counts the failures
   * - ``playback_all``
     - streams of VCs 0 to 3 with 1,500 words, streams of VCs 4 to 7 with
       6,000 words at 1 word/us. The first eight files are closed and played
       while the others record, then the others are played
     - every file arrives word for word on its playback port and VC (see
       Playback and scrub), recording goes on during playback, and the
       playback counters match the extents and words pushed
   * - ``bit_errors``
     - all 16 streams recorded under the error plan, then every file played
     - decoder BITS_CORRECTED and SECTORS_UNCORRECTABLE equal the plan's
       totals, the flash model's sectors past the limit equal the plan's,
       SECTORS_LOST equals them too, PEAK_SECTOR is the largest planned
       count within the limit, and every word outside a lost sector arrives
   * - ``three_flows``
     - 16 streams offered 2.625 words/us each (168 MB/s) with 8,192 words
       each, a 48-page file loaded into superblock 3,000 with 24 errors in
       every sector, played on port 0 VC 0 with the partner draining 10.5
       words/us (42 MB/s), and scrub over superblock 3,000 with INTERVAL
       24,381 (16.8 MB/s) and THRESHOLD 255, all started together. Each flow
       is offered 5 % above its target, so that a design that keeps up shows
       a rate at or above it
     - the rates of recording, playback and scrub between 10 % and 90 % of
       the recorded words acknowledged, each at least its target (160, 40
       and 16 MB/s), PEAK_USED at most 48, the played file word for word,
       scrub's BITS_CORRECTED 96 for every page read, and no relocation
   * - ``playback_port_reset``
     - stream 0 with 12,288 words played on port 0 VC 2 with the partner
       draining 4 words/us, and port 0 reset by RESET bit 0 for 2 us every
       150 us or so, at least three times and until a restart falls inside a
       page (at most eight)
     - the file arrives with no gap and no repeat, and at least one restart
       of playback begins past the first word of its page, which shows that
       the reset met a page whose first frames were already taken (DR-16)
   * - ``ecc_reset_decoding``
     - all 16 streams recorded under the error plan (seed 2), the files
       played, and RESET bit 2 held for 150 us after every fourth file
     - at least one ecc reset finds pages in the decoders, at least one
       decoder request is taken at the first ``sys_clk`` edge at which
       ``dec_ready`` is back, and every word outside a lost sector arrives
       (DR-07)
   * - ``unknown_strength``
     - 64 pages loaded into superblock 3,000, of which pages 5 and 52 carry
       t = 32 and pages 9 and 14 the strength bytes 0x1C and 0x13. Pages 37
       (die 5) and 20 (die 20) carry 48 correctable bits. Scrub walks the
       superblock with INTERVAL 2,560, then the superblock is played
     - scrub counts 5 unknown pages (four in the walk and the copy read of
       page 52), relocates no block and abandons the relocation of die 20.
       Playback leaves the four pages out. No program or erase of block
       3,000 is seen at the pins and every loaded page is unchanged in flash
       (DR-06)
   * - ``relocate_lost``
     - stream 0 with 4,096 words, and its STREAM register written after the
       drain, which closes the superblock. Page 0 gets 5 errors in sector 0
       and 31 in sector 1 on every read. Scrub with THRESHOLD 4 walks its
       superblock, then the file is played
     - the block is relocated, the copy is programmed with sector 1 marked
       lost, and playback reads the copy, reports one lost sector and needs
       no correction (DR-10)
   * - ``bad_blocks``
     - factory marks on dies 3 and 17 of block NEXT_SUPERBLOCK, found by a
       scan of that block, then a failing program of page 0 on die 20 and a
       failing erase on die 26 of the next block. Streams 0 and 8 with
       32,768 words each, then both files played
     - the scan counts 2 marked blocks, ERASE_FAILURES counts 1, every page
       reaches flash in the layout of the scoreboard and both files arrive
       word for word
   * - ``host_commands``
     - streams 2 and 11 with 1,500 words through RECORD and CLOSE, LIST,
       RECORD into a closed file, CLOSE of a stream that does not record,
       command 0, PLAY of stream 2's file on port 1 VC 6, DELETE of stream
       11's file twice, PLAY of the deleted file, LIST again. Always with
       the firmware's commands
     - CLOSE counts 2 pages for each file, LIST shows both files closed with
       the scoreboard's superblocks, the refusals reply 0x02, 0x02, 0x01,
       0x02 and 0x02, the played file arrives word for word with the playback
       counters equal to what CLOSE and PLAY reported, and the second LIST
       shows stream 2's file alone
   * - ``access_timeout``
     - no streams. Rows 19,201 and 19,202 of die 12 (channel 4, target 1)
       loaded with pages 0 and 1 of stream 16, and row 19,201 held busy for
       400 us by the flash model (``slow_read``). An access read (command 1)
       of row 19,201, then one of row 19,202 issued once the first has
       ended, inside the 400 us
     - the first read times out after the channel's 250 us: ACCESS_STATUS
       bits 3:2 read 2, ACCESS_RESULT 0x00000003, and channel 4 TIMEOUTS,
       READS and READ_FAILURES rise by 1. A RESET (FFh) reaches the target
       after the time-out and before the READ of row 19,202, which ends with
       status 0 and result 0, and pool words 0, 1, 256 and 511 of the access
       slot hold row 19,202's data ("ONFI channel", section Operations)
   * - ``reg_aliases``
     - no streams. A page with 5 errors in sector 0 decoded by an access
       read, so PEAK_SECTOR is 5. Reads and writes of 0x4100, 0x4104,
       0x411C, 0x4200, 0x4610, 0x4800, 0x4A1C, 0x4F00 and 0x4FFC, of one
       address past the end of the port 1, switch, scrub, channel and
       playback blocks (0x0300, 0x1100, 0x2200, 0x3800, 0x5100) and of
       0x0FFC, 0x6000 and 0xFFFC
     - every one of those accesses ends with status 0x81 and PEAK_SECTOR
       still reads 5. The eight decoder registers answer with 0x80, 0x4020
       and 0x40FC with 0x81, and a write of PEAK_SECTOR itself clears it
       (Register map, Sector decoders section Registers)
   * - ``cold_restart_up``
     - stream 3 alone with 2,000 words (FRAMES_RX 32, GRANT 47 for VC 3).
       Partner 0 then restarts cold for 1 us with ``cold_restart``: one INIT
       with COLD and without SEEN takes the design from up to seen, and the
       partner goes to seen and then up on the design's two INITs with SEEN
       and the COLD that the design keeps, and answers the next one with
       SEEN, UP and COLD. After the design is up, 1,000 more words of
       stream 3, and the file played on port 0 VC 7
     - the partner sends one INIT before it is up. The design takes the far
       end's COLD from an INIT received while up: the first FCT of every VC
       after the restart carries GRANT 16, the 1,000 new words are
       acknowledged within 2 ms, FRAMES_RX rises by the frames that the
       partner saw acknowledged, no ACK or NACK falls outside the partner's
       window, and the file of 3,000 words is exact in flash and played back
       word for word (Link layer specification, section Link initialization,
       and "Data link", section Initialization)
   * - ``warm_then_reset``
     - streams 0 and 3 with 1,000 words and stream 8 with 3,000 (FRAMES_RX
       20 on port 0). Partner 0 then makes a warm reset of 200 ns, and a
       cold reset of 20 ns starts as its second INIT with SEEN leaves, with
       no INIT for 100 word periods after it
       (``partner_reset_on_init(h, 1, 2, 1, 20.0, 100)``). After both ends
       are up, 1,000 more words of streams 0 and 3
     - from the INIT record at port 0's lane interface: port 0 leaves UP on
       the INIT with SEEN clear, goes up warm on the partner's first INIT
       with SEEN and answers the second, the partner's next INIT has SEEN
       and COLD, and port 0 leaves UP on it before the partner is up. The
       partner goes up with SEQ and expected number 0, the first FCT of
       every VC carries GRANT 16, the new words are acknowledged within
       2 ms, FRAMES_RX rises by the frames that the partner saw
       acknowledged, PROTOCOL_ERRORS stays 0, no ACK or NACK falls outside
       the partner's window, and every page is exact (Link layer
       specification, section Link initialization)
   * - ``window_error_cold``
     - streams 0 and 3 with 1,000 words and stream 8 with 3,000. Partner 0
       sends ACK(64) (``partner_send_ack``) while port 0 has sent no frame,
       so that its window holds SEQ 0 alone. After both ends are up, 1,000
       more words of streams 0 and 3
     - port 0 leaves UP within 50 us, its first INIT after the ACK carries
       COLD with SEEN clear and every INIT until it is up carries COLD,
       PROTOCOL_ERRORS rises from 0 to 1 and stays there, the partner makes
       one cold start without a window error of its own, the first FCT of
       every VC carries GRANT 16, the new words are acknowledged, FRAMES_RX
       rises by the frames that the partner saw acknowledged, and every page
       is exact

Placed events
~~~~~~~~~~~~~

The first-cycle read of ``reset_<domain>`` is placed in three steps. An
ordinary read of the same register, launched on the grid before the reset,
gives the time from the launching SCK edge to the edge at which the domain
side of the crossing takes the request. After the RESET write the bench holds
the reset at its synchronizer and clears RESET. It then launches the read on
the grid and drives the synchronizer input to 0 n + 0.5 clock periods before
the edge at which the crossing would take the request, where n is the number
of edges from that input to the reset, measured when the RESET write raised
the reset (3 in the design of the results). The reset therefore ends one edge
before that one. A crossing whose domain is in reset answers a request with an
error, so one edge earlier is the boundary. The check is that the request is
taken exactly one edge after the first edge at which the reset is low.

``port_reset_commit`` measures, for the frames before each reset, the time from
the partner's EDF to the commit edge. A partner word lasts 2.5 word-clock
cycles, so this time has one value for EDFs on even partner words and another
for odd ones, and both are measured again after each link-up. The bench waits
for the EDF of the frame that port 0 expects, predicts its commit edge and
forces the synchronizer input n - 0.5 cycles before the edge at which the
reset is to rise. Until a reset of the test has measured n, it is taken as 3,
and a reset whose own rise shows another n is made again.

``port_reset_ack`` uses the RESET register. A write launched on the grid
reaches the reset after a fixed time, first estimated from a SCRATCH write
(the register bus writes one ``cpu_clk`` cycle after the request, and the
synchronizer adds three word-clock edges) and then measured at each reset. The
reset therefore rises at a fixed phase of the 40 ns grid. With the SCK edge
held, the bench waits for the EDF of the frame that port 0 expects, predicts
its commit edge, and launches the write if the commit falls 0.25 to 2.75
cycles before a reset at that phase and the launch is still ahead. Otherwise
it waits for the next frame. The partner counts the frames that the INIT
after the reset released, and a reset with at least one such frame found an
ACK pending.

Fault checks
~~~~~~~~~~~~

``make -C tb/top fault-check`` runs the three tests below with a bad input,
side by side, beside the short suite in CI. It passes only if every run fails
with its own message:

* ``+sb_corrupt=1`` flips one bit of the expected data of the first compared
  page, and the run must fail with a page mismatch (``bytes differ``).
* ``+drop_stream=5`` writes stream 5's STREAM register without its record bit.
  The design acknowledges the stream's frames and the file engine drops its
  pages (PAGES_DROPPED), so the run must fail with ``stream 5: 0 words in
  flash, 1500 acknowledged``.
* ``+play_corrupt=1`` in ``playback_all`` makes the partner compare the
  first played file (stream 0) from stream word 1, so every word differs and
  the run must fail with ``word 1 of stream 0 is 0x``.

``make -C tb/top firmware-fault-check`` does the same for the firmware's
checks:

* ``+close_corrupt=1`` in ``host_commands`` expects one page more of the
  first file closed, and the run must fail with ``CLOSE of stream 2 reports
  2 pages, 3 expected``.
* ``+park_fault=1`` in ``reset_port0`` leaves the processor's request alone
  while a placed access is meant to park it, and the run must fail with
  ``the arbiter served the parked processor``.

Read path
---------

The read path is driven through the host port registers, or through PLAY and
FORMAT with ``+commands=firmware`` (see Firmware). The bench parts below were
written from "Units and interfaces" (sections Read requests, Page result,
Decoder requests, Relocation and Playback transmit) and from the register map.

Error plan
~~~~~~~~~~

``sb_error_plan(1, seed)`` switches on an error plan for every page
programmed from then on. When the monitors see the page's 10h, the scoreboard
draws a count for each sector from 0, 0, 1, 7, 16, 24, 25 and 31 by a hash of
the seed, die, row and sector, and asks the flash model for that many forced
errors on every read of the sector (``flash_inject_bits`` with sticky set).
Counts up to 24 are correctable with t = 24, and 25 and 31 are past the limit.
Sector 3 draws from the first six counts only, so it never passes the limit.
Its codeword holds the page's metadata record, and a record past the limit
comes out of the decoder with the flash model's random flips in it, which can
change the valid bytes or the last-page flag and so the number of words that
playback sends. The bench cannot predict those flips. Because the plan is
keyed by die and row, a change of timing anywhere in the design moves the
past-limit sectors to other pages of the files.
The monitors also decode READ (00h, five address cycles, 30h), and each read
of a planned page adds its counts to the totals that ``sb_plan_totals``
returns: reads, bits corrected, correctable sectors and sectors past the
limit. The flash model counts the same sectors by its own classification, so
a test compares the decoder, scrub and playback counters with both.
``sb_planned_count(stream, page, sector)`` gives the count of a sector of a
recorded page.

Bad blocks and pages of another image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sb_factory_bad`` marks a block factory bad in the flash model (00h at
column 4,096 of pages 0 and 1, the mark of "Page, code and flash layout") and
lets its superblock use a replacement block on that die.
``sb_erase_fail`` does the same for an erase that fails and grows a bad block,
and ``sb_program_fail`` for a program. ``sb_load_page(channel, target, row,
stream, page, superblock, strength, write_count)`` stores a whole page of a
stream through the flash model's back door, built with t = 32 when the
strength byte is 0x20 and t = 24 otherwise, and with that byte in all eight
copies of its code-strength field, so a page of unknown strength is one with
a byte such as 0x1C.

Playback and scrub
~~~~~~~~~~~~~~~~~~

In register mode the bench drives the read path through the host port
registers.

.. list-table::
   :header-rows: 1

   * - Task
     - Action
   * - ``play_file(stream, port, vc, words)``
     - queues every extent of the stream's file on a transmit VC of a port
       (EXTENT_SUPERBLOCK, EXTENT_PAGES, EXTENT_TARGET with the stop at the
       last-page flag, EXTENT_PUSH, waiting while four extents are queued).
       The extents come from the scoreboard's pages of the file in flash. The
       partner of that port checks every received word of the VC against the
       stream from index 0 and leaves out the 256 words of each sector whose
       planned count is past the limit (``partner_check_skip``)
   * - ``wait_played(stream, port, vc, words, limit)``
     - waits until the partner has received every word of the file, and
       checks the count and that no compared word differs
   * - ``start_scrub(first, last)``
     - writes RANGE and sets CONTROL bit 0 of scrub
   * - ``factory_scan(first_block, blocks, marked)``
     - writes SCAN_BLOCKS and SCAN_START and polls SCAN_STATUS until the scan
       ends
   * - ``check_decoded(corrected, uncorrectable)``
     - compares the decoders' BITS_CORRECTED and SECTORS_UNCORRECTABLE, less
       the values read before, with the error plan's totals, and the flash
       model's sectors past the limit with the plan's

Stream s is played on port 1 - s div 8 and VC (s + 4) mod 8, so the 16
files of a test use every VC of both ports once and a file is never played
on the port and VC that recorded it. ``wait_played`` waits 20 us past the last
expected word before it compares the count, so a repeated frame is counted.
A test that plays a file while others record waits until the scoreboard has
seen every page of the closed streams (``sb_stream_pages``).

Pages of another image are loaded with offset 0, so page n of the superblock
is on die n mod 32. The superblock map never holds such a superblock, and the
file engine reads it at the dies that offset 0 gives (File engine, section
Reads).

Relocation copies
~~~~~~~~~~~~~~~~~

While a test allows relocation (``sb_relocation``), a program into the
replacement pool (block 4,032 and up) is taken as a copy made by scrub. A
copy keeps its source page's metadata and is not a recording page, so it is
left out of the stream, layout and write-count rules and out of the
PAGES_PROGRAMMED and PROGRAM_FAILURES checks. It must decode with t = 24, and
every data byte of a sector that its lost-sector field does not mark must
equal the stream content. ``sb_relocated_lost`` gives the lost-sector mask of
each copy. ``sb_block_commands`` counts the programs and erases of a block
number at the pins on any die, and ``sb_loaded_changed`` the loaded pages
whose bytes in the flash array differ from those loaded.

Read-path probes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Use
   * - ``playback.rewind_apply``, ``playback.rewind_offset``
     - a restart of the push stage after a port reset, and its first word in
       the page. A restart past word 0 met a page whose first frames the
       sender had counted as taken
   * - ``dec_valid``, ``dec_ready``, ``res_valid``, ``res_ready``
     - pages handed to the decoders and results taken, counted at every
       ``sys_clk`` edge. At the rise of ``ecc_rst`` their difference is the
       number of pages in the decoders
   * - ``ecc_rst``, ``dec_ready``, ``dec_valid``
     - after an ecc reset, the first ``sys_clk`` edge at which ``dec_ready``
       is high again once it has fallen, and whether ``dec_valid`` is high
       at that edge, which is a request taken in the first cycle

The ecc reset test holds the reset long enough (150 us) for reads to finish
and wait in front of the decoders, so the request at the first cycle is met
by the queue and not by timing.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``make -C tb/top build``
     - builds the reference model library, the firmware images into
       ``build/tbtop/firmware`` and then ``build/tbtop/rtl/Vtb_recorder``,
       which is linked again only when a source changed
   * - ``make -C tb/top short``
     - the tests above with the flash array times at 1/100
       (``time_scale=0.01``: tPROG 2.5 us, tBERS 20 us), eight at a time
       (``JOBS``), each stopped after 1,500 s of wall time. The longest tests
       start first
   * - ``make -C tb/top long``
     - ``aligned16``, ``smoke`` and ``lane_errors`` with 65,536 words per
       stream and the array times of the flash specification, one at a time
       (not in CI)
   * - ``make -C tb/top long-assumed``
     - ``three_flows`` with 327,680 words per stream (about 125 ms of
       recording, a file of 1,920 pages played) at the assumed array times of
       the flash specification (not in CI)
   * - ``make -C tb/top long-allmax``
     - the same with every program and erase at its maximum time
       (``times=maximum``, not in CI)
   * - ``make -C tb/top fault-check``
     - the fault checks above
   * - ``COMMANDS=firmware`` on any of the above
     - the file commands through the firmware (``+commands=firmware``)
   * - ``FIRMWARE_ARGS=`` on any of the above
     - the processor's idle image, without firmware

The runner starts a new test as soon as one ends. It counts a test as passed
only with exit status 0, its PASS line and no simulator error, prints the
figures of every test and ends with ``N passed, N failed in S s``. It exits
non-zero on any failure, a time-out included.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``smoke``
     - test to run
   * - ``+program=FILE``
     - the golden image, given by the Makefile
     - firmware image of the program memory. Without it the processor runs
       its idle image and no host command is sent
   * - ``+commands=MODE``
     - ``registers``
     - ``firmware`` sends the file commands to the firmware (see Firmware).
       ``host_commands`` always does
   * - ``+words=N``
     - 1,500 (4,096 in ``aligned16``, 8,192 in ``program_failure`` and
       ``three_flows``)
     - words per stream. In ``three_flows`` the played file has words x 3 /
       512 pages, at most 2,048
   * - ``+timeout_us=T``
     - 20,000
     - limit of each wait
   * - ``+sim_limit_us=T``
     - 200,000
     - simulated time after which the test fails
   * - ``+ber=R``
     - 1e-5
     - lane bit error rate of ``lane_errors``
   * - ``+drop_us=T``
     - 20
     - clock stop of ``clock_drop``
   * - ``+sb_corrupt=1``
     - 0
     - corrupt one expected byte in the scoreboard
   * - ``+play_corrupt=1``
     - 0
     - compare the first played file from stream word 1 instead of 0
   * - ``+flow_errors=N``
     - 24
     - forced errors in every sector of the file that ``three_flows`` plays
       and scrubs
   * - ``+plan_seed=S``
     - 1 (2 in ``ecc_reset_decoding``)
     - seed of the error plan
   * - ``+drop_stream=S``
     - none
     - record stream S with its record bit clear
   * - ``+flash_config=...``
     - none
     - settings of every flash model instance, as in the flash model document
   * - ``+lp0_...``, ``+lp1_...``
     - none
     - settings of a link partner, as in the link partner document

Results
-------

``make top-short`` on a clean clone of commit 5424b7b ran the 18 tests then in
the short list in 432 s with 8 at a time: 17 passed and ``ecc_reset_decoding``
failed (``stream 6: 1502 of 1500 words played back``, ``WORDS_SENT 24002
against 24000 words played``, ``partner 1 logged 2 protocol errors``). The
cause was the bench's error plan, not the design, and the test passes since
the plan was corrected (see Read-path run on 46fd0d8). The fault check passed
on the same build.

The short suite and the fault checks were run with Verilator 5.046 on the
design of commit 1de5666, whose ``rtl`` and ``tb/prims`` are those of commit
f3319e6, with the testbench, link partner and flash model as in this version,
read-path infrastructure included. The working tree's ``rtl`` did not build at
the time, because other units were being changed, so the design files were
taken from the commit into a separate folder with ``git archive`` and passed to
the runs through ``DUT_FILES`` and ``INCLUDES``:

.. code-block:: sh

   make -C tb/top short DUT_NAME=commit DUT_FILES="..." INCLUDES="..."
   make -C tb/top fault-check DUT_NAME=commit DUT_FILES="..." INCLUDES="..."

Both ran at the same time on a 15-core machine whose load average was 14 to
18 from other work. The figures are those that the tests print. An earlier
run of the same tests without the read-path infrastructure, at a load average
of 22 to 27, printed the same figures and took 553 s.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Wall time
     - Figures
   * - ``port_reset_ack``
     - pass
     - 368 s
     - three resets, each rising 1 word-clock cycle after the commit edge of
       frames 20, 22 and 29. Each time the far end then expected the next
       SEQ and the partner counted 1 frame acknowledged by INIT, so 3 of 3
       resets found an ACK pending. 15 frames resent, 11,782 us simulated
   * - ``port_reset_commit``
     - pass
     - 357 s
     - resets at -1, 0 and +1 cycles from the commit edges of frames 18, 21
       and 27, with a synchronizer of 3 edges. Frame 18 was not committed
       (far end expects 18), frames 21 and 27 were (22 and 28), and each of
       the two left an ACK pending (2 frames acknowledged by INIT)
   * - ``reset_port0``, ``reset_port1``
     - pass
     - 222 s, 214 s
     - reset released at 2,842.038 us, read of port STATUS taken 1 edge after
       the reset ended and answered with 0x80
   * - ``reg_clock_loss``
     - pass
     - 229 s
     - clock stopped 58 ns after the access reached the register bus, access
       ended 160 ns after it with 0x80, at most 2 status bytes per access
       during the stop, CLOCK_LOSSES 1
   * - ``clock_drop``
     - pass
     - 220 s
     - port 1 acknowledged 9 frames during the drop, CLOCK_LOSSES 1 on port 0
   * - ``aligned16``
     - pass
     - 178 s
     - sustained 158.8 MB/s of the offered 160.0 MB/s, PEAK_USED 39 of 48,
       64 pages
   * - ``lane_errors``
     - pass
     - 143 s
     - 14 bit errors injected per port, NACKs and resends 10 and 25 on port
       0, 7 and 32 on port 1
   * - ``smoke``
     - pass
     - 109 s
     - links up at 2,670 us, 32 pages programmed and compared, 3,707 us
       simulated
   * - ``erase_suspend``
     - pass
     - 120 s
     - 1 erase suspended and resumed, 1 program during the suspend, 56 pages,
       682 scoreboard checks
   * - ``channel_reset_tprog``
     - fail
     - 100 s
     - target 0 of channel 3 in tPROG when the reset rose (0.150 us after the
       launch). The page was written again (1 superseded copy,
       PROGRAM_FAILURES 1) and the scoreboard passed 534 checks, but a flash
       model error fails the test (see below)
   * - ``channel_reset_datain``
     - pass
     - 99 s
     - target 0 of channel 3 had taken 71 data bytes when the reset rose, 1
       unconfirmed program, PROGRAM_FAILURES 1, 525 scoreboard checks
   * - ``reset_ecc``
     - pass
     - 103 s
     - reset released at 3,130.763 us, read of the decoder STATUS taken 1
       edge after the reset ended and answered with 0x81 by the block that
       stands in for the decoders
   * - ``reset_channel3``
     - pass
     - 98 s
     - reset released at 3,133.325 us, read of channel 3 STATUS taken 1 edge
       after the reset ended. PROGRAM_FAILURES 2 (one superseded copy, one
       unconfirmed program)
   * - ``program_failure``
     - pass
     - 76 s
     - PAGES_PROGRAMMED 8, PROGRAM_FAILURES 8

The runner ended with 14 passed, 1 failed in 368 s, and ``make short`` took
6 min 8 s with nothing to rebuild. Both fault checks passed: the corrupted
byte gave "stream 0 page 0 (die 1 block 4 page 0): 42 bytes differ", and the
dropped stream gave "stream 5: 0 words in flash, 1500 acknowledged", in 4 min
7 s. Every test counted 8 strobes with every CE# high, one WE# pulse per
channel before the first ``fio_clk`` edge, and no flash model error was
waived. The build of the testbench took 9 to 11 min on the loaded machine and
94 s on an idle one (the run of commit 1de5666 before these changes).

``channel_reset_tprog`` fails on the design. Its channel reset also caught
target 1 of channel 3 inside an ERASE setup, after 60h and its three row
cycles and before D0h. After the reset the file engine reads that target's
status, and the flash model flags the READ STATUS as ``incomplete_command``
("command 70h abandons the sequence of 60h"), because "Flash devices", section
Programming rules, lets a command end a data input and says nothing of an
erase setup. The target in tPROG was handled as DR-08 asks. The disagreement
between the channel's reset, which can leave a setup unconfirmed, and the
flash assumptions is open. The test stays in the suite as a miss.

``reset_channel3`` ends a data input with READ STATUS, which the flash model
counts under ``data_inputs_ended`` and does not flag. It passed in a run of
``make -C tb/top short`` with the previous version of the testbench on commit
1de5666 (10 passed, 0 failed, in 5 min 58 s with ten tests at a time and the
build included), and in the run above.

Several checks were seen to fail while the tests were written, each on the
first version of its test and each with a cause that was then fixed in the
bench. The per-die write-count rule failed in ``erase_suspend`` ("die 10:
write count 40 after 42") until programs run during a suspended erase were
left out of it. The first-cycle read missed by one edge in ``reset_ecc``,
``reset_channel3`` and ``reset_port0`` until the synchronizer input was forced
to 0 before its release. ``port_reset_commit`` missed its first reset by one
cycle while the EDF-to-commit time was kept as one value instead of one per
EDF parity, and ``port_reset_ack`` found 0 of 3, then 1 of 3 and 2 of 3
pending ACKs while its launch was predicted from words still to be sent or
from a stale commit time. A version of ``channel_reset_tprog`` that waited for
R/B# low through the bench's wire after 10h never found a program in 20 ms of
simulated time. Its cause was not found, and the test now asks the flash model
for the operation under way.

Read-path run
~~~~~~~~~~~~~

Five of the read-path tests were run on the design of commit 802e1e2, taken
into a separate folder with ``git archive`` as above, with the short suite's
arguments, five at a time, on the same loaded machine:

.. code-block:: sh

   sh tb/top/run_tests.sh BINARY LOGS "+flash_config=time_scale=0.01 +timeout_us=20000 +sim_limit_us=60000" \
       5 1500 three_flows playback_port_reset ecc_reset_decoding playback_all bit_errors

The bench of that run is this version less three later changes: the
scoreboard's queries leave a program in tPROG for later, ``three_flows``
takes the scrub pace from the requests, and ``reset_ecc`` expects the
decoders to answer. ``unknown_strength``, ``relocate_lost`` and ``bad_blocks``
were not in that build.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Wall time
     - Figures
   * - ``bit_errors``
     - pass
     - 197 s
     - 32 planned reads, 771 bits corrected in 66 correctable sectors and 29
       sectors past the limit, equal in the plan, the decoder registers and
       the flash model (128 sectors read, 1,610 bits flipped in codewords).
       SECTORS_LOST 29, PEAK_SECTOR 24 as planned, 3 of 16 files with every
       sector within the limit, every compared word equal
   * - ``ecc_reset_decoding``
     - pass
     - 215 s
     - 4 of 4 ecc resets found 2 pages in the decoders, and after each of
       them a request was taken at the first edge at which ``dec_ready``
       was back. SECTORS_LOST 33 as planned, every compared word equal
   * - ``playback_port_reset``
     - pass
     - 485 s
     - 3 port resets, 2 restarts at words 768 and 512 of their page (the
       third restart counted is the one after power-up, at word 0), 12,288
       words with no gap or repeat, then 4,096 words on port 1
   * - ``three_flows``
     - fail
     - 285 s
     - recording 159.3 MB/s, playback 39.0 MB/s, pool peak 43 of 48, every
       played word equal, but scrub 14.9 MB/s from 12 PAGES_READ in the
       3.3 ms window
   * - ``playback_all``
     - fail
     - 1,500 s (time-out)
     - "die 9 block 8 page 0: decode result 0, strength 255, lost mask 15"
       and the same for nine more pages

Both failures were the bench's. ``three_flows`` counted PAGES_READ, which
counts results, over a window of 12.9 pacing intervals, so the rate came out
below the pace that INTERVAL sets. It now takes the rate from the first and
last scrub request in the window. ``playback_all`` asked the scoreboard for
the pages of the closed streams while the other streams still recorded, and
the scoreboard checked pages whose programs were still in tPROG, which the
flash model had not stored yet. Those pages were read as erased and never
checked again, so the wait for the closed streams' pages ran out. Neither
correction has run yet.

The whole short suite with the read-path tests, its wall time and the fault
check of the played file were not run on this version of the bench, because
a build of the testbench took 48 min on the loaded machine. The builds of
this version on commits 802e1e2 and 869cdec passed Verilator's elaboration
without an error, and their C++ compilation had not ended when this was
written. The figures of the older tests above are from the run on commit
1de5666.

Read-path run on 46fd0d8
~~~~~~~~~~~~~~~~~~~~~~~~

The read-path tests and the short suite were run on the design of commit
46fd0d8 with the playback engine and the testbench of this version, taken into
a separate folder with ``git archive``, with the short suite's arguments and
three at a time on a shared machine. The bench of that run took the host port
commands directly, with no firmware argument.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Wall time
     - Figures
   * - ``ecc_reset_decoding``
     - pass
     - 195 s
     - 4 of 4 ecc resets found 2 pages in the decoders, a request was taken
       at the first ready edge after each, SECTORS_LOST 22 as planned,
       WORDS_SENT 24,000, every compared word equal
   * - ``playback_all``
     - pass
     - 332 s
     - 16 files word for word, 7,324 words recorded while the first eight
       were played, PAGES_SENT 64, WORDS_SENT 60,000, EXTENTS_DONE 16
   * - ``bit_errors``
     - pass
     - 162 s
     - 32 planned reads, 807 bits corrected in 73 correctable sectors and 23
       sectors past the limit, equal in the plan, the decoder registers and
       the flash model. SECTORS_LOST 23, PEAK_SECTOR 24 as planned, 3 of 16
       files with every sector within the limit
   * - ``playback_port_reset``
     - pass
     - 407 s
     - 3 port resets, 2 restarts inside a page, 12,288 words with no gap or
       repeat, then 4,096 words on port 1
   * - ``three_flows``
     - fail
     - 247 s
     - recording 167.9 MB/s, playback 32.5 MB/s, scrub 15.2 MB/s, pool peak
       45 of 48, every played word equal, scrub's BITS_CORRECTED 2,112 for
       22 pages
   * - the 15 other short tests
     - pass
     - 97 to 408 s
     - figures not listed here, ``aligned16`` at 158.8 MB/s with PEAK_USED
       40 of 48

The short suite's 17 tests took 1,111 s three at a time, and their wall times
add up to 3,092 s. ``playback_all`` and ``ecc_reset_decoding`` now run in it,
which adds 527 s of wall time, spread over the eight jobs of ``make -C tb/top
short``.

``ecc_reset_decoding`` failed on 5424b7b because of the bench. The error plan
had put 31 errors into sector 3 of stream 6's second page, which is the
file's last page, with 1,904 valid bytes (476 words), and the flips in its
metadata record raised the valid bytes so that playback sent 478 words. Its
last two words were the erased bytes after the file (0xFFFFFFFF), which the
partner logged as two mismatches. Ten more pages of that run had sector 3
past the limit with no visible effect on the words played. The plan is keyed
by die and row, so the changes of timing from 802e1e2 to 5424b7b changed which
pages got which counts. The failure needs no design fault to explain it, and
the commits between the two were not bisected. The plan now keeps sector 3
within the limit (Error plan above). With the same build
``ecc_reset_decoding`` also passed with plan seeds 3 and 4 (SECTORS_LOST 24
each) and ``bit_errors`` with plan seed 2 (817 bits corrected, 22 sectors past
the limit).

``three_flows`` misses playback and scrub with errors in the sectors and
passes with clean pages (playback 40.5 and scrub 16.5 MB/s), as
``runs/2026-12-21-flows-1.md`` records for 0, 8, 16 and 24 errors per sector.
At 42 MB/s four pages of read-ahead leave 390 us per page from request to
return. A page's slot is held 142 to 157 us after its result, for sending,
and the reads took 248 us on average with clean pages and 345 us with 24
errors per sector, up to 665 us. A trial with six playback slots, not made in
the design, met playback at every count and left scrub at 15.6 MB/s with 24
errors. With a scrub pace that also makes up the time of a late read, the
test passed at 0 and 24 errors, with the pool at 48 of 48. Both changes are
now in the design, and the test passes in the short suite at 0, 8, 16 and 24
errors per sector (runs/2026-12-22-flows-2.md).

The played-file fault check (Fault checks) was run with the same build and
failed as it must, with ``VC 4 word 1 of stream 0 is 0x7B1DCDAF, expected
0x89025CC1``, in 6 min.

Bad blocks, unknown strength and relocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bad_blocks``, ``unknown_strength`` and ``relocate_lost`` first ran on the
design with ``make -C tb/top pending`` on commit 46fd0d8, with the short
suite's arguments and no firmware. ``bad_blocks`` (32 checks) and
``unknown_strength`` passed. ``relocate_lost`` failed 5 of 31 checks: scrub
counted no relocation, no copy was programmed, and playback read the old
block, with 5 bits corrected and one sector past the limit.

The fault was the bench's. Stream 0 sends 4,096 words, exactly four pages, so
the CLOSE at the end of the recording finds an empty open page, and the
superblock stays open until the stream's STREAM register is written (File
engine, section Close). The file engine refuses the relocation start of an
open superblock with status 2 (File engine, section Relocation), and scrub
then abandons. The cause was read from those rules and not traced in the run.
The test now writes stream 0's STREAM register after the drain, as the
processor does for a file that ends on a page boundary, and the test passes.

The three tests and ``three_flows`` were then run on the design with erase
ahead (``ERASE_AHEAD`` 16, see File engine, section Erase ahead), one at a
time, with the short suite's arguments and the golden firmware in register
mode.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Wall time
     - Figures
   * - ``relocate_lost``
     - pass, 41 checks
     - 186 s
     - RELOCATIONS 1, LAST_RELOCATION superblock 4 die 1, one relocation
       program with lost mask 0x2, 4,096 words played with the 256 of
       sector 1 not compared, SECTORS_LOST 1, no bit corrected and no
       sector past the limit in the copy
   * - ``bad_blocks``
     - pass, 42 checks
     - 450 s
     - 2 marked blocks, ERASE_FAILURES 1, PROGRAM_FAILURES 1, both files of
       32,768 words word for word, 579 erases at the pins (66 on 46fd0d8,
       the rest erases ahead)
   * - ``unknown_strength``
     - pass, 54 checks
     - 434 s
     - scrub PAGES_UNKNOWN 5, RELOCATIONS 0, RELOCATION_FAILURES 1,
       PAGES_SENT 60 and PAGES_UNREADABLE 4, decoder PAGES_UNKNOWN 9, no
       program or erase of block 3,000
   * - ``three_flows``
     - fail, 2 of 53 checks
     - 310 s
     - recording 167.9, playback 37.0 and scrub 15.8 MB/s, pool peak 44 of
       48, 1,007 erases of which 105 slow, 280 correctable sectors read.
       The test is that of commit b0b6c6c, which misses playback and scrub
       with errors in the sectors without erase ahead too
       (runs/2026-12-21-flows-1.md). No run of the same bench without
       erase ahead was made, so its share in the figures is not known

Firmware runs
~~~~~~~~~~~~~

``make -C tb/top short`` ran the 19 tests of the short list with the golden
firmware in both modes, three at a time on a shared machine (load average 12
to 14), on commit 46fd0d8 with the working-tree changes of this version. The
firmware-mode run (``COMMANDS=firmware``) used a bench without the check on
the parked processor, which was added before the register-mode run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Result
     - Suite wall time
     - Wall times added up
   * - registers, firmware in its main loop
     - 19 passed, 0 failed
     - 1,688 s
     - 4,817 s
   * - ``COMMANDS=firmware``
     - 19 passed, 0 failed
     - 3,231 s
     - 9,320 s

.. list-table::
   :header-rows: 1

   * - Test
     - Registers: wall, simulated
     - Firmware: wall, simulated
     - CLOSE in firmware mode
   * - ``playback_port_reset``
     - 462 s, 16.3 ms
     - 629 s, 19.0 ms
     - 2 files (12 and 4 full pages) in 2.6 ms
   * - ``port_reset_ack``
     - 387 s, 13.7 ms
     - 668 s, 20.3 ms
     - 16 files in 6.4 ms
   * - ``port_reset_commit``
     - 455 s, 16.4 ms
     - 748 s, 23.0 ms
     - 16 files in 6.4 ms
   * - ``playback_all``
     - 392 s, 13.2 ms
     - 733 s, 24.6 ms
     - 8 files in 3.5 ms while 8 record, 8 files of 6 pages in 9.7 ms
   * - ``bit_errors``
     - 231 s, 7.5 ms
     - 450 s, 16.1 ms
     - 16 files in 7.2 ms
   * - ``ecc_reset_decoding``
     - 261 s, 8.3 ms
     - 545 s, 17.0 ms
     - 16 files in 7.3 ms
   * - ``aligned16``
     - 221 s, 6.9 ms
     - 761 s, 23.0 ms
     - 16 files of 4 full pages in 15.8 ms
   * - ``erase_suspend``
     - 220 s, 6.1 ms
     - 317 s, 9.8 ms
     - 2 files (48 and 8 full pages) in 3.8 ms
   * - ``program_failure``
     - 141 s, 5.1 ms
     - 242 s, 6.3 ms
     - 1 file of 8 full pages in 1.4 ms
   * - the other ten
     - 153 to 263 s, 5.6 to 8.3 ms
     - 369 to 465 s, 12.3 to 14.9 ms
     - 16 files in 6.4 to 6.5 ms

Every CLOSE reported the page count of the acknowledged words (261 files),
and in firmware mode every LIST agreed with the scoreboard and every PLAY
queued its file's superblocks. ``aligned16`` sustained 158.8 MB/s with
PEAK_USED 40 of 48 in both modes. The firmware reached its main loop at
4,604 us, 1.9 ms after the links came up, and every test ended with the
firmware answering and no reload. The placed accesses parked the processor
1 to 4 times per test in the register-mode run, and the arbiter never served
it while parked.

``host_commands`` passed in 173 s (6.3 ms simulated, 79 checks). ``make
-C tb/top fault-check`` passed in both modes, its corrupted page failing with
``42 bytes differ`` and its dropped stream with ``stream 5: 0 words in flash,
1500 acknowledged``, and ``make -C tb/top firmware-fault-check`` passed with
``CLOSE of stream 2 reports 2 pages, 3 expected`` and ``the arbiter served
the parked processor in 8 cycles``. These ran on a later build of the same
bench, with the design changes made meanwhile.

Against the run on 46fd0d8 above without firmware (3,092 s added up for 17
tests, 3,619 s with ``playback_all`` and ``ecc_reset_decoding``), the
firmware's start-up adds about 1,200 s of wall time added up, and the file
commands double the rest. A CLOSE takes about 0.4 ms when its file's last
page is partial, of which a program and one read of 4,352 bytes at 50 MT/s
are most, and about 1 ms for four full pages, because a close of an empty
open page waits 200 us and the search needs four reads.

Repaired faults
~~~~~~~~~~~~~~~

``access_timeout``, ``reg_aliases`` and ``cold_restart_up`` were run on the
working tree and on the design of commit 9eb0143, whose ``rtl`` was taken
with ``git archive`` into a separate folder and built with the testbench,
flash model and link partner of this version. Each fails on 9eb0143 and
passes on the working tree. The whole short suite of 28 tests passed in
22 min 35 s with three tests at a time (``JOBS=3``), the three new ones in
81 to 89 s each. The check of the partner's INIT counts in
``cold_restart_up`` was added after that run, and the test was run again
alone.

.. list-table::
   :header-rows: 1

   * - Test
     - 9eb0143
     - Working tree
   * - ``access_timeout``
     - fails, 3 of 39 checks. No RESET reached the target between the
       time-out and the READ of row 19,202, the flash model flagged 00h and
       30h as ``command_while_busy``, and the slot held row 19,201's data
       ("4 of 4 pool words of the access slot differ from row 19202")
     - passes. The slow read ended with ACCESS_STATUS 0x0000000A and
       ACCESS_RESULT 0x00000003, FFh and EFh followed the time-out at
       4,890.4 us, and the READ of row 19,202 came at 4,928.3 us. The flash
       model counted 1 slow read and 1 read ended by RESET
   * - ``reg_aliases``
     - fails, 17 of 75 checks. Reads and writes in 0x4100 to 0x4F00 ended
       with 0x80 (0x4100 read 0x00001800, the decoders' STATUS), 0x4FFC
       ended with 0x81, and the write of 0x411C cleared PEAK_SECTOR
     - passes. Every address outside the blocks ended with 0x81, PEAK_SECTOR
       kept 5
   * - ``cold_restart_up``
     - fails, 5 of 46 checks. The first FCT of VC 3 carried GRANT 47, none
       of the 1,000 new words was acknowledged, FRAMES_RX stayed at 32 and
       the partner received 492 ACKs outside its window
     - passes. First GRANT 16 on every VC, FRAMES_RX from 32 to 48 with 16
       frames acknowledged, the file of 3,000 words played back exact

Data-link rules at the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cold_restart_up``, ``warm_then_reset`` and ``window_error_cold`` were run
with the short suite's arguments on the present design and link partner, and
on builds of the same bench whose ``data_link`` is rtl/dlink/data_link.v of
fd648dc or of 2e24e79 (from ``git show``), with every other design file from
rtl/files.f and tb/prims as they are:

.. code-block:: sh

   make -C tb/top binary DUT_NAME=dl_fd648dc DUT_FILES="<rtl/files.f and tb/prims/*.v, data_link.v replaced>"

The link partner goes up after its own cold reset only on an INIT with COLD
(Link partner, section Data link), so the designs before the COLD
confirmation no longer bring it up after a cold restart.

.. list-table::
   :header-rows: 1

   * - Test
     - fd648dc
     - 2e24e79
     - Present design
   * - ``cold_restart_up``
     - fails, 15 of 46 checks. The design's INITs after the partner's
       restart carry no COLD, so the partner sends 417 INITs and does not
       come up within 1 ms
     - fails as on fd648dc, 15 of 46 checks
     - passes, 46 checks, 85 s. First GRANT 16 on every VC, FRAMES_RX from
       32 to 48 with 16 frames acknowledged, the file of 3,000 words played
       back exact
   * - ``warm_then_reset``
     - fails, 15 of 51 checks. Port 0 answers the INIT with SEEN and COLD
       without COLD and stays up, so the partner, which reports COLD, does
       not come up again
     - fails, 14 of 51 checks. Port 0 leaves UP on the INIT with SEEN and
       COLD, but its INITs after it carry no COLD, so the partner does not
       come up again
     - passes, 51 checks, 79 s. Both ends started cold, FRAMES_RX went from
       20 to 40 with 20 frames acknowledged, 5,045 us simulated
   * - ``window_error_cold``
     - fails, 12 of 50 checks. PROTOCOL_ERRORS rises to 1, but port 0 stays
       up and sends no INIT within 50 us, and the partner makes no cold
       start
     - passes, 50 checks, as on the present design
     - passes, 50 checks, 80 s. PROTOCOL_ERRORS 1, FRAMES_RX from 20 to 40
       with 20 frames acknowledged, 5,058 us simulated

``make -C tb/top short JOBS=8`` then ran the 30 tests of the short list on
the present design with this bench and link partner, the testbench rebuilt
because the partner had changed: 30 passed, 0 failed, in 537 s for the runner
and 8 min 59 s for the target. The wall times of the tests range from 79 s
(``warm_then_reset``) to 268 s (``port_reset_commit``). The fault checks
were not run with this build.

Design-review rows
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Rows and requirements
     - State
   * - ``bit_errors``
     - DR-02 (the design's decoders decode every played page with errors
       in all four sectors, sector 3 and its metadata included), and the
       requirement that every file is played back and compared, with the
       corrected and uncorrectable figures from the model
     - passed on 46fd0d8
   * - ``ecc_reset_decoding``
     - DR-07, for the decoders' FIFOs: ecc reset alone in mid-decoding and a
       request in the first cycle after it
     - passed on 46fd0d8
   * - ``playback_port_reset``
     - DR-16
     - passed on 46fd0d8
   * - ``playback_all``
     - the requirement that every file is played back and compared, while
       recording goes on
     - passed on 46fd0d8
   * - ``three_flows``
     - the requirement of 160 MB/s of recording, 40 MB/s of playback and
       16 MB/s of scrub at once, and the decoders' budget at the correction
       limit
     - failed on 46fd0d8 (playback 32.5 and scrub 15.2 MB/s)
   * - ``unknown_strength``
     - DR-06
     - passed on 46fd0d8
   * - ``relocate_lost``
     - DR-10
     - failed on 46fd0d8 on a bench fault, passes since (see Bad blocks,
       unknown strength and relocation)
   * - ``bad_blocks``
     - factory and grown bad blocks of the requirements' flash model
     - passed on 46fd0d8

Not covered
-----------

* ``access_timeout`` times out one access read. A time-out of a program,
  erase or suspend, and of a read of playback or scrub, is not run at the
  top level.
* ``reg_aliases`` tries one address past the end of each block that is not
  another block's base, and a few addresses in 0x4100 to 0x4FFF, not every
  address of the map.
* ``warm_then_reset`` and ``window_error_cold`` run on port 0 only and were
  not run on the ``data_link`` of 1f8fd61, which already has both rules.
  ``warm_then_reset`` depends on the phase of the design's INIT timer: at
  port level, with the partner's clock offset and jitter varied, the
  partner went up on a second INIT of the design's seen state in 6 of 13
  settings and the planned reset was not made (Link lanes, section Port
  level, COLD confirmation). The reset after a cold entry with the far end
  up since and the COLD confirmation tests (``reset_after_cold_entry``,
  ``hard_reset_warm_inits``, ``cold_answer``, ``cold_answer_settled``) are
  played at port level only. Each needs an external reset of one port's
  design alone with a partner receive latency of up to 160 us, and the top
  level's external reset restarts the whole device, firmware and flash
  included. NACK and INIT carriers of a window error are run at port level
  only.
* ``cold_restart_up`` restarts partner 0 only, with port 0 recording one
  stream and no playback under way during the restart.

* The sys domain (switch, file engine and the register block of the
  channels) and ``cpu_clk`` are reset only by the external reset and the core
  PLL lock, which reset the host port too, so no access can be in flight when
  their reset ends. Their first-cycle access is not tested.
* The placed events depend on these names in the design: ``word_rst``,
  ``ecc_rst``, ``channel_rst``, ``domain_valid``, ``host_valid``,
  ``link[N].link_layer.frame_accept`` and ``expected``, and
  ``resets.port[N].word_soft``, ``resets.ecc_soft`` and
  ``resets.channel[C].channel_soft`` with their input ``soft_rst``. A renamed
  net stops the build. The synchronizer length is measured at each reset
  rise, so a longer reset path is followed, but the tests were run only on
  the design above.
* The first-cycle reads check that the request is taken in the first cycle and
  answered. The value read is not checked.
* ``port_reset_ack`` and ``port_reset_commit`` predict each commit from the
  EDF-to-commit time of earlier frames of the same EDF parity. A prediction
  that is wrong shows up in the printed distance and in the check of the test.
* ``erase_suspend`` produces one suspend. A program run during a suspended
  erase is left out of the per-die write-count order and is checked only by
  the other rules.
* The dropped-stream fault check uses a configuration error of the bench as
  its bad input. No design fault that loses acknowledged words is planted.
* A program aborted by a target RESET is compared like any other, so a page
  left undefined by an abort fails the scoreboard even if the file engine
  writes it again correctly.
* The offset and DR-01 rules were seen to fail once, on a behavioural
  stand-in of the top level with every offset moved up by one die, which is
  not kept.
* ``make -C tb/top long`` was not run.
* ``boot_unconfirmed`` is not written. ``make -C tb/top long-assumed`` and
  ``long-allmax`` are written and were not run.
* A sector past the limit is left out of the partner's comparison as a
  whole. The error plan keeps sector 3 within the limit, so no top-level test
  plays a page whose metadata record is past the limit, and the engine's use
  of such a record as read is not tested at the top level.
* The ecc reset test checks the played words and SECTORS_LOST, not the
  decoder counters, because the reset clears them.
* A relocation copy is recognized by its block number in the replacement pool
  while the test allows relocation. A remap of a recording page into the pool
  during that time would be taken for a copy. The tests that allow relocation
  record nothing while scrub runs.
* The scoreboard's queries during a run (``sb_file_extent``,
  ``sb_stream_pages``, ``sb_planned_count``) check every program seen so far
  by reading the flash array. A query in the same time step as a 10h, before
  the flash model has stored the page, would read the old contents and fail
  that page. No such failure was seen.
* The probes of playback (``rewind_apply``, ``rewind_offset``) and of the
  decoder requests are design nets. A renamed net stops the build.
* The configuration flash is erased, so of the boot rule only the golden
  image's row for no valid record runs, and IMAGE_WRITE, IMAGE_CONFIRM,
  SAVE and a restore from a written system area are left to the firmware
  tests and the boot bench.
* The firmware's work every 100 ms (counter readings, scrub ranges,
  automatic saves) starts after the short suite's time limit of 60 ms, so
  it never runs there. A longer run with closed files in the directory gets
  scrub reads over them, which a test that checks the decoder or scrub
  counters would have to allow for.
* A placed access parks the processor, so host and processor never meet at
  the arbiter during a placed access. They meet at other times, when the
  firmware polls HOST_COMMAND while the host reaches other registers.
* FORMAT through the firmware saves the system area, 16 page programs and 2
  erases on dies 0 and 1 in blocks 0 to 3, which the scoreboard would take
  for recording pages of no stream. In a run of ``bad_blocks`` in firmware
  mode the FORMAT of one block was not answered within 20 ms, the limit of
  a host command, and RECORD was then not answered either, so the test
  failed at the time limit of 60 ms before any page was recorded. The 64
  reads of the scan take about 6 ms, and the save writes each page word by
  word through the window, estimated at about 2 ms a page from the loop's
  register accesses and instructions (not measured). ``bad_blocks`` therefore fails in firmware mode. It needs a longer
  limit for FORMAT and a scoreboard that leaves blocks 0 to 3 out of its
  recording rules.
* The page search of CLOSE reads planned pages of the error plan. Their
  counts are in ``sb_plan_totals`` but not in the decoder counters read
  afterwards or in playback's SECTORS_LOST, so ``check_decoded`` and
  ``check_playback_counters`` subtract the totals of those reads.
