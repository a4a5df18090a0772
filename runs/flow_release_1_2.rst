Release 1.2: make signoff from a clean checkout and an empty build
==================================================================

Release 1.2 is release 1.1's final database after the link error
injection ECO of ``runs/flow_inject_eco.rst``, signed off on its own
configuration, ``signoff/bise_eru_1_2.toml``, with the patched RTL and
testbench that ``make sources-1.2`` writes from ``eco/``. ``make signoff``
synthesizes the patched RTL, builds release 1.0's database, runs release
1.1's window ECO and then the injection ECO on it, runs ``signoff run`` on
release 1.2's configuration, writes the views of the ECO's database and
checks them, runs our own checks on that database and reports the ECO's
endpoints after the edit (``make inject-paths``).

Two whole sign-offs of release 1.2 were made from clean checkouts, since
``signoff run`` takes ``--record`` and ``--release`` only in runs of their
own:

#. the record run, on commit 120e18c with ``SIGNOFF_ARGS=--record``
   (``runs/flow_inject_eco.rst``, first run), which wrote release 1.2's
   figures to ``runs/signoff.csv`` and failed ``electrical`` and
   ``clocks`` on the ECO's own nets and flops; release 1.0's and release
   1.1's stages were taken from the working build there;
#. the release run, on commit 95e7cad, with ``SIGNOFF_ARGS=--release``,
   from an **empty** ``build/``: every stage of release 1.0, both ECOs,
   sign-off, views, their check and our own checks were made in it.

The ECO script changed between the two (the slew and load repair of
668776f and the placement of new gates of 5f4b64f), so the record's
figures come from a database with 39 fewer cells; the release run's
``record`` check compares its figures with them (below).

How the release run was made
----------------------------

A ``git clone`` beside the specification's lock, ``build/`` a link to an
empty folder, an empty HOME and a bare environment (``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``HOME``, ``TMPDIR``). It was
started on 70f5edc at 17:39 UTC on 2026-12-26; release 1.0's router was then killed
by the kernel for memory (28.8 GB) while two other large jobs shared the
machine, and the run was started again as ``make build/eco/final.gds``
(release 1.0's and 1.1's stages only), which was stopped in the hold
step of release 1.0's ECO. At 23:29 UTC on 2026-12-26
the clone was moved to 95e7cad (whose changes since 70f5edc touch
``eco/inject.tcl`` of 5f4b64f, ``runs/`` and the README, none an input of
release 1.0's or 1.1's stages) and ``make signoff SIGNOFF_ARGS=--release``
ran from the stage where it had stopped: every output that make had not
finished was made again, and every stage's output in the run's
``build/`` was made by this clone from nothing.

.. list-table:: Stages of the release run (UTC, 2026-12-26 to 27)
   :header-rows: 1

   * - Stage
     - Ended
     - Against the working build
   * - release 1.2's patched sources and their synthesis; release 1.0: synthesis to route, ECO clock, shift and setup steps
     - 22:26 on 2026-12-26, at 70f5edc
     - byte for byte (sha256 of ``synth.v``, ``route.odb``, each ECO step's database)
   * - release 1.0: ECO hold step, final, GDS
     - 00:25
     - ``eco.odb``, ``final.odb``, ``final.v`` byte for byte; ``final.spef`` differs only in its date line
   * - release 1.1: window ECO, final, GDS
     - 00:39
     - ``window.odb`` byte for byte
   * - release 1.2: injection ECO (started 00:40), final, GDS
     - 02:02
     - ``inject.odb``, ``final.odb``, ``final.v`` byte for byte the fourth working-build run's (``runs/flow_inject_eco.rst``); ``final.spef`` equal but its date line
   * - ``signoff run`` (``-j 8``)
     - 03:47 (105 minutes)
     - the fourth working-build run's trial items and figures, every one that both have
   * - views and their check (VIEWS PASS)
     - 04:04
     -
   * - own checks (OWN CHECKS PASS)
     - 04:48
     - the fourth run's own checks' figures, every one that both have
   * - ECO endpoints after the edit (``make inject-paths``)
     - 04:52
     -

Sign-off
--------

Its last line::

    SIGNOFF PASS bise_eru_1_2: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report has the release flag set, nothing open and nothing not run.
Every check ended within 41 minutes but the four that wait for the SDC
audits (``clocks``, ``constrained``, ``exceptions``, ``sdc``), which ended
at 105.

.. list-table:: Sign-off of release 1.2 (release run)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36: setup +5.1 ps at SS (``u_rx_checker.commit_slot[42]`` to
       ``u_command_log.tag_age[1016]``, release 1.1's path, +6.1 there),
       hold +16.7 / +10.9 / +4.7 ps at SS / TT / FF in both modes, with
       the cfg_clk window in the func SDC; shift-mode output hold +8.5 /
       +17.4 / +22.3 ps at ``scan_out[15]`` (release 1.1: +21.5 / +28.9 /
       +32.6; below)
   * - frozen
     - 5 of 5 against release 1.1's final database: ports, pins, pin
       order, outline and placement unchanged; 153 cells added, 251 nets
       rerouted, nothing removed, resized or moved
   * - equiv, rtl
     - 6 and 7 items: the final netlist equals the patched RTL's synthesis
       and the patched RTL (``rtl`` rests on 20,000 random cycles for 2 of
       36,377 compare points, ``u_tx_framer.slot1_q[1]`` and
       ``slot2_q[1]``, as in release 1.0)
   * - design, bench, coverage, mutants, gatesim
     - 14, 20, 3, 2 and 24 items on the patched RTL and testbench: lines
       100%, branches 99.7%, mutants 93.3% (28 of 30, survivors 6 and 23
       as in release 1.1) and 100% of 20 in control
   * - electrical
     - 13 of 13: worst slew 0.3099 ns at SS (0.32 allowed), worst load
       17.97 fF at SS (23.04 allowed)
   * - routing, drc, lvs
     - 5, 3 and 7 items; 0 router violations, 668,670 um of wire
   * - clocks
     - 22 of 22: clock slew 43.99 ps at TT (60 allowed), 0 of 11,001
       pins over; every port register within its port skew bound
   * - sdc, constrained, exceptions
     - 27, 19 and 3 items: 27 exceptions, 2,445 excepted endpoints of
       49,708 timed
   * - power, ir
     - 102.9 mW at TT; static drop 2.43% (17.0 mV) on VDD
   * - lock, placement, size, structure, grid, parasitics, corners, crossings, macros, goals
     - 1, 4, 2, 7, 7, 3, 11, 7, 15 and 5 items
   * - record
     - 23 of 23 (below)

``record`` compared the run's figures with release 1.2's rows of
``runs/signoff.csv``, which the record run of 120e18c wrote from the ECO's
first run: cell area 9,462.2 to 9,465.8 um2, wire 669,843 to 668,670 um,
setup slack 4.842 to 5.089 ps, hold slack 4.704 to 4.712 ps, power
102.907 to 102.901 mW; synthesized cells (57,893), timed and excepted
endpoints, exceptions, bench cycles and areas of die and core unchanged.
The record's figures stay as they are: the release run cannot write them
(``--record`` and ``--release`` are refused together), and each lies
within its bound.

Shift-mode output hold at scan_out[15]
--------------------------------------

Sign-off's worst output hold in the shift mode is at ``scan_out[15]``,
from ``u_phy_rx_port.fifo_data[235]``, as in release 1.1, but 13.0 / 11.4
/ 10.4 ps lower at SS / TT / FF (+8.5 / +17.4 / +22.3 ps, against +21.5 /
+28.9 / +32.6). Sign-off's ``clocks`` check gives the mean scan_clk
arrival at the 2,925 port registers as 587.5 ps at SS, against 576.7 in
release 1.1, while every func clock's mean arrival is within 0.6 ps of
release 1.1's. The shift SDC puts the chain ports' budgets at that mean
(``constraints/shift.sdc``, Port budgets), and the launching register's
clock stayed where it was (454.5 ps at SS against 454.6), so the margin
fell by about the mean's rise.

A short OpenSTA session at SS on each database (release 1.1's final
database with its sign-off parasitics from its release run, release 1.2's
with this run's, shift SDC, one corner a session; the script is not kept)
read the mean clock arrival per unit and traced the clock path back from
the mc_clk root mux:

.. list-table:: Shift mode at SS, release 1.1 and release 1.2 (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``u_mc_clock_mux.u_mux/B1`` (scan_clk input), arrival
     - 283.9
     - 292.7
   * - ``u_mc_clock_mux.u_mux/Y``, arrival
     - 326.6
     - 340.9
   * - mean at ``u_command_log``'s 2,210 registers
     - 695.0
     - 709.3
   * - other roots (cfg, phy_tx, phy_rx, noc muxes), arrival
     - 120.8, 138.5, 336.5, 158.2
     - 120.5, 138.4, 336.4, 158.1
   * - ``net12743`` (``wire12746`` to the mux's B1), total capacitance
     - 12.3 fF
     - 16.6 fF

``net12743``'s wires are unchanged (the same DEF routing in sign-off's
``frozen`` start and final). Its new 6.7 fF of coupling is to
``net16960``, the ECO's repair-buffer net that brings the reset to
``inject_rx_armed_d``: the changed-net router ran it on M5 at x = 146.700
um from y = 57.9 to 119.8 um, on the track beside ``net12743``'s M5 wire at
x = 146.652 um. The scan_clk branch into the mc_clk root mux is a clock
net in the shift mode only, so func timing does not see it. The shift
margin still passes; the ECO's router has no rule that keeps new wires off
the tracks beside clock nets, which is left as a weakness (README, Open
items).

Views, own checks and the ECO's paths
-------------------------------------

``make views`` wrote the views of release 1.2's database (GDS, LEF,
netlist, Liberty and SPEF at SS, TT and FF, SDC views of both modes at
each corner), and ``make check-views`` gave **VIEWS PASS** (207 lines
passed, none failed): the LEF, netlist and GDS against the database, the
Liberty views' setup, hold and clock-to-output per port group against the
block, and each SDC view read alone on the kit's Liberty with the netlist
and SPEF views, equal to the block's worst setup and hold at every clock
pair and port group (29 and 12 of them in func and shift, largest
difference 0.0000 ps at SS, TT and FF).

``make own-checks`` gave **OWN CHECKS PASS**: scan rules (16 chains from
``scan_in[i]`` to ``scan_out[i]``, 686 to 693 flops, 1.02% apart, each of
10,997 scan flops in one chain, lock-up latches at every change of domain
and none elsewhere, no chain ending on a synchronizer's first stage), the
scan-enable structure (10,997 flops and 43 clock gates), the scan shift
simulation (16 chains, 1,386 scan_clk cycles) and the four-state reset
simulation on the final netlist; and on sign-off's extraction:

.. list-table:: Own checks, release run (ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - mc_clk skew, SS / TT / FF
     - 64.6 / 71.4 / 78.5
     - 64.4 / 71.3 / 78.7
   * - mc_clk to cfg_clk, SS / TT / FF (limit 80)
     - 46.4 / 67.1 / 77.4
     - 46.8 / 67.3 / 77.5
   * - phy_tx_clk, phy_rx_clk, noc_clk, cfg_clk skew at SS
     - 40.2, 27.2, 38.4, 6.6
     - 40.2, 27.2, 38.4, 6.7
   * - mean insertion at SS, mc_clk (cfg_clk)
     - 378.4 (376.3)
     - 378.0 (375.7)
   * - hold cells, share of cell area
     - 4.47% (4,150 cells)
     - 4.47% (4,141 cells)
   * - SLVT, share by count
     - 1.77% (1,156)
     - 1.77%
   * - hold at TT, func and shift
     - +10.9
     - +11.2
   * - utilization at the floorplan
     - 51.7%
     - 51.7%

The port report (``runs/ports/``, with the window in the func SDC) gave
these between the two clocks, and at the chain ports in the shift mode:

.. list-table:: mc_clk and cfg_clk with the window, and the chain ports, release run (ps)
   :header-rows: 1

   * - Paths
     - Hold SS / TT / FF
     - Setup SS / TT / FF
   * - mc_clk to cfg_clk
     - 29.6 / 27.7 / 29.1 (release 1.1: 30.0 / 28.0 / 29.3)
     - 366.3 / 589.9 / 710.4
   * - cfg_clk to mc_clk
     - 156.0 / 67.7 / 8.9 (release 1.1: 155.6 / 67.5 / 8.4)
     - 8.2 / 354.8 / 531.0 (release 1.1: 8.7 / 355.1 / 531.3)
   * - ``scan_in`` (shift)
     - 61.1 / 63.0 / 59.0
     - 6,583.3 / 6,735.1 / 6,820.6
   * - ``scan_out`` (shift)
     - 8.5 / 17.4 / 22.3 at ``scan_out[15]`` (above)
     - 6,829.7 / 6,898.7 / 6,936.2

At SS, the axi_* groups moved most: input setup from 571.3 to 407.0 ps,
now at ``axi_araddr[2]``, which reaches the new register decode, and
output setup from 689.4 to 679.2 ps at ``axi_wready``; every other port
group at SS is within 1 ps of release 1.1 (TT and FF were not compared
group by group).

The ECO's endpoints after the edit
----------------------------------

``make inject-paths`` (``eco/report_inject.tcl``, one corner a session,
sign-off's parasitics of this run, func SDC with the window) read the 28
endpoints that the edit added or changed, in
``runs/inject_eco/after_SS.txt``, ``after_TT.txt`` and ``after_FF.txt``;
those before the edit, on release 1.1, are ``before_*.txt`` there.

.. list-table:: The ECO's endpoints after the edit, release run (ps)
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - +292.7 (``u_rx_checker.inject_armed``)
     - +81.6 (``u_tx_framer.crc_inject``)
   * - TT
     - +615.6 (``u_rx_checker.inject_armed``)
     - +53.1 (``u_tx_framer.crc_inject``)
   * - FF
     - +736.8 (``u_csr_axi.axi_rdata[4]``)
     - +29.1 (``u_tx_framer.inject_position[4]``)

The armed flag that the third run missed by 9.5 ps at SS has +338.4 ps.
The make target ended at 04:52, 5 hours 23 minutes after it went on at
95e7cad.

What was not run
----------------

* ``make check-views-counterexample`` is not part of ``make signoff``. It
  was run after the release run, from the working checkout on the release
  run's views and database: the func view at SS without the 518
  ``tx_*`` output budgets failed on ``tx_* out`` and on the
  ``phy_tx_clk`` pair, as it must (FAILS AS EXPECTED).
* The shift-mode reading of the clock arrivals above was two OpenSTA
  sessions at SS alone; TT and FF were not read that way.
* No ``--record`` run was made on the ECO's fourth run: the record stays the
  first run's, and the release run's ``record`` compared against it.
