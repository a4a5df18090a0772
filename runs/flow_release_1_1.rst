Release 1.1: make signoff from a clean checkout
================================================

Release 1.1 is release 1.0's final database after the cfg_clk window ECO
of ``runs/flow_window_eco.rst``, signed off on its own configuration,
``signoff/bise_eru_1_1.toml``. ``make signoff`` builds release 1.0's
database, runs the ECO on it (``make eco``), runs ``signoff run`` on the
ECO's configuration, writes the views of the ECO's database and checks
them, and runs our own checks on that database. As for release 1.0, two
whole runs were made from clean checkouts, because ``signoff run`` takes
``--record`` and ``--release`` only in runs of their own:

#. the record run, on commit ed262d2 with ``SIGNOFF_ARGS=--record``, which
   added release 1.1's figures to ``runs/signoff.csv``;
#. the release run, on commit 07b3991 (the record, the stand-alone SDC
   views and their check, the documents; no input of release 1.0's stages
   or of the ECO changed but comments in ``eco/cfg_window.tcl``), with
   ``SIGNOFF_ARGS=--release``.

How they were run
-----------------

Each a ``git clone`` of its commit beside the specification's lock, with an
empty HOME and a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` only). ``build/flow`` was a copy of release 1.0's clean
build (``runs/flow_release_1_0.rst``: every stage run from an empty
``build/``, byte for byte the working build), stamps included, so make ran
no stage of release 1.0 again. ``build/eco`` started empty, so each run
made the ECO itself. Its final database came out byte for byte the same
in both runs and in the working build; the GDS differs only in the date in
its header.

Record run (ed262d2, ``--record``)
----------------------------------

Started 06:24 UTC on 2026-12-26. The ECO took 13 minutes (one round, 8
delay cells, 16 nets routed and checked in the first attempt) and
``signoff run`` 94 minutes. Its last line::

    SIGNOFF PASS bise_eru_1_1: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

``frozen`` passed with 7 of 7 items (ports, logic, pins, pin order,
outline, clock tree and placement unchanged from release 1.0's final
database) and figures cells added 8, removed 0, resized 0, moved 0, nets
rerouted 16. ``record`` wrote 21 figures under ``bise_eru_1_1``. Of the 123
figures in sign-off's report, the five of ``frozen`` are new, and every one
that release 1.0's record run also has is the same but these: placed cells
65,196 to 65,204, cell area 9,446.35 to 9,446.97 um2, wire 664,924 to
664,931 um, 713,284 to 713,316 vias, power 102.8589 to 102.8591 mW, and
clock arrivals and skew within 0.003 ps. Setup +6.1 ps at SS and hold
+17.2 / +11.2 / +4.7 ps at SS / TT / FF stand at the same endpoints as in
release 1.0, with the cfg_clk window in the SDC.

Our own checks on the ECO's database passed (OWN CHECKS PASS): scan rules
and 16 chains, scan enable, the scan shift and four-state simulations,
mc_clk skew 64.4 / 71.3 / 78.7 ps and mc_clk to cfg_clk 46.8 / 67.3 /
77.5 ps at SS / TT / FF, mean insertion 378.0 ps (cfg_clk 375.7) at SS,
hold cells 4.47% of cell area (4,141 cells), SLVT 1.77% by count, hold at
TT +11.2 ps in both modes. The port report, with the window in the func
SDC, gave the same margin at every port group as release 1.0 and these
between the two clocks:

.. list-table:: mc_clk and cfg_clk with the window, record run (ps)
   :header-rows: 1

   * - Paths
     - Hold SS / TT / FF
     - Setup SS / TT / FF
   * - mc_clk to cfg_clk
     - 30.0 / 28.0 / 29.3
     - 367.6 / 590.7 / 711.1
   * - cfg_clk to mc_clk
     - 155.6 / 67.5 / 8.4
     - 8.7 / 355.1 / 531.3

The record run's views and their check ran the views code of ed262d2,
which still copied the constraints and took release 1.0's database, so
they say nothing of release 1.1 and are not used here. The stand-alone
SDC views and their check came in 4de4ec9, after it.

Release run (07b3991, ``--release``)
------------------------------------

Started 08:15 UTC on 2026-12-26. The ECO took 13 minutes and made the same
final database, byte for byte. ``signoff run`` took 110 minutes (the SDC
audits waited on one shift-mode timing session, slower than in the record
run while a CI run shared the machine). Its last line::

    SIGNOFF PASS bise_eru_1_1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report has the release flag set and nothing open. ``record`` passed
23 of 23 items, every figure within its bound of the record, and
``frozen`` 7 of 7 with the same figures as the record run. Every figure in
sign-off's report equals the record run's but the bench's simulation time.

.. list-table:: Sign-off of release 1.1 (release run)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36: setup +6.1 ps at SS (``u_rx_checker.commit_slot[42]`` to
       ``u_command_log.tag_age[1016]``), hold +17.2 / +11.2 / +4.7 ps at
       SS / TT / FF in both modes, with the cfg_clk window in the func SDC
   * - frozen
     - 7 of 7 against release 1.0's final database: ports, logic, pins,
       pin order, outline, clock tree and placement unchanged; 8 cells
       added, 16 nets rerouted, nothing removed, resized or moved
   * - equiv, rtl
     - 6 and 7 items: the final netlist equals the synthesized netlist and
       the RTL
   * - routing, drc, lvs
     - 5, 3 and 7 items
   * - clocks
     - 22 of 22: clock slew 44.0 ps at TT (60 allowed)
   * - sdc, constrained, exceptions
     - 27, 19 and 3 items: 27 exceptions, 2,438 excepted endpoints of
       49,632 timed
   * - power, ir
     - 102.9 mW at TT; static drop 2.43% (17.0 mV) on VDD
   * - record
     - 23 of 23

After sign-off, ``make views`` wrote the views of the ECO's database and
``make check-views`` gave VIEWS PASS: the GDS, LEF, netlist and Liberty
views against the database and the block, and each SDC view read alone on
the kit's Liberty with the netlist and SPEF views, equal to the block's
worst setup and hold at every clock pair and port group (largest
difference 0.0000 ps in both modes at SS, TT and FF). ``make own-checks``
gave OWN CHECKS PASS with the record run's figures, and its hold and port
reports, now in ``runs/hold/`` and ``runs/ports/``, are the same files as
the record run's. The whole ``make signoff`` took 2 hours 58 minutes.

What was not run
----------------

No stage of release 1.0 was run again: both runs took them from release
1.0's clean build, which ran every stage from an empty ``build/``.
``make check-views-counterexample`` is not part of ``make signoff``; it was
run on release 1.1's views in the working build (integration notes,
Hand-off views).
