Data-link protocol models
=========================

Two Murphi models check the data-link protocol of the link layer specification
and the transmit pipeline of the data link transmitter document. They are in
``murphi/`` and are checked with rumur. ``make -C murphi model`` generates,
compiles and runs cut-down runs of each model under ``build/murphi/``, and
fails if any run reports an error, runs past five minutes or leaves output
without a result and a state count. ``make -C murphi model-full`` runs both
models whole and the message model's restart scope with two VCs, which takes
longer. ``make -C murphi fault-check`` builds one variant per fault and
passes only if every variant fails with its own error.

Message model
-------------

``link_messages.m`` has two ends, each with the initialization rules of the
link layer specification, section Link initialization, and the flags of the
data link (``my_cold``, ``far_cold``, ``far_settled``). End A sends data
frames on two VCs to end B, and B returns ACK, NACK and FCT. A's receiver
sends FCTs but no data, and B's transmitter sends no frames, but a single rule
stands for a frame of B's and A's answer, so that A's expected number is
checked against B's window. Each direction is an in-order queue. Any word at
its head can be lost, and a frame can fail its CRC, which also stands for a
code violation and for a frame cut short. A control word that fails its CRC is
discarded, which is the same as a loss. Either end can be reset (port reset),
and either forwarded clock can be lost, which empties that direction and takes
the receiving end down. B's consumer of VC 0 can stop for good.

Both ends start cold, as after power-up, or warm, as a link that has been up
in one epoch. A also loses its retained state once, by an external reset, in
any state. A then clears its sequence number, retry buffer, SENT and the GRANT
it holds, and reports COLD until it is next up. The words already on the wire
to B still arrive. An end keeps a received COLD as the specification says,
and its INITs outside up carry COLD while its own or a kept far COLD is set. A cold start at either end clears that end's numbers. A
frame that a cold start drops must have been sent while a cold start was due,
that is after an external reset or a window error and before both ends have
made their cold starts. A cold start that drops any other frame is an error.

A word on the wire is delivered, lost or flushed by a reset before its
receiver has sent two periodic INITs after it (``DELAY_INITS`` 2). The model
counts every INIT of an end that is not up, and no answer. The bound holds
when the one-way delay from one data link to the other, lanes and cable
included, is less than one INIT interval (64 word_clk cycles). At most one
period of the receiver's free-running INIT timer then ends while the word is
on the wire, and one more INIT can be waiting from before, because
``init_due`` stays set while the end is up. An
end that is not up sends INIT only when this bound allows it, so the bound
never stops an end from going up.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Model
   * - SEQ
     - modulo 256
     - modulo 4
   * - window (retry buffer)
     - 8 frames
     - 2 frames
   * - repeat range
     - 128 numbers
     - 2 numbers
   * - VCs
     - 8
     - 2
   * - VC buffer
     - 16 blocks of 64 words
     - 1 credit, a frame is one block
   * - GRANT, SENT
     - modulo 256 blocks, modulo 16,384 words
     - modulo 4
   * - words in flight per direction
     - unbounded by the protocol
     - 1 in ``make model``, 2 in ``make model-deep``
   * - periodic INITs of the receiver while a word is on the wire
     - at most 2, from the delay bound
     - at most 2
   * - external resets
     - any number, at either end
     - one, at A, in any state, and the power-up start

The time-outs (acknowledgment, NACK hold) and the FCT refresh are rules that
can fire at any time, so every delay is covered. An up end's answer to INIT is
dropped when its channel is full, which is the same as a lost answer. Per-VC
counts are kept relative to the words that B's consumer has read, so that a
read moves SENT, GRANT and the frame indices back by one. Only differences of
these counts decide anything, so this folds equal states and keeps the modulo
arithmetic. B also keeps its received count per VC since its last cold
start. A's counts after its cold start are placed below B's received count
by that count, and B's cold start moves every count of A's up by the count it
drops, so B's own counts never move.

Pipeline model
--------------

``retry_pipeline.m`` is the transmitter of the data link transmitter document,
one rule firing per word-clock cycle with that cycle's inputs as rule
parameters. It contains the frame table, the retry buffer contents (each word
records the SEQ, VC and position of the frame that wrote it), ``oldest``,
``next``, ``send``, the builder, the sender states, both read stages, the word
queue, the output register, the rewind request and the control-word
arbitration. The inputs are ``tx_ready`` (never in two consecutive cycles),
ACK or NACK with the far end's expected number, a frame offer of either VC and
1 or 2 words, the time-out, a lost and regained link, a control word and a
frame that fails at the far end. The far end checks every word and advances
its expected number on a good frame in order. The model uses 2 entries, SEQ
modulo 4, frames of 1 or 2 words and a limit of 2 for the word queue and the
reads in flight together.

The model follows the stages of ``dlink_tx`` and ``data_link``:

.. list-table::
   :header-rows: 1

   * - Decision
     - Cycle in which it is taken
   * - ACK or NACK
     - checked against the window in the cycle it arrives, and acted on in
       the next (``oldest`` moves, a NACK sets the rewind). An answer that
       arrives while a staged one releases frames is dropped
   * - frame start
     - picked a cycle ahead from ``send``, or from ``oldest`` after a rewind
       or once ``send`` has left the window, and started in the next cycle if
       the sender is still idle. No pick is made in a cycle that releases
       frames or in the cycle after a release or a start, and whether
       ``send`` has left the window is registered a cycle earlier
   * - control word
     - chosen in one cycle, given its CRC-8 in the next and offered to the
       output register from the third. A new word is chosen only while both
       stages are empty

ACK and NACK never arrive in two consecutive cycles, because ``rx_valid``
never comes in two consecutive cycles ("Link lanes", section Lane FIFO). The
model takes this as an input rule, so it never drops an answer, and neither
does the RTL.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Model
     - Property
     - Form
   * - messages
     - a frame is committed in order per VC and once only
     - assertion on the frame's index parity at commit
   * - messages
     - a frame is released only after it was committed
     - assertion at release
   * - messages
     - the VC buffer never overflows
     - assertion at commit and invariant
   * - messages
     - ACK, NACK and INIT numbers stay within the window, GRANT never goes
       back
     - assertions
   * - messages
     - a word that a state does not expect (a frame at A)
     - error
   * - messages
     - while both ends are up, B's expected number lies in A's window and
       the GRANT that A holds is not ahead of B's offer
     - invariants
   * - messages
     - an expected number outside the window only after an external reset
       or a window error
     - assertion
   * - messages
     - a cold start drops a frame only if the frame was sent while a cold
       start was due
     - assertion at the cold start
   * - messages
     - the link comes up, and each VC keeps delivering, VC 1 also when VC 0
       has stopped
     - liveness after the faults stop, and deadlock detection
   * - pipeline
     - every frame sent carries the words of its own SEQ, in order, complete,
       with its own VC
     - assertions at the far end
   * - pipeline
     - frames start only inside the window, the queue never overflows
     - assertions and invariants
   * - pipeline
     - frames keep being accepted
     - liveness after the faults stop, and deadlock detection

Liveness is demanded only in states after a rule has stopped all losses,
corruption, resets and clock losses. A path through a reset would otherwise
excuse a lost credit. The time-outs and the FCT refresh still fire in those
states.

What the models leave out
-------------------------

Frame contents and CRCs are not modelled, only their identity. The message
model has one data direction. B's frames and A's answers are one rule, taken
only while both channels are empty. Only one external reset is modelled, of
A. The delay bound is counted in the receiver's periodic INITs, so a word can
stay on the wire for as long as its receiver is up, and the receiver's answers are not
counted. The 1-word channel of ``make model`` never holds two words in one
direction at once, and the 2-word configuration (``make model-deep``) was not
run to completion. The pipeline model checks the
transmitter alone and takes the credit check as given (it is checked in the
message model), and it has no port reset other than the lost link. Its
builder starts a frame in the cycle of the offer, so the three-cycle source
handshake of the RTL and its registered credit and free-entry tests are not
modelled. The loss and return of the link are one event, in which the
release up to the far end's expected number takes effect at once.

The whole message model runs past the five-minute budget (82,071,156 states
in 1,572 s with 2 threads on a shared machine), and so does its restart
scope with two VCs and the consumer stop off (34,589,066 states in 578 s).
``make model`` therefore runs four cut-down scopes of it:

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Left out
   * - ``link_messages-warm``
     - ``COLD_RESTART`` 0
     - external reset, cold power-up start
   * - ``link_messages-one-vc``
     - ``VC_COUNT`` 1, ``CONSUMER_STOP`` 0
     - second VC, consumer stop
   * - ``link_messages-restart-one-vc``
     - as above, ``ANY_RESETS`` 0
     - more than one port reset, port resets of B, clock losses
   * - ``link_messages-drops``
     - as ``link_messages-one-vc``, ``LIMIT_B_DROPS`` 1, ``MAX_B_DROPS`` 2
     - more than two port resets of B and clock losses towards B

The liveness of VC 1 while VC 0 has stopped is shown in ``make model`` only
without the external reset. The whole pipeline model, with both VCs and its
liveness pass, also runs past the budget. ``make model`` runs it twice: with
both VCs and the liveness properties set true (``CHECK_LIVENESS`` 0), which
keeps every assertion, invariant and the deadlock check, and with one VC and
everything. With one VC the check that a frame is sent with its own VC cannot
fail, so that property is covered by the first run only, and liveness with
two VCs is shown only by ``make model-full``.

Results
-------

The message model rows come from the third model run record of 2026-12-23,
with rumur v2025.02.02-1 and 2 threads on a shared machine. The rows of
``make model`` and ``make fault-check`` come from one run of each. The whole
model and the restart scope with two VCs were run by hand with the same
settings, not through ``model-full``, and the whole pipeline model was not
run again. A failing variant stops at whichever error the two threads meet
first, so its state count changes from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - link_messages, without the external reset (``link_messages-warm``)
     - 3,364,288
     - 48 s
     - no error
   * - link_messages, one VC, consumer stop off (``link_messages-one-vc``)
     - 692,854
     - 9 s
     - no error
   * - link_messages, one VC, one port reset (``link_messages-restart-one-vc``)
     - 483,712
     - 6 s
     - no error
   * - link_messages, one VC, two drops of B (``link_messages-drops``)
     - 1,698,078
     - 23 s
     - no error
   * - link_messages, two VCs, one port reset, consumer stop off (``link_messages-restart``)
     - 34,589,066
     - 578 s
     - no error
   * - link_messages whole
     - 82,071,156
     - 1,572 s
     - no error
   * - retry_pipeline, both VCs, liveness off
     - 3,354,226
     - 94 s
     - no error
   * - retry_pipeline, one VC
     - 549,578
     - 37 s
     - no error
   * - link_messages, FCT refresh off
     - 6,627,376
     - 114 s
     - liveness of VC 1 violated
   * - link_messages, expected number cleared by port reset
     - 152,312
     - 1 s
     - expected number outside the window while both ends agree
   * - link_messages, no answer to INIT
     - 2,946,536
     - 44 s
     - liveness "link comes up" violated
   * - link_messages, COLD kept only while not up
     - 701,726
     - 8 s
     - liveness "link comes up" violated
   * - link_messages, COLD with SEEN kept by an up end
     - 34,549
     - 0 s
     - frame lost by a cold start
   * - link_messages, COLD cleared by a port reset
     - 50,841
     - 1 s
     - frame lost by a cold start
   * - link_messages, an answer with COLD takes an up end to seen
     - 15,434
     - 0 s
     - frame lost by a cold start
   * - link_messages, no COLD in an answer
     - 535,724
     - 6 s
     - liveness "link comes up" violated
   * - link_messages, own-COLD end up without COLD
     - 61,558
     - 0 s
     - frame lost by a cold start
   * - link_messages, no delay bound
     - 148,337
     - 1 s
     - frame lost by a cold start
   * - retry_pipeline, builder stall off
     - 175,944
     - 3 s
     - data word read from an entry being refilled
   * - retry_pipeline, reads in flight kept on link loss
     - 404,332
     - 8 s
     - data word out of order
   * - retry_pipeline, no wait after a release before the next pick
     - 621,278
     - 14 s
     - frame sent outside the window
   * - retry_pipeline, whole model (``model-full``, second model run record of 2026-12-21)
     - 3,354,226
     - 1,196 s
     - no error

Two rules of the data link have no fault variant that fails. With rule 1
taken after a warm entry only (``SETTLED_BY_WORDS`` 0) and without the window
error recovery (``WINDOW_RECOVERY`` 0), the one-VC scope passes (1,254,986
and 692,854 states), so neither is in ``make fault-check``. The first is
covered by the port test ``reset_after_cold_entry``, and the recovery by the
port tests ``window_error_cold``, ``window_error_nack`` and
``window_error_init``.

Findings and decisions
----------------------

An up end that ignored INIT with SEEN left the far end waiting in the seen
state for good when the INIT that took the first end up was lost. Resending
INIT while up until a word of the far end arrived did not help, because a
down end could be taken straight up by a stale INIT with SEEN, after which an
INIT without SEEN from before the far end's reset took the other end down
again. The specification now has the UP flag, an up end answers INIT that has
SEEN but not UP, and a down end goes only to the seen state.

Without the periodic FCT the link stops delivering when the last FCT after a
change of GRANT is lost. With it, credit lost with a dropped clock comes
back, and FCTs need no acknowledgment.

A port reset that clears the expected number makes the receiver accept a
resent frame twice. The model stops on it earlier, when B's expected number
falls outside A's window while both ends agree.

The NACK hold rules pass as written. A repeat does not replace a waiting NACK.

In the pipeline, the EDF takes its SEQ and CRC from the table when it is
loaded, so the builder may refill the entry once the EDF is in the output
register even if the frame was released earlier. A first version of the
pipeline model compared the EDF with the table at the far end and reported
this as an error. The check now compares the words with what was built. The
builder must stall while the sender reads the entry it would fill, and the
read stages must be cleared when the link drops a frame.

With the RTL's stages in the model, a frame start must wait a cycle after any
release, because the registered test of whether ``send`` has left the window
lags the release by one cycle. Without the wait, a resend of frame 0 that an
ACK(2) releases in its last cycle is followed at once by a start of frame 1
from the stale ``send``, outside the window. The staged model found no other
error, and no deadlock.

Each initialization rule of the data link is needed:

.. list-table::
   :header-rows: 1

   * - Rule taken out (variant)
     - Failure
   * - COLD kept only while not up (``link_messages-cold-while-down``)
     - the link never comes up in one epoch
   * - COLD of an INIT with SEEN kept by an up end
       (``link_messages-seen-cold-kept``)
     - a cold start of one end drops a frame that no reset called for
   * - COLD cleared by a port reset (``link_messages-far-cold-reset``)
     - the same
   * - an answer (UP set) with COLD also takes an up end to seen
       (``link_messages-answer-resets``)
     - the same, an up end and its answer make an extra pair of cold starts
   * - no COLD in an answer (``link_messages-no-answer-cold``)
     - the link never comes up in one epoch
   * - an end with its own COLD goes up on an INIT without COLD
       (``link_messages-up-without-cold``)
     - a reset end goes up on INITs sent before its COLD arrived, and a
       frame is lost or released uncommitted
   * - no delay bound (``link_messages-unbounded-delay``)
     - a far COLD repeated in an INIT arrives after both ends have made
       their cold starts and starts an extra pair, which drops a frame

The last row is the reason for the delay bound. An end repeats a kept far
COLD in its INITs, and with an unbounded delay such an INIT can reach the
far end after a later warm entry there. The far end, entered warm, takes it
as a new reset, and both ends make a cold start that no reset called for.
INITs that carry only the end's own COLD pass every scope without a bound
(the third model run record of 2026-12-23), but the data link repeats the
far COLD.

Scenario files
--------------

Every counterexample is kept as a scenario in ``tests/cases/link/`` for the
link partner and the data-link testbench, except the trace of the variant
without the wait after a release and the traces of the cold restart, which
have no scenario yet. The cold restart is played at port level instead
(``cold_restart_up`` and ``cold_restart_warm`` in the Link lanes document). A scenario is a
text file with one event per line, and ``#`` starts a comment. Sizes are in
words of the full design.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``link up``
     - both ends complete initialization
   * - ``A send vc=V len=L``
     - offer a frame of L words on VC V to A's transmitter
   * - ``A send init seen=S``
     - A sends one INIT with SEEN = S
   * - ``A ack seq=N``, ``A nack seq=N``
     - A's transmitter receives ACK(N) or NACK(N)
   * - ``B consume vc=V words=W``
     - B's switch reads W words of VC V
   * - ``stall B vc=V``
     - B's switch stops reading VC V
   * - ``hold B ack``
     - B's next ACK waits until the next event
   * - ``drop X->Y next KIND``
     - lose the next word of that kind (frame, ACK, NACK, FCT, INIT) in that
       direction, optionally with field values
   * - ``delay X->Y next KIND``, ``deliver X->Y next KIND``
     - hold that word back, and release it later
   * - ``corrupt X->Y next frame``
     - the next frame fails its CRC
   * - ``clock lost X->Y``
     - the forwarded clock in that direction stops, everything in flight is
       lost, and the lanes retrain
   * - ``reset X``
     - port reset of end X
   * - ``wait A timeout``
     - let the acknowledgment time-out expire
   * - ``lane ready pattern=P``
     - ``tx_ready`` pattern for the data-link testbench (slow: once every 5
       cycles)
   * - ``... when CONDITION``
     - apply the event in the cycle where the condition holds (``A loaded EDF
       seq=N``, ``A reading seq=N``, ``B FCT vc=V`` after the FCT is sent)
   * - ``expect deliver vc=V frames=F``
     - B's switch has read F frames of VC V, in order
   * - ``expect no duplicate``
     - no frame was committed twice
   * - ``expect credit A vc=V available=W [within T]``
     - 64 x GRANT - SENT at A is W words, within T word periods if given
   * - ``expect released A seq=N``
     - the frame N has left A's retry buffer
   * - ``expect init X expected=N``, ``expect init X seen=S up=U``
     - the next INIT from X has these fields
   * - ``expect state X STATE``, ``expect link up``
     - link state of an end (down, seen, up), or both ends up
   * - ``expect count B nack=N``
     - B has sent N NACKs
   * - ``expect frame seq=N vc=V len=L intact``
     - the frame N was sent with its own VC, length and words
