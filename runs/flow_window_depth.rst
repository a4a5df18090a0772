Window depth and core size from the first synthesis
===================================================

We synthesized the full RTL at three values of ``MATCH_WINDOW_DEPTH`` with
``make floorplan MATCH_WINDOW_DEPTH=N FLOW_BUILD=build/flow/depthN``, at the SS
corner on LVT and RVT, and counted the cells twice: as Yosys leaves them
(``synth_stat.txt``), and in the floorplan database, after the synthesis
buffers are removed and every flop is swapped for ``SDFHx1_ASAP7_75t_R``.
Taps and end caps are not counted. The 15 macros take 9,597.2 um2 in every
case.

.. list-table:: Cells by window depth
   :header-rows: 1

   * - Depth
     - Yosys cells
     - Floorplan cells
     - Flops
     - Cell area after scan swap (um2)
     - Start utilization in the fixed core
   * - 16
     - 60,360
     - 54,316
     - 10,725
     - 8,238.2
     - 52.0%
   * - 32
     - 64,179
     - 57,899
     - 11,606
     - 8,870.4
     - 53.9%
   * - 48
     - 69,459
     - 62,575
     - 12,487
     - 9,556.9
     - 55.9%

A window entry costs about 224 cells and 55 flops, against the 150 cells
that the plan assumed. About 6,300 of the Yosys cells are BUFx2 buffers from
ABC's mapping, which the floorplan removes. Every flop is a DFFHQNx1, and
about 6,900 INVx1 restore the true output that the QN-only flops lack.

Even at the smallest accepted depth the design is above 50,000 cells before
placement, and the first placement at depth 16 holds 63,667 cells (port
buffers, repair buffers and the SI tie cells included, see the placement
record). Depth 16 is the nearest to 50,000, so the core is sized from that
synthesis::

   macros   4 x 1404.48 + 3 x 702.24 + 8 x 234.08   =  9597.2 um2
   core     (8238.2 + 9597.2) / 0.52                 = 34299   um2
   1.5:1    height sqrt(34299 / 1.5) = 151.2, width 226.8

151.2 um is 560 rows and 226.8 um is 4,200 sites, so the core is
226.8 x 151.2 um (34,292 um2) inside a die of 231.12 x 155.52 um. The plan's
estimate of 7,000 um2 of cells and a 219 x 146 um core was low by 18% in cell
area. The size is written in ``flow/floorplan_size.tcl`` and is not
recomputed per run.

A later checkout of the RTL came out smaller. Its floorplan counts below
include the 336 or 363 SI tie cells that the scan swap now adds:

.. list-table:: Later RTL
   :header-rows: 1

   * - Depth
     - Yosys cells
     - Floorplan cells
     - Flops
     - Cell area after scan swap (um2)
     - Start utilization in the fixed core
     - Placed cells after repair
   * - 16
     - 55,921
     - 50,890
     - 10,727
     - 7,928.5
     - 51.1%
     - 59,252
   * - 32
     - 59,339
     - 53,887
     - 11,608
     - 8,415.4
     - 52.5%
     - not run

Both stay within two points of 52% in the fixed core, which is the
tolerance that ``scripts/check_floorplan.tcl`` allows, so the core was not
resized.

The first RTL was a snapshot taken while it was still being written, read with
``--allow-use-before-declare`` (``SYNTH_SLANG_ARGS``) because one module
then used a signal ahead of its declaration. The current RTL no longer needs
the option, and the default flow does not pass it. Counts from later RTL will
move by a few hundred cells.
