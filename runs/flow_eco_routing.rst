Routed ECO: why the detailed router broke, and the fix
=====================================================

The routed ECO's last step had been stopped twice in the detailed router's
first pass: 910,790 and then 1,463,561 violations (second routing,
``runs/flow_second_route.rst``). The record there blamed the full global
route of that step. That was wrong; this record gives the cause that was
found and the fix.

Trial 1: incremental global route (stopped)
-------------------------------------------

``flow/eco.tcl`` changed so that each step repairs inside
``global_route -start_incremental`` ... ``-end_incremental`` and routes its
own changes, on the second routing's ``route.odb`` (scratch build, 6
threads). Shift step: 8 hold buffers on 7 endpoints, 20 changed nets; the
incremental global route gave them guides (655,127 guides read by the router
against 655,102 in ``route.odb``). The detailed router then reported::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 926634 violations.
        elapsed time = 00:11:00, memory = 32531.22 (MB).

the same count as with the full global route. Stopped.

Finding the cause
-----------------

The router's own checker (``drt::check_drc``) over one strip of the die,
x = 46 to 58 um, full height, on databases read from disk and changed in
one session each (2 threads):

.. list-table::
   :header-rows: 1

   * - Database in the session
     - Violations in the strip
   * - ``route.odb`` as read
     - 18 (12 end-of-line keep-out, 4 metal spacing, 1 corner spacing,
       1 end-of-line spacing)
   * - after ``remove_fillers`` and ``filler.tcl``
     - 18, the same
   * - after ``remove_fillers`` and ``detailed_placement``
     - 18, the same
   * - after ``extract_parasitics``
     - 10,000 shorts, 10,000 rect-only, 10,000 min-area (the checker stops
       counting a type at 10,000), 3,831 metal spacing, 2,028 end-of-line
       keep-out, 1,949 end-of-line spacing, 617 corner spacing, 490
       enclosure
   * - the ECO's database just before detailed routing (extraction, repair,
       filler, incremental global route)
     - as after extraction (501 enclosure)

The extractor rewrites the wires of the database that it reads; the
detailed router of the same session then finds them broken and reroutes
everything. The ECO had extracted its input in the session that later
routed; the old three-step ECO also wrote its first two steps' databases
after extracting, so its last step read broken wires from disk. The final
stage (``flow/final.tcl``) writes its database, DEF and netlist before it
extracts, so the final databases and GDS were not affected.

Fix
---

``flow/extract.tcl`` extracts a routed database in a session of its own;
the ECO reads that SPEF for each corner, and extracts its own result only
after writing its database. Each step repairs inside an incremental global
route, takes the wires off the nets whose pins changed or moved (a swap of
Vt flavour alone keeps them: the three flavours' LEF macros differ only in
their implant layers), and routes those nets.

Trial 2 on the second routing's database (4 threads, with the release run
routing beside it): the shift step's router pass reached 10% with 0
violations at 12.7 GB, and memory use kept rising with the release run's
29 GB beside it, so the trial was stopped to keep the release run safe.

Trial 3 on the release run's routed database (frozen RTL, commit 3e5cb4e;
6 threads, with the release run's sign-off beside it): the separate
extraction and the SPEF read back per corner worked; shift step 7 hold
buffers on 6 endpoints, 16 changed nets. The router's first pass::

    Completing 10% with 0 violations.
        elapsed time = 00:03:00, memory = 13073.13 (MB).
    Completing 20% with 0 violations.
        elapsed time = 00:06:58, memory = 22208.41 (MB).
    Completing 30% with 136 violations.
        elapsed time = 00:09:42, memory = 28495.11 (MB).

136 violations where the broken wires gave 926,634: the ordinary count of a
first pass (the routing stage's own first pass stood at 4,183 at 30%). With
sign-off's checks beside it the machine had 266 MB free, and the trial was
stopped there.

Trial 4, the same step again at 8 threads once sign-off's largest checks
had ended (our own checks and CI beside it). Shift step: 7 hold buffers on
6 endpoints (hold in shift mode -130.9 ps before, on our extraction), 16
changed nets. The router::

    [INFO DRT-0199]   Number of violations = 369.     (first pass)
    [INFO DRT-0199]   Number of violations = 289.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.       (5th, stubborn tiles)
    [INFO DRT-0267] cpu time = 08:05:06, elapsed time = 01:04:51,
                    memory = 27992.82 (MB), peak = 30718.00 (MB)
    [INFO ANT-0002] Found 0 net violations.

664,543 um of wire and 712,156 vias (664,546 and 712,074 before). The
database was written. The step then stopped at its last report (``invalid
command name "rbose"``): ``flow/eco.tcl`` had been edited while the step
ran, and OpenROAD reads its script as it goes, so the step met a line cut
in half. Scripts that a run uses are no longer edited during it; trials run
from copies.

The setup and hold steps of f2d4e04 followed on that database, the setup
step without routing (``ECO_ROUTE=0``), the hold step routing all the
changes:

- setup (SS): setup -12.2 ps before on our extraction (TNS -35.7 ps); 12
  slew violations, 4 cells resized and 11 buffers by ``repair_design``; 8
  setup endpoints, 2 Vt swaps, worst setup +7.0 ps after; 36 nets lost
  their wires.
- hold (SS, TT, FF): 40 endpoints, 41 hold buffers; 130 nets lost their
  wires. The router's first pass ended with 950 violations after 27 min at
  8 threads (peak 30.1 GB); the second pass was at 20% when the session
  had to end, and the step was stopped there. Its result, and a sign-off
  run on it, are still to come.

The router's first pass on a routed database is as slow and as large as on
a fresh one (the routing stage at 12 threads: 22.6 GB at 30%, peak
31.2 GB), because it visits every region however few nets changed; each
ECO step will cost one such pass. An earlier full-die
``drt::check_drc`` of our own on the routed database grew to 41.5 GB and
was stopped by the kernel's out-of-memory killer (it had been given the
highest kill score, as every trial beside the release run was).

Tree stage finding on the way
-----------------------------

The tree stage's ``repair_design`` ran without a parasitic estimate and
repaired nothing (``EST-0027``: wire load models; "0 buffers, 0 nets
repaired" in every run up to 3e5cb4e), so the scan_mode and scan_clk nets to
the root muxes were never buffered. ``flow/cts.tcl`` now estimates first; on
the release run's stitched database that repair found 16 slew violations and
inserted 36 buffers in 16 nets.

Routing only the changed nets
-----------------------------

``flow/eco_route.tcl`` (with ``flow/eco_route.py``) routes the nets without
wires in a scratch database cut to the area around their guides, where
every other net is held as a blockage, and copies the new wires back into
the session. It then checks that every held net's wire data is unchanged (a
checksum over 67,223 nets), that each routed net is one connected piece
equal to its scratch routing, the router's DRC along the routed wires and
the antenna rule on them. It stops with an error where any of these fails
(seen on a held net given an extra segment, a routed net left unrouted and
a routed net cut open).

On ``eco_setup.odb`` of the release run (44 nets without wires) at 4
threads: 21 min 15 s (routing 15 min 46 s, check 4 min 17 s), peak 7.1 GB,
against about an hour and 30 GB for the ECO's whole-die pass; router
violations 241, 15, 0 over its passes; no DRC marker on the routed nets or
their cells, no antenna violation, ``check_placement`` clean; worst setup
+13.04 to +13.07 ps and hold -23.30 to -23.46 ps on a fresh extraction.
It has not yet run inside ``flow/eco.tcl`` and is not called from it; the
ECO's hold step still uses the whole-die router and its fallback.
