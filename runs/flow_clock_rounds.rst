Clock step at three corners: one round timed on release 1.2
============================================================

Release 2.0's routed clock step weighs SS, TT and FF together, where
release 1.2's weighed SS alone. Before adopting it we timed it on release
1.2's final database (release run of ``95e7cad``), through the ECO script
itself: ``flow/eco.tcl`` with ``ECO_MODE=clock``, ``ECO_ROUTE=0`` and the
round cap set by ``CLOCK_ECO_ROUNDS``, at the routed ECO's pinned 12
threads (``ROUTE_THREADS``). Two placement runs and two other OpenROAD
sessions shared the 15 cores at the time, so the times are an upper bound.

Each sink's latency per corner comes from ``report_arrival -scene``,
because with three corners loaded the pin properties give the worst over
all of them. Reading all 8,638 mc_clk and cfg_clk sinks at three corners
takes 20.5 s, against about 3 s for one corner from the properties.

.. list-table::
   :header-rows: 1

   * - Run
     - Rounds
     - Tries per round
     - Time per round (s)
     - Whole step, wall clock
   * - 1 round
     - 1
     - 53
     - 82
     - 5 min 37 s
   * - 6 rounds, cap reached
     - 4 done
     - 35 to 53
     - 48 to 96
     - see below
   * - release 1.2, SS alone (its own record)
     - 78
     - not recorded
     - about 45
     - 62 min with its routing

The step's fixed part (extraction of the input in a session of its own,
the SPEF read at three corners, the first latency read, the clock-slew
pass, the incremental global route) took about four minutes of the
first run. A round costs 1.1 to 1.8 times release 1.2's, so the cap is set
at 40 rounds: about 55 minutes of rounds, which with the fixed part and
the routing of the changed nets keeps the step near release 1.2's hour.

On release 1.2's database the step starts from the figures that sign-off
and ``scripts/report_clocks.tcl`` gave for that release, so its own
extraction and latency reading agree with them:

::

   Start: cost 115.3 ps, at SS mc_clk skew 64.6, mc_clk late 46.4, cfg_clk late 24.8,
     mc_clk mean 378.4, worst spread at SS/TT/FF 64.6/71.4/78.5 (ps)

The first trial weighed the mean's penalty twice, with a window of 340 to
360 ps. Its one round took ``clkbuf_0_mc_clock`` from L to SL: the mean
fell 3.8 ps and the skew rose to 76.0 / 78.6 / 85.1 ps. A mean 18 ps out
of its window cannot be mended by single resizes without costing skew,
so the penalty now counts once, over 335 to 365 ps, and the insertion is
set by the tree stage instead (``flow/cts.tcl``).
