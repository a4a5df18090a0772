Held write completions retired as failed
========================================

The receive checker holds back a good write completion that comes while an
older write is outstanding, because the older write's completion was lost,
and the next recovery replays both in issue order. On the RTL frozen at
``053a214`` two cases of that mechanism ended with a write that the DIMM had
executed and answered well being retired with an error. Both now have a test
in the ``replay_errors`` run that fails on that RTL, and the RTL freeze moves
to ``9a0db84``, which holds both mends. Release 2.0 is laid out again from it.

A held write timed out ahead of the write it waited for
-------------------------------------------------------

A held write keeps ageing from its last send, and the timeout sweep took
expired tags lowest first. Where the tag numbers wrap between the lost write
and the held ones, the held writes have the lower tags, so at the tick at
which they all expired the sweep took a held write first. Its first timeout
set its retry bit and started a recovery. The replay lost the older
completion again, and at the next tick the same held write went first again
and was retired with an error. Every held write went this way before the
lost one.

The mend takes expired writes in issue order, starting from the write ring's
oldest pointer (``command_log``). Every valid write tag lies from that
pointer up to the issue slot, so the expired writes at or above the pointer
come first, and the lowest of them is the oldest. Reads still go lowest tag
first. The held write was sent after the lost one, so the lost write now
reaches the limit no earlier and is taken first at a common tick.

The test (case D) issues writes until the next write tag is 250, then writes
tag 250, whose completion the DIMM drops every time, and tags 251 to 255 and
0 to 3, answered well, at TIMEOUT = 1000 and a 40-cycle round trip. On
``053a214`` the run failed:

.. code-block:: text

   write tag 250 sent 4 times, expected its live send and one replay
   FAILED_WRITE named the tags 0 1 in turn, expected only tag 250
   register 20 reads 00000201, expected 000001fa (mask 0000ffff)
   RECOVERIES went from 9 to 13, expected 2 more, one for each timeout of write tag 250

after which the run's watchdog stopped it. A copy of the test with a
60,000-cycle limit and a 250 us watchdog (not kept) showed the whole case:
FAILED_WRITE named tags 0, 1, 2, 3 and 250 in turn and read ``000005fa``,
RECOVERIES rose by 10, and tag 250 was sent 10 times. On ``9a0db84`` tag 250
is sent twice, retired with an error at its second timeout, and the nine
newer writes are reported once their replayed completions come, in 7,781
cycles.

A write retired out of order left a gap
---------------------------------------

The order test held a completion unless the ring's oldest pointer sat on its
tag, or, while the pointer still stepped over retired tags, its tag followed
the newest write retired in order; slot 2 beside slot 1 had to follow slot
1's tag. A write retired out of order, by a timeout or by an error status
with its retry bit set while an older write was outstanding, was neither,
so the next write's completion was held although nothing older was
outstanding.

The mend moves the test into ``command_log``, which holds the tag states:
any valid write tag from the oldest pointer up to the completion's tag is an
older outstanding write, and for slot 2 beside slot 1 slot 1's tag is left
out. Retired tags are never counted, whatever their order, and the checker's
register of the newest write retired in order is gone.

The test (case E) writes A, B and C to three lines at TIMEOUT = 300. The DIMM
drops A's completion in the live send and the first replay, answers B with an
error status every time and C with one the first time, and B's and C's first
answers share a frame. The second replay answers A and C in one frame. The
test checks from the captured frames that both of these frames occurred. On
``053a214``:

.. code-block:: text

   write tag 195 reported 1078 cycles after the frame with its completion beside tag 193's
   register 20 reads 000002c3, expected 000001c2 (mask 0000ffff)
   RECOVERIES went from 9 to 12, expected 2 more, for the error statuses of write tags 194 and 195 and for tag 193's timeout

On ``9a0db84`` C is reported 13 cycles after the frame, B is the only write
retired with an error, and there are two recoveries.

Bench
-----

``make bench`` on the merged testbench and ``9a0db84``'s RTL, 4 jobs:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Verdict
   * - workload, errors, window, registers, sequence_window, long_trip
     - 10, 104, 34, 11, 10, 8 us
     - pass
   * - persistent
     - 212 us
     - pass
   * - replay_errors
     - 48 us (28 before the two cases)
     - pass
   * - resets, reset_offsets, fifo_resets, model_cases
     - 20, 17, 17, 90 us
     - pass

The bench figures are unchanged (replay 1,174 PHY cycles at a round trip of
96, 1,277 at 200).

What was not run and what stays open
------------------------------------

The message model was not changed or run again. It finds an older outstanding
write exactly, which the RTL now does as well, and does not model the order
in which the sweep takes expired tags. The ``replay_errors`` run now takes
48 us of its 60 us watchdog. The testbench's register port is shared by
processes that can call it at once, so case D polls FAILED_WRITE from its own
process. The scoreboard model marks a write completed on any good
completion, held or not, so only the register checks catch a write that was
answered well and then retired with an error.

A held write can still time out on its own if a recovery cuts a replay
between the lost write's send and its own, which leaves it the greater age.
That costs one more recovery, and a second such cut before the lost write
settles would retire it with an error (specification, Timeouts). No test
drives that case.
