Protocol models
===============

The ordering and replay rules of Bise-ERU are checked in two Murphi models
with rumur, at the smallest size where requests collide: 2 lines, 2 read tags
and 2 write tags. The message model (``model/link_messages.m``) follows the
frames between the unit and one DIMM. The pipeline model
(``model/replay_pipeline.m``) follows the log rings, the oldest-sequence
registers, the replay merge and the match window cycle by cycle. Both pass
with the rules of the Bise-ERU specification plus the changes listed under
Decisions, and each rule removed gives a counterexample that is also a
directed test.

``make model`` builds and runs both and fails if either fails or runs past
5 minutes. ``make model-counterexamples`` builds every variant with one rule
switched off (a ``false`` constant at the top of the model) and fails unless
each one fails with its expected message. Outputs and traces go to
``build/model/``. The runs use 4 threads.

Message model
-------------

The unit logs each command by tag with its line, its data (a write) or the
data it must return (a read), a retry bit and its place in issue order. The
framer sends the oldest queued tag in a frame of its own when a command
credit is left. Frames travel in two FIFO channels, each 2 frames deep. A frame
can be corrupted or lost as a unit, a response can carry an error status, and
the link can drop, which empties both channels. Together these are the link
errors, at most 2 in a run. A lost frame makes the next frame in that
direction fail its sequence check, which is how the frame sequence number is
modelled.

The DIMM executes commands in arrival order against a 2-line memory, queues
their responses, answers a bad frame with one NAK and then ignores everything
until a SYNC, and on SYNC drops its queue and answers with a SYNC_ACK. Every
command to line 1 is answered with an error status, so the persistent-error
path runs in every trace that touches line 1. Beyond that, the DIMM can fail a
write without writing it, or write it and lose its completion, each at the
cost of one link error, also while replayed writes are in flight. A response
can also share the frame of a write completion of line 0 that carries an error
status. The checker takes the two responses of such a frame in one step and
holds back good responses as the specification's receive checks describe, so
a trace can fail one write of a line while a newer write of that line, or a
read behind it, succeeds. The sequencer goes from QUIESCE (frames discarded)
through one retrain step, which empties both channels and sends the SYNC, to
RESYNC, REPLAY and NORMAL. A timeout can hit any outstanding tag once every
frame sent up to that tag has been answered or lost (see Decisions).

The match window is that of the specification at a depth of 1 entry, with
its replayed bits, the in-flight counter and the counter of replayed writes
whose entry was overwritten. A live read of a line is taken only while the
second counter is zero and no entry holds that line. With 2 write tags the
case that needs the second counter is reached: write w0 of line 0 loses its
completion, the newer write of line 1 overwrites w0's entry and is then
retired with an error, and w0 is left in flight with the in-flight count at
the depth.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Read and write tags
     - 2 and 2
     - 256 and 256
   * - Lines, data values
     - 2, 3
     - 2\ :sup:`46`, 512 bits
   * - Command credits
     - 2
     - 255
   * - ``MATCH_WINDOW_DEPTH``
     - 1
     - 32
   * - Channel depth each way
     - 2 frames
     - link FIFO, wire and DIMM buffers
   * - Responses per upstream frame
     - 1, or 2 beside a failing write completion of line 0
     - one read response and two write completions
   * - Link errors
     - 2
     - unbounded

Pipeline model
--------------

One rule firing is one ``mc_clk`` cycle. Its inputs are chosen freely each
cycle: an issue (read, write or none), a retirement (a completion of a sent
tag, writes in order, or a timeout), whether the framer takes a replayed
command, and a fault that starts recovery. The tables are those of the
specification at a reduced width: two rings of 2 tags with valid bits, a 3-bit
issue sequence number (8 values, half range 4), the oldest-sequence register
of each ring with its pointer, and the window ring with its in-flight counter.

The replay engine walks each ring from its next issue slot, which is the
oldest slot in round-robin order. Each head is read from the tag log SRAM one
cycle after its address, and the next read is issued in the cycle the head is
taken. A head whose valid bit is clear is dropped and the walk goes on. When
both heads are present the older sequence number goes first, and when one
ring is finished the other goes alone. QUIESCE, RETRAIN and RESYNC are
collapsed into one cycle.

The RTL pipeline differs from the model in three ways, which the model does
not cover and the testbench's replay-order and no-skip checks do. The replay
engine walks each ring from its oldest outstanding slot to the next issue
slot, which visits the same valid slots in the same order. Each ring reads
one word per cycle ahead of the merge into a four-place buffer, with every
SRAM access arbitrated a cycle ahead, so data arrives two cycles after its
request. The oldest-sequence register reloads two cycles after its pointer
moves, which only errs further towards stalling issue.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Model
     - How
   * - Ownership
     - both
     - A tag is returned only while the unit owns it, exactly once per issue, and a response is accepted only for the issue it belongs to
   * - Data
     - messages
     - A good read returns the newest write to its line issued before it, unless such a write was retired with an error
   * - Order
     - both
     - The DIMM sees the commands of each SYNC period in issue order, none twice. The replay sends every valid tag in issue order, never a retired tag and never one twice
   * - Credits
     - messages
     - Never more than 255 (here 2) commands held at the DIMM, never a credit above the grant
   * - Sequence range
     - pipeline
     - Every outstanding command is within half the range of the newest, and the oldest register is never newer than the oldest entry
   * - Window
     - both
     - A live read of a line can be taken only while no replayed write of that line is in flight, and the two counters equal the replayed writes in flight and those of them without an entry. The pipeline model, which has no lines, checks that every replayed write in flight is in the window when a live read is taken
   * - Progress
     - both
     - rumur ``liveness``: from every reachable state, a state with no outstanding tag, an empty window and NORMAL can be reached. Deadlock detection ``stuck`` is on as well.

The progress check uses rumur's own liveness support. It proves that no state
is a trap, not that every fair run makes progress, so a cycle that the
environment could always leave is not reported. That is enough for the retry
limit, because without it a command on the failing line can never return.

Results
-------

.. list-table:: Runs with 4 threads
   :header-rows: 1

   * - Model
     - Rule removed
     - States
     - Time (s)
     - Result
   * - link_messages
     - none
     - 11,125,695
     - 218
     - pass
   * - replay_pipeline
     - none
     - 336,424
     - 20
     - pass
   * - link_messages
     - ``SCHEDULER_RULE``
     -
     - 0
     - fails, a read returns later data
   * - link_messages
     - ``RETRY_LIMIT``
     -
     - 129
     - fails, liveness
   * - link_messages
     - ``CLEAR_WINDOW``
     -
     - 0
     - fails, in-flight counter wrong
   * - link_messages
     - ``RELEASE_ON_ANY_RETIRE``
     -
     - 0
     - fails, in-flight counter wrong
   * - link_messages
     - ``RESYNC_DISCARDS_STALE``
     -
     - 0
     - fails, stale RESP in RESYNC
   * - link_messages
     - ``SYNC_ECHO``
     -
     - 0
     - fails, credit returned twice
   * - link_messages
     - ``HOLD_AFTER_FAILED_WRITE``
     -
     - 0
     - fails, a read returns data from before a failed write
   * - link_messages
     - ``HOLD_BEHIND_LOST_WRITE``
     -
     - 2
     - fails, a read returns an older write's data
   * - link_messages
     - ``TIMEOUT_AFTER_LOSS``
     -
     - 0
     - fails, late response accepted
   * - link_messages
     - ``HOLD_WHILE_OUTSIDE``
     -
     - 0
     - fails, a live read passes a replayed write of its line
   * - replay_pipeline
     - ``ISSUE_STALL``
     -
     - 1
     - fails, replay out of issue order
   * - replay_pipeline
     - ``SEND_MASKS_TIMEOUT``
     -
     - 0
     - fails, a tag sent in the cycle it retires

A variant stops at its first error. Without ``TIMEOUT_AFTER_LOSS`` it is a
late response accepted for a reissued tag (Decisions, item 4).
``HOLD_WHILE_OUTSIDE`` puts back the former window rule, under which live
reads wait while more than ``MATCH_WINDOW_DEPTH`` replayed writes are in
flight or their line matches an entry. Of the 218 s of the message model,
about 47 s are the state search and the rest is the liveness pass, which runs
on one thread.

What the models leave out
-------------------------

* Frame packing (three reads, or a write with a read), byte masks,
  attributes, opcodes and the CRC itself. A frame carries one command or one
  response, or a second response after a failing write completion of line 0,
  and a corrupted frame is just marked bad. A read response ahead of the
  failing completion in one frame is left out, since the checker holds it
  back either way, and so is a second response beside a failure of line 1,
  which adds about 3 million states but no case. The link error
  injection of release 1.2 corrupts one frame to the DIMM or makes the
  checker fail one RESP frame, which is the model's corrupted frame in each
  direction, so the models were neither changed nor run again for it.
* Frame sequence numbers as numbers. A loss marks the next frame bad.
* Write credits, the credit fields' width, and credits returned later than
  their response.
* The input stage. A command is taken and logged in one step, which allows
  every issue order that the scheduler rules allow.
* RETRAIN as a state, its 4,096-cycle limit, ``rx_trained``, the link FIFOs
  and their flush handshake, CSR access, resets, and the pass-through.
* Timing. Timeouts come only after a loss, and the 2,048-cycle RESYNC limit
  only when no SYNC or SYNC_ACK is in flight.
* A window deeper than 1. An entry can leave out of ring order (a newer
  replayed write retired with an error while an older one's completion is
  lost), and a push into that hole must not count as an overwrite. A single
  entry has no holes, so this is not checked.
* A DIMM that drops a write without executing it.
* In the pipeline model, the framer queue and the DIMM. Live commands count
  as sent when logged, retry bits are not kept, and lines are not modelled
  (the window check is by tag). Sent writes retire in order there, so no
  replayed write loses its entry while the in-flight count is at most the
  depth, and the model keeps that count as the live reads' only hold. The
  counter of writes without an entry is checked in the message model alone.

Decisions
---------

The models needed these rules, which the specification does not state or
states differently. Each is written as the change we propose to the
specification.

#. **SYNC_ACK names its SYNC.** A SYNC_ACK that the DIMM queued before a
   second link drop arrives during the next RESYNC and is taken for the new
   one. Credits are then loaded before the DIMM has seen the new SYNC, and a
   response from the old period adds a credit on top of the full grant. The
   SYNC frame carries the low 8 bits of RECOVERIES in slot 0 bits 7:0, the
   DIMM copies slot 0 of the SYNC into slot 0 of its SYNC_ACK, and RESYNC
   accepts only a SYNC_ACK with sequence 0 and that slot 0.
#. **RESYNC discards other frames.** Responses that the DIMM queued before
   the SYNC arrive in RESYNC after almost every recovery with traffic. As
   written, each is an unexpected frame type and starts a second recovery.
   While waiting for the SYNC_ACK, the checker discards every other frame,
   and every frame that fails its checks, without starting recovery. The
   2,048-cycle limit covers a lost SYNC or SYNC_ACK.
#. **The window and counter release on every retirement.** A replayed write
   retired with an error (error status with the retry bit set, or a
   timeout) never completes, so its entry and its count would stay for good.
   An entry leaves, and the counter drops, when its tag retires in any way.
   The counter knows its writes by a replayed bit per write tag, set when the
   write is replayed and cleared by retirement or recovery.
#. **Timeouts must come after every answer.** The model relies on a timeout
   never racing a response still in flight. Without that, a tag retired with
   an error after its second timeout can be reissued by the scheduler, and
   the late response of the old command is then accepted for the new one.
   The specification's statement that such a response "names no outstanding
   tag" holds only while the tag is not reused. We propose that a timeout of
   a tag whose retry bit is set also starts recovery after retiring it, so
   the late response is discarded by QUIESCE and the DIMM's SYNC before the
   scheduler can reuse the tag. This change is not yet checked in the model.
#. **A send beats a timeout.** In the cycle a tag is sent, live or replayed,
   its age is cleared and a timeout of that tag is not taken. Otherwise the
   replay engine can send a tag in the cycle it is retired. This belongs in
   the interface specification's table of requests that meet.
#. **The oldest register follows retirements out of order.** Reads retire in
   any order, so the oldest entry can be invalid while younger ones remain.
   Each ring's oldest pointer moves past invalid entries one per cycle while
   the ring is not empty, and the register is reloaded from the tag log one
   cycle after each move. The register of an empty ring is ignored, and an
   issue into an empty ring loads the register directly. With this, the model
   confirms that the register is never newer than the oldest entry.
#. **Replay walks from the next issue slot.** Each ring is walked over all its
   slots from the scheduler's next tag, which is the oldest slot in
   round-robin order, and invalid slots are skipped. The replay ends when both
   walks are done, also when the last tags retire before they are sent.
#. **A failed write leaves its line undefined.** After a write is retired with
   an error, a read of that line returns whatever the DIMM holds until the
   next write to the line. The data check allows this.
#. **The DIMM takes a good SYNC in any state.** A SYNC that passes CRC and
   parity is accepted whatever its sequence number and whether or not the
   DIMM is ignoring frames.
#. **Good responses do not pass a failed or lost write completion.** A
   replay resends only the outstanding tags, so a newer command of the line
   that was already taken as final is overwritten when a failed write is
   replayed. Relying on the DIMM to complete writes in arrival order, the
   checker holds a write completion while an older write is outstanding, and
   holds the read response and any later completion in the frame of a write
   completion that goes to replay. Error statuses are never held: a failing
   write held behind a lost one must still start recovery, or a read of its
   line is taken with the data from before it.

A SYNC_ACK outside RESYNC stays a framing error as specified, and costs one
recovery.

Counterexamples
---------------

Each trace below is written as a directed test at the ports. Tags and lines
are those of the trace, and the DIMM model of the testbench is steered where a
step needs it.

Scheduler rule removed (a replayed read returns later data)
   Issue read r0 and read r1 of line A, then write w0 of line A (the rule
   forbids this). The DIMM answers r0, executes r1 and w0, and holds r1's
   response. Drop ``rx_trained`` before the response is sent. After recovery
   r1 is replayed after w0 was executed, so it returns w0's data instead of
   the data before w0. The test checks that the testbench's scheduler model
   never issues w0 while r1 is outstanding, and that a read returns the old
   data when the rule is kept.

Retry limit removed (recovery repeats for good)
   Let the DIMM answer every command to one line with an error status. Issue
   a read of that line. The first error sets the retry bit and starts
   recovery, and the replayed read gets the error again. With the limit the
   read returns on ``sch_rd_*`` with ``sch_rd_error`` and ERROR.READ_FAILED
   set, after exactly one recovery (RECOVERIES goes up by 1). Do the same with
   a write and check ``sch_wr_done_*``, FAILED_WRITE and ``cfg_irq``.

Recovery does not clear the window (design review finding 5)
   Issue writes w0 and w1 and a read. Drop ``rx_trained`` so that recovery
   runs. During the replay, after w0's frame has started, drop ``rx_trained``
   again, and let the second replay finish. Without clearing, w0 is counted
   twice, the in-flight count in CREDITS stays above the window depth and
   live reads never resume. The test checks CREDITS[23:16] against the
   replayed writes actually outstanding after each recovery, and that a live
   read is taken afterwards.

Window not released on an error retirement
   Issue write w0, lose its frame so that it times out (retry bit set), and
   after recovery let the DIMM answer the replayed w0 with an error status.
   w0 is retired with an error. The test checks that CREDITS[23:16] returns
   to 0 and that a live read of w0's line is then taken.

Stale responses in RESYNC
   Issue a read, let the DIMM receive it, and drop ``rx_trained`` before the
   DIMM sends the response. The DIMM sends the response after the link is up
   and before it sees the SYNC. The test checks that the response is
   discarded, that no ERROR.FRAMING bit is set and that RECOVERIES goes up
   by exactly 1.

SYNC_ACK without its SYNC
   Issue a read of a failing line and a read of a good line. After the error
   response starts recovery, let the DIMM receive the SYNC, and drop
   ``rx_trained`` before the SYNC_ACK is sent. Repeat once during the next
   RESYNC. The DIMM then sends the first SYNC_ACK after the link is up. The
   test checks that the unit stays in RESYNC until the SYNC_ACK with the
   current slot 0 arrives, and that the CREDITS register never exceeds the
   granted 255 and 128.

Early timeout
   Set TIMEOUT to 1 and hold the DIMM's answer to a read for longer than one
   timeout. The read times out twice and is retired with an error. Reissue
   its tag at once on a different line, then release the held answer. The
   test checks that the old answer is never returned for the new read.

Issue stall removed (design review finding 2)
   Issue write w0 and hold its completion. Then issue and complete reads and
   writes until the next issue would be 512 ahead of w0, and check that
   ``sch_cmd_ready`` is low there. In the model (half range 4) w0 keeps
   sequence 0 while five more commands issue, and after a fault the read
   with sequence 4 is replayed ahead of w0, because 4 is half the range
   away. The test injects an error at the stall and checks that the replayed
   frames on ``tx_*`` keep issue order.

Timeout in the cycle of a replay send
   Issue write w0, start recovery, and arrange the timeout prescaler so that
   w0's age reaches its limit in the cycle the replay engine sends it, with
   w0's retry bit already set. The test checks that w0 is sent once, is not
   retired with an error in that cycle, and completes normally.

Read beside a failed write (hold after a failed write removed)
   Issue write w0 of line A and then read r0 of A. Let the DIMM answer w0
   with an error status without writing it, and send r0's response, which
   holds the old data, in the same RESP frame. Without the hold r0 returns
   the data from before w0. The test checks that r0 returns w0's data after
   one recovery, and does the same with a second write w1 of A in slot 2 in
   place of r0, followed by a read of A.

Completion behind a lost one (hold behind a lost write removed)
   Issue writes w0 and w1 of line A. Let the DIMM execute both and lose w0's
   completion, with no link error. Without the hold w1 is reported at once,
   w0 times out and its replay writes over w1. The test checks that w1 is
   reported only after the recovery that w0's timeout starts, with ERROR.TIMEOUT
   as the only cause, and that a read of A issued after w1 returns w1's data
   before and after that recovery.

Live read past a write without an entry (hold while outside removed)
   Issue write w0 of line A, then ``MATCH_WINDOW_DEPTH`` writes of other
   lines, w1 first. Let the DIMM execute w0 without completing it, on both
   sends, and answer w1 with an error status each time. w1's first error
   starts recovery, and the replay overwrites w0's entry. The completions of
   the other writes are held behind w0's lost one, and w1's second error
   retires it with an error, so CREDITS[23:16] reads ``MATCH_WINDOW_DEPTH``
   with w0 still in flight and outside the window. Under the former rule a
   live read of A is then sent at once. The test checks that the read waits
   with STATUS[3] set and is not sent on ``tx_*`` until w0 retires after its
   timeout, and that it returns w0's data. The testbench's window run
   reaches the same state by another path: every write first gets its retry
   bit, and in the last replay each write after w0 fails with an error while
   w0's completion is lost, so w0 is in flight alone with CREDITS[23:16] at
   1.
