Routed tree stage and the full routed ECO
=========================================

The tree stage changed after the release run (df78469, 57fb87a and
1173701: estimate before the slew repair, leaf split by sibling buffers above
40 um, late branches one level up, clock gates balanced against the ungated
registers, cfg_clk padded by HB4xp67 SLVT delay cells). This run is the
first routed layout of that stage, and the first in which the routed ECO ran
all three steps. It was built in the working build from the release run's
stitched database (``scan.odb`` of 3e5cb4e, frozen RTL), tree stage and
routing of 1173701, ECO of 854893a (clock gates timed as sign-off times
them), at 6 threads for the tree and 10 for routing and the ECO.

The first attempt was killed by the kernel's OOM killer in the detailed
router's first pass (27.3 GB resident), beside a whole ``signoff run`` that
a dry run, ``make -n signoff``, had started: make runs a recipe line that
names ``$(MAKE)`` even under ``-n``. The sign-off targets call their steps
through ``SUBMAKE`` since f468951, and ``make -n signoff`` now only prints.
The stage was started again and is what follows.

Tree stage
----------

.. code-block:: text

    Clock tree: 54 leaf nets over 40.0 um split, 61 buffers added
    Late branches: mc_clk mean 428.9 ps, 5 moves kept, 1 undone
    Clock gates: mc_clk 28 delay buffers
    Insertion cfg_clk: 389.9 ps after 5 buffers   (HB4xp67 SLVT)
    Insertion cfg_clk: 411.1 ps after 6 buffers   (BUFx4 SLVT)

cfg_clk's padding is six cells where it was 13. After the repair that
follows the tree: setup +6.4 ps at SS on the estimate, no hold violation,
65,061 cells, 9,433.3 um2.

Routing
-------

Global route without overflow (M2 40.9%, M3 38.0%, M4 36.0%, M5 20.5%, M6
32.4%, M7 2.9%); setup -53.2 ps and hold -18.9 ps on the global-route
estimate before its repair, +13.9 and -18.9 ps after. The detailed router
ended with 0 violations (21,379 after its first pass) and no antenna
violation, 665,344 um of wire and 712,236 vias, in 1 h 31 min at 10
threads, peak 30.7 GB.

Clock trees on extracted wires
------------------------------

``scripts/report_clocks.tcl`` on the routed database with OpenROAD's own
extraction (the ECO's first extraction, one corner of the kit's rules), SRAM
clock pins included, against the release run on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - At SS (ps)
     - Release run (3e5cb4e)
     - This run
     - Limit
   * - mc_clk skew
     - 164.5
     - 111.2 (339.4 to 450.6)
     - 80
   * - phy_tx_clk skew
     - 66.8
     - 40.4
     - 80
   * - phy_rx_clk skew
     - 25.5
     - 27.2
     - 80
   * - noc_clk skew
     - 56.7
     - 38.9
     - 80
   * - cfg_clk skew
     - 6.1
     - 6.5
     - 80
   * - mc_clk to cfg_clk
     - 108.9
     - 78.4
     - 80
   * - mc_clk mean insertion
     - 372.6
     - 383.6
     - 350 +/- 40
   * - cfg_clk mean insertion
     - 383.6
     - 375.5
     - 350 +/- 40

At FF the same database reads mc_clk 92.8 ps and mc_clk to cfg_clk 88.0 ps;
the limits apply at SS. The SRAM pins lead the registers around them by
-18.8 to +52.8 ps at SS.

Estimate against extraction, this tree (``clock_arrivals.tcl`` on the routed
database, late arrivals at SS; spread is max minus min of those):

.. list-table::
   :header-rows: 1

   * - Clock
     - Placement estimate mean / spread
     - Extracted mean / spread
     - Error offset / sd / range
   * - mc_clk
     - 421.8 / 99.0
     - 412.2 / 121.6
     - +9.6 / 10.7 / 83.0
   * - cfg_clk
     - 415.3 / 4.4
     - 407.8 / 7.5
     - +7.5 / 1.0 / 3.4
   * - phy_tx_clk
     - 273.5 / 46.0
     - 251.5 / 44.6
     - +22.0 / 2.0 / 8.6
   * - phy_rx_clk
     - 203.5 / 31.2
     - 176.4 / 29.3
     - +27.2 / 1.0 / 4.1
   * - noc_clk
     - 290.0 / 36.3
     - 255.6 / 41.5
     - +34.4 / 1.9 / 9.7

The small trees follow the estimate within 10 ps from sink to sink; mc_clk
does not (83 ps of range), for the causes in ``runs/flow_clock_estimate.rst``.

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Before (our extraction)
     - Repair
   * - shift (SS, TT, FF)
     - hold -44.2 ps
     - 57 hold buffers, 205 nets lose their wires
   * - setup (SS)
     - setup -0.4 ps, hold +23.8 at SS
     - 11 slew nets (9 buffers, 3 resized), 7 setup endpoints (4 Vt swaps); 42 nets lose their wires
   * - hold (SS, TT, FF), routed
     - setup +5.8 ps, hold -34.9 ps
     - 23 hold buffers; 90 nets lose their wires

The hold step's detailed router took 4 min 34 s for pin access and ended
its first pass with 1,477 violations after 19 min 40 s (peak 30.7 GB), then
stopped at the start of its second pass:

.. code-block:: text

    [ERROR DRT-1231] Pin u_command_log.tag_retry\[350\]_reg/SE does not have access point
    ECO: detailed routing stopped: DRT-1231
    ECO: taking every signal wire off and routing again within the guides

``u_command_log.tag_retry[350]_reg`` is not among the cells that the step
added or moved. The fallback then routed the whole design again from its
guides, a full detailed route (its first pass stood at 9,160 violations at
70%, as a full route's first pass does), which takes about 75 minutes here.
It was stopped to leave time for sign-off on the routed database, so this
run has no routed ECO. ``signoff help closing`` reports the same stop on
another block and its cure: take off the wires of the nets on the pin that
has no access point, and route again. The ECO's fallback goes straight to
taking off every wire; it should first do what that note says, with the pin
names read from the router's log, which the flow does not capture yet.

Every routed ECO step so far has cost a whole-die pass of the router: the
router has no incremental mode and visits every worker in its first two
passes (about 25 minutes each here) however few nets changed.

Sign-off
--------

The final stage then took the routed database (``FINAL_INPUT=route``):
65,061 cells, 9,433.4 um2, hold cells 4.4% of area, SLVT 1.8%, setup -0.4
ps at SS on our extraction. ``signoff run --only
parasitics,slack,clocks,electrical,routing,antenna,placement,equiv,structure,corners``
on it: placement, structure, equiv, parasitics, corners and routing pass
(antenna N/A, the kit has no antenna rules). Its timing sessions, read from
``timing/MODE/CORNER/sta.tsv`` and the reports beside it, against the
release run, both without a routed ECO:

.. list-table::
   :header-rows: 1

   * - Sign-off, worst slack (ps), violating endpoints
     - Release run (3e5cb4e)
     - This run
   * - setup, func, SS
     - -12.2 (7)
     - -0.4 (1)
   * - hold, func, SS / TT / FF
     - +15.3 / -9.2 (6) / -23.6 (29)
     - +4.4 / -17.9 (7) / -34.6 (48)
   * - hold, shift, SS / TT / FF (worst over inputs, registers and outputs)
     - -27.8 / -20.1 / -23.6
     - -44.2 / -26.4 / -34.6
   * - slew over 0.32 ns, SS / TT / FF
     - 43 / 4 / 4 pins
     - 22 / 0 / 0 pins (worst 0.390 ns at ``scan_lockup_15_0/D``)

The worst func hold endpoint at TT and FF is
``u_tx_framer.frame_data[276]_reg/SI``, launched from
``u_match_window.g_entry[11].tag[5]_reg``: a scan step into the frame
gate's registers, which extraction puts about 30 ps later than the estimate
that balanced them (``runs/flow_clock_estimate.rst``). The shift-mode worst
is output hold at ``scan_out[14]`` (-44.2 ps at SS). These are what the
routed ECO's hold and shift steps repair (57 and 23 buffers above) once its
router gets through.

Clock slew at the registers, read from the same sessions (the two slews of
each register clock pin in ``sta.tsv``): 83.7 ps at TT at one register,
``u_tx_framer.slot2_q[23]_reg/CLK`` (87.1 at SS, 84.1 at FF), against 60 ps;
every other register is under 60 ps. The release run had 27 registers over,
worst 131.4 ps. That register's leaf, ``clknet_4_7_0_u_tx_framer.head_gated_clock``,
is 95.3 um of wire (M2 38.1, M3 10.7, M4 5.7, M5 40.8) for three registers
at x = 36 to 38 um, next to their buffer at x = 39.9 um, and
``slot2_q[23]`` at x = 78.6 um, with the tree builder's dummy load
``clkload84`` also at x = 78.6 um. The leaf split moved the buffer to its
first group's centre but left the dummy load where the buffer had been, and
kept a far register in that group. Both are faults of ``split_long_leaves``
to mend: the dummy load must move with its driver, and no register may stay
more than the span from it.

The ``clocks``, ``slack`` and ``electrical`` verdicts of this partial run
wait for the SDC audits, which took until 100 minutes in the release run,
so the figures above are read from the timing sessions' own reports and
tables, not from sign-off's verdict lines.
