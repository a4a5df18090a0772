Clock rebalancing and the changed-net router in the routed ECO
=================================================================

The routed tree of 1173701 (``runs/flow_tree_route.rst``) left mc_clk at
111.2 ps of skew at SS on extracted wires against 80, one register at 83.7
ps of clock slew at TT against sign-off's 60, and a routed ECO whose last
step stopped in the detailed router (``DRT-1231``). This run takes that
routed database (``route.odb``, working build, the release run's stitched
database with the tree stage and routing of 1173701) through the ECO as it
now stands: a clock step first, then the shift, setup and hold steps, with
every step's changed nets routed by ``flow/eco_route.tcl`` alone. All at 12
threads (``ROUTE_THREADS``), from a worktree of the commit that landed with
this record; ``make final`` in the working build redid the ECO's four steps
and the final stage only (their stage inputs changed; everything before
them kept its checksums).

Why mc_clk's tree missed
------------------------

Per sink, on sign-off's extraction of the routed tree at SS: the 8,473
mc_clk sinks span 362.3 to 483.9 ps of late arrival; the registers alone
379.0 to 483.9 ps, of which the 238 after 440 ps are 180 of the transmit
framer's ``frame_data`` registers, 15 of ``u_command_log.prescaler``, 13 of
``u_tx_framer.slot0_q`` and a few more; the SRAM clock pins sit at 362.3 to
394.3 ps. Walking the clock path of the latest register,
``u_tx_framer.frame_data[130]_reg``, on extraction against the placement
estimate (``clock_arrivals``-style, driver output arrivals at SS):

.. code-block:: text

                                           extracted   estimate
    clkbuf_leaf_9_mc_clock (BUFx8)          190.9       204.7
    frame gate's two delay buffers (LVT)    285.4       274.8
    frame gate ICGx1 RVT                    322.0       312.0
    clkbuf_0 (BUFx16f)                      347.3       337.7
    clkbuf_1_1__f (BUFx16f), 11 leaves      371.9       362.3
    clkbuf_leaf_20 (BUFx8), 21 registers    482.5       427.2

The stage from ``clkbuf_1_1__f`` to the far leaf, 48 um away over a net of
173.8 um (M3 1.6, M4 31.2, M5 102.3, M6 38.6 um) that also feeds ten other
leaves, takes 110.6 ps extracted where the estimate gave 64.9. The branch
beside it (``clkbuf_1_0__f``, 73 um of wire) reads within 8 ps of its
estimate. The tree stage balances the frame gate against the ungated
registers on the estimate, which is why it added the two delay buffers
ahead of it; on extraction that branch is the domain's late tail. The
prescaler's leaf (``clkbuf_leaf_0_mc_clock_regs``) is driven from a branch
buffer about 100 um away over 216.7 um of wire, and is late for the same
reason.

The clock step
--------------

``flow/clock_eco.tcl``, run by ``flow/eco.tcl`` as its first step on the
routed database with OpenROAD's extraction at SS, where the limits apply:

* clock slew first: a leaf whose registers see more than 58 ps at SS gets
  the tree builder's dummy loads moved beside its driver, and its driver
  the size that lowers its slew most;
* then, one cell a round, every clock buffer, clock gate and delay cell on
  the paths of the three latest and the three earliest sinks is tried one
  size or one threshold flavour faster (late paths) or slower (early
  paths), with its routed wires kept in the timing, and the change that
  lowers the cost most is kept. The cost is the worst of mc_clk's skew
  (SRAM clock pins included), mc_clk latest minus cfg_clk earliest and
  cfg_clk latest minus mc_clk earliest, as ``scripts/report_clocks.tcl``
  reads them (latency the mean of early and late arrival), plus twice the
  distance of mc_clk's mean insertion outside 320 to 375 ps; second, how
  far the sinks reach beyond the round's band, so that slowing one of
  several equally early SRAM taps counts.

On this database: cost 128.4 to 60.0 ps in 78 rounds (35 minutes), mc_clk
skew 111.2 to 57.9 ps, mc_clk late against cfg_clk 78.4 to 40.6, mean
insertion 383.6 to 376.0 ps, all on the routed wires as they were. 79 cells
changed: 48 flavour swaps SLVT to LVT, 9 LVT to RVT, 4 LVT to SLVT, 2 RVT to
LVT, and 16 resizes (4 BUFx12f to BUFx10, 3 BUFx8 to BUFx10, 2 BUFx4 to
BUFx5, 2 BUFx16f to BUFx12f, 1 BUFx5 to BUFx6f, the frame and head gates
ICGx1 to ICGx2, the head gate on to ICGx3); the frame gate ended in SLVT,
its delay buffers in SLVT and LVT. The slew part moved the dummy load
``clkload84`` beside ``clkbuf_4_7_0_u_tx_framer.head_gated_clock`` (the
leaf of ``slot2_q[23]``) and sized that driver up. Every net on a changed
cell was routed again (145 nets: the incremental global route takes the
wires of every net on a changed cell, flavour swaps included).

After the routing, on OpenROAD's extraction of the result
(``scripts/report_clocks.tcl``, func mode):

.. list-table::
   :header-rows: 1

   * - ps
     - Routed tree (before)
     - After the clock step, SS
     - TT
     - FF
     - Limit
   * - mc_clk skew
     - 111.2 (SS)
     - 67.0 (354.8 to 421.8)
     - 74.9
     - 80.3
     - 80
   * - mc_clk to cfg_clk
     - 78.4 (SS)
     - 49.6
     - 69.9
     - 79.1
     - 80
   * - mc_clk mean insertion
     - 383.6
     - 377.7
     - 
     - 
     - 350 +/- 40 at SS
   * - SRAM leads (mc_clk)
     - about 40 to 65
     - 4.0 to 38.1
     - 
     - 
     - 
   * - worst register clock slew, TT
     - 83.7
     - 44.0 (a register), 50.7 (an SRAM clock pin)
     - 
     - 
     - 60 (sign-off)

The routing moved the predicted 57.9 ps to 67.0 at SS. At FF mc_clk reads
80.3 ps on this extraction, 0.3 over: the step weighs SS only, and the
late tail (the frame gate's far leaves) is wire-dominated, so it is
relatively later at FF where the cells are faster. phy_tx_clk, phy_rx_clk,
noc_clk and cfg_clk are unchanged (40.3, 27.2, 38.6 and 6.5 ps at SS).
Worst setup at SS on the ECO's extraction -0.41 ps before the step, +1.23
after; worst hold at SS +4.44 before, +1.92 after (the SRAM taps lead less,
which the hold step answers).

The changed-net router
----------------------

``flow/eco_route.tcl`` (routing in a scratch copy of the window around the
changed nets' guides, every other net's wires held) is now what each
routing step calls. Three outcomes send it round again, each time with more
nets and never fewer, at most four times; anything else stops the step:

* ``DRT-1231`` (a pin without an access point): the net on the pin the
  router names loses its wires too. Ports are named ``PIN/port``.
* violations left after 16 router iterations (the hold step's scratch run
  on the routed tree of 1173701 sat at 2 from its 5th to its 39th
  iteration): every net the violations name, and the held net behind a
  held block that they name, loses its wires. The scratch keeps a list of
  which net each held block stands for.
* markers of the router's own checker on a routed net after the splice:
  every net they name, held ones included, loses its wires.

A fault found on the way: the scratch die is cut to the global-route grid,
whose last cell stops short of the die's far edges (229.7 of 231.12 um), so
a port on those edges fell off the scratch die and had no access point
(``DRT-1231`` on ``PIN/scan_out[2]``, a net of the hold step). A window that
reaches the grid's last cell now keeps the die's own edge.

In the clock step the first routing of its 145 nets ended with 0
violations; the check then found 9 markers on two routed nets (a corner
spacing between ``net12580`` and the held ``_27112_`` on M4, end-of-line
markers on ``net12580`` and on ``clknet_4_3_0_u_tx_framer.head_gated_clock``
on M2); the second attempt routed those three nets (68 s of routing) and
every check passed: held-net wire checksum unchanged over 67,505 nets, each
routed net in one piece, no marker on a routed net, no antenna violation.
The clock step took 62 minutes in all, 35 of them in the balancing.
