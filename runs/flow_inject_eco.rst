Link error injection ECO on release 1.1
=======================================

Release 1.2 adds INJECT_TX and INJECT_RX to CONTROL and their pending bits to
STATUS (Bise-ERU interface specification, Registers, Link error injection).
The released design is frozen, so the change is a patch of the RTL and
testbench in ``eco/`` and a netlist ECO, ``eco/inject.tcl`` (``make
eco-1.2``), on release 1.1's final database (``build/eco/final.odb``), which
make still builds as before. This run built the ECO in a working build from
that database.

The netlist edit
----------------

Synthesis of the patched RTL alone with release 1.0's script
(``make synth-1.2``) keeps every register of release 1.0 under its name and
adds 19. The script builds each new register's logic, and the new logic of
six existing registers and one SRAM pin, from registers of release 1.1,
mostly from their inverted outputs, since SDFHx1 has only QN. Equivalence
with that synthesis was proved by sign-off before routing (``equiv`` 6 of 6
items, 79 s; ``rtl``, ``structure``, ``frozen`` and ``size`` also passed on
the unrouted edit, in a scratch configuration that pointed at it).

.. list-table:: Registers and pins changed
   :header-rows: 1

   * - Registers
     - Clock net (gates above it, traced by the script)
     - Logic
   * - ``u_csr_axi.mc_reset_seen``, ``inject_reset``, ``inject_tx_toggle``, ``inject_rx_toggle``
     - ``clknet_4_9_0_cfg_clock`` (none)
     - mc_clk reset status, cfg_clk reset a cycle late, one toggle per command
   * - ``u_tx_framer.inject_seen``, ``inject_armed``, ``inject_taken``, ``inject_queued``, ``inject_sent``
     - ``clknet_leaf_149_mc_clock_regs`` (none)
     - the transmit injection's states
   * - ``u_tx_framer.inject_position[6:0]``
     - ``clknet_leaf_148_mc_clock_regs`` (none)
     - FIFO address of the injected frame's last beat, with the read-out compare
   * - ``u_tx_framer.crc_inject``
     - ``clknet_leaf_7_u_tx_framer.crc_gated_clock`` (``u_tx_framer.u_crc_clock_gate.u_icg``)
     - marks the frame in the CRC stage, inverts ``wdata_in[32]`` of ``u_tx_fifo.g_sram[3]`` in its last beat
   * - ``u_rx_checker.inject_seen``, ``inject_armed``
     - ``clknet_leaf_141_mc_clock_regs`` (none)
     - the receive injection, inverting ``crc_received[0]``'s data
   * - ``u_csr_axi.address_free``, ``data_free`` (D)
     - as before
     - ANDed with the mc_clk reset and its cfg_clk copy
   * - ``u_csr_axi.axi_rdata[1]``, ``[4]``, ``[5]`` (D)
     - as before
     - ORed with the ID's new bit and the two pending flags on an accepted read

The 87 gates are plain ASAP7 RVT cells named ``inject_*``, and 12 of them
are inverters that give a register's true value where no inverter hung on
its QN net already. The new flops are stitched after a flop on their own
clock net whose scan output fed the next flop on the same net, so no chain
gains a domain change:

::

  u_csr_axi.address_held -> mc_reset_seen -> inject_reset -> inject_tx_toggle -> inject_rx_toggle -> u_csr_axi.axi_rdata[6]
  u_tx_fifo.start_bits[17] -> inject_seen -> inject_armed -> inject_taken -> inject_queued -> inject_sent -> u_tx_fifo.start_bits[19]
  u_tx_framer.crc_beat[190] -> crc_inject -> u_tx_framer.crc_beat[244]
  u_tx_fifo.read_pointer_seen[1] -> inject_position[0..6] -> u_tx_fifo.read_pointer_seen[0]
  u_recovery_sequencer.sync_number[0] -> u_rx_checker.inject_seen -> inject_armed -> u_recovery_sequencer.sync_number[2]

Paths before the edit
---------------------

``make inject-paths-before`` (``eco/report_inject.tcl``, one corner a
session) on release 1.1's database with release 1.1's sign-off parasitics
and the cfg_clk window. Reports in ``runs/inject_eco/before_*.txt``.

.. list-table:: Worst slack at the endpoints that the edit changes, release 1.1 (ps)
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``u_tx_fifo.g_sram[3]`` ``wdata_in[32]``
     - 530.2
     - 100.8
     - 51.8
     - 24.7
   * - ``u_rx_checker.crc_received[0]``
     - 917.4
     - 159.3
     - 98.8
     - 65.3
   * - ``u_csr_axi.address_free``, ``data_free``
     - 759.2, 795.0
     - 126.9, 141.7
     - 81.8, 89.3
     - 58.1, 62.5
   * - ``u_csr_axi.axi_rdata[1]``, ``[4]``, ``[5]``
     - 609.5, 571.3, 596.5
     - 132.5, 98.5, 125.3
     - 84.1, 71.9, 79.5
     - 58.4, 50.9, 56.0
   * - ports ``axi_awready``, ``axi_wready``
     - 695.7, 689.4
     - 245.0, 247.6
     - 194.4, 195.5
     - 165.5, 165.8

Every changed endpoint has over 500 ps of setup at SS, so a gate or two
more on its path costs no setup. The SRAM pin's hold at FF, 24.7 ps, is
from the CRC beat register on the CRC stage's own clock branch; the new
path into it starts at ``crc_inject`` on that same branch.

Runs of the ECO
---------------

Three working-build runs of ``eco/inject.tcl`` on release 1.1's final
database, each judged before the next was written:

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Result
   * - first (``120e18c``)
     - edit, hold repair, one site of room around new cells, new flops at the mean place of their data neighbours
     - 114 cells added (19 flops, 87 gates, 8 delay cells), 188 nets routed in four attempts; its sign-off below failed ``electrical`` and ``clocks``
   * - second
     - slew and load repair of the ECO's own nets, hold read again after it, new flops at the centre of their clock net
     - the changed-net router stopped: four end-of-line markers on M2 between two nets that it was routing itself (``u_tx_framer.inject_position[6]_n`` and a repair buffer's net, at 100.5, 25.2 um), which no further unwiring could free
   * - third (``668776f``)
     - two sites of room around new cells
     - 152 cells added (19 flops, 87 gates, 8 delay cells, 7 branch buffers, 31 repair buffers), 226 nets routed in four attempts (1,347 s with 11 violations left against held wires, then clean, then 37 and 2 nets after the router's check); no slew or load miss and no new flop's clock pin over 27 ps of slew at any corner on the flow's own extraction (below); a trial sign-off (below) missed setup at SS by 9.5 ps on a new path
   * - fourth
     - a gate whose output feeds new flops alone starts at those flops, the other new gates settle in eight sweeps to the mean place of every placed cell that they share a net with, and a delay cell steps down a size where its endpoint's setup on the placement's estimate is under the 40 ps floor
     - 153 cells added (19 flops, 87 gates, 8 delay cells, 11 branch buffers, 28 repair buffers; two new flops sized to SDFHx2 by the repair), 227 nets routed in four attempts; no delay cell needed the step down (setup at their endpoints 327 ps and more on the estimate); the trial sign-off below passed ``slack``, with 338.4 ps of setup at SS on the path that the third run missed

Hold before routing (first run)
-------------------------------

After the edit, with the start's extraction on every net that it kept and
no wire on its new nets, the script read hold at SS, TT and FF on the 50
endpoints that it added or changed (new flops' D and SI, every pin that it
moved to a new net) and put a delay cell ahead of each one under 5 ps,
checking 40 ps of setup first. Four rounds:

.. list-table:: Delay cells (``runs/inject_eco/hold.txt``)
   :header-rows: 1

   * - Round
     - Endpoint
     - Hold before (ps, worst corner)
     - Cell
   * - 1
     - ``u_tx_framer.inject_seen/D``
     - -58.1
     - HB4
   * - 1
     - ``u_rx_checker.inject_seen/D``
     - -44.2
     - HB4
   * - 1
     - ``u_tx_framer.inject_armed/D``
     - -29.1
     - HB4
   * - 1
     - ``u_rx_checker.inject_armed/D``
     - -21.8
     - HB3
   * - 1
     - ``u_csr_axi.mc_reset_seen/D``
     - 3.6
     - HB1
   * - 2
     - ``u_tx_framer.inject_seen/D``, ``u_rx_checker.inject_seen/D``
     - -14.7, -1.1
     - HB2, HB1
   * - 3
     - ``u_tx_framer.inject_seen/D``
     - 4.8
     - HB1

Each miss is a cfg_clk to mc_clk path of one inverter, from a toggle to its
mc_clk copy, which takes the window's 28 ps of hold uncertainty, or the
mc_clk reset's synchronizer into cfg_clk. The SRAM pin needed nothing.

Placement and routing (first run)
---------------------------------

Every cell of release 1.1 was locked while the 114 new cells were
legalized into free sites near the mean place of the cells they connect to
(largest move 14.6 um), each with a site of padding on both sides, and the
filler was placed again. 188 nets lost their wires: the new cells' nets,
the nets whose pins moved, the five clock nets and the scan-enable nets
that gained a flop. The changed-net router (``flow/eco_route.tcl``) took
four attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Result
   * - 1
     - 188
     - 9 violations left after 16 iterations (1,059 s), between new nets and held wires; 3 more nets unwired
   * - 2
     - 191
     - clean route, but ``check_drc`` found 43 markers: held M2 wires of release 1.1 ran over sites where new cells were placed (shorts and corner spacing to the cells' pins)
   * - 3
     - 53 (the named nets and their neighbours)
     - 3 markers left
   * - 4
     - 2
     - clean, checks pass (87 s)

A first trial without the padding had left two end-of-line misses on M2
between two new gates placed side by side that no reroute could move,
which is why the padding is there.

Sign-off of the first run
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``120e18c``,
with release 1.0's and release 1.1's stages taken from the working build
(their stamps unchanged, so make ran none of them) and the ECO's database
from the first run above, made by the same script content. **SIGNOFF FAIL
bise_eru_1_2: 27 passed; failed: clocks, electrical** (``record``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` not applicable). Sign-off
took 100 minutes.

::

  FAIL  electrical   3 of 13 items passed, 285 s
        fail slew/func/SS: 21 pins over; worst inject_rdata_4/A2 0.7005 ns (at most 0.32), inject_rx_armed_next/A2 0.5663 ns (at most 0.32)
        fail capacitance/func/FF: 1 pins over; worst inject_tx_pending/Y 23.14 fF (at most 23.04)
  FAIL  clocks       20 of 22 items passed, 5958 s
        fail slew/func/TT: 93.465 ps (at most 60), u_tx_framer.inject_taken_reg/CLK; 3 of 11001 pins over

Every slew miss is on a net of the ECO that crosses the die from a weak new
cell (the pending flags from the framer and the checker to the CSR block on
the west edge, the toggles back, the mc_clk reset into cfg_clk), and the
clock slew misses are the three new flops on ``clknet_leaf_149``, placed
near their data and far from the leaf. The second run repairs the first
cause and starts each new flop at its clock net's centre.

Everything else passed, among it ``frozen`` (114 cells added, 0 removed,
resized or moved, 218 nets rerouted), ``equiv`` and ``rtl`` on the patched
RTL, ``slack`` (setup +4.8 ps at SS; hold +16.5 / +10.7 / +4.7 ps at SS /
TT / FF in func), ``drc``, ``lvs``, ``routing``, ``gatesim`` (24 items),
``bench``, ``coverage`` (100% lines, 99.7% branches), ``mutants`` (28 of
30, 20 of 20), ``crossings``, ``power`` (102.9 mW) and ``ir`` (2.43%). The
run wrote release 1.2's figures to ``runs/signoff.csv``: cell area 9,462.2
um2 (release 1.1 9,447.0), 65,318 cells, wire 669,843 um, setup slack
4.842 ps and hold slack 4.704 ps. VIEWS PASS and OWN CHECKS PASS followed:
16 chains of 686 to 693 flops (1.02% apart) with the shift simulation
through every chain, the four-state reset simulation, mc_clk skew 78.5 ps
at FF with the new sinks (release 1.1 78.7) and mc_clk to cfg_clk 77.0 ps,
SLVT 1.77%, hold at TT met. The ECO's endpoint report after the edit on
sign-off's parasitics gave a worst hold of 60.2 ps at SS over its 28
endpoints.

Trial sign-off of the third and fourth runs
-------------------------------------------

``signoff run`` on a scratch configuration, the release 1.2 configuration
with ``files.odb`` and ``files.gds`` pointed at the run's database and the
function checks (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) left out, at four jobs. Neither is a sign-off of record; each
tells whether the release run can pass.

Third run: ``electrical`` passed (13 of 13: no slew or load miss), as did
``frozen``, ``equiv``, ``lvs``, ``crossings``, ``routing``, ``power``,
``ir``, ``macros``, ``rtl``, ``gatesim`` (24 items) and ``drc`` (3 of 3).
``slack`` failed one item:

::

  fail setup/func/SS: -0.009508 ns (at least 0), u_recovery_sequencer.link_state[2]_reg/QN
       to u_tx_framer.inject_armed_reg/D; 1 of 23436 endpoints miss

The path runs through the armed flag's take logic, two wire buffers, the
reset gate ``inject_tx_armed_d`` (25.8 fF of load) and the HB4 delay cell
that the hold repair put ahead of the flop (0.265 ns at SS with a 0.16 ns
input slew). The reset gate and its neighbours (the gates ahead of
``inject_taken``, ``inject_queued``, ``inject_sent`` and the checker's
``inject_armed``) stood at 149, 103 um, beside the reset buffer that they
read, which was their only neighbour of the start when they were placed;
their flops stood at 86, 23 um (the framer) and 138, 55 um (the checker),
so the path went out to the reset buffer and back. The hold repair had read
688.9 ps of setup at that endpoint, with no wire on the new nets, so it
took the HB4 as safe. The flow's own check of the third run above read
setup at TT and FF only, so it did not see the miss either. The sign-off's
``clocks``, ``constrained``, ``exceptions`` and ``sdc`` were stopped
unfinished to free memory for the release run's router.

Fourth run: ``placement``, ``size``, ``structure``, ``frozen`` (153 cells
added, none removed, resized or moved, 251 nets rerouted), ``lvs``,
``equiv``, ``parasitics``, ``electrical`` (13 of 13), ``slack`` (36 of 36),
``corners``, ``routing``, ``drc`` (3 of 3) and ``clocks`` (22 of 22: clock
slew 43.99 ps at TT at release 1.1's worst pin, every port register within
its bound) passed, 13 checks in 108 minutes; its figures: cell area
9,465.8 um2, wire 668,670 um, setup slack 5.089 ps, hold slack 4.712 ps,
each within 0.3% of the first run's recorded figure. Worst slack on
sign-off's extraction:

.. list-table:: Fourth run, trial sign-off (ps)
   :header-rows: 1

   * - Figure
     - Value
     - Endpoint
   * - Setup, func, SS
     - +5.1
     - ``u_command_log.tag_age[1016]`` (release 1.1's path; +6.1 there)
   * - Setup at a new flop, func, SS
     - +292.7
     - ``u_rx_checker.inject_armed``
   * - Setup at ``u_tx_framer.inject_armed``, SS
     - +338.4
     - (third run: -9.5)
   * - Hold, func, SS / TT / FF
     - +16.7 / +10.9 / +4.7
     - release 1.1's paths

A second trial on the fourth run ran ``crossings``, ``grid``, ``power``,
``ir``, ``macros``, ``rtl`` and ``gatesim`` (24 items), which passed
(``sdc``, ``constrained`` and ``exceptions`` below, under Not checked
here). Our own checks, run one target at a time on the fourth run's
database with the trial's parasitics, in a worktree: scan rules (16 chains,
686 to 693 flops, 1.02% apart, 10,997 scan flops), the scan-enable
structure, the scan shift simulation through every chain and the
four-state reset simulation passed; mc_clk skew 64.6 ps at SS and 78.5 ps
at FF, mc_clk to cfg_clk 46.4 ps at SS and 77.4 ps at FF (limit 80), mean
insertion 378.4 ps (cfg_clk 376.3) at SS; hold cells 4.47% of cell area
(4,150), SLVT 1.77% by count; hold at TT +10.9 ps in both modes; with
the window, cfg_clk to mc_clk hold +8.9 ps at FF and setup +8.2 ps at SS,
mc_clk to cfg_clk hold +27.7 ps at worst (TT) (release 1.1: +8.4, +8.7,
+28.0). The
utilization line failed at first only because the worktree had no
floorplan database; with release 1.0's linked in, it passed (51.7% at the
floorplan).

Paths after
-----------

The third run's final database was timed in one session a corner on the
flow's own extraction of it (``final.spef``, ``flow/final.tcl``), with
the func SDC and the window, by a short script that lists slew and load
violators and the slew at every new flop's clock pin. The same script on
the first run's database listed exactly sign-off's misses (inject_rdata_4/A2
at 700.51 ps at SS, ``u_tx_framer.inject_taken_reg/CLK`` at 93.5 ps at
TT), so it reads as sign-off does here.

.. list-table:: First run (signed off above) and third run, own extraction
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Slew or load violators at SS / TT / FF
     - 21 / 8 / 2 pins, 1 load
     - none
   * - Worst clock slew at a new flop, TT
     - 93.5 ps (``inject_taken``)
     - 26.5 ps (``inject_taken``)
   * - Worst hold, func, TT / FF
     - 10.7 / 4.7 ps
     - 11.0 / 4.7 ps
   * - Worst setup, func, TT / FF
     - 236.1 / 285.1 ps
     - 236.1 / 285.1 ps

The worst hold at FF, 4.7 ps, is release 1.1's own path and not one of the
ECO's.

The fourth run's layout, drawn by ``flow/image.py`` from its final DEF, is
``runs/flow_inject_eco.png``. Its 153 new cells are too few to see at that
scale.

Not checked here
----------------

Release 1.2's release run (``runs/flow_release_1_2.rst``) made the fourth
run's database again, byte for byte, from an empty ``build/``, and its
whole sign-off passed, the SDC audits and the function checks included.
What follows was left out of the working-build runs themselves.

* The fourth run's ``sdc``, ``constrained`` and ``exceptions`` (the SDC
  audits, the longest items) had not ended when this record was written; the function checks (``bench``, ``coverage``,
  ``mutants``) were not part of either trial, since the ECO does not touch
  their inputs (``make ci-function`` on the same patches passed).
* Neither the third nor the fourth run has been through a whole sign-off;
  their figures above are the flow's extraction and the trial sign-offs'
  items named there. The release run of release 1.2 is the next run.
* ``runs/signoff.csv``'s release 1.2 rows come from the first run's
  database. The fourth run adds 39 cells more, which should move no
  recorded figure by 2% (setup 4.842 ps there, 5.089 in the fourth run's
  trial), but the whole comparison is the release run's ``record``.
* The ECO's endpoint report after the edit on sign-off's parasitics
  (``make inject-paths``) exists for the first run at SS only
  (``runs/inject_eco/after_first_SS.txt``: every endpoint has at least
  112.6 ps of setup and 60.2 ps of hold); its TT and FF sessions were still
  running when this record was written. The release run's report on the
  fourth run's database at all three corners is
  ``runs/inject_eco/after_SS.txt``, ``after_TT.txt`` and ``after_FF.txt``.
* The re-arm of a TX injection after a drain that ran into its limit has
  no test (the testbench's PHY never stops reading).
