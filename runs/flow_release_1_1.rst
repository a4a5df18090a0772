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

The record run's views and their check ran the views code of ed262d2,
which still copied the constraints and took release 1.0's database, so
they say nothing of release 1.1 and are not used here. The stand-alone
SDC views and their check came in 4de4ec9, after it.
