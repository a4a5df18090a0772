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

The hold step, the final database and what sign-off found
---------------------------------------------------------

``make gds`` on ``524e5c1`` was started again at 22:20 UTC on 2026-12-28.
The setup step was made again (its database had not been written at the
stop), with the same figures as its two runs before, and the hold step ran
from 22:22 to 23:23. Its router took 370 nets in the first attempt, 380 in
the second and 444 in the third (the cure of ``b56b71b`` beside the short
between net11870 and net11453); the check of the third attempt's result
found markers on 15 routed nets, and attempts 4 to 7 after the check took
15, 2, 36 and 4 nets. The pair ``_003152_`` / ``clknet_leaf_152_mc_clock_regs``
came back once and the cure of ``524e5c1`` took the wires off the nets
around it; after the seventh attempt the check found no marker on a routed
net (``ECO route: 4 nets routed and checked``). The slew step found 4 nets
over its 10% margin (2 buffers, 18 nets routed), and the final database
and GDS were written at 23:35.

.. list-table:: Routed ECO steps of this build (the clock, shift and setup
   steps gave the same figures in all three runs)
   :header-rows: 1

   * - Step
     - What it did
   * - clock
     - cost 77.6 to 61.6 ps (target 62), 4 cells changed
   * - shift
     - 23 hold endpoints, 4 hold buffers
   * - setup
     - 63 slew violations (57 buffers, 24 cells sized), then 5 setup
       endpoints, 2 cells given a faster threshold voltage; 222 changed
       nets left without wires
   * - hold
     - 14 endpoints, 14 hold buffers, 370 changed nets to route; 7 router
       attempts
   * - slew
     - 4 nets over the 10% margin, 2 buffers, 18 nets routed

.. list-table:: Final database (flow's reports)
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, cell area
     - 69,651, 10,163.6 um2
   * - hold cells
     - 3,165 (3.2% of area)
   * - SLVT cells
     - 2,523 (3.6%)
   * - worst setup slack, mc_clk, SS (flow's extraction)
     - **-36.4 ps**, 24 endpoints, TNS -633.1 ps
   * - worst hold slack, func, SS / TT / FF
     - +5.0 ps (over the three corners)

Sign-off's record run (``make signoff SIGNOFF_ARGS=--record``) was started
on that database and stopped by hand after its first checks, because
``crossings`` had failed (below) and the flow's setup figure was a miss;
no row was written to ``runs/signoff.csv``. Its checks up to then:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   FAIL  crossings    6 of 7 items passed
         fail reset/rst_mc_n: rst_noc_n to u_noc_reset.first_stage_reg: stage 1 of 2
         (u_noc_reset.first_stage_reg) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_lockup_15_0, u_noc_reset.second_stage_reg

A run of ``signoff run --only parasitics,slack,corners,clocks,electrical``
(``--out build/signoff/quick``, ``-j 8``) on the same database:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.03638 ns (at least 0), u_command_log.candidate_write_reg/QN
         to u_tx_framer.entry_retired[0]_reg/D; 24 of 23803 endpoints miss, by 0.6331 ns in all
   PASS  corners      11 of 11 items passed
   PASS  clocks       22 of 22 items passed
   figures: setup_slack_ns=-0.03638 hold_slack_ns=0.005029 clock_slew_ps=48.412

Hold in that run: func +19.5 / +10.0 / +5.0 ps and shift +15.7 / +20.4 /
+5.0 ps at SS / TT / FF. Sign-off's setup figure equals the flow's.

The other checks that need no bench figures ran on the same database, in
``signoff run --only sdc,constrained,exceptions,equiv,rtl,gatesim,routing,drc,lvs,power,ir,macros,grid,frozen,goals``
(``--out build/signoff/rest``, ``-j 4``, beside other runs):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 2 of 36419 compare points rest on 20000 random cycles
         (u_tx_framer.slot1_q[1], u_tx_framer.slot2_q[1])
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          27 of 27 items passed
   ERROR goals        0 of 5 items passed
         error tx_cycles_per_frame: this run measured no figure bench_tx_cycles; ...
   figures: wire_length_um=7.3693e+05 power_mw=106.71

``goals`` reads the bench's and the placement's figures, which that subset
did not run, so its error says nothing of the design. ``bench``,
``coverage`` and ``mutants`` were run on this RTL before
(``runs/rtl_held_completions.rst``) and not here.

The hand-off views of the same database, on the parasitics of the subset
run above (``make views check-views`` with ``VIEW_DB_DIR`` on a folder of
links to the final files, so that make ran no stage): **VIEWS PASS**, 208
items and no failure. ``pass_out``'s clock-to-output at 4 fF now differs
from the block's by at most -0.42 ps at FF (``pass_out[28]``, 0.9 ps of
wire to the pin), where the build of ``053a214`` had failed with
``pass_out[272]`` at 8.22 ps against 8.0; global placement's move of the
output buffers beside their pins (``c4d2c32``) closes that miss on this
database.

The scan miss
~~~~~~~~~~~~~

Scan stitching cut chain 15 so that its run of noc_clk flops ended on
``u_noc_reset.second_stage_reg`` followed by ``u_noc_reset.first_stage_reg``,
whose scan output then drove the lock-up latch ``scan_lockup_15_0`` into
phy_rx_clk. The stitch script only kept a chain's last flop off a first
stage; a lock-up latch's D has no scan mux that the scan enable's case
analysis blocks, so the latch is a second reader of the metastable flop,
as sign-off says. Where the run fell depends on placement, so the earlier
builds had passed. The stitch script now moves the nearest other flop of
the run to its end wherever a domain's run ends on a first stage (at a
chain's end or at a lock-up latch), and ``scripts/check_scan.tcl``'s
``chain_end`` rule fails on either (``0542f78``). The rule failed on this
build's stitched and final databases (``FAIL chain_end: chain 15 leaves
noc_clk at synchronizer stage u_noc_reset.first_stage_reg, into a lock-up
latch``) and passed on the stitch of ``0542f78`` from the same placement,
which moved one first stage and kept the chains at 688 to 689 flops.

The setup miss
~~~~~~~~~~~~~~

The hold step's input read +6.2 ps of setup at SS and its routed result
-36.4 ps. The worst path runs from ``u_command_log.candidate_write_reg``
through the repair buffer ``wire17424`` (BUFx16f, 64 loads), which the
setup step's slew repair had inserted, into ``_065177_`` (OR4x1): on the
hold step's input, where that net had no wire, it had 32.1 fF and the OR4
stage took 72.9 ps; routed, 60.2 fF and 208.5 ps with the wire's delay to
its far pin. The setup step judges the nets it changes without their wires,
and no step after the hold step repaired setup.

The routed ECO now has a step ``setup_wired`` after the hold step: the
setup step's repair again, at SS, on the hold step's extracted wires, and
routed. The slew step after it also repairs hold at SS, TT and FF, since
``setup_wired`` resizes cells on paths whose hold only the hold step judged
(``0542f78``, hold first; see below for the order). A trial of ``setup_wired`` on this build's hold-step
database (scratch folder, scripts of ``0542f78``, 12 threads): 35
iterations, 7 cells resized and 2 pin swaps, 2 buffers from its slew repair,
41 nets routed with no marker on a routed net; setup +6.5 ps at SS after
routing and extraction (TNS 0), hold +19.5 ps at SS.

A trial of the slew step of ``0542f78`` on that result found no hold
violation (``RSZ-0033``) and then stopped in ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9519/Y' and
   net 'net9516' at grid (125685, 130815): found route to 1 pins, expected 8

Before ``repair_timing`` the step's ``repair_design`` had run without an
estimate (EST-0027, as in every earlier slew step); after it the resizer
takes estimates from the incremental global route, where that net's route
reached one of its pins. The slew step now repairs slew first and hold
after it.

The build of the mended scripts
-------------------------------

A clean clone with an empty build folder, in a bare environment (``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, an empty ``HOME``,
``TMPDIR``), at the pinned thread counts. Synthesis to placement were made
at ``7a97d03``, whose inputs to them are the same; the clone was then moved
to ``0542f78`` and made the stages from scan stitching on, and to
``ecf7538`` (the slew step's order, which changes the routed ECO's inputs)
before its clock step, which was made again from its start.

.. list-table:: Stages, 2026-12-28 to 29 (UTC)
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to placement, at ``7a97d03``
     - 22:31
     - ``synth.v``, ``floorplan.odb``, ``global_place.odb``, ``place.odb``
       byte for byte the old build's
   * - scan stitching, at ``0542f78``
     - 00:21
     - one first stage moved back from the end of a domain's run; chains
       688 to 689 flops; byte for byte the stitch that ``check_scan``
       passed in the trial above
   * - tree and its repair
     - 00:33
     - 69,549 cells, 10,153.1 um2, hold cells 3,128 (3.1%), SLVT 2,449
       (3.5%); the placement estimate's latencies equal the old build's
   * - routing
     - 01:46
     - global route without overflow; detailed routing 0 violations in
       66 min (25,796 / 3,540 / 2,707 / 109 / 1 / 1 / 0), 736,116 um
   * - ECO clock step, at ``ecf7538``
     - 02:16
     - cost 76.9 to 58.8 ps, 4 cells changed; 40 nets routed, 41 in the second attempt and 2 after the check
   * - ECO shift step
     - 02:20
     - 66 hold endpoints, 50 hold buffers
   * - ECO setup step
     - 02:22
     - setup -91.2 ps before; 46 slew violations (46 buffers, 19 cells
       sized), 20 setup endpoints, 3 cells given a faster threshold voltage;
       +2.6 ps on the hold step's input
   * - ECO hold step
     - stopped at 03:08
     - 15 hold endpoints, 15 hold buffers, 523 nets to route; the router's
       check failed after its eighth attempt (below)

The hold step's router routed the 523 and then 527 nets to no router
violation; the checks of attempts 3 to 8 found markers on 16, 5, 6, 4, 5
and 4 routed nets. Two of them came back at the same place in every check
from the fifth on, while others came and went:

.. code-block:: text

   Lef58EolKeepOut | net:net11970 | M3 151.6320 68.2430 151.6500 68.2510 | near net:net11333
   Lef58EolKeepOut | net:net17469 | M3 199.5120 59.2610 199.5300 59.2690 | near net:_017269_

So the set of named nets never repeated whole, the cure of ``524e5c1``
(the cells within 1 um of each marker, when the check names the same nets
as the check before) never fired, and each attempt routed the same few
nets against the same held wires, with the same result. The router now
counts, for each net, the checks in a row that name it, and takes the
wires off the nets of the cells within 1, 2, 4 and then 8 um of each of its
markers; the attempt limit is 12.

State of the build
------------------

A trial of the hold step with that router (``2f1b961``), on the clone's
setup-step database in a scratch folder, was started at 03:09 and was still
routing when the session's work was landed: its attempts took 523, 527,
16, 179, 6 and 188 nets, and the nets that came back did lose the cells
around them. Its checks of attempts 3 to 5 found 11, 10 and 10 markers on
routed nets, among them three end-of-line markers on ``_000167_`` on M2 at
(176.35, 67.84) in all three, which the widening box had not yet cleared.

Markers of that kind stand at the same height on nets that no step
touched: the clone's last check listed ``Lef58EolKeepOut`` and ``Metal
Spacing`` on M2 at y = 67.842 um on five such nets (``net14159``,
``net10199``, ``_023614_``, ``net10202``, ``_023171_``) in the window, which
the check lists and does not judge. Whether the routed nets' markers there
are of the same kind as the untouched routing's, which sign-off's
``routing`` and ``drc`` passed on the old build, has not been looked into;
that is the next question for the router, ahead of a longer attempt limit.

The clone's routed ECO is to be made again from its clock step, since the
router is one of its inputs; its stages up to routing stand.
