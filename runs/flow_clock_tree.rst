First clock trees
=================

Two clock tree runs on the stitched design, both from ``flow/cts.tcl`` at 8
threads, SS only for the tree, estimated parasitics with clock wires at M5's
resistance. The first was a trial in a scratch build on the unstitched
``place.odb``; the second is ``make cts_repair`` on commit 8c3ee40, the
database that was routed. Neither meets the clock targets, and both show the
same cause.

.. list-table:: Mean register arrival and skew at SS (ps), from ``cts_insertion.txt``
   :header-rows: 1

   * - Clock
     - Trial, LVT buffers
     - Routed run, SLVT buffers
     - Target
   * - mc_clk mean
     - 476.6
     - 448.4
     - 350
   * - mc_clk skew
     - 158.3
     - 165.8
     - 80
   * - cfg_clk mean (padded)
     - 358.7 (to 350)
     - 449.4 (to mc_clk's mean)
     - within 80 of mc_clk
   * - phy_tx_clk skew
     - 68.1
     - 82.7
     - 80
   * - phy_rx_clk skew
     - 8.2
     - 8.3
     - 80
   * - noc_clk skew
     - 41.9
     - 33.9
     - 80

Skew here counts the SRAM clock pins, which are tapped early on purpose, so
phy_tx_clk's 82.7 ps includes one FIFO read clock 64 ps ahead.

Cause
-----

Tracing the earliest and latest mc_clk sinks of both runs shows two effects.
The tree builder puts the 43 clock gates on a tree of their own and the
registers on another, and pads the register tree's root with ten BUFx16f
delay buffers (``delaybuf_34`` to ``delaybuf_43``, 170 ps) to meet the
gated branches' estimated delay. The gated registers then arrive at 373 to
410 ps and the ungated ones at 430 to 540 ps, so the padding overshoots::

   u_mc_clock_mux.u_mux/Y        AO22x2_ASAP7_75t_R     125.8
   delaybuf_34_mc_clk/Y ... delaybuf_43_mc_clk/Y         306.2
   clkbuf_0_mc_clock_regs/Y      BUFx16f_ASAP7_75t_SL   341.8
   clkbuf_4_12_0_mc_clock_regs/Y BUFx12f_ASAP7_75t_SL   426.0
   max_length12620/Y             BUFx16f_ASAP7_75t_SL   456.4  (152.5, 108.0)
   clkbuf_leaf_3_mc_clock_regs/Y BUFx8_ASAP7_75t_SL     535.9  ( 13.3, 106.4)

The last step is the second effect: the leaf clusters west of the log SRAMs
are driven from a branch point east of them, 140 um away over the macros,
which costs 80 ps. The same happens on noc_clk for the west stage of the
pass-through.

The script places each root mux beside its clock port, but the database after
the tree has every root mux back in the middle of its domain (mc_clk's at
122.1, 85.0 um), and the root wire from the port costs 75 ps. A test of the
move alone, followed by legalization, leaves the mux at the port, so the tree
stage moves it. This is not understood yet.

SRAM clock taps
---------------

The taps were chosen from the tree's arrivals and corrected twice by the error
measured at each pin. Every log SRAM and two of the receive FIFO's read clocks
came within 10 ps of the 40 ps lead, and three receive FIFO write clocks
within 6 ps of no lead. Six pins missed: the macros at the south-west corner
sit among gated branches, so the nearest ungated net is far, and
``u_tx_fifo.g_sram[0]`` takes its write clock 165 ps late.

Repair after the tree
---------------------

``flow/cts_repair.tcl`` with SS, TT and FF loaded: setup went from -184.2 ps
(167 endpoints, clock gate enables) to -0.2 ps by 31 Vt swaps, and hold from
-151.8 ps (3,919 endpoints) to +15.0 ps, the margin asked, with 4,203 hold
buffers, 4.6% of cell area. The worst hold miss before repair was the late
transmit FIFO write clock above, at ``wdata_in[52]``.

.. list-table:: After repair, estimated parasitics (``cts_repair_slack.txt``, ``cts_repair_hold.txt``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - -0.2 ps (mc_clk, 1 endpoint)
   * - Hold WNS at SS, TT, FF
     - +58.2, +34.5, +19.5 ps
   * - Cells, cell area
     - 64,724, 9,414.0 um2
   * - Hold buffers
     - 4,203, 4.6% of area
   * - SLVT cells
     - 1,072, 1.7%

Next
----

For the next tree: hold each root mux at its port with a fixed placement
status, balance the gated and ungated branches by our own padding instead of
the tree builder's, and keep mc_clk registers out of the strip west of the
log SRAMs or give that strip its own branch. Shift-mode hold was not repaired
by this stage, which loads the functional constraints only.
