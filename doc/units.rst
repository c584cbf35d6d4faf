Units and interfaces
====================

Conventions
-----------

Every unit is clocked by one clock per domain and reset by an active-high
reset that is synchronous to that clock (``rst``). A reset synchronizer per
domain drives it. The external reset and the loss of a receive clock assert a
reset at once and release it on the clock. Resets that the registers control
(a port, a channel, the ecc domain) are asserted and released on the target
clock. Handshakes are valid and ready: a transfer happens in a cycle where
both are high, and a source that raises valid holds it and its data until the
transfer. While a unit is in reset, every ready that it drives is low.

Signal widths in the tables are in bits. Directions are seen from the unit.

Lane layer to data link
-----------------------

The lane unit of a port (``lane_port``) works in ``pN_word_clk`` towards the
data link. It removes ALIGN words on receive and inserts them on transmit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rx_valid``
     - out
     - 1
     - one received word this cycle, never in two consecutive cycles
   * - ``rx_data``
     - out
     - 32
     - received word, lane 0 in bits 7:0
   * - ``rx_k``
     - out
     - 4
     - K flag of each byte
   * - ``rx_error``
     - out
     - 1
     - a code violation in any lane of this word
   * - ``lane_up``
     - out
     - 1
     - all four lanes trained and deskewed, forwarded clock present
   * - ``tx_ready``
     - out
     - 1
     - the word on ``tx_data`` is taken this cycle, never in two consecutive
       cycles
   * - ``tx_valid``
     - in
     - 1
     - ``tx_data`` and ``tx_k`` hold a word to send; when low at ``tx_ready``
       the lane sends ALIGN and ``tx_ready`` is not raised
   * - ``tx_data``
     - in
     - 32
     - word to send
   * - ``tx_k``
     - in
     - 4
     - K flag of each byte

Note that ``tx_ready`` is raised only in a cycle where ``tx_valid`` is high,
so this is a valid and ready handshake whose ready may come at most two times
in five cycles. The data link must present its next word one cycle after a
transfer.

Data link to switch
-------------------

The VC receive buffers belong to the data link. Their read side is in
``sys_clk`` and is read by the switch.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``vc_avail``
     - out
     - 8 x 11
     - committed words available in each VC buffer, 0 to 1,024
   * - ``vc_ready``
     - out
     - 1
     - read side out of reset and able to take reads
   * - ``vc_rd``
     - in
     - 1
     - read one word; legal only when ``vc_ready`` is high and the chosen
       VC's ``vc_avail`` is non-zero once earlier reads are counted
   * - ``vc_rd_vc``
     - in
     - 3
     - VC to read
   * - ``vc_rd_valid``
     - out
     - 1
     - read data valid, exactly two cycles after ``vc_rd``
   * - ``vc_rd_data``
     - out
     - 32
     - read data

``vc_avail`` lags a commit by up to 256 ``word_clk`` cycles, because the
commit pointer is published to the crossing one word per cycle, plus the
synchronizer delay. It falls by one in the cycle after each read, so a switch that counts its own reads can read
back to back. Every read frees one word of buffer, and the data link turns
freed words into GRANT.

Switch client port
------------------

Channels, decoders, playback and the file engine reach the pool through one
client port each. Requests are accepted in order and read responses come back
in request order. A client must accept every response in the cycle it is
given, so it limits its outstanding reads to its own buffer space.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - request
   * - ``req_ready``
     - out
     - 1
     - request accepted
   * - ``req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``req_spare``
     - in
     - 1
     - 1 spare-area RAM, 0 data banks
   * - ``req_slot``
     - in
     - 6
     - slot, 0 to 47
   * - ``req_word``
     - in
     - 9
     - word in the slot, 0 to 511 for data, 0 to 31 for spare
   * - ``req_wdata``
     - in
     - 64
     - write data
   * - ``rsp_valid``
     - out
     - 1
     - read data valid
   * - ``rsp_data``
     - out
     - 64
     - read data, corrected
   * - ``rsp_error``
     - out
     - 1
     - uncorrectable (double) error in this word

Stream pages
------------

The switch gathers each of the 16 streams (port x 8 + VC) into its open page.
When a page fills, or when the file engine closes a stream, the switch reports
the page and takes a free slot for the stream's next page. A stream with no
free slot stalls, which in turn stops its VC's GRANT and so its sender.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``page_valid``
     - out
     - 1
     - a stream page is complete
   * - ``page_ready``
     - in
     - 1
     - the file engine takes it
   * - ``page_stream``
     - out
     - 4
     - stream
   * - ``page_slot``
     - out
     - 6
     - slot holding it
   * - ``page_words``
     - out
     - 11
     - valid link words, 1 to 1,024; the switch fills the rest of the page
       with 0xFFFFFFFF
   * - ``close_valid``
     - in
     - 1
     - close the open page of a stream now
   * - ``close_ready``
     - out
     - 1
     - close accepted
   * - ``close_stream``
     - in
     - 4
     - stream
   * - ``free_valid``
     - in
     - 1
     - return a slot to the free list
   * - ``free_ready``
     - out
     - 1
     - slot returned
   * - ``free_slot``
     - in
     - 6
     - slot
   * - ``alloc_valid``
     - in
     - 1
     - take a free slot for a read
   * - ``alloc_ready``
     - out
     - 1
     - a slot was taken
   * - ``alloc_slot``
     - out
     - 6
     - slot taken
   * - ``slots_free``
     - out
     - 6
     - free slots now

A close of a stream with an empty open page produces no page.

File engine to channel
----------------------

Each channel takes commands for its four targets. The file engine sends a
target a new command only after the completion of the previous one, so a
channel has at most four operations under way. The one exception is erase
suspend: op 5 is sent to a target whose erase is under way. The channel then
suspends the erase and completes the erase command with status 3, after which
the target is idle and takes programs and reads. Op 6 resumes the suspended
erase, which then completes like an erase.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - command
   * - ``cmd_ready``
     - out
     - 1
     - command accepted
   * - ``cmd_op``
     - in
     - 3
     - 0 program, 1 read, 2 erase, 3 read status, 4 reset target, 5 erase
       suspend, 6 erase resume
   * - ``cmd_target``
     - in
     - 2
     - target, 0 to 3
   * - ``cmd_row``
     - in
     - 18
     - block x 64 + page
   * - ``cmd_slot``
     - in
     - 6
     - slot to program from or read into
   * - ``cmd_strength``
     - in
     - 1
     - 0 t = 24, 1 t = 32 (the shipped image supports 0 only)
   * - ``cpl_valid``
     - out
     - 1
     - an operation has finished
   * - ``cpl_ready``
     - in
     - 1
     - completion taken
   * - ``cpl_target``
     - out
     - 2
     - its target
   * - ``cpl_status``
     - out
     - 2
     - 0 pass, 1 fail (status bit 0 set), 2 time-out or unknown, 3 erase
       suspended

A program reads the slot's 512 data words and spare words 28 to 31 through the
channel's client port. The encoder adds the parity in the byte stream. A read
writes all 512 data words and 32 spare words of the slot.

Register bus
------------

The register bus is a 32-bit bus in ``cpu_clk``. Each domain has its own
register block behind a request and acknowledge crossing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``reg_valid``
     - in
     - 1
     - access request, held until ``reg_done``
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - byte address, bits 1:0 zero
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_done``
     - out
     - 1
     - access finished, for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data with ``reg_done``
   * - ``reg_error``
     - out
     - 1
     - with ``reg_done``: no such register, target domain in reset, or no
       answer within 256 ``cpu_clk`` cycles

A crossing that ends an access with an error resynchronizes its handshake
before the next access, so that a late acknowledge from the target is ignored.

Read requests
-------------

Playback and scrub read pages through the file engine, which owns the die
queues. Each of the two clients has its own copy of the signals below
(``pb_`` for playback, ``sc_`` for scrub). The engine takes a free slot with
``alloc_*``, queues a read (``cmd_op`` 1) on the die, hands the raw page to the
decoders and returns the slot with the result. The client reads what it needs
through its own switch client port and gives the slot back. Results of one
client can come back in any order, so each request carries a tag that the
result repeats. A client limits its requests in flight to its share of the
pool's read-ahead (playback 6, scrub 2).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_valid``
     - in
     - 1
     - read request
   * - ``rd_ready``
     - out
     - 1
     - request taken
   * - ``rd_superblock``
     - in
     - 12
     - superblock
   * - ``rd_page``
     - in
     - 11
     - page n of the superblock, 0 to 2,047; the engine finds the die from the
       superblock map's offset and the block from the remap list
   * - ``rd_tag``
     - in
     - 4
     - returned with the result. Playback uses tags 0 to 7 and scrub 0 and 1
   * - ``done_valid``
     - out
     - 1
     - a read has finished
   * - ``done_ready``
     - in
     - 1
     - result taken
   * - ``done_tag``
     - out
     - 4
     - tag of the request
   * - ``done_slot``
     - out
     - 6
     - slot holding the page, owned by the client until it is returned
   * - ``done_die``, ``done_block_page``
     - out
     - 5, 6
     - die and page within the block that were read
   * - ``done_status``
     - out
     - 32
     - page result, format below
   * - ``ret_valid``
     - in
     - 1
     - give a slot back, held until ``ret_ready``
   * - ``ret_ready``
     - out
     - 1
     - slot taken back and freed
   * - ``ret_slot``
     - in
     - 6
     - slot

Page result
~~~~~~~~~~~

The same 32-bit page result is used by the decoders, the read clients and the
registers.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 0 decoded, 1 erased page, 2 unknown code strength (present but
       unreadable, the slot holds the raw page), 3 read failed (the channel
       returned status 1 or 2, or the die is stopped; the slot content is
       undefined)
   * - 7:4
     - sectors past the correction limit in this read, bit i for sector i
   * - 11:8
     - lost-sector mask read by majority from the page's lost-sector field
   * - 12
     - strength of a decoded page: 0 t = 24, 1 t = 32
   * - 23:16
     - bits corrected in the page, 0 to 128
   * - 31:24
     - highest number of bits corrected in one sector of the page

A decoded page has every correctable sector corrected in the slot, metadata
included. A sector past the limit is left as read. The parity words are not
corrected.

Decoder requests
----------------

The file engine hands a raw page in a slot to the two decoders. A decoder reads
spare words 30 and 31 first. An erased page or a page of unknown strength is
not decoded and is answered at once. Results can come back in a different
order from the requests.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``dec_valid``
     - in
     - 1
     - decode the page in ``dec_slot``
   * - ``dec_ready``
     - out
     - 1
     - request taken (a decoder is free)
   * - ``dec_slot``
     - in
     - 6
     - slot
   * - ``res_valid``
     - out
     - 1
     - a page is finished
   * - ``res_ready``
     - in
     - 1
     - result taken
   * - ``res_slot``
     - out
     - 6
     - slot
   * - ``res_status``
     - out
     - 32
     - page result with kind 0, 1 or 2

Both sides of this interface are in ``sys_clk``. The decoders cross into
``ecc_clk`` themselves, and a page whose decoding was cut off by a reset of the
ecc domain is decoded again from the start when the domain comes back, which
is safe because no correction is written before a sector's search has
finished.

Relocation
----------

Scrub relocates the block of one superblock on one die into a replacement
block through the file engine, one operation at a time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rl_valid``
     - in
     - 1
     - operation, held until ``rl_ready``
   * - ``rl_ready``
     - out
     - 1
     - operation taken
   * - ``rl_op``
     - in
     - 2
     - 0 start: take a replacement block for ``rl_die`` and ``rl_superblock``
       and erase it; 1 program: write the page in ``rl_slot`` to page
       ``rl_block_page`` of the replacement, with ``rl_lost`` as its lost-sector
       mask; 2 commit: reads of the block now go to the replacement; 3 abandon
   * - ``rl_die``, ``rl_superblock``
     - in
     - 5, 12
     - block being relocated, given with every operation
   * - ``rl_block_page``, ``rl_slot``, ``rl_lost``
     - in
     - 6, 6, 4
     - page, slot and lost-sector mask of a program; the slot passes to the
       file engine with the operation and is freed by it
   * - ``rl_done_valid``
     - out
     - 1
     - an operation has finished, one cycle
   * - ``rl_done_status``
     - out
     - 2
     - 0 done, 1 no replacement block left, 2 program or erase failed

While a relocation is under way its replacement entry matches no read, so
reads go to the old block until the commit. The old block is neither erased
nor marked bad.

Playback transmit
-----------------

Playback sends frames on a port through the data link's transmit source
(``src_*`` of the data link). The part of playback on ``pN_word_clk`` keeps a
count of the words of every frame that the data link has taken whole into its
retry buffer. The count is reset only by the external reset, so it survives a
port reset, and it crosses to ``sys_clk`` where playback frees a page's slot
only once the count has passed the page's last word.

Processor bus
-------------

The processor reaches the register bus as a second master beside the SPI host
port. An arbiter in ``cpu_clk`` passes one access at a time and alternates
between the two masters when both wait. Both see the same register map.

The processor's own address map:

.. list-table::
   :header-rows: 1

   * - Address
     - Size
     - Content
   * - 0x0000_0000
     - 16 KB
     - program memory, loaded at synthesis, read only to stores
   * - 0x0001_0000
     - 8 KB
     - data memory, stack at the top
   * - 0x8000_0000 + a
     - 64 KB
     - register a of the register map (word accesses only); the access stalls
       the processor until ``reg_done``
   * - 0x9000_0000
     - 4 B
     - CYCLES, ``cpu_clk`` cycles since reset (read only)
   * - 0x9000_0004
     - 4 B
     - BUS_ERROR, bit 0 set by a register access that ended with an error,
       bits 31:16 its register address; a write clears it
   * - 0x9000_0008
     - 4 B
     - CFG_DATA, a write sends one byte to the configuration flash and starts
       the transfer, a read returns the byte received by the last transfer
   * - 0x9000_000C
     - 4 B
     - CFG_CONTROL, bit 0 chip select asserted, bit 1 (read only) transfer
       under way, bits 11:8 SCK divider (SCK = ``cpu_clk`` / (2 (d + 1)))

Loads and stores outside these ranges, and misaligned ones, raise the
load or store access fault (mcause 5 or 7); an illegal instruction raises
mcause 2. The core supports mtvec, mepc, mcause and mtval, ECALL and EBREAK
trap, and MRET returns. There are no interrupts.
