Spare cells on the first placed database of release 2.0
=======================================================

Release 2.0 places spare clusters at the floorplan (``flow/spares.tcl``).
This run took the release 2.0 netlist (``rtl/`` with the injection, the
synthesis of ``1af2d78``) through floorplan, power grid, global and
detailed placement and scan stitching in a build folder of its own, at 4
threads, and then ran our checks and two partial sign-off runs on the
placed database, before any routing.

Clusters
--------

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Cells each
     - Where
   * - General
     - 109
     - 14 (1.779 um2): INVx2, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1,
       AOI21x1, OAI21x1, XOR2x1, HB1xp67, two SDFHx1, TIELOx1, TIEHIx1
     - a 15.12 um grid, 15 x 10 points; a point moves to the nearest free
       spot within half a pitch or gets no cluster
   * - Hold, SRAM channels
     - 9
     - 9 (0.612 um2): three each of HB1xp67 and HB2xp67, two HB3xp67,
       TIELOx1
     - the data-log channels and the word-log channel, at a sixth, half
       and five sixths of the channel's height, 2.4 um clear of the halos
   * - Hold, capture registers
     - 1
     - as above
     - at the median place of the 24 mc_clk registers whose D input is at
       most four cells from a cfg_clk register (the 16
       ``u_command_log.prescaler`` flops among them), (10.42, 79.11) um,
       placed after global placement

Every spare is RVT, FIRM and named ``spare_*``. The hold clusters carry a
TIELOx1 so that their inputs are tied within the cluster.

From ``make report-spares`` on the placed database:

::

   109 general and 10 hold clusters, 1616 cells, 200.0 um2, 2.28% of the 8764.8 um2 of other standard cells
   Farthest sampled site outside the SRAM channels from a general cluster: 14.40 um at (58.89, 2.29), 142376 sites sampled, limit 20.0 um

.. list-table:: SRAM inputs against the hold clusters (um)
   :header-rows: 1

   * - SRAM
     - Inputs
     - Within 20 um
     - Worst
   * - data logs, each
     - 139
     - 139
     - 14.71 (``wd_in[58]``)
   * - ``tag_log[1]``, ``mask_log`` (word-log channel)
     - 75
     - 75
     - 8.62
   * - ``tag_log[0]``
     - 75
     - 34
     - 31.51; 13.1 to a general cluster
   * - link FIFO register files
     - 144
     - 0
     - 56 to 111; 8.5 to a general cluster

``tag_log[0]`` has its pins on open rows rather than in a channel, and the
link FIFOs' 8 um channels leave 4 um of rows between the halos, all of
them in front of pins, so neither has a hold cluster of its own; the
general cluster beside them holds one HB1xp67.

Utilization is 51.7% without the spares and 52.3% with them at the
floorplan, 53.5% and 54.1% after placement.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flow-checks`` (the CI constraint and floorplan checks)
     - PASS; the 218 spare flops' clock pins are the only unclocked
       registers, left out by name, and the check fails if check_setup's
       count differs from the pins it lists
   * - ``make check-scan`` on the stitched database
     - PASS: 10,997 flops in 16 chains of 687 to 688, the 218 spare
       flops aside
   * - ``make check-scan-enable``
     - PASS: 11,215 SE pins on the ``scan_en`` tree, 218 of them spares
   * - ``make report-spares``
     - PASS
   * - ``signoff run --early`` on the placed database
     - SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions,
       constrained, sdc), 229 s
   * - ``signoff run --only constrained,clocks,structure,equiv,rtl,gatesim``
       on the synthesized and placed netlists (a scratch configuration
       pointing at them), 603 s
     - equiv 6/6 (spare flops are not compared), rtl 7/7 (2 of 36,377
       points on random cycles, as in release 1.0), gatesim 24/24;
       structure failed only on the unstitched scan ports and lock-up
       latches of the unstitched netlist and passed 7/7 on the stitched
       one; constrained and clocks stopped with "extraction found no
       routed net", since they need a routed database

No sign-off check named a spare, so ``signoff/bise_eru_2_0.toml`` has no
``[[allow]]`` row for them: an open spare output has no net, so
``structure`` sees no constant output.

Each check was seen failing once: ``report-spares`` on a copy with one
spare input cut and one output connected (FAIL ties, FAIL outputs), with
nine clusters deleted (FAIL coverage at 30.11 um) and on release 1.2's
database (no spare cell); the CI check on a functional flop's clock cut;
the scan-enable check on a spare flop's SE moved to its tie; the chain
check on a functional flop left out of every chain; the floorplan check on
a spare moved into a halo.

Release 1.2's tree stage (``flow/cts.tcl`` and ``flow/clock_procs.tcl`` of
``547a6c8``) ran on the stitched database with the spares in 18 minutes
with no ODB-0370: the spare flops are not dont_touch, since the ``scan_en``
buffer tree must move their SE pins, and OpenROAD refuses that on a
dont_touch instance. ``global_connect`` passes over dont_touch cells, so
``flow/spares.tcl`` connects the spares' supplies itself.

``spares/place.txt`` is the whole report on the working build's placed
database (every cluster with its place and cells, each SRAM's inputs
against the hold clusters).

``flow_spares.png`` is the placement of the working build's run of the
same netlist and scripts at 8 threads (``build/flow/place.def``, drawn by
``flow/image.py``): macros grey, flops blue, buffers orange, other cells
green, spare clusters magenta, pins red.

.. image:: flow_spares.png
