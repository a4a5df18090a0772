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
#. the release run, on the release commit, the one that adds this record
   (3b3dd1c with the renewed record, the release documents and
   ``scripts/report_ports.tcl`` for the shift mode; no stage input
   changed), with ``SIGNOFF_ARGS=--release``.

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
the bench's simulation time (15.8 against 12.9 s).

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

Started from a clean checkout of the release commit after it was made; its
verdict is added by the commit that follows it.

Our own checks
--------------

On the working build's final database, the same file as release 1.0's,
with sign-off's extraction (``runs/flow_slew_repair.rst``): OWN CHECKS
PASS. Scan rules, scan enable through buffers alone, the shift and
four-state simulations pass; mc_clk skew 64.4 / 71.3 / 78.7 ps at SS / TT /
FF; mc_clk to cfg_clk 46.8 / 67.3 / 77.5 ps; mean insertion 378.0 ps
(cfg_clk 375.7); hold cells 4.47% of cell area, SLVT 1.77% of cells; hold
at TT +11.2 ps in both modes. The record run's own checks were running
when the release commit was made.

The hold reports in ``runs/hold/`` are, at the release commit, those of
``runs/flow_slew_repair.rst`` (the same database); the release run's own
checks write them again.

Views
-----

``make views`` and ``make check-views`` on the working build's sign-off
output: VIEWS PASS (LEF outline and 2,991 pins, netlist with 168,858
instances, GDS top cell and box, Liberty at SS, TT and FF against the
block's own timing). The Bise-ERU integration notes list what each view
holds and how it was checked.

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
