Release 2.0: working build from the RTL with the held-write mends
=================================================================

The RTL freeze moved to ``9a0db84`` (``runs/rtl_held_completions.rst``), and
global placement now moves every output's port buffer beside its pin
(``c4d2c32``), so the working build of release 2.0 was made again from
synthesis into a new, empty build folder: ``make gds`` started at 16:25 UTC on
2026-12-28 at the pinned thread counts (8 to the tree's repair, 12 for routing
and the routed ECO). The routed ECO's hold step stopped on a router violation
that its router had no cure for. The cure was added (``b56b71b``), and
``make gds`` went on from the clock step, whose inputs had changed. The clock,
shift and setup steps repeated their first run's figures exactly.

Synthesis to the tree's repair
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Build of ``053a214`` (``runs/flow_build_2_0_mended.rst``)
   * - cells after synthesis
     - 61,765 (17,486.2 um2 with the macros)
     - 58,637 (17,167.7 um2)
   * - flops after the scan swap
     - 11,011
     - 11,021
   * - worst setup slack after scan stitching, placement estimate
     - -8.7 ps (TNS -14.6)
     - -9.1 ps (TNS -21.6)
   * - standard cells, cell area after the tree's repair
     - 69,557, 10,153.9 um2
     - 65,958, 9,780.9 um2
   * - hold cells after the tree's repair
     - 3,130 (3.1% of area)
     - 2,996 (3.1%)
   * - SLVT cells after the tree's repair
     - 2,455 (3.5%)
     - 2,511 (3.8%)

The write-order test over the valid tags (three 256-bit range reductions in
``command_log``) and the issue-order sweep add about 3,100 cells to synthesis,
and the register of the newest write retired in order and the registered
in-order flags go (10 flops). Moving the output buffers left every one of the
1,402 output ports' buffers within 3.2 um of its pin before legalization; on
the earlier build's global placement the same move and a legalization raised
HPWL by 2%.

Clock latency on the placement estimate after the tree stage
(``build/flow/reports/cts_insertion.txt``, mean of early and late arrival):

.. code-block:: text

   clock       corner  sinks       min      mean       max      skew
   mc_clk      SS       8513     327.3     366.5     404.1      76.8
   mc_clk      TT       8513     241.9     273.3     306.4      64.5
   mc_clk      FF       8513     194.7     224.8     255.4      60.7
   cfg_clk     SS        139     366.0     367.7     369.6       3.6
   phy_tx_clk  SS        865     190.5     223.0     234.0      43.5
   phy_rx_clk  SS        381     183.0     188.0     235.7      52.7
   noc_clk     SS       1155     261.8     276.5     291.4      29.5

phy_rx_clk's skew is again the one late SRAM write-clock tap of
``u_rx_fifo.g_sram[3]`` (Open items in the README).

Routing
-------

Global routing ended with no overflow and 870,131 um (M2 44.2%, M3 40.7%,
M4 40.1%, M5 23.6%, M6 37.1%, M7 4.7%). The repair between the two global
routes found 53 setup endpoints, and the second global route read -27.8 ps
of setup and -20.6 ps of hold (the earlier build: -26.8 and -4.6), which the
routed ECO takes.

.. list-table:: Detailed routing, 12 threads
   :header-rows: 1

   * - Iteration
     - Violations at its end
   * - 0
     - 26,215
   * - 1
     - 3,520
   * - 2
     - 2,744
   * - 3
     - 84
   * - later (guides and stubborn tiles)
     - 4, then 0
   * - all
     - 0 violations, 0 antenna violations, 737,458 um, 1 h 24.9 min
       (15 h 4 min of processor time), peak 32.3 GB

The router's stop in the hold step
----------------------------------

The hold step inserted 14 hold buffers, and its changed-net router took the
370 nets without wires. The first attempt left violations on ten nets, which
lost their wires as the router's rule says. The second attempt ended with one
violation, unchanged for seven iterations:

.. code-block:: text

   violation type: Short
           srcs: net:net11870 net:net11453
           bbox = (182.8030, 72.7740) - (182.8310, 72.7920) on Layer M2

Both nets were among those being routed. They meet on the adjacent A2 and B
pins of two AO21 cells (``_097918_``, ``_097922_``) packed among held wires,
and the step had no cure for a stop that names only nets being routed, so it
failed. The router now takes the wires off every net of the cells within
1 um of each such violation and goes round again.

With that cure the third attempt routed the 444 nets without wires to 0
violations. The check of the spliced result then found markers on 15 routed
nets, which were routed again in a fourth attempt, and from then on the same
five markers on M2 at (10.79, 75.78) came back after the fifth and the sixth
attempt:

.. code-block:: text

   Lef58EolKeepOut | net:_003152_ | M2 10.7870 75.7800 10.7950 75.7800 | near net:clknet_leaf_152_mc_clock_regs
   Lef58SpacingEndOfLine | net:_003152_ | M2 10.7870 75.7800 10.7950 75.7980 | near net:clknet_leaf_152_mc_clock_regs
   Metal Spacing | net:_003152_ | M2 10.7870 75.7800 10.7950 75.7980 | near net:clknet_leaf_152_mc_clock_regs

The router reported no violation for the pair each time, so routing the same
two nets again gave the same wires, and the step stopped at its limit of six
attempts. A check that names the same nets as the attempt before now takes
the wires off the nets of the cells within 1 um of each marker as well, and
the limit is eight attempts (``524e5c1``).

State of the build
------------------

``make gds`` on ``524e5c1`` remakes the routed ECO from its clock step, whose
inputs changed again. This record was written while it ran, and the session
ended before the hold step had finished, so there is no final database, no
sign-off, no views and no own checks of this build yet. The figures of the
clock, shift and setup steps of the first two passes are identical:

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - clock
     - cost 77.6 to 61.6 ps (target 62), 4 cells changed
   * - shift
     - 23 hold endpoints, 4 hold buffers
   * - setup
     - 63 slew violations (57 buffers, 24 cells sized), then 5 setup
       endpoints, 2 cells given a faster threshold voltage
   * - hold
     - 14 endpoints, 14 hold buffers, 370 changed nets to route
