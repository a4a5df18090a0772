Release 2.0: the build of the frozen RTL on a new machine
=========================================================

The machine that held the earlier builds of the frozen RTL (``9a0db84``;
``runs/flow_build_2_0_held.rst``) was replaced, and every build folder went
with it. ``make gds`` was started at 08:01 UTC on 2026-12-29 in a clean
clone of ``366dbea`` with an empty build folder, in a bare environment
(``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, an empty ``HOME``,
``TMPDIR``), at the pinned thread counts (8 to the tree's repair, 12 for
routing and the routed ECO). The new machine is faster: synthesis to the
tree's repair took 20 minutes, and detailed routing 58.8 minutes. That
build's routed ECO was made again at ``0c1b6c2`` (below), and that machine
was in turn replaced before sign-off, taking the build folder with it.
``make gds`` was then started again at 14:35 UTC in the same clone, at
``0c1b6c2``, from an empty build folder in the same bare environment. Its
stages to the tree's repair gave the same figures as the first build's
(below); the table gives the first build's times.

.. list-table:: Stages of the build of ``0c1b6c2``, 2026-12-29 (UTC)
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 14:31
     - 61,750 standard cells (8,083.9 um2) and 15 macros
   * - floorplan, grid, global placement, placement
     - 14:38
     -
   * - scan stitching
     - 14:39
     - 16 chains of 688 to 689 flops
   * - tree and its repair
     - 14:51
     - 69,549 cells, 10,153.1 um2, hold cells 3,128 (3.1%), SLVT 2,449
       (3.5%), LVT 9,710, RVT 57,390: the first build's figures, and
       those of the earlier clean clone of ``0542f78``
   * - routing
     - 16:10
     - global route without overflow (14:57); detailed routing 0
       violations in 70.2 min (25,796 / 3,540 / 2,707 / 109 / 1 / 1 / 0,
       the first build's counts), 734,408 um, peak 32.3 GB
   * - routed ECO: clock, shift, setup steps
     - 16:29, 16:34, 16:36
     - see Routed ECO
   * - routed ECO: hold step
     - 17:12
     -
   * - routed ECO: setup on the hold step's wires, slew
     - 17:18, 17:23
     -
   * - final database, GDS
     - 17:25, 17:28
     - 69,676 standard cells, 10,166.2 um2
   * - ``make signoff SIGNOFF_ARGS=--record``: sign-off
     - 18:24 (started 17:37; 2,792 s)
     - SIGNOFF PASS, 28 passed
   * - the same: views and their check, own checks
     - 19:02
     - VIEWS PASS, OWN CHECKS PASS

The first build's stages ended at 08:02 (synthesis), 08:21 (tree's repair)
and 09:28 (routing, detailed routing 58.8 min, peak 32.4 GB). The first
eight digits of the SHA-256 of this build's ``synth.v``, ``route.odb``,
``eco.odb``, ``final.odb``, ``final.v`` and ``final.gds`` are f611f666,
91d89905, 61b4d1bb, 90457590, f9ccecc8 and b328dc96; the first build's
files were lost with its machine, so they cannot be compared.

In the first build, sign-off's ``routing`` check, run alone on the routing stage's database
(``signoff run ... --only routing``, 325 s at 4 jobs), passed: 5 of 5
items.

The router's check and check_drc's tiles
----------------------------------------

The earlier hold-step trials stopped or went round on end-of-line markers
that came back in the changed-net router's check. The check runs a bare
``drt::check_drc`` in 40 um boxes around the routed nets and checks each
marker on a routed net again in a 10 um box centred on it, on the belief
that the false markers of a bare check_drc lie at the edges of the box
that it is given. Run in boxes on the routing stage's database above (0
router violations, and sign-off's ``routing`` passes it), check_drc gave:

.. list-table:: check_drc on the routing stage's database
   :header-rows: 1

   * - Box (um)
     - Global route cell grid
     - Markers
   * - (160, 55) to (190, 80)
     - as routed (origin 0, 0.57 um)
     - 98: 66 on M2, 32 on M3; 90 name one net alone
   * - the same
     - moved by 0.285 um
     - 40
   * - the same
     - moved by 0.1 um
     - 11, none of them among the 98 or the 40
   * - (150, 50) to (195, 85), (171.355, 62.851) to (181.355, 72.851),
       (161, 56) to (191, 81)
     - as routed
     - the 98 stand where they stood in every box that holds them

Among the 98 are the markers that the hold-step trial of ``2f1b961`` met
three times: ``Metal Spacing`` and ``Lef58EolKeepOut`` on ``_000167_``, M2,
(176.351, 67.842) to (176.359, 67.860), a gap of 0.008 um between the M2
pads of its VIA12 and VIA23 that its own M2 wire, from 176.328 to 176.454
um, fills. Four of the five untouched nets that carried markers at y =
67.842 in the earlier clone's check carry them here too (``net10199``,
``_023614_``, ``net10202``, ``_023171_``; ``net14159`` has none in these
boxes). So check_drc's tiles follow the
global route's cell grid and not the box, its false markers stand at
their edges, and the recheck in a centred box confirmed them; the router
then routed the same nets again and again.

A probe wire drawn on M2 0.010 um above ``_000167_``'s wire (scratch copy
of the same database, box (170, 62) to (182, 74)) gave the same three
markers under all three grids (Metal Spacing with ``_000167_``, with
``net10077``, and a short with a flop's obstruction), and no other marker
stood under all three; without the probe, 33, 18 and 7 markers stood under
the three grids and none under more than one.

``0c1b6c2`` makes the recheck move the grid: each marker on a routed net is
checked again in its centred box under the grid moved by 0.285 and by 0.1
um, and counts only if it comes back under both. The changed check was run
on the clock step's routing of the first build, which it passes (2 routed nets,
0 markers on them, 22 on other nets in the window, all at y = 75.78 or x =
123.66), and on a copy with a probe wire on M2 0.010 um from the routed net
``net11746``, which it fails with 3 markers confirmed under both grids.

The first build's ``make gds`` was stopped in the hold step's second
router attempt and went on from the clock step at ``0c1b6c2``, whose router
is an input of every step of the routed ECO. Its hold step then passed the
changed check, and its machine was replaced before sign-off.

Routed ECO
----------

The steps of the build of ``0c1b6c2`` (``build/flow/logs/eco_*.log``; the
first build's figures were the same up to its hold step's end):

.. list-table:: Routed ECO steps
   :header-rows: 1

   * - Step
     - Edits
     - Changed-net router and its check
   * - clock
     - mc_clk and cfg_clk cost 76.9 to 58.8 ps over SS, TT and FF, 4
       cells changed
     - 40 nets; one router violation (a spacing on M6 beside
       ``clknet_leaf_5_mc_clock``; ``net12393`` lost its wires), second attempt 41
       nets; check: 0 markers on routed nets, 4 only at tile edges (not
       found again under both moved grids), 72 on other nets in the
       window
   * - shift
     - 66 endpoints, 50 hold buffers
     - none (routed with the next step that routes)
   * - setup
     - 46 slew repairs (46 buffers, 19 resized), 20 setup endpoints, 3 Vt
       swaps
     - none
   * - hold
     - 15 endpoints, 15 hold buffers; worst hold estimate +5.1 ps
     - 523 nets; four router violations (shorts on M2 between routed
       nets and cells; four nets lost their wires), second attempt
       527 nets; check_drc in 24 tiles: 0 markers on routed nets or their
       cells, 27 only at tile edges, 391 on other nets in the window
   * - setup on the hold step's wires
     - no setup endpoint failing; 2 slew repairs, 1 resized
     - 5 nets; check 0 markers on routed nets, 4 on other nets
   * - slew
     - 1 slew net found, nothing changed; no hold endpoint failing
     - nothing to route

Each step's antenna check found 0 net and 0 pin violations. The 391
markers on other nets of the hold step's window (278 Lef58EolKeepOut, 64
Metal Spacing, 34 Lef58SpacingEndOfLine, 15 Min Width and the rest corner
spacing) lie on nets that the step did not route; the router's check does
not judge them, and sign-off's ``routing`` and ``drc`` checks, which read
the whole final database, pass (below).

The final database has 69,676 standard cells (10,166.2 um2), 3,209 hold
cells (3.22% of standard-cell area) and 2,519 SLVT cells (3.62% by count);
the flow's own final report gave setup +5.8 ps at SS (mc_clk) and hold
+20.5 / +10.2 / +5.2 ps at SS / TT / FF.

.. image:: flow_build_2_0_clean.png

The picture is drawn by ``flow/image.py`` from this build's final DEF
(macros grey, flops blue, buffers orange, other cells and filler green,
pins red, spare cells magenta).

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran in the same clone at
``0c1b6c2`` from 17:37 to 19:02, on the final database above. Its log's
check lines are in ``runs/flow_build_2_0_clean/signoff.txt``, and its
last line of sign-off::

    SIGNOFF PASS bise_eru_2_0: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``record`` wrote 21 figures of ``bise_eru_2_0`` to ``runs/signoff.csv``
and compared none; the release run compares with them. While sign-off's
SDC checks ran, the views, their check and the own checks were also made
once from a second make in the same build folder, on sign-off's
parasitics, to see them early; that second make was stopped during its
port report, when the record run's own make reached its own checks, and
its results are not used. The record run's make then made the views
(found up to date), their check and the own checks itself.

.. list-table:: Sign-off of release 2.0 (record run), main figures
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36. Setup +5.8 ps at SS (``u_command_log.candidate_tag[0]``
       to ``u_tx_framer.entry_retired[0]``), +239.4 at TT, +294.3 at FF (both at ``pass_out``);
       hold in func +20.5 / +10.2 / +5.2 ps at SS / TT / FF, in shift
       +16.2 / +18.1 / +5.2 (shift output hold at ``scan_out[13]``:
       +16.2 / +22.0 / +28.2)
   * - electrical
     - 13 of 13: worst slew 0.3044 ns against 0.32 (``_061449_/B``, SS),
       worst capacitance 15.35 fF against 23.04
   * - clocks
     - 22 of 22: clock slew 47.3 ps at TT against 60 (0 of 11,015 pins
       over); port skew within every bound
   * - crossings
     - 7 of 7 (173 crossings)
   * - routing, drc, lvs
     - 5 of 5 (0 router violations, 734,463 um, 798,246 vias), 3 of 3 (0
       violations), 7 of 7
   * - ir, power
     - VDD 2.44% (17.1 mV), VSS 1.77%; 106.7 mW
   * - mutants, coverage
     - 93.3% (28 of 30, survivors 6 and 24), control 100%; 100% of 813
       lines, 99.7% of 351 branches
   * - goals
     - 5 of 5: 3.0 PHY cycles a frame both ways, replay 1,174 and 1,277
       cycles, die 35,944 um2

Views and own checks
--------------------

VIEWS PASS. The clock-to-output at 4 fF of every ``pass_out`` port lies
within 0.43 ps of the block at every corner (``pass_out[149]``, 0.9 ps of
wire to its pin), where the working build of ``97ab504`` had missed by
8.22 ps at FF with its output buffers placed far from their pins.

OWN CHECKS PASS:

* scan: 16 chains of 688 to 689 flops (0.15% apart), 4 lock-up latches,
  no chain ending on a first stage; every SE pin follows ``scan_en``
  through buffers; the shift simulation of every chain and the reset
  simulation pass;
* mc_clk skew 59.9 / 58.8 / 59.5 ps at SS / TT / FF (goal 72), mean
  insertion 344.6 ps at SS (cfg_clk 363.7), mc_clk to cfg_clk 53.1 /
  42.4 / 36.3 ps; phy_tx_clk 50.9, phy_rx_clk 53.3, noc_clk 33.9, cfg_clk
  5.6 ps at SS;
* hold at SRAM inputs +78.9 / +39.5 / +16.1 ps at SS / TT / FF (goal
  +10 at TT and FF), at ``rx_*`` +34.7 / +30.9 / +25.6;
* cfg_clk to mc_clk hold +29.4 ps at FF and setup +26.3 ps at SS, mc_clk
  to cfg_clk hold +5.9 ps at FF (``runs/flow_build_2_0_clean/ports_*``);
* spares: 109 general and 10 hold clusters, 1,616 cells, 200.0 um2;
* worst clock-trunk coupling 8.58 of 21.50 fF (``net14266``, SS).

The per-corner hold and port reports of this run are in
``runs/flow_build_2_0_clean/`` (the hold reports cut to their summaries);
``runs/hold/`` and ``runs/ports/`` stay release 1.2's until a release run.

What was not run
----------------

* The release run of release 2.0 (``make signoff
  SIGNOFF_ARGS=--release`` from a clean clone with an empty build
  folder): from an empty folder it takes about three hours to the GDS and
  one and a half for sign-off, views and own checks, which did not fit
  after this record run.
* The first build's databases could not be compared with this build's,
  since they were lost with their machine; this build's stage figures
  (cells, area, router violations, wire length, the ECO steps' counts)
  equal the first build's wherever both were read.
* The 391 markers on other nets in the hold step's check window, which
  the router's check lists and does not judge, were not looked at one by
  one; sign-off's ``drc`` and ``routing`` pass on the whole database.
