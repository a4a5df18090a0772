Release 2.0: first complete routing of the working build
========================================================

The working build routed release 2.0 in full for the first time, from
the repair after the tree of ``feaea73``'s tree stage (far SRAM taps,
``runs/flow_tree_2_0.rst``) with the scripts of ``664c460``: ``make gds``
at the routing stage's pinned 12 threads, started at 11:34 UTC on
2026-12-27. Routing ended clean; the routed clock step then stopped in
the changed-net router on the spare clusters' tie nets, which led to the
two fixes below. Every figure here is from that run or from the trials
named with it.

Routing
-------

Global routing ended with no overflow and 799,568 um (the first attempt
of ``runs/flow_route_2_0_first.rst``: 801,199 um; release 1.0: 789,744
um), M4 to M6 at 36.2%, 21.6% and 36.2%. The repair between the two
global routes resized 38 cells (setup -0.36 ps to +61.1 ps on the
placement estimate with its 60 ps margin) and added one hold buffer.

.. list-table:: Detailed routing, 12 threads
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Time
   * - 0
     - 24,408
     - 53 min
   * - 1
     - 3,090
     - 74.5 min
   * - 2
     - 2,178
     - 37.8 min
   * - 3
     - 74
     - 16.7 min
   * - 4 to 11 (guides and stubborn tiles)
     - 5, 5, 1, 1, 1, 1, 0
     - 10 min
   * - all
     - 0 violations, 0 antenna violations
     - 3 h 12.5 min (36 h of processor time), peak 31.3 GB

The routed wire is 678,628 um on M2 to M7 (M2 102,077; M3 173,388; M4
155,437; M5 102,128; M6 133,520; M7 12,078).

The clock rule's nets below the rule's layers
---------------------------------------------

``scripts/report_rule_layers.py`` (``make report-rule-layers``) measured
the routed wire of the 1,044 nets on the clock rule by layer: 12,513 um,
of which 1,456 um (11.6%) lie on M2 and M3, below the rule's M4 to M7,
where the rule keeps nothing away. Six nets hold almost all of it, and
five of them are the scan_clk branches into the root muxes:

.. list-table::
   :header-rows: 1

   * - Net
     - On M2 and M3 (um)
     - Routed (um)
     - What it is
   * - ``net12611``
     - 129.0
     - 129.0
     - scan_clk branch into the phy_rx_clk root mux and on
   * - ``net12612``
     - 127.8
     - 130.2
     - scan_clk branch, between two of its wire buffers
   * - ``net12610``
     - 115.8
     - 115.8
     - scan_clk branch into the mc_clk root mux (``B1``)
   * - ``net876``
     - 96.0
     - 96.0
     - scan_clk after its input buffer, into the cfg_clk, noc_clk and
       phy_tx_clk root muxes
   * - ``clknet_leaf_11_phy_rx_clock``
     - 20.6
     - 20.6
     - a phy_rx_clk leaf net that also feeds the receive FIFO's SRAM tap
   * - ``net12358``
     - 11.1
     - 11.1
     - scan_clk branch, between two of its wire buffers

The scan_clk branches and the clock ports' nets carry the rule but are
signals to the tree builder, so global routing gave them the signal
layers, and they happened to fall on M2 and M3. In release 1.2 the branch
into the mc_clk root mux ran on M5, where the changed-net router's
neighbour coupled 6.7 fF into it; on M3 the rule would not have kept that
neighbour away. The routing stage (``flow/route.tcl``) now marks every
signal net on the rule as a clock net before global routing, so that it
takes the clock layers, M4 to M7. On the repaired tree's database
(``cts_repair.odb``), a global route with the 11 such nets marked
(scan_clk, the five clock ports' nets and five scan_clk branches) gave
each branch guides on M4 and M5 and M1 to M3 only in its pins' cells, with
no overflow and 802,740 um (trial at 3 threads, outside the working
build). The next routing of the working build makes this routing again.

The changed-net router on the spare clusters
--------------------------------------------

The routed clock step balanced the tree in 5 rounds (below) and then
stopped in ``flow/eco_route.py``: its scratch database removes every
instance outside the routing window, and a spare flop's scan input on
its cluster's dont_touch tie net stopped that (ODB-0372, ``Attempt to
disconnect iterm spare_g00_00_flop0/SI of dont_touch net
spare_g00_00_low``). The counterexample of the clock rule had not met it,
because it ran on release 1.2's database, which has no spares. The
scratch is thrown away once its new wiring is read, so the router now
takes dont_touch off every net of the scratch before it removes
instances.

The counterexample itself (``make check-clock-rule-counterexample``)
stood beside the scan_clk branch into the mc_clk root mux, which has no
straight wire on a rule layer in this routing. It now stands, where that
branch has none, beside the rule net with the longest straight wire on a
rule layer that has a free track beside it (here
``clknet_3_2_0_noc_clock`` on M4); there the router went five tracks out
on the branch's other side, so the tracks on that side are taken by
obstructions too.

Routed clock step
-----------------

On the routed database with its extraction, before the step: mc_clk
mean insertion 337.9 ps at SS, skew 84.3 / 67.9 / 61.3 ps at SS / TT /
FF (worst spread of mc_clk and mc_clk to cfg_clk). Five rounds (93 to 118
s each, 56 to 61 tries) brought the cost under its target of 62 ps:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Skew SS / TT / FF (ps)
     - mc_clk mean at SS (ps)
   * - start
     -
     - 84.3 / 67.9 / 61.3
     - 337.9
   * - 1
     - ``delaybuf_26_mc_clk`` BUFx16f SL to L
     - 77.6 / 63.6 / 59.0
     - 338.2
   * - 2
     - ``delaybuf_26_mc_clk`` BUFx16f L to R
     - 65.6 / 55.9 / 53.5
     - 338.7
   * - 3
     - ``clkbuf_3_2_0_mc_clock`` BUFx12f to BUFx10
     - 64.8 / 55.9 / 53.5
     - 339.3
   * - 4
     - ``clkbuf_leaf_84_mc_clock`` BUFx8 to BUFx10
     - 64.7 / 55.9 / 53.5
     - 339.3
   * - 5
     - ``clkbuf_leaf_7_mc_clock`` BUFx8 to BUFx10
     - 61.5 / 53.7 / 53.5
     - 339.2

These are the step's own figures on the routed wires as they were
(before its changed nets were routed again), within release 2.0's 72 ps
at every corner and its mean of 350 within 20 ps. The earliest mc_clk
sinks are SRAM clocks (``u_mask_log`` and ``tag_log[0]`` at 302.0 ps at
SS), the latest ``u_tx_framer`` registers (362.7 ps).

The step's 48 changed nets (31 of them on the rule) were then routed by
the changed-net router in 956 s with 0 violations and 0 pairs closer
than their rule (trial of the ECO steps on this routing, outside the
working build, with ``b55f1b6``'s router). Its coupling report on the
step's own SS extraction, against release 1.2's on sign-off's SS
parasitics (``runs/coupling/``):

.. list-table:: Clock-net coupling at SS
   :header-rows: 1

   * -
     - Release 1.2 (sign-off's SPEF)
     - Release 2.0, first routing, after the clock step
   * - Trunk nets (rule nets)
     - 280, 855.2 of 1,668.5 fF coupled (51.3%)
     - 1,044, 535.9 of 1,593.3 fF (33.6%)
   * - Leaf nets
     - 750, 1,226.2 of 2,856.6 fF (42.9%)
     - 1,087, 1,093.6 of 2,652.1 fF (41.2%)
   * - Worst trunk net by coupling
     - ``clknet_1_1__leaf_u_tx_framer.frame_gated_clock``, 23.55 fF
     - ``net12611`` (scan_clk branch on M2 and M3), 12.16 fF, 7.41 fF of
       it to ``net12614``
   * - scan_clk branch into the mc_clk root mux
     - ``net12743`` on M5, 16.65 fF, 6.70 fF to ``net16960``
     - ``net12610`` on M3, 5.36 of 12.84 fF

The worst coupled trunk net is the scan_clk branch that the rule did not
cover, which the routing stage's change above moves onto the rule's
layers.

The trial went on through the other ECO steps on this routing: the shift
step added 10 hold buffers (``scan_out[0]`` at -37.1 ps before them),
the setup step swapped the Vt of 4 cells (-19.6 to +5.1 ps on the ECO's
extraction), and the hold step added 1 hold buffer; the changed-net
router's first attempt at the 239 nets changed since the clock step left
2 violations after 1,362 s, and its second attempt had not ended when
the trial was stopped. No hold figure at the SRAM inputs was read on
this routing. Since the routing stage changed, these steps are made
again on the next routing.
