Placement after the log SRAM inputs were registered
===================================================

The first placement left the replay engine's 20-level path into the tag log
address with +1.4 ps at SS, and a later RTL with +7.3 ps. The clock tree,
wiring and hold buffers would have taken more than that, so the RTL was
changed before going on: every log SRAM now takes its address, enable and
write straight from registers, with each access arbitrated a cycle ahead, and
the replay engine reads each ring ahead into a four-place buffer. The same
change fixed a replayed tag that was still sent after its second timeout had
retired it.

The run is ``make place MATCH_WINDOW_DEPTH=16`` from a clean build on commit
d0471e6, 8 threads, with the functional SDC, SS, TT and FF loaded for repair,
estimated parasitics and ideal clocks.

.. image:: flow_rtl_fix_placement.png

.. list-table:: Before and after, depth 16, setup at SS
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mc_clk WNS after repair
     - +7.3 ps (tag log address)
     - +0.9 ps (flop to flop, see below)
   * - mc_clk WNS before repair
     - -16.7 ps, TNS -221.7 ps
     - +0.8 ps, TNS 0
   * - Worst log SRAM address, write, enable
     - +7.3, +24.2, +60.9 ps
     - +853, +637, +846 ps
   * - Synthesis cells and flops
     - 55,921 and 10,727
     - 57,612 and 10,978
   * - Placed cells, without taps
     - 59,252
     - 59,735
   * - Cell area
     - 8,675.6 um2
     - 8,755.5 um2
   * - SLVT cells
     - 4
     - 0

The other groups have wide margins: cfg_clk +597.1 ps, phy_tx_clk +498.6,
phy_rx_clk +581.2, noc_clk +216.5, and the asynchronous bounds +819.7. TNS
is 0 everywhere, and no slew, capacitance or fanout violation is left.

The worst mc_clk path is now flop to flop, from the transmit FIFO's
peer-reset flag through the recovery cause logic to one tag's retry bit, 17
cells, one of them a 55-load buffer::

   Startpoint: u_tx_fifo.u_write_clear.peer_reset_reg
   Endpoint: u_command_log.tag_retry[177]_reg
   1172.0   data required time
   -1171.1   data arrival time
   0.9   slack (MET)

The +0.9 ps mostly shows that repair stops at zero margin: the flow's setup
repair margin is 0. A trial with a 100 ps margin (not kept) repaired both the
old and the new RTL to +100 ps, the old one with 387 SLVT swaps and the new
one with 65.

Not run: the clock tree, routing, hold and extraction. The SRAM figures rest
on a typical-only view with a 10% derate and are estimates.
