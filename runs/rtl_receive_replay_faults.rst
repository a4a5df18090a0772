Receive and replay faults in the frozen RTL
===========================================

Cases driven at the ports of the RTL frozen at ``1af2d78`` (release 1.2's
function) showed three faults. Each now has a test in the testbench that
fails on that RTL, a mend, and a change to the specification where it
described the faulty mechanism. The RTL freeze moves to ``053a214``, which
holds all three mends, and release 2.0 is laid out from it. The bench
figures below are from ``make bench`` (Verilator, 12 runs) unless a line
says otherwise.

A retrain command in recovery dropped a frame
---------------------------------------------

``rx_checker`` took no frame while ``cause_pending`` was high, and
``recovery_sequencer`` formed that term from every cause in every state,
CONTROL.RETRAIN included, while a retrain command starts recovery in NORMAL
alone. The two-cycle retrain pulse therefore discarded a good RESP frame in
REPLAY, or the awaited SYNC_ACK in RESYNC, without starting any recovery.
The frame's tags then timed out, and in RESYNC the unit waited for the
restart limit. The mend makes ``cause_pending`` the state's own
``recovery_start``, so a frame is discarded only in the cycle in which a
recovery starts (specification, Receive checks). The checker was the only
user of the term.

The ``errors`` run writes CONTROL = 0x1 at every offset from 5 cycles
before to 17 after the capture of a frame's last beat, twice each, in
REPLAY and in RESYNC:

.. code-block:: text

   CHECK FAILED at 32236000 ps: CONTROL.RETRAIN in REPLAY: a good RESP frame was lost,
     with the write carried out 10 mc_clk cycles after its capture; never returned:
     read tag 45 on sch_rd_* write tag 159 on sch_wr_done_* write tag 160 on sch_wr_done_*
   CONTROL.RETRAIN in REPLAY: 54 writes at offsets 0 1 2 ... 18 -6 ... -1, frames lost at offsets 10 11
   CHECK FAILED at 66161000 ps: CONTROL.RETRAIN in RESYNC: STATUS state 3 48 mc_clk cycles
     after the SYNC_ACK's capture, expected REPLAY (write carried out 10 mc_clk cycles after the capture)

On the mended RTL the run passes, with no frame lost at any offset.

A replay wrote an older write over newer commands of its line
-------------------------------------------------------------

The checker let the other slots of a frame take effect beside a write
completion that went to replay, and took a write completion while an older
write was still outstanding (its completion lost). The replay then sent the
failed write alone, after newer commands of its line that had already been
taken as final. The mend holds back good responses that would pass a failed
or lost write completion: every write completion while an older write is
outstanding, the completions in later slots of a frame whose write goes to
replay, and that frame's read response. A held response has no effect, and
the command is replayed in issue order after the recovery that the failure,
or the older write's timeout, starts. An error status is never held, so a
failing write always starts its recovery. The checker finds an older write
from the write ring's oldest pointer and, while that pointer still steps
over retired tags, from the newest write retired in order (an 8-bit
register). The specification states the DIMM's in-order completion, on
which this rests, in its DIMM model, and Receive checks and Timeouts give
the rule.

The ``replay_errors`` run drives the three cases of two full-mask writes A
and B of one line (A's error status beside B's good completion in one
frame; A's completion lost and B's taken) and of a failed write W beside a
read R of its line:

.. code-block:: text

   CHECK FAILED at 11925000 ps: replay order, A's error status beside B's completion: a later read
     of the line (read tag 143) returned the older data of write tag 188, byte 20 00, expected the
     newest write's (tag 189), byte 20 c6
   CHECK FAILED at 14188000 ps: replay order, A's completion lost and B's taken: a later read of the
     line (read tag 144) returned the older data of write tag 190, byte 20 b5, expected the newest
     write's (tag 191), byte 20 25
   CHECK FAILED at 14981000 ps: replay order, W failed and not applied beside R's response: R (read
     tag 145) returned the line's data from before the writes, byte 20 5d, expected the newest
     write's (tag 192), byte 20 a7

On the mended RTL the run passes.

The message model (``model/link_messages.m``) could not show this fault,
because its DIMM failed every command to one line. Its DIMM now fails one
write of a line or loses one write's completion, and the model holds
responses as the checker does. It found two faults in earlier forms of the
mend, both before the layout: a held write that carried an error status
started no recovery, so a later read of its line was taken with old data,
and an order test by the valid bit of the tag before the completion's let a
completion pass a lost one when an out-of-order failure had retired the tag
in between. The counterexamples without each hold fail the data check
(``make model-counterexamples``).

A live read passed a replayed write still in flight
---------------------------------------------------

``match_window`` held a live read while more than ``MATCH_WINDOW_DEPTH``
replayed writes were in flight or while its line matched a valid entry.
Once the count fell to the depth, a replayed write whose entry newer writes
had overwritten was compared with nothing, which is safe only while
replayed writes complete in the order they were sent. The mend counts the
replayed writes in flight that have lost their entry (it rises when a push
overwrites a valid entry and falls when such a write retires), and every
live read waits while it is not zero (specification, Match window). An RTL
assertion holds the count to the in-flight count less the valid entries.

The ``window`` run's case reached the fault through a lost completion of
W0, the oldest of depth + 4 replayed writes:

.. code-block:: text

   CHECK FAILED at 10674000 ps: live read tag 121 sent while replayed write tag 137 to its line is in flight
   CHECK FAILED at 10709000 ps: live read against a replayed write pushed out of the window: read tag 121
     of W0's line on tx_* 18 mc_clk cycles after it was taken, with W0 (write tag 137) in flight

With the second fault's mend in place, the later writes' completions are
held behind W0's lost one, so that case no longer reaches the window: W0
times out, and the second replay resends every write in order. The case
stays in the run with those expectations. A second case reaches the fault
with both mends in: each of the depth + 4 writes first gets its retry bit
from an error status, one recovery each, and in the last replay the DIMM
loses W0's completion and answers every later write with an error status,
which is never held, so those retire with an error and W0 is left in flight
alone, outside the ring (CREDITS[23:16] reads 1). On the RTL with the
window of ``8b8b624`` it fails at depth 16 and at 48 (a scratch copy of
``rtl/`` with the top's default changed):

.. code-block:: text

   live read tag 122 sent while replayed write tag 157 to its line is in flight
   ... STATUS[3] clear 46 mc_clk cycles after the read of W0's line was taken
   ... read tag 122 of W0's line on tx_* 17 mc_clk cycles after it was taken, with W0 (write tag 157) in flight

With the mended window the read waits until W0 retires with an error after
its second timeout, at both depths. The window run takes 1.2 to 1.7 s at
depth 16, for depth + 5 recoveries.

Cost
----

Each module synthesized alone (Yosys with the flow's mapping, ASAP7 at SS):

.. list-table::
   :header-rows: 1

   * - Module
     - Before
     - After
   * - ``rx_checker``
     - 5,607 cells, 1,833 flops
     - 5,748 cells, 1,848 flops
   * - ``command_log``
     - 23,765 cells
     - 23,913 cells
   * - ``match_window`` (depth 16)
     - 658 um2
     - 683 um2
   * - ``recovery_sequencer``: ``retrain_command`` to ``cause_pending``
     - 2 cells, 91 ps
     - 4 cells, 150 ps

The retrain command's pulse starts the tightest cfg_clk to mc_clk setup
paths of release 1.0 (8.7 ps at SS before the window ECO); the layout's
timing is to show what the two cells cost there.

Other checks of this round
--------------------------

Sign-off's function groups on ``053a214`` with the tests above
(``signoff run signoff/bise_eru_2_0.toml --only
lock,design,bench,coverage,mutants``, 3 jobs) passed: bench 20 of 20,
coverage 100% of lines and 99.7% of branches, mutants 93.3% (28 of 30) and
100% of those in control. The two survivors are the ones that release 1.2's
draw left, which no test written from the specification can kill (README,
weaknesses): the transmit FIFO's read reset in its read-valid term and the
inverted reload-tag hold in ``command_log``.

The unit benches of the link FIFO, the PHY ports and the CSR block
(``make unit``) had not built since the link error injection was applied to
``rtl/`` (``1af2d78``), because they lacked the FIFO position outputs and
the CSR block's injection ports. They now connect them and check them from
the specification, and all pass; each new check was seen to fail on a
broken copy of the module.

Sign-off's allowance of unread inputs names ``axi_wdata[16]`` to
``axi_wdata[31]`` in place of ``axi_wdata[*]``. The structure check passed
with it on the repaired tree's database of the RTL before the mends (7 of 7
items, 24 unread inputs listed; a scratch configuration pointing at that
database, outside the build); it runs on the final database in sign-off.
