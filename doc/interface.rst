Interface specification
=======================

From outside, the recorder is two link ports that carry instrument streams in
and played files out, eight ONFI channels to the flash, an SPI host port
through which the spacecraft reaches the register map, and a configuration
flash with its reload line. The spacecraft works the recorder through file
commands that the firmware serves in the HOST registers, and it reads status
and counters from the register map directly. Pin positions and I/O settings
are in "Pins and banks". The behaviour of each interface is in the chapter
named in the table below. Where no chapter states a rule and it was read from
the design's source, the rule is marked "(from the RTL)" or "(from the
firmware source)". In every table the last column names the chapter, and then
the section, that decides the case.

External interfaces
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Standard
     - Rate
     - Specified in
   * - Link port N (N = 0, 1)
     - ``pN_tx_p[4:0]``, ``pN_rx_p[4:0]``
     - LVDS, receive pairs terminated on chip (100 ohm)
     - four 8b/10b lanes at 500 Mb/s and a 250 MHz forwarded clock in each
       direction, 200 MB/s per port
     - Link layer; Link lanes; Data link transmitter
   * - Flash channel C (C = 0 to 7)
     - ``fC_dq[7:0]``, ``fC_cle``, ``fC_ale``, ``fC_we_n``, ``fC_re_n``,
       ``fC_wp_n``, ``fC_ce_n[3:0]``, ``fC_rb_n[3:0]``
     - LVCMOS18
     - ONFI asynchronous interface, 50 MT/s, or 44.4 MT/s while channel
       TIMING bit 0 is set (its reset value)
     - Flash devices; ONFI channel; Flash interface timing
   * - SPI host port
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - LVCMOS18
     - SPI mode 0, SCK at most 12.5 MHz
     - Register map, Host port
   * - Configuration flash
     - ``cfg_cs_n``, ``cfg_mosi``, ``cfg_miso``, and MCLK through USRMCLK
     - LVCMOS33
     - SPI mode 0, 1.56 to 12.5 MHz
     - Control processor, Configuration flash; Configuration images and boot
   * - Reload
     - ``cfg_reload_n``
     - LVCMOS33, open drain, wired to PROGRAMN
     - low for 1,024 ``cpu_clk`` cycles (20.48 us) when the watchdog expires
     - Control processor, Watchdog
   * - Reference clock
     - ``ref_clk``
     - LVCMOS18
     - 50 MHz
     - Clocks and resets, Clocks
   * - Reset
     - ``reset_n``
     - LVCMOS18 with pull-up
     - active low, asserted asynchronously
     - Clocks and resets, Resets

``spi_miso`` is driven only while ``spi_cs_n`` is low and floats otherwise
(from the RTL). The configuration-flash pins are used by the device itself
while it loads an image, and by the processor only after configuration
("Pins and banks", section Configuration bank).

Operation
---------

Register access
~~~~~~~~~~~~~~~

The host reaches every register through the SPI frames of "Register map",
section Host port. A frame ends with status 0x80 when the access is done and
0x81 when it ended with a bus error. The processor is a second master of the
same register bus and sees the same map ("Units and interfaces", section
Processor bus). The host port behaves as follows in the cases that the
register map leaves open.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - command byte other than 0x02 and 0x03
     - the frame is ignored, no access is made and MISO stays low until
       ``spi_cs_n`` rises
     - (from the RTL)
   * - ``spi_cs_n`` raised before the last address bit of a read or the
       last data bit of a write
     - no access is made
     - (from the RTL)
   * - ``spi_cs_n`` raised after that bit
     - the access is made and its result dropped. The access of the next
       frame starts only after it has ended, and that frame shows status
       0x00 meanwhile
     - Register map, Host port; the wait (from the RTL)
   * - status bytes clocked after the final status of a write, or after the
       read data
     - MISO low
     - (from the RTL)
   * - frame under way when the external reset ends
     - the port takes the first SCK rising edge after the reset as the first
       bit of a new frame
     - (from the RTL)

Recording
~~~~~~~~~

The host sends RECORD with a stream (port x 8 + VC) and a file number. The
far end then sends frames on that VC, and each frame is acknowledged once it
is wholly in its VC buffer with a good CRC ("Link layer", section Sequence
numbers and the window). The switch gathers the stream into pages of 1,024
link words, and the file engine programs each page on the die that its
placement rule gives ("File engine", section Placement). CLOSE ends the file
and returns its page count ("Firmware", section Close).

While any file records, the pages of a stream that has no file are dropped
and counted in PAGES_DROPPED. While no file records, no page is taken at all,
so every stream stops once its open page is full and its VC gives no more
credit ("File engine", section Pages).

Playback, directory and scrub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PLAY names a file, a port and a VC. The firmware queues one extent per
superblock, and the playback engine sends every page in order as frames of at
most 256 words on that VC ("Playback engine", section Normal operation). A
page of unknown strength or whose read failed is not sent, and an erased page
ends its extent.

LIST, DELETE, FORMAT and SAVE act on the directory, which the firmware keeps
in data memory and saves in the flash system area ("Firmware", sections
Directory and System area). Pages recorded after the last save are not in the
directory after a power loss ("Firmware", section Limits).

The firmware runs scrub over the superblocks of closed files at the reset
pace of 16 MB/s and logs what it finds ("Firmware", section Scrub and
counters). The host needs to do nothing for it.

Status and errors
~~~~~~~~~~~~~~~~~

Every status bit and counter is defined in "Register map". Counters count from
the reset of their own domain and wrap modulo 2^32, so each reset of "Resets"
below also restarts the counters of the blocks that it clears. The SECDED
counts of the switch are an exception and stop at all ones ("Page-buffer
switch", section Counters).

.. list-table::
   :header-rows: 1

   * - Event
     - Seen as
     - Specified in
   * - register access to no register, to a domain in reset, or not
       answered within 256 ``cpu_clk`` cycles
     - status 0x81 on the host port, BUS_ERROR for the processor, result
       0x04 of a host command during which it happened
     - Register map; Control processor, Register bus master; Firmware, Host
       commands
   * - host command refused
     - HOST_REPLY result 0x01 to 0x03
     - Register map, Host commands
   * - link errors
     - CODE_ERRORS, CRC_ERRORS, NACK_RX, NACK_TX, RESENT, ACK_TIMEOUTS,
       PROTOCOL_ERRORS, CLOCK_LOSSES and RETRAINS of the port
     - Register map, Port N
   * - flash operations that fail or time out
     - channel FAILURES and TIMEOUTS, file engine PROGRAM_FAILURES,
       ERASE_FAILURES, READ_FAILURES, PAGES_LOST, DIES_STOPPED, DIES_FAILED
       and STATUS bits 8, 9 and 11
     - Register map, Channel c; File engine, Registers
   * - sectors past the correction limit
     - decoder, scrub and playback counters
     - Register map
   * - pool word errors
     - SECDED_CORRECTED, SECDED_DOUBLE, SECDED_ADDRESS
     - Register map, Switch
   * - the firmware's error log and counter totals
     - saved in the system-area header page, not readable through a command
     - Firmware, Limits

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Lost
     - Kept
     - Specified in
   * - external
     - ``reset_n`` low, LRC PLL out of lock
     - every domain, the retained link state, the VC buffers and the pool,
       so words acknowledged but not yet programmed are lost. Links restart
       cold
     - flash content. The firmware restores the directory and the tables
       from the last save
     - Clocks and resets, Resets; Firmware, Restoring
   * - transmit PLL of port N
     - that PLL out of lock
     - the lanes, data link and retained link state of port N. Playback on
       the port can repeat words and leave a gap
     - the other port and the flash side
     - Clocks and resets, Resets; Playback engine, External reset of one
       port
   * - receive of port N
     - loss of the forwarded clock
     - the receive lane state. The link is down until the lanes retrain
     - acknowledged frames, the other port
     - Clocks and resets, Resets
   * - port N
     - RESET bit N
     - lane and data-link state, the port's counters except CODE_ERRORS
     - VC buffers, sequence numbers, retry buffer. Playback goes on with no
       gap and no repeat
     - Link layer, Retained state; Playback engine, Port reset
   * - channel C
     - RESET bit 8 + C
     - the channel's state, held commands and counters
     - every page and slot. Each die of the channel gets RESET before any
       other command
     - File engine, Channel reset; ONFI channel, Channel reset
   * - ecc
     - RESET bit 2
     - the decoders' work in progress and their counters
     - every page, decoded again
     - Sector decoders, Resets
   * - watchdog
     - 2^26 ``cpu_clk`` cycles without a write of WATCHDOG
     - the whole device, which loads an image again under the boot rule
     - flash and configuration flash content
     - Control processor, Watchdog; Configuration images and boot, Boot rule

A RESET bit holds its domain in reset for as long as it is set.

Where requests meet
-------------------

Cases inside one unit are decided in the unit chapters: "Page-buffer switch",
"File engine", "Playback engine" and "Scrub engine", sections Where requests
meet, and "ONFI channel", section Requests that meet. The tables below give
the cases that are seen at the ports and registers, and cite the unit rule
that decides each one.

Register bus
~~~~~~~~~~~~

The register bus passes one access at a time to the whole map, whatever the
block.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - host port and processor wait in the same cycle
     - the master not served last is granted. After the external reset the
       host port wins the first tie (from the RTL)
     - Control processor, Register bus master
   * - one master issues accesses without pause
     - the other waits for at most one of its accesses, which the crossing's
       time-out ends within about 260 ``cpu_clk`` cycles (from the RTL).
       Neither master can starve the other
     - Control processor, Register bus master
   * - two writes to one register, from either master
     - applied in grant order, and the later value stays. A write replaces
       the whole register. A write of RESET therefore replaces the bits that
       the other master set (from the RTL)
     - Register map
   * - registers that act on each access (TABLE_DATA, WINDOW_HIGH,
       ACCESS_COMMAND, CLOSE, SCAN_START, EXTENT_PUSH, playback CONTROL bit
       1, scrub RANGE)
     - act once for every access, whichever master makes it
     - File engine, Registers; Playback engine, Registers; Scrub engine,
       Registers
   * - HOST registers written by both masters
     - plain registers, the later write stays
     - Control processor, Global registers
   * - read of a counter while it counts
     - the block takes the counter in the counter's own clock in one cycle,
       so the value is one that the counter held, before or after the
       update (from the RTL). CODE_ERRORS crosses in Gray code with the same
       result. A decoder result reaches the counters about ten ``ecc_clk``
       cycles after its hand-over
     - Link lanes, Ports; Sector decoders, Registers
   * - several counters read one after the other
     - no register latches counters together. Each is taken at the time of
       its own access (from the RTL)
     - Register map
   * - LANE_TAPS and the lane flags read while lanes train
     - the value can mix two taps
     - Link lanes, Ports
   * - access to a block whose domain is in reset (port N in its port or
       transmit PLL reset, decoders in the ecc reset)
     - ends with a bus error. A channel block answers during its channel
       reset, with its counters at 0
     - Register map; Register map, Channel c
   * - access to a port block while its forwarded clock is stopped
     - answered, because the block runs on ``pN_word_clk``
     - Register map, Blocks; Clocks and resets, Resets
   * - access to a domain whose previous access timed out
     - ends at once with a bus error until the domain has answered the old
       access. A write that timed out is still performed if the domain
       takes it later, out of reset (from the RTL)
     - Units and interfaces, Register bus
   * - write of switch PEAK_USED
     - also clears SECDED_CORRECTED, SECDED_DOUBLE and SECDED_ADDRESS (from
       the RTL). The firmware takes the smaller SECDED_DOUBLE as a restart,
       so double errors since its last reading are missing from its total
     - Page-buffer switch, Counters; Firmware, Scrub and counters
   * - WATCHDOG written by either master
     - restarts the watchdog. A host write while the golden image waits for
       the reload that starts the primary holds off that start
     - Control processor, Watchdog; Configuration images and boot, Boot rule
   * - watchdog expiry during an SPI frame
     - PROGRAMN restarts the configuration and every user pin is released,
       so the frame gets no status
     - Pins and banks, Configuration bank

Host commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - HOST_COMMAND written while a command runs
     - served after the running command has replied, one command at a time
     - Firmware, Host commands
   * - HOST_COMMAND written twice before the firmware reads it
     - only the later command runs, and the earlier one is never answered
       (from the firmware source)
     - Firmware, Host commands
   * - HOST_ARGUMENT written while a command waits to start
     - arguments are read when a command starts, so they belong to the
       command that starts next (from the firmware source)
     - Firmware, Host commands
   * - HOST_COMMAND with the sequence number of the last reply
     - not a new command, ignored
     - Register map, Host commands
   * - first command after an external reset
     - the HOST registers read 0 after the reset, and the firmware takes the
       sequence number of HOST_REPLY as the last one served, so a command
       with sequence number 0 is ignored
     - Control processor, Global registers; Firmware, Host commands
   * - RECORD of a file that records, or on a stream that records
     - result 0x03. Two streams cannot record one file through commands
     - Firmware, Host commands
   * - PLAY while a play still pushes extents
     - result 0x03
     - Firmware, Host commands
   * - PLAY after an earlier play has pushed all its extents
     - accepted, and its extents queue behind the earlier ones (from the
       firmware source). A page for the other port waits until the earlier
       pages are released
     - Playback engine, Push stage
   * - PLAY or DELETE of a file that records
     - result 0x03
     - Firmware, Host commands
   * - DELETE of a file whose extents are still being pushed
     - result 0x03
     - Firmware, Host commands
   * - DELETE of a file whose extents have all been pushed to playback
     - accepted (from the firmware source), and playback goes on, because
       the superblocks of a deleted file are not reused until a format from
       block 0
     - Firmware, Host commands
   * - FORMAT while a file records or a play pushes extents
     - result 0x03. Otherwise FORMAT stops recording and scrub and waits up
       to 2 s for the file engine to become idle
     - Firmware, Host commands and Format
   * - CLOSE while pages wait for a free superblock
     - the wait for the last page goes on for up to 20 ms
     - Firmware, Close
   * - bus error during a command
     - result 0x04 in place of 0x00, except in the page search of CLOSE.
       Writes made before the error stay, except that RECORD clears the
       stream's record bit again (from the firmware source)
     - Firmware, Host commands
   * - command after the reply to IMAGE_CONFIRM
     - not served, because the firmware stops and the configuration reloads
       within 1.34 s (from the firmware source)
     - Firmware, Configuration flash
   * - channel reset during an access-slot command of the firmware (save,
       page search, format)
     - a program ends with ACCESS_STATUS bits 3:2 = 2, and a read is issued
       again. A save moves a failed copy to the next block
     - File engine, Where requests meet; Firmware, Saving

Links and streams
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - frames of eight VCs on one port
     - accepted in sequence order, each into its own VC buffer. A VC without
       credit never holds up another
     - Link layer, Sequence numbers and the window and Flow control
   * - both ports at once
     - separate up to the switch. A reset, clock loss or retrain of one port
       does not stop the other
     - Clocks and resets, Resets
   * - sixteen streams into the pool
     - each stream has its own open page. Finished pages are offered to the
       file engine one at a time in rotating stream order
     - Page-buffer switch, Link ports
   * - control words and playback frames on one transmit link
     - control words go first and fall between frame words
     - Data link transmitter, Output register and control words
   * - playback to both ports
     - one port at a time, in the order of the extents
     - Playback engine, Push stage

Flash, pool and tables
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - pages of several streams for one die
     - programmed in the order in which the file engine took them.
       Placement keeps the next pages of the open superblocks on different
       dies
     - File engine, Die queues and Placement
   * - reads (playback, scrub, access slot) and programs on one die
     - reads go first. A read meets an erase as the erase suspend rules say
     - File engine, Scheduler and Erase suspend
   * - playback and scrub requests at once
     - taken in turn, within read shares of six slots for playback, two for
       scrub and the access slot
     - File engine, Where requests meet and Slot shares
   * - playback and scrub read the same page
     - two separate reads, each into a slot of its own, run in the order in
       which they joined the die's read queue
     - File engine, Reads and Die queues
   * - read of a page whose program is queued or under way
     - not ordered after the program, so it usually finds the page erased,
       which ends a playback extent or a scrub superblock
     - File engine, Where requests meet; Playback engine, Normal operation;
       Scrub engine, Walk
   * - access-slot command and recording, scrub or relocation on one die
     - the command joins the die's read or program queue behind the entries
       already there. It never runs during a suspend, and it gets the next
       free slot before a waiting read
     - File engine, Register access slot and window, Erase suspend and Where
       requests meet
   * - ACCESS_COMMAND or SCAN_START while a command or the scan runs
     - ends with a bus error and changes nothing
     - File engine, Where requests meet
   * - access command queued on a die that then stops
     - stays queued with ACCESS_STATUS bit 0 set until a reset of
       ``sys_clk``
     - File engine, Stopped and failed dies
   * - relocation of a block that playback reads
     - reads issued before the commit read the old block, later ones the
       replacement. The old block keeps its data, and every read gets the
       page
     - File engine, Where requests meet
   * - relocation start for an open superblock or with its pages queued on
       the die
     - refused with status 2. Scrub abandons and counts
       RELOCATION_FAILURES
     - File engine, Relocation; Scrub engine, Where requests meet
   * - no free pool slot
     - streams stop reading their VC buffers. Their credit then stops and
       the far end waits. Reads wait for a slot. Nothing is refused. The last
       free slot goes to the requester that the allocator visits first
     - Page-buffer switch, Slot allocator and Where requests meet
   * - no free superblock
     - STATUS bit 8 is set, and pages wait in the switch until the next
       register write
     - File engine, Pages
   * - table write while recording is enabled, pages are queued, a die
       recovers, the map is cleared, a relocation runs or the scan runs
     - refused with a bus error, nothing written. Table reads are allowed at
       any time
     - File engine, Registers and Reset and the superblock map
   * - NEXT_SUPERBLOCK or table write while an erase ahead runs
     - cannot happen in the device, because the top level builds the file
       engine with ``ERASE_AHEAD`` 0 and ``ERASE_SUSPEND`` 1 (from the RTL)
     - File engine, Erase ahead
   * - completions of several channels at once
     - taken one at a time, lowest channel first (from the RTL). Targets of
       one channel complete in round-robin order
     - File engine, introduction; ONFI channel, Requests that meet

Resets against work in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Specified in
   * - port reset while frames arrive
     - committed frames stay in their VC buffers. A frame not yet committed
       is dropped, and the far end sends it again when the link comes up
     - Link layer, Retained state and Link initialization
   * - port reset during playback
     - the port restarts at the first frame that the data link had not
       taken whole, with no gap and no repeat
     - Playback engine, Port reset
   * - channel reset during a program, erase, read, access or relocation
     - the file engine settles each target. No recording page is lost, a
       direct program ends with status 2, and a read is issued again
     - File engine, Channel reset
   * - ecc reset during decoding
     - the pages are decoded again and their results come later. A page
       handed over during the reset, or in the few cycles after it, is not
       counted
     - Sector decoders, Resets and Registers
   * - port or ecc RESET bit set while an access to that block waits in the
       crossing
     - the access ends with a bus error
     - Clocks and resets, Resets
   * - access in the first cycle after a reset ends
     - served like any other
     - Verification, Reset tests

Not specified
-------------

The following cases are not decided by any chapter, and the design gives no
rule that a verifier could check.

* The host writes registers that a running firmware command or the firmware's
  main loop also uses: file engine CONTROL, STREAM, CLOSE, NEXT_SUPERBLOCK,
  TABLE_*, ACCESS_*, WINDOW_* and SCAN_*, playback CONTROL and EXTENT_*, and
  scrub CONTROL and RANGE. The arbiter interleaves the two masters' accesses
  and no block is reserved to one of them (from the RTL). What the firmware
  then does is not specified.
* FORMAT while playback still holds queued extents. The firmware refuses
  FORMAT only while a play pushes extents (from the firmware source), and the
  file engine takes table writes while reads are in flight ("File engine",
  section Registers). Which blocks those reads then reach is not specified.
* Two streams given one file number through their STREAM registers. Each
  stream opens its own superblocks and counts its own sequence numbers
  ("File engine", section Placement). How LIST, CLOSE and PLAY treat such a
  file is not specified.
* Recording enabled (file engine CONTROL bit 0) while the factory scan runs.
  The write is accepted (from the RTL), and how recording meets the
  replacements that the scan takes is not specified.
* The low time of PROGRAMN that the device needs, against the 20.48 us pulse
  of ``cfg_reload_n`` ("Control processor", section Watchdog).
