mc_clk skew: where it came from, and three changes to the tree stage
=====================================================================

The second routing measured 146.2 ps of mc_clk skew at SS on extracted
wires, against 80 ps; the release run's tree (commit 3e5cb4e) read
138.7 ps at SS on the placement estimate (``cts_insertion.txt``). These
trials ran ``flow/cts.tcl`` on the release run's stitched database
(``scan.odb``, frozen RTL) in scratch builds at 3 threads, beside the
release run; the figures are the stage's own report, SS, placement
estimate, clock wires at M5's resistance.

Where the skew came from
------------------------

Arrival at each of mc_clk's 8,469 sinks in the release run's tree, with the
first clock gate and the number of cells above each sink (a script in a
scratch folder, not kept):

- 2,991 ungated registers: 2,862 of them between 420 and 450 ps.
- 101 ungated registers at 470 to 501 ps: depth 18 where the rest have 17.
  They sat behind the leaf split of b33c2c1, which put a buffer in series
  after the leaf buffer, and behind one far cluster at the west edge,
  beyond the SRAM column, fed by a 140 um repeater from a level-4 buffer in
  the east (``max_length12773`` in that run).
- The wide gates of the transmit framer and the receive checker were early:
  ``u_frame_clock_gate`` (480 registers) 362 to 392 ps,
  ``u_crc_clock_gate`` (288) about 382, ``u_data_clock_gate`` (576) 386 to
  400, ``u_midway_clock_gate`` (544) 394 to 408. The tree builder balances
  gated branches against ungated ones coarsely.
- The SRAM clock pins, tapped about 40 ps ahead of their registers on
  purpose, set the minimum.

Changes
-------

1. Leaf split by siblings: a long leaf net's first group stays on its leaf
   buffer, the other groups get copies of it driven from the leaf buffer's
   own input, so no register gains a level.
2. Late branches: the driver of each leaf whose registers arrive more than
   20 ps after the domain's mean moves one level up the tree, all at once,
   judged by one estimate; moves that leave the branch further from the
   mean are undone. Up to three rounds.
3. Gate balancing: every clock gate whose registers' mean lies more than
   10 ps below the ungated mean gets delay buffers (BUFx4, LVT) ahead of its
   clock pin: one each, then as many as that buffer's measured step calls
   for, then one off where the mean overshoots by more than half a step.
   Three estimates in all. A first version that estimated the whole design
   after every buffer took 38 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - mc_clk min / mean / max (ps)
     - skew (ps)
     - stage time
   * - release run (3e5cb4e)
     - 362.2 / 422.0 / 500.8
     - 138.7
     - 7 min at 8 threads
   * - sibling split and gate balancing, one buffer per estimate
     - 386.4 / 430.7 / 492.4
     - 105.9
     - 38 min at 3 threads
   * - the same, gates in three rounds
     - 373.0 / 429.4 / 492.4
     - 119.4
     - 21 min at 3 threads
   * - with one round of late-branch moves (5 kept, 1 undone)
     - 385.8 / 431.2 / 475.7
     - 89.9
     - 20 min at 3 threads
   * - with three rounds of late-branch moves (19 kept, 5 undone)
     - 352.8 / 434.1 / 510.0
     - 157.2
     - 27 min at 3 threads

   * - one round, leaves split above 40 um instead of 60 (54 nets, 61
       buffers)
     - 385.8 / 431.7 / 475.7
     - 89.9; phy_tx_clk 46.0 (from 67.9), noc_clk 36.3
     - 20 min at 3 threads

The last row answers the release run's clock slew miss: sign-off read
131.4 ps at TT at ``u_tx_framer.slot0_q[19]_reg/CLK``, on the leaf of
``clkbuf_4_1_0_u_tx_framer.head_gated_clock``, whose driver sits at
x = 78.6 um and its ten registers at 35 to 42 um: a span of 59.6 um, just
under the 60 um at which the stage split leaves. The clock wires are
estimated at M5's resistance, but a leaf reaches its registers on the lower
layers. The clock slew of the 40 um tree has not been measured on routed
wires.

Three rounds moved eleven level-4 branches of 101 to 320 registers up the
tree, one level a round, and each move loads the net above it, which the
move's own test (its branch's mean) does not see; the stage now runs one
round (``branch_rounds``). The west cluster's branch went 507.6 to 490.9 ps
in the first round and 455.4 ps after the third: the first round does not
reach it.

The gate rounds leave the gated means within about 15 ps of the ungated
mean, because buffers on one gate shift its neighbours' arrivals through
the shared upstream net. cfg_clk is padded to mc_clk's mean as before
(439.9 ps against 431.2). The mean rose by about 9 ps; on extracted wires
the second routing read 46 ps less than its estimate, which would put the
mean near 385 ps against 350 +/- 40. None of these trees has been routed.
