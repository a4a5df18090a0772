Slew repair in the routed ECO, and a clean checkout reproduced to routing
=========================================================================

The routed ECO of ``runs/flow_clock_eco.rst`` left sign-off's ``electrical``
check open on one net at SS: the QN of ``u_tx_framer.frame_data[202]_reg``
(an SDFHx1) at 0.344 ns, its loads ``_65774_/C2`` at 0.354 ns and
``frame_data[180]_reg/SI`` at 0.344 ns, against Liberty's 0.32 ns. This run
finds why the ECO left it, repairs it, and takes the working build's routed
database through the whole ECO again, the final stage, the GDS and
``signoff run`` whole. Beside it, a clean checkout was built to the routed
database to see that it gives the same one.

Why the net was left
--------------------

Read in OpenROAD at SS on the ECO's own extraction after its hold step
(``eco_hold_after.spef``), the three pins read 0.3544, 0.3438 and 0.3438 ns,
the same as sign-off's extraction to the tenth of a picosecond. The net has
20.45 fF of wire, and the same within 0.1 fF in every extraction from the
routed database on (before the clock, setup and hold steps). So the net did
not come from the hold step, and OpenROAD's extraction did not read it under
the limit, as ``runs/flow_clock_eco.rst`` had said (corrected there).

``repair_design`` itself left it. Run by hand on the setup step's input
(``eco_shift.odb`` with ``eco_setup_before.spef``), as the setup step runs
it, it listed 21 pins over 0.32 ns, reported 11 slew violations, sized 3
cells and inserted 9 buffers, and left this net as it was (0.343 ns after).
On the ECO's final database with no margin it reported 1 slew violation
and changed nothing; with ``-slew_margin 10`` it reported 23, inserted 20
buffers and sized the flop from SDFHx1 to SDFHx2.

The fix (3d4542f)
-----------------

``flow/eco.tcl``: ``repair_design -slew_margin 10`` in the setup step, and
again in the hold step after the hold buffers (with the delay cells barred
again first), since no later step repairs slew.

Run
---

From a worktree of 3d4542f on the working build, ``make signoff``: the
stages up to routing kept their checksums, so the ECO's four steps, the
final stage, the GDS and sign-off ran. Routing and the ECO at 12 threads.
The clock step's router check waited 59 minutes, held stopped, while the
clean checkout's detailed router ran (both together would have passed the
machine's memory); the results do not depend on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Clock
     - the same as ``runs/flow_clock_eco.rst``: cost 128.4 to 60.0 ps, 79
       cells changed, 47 changed nets (145 without wires after the
       incremental global route); routed, then 3 nets after the router's
       check markers, routed and checked
   * - Shift
     - 55 hold buffers on 55 endpoints (shift mode); 227 nets left without
       wires for the last step
   * - Setup
     - slew at 10%: 35 nets, 32 buffers, 6 cells sized; setup 2 endpoints,
       1 Vt swap, +5.7 ps; 108 nets left without wires
   * - Hold
     - 47 endpoints at -42.7 ps, 48 hold buffers to +5.0 ps (estimate);
       slew after them: 3 nets within the margin, none changed; 523 nets
       routed: the first attempt left 1 violation at 16 iterations (net
       ``_25796_``), the second (524 nets) routed clean, and its check's
       markers sent 8 nets to a third, routed and checked
   * - After the ECO (our extraction)
     - setup +6.1 ps at SS; hold +4.7 ps over SS, TT and FF; no pin over
       0.32 ns of slew at SS, the worst 0.3095 ns (``_65846_/A1``), 39 pins
       over 0.28 ns
   * - Final
     - 65,196 standard cells, 9,446.4 um2; hold cells 4,133 (4.5% of area);
       SLVT 1,156 (1.8%)

Picture of the final database (``runs/flow_slew_repair.png``, drawn by
``flow/image.py`` from ``final.def``): cells by kind around the macros.

Sign-off
--------

``signoff run`` whole (``-j 8``) on that database and GDS from the worktree,
whose location has no lock folder (``lock`` N/A there only). ``clocks``,
which waits for the four SDC audits, ended last, at 88 minutes. Its last line::

    SIGNOFF FAIL bise_eru (not signed off): 25 passed; failed: clocks,
    electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row
          bise_eru:electrical: remove the row
    FAIL  clocks       22 of 23 items passed
          fail pending/*: nothing fails under the pending row
          bise_eru:clocks: remove the row
    FAIL  record       22 of 23 items passed
          fail hold_slack_ns: 0.004712, recorded as -0.027835 (within 0.025)

Each of the three is a fault of the records, not of the design: every
item under ``electrical`` and ``clocks`` passed, so their pending rows are
removed and ``signoff/pending`` is empty; ``record`` compares with the
release run's ``runs/signoff.csv``, and hold slack has moved by 32.5 ps
since, more than 2% of the period. A run with ``--record`` renews it.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``runs/flow_clock_eco.rst``)
     - This run
   * - electrical, slew at SS
     - 3 pins over, worst 0.3544 ns (``_65774_/C2``)
     - 0 over, worst 0.3095 ns (``_65846_/A1``), as our extraction read
   * - clocks, clock slew at TT
     - not ended (50.7 ps at an SRAM clock pin from the timing tables)
     - 43.98 ps (``u_pass_through.stage_west[502]_reg/CLK``), 0 of 10,982
       pins over 60
   * - clocks, port registers
     - not ended
     - all within their bounds at SS, TT and FF: mc_clk 19.7 ps at SS
       (62.5 allowed), noc_clk 27.2 (50), phy_tx_clk 24.5 (64),
       phy_rx_clk 6.9 (64), cfg_clk 3.9 (125); scan_clk 304.8 (500)
   * - setup, func SS
     - +5.7 ps
     - +6.1 ps (``u_command_log.tag_age[1016]_reg/D``)
   * - hold, func and shift
     - +16.8 / +10.9 / +3.2 ps at SS / TT / FF
     - +17.2 / +11.2 / +4.7 ps (FF: SRAM ``wd_in[60]`` of ``g_data_log[0]``)
   * - output hold, shift
     - +21.8 / +28.8 / +27.9 ps
     - +21.5 / +28.9 / +32.6 ps (``scan_out[15]``)
   * - sdc, constrained, exceptions, goals
     - not ended
     - pass
   * - IR drop, power
     - not read
     - VDD 2.43% (17.0 mV), VSS 1.76%; 102.9 mW at TT

All other checks passed: placement, size, structure, design, grid,
parasitics, corners, lvs, equiv, crossings, macros, coverage (100% of 761
lines, 99.4% of 331 branches), bench (20 of 20), power, ir, routing,
gatesim, rtl, drc (77 of 384 windows) and mutants (28 of 30, control 20 of
20).

``make views`` and ``make check-views`` then passed: LEF, netlist, GDS and
the Liberty views at SS, TT and FF against the block. ``make own-checks``
on the final database with sign-off's extraction: OWN CHECKS PASS. Scan
rules, scan enable, shift and four-state simulations pass; mc_clk skew
64.4 / 71.3 / 78.7 ps at SS / TT / FF (354.7 to 419.1 ps at SS),
phy_tx_clk 40.2, phy_rx_clk 27.2, noc_clk 38.4, cfg_clk 6.7 ps at SS;
mc_clk to cfg_clk 46.8 / 67.3 / 77.5 ps; mean insertion 378.0 ps (cfg_clk
375.7); hold cells 4.47% of area, SLVT 1.77% by count; hold at TT +11.2 ps
in both modes. The hold reports in ``runs/hold/`` are this run's.

Clean checkout to the GDS
-------------------------

A ``git clone`` of 09d7385 beside the specification's lock, ``build/`` a
link to an empty folder, an empty HOME and a bare environment, then
``make cts_repair``; the clone was then moved on to 3d4542f (it changes
``flow/eco.tcl`` only, which no stage before the ECO reads) and ``make
route`` ran. Synthesis to the repaired tree took 37 minutes, global and
detailed routing 91 (the detailed router was held stopped for 7 minutes
while the working build's ECO router ran, for memory). Its netlist from
synthesis, its repaired tree (``cts_repair.odb``) and its routed database
(``route.odb``) are the same, byte for byte, as the working build's
(``cmp``). Then ``make gds`` (at the lowest priority, beside the working
build's sign-off) ran the ECO's four steps, the final stage and the GDS in
2 h 18 min. Every ECO database, the final database, its netlist and its
DEF are the same, byte for byte, as the working build's; the GDS differs
only in the dates of its library and structure headers (its records
compared with those dates left out). Sign-off and our own checks have not
run on the clean build; it is kept for that run.
