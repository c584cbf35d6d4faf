Link lanes
==========

Each port has one ``lane_port``. It turns the 32-bit words of the data link
into four 8b/10b lanes at 500 Mb/s with a forwarded clock, and turns the four
received lanes back into words. The transmit side and the data-link side run
in ``pN_word_clk`` (125 MHz). The receive side runs in ``pN_rx_clk``
(125 MHz), which is divided from the far end's forwarded clock, up to the lane
FIFO. Symbol formats, ALIGN and the training rules are those of the link
specification (Link layer, Lanes).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rx_clk_pin``
     - in
     - 1
     - forwarded clock from the far end, 250 MHz, on a PCLK pin
   * - ``rx_lane_pin``
     - in
     - 4
     - received lanes
   * - ``tx_clk_pin``
     - out
     - 1
     - forwarded clock to the far end
   * - ``tx_lane_pin``
     - out
     - 4
     - transmitted lanes
   * - ``tx_eclk``
     - in
     - 1
     - 250 MHz from the port's PLL (CLKOP)
   * - ``word_clk``
     - out
     - 1
     - ``pN_word_clk``, ``tx_eclk`` divided by two
   * - ``word_rst``
     - in
     - 1
     - port reset of the word domain, synchronous to ``word_clk``
   * - ``word_hard_rst``
     - in
     - 1
     - external reset of the word domain, synchronous to ``word_clk``,
       with ``word_rst`` asserted for at least as long
   * - ``rx_valid`` to ``tx_k``
     - 
     -
     - data-link side, exactly as in Units and interfaces, Lane layer to
       data link
   * - ``retrain``
     - in
     - 1
     - one-cycle request to retrain the receive lanes
   * - ``clock_present``
     - out
     - 1
     - forwarded clock present
   * - ``lanes_deskewed``
     - out
     - 1
     - the deskew has been confirmed on the end of an ALIGN run
   * - ``lane_trained``
     - out
     - 4
     - per-lane trained flags
   * - ``train_state``
     - out
     - 3
     - training state (table below)
   * - ``lane_taps``
     - out
     - 28
     - DELAYF tap of each lane, lane 0 in bits 6:0
   * - ``code_errors``
     - out
     - 4 x 16
     - code violations and disparity errors per lane since configuration,
       wrapping, lane 0 in bits 15:0
   * - ``retrains``
     - out
     - 8
     - receive trainings lost since the last ``word_rst``, wrapping

Every status output is in ``word_clk``. ``lane_taps``, ``lane_trained`` and
``train_state`` cross as a quasi-static bus, so a read taken while the lanes
are training can mix two taps. ``code_errors`` counts in the receive clock in
Gray code and is converted after its synchronizer, so it is always a value
that the counter held.

Clocks
------

``tx_eclk`` drives the ODDRX2F cells through an ECLKSYNCB, and a CLKDIVF
divides it by two to make ``word_clk``. The forwarded clock leaves through a
fifth ODDRX2F on the same edge clock, loaded with the pattern 1, 0, 1, 0 (D0
to D3), so that it toggles on every bit boundary of the lanes and runs at
250 MHz. A DELAYG in USER_DEFINED mode with DEL_VALUE 40 then holds it back by
about 1 ns, a quarter of its period, which puts its edges in the middle of the
2 ns bits. The 1 ns figure assumes a tap of 25 ps. The port's bank has only
two edge clocks, one for transmit and one for receive, so a phase-shifted PLL
output cannot reach the pad on an edge clock of its own. The exact phase is
not critical, because the receiver trains every lane over its DELAYF taps.

The received clock drives the IDDRX2F cells through an ECLKSYNCB, and a
CLKDIVF makes ``pN_rx_clk``. Each divider and its gearing cells are reset
only by the start-up sequence below.

Start-up sequence
-----------------

A gearing cell takes its word on the divided clock and shifts it on the edge
clock, so the CLKDIVF and the gearing cells of one edge clock must leave
reset together. Each port runs the start-up sequence of Lattice's technical
note "ECP5 and ECP5-5G High-Speed I/O Interface" on both of its edge clocks.
The ECLKSYNCB is stopped, the CLKDIVF and the ODDRX2F or IDDRX2F cells are
reset and released while the edge clock is stopped, and the edge clock is
then let go. The divided clock rises on the first edge-clock edge after the
stop ends. The note was not consulted for this design, so neither the order
nor any minimum step length has been checked against it. Each step lasts
four cycles of the clock that runs the sequence.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - ECLKSYNCB STOP
     - CLKDIVF and gearing RST
   * - stop
     - 4
     - high
     - low
   * - reset
     - 4
     - high
     - high
   * - release
     - 4
     - high
     - low
   * - run
     - 4
     - low
     - low

The transmit sequence runs on ``tx_eclk``, the PLL output ahead of the
ECLKSYNCB, because ``word_clk`` stops while it runs. Its steps are 16 ns
long. It starts once after configuration and again at each release of
``word_hard_rst``, which the reset generator holds while the port's PLL is
out of lock. The transmit lanes are held in their hard reset, sending a
constant 0, until the sequence that follows the last ``word_hard_rst`` has
been seen done in ``word_clk``. A far end that had aligned its symbols to
commas sent before the sequence would otherwise be off by the bits that the
stop removes, and the link partner model of the port bench, which aligns
once and keeps that grid until it retrains, never came up in that case.

The receive sequence runs on ``word_clk``, in steps of 32 ns, once the
forwarded clock has run for 64 word-clock cycles after configuration or
after a loss. The receive domain is in reset throughout. The sequence stops
``pN_rx_clk`` for about 12 word-clock cycles, which restarts the presence
count of 1,024 cycles, so ``clock_present`` rises about 9 us after the clock
returns.

Transmit
--------

A word slot comes twice in every five word-clock cycles, which gives the
50 Mword/s of the link. In a slot ``tx_ready`` is raised if ``tx_valid`` is
high, and otherwise the lanes send ALIGN. After 256 words without an ALIGN
the next slot sends ALIGN and leaves ``tx_ready`` low. Each lane codes the
taken byte for both starting disparities in the slot cycle and picks one by
its running disparity in the next cycle. The running disparity is negative
after ``word_hard_rst``.

The 10-to-4 gearbox of each lane loads a symbol in two cycles of every five
and sends four bits every cycle, first bit on D0, so it needs no fill
counter.

.. list-table::
   :header-rows: 1

   * - Phase
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Cycle use
     - code
     - load, slot
     - code
     - load
     - slot
   * - Bits held before the load
     - 4
     - 0
     - 6
     - 2
     - 8

The phase counter is never reset. A port reset (``word_rst`` alone) holds
``tx_ready`` low and leaves the encoders and gearboxes running, so the far end
receives correctly coded ALIGN through the reset and counts no code violation.
Only ``word_hard_rst`` sets the running disparity to negative. While it is
held, and until the transmit start-up sequence after it is done, the lanes
send a constant 0. The far end counts code violations and retrains, which
costs little after an external reset because the near end's own receive
lanes train from LOAD at the same time. The first symbol after the sequence
is K28.5 of negative disparity.

Receive
-------

Each lane passes through its DELAYF (USER_DEFINED mode, 25 ps a tap) into its
IDDRX2F, which gives four bits a cycle, Q0 earliest. The 4-to-10 gearbox
keeps up to nine unused bits and gives a symbol whenever it holds ten. Every
cycle the last 13 bits are searched for K28.5 of either disparity. The search
is registered, and the gearbox takes the bits a cycle later together with its
result. While alignment is enabled a comma found off the current symbol grid moves the grid
to it. While alignment is disabled such a comma marks the next symbol as a
violation, so a lane that slips is counted and retrained rather than
realigned silently.

The decoder follows IEEE 802.3, clause 36. It reports a violation for a
6b or 4b code that is not in the table, a D.x.A7 or D.x.P7 used where the
other is required, K28.7 with the primary code, and a sub-block whose
disparity does not fit the running disparity. The running disparity is taken
from the first K28.5 after alignment, so either starting disparity is
accepted.

decode_8b10b takes the symbol on ``code[9:0]``, bit a in ``code[9]`` and bit
j in ``code[0]``. With ``rd_known`` low no sub-block disparity error is
reported, and the choice of D.x.A7 is still checked against ``rd_in``.

Training and retraining
-----------------------

One state machine trains the four lanes together, each lane with its own
DELAYF and its own result.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Action
   * - LOAD
     - 0
     - LOADN low for five cycles, every tap to 0
   * - SETTLE
     - 1
     - 16 cycles with alignment enabled
   * - SEEK
     - 2
     - wait for K28.5 on every lane, at most 1,024 cycles
   * - COUNT
     - 3
     - count violations over ``TAP_SYMBOLS`` symbols (1,024), alignment off
   * - STEP
     - 4
     - record the tap, one MOVE pulse up, back to SETTLE until tap 127
   * - CENTRE
     - 5
     - back to tap 0, then MOVE each lane to the centre of its widest run
   * - ALIGN
     - 6
     - realign on K28.5, at most 2,048 cycles
   * - RUN
     - 7
     - trained

A tap is good for a lane if the lane found K28.5 and counted no violation.
The centre of a run from tap s to tap e is e - (e - s + 1) / 2, rounded down.
A lane with no good tap, or no K28.5 in ALIGN, sends the machine back to
LOAD. A full sweep takes about 128 x 2,600 cycles of ``pN_rx_clk``, which is
2.7 ms with an idle far end. In the ``smoke`` run both ports were up 2.66 ms
after reset.

In RUN the lanes are retrained when the deskew finds a lane that has slipped
(section Deskew), when 16 violations are counted in the last 256 words, and
when a lane queue overflows. The ``retrain`` input and a lost
forwarded clock hold the receive domain in reset, which also starts again
from LOAD.

Deskew
------

Each lane writes its symbols into its own 16-symbol queue. The queues are
read together, one word a cycle at most. A lane is before, inside or after an
ALIGN run, judged from its head and the last symbol it gave up. Lanes before
the run are read alone until every lane has reached it, then lanes inside the
run are read alone until every lane has left it. The lanes are then level,
each with the first symbol after a run (a run end) at its head. The reference
is a run end because an idle link sends nothing but ALIGN, and any offset fits
a run of ALIGN alone.

Every queue is flushed when training ends and whenever one of them
overflows, and each lane counts the symbols that it has given up since the
flush. At a run end the lanes wait two cycles, so that the registered compare
of these counts is current. One of three steps then follows.

* If a lane has given up more than 7 symbols beyond another, the lanes that
  are behind stand on an earlier run end. They are read alone to their next
  run end while the others wait.
* Otherwise, if every lane has given up at least 15 symbols since its
  previous run end, or since the flush, the deskew is confirmed
  (``lanes_deskewed``) and the word is passed.
* Otherwise the word is read in all lanes and dropped, and the next run end
  is tried.

Once the deskew is confirmed the four queues are only read together.

The two limits come from the skew. The lanes start counting together and
deliver symbols at the same rate, so for one symbol of the stream the counts
of two lanes differ by the skew between them in whole symbols, rounded up.
The link specification allows 6 symbols (120 ns) of skew. The DELAYF taps add
at most 3.2 ns, and a symbol is written on the first receive-clock edge after
its last bit, which can be up to 8 ns later in one lane than in another. The
skew at the queues therefore stays below 7 symbols (140 ns) with about 9 ns
left for jitter, and lanes on the same run end differ by at most 7 in their
counts.

Lanes on different run ends are never confirmed. The later of two run ends
that are less than 15 symbols apart has the other among the 14 symbols before
it, so the rule refuses it. Two run ends that are 15 or more symbols apart
give counts that differ by the distance less the skew, at least 15 - 7 = 8,
so one of the lanes is marked behind. The first symbol after a flush counts
as a possible run end, because the symbol before it was not seen. A lane
marked behind always stands on an earlier run end than some
other lane, because lanes on one run end differ by at most 7 and a lane on a
later run end has given up more symbols. Reading it on to its next run end
never takes it past the lanes that wait, so the lanes meet on one run end
after a few steps. An overflow on the way flushes the queues and starts the
deskew again.

The far end must therefore leave 15 word periods between some run ends while
this end deskews. A data link that is not up sends only INIT and ALIGN, with
INIT every 64 cycles (25.6 word periods, Data link transmitter, section
Initialization), so its run ends are about 25 words apart. The
link partner model sends INIT every 16 word periods, which also suffices.
Under traffic a run end qualifies when no other ALIGN run has ended in the 14
words before it, which is frequent when ALIGN words are sparse.

A lane that has slipped by whole symbols shows at the ends of ALIGN runs.
Each word read together is data (no K28.5), all ALIGN, or mixed. A slipped
lane lacks K28.5 at one end of every run in a mixed word where another lane
has it (missing), and has K28.5 at the other end in a mixed word where
another lane lacks it (extra), so no run starts or ends cleanly. Each lane is
marked missing or extra at every mixed word that is not between two ALIGN
words, and the marks are cleared when a data word is followed by an ALIGN
word or an ALIGN word by a data word. The lanes are retrained when one lane
carries both marks. This is how the deskew reads the link specification's
ALIGN word with its K28.5 in different words. The slip is found at the end of
the first ALIGN run after it, however long the run is. The words received
before then reach the data link with the slipped lane's bytes out of place, and the frame
CRC rejects them.

A single bit error never gives a lane both marks. Of the 20 single-bit errors
of K28.5 (ten bit positions at two disparities), 10 decode as a code violation
and 10 as another valid symbol (K28.7, K28.4 or a data byte). Either way one
mixed word results. Inside a run it is ignored, and at either end of a run
it marks that lane missing and the others extra. The word is dropped like
every word with K28.5. Each
of the 10 valid results leaves the receiver's running disparity wrong, so a
disparity error follows at the lane's next unbalanced symbol. A single bit
error turns a data symbol into K28.5 in 6 of the 5,120 cases. The lane is then
marked extra, that data word is dropped, and its frame fails the CRC. The
``code`` bench counts these cases. The lanes are retrained without a slip
only when two bit errors on different lanes both hit the first or last word
of ALIGN runs, with no clean run edge between the two.

The queues hold up to 15 symbols between the earliest and the latest lane.
The 7 symbols of the confirmation rule fit, together with the symbols that
the waiting lanes collect while the others are read on to their next run end.

Note that the argument needs the skew at the queues to stay below 7 symbols.
With more skew, lanes on the right run end are taken to be behind and moved
on, and with INIT every 16 words they can then be confirmed a whole INIT
period apart. A bit error that turns an ALIGN near the end of a
run into another symbol gives one lane a false run end, which the rule can
confirm. The slip check finds both at the next run ends under traffic, after
the link has come up. A far end that sends a word other than ALIGN more
often than every 15 word periods while it initializes is never deskewed. The
Link layer specification, section Link initialization, sets only the longest
interval between INIT words (128 word periods), not the shortest.

``lane_up`` is raised when the lanes are trained and the forwarded clock is
present. It does not wait for the confirmation, because both ends send only
ALIGN and INIT until their data links are up, and the INIT words before the
confirmation are dropped. Words before the confirming run end are dropped,
and the word at it is passed. ALIGN words are never passed.

Lane FIFO
---------

The words go from ``pN_rx_clk`` to ``pN_word_clk`` through a 16-word
dual-clock FIFO (``dcfifo``, 37 bits, LUT RAM) with the word, its K flags and
the violation flag. The word side reads it at most every second cycle, so
``rx_valid`` never comes in two consecutive cycles. The FIFO is read at
62.5 Mword/s at most against 50 Mword/s written, so it never fills.

Clock presence
--------------

A 3-bit counter in ``pN_rx_clk`` runs free, and its top bit, which changes
every four receive cycles, is synchronized into ``pN_word_clk``. The clock is
lost when the bit has not changed for 64 word-clock cycles. It is present
again after 1,024 word-clock cycles in which the bit never stayed unchanged
for 8 cycles. A toggling flop was not used, because a 62.5 MHz toggle sampled
at 125 MHz can sit on its edges for long stretches when the two clocks are
close.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Effect
   * - ``pN_word_clk``
     - ``word_rst``
     - ``tx_ready`` low and ALIGN sent with the encoders running, clock
       presence cleared, lane FIFO reset as a whole, receive domain held in
       reset
   * - ``pN_word_clk``
     - ``word_hard_rst``
     - as ``word_rst``, transmit disparity negative, lanes at 0 until the
       transmit start-up sequence after the release is done
   * - ``pN_rx_clk``
     - ``word_rst``, clock lost, ``retrain``
     - asserted through a synchronizer on ``pN_rx_clk``, or at once for a
       lost clock, and released on ``pN_rx_clk``, training from LOAD, queues
       flushed, lane FIFO reset as a whole

While the forwarded clock runs, the receive reset reaches the domain only
through a two-flop synchronizer on ``pN_rx_clk``, so the lane FIFO's write
side enters reset on an ``rx_clk`` edge. An assertion inside the setup window
could move the write pointer without writing its entry, and the word side
would then read the entry of 16 words earlier (finding CR-5 in Clock
crossings). A lost clock, which the presence logic declares after 64
word-clock cycles without a heartbeat change, still asserts the reset at
once, so that the domain is in reset from its first edge when the clock
returns.

A port whose forwarded clock has stopped holds its lane FIFO write side
frozen. The word side can still read the words written before the loss, and
the FIFO's reset handshake completes when the clock returns.

Latency
-------

Latency was not measured. From the structure, a taken word reaches the
transmit pins about four word-clock cycles later, and a received word needs
about five receive-clock cycles through comma search, gearbox, decoder and
queue, plus the deskew offset and the lane FIFO crossing (two synchronizer
stages and the output register).

Common crossing cells
---------------------

These cells in ``rtl/common`` are used by every unit. Synchronizer flops carry
the ``keep`` attribute and names ending in ``_meta`` and ``_sync`` (``reset_meta``
in the reset synchronizers), so the crossings can be listed from the netlist.

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Rule for the user
   * - ``sync_bit``
     - two-flop synchronizer for one level
     - the source is a flop
   * - ``sync_bus``
     - two-flop synchronizer per bit of a bus
     - quasi-static bus or Gray-coded value only
   * - ``sync_pulse``
     - toggle pulse synchronizer
     - source pulses at least three destination cycles apart
   * - ``reset_sync``
     - asynchronous assertion, release after three ``clk`` edges
     - external reset, PLL lock, receive domain
   * - ``soft_reset_sync``
     - register-controlled reset, asserted and released on ``clk``, ORed
       with the domain's own reset
     - request held for at least three ``clk`` cycles
   * - ``dcfifo``
     - Gray-pointer dual-clock FIFO, first word shown without a request
     - ``RAM_STYLE`` "block" or "distributed", ``ADDR_WIDTH`` of 2 or more
   * - ``handshake_cdc``
     - request and acknowledge crossing for register access with time-out
     - request word held with ``src_valid`` until ``src_done``

``dcfifo`` is reset as a whole. A reset on one side freezes that side's
pointer and raises a request to the other side. The other side drops its
output, clears its pointer and acknowledges, and only then does the first
side clear its own pointer and drop its request. Each side holds
``wr_ready`` or ``rd_valid`` low while any request or acknowledge is up and
for three cycles after, because a cleared pointer and the request that
follows it can arrive one cycle apart through their synchronizers. No stale
word from an earlier lap can then be read. Words that the reader takes
between the reset and the arrival of the request are words written before
the reset, and every word still in the FIFO when the request arrives is
discarded, including the one on show.

``handshake_cdc`` carries a phase bit each way and holds the request and
response words steady while the phases differ, so the words need a routed
delay below one period of the receiving clock. A target in reset answers
with ``src_error`` and performs nothing. If no answer comes within
``TIMEOUT`` cycles (256) the access ends with ``src_error``, and every later
access is refused with ``src_error`` until the late answer has arrived, which
is then ignored. Note that a write abandoned in this way can still take effect
in the target if only its clock was stalled.

Simulation models
-----------------

``tb/prims`` holds behavioural models of EHXPLLL, ECLKSYNCB, CLKDIVF,
ODDRX2F, IDDRX2F, DELAYF and DELAYG, written from the ECP5 and ECP5-5G High-Speed I/O
Interface technical note and the FPGA Libraries Reference Guide. They keep
the ports of the real cells. The PLL measures CLKI, places its outputs from
the dividers and the CPHASE and FPHASE settings (an output is delayed by
CPHASE - (DIV - 1) VCO periods plus FPHASE eighths), and raises LOCK after
``SIM_LOCK_NS``. It ignores CLKFB, phase stepping and standby. DELAYF is a
transport delay of 25 ps a tap, returns to DEL_VALUE while LOADN is low,
steps on each falling edge of MOVE (DIRECTION low adds delay) and raises
CFLAG on a step beyond either end. DELAYG is a fixed transport delay of
DEL_VALUE taps of 25 ps. The tap size is an assumed figure, and only the
USER_DEFINED mode is modelled. Both delay models split the delay into two
equal stages, because Verilator samples the input of a delayed assignment when
the delay ends. A pulse shorter than half the delay can therefore be lost, which
never happens to the 2 ns bits of a lane. IDDRX2F does not carry the
transmitter's word boundaries, as in the device, and ALIGNWD is not modelled.

ECLKSYNCB takes STOP at a falling edge of ECLKI and holds its output low
while stopped, so a stop or a restart never shortens a pulse. CLKDIVF clears
CDIVX at once while RST is high, and the first rising CLKI edge after the
release raises it. Its level at configuration, which the device does not
define, is set by ``SIM_START``. A release of RST that has a CLKI edge less
than ``SIM_QUIET_NS`` (1.5 ns, an assumed figure) before or after it leaves
the phase undefined. The model counts such releases in ``unsafe_releases``,
which the benches check, and in a four-state simulator CDIVX also becomes
unknown. The behaviour of STOP and RST is the model's own and was not taken
from a Lattice document.

The Yosys installation declares DP16KD only as a black box
(``ecp5/cells_sim.v`` under ``yosys-config --datdir`` has its ports and
parameters and no behaviour), so ``tb/prims/DP16KD.v`` is the project's own
model. It holds 1,024 rows of 18 bits. Widths 9 and 18 use every bit of a
row, widths 1, 2 and 4 use the 16 bits that are not parity, and the two
ports of one cell must both be of the first kind or both of the second. In
the 18-bit mode AD1 and AD0 enable the upper and lower nine bits of a write.
Each port reads on its clock edge when CE is high and its CS inputs equal
CSDECODE, and OUTREG adds a register enabled by OCE. WRITEMODE sets the
port's own output during a write (NORMAL keeps it, WRITETHROUGH shows the new
word, READBEFOREWRITE the old one). RST clears the latch and the register,
at the clock in the SYNC mode and at once in the ASYNC mode, and never the
contents. A read of a word that the other port writes within
``SIM_COLLISION_NS`` (0.5 ns, an assumed figure) is undefined. Verilator
shows it with every written bit inverted and Icarus Verilog as unknown, and
the model counts it. This follows the DP16KD entry of Yosys's memory library,
which gives no read result across the two ports, and Yosys adds bypass logic
when a source memory needs one. INITVAL is loaded, and GSR,
ASYNC_RESET_RELEASE and the inversion options other than the clocks are not
modelled.

``check_cell_ports.py`` compares the ports and parameter defaults of every
model in ``tb/prims`` with the cell's declaration in the installed Yosys
library (``ecp5/cells_sim.v``, else ``ecp5/cells_bb.v``). To simulate the
retry buffer of the data link as synthesis builds it,
``tb/prims/ebr/dlink_tx_ebr.v`` includes ``rtl/dlink/dlink_tx.v`` with
``SYNTHESIS`` defined for that file alone, which selects its four DP16KD
instances, and ``dlink_tx_ebr.vlt`` waives the unconnected cell outputs. The
define must not reach other files, because units such as the switch and the
processor memories use it to leave out simulation-only code.

Timing
------

Each clock domain of the lanes is placed and routed alone with
``make -C rtl/lane ooc``, which runs Yosys ``synth_ecp5 -nowidelut`` and
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 167`` with seeds 1, 2 and 3. The lane FIFO is run with
both of its clocks at 167 MHz. The target is a third above the 125 MHz word
and receive clocks. The start-up sequencer (``lane_clock_start``) is run at
334 MHz, a third above the 250 MHz PLL output that runs the transmit
sequence.

The receive side needed four changes to reach the target. Behaviour at the
lane FIFO is unchanged apart from two more cycles of latency in each lane.

* The training machine compares its 14-bit timer against registered flags.
  Each flag is set one cycle before the timer reaches its value and cleared
  with every restart of the timer, and the last sweep tap has a flag of its
  own. The widest-run compare no longer adds one before comparing.
* The comma search of each lane is registered, and the gearbox works a cycle
  behind it, with its reset and alignment enable delayed to match.
* The decoder is split in two. The first cycle classifies the 6b and 4b
  sub-blocks, and the second checks them against the running disparity, so
  the disparity loop is a single LUT.
* The deskew writes each word's violation count into its 256-entry history a
  cycle after the word. An entry is read again only 256 words later, so the
  window sum is unchanged.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Fmax, seeds 1, 2, 3 (MHz)
     - LUT cells
     - Flops
   * - ``lane_tx``
     - ``pN_word_clk``
     - 218.5, 210.7, 223.6
     - 480
     - 203
   * - ``lane_rx_core``
     - ``pN_rx_clk``
     - 177.9, 178.5, 177.1
     - 2,209
     - 902
   * - ``dcfifo`` (lane FIFO), read
     - ``pN_word_clk``
     - 247.0, 258.1, 285.9
     - 120
     - 92
   * - ``dcfifo`` (lane FIFO), write
     - ``pN_rx_clk``
     - 253.0, 250.0, 253.5
     - 120
     - 92
   * - ``lane_clock_start``
     - ``pN_tx_pll_clk``
     - 519.2, 502.5, 522.2
     - 10
     - 7

Every block meets its target on all three seeds. The sequencer figures come
from its own run of ``make -C rtl/lane ooc``, the ``lane_rx_core`` row from
a run of only the ``lane_rx_core`` targets of the same makefile with the
deskew of section Deskew, and the other
rows from an earlier run, whose RTL the start-up sequence, the receive reset
and the deskew did not change. Before the four changes
above, ``lane_rx_core`` reached 142.7, 133.6 and 144.9 MHz, and its worst
paths ran from the timer and tap counters through the training machine into
its control flops (7.0 ns with seed 1). The slip check of the deskew and its
word register below took ``lane_rx_core`` from 2,044 LUT cells and 847 flops
to 2,066 and 872, and the confirmation rule took it to 2,209 and 902. The
hard reset input added 12 LUT cells to ``lane_tx``. The first build of the
confirmation rule reached only 151.3, 153.6 and 163.4 MHz, because the read
decision waited for a flag of the count compare and reached the enables of
the queue heads through seven LUTs. The decision at a run end is now loaded
into a register in the cycle before it is used, which is why the lanes wait
two cycles there. A second build, with the write counts widened to six bits
like the read counts, reached 167.4 MHz with seed 1, and the write counts
are back to five bits. The deskew's word register loads in every cycle
and is qualified by ``word_valid``, because with the read decision on its
enable the path from a queue head missed 167 MHz by 0.01 ns with seed 3. The
worst paths of ``lane_rx_core`` are now 5.60 to 5.65 ns, from a queue head
through the read decision into the violation window (seed 1) and into the
enable of the confirmation flop (seed 3), and from the training state into
the tap registers (seed 2). Routing is over 70 percent of each.
LUT cells include the carry and LUT RAM halves that nextpnr counts as
TRELLIS_COMB. The I/O cells, the clock dividers and the word-domain status
logic are not in these runs.

Verification
------------

The benches are in ``tb/lane_smoke``, ``tb/prims`` and ``tests/crossings``
and run with Verilator 5 and ``--timing``. The DP16KD bench also runs with
Icarus Verilog.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Fault target
   * - ``make -C tb/prims test``
     - PLL periods and 90 degree phase, DELAYF taps, LOADN and CFLAG, every
       edge of a bit stream through 100 taps, ODDRX2F to IDDRX2F bit order,
       forwarded clock from ODDRX2F and DELAYG (40 taps) toggling on every
       data bit boundary and delayed by 1.000 ns into each bit, ECLKSYNCB
       stop. The start-up sequence of ``lane_port``, run on the PLL output
       and on the divided clock, each with two dividers that came up in
       opposite phases: STOP before RST and released after it, RST released
       once with the edge clock stopped, no edge-clock pulse below 2 ns, the
       divided clock rising on the first edge after the stop, both dividers
       in one phase afterwards. Ports and parameter defaults of every model
       against the installed Yosys library. DP16KD in the retry buffer's
       setting over 6,000 random cycles, in the 18-bit mode with byte enables
       on both ports, with 4-bit writes read as 2-bit words, its write modes,
       CE, OCE, both reset modes, chip select, INITVAL and collisions, in
       Verilator and Icarus Verilog. Four memories that Yosys maps onto
       DP16KD (2,048 x 9 with the same word read and written, 1,024 x 18
       with byte enables, 4,096 x 4 on two clocks, 16,384 x 1) against their
       source
     - ``fault``: 30 ps taps, the transmit sequence without STOP, the
       retry-buffer reference one cycle early, the byte enables of the 18-bit
       mode swapped in the model, the model without DOB0, each failing on
       its own check. ``fault-clock``: forwarded clock delayed by 20 taps
   * - ``make -C tests/crossings lane-reset``
     - two lane ports 100 ppm apart, port B with six port resets and
       retrains with the link up, ten while it trains and one loss of its
       forwarded clock: B's lane FIFO write reset and write enable change only
       on ``rx_clk`` edges while the clock runs, every word B passes with
       ``lane_up`` is newer than the one before, B up again after every
       event, the receive divider of B started twice and every transmit
       divider once, each with its edge clock stopped
     - ``lane-reset-fault``: every receive reset request asserts at once, as
       before the CR-5 fix
   * - ``make -C tb/lane_smoke code``
     - every data byte and every K-character round trip at both
       disparities, disparity and balance of every code, every other symbol
       and disparity pair rejected, the counts of single-bit errors that the
       deskew section gives. The code tables of IEEE 802.3, clause 36 are
       typed into the bench and checked against the encoder. All 1,024 code
       groups are decoded with ``rd_in`` 0 and 1 and ``rd_known`` 0 and 1:
       ``rd_out`` must follow the sub-block rule of 36.2.4.4 in all 4,096
       cases, every group in the table's column for ``rd_in`` must decode to
       its byte and K flag without a violation, and with ``rd_known`` high
       every other group must be a violation. A ``lane_rx`` receives 40 ALIGN
       symbols, D0.3 sent at negative disparity and received as 000000 0011,
       23 data symbols at the sender's disparity and 8 ALIGN, and must report
       a violation exactly at the symbols where the standard's receiver does
       (the invalid group only)
     - none
   * - ``make -C tb/lane_smoke crossing``
     - ``dcfifo`` under random traffic with 40 resets of either side: no
       stale, repeated or lost word, ready and valid low in reset;
       ``handshake_cdc`` answer, target reset, time-out, refusal, late answer
       ignored, access in the first cycle after reset
     - ``crossing-fault``: each side clears its pointer on its own reset
   * - ``make -C tb/lane_smoke smoke``
     - two ports cross-connected with 0.05 to 0.60 ns of lane skew and
       100 ppm between their references: training, deskew, consecutive words
       both ways, pacing of ``tx_ready`` and ``rx_valid``, ALIGN spacing, a
       dropped forwarded clock with loss, retraining and traffic after it,
       forwarded clock edges 1 ns after the lane edges at the pins, the
       training flags of port B equal to their timer compares in every cycle
       outside RUN. Then on lane 2 from A to B: one inverted bit on an idle
       link and one every 3 us under traffic with every other word ALIGN (20
       in ``smoke``, 10 in ``smoke-short``), with no ``lane_up`` drop or
       retraining at port B, the errors counted and at least one ALIGN word
       hit; a one-symbol slip of lane 2 under traffic with ALIGN runs of 24
       words, which must retrain port B once; a
       port reset of A under traffic, with port B up, at most one code
       violation at port B, words still arriving at B, and words at A after
       it retrains
     - ``smoke-fault``: one bit on lane 2 inverted every 3 us
   * - ``make -C tb/lane_smoke smoke-short``
     - the checks of ``smoke`` with 32 symbols a tap, 12 us of traffic
       before the clock drop and 12 us after retraining
     - ``smoke-short-fault``: the bit inversion of ``smoke-fault``.
       ``smoke-short-fault-error``: lane 2 held low for 20 symbols in place
       of the idle bit error, which must fail the idle bit-error check.
       ``smoke-short-fault-reset``: the port reset of A also drives its
       ``word_hard_rst``, which must fail the code-violation check

The results below come from one run of each target with the RTL and models
described here, except the ``tb/prims`` rows, which were run before the
confirmation rule of the deskew and do not contain the deskew. Wall-clock
times were not taken.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make -C tb/prims test``
     - clock cells and start-up 26 passed, 0 failed; model ports 55 passed
       (11 models); DP16KD 26 passed in Verilator and 26 in Icarus Verilog;
       mapped memories 5 passed
   * - ``make -C tb/prims fault``
     - each build failed on its own check, as intended: taps 3 failed,
       start-up without STOP 2, retry reference 1, byte enables 1 (13,135
       wrong cycles), ports 1
   * - ``make -C tb/prims fault-clock``
     - 1 failed, as intended
   * - ``make -C tests/crossings lane-reset``
     - 26 passed, 0 failed, write reset 35 changes and write enable 4,518,
       none off an ``rx_clk`` edge
   * - ``make -C tests/crossings lane-reset-fault``
     - failed on the edge check, as intended (16 of 35 reset changes off an
       edge)
   * - ``make -C tb/lane_smoke code``
     - 5,814 passed, 0 failed
   * - ``make -C tb/lane_smoke crossing``
     - 165 passed, 0 failed
   * - ``make -C tb/lane_smoke crossing-fault``
     - 52 failed, as intended
   * - ``make -C tb/lane_smoke smoke``
     - 3,088,131 passed, 0 failed, both ports up at 2.66 ms
   * - ``make -C tb/lane_smoke smoke-short``
     - 275,443 passed, 0 failed, both ports up at 0.12 ms
   * - ``make -C tb/lane_smoke smoke-short-fault``
     - 179 failed, as intended
   * - ``make -C tb/lane_smoke smoke-short-fault-error``
     - failed on the idle bit-error check, as intended (1 drop)
   * - ``make -C tb/lane_smoke smoke-short-fault-reset``
     - failed on the port-reset check, as intended (27 violations at port B)

``smoke-fault`` trains with 1,024 symbols a tap, so every tap of lane 2 holds
several inverted bits and no eye can be found. It is expected to end only at
the bench time-out of 30 ms, about 25 minutes of simulation, and it was not
run to its end with this RTL. ``smoke-short-fault`` shows the same fault
caught in about two minutes.

In ``smoke`` the idle bit error gave one violation at port B, the 20 bit
errors under traffic gave 27 violations and hit 12 ALIGN words, and the port
reset of A gave no violation at port B (``smoke-short``: 2, 13 and 7, and 0).
None of them dropped ``lane_up``, and the one-symbol slip dropped it once in
both runs.

The deskew is also run at port level by ``make -C tb/unit/port test``, in
which the link partner model sends INIT every 16 word periods while it is
not up. Its ``traffic_fast`` and ``traffic_slow`` tests skew the four lanes
by 0.35, 41.7, 117.3 and 18.9 ns and add 0.6 ns of jitter. The seed in the
table below is the link partner's plusarg ``lp0_seed``, which was added to
every run of the target. The target alone uses seed 1. Before the
confirmation rule, with INIT every 32 cycles from the data link, the lanes
were confirmed on different INIT periods in some runs and retrained after the
link had come up. With the rule, every run passed and neither traffic test
retrained the lanes.

.. list-table:: ``make -C tb/unit/port test`` per link partner seed
   :header-rows: 1

   * - Seed
     - ``traffic_fast`` before (retrains)
     - ``traffic_slow`` before (retrains)
     - With the rule
   * - 1
     - failed (4)
     - failed (1)
     - 11 of 11 passed
   * - 2
     - passed (0)
     - passed (0)
     - 11 of 11 passed
   * - 3
     - failed (1)
     - passed (0)
     - 11 of 11 passed
   * - 4
     - passed (0)
     - failed (3)
     - 11 of 11 passed
   * - 5
     - passed (0)
     - passed (0)
     - 11 of 11 passed
   * - 6
     - failed (1)
     - passed (0)
     - 11 of 11 passed
   * - 7
     - passed (0)
     - failed (3)
     - 11 of 11 passed
   * - 8
     - passed (0)
     - passed (0)
     - 11 of 11 passed
   * - 9
     - passed (0)
     - failed (1)
     - 11 of 11 passed
   * - 10
     - failed (1)
     - passed (1)
     - 11 of 11 passed
   * - 11
     - failed (2)
     - failed (3)
     - 11 of 11 passed
   * - 12
     - passed (0)
     - failed (1)
     - 11 of 11 passed
   * - 13
     - failed (2)
     - passed (2)
     - 11 of 11 passed

With seeds 10 and 13, ``traffic_slow`` passed before the rule although the
lanes retrained, because they retrained before the link first came up. The runs before the rule had the RTL of this document apart
from the deskew and the INIT interval. ``make -C tb/unit/port fault`` still
fails on its planted expectation of VC 3 word 200.

With ``rd_known`` low the decoder reports no sub-block disparity error, so a
group outside the table's column for ``rd_in`` is not judged there (1,512 of
the 4,096 cases). The ``code`` bench with the decoder halves from before the
sub-block rule was corrected fails on 640 of the 4,096 ``rd_out`` cases (for
example 000000 0011 at ``rd_in`` 0 gave 0) and on the lane case, where the
lane reported a second violation at the first unbalanced symbol after the
invalid group.

Port level, cold restart of the far end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two tests of ``make -C tb/unit/port test`` play a cold restart of the link
partner, as the Link layer specification, section Link initialization, and
the Data link transmitter document, section Initialization, describe it.

``cold_restart_up`` sends 2,000 words on VC 3 in frames of 112 words, which
the design accepts as 18 frames, so that its offered GRANT of VC 3 reaches
47. When every word is read and acknowledged, the partner makes a cold
restart (Link partner, section Data link) with 1,000 more words on VC 3 and
500 on VC 5 behind it. Its one INIT, with COLD and SEEN clear, takes the
design to seen. Every INIT that the design sends until it is up again must
carry SEEN and the COLD that it keeps, because the partner reports COLD and
goes up only on an INIT with COLD. The partner goes up on the second of them
and the design on the partner's answer. The test checks that the partner
sent exactly one INIT and one answer, that the first FCT of every VC after
the restart carries GRANT 16, that ``frames_rx`` moves, that every word
arrives in order, that no ACK or NACK value falls outside the partner's
window and that neither end counts a protocol error.

``cold_restart_warm`` makes a cold reset of the partner with its usual INIT
interval, so that an INIT with SEEN and COLD reaches the design after it is
up, and then a warm reset of the partner, in which neither end reports COLD.
Every word must still arrive. A data link that keeps that COLD makes a cold
start of its own at the warm initialization, after which the partner's frames
are answered with NACK(0) outside its window and 1,000 words of each VC are
not delivered. The protocol models find the same error (Data-link protocol
models, section Findings and decisions).

The table gives the runs made when the two tests were written, on the
``data_link`` of a28c754 and on two variants of it, with the link partner of
that time. The results on the present design are in the table of section
Port level, COLD confirmation.

.. list-table:: Cold restart tests, one run each with partner seed 1
   :header-rows: 1

   * - Test
     - ``data_link`` of a28c754
     - COLD taken only while not up
     - COLD taken in any state
   * - ``cold_restart_up``
     - 48 passed, 0 failed
     - 39 passed, 9 failed: first FCT of VC 3 carries GRANT 47,
       ``frames_rx`` stays at 18, 99 ACK values outside the window
     - 48 passed, 0 failed
   * - ``cold_restart_warm``
     - 38 passed, 0 failed
     - 38 passed, 0 failed
     - 30 passed, 8 failed: 16 NACK values outside the window, 1,000 words
       of VC 3 and of VC 5 not delivered

Port level, window errors and a reset during warm initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five tests of ``make -C tb/unit/port test`` play the cold starts of the Link
layer specification, section Link initialization, that begin without an INIT
with COLD and SEEN clear. Each starts with both ends up after power-up and
2,000 words on VC 3 from the partner in frames of 144 words. The design
accepts them as 14 frames, so its expected number is 14, and its FCTs of VC 3
reach GRANT 47. The bench records every INIT at the design's lane interface
in both directions and checks the order of the steps from that record.

``warm_then_reset`` makes a warm reset of the partner, whose INIT with SEEN
and COLD clear takes the design to seen. The partner goes to seen on the
design's INIT and sends INIT with SEEN at once, which takes the design up
warm, and again 16 word periods later, which the design answers. A cold reset
of the partner of 20 ns starts as that second INIT leaves
(``partner_reset_on_init``), and the partner sends no INIT for 100 word
periods after it, so the answer finds it down. The partner then goes to seen,
sends INIT with SEEN and COLD and goes up cold on the design's next INIT,
which carries SEEN and the COLD that the design keeps. The design must leave
UP on the INIT with SEEN and COLD before the partner is up. The partner must
go up with SEQ and expected number 0, every first GRANT after its cold start
must be 16 and no GRANT may be more than 16 ahead of the one it holds. The
300 words that follow on VC 3 must be accepted as 3 frames and delivered in
order, no ACK or NACK may fall outside the partner's window and
PROTOCOL_ERRORS must not move.

The other three tests give the design an expected number of 64, outside its
window. ``window_error_cold`` sends ACK(64) from the partner
(``partner_send_ack``) when the design has sent no frame, so that its window
holds only SEQ 0. ``window_error_nack`` sends NACK(64) when the design holds
five frames of 100 words on VC 4 in its retry buffer, all committed by the
partner, whose ACKs are held back. ``window_error_init`` sends INIT with SEEN
and expected number 64 (``partner_send_init_expected``) when the design is
seen after a warm reset of the partner, ahead of the partner's own INIT with
SEEN. In each test PROTOCOL_ERRORS must rise by exactly one and the design's
first INIT after the value must carry COLD, with SEEN clear after an ACK or a
NACK. Every INIT of the design until it is up again must carry COLD, the
partner must make a cold start without a window error of its own, every first
GRANT after it must be 16, and 300 more words on VC 3, and 200 on VC 4 from
the design after the NACK, must be delivered in order. The five frames that
the cold start discards had been committed, so no word is lost.

In ``window_error_init`` the design is up for two ``word_clk`` cycles on the
INIT and then down. The first INIT that the test judges is the first one
sent after the design left UP, because an INIT chosen in the seen state can
still leave after the INIT with expected number 64 has arrived. The partner's
own INIT with SEEN arrives 64 ns after that and takes the design from down to
seen before its first INIT, which therefore carries SEEN and COLD. Both ends
still start cold, and the test accepts SEEN in that INIT.

``reset_after_cold_entry`` plays the rule that keeps the COLD of an INIT with
SEEN and COLD once the far end has been up since a cold entry. The design is
reset by the external reset while both ends are up. Its INITs carry COLD with
SEEN clear while its lanes train, and the partner keeps that COLD and stays
seen, sending INIT with SEEN and COLD every 24 word periods
(``partner_init_interval``). The design goes to seen on the first of them
after its lanes are up and up cold on the next one, and it answers the later
ones with SEEN, UP and COLD. The partner holds every received word for 2 us
(``partner_receive_latency``), so it stays seen for that long and sends the
INITs that the design answers, before it goes up on the design's INIT with
SEEN and COLD or on its first answer. The partner's FCTs of its entry then
reach the design. The partner is reset cold for 20 ns with its first INIT held
back 100 word periods (``reset_link_hold_init``) 1.9 us after the design sent
its last answer, which is about 150 ns before that answer arrives. It takes
the answer while down, goes to seen and sends INIT with SEEN and COLD, which
must take the design from UP to seen before the partner is up, so that both
ends start cold.

The test checks each step from the INIT record and from the design's
``init_state``: the design left UP at its reset and went to seen on the
partner's first INIT after it, with SEEN and COLD, and up on the next one.
Every INIT of the design until the partner's reset carries COLD, it answered
with SEEN, UP and COLD, it received an FCT after its entry, and it stayed up
until the first INIT received after the partner's reset, which must have SEEN
and COLD. After the cold starts, 64 more words on every VC in frames of 8
must be delivered in order, ``frames_rx`` must be 64 (the external reset
cleared the counters), PROTOCOL_ERRORS must be 0, every first GRANT must be
16 and no ACK or NACK may fall outside the partner's window.

The receive latency is needed for that order. Without it the round trip is
about 0.3 us, the partner goes up on the design's next INIT before it sends
another INIT with SEEN, and the design has nothing to answer. Without the held
first INIT the partner would send INIT with COLD and SEEN clear at once after
its reset, which every version of the design keeps.

.. list-table:: Window and warm-reset tests, partner seed 1, link partner
   with the COLD confirmation
   :header-rows: 1

   * - Test
     - Present ``data_link``
     - ``data_link`` of fd648dc
   * - ``warm_then_reset``
     - 55 passed, 0 failed
     - 39 passed, 16 failed: the design answers the INIT with SEEN and COLD
       without COLD and stays up, so the partner, which reports COLD, never
       goes up, and the 300 words are not delivered
   * - ``window_error_cold``
     - 52 passed, 0 failed
     - 39 passed, 13 failed: PROTOCOL_ERRORS rises by one, the design stays
       up and sends no INIT within 50 us
   * - ``window_error_nack``
     - 52 passed, 0 failed
     - 39 passed, 13 failed, as ``window_error_cold``
   * - ``window_error_init``
     - 52 passed, 0 failed
     - 42 passed, 10 failed: the design goes up warm on the INIT and answers
       it, and the partner makes no cold start
   * - ``reset_after_cold_entry``
     - 60 passed, 0 failed
     - 28 passed, 32 failed: the design's answers carry no COLD, it answers
       the INIT with SEEN and COLD and stays up, and the partner never goes
       up again

The other earlier designs are in the table of section Port level, COLD
confirmation.

Port level, COLD confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tests of ``make -C tb/unit/port test`` play the rules of the Link layer
specification, section Link initialization, that confirm a cold start. An
end that reports COLD goes up only on an INIT with COLD. The far end sets COLD
in its INITs while it keeps a COLD, and in its answers while it entered up
cold and has received no ACK, NACK or FCT, and no frame that it accepted or
took as a repeat, since. An answer never takes an up end to seen.
``cold_restart_up`` (section Port level, cold restart of the far end)
checks the COLD that the design sends while it keeps the partner's.

``hard_reset_warm_inits`` starts with 2,000 words on VC 3 as above and a warm
reset of the partner, after which both ends are up warm. The design then
gets a port reset of 2 us through ``soft_reset`` and, 80 us after it, the
external reset for 1 us. The partner holds every received word for 160 us,
longer than the design's lanes take to train (119.1 us). It loses its lanes
at the external reset and goes down, and then takes the INITs without SEEN
and COLD that the design sent during the port reset, goes to seen and sends
INIT with SEEN and COLD clear. Those reach the design once its lanes are up
again, and 131 of them arrive in 41.9 us before the first INIT with COLD,
which the partner sends once the design's own COLD has reached it. The design must go to seen on the first INIT with SEEN and COLD clear,
stay seen on at least one more, and go up on an INIT with SEEN and COLD. Every
INIT of the design after its reset must carry COLD, its answers until the
partner is up too, the partner must go up with a cold start, SEQ 0 and
expected number 0, every first GRANT must be 16, and 256 more words on every
VC in each direction, in frames of 64, must arrive exactly once and in order.
The latency is set back to 0 once the partner is up, behind the words that
it still holds.

``cold_answer`` resets the design by the external reset, as
``reset_after_cold_entry`` does, with the partner holding every received word
for 5 us and sending INIT every 100 word periods. When the design goes to
seen on one of the partner's INITs, the bench arms a cold reset of the
partner of 4.1 us that starts as its second INIT after that leaves
(``partner_reset_on_init(h, 3, 2, 1, 4100.0, 100)``). The first of the two
takes the design up cold and the design answers the second with SEEN, UP and
COLD. The partner's reset covers the arrival of the design's INITs of the
seen state, so the answer is the first word that the partner takes after it,
while down, and the partner goes to seen without ever having been up. Its
INIT with SEEN and COLD then reaches the design, which has received only
INITs since its entry, answers with SEEN, UP and COLD and stays up, and the
partner, which reports COLD, must go up on that answer 5.05 us after the
design sent it. The checks are the design's INITs and answers as above, the
partner's first INIT after its reset with SEEN and COLD, one link-up of the
design, the partner's cold start and first GRANTs, and 256 more words on
every VC in each direction.

``cold_answer_settled`` starts with 2,000 words on VC 3, so the design has
received FCTs and frames of the partner, and then has the partner send an
answer with SEEN, UP and COLD (``partner_send_init(h, 7)``), with 300 words
on VC 3 and 256 on every VC from the design behind it. The design must stay
up and send no INIT within 20 us, the partner must stay up without a cold
start, ``frames_rx`` must rise by 3, PROTOCOL_ERRORS must stay 0 and every
word must arrive in order.

Each test was run on the present design and on builds of the same bench
with ``DATA_LINK`` set to an earlier rtl/dlink/data_link.v: fd648dc, before
the cold-start repairs; 1f8fd61, with the rule for a warm entry and the
window error; 2e24e79, with the rule for a far end up since the entry and
without COLD in INITs of a kept COLD or in answers, whose seen state goes up
on any INIT with SEEN; and a variant with the present rules in which an
answer with COLD also takes an up end to seen (the partner's UP-clear
condition removed).

.. list-table:: COLD confirmation tests, partner seed 1, ``passed`` and
   ``failed`` checks
   :header-rows: 1

   * - Test
     - Present
     - fd648dc
     - 1f8fd61
     - 2e24e79
     - Answers take an up end to seen
   * - ``cold_restart_up``
     - 49, 0
     - 30, 19
     - 30, 19
     - 30, 19
     - 49, 0
   * - ``reset_after_cold_entry``
     - 60, 0
     - 28, 32
     - 28, 32
     - 29, 31
     - 41, 19
   * - ``hard_reset_warm_inits``
     - 53, 0
     - 50, 3
     - 50, 3
     - 50, 3
     - 34, 19
   * - ``cold_answer``
     - 54, 0
     - 14, 40
     - 14, 40
     - 14, 40
     - 54, 0
   * - ``cold_answer_settled``
     - 41, 0
     - 41, 0
     - 41, 0
     - 22, 19
     - 30, 11

On the three earlier designs ``cold_restart_up`` fails because none of the
design's six INITs before its entry carries COLD: the partner never goes up
and sends 167 INITs and no answer. ``reset_after_cold_entry`` fails on
fd648dc and 1f8fd61 at the rule itself, as the design answers the partner's
INIT with SEEN and COLD and stays up, and on 2e24e79 because the design's
INITs and answers after it lack COLD, so the partner never goes up again.
With answers that take an up end to seen, the partner's answers with COLD
that arrive after its FCTs take the design to seen and both ends start cold
once more, losing words (15 read out of order, ``frames_rx`` 15 of 64).

``hard_reset_warm_inits`` fails its three COLD checks on the earlier
designs: the design goes up on the partner's second INIT with SEEN and COLD
clear, and its 500 answers before the partner is up carry no COLD. The
partner then still goes up cold, because the design sends INIT with COLD all
through the training of its lanes, and those INITs reach the partner before
any answer. The data checks therefore pass there, and the sequence numbers
of the two ends agree. A far end that goes up warm on such an answer, as in
the message model's trace, needs the design's INITs with COLD to be lost,
which this bench does not do. With answers that take an up end to seen, the
partner's answers to the design's INITs of the seen state arrive after the
design's FCTs have reached it and restart the link, and the partner logs 52
protocol errors.

``cold_answer`` fails on the three earlier designs because their answers
carry no COLD: the partner stays seen after the design's answer and never
goes up, as the COLD confirmation intends. ``cold_answer_settled`` fails on
2e24e79 and on the answer variant, where the answer takes the design to
seen. fd648dc and 1f8fd61 ignore the COLD of every INIT with SEEN after a
cold entry, so they pass it.

The tests also ran with the clock offset and jitter of the partner varied,
which moves the design's INIT timer against the partner's INITs:
``+lp0_ppm`` from -170 to 190 in steps of 30 with ``+lp0_jitter=0.6`` and
``+lp0_seed`` 1 to 13, for the ten data-link tests. ``reset_after_cold_entry``,
``hard_reset_warm_inits``, ``cold_answer``, ``cold_answer_settled``,
``cold_restart_up`` and the three window-error tests passed in all 13
settings. ``warm_then_reset`` failed with 6 of them and ``cold_restart_warm``
with 6, each only on checks of the order of events, never on a delivered
word. In ``warm_then_reset`` the design's INIT timer then sends a second INIT
in the seen state before the partner's second INIT with SEEN, the partner
goes up on it and the planned reset is never made. In ``cold_restart_warm``
no INIT with SEEN and COLD reaches the design after it is up. Both tests
depend on the phase of the design's INIT timer and pass with the suite's
arguments only.

``make -C tb/unit/port test`` passed 21 of 21 with partner seed 1 (14 s
with ``JOBS=8``). All 21 tests passed with each of the seeds 1 to 13 (273
runs, the arguments of ``run_tests.sh`` with ``+lp0_seed=N``, 85 s with 8 at
a time). The seed changes only the random bit errors and jitter values of the
partner, so in every test without jitter or bit errors, the data-link tests
included, the 13 runs gave identical logs.
