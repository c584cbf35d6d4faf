Link partner
============

The link partner is the far end of a port in the testbench. It is written from
:doc:`link` and :doc:`units`, not from the RTL, and it uses the reference
model for 8b/10b, the CRCs and the word formats. A C++ core (tb/partner/partner.cpp) holds the lanes and the data
link of the partner. A SystemVerilog shim (``link_partner`` in
tb/partner/link_partner.sv, with the DPI imports in the package
``link_partner_dpi`` in tb/partner/link_partner_dpi.sv) turns the core's
symbols into pin waveforms and samples the design's transmit pins. The shim
needs Verilator 5 with ``--timing`` and a time scale of 1 ns with 1 ps
precision.

Stream content
--------------

Every transmit VC of the partner sends a stream of 32-bit words whose values
depend only on the stream number and the word index, so that any checker can
compute what should arrive. Word i of stream s is

.. code-block:: c

   uint32_t splitmix32(uint64_t x)
   {
       uint64_t z = x + 0x9E3779B97F4A7C15;
       z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9;
       z = (z ^ (z >> 27)) * 0x94D049BB133111EB;
       z = z ^ (z >> 31);
       return (uint32_t)z;
   }

   word = splitmix32((uint64_t)s << 32 | i);

with all arithmetic modulo 2^64. This is the low half of the first output of a
SplitMix64 generator seeded with s x 2^32 + i. The stream number is
s = port x 8 + VC, where the port is the design's port that the partner is
connected to, and the index i counts from 0 at the first word of the stream.
The word is sent as it is, so its bits 7:0 travel on lane 0 and are the first
stream byte. The function is available as ``stream_word(stream, index)`` in
C++ (tb/partner/partner.h) and in SystemVerilog (package
``link_partner_dpi``).

.. list-table:: Check values
   :header-rows: 1

   * - s
     - i
     - word
   * - 0
     - 0
     - 0x7B1DCDAF
   * - 0
     - 1
     - 0x89025CC1
   * - 1
     - 0
     - 0xA3820138
   * - 15
     - 255
     - 0x82B8557A
   * - 9
     - 1000
     - 0xDADE97FA

Pins and timing
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Connects to
   * - ``tx_p``
     - out
     - 5
     - the design's ``pN_rx_p``, bits 3:0 lanes 0 to 3, bit 4 the forwarded
       clock
   * - ``tx_n``
     - out
     - 5
     - the design's ``pN_rx_n``, the complement of ``tx_p``
   * - ``rx_p``
     - in
     - 5
     - the design's ``pN_tx_p``, bit 4 the design's forwarded clock

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``PORT``
     - 0
     - design port, sets the stream numbers and the plusarg prefix
   * - ``PPM``
     - 0.0
     - clock offset in ppm, overridden by the plusarg
   * - ``START``
     - 5.0
     - time in ns of the first bit boundary, all outputs are low before it

The partner's bit period is 2 ns x (1 + ppm x 1e-6). Every edge is placed at
an absolute time computed from its index, ``START + k x period``, so the
rounding of each delay to 1 ps never accumulates. The forwarded clock rises at
the centre of even bits and falls at the centre of odd bits, so it is 250 MHz
and centre-aligned. Each symbol is sent bit a first, and a word is striped with
bits 7:0 on lane 0, as :doc:`link` requires.

Each lane can be delayed by its own skew. The skew is added to every bit
boundary of that lane, and the clock is never skewed. With a jitter zone of
width J, a lane that changes value at a boundary is driven with random values
from J/2 before the boundary until J/2 after it. A receiver that samples within
that zone sees random bits, so a DELAYF that is not centred shows up as code
violations.

The receive side samples every lane on both edges of ``rx_p[4]``, delayed by
the lane's sample delay (0 by default, right for a centre-aligned design). It
does not train. The sample delay must be set to the skew of the lane modulo
one bit period when the far end has skew, as the self-test harness does.

A dropped clock holds ``tx_p[4]`` low for the given time. The lanes either keep
toggling or hold their last value. The core keeps producing words during the
drop, so the words of that time are lost on the wire, which is what a stopped
transmitter looks like to the receiver.

Data link
---------

The core is one end of the data-link protocol of :doc:`link`, with eight
transmit and eight receive VCs, one sequence number for all VCs, a retry buffer of 8
frames and a 1,024-word buffer per receive VC. The time-outs are those of
:doc:`link`, counted in ns with a word-clock cycle of 8 ns.

On receive, each lane locks its symbol boundary on the first K28.5 in its bit
stream and decodes with its own running disparity. The lanes are deskewed on
the last ALIGN of a run of ALIGN words, because inside a run a lane cannot
tell which comma the other lanes are on. While the far end sends nothing but
ALIGN (at least 32 in a row on every lane), the lanes are taken as they stand
and are deskewed again at the first ALIGN whose four K28.5 fall in different
words. Such a slip does not take the port down, so that the far end keeps
sending the words that the deskew needs. The lanes lose their lock when the
forwarded clock has not toggled for 64 word-clock cycles (512 ns) or when 16
symbols in a window of 256 words are code violations. ALIGN words are removed,
and a gap of more than 256 words between ALIGN words is logged as a protocol
error.

The partner sends ALIGN when it has nothing else to send, and at least one
ALIGN in every 256 words. Otherwise the order of choice in each word period
is: an INIT asked for by ``partner_send_init`` or
``partner_send_init_expected``, an ACK or NACK asked for by
``partner_send_ack``, an INIT answer, ACK or NACK, FCT (round robin over the
VCs), the next word of a frame. While not up it
sends only INIT and ALIGN. Control words are thus placed between the words of a frame, and
the VC sources are served round robin, one frame at a time.

Link initialization follows the state table of :doc:`link` (down, seen, up)
and the message model of :doc:`protocol_models`. While it is not up, the
partner sends INIT every 16 word periods (``partner_init_interval``, 1 to 120)
with SEEN set in the seen state. COLD is set while the partner reports COLD,
from a cold reset or a window error until its next link-up, or keeps a COLD
received from the far end. It also sends INIT while its own receive lanes are
down, because the link layer specification counts an end whose lanes were
lost as down. An up partner sends INIT only to answer an INIT that has SEEN
set and UP clear. Its answer has SEEN and UP set, and COLD while the partner
entered up cold and has received only INITs since. While not up, every
received word other than INIT is discarded and counted in ``words_ignored``.

A partner in the seen state goes up on an INIT with SEEN set. While it
reports COLD, that INIT must have COLD set too. An INIT with SEEN and COLD
clear then only gives the far end's expected number, and is counted in
``seen_inits_without_cold``. The far end sets COLD in such an INIT only once
it knows of the cold start, so that a reset partner is never taken up warm by
INITs that the far end sent before the partner's COLD reached it.

Going up releases every frame before the far end's expected number, taken from
the INIT that took the partner up, and resends the rest. The receiver queues
all eight FCTs and the acknowledgment time-out restarts. The far end may be up
already and inside a frame, so data words or an EDF that arrive before the
next SDF are taken as a frame whose SDF was lost and get one NACK.

An expected number outside the transmit window, in an ACK, a NACK or the
INIT that takes the partner up, is ignored, counted in ``out_of_window`` and
logged as a protocol error. The partner then goes down and sets COLD in its
INIT words, so that both ends make a cold start (``window_restarts``).

Each link-up records whether it was warm, with COLD at neither end. The
partner also records that the far end has been up since the link-up, which a
warm link-up sets and which any ACK, NACK or FCT, or any frame that passes its
CRC-16, received while up sets later, because only an up end sends them. While
that record is set, an INIT with SEEN and COLD and UP clear takes the up
partner to seen and its COLD is kept (``seen_cold_kept``), because the far end
must have been reset since. Otherwise such an INIT comes from a far end that
finishes the cold start which the partner has made already, so it is answered
like any other INIT with SEEN and UP clear. An answer (SEEN and UP set) never
takes the up partner to seen, whatever its COLD, and is counted in
``inits_ignored``. A cold reset clears both records.

At a cold start the transmitter sets SENT and the GRANT that it holds for
every VC to 0. The rebased GRANT of the far end (at most 16) is then ahead of
the held one and is taken by the normal rule. The receiver takes the words
received since its last cold start off its offered credit. Words already read
out but not yet counted in a GRANT step are added first, so that an empty VC
buffer is offered as GRANT 16 again.

The link layer specification leaves one point open. A COLD received in the
down or seen state, or in an INIT that takes the partner from up to seen, is
kept until the next link-up, through lost lanes and resets of the partner's
data link.

A received frame is checked in this order: code violations in any of its
words, CRC-16, repeat (SEQ in the 128 numbers before the expected one, answered
with an ACK unless a NACK is waiting to be sent), SEQ equal to the expected
one, room in the VC buffer. Room is checked word by word as the frame arrives,
against the words committed and not yet drained, and a frame with a word past
the free space fails. A repeat is checked first because a resent frame that
was already committed can legitimately find its buffer full. Any other
failure is answered with a NACK, within the NACK hold-off. Data words that
follow an error word outside a frame, and an EDF without its SDF, are
taken as a frame whose SDF was lost and are answered with one NACK.

A word that the state does not expect, and that carried no code violation, is
logged as a protocol error. Examples are a data word outside a frame, an SDF
inside a frame without an error, a frame longer than 256 words, a frame that
does not fit in its VC buffer, an unknown K-character and a malformed control
word. Bit errors can turn one valid symbol into another, so a run with lane
errors can log protocol errors that the far end did not cause.

A received VC buffer is drained automatically (at once or at a set rate in
words per microsecond) or by the testbench through ``partner_pop``. Every
64 words drained raise that VC's GRANT by one and queue an FCT. The partner
also sends every VC's FCT again after 2,000 word periods. The words that are
drained can be checked against a stream (see Stream content), and the first
10 mismatches of each VC are logged as errors.

A reset of the partner's data link is either warm or cold. For the given time
the partner sends only ALIGN and ignores what it receives, then initializes
again. A pending ACK or NACK, the NACK hold and a frame that was being
received are dropped by every reset and every exit from the up state. A warm reset keeps the retained state of the link layer (sequence
numbers, retry buffer, credits and VC buffers). A cold reset clears it, empties the
partner's own VC buffers and sets COLD in the next INIT words.

A cold restart (``cold_restart``) is a cold reset after which the partner
sends one INIT, with COLD set and SEEN clear, and then waits 120 word periods
for the next one, inside the 128 of the link specification. It also sends no
INIT on reaching the seen state. An up far end that sends INIT every 25.6
word periods therefore takes the partner up with two INITs before its next
one, provided that they carry the COLD that the far end keeps. The partner's
next INIT is the answer, with SEEN, UP and COLD set, because the partner
entered up cold and has received only INITs since. The normal interval
returns at the link-up.

Configuration
-------------

The plusargs are read once at time 0. Their prefix is ``lpN_``, where N is
the ``PORT`` parameter (``+lp1_ppm=-150`` for the partner of port 1).

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``lpN_ppm=<real>``
     - clock offset, -200 to 200 ppm
   * - ``lpN_skew0`` to ``lpN_skew3=<ns>``
     - lane skew, 0 to 120 ns (6 symbols)
   * - ``lpN_jitter=<ns>``
     - width of the jitter zone, 0 to 1.9 ns
   * - ``lpN_rxdelay0`` to ``lpN_rxdelay3=<ns>``
     - sample delay after each edge of ``rx_p[4]``, 0 to 1.9 ns
   * - ``lpN_ber=<real>``
     - bit error rate of every transmit lane
   * - ``lpN_align=<real>``
     - probability of an extra ALIGN in each word period
   * - ``lpN_seed=<int>``
     - seed of the core and of the jitter values
   * - ``lpN_words=<n>``
     - enable all eight VC sources with n words each
   * - ``lpN_rate=<real>``, ``lpN_frame=<n>``, ``lpN_start=<ns>``
     - rate, frame length and start time for ``lpN_words``
   * - ``lpN_init_interval=<n>``
     - word periods between INIT words while not up, 1 to 120
   * - ``lpN_fault=<name>``
     - planted fault for the self-test (see below)
   * - ``lpN_quiet``
     - no log lines on standard output

The planted faults are used by the bad runs of the self-test.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
   * - ``crc``
     - every frame is sent with a wrong CRC-16
   * - ``duplicate``, ``drop``
     - the 20th accepted frame is committed twice, or acknowledged and dropped
   * - ``no_retry``
     - frames are never resent
   * - ``no_credit``
     - credit is ignored
   * - ``answer_up``
     - an up end also answers INIT with SEEN and UP set
   * - ``down_up``
     - a down end goes straight up on INIT with SEEN set
   * - ``no_answer``
     - an up end never answers INIT
   * - ``keep_grant``
     - a cold start keeps the held GRANT
   * - ``keep_window``
     - an ACK or NACK outside the window while up is only ignored and counted
   * - ``ignore_seen_cold``
     - an up end answers every INIT with SEEN and COLD and ignores its COLD
   * - ``warm_entry_only``
     - an up end keeps the COLD of an INIT with SEEN and COLD only after a
       warm link-up, not once the far end has been up since a cold one
   * - ``cold_unconfirmed``
     - the rules before the COLD confirmation: INITs carry COLD only while
       the partner reports it, an answer never carries COLD, the seen state
       goes up on any INIT with SEEN, and an up end takes the COLD of an
       answer as of an INIT with UP clear

A value outside its range stops the simulation with ``$fatal``. The testbench
reaches the core through the DPI functions of ``link_partner_dpi``, with the
instance's ``handle``, and the shim through the tasks of the instance.

.. list-table::
   :header-rows: 1

   * - Call
     - Meaning
   * - ``partner_source(h, vc, enable, rate, frame_words, start, total)``
     - set up a VC source with its rate in words per microsecond (0 for as
       fast as credit allows), frame length (1 to 256), start time in ns and
       total words
   * - ``partner_source_stream(h, vc, stream, first_index)``
     - stream number and first index of a source, port x 8 + VC and 0 by
       default
   * - ``partner_add_words(h, vc, words)``
     - extend the total of a source
   * - ``partner_drain(h, vc, automatic, rate)``
     - drain a receive VC automatically at a rate (0 for at once), or leave it
       to ``partner_pop``
   * - ``partner_pop(h, vc, word)``
     - returns 1 and the next received word of a VC that is not drained
       automatically, else 0
   * - ``partner_check(h, vc, enable, stream, first_index)``
     - compare the drained words of a VC with a stream
   * - ``partner_check_skip(h, vc, first_index, count)``
     - count the words of the stream from ``first_index`` on, ``count`` of
       them, as drained without comparing them (a sector that a played file
       is expected to carry damaged, for example)
   * - ``partner_error_rate(h, lane, rate)``
     - bit error rate of one transmit lane
   * - ``partner_error_word(h, lane, word_number)``
     - flip one bit of a lane's symbol in the given transmitted word, counted
       from 0 at the first word and including ALIGN
   * - ``partner_extra_align(h, probability)``
     - extra ALIGN words between any two words
   * - ``partner_receive_latency(h, latency)``
     - hold every received word for the given time in ns (0 to 200,000, 0 by
       default) before the data link takes it, like a long cable. Words
       already on their way are still taken after the lanes are lost, and a
       lower value takes effect behind the words already held, so the order
       is kept
   * - ``partner_init_interval(h, words)``
     - word periods between INIT words while not up, 1 to 120, 16 by default
   * - ``partner_fault(h, name)``
     - planted fault, returns -1 for an unknown name
   * - ``partner_count(h, name)``, ``partner_vc_count(h, vc, name)``
     - counter value, -1 for an unknown name
   * - ``partner_error_count(h)``, ``partner_error_text(h, index)``
     - the protocol error log, up to 1,000 entries with their times
   * - ``partner_link_up(h)``, ``partner_sources_done(h)``
     - link up, and every source finished with its retry buffer empty
   * - ``partner_frame_time(h, seq, what)``
     - for the frame last sent with this SEQ, the time in ns at which the
       EDF of its first transmission was taken for the lanes (``"end"``,
       one word period before its first bit is on the wire), or at which
       the frame left the retry buffer (``"released"``), -1 before either
   * - ``partner_frame_release(h, seq)``
     - how that frame left the retry buffer: 0 not yet, 1 ACK, 2 NACK, 3 the
       expected number of an INIT, 4 lost at a cold start
   * - ``partner_far_expected(h)``
     - the expected number that the partner last took from an INIT of the
       far end, which after a link-up is the one that released its frames
   * - ``partner_link_state(h)``
     - 0 down, 1 seen, 2 up
   * - ``partner_send_init(h, flags)``
     - send one INIT with the given FLAGS at the next word, in any state
   * - ``partner_send_init_expected(h, flags, expected)``
     - as ``partner_send_init``, with the given expected number in place of
       the receiver's
   * - ``partner_send_ack(h, nack, expected)``
     - send one ACK, or NACK when ``nack`` is 1, with the given expected
       number at the next word, in any state
   * - ``partner_reset_on_init(h, flags, count, cold, duration, first_init)``
     - reset the data link, cold when ``cold`` is 1, for ``duration`` ns,
       starting as the ``count``-th INIT from now whose FLAGS equal ``flags``
       goes to the lanes. The first INIT waits ``first_init`` word periods
       (0 to 120) after the end of the reset, unless the partner reaches the
       seen state first. ``count`` 0 cancels the reset
   * - ``partner_sequence(h, name)``
     - ``"next_seq"``, ``"oldest"`` (``next_seq`` when no frame is held),
       ``"held"`` (frames in the retry buffer), ``"expected"``, or
       ``"entered_warm"`` (1 when the last link-up was warm), or
       ``"far_up_since"`` (1 when the last link-up was warm or the far end has
       sent an ACK, NACK, FCT or frame since), -1 for an unknown name
   * - ``partner_hold_acks(h, hold)``
     - keep ACK and NACK back while ``hold`` is 1
   * - ``partner_report(h)``
     - print every counter that is not zero
   * - ``drop_clock(duration, lanes_toggle)``
     - task that stops the forwarded clock for a time in ns
   * - ``reset_link(cold, duration)``
     - task that resets the partner's data link for a time in ns
   * - ``reset_link_hold_init(cold, duration, first_init)``
     - as ``reset_link``, and the first INIT waits ``first_init`` word
       periods (0 to 120) after the end of the reset, unless the partner
       reaches the seen state first
   * - ``cold_restart(duration)``
     - task that makes a cold restart, with the reset lasting the given time
       in ns
   * - ``set_skew``, ``set_jitter``, ``set_rx_delay``
     - functions with the meaning of the plusargs, the skew only before
       ``START``

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``frames_sent``, ``words_sent``
     - new frames started and their data words
   * - ``frames_resent``
     - frames sent again after a NACK, a time-out or initialization
   * - ``frames_accepted``, ``words_received``
     - frames committed to a VC buffer and their words
   * - ``frames_repeated``
     - repeats discarded and answered with an ACK
   * - ``frames_rejected``
     - frames discarded for any other reason
   * - ``frames_out_of_sequence``
     - rejected frames whose SEQ was ahead of the expected one
   * - ``frames_acknowledged``, ``words_acknowledged``
     - frames released from the retry buffer by ACK, NACK or the expected
       number of an INIT, and their data words
   * - ``frames_acknowledged_by_init``, ``words_acknowledged_by_init``
     - the part of those released by the expected number of an INIT. Such a
       frame was committed by the far end, and its ACK was cancelled by a
       reset of the far end or lost with the link
   * - ``frames_lost``
     - retry-buffer frames discarded at a cold start
   * - ``acks_sent``, ``acks_received``, ``nacks_sent``, ``nacks_received``
     - ACK and NACK words
   * - ``nacks_suppressed``
     - NACKs not sent because of the hold-off
   * - ``ack_timeouts``
     - acknowledgment time-outs
   * - ``out_of_window``
     - ACK, NACK or INIT values outside the transmit window, ignored
   * - ``acks_out_of_window``
     - the ACK and NACK part of ``out_of_window``
   * - ``crc_errors``, ``control_crc_errors``
     - frames with a bad CRC-16, control words with a bad CRC-8
   * - ``code_violations``, ``error_words``
     - symbols that failed to decode, words that contained one
   * - ``bit_errors_injected``
     - bits flipped on the partner's transmit lanes
   * - ``credit_waits``
     - times a VC source had a frame ready and no credit for it
   * - ``grants_ignored``
     - FCTs whose GRANT was not ahead of the one held
   * - ``fct_refresh_late``
     - VCs whose FCT did not arrive within 2,112 word periods while up
   * - ``fcts_sent``, ``fcts_received``, ``inits_sent``, ``inits_received``
     - FCT and INIT words
   * - ``init_answers``, ``inits_ignored``
     - INIT sent as an answer, INIT with SEEN and UP received while up
   * - ``inits_received_cold``
     - the part of ``inits_received`` with COLD set
   * - ``seen_cold_kept``
     - INIT with SEEN and COLD that took the partner from up to seen, after a
       warm link-up or once the far end had been up since
   * - ``inits_sent_cold``, ``init_answers_cold``
     - INIT words sent while not up with COLD set, and answers with COLD set.
       Words of ``partner_send_init`` are not counted
   * - ``seen_inits_without_cold``
     - INIT with SEEN and COLD clear received in the seen state while the
       partner reports COLD, which left it seen
   * - ``window_restarts``
     - times an expected number outside the window took the partner down
       with COLD
   * - ``acks_forced``
     - ACK and NACK words sent by ``partner_send_ack``
   * - ``grants_beyond_buffer``
     - FCTs whose GRANT was more than 16 ahead of the held one. They are
       taken, being less than 128 ahead
   * - ``words_ignored``
     - words other than INIT received while not up
   * - ``link_ups``, ``link_downs``, ``cold_starts``
     - link state changes
   * - ``retrains``, ``deskews``, ``deskew_slips``, ``clock_losses``
     - lane events
   * - ``warm_resets``, ``cold_resets``
     - resets of the partner's data link
   * - ``cold_restarts``
     - the part of ``cold_resets`` made by ``cold_restart``
   * - ``words_delivered``, ``mismatches``
     - words drained from the VC buffers, and those that failed the stream
       check
   * - ``protocol_errors``
     - entries in the protocol error log

``partner_vc_count`` gives, per VC, the values in the table below.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``words_sent``, ``words_total``
     - data words of new frames, and the source's total
   * - ``words_acknowledged``
     - data words of this VC's frames released by the far end
   * - ``credit_waits``, ``credit``
     - times the source waited for credit, and 64 x GRANT - SENT in words
   * - ``words_committed``
     - words committed to the receive VC buffer since time 0
   * - ``words_delivered``, ``words_buffered``, ``mismatches``
     - words drained, words waiting in the buffer, words that failed the
       stream check
   * - ``words_skipped``
     - drained words in a range of ``partner_check_skip``, not compared
   * - ``grant``
     - the GRANT that the receiver offers
   * - ``grant_held``
     - the GRANT that the transmitter holds
   * - ``first_grant``
     - GRANT of the first FCT received for the VC since the last link-up,
       -1 before it

A testbench plays a far-end cold restart as follows. With both ends up and
the partner's retry buffer empty, it calls ``cold_restart`` on the instance
(``partner.cold_restart(1000.0)``) and adds the next words of a source with
``partner_add_words``. It then waits for both ends to be up and for
``partner_vc_count(h, vc, "first_grant")`` to be at least 0 on every VC.
After a cold start of the far end every first GRANT is at most 16, and 16
when the far end's VC buffer is empty. ``inits_sent`` must have grown by 2
and ``init_answers`` by 1 since the call, which shows that the far end went
up on the answer. ``acks_out_of_window`` must stay 0, and every word of the
source must arrive in order from the first index after those acknowledged
before the restart.

A reset of the partner in the middle of a warm initialization is played with
``partner_reset_on_init(h, 1, 2, 1, 20.0, 100)`` followed by
``partner.reset_link(0, 200.0)``. The partner goes down warm, and a cold reset
of 20 ns starts as its second INIT with SEEN goes out. An up far end that went
up on the first one answers the second, and the answer finds the partner
down, before its first INIT after the reset. The partner goes to seen and
sends INIT with SEEN and COLD at once. ``cold_resets`` shows that the reset
was made. An expected number outside the far end's window is sent with
``partner_send_ack`` (or ``partner_send_init_expected`` while the far end is
seen). ``window_restarts`` must then stay 0 and ``cold_starts`` must grow by
one, because only the far end has seen the error.

A reset of the partner after a cold entry of the far end, with the partner up
since, needs an answer of the far end on its way when the partner resets.
The far end sends that answer to an INIT with SEEN that the partner sent in
the seen state, and with short round trips the partner goes up on the far
end's next INIT before it sends a second one. The testbench therefore gives
the partner a receive latency (``partner_receive_latency``) and a way to keep
the seen state long, such as a far end whose lanes retrain and which sends
INIT with SEEN clear meanwhile. It then resets the partner with
``reset_link_hold_init`` once the partner's frame has left and all but the
last answer have arrived (``inits_ignored``). Words that the far end sent
while up, such as the ACK of that frame, are still on their way then and
reach the partner before it can be up again.

The same tools let an answer of the far end reach the partner in the seen
state with no INIT of the far end's seen state before it. The partner is
reset cold as it sends the INIT that the far end will answer, and the reset
lasts past the arrival of the far end's INITs of the seen state, which the
receive latency holds back. The answer then takes the partner from down to
seen, and the answer to the partner's next INIT decides whether it goes up.
A receive latency longer than the far end's lane training lets INITs that
the far end sent before its external reset take the partner to seen, so that
the partner's INITs with SEEN and COLD clear reach the far end after that
reset and before any INIT with COLD from it reaches the partner.

A frame is released only after the far end has committed it, so every
acknowledged word of a VC has reached the far end's VC buffer.
``words_acknowledged`` is a prefix of the stream from its first index while no
frame is lost at a cold start. The counts are never cleared, so a testbench
can compare them with what reached flash at any time during a run.

Self-test
---------

``make -C tb/partner selftest`` builds the model library, a C++ test of the
core alone, the scenario replayer and a Verilator harness with two partners
connected back to back (port 0 at +200 ppm, port 1 at -200 ppm, lane skews
from 0.35 ns to 117.3 ns, jitter zones of 1.2 ns, sample points in the centre
of each lane). All eight VCs send both ways, with frame lengths of 1, 2, 17,
37, 64, 100, 255 and 256 words in a different VC order in each direction, and
1,500 words per VC. VC 3 of port 1 is not drained for the first 200 us, so
port 0 waits for credit, and is then read by the harness with ``partner_pop``
and checked with the SystemVerilog ``stream_word`` of ``link_partner_dpi``.

Every received word is checked against its stream. Every microsecond the
harness also checks, per VC and direction, that ``words_acknowledged`` at the
sender does not exceed ``words_committed`` at the receiver. At the end of
every harness run each VC must have acknowledged every word at both ends, no
GRANT may have been ignored, and no INIT may be sent for 20 us while both ends
are up. Every good run must pass and every bad run must be flagged by its own
checks. A crash, a time-out of the shell or a missing summary line counts as
a failure.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - What it shows
   * - ``core``
     - pass
     - stream check values, clean and error runs of two cores joined bit by
       bit, with a stopped clock and a warm reset, and a run in which one VC
       is checked against a wrong stream inside a skipped range only (0
       mismatches, 1,500 skipped) and another partly (500 mismatches, 1,000
       skipped). An expected number outside A's window, in an ACK, a NACK or
       the INIT with SEEN that would take A up after a warm reset of B,
       must take A down and make both cores start cold with no frame lost, and a warm
       initialization of B cut short by its cold reset between its second
       INIT with SEEN and A's answer must take A from up to seen. So must a
       cold reset of B made while A's answer is on its way after A went up
       cold and B has sent FCTs and a frame since (B with a receive latency
       of 1 us and A with an INIT interval of 24 word periods, so that B
       goes up first). After each every first GRANT must be 16 and every
       later word must arrive in order. After a cold reset of B, with INIT
       every 120 word periods at both ends, every INIT that A sends while
       not up must carry B's COLD, B must stay seen on an INIT with SEEN
       and COLD clear sent by A (``partner_send_init``), A must answer B's
       next INIT with SEEN, UP and COLD, and B must go up on that answer.
       With both ends up and B up since A's entry, A must answer an INIT
       with SEEN and UP clear without COLD, and an answer with SEEN, UP and
       COLD from B must leave A up and unanswered
   * - ``replay``
     - pass
     - the scenarios of ``tests/cases/link`` that the partner can express
       (see Scenario replay)
   * - ``clean``
     - pass
     - every word exactly once and in order, the polled words equal to
       ``stream_word``, no protocol error, CRC error or retry, credit waits,
       GRANT refreshed in time, clock periods of 4.0008 ns and 3.9992 ns to
       within 1e-6 ns over 90,000 cycles
   * - ``stress``
     - pass
     - as clean with lane bit errors at 2e-6 and at 16 chosen words, extra
       ALIGN, a 40 us clock stop with toggling lanes at 60 us, a 2 us stop
       with held lanes at 120 us and warm resets of both ends. NACKs,
       resends, an acknowledgment time-out at either end, both clock losses
       and four returns to up must be seen, with every word exactly once and
       in order
   * - ``cold``
     - pass
     - a cold reset of port 1 when idle, then a second batch of words
   * - ``core_crc``, ``core_duplicate``, ``core_drop``
     - fail
     - planted faults in the core alone
   * - ``core_keep_window``
     - fail
     - A ignores the values outside its window and stays up (4 checks of
       the window runs fail)
   * - ``core_ignore_seen_cold``
     - fail
     - A stays up on B's INIT with SEEN and COLD and answers it without
       COLD, because it entered warm or B has been up since. B reports COLD,
       so it never goes up, and both the case after the warm entry and the
       case after the cold entry fail (4 checks each)
   * - ``core_warm_entry_only``
     - fail
     - the case after the cold entry fails as above (4 checks), the case
       after the warm entry passes
   * - ``core_cold_unconfirmed``
     - fail
     - A follows the rules before the COLD confirmation (37 checks fail).
       B, which reports COLD, waits for good on A's INITs and answers
       without COLD in the cold-entry case, the warm-then-reset case and the
       reset after a cold entry, and A leaves up on B's answer with COLD, so
       that both ends start cold again and the words after it are not all
       delivered
   * - ``bad_crc``
     - fail
     - port 1 sends a wrong CRC-16, no frame is accepted
   * - ``bad_duplicate``
     - fail
     - port 1 commits its 20th accepted frame twice
   * - ``bad_drop``
     - fail
     - port 1 acknowledges its 20th accepted frame and drops it, which the
       acknowledged-word check also reports
   * - ``bad_no_retry``
     - fail
     - port 0 never resends
   * - ``bad_no_credit``
     - fail
     - port 0 ignores credit, frames do not fit and are logged
   * - ``bad_sample_point``
     - fail
     - sample points 0.6 ns off centre with a 1.2 ns jitter zone
   * - ``bad_drift``
     - fail
     - the period check expects 199 ppm where port 0 runs at 200 ppm
   * - ``bad_poll``
     - fail
     - the polled words are compared with the wrong stream
   * - ``bad_init_answer``
     - fail
     - both ends answer INIT with SEEN and UP set and send INIT every 2 word
       periods while not up, so that a second answer reaches an up end. INITs
       then circulate and the quiet-link check fails
   * - ``bad_cold_grant``
     - fail
     - both ends keep the held GRANT at a cold start, and the lower GRANT
       that follows is ignored
   * - ``replay_down_up``
     - fail
     - a down end goes straight up on INIT with SEEN set
       (``init_answer_lost`` and ``init_seen_while_down`` fail)
   * - ``replay_no_answer``
     - fail
     - an up end never answers INIT (four scenarios fail)

Scenario replay
~~~~~~~~~~~~~~~

``selftest/replay.cpp`` plays the scenario files of :doc:`protocol_models`
against two partner cores, A sending and B receiving. The channel between
them decodes every word, so that a word can be lost, held back or corrupted,
and codes it again for the receiving lanes. It has no skew and no bit errors.
Events without a wait take effect in the same word period. A scenario passes
when every line holds and, after the last line, B drains all its VCs, every
offered word is committed exactly once and in order and acknowledged to A,
neither end has logged a protocol error, and no INIT is sent for 2,100 word
periods with both ends up.

The events map onto the partner as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Replay
   * - ``A send vc=V len=L``
     - L more words for A's source on VC V, in frames of up to 256 words
   * - ``B consume``, ``stall B``
     - B's VCs are read only by ``consume``, which pops the words at once
   * - ``hold B ack``
     - B keeps ACK and NACK back until the first event after one became
       pending
   * - ``delay``, ``deliver``
     - the chosen word and everything behind it are held in order, and the
       receiver sees ALIGN meanwhile. The script waits until a word is held
   * - ``corrupt X->Y next frame``
     - the CRC-16 of the next frame is changed, one frame per event
   * - ``clock lost X->Y``
     - no bits reach the receiver for 2 us, and words in flight are lost.
       With ``after X KIND`` the stop starts with that word
   * - ``reset X``
     - a warm reset of 20 ns
   * - ``expect deliver vc=V frames=F``
     - B has committed at least the words of the first F sends on V, and no
       more than were offered
   * - ``expect init X ...``
     - an INIT sent by X since the last event other than a check has these
       fields
   * - ``expect released A seq=N``
     - more than N frames released (no scenario wraps SEQ)
   * - ``expect count B nack=N``
     - reached within the wait limit, and still N after the last line
   * - other checks
     - wait until they hold, for at most 10,000 word periods or the given
       ``within``

Three scenarios cannot be replayed, because they describe the transmit
pipeline of the data link transmitter document, which the partner does not
have. The replayer skips them by name and fails if the list changes.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Reason
   * - ``builder_waits_for_sender``
     - NACK given to A when A is reading a given SEQ, with no receiver behind
       it, and checks on the frames built
   * - ``edf_waiting_entry_reused``
     - ``tx_ready`` pattern of the lane interface and a condition on the
       output register
   * - ``link_lost_reads_in_flight``
     - clock loss at a given read stage of the transmit pipeline

Results
~~~~~~~

With the COLD confirmation rules, ``make -C tb/partner selftest`` gave the
expected result in all 24 runs (``core`` 173 passed, ``core_ignore_seen_cold``
8 failed, ``core_warm_entry_only`` 4 failed, ``core_cold_unconfirmed`` 37
failed, 41 s with the core test and the harness rebuilt). The cold restart
itself is not run by the self-test. It is run at port level by
``cold_restart_up``, and the window errors, the resets during and after an
initialization and the COLD confirmation by the tests of Link lanes, sections
Port level, window errors and a reset during warm initialization, and Port
level, COLD confirmation. With this core the top-level short suite passed 30
of 30 (Top-level testbench, section Data-link rules at the top level).

In the run of ``make -C tb/partner selftest`` with the version before, which
rebuilt every part because the core had changed, all 20 runs gave the
expected result and the replay passed 8 scenarios with 3 not replayable. The
good harness runs ended at 433 us (clean), 548 us (stress) and 906 us (cold)
of simulated time, and the target took 86 s including the builds. The logs
are written to build/partner/logs/. The stress run passed with six other
pairs of seeds (3 and 103 up to 13 and 113) on the version before the frame
history and the INIT release counters were added, and was not repeated with
them. The clean and cold runs were not repeated with other seeds or clock
offsets.

Limitations
-----------

- The receive side does not train. Its sample point per lane is set by
  configuration, and it locks and deskews at once, without the DELAYF sweep
  and the 1,024-cycle wait of the design's lanes.
- The transmit clock offset is fixed for a run, and skew changes only take
  effect cleanly before ``START``.
- Errors are injected only on the partner's transmit lanes, as flipped bits
  in the coded symbols. The forwarded clock itself has no jitter.
- The partner sends one frame at a time per port and never aborts a frame
  except at a link reset or initialization.
- A cold reset empties the partner's own VC buffers, so words that were
  committed there but not yet drained are lost and the stream check then
  reports them.
- The protocol error log cannot tell a far-end fault from a bit error that
  turned one valid symbol into another, so it is exact only in runs without
  lane errors.
- The end that goes up first has its resends and FCTs discarded by the far
  end, which is still in the seen state. Recovery then waits for the
  acknowledgment time-out and the FCT refresh, up to 41 us after a link-up.
  The stress run shows this as its acknowledgment time-out.
- The replay channel is ideal apart from the scripted events, and the
  replayer checks only the scenario lines and the end conditions above.
- The receive latency delays the words after the lanes, so a clock loss or a
  burst of code violations is seen at once and the words before it later.
