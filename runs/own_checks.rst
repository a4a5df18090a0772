Scan stitching and our own checks, each on a bad input
======================================================

The scan stage and the scripts that ``make signoff`` runs besides the sign-off
command were each run once on a good database or netlist and once on a copy
broken on purpose. The broken copies were made by scratch scripts that are not
kept, since only the failure matters.

Scan stitching
--------------

``make scan`` on the placed database of commit 812a77c (8c3ee40 has the same
netlist) stitched 10,978 flops into 16 chains of 686 or 687 flops, a spread
of 0.15%, with four DLLx1 lock-up latches: chain 1 goes phy_tx_clk, cfg_clk,
mc_clk, chain 13 mc_clk, noc_clk, and chain 15 noc_clk, phy_rx_clk. The other
chains stay in one domain. No chain ends on a synchronizer's first stage. The
chains take about 22,000 um of wire, 2 um a step.

.. list-table:: Setup at SS, ideal clocks, estimated parasitics
   :header-rows: 1

   * - Figure
     - ``place.odb``
     - ``scan.odb``
   * - func WNS
     - +0.89 ps
     - -12.24 ps
   * - func TNS
     - 0
     - -66.55 ps (8 endpoints, mc_clk)
   * - Slew violations
     - 0
     - 37

The worst path lost 13 ps because its start flop's QN now also drives an SI,
and the long wires from the ``scan_in`` pins in the south-west corner to the
chain starts broke the slew limit. The clock tree stage therefore starts with
``repair_design``, and its setup repair recovers the rest.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make check-scan`` (``scripts/check_scan.tcl``)
     - the lock-up latch of chain 13 removed
     - ``FAIL lockup: 0 latches between u_command_log.tag_age[722]_reg (mc_clk) and u_pass_through.stage_east[572]_reg (noc_clk)``, exit 1
   * - ``make check-scan``
     - a latch clocked from the domain that it enters
     - ``FAIL latch_clock: scan_lockup_1_0 is clocked by cfg_clk, not phy_tx_clk which it leaves``
   * - ``make check-scan``
     - chain 0's last flop renamed as a first stage, chain 2 forked into ``scan_out[2]``
     - ``chains``, ``coverage`` (685 flops in no chain), ``chain_end`` and ``balance`` fail
   * - ``scripts/check_scan.tcl`` (rule widened in 0542f78)
     - the stitched and final databases of the working build of 9a0db84's RTL on the scripts of 524e5c1, whose chain 15 leaves noc_clk at ``u_noc_reset.first_stage_reg`` (``runs/flow_build_2_0_held.rst``)
     - ``FAIL chain_end: chain 15 leaves noc_clk at synchronizer stage u_noc_reset.first_stage_reg, into a lock-up latch``, exit 1; PASS on the stitch of 0542f78 from the same placement
   * - ``make gatesim-scan`` (``tb/gate/scan_shift_tb.sv``)
     - one flop's SI tied low
     - ``FAIL scan_chains: chain 11 is broken after u_tx_framer.entry_retired[3]_reg``, exit 2
   * - ``make gatesim-scan``
     - one flop's SE tied low
     - ``FAIL scan_shift_tb: 1 of 16 chains shift wrongly``, 339 bit errors
   * - ``make gatesim-reset`` (``tb/gate/reset_x_tb.sv``)
     - ``u_phy_tx_port.tx_valid_reg`` holding its own value, unreset
     - ``ERROR tx_valid is x at 5.888 ns, after its reset`` and ``FAIL reset_x_tb: 1 of 13 control outputs unknown after reset``
   * - ``make gatesim-reset``
     - the buffer driving ``cfg_irq`` fed from an undriven net
     - ``ERROR cfg_irq is z at 9.375 ns`` and ``FAIL reset_x_tb``
   * - ``make report-clocks``
     - the placed database, which has no tree
     - ``FAIL insertion mc_clk SS: mean 10148.5 ps`` and four skew failures
   * - ``make report-hold``
     - the placed database
     - ``FAIL hold func TT: worst slack -7480.1 ps, 10508 violating endpoints``
   * - ``make report-cells``
     - every third RVT cell swapped to SLVT
     - ``FAIL SLVT share: 29.53% of standard cells by count (21137)``
   * - every script
     - a missing database or netlist
     - a ``FAIL`` line naming the missing file, and a non-zero exit

On the good stitched netlist the shift simulation passed all 16 chains in
1,374 scan_clk cycles (about 5.5 minutes in Icarus), and the four-state run
found all 13 control outputs known from the release of their resets to
3,000 ns, with seeds 1 and 7.

What these checks do not see
----------------------------

The simulations have no delays, so a lock-up latch on the wrong clock phase
passes them; a netlist with one latch's clock inverted shifted correctly.
Latch phase and shift-mode hold are left to the sign-off timing run in the
``shift`` mode. The chain tracer and the shift simulation read the same
netlist, so a chain wired in a consistent but wrong order passes the
simulation, and order, domains and balance are held by ``check_scan.tcl``.
The reset run is idle, with ``rx_trained`` low and no traffic.
