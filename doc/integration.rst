Integration notes
=================

Bise-ERU is one flat ASAP7 block, ``bise_eru``, that abuts the scheduler on
its north edge, the channel PHY on its south edge, the control network on its
west edge and the neighbouring channel's read-return bus on its west and east
edges. The same tile is placed once per channel, sixteen times in all. The
ports, registers and handshakes are in the Bise-ERU interface specification,
and the behaviour behind them in the Bise-ERU specification.

Outline and pins
----------------

The core is 226.8 x 151.2 um in a die of 231.12 x 155.52 um, with the long
side south. Pins are placed by ``flow/pins.tcl`` on M4 and M5, each clock and
reset beside the ports of its domain:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``sch_*``, ``mc_clk``, ``rst_mc_n``
   * - South, west half
     - ``tx_*``, ``phy_tx_clk``, ``rst_phy_tx_n``
   * - South, east half
     - ``rx_*``, ``phy_rx_clk``, ``rst_phy_rx_n``
   * - West
     - ``axi_*``, ``cfg_irq``, ``cfg_clk``, ``rst_cfg_n``, ``pass_in``, ``noc_clk``, ``rst_noc_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
   * - East
     - ``pass_out`` at the same heights as ``pass_in``, ``scan_out``

Every port is driven by BUFx4_ASAP7_75t_R and loads 4 fF, because all
neighbours abut. The block's supply pins will be on M8, with M7 and M8
straps inside.

Clocks and resets
-----------------

``cfg_clk`` must be ``mc_clk`` divided by two, rising with every other
``mc_clk`` edge, because the two domains exchange registers directly. Every
other clock is asynchronous to the rest. The scheduler's clock tree is
expected to insert 350 ps at the slow corner, and the block's mc_clk and
cfg_clk trees are built to match it.

Each reset is active low, asynchronous to its domain and at least four cycles
of its clock long. The resets may come in any order and at any time.

Test
----

``scan_mode`` puts every domain on ``scan_clk`` through a clock mux at its
root, and ``scan_en`` shifts the 16 chains from ``scan_in`` to ``scan_out``.
Both must be held low in functional operation.

Hand-off views
--------------

The flow reaches placement today. GDS, LEF, Liberty, the final netlist, SPEF
and the signed constraints are not built yet, and the outline above is not
frozen until they are.
