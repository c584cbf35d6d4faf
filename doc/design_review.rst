Design review
=============

Each row is a failing case found by working a concrete case through the plan,
the fix now in the design or the reason for none, and the test or run that
covers it. A row is open until its covering test or run exists and passes.
Rows DR-01 to DR-10 come from the review of the plan before design work. Rows
DR-11 to DR-16 come from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 14 6

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-01
     - high
     - With page n of every superblock on die n mod 32, sixteen equal streams
       started together send their page k to die k at once. The die needs
       5.4 ms per round while a round arrives every 410 us, so written pages
       pile up far past the pool and recording falls to 24 to 36 MB/s.
     - Page n goes to die (n + offset) mod 32, with the offset chosen at open
       so that open superblocks advance on different dies, and kept in the
       superblock map (doc/page.rst).
     - file-engine unit test ``aligned16`` (passes), top-level test
       ``aligned16`` (passes with array times scaled to 1/100: 158.8 MB/s of
       160 offered, peak pool occupancy 39 of 48; the full-length run is not
       done). The unit test found that the offset
       rule as first written gave superblocks opened in one round the same
       offset. The rule now searches upwards from one past the last opened
       superblock's next die. At full array times the same test records
       140.4 MB/s, limited by erases (DR-04, runs/2026-12-21-long-1.md).
     - open
   * - DR-02
     - high
     - Metadata after parity 3 in pin order reaches the in-stream encoder too
       late for sector 3's codeword, so every sector 3 is uncorrectable.
     - Each parity follows its sector, and the metadata sits between sector 3
       and parity 3 (doc/page.rst).
     - channel unit test ``encoder_exact`` (passes), top-level scoreboard
       ``page_compare`` (every programmed page against the model, and decoded
       by it, in every short top-level test), top-level test ``bit_errors``
       (pages read back through the decoders with errors up to and past the
       limit, passes)
     - closed
   * - DR-03
     - high
     - Two 10 ns cycles per transfer give WE# and RE# a 10.0 ns low time
       against the 10 ns minimum, so any fall and rise skew breaks tWP and tRP.
     - ODDRX1F strobes on the 200 MHz ``fio_clk``, 12.5 ns low and 10 ns
       high by default (44.4 MT/s). The 7.5 ns high setting (50 MT/s) is
       selectable by register but misses tWH, tREH, tWC and tRC in Flash
       interface timing, so the required 50 MT/s is not met.
     - flash model pin checks in the channel unit test ``strobes`` (both
       strobe settings, 140 checks pass), doc/flash_timing.rst
     - closed
   * - DR-04
     - medium
     - With every program at 700 us and every erase at 10 ms a die is busy
       120% of the time and no pool sustains 160 MB/s.
     - The flash assumptions state the distribution. The rate is shown under
       it, and the all-maximum rate (about 132 MB/s) is a limit of the flash
       (doc/budgets.rst).
     - full-length ``aligned16``: 140.4 MB/s of 160 with the pool full, each
       die's erases for a round of superblocks one after another
       (runs/2026-12-21-long-1.md); with erase ahead 160.0 MB/s when recording
       is enabled 54.5 ms before the streams and 122.1 MB/s when they start
       together (runs/2026-12-22-long-2.md); at every maximum 53.1 MB/s for
       16 files of 1 MiB, within the 67 MB/s that their 16 erases per die
       allow (runs/2026-12-22-long-3.md). ``long_assumed`` (three flows,
       before erase ahead and six pages of read-ahead): recording held,
       playback 6.3 and scrub 5.4 MB/s, reads waiting for pool slots
       (runs/2026-12-22-long-3.md)
     - open
   * - DR-05
     - medium
     - Four banks of 12 EBRs fill 48 of a row's 52, so the middle rows cannot
       also take the VC buffers, and row 70 is not beside the ports.
     - Pool and spare RAM in rows 46 and 70, VC and retry buffers in row 22,
       the rest in row 82.
     - EBR placement by row in runs/2026-12-21-pnr-4.md and
       runs/2026-12-21-pnr-5.md (pool and spare RAM in rows 46 and 70, port
       buffers in row 22); the run with every unit (run 6) kept no routed
       netlist to count from
     - closed
   * - DR-06
     - high
     - After the 32-bit image wrote the system area, the 24-bit golden image
       cannot read it, and takes 32-bit pages for lost ones, so scrub marks
       good blocks bad.
     - System area always t = 24. A page of unknown strength is present but
       unreadable, and its block is never erased, relocated or marked bad.
     - top-level test ``unknown_strength`` (passes);
       decoder unit test ``strength`` (kind 2, nothing written, passes);
       scrub smoke bench (a block with an unknown-strength page is never
       committed, passes)
     - closed
   * - DR-07
     - high
     - Resetting one side of a Gray-pointer FIFO makes the other side see
       stale entries from the previous lap.
     - Dual-clock FIFOs reset as a whole, with the reset carried across by
       handshake and both pointers held until both sides are out of reset.
       Work in flight is issued again.
     - top-level tests ``reset_port0``, ``reset_port1``, ``reset_ecc`` and
       ``reset_channel3`` (each domain alone, mid-traffic, with a read in the
       first cycle after the reset, observed), which pass, and
       ``ecc_reset_decoding`` (a decoder request in the first cycle after an
       ecc reset), which pass; its failure on 5424b7b came from the error
       plan, which put sector 3, holding the metadata record, past the limit.
       The sys and cpu domains are not covered, because their reset also
       resets the host port
     - open
   * - DR-08
     - high
     - A channel reset during tPROG or data in forgets the pages whose slots
       the channel held.
     - Die queues and slot ownership belong to the file engine. After a
       channel reset each target's status is read, unconfirmed pages are
       written again and an unknown result is a program failure.
     - file-engine unit tests ``channel_reset_tprog`` and
       ``channel_reset_datain`` (pass, with every die of the reset channel
       recovered by RESET), channel unit test ``channel_reset`` (passes),
       top-level tests ``reset_channel3``, ``channel_reset_tprog`` and
       ``channel_reset_datain`` (pass); the files are not yet played back in
       these tests
     - open
   * - DR-09
     - high
     - A port reset clears the expected sequence number while frame 57 is
       committed and not yet acknowledged, so 57 is accepted twice or the port
       blocks.
     - Pointers, expected number and retry state are kept through a port
       reset. Link initialization exchanges each receiver's expected number.
     - Murphi model ``link_messages`` (passes, and fails with the expected
       number cleared by a port reset), port-level test ``port_reset_ack``
       (passes), top-level tests ``port_reset_ack`` (3 of 3 resets met a
       pending ACK) and ``port_reset_commit`` (pass)
     - closed
   * - DR-10
     - medium
     - Scrub relocation re-encodes a lost sector, and the loss is no longer
       reported.
     - Lost-sector field, written eight times and read by majority, carried
       by relocation (doc/page.rst).
     - top-level test ``relocate_lost`` (passes, lost mask 0x2 carried to the
       copy); scrub
       smoke bench (the lost mask of a relocated page is the old mask with
       the sectors past the limit added, passes); top-level ``bit_errors``
       reports sectors past the limit in SECTORS_LOST (passes)
     - closed
   * - DR-11
     - high
     - An erase of 10 ms holds about 12 pages of its die against 8 spare slots,
       about 61 times a second, and stops every stream for about 3 ms each
       time. Playback reads that meet an erasing die wait 2.4 ms on average
       against 0.6 ms of read-ahead.
     - Erase suspend is a flash assumption. The file engine suspends an erase
       when a program or read is due on its die, and the pool budget counts
       the suspend latency (doc/budgets.rst).
     - file-engine unit test ``erase_suspend`` and channel unit test
       ``erase_suspend`` (pass), top-level test ``erase_suspend`` (passes,
       one suspend with a program during it); the file engine also suspends
       for reads (its smoke bench: a read behind a 20,000-cycle erase waits
       473 cycles)
     - closed
   * - DR-12
     - high
     - An asynchronously asserted port reset clears the frame and CRC logic
       inside the setup window of the retained commit pointer, which then
       loads some new bits and some old ones (256 to 512 becomes 768).
     - Register-controlled resets (port, channel, ecc) are asserted and
       released on the target clock, and retained state is not updated while
       the reset is asserted. Only the external reset and the receive domain
       assert asynchronously.
     - crossing check (an asynchronous set or reset outside a reset
       synchronizer is an error), port-level and top-level tests
       ``port_reset_commit`` (pass)
     - closed
   * - DR-13
     - high
     - FCTs sent just before the forwarded clock drops are lost, only frames
       are replayed, and the VC hangs without credit for good. A reset
       receiver that grants its whole buffer again can be overrun.
     - Credit is a cumulative GRANT count per VC, refreshed periodically and
       sent for every VC after link initialization, and kept through a port
       reset (doc/link.rst).
     - Murphi model ``link_messages`` (passes, and fails its liveness
       property with the FCT refresh removed), scenarios in tests/cases/link replayed by the link
       partner's self-test
     - closed
   * - DR-14
     - high
     - A primary image that configures but whose firmware hangs is never left,
       because ECP5 multiboot falls back only when configuration fails.
     - The golden image boots first and starts an unconfirmed primary once,
       with golden as the next boot address. A watchdog pulses PROGRAMN
       through ``cfg_reload_n`` unless the firmware confirms.
     - test ``boot_unconfirmed`` (passes against a behavioural model of the
       configuration engine; the device's own engine is not simulated,
       doc/configuration.rst)
     - open (not shown on the device's configuration engine)
   * - DR-15
     - medium
     - A register access to a port whose receive clock stops before the
       acknowledge hangs the processor, and with it both ports' file work.
     - The ``cpu_clk`` side ends the access with an error when the target
       domain enters reset or after 256 cycles, and resynchronizes so that a
       late acknowledge is ignored (doc/units.rst).
     - ``handshake_cdc`` time-out, crossing audit of the register bus
       (doc/crossings.rst), top-level test ``reg_clock_loss`` (passes)
     - closed
   * - DR-16
     - high
     - A port reset during playback clears the transmit FIFO while frames of
       the same page sit in the retry buffer, so the file arrives with a gap
       or a repeat and every CRC good.
     - Playback keeps the page slot until its last frame is in the retry
       buffer, and a count of the words committed to frames is kept through
       the port reset. Playback restarts from that count.
     - top-level test ``playback_port_reset`` (3 port resets, 2 restarts inside
       a page, no gap or repeat, passes), playback smoke bench (25 port resets
       in mid traffic)
     - closed
