Playback engine
===============

The playback engine reads the pages of a file in order, through the file
engine, and sends their data words on a port's virtual channel while recording
continues. It has two parts. ``playback_engine`` runs in ``sys_clk``. It holds
the extent queue, requests up to six pages ahead, decides for each page
whether and how much of it is sent, and reads the words out of the pool.
``playback_sender``, one per port, takes those words across into
``pN_word_clk``, gathers them into frames and offers the frames to the data
link. The sender counts the words of every frame that the data link has taken
whole into its retry buffer, and the engine keeps a page's slot until that
count has passed the page's last word (design review DR-16).

Normal operation
----------------

The processor writes an extent (a superblock, a first page and a number of
pages, a port and a VC) into the staging registers and pushes it into a queue
of four. The engine requests the extent's pages in page order. Results come
back in any order and are used in request order. For each page:

1. A page of kind 1 (erased) ends the extent. EXTENTS_ENDED_ERASED counts it.
2. A page of kind 2 (unknown strength) or 3 (read failed) is not sent.
   PAGES_UNREADABLE counts it.
3. For a page of kind 0 the engine reads spare word 29 of the slot, takes the
   valid bytes from bits 47:32 and the last-page flag from bit 48 (File engine,
   section Pages), and sends ceil(valid bytes / 4) link words from the start of
   the page. SECTORS_LOST adds the number of set bits in (result bits 7:4 OR
   result bits 11:8). When result bit 7 is set the record may be wrong, and
   the rules of "Lost metadata record" apply instead.
4. When the extent's stop bit (EXTENT_TARGET bit 8) is set, a sent page with
   the last-page flag ends the extent.

Pages requested ahead of the end of an extent are returned unused and are not
counted. An extent is finished, and EXTENTS_DONE counts it, when its last page
has been used or a stop ends it. An extent ended by an erased page is counted
only in EXTENTS_ENDED_ERASED.

A page is sent as frames of 256 words counted from the start of the page, the
last frame taking the remainder, all on the extent's VC. A page of 1,000 words
is therefore sent as frames of 256, 256, 256 and 232 words. Frames never hold
words of two pages.

The slot of a sent page is given back once the sender's count shows every
frame of the page in the retry buffer. PAGES_SENT then counts the page. The
slot of a page that is not sent is given back as soon as the engine reaches
it in request order.

Ports
-----

``playback_engine``
~~~~~~~~~~~~~~~~~~~

Every signal is in ``sys_clk``. The read signals follow Units and interfaces,
section Read requests (the top level connects them to the file engine's
``pb_`` copy), and the client port follows section Switch client port.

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
       0 to 7, bit 3 is zero
   * - ``rd_ready``
     - in
     - 1
     - request taken
   * - ``done_valid``, ``done_tag``, ``done_slot``, ``done_die``,
       ``done_block_page``, ``done_status``
     - in
     - 1, 4, 6, 5, 6, 32
     - page result. The die and the block page are not used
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
   * - ``req_valid``, ``req_spare``, ``req_slot``, ``req_word``
     - out
     - 1, 1, 6, 9
     - pool read, held until ``req_ready``
   * - ``req_write``, ``req_wdata``
     - out
     - 1, 64
     - always zero
   * - ``req_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_error``
     - in
     - 1, 1, 64, 1
     - client port. ``rsp_error`` is not used
   * - ``push_valid``, ``push_ready``
     - out, in
     - 2, 2
     - pool word for the sender of port p (bit p)
   * - ``push_data``
     - out
     - 69
     - ``{vc[2:0], frame_end, single, word[63:0]}``, shared by both senders
   * - ``taken_words``
     - in
     - 2 x 16
     - sender count of port p in bits 16p+15:16p
   * - ``reset_event``, ``hard_event``, ``in_reset``
     - in
     - 2, 2, 2
     - from the senders, one bit per port

``playback_sender``
~~~~~~~~~~~~~~~~~~~

The transmit source signals follow the data link's ports (Data link
transmitter, section Ports). The signals above ``word_clk`` in the table are in
``sys_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``sys_clk``, ``sys_rst``
     - in
     - 1
     - ``sys_clk`` and its reset
   * - ``push_valid``, ``push_data``, ``push_ready``
     - in, in, out
     - 1, 69, 1
     - pool word from the engine
   * - ``taken_words``
     - out
     - 16
     - count of the words of frames taken whole, modulo 2^16
   * - ``reset_event``, ``hard_event``
     - out
     - 1, 1
     - one cycle, the port reset or the external reset of the port started
   * - ``in_reset``
     - out
     - 1
     - the port reset, synchronized
   * - ``word_clk``, ``word_rst``, ``word_hard_rst``
     - in
     - 1
     - ``pN_word_clk``, the port reset (synchronous, also asserted by the
       external reset) and the external reset of the port
   * - ``src_valid``, ``src_vc``, ``src_length``, ``src_data``, ``src_last``
     - out
     - 1, 3, 9, 32, 1
     - transmit source of the data link
   * - ``src_ready``
     - in
     - 1
     - word taken

Pool word format
~~~~~~~~~~~~~~~~

A ``push_data`` word carries two link words, the lower one in bits 31:0.
``frame_end`` marks the last pool word of a frame. ``single`` marks a last
pool word whose upper half is not part of the frame, which happens only at
the end of a page with an odd number of words. Because frames start at even
word numbers, a pool word never holds words of two frames.

Engine
------

Extent queue
~~~~~~~~~~~~

The queue holds four extents. An extent leaves it when its last page has been
requested or when its end has been decided, so STATUS bits 7:4 count the
extents that still have pages to request. A push is refused with an error when
the queue holds four extents, when the number of pages is 0 or above 2,048,
or when the first page plus the number of pages is above 2,048. A refused
push changes nothing.

Requests and entries
~~~~~~~~~~~~~~~~~~~~

Eight entries hold the pages in flight in request order, and at most six of
them are taken at once (see "Read-ahead"). The entry pointers count modulo
eight, so two entries always stay free. An entry is taken when its request is
raised and freed when its slot has been taken back, so STATUS bits 15:8 (0 to
6) count the pages from request to release. A new request is raised only
while CONTROL bit 0 is set, an extent is queued and fewer than six entries are
taken. The engine raises at most one request every second cycle.

Read-ahead
~~~~~~~~~~

A page's slot is held from its request until the sender's count has passed
its last word. That is the read time r, from the request to the result, and
then the time to send the page, about one page time p at the port's rate,
because the frames of a page leave at that rate and pages leave in request
order. With n pages in flight the engine sustains n pages per r + p, so it
keeps up with the port while n is at least r / p + 1.

The read time with every sector at the correction limit sets n. A page of
4,096 bytes takes p = 97.5 us at 42 MB/s, the rate at which the top-level test
``three_flows`` drains playback (5 % above the target of 40 MB/s). In that
test, with recording at 168 MB/s and scrub beside playback, reads of pages
with 24 errors in every sector took r = 345 us on average and up to 665 us, and
a slot was held 142 to 157 us after its result, longer than p because a page
waits for the pages before it (run record "Three flows at once, run 1"). The
read-ahead must therefore be at least (345 + 157) / 97.5 = 5.1 pages, and the
engine takes six. Six pages cover 585 us per page at 42 MB/s and 614 us at
40 MB/s. Four covered 390 us, and the test measured 32.5 MB/s with them.

Push stage
~~~~~~~~~~

One entry at a time, in request order, passes the push stage once its result
has arrived. For a page of kind 0 the stage waits until no pool read is
outstanding, reads spare word 29, and decides. It then reads the page's pool
words 0 to ceil(w / 2) - 1, where w is the number of link words. A ring of 16
pool words sits between the client port and the senders. A ring place is
taken when its read is raised, so a response always finds room. The stage
starts a page only while CONTROL bit 0 is set. Dropping the pages of an
abandoned queue, and sending again the pages decided before a port reset, go
on while it is clear.

Valid bytes outside 1 to 4,096 are taken as 4,096.

A page for the other port waits until every earlier page has been released.
The pages not yet released therefore always belong to one port, which the
restart after a port reset relies on.

Lost metadata record
~~~~~~~~~~~~~~~~~~~~

The metadata record is part of sector 3's codeword. When result bit 7 is set,
sector 3 was past the correction limit and was left as read, so the valid
bytes and the last-page flag may hold flipped bits, and the engine cannot tell
a wrong record from a right one. It then uses the record only where it cannot
lead past the end of the file:

1. The last page of an extent with the stop bit set is not sent, whatever its
   record reads. PAGES_UNREADABLE counts it and EXTENTS_DONE counts the
   extent. The processor sets the stop bit only on the last extent of a file
   and pushes that extent with the file's page count, so the page is the
   file's last, and its length is not known.
2. Any other page whose flag reads clear is sent whole, 1,024 link words,
   because every page of a file but its last is whole.
3. A page whose flag reads set is used as read. Its valid bytes give the words
   sent, and with the stop bit it ends the extent.

SECTORS_LOST counts the sectors of a page sent under rule 2 or 3 as for any
other page, and none of a page held back under rule 1. A file whose last page
lost its record is therefore received one page short, and never with a word
past its recorded length. Rule 3 and bit 11 leave gaps, which "Limits" lists.

Release
~~~~~~~

The oldest entry is released when it was not sent, or when it was sent, all
its reads have been raised, and the sender's count, less the count at which
the page started, is at least the page's words. The test is made over two
registered stages, and a release waits two cycles after the previous one or
after a count base is taken afresh.

Sender
------

Each sender holds a dual-clock FIFO of 16 pool words (``dcfifo`` in LUT RAM)
and a frame buffer of two 256-word halves in one block RAM. The FIFO is reset
as a whole by either side's reset (design review DR-07).

The fill side takes pool words from the FIFO and writes one link word per
``word_clk`` cycle into the free half. A half becomes full with the word
marked ``frame_end``, and holds the frame's VC and length.

The drain side offers the full half to the data link once the frame's first
word is on ``src_data``. The data link takes the first word three cycles or
more after the offer and the rest in consecutive cycles (Data link transmitter,
section Ports). Read data passes the block RAM's register, one fabric register
and a queue of four words, and reads run up to four words ahead of the link,
never past the end of the frame, which keeps one word per cycle.

Count of words taken
~~~~~~~~~~~~~~~~~~~~

When the last word of a frame is taken outside the port reset, the count
grows by the frame's length. The count is cleared only by ``word_hard_rst``.
It jumps by up to 256 at once, so a published copy follows it by one per
``word_clk`` cycle, and only the copy's Gray code crosses, through a two-flop
synchronizer. A frame is taken at one word per cycle and the next frame
starts at least three cycles later, so the copy trails by at most one frame.
In ``sys_clk`` the decoded count passes three registers before it reaches
``taken_words``, so the event of an external reset, which clears the count in
one step, reaches the engine at least a cycle before any value that the clear
can make.

The port reset and the external reset each flip a toggle flop that no reset
clears, and the toggles cross as single bits into ``reset_event`` and
``hard_event``. ``in_reset`` is ``word_rst`` through a two-flop synchronizer.

Resets
------

Port reset
~~~~~~~~~~

A port reset clears the sender's fill and drain state and its frame buffer,
and resets the FIFO as a whole. The data link abandons a frame that it had
not taken whole. The count keeps every frame taken whole, and the retry
buffer keeps those frames.

When ``reset_event`` arrives, the engine stops the port's ring output. On the
port in use it stops raising reads, waits for the reads outstanding, and
empties the ring. It then waits for a settle time of 511 ``sys_clk`` cycles
after the last event and for ``in_reset`` to fall. The published count
trails by at most 256 ``word_clk`` cycles, far inside the settle time, so the
count is then final. The push stage restarts at the oldest page not released,
from word d = count - (count at the start of that page), which is a multiple
of 256 because only whole frames are counted. The pages after it are sent
again from their first word. No word is lost or sent twice (DR-16).

The FIFO's write side refuses words until both sides are out of reset, and the
engine's restart comes after the settle time, so no word pushed before the
reset can be read after it.

External reset of one port
~~~~~~~~~~~~~~~~~~~~~~~~~~

``word_hard_rst`` alone (the port's PLL lost lock) clears the count, and link
initialization with COLD discards the retry buffer (Link layer, section Link
initialization). The engine blocks the port's releases from ``hard_event`` on,
takes the count afresh after the settle time, and restarts at the first word
of the oldest page not released. Words of that page that had been taken are
sent again, and frames that were in the discarded retry buffer are lost, so
the file can show a repeat and a gap. An external reset of the whole device
resets the engine too.

``sys_clk`` reset
~~~~~~~~~~~~~~~~~

``sys_clk`` is reset only by the external reset, which also resets both ports.
The engine clears its queue, entries and counters. The switch frees every
slot at the same reset. After the reset both ports count as reset, and the
engine takes their counts after the settle time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - port reset while a frame is being taken, frames wait in the sender or
       the FIFO, and the engine reads the page from the pool
     - the partial frame is abandoned, the FIFO and the sender are cleared,
       and the engine restarts at the first frame not counted. No gap, no
       repeat
   * - port reset of the port not in use
     - its FIFO and sender are cleared, which hold nothing not yet counted.
       Nothing is sent again
   * - a second port reset during the settle time
     - the settle time starts again
   * - a port held in reset, or a link that is not up
     - frames wait in the sender, slots stay held, and playback stops on both
       ports until the port takes frames again
   * - external reset of one port with pages not released
     - restart at the first word of the oldest page not released. Repeat and
       gap possible (see above)
   * - CONTROL bit 1 written with pages in flight
     - the queue is emptied at once. Requests in flight still get their
       results, whose slots are given back without counting. The page being
       read from the pool is finished, and pages already decided are sent and
       released. EXTENTS_DONE does not count the abandoned extents
   * - CONTROL bit 0 cleared
     - no new request and no new page starts. The page being read finishes,
       and pages of an abandoned queue are still dropped
   * - EXTENT_PUSH with four extents queued or an invalid extent
     - ends with an error, nothing queued
   * - extent ended while its later pages are in flight
     - the later pages are dropped uncounted, and the next extent's pages
       that were requested ahead are kept
   * - next page for the other port while pages are not released
     - the page waits
   * - ecc reset with a page of playback in a decoder
     - the page is decoded again and its result comes later. Order is kept by
       the push stage
   * - channel reset during a read of playback
     - the file engine reports kind 3 or reads again. A page of kind 3 is not
       sent and PAGES_UNREADABLE counts it, so the file has a gap
   * - result for an entry that waits for none
     - ignored, and its slot is not given back
   * - page with result bit 7 set (sector 3 and its metadata record past the
       limit)
     - the last page of an extent with the stop bit is not sent and counts in
       PAGES_UNREADABLE, another page is sent whole when its flag reads clear
       and as read when it reads set
   * - ``rsp_error`` on a pool word
     - the word is sent as read, and the switch counts it in SECDED_DOUBLE

Limits
------

A flag that reads set under rule 3 of "Lost metadata record" may itself be a
flipped bit. The page is then sent by a length that may be short, and with
the stop bit the rest of the file is not sent. A file's last page lies inside
an extent when the processor could not find the file's page count and pushed
the last extent with 2,048 pages (Register map, section Host commands). Its
record is then used under rule 3, and a wrong valid-bytes field can send
words past the file's end.

A page whose sector 3 was marked lost by a relocation (result bit 11 with bit
7 clear) carries a record that the relocation copied from a read past the
limit. The engine uses that record as read.

Registers
---------

Offsets are from 0x5000. Counters count from the ``sys_clk`` reset and wrap
modulo 2^32. A write to a read-only register is ignored without an error. An
unlisted offset, an address outside 0x5000 to 0x50FF and one with bits 1:0 set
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
     - bit 0 enabled. Writing bit 1 set abandons the queue. Reads return bit 0
   * - 0x04
     - STATUS
     - 0
     - bit 0 busy (an extent queued or a page in flight), bits 7:4 extents
       queued (0 to 4), bits 15:8 pages in flight (0 to 6)
   * - 0x08
     - EXTENT_SUPERBLOCK
     - 0
     - bits 11:0
   * - 0x0C
     - EXTENT_PAGES
     - 0
     - bits 10:0 first page, bits 27:16 number of pages
   * - 0x10
     - EXTENT_TARGET
     - 0
     - bit 0 port, bits 6:4 VC, bit 8 stop after a page with the last-page
       flag
   * - 0x14
     - EXTENT_PUSH
     - 
     - a write pushes the staging registers, reads return 0
   * - 0x18 to 0x2C
     - PAGES_SENT, WORDS_SENT, SECTORS_LOST, PAGES_UNREADABLE,
       EXTENTS_ENDED_ERASED, EXTENTS_DONE
     - 0
     - counters of Register map, section Playback

WORDS_SENT adds the growth of both senders' counts, except across an external
reset of a port, so a frame sent again after a port reset is counted once.

Implementation
--------------

``rtl/playback`` holds ``playback_engine.v`` and ``playback_sender.v``. The
sender uses ``dcfifo``, ``fifo_reset_side``, ``sync_bit``, ``sync_bus`` and
``sync_pulse`` from ``rtl/common``. The crossing check needs these entries
beyond the ones for ``dcfifo`` pointers: the FIFO's LUT RAM read in
``pN_word_clk`` (``transmit_fifo.rd_data``, a memory entry) and the 16-bit Gray
count (``count_cross``, a bus entry).

.. list-table:: ``make -C rtl/playback synth`` and ``ooc`` seed 1 (Yosys 0.69, nextpnr-ecp5 0.11)
   :header-rows: 1

   * - Unit
     - LUT4 after synthesis
     - TRELLIS_COMB after placement
     - TRELLIS_FF
     - CCU2C
     - TRELLIS_DPR16X4
     - DP16KD
   * - ``playback_engine``
     - 970
     - 1,768
     - 594
     - 208
     - 46
     - 0
   * - ``playback_sender``, each
     - 371
     - 599
     - 554
     - 36
     - 21
     - 1

Engine and two senders place in 2,966 logic cells and 2 EBRs, against the
plan's estimate of 1,600 LUTs and 4 EBRs for playback.

The engine is timed out of context at 133 MHz, and both clocks of the sender
at 167 MHz. The figures are the routed ones, ``--placer static``. The engine's
figures are those of the version with six pages in flight and the rule of
"Lost metadata record". The sender's are from the version before, because the
sender did not change.

.. list-table:: Maximum frequency (MHz)
   :header-rows: 1

   * - Seed
     - engine ``clk``
     - sender ``word_clk``
     - sender ``sys_clk``
   * - 1
     - 147.45
     - 184.20
     - 269.54
   * - 2
     - 144.70
     - 183.49
     - 248.32
   * - 3
     - 150.22
     - 187.90
     - 272.85

The first build missed on every seed (engine 98.8 to 107.7 MHz, sender
``word_clk`` 159.3 to 163.8 MHz). The engine's worst path ran from the oldest
entry's port through the count select, the 16-bit difference and the compare
with the page's words into the release. The sender's ran from the block RAM's
output, whose clock-to-output time is about 4.5 ns, through the queue's
insertion select. The release test is now registered in two stages, and a
plain register follows the RAM. With eight entries the engine first reached
132.5 MHz on seed 3, on a path from the extent queue's head through the LUT
RAM of extent serial numbers and the compare with the ended extent into the
entries' write enables. An extent's serial number equals its queue position
modulo eight, so the head pointer now stands for it and the RAM is gone. The
worst path of seed 2 runs from the release pointer through the oldest entry's
state into the release.

Verification
------------

``make -C tb/playback_smoke smoke`` runs the engine and both senders in
Verilator with stand-ins for the file engine's read side, the switch client
port and the data link's transmit source. The data-link stand-in follows the
source rules (first word three cycles or more after the offer, consecutive
words, a port reset abandons a partial frame) and drains its retry buffer at
two words in five cycles. A reference of the rules above, written in the
bench, gives the expected words of each port and the counters. The bench
checks every word and its VC, the source rules, the slot ownership of every
pool read and return, and the registers.

.. list-table:: ``make -C tb/playback_smoke smoke``
   :header-rows: 1

   * - Part
     - Content
     - Result
   * - rate
     - one extent of 96 full pages, reads answered after 123 us and then by
       two decoders of 115 us per page each (about 70 MB/s)
     - 72.5 MB/s against 40 MB/s
   * - extent rules
     - stop on the last-page flag, erased end, pages of kind 2 and 3, the
       flag ignored without the stop bit, 1 and 251 words, valid bytes 0,
       pages 2,045 to 2,047, both ports, a full queue
     - every word and counter as expected
   * - port resets
     - 25 resets of port 0 of 1 to 200 cycles in mid traffic, 9 of them
       cutting a frame, 19 restarts inside a page
     - no gap, no repeat
   * - external reset
     - port 1 while idle, then an extent on it
     - every word
   * - abandon
     - a 40-page extent abandoned with pages in flight, then a new extent
     - whole pages of the old extent, then every word of the new one
   * - total
     - 
     - 666,688 checks pass

``make -C tb/playback_smoke smoke-bad`` runs the bench three times with a
planted fault and passes only if each run fails: the port reset also drives
the external reset (words sent twice), one pool word has a bit flipped, and
the decoders run at half rate (36.3 MB/s).

The bench does not reset port 1 in mid traffic, does not reset ``sys_clk`` in
mid traffic and does not apply an external reset of a port with pages not
released. The unit test ``hard_reset`` (Read path unit tests) applies that
reset, and found a release made on a stale test right after the count base
was taken afresh, which the two-cycle wait of section Release now covers.

The top-level test ``metadata_lost`` plays a file of eight pages whose sector
3 is past the limit on page 3 and on page 7, the last, with records stored as
1,000 valid bytes for 4,096 and 1,912 for 1,904, as flips in the record would
leave them. The far end must receive page 3 whole and no word of page 7, and
PAGES_UNREADABLE, SECTORS_LOST and EXTENTS_DONE must read 1. Neither the smoke
bench nor the unit test has a page under rule 1 or 2 of "Lost metadata
record".

The smoke bench's 72.5 MB/s comes from reads answered after a fixed time. The
rate in the top level, with recording and scrub beside playback and the reads
that they cause, is given by ``three_flows`` (section Read-ahead and run
record "Three flows at once, run 2").

Hold time is not reported by the out-of-context runs and was not checked.
