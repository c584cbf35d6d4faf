Link layer
==========

Each port is a source-synchronous link with four data lanes and a forwarded
clock in each direction. A lane carries 8b/10b symbols at 500 Mb/s, so a port
moves one 32-bit word every 20 ns (50 Mword/s, 200 MB/s). Frames, control
words, credits and retry follow the layering of the SpaceFibre data-link layer,
with word formats of this design's own.

Lanes
-----

Symbols
~~~~~~~

Every byte is coded with the 8b/10b code of IEEE 802.3, clause 36, including
its running-disparity rules. The transmitter of every lane starts with negative
running disparity after an external reset. A port reset leaves the running
disparity as it is, and the lanes keep sending ALIGN through it. A receiver accepts either starting disparity and
reports a code violation when a symbol is not in the code table or breaks the
running disparity.

The ten bits of a symbol are sent in the order a, b, c, d, e, i, f, g, h, j,
bit a first. The ODDRX2F cell sends its input D0 first, so D0 carries the
earliest bit of each group of four.

Only the K-characters in the table below are used. K28.5 is the only comma.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Byte value
     - Use
   * - K28.5
     - 0xBC
     - ALIGN, in all four lanes
   * - K28.2
     - 0x5C
     - SDF, start of data frame
   * - K28.3
     - 0x7C
     - EDF, end of data frame
   * - K28.4
     - 0x9C
     - ACK
   * - K28.6
     - 0xDC
     - NACK
   * - K23.7
     - 0xF7
     - FCT
   * - K27.7
     - 0xFB
     - INIT

Word striping
~~~~~~~~~~~~~

A word is 32 bits with a K flag for each byte. Bits 7:0 are carried by lane 0,
bits 15:8 by lane 1, bits 23:16 by lane 2 and bits 31:24 by lane 3. All four
symbols of a word are sent in the same symbol period. Within a data stream the
byte in bits 7:0 comes first, so a 32-bit word holds stream bytes in
little-endian order.

ALIGN and clock correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

ALIGN is K28.5 in all four lanes. The lane layer sends ALIGN whenever the data
link offers no word, and it inserts one ALIGN without taking a word from the
data link when 256 word periods have passed without one. ALIGN may fall between
any two words, including the words of a frame. A receiver uses ALIGN for symbol
alignment and for deskew, and removes every ALIGN before the data link.

The receive word clock of a port is recovered from the forwarded clock, and the
lane FIFO is read in the port word clock at 125 MHz, 2.5 times the highest word
rate. The FIFO therefore cannot overflow with any drift of the far end's
clock, and no word is deleted for clock correction.

Training and retraining
~~~~~~~~~~~~~~~~~~~~~~~

A receive lane trains in three steps.

1. The DELAYF of the lane is swept over its 128 taps. At each tap the symbol
   aligner locks on K28.5 and counts code violations over 1,024 symbols. The
   tap is set to the centre of the widest run of error-free taps.
2. Symbol alignment is taken from the position of K28.5 in the lane's bit
   stream.
3. The four lanes are deskewed by delaying each one until all four deliver the
   K28.5 of the same ALIGN word together. Up to 6 symbols of skew between
   lanes are absorbed.

The port is up when all four lanes are trained and deskewed and the forwarded
clock is present. It retrains from step 1 when the forwarded clock is lost, when
an ALIGN word arrives with its four K28.5 in different words, or when 16 code
violations are counted in any window of 256 words.

The forwarded clock is watched from the port word clock through a toggle flop
in the receive clock domain. When the toggle has not changed for 64 word-clock
cycles the clock is lost. The receive clock domain is then held in reset, and it
is released and retrained after the toggle has run for 1,024 word-clock cycles
without a gap.

Frames and control words
------------------------

Word formats
~~~~~~~~~~~~

Lane 0 of every frame delimiter and control word holds a K-character, and
lanes 1 to 3 hold data bytes. Data words of a frame hold four data bytes.

.. list-table::
   :header-rows: 1

   * - Word
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - ALIGN
     - K28.5
     - K28.5
     - K28.5
     - K28.5
   * - SDF
     - K28.2
     - VC (bits 2:0), bits 7:3 zero
     - 0x00
     - 0x00
   * - EDF
     - K28.3
     - SEQ
     - CRC-16 bits 15:8
     - CRC-16 bits 7:0
   * - ACK
     - K28.4
     - next expected SEQ
     - 0x00
     - CRC-8
   * - NACK
     - K28.6
     - next expected SEQ
     - 0x00
     - CRC-8
   * - FCT
     - K23.7
     - VC (bits 2:0), bits 7:3 zero
     - GRANT, cumulative, in 64-word units, modulo 256
     - CRC-8
   * - INIT
     - K27.7
     - next expected SEQ of the sender's receiver
     - FLAGS: bit 0 SEEN, bit 1 COLD, bit 2 UP, bits 7:3 zero
     - CRC-8

A data frame is an SDF, 1 to 256 data words and an EDF. Control words (ACK,
NACK, FCT, INIT) and ALIGN may be sent between any two words of a frame. They
are not part of the frame and are not covered by its CRC.

CRC-16
~~~~~~

The frame CRC is CRC-16 with the CCITT polynomial x^16 + x^12 + x^5 + 1
(0x1021), initial value 0xFFFF, bits fed most significant first, no reflection
and no final inversion. Its check value over the ASCII string "123456789" is
0x29B1. It covers, in this order, lanes 1, 2 and 3 of the SDF, the four bytes
of every data word in lane order 0 to 3, and lane 1 of the EDF (SEQ). The
result goes into lanes 2 and 3 of the EDF, high byte in lane 2.

CRC-8
~~~~~

Control words carry CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07),
initial value 0x00, most significant bit first, no reflection and no final
inversion. Its check value over "123456789" is 0xF4. It covers the byte values
of lanes 0, 1 and 2 in that order, where lane 0 counts as the K-character's
byte value (0x9C for ACK, for example).

Data-link protocol
------------------

Sequence numbers and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's transmitter numbers its data frames with an 8-bit sequence number
shared by all VCs. The retry buffer holds 2,048 words, which is 8 frames of
256 data words, so at most 8 frames are unacknowledged at any time. The
transmitter's side is described in the data link transmitter document.

A receiver keeps the next expected sequence number. A frame is accepted only if
its SEQ equals that number, its CRC is good, no code violation was seen in any
of its words, and it fits in its VC buffer. The frame's words are written to
the VC buffer behind the commit pointer as they arrive, and the commit pointer
moves over them only when the EDF has been checked. Words that would run past
the free space of the buffer are not written, and the frame then fails. The
expected number then advances and an ACK carrying the new value is sent.

A frame whose SEQ lies in the 128 numbers before the expected one is a repeat.
It is discarded and an ACK with the expected number is sent again, unless a
NACK is already waiting to be sent. Any other failed frame is discarded and
answered with a NACK carrying the expected number. After a NACK the receiver
sends no further NACK until it has accepted a frame or 4,096 word-clock cycles
have passed.

Acknowledgment and retry
~~~~~~~~~~~~~~~~~~~~~~~~

ACK and NACK are cumulative. ACK(n) and NACK(n) both release every frame
before n from the retry buffer. NACK(n) also makes the transmitter resend every
frame from n onwards, oldest first, before any new frame. A value of n outside
the transmitter's window is ignored and counted. With the rules of this
section it never occurs, because the channel keeps order and the expected
number is retained.

The transmitter resends from its oldest unacknowledged frame when no ACK or
NACK has released a frame for 4,096 word-clock cycles (32.8 us) while frames
are outstanding, and after link initialization.

An end whose link is not up discards every received word other than INIT.

Flow control
~~~~~~~~~~~~

Credit is kept as cumulative counts, so that a lost FCT costs nothing once a
later one arrives. For each VC the receiver counts GRANT, the number of 64-word
blocks of buffer it has ever offered, starting from 16 (the whole 1,024-word
buffer). GRANT grows by one for every 64 words that the switch reads out. The
transmitter counts SENT, the data words of every frame that has entered its
retry buffer for that VC, once per frame and not again on a retry. It may
start building a frame of L words only when SENT + L <= 64 x GRANT, in
modulo-16,384 arithmetic. Credit is checked before a frame starts, so a VC
without credit never holds up another VC.

A receiver sends an FCT for a VC whenever that VC's GRANT changes, sends all
eight right after link initialization, and resends each VC's FCT at least once
every 2,048 word periods. The periodic resend is required. An FCT lost after
the last change of GRANT (for example with the forwarded clock, right after
the switch has emptied the buffer) is otherwise never replaced, and both ends
then wait for good. No acknowledgment of FCTs is needed.

A received GRANT can be ahead of the one that the transmitter holds by at most
16, the buffer size in blocks, and a GRANT behind the held one cannot arrive
because the channel keeps order. A transmitter takes a received GRANT only if
it is ahead of the one it holds by less than 128 (modulo 256), and otherwise
ignores it and counts it.

Link initialization
~~~~~~~~~~~~~~~~~~~

An end whose link is not up is in one of two states. It is down after a
reset, after its lanes were lost, and at start. It has seen the far end once
it has received a good INIT since then. While not up, an end sends INIT at
least once every 128 word periods, carrying its receiver's next expected SEQ,
with SEEN set if it has seen the far end, UP clear, and COLD set while it
reports COLD or keeps a COLD received from the far end. An up end sends INIT
only as an answer.

.. list-table::
   :header-rows: 1

   * - State
     - Received INIT
     - Action
   * - down
     - any
     - take the far end's expected number, go to seen
   * - seen
     - SEEN clear
     - take the far end's expected number
   * - seen, own COLD clear
     - SEEN set
     - go up
   * - seen, own COLD set
     - SEEN and COLD set
     - go up
   * - seen, own COLD set
     - SEEN set, COLD clear
     - take the far end's expected number
   * - up
     - SEEN clear
     - go to seen, because the far end has restarted
   * - up, entered warm or far end up since
     - SEEN and COLD set, UP clear
     - go to seen, because the far end has been reset
   * - up, other cases
     - SEEN set, UP clear
     - answer with one INIT with SEEN and UP set, and COLD set if the end
       entered up cold and has received no ACK, NACK or FCT, and no frame
       that it accepted or took as a repeat, since
   * - up, other cases
     - SEEN and UP set
     - ignore

An end that goes up releases every frame before the far end's expected number
and resends the rest, and its receiver sends all eight FCTs. The answer lets
an end come up when the far end is already up and the INIT that took the far
end up was lost. An answer never causes another answer, so INITs cannot
circulate between two up ends. A down end that receives INIT with SEEN set
does not go up, because that INIT may have been sent before the end was reset.

An end enters up cold when either end reports COLD at that entry, and warm
otherwise. An INIT with SEEN and COLD, UP clear, that reaches an end which
entered cold comes from a far end finishing the same cold start, so its COLD
is ignored, unless the far end has sent an ACK, NACK or FCT, or a frame that
the end accepted or took as a repeat, since that entry. Only an up end sends
those. A frame with a bad CRC-16 or cut short, one ahead of the expected
number and one refused for lack of room do not count: until one of the words
named arrives, the end's sequence numbers and credit are still those of the
cold start. After a warm entry, or once the far end has been up since the
entry, the far end can report COLD in such an INIT only if it has been reset
since, so the end goes to seen and keeps the COLD, and both ends make the cold
start. An answer (UP set) never takes an up end to seen.

An end that reports COLD goes up only on an INIT with COLD, which the far end
sends only once it knows of the cold start: while it keeps the COLD, or in its
answer while it has itself entered up cold and has received no ACK, NACK or
FCT, and no frame that it accepted or took as a repeat, since. Without this
rule a reset end could go up on INITs that the far end sent before its COLD
arrived there, and the far end would go up warm on the reset end's answer,
with sequence numbers that the reset end no longer has.

An expected number from the far end that lies outside the transmitter's window
cannot occur while the retained state is intact. If it is received, whether in
an ACK, a NACK or the INIT that takes the end up, the end ignores it, counts
it, goes down and sets its own COLD, so that its INITs carry COLD and both
ends make a cold start. This is the last recovery when the numbers of the two
ends differ although neither has reported COLD.

These rules assume that a word reaches the far end before the far end has
sent two periodic INITs after it was sent. The one-way delay from one data
link to the other, lanes and cable included, must therefore be shorter than
the INIT interval (64 word_clk cycles, 512 ns, in this design). The message
model of the data-link protocol models shows an echoed COLD that arrives
later than that turning into a second, needless cold start that drops a
frame.

An end reports COLD when its retained state has been cleared by an external
reset, or when it has received an expected number outside its transmitter's
window, since it was last up. When either end reports COLD, both ends discard
their retry buffers (the frames are counted as lost), set their sequence and
expected numbers to 0, and set their SENT counts and the GRANT that their
transmitter holds for each VC to 0, and every receiver subtracts
the words it has received since the last cold start from its grant count and
clears that count, so that GRANT again offers exactly the free space of its
buffer.

Retained state
~~~~~~~~~~~~~~

The following state is kept through a port reset and cleared only by the
external reset: the VC buffers' write and commit pointers and the switch's read
pointers, the receiver's expected number and each VC's GRANT and received-word
count, and the transmitter's sequence number, each VC's SENT and GRANT, and the
retry buffer with its pointers and frame table. Updates to retained state are
held off for as long as the port reset is asserted, and the port reset is
asserted on the word clock, so that a reset never lands inside the setup
window of a retained register.

A pending ACK or NACK, the NACK hold and the link state are not retained. An
ACK that a port reset cancels is replaced by the expected number in the INIT
that follows. A frame whose words were written behind the commit pointer but
not committed is dropped by a port reset, and the write pointer returns to the
commit pointer.
