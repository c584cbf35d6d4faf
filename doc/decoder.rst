Sector decoders
===============

Design
------

The two sector decoders (``sector_decoders``) correct the pages that the
channels read raw into pool slots. Each decoder has a page side in
``sys_clk``, which reads the closing fields and the codewords of a slot through
the decoder's own switch client port and writes the corrections back, and a
sector pipeline in ``ecc_clk`` of three stages: syndromes, key equation and
search. Each stage works on its own sector, so three sectors of a decoder are
in flight at once. Pool words cross to ``ecc_clk`` in a dual-clock FIFO of
block RAM, and corrections and sector ends come back in a second, smaller
one.

A decoder holds two pages. One has its sectors in the pipeline while the
other is being read, so the pipeline does not drain between pages. At the
correction limit in every sector a decoder finishes a page every 8,884
``ecc_clk`` cycles (t = 24), and the two decoders carry 69.2 MB/s at 75 MHz
against the 56 MB/s of playback and scrub reads (see `Throughput`_).

The correction strength is taken per page from the code-strength field. The
parameter ``T_MAX`` sizes the syndromes, the key equation and the search. The
shipped image uses ``T_MAX = 24``, and ``T_MAX = 32`` builds the later image,
which decodes pages of both strengths with the same structure.

Pages
-----

Requests
~~~~~~~~

``dec_ready`` is high while either decoder has a free page context and is not
still reading an earlier page. A request goes to an idle decoder when one
decoder is idle and the other is not, and otherwise to the decoders in turn.
Results come back in the order in which pages finish, which can differ from
the order of the requests, and each page is answered exactly once.

The decoder reads spare word 30 and then spare word 31 of the slot, and takes
the majorities of "Page, code and flash layout", sections Code-strength field
and Lost-sector field.

.. list-table::
   :header-rows: 1

   * - Code-strength field
     - Page
   * - 0x18
     - decoded with t = 24
   * - 0x20, with ``T_MAX = 32``
     - decoded with t = 32
   * - 0xFF
     - kind 1, erased
   * - 0x20 with ``T_MAX = 24``, any other value, a tie, or word 30 read with
       ``rsp_error``
     - kind 2, unknown strength

A page of kind 1 or 2 is answered after these two reads, and nothing is
written to its slot. Word 31 read with ``rsp_error`` gives the lost-sector
mask 0xF.

Sector reads
~~~~~~~~~~~~

A decoded page is read sector by sector, each as its codeword in pin order.

.. list-table::
   :header-rows: 1

   * - Order
     - Words
   * - 1
     - data words 128s to 128s + 127
   * - 2
     - spare words 28 and 29 (sector 3 only)
   * - 3
     - spare words 7s to 7s + 5 at t = 24, of which bytes 0 and 1 of the last
       word end the codeword, or 7s to 7s + 6 at t = 32

A sector is therefore 134 words (136 for sector 3) at t = 24 and 135 (137) at
t = 32. A word read with ``rsp_error`` makes its sector past the correction
limit. The sector still goes through the pipeline, but it is not searched and
nothing of it is written.

The page side starts a sector only while fewer than three sectors of the
decoder are between their first read and their end marker, so at most
3 x 137 = 411 words wait in the 512-word FIFO and every read response finds
room. At most 15 reads are in flight, one below the depth of the table that
tags them. A request is loaded only into an empty request register, so a
decoder issues at most one request every two ``sys_clk`` cycles. Even at the
guaranteed rate of a client port, one word per 16 ``sys_clk`` cycles
("Page-buffer switch", section Client ports), a sector of 137 words is read in
2,192 ``sys_clk`` cycles, 1,644 ``ecc_clk`` cycles, which is less than the
2,213 cycles of its search.

Corrections
~~~~~~~~~~~

The page side applies one correction at a time as a read-modify-write of the
64-bit pool word, in the order in which the corrections arrive. A correction
flips up to four bits of one nibble. The read that starts it sees every
earlier write of the port, because a port keeps request order. When that read
returns ``rsp_error`` the word is left alone and the sector is reported past
the limit. Data words and spare words 28 and 29 are the only words ever
written. Parity words are never corrected.

A sector's end marker is taken only after every correction before it has been
written. A page is finished once all four sectors have ended and at least 22
``sys_clk`` cycles have passed since the client port took the page side's last
write, because the switch performs a write up to 21 cycles after taking it
("Page-buffer switch", section Where requests meet). A finished page is held
on ``res_*`` until ``res_ready``.

Page result
~~~~~~~~~~~

``res_status`` is the page result of "Units and interfaces". The fields that
the units chapter leaves open are defined here.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits 7:4
     - Bits 11:8
     - Bit 12
     - Bits 31:16
   * - 0
     - sectors past the limit, whose search failed or which had a word or a
       correction read come back with ``rsp_error``
     - lost-sector mask by majority, a tie lost
     - 1 for t = 32
     - bits corrected and their largest count in one sector
   * - 1
     - 0
     - lost-sector mask by majority (0xF for an erased field)
     - 0
     - 0
   * - 2
     - 0xF
     - lost-sector mask by majority
     - 0
     - 0

Bits 15:13 and 3:2 are zero. The bits corrected in a sector are the roots of
its search, parity bits included, which is how ``rm_bch_decode`` counts them.
A sector past the limit counts zero bits.

Syndromes
---------

The syndrome stage takes one byte per ``ecc_clk`` cycle, first byte first and
bit 7 as the highest coefficient. For each odd j from 1 to 2 ``T_MAX`` - 1 it
keeps the remainder r_j(x) = r(x) mod m_j(x), where m_j(x) is the minimal
polynomial of alpha^j (degree 14 for every such j), and takes a byte as::

    r_j <- r_j x^8 + byte(x) mod m_j(x)

A new remainder bit is the XOR of a few remainder bits and at most one byte
bit, which takes less logic than accumulating S_j = r(alpha^j) directly,
where every byte bit enters through its own power of alpha. The key equation
stage evaluates S_j = r_j(alpha^j) and forms the even syndromes as
S_2j = S_j^2. A sector takes its byte count plus three cycles, and the stage
then waits until the key equation has read its remainders.

Key equation
------------

The key equation is the binary form of the inversion-less Berlekamp-Massey
algorithm, t steps for t errors::

    lambda = 1, b = 1, gamma = 1, L = 0, delta = S_1

    for r = 0 to t - 1:
        lambda' = gamma lambda + delta x b
        if delta != 0 and L <= r:
            b' = x lambda, L' = 2r + 1 - L, gamma' = delta
        else:
            b' = x^2 b
        delta' = sum over i of lambda'_i S_(2r + 3 - i)

It uses S_1 to S_2t-1 only. The locator is a nonzero multiple of the one that
the model's full 2t-step algorithm finds, and L is the model's degree, for any
number of errors, because every second discrepancy of the full algorithm is
zero for a binary code. The smoke bench compares the outcome with the model
for sectors with up to four errors past the limit.

One step is one pass over the coefficients 0 to t. Three pipelined GF(2^14)
multipliers (``gf14_multiplier``, two register stages) form gamma lambda_i and
delta b_i-1, and the third multiplies each new lambda'_i by its syndrome into
the next discrepancy, so a step takes t + 9 cycles. lambda, b and the
syndromes sit in distributed RAM. L never falls, so the stage stops when L
passes t and the sector is past the limit. When all odd syndromes are zero
the stage gives L = 0 at once.

Before the steps, S_j = r_j(alpha^j) is computed by Horner's rule on the third
multiplier. Three remainders rotate so that each has one multiply in flight
every three cycles, which is the multiplier's latency from operand back to
operand. A group of three syndromes takes 45 cycles: three to load the
remainders, 39 for thirteen multiplies of each, and three to store the
results. Only the syndromes up to S_2t-1 of the page's own t are evaluated.

Search
------

The search evaluates the locator at alpha^(-p) for p = 0 to n - 1, four
positions per cycle, where n is the codeword length in bits.

.. list-table::
   :header-rows: 1

   * - Codeword
     - n, t = 24
     - n, t = 32
   * - sectors 0 to 2
     - 8,528
     - 8,640
   * - sector 3
     - 8,656
     - 8,768

Position p holds the coefficient of x^p, so the search meets the parity
first and bit 7 of sector byte 0 last. Term k is kept as
lambda_k alpha^(-kp) and moves by alpha^(-4k) each cycle. Position p + v
(v = 0 to 3) is a root when the sum of the terms times alpha^(-kv) equals
lambda_0. The four positions of a cycle are four bits of one nibble, codeword
nibble n / 4 - 1 - q for cycle q, so every cycle with a root makes one entry
of a nibble and a four-bit mask.

The search stops early when the roots found reach L. When the roots in range
number exactly L, each entry in the message becomes a correction and each
entry in the parity is only counted. Otherwise the sector is past the limit
and nothing is sent. The sector ends with a marker that carries this outcome
and the count of parity bits found. No search is run when L is 0, when L is
above t, or when a word of the sector was read with ``rsp_error``.

Throughput
----------

The search is the slowest stage, so a decoder's rate is set by its cycles per
sector. These are the counts of the RTL at the correction limit, with an
error in the first bit of each sector so that the search runs to its last
position, and every root in a nibble of its own.

.. list-table::
   :header-rows: 1

   * - Stage, per sector
     - t = 24 (``T_MAX = 24``)
     - t = 32 (``T_MAX = 32``)
   * - syndromes: bytes + 3, then the remainder read
     - 1,069 (1,085)
     - 1,083 (1,099)
   * - key equation: 8 (11) evaluation groups of 45, t - 1 squares, t steps of
       t + 9, and 2 more
     - 1,177
     - 1,840
   * - search: load T_MAX + 1, n / 4, 2 per root nibble, and 8 more
     - 2,213 (2,245)
     - 2,265 (2,297)

Figures in parentheses are for sector 3. A page takes
3 x 2,213 + 2,245 = 8,884 cycles at t = 24, which is 8,442 pages/s or
34.6 MB/s of page data per decoder at 75 MHz, and 69.2 MB/s for the two. At
t = 32 a page takes 9,092 cycles, 33.8 MB/s per decoder. The key equation stays
below the search with 1,036 cycles to spare at t = 24 and 425 at t = 32. With
``T_MAX = 32`` a page at t = 24 takes 32 cycles more than with ``T_MAX = 24``,
because the search loads 33 coefficients per sector.

The smoke bench (`Verification`_) measured the same rates with 64 pages in a
row. The two decoders took 4,442 ``ecc_clk`` cycles per page at t = 24, which
is 16,884 pages/s or 69.2 MB/s. Built with ``T_MAX = 32`` they took 4,457
cycles (68.9 MB/s) at t = 24 and 4,545 cycles (67.6 MB/s) at t = 32. A page
with fewer errors is quicker, because a sector without errors skips the search
and a search ends at its last root.

Ports
-----

All ports follow "Units and interfaces", sections Switch client port, Decoder
requests and Register bus. The two client ports are packed with decoder 0 in
the low field.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``sys_clk``, ``sys_rst``
     - in
     - 1
     - page side, switch and dispatcher
   * - ``ecc_clk``, ``ecc_rst``
     - in
     - 1
     - pipelines and registers, ``ecc_rst`` synchronous to ``ecc_clk``
   * - ``dec_valid``, ``dec_slot``
     - in
     - 1, 6
     - decode the page in the slot
   * - ``dec_ready``
     - out
     - 1
     - request taken
   * - ``res_valid``, ``res_slot``, ``res_status``
     - out
     - 1, 6, 32
     - a finished page and its result
   * - ``res_ready``
     - in
     - 1
     - result taken
   * - ``req_valid``, ``req_write``, ``req_spare``
     - out
     - 2
     - client port requests
   * - ``req_ready``
     - in
     - 2
     - request taken
   * - ``req_slot``, ``req_word``, ``req_wdata``
     - out
     - 2 x 6, 2 x 9, 2 x 64
     - slot, word and write data
   * - ``rsp_valid``, ``rsp_error``
     - in
     - 2
     - read data valid, uncorrectable pool word
   * - ``rsp_data``
     - in
     - 2 x 64
     - read data
   * - ``reg_valid``, ``reg_request``
     - in
     - 1, 49
     - register access {write, address[15:0], data[31:0]}, held until
       ``reg_ready``
   * - ``reg_ready``, ``reg_response``
     - out
     - 1, 33
     - answer for one cycle, {error, read data}

``dec_ready`` and ``res_valid`` are low while ``sys_rst`` is high, and
``reg_ready`` is low while ``ecc_rst`` is high. ``reg_ready`` is high for one
cycle, one cycle after ``reg_valid`` rises.

Registers
---------

The decoders answer every address from 0x4000 to 0x40FF in ``ecc_clk``. An
address other than the eight below ends with an error, and a write to a read
only register is ignored without one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 0x00
     - STATUS
     - bit d set while decoder d holds a page (taken and not yet handed over),
       bits 15:8 ``T_MAX``
   * - 0x04
     - PAGES
     - results of kind 0
   * - 0x08
     - SECTORS
     - four for each result of kind 0
   * - 0x0C
     - BITS_CORRECTED
     - sum of bits 23:16 of the results of kind 0
   * - 0x10
     - SECTORS_UNCORRECTABLE
     - sum of the bits set in bits 7:4 of the results of kind 0
   * - 0x14
     - PAGES_ERASED
     - results of kind 1
   * - 0x18
     - PAGES_UNKNOWN
     - results of kind 2
   * - 0x1C
     - PEAK_SECTOR
     - largest bits 31:24 of a result of kind 0, cleared by a write

A result is counted when it is handed over on ``res_*``. Its record crosses to
``ecc_clk`` in a FIFO and reaches the counters about ten ``ecc_clk`` cycles
later. The counters are cleared by ``ecc_rst``, and a record that meets the
FIFO in reset is dropped, so a page handed over while the ecc domain is in
reset, or in the few cycles after it, is not counted.

Resets
------

The two domains are joined by the FIFOs, which are reset as a whole, and by
one more reset handshake (``fifo_reset_side``) per decoder. A reset of either
domain holds that handshake on both sides until both are out of reset. On the
ecc side the hold resets the three stages, so no sector outlives its pool
words. On the sys side it restarts the pages.

Reset of the ecc domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the hold reaches the page side, every page whose four sectors have not
all ended goes back to its header reads. The page side stops issuing reads,
drops the responses of those in flight and the sector ends that arrive
meanwhile, and still writes the corrections that it takes before the FIFO is
cleared. It starts reading again
once the hold has ended, every read has returned, the correction under way is
written and the pool-word FIFO takes words. The pages are then decoded again
from their first sector.

This keeps design review DR-07 closed for the decoders. A correction is sent
only when its sector's search has ended with as many roots as the locator's
degree, so every correction in the FIFO belongs to a finished search of the
data that is in the slot. The FIFO is cleared as a whole by the reset, so no
entry of an earlier lap can be read. A correction that the page side took
before the reset is written before the slot is read again, and the new decode
sees a word nearer to the same codeword, finds only the errors that are left
and corrects them. Each sector keeps the data bits it has written across the
restart, and its count is those bits plus the parity bits that its last
search found, so the result is the same as without the reset.

``dec_ready`` falls at most four ``sys_clk`` cycles after the first
``ecc_clk`` edge at which ``ecc_rst`` is high, the delay of the handshake's
synchronizer and one register. It stays low until the handshake has ended
after the reset. A page taken in those first cycles is restarted like any
other. A page that is already finished keeps its result.

Reset of the sys domain
~~~~~~~~~~~~~~~~~~~~~~~

``sys_rst`` drops every page in the decoders without a result and flushes the
pipelines through the handshake. Corrections taken before the reset may
already be in the slot. Because they come from finished searches, a page that
is requested again decodes to the same data, but its counts then cover only
the bits still wrong.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Mechanism
   * - pool words (``decoder[d].unit.words``)
     - ``sys_clk``, ``ecc_clk``
     - ``dcfifo``, 512 x 69 bits in two EBRs
   * - corrections and sector ends (``decoder[d].unit.fixes``)
     - ``ecc_clk``, ``sys_clk``
     - ``dcfifo``, 32 x 22 bits in distributed RAM
   * - result records (``counts``)
     - ``sys_clk``, ``ecc_clk``
     - ``dcfifo``, 16 x 19 bits in distributed RAM
   * - reset handshake (``decoder[d].unit.sys_link``, ``ecc_link``)
     - both ways
     - ``fifo_reset_side`` pair, one synchronizer per flag
   * - busy flags (``busy_0_cross``, ``busy_1_cross``)
     - ``sys_clk``, ``ecc_clk``
     - ``sync_bit`` on a register

Their bound is the 10 ns of "Clock crossings" for ``sys_clk`` and ``ecc_clk``.
No multicycle or false path is used inside a clock.

Differences from the model
--------------------------

The decoders follow ``rm_page_decode`` and ``rm_bch_decode``. They read the
same strength and lost-sector majorities, find the same sectors past the
limit, and for a decoded sector make the same corrections, miscorrections
included, with the same count. They differ in these points:

* a page whose strength field reads 0x20 is decoded by the model with t = 32,
  but is of kind 2 for ``T_MAX = 24``,
* the model corrects the parity bytes of its page, and the decoders leave the
  parity words as read,
* ``rsp_error`` has no counterpart in the model.

The failure mask of 0xF that the model returns for an unknown strength is
repeated in bits 7:4 of a kind 2 result, and the lost-sector mask is reported
for every kind, as the model reads it for every page.

Resources
---------

The requirements estimate 9,400 LUTs and 8 EBRs for both decoders. The
figures below are for ``T_MAX = 24``. The synthesis that is placed out of
context (``make -C rtl/ecc synth``, Yosys 0.69 ``synth_ecp5``, flattened) gives
these totals.

.. list-table::
   :header-rows: 1

   * - Design
     - LUT4
     - PFUMX
     - CCU2C
     - FF
     - DPR16X4
     - EBR
     - TRELLIS_COMB in nextpnr
   * - one decoder (``sector_decoder``)
     - 5,563
     - 576
     - 163
     - 2,322
     - 54
     - 2
     - 6,405
   * - both decoders (``sector_decoders``)
     - 11,357
     - 1,173
     - 430
     - 5,009
     - 113
     - 4
     - 13,313

The TRELLIS_COMB figures are from ``nextpnr-ecp5 --out-of-context
--pack-only`` on the same netlists. The pair is 21% above the LUT estimate and
uses half of the EBRs, because corrections are written back by
read-modify-write and no sector is buffered.
``make -C rtl/ecc parts`` keeps the hierarchy, which costs about 600 LUT4 of
optimization across modules and shows the share of each part.

.. list-table::
   :header-rows: 1

   * - Part, per decoder
     - LUT4
     - FF
     - DPR16X4
     - EBR
   * - syndromes
     - 991
     - 371
     -
     -
   * - key equation with its three multipliers (191 LUT4 each)
     - 1,025
     - 459
     - 32
     -
   * - search
     - 2,892
     - 651
     - 8
     -
   * - page side
     - 745
     - 638
     - 2
     -
   * - FIFOs and reset handshake
     - 200
     - 197
     - 12
     - 2
   * - one decoder
     - 5,853
     - 2,316
     - 54
     - 2
   * - dispatcher, results, registers and record FIFO, once
     - 361
     - 372
     - 5
     -

The search is half of a decoder. In every cycle it multiplies 72 terms by
constants, forms four sums of 25 field elements, and steps its 24 terms by
their own constants.

The pair built with ``T_MAX = 32`` for the later image (``make -C rtl/ecc
ooc-t32``) takes 14,311 LUT4, 5,567 FF, 145 DPR16X4 and 4 EBRs, 2,865 LUT4
more than with ``T_MAX = 24``, and 16,333 TRELLIS_COMB in nextpnr.

Out-of-context timing
---------------------

``make -C rtl/ecc ooc`` places and routes one decoder (``sector_decoder``) and
the pair (``sector_decoders``) alone with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static`` on seeds 1, 2 and 3
side by side, with ``ecc_clk`` at 100 MHz and ``sys_clk`` at 133.3 MHz, a
third above their clocks. Every run met both clocks.

.. list-table::
   :header-rows: 1

   * - Design
     - Seed
     - ``ecc_clk`` (MHz)
     - ``sys_clk`` (MHz)
   * - one decoder
     - 1
     - 131.4
     - 167.0
   * - one decoder
     - 2
     - 131.3
     - 165.1
   * - one decoder
     - 3
     - 135.7
     - 178.9
   * - both decoders
     - 1
     - 134.0
     - 161.3
   * - both decoders
     - 2
     - 131.0
     - 165.0
   * - both decoders
     - 3
     - 138.1
     - 164.0

The pair with ``T_MAX = 32`` met both clocks on the same three seeds:
``ecc_clk`` 133.9, 132.0 and 130.0 MHz, ``sys_clk`` 150.9, 141.6 and
156.4 MHz.

The worst ``ecc_clk`` paths run from the key equation's step, index and group
registers through the syndrome slot and remainder selection (7.2 to 7.6 ns).
The worst ``sys_clk`` paths start at the response tags, the write age and the
header votes and end in the page contexts (5.6 to 6.2 ns). The worst path
between the two clocks that nextpnr reported in any run was 1.37 ns, a FIFO
pointer into its synchronizer, against the bound of 10 ns. These runs do not
replace the crossing check on the full design.

Timing closure
~~~~~~~~~~~~~~

The first runs of the design missed ``sys_clk`` at 73 to 77 MHz. The part
select ``applied[p][6 * s +: 6]`` of the page side had been mapped to a
MULT18X18D (3.1 ns of logic alone), and the FIFO holds and ``req_ready`` ran
through the whole page state. The counts moved to arrays indexed by page and
sector, the responses, the hold and the correction entries were registered,
and a request is loaded only into an empty register. The next runs reached
160 MHz for one decoder but 126 to 135 MHz for the pair, where the raw hold
still reached the dispatcher through ``dec_ready``, and the key equation's
syndrome read fed its zero test directly (112 MHz for ``ecc_clk``). With the
hold taken from a register and the zero test moved behind the read register,
every run met both clocks.

.. list-table::
   :header-rows: 1

   * - Runs
     - ``sys_clk``, one decoder (MHz)
     - ``sys_clk``, pair (MHz)
     - ``ecc_clk``, pair (MHz)
   * - first (seeds 1 and 3 of one decoder, 1 and 2 of the pair, because the
       other two runs were lost to a race in the Makefile, since fixed)
     - 76.5
     - 73.0 to 73.5
     - 125.2 to 131.6
   * - page side registered
     - 160.4 to 162.5
     - 126.2 to 134.6
     - 112.0 to 123.9
   * - hold registered, zero test moved (the RTL described here)
     - 165.1 to 178.9
     - 161.3 to 165.0
     - 131.0 to 138.1

In the whole device (place-and-route run 7) the decoders were placed among
the other units, and the page side's count of written corrections missed
``sys_clk`` at 10.9 ns, of which 9.8 ns was routing: some of the page side's
cells lay 40 rows from the rest. The count read one of eight sector counters,
added the bits of the correction and wrote the sum back in the cycle of the
write. The count is now added one cycle after the write, in a counter of its
own for each sector, selected by a one-hot register loaded with the
correction. The page status reads the counters no earlier than three cycles
after the last write (the sector end is taken from the FIFO only when the
fixer is idle, then the page completes and the totals are formed), so the
later addition is always in. The floorplan holds each decoder's page side and
its sector pipeline in regions of their own (see "Floorplan"). The unit test
passed 10 of 10 after the change, and ``make decoder-benches`` passed. The
out-of-context runs above and the part figures of `Resources`_ were made
before this change and were not repeated.

Verification
------------

``make -C tb/dec_smoke smoke`` is the bring-up bench. Verilator runs the unit
against a stand-in of the two client ports and against the C++ model. Every
page is built with ``rm_page_build``, damaged, loaded with
``rm_pool_from_page`` and, when its result comes, compared with
``rm_page_decode`` on the raw page. All 32 bits of the result are compared,
and every word of the slot, the data and metadata as the model corrects them
and the parity, pad and closing words as read. The stand-in
takes requests at random, performs them in request order 5 to 18 cycles later
and answers reads 8 cycles after that. It fails the run on an access to a
slot that is not under decode, a write to a spare word other than 28 and 29, a
result that arrives before the slot's last write is performed, and
``dec_ready``, ``res_valid`` or ``reg_ready`` high during the reset of their
domain.

.. list-table::
   :header-rows: 1

   * - Part
     - Pages and checks
   * - decode
     - 48 pages with 0 to 24 errors per sector, a fifth of the sectors with
       25 to 28, random lost masks, flips in pads and in up to two copies of
       the closing fields
   * - special
     - erased pages, with and without flips, a strength tie, 0x19, 0x20, a
       lost-sector tie, ``rsp_error`` on a data word, a parity word, the
       metadata, word 30 and word 31, and errors in the last parity bit and in
       the first bit
   * - registers
     - every counter against the bench's totals, PEAK_SECTOR cleared, a write
       to PAGES ignored, errors for 0x4020 and 0x4002
   * - ecc_reset
     - 24 pages at the limit under eight resets of the ecc domain, 2 to 120
       ``sys_clk`` cycles long, every count exact, then a register read in the
       first cycle after a reset and pages offered from the first cycle
   * - sys_reset
     - a reset of the sys domain under six pages at the limit, the pages
       given again and their data exact
   * - throughput
     - 64 pages with t errors in every sector, one in the first bit, rate
       between the 8th and the 56th result against 56 MB/s

``make -C tb/dec_smoke smoke-bad`` runs the bench twice with a planted fault in
its own expectation, one bit too many counted, and one data word left as read
that the model corrects. Both runs must fail. ``make -C tb/dec_smoke
smoke-t32`` runs the bench with ``T_MAX = 32``, adding 24 pages at t = 32 and
the throughput at t = 32.

``make -C rtl/ecc gen-check`` regenerates the constants and compares them with
the committed ones, and runs ``gen_bch_decoder.py check``, which tests every
matrix against multiplication by logarithms and decodes a codeword and a
one-error word through the remainder tables. ``make -C rtl/ecc gen-check-bad``
changes one digit of a table, which the check must refuse. ``make -C rtl/ecc
lint`` runs ``verilator --lint-only -Wall`` at both values of ``T_MAX``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``smoke``
     - 349 passed, 0 failed
   * - ``smoke-t32``
     - 528 passed, 0 failed
   * - ``smoke-bad``
     - both plants failed the bench
   * - ``gen-check``, ``gen-check-bad``
     - 220 passed, 0 failed, and the damaged table refused
   * - ``lint``
     - no warning at ``T_MAX`` 24 and 32

The unit test of the decoders (``make -C tb/unit/decoder test``), which is
written from the specification and not from the RTL, passed all ten of its
tests on this RTL.

Not run: the crossing check of "Clock crossings" on a netlist with the
decoders, and a gate-level simulation.

Known issues
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - 21% above the LUT estimate (11,357 LUT4 against 9,400)
     - the four-position sums of the search are half of each decoder, see
       `Resources`_
   * - ``dec_ready`` during ``ecc_rst``
     - it falls up to four ``sys_clk`` cycles after the reset begins, the
       synchronizer delay, and a page taken then is restarted
   * - counters and ecc resets
     - results handed over while the ecc domain is in reset are not counted
   * - a correction read with ``rsp_error``
     - leaves that word alone, but corrections of the same sector already
       written stay written while the sector is reported past the limit
   * - miscorrected sectors
     - agreement with the model rests on the locator being the same. A sector
       that the model miscorrects is too rare to meet in the bench, and none
       was counted
   * - client port stand-in
     - the bench takes 85% of requests at random and keeps request order, but
       does not model the bank schedule of the switch
