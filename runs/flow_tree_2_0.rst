Clock tree of release 2.0: four trials on the placement estimate
================================================================

Release 1.2's tree put mc_clk's mean insertion at 378.4 ps at SS and its
skew at 64.6 / 71.4 / 78.5 ps at SS / TT / FF after the routed clock
step (sign-off's extraction). Release 2.0 aims at 350 ps within 20 and at
72 ps at every corner. We read where the time goes on release 1.2's final
database and then tried the tree stage four times on one stitched
database of the release 2.0 netlist (without spares; floorplan to scan
stitching of ``81995bd``), each trial at 4 threads in a folder of its
own, judged on the stage's own report at SS, TT and FF
(``build/flow/reports/cts_insertion.txt``: mean of early and late
arrival on the placement estimate, SRAM clock pins included).

Where the time goes
-------------------

On release 1.2 (sign-off's SS parasitics) the ungated mc_clk registers
sat behind nine BUFx16f of the tree builder's delay chain, about 145 ps,
which matched them to the clock gates' branches. A register behind the
frame gate, the latest at FF, took this path at SS:

::

   u_mc_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)           29.6
   mc_clk_insertion_0/Y (BUFx6f_ASAP7_75t_SL)            17.8
   clkbuf_0_mc_clock/Y (BUFx16f_ASAP7_75t_L)              42.6
   clkbuf_1_0__f_mc_clock/Y (BUFx12f_ASAP7_75t_SL)        21.7
   clkbuf_leaf_9_mc_clock/Y (BUFx10_ASAP7_75t_SL)         43.2
   ..._u_icg_delay_0/Y, _1/Y (gate balancing)             57.4, 18.9
   u_tx_framer.u_frame_clock_gate.u_icg/GCLK (ICGx2)      15.5
   clkbuf_0_.../Y, clkbuf_1_1__f_.../Y                    17.9, 20.7
   clkbuf_leaf_19_u_tx_framer.frame_gated_clock/Y         99.9  (10 leaves on 44.7 fF)

Relative to mc_clk's mean, the frame gate's 180 registers arrived 23.7 ps
late at SS and 36.3 ps late at FF: the wire to its far leaves does not
scale with the cells. The earliest sinks were the SRAM clock taps, 17.5
ps early at SS and 24.7 ps at FF.

Trials
------

.. list-table:: mc_clk on the placement estimate (ps)
   :header-rows: 1

   * - Tree
     - Mean at SS
     - Skew SS / TT / FF
     - mc_clk to cfg_clk, worst, SS / TT / FF
   * - Release 1.0's repaired tree (release run of ``2272327``)
     - 392.8
     - 92.0 / 83.6 / 82.0
     - 55.4 / 64.5 / 70.3
   * - 1: register chain trimmed to the target
     - 370.8
     - 140.6 / 117.2 / 107.9
     - 81.4 / 62.3 / 65.3
   * - 2: as 1, gates of over 40 registers cloned (149 clones)
     - 367.4
     - 124.9 / 93.6 / 78.8
     - 80.7 / 73.3 / 70.8
   * - 3: as 2, late delay buffers bypassed, chain trimmed no lower than
       the gated registers' mean
     - 364.8
     - 93.8 / 83.8 / 79.7
     - not read
   * - 4: as 3, gates of over 24 registers cloned (339 clones) on
       ICGx2 SLVT, a BUFx12f after each root mux
     - 353.1
     - 84.2 / 71.2 / 68.5
     - 56.2 / 46.6 / 55.9

Trimming the chain alone (trial 1) left the gated registers up to 75 ps
after the ungated ones, because the tree builder's chain had been
matched to them and our gate balancing only delays. With the gates cloned
each clone's tree is one or two levels deep, and the gated mean fell; the
chain is now trimmed only down to it (trial 4: 381.8 ps gated mean on the
stage's late arrival, one of six chain buffers removed). The first buffer
after the root mux used to be a BUFx4 driving the tree's root wire (35 ps
at SS); a BUFx12f there took the mean from 352.6 to 337.5 ps before the
insertion padding, which then added one buffer to reach 352.6. Trial 3
bypassed six delay buffers ahead of late gated branches; trial 4 found
none to bypass.

Trial 4 is the tree stage of ``a6ba4a9``. The working build's run of it on
the stitched database with spares gave the same report to the tenth of a
picosecond.

phy_tx_clk's skew rose from 41.5 to 61.0 ps at SS and phy_rx_clk's from
29.1 to 63.5 ps, both within 80. phy_rx_clk's is one sink, the write clock
of ``u_rx_fifo.g_sram[3]`` at 246.9 ps against a mean of 188.1 ps, already
in trial 1: its tap ended 68.1 ps after its target after three passes,
because every tree net within reach drives a long wire to the tap buffer
at the macro pin. A fifth trial (trial 4 with far taps moved) puts a tap
that is still over 20 ps late beside its net's driver as a BUFx8, so that
it drives the long wire itself, and puts it back where that does not
help:

::

   Macro tap far: u_command_log.g_data_log\[0\].u_data_log.u_macro/clk +26.7 -> +27.3 ps from target, put back
   Macro tap far: u_rx_fifo.g_sram\[3\].u_sram.u_macro/wclk +68.1 -> +54.0 ps from target, moved beside its driver
   Macro tap far: u_tx_fifo.g_sram\[0\].u_sram.u_macro/wclk +48.2 -> +33.3 ps from target, moved beside its driver
   Macro tap far: u_tx_fifo.g_sram\[1\].u_sram.u_macro/wclk +42.5 -> +33.3 ps from target, moved beside its driver

phy_rx_clk's skew fell to 51.3 / 41.4 / 37.8 ps at SS / TT / FF, and every
other figure of trial 4 stayed as it was. The tree stage takes it from
the commit that follows this record.
