First routing
=============

``make route`` on the repaired clock tree database of ``runs/flow_clock_tree.rst``,
8 threads, flow of commit b4df2c6. It took three tries, each stopped by the
flow itself, before the fourth routed.

.. list-table:: Tries
   :header-rows: 1

   * - Try
     - Where it stopped
     - Cause and fix
   * - 1
     - setup repair after global routing, still at its first line after 20 minutes::

          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -74.207 | -44285.6 | -7232.1 | 317

     - Repair inside ``global_route -start_incremental`` reroutes after every
       move. We stopped it and now repair on the placement estimate with a
       30 ps setup margin, then route globally again (2 minutes).
   * - 2
     - ``[ERROR DPL-0050] No fillers found for LVTN.``
     - Rows of LVT and SLVT cells need filler of their own implant. The filler
       list now holds all three flavours (``flow/filler.tcl``).
   * - 3
     - ``[ERROR DRT-0509] -bottom_routing_layer is deprecated.``
     - The layers come from ``set_routing_layers`` alone.
   * - 4
     - routed
     -

Results
-------

.. list-table:: Fourth try
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0 on every layer; M2 39.5%, M3 36.4%, M4 35.6%, M5 20.3%, M6 34.1%, M7 2.5% used
   * - Setup and hold at SS, global-route estimate, after repair
     - -73.0 ps and -25.2 ps (``route_after_repair.txt``)
   * - Repair before the second global route
     - 38 buffers on 18 slew violations, 28 cells resized (27 Vt swaps), no hold violation on the placement estimate
   * - Antenna violations after repair
     - 0 nets, 0 pins (the kit has no diode cell, ``GRT-0246``)
   * - Detailed routing
     - 0 violations after the last iteration (21,224 after the first), 1 h 32 min
   * - Signal wire, vias
     - 658,164 um, 702,427
   * - Peak memory
     - 29.6 GB

The placement estimate read setup at -0.2 ps and the global-route estimate at
-73 ps for the same netlist, so the 30 ps margin did not cover the gap.

Final stage without the ECO
---------------------------

``make final gds FINAL_INPUT=route`` wrote the final database, netlist, LEF,
SPEF and GDS from the routed database, skipping the routed ECO, which has not
run. Timing below is OpenROAD's on its own extraction (one rule set for every
corner), from ``final_slack.txt`` and ``final_hold.txt``; no sign-off run has
read this database yet.

.. list-table:: Routed, extracted
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - mc_clk -63.6 ps, TNS -3,284.4 ps, 123 endpoints; cfg_clk +455.0, phy_tx_clk +213.8, phy_rx_clk +554.3, noc_clk +143.5 ps
   * - Hold, func
     - SS met; TT 7 endpoints, TNS -39.4 ps; FF 16 endpoints, TNS -215.6 ps
   * - Cells, cell area
     - 64,762, 9,422.5 um2 (taps, end caps, filler and decap aside)
   * - Hold cells
     - 4,203, 4.6% of cell area
   * - SLVT cells
     - 1,098, 1.7%

The WNS column of ``final_hold.txt`` shows the first path group's worst path
rather than the worst of all groups, which is why it reads positive beside a
negative TNS; the stage report needs that fixed.

.. image:: flow_first_route.png

The picture is drawn from ``final.def``: macros grey, flops blue, buffers
orange, other cells green, pins red. Filler and decap cells are drawn as
other cells, so the green areas beside the FIFOs and under the log SRAMs are
mostly filler.
