Data-link protocol models
=========================

Two Murphi models check the data-link protocol of the link layer specification
and the transmit pipeline of the data link transmitter document. They are in
``murphi/`` and are checked with rumur. ``make -C murphi model`` generates,
compiles and runs two cut-down runs of each model under ``build/murphi/``,
and fails if any run reports an error, runs past five minutes or leaves
output without a result and a state count. ``make -C murphi model-full``
runs both models whole, which takes longer. ``make -C murphi fault-check`` builds one variant per fault and passes
only if every variant fails with its own error.

Message model
-------------

``link_messages.m`` has two ends. End A sends data frames on two VCs to end B,
and B returns ACK, NACK and FCT. Both ends run link initialization with SEEN
and UP. Each direction is an in-order queue. Any word at its head can be lost,
and a frame can fail its CRC, which also stands for a code violation and for a
frame cut short. A control word that fails its CRC is discarded, which is the
same as a loss. Either end can be reset (port reset), and either forwarded
clock can be lost, which empties that direction and takes the receiving end
down. B's consumer of VC 0 can stop for good.

A can also lose its retained state once, by an external reset, while both
ends are up and no INIT of A's is on the wire. A then clears its sequence
number, retry buffer, SENT and the GRANT it holds, and sets COLD in every INIT
until it is next up. The words already on the wire to B still arrive. B keeps
a COLD that it receives in the down or seen state, or in the INIT without
SEEN that takes it from up to seen, until its next entry to up, and keeps it
through a port reset. That entry is then a cold start: B sets its expected
number to 0 and takes the frames received since its last cold start off its
offered credit. A's cold start at its own entry to up ignores the expected
number of the INIT that took it up. A warm entry to up whose expected number
lies outside A's window can follow only a cold restart, when B has not made
its own cold start yet. A then stays down and sets COLD again, so that both
ends start cold.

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
   * - external resets
     - any number, at either end
     - one, at A, with both ends up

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
     - an expected number outside the window at link-up only after a cold
       restart
     - assertion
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
model has one data direction. A's receiver and B's transmitter carry no
frames, and A sends no FCTs. Only one external reset is modelled, of A, while
both ends are up and no INIT of A's is on the wire. B never sends COLD, so
A's handling of a COLD from B is not checked. A restart while B is not up,
or with an INIT of A's still on the wire, is left out because the model then
fails (see Findings and decisions). The 1-word channel of ``make model`` never holds two
words in one direction at once. The 2-word configuration
(``make model-deep``) was not run to completion. The pipeline model checks the
transmitter alone and takes the credit check as given (it is checked in the
message model), and it has no port reset other than the lost link. Its
builder starts a frame in the cycle of the offer, so the three-cycle source
handshake of the RTL and its registered credit and free-entry tests are not
modelled. The loss and return of the link are one event, in which the
release up to the far end's expected number takes effect at once.

The whole message model runs past the five-minute budget (20,679,712 states
in 355 s with 2 threads on a shared machine). ``make model`` therefore runs
it twice: without the cold restart (``COLD_RESTART`` 0, the model of the
earlier records), and with it but without the consumer of VC 0 that stops
for good (``CONSUMER_STOP`` 0). The liveness of VC 1 while VC 0 has stopped
is then shown only without the restart. The whole pipeline model, with both
VCs and its liveness pass, also runs past the budget. ``make model`` runs it
twice as well: with both VCs and
the liveness properties set true (``CHECK_LIVENESS`` 0), which keeps every
assertion, invariant and the deadlock check, and with one VC and everything.
With one VC the check that a frame is sent with its own VC cannot fail, so
that property is covered by the first run only, and liveness with two VCs is
shown only by ``make model-full``.

Results
-------

The rows without the cold restart come from ``make -C murphi model``,
``make -C murphi fault-check`` and ``make -C murphi model-full`` with rumur
v2025.02.02-1 and 2 threads, run on 2026-12-21 and recorded in the second
model run record of that date. The rows of the cold restart, and the new
figures of the cut-down runs, come from ``make -C murphi model fault-check``
run once with the present model. The whole message model was run once by
hand with the same settings, not through ``model-full``, and the whole
pipeline model was not run again. The machine was shared with other jobs, so the times are longer
than the models alone would take.

The passing runs of the first record gave the same state counts when
repeated, and their times varied by about 10%. A failing variant stops at
whichever error the two threads meet first, so its state count changes from
run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - link_messages without the cold restart (``link_messages-warm``)
     - 2,053,824
     - 25 s
     - no error
   * - link_messages with the cold restart, consumer stop off
       (``link_messages-cold``)
     - 10,339,856
     - 174 s
     - no error
   * - link_messages whole
     - 20,679,712
     - 355 s
     - no error
   * - retry_pipeline, both VCs, liveness off
     - 3,354,226
     - 162 s
     - no error
   * - retry_pipeline, one VC
     - 549,578
     - 67 s
     - no error
   * - retry_pipeline, whole model (``model-full``)
     - 3,354,226
     - 1,196 s
     - no error
   * - link_messages, FCT refresh off
     - 22,151
     - 1 s
     - deadlock
   * - link_messages, expected number cleared by port reset
     - 15,084
     - 0 s
     - VC buffer overflow (frame accepted twice)
   * - link_messages, no answer to INIT
     - 1,777,024
     - 35 s
     - liveness "link comes up" violated
   * - link_messages, COLD taken only while not up (the rule of the data
       link before its repair)
     - 43,963
     - 1 s
     - expected number of B outside A's window
   * - link_messages, COLD with SEEN kept by an up end
     - 1,469,569
     - 7 s
     - expected number of B outside A's window
   * - link_messages, COLD cleared by a port reset of B
     - 9,261
     - 0 s
     - expected number of B outside A's window
   * - retry_pipeline, builder stall off
     - 93,313
     - 4 s
     - data word read from an entry being refilled
   * - retry_pipeline, reads in flight kept on link loss
     - 281,339
     - 9 s
     - data word out of order
   * - retry_pipeline, no wait after a release before the next pick
     - 618,226
     - 23 s
     - frame sent outside the window

Findings and decisions
----------------------

An up end that ignored INIT with SEEN left the far end waiting in the seen
state for good when the INIT that took the first end up was lost. Resending
INIT while up until a word of the far end arrived did not help, because a
down end could be taken straight up by a stale INIT with SEEN, after which an
INIT without SEEN from before the far end's reset took the other end down
again. The specification now has the UP flag, an up end answers INIT that has
SEEN but not UP, and a down end goes only to the seen state.

Without the periodic FCT the link deadlocks when the last FCT after a change
of GRANT is lost. With it, credit lost with a dropped clock comes back, and
FCTs need no acknowledgment.

A port reset that clears the expected number makes the receiver accept a
resent frame twice, which shows up as a VC buffer overflow.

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

An expected number outside the window never arrives without an external
reset. After a cold restart of A it arrives when A is taken down again by a
port reset after its own cold start and before B has made its own, because
B's INITs still carry the expected number from before the restart. Staying
down with COLD set, which the partner does, passes the model.

A cold restart of A while both ends are up needs three rules to pass.

* B must keep a COLD that arrives while it is up. The INIT without SEEN that
  takes B to seen is the only COLD that B sees when A goes up before its next
  INIT (one INIT from A, two from B that take A up, and A's answer, without
  COLD, to B's third). With COLD taken only while not up, B goes up warm with
  its old expected number and credit.
* B must not keep the COLD of an INIT with SEEN that arrives while it is up.
  That INIT is A finishing the cold start that B has made already, because A
  sends INIT every interval until it is up. Kept, it makes B's next entry to
  up a cold start of B alone, for example after a port reset of A, and B then
  expects SEQ 0 while A goes on from its window.
* B must keep its COLD through its own port reset. Otherwise a port reset of
  B after A's cold start and before B's entry to up lets B go up warm on A's
  answer.

A restart while B is not up is not safe. In the trace found, A's port reset
leaves an INIT without SEEN on the wire, A is then reset cold, and that INIT
takes B to seen without COLD. B's next two INITs take A up, so A goes up
before any INIT of its own reached B, and B goes up warm on A's answer. A
restart while B is seen for any other reason gives the same trace. The link
layer specification does not prevent it, and the model leaves these cases
out.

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
