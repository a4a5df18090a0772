Release 2.0: first routing of the working build
===============================================

The working build took release 2.0 (scripts of ``a6ba4a9`` and
``0cc6638``) from synthesis through the tree, the repair after it and
into detailed routing (``make gds``, the routing stage at its pinned 12
threads). The tree stage's report was the same to the tenth of a
picosecond as its trial on the stitched database without spares
(``runs/flow_tree_2_0.rst``).

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 (release run of ``2272327``)
     - Release 2.0
   * - Standard cells (spares apart)
     - 65,061
     - 65,216, and 1,616 spare cells
   * - Cell area (um2)
     - 9,433.3
     - 9,721.9, and 200.0 of spares
   * - Hold cells
     - 4,030 (4.4% of area)
     - 3,137 (3.3%)
   * - SLVT cells
     - 1,170 (1.8%)
     - 2,433 (3.7%)
   * - Setup, placement estimate
     - -0.4 ps (1 endpoint)
     - -0.4 ps (1 endpoint)
   * - Hold SS / TT / FF, estimate
     - not read
     - +23.7 / +25.2 / +14.6 ps

The 288 um2 more are mostly the 339 gate clones (ICGx2 SLVT) and their
trees; the hold repair needed 893 fewer cells on the tighter tree.

Global route
------------

The tree stage put the clock rule on 1,044 nets (mc_clk 919, cfg_clk 10,
phy_tx_clk 90, phy_rx_clk 6, noc_clk 13, scan_clk 6), against 280 on
release 1.2's tree: each clone's gated net and first buffer's net are
above the leaves. Global routing ended with no overflow, 801,199 um
(release 1.0: 789,744 um), with M4 to M6 at 37.1%, 21.5% and 34.9%
against 36.0%, 20.5% and 32.4%.

Detailed route
--------------

.. list-table:: Router violations at the end of each iteration
   :header-rows: 1

   * - Iteration
     - Release 1.0
     - Release 2.0
   * - 0
     - 21,379 (27 min)
     - 23,631 (44.5 min, 8 h 30 min of processor time against 4 h 38 min)
   * - 1
     - 2,995 (31 min)
     - 3,119 (about 75 min)

Most of the new rule nets are short. On the repaired tree, 409 of the
1,044 span at most 2 um between their pins, 712 at most 5 um and 812 at
most 10 um; all together span 10,701 um, and the 710 nets of the gate
clones 2,663 um.

After the first iteration M4 to M6 held about twice release 1.0's
violations (M4 metal spacing 894 against 384, shorts 734 against 429; M5
shorts 300 against 159; cut spacing at V3 and V4 426 and 495 against 171
and 230), while M2 and M3 held the same. The double spacing on 1,044 nets
of M4 to M7 is the likely cause; it has not been separated from the
larger tree. The router nevertheless converged like release 1.0's,
to 3,119 violations after its second iteration against 2,995, in about
twice the time. The run was stopped early in the third iteration, when
the tree stage changed (far SRAM taps, ``runs/flow_tree_2_0.rst``), so no
release 2.0 database is routed yet; the working build goes on from the
new tree.
