First placement of the full design
==================================

This is the first run of the whole flow on the full RTL, at
``MATCH_WINDOW_DEPTH = 16``, from synthesis to placement-stage repair::

   make place MATCH_WINDOW_DEPTH=16 DESIGN_JSON=build/flow/snap/design.json \
     SYNTH_SLANG_ARGS=--allow-use-before-declare

The RTL was the snapshot of the window-depth record. Clocks are ideal, the
functional SDC is read from ``constraints/func.sdc``, and every stage runs on
8 threads.

.. image:: flow_first_placement.png

The picture is drawn by ``make flow-image`` (``flow/image.py``) from the
placed DEF. Macros are grey, flops and clock gates blue, buffers and
inverters orange, other logic green, and signal pins red.

Timing at SS
------------

Setup at SS (0.63 V, 100 C) after ``repair_design`` and ``repair_timing``,
with SS, TT and FF loaded, 5% OCV and 10% on the macros from the SDC,
estimated parasitics and ideal clocks:

.. list-table:: Setup by path group
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - mc_clk
     - +1.4
     - 0
     - ``u_replay_engine.buffer[64]_reg`` to the address of tag log 1, 20 levels
   * - noc_clk
     - +207.4
     - 0
     - ``u_pass_through.stage_east[349]_reg`` to ``pass_out[349]``
   * - phy_tx_clk
     - +415.4
     - 0
     - ``u_phy_tx_reset.second_stage_reg`` to ``u_tx_fifo.read_count[6]_reg``
   * - cfg_clk
     - +432.7
     - 0
     - ``u_recovery_sequencer.recovery_event_reg`` to ``u_csr_axi.recoveries[14]_reg``
   * - phy_rx_clk
     - +563.5
     - 0
     - ``u_rx_fifo.write_pointer[4]_reg`` to ``u_rx_fifo.start_bits[32]_reg``
   * - crossings (set_max_delay)
     - +815.5
     - 0
     - ``u_rx_fifo.start_bits[49]_reg`` to ``u_rx_fifo.in_flight_start_reg``

Before repair, after detailed placement, the design read
``worst slack max -91.92`` and ``tns max -26516.14`` over 1,032 endpoints.
``repair_timing`` closed them with 57 cell changes, 44 of them Vt swaps::

   [INFO RSZ-0051] Resized 57 instances: 13 up, 0 up match, 0 down, 44 VT

The mc_clk margin is thin. The path from the replay engine's buffer through
the log address mux into the SRAM takes 1,156 ps of a 1,158 ps budget, with
55 ps of SRAM setup. The clock tree, wiring and hold buffers will take more
than that, so the address path needs an RTL stage or a shorter mux.

Cells and area
--------------

.. list-table:: After placement-stage repair
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (without taps and end caps)
     - 63,967
   * - Cell area
     - 9,081.2 um2
   * - Scan flops
     - 10,725
   * - Taps and end caps
     - 6,223
   * - Utilization, cells, taps and macros over core
     - 55%
   * - LVT / RVT / SLVT cells
     - 16.8% / 83.1% / 0.1%

SLVT is held under its limit by leaving it out of synthesis, which maps on
LVT and RVT. Only timing repair may use it, and it chose 39 SLVT cells. The
LVT cells are logic that ABC picked. The flops are RVT, as the scan swap
makes every flop ``SDFHx1_ASAP7_75t_R``.

The 63,967 cells break down into 54,315 from synthesis after scan swap,
2,918 port buffers, 441 SI tie cells, 6,089 buffers from timing-driven
placement and 202 in the scan enable tree. The count is 28%
over the planned 50,000 at the smallest accepted depth.

Run times
---------

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 61 to 90 s
   * - Floorplan (scan swap, macros, pins, taps)
     - 10 to 40 s
   * - Power grid
     - 2 s
   * - Global placement, timing driven
     - 5 min 14 s to 5 min 51 s
   * - Detailed placement, repair and reports
     - 1 min 53 s
   * - ``make flow-ci`` from a clean build, checks included
     - 7 min 46 s at depth 16, 8 min 38 s at depth 32

Timing-driven placement keeps its buffers
-----------------------------------------

About 6,000 of the placed cells are buffers that timing-driven global
placement inserts and keeps. We tried discarding them
(``global_placement -keep_resize_below_overflow 0``) on the later RTL at
depth 16, to leave all buffering to the placement stage. Global placement
then took 11 min instead of 5, and after the placement stage's
``repair_design`` the design read WNS -670.6 ps over 2,677 endpoints, against
-16.65 ps (TNS -221.65 ps) with the buffers kept. We stopped that run in
``repair_timing`` and kept the default.

Later RTL
---------

The same flow on the RTL of a later checkout (``make place
MATCH_WINDOW_DEPTH=16 FLOW_BUILD=build/flow/ci``) gave 59,252 cells and
8,675.6 um2 after repair, 435 SI tie cells and 200 buffers in the scan enable
tree. Setup was met in every group at SS, mc_clk again the tightest at +7.3 ps
(``u_replay_engine.g_ring[0].first[64]_reg`` to the address of tag log 1).
Before repair it read ``worst slack max -16.65`` and ``tns max -221.65``, and
four Vt swaps closed it, all to SLVT.

Failed or unchecked
-------------------

The first ``make flow-ci`` failed on five unconstrained endpoints, the reset
synchronizers' first stages, which the SDC bounds with ``set_max_delay``
alone. The check now accepts an endpoint that has a constrained path (see
the record of the flow checks), and ``make flow-ci`` passes on the later RTL
at depths 16 and 32. The floorplan
checks passed (start utilization 52.1%).

``signoff run signoff/bise_eru.toml --early build/flow/ci/place.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passed, in 77 s.

Not checked here: hold, which waits for the clock tree, and everything after
placement (clock tree, routing, extraction). The timing uses estimated
parasitics and ideal clocks. The macro timing rests on a typical view only,
so the SRAM path figures are estimates. The SI tie cells stand in for the
scan chains, which are not stitched yet.
