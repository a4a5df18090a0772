Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 is the design of ``runs/flow_slew_repair.rst``: the frozen RTL
(62c22b4) through the tree stage of 1173701, routing, the routed ECO of
3d4542f (clock rebalancing, shift hold, setup and slew, func hold and
slew) and the final stage. Two whole ``make signoff`` runs were made from
clean checkouts, because ``signoff run`` takes ``--record`` and
``--release`` only in runs of their own ("CI and releases compare figures
with the record; write it in a run of your own"):

#. the record run, on commit 3b3dd1c with ``SIGNOFF_ARGS=--record``, which
   renewed ``runs/signoff.csv``;
#. the release run, on the release commit 2272327 (3b3dd1c with the
   renewed record, the release documents and ``scripts/report_ports.tcl``
   for the shift mode; no stage input changed), with
   ``SIGNOFF_ARGS=--release``.

Both gave SIGNOFF PASS, and our own checks passed in both.

How they were run
-----------------

Each a ``git clone`` of its commit beside the specification's lock (so that
sign-off's ``lock`` check reads it), with an empty HOME and a bare
environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` only).
``build/`` was a link to the clean build of ``runs/flow_slew_repair.rst``:
a clone with an empty ``build/`` that ran every stage from synthesis to the
GDS (at 09d7385 to the repaired tree, at 3d4542f from routing on, which
changes only the ECO), and whose netlist, every database from the repaired
tree to the final one, the final netlist and DEF came out byte for byte the
same as the working build's. Since every stage's inputs kept their
checksums, make ran no stage again: it ran ``signoff run`` whole
(``-j 8``), ``make views``, ``make check-views`` and ``make own-checks``.
The release run's ``build/`` is a copy of the record run's ``build/flow``
(the stages' results and stamps), so that the record run's views and own
checks could end beside it.

Record run (3b3dd1c, ``--record``)
----------------------------------

Started 21:29 UTC on 2026-12-25; ``signoff run`` took 92 minutes, of
which every check but the four that wait for the SDC audits (``clocks``,
``exceptions``, ``constrained``, ``sdc``) ended within 29 minutes. Its last line::

    SIGNOFF PASS bise_eru: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``lock`` passed (the clone sits beside the specification's lock), and
``record`` wrote 21 figures to ``runs/signoff.csv`` without comparing, as
``--record`` does. Every one of the 118 figures in sign-off's report equals
that of the working build's sign-off in ``runs/flow_slew_repair.rst`` but
the bench's simulation time (12.9 s here, 15.8 s there).

.. list-table:: Sign-off of release 1.0 (record run)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36: setup +6.1 ps at SS (``u_rx_checker.commit_slot[42]`` to
       ``u_command_log.tag_age[1016]``), +236.2 at TT, +285.2 at FF; hold
       +17.2 / +11.2 / +4.7 ps at SS / TT / FF in both modes; output hold
       in shift +21.5 / +28.9 / +32.6 ps (``scan_out[15]``); pulse width and
       minimum period met
   * - electrical
     - 13 of 13: no pin over 0.32 ns of slew (worst 0.3095 ns,
       ``_65846_/A1``, SS), none over capacitance (worst 18.2 of 23.04 fF),
       every digital port buffered
   * - clocks
     - 22 of 22: clock slew 44.0 ps at TT (60 allowed), every port
       register within its bound at SS, TT and FF (mc_clk 19.7 ps at SS of
       62.5, noc_clk 27.2 of 50, phy_tx_clk 24.5 of 64, phy_rx_clk 6.9 of
       64, cfg_clk 3.9 of 125; scan_clk 304.8 of 500)
   * - sdc, constrained, exceptions
     - 27, 19 and 3 items: 27 exceptions, 2,438 excepted endpoints of
       49,632 timed
   * - power, ir
     - 102.9 mW at TT (SRAMs 78.3, clock 6.0, leakage 2.0); static drop
       2.43% (17.0 mV) on VDD, 1.76% (12.3 mV) on VSS
   * - routing, drc, lvs
     - routed with no open or short, 664,924 um of wire, 713,284 vias; the
       kit's deck on 77 of 384 windows found nothing; every pin and port on
       its net
   * - bench, coverage, mutants
     - 20 of 20; 100% of lines, 99.4% of branches; 93.3% (28 of 30) and
       100% (20 of 20) in control, survivors 6 and 23
   * - lock, design, size, structure, placement, grid, equiv, rtl,
       crossings, macros, parasitics, corners, gatesim, goals
     - pass (goals: die 35,943.8 um2 of at most 36,000; full-log replay
       1,174 and 1,277 cycles of at most 1,300)


Release run (``--release``)
---------------------------

A clone of the release commit, 2272327, beside the lock, with an empty HOME
and a bare environment; ``make signoff SIGNOFF_ARGS=--release``. Started
22:59 UTC; ``signoff run`` took 91 minutes. Its last line::

    SIGNOFF PASS bise_eru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

With ``--release`` nothing may be open, and nothing was: ``signoff/pending``
is empty and the report marks the run as a release. ``record`` compared the
run's 23 main figures with the ``runs/signoff.csv`` that the record run
wrote and the release commit carries, and all 23 lay within their bounds.
Every one of the 118 figures in the report equals the record run's but the
bench's simulation time (14.4 s against 12.9 s), and every item of every
check reads as the record run's but for the paths of its build folder;
``record``, which the record run wrote and did not compare, passed 23 of
23.

``make views``, ``make check-views`` and ``make own-checks`` followed:
VIEWS PASS and OWN CHECKS PASS, with every line of the views' check and
every hold report in ``runs/hold/`` the same as the record run's (the
clone's tree stayed clean after its own checks rewrote ``runs/hold/``).
The release run took 2 h 7 min in all: 91 minutes of sign-off, 36 of
views, their check and our own checks.

Our own checks
--------------

``make own-checks`` in the record run, on the clean build's final
database with that run's sign-off extraction: OWN CHECKS PASS. Excerpt of
its summary:

.. code-block:: text

    PASS chains: 16 chains, each from scan_in[i] to scan_out[i]
    PASS scan: every rule met
    PASS scan_enable: SE of 10978 scan flops and 43 clock gates follows
         scan_en through buffers, at most 32 cells deep
    PASS skew mc_clk func SS: 64.4 ps over 8473 sinks (354.7 to 419.1 ps)
    PASS skew mc_clk func TT: 71.3 ps over 8473 sinks (269.7 to 341.0 ps)
    PASS skew mc_clk func FF: 78.7 ps over 8473 sinks (219.8 to 298.5 ps)
    PASS insertion mc_clk SS: mean 378.0 ps, target 350 +/- 40 ps
    PASS insertion cfg_clk SS: mean 375.7 ps, target 350 +/- 40 ps
    PASS skew mc_clk to cfg_clk SS: 46.8 ps (TT 67.3, FF 77.5), limit 80 ps
    PASS hold cell share: 4.47% of standard-cell area (4133 cells,
         421.8 um2), limit 10%
    PASS SLVT share: 1.77% of standard cells by count (1156), 2.59% by
         area, limit 25% by count
    PASS outline: die 231.12 x 155.52 um, 1.486:1 (1.5 +/- 0.02)
    PASS utilization: 51.7% at the floorplan, 55.5% on this database
    PASS hold func TT: worst slack 11.2 ps
    PASS hold shift TT: worst slack 11.2 ps
    OWN CHECKS PASS

(Lines shortened; the skew limit is 80 ps in each.) phy_tx_clk,
phy_rx_clk, noc_clk and cfg_clk read 40.2, 27.2, 38.4 and 6.7 ps of skew
at SS. The hold reports it wrote to ``runs/hold/`` are the same, byte for
byte, as those of ``runs/flow_slew_repair.rst``.

``make report-ports`` on the same build (``scripts/report_ports.tcl`` of
the release commit) wrote ``runs/ports/``, the source of the integration
notes' port tables; the figures are those that the notes carry.

Views
-----

``make views`` and ``make check-views`` in the record run, on its sign-off
output: VIEWS PASS (LEF outline and 2,991 pins, netlist with 168,858
instances, GDS top cell and box, Liberty at SS, TT and FF against the
block's own timing). The check's report and the LEF, netlist and Liberty
views are the same, byte for byte, as the working build's. The Bise-ERU
integration notes list what each view holds and how it was checked.

The record run took 2 h 16 min in all: 92 minutes of sign-off, then 46 of
views, their check and our own checks.

What this does not show
-----------------------

* The SRAMs have a typical timing view only, with a 10% derate at every
  corner, and no layout; timing at their pins, their power (78.3 of the
  102.9 mW) and the IR drop that rests on it are estimates, as sign-off
  notes.
* ``drc`` ran the kit's deck on 77 of the die's 384 windows, as sign-off
  draws them; the other windows were not checked by the deck.
* ``lvs`` traced the GDS's metal and vias to the cells' pins; the kit has
  no LVS deck, and no device was extracted.
* ``equiv`` and ``rtl`` compare with ``scan_en`` and ``scan_mode`` at 0;
  ``rtl`` rests on 20,000 random cycles for 2 of 36,320 compare points
  (``u_tx_framer.slot1_q[1]``, ``slot2_q[1]``).
* Two mutants of sign-off's draw survive (6 and 23, README).
* mc_clk's skew at FF (78.7 ps) and mc_clk to cfg_clk at FF (77.5 ps)
  pass the 80 ps bound with little margin, and ``cfg_clk`` may arrive at
  its pin at most 5.1 ps before ``mc_clk`` (hold at FF, Bise-ERU
  integration notes).
