Bise-ERU interface specification
================================

This document gives everything that can be seen at the ports of ``bise_eru``:
the pins, their handshakes and timing, the registers, and the outcome wherever
two requests can meet on one tag, line, port or register. The frame layout,
the recovery protocol and the DIMM model are in the Bise-ERU specification.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Default
     - Range
     - Meaning
   * - ``MATCH_WINDOW_DEPTH``
     - 16
     - 16 to 48
     - Entries of the match window

Ports
-----

Every port is driven by a BUFx4_ASAP7_75t_R and loads 4 fF, because all
neighbours abut. Delays are in ps, measured against the mean register clock
arrival unless the pin is named.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mc_clk``
     - in
     - 1
     - Scheduler clock, 800 MHz
   * - ``cfg_clk``
     - in
     - 1
     - Control clock, ``mc_clk`` divided by 2
   * - ``phy_tx_clk``
     - in
     - 1
     - PHY transmit clock, 781.25 MHz
   * - ``phy_rx_clk``
     - in
     - 1
     - PHY receive clock, 781.25 MHz + 300 ppm
   * - ``noc_clk``
     - in
     - 1
     - Mesh clock, 1 GHz
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz
   * - ``rst_mc_n``, ``rst_cfg_n``, ``rst_phy_tx_n``, ``rst_phy_rx_n``, ``rst_noc_n``
     - in
     - 1 each
     - Active-low reset of each domain, asynchronous to it, at least 4 cycles of its clock
   * - ``scan_mode``
     - in
     - 1
     - 1 puts every domain on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - Shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs

.. list-table:: Scheduler, north edge, mc_clk, 560 ps max and 80 ps min each way
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sch_cmd_valid``
     - in
     - 1
     - Command present
   * - ``sch_cmd_ready``
     - out
     - 1
     - Command taken in a cycle where both are high
   * - ``sch_cmd``
     - in
     - 64
     - Command word
   * - ``sch_wr_valid``
     - in
     - 1
     - Write data present
   * - ``sch_wr_ready``
     - out
     - 1
     - Write data taken in a cycle where both are high
   * - ``sch_wr_data``
     - in
     - 512
     - Write data, byte i in bits 8i+7:8i
   * - ``sch_wr_mask``
     - in
     - 64
     - Byte enables of the write, bit i for byte i
   * - ``sch_rd_valid``
     - out
     - 1
     - Read return, one cycle per read, no ready
   * - ``sch_rd_tag``
     - out
     - 8
     - Read tag
   * - ``sch_rd_data``
     - out
     - 512
     - Read data, byte i in bits 8i+7:8i
   * - ``sch_rd_error``
     - out
     - 1
     - The read was retired with an error and ``sch_rd_data`` has no meaning (it holds its previous value after a timeout)
   * - ``sch_wr_done_valid``
     - out
     - 1
     - Write completion, one cycle per write
   * - ``sch_wr_done_tag``
     - out
     - 8
     - Write tag

.. list-table:: PHY, south edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tx_data``
     - out
     - 256
     - Frame beat. Valid 450 ps before the PHY's ``phy_tx_clk`` edge at the pin and held 50 ps after it.
   * - ``tx_valid``
     - out
     - 1
     - A beat is on ``tx_data``
   * - ``tx_start``
     - out
     - 1
     - The beat is the first of a frame
   * - ``tx_retrain``
     - out
     - 1
     - Retrain request, a level
   * - ``rx_data``
     - in
     - 256
     - Frame beat. Valid 450 ps after ``phy_rx_clk`` at the pin and held 60 ps.
   * - ``rx_valid``
     - in
     - 1
     - A beat is on ``rx_data``
   * - ``rx_start``
     - in
     - 1
     - The beat is the first of a frame
   * - ``rx_trained``
     - in
     - 1
     - The link is trained, a level, in phy_rx_clk

.. list-table:: Control, west edge, cfg_clk, 1,375 ps max and 100 ps min each way
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 8
     - Byte address, bits 1:0 ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - Write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - Always 0 (OKAY)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 8
     - Byte address, bits 1:0 ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - Read data, response always 0 (OKAY)
   * - ``cfg_irq``
     - out
     - 1
     - Level interrupt, ERROR AND IRQ_ENABLE not zero

.. list-table:: Pass-through, noc_clk, 500 ps max and 60 ps min each way
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pass_in``
     - in
     - 576
     - Neighbouring channel's read-return bus, west edge
   * - ``pass_out``
     - out
     - 576
     - The same, two ``noc_clk`` cycles later, east edge

Scheduler handshakes
--------------------

A command is taken in a cycle where ``sch_cmd_valid`` and ``sch_cmd_ready`` are
both high, and write data in a cycle where ``sch_wr_valid`` and ``sch_wr_ready``
are both high. A valid must not wait for its ready, and must hold its word
until it is taken. The n-th write data taken belongs to the n-th write command
taken.

``sch_cmd_ready`` is high only while the input stage is empty, the link is in
normal operation and the next issue would be less than 512 ahead of the oldest
outstanding command. ``sch_wr_ready`` is high only while the input stage holds a
write whose data has not been taken, so write data is taken in a later cycle
than its command. Both readies come from registers.

Each read taken gets exactly one ``sch_rd_valid`` cycle with its tag, and each
write taken exactly one ``sch_wr_done_valid`` cycle with its tag, unless
``rst_mc_n`` intervenes. Read returns may come in any order. The scheduler
reserves room for the data when it issues a read, so the return has no ready.

The scheduler must issue the tags of each type in round-robin order, must not
reuse a tag before its return, and must not issue a write to a line while a read
of that line is outstanding. After ``rst_mc_n`` each tag sequence starts again
at 0.

PHY handshakes
--------------

The beats of a frame appear on three consecutive ``phy_tx_clk`` cycles with
``tx_valid`` high and ``tx_start`` high on the first. Only a reset of
``rst_mc_n`` or ``rst_phy_tx_n`` can cut a frame short, and the link is then
retrained before the next frame. ``tx_valid`` is low
between frames. With commands waiting and credits available, frames follow
each other with no idle cycle, one frame per three PHY cycles. ``tx_retrain``
is a level that the PHY answers by dropping ``rx_trained``.

``tx_*`` has no ready, and ``phy_tx_clk`` must run whenever ``rst_phy_tx_n``
is released. A PHY that stops the clock first asserts ``rst_phy_tx_n`` for at
least 4 cycles and holds it until the clock runs again.

``rx_*`` is sampled on every ``phy_rx_clk`` edge. Beats with ``rx_valid`` low,
and all beats while ``rx_trained`` is low, are ignored. The unit has no way to
stall the PHY, so the receive path accepts one beat every cycle.

Registers
---------

Registers are 32 bits wide at word addresses. A write to a read-only or
undefined address is ignored, and a read of an undefined address returns zero.
Both get an OKAY response. ``axi_wstrb`` selects the bytes written. Bits
outside the listed fields read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xB15E0102
     - Block identifier and version (0xB15E0100 in releases 1.0 and 1.1)
   * - 0x04
     - CONFIG
     - RO
     - depth
     - [7:0] ``MATCH_WINDOW_DEPTH``
   * - 0x08
     - CONTROL
     - WO
     - 0
     - [0] RETRAIN, writing 1 starts recovery. [1] INJECT_TX and [2] INJECT_RX, writing 1 arms one injection (added in release 1.2). Reads return 0.
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [2:0] sequencer state (0 DOWN, 1 QUIESCE, 2 RETRAIN, 3 RESYNC, 4 REPLAY, 5 NORMAL), [3] a live read is held in the input stage by the window, [4] TX injection pending, [5] RX injection pending (both added in release 1.2)
   * - 0x10
     - ERROR
     - RW1C
     - 0
     - Sticky causes, listed below
   * - 0x14
     - IRQ_ENABLE
     - RW
     - 0x00000600
     - [12:0] enables for the ERROR bits
   * - 0x18
     - RECOVERIES
     - RO
     - 0
     - [15:0] recoveries started, saturating
   * - 0x1C
     - TIMEOUT
     - RW
     - 0x00000800
     - [15:0] prescaler period in mc_clk cycles. 0 stops the timeout.
   * - 0x20
     - FAILED_WRITE
     - RO
     - 0
     - [7:0] tag of the newest write retired with an error, [15:8] such writes, saturating
   * - 0x24
     - CREDITS
     - RO
     - 0
     - [7:0] command credits, [15:8] write credits, [23:16] replayed writes in flight (saturating at 255)

.. list-table:: ERROR bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - CRC
     - A received frame fails its CRC
   * - 1
     - PARITY
     - A received header fails its parity
   * - 2
     - SEQUENCE
     - A received frame number is not the next one
   * - 3
     - FRAMING
     - A start of frame is missing or misplaced, or the frame type is unexpected
   * - 4
     - TAG
     - A response names a tag that is not outstanding
   * - 5
     - NAK
     - The DIMM sends a NAK
   * - 6
     - STATUS
     - A response carries an error status
   * - 7
     - TIMEOUT
     - A tag times out
   * - 8
     - TRAINED
     - ``rx_trained`` falls outside RETRAIN
   * - 9
     - READ_FAILED
     - A read is retired with an error
   * - 10
     - WRITE_FAILED
     - A write is retired with an error
   * - 11
     - PHY_RESET
     - The PHY side of a link FIFO was reset
   * - 12
     - RESTART
     - RETRAIN or RESYNC ran out of time and started over

The STATUS, ERROR, RECOVERIES, FAILED_WRITE and CREDITS fields follow the
mc_clk logic with at most two mc_clk cycles of delay.

Link error injection
~~~~~~~~~~~~~~~~~~~~

CONTROL.INJECT_TX and CONTROL.INJECT_RX, added in release 1.2, let platform
software cause a real link error in either direction and watch the unit
recover. RETRAIN starts a recovery without an error, so it never exercises
the DIMM's NAK, the discard of a failed frame or the ERROR bits. The mc_clk
side of the injection is described in the Bise-ERU specification under Link
error injection.

.. list-table:: Injection fields
   :header-rows: 1

   * - Field
     - Effect of writing 1
     - What software sees
   * - INJECT_TX
     - The next READ or WRITE frame that the framer starts in REPLAY or
       NORMAL (its first beat enters the CRC stage) carries its CRC with bit
       0 (F[736]) inverted. The DIMM drops the frame and answers with a
       NAK, and the unit recovers as for any NAK.
     - STATUS[4] until the frame has been read out of the transmit FIFO, then
       ERROR.NAK and RECOVERIES up by one
   * - INJECT_RX
     - The next RESP frame whose last beat the checker reads in REPLAY or
       NORMAL fails its CRC check. Nothing of that frame is returned, retired
       or credited, and recovery starts.
     - STATUS[5] until that frame is checked, then ERROR.CRC and RECOVERIES up
       by one

Each write of 1 arms one injection, and a write while the same injection is
already armed leaves one armed. Writing 0x6 arms both. An injection is armed
in the mc_clk cycle after the cfg_clk edge that carries out the write, which is
the edge where ``axi_bvalid`` rises, so a STATUS read accepted after the write
response shows it pending unless it has already been carried out.

An armed injection waits for its frame in every sequencer state. The framer
starts READ and WRITE frames only in REPLAY and NORMAL, and RESP frames read
in DOWN, QUIESCE, RETRAIN and RESYNC are discarded without taking the RX
injection. An injection written during a recovery therefore hits a replayed
frame, or the response to a replayed read, and starts a second recovery. With
the link idle, the TX injection waits for the next command and the RX
injection for the next response.

A TX injection stays pending until its frame has been read out of the
transmit FIFO. If the FIFO is cleared before that, the frame is never sent, so
the injection is armed again and the next READ or WRITE frame carries it. This
happens on ``rst_phy_tx_n``. A TX injection armed while an earlier injected
frame is still pending waits until that frame has been read out and the link
has then stopped for the recovery that its NAK starts, because the DIMM ignores
every frame after a bad one until the next SYNC. Two writes made so give two
NAKs and two recoveries.

The AXI write channel (``axi_awready``, ``axi_wready``) is low while the mc_clk
logic is in reset, and rises one cfg_clk cycle after the first cfg_clk edge
that sees the mc_clk logic out of reset. Counting the first ``mc_clk`` edge
that samples ``rst_mc_n`` high as the first, ``axi_awready`` and
``axi_wready`` rise at the 5th or 6th edge, so a write offered during the
reset is taken at the 7th or 8th. No write is therefore taken and then lost
there. The read channel is not affected.

.. list-table:: Resets and injections
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_mc_n``
     - Clears both armed injections and any injected frame still pending. A
       CONTROL write carried out before the reset reaches cfg_clk is cleared
       with them.
   * - ``rst_cfg_n``
     - Armed injections and injected frames stay as they are. A CONTROL write
       carried out before the synchronized reset reaches the registers is
       carried out, and the reset itself arms nothing.
   * - ``rst_phy_tx_n``
     - A TX injection whose frame had not been read out of the transmit FIFO
       is armed again. The reset also starts a recovery (PHY_RESET).
   * - ``rst_phy_rx_n``, ``rst_noc_n``
     - No effect on the injections. An armed RX injection waits for the first
       RESP frame after the recovery that ``rst_phy_rx_n`` starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A live read matches a replayed write in the window
     - The read waits in the input stage until the write's completion passes the checks, and every later command waits behind it
   * - A live read while a replayed write is in flight with ``MATCH_WINDOW_DEPTH`` or more replayed writes sent after it
     - The read waits in the input stage, whatever its line, until every such write has retired
   * - A tag sent (live or replayed) in the cycle its age reaches the limit
     - The send wins. The age is cleared and no timeout is taken.
   * - A read's response and its timeout in the same cycle
     - The response wins and the tag retires normally. A timeout seen first starts recovery, and the response is discarded with its frame.
   * - A response for a tag with its retry bit set
     - A good response retires the tag normally, unless it is held back as below. An error status retires it with an error.
   * - A command taken in the cycle an error is detected
     - It stays in the input stage, is logged once normal operation resumes, and is sent then
   * - A write taken but not yet sent when recovery starts
     - It is in the log and is replayed
   * - A timeout retirement and a frame's read return in the same cycle
     - The frame's return goes first and the retirement follows in a later cycle
   * - Two write completions in one frame
     - Reported in slot order in consecutive cycles
   * - A write's error status (retry bit clear) in a frame with a good read response or a good completion in a later slot
     - The error sets the retry bit and starts recovery. The read and the later write are not reported then. They stay outstanding, are replayed in issue order with the failing write, and are reported once their replayed responses come.
   * - A write's good completion while an older write is outstanding
     - Not reported then, because the older write's completion was lost. The next recovery, normally the older write's timeout, replays both in issue order, and the newer write is reported once its replayed completion comes.
   * - CONTROL.RETRAIN written during recovery
     - Ignored. It starts recovery only in NORMAL.
   * - TIMEOUT written while tags are outstanding
     - Takes effect from the next prescaler tick
   * - An ERROR bit cleared in the cycle its cause recurs
     - The bit stays set
   * - An AXI read and write in the same cycle
     - A read returns the register as it was before the ``cfg_clk`` edge that
       takes its address, so a write carried out at that edge (where
       ``axi_bvalid`` rises) is not seen.
   * - A write to a line with a read of that line outstanding
     - Not allowed. The scheduler holds such a write.
   * - A read of a line with a write of that line outstanding
     - Allowed. It returns the write's data, with or without recovery.
   * - A read of a line after a write of it was retired with an error
     - Returns whatever the DIMM holds until the next write of that line
   * - A response queued by the DIMM before it saw the SYNC
     - Discarded while waiting for the SYNC_ACK, with no recovery and no ERROR bit
   * - ``rst_mc_n`` with tags outstanding
     - The tags are forgotten and get no return
   * - INJECT_TX or INJECT_RX written while the same injection is armed
     - One injection stays armed. Two writes give two injections only when a
       frame takes the first between them.
   * - INJECT_TX written while an injected frame is pending in the framer or the transmit FIFO
     - Armed. It waits until that frame has been read out of the FIFO and the
       recovery that its NAK starts has stopped the link, and the first READ
       or WRITE frame after that, normally a replayed one, carries it.
   * - CONTROL = 0x6
     - Both are armed, and each is taken by its own frame as if written
       alone. One recovery or two follow, depending on which frame comes
       first. ERROR.CRC is set. The DIMM sends one NAK, which sets ERROR.NAK
       when it is received before the receive FIFO is flushed and is otherwise
       discarded with the retrain.
   * - CONTROL = 0x3 (RETRAIN and INJECT_TX)
     - RETRAIN starts recovery in NORMAL. A READ or WRITE frame that starts
       before the framer stops carries the injection, is sent while the
       transmit FIFO drains, and its NAK arrives in QUIESCE, where it sets
       ERROR.NAK without a second recovery. Otherwise the first replayed READ
       or WRITE frame carries it and starts a second recovery.
   * - An AXI write offered while the mc_clk logic is in reset
     - Not taken from the first cfg_clk edge that sees the mc_clk logic in
       reset until one cfg_clk cycle after it leaves reset, then carried out.
       A write taken before that edge is carried out as usual, and an
       injection that it arms is cleared by the reset.
