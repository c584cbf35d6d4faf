Data link transmitter
=====================

The transmit side of a port's data link builds every data frame into the
retry buffer first and sends it from there, so a first transmission and a
retry take the same path. It runs in ``pN_word_clk``. Sequence numbers, the
window, ACK and NACK, credit and initialization follow the data-link protocol
in the link layer specification.

Retry buffer and frame table
----------------------------

The retry buffer is a 2,048 x 32 block RAM with one write port for the frame
builder and one read port for the sender. Its output register is enabled, so
read data is valid two cycles after the address. The buffer is divided into 8
entries of 256 words. The frame with sequence number SEQ is held in entry
SEQ mod 8, whose start address is 256 x (SEQ mod 8). The start address is
therefore not stored.

The frame table has one register set per entry.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``vc``
     - 3
     - VC of the frame
   * - ``length``
     - 9
     - data words, 1 to 256
   * - ``seq``
     - 8
     - SEQ of the frame
   * - ``crc``
     - 16
     - CRC-16 of the frame, SEQ included

Two retained pointers delimit the frames held.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - ``oldest``
     - 8
     - SEQ of the oldest unacknowledged frame
   * - ``next``
     - 8
     - SEQ that the next built frame will take
   * - ``sent``
     - 14 per VC
     - SENT of the flow-control rules
   * - ``grant``
     - 8 per VC
     - last GRANT taken from an FCT

A frame is held when its SEQ lies in [``oldest``, ``next``), and at most 8
frames are held. No valid bit is kept per entry.

Frame builder
-------------

The builder serves the transmit VC sources in round-robin order. A source
offers a frame only when the whole frame is in its FIFO, and it states the
length L with the offer. The builder starts a frame of a VC only when all of
these hold:

* fewer than 8 frames are held;
* SENT + L <= 64 x GRANT for that VC, in modulo-16,384 arithmetic;
* the sender is not reading entry ``next`` mod 8 (see Hazards).

A VC that lacks credit is skipped, so it never holds up another VC. The
builder then writes one word per cycle to the entry and runs the CRC over the
SDF bytes, the data words and SEQ = ``next``. In the cycle that writes the
last word it writes the table entry, adds L to SENT and increments ``next``.
Until then the frame is not held and the sender cannot start it. A port reset
in the middle of a frame abandons it without touching the retained state.

Sender
------

The sender keeps ``send``, the SEQ of the next frame to start, and works
through three states.

.. list-table::
   :header-rows: 1

   * - State
     - Output word
     - Next
   * - IDLE
     - none
     - HEAD when a frame can start
   * - HEAD
     - SDF with the table's ``vc``
     - BODY
   * - BODY
     - ``length`` data words from the word queue, then EDF with the table's
       ``seq`` and ``crc``
     - IDLE once the EDF is loaded

In IDLE the sender first applies a pending rewind. If a rewind is pending, or
``send`` has fallen out of [``oldest``, ``next``] because an acknowledgment
released it, ``send`` is set to ``oldest``. A frame then starts when ``send``
differs from ``next``. The sender takes entry ``send`` mod 8 as its current
entry, clears its read index and increments ``send``. A frame, once started,
is always sent to its EDF.

Reads are issued in HEAD and BODY, one per cycle, while words of the current
frame remain and the word queue plus the reads in flight hold fewer than 3
words. Read data enters the 3-word queue two cycles after its address. Reads
never run past the end of the current frame, so every read in flight belongs
to it.

Output register and control words
---------------------------------

The output register drives ``tx_valid``, ``tx_data`` and ``tx_k`` and is
loaded in a cycle where it is empty or ``tx_ready`` is high. The word loaded
is chosen in this order:

1. a pending control word, INIT first while the link is not up, then NACK,
   ACK and the FCTs in round-robin order;
2. the next word of the current frame, if the queue has it;
3. nothing, so ``tx_valid`` goes low and the lane sends ALIGN.

Control words thus fall between frame words and never inside a word. Each of
them is pending for at most one word, so a frame is delayed by at most a few
words per control word. Frame words are sent only while the link is up.

Acknowledgments and time-out
----------------------------

An ACK(n) or NACK(n) from the port's receiver is taken in one cycle. When n
lies in [``oldest``, ``next``] it sets ``oldest`` to n, which releases the
frames before n, and NACK also sets the rewind request. Any other n is ignored
and counted. The time-out counter restarts whenever a frame is released or no
frame is held, and it sets the rewind request after 4,096 cycles. Link
initialization releases the frames before the far end's expected number and
sets the rewind request in the same way.

A rewind takes effect at the next frame boundary. A NACK that arrives while a
frame is being sent therefore costs the rest of that frame, at most 258 words.

Hazards
-------

The frame being sent may be released by an ACK or NACK at any time. Its entry
must not be refilled while the sender still reads it or still needs its table
fields, so the builder stalls while ``next`` mod 8 equals the current entry
and the sender is not in IDLE. The EDF takes ``seq`` and ``crc`` from the
table when it is loaded, so the entry is free again once the EDF is in the
output register.

When the link leaves the up state (lanes lost, or an INIT without SEEN), the
sender drops the frame it is sending. It returns to IDLE, invalidates both
read stages, empties the word queue and the output register, and sets the
rewind request. Reads in flight must be invalidated and not left to land,
because they would otherwise become the first data words of the next frame.

Retained state
--------------

The retry buffer, the frame table, ``oldest``, ``next``, SENT and GRANT are
retained through a port reset. The builder, the sender, the read stages, the
word queue, the output register, the rewind request and the time-out counter
are cleared by it, and initialization then requests a rewind.

Verification
------------

The model in the data-link protocol models document checks this pipeline
cycle by cycle with 2 entries, SEQ modulo 4, frames of 1 or 2 words and a
limit of 2 words for the queue and the reads in flight together.

Implementation
--------------

The data link of a port is the module ``data_link`` in rtl/dlink, with the
receive side (``dlink_rx``), the transmit side of the sections above
(``dlink_tx``), the VC receive buffers with their crossings
(``dlink_vc_buffers``) and the control-word CRC (``dlink_control_crc``). The
CRC functions are in dlink_crc.vh, so every tool that reads the RTL needs
rtl/dlink on its include path. Everything runs in ``word_clk`` except the read
side of the VC buffers, which runs in ``sys_clk``.

Ports
~~~~~

The lane side and the switch side are those of Units and interfaces, sections
Lane layer to data link and Data link to switch.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``word_rst``
     - in
     - 1
     - port reset, synchronous, also asserted by the external reset
   * - ``word_hard_rst``
     - in
     - 1
     - external reset, the only reset of retained state
   * - ``sys_rst``
     - in
     - 1
     - reset of the ``sys_clk`` side, drops ``vc_ready`` and keeps the read
       pointers
   * - ``src_valid``, ``src_ready``
     - in, out
     - 1, 1
     - transmit source handshake
   * - ``src_vc``, ``src_length``
     - in
     - 3, 9
     - VC and data words of the frame (1 to 256), valid with the first word
   * - ``src_data``, ``src_last``
     - in
     - 32, 1
     - frame word, and the flag of its last word
   * - ``link_up``
     - out
     - 1
     - initialization state is UP
   * - ``init_state``
     - out
     - 4
     - 0 lanes down or buffer reset running, 1 DOWN, 2 SEEN, 3 UP
   * - ``crc_errors`` to ``protocol_errors``
     - out
     - 32 each
     - counters of the Port N register block, cleared by ``word_rst``

The source offers one frame at a time. Its first word is taken three cycles
after it is offered, and only when the VC has credit for ``src_length``
words, a retry-buffer entry is free and the link is up and stays up through
the last two of those cycles. The words that follow are taken in consecutive
cycles. A frame ends at ``src_last`` or at
``src_length`` words, whichever comes first, and SENT grows by the words
actually taken.

Receive side
~~~~~~~~~~~~

Received words are registered once and then decoded. A data word is written
to its VC buffer behind the commit pointer, at most one word every second
cycle, and the CRC-16 is advanced by the whole word in the same cycle. The
EDF is checked in the cycle after it arrives, which the lane guarantees is
free of words. Its SEQ is compared with the expected number, and the repeat
window is tested, when the EDF arrives, because the expected number cannot
move before the decision. The free space of the frame's VC buffer is
registered per VC every cycle and selected for the frame in the next, so it
is in place two cycles after the SDF, before the first data word can
arrive. It is re-read during the frame and can only grow. A failed frame is judged in the order code violation, CRC-16,
repeat, SEQ, buffer room. A frame that has not ended when the next SDF
arrives is answered like a failed one. Data words or an EDF outside a frame
are taken as a frame whose SDF was lost, and its EDF is answered with a NACK.

Control words with a bad CRC-8 or non-zero reserved bits are counted as
protocol errors and dropped. ACK, NACK and FCT are used only while up. Frames
are ignored while the link is not up.

Replies are held in one register with the rules of the message model. An
accepted frame sets ACK and ends the NACK hold-off, a repeat sets ACK only
when no reply is pending, and any other failure sets NACK unless the
hold-off is running.

A control word is chosen in one cycle and gets its CRC-8 in the next, and a
new one is chosen only when both stages are empty. A control word is
therefore offered at most every third cycle, and the eight FCTs that follow
link entry take at least 24 cycles.

Initialization
~~~~~~~~~~~~~~

INIT is sent every 64 cycles (25.6 word periods) in every state but UP,
outside the port reset. This includes state 0, while the receive lanes are
down or the buffer clear runs, because the transmit lanes keep running and
the far end must learn that this end is down. An INIT waits at most for the
control-word slot and a lane slot, which keeps the interval well inside the
128 word periods of the Link layer specification, section Link
initialization. The interval is not shorter because the far end's deskew
confirms only on the end of an ALIGN run that has no other run end within
the 14 words before it (Link lanes, section Deskew). With INIT every 32
cycles the run ends were 12 or 13 words apart, and a far end of this design
would never confirm. The state follows the message model of the data-link
protocol models. An INIT without SEEN takes an up end back to SEEN, and an
up end answers an INIT that has SEEN but not UP with an INIT that has both.

Because the far end sees INIT while this end's lanes train, it is already
in SEEN when they come up, and the link enters UP soon after. The receive
retrains that the port-level test showed within 6 us of link entry came from
the deskew, which could confirm the lanes on the ends of different INIT
periods (Link lanes, section Deskew).

The end's own COLD (``my_cold``) is set by an external reset, and by a
window error while up (an expected number outside the transmitter's window,
``window_error`` of ``dlink_tx``), until the next time up. A window error
while up also takes the link from UP to DOWN. A COLD received
(``far_cold``) is kept until the next entry to UP, through a port reset too.
INITs sent outside UP carry COLD while either flag is set. While ``my_cold``
is set, the link goes from SEEN to UP only on an INIT with SEEN and COLD.

``far_settled`` is set by a warm entry to UP, with no COLD at either end, and
while up by an ACK, NACK or FCT, or a frame that the end accepted or took as a
repeat (``frame_accept``, ``frame_repeat`` of the receiver), which only an up
far end sends. A frame with a bad CRC-16 or cut short, one ahead of the
expected number and one refused for lack of room leave it as it is. A cold
entry clears it. An answer carries COLD while it is clear. While the link is
up, the COLD of an INIT without SEEN is always kept. An INIT with SEEN and
COLD and UP clear is kept, and takes the link from UP to SEEN, only while
``far_settled`` is set, because the far end must then have
been reset since. Otherwise it comes from a far end finishing the cold start
that this end has already made, so it is answered and otherwise ignored. An
answer with COLD never takes the link from UP. ``far_settled`` is retained
like the COLD flags and cleared by ``word_hard_rst``. When either end
reports COLD, the transition to UP clears SEQ, ``oldest``, the expected
number, SENT and the GRANT held, discards a frame still being built, and
subtracts each VC's received words from its offered credit. The GRANT held
starts from 0 after every cold start, so the first FCT of the far end is
always taken.

Credit
~~~~~~

Each receive VC keeps its offered credit in words (modulo 16,384), starting
at 1,024. It grows by the words that the switch reads, which arrive as the
Gray-coded read pointer. GRANT is the offered credit divided by 64. An FCT is
queued whenever a GRANT changes, for every VC when the link comes up, and for
one VC every 256 cycles, so each VC is refreshed every 2,048 cycles.
Words read by the switch are counted one cycle after the read pointer
arrives and added to the offered credit in the next. The FCT scan reads
each VC's flag and GRANT one cycle ahead. A GRANT read one cycle stale is
always followed by a further FCT, because the change sets the flag again.

VC buffers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

Each VC buffer is a 1,024 x 36 block RAM (two EBRs) that holds the data word
and one even-parity bit per byte. The parity is written but not checked,
because the switch side has no error signal. Pointers cross as 11-bit Gray
codes through two-flop synchronizers, the commit pointers to ``sys_clk`` and
the read pointers back to ``word_clk``. A read pointer moves by at most one
word per cycle, so its code changes in one bit at a time.

The commit pointer moves by the length of a frame when the EDF is checked.
Its Gray code can then change in several bits, and a synchronizer that takes
them in different cycles can read a value that was never committed (a move
from 0 to 256 can read as 511). Each VC therefore keeps a published pointer
in ``word_clk`` that follows the commit pointer by one word per cycle, and
only the Gray code of the published pointer crosses. Words arrive at most two
in five cycles, so the published pointer trails a commit by at most 256
cycles (2.05 us). The synchronizer and the decode add two ``sys_clk`` cycles
and a register, so ``vc_avail`` shows a committed frame at most about 2.1 us
after its EDF was checked. The external reset clears the published pointer in
one step. That is its only jump, and the read side is held by the reset
handshake until the synchronizer has settled.

``vc_avail`` is registered and already counts a read in the cycle after it.
The read data passes a one-hot select of two LUT levels into the output
register, which makes the two-cycle latency.

The pointers, the published ones included, are cleared only by
``word_hard_rst``, and the clear is carried to the read side by the handshake of ``fifo_reset_side``. Both sides hold
until the handshake ends, the word side by keeping the link in state 0 and
the read side by dropping ``vc_ready``. ``sys_rst`` alone neither clears nor
moves a pointer, so no acknowledged word is lost or read twice. The port
reset is synchronized into ``sys_clk`` and drops ``vc_ready`` while it lasts.

Retained state
~~~~~~~~~~~~~~

The commit pointers, the words seen read, the offered and received counts,
the expected number, the retry buffer and its table, ``oldest``, ``next``,
SENT, the GRANT held and the COLD flag are reset by ``word_hard_rst`` only.
Their updates are gated off while ``word_rst`` is asserted, and the RTL has
no path from ``word_rst`` to their reset. The published pointers are reset
by ``word_hard_rst`` only as well. They keep following the commit pointers
through a port reset, which is safe because a commit pointer does not move
then. The read pointers in ``sys_clk`` are cleared only through the
handshake above.

Departures from the transmitter description
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The frame to start is picked in one IDLE cycle and started in the next.
  The pick is dropped if ``oldest`` moved, the link changed or a frame was
  just started, so a frame outside [``oldest``, ``next``) is never started.
  A NACK that arrives during the pick takes effect at the next boundary.
* The word queue plus the reads in flight are limited to 2 words, the limit
  of the model. This still gives one word every second cycle.
* The retry buffer's read and output registers are the two read stages. The
  RAM address comes straight from the sender's entry and read index, and
  the read data enters the queue from the output register. Yosys does not
  map the DP16KD output register, so under ``SYNTHESIS`` the buffer is four
  explicit DP16KD in 2,048 x 9 mode with REGMODE_B set to OUTREG, and
  simulation uses a behavioural model of the same latency.
* An ACK or NACK is checked against the window in the cycle after it is
  decoded and acted on in the cycle after that, so a release, a rewind or a
  restart of the time-out counter comes one cycle later than in the
  transmitter description. The staged check is dropped if the window moves
  in between, which the spacing of received words never allows, and when
  the link does not stay up, in which case initialization settles the
  window again. An FCT is taken into the GRANT held one cycle late in the
  same way. Link entry releases frames with the same staged check. The Link
  layer specification sets no response time for ACK, NACK or FCT, so these
  delays stay within it.
* The frame pick also waits one cycle after any move of ``oldest``, a cold
  start or a frame start, because whether ``send`` has left the window is
  registered a cycle ahead of the pick. The SDF's VC and the EDF's CRC are
  copied from the table when the frame starts.
* When the link leaves the up state, a word already in the output register
  stays there until the lane takes it, because a valid word must not be
  withdrawn. The far end sees at most one stray word, which it ignores
  while it is not up.
* There is one source, so a frame whose VC lacks credit holds up the source
  until credit arrives.
* The time-out counter is cleared from a registered none-held flag. The flag
  is one cycle late after a build, which is corrected, and after a release or
  a cold start, which clear the counter themselves. The counter therefore
  expires in the same cycle as with the flag taken directly.

Timing and size
~~~~~~~~~~~~~~~

``make -C rtl/dlink ooc`` synthesizes ``data_link`` alone and places and
routes it out of context with seeds 1 to 3, ``word_clk`` at 166.67 MHz and
``sys_clk`` at 133.33 MHz. The summary fails unless every seed meets both
clocks and synthesis gives 20 DP16KD (16 for the VC buffers, 4 for the retry
buffer).

The first version missed ``word_clk`` on every seed. Its worst paths ran
from ``oldest`` and ``next`` through the window check of an ACK or NACK into
the time-out counter and the frame pick, and from the link state through
``src_ready`` and the builder's last-word test into the write enables of
the frame table and SENT. The bit-serial CRC functions had synthesized into
xor chains six to eight LUTs deep, the Gray decoders of the read pointers
into ten-level chains, and the retry RAM's output without its register cost
about 5 ns of clock-to-output. The second version registered ``src_ready``,
staged the window and GRANT checks, computed every CRC and Gray decode as a
parity tree from constant masks, used the DP16KD output register, and
registered the link state decodes, the control-word choice and the credit
count. It still missed by 0.7 to 0.8 ns, on every seed in the path from a
VC's credit through the 8-to-1 select by ``src_vc`` and the 14-bit compare
with ``src_length`` into the start decision (6.83 ns on seed 1).

The present version removes that path and the three that limited its
intermediate builds (166.22 MHz, then 164.45 MHz on seed 1):

* ``credit_ok`` holds the test of each VC's credit against ``src_length``,
  registered in the first cycle of an offer, and the start is judged from it
  in the second. A frame is at most 256 words, so the test compares nine
  bits.
* ``entry_free`` holds the test that fewer than 8 frames are held.
* The time-out counter is cleared from the registered none-held flag of the
  departures above, which takes the 8-bit compare of ``next`` and
  ``oldest`` off its reset.
* The CRC-8 and the reserved-field checks of a control word are made on the
  lane's registered output and stored in the input register, so the ACK,
  NACK, FCT and INIT strobes no longer wait for the CRC-8 tree.

The credit test and ``entry_free`` lag SENT, GRANT and the window by up to
two cycles. A start therefore waits two cycles after every build or cold
start (``credit_settle``). Releases and FCTs only add credit or entries, so
a stale value is never too large. The smoke bench asserts at every first
source word that the VC's credit covers the frame and that fewer than 8
frames are held.

.. list-table:: ``make -C rtl/dlink ooc``, three versions, the present one at commit 1d4cb19 (MHz)
   :header-rows: 1

   * - Seed
     - ``word_clk`` first
     - ``word_clk`` second
     - ``word_clk`` present
     - ``sys_clk`` first
     - ``sys_clk`` second
     - ``sys_clk`` present
   * - 1
     - 117.05
     - 146.48
     - 175.32
     - 143.53
     - 140.65
     - 141.06
   * - 2
     - 114.77
     - 148.59
     - 175.47
     - 142.59
     - 145.37
     - 147.45
   * - 3
     - 107.04
     - 149.79
     - 167.34
     - 141.22
     - 142.21
     - 137.76

.. list-table:: Synthesis of ``data_link``, three versions, the present one at commit 1d4cb19
   :header-rows: 1

   * - Cell
     - First
     - Second
     - Present
   * - LUT4
     - 2,189
     - 2,280
     - 2,323
   * - TRELLIS_FF
     - 2,546
     - 2,726
     - 2,841
   * - CCU2C
     - 686
     - 759
     - 832
   * - TRELLIS_DPR16X4
     - 7
     - 7
     - 7
   * - DP16KD
     - 20
     - 20
     - 20

Both clocks meet their targets on all three seeds. The worst ``word_clk``
paths run from the builder's ``accepting`` into the enables of SENT (5.98 ns
on seed 3, 1.48 ns logic and 4.50 ns routing), and from the link state
through the entry decode into ``far_settled`` (5.71 ns on seed 1). ``sys_clk`` is
limited on every seed by the VC buffer read, from the DP16KD output without
its register through the one-hot select into ``vc_rd_data`` (7.04 ns on
seed 1). An intermediate build of the second version showed 131.60 MHz on
seed 2 on that path, so ``sys_clk`` has little margin against 133.33 MHz.

Smoke bench
~~~~~~~~~~~

``make -C tb/dlink_smoke smoke`` runs two ``data_link`` instances back to back
through an ideal lane that takes two words in five cycles each way. A lane's
transmit side runs whether or not the sender's receive lanes are up, and a
word is delivered only while the far end's receive lanes are up. End A sends
1,200 words on each of VCs 0, 1, 3 and 6 and end B on VCs 2, 5 and 7, in
frames of 1 to 256 words. The switch stand-in of B leaves VC 3 unread for the
first 20 us, so A waits for credit. The lane corrupts one data word from A
and flags a code violation in another, B is given a port reset in mid
traffic and A a ``sys_rst``. After the port reset the lane drops every ACK
and NACK from B for 40 us, and A must count an acknowledgment time-out. B's
receive lanes are then dropped for 15 us without a port reset, and A must
leave UP on B's INIT. Every word must still be delivered.

The bench checks every word read from the VC buffers against its stream,
every frame CRC and control-word CRC on the wire against a bit-serial
reference, the CRC check values of the Link layer specification, the
counters of the NACK and resend, the rule that a word on offer stays until
taken, that ``rx_valid`` never comes in consecutive cycles (the EDF check
relies on it) and the two-cycle read latency. An end that is not up and not
in reset must send INIT within every 320 cycles (128 word periods of the
lane stand-in), whether its receive lanes are up or down.

The commit crossing is checked on both ends. The Gray code of each
published pointer may change in at most one bit per ``word_clk`` cycle, the
published pointer may trail the commit pointer by at most 256 words, and
every commit pointer that the ``sys_clk`` side decodes must have been
published by the word side within the previous 100 ns.

The decisions that the RTL prepares ahead are checked by assertions on
internal signals of both ends: the expected number does not move between an
EDF and its decision, the frame room used for a data word never exceeds the
free space of the buffer, ``oldest`` does not move under a staged ACK or
NACK, the link and stall conditions still hold when a first source word is
taken, the VC's credit then covers the frame and fewer than 8 frames are
held, and an acknowledgment time-out fires only while frames are held.

``make -C tb/dlink_smoke smoke-fault`` builds the bench with the faults
below and passes only if every run fails on the check named.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Check that fails
   * - ``undetected``
     - a data word from A corrupted with a multiple of the CRC-16
       polynomial, which no CRC can see
     - words read against their streams
   * - ``no_init_down``
     - B sends INIT only in DOWN and SEEN
     - INIT interval while not up
   * - ``commit_jump``
     - B publishes its commit pointers as they jump, and one jump is sampled
       with its highest changed bit new and the others old
     - commit pointers decoded by ``sys_clk`` (the Gray check fails too)
   * - ``no_credit``
     - A takes every VC as having credit
     - credit at the first source word

With this version, ``smoke`` passes 31 checks and ``smoke-fault`` sees each
of the four runs fail on its check. The bench was not run against the RTL
before the published pointer and the INIT change, because it reads the
published pointer by name.
