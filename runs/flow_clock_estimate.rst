Clock arrivals: the tree's estimate against extraction
=====================================================

The tree stage balances on the placement estimate with every clock wire at
M5's resistance and capacitance. On the release run (commit 3e5cb4e) that
estimate read mc_clk at 138.7 ps of skew where extraction read more, and the
worst hold endpoints at FF sat on branches that the estimate had balanced.
We compared, sink by sink, the arrival that the estimate gives with the one
that sign-off's extraction gives, on the release run's final database at SS.

How it was measured
-------------------

``scripts/clock_arrivals.tcl`` writes the late rising arrival at every
register and SRAM clock pin of the five functional clocks, at one corner,
with the parasitics named: the placement estimate, the global-route
estimate (a fresh global route of the same database), or a SPEF file.
``scripts/compare_arrivals.py`` then gives, per domain, the mean and spread
of each estimate, and the error against the reference: its mean (offset),
standard deviation and range over the sinks. The offset moves a whole
domain and matters only between domains; the range is what the balance of
one domain can trust. The script stops on a malformed line or a missing pin
(seen once, on a two-column file).

Release run, SS, against sign-off's SS extraction (arrivals in ps, register
pins only in this first pass, so the four SRAM clock pins that set mc_clk's
minimum in our skew report are missing here):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Clock
     - Estimate mean / spread
     - Extracted mean / spread
     - Error offset
     - Error sd
     - Error range
   * - placement, clock wires at M5 (the tree stage's)
     - mc_clk
     - 422.0 / 138.7
     - 403.3 / 130.1
     - +18.7
     - 9.6
     - 65.4
   * -
     - phy_tx_clk
     - 273.1 / 68.3
     - 252.8 / 72.4
     - +20.3
     - 1.0
     - 7.9
   * -
     - noc_clk
     - 289.9 / 50.2
     - 256.9 / 59.2
     - +33.0
     - 3.3
     - 17.2
   * - global route, clock layers M4 to M7
     - mc_clk
     - 432.2 / 134.4
     - 403.3 / 130.1
     - +28.9
     - 7.1
     - 29.1
   * -
     - phy_tx_clk
     - 284.4 / 76.0
     - 252.8 / 72.4
     - +31.7
     - 1.9
     - 9.0
   * -
     - noc_clk
     - 329.5 / 52.7
     - 256.9 / 59.2
     - +72.6
     - 1.8
     - 11.9
   * - placement, the platform's clock wire (0.051 ohm/um)
     - mc_clk
     - 454.5 / 176.2
     - 403.3 / 130.1
     - +51.2
     - 11.8
     - 83.3
   * - placement, clock wires at M3
     - mc_clk
     - 434.1 / 155.3
     - 403.3 / 130.1
     - +30.8
     - 8.9
     - 61.7

cfg_clk and phy_rx_clk, short trees, agree within 3 and 6 ps of range with
either estimate. In mc_clk the placement estimate is wrong by 65 ps from
sink to sink: most registers come out 10 to 30 ps early in extraction, and
about 170, behind the transmit framer's frame gate, 30 ps late. That is as
large as the skew being balanced. The global-route estimate narrows the
range to 29 ps, so a balance made on it would carry less than half of the
error, but its domain offsets are larger (noc_clk +72.6 ps).

With the SRAM clock pins counted (``clock_arrivals.tcl`` adds them), the
extracted mc_clk spread is 176.7 ps (298.9 to 475.6 ps over 8,473 pins).
The earliest pin is ``u_tx_fifo.g_sram[0].u_sram.u_macro/wclk``, 104 ps
before the domain's mean: its tap had landed 66.4 ps ahead of the registers
around it at the tree stage, where the taps aim at 40 ps with 20 ps of
tolerance (leads of 26.9 to 66.4 ps in ``cts_macro_leads.txt``). With the
skew bound counting the SRAM pins, a 40 ps lead leaves the registers only
the other half of the 80 ps.

Why: the leaves route on the lower layers
-----------------------------------------

Of the 24.3 mm of clock wire in the release run's 810 tree nets, 13.7 mm is
on M2 and M3 (M2 6.6 mm, M3 7.1, M4 5.0, M5 3.8, M6 1.6, M7 0.2), read from
the final DEF. The router's clock layer range (M4 to M7) held only the nets
between tree buffers; the global route log reports 994 clock nets, and the
guides of a leaf net run on M2 and M3 like a signal's. M3's resistance is
1.9 times M5's. A leaf is estimated at M5 and routed at M2 and M3, so its
error grows with its length.

The leaf with the worst clock slew in the release run
(``clknet_4_1_0_u_tx_framer.head_gated_clock``, 131.4 ps at TT at
``u_tx_framer.slot0_q[19]_reg/CLK``) shows the same: its driver, the tree
builder's level-4 buffer, stands at x = 78.6 um, where the branch divides,
while its ten registers lie at x = 35 to 42 um. The net is 111.9 um of wire
(M2 12.8, M3 54.3, M4 27.9, M5 12.7, M6 4.2) for a 43 um span. Any leaf
whose driver stays at the branch point far from its cluster behaves so, and
the leaf split at 40 um (57fb87a) puts a copy of the driver at each
cluster's centre, which removes the long leaf wire; it does not change
where the router puts the shorter leaves.

Tree-stage trials on cross-corner tracking
------------------------------------------

The worst FF hold endpoint of the release run,
``u_tx_framer.g_queue[3].entry[17]_reg`` to ``frame_data[449]_reg/SI``
(-23.6 ps), has a launch clock through five of the tree builder's delay
buffers in series (cell delay) and a capture clock through long wires: 27
fF on the frame gate's input net and 48.6 fF on a level-1 net of its tree.
Cell delay scales from SS to FF by about 1.5 to 2, wire delay much less, so
branches balanced at SS drift apart at FF. Its launch is 15 ps early at SS
in extraction and 62 ps early at FF. In the placement estimate of the
current tree (df78469 with 57fb87a) the two registers are within 7 ps at SS
and 0.5 ps at FF.

Three variants of the tree stage ran on the release run's stitched
database (3 threads each, estimate at M5); "FF drift" is the range of each
sink's FF arrival less its SS arrival scaled by the domain's mean ratio:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - mc_clk mean / skew at SS (ps)
     - mc_clk skew at FF
     - mc_clk FF drift
     - phy_tx_clk skew at SS
     - noc_clk skew at SS
   * - current (df78469, 57fb87a)
     - 431.7 / 89.9
     - 79.6
     - -13.6 to +20.7
     - 46.0
     - 36.3
   * - A: clock gates and root muxes swapped to SLVT
     - 377.3 / 102.4
     - 95.5
     - -9.9 to +21.0
     - 70.6
     - 36.3
   * - B: A, and the tree builder's buffer distance at 60 um
     - 369.5 / 115.8
     - 100.6
     - -8.5 to +17.6
     - 70.6
     - 43.0
   * - C: A, and a buffer distance of 100 um
     - 383.5 / 135.8
     - 131.9
     - -13.1 to +32.8
     - 70.6
     - 53.7

None was taken. SLVT gates lower mc_clk's insertion by 54 ps but leave the
drift as it was and worsen the skew; a shorter buffer distance narrows the
drift a little and adds skew. The cfg_clk padding of the trials (HB4xp67
SLVT delay cells, 53.3 ps a stage: five stages to 376.9 ps in trial A, in
place of 13 BUFx4 LVT) was taken (1173701).

A balance on the global-route estimate
--------------------------------------

The tree of 1173701 (the current stage with the new cfg_clk padding) read
89.9 ps of mc_clk skew at SS on the placement estimate, and 122.5 ps on a
global route of its repaired database (``cts_repair.odb``), which came
nearer extraction in the comparison above. The same two balancing steps were
then run on the global-route estimate in a scratch session (late branches at
15 ps, clock gates at 10 ps; each estimate an incremental global route):

.. list-table::
   :header-rows: 1

   * - mc_clk at SS, global-route estimate
     - min / mean / max (ps)
     - skew (ps)
   * - before
     - 378.2 / 436.4 / 500.8
     - 122.5
   * - after 2 branch moves and 9 gate buffers
     - 375.1 / 439.9 / 500.8
     - 125.6

It gained nothing. 86% of the sinks lie between 420 and 450 ps; the skew is
set by the SRAM pins at 375 to 392 ps (tapped 45 to 65 ps ahead of the
mean where 40 is aimed at) and by about 400 registers at 460 to 501 ps.
Most late branches came out later when moved one level up (a branch of
``u_rx_checker.beat_gated_clock``: 462.0 to 520.4 ps), because the level
above is loaded more heavily. The tail needs its own buffers rather than a
shorter path, and the taps a tighter tolerance than 20 ps.

Not done: the leaves held to M4 and above; this router offers no layer range
for leaf clock nets.
