Register map
============

The register map is shared by the t = 24 and t = 32 images. Ground software
reads VERSION and CAPABILITY first and uses one map for both. Registers are
32 bits wide at byte addresses that are multiples of four. Unlisted addresses
in a block read as zero. An access to an address outside every block, to an
unlisted address in another clock domain, or to a block whose domain is in
reset or does not answer within 256 ``cpu_clk`` cycles, ends with a bus error.
A write to a read-only register is ignored without an error.

Host port
---------

The spacecraft reaches the register bus through the SPI host port, in SPI
mode 0 with SCK at most 12.5 MHz, most significant bit first. The port
oversamples the pins in ``cpu_clk`` and presents each MISO bit within 60 ns
of the SCK rising edge on which the host sampled the previous one.

.. list-table::
   :header-rows: 1

   * - Frame
     - Host sends
     - Port returns
   * - write
     - 0x02, address (16 bits), data (32 bits), then clocks status bytes
     - status bytes: 0x00 while the access runs, then 0x80 done or 0x81 error
   * - read
     - 0x03, address (16 bits), then clocks status bytes and 4 data bytes
     - status bytes as for a write, then the data after 0x80

MOSI is ignored during status bytes and read data.
Raising SPI_CS_N ends a frame at any point. An access that has started still
completes, and its result is dropped. Counters count from
the reset of their domain, wrap modulo 2^32 and are read only, so software
takes differences between reads.

Blocks
------

.. list-table::
   :header-rows: 1

   * - Base
     - Block
     - Domain
   * - 0x0000
     - global
     - ``cpu_clk``
   * - 0x0100
     - port 0
     - ``p0_word_clk``
   * - 0x0200
     - port 1
     - ``p1_word_clk``
   * - 0x1000
     - switch
     - ``sys_clk``
   * - 0x2000
     - file engine
     - ``sys_clk``
   * - 0x3000 + 0x100 c
     - channel c, 0 to 7
     - ``sys_clk``
   * - 0x4000
     - decoders
     - ``ecc_clk``
   * - 0x2100
     - scrub
     - ``sys_clk``
   * - 0x5000
     - playback
     - ``sys_clk``

Each block spans 0x100 bytes from its base.

Global
------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x53535243
   * - 0x04
     - VERSION
     - RO
     - bits 31:16 major, 15:0 minor
   * - 0x08
     - CAPABILITY
     - RO
     - bit 0 decodes t = 24, bit 1 decodes t = 32, bits 15:8 strength of
       data pages written (24 or 32), bits 23:16 strength of the system area
       (always 24)
   * - 0x0C
     - SCRATCH
     - RW
     - no effect
   * - 0x10
     - RESET
     - RW
     - 1 holds in reset: bit 0 port 0, bit 1 port 1, bit 2 ecc domain, bits
       15:8 channels 0 to 7
   * - 0x14
     - STATUS
     - RO
     - bit 0 LRC PLL locked, bit 1 port 0 PLL locked, bit 2 port 1 PLL
       locked, bit 4 port 0 up, bit 5 port 1 up
   * - 0x18
     - BOOT
     - RW
     - bit 0 running image is primary (RO), bit 1 primary confirmed (write 1)
   * - 0x1C
     - WATCHDOG
     - RW
     - write any value to restart; reload of the configuration after
       2^26 ``cpu_clk`` cycles without a restart
   * - 0x20
     - HOST_COMMAND
     - RW
     - bits 7:0 command, bits 15:8 sequence number chosen by the host
   * - 0x24 to 0x2C
     - HOST_ARGUMENT 0 to 2
     - RW
     - command arguments
   * - 0x30
     - HOST_REPLY
     - RW
     - bits 7:0 result (0 done, other values below), bits 15:8 sequence
       number of the command it answers
   * - 0x34 to 0x3C
     - HOST_RESULT 0 to 2
     - RW
     - reply values

Host commands
~~~~~~~~~~~~~

The firmware serves file commands through the HOST registers. The host writes
the arguments, then HOST_COMMAND with a sequence number different from the
last one, and polls HOST_REPLY until its sequence number matches. A file is
named by a 16-bit file number.

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Arguments
     - Results
   * - 0x01
     - RECORD
     - 0: stream (port x 8 + VC), 1: file number
     - none
   * - 0x02
     - CLOSE
     - 0: stream
     - 0: pages in the file
   * - 0x03
     - PLAY
     - 0: file number, 1: bit 0 port, bits 6:4 VC
     - 0: extents queued
   * - 0x04
     - LIST
     - 0: index in the directory
     - 0: file number (0xFFFF past the end), 1: first superblock, 2: bits
       15:0 superblocks, bit 31 recording
   * - 0x05
     - DELETE
     - 0: file number
     - none
   * - 0x06
     - FORMAT
     - 0: bits 11:0 first block, bits 27:16 number of blocks to scan
     - 0: marked blocks found
   * - 0x07
     - SAVE
     - none
     - 0: system-area pages written
   * - 0x08
     - IMAGE_WRITE
     - 0: byte offset in the primary image, 1: four bytes, 2: 1 erases the
       64 KB sector first
     - none
   * - 0x09
     - IMAGE_CONFIRM
     - none
     - none

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - unknown command
   * - 0x02
     - bad argument (no such file, stream or range)
   * - 0x03
     - refused in this state (the file is recording, the directory is full)
   * - 0x04
     - a register access of the command ended with a bus error

Port N
------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - STATUS
     - RO
     - bit 0 forwarded clock present, bit 1 lanes up, bit 2 link up, bits 7:4
       lane trained flags, bits 11:8 initialization state
   * - 0x04
     - CONTROL
     - RW
     - bit 0 retrain lanes (self-clearing)
   * - 0x08
     - LANE_TAPS
     - RO
     - DELAYF taps, 7 bits per lane, lane 0 in bits 6:0
   * - 0x10 to 0x1C
     - CODE_ERRORS
     - RO
     - code violations and disparity errors of lanes 0 to 3, 16-bit counts
       since configuration, wrapping at 2^16
   * - 0x20
     - CRC_ERRORS
     - RO
     - frames with a bad CRC-16
   * - 0x24
     - FRAMES_RX
     - RO
     - frames accepted
   * - 0x28
     - FRAMES_TX
     - RO
     - frames sent for the first time
   * - 0x2C
     - NACK_RX
     - RO
     - NACKs received
   * - 0x30
     - NACK_TX
     - RO
     - NACKs sent
   * - 0x34
     - RESENT
     - RO
     - frames sent again
   * - 0x38
     - ACK_TIMEOUTS
     - RO
     - acknowledgment time-outs
   * - 0x3C
     - PROTOCOL_ERRORS
     - RO
     - control words with a bad CRC-8, words a state does not expect,
       expected numbers outside the transmit window (in an ACK, a NACK or
       the INIT of a warm entry), which also take the link down with COLD
   * - 0x40
     - CLOCK_LOSSES
     - RO
     - forwarded clock lost
   * - 0x44
     - RETRAINS
     - RO
     - lane retraining started, 8 bits, from the port reset, wrapping at 2^8

Switch
------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - SLOTS_FREE
     - RO
     - free slots
   * - 0x04
     - PEAK_USED
     - RW
     - highest number of slots in use, cleared by a write
   * - 0x08
     - SECDED_CORRECTED
     - RO
     - single errors corrected
   * - 0x0C
     - SECDED_DOUBLE
     - RO
     - double errors detected
   * - 0x10
     - SECDED_ADDRESS
     - RO
     - bank (bits 14:12) and address (bits 11:0) of the last error

File engine
-----------

The registers of the file engine, at 0x2000 to 0x20FF, are given with its
design in the chapter "File engine", section "Registers". They include those
of the read part: the access slot and its window (ACCESS_* and WINDOW_*), the
factory scan (SCAN_*) and the read counters.

Scrub
-----

Scrub registers are at 0x2100 in ``sys_clk``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - RW
     - bit 0 scrub enabled
   * - 0x04
     - STATUS
     - RO
     - bit 0 a relocation is under way, bit 1 the range is done
   * - 0x08
     - INTERVAL
     - RW
     - ``sys_clk`` cycles between page reads, reset value 25,600 (3,906
       pages/s, 16 MB/s)
   * - 0x0C
     - THRESHOLD
     - RW
     - bits corrected in one page at which its block is relocated, reset
       value 48
   * - 0x10
     - RANGE
     - RW
     - bits 11:0 first superblock, bits 27:16 last superblock; a write
       restarts scrub at the first superblock's page 0
   * - 0x14
     - POSITION
     - RO
     - bits 11:0 superblock, bits 26:16 page of the next read
   * - 0x18
     - PAGES_READ
     - RO
     - pages read by scrub
   * - 0x1C
     - BITS_CORRECTED
     - RO
     - bits corrected in scrub reads
   * - 0x20
     - SECTORS_UNCORRECTABLE
     - RO
     - sectors past the limit in scrub reads
   * - 0x24
     - RELOCATIONS
     - RO
     - blocks relocated
   * - 0x28
     - RELOCATION_FAILURES
     - RO
     - relocations abandoned
   * - 0x2C
     - PAGES_UNKNOWN
     - RO
     - pages of unknown strength met; their blocks are left alone
   * - 0x30
     - LAST_RELOCATION
     - RO
     - bits 11:0 superblock, bits 20:16 die of the last relocation

Channel c
---------

The block answers while its channel is in reset, with its counters at 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - STATUS
     - RO
     - bits 3:0 target busy, bits 7:4 R/B# pins
   * - 0x04
     - TIMING
     - RW
     - bit 0 strobe high time 10 ns (44.4 MT/s) when set, 7.5 ns (50 MT/s)
       when clear, reset value 1; bits 7:4 read capture point in 2.5 ns steps
       after RE# falls, reset value 10
   * - 0x08
     - OPERATIONS
     - RO
     - operations completed
   * - 0x0C
     - FAILURES
     - RO
     - operations with a failing status
   * - 0x10
     - TIMEOUTS
     - RO
     - operations that timed out

Decoders
--------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - STATUS
     - RO
     - bit 0 decoder 0 busy, bit 1 decoder 1 busy, bits 15:8 highest strength
       decoded (24)
   * - 0x04
     - PAGES
     - RO
     - pages decoded
   * - 0x08
     - SECTORS
     - RO
     - sectors decoded
   * - 0x0C
     - BITS_CORRECTED
     - RO
     - bits corrected
   * - 0x10
     - SECTORS_UNCORRECTABLE
     - RO
     - sectors past the correction limit
   * - 0x14
     - PAGES_ERASED
     - RO
     - erased pages
   * - 0x18
     - PAGES_UNKNOWN
     - RO
     - pages of unknown strength
   * - 0x1C
     - PEAK_SECTOR
     - RW
     - highest number of bits corrected in one sector, cleared by a write

Playback
--------

A file is played as a list of extents, each a run of pages of one
superblock. The processor pushes extents into a queue of four.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - RW
     - bit 0 enabled; writing bit 1 abandons the queue and the extent under
       way
   * - 0x04
     - STATUS
     - RO
     - bit 0 busy, bits 7:4 extents queued, bits 15:8 pages in flight
   * - 0x08
     - EXTENT_SUPERBLOCK
     - RW
     - bits 11:0 superblock
   * - 0x0C
     - EXTENT_PAGES
     - RW
     - bits 10:0 first page, bits 27:16 number of pages (1 to 2,048)
   * - 0x10
     - EXTENT_TARGET
     - RW
     - bit 0 port, bits 6:4 VC, bit 8 stop after a page with the last-page
       flag
   * - 0x14
     - EXTENT_PUSH
     - WO
     - push the extent; refused with an error when the queue is full
   * - 0x18
     - PAGES_SENT
     - RO
     - pages whose words are all in a retry buffer
   * - 0x1C
     - WORDS_SENT
     - RO
     - link words taken into a retry buffer
   * - 0x20
     - SECTORS_LOST
     - RO
     - sectors of played pages that are past the limit or marked lost
   * - 0x24
     - PAGES_UNREADABLE
     - RO
     - pages not sent: of unknown strength, whose read failed, or the last
       page of a stopping extent whose metadata record is lost
   * - 0x28
     - EXTENTS_ENDED_ERASED
     - RO
     - extents ended early by an erased page
   * - 0x2C
     - EXTENTS_DONE
     - RO
     - extents finished
