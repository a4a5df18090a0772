Bise-ERU specification
======================

Bise-ERU is the link error recovery unit between a memory controller's
scheduler and the PHY of one transactional-DIMM channel. It frames commands
and write data towards the DIMM, logs every command by tag until the DIMM
completes it, checks every frame that comes back, and when anything goes wrong
it quiesces the scheduler, retrains the link, resynchronizes credits and
replays the log. The block is built flat in ASAP7 as one level named
``bise_eru`` with 15 SRAM macros, and the tile repeats for sixteen channels.

This document is the specification. The ports, registers and the outcome of
every race at the ports are in the Bise-ERU interface specification. The
targets come from the Bise-ERU statement of work.

Data flow
---------

Commands and write data enter from the scheduler on the north edge. Each
command is logged by its tag in SRAM and handed to the transmit framer, which
packs commands into frames, appends a CRC-32 and writes the frame beats into
the transmit FIFO. The FIFO crosses into ``phy_tx_clk`` and the transmit port
drives the beats onto ``tx_*`` on the south edge.

Frames from the DIMM arrive on ``rx_*``, are captured in ``phy_rx_clk`` and
cross into ``mc_clk`` through the receive FIFO. The receive checker holds each
frame until its CRC has passed, then returns read data by tag on ``sch_rd_*``,
reports write completions on ``sch_wr_done_*`` and retires the tags. Any
error hands control to the recovery sequencer.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tx_framer``
     - mc_clk
     - Command input stage, frame packing (live or replay), CRC-32, transmit FIFO writes
   * - ``command_log``
     - mc_clk
     - The seven log SRAMs, tag valid and retry bits, timeout ages, issue sequence numbers
   * - ``recovery_sequencer``
     - mc_clk
     - Link states (down, retrain, resync, replay, normal, quiesce) and error causes
   * - ``replay_engine``
     - mc_clk
     - Merges the read and write logs in issue order and feeds the framer
   * - ``match_window``
     - mc_clk
     - ``MATCH_WINDOW_DEPTH`` replayed writes in flight, compared with each live read
   * - ``credit_counter``
     - mc_clk
     - Command and write credits towards the DIMM
   * - ``rx_checker``
     - mc_clk
     - CRC, parity, sequence and tag checks, read return, write completion, retirement
   * - ``link_fifo`` (two)
     - two clocks
     - 64 x 256-bit asynchronous FIFO on four two-clock 64x64 SRAMs
   * - ``phy_tx_port``
     - phy_tx_clk
     - Reads whole frames from the transmit FIFO and drives ``tx_*`` from registers
   * - ``phy_rx_port``
     - phy_rx_clk
     - Captures ``rx_*`` in registers and writes beats into the receive FIFO
   * - ``csr_axi``
     - cfg_clk
     - AXI4-Lite slave with the control and status registers and ``cfg_irq``
   * - ``pass_through``
     - noc_clk
     - Two register stages on the neighbouring channel's 576-bit read-return bus

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_*``).

Command and log words
---------------------

The scheduler issues 64-bit command words on ``sch_cmd``.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 1 is a read, 2 is a write. The unit decodes bit 1 only, and other codes must not be issued.
   * - 7:4
     - attributes
     - Carried to the DIMM unchanged
   * - 15:8
     - tag
     - Read tag or write tag, 0 to 255 for each type
   * - 61:16
     - line address
     - 46-bit address of a 64-byte line
   * - 63:62
     - reserved
     - Must be zero

The tag is the log address. The scheduler issues the tags of each type in
round-robin order (0, 1, ... 255, 0, ...) and reuses a tag only after its read
return or write completion, so each log is a ring in issue order. Every
accepted command gets the next value of a 10-bit issue sequence number shared
by both types.

.. list-table:: Log word (read tag log and write tag log, 64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - line address
   * - 53:46
     - opcode and attributes
   * - 63:54
     - issue sequence number

The write data log holds the 512 data bits of each write tag in four
256x128 SRAMs (bits 128k+127:128k in SRAM k) and the 64-bit byte mask in one
256x64 SRAM. The tag, the valid bit, the retry bit and the two-bit timeout age
of every tag live in flops (512 x 4).

Sequence numbers are compared modulo 1024, which is only sound while every
outstanding command lies within 511 issues of the newest. The framer therefore
holds ``sch_cmd_ready`` low while the next issue would be 512 or more ahead
of the oldest outstanding command. The oldest sequence number of each log is
kept in a register. While a ring is not empty its oldest pointer moves past
invalid entries one per cycle, and the register reloads from the log SRAM two
cycles after the pointer moves. An empty ring's register is ignored, and an
issue into an empty ring loads it directly. A stale value is older than the
true one, so the check errs towards stalling.

Frames
------

A frame is three 256-bit beats, 768 bits numbered F[767:0]. Beat k carries
F[256k+255:256k], and ``tx_start`` or ``rx_start`` is asserted with beat 0.
The beats of one frame are sent in three consecutive PHY cycles.

.. list-table:: Frame layout
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - frame type
   * - 11:4
     - frame sequence number
   * - 19:12
     - command credits (upstream frames only, else zero)
   * - 27:20
     - write credits (upstream frames only, else zero)
   * - 30:28
     - reserved, zero
   * - 31
     - header parity, the XOR of F[30:0], so the 32 header bits have even parity
   * - 95:32
     - slot 0
   * - 159:96
     - slot 1
   * - 223:160
     - slot 2
   * - 735:224
     - data slot, 512 bits, byte i at F[231+8i:224+8i]
   * - 767:736
     - CRC-32

The CRC covers F[735:0]. It uses the polynomial 0x04C11DB7 in a shift register
c[31:0] that starts at all ones. For i from 0 to 735 in turn, with
``fb = c[31] ^ F[i]``, the register becomes ``{c[30:0], 1'b0}`` XORed with
0x04C11DB7 when fb is 1. F[767:736] is the final c, with no output
inversion. For example, a frame of 736 zero bits ends with the CRC of the
all-ones start value shifted through 736 zeros.

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Direction
     - Name
     - Contents
   * - 1
     - to DIMM
     - READ
     - Up to three read commands in slots 0, 1, 2, filled in order. An empty slot is zero. Data slot zero.
   * - 2
     - to DIMM
     - WRITE
     - Write command in slot 0, its byte mask in slot 1, a read command or zero in slot 2, write data in the data slot
   * - 3
     - to DIMM
     - SYNC
     - Credit resynchronization request. Slot 0 bits 7:0 carry the sync number, everything else is zero.
   * - 8
     - from DIMM
     - RESP
     - Slot 0 a read response, slots 1 and 2 write completions (each or zero), read data in the data slot. The header returns credits.
   * - 9
     - from DIMM
     - SYNC_ACK
     - Answer to SYNC. The header carries the DIMM's full credit counts, and slot 0 is a copy of the SYNC's slot 0.
   * - 10
     - from DIMM
     - NAK
     - The DIMM found an error in a frame from the unit

A command slot holds the command word as the scheduler issued it. A response
slot is laid out as follows.

.. list-table:: Response slot
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - kind: 0 empty, 1 read response (slot 0 only), 2 write completion (slots 1 and 2 only)
   * - 7:4
     - status: 0 good, any other value is an error reported by the DIMM
   * - 15:8
     - tag
   * - 63:16
     - zero

Frame sequence numbers count frames modulo 256 in each direction. The SYNC
frame and the SYNC_ACK frame carry 0, and the following frames carry 1, 2, and
so on. The sync number counts SYNC frames modulo 256 from ``rst_mc_n``, so a
SYNC_ACK that the DIMM queued before a later link drop cannot be taken for the
answer to a newer SYNC. A SYNC_ACK owed from before ``rst_mc_n`` can answer
the first SYNC after it. The SYNC_ACK of that SYNC then arrives in REPLAY or
NORMAL, sets FRAMING and SEQUENCE, and starts one more recovery.

Normal operation
----------------

The framer's input stage holds one command. It logs a read as soon as the
sequencer is in normal operation and the match window lets the read go, and a
write once its data and mask have also been taken on ``sch_wr_*``. Logging
assigns the sequence number, so a command counts as issued from the cycle it
is logged, and queues the command for the framer in issue order. One cycle
later the tag log and, for a write, the data and mask SRAMs are written and
the tag's valid bit is set. Every log SRAM takes its address, enable and write
straight from registers, with each access arbitrated a cycle ahead, so read
data arrives two cycles after a request.

Because the input stage holds one command and both readies come from
registers, it takes a read at most every second cycle and a write every third.
The framer packs the queue head into the next frame:

* a write makes a WRITE frame, and the read right behind it, if one is
  queued, goes into slot 2;
* a read makes a READ frame with the reads queued behind it, up to three, never
  passing a write, and as many as the command credits allow. A frame never
  waits for more commands or credits.

A frame is started only when the transmit FIFO has at least 8 free entries
and the credit counter holds a command credit for each command in it and a
write credit for a write. The framer produces one beat per ``mc_clk`` cycle, so
a frame takes three cycles, 3.75 ns, against 3.84 ns for three ``phy_tx_clk``
cycles. That 2.4% of margin is what lets the transmit port send frames back to
back.

The DIMM returns credits in the header of every RESP frame, and the credit
counter adds them. A credit return in a frame that fails its checks is lost and
recovered by the next credit resynchronization.

Receive checks
~~~~~~~~~~~~~~

The receive checker reads beats from the receive FIFO, accumulates the CRC one
beat per cycle and holds the frame's slots until the CRC is known. Nothing in a
frame takes effect before the whole frame has passed every check:

* CRC and header parity;
* frame sequence number, one more than the previous upstream frame;
* frame type RESP or NAK in normal operation and replay;
* start of frame on the first of every three beats;
* every read response names an outstanding read tag, and every write
  completion an outstanding write tag.

A frame that fails a check returns, retires and credits nothing, and sets no
retry or STATUS bit.

While the sequencer waits for a SYNC_ACK, the checker discards every other
frame, and every frame that fails its checks, without starting recovery.
Responses that the DIMM queued before it saw the SYNC arrive there after
almost every recovery, and each would otherwise start another one. A lost SYNC
or SYNC_ACK is covered by the RESYNC time limit.

Receive errors are counted by these rules:

* a start bit always begins a new frame, and partial frames and stray beats
  are dropped, counting as FRAMING errors only in REPLAY and NORMAL;
* SEQUENCE errors count only in REPLAY and NORMAL, and the expected number
  follows the last frame with a good CRC;
* a CRC failure suppresses the frame's other error bits;
* outside RESYNC a NAK with a good CRC and parity sets NAK beside its other
  bits;
* a response slot of the wrong kind is a FRAMING error, and two completions
  of one write tag in one frame are a TAG error;
* an error status with the retry bit clear sets that bit and starts recovery,
  while the rest of the frame still takes effect, apart from the good
  responses held back as described below;
* ``rx_trained`` falling, or a reset of a PHY side, starts recovery in RESYNC,
  REPLAY and NORMAL, and in QUIESCE only sets its ERROR bit. In RETRAIN a
  fall of ``rx_trained`` sets nothing, and a PHY-side reset sets PHY_RESET. A
  drop of ``rx_trained`` caused by a receive-side reset sets PHY_RESET, not
  TRAINED, and PHY-side resets that come with ``rst_mc_n`` are not reported.
  A PHY-side reset counts in the sequencer state in which the mc_clk side
  sees it, 6 to 8 ``mc_clk`` cycles after its assertion.

A frame that passes returns its read data on ``sch_rd_*``, reports its write
completions on ``sch_wr_done_*`` in slot order (one per cycle), clears the valid
and retry bits of those tags, removes completed writes from the match window and
adds its credits. The frame's last beat reaches ``sch_rd_*`` at most six
``mc_clk`` cycles after it is read from the receive FIFO (an RTL assertion
checks this). At the ports, ``sch_rd_valid`` rises at most 16 ``mc_clk``
cycles after the ``phy_rx_clk`` edge that captures the frame's last beat.

A frame that passes in the cycle in which a recovery starts is discarded like
a failed one. A cause that starts no recovery in the current state (a write of
CONTROL.RETRAIN in REPLAY or RESYNC, for example) discards nothing.

A good response is held back when taking it would let a replay execute an
older write after it. The DIMM completes writes in arrival order, so a write
completion that comes while an older write is outstanding means that the older
completion was lost, and the newer one is held. When a write completion goes to
replay (an error status with the retry bit clear), the completions in later
slots of its frame are held, and so is the frame's read response, because the
checker does not know whether that read was issued before the write or after
it. A held response has no effect: its tag stays outstanding, its age goes on
counting, and the command is replayed after the recovery that the failing
write, or the older write's timeout, starts. The frame's credits are still
added. An error status is never held, so that a failing write starts its
recovery before a later response of its line can be taken.

The checker finds an older outstanding write during the tag lookups. The write
ring's oldest pointer never passes a valid tag, so every valid write tag from
the pointer up to the completion's own tag is an older outstanding write, and
tags already retired, in order or not, are not. For a completion in slot 2
beside one in slot 1 the test leaves slot 1's tag out, and the slot 2
completion is held whenever slot 1 is held or goes to replay.

Timeouts
~~~~~~~~

A prescaler divides ``mc_clk`` by the TIMEOUT register (default 2048), and
reloads from it at each tick, so TIMEOUT = 0 stops the timeout after the
current interval. At each of its ticks every valid tag's age counts up by
one, and a tag whose age is already 3 has timed out. A tag therefore times
out between 3 and 4 prescaler periods after it was last sent (6,144 to 8,192
cycles by default, against a worst-case queueing time of about 1,100 cycles
for 256 reads). The age is cleared whenever the tag is sent, live or
replayed, and ages stop counting outside normal operation and replay.
Timeouts are handled one tag every two cycles, reads before writes. Reads go
lowest tag first and writes in issue order, starting from the write ring's
oldest pointer. The other ages count on only once every expired tag has been
handled. A tag whose response is in the receive
pipeline waits. A send beats a timeout: in the cycle a tag is sent its age
is cleared and no timeout of that tag is taken.

A write whose good completion was held behind a lost one keeps counting. Both
were last sent in issue order, so the held write reaches the limit no earlier
than the older one, and at a common tick the older write is taken first. Its
timeout starts the recovery that replays both, and once the older write has
completed or been retired with an error, the held write's replayed completion
is in order and is reported. Only a recovery that cuts a replay between the
two sends can leave the held write with the greater age, and its own timeout
then costs one more recovery, which replays both again. With TIMEOUT = 0 a lost completion never times
out, and the write completions behind it stay held until some other cause
starts recovery.

Recovery
--------

Any of these starts recovery: a CRC, parity, sequence or framing error, an
unexpected frame type or tag, a NAK, an error status for a tag whose retry bit
is clear, a tag timeout, ``rx_trained`` falling, a reset of the PHY side of
either link FIFO, and a write of 1 to CONTROL.RETRAIN. Each cause sets its bit
in the ERROR register.

.. list-table:: Sequencer states
   :header-rows: 1

   * - State
     - Action
     - Leaves for
   * - DOWN
     - After ``rst_mc_n``. Holds the scheduler ports idle.
     - RETRAIN at once
   * - QUIESCE
     - Stops the input stage and the framer, discards every frame received, clears the match window, empties both link FIFOs (a flush through their reset handshake) and drops the framer's queue
     - RETRAIN when both FIFOs report clear
   * - RETRAIN
     - Asserts ``tx_retrain`` until ``rx_trained`` is seen low, then releases it and waits for ``rx_trained`` high
     - RESYNC, or RETRAIN again after 4,096 cycles without progress
   * - RESYNC
     - Sends one SYNC frame, waits for a SYNC_ACK with sequence 0 and the current sync number, and loads the credit counters from it
     - REPLAY, or RETRAIN after 2,048 cycles without an answer
   * - REPLAY
     - The replay engine sends every valid tag, in issue order
     - NORMAL once both rings have been walked, at most one slot a cycle from the oldest outstanding slot to the next issue slot, and no replayed command is left in the framer's queue. CONTROL.RETRAIN is ignored until then, which can take some 256 cycles with little or nothing left to replay.
   * - NORMAL
     - Live traffic
     - QUIESCE on any cause

An error in REPLAY starts recovery again from QUIESCE. Errors in QUIESCE,
RETRAIN and RESYNC are not causes, because everything received then is
discarded. In QUIESCE and RETRAIN they still set their ERROR bits. While the
SYNC_ACK is awaited, a frame sets ERROR.CRC or PARITY when it fails that
check, and FRAMING when its type is not RESP, NAK or SYNC_ACK. Every other
frame but the awaited SYNC_ACK is stale and sets no bit.

Because every command is logged when it is accepted, the framer's queue and
both FIFOs can simply be dropped: whatever was in them is still valid in the
log and is replayed. QUIESCE lasts at least 32 cycles, and a frame already
started is finished and the transmit FIFO drained before the flush, so a
recovery never cuts a frame on ``tx_*``. A reset of ``rst_mc_n`` or
``rst_phy_tx_n`` can cut one, and the link is retrained before the next frame.
``tx_retrain`` is held for at least 16 ``mc_clk`` cycles.

The first SYNC after ``rst_mc_n`` carries sync number 0, and every later SYNC,
including one sent after a RESYNC restart, adds one. Credits are cleared in
QUIESCE and loaded from the SYNC_ACK.

Replay
~~~~~~

The replay engine walks each ring from its oldest outstanding slot up to the
slot of the next issue, and skips invalid slots. It reads the two heads from
the tag log SRAMs and picks the one with the older sequence number (modulo
1024), skipping tags that retire in the meantime. The replay also ends when
the last tags retire before they are sent. Write data and masks are read
from their SRAMs by the framer exactly as for live writes. The replay runs
at the full frame rate, limited only by credits.

With a round trip of T PHY cycles from a frame's last beat at ``tx_*`` to its
response's last beat at ``rx_*``, a replay of the full log (256 reads and 256
writes) from ``rx_trained`` rising takes about

* 40 cycles of synchronizers and pipelines, plus T for the SYNC and its
  SYNC_ACK, plus
* 768 cycles when reads and writes alternate in the log (256 WRITE frames, each
  with a read in slot 2), or
* 1,026 cycles when all reads precede all writes (86 READ frames and 256 WRITE
  frames).

The 1,300-cycle budget of the statement of work therefore holds for T up to
about 234 PHY cycles. The DIMM model uses T = 96 in normal runs and T = 200,
its longest stated value, in one run.

Match window
~~~~~~~~~~~~

Each replayed write enters the match window when its frame is started. The
window is a ring of ``MATCH_WINDOW_DEPTH`` entries (line address and tag) that
keeps the newest replayed writes, and an entry leaves when its tag retires,
normally or with an error. A replayed bit per write tag is set when the tag is
replayed and cleared when it retires or recovery starts, and a counter keeps
the number of write tags with the bit set, whether or not they are in the
window. A second counter keeps the number of those whose entry has been
overwritten.

Live reads resume only once the replay is complete, and every live read waits
in the input stage while the second counter is not zero. A replayed write in
flight that lost its entry is compared with nothing, and it can stay in flight
behind newer writes when the DIMM answers out of order or never answers it
(until its timeout). A live read whose line address matches a window entry
waits until that entry leaves. The comparison with every entry and the test of
the registered counter decide in one cycle. Live writes are not held. Recovery
clears the window and both counters, and writes enter again as they are
replayed again.

Depth only trades how long live reads stall after a recovery, and is the area
parameter: 16 entries, the smallest of the 16 to 48 accepted, as the Sizes
section derives.

Persistent errors
~~~~~~~~~~~~~~~~~

Each tag has a retry bit. When a response for a tag carries an error status, or
the tag times out, and its retry bit is clear, the bit is set and recovery
starts, so the command is replayed once. When the same happens again with the
bit set, the tag is retired with an error instead:

* a read returns on ``sch_rd_*`` with ``sch_rd_error`` set;
* a write is reported on ``sch_wr_done_*`` as usual, its tag is recorded in the
  FAILED_WRITE register and ERROR.WRITE_FAILED is set, which raises
  ``cfg_irq`` while enabled (the default).

A tag retired after its second timeout also starts recovery, because the
DIMM's answer may still be in flight. Without the recovery the scheduler could
reuse the tag and the old answer would be taken for the new command. The retry
limit is therefore one replay per failing command. A late response that
arrives anyway names no outstanding tag and starts recovery as an unexpected
tag.

A first timeout restarts the tag's age as a send does. A tag that the replay
has not yet sent keeps ageing in REPLAY, so when recoveries follow each other
it can be retired after its second timeout before it is replayed.

Link error injection
--------------------

Release 1.2 adds two commands that make a real link error on purpose, so
that platform validation can watch the whole recovery from software:
INJECT_TX corrupts the CRC of a frame going to the DIMM, and INJECT_RX makes
the checker fail a frame coming back. Their register fields and the outcome
seen by software are in the Bise-ERU interface specification (Registers, Link
error injection). Release 1.2 is built as a functional ECO on release 1.1, so
the logic below is small and sits next to the registers it changes.

Commands from cfg_clk
~~~~~~~~~~~~~~~~~~~~~

``csr_axi`` keeps one toggle register per command, ``inject_tx_toggle`` and
``inject_rx_toggle``. A CONTROL write with byte 0 enabled and bit 1 (or bit 2)
set inverts the toggle, at the same cfg_clk edge that raises ``axi_bvalid``.
The framer and the checker each keep an mc_clk copy of their toggle
(``inject_seen``, loaded every cycle) and arm on every difference, so two
writes always make two changes. A level held for one cfg_clk cycle would last
two mc_clk cycles, and a frame could take the flag in the first of them and
see it again in the second, while an edge detector would merge two writes in
consecutive cfg_clk cycles into one.

The two clocks are synchronous (cfg_clk is mc_clk divided by two), so the
toggles cross as timed paths, within the cfg_clk window of the integration
notes. A change made at cfg_clk edge j is seen at the mc_clk edge half a
cfg_clk cycle later.

``rst_cfg_n`` returns both toggles to 0, which must not arm anything. The
register ``inject_reset`` in ``csr_axi`` is the synchronized cfg_clk reset
delayed by one cfg_clk cycle, and the mc_clk side ignores toggle changes while
it is high. The delay lets a write carried out at the edge where the
synchronized reset rises still arm its injection: its change is seen half a
cycle later, while the change made by the reset comes a cycle after that.

The AXI write channel stays not ready while the mc_clk logic is in reset.
``mc_reset_seen`` is the mc_clk domain's synchronized reset sampled in cfg_clk
(1 after ``rst_cfg_n``), and ``address_free`` and ``data_free``, the registers
behind ``axi_awready`` and ``axi_wready``, are loaded with 0 while either the
mc_clk reset or ``mc_reset_seen`` is high. The readies therefore rise one
cfg_clk cycle after the first cfg_clk edge that sees the mc_clk side out of
reset. A write offered during an mc_clk reset therefore waits and is carried
out after it, instead of being taken with OKAY and lost. A write taken before
the first cfg_clk edge that sees the reset (up to one cfg_clk cycle after
the mc_clk side enters it), or held then behind an unaccepted write
response, is still carried out, and an injection that it arms is cleared
by the reset.

Transmit injection
~~~~~~~~~~~~~~~~~~

The TX injection passes through four states in ``tx_framer``, each an
ungated mc_clk register reset by ``rst_mc_n``, so that a command is seen while
the framer's gated clocks are off:

.. list-table:: Transmit injection states
   :header-rows: 1

   * - Register
     - Set when
     - Cleared when
   * - ``inject_armed``
     - the toggle changes, or a pending frame is cleared from the FIFO
     - a frame takes the injection
   * - ``inject_taken``
     - the first beat of a READ or WRITE frame enters the CRC stage in REPLAY or NORMAL while armed and nothing is taken, queued or sent
     - the frame's last beat is written to the transmit FIFO, or the FIFO clears
   * - ``inject_queued``
     - the taken frame's last beat is written
     - the FIFO's read pointer, as seen in mc_clk, passes that beat, or the FIFO clears
   * - ``inject_sent``
     - the read pointer passes the queued frame's last beat
     - the sequencer leaves REPLAY or NORMAL

STATUS[4] is the OR of the first three. ``inject_sent`` holds a second
injection back until the recovery that the first one's NAK starts, because
the DIMM ignores every frame after a bad one until the next SYNC, and a
second bad frame sent before that would draw no NAK. For the same reason a
frame that starts after the sequencer has left REPLAY or NORMAL takes no
injection: it goes out during the drain, possibly after a bad frame. A frame starts when its first beat enters
the CRC stage, and its type is then still in ``header_q``, so SYNC frames are
passed over. The frame that takes the injection is marked in ``crc_inject``,
loaded with the first beat. In the last beat, ``crc_inject`` inverts bit 0 of
the finished CRC, which is F[736] and bit 224 of the beat. ``crc_inject`` is clocked by the CRC
stage's gate together with the CRC registers, because its path through one
XOR into the transmit FIFO's write data must keep the SRAM clock lead that
the CRC's own path has.

When the last beat is written, ``inject_position`` keeps its FIFO address (the
7-bit write pointer). The frame has been read out once the read pointer seen on
the write side, ``read_pointer_seen``, has passed that address, which is bit 6
of ``read_pointer_seen - inject_position - 1`` being 0. The subtraction stays
unambiguous because the FIFO holds at most 64 words. The read pointer counts
words fetched into the read side's output registers, so a frame counts as
sent once its last beat is fetched. If ``rst_phy_tx_n`` then cuts it on
``tx_*``, it is not sent again, and the DIMM rejects the partial frame instead.

A recovery drains the transmit FIFO before its flush, so a taken frame is
normally sent and its NAK arrives during QUIESCE, where it sets ERROR.NAK
without starting a second recovery. Only a clear before the read-out arms the
injection again, and ``rst_phy_tx_n`` makes one through the FIFO's reset
handshake. The read pointer reaches mc_clk about five
cycles after the fetch, so ``rst_phy_tx_n`` in those cycles can arm the
injection again for a frame that did go out, which then gives a second
NAK. Recovery does not change the armed flag, so an
injection armed during recovery is taken by the first replayed READ or WRITE
frame. SYNC frames never take it.

Receive injection
~~~~~~~~~~~~~~~~~

``rx_checker`` keeps ``inject_armed`` as above. It is taken by a RESP frame
whose last beat is in the beat stage while the sequencer is in REPLAY or
NORMAL, and in that cycle bit 0 of the received CRC is inverted as
``crc_received`` is loaded. The frame then fails its CRC compare in the next
cycle exactly as a corrupted frame would: ERROR.CRC is set, its other checks
are suppressed, nothing of it is returned, retired or credited, the expected
sequence number is not advanced, and recovery starts. Whatever read
response or write completion it carried is replayed and reported once. A
RESP frame that carries only credits can take the injection as well. STATUS[5] is ``inject_armed``.

The armed flag is cleared by ``rst_mc_n`` alone. A RESP frame discarded in
QUIESCE or RESYNC does not take it, because an error there starts no recovery.
If ``rst_phy_rx_n`` clears the receive FIFO in the cycle between the frame's
last beat and its check, the injection is used without a CRC error. That
reset starts a recovery of its own.

DIMM and PHY model
------------------

The testbench's DIMM model behaves as follows, and the unit relies on nothing
beyond it.

* It checks every frame from the unit and answers a bad CRC, parity, sequence
  number or frame type with one NAK, then ignores everything until a SYNC.
* It executes every command that arrives, in arrival order, against its
  memory, so a read returns the data of the newest write to its line that
  arrived before it. A write's byte mask selects the bytes written.
* It sends the response frame of a command T PHY cycles after the last beat of
  the command's frame, or later if the upstream link is busy. Upstream frames
  carry one read response and up to two write completions each.
* Writes are completed in arrival order, the older in slot 1 when a frame
  carries two, and a read response never comes in an earlier frame than the
  completion of a write that arrived before the read.
* It grants 255 command credits and 128 write credits, and returns each credit
  T PHY cycles after the command arrived. That covers one round trip at the full
  frame rate (T commands and T/3 writes).
* On a good SYNC, in any state and whatever its sequence number, it drops every
  queued command and pending response, keeps its memory, and answers with a
  SYNC_ACK granting its full credits and copying the SYNC's slot 0.

The PHY model drops ``rx_trained`` within 8 ``phy_tx_clk`` cycles of seeing
``tx_retrain`` high, and raises it again 32 cycles after ``tx_retrain`` falls.

Ordering rules
~~~~~~~~~~~~~~

A replay resends every outstanding command in issue order, and the DIMM may
already have executed some of them. Writes are idempotent and reads have no
side effect, so the replay gives the same memory state as long as no command
issued after a replayed write has already been taken as final, because the
replay executes that write again after it. The receive checker holds back the
good responses that would break this (Receive checks). A failing write starts
recovery before any later response of its line is taken, and a write
completion that passes a lost one is held. A read answered while an older
write's completion is lost is taken, and returns that write's data, because
the DIMM executed the write.

One exception remains: a read R of line A issued before a write W of A returns
W's data if R's response is lost and both are replayed, because W already took
effect. The scheduler therefore must not issue a write to a line while a read
of that line is outstanding. With that rule every read returns the data of the
newest write to its line issued before it, with or without recovery. After a
write retired with an error, a read of its line returns whatever the DIMM
holds until the next write to that line. A DIMM that drops a write without
executing it is outside the model above, and a read of that line answered
before the write's replay then returns the data from before the write.

These rules were model-checked before the recovery RTL was written, as the
Bise-ERU protocol models document describes.

Resets
------

Each domain has its own active-low reset with a two-flop synchronizer, and
every flip-flop is reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. A reset must be held for at least 4 cycles of its own
clock. That covers the synchronizer and the one-cycle synchronous reset behind
it. Everything a reset has to clear beyond its own domain is cleared by
handshakes that run to completion after the reset ends, so no reset needs to
be longer.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_mc_n``
     - Clears the log, credits, window and sequencer. Outstanding tags are forgotten and get no return (the scheduler shares this reset). Both link FIFOs are cleared on both sides, and both injections are disarmed. After the reset the link is brought up as after a recovery (RETRAIN, RESYNC) with an empty log. ERROR, RECOVERIES, FAILED_WRITE, IRQ_ENABLE and TIMEOUT keep their values.
   * - ``rst_cfg_n``
     - Returns every register to its reset value and idles the AXI port. Traffic continues, with the default TIMEOUT and IRQ_ENABLE. Armed injections stay armed, and the reset arms none.
   * - ``rst_phy_tx_n``
     - Idles ``tx_*`` and clears the transmit FIFO on both sides. The mc_clk side sees the reset and starts recovery, so nothing logged is lost. A TX injection whose frame was still in the FIFO is armed again. ``tx_retrain`` is idled too, so a request that the reset overlaps can be shorter than 16 ``mc_clk`` cycles on the pin, or missing.
   * - ``rst_phy_rx_n``
     - Ignores ``rx_*`` and clears the receive FIFO on both sides. Recovery follows as for the transmit side.
   * - ``rst_noc_n``
     - Clears both pass-through stages, so ``pass_out`` is zero from the second ``noc_clk`` edge after the synchronized reset.

A reset of either side of a link FIFO resets both sides' pointers and
start-of-frame bits through a synchronized request and acknowledge, and each
side keeps its ready or valid low until both sides have finished. No port
accepts a transfer while the logic behind it is in reset: ``sch_cmd_ready`` and
``sch_wr_ready`` are low during ``rst_mc_n`` and until the link is up, the
AXI ready signals are low during ``rst_cfg_n``, and from release 1.2 the AXI
write channel is also low while the mc_clk logic is in reset and for one
cfg_clk cycle after.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Notes
   * - mc_clk
     - ``mc_clk``
     - 1.25
     - Reference. Tree inserts 350 ps at SS to match the scheduler.
   * - cfg_clk
     - ``cfg_clk``
     - 2.5
     - ``mc_clk`` divided by 2 outside the block, rising with every other ``mc_clk`` edge. Timed with mc_clk, skew to it at most 80 ps.
   * - phy_tx_clk
     - ``phy_tx_clk``
     - 1.28
     - 781.25 MHz, short local tree at the south edge. Stopped only while ``rst_phy_tx_n`` is asserted.
   * - phy_rx_clk
     - ``phy_rx_clk``
     - 1.2796
     - 781.25 MHz + 300 ppm, short local tree at the south edge
   * - noc_clk
     - ``noc_clk``
     - 1.0
     - Pass-through stages only
   * - scan_clk
     - ``scan_clk``
     - 10.0
     - Shift mode only

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Each
domain's clock passes through a ``clock_mux`` at its root that selects
``scan_clk`` when ``scan_mode`` is 1. The ``func`` mode holds ``scan_mode`` at
0. The ``shift`` mode holds ``scan_mode`` and ``scan_en`` at 1 and times every
domain on ``scan_clk``. In ``shift`` the chain ports have a quarter of the
``scan_clk`` period each way (0.1 ns minimum, 2.5 ns maximum), and the
functional ports 5 ns both ways, because nothing samples them while shifting.

Because cfg_clk is a divided copy of mc_clk, registers cross between the two
directly. A one-cycle event in mc_clk that the CSR block must see is stretched
to two mc_clk cycles, so exactly one cfg_clk edge samples it, and a CSR command
towards mc_clk is a level or a toggle.

Every other pair of clocks is asynchronous and crosses only through a
``link_fifo`` (Gray pointers, with data words held in SRAM and start-of-frame
flops), a two-flop synchronizer or a request and acknowledge pair of them. Each
crossing is bounded by a maximum delay of 1.25 ns without clock latency.

Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. Synthesis gives 43 of them, one for each register
enable that it gates.

Clock trees
~~~~~~~~~~~

The tree stage builds one tree for each functional clock and then balances
it on the placement estimate, judging insertion at SS and reporting each
clock at SS, TT and FF. In order (release 2.0):

#. Each root ``clock_mux`` is placed beside its clock pin and fixed there,
   so the pin drives only a short wire and the tree's root buffer drives the
   long one. Every clock gate becomes ICGx2 SLVT, and a gate of over 24
   registers is cloned, one clone for each group that halving its
   registers along the longer side of their box gives, with the same
   clock, enable and test enable. Each gate and clone is moved to the
   centre of the registers it gates, so its own tree is one or two levels
   deep.
#. The SRAM clock pins (23 of them) are taken off their nets, and
   OpenROAD's tree builder builds the register trees: a BUFx16f root,
   BUFx4, BUFx8 and BUFx12f buffers, all SLVT, and clusters of at most 20
   sinks within 40 um. Clock wires are estimated at M5's resistance and
   routed on M4 to M7 between buffers.
#. Leaf split. A leaf net whose span, driver included, exceeds 40 um is cut
   along its longer side into groups of at most 40 um. The first group keeps
   the leaf buffer, moved to its centre, and every other group gets a copy
   of that buffer driven from its input, so no register gains a level.
#. Delay buffers. A delay buffer of the tree builder whose registers
   arrive more than 20 ps after the domain's mean is bypassed where they
   stay within 10 ps of the mean without it, and the chain that the builder
   puts ahead of the ungated register tree is trimmed down to the gated
   registers' mean, which no later step can bring earlier.
#. Late branches. Where a leaf's registers arrive more than 20 ps after the
   domain's mean, the buffer that drives the leaf's driver moves one level up
   the tree. All moves are judged on one estimate, and a move that leaves its
   branch further from the mean is undone. One round is made, because each
   move also loads the net above it.
#. Gate balancing. A clock gate whose registers arrive on average more than
   10 ps before the domain's ungated registers gets up to four BUFx4 delay
   buffers ahead of its clock pin, sized from the step that the first one
   gives.
#. SRAM taps. Each SRAM clock pin gets a BUFx4 SLVT of its own, hung on the
   tree net whose arrival comes nearest to the mean arrival of the registers
   within 25 um, less the pin's lead: 40 ps for mc_clk's SRAM pins and the
   transmit FIFO's read clock, 0 for the receive FIFO's write clock. Three
   passes correct the choice by the error measured at each pin.
#. Insertion. Cells between the root mux and the tree bring mc_clk's mean
   register arrival at SS up to 359 ps on the estimate, which read 9 ps
   above the routed tree's extraction in release 1.0, and cfg_clk's to
   mc_clk's mean. The first of them, a BUFx12f, drives the tree's root
   wire. Both clocks of the mux pass them, so ``scan_clk`` sees the same
   padding.
#. Clock rule. Every clock net above the leaves, and each scan_clk branch
   into a root mux, gets a non-default rule of twice the minimum spacing on
   M4 to M7, where the clock nets route; leaf nets keep the default rule.
   The changed-net router of the routed ECO keeps the rule.
#. Rebalancing on the routed wires, the routed ECO's first step
   (``flow/clock_eco.tcl``). On the extracted routing, a leaf whose
   registers see more than 55 ps of clock slew at TT gets the tree
   builder's dummy loads beside its driver and a larger driver; then, one
   cell at a time, the clock buffers, gates and delay cells on the paths of
   the latest and earliest sinks at the corner that sets the cost are sized
   or swapped in threshold flavour, keeping the change that most lowers the
   worst, over SS, TT and FF, of mc_clk's skew and the two mc_clk to
   cfg_clk spreads, with a penalty for mc_clk's mean insertion at SS
   outside 335 to 365 ps. It stops at 62 ps or after 40 rounds.
   The changed nets are routed again and extracted before the hold and
   setup steps.

As built in release 1.0 (tree stage of 1173701 on the stitched database of
the frozen RTL, ``runs/flow_tree_route.rst``; routed ECO of 3d4542f,
``runs/flow_clock_eco.rst`` and ``runs/flow_slew_repair.rst``):

.. list-table:: Clock trees as built
   :header-rows: 1

   * - Step
     - Result
   * - Leaf split
     - 54 leaf nets over 40 um split, 61 buffers added. The split groups a
       leaf's registers by count, not by position, so 29 leaf nets of the
       routed tree still span more than 40 um (up to 98 um).
   * - Late branches
     - 5 moves kept, 1 undone (mc_clk mean 428.9 ps on the estimate)
   * - Gate balancing
     - 28 BUFx4 delay buffers ahead of mc_clk's clock gates
   * - cfg_clk padding
     - 6 cells in series after its root mux: 5 HB4xp67 SLVT delay cells
       (53.7 ps a stage at SS) and one BUFx4 SLVT, 411.1 ps on the estimate,
       where the release run of 3e5cb4e had 13 buffers
   * - Rebalancing on the routed wires
     - 79 cells changed (48 SLVT to LVT, 9 LVT to RVT, 4 LVT to SLVT, 2 RVT
       to LVT, 16 resizes, the frame and head gates among them); its cost,
       the worst of mc_clk's skew and the two mc_clk to cfg_clk spreads,
       from 128.4 to 60.0 ps on the routed wires at SS
   * - SRAM taps, lead over the registers within 25 um at SS
     - mc_clk pins 4.1 to 38.2 ps (aimed at 40), the transmit FIFO's read
       clock 25.5 to 27.8 ps (aimed at 40), the receive FIFO's write clock
       -18.8 to 3.9 ps (aimed at 0)

Extracted at sign-off (``scripts/report_clocks.tcl`` with sign-off's
parasitics, registers and SRAM clock pins), release 1.0 reads:

.. list-table:: Clock trees, extracted (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - mc_clk skew
     - 64.4
     - 71.3
     - 78.7
     - 80
   * - mc_clk to cfg_clk
     - 46.8
     - 67.3
     - 77.5
     - 80
   * - mc_clk mean insertion
     - 378.0
     - 290.9
     - 244.7
     - 350 +/- 40 at SS
   * - cfg_clk mean insertion
     - 375.7
     - 277.2
     - 224.7
     - mc_clk's
   * - phy_tx_clk, phy_rx_clk, noc_clk, cfg_clk skew
     - 40.2, 27.2, 38.4, 6.7
     - 27.7, 21.2, 34.7, 6.9
     - 28.6, 18.1, 32.8, 7.3
     - 80
   * - worst clock slew at a register
     - 
     - 44.0
     - 
     - 60 at TT (sign-off)

The margins that follow from them: mc_clk's skew leaves 15.6 ps of the
80 ps at SS and 1.3 ps at FF, and mc_clk to cfg_clk 2.5 ps at FF. The
rebalancing weighs SS alone, and the late tail, the transmit framer's
frame-gated leaves behind a 174 um branch net, is relatively later at FF
where the cells are faster. The tree was first balanced on the placement
estimate, which puts every clock wire at M5's resistance while the leaves
route on M2 and M3; against sign-off's extraction of the release run of
3e5cb4e it came out 18.7 ps late on average and wrong by up to 65 ps from
one sink to another. A balance on a global-route estimate gained nothing
(``runs/flow_clock_estimate.rst``), and the routed tree before the
rebalancing read 111.2 ps of mc_clk skew at SS, which is why the
rebalancing runs on the routed wires.

Scan
~~~~

Every flop is swapped to SDFHx1 at the floorplan and stitched by location
after placement into 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
balanced within 10%, with a DLLx1 lock-up latch at every change of domain.
Lock-up latch paths between asynchronous domains are bounded in the ``func``
mode like any other crossing, because the ASAP7 scan flops check SI
unconditionally. No chain ends on a synchronizer's first stage, and no
chain leaves a domain at one, since the lock-up latch's D has no scan mux to
hold it off in functional mode and would be a second reader of the
metastable flop. Release 1.0,
stitched as in the release run of 3e5cb4e, has chains of 686 and 687 flops
(0.15% apart) and four lock-up latches: two in chain 1 (phy_tx_clk to
cfg_clk to mc_clk), one in chain 13 (mc_clk to noc_clk) and one in chain 15
(noc_clk to phy_rx_clk).

Floorplan
---------

The outline is a 1.5:1 rectangle with the long side south against the PHY:
a core of 226.8 x 151.2 um in a die of 231.12 x 155.52 um (a margin of
2.16 um), sized so that standard cells after scan swap plus macros fill 52%
of the core and then fixed. The frozen RTL fills 51.7% at the floorplan and
55.5% in release 1.0 with the ECO's cells (``scripts/report_cells.tcl``;
sign-off counts 56.1% with the tap and tie cells).

Macro origins sit on a grid of 0.108 x 2.16 um, so every SRAM pin lands on
an M4 track. Every macro has its pins on its west edge, so the left macro of
each facing pair is mirrored (MY) to turn its pins east into the channel
they share.

.. list-table:: Macros as placed (origin, um)
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Data logs 0 to 3 (256x128)
     - one row at y = 56.16, x = 16.20, 42.98, 59.72 and 86.51: two facing pairs with 10 um channels, 14.04 um from the west core edge
     - MY, R0, MY, R0
   * - Tag logs 0 and 1 (256x64)
     - stacked at x = 103.25, y = 54.00 and 97.20
     - MY
   * - Mask log (256x64)
     - x = 130.03, y = 97.20, facing the upper tag log across 10 um
     - R0
   * - Transmit FIFO (four 64x64)
     - y = 6.48, x = 34.24 to 83.85, two facing pairs with 8 um channels, centred on the west quarter
     - MY, R0, MY, R0
   * - Receive FIFO (four 64x64)
     - y = 6.48, x = 147.64 to 197.25, centred on the east quarter
     - MY, R0, MY, R0

The log SRAMs end 13.2 um below the north core edge, which leaves a strip
for the scheduler's port registers, and the FIFOs stand 4.32 um above the
south core edge. Every macro has a 2 um halo. Taps stand every 25 um.

Pins are on M5 along the north and south edges and on M4 along the west and
east edges (the Bise-ERU integration notes list them). ``sch_wr_data`` spans
the data logs, the command and mask bits the tag and mask logs, and
``sch_rd_*`` the north edge east of the logs. ``tx_*`` take the west half of
the south edge and ``rx_*`` the east half, each with its clock and reset at
the outer end. The pass-through takes the band from y = 20.0 to 75.4 um on
both the west and the east edge, at least two M4 tracks apart and at the
same height on both sides, with ``noc_clk`` and ``rst_noc_n`` just below it.
The AXI port, ``cfg_clk`` and ``rst_cfg_n`` sit 12 um above the band on the
west edge, and the scan ports below it.

Nothing is fenced, and timing-driven placement at a density of 0.58 puts the
units where their pins and macros pull them. In the placement of the release
run of 3e5cb4e, which release 1.0 keeps (median flop positions, um),
``csr_axi`` sits on the west edge by its pins (x = 6, y = 89), the PHY ports
along the south edge under their pins, the transmit framer among the log
SRAMs (x = 70, y = 89), the match window in the north strip (y = 143) and
the receive checker in the east (x = 180), reaching up to the read-return
pins. The command log's 2,210 flops landed in the east half (x = 149 to 221)
rather than beside its SRAMs. The pass-through's stages are not held to
their edges: the west stage spread from x = 4 to 142 um (median 113) and the
east stage from 95 to 227 um (median 131). The bus therefore crosses most of
the die on both sides of its full-cycle path. After global placement every
output's port buffer is moved beside its pin, so the long wire lies on the
buffer's input and the hand-off views see a short port net. Release 2.0's
first working build, placed without that move, left ``pass_out`` buffers up
to 135 um from their pins and missed the views' 8 ps bound on clock-to-output
at 4 fF by 0.22 ps at FF.

Signals are routed on M2 to M7 and clock nets between tree buffers on M4 to
M7, with M1 inside the cells.

.. list-table:: Power grid as built
   :header-rows: 1

   * - Layer
     - Straps
     - Width / pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018 / 0.54
   * - M5
     - vertical, over the macros too, dropping to their M4 supply pins
     - 0.12 / 5.4
   * - M6
     - horizontal
     - 0.288 / 5.4
   * - M7
     - vertical
     - 0.544 / 10.8
   * - M8
     - horizontal, the block's supply pins, seven pairs
     - 1.6 / 21.6

Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 and
0.1 um, because pdngen's default arrays break the deck's via spacing. Fed
at its M8 pins, the grid dropped 2.43% on VDD and 1.76% on VSS at 102.9 mW
(sign-off, TT, release 1.0), against 3% per rail.

Spare cells
~~~~~~~~~~~

From release 2.0 spare clusters are placed and fixed at the floorplan, so
that a change of function or a late hold repair can be made in metal
alone. A general cluster (INVx2, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, XOR2x1, HB1xp67, two SDFHx1 and a TIELO and TIEHI, all
RVT) stands on every point of a 15.12 um grid over the standard-cell rows
outside the SRAM channels, which leaves no site more than about 15 um from
one: 109 clusters, 200 um2 with the hold clusters, about 2% of the
standard-cell area. Each SRAM channel holds three hold clusters (three
HB1xp67, three HB2xp67, two HB3xp67 and a TIELO) at a sixth, half and five
sixths of its height, clear of the rows in front of the pins, and one more
sits beside the mc_clk registers that capture cfg_clk data, placed after
global placement. Inputs are tied within the cluster and outputs are open.
A spare flop's SE is on the ``scan_en`` tree and its clock, scan input and
data are tied low. Spare cells are named ``spare_*``, count in neither
side of the hold-buffer share, and are left out by name by every script
that walks flops or scan pins.

Timing and hold plan
--------------------

Setup is signed at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% OCV
and a 10% derate on the SRAMs, which have a typical view only (figures that
depend on them are estimates). Paths that bind setup are fixed in the RTL:

* the receive path from FIFO read to ``sch_rd_*`` takes six cycles, with a
  register stage halfway up the die;
* the window compares a registered live read with every entry in one cycle;
* the CRC takes one beat per cycle, and the last beat's remainder is
  pipelined one cycle before it is appended;
* the pass-through has a full ``noc_clk`` cycle between its west and east
  stages.

In the release run of 3e5cb4e, setup at SS missed by 12.2 ps on 7 endpoints
(the decode of the sent tag to the 512 age counters), with the rest of the
design met; the routed ECO's setup step closed it. In release 1.0 sign-off
reads setup +6.1 ps at SS (``u_rx_checker.commit_slot[42]`` to
``u_command_log.tag_age[1016]``) and hold +17.2 / +11.2 / +4.7 ps at SS /
TT / FF in both modes, with no pin over the 0.32 ns slew limit (worst
0.3095 ns).

Hold is planned by cause, within 10% of cell area for hold buffers and delay
cells. After the tree, the repair stage fixes hold at SS, TT and FF together
with a margin of 15 ps, using the HB delay cells, which are barred in every
earlier stage; the routed ECO adds what the routed wires still need (55 in
its shift step, 48 in its hold step). Release 1.0 has 4,133 of them,
421.8 um2 or 4.5% of standard-cell area, and SLVT at 1.8% of cells (2.6%
of area).

Release 2.0 asks for at least +10 ps at every SRAM input at TT and FF,
because the SRAM models are typical-only. The flow's repair reads
``flow/sram_hold.sdc`` after the mode's constraints, which sets 16 ps of
hold uncertainty on each SRAM clock pin in place of the clock's 8 ps, so
the repair leaves the SRAM inputs 8 ps more than its own margin. Sign-off,
the views and our reports never read it.

.. list-table:: Hold by cause (release 1.0, sign-off's extraction, SS / TT / FF)
   :header-rows: 1

   * - Cause
     - Plan
     - As built
   * - SRAM inputs
     - 50 ps hold, 55 with the derate. The clock pins lead the registers
       around them by 40 ps, so the data path needs only about 15 ps more,
       and the 80 ps skew bound keeps 40 ps for the registers.
     - Leads of 4.1 to 38.2 ps at SS on mc_clk's SRAM pins. The worst hold
       of the block is at an SRAM input at FF, +4.7 ps at
       ``g_data_log[0]`` ``wd_in[60]`` (estimate, typical-only view).
   * - ``rx_*`` inputs
     - 60 ps minimum at the pin against a phy_rx_clk tree of about 150 ps,
       so about 100 ps of delay on every input.
     - The tree is 160 to 188 ps at SS, so each input needs about
       166 - 60 + 8 = 114 ps. Repair put it in. Worst slack +41.0 / +33.9 /
       +26.6 ps.
   * - Receive FIFO write clock
     - No lead, delay cells on its inputs instead.
     - Tapped at -18.8 to 3.9 ps. Included in the SRAM row.
   * - cfg_clk and mc_clk
     - Held by the 80 ps skew bound. From release 1.1 the two pins may
       also stand 20 ps apart either way, timed as an inter-clock
       uncertainty on the pair.
     - cfg_clk's mean sits 2.3 ps before mc_clk's at SS. Release 1.0
       left crossing hold margins of 50.0 / 48.0 / 49.3 ps from mc_clk to
       cfg_clk and 148.4 / 62.6 / 5.1 ps back. With the window, release 1.1
       leaves 30.0 / 28.0 / 29.3 and 155.6 / 67.5 / 8.4 ps, after eight
       delay cells on the timeout prescaler's inputs
       (``runs/flow_window_eco.rst``).
   * - Shift-mode domain changes
     - Lock-up latches.
     - Four latches. Shift hold met: +17.2 / +11.2 / +4.7 ps at registers
       and macros, output hold +21.5 / +28.9 / +32.6 ps at
       ``scan_out[15]``.
   * - Pass-through band
     - A low placement density in the band to leave room for hold cells.
     - No density of its own was needed. ``pass_in`` hold +25.1 / +23.2 /
       +21.1 ps.
   * - Inside mc_clk
     - Covered by the skew bound.
     - Met. The release run of 3e5cb4e missed at TT and FF (-9.2 and -23.6
       ps) on ``u_tx_framer`` paths whose branches drifted apart at FF;
       the routed rebalancing and the ECO's hold step closed them.

Sizes
-----

.. list-table:: Main sizes
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Outstanding commands
     - 512
     - 256 read and 256 write tags
   * - Sequence number
     - 10 bits
     - Twice the 512 outstanding commands, so that age compares modulo 1024 are sound
   * - Log
     - 7 SRAMs
     - Two 256x64 tag logs, four 256x128 for 512 data bits, one 256x64 for masks
   * - Link FIFO
     - 64 x 256 bits
     - Four 64x64 two-clock SRAMs. Holds 21 frames, more than the 12-beat round trip of the pointer synchronizers.
   * - Frame rate
     - 3 PHY cycles
     - Three beats, with 2.4% margin from the faster mc_clk
   * - Command credits
     - 255
     - At least T commands for one round trip of three reads per frame
   * - Write credits
     - 128
     - At least T/3 writes
   * - Replay time
     - T + 808 to T + 1,066 PHY cycles
     - 768 or 1,026 cycles of frames plus 40 of pipeline
   * - Timeout
     - 3 to 4 x TIMEOUT cycles
     - Two-bit age per tag

``MATCH_WINDOW_DEPTH`` was set from the first synthesis to come nearest 50,000
placed cells. Each window entry costs about 224 cells (3,583 from 16 to 32
entries) and 292 more from 32 to 48, not the 150 first estimated, and even
the smallest accepted depth is above the plan:

.. list-table:: Cells by window depth, first synthesis
   :header-rows: 1

   * - Depth
     - Cells after scan swap
     - Cell area (um2)
   * - 16
     - 54,316
     - 8,238
   * - 32
     - 57,899
     - 8,870
   * - 48
     - 62,575
     - 9,557

The depth is therefore 16, and the core is sized from the depth-16
synthesis: (8,238 + 9,597) / 0.52 = 34,300 um2, which at 1.5:1 is a core of
226.8 x 151.2 um (560 rows of 0.27 um, 4,200 sites of 0.054 um). The 15
macros take 9,597 um2.

The design stays above the statement of work's estimate of about 50,000
cells. Release 1.0's frozen RTL synthesizes to 58,078 cells (7,517.8 um2),
of which 5,205 are synthesis buffers that the floorplan removes, and routes
to 64,802 (9,400.4 um2) in the release run of 3e5cb4e, and to 65,196
(9,446.4 um2) in release 1.0 with the routed ECO. Release 2.0's RTL, frozen
at 9a0db84, synthesizes to 61,750 standard cells (8,083.9 um2) and the 15
macros, of which 5,665 are synthesis buffers that the floorplan removes,
and comes to 69,549 standard cells (10,153.1 um2) after the tree's repair
and 69,676 (10,166.2 um2) in the final database, besides 1,616 spare cells
(200.0 um2) and the taps and end caps (record run of 0c1b6c2,
runs/flow_build_2_0_clean.rst). The planned size is corrected to those
figures. No logic is added or removed to reach a size. Three
causes account for the excess.

The first is the flops. The plan counted about 9,000 at 32 window entries,
which is about 8,100 at 16. The netlist of the release run of 3e5cb4e has
10,978, all scan flops
(10,814 SDFHx1, 105 SDFHx2, 46 SDFHx4 and 13 SDFHx3 after repair), with 43
ICGx1 clock gates and 4 DLLx1 lock-up latches:

.. list-table:: Flops by unit, release netlist
   :header-rows: 1

   * - Unit
     - Flops
     - Plan
   * - ``u_command_log``
     - 2,210
     - tag state, about 2,300 with the replayed bits
   * - ``u_tx_framer``
     - 1,881
     - 576 write data input stage, frame registers
   * - ``u_rx_checker``
     - 1,831
     - frame registers, midway stage
   * - ``u_match_window``
     - 1,158
     - 55 an entry (880 at 16), with 256 replayed bits and their counter
   * - ``u_pass_through``
     - 1,152
     - 1,152
   * - ``u_tx_fifo``, ``u_rx_fifo``
     - 717, 689
     - start-of-frame bits, pointers, read and skid registers
   * - ``u_replay_engine``
     - 581
     - not counted
   * - ``u_phy_tx_port``, ``u_phy_rx_port``
     - 263, 259
     - beat registers
   * - ``u_csr_axi``, ``u_recovery_sequencer``, ``u_credit_counter``, resets and synchronizers
     - 132, 77, 16, 12
     - not counted

The frame registers of both directions, the FIFOs' registers and the replay
engine, which the plan did not count, make up most of the 2,900 over it.

The second is the inverted outputs. Synthesis maps every flop to DFFHQNx1,
whose only output is QN, because its scan twin SDFHx1 has only QN too. 6,316
of the 7,772 inverters after synthesis sit directly on a flop's QN, and the
routed netlist still has 4,945 of them.

The third is the window, at about 224 cells an entry instead of 150, which
is 3,584 cells at 16 entries, 1,184 more than planned.

From synthesis to routing in the release run of 3e5cb4e, without the
routed ECO, the design gains 3,805 hold cells and 2,768 more
buffers (port buffers, clock trees, insertion padding and repair) than the
5,205 that synthesis had, with 146 more inverters.
