Release run: make signoff from a clean checkout (commit 3e5cb4e)
================================================================

``git clone`` of commit 3e5cb4e beside the specification's lock (so that
sign-off's ``lock`` check reads it), ``build/`` a link to an empty folder
under /var/cache, HOME an empty folder, then::

    make signoff SIGNOFF_ARGS=--record

Every stage ran from the frozen RTL (62c22b4) to GDS and hand-off views,
then ``signoff run`` whole, then our own checks. Stages at 8 threads, routing
at 12 (``ROUTE_THREADS``), sign-off with ``-j 8``. The final stage takes the
routed database (``FINAL_INPUT = route``): the routed ECO is not in this run
(``runs/flow_eco_routing.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (SS, 5% OCV unless named)
   * - Synthesis
     - 58,078 cells, 17,115.0 um2 with the macros
   * - Placement and repair
     - 60,140 cells, 8,769.1 um2, setup met
   * - Scan
     - 16 chains of 686 or 687 flops, 10,978 scan flops, 4 lock-up latches
   * - Clock tree (placement estimate)
     - mc_clk 362.2 / 422.0 / 500.8 ps (min, mean, max), skew 138.7 ps;
       cfg_clk padded by 13 buffers to 416.0 ps; phy_tx_clk skew 68.0,
       phy_rx_clk 12.0, noc_clk 50.2 ps; 26 long leaf nets split. The
       stage's ``repair_design`` ran without a parasitic estimate and
       repaired nothing (``EST-0027``), found here and fixed since
   * - Repair after the tree
     - 5 setup endpoints mended, 3,805 hold buffers on 3,642 endpoints;
       setup +0.2 ps, hold +17.2 / +18.2 / +14.5 ps at SS / TT / FF;
       64,774 cells, 9,393.4 um2, hold cells 4.1% of area, SLVT 1.7%
   * - Global route
     - setup -132.4 ps and hold -21.5 ps before repair; repair on the
       placement estimate (28 buffers on 12 slew violations, 195 setup
       endpoints); after the second global route setup +9.8 ps, hold
       -18.1 ps; no overflow, M2 39.7%, M3 36.8%, M4 35.3%, M5 20.7%,
       M6 33.9%, M7 3.3%
   * - Detailed route
     - 0 violations, 0 antenna violations, 664,546 um of wire, 712,074
       vias; 1 h 14 min at 12 threads, peak 31.2 GB
   * - Final database (our extraction)
     - 64,802 cells, 9,400.4 um2; setup -12.2 ps on mc_clk (7 endpoints,
       -35.6 ps in all); hold +15.3 / -9.2 / -23.6 ps at SS / TT / FF (0,
       6, 29 endpoints); hold cells 4.1% of area, SLVT 2.0%

Sign-off
--------

``signoff run`` whole, ``-j 8``, 100 minutes: every check but the four that
audit the SDC had ended within 30 minutes, and those ended at 100. Its last
line::

    SIGNOFF FAIL bise_eru (not signed off): 23 passed; failed: rtl,
    exceptions, record; open: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, crossings, equiv,
       lvs, parasitics, corners, bench, coverage, macros, power, routing,
       ir, gatesim, drc, mutants, constrained, sdc, goals
     - pass. bench 20 of 20; coverage 100% of 761 lines, 99.4% of 331
       branches; mutants 93.3% (28 of 30), control 100% (20 of 20),
       survivors 6 and 23 as before; power 102.7 mW; static IR drop 2.43%
       (17.0 mV); drc 3 of 3
   * - rtl
     - fail only on its pending row: "nothing fails under the pending row
       bise_eru:rtl: remove the row"; the comparison itself passed (2 of
       36,320 compare points on 20,000 random cycles:
       ``u_tx_framer.slot1_q[1]``, ``slot2_q[1]``)
   * - exceptions
     - fail only on its pending row (the lock-up latch exceptions now
       match); note: the false paths inside one clock at
       ``constraints/shift.sdc`` lines 85 to 91 were not proved by sign-off
   * - record
     - fail only on its pending row; 21 figures written to
       ``runs/signoff.csv``
   * - slack
     - open: setup -12.2 ps at SS (7 of 23,398 endpoints,
       ``u_tx_framer.queue_head[0]_reg`` to
       ``u_command_log.tag_age[783]_reg``); func hold -9.2 ps at TT (6),
       -23.6 ps at FF (29, ``u_tx_framer.g_queue[3].entry[17]_reg`` to
       ``u_tx_framer.frame_data[449]_reg/SI``); shift hold -2.5 ps at SS
       (``scan_in[5]``), -9.2 at TT, -23.6 at FF; shift output hold
       -27.8 / -20.1 / -11.8 ps at SS / TT / FF at ``scan_out[0]``
   * - electrical
     - open: 43 pins over 0.32 ns at SS, 4 at TT and FF: the root muxes'
       ``B2`` pins (scan_mode, 0.539 ns at SS) and data nets of
       ``u_pass_through`` and ``u_tx_framer``
   * - clocks
     - open: clock slew 131.4 ps at TT (at most 60) at
       ``u_tx_framer.slot0_q[19]_reg/CLK``, 27 of 10,982 pins, in both modes

The three pending rows that made rtl, exceptions and record fail are
removed. Figures recorded by ``--record`` are committed as
``runs/signoff.csv``.

Own checks
----------

``make own-checks`` in the same run, on the final database and netlist with
sign-off's parasitics: scan rules pass (16 chains of 686 or 687 flops,
0.15% apart, 4 lock-up latches, each clocked from the domain it leaves, no
chain ending on a synchronizer's first stage); the scan shift simulation
through all 16 chains and the four-state reset run (13 control outputs
known after their resets' release) pass on the final netlist. Clocks on
extracted wires at SS: mc_clk skew 164.5 ps over 8,473 sinks (277.7 to
442.3 ps, SRAM pins included), mean 372.6 ps (350 +/- 40 met); cfg_clk
mean 383.6 ps, skew 6.1; phy_tx_clk 66.8, phy_rx_clk 25.5, noc_clk 56.7
ps; mc_clk to cfg_clk 108.9 ps (cfg_clk late). Per-corner hold reports in
``runs/hold/``: func hold met at SS (+15.3 ps), -9.2 ps at TT (6
endpoints), -23.6 ps at FF (29), as sign-off; the worst ``rx_*`` hold is
+43.5, +36.1 and +28.7 ps at SS, TT and FF; hold at the SRAM inputs +68.3,
+26.1 and +2.7 ps. In shift mode our report reads -130.9 / -87.6 / -69.9 ps
at SS / TT / FF where sign-off reads -2.5 / -9.2 / -23.6 (the port-budget
reference register, picked with one corner loaded; a known weakness). The
target ended with ``OWN CHECKS FAIL`` (mc_clk skew, mc_clk to cfg_clk, hold
at TT).

The cell report did not run inside the target: it shared one make call
with the clock report, whose failure stopped make first. It was run by
hand afterwards in the same checkout on the same database and parasitics
(``make report-cells``): hold cells 4.13% of standard-cell area (3,805
cells, 388.3 um2), SLVT 2.02% of cells (1,307), outline 231.12 x 155.52 um
(1.486:1), utilization 51.7% at the floorplan and 55.4% routed. Each
report is now its own make call (``mk/signoff.mk``).
