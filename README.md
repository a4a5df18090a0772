# Bise-ERU

Bise-ERU is the link error recovery unit of one transactional-DIMM channel. It
frames commands and write data towards the DIMM with a CRC-32, logs every
command by tag in SRAM until the DIMM completes it, checks every frame coming
back, and on any error quiesces the scheduler, retrains the link,
resynchronizes credits and replays the log in issue order. It is one flat
ASAP7 block, `bise_eru`, at 800 MHz, with 15 SRAM macros, five functional
clocks and a scan shift mode.

![Routed layout](runs/flow_inject_eco.png)

The picture is release 1.2's routed layout (macros grey, flops blue,
buffers orange, other cells and filler green, pins red), drawn by
`flow/image.py` from the final DEF of the injection ECO's fourth
working-build run, whose database the release run made again byte for
byte (`runs/flow_inject_eco.rst`, `runs/flow_release_1_2.rst`). Release
1.2 differs from release 1.1 by 153 cells, and release 1.1 from release
1.0 by eight, too few to see at this scale.

**Status: release 1.2 is signed off and is the released design. Release
2.0, the layout of the RTL frozen at `9a0db84`, passed sign-off, its views'
check and our own checks in its record run, but its release run from an
empty `build/` has not been made, so it is not released.** Releases, each
with the commit of its release run:

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | `2272327` | the frozen RTL to GDS | `runs/flow_release_1_0.rst` |
| 1.1 | `07b3991` | release 1.0 with the cfg_clk window ECO (8 delay cells) | `runs/flow_release_1_1.rst` |
| 1.2 | `95e7cad` | release 1.1 with link error injection, a functional ECO (153 cells) | `runs/flow_release_1_2.rst` |
| 2.0 | not released | release 1.2's function with five receive and replay mends, built again from RTL, with spare cells, clock nets on a spacing rule and a tree balanced at SS, TT and FF | record run of `0c1b6c2` (`runs/flow_build_2_0_clean.rst`); no release run yet |

Release 2.0 is a base for tape-out. Its RTL is release 1.2's with five
mends of the receive checker, the command log, the recovery sequencer and
the match window (RTL freeze below), and HEAD builds release 2.0 alone; the earlier releases are
rebuilt from their own commits (Use). It keeps release 1.2's ports, pin
shapes, pin order and outline, which the views' check compares with a
table written from release 1.2's LEF (`tests/cases/release_1_2_pins.tsv`),
and adds:

* spare clusters over the standard-cell area (`flow/spares.tcl`, 200 um2,
  2.0% of standard-cell area in the record run, every site within 14.4 um
  of one), and hold clusters in the SRAM channels and beside the cfg_clk
  to mc_clk capture registers (`runs/flow_spares.rst`, integration notes, Metal-only changes);
* double spacing on M4 to M7 for every clock net above the leaves and the
  scan_clk branches, kept by the changed-net router, whose check fails on
  a new wire inside it (`runs/flow_clock_rule.rst`), and a report of each
  clock net's coupling after every routed ECO step (`make report-coupling`;
  release 1.2's figures in `runs/coupling/`);
* a tree with the wide clock gates cloned per group of at most 24
  registers, and a routed clock step that weighs SS, TT and FF
  (`runs/flow_clock_rounds.rst`), aiming at 72 ps of mc_clk skew at every
  corner and a mean insertion of 350 ps within 20 at SS;
* 8 ps more hold repair at the SRAM inputs (`flow/sram_hold.sdc`, read by
  the flow's repair alone), aiming at +10 ps at TT and FF, and the cfg_clk
  window in `constraints/func.sdc`.

Release 2.0's record run, `make signoff SIGNOFF_ARGS=--record` on a build
of `0c1b6c2` made from an empty `build/` in a clean clone with an empty
`HOME` (`runs/flow_build_2_0_clean.rst`; layout picture
`runs/flow_build_2_0_clean.png`, spare cells in magenta), gave **SIGNOFF
PASS bise_eru_2_0: 28 passed**, then VIEWS PASS and OWN CHECKS PASS, and
wrote release 2.0's figures to `runs/signoff.csv`. Its main figures: setup
+5.8 ps at SS; hold +20.5 / +10.2 / +5.2 ps at SS / TT / FF in func and
+16.2 / +18.1 / +5.2 in shift; worst slew 0.3044 ns against 0.32; clock
slew 47.3 ps at TT against 60; mc_clk skew 59.9 / 58.8 / 59.5 ps at SS /
TT / FF and a mean insertion of 344.6 ps at SS, mc_clk to cfg_clk 53.1 /
42.4 / 36.3 ps (our report); hold at the SRAM inputs +39.5 ps at TT and
+16.1 at FF; the views' clock-to-output at 4 fF within 0.43 ps of the
block at every port; 69,676 standard cells (10,166.2 um2) and 1,616 spare
cells (200.0 um2); hold cells 3.22% of standard-cell area; SLVT 3.62% by
count; 734,463 um of wire with 0 router and 0 drc violations; 106.7 mW;
IR drop 2.44%; mutants 93.3% (28 of 30) and 100% of 20 in control. The
release run has not been made, so the targets table below stays release
1.2's, and `runs/hold/` and `runs/ports/` hold release 1.2's reports (the
record run's are in `runs/flow_build_2_0_clean/`). The last layout that
passed a release run is release 1.2 (`95e7cad`), which lacks the mends of
`053a214` and `9a0db84`.

The testbench's check that the AXI write readies stay low while the mc_clk
logic is in reset also runs through power-on, the one place in each run
where `rst_cfg_n` is released while `rst_mc_n` is still low
(`runs/bench_write_hold_power_on.rst`). Release 2.0's record run used the
testbench before that check was widened; `make ci-function` with it gives
the same bench, coverage and mutant figures (bench 20 of 20 items, 100% of
lines, 99.7% of branches, mutants 28 of 30 and 100% in control), and
sign-off's `gatesim` passes every run with it on the synthesized netlist;
its final-netlist item has not been run with the widened check.

Release 1.2 added link error injection (CONTROL.INJECT_TX and INJECT_RX,
STATUS[5:4], ID 0xB15E0102; interface specification, Link error
injection) as a functional ECO on release 1.1's final database. At its
commit `rtl/` and `tb/` stayed at release 1.0, the RTL and testbench
changes were patches that make applied to a copy, and a netlist ECO built
the change into release 1.1's database (`runs/flow_inject_eco.rst`).

Release 1.2's release run, `make signoff SIGNOFF_ARGS=--release` from a
clean clone of `95e7cad` with an **empty `build/`**, made every stage of
release 1.0, both ECOs, sign-off, views and own checks itself, and gave
**SIGNOFF PASS bise_eru_1_2: 30 passed**, with `frozen` passing against
release 1.1's final database (153 cells added, 251 nets rerouted, nothing
moved, resized or removed), `equiv` and `rtl` on the patched RTL and
`record` within bounds of release 1.2's record; then VIEWS PASS and OWN
CHECKS PASS (`runs/flow_release_1_2.rst`). The run was made in two parts:
its stages through the setup step of release 1.0's ECO were made on
`70f5edc`, whose inputs to them are the same, and make then went on at
`95e7cad` from where it had stopped. Its final database is byte for byte
the working build's at every stage compared. The record run of release
1.2 (`120e18c`, the ECO's first run) had failed `electrical` and `clocks`
on the ECO's own nets; the ECO script of `668776f` and `5f4b64f` answers
both.

Main figures of release 1.2 (release run, sign-off, with the cfg_clk
window in the SDC): setup +5.1 ps at SS; hold +16.7 / +10.9 / +4.7 ps at
SS / TT / FF in both modes; shift-mode output hold +8.5 ps at SS
(`scan_out[15]`, 21.5 in release 1.1; Open items); worst slew 0.3099 ns
against 0.32; clock slew 43.99 ps at TT against 60; mc_clk skew
64.6 / 71.4 / 78.5 ps at SS / TT / FF (our report, with the new sinks);
102.9 mW; IR drop 2.43%. The targets table below and these figures are
from that release run of `95e7cad` unless a row says otherwise.

**Integration requirements.** The chip must bring `cfg_clk` to its pin
within 20 ps of `mc_clk` at its pin, either way, at every corner, must
read the shift-mode SDC views on sequential Liberty with the clock gates'
conditional arc removed, and must time hold against our outputs from the
budgets or from the netlist and SPEF views, not from the Liberty views
(`doc/integration.rst`).

**RTL freeze.** The RTL is frozen at `9a0db84`, which mends two faults of
the held write completions: a held write timed out ahead of the lost write
it waited for where the tag numbers wrapped between them, and a write
retired out of order left a gap that held an in-order completion. Both
ended with a write that the DIMM had executed and answered being retired
with an error (`runs/rtl_held_completions.rst`). The freeze before it, at
`053a214`, mended three faults of release 1.2's function: a CONTROL.RETRAIN write carried out in REPLAY or
RESYNC dropped the frame committed in that cycle, a replay could write an
older write over newer commands of its line, and the match window let a
live read pass a replayed write that was still in flight but had lost its
entry (`runs/rtl_receive_replay_faults.rst`). Each of the five has a test in the
testbench that fails on the RTL before its mend. The freeze before those,
at `1af2d78`, applied release 1.2's link error injection patch to `rtl/`
and `tb/`, and the one before that, at `62c22b4`, took two duplicate
registers out of `command_log` (`runs/flow_signoff_first.rst`,
`runs/flow_second_route.rst`).

## Targets

| Target | Specification | Measured | From |
|---|---|---|---|
| Transmit rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Receive rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Full-log replay | within 1,300 PHY cycles of retrain | 1,174 at T = 96, 1,277 at T = 200 | bench `workload`, `long_trip` |
| Setup at SS, 5% OCV | no negative slack | +5.1 ps (sign-off), release 1.2 with the cfg_clk window, on release 1.1's path (+6.1 there); +292.7 ps at the worst new flop (release run of `3e5cb4e`: -12.2 ps, 7 endpoints) | `runs/flow_release_1_2.rst` |
| Hold at SS, TT, FF, func | no negative slack | +16.7 / +10.9 / +4.7 ps at SS / TT / FF (sign-off), release 1.2 with the cfg_clk window (release 1.1: +17.2 / +11.2 / +4.7; release run of `3e5cb4e`: met, -9.2, -23.6) | `runs/flow_release_1_2.rst` |
| Hold at SS, TT, FF, shift | no negative slack | +16.7 / +10.9 / +4.7 ps (registers and macros), output hold +8.5 / +17.4 / +22.3 ps at SS / TT / FF at `scan_out[15]` (sign-off), release 1.2 (release 1.1: output hold +21.5 / +28.9 / +32.6; Open items; release run of `3e5cb4e`: -27.8, -20.1, -23.6) | `runs/flow_release_1_2.rst` |
| Hold buffers and delay cells | at most 10% of cell area | 4.47% (4,150 cells, 423.1 um2; 9 more than release 1.1, which had the window ECO's 8), release 1.2 | `runs/flow_release_1_2.rst` |
| SLVT cells | at most 25% | 1.77% by count (1,156), 2.58% by area, release 1.2 | `runs/flow_release_1_2.rst` |
| Skew per domain | at most 80 ps | mc_clk 64.6 / 71.4 / 78.5 ps at SS / TT / FF with the injection's new sinks; phy_tx_clk 40.2, phy_rx_clk 27.2, noc_clk 38.4, cfg_clk 6.6 ps at SS; sign-off's extraction, SRAM pins included, release 1.2 (release 1.1: mc_clk 64.4 / 71.3 / 78.7; routed tree without the clock step: mc_clk 111.2; release run of `3e5cb4e` 164.5) | `runs/flow_release_1_2.rst` |
| cfg_clk window at the pins | cfg_clk within 20 ps of mc_clk either way (release 1.1 hand-off) | met: with the window in the SDC, cfg_clk to mc_clk hold +8.9 ps at FF and setup +8.2 ps at SS, mc_clk to cfg_clk hold +27.7 ps at worst (TT), sign-off's extraction, release 1.2 (release 1.1: +8.4, +8.7, +28.0; release 1.0: -14.9 ps hold at FF with the window) | `runs/flow_release_1_2.rst` |
| Skew mc_clk to cfg_clk | at most 80 ps | 46.4 / 67.1 / 77.4 ps at SS / TT / FF, sign-off's extraction, release 1.2 with the cfg_clk window (release 1.1: 46.8 / 67.3 / 77.5; release run of `3e5cb4e`: 108.9 at SS) | `runs/flow_release_1_2.rst` |
| mc_clk insertion delay | 350 ps at SS | 378.4 ps mean (cfg_clk 376.3), 350 +/- 40 met, sign-off's extraction, release 1.2 | `runs/flow_release_1_2.rst` |
| Outline | 1.5:1, long side south, 52% start | 226.8 x 151.2 um core, 52% | `runs/flow_window_depth.rst` |
| Size | about 50,000 cells in the statement of work; corrected in the specification (Sizes) to the frozen RTL's 58,078 synthesized and 64,802 routed, for its 10,978 flops (about 8,100 planned), an inverter on each QN-only flop and 224 cells a window entry | 58,078 synthesized (release 1.2's patched RTL alone: 57,893); 65,357 routed, 9,465.8 um2, 10,997 registers (release 1.2; release 1.1 65,204 and 9,447.0 um2; 64,802 routed without the ECOs in the release run of `3e5cb4e`) | `runs/flow_release_1_2.rst` |
| Routing layers | signals on M1 to M7 | M2 to M7, 0 router violations, 0 antenna violations, 668,670 um; sign-off routing, lvs and drc pass, release 1.2 | `runs/flow_release_1_2.rst` |
| Static IR drop | 3% per rail | 2.43% VDD (17.0 mV), 1.76% VSS, sign-off, release 1.2 | `runs/flow_release_1_2.rst` |
| Scan | 16 chains within 10%, lock-up latches | 686 to 693 flops, 1.02% apart, 10,997 scan flops with the injection's 19, 4 latches; shift simulation through every chain, release 1.2 | `runs/flow_release_1_2.rst` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20), sign-off, release 1.2 on the patched RTL; survivors 6 and 23 | `runs/flow_release_1_2.rst` |
| Clock slew at registers | at most 60 ps at TT (sign-off) | 43.99 ps at worst (`u_pass_through.stage_west[502]_reg`), 0 of 11,001 pins over, sign-off `clocks`, release 1.2; release run of `3e5cb4e` 131.4 ps at 27 pins | `runs/flow_release_1_2.rst` |
| Power | none stated | 102.9 mW, sign-off workload at TT, release 1.2 | `runs/flow_release_1_2.rst` |
| Coverage | 90% of lines and branches | 100% lines (799), 99.7% branches (344 of 345), sign-off, release 1.2 on the patched RTL and testbench | `runs/flow_release_1_2.rst` |

`MATCH_WINDOW_DEPTH` is 16, the smallest accepted depth, because even that is
above the statement of work's cell estimate; the specification's Sizes section
gives the corrected size and its causes.

## Open items

Release 2.0, from the work so far:

* The views' clock-to-output under load: at 4 fF every `pass_out` port's
  view lies within 0.43 ps of the block at every corner in the record run
  (bound 8.0 ps), since global placement puts every output buffer beside
  its pin (`c4d2c32`).
* The scan enable slew miss of the first final database of the mended
  RTL (75 SE pins up to 0.554 ns and `scan_out_port_buffer_3` at 0.341 ns)
  is closed on the second: each clock gate takes its scan enable from the
  nearest register it gates, and the routed ECO ends with a slew step on
  the hold step's wires; sign-off's `electrical` passes 13 of 13.

* The first detailed routing of release 2.0 ran about twice as slowly
  as release 1.0's, with twice the router violations on M4 to M6 after
  its first iteration, though it reached 3,119 after its second (release
  1.0: 2,995); it was stopped in its third when the tree stage changed
  (`runs/flow_route_2_0_first.rst`). The tree carries 1,044 nets on the
  clock rule against 280 on release 1.2's, because each gate clone's
  nets above its leaves take the rule too; 712 of them span 5 um or less.
* The first complete routing of release 2.0 took 3 h 12 min at 12
  threads to 0 violations (iteration 0: 53 min, 24,408 violations;
  iteration 1: 74.5 min, 3,090), and left the scan_clk branches into the
  root muxes on M2 and M3 (481 um), where the clock rule, which holds on
  M4 to M7, keeps nothing away (`make report-rule-layers`). The routing
  stage now routes the rule's signal nets as clock nets (a trial global
  route put the branches on M4 and M5 with no overflow;
  `runs/flow_route_2_0_second.rst`). The routing of the mended RTL put
  them on the rule's layers, left 1,014 um of the rule's wire on M2 and
  M3 with one net over 10 um there, and took 1 h 17 min at the same
  thread count (`runs/flow_build_2_0_mended.rst`).
* The changed-net router stopped on the spare clusters' dont_touch tie
  nets in the first routed clock step (ODB-0372) and now clears
  dont_touch in its scratch; its clock-rule counterexample passes on
  release 2.0's routing, beside `clknet_3_2_0_noc_clock`, because the
  mc_clk branch had no wire on a rule layer there.
* Release 2.0 has a record run but no release run. The release run,
  `make signoff SIGNOFF_ARGS=--release` from a clean clone with an empty
  `build/`, takes about three hours to the GDS and one and a half for
  sign-off, views and own checks on this machine
  (`runs/flow_build_2_0_clean.rst`), and is still to come.
* The changed-net router's check counts a `check_drc` marker on a routed
  net only if it comes back in a box centred on it under the global
  route's cell grid moved by 0.285 um and by 0.1 um, because a bare
  `check_drc` gives false markers that follow that grid, not the box it is
  given (`runs/flow_build_2_0_clean.rst`). The hold step's window held
  391 markers on nets that the step did not route, which the check lists
  and does not judge; they were not looked at one by one, and sign-off's
  `drc` and `routing` pass on the whole final database.
* The `replay_errors` run takes 48 us of its 60 us watchdog since the two
  held-write cases joined it. The testbench's register port is not safe for
  two processes at once, and the pollers that share it were left as they
  are; the new case polls FAILED_WRITE from its own process.
* The link FIFOs' 8 um channels leave 4 um of rows between the halos, all
  in front of pins, and `tag_log[0]` has its pins on open rows, so none of
  them has a hold cluster of its own; their inputs are 8.5 um (FIFOs) and
  13.1 um (`tag_log[0]`) from a general cluster, which holds one HB1xp67
  (`runs/flow_spares.rst`).
* On the placement estimate the release 2.0 tree gives phy_tx_clk 61.0
  ps and phy_rx_clk 51.3 ps of skew at SS, where release 1.0's estimate
  gave 41.5 and 29.1 ps. phy_rx_clk's is one sink, the write clock of
  `u_rx_fifo.g_sram[3]`, whose tap every tree net within reach feeds
  through a long wire: moving the tap buffer beside its net's driver took
  it from 68.1 to 54.0 ps after its target, and its write inputs need that
  much more hold delay (`runs/flow_tree_2_0.rst`). The mended RTL's tree
  gives 42.8 and 24.9 ps on the same estimate. Both domains are within
  80 ps, and the routed clock step balances mc_clk and cfg_clk alone.
* On release 1.2's routed database the three-corner clock step gains
  about 1 ps a round once the mean is in its window, because the late
  tail at FF holds many sinks at one latency (`runs/flow_clock_rounds.rst`);
  release 2.0 counts on the tree for most of its skew.
* The spare flops are FIRM but not dont_touch, because the `scan_en`
  buffer tree must move their SE pins.

`signoff/pending` is empty: release 1.2 has no miss in sign-off, views or
our own checks, and release 2.0's record run has none either. What stands for release 1.2, as
margins and weaknesses:

* The ECO's changed-net router put a repair buffer's reset net
  (`net16960`, ahead of `inject_rx_armed_d`) on the M5 track beside the
  scan_clk branch that feeds the mc_clk root mux (`net12743`) for 62 um.
  Its 6.7 fF of coupling takes that clock net from 12.3 to 16.6 fF, so in
  the shift mode every mc_clk register clocks 14.3 ps later at SS (func is
  untouched: that branch carries scan_clk alone). The shift SDC's chain
  budgets take the mean arrival of the port registers, which rises by 10.8
  ps, so the output hold at `scan_out[15]` (a phy_rx_clk register) falls
  from 21.5 to 8.5 ps at SS (17.4 at TT, 22.3 at FF). It passes, but the
  ECO's router does not keep new wires off clock nets' neighbouring tracks
  (read in a short OpenSTA session on both databases with sign-off's
  parasitics; `runs/flow_release_1_2.rst`).
* mc_clk's skew at FF is 78.5 ps and mc_clk to cfg_clk 77.4 ps against
  80 with the injection's new sinks, and the window leaves 8.9 ps of
  cfg_clk to mc_clk hold at FF and 8.2 ps of setup at SS (release 1.1:
  78.7, 77.5, 8.4, 8.7).
* `runs/signoff.csv`'s release 1.2 figures come from the record run of
  the ECO's first run (`120e18c`), 39 cells fewer; the release run's
  `record` found every figure within its bound (cell area +0.04%, wire
  -0.18%, setup slack 4.842 to 5.089 ps), and a release run cannot write
  the record, so they stay.
* `phy_tx_clk` must run whenever `rst_phy_tx_n` is released (interface
  specification, PHY handshakes). `tx_*` has no ready, so only a stopped
  clock can run a recovery's drain into its limit, and when the clock runs
  again the PHY side starts a frame from its old word count before the
  flush reaches it. That frame is cut on `tx_*` with no reset, and an
  injected frame among its words is sent and also armed again, which gives
  two NAKs for one write. The testbench never stops `phy_tx_clk`, so the
  drain limit is not exercised.
* ``rst_phy_tx_n`` in the five or so cycles between the fetch of an
  injected frame's last beat and the read pointer's arrival in mc_clk arms
  the injection again although the frame went out (specification, Link
  error injection). A frame cut on ``tx_*`` by the reset draws a NAK of its
  own, so the bench counts bad-CRC frames, not NAKs, there.
* A CONTROL write taken before the first cfg_clk edge that sees an mc_clk
  reset, or held then behind an unaccepted write response, is carried out
  and its injection cleared by the reset.
* An RX injection taken by a frame whose check a receive FIFO clear then
  drops (``rst_phy_rx_n`` in that cycle) is used without a CRC error.
* The testbench's ``no_early_timeout`` check in the ``persistent`` run
  passes only while the prescaler's phase at its start stays where it is;
  with failing-write bursts put before it, a read timed out at 205 cycles,
  which the specification allows (3 to 4 periods).
* The Murphi models were not changed or run again for the injection; the
  corrupted frame that they already model stands for it (protocol models,
  What the models leave out).
* The ECO places new cells in free sites that release 1.1's M2 wires may
  cross; the changed-net router then takes those wires too (43 markers in
  the first run), which makes its routing slow (four attempts, about 40
  minutes).

Release 1.1 and 1.0: `signoff/pending` has no row of theirs. What stands, as
margins and work left rather than misses:

* mc_clk's skew at FF: 78.7 ps against 80 on sign-off's extraction (64.4 at
  SS, 71.3 at TT), and mc_clk to cfg_clk 77.5 ps at FF
  (`runs/flow_release_1_0.rst`). Both pass with little margin. The clock
  step weighs SS alone; the frame gate's far leaves, behind long wires, are
  relatively later at FF. A trial that weighs SS and FF together walks
  the timing paths of every sink that a tried change moves; its second
  round had not ended after 7 minutes, where the SS step takes about 27 s
  a round, and it was stopped.
* The cfg_clk window of release 1.1 leaves 8.4 ps of cfg_clk to mc_clk
  hold at FF and 8.7 ps of cfg_clk to mc_clk setup at SS, with the 20 ps
  window already taken (`runs/flow_window_eco.rst`).
* `split_long_leaves` groups registers by count, not position, and leaves
  the tree builder's dummy loads at the old driver position; the clock step
  now moves the dummy loads on the routed tree. A grouping by position (a
  trial at the tree stage on the stitched database of the release run of
  `3e5cb4e`) left 2
  leaf nets over 40 um instead of 29, but raised the estimate's mc_clk skew
  from 89.9 to 104.1 ps, so it was not taken.

Weaknesses found and not yet answered:

* The order test behind the held responses (specification, Receive
  checks) rests on the DIMM executing every command that arrives and
  completing writes in arrival order. A DIMM that drops a write without
  executing it is outside that model: a read of its line answered before
  the replay returns the line's old data.
* A read beside a write that goes to replay is held even when it was
  issued before the write. A write whose good completion is held behind a
  lost one times out on its own only when a recovery cuts a replay between
  the two sends. That costs one more recovery, and a second such cut before
  the older write settles would retire the held write with an error although
  the DIMM executed it (specification, Timeouts). With TIMEOUT = 0 held
  completions wait for another cause.
* The message model does not yet have the rule that a second timeout also
  starts recovery, and models the match window at a depth of one entry
  (protocol models). Its larger check takes 218 to 243 s of
  the 300 s that `model/check.sh` allows, most of it in the one-threaded
  liveness pass.
* The `errors` run's check that every offset of the CONTROL.RETRAIN write
  was reached twice failed at offset 17 in RESYNC in a scratch build at
  `MATCH_WINDOW_DEPTH` 48 (seed 2); the bench and sign-off build depth 16,
  where it passes, and the cause was not looked into.
* The RETRAIN mend adds two cells after the cfg_clk register
  `u_csr_axi.retrain_pulse_reg`, which starts the tightest cfg_clk to
  mc_clk setup paths (8.7 ps at SS in release 1.0 before the window ECO);
  in release 2.0's record run cfg_clk to mc_clk setup is +26.3 ps at SS
  with the window (`runs/flow_build_2_0_clean/ports_func_SS.txt`).

* The routed ECO's repair commands have no parasitic estimate for the nets
  they change (OpenROAD's EST-0027 in the setup and hold steps), so a new
  or changed net is timed without wire until the step's routing and
  extraction. After the hold buffers, `repair_design` at its 10% margin
  reported 3 nets as repaired with no change made; on the routed result
  they were under the limit (worst slew 0.3095 ns against 0.32,
  `runs/flow_slew_repair.rst`), but the repair did not show it. A net
  changed in the shift or setup step is routed only in the hold step, so
  the slew repairs before it judge it without wire: `scan_out[3]` reached
  0.341 ns at SS that way on the first final database of the mended RTL.
  The ECO's last step (`eco_slew`) now repairs slew on the hold step's
  extracted wires (`runs/flow_build_2_0_mended.rst`). Setup suffers the
  same way: the setup step's repair buffer on a net of 64 loads cost
  42.6 ps once routed, so a step after the hold step (`eco_setup_wired`)
  repairs setup again on the wires; its own few changes are still judged
  without wires until it routes them (`runs/flow_build_2_0_held.rst`).
* The changed-net router's check (`flow/eco_route.py`) lists and does not
  judge a marker of the router's own checker that names one routed net
  alone with no other net's shape within 0.05 um (two end-of-line markers
  between the router's patches on one track came back unchanged after every
  reroute in the hold step). The reason is that the same kinds of marker
  stand on nets that no step touched, whose routing sign-off's routing
  check passed; sign-off's routing check passed on the database with those
  two as well (`runs/flow_clock_eco.rst`), but the check itself no longer
  stops on that kind.

* The SDC views' check reads each view and the block in OpenSTA alike, so
  a reading particular to OpenSTA (of `-reference_pin`, say) would go
  unseen; no other timer was tried. The shift views read right only on
  sequential Liberty with the clock gates' conditional arc removed, which
  chip integration must do too (integration notes, Hand-off views). The
  failing case of the check drops budget lines by pattern, so it rests on
  `write_sdc` writing one `set_output_delay` a line.
* The window ECO sizes each delay cell from the hold that it needs at its
  worst corner by a fixed rule (one cell size per 6 ps) rather than from
  the cell's delay, and would add a second cell in a later round if one
  fell short; on this database one round sufficed.

* Two mutants of the sign-off draw survive, and no test written from the
  specification can catch them. Inverting the reload-tag hold in
  `command_log` changes no output, because the oldest-tag pointer cannot move
  between a reload's request and its access; an induction proof of that
  invariant (SBY, smtbmc with z3) passed on the module and failed on the
  mutant, in a scratch copy that is not kept here (it is survivor 23 in the
  draw on the RTL of `053a214` and 24 on that of `9a0db84`). Holding the transmit
  FIFO's read reset low in its read-valid term changes `tx_data` only in
  cycles where `tx_valid` is low, where the interface leaves the bus free;
  the design itself changes it there when it loads a frame's first beat
  early. A bounded comparison held for 28 steps; a full proof did not finish.
* The DIMM model's upstream slots run 300 ppm ahead of its responses, so
  ``rx_*`` idles about once in 3,200 cycles. The workload takes its receive
  figure over 360 back-to-back frames and fails if more idle cycles appear
  than the clock offset explains.
* The receive FIFO cannot be filled within the specification, because the
  mc_clk side drains it faster than phy_rx_clk fills it, so its one-sided
  resets are tested with traffic in flight rather than with it full.
* The gate-level simulations have no delays, so they cannot see a lock-up
  latch on the wrong clock phase; that is left to the timing run in the
  `shift` mode (`runs/own_checks.rst`).
* The tree stage now fixes each root mux at its port after legalizing it;
  what moved them back to the middle of their domains before was not found
  (`runs/flow_clock_tree.rst`).
* The sequence-window stall of `sch_cmd_ready` has no stated bound on how
  soon it ends after the oldest command retires, so no test holds it.
* `constraints/shift.sdc` removes hold from D paths between domains while
  shifting (false paths inside the one shift clock). They rest on every scan
  flop selecting SI while `scan_en` is 1: `scripts/check_scan_enable.tcl`
  shows every SE pin driven from `scan_en` through buffers alone on the
  final database (seen failing on a tie, an inverter, a second driver and
  an undriven net), and the scan shift simulation flushes every chain.
  Sign-off notes that it does not prove them itself.
* `signoff run` takes 90 to 110 minutes on this design: in the release run
  of release 1.1 every check ended within 34 minutes but the four that wait
  for the SDC audits (`clocks`, `exceptions`, `constrained`, `sdc`), which
  ended at 110 (`runs/flow_release_1_1.rst`).

## Tools

The project needs these on the machine: the `signoff` command (the project's
sign-off, which no script here wraps or repeats), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog (gate-level simulations), KLayout (GDS
stream-out, with `$PYTHON_EXE` for the layout picture), rumur (Debian
package, for `make model` only), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing checks: `make ci-function` beside `make flow-ci`, then `make early` |
| `make ci-function` | `signoff run signoff/bise_eru_2_0.toml` with lock, design, bench, coverage and mutants |
| `make test` | `signoff run` with lock, design and bench |
| `make bench` | The testbench in Verilator alone, every run in `design.json` |
| `make unit unit-core` | Unit benches of the link FIFO, PHY ports, CSR block and a core smoke test |
| `make model` | Both Murphi models; `make model-counterexamples` shows each guarded rule failing |
| `make place` | Synthesis, floorplan with the spare clusters, power grid, global and detailed placement, repair |
| `make scan cts cts_repair route eco eco_setup_wired eco_slew final gds` | Scan stitching, clock trees (gates cloned, spacing rule on the nets above the leaves), repair after the tree, routing, routed ECO (clock rebalancing at SS, TT and FF on the extracted routing, shift hold, setup, func hold, setup again on the hold step's wires, then slew and hold again on those wires; every step but shift and setup routes its changed nets alone and reports the clock nets' coupling), final database, GDS |
| `make signoff` | Release 2.0: every stage to GDS, `signoff run signoff/bise_eru_2_0.toml`, the views and their check, our own checks (`make own-checks`); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | Hand-off views of a final database (`VIEW_DB_DIR`) into `VIEW_DIR`: `bise_eru.gds`, `.lef`, `.v`, Liberty and SPEF at SS, TT and FF from sign-off's extraction, and plain SDC views of both modes at each corner (`flow/sdc_view.tcl`); needs a sign-off run first |
| `make check-views` | Each view against the block: LEF outline and pins, and the LEF against release 1.2's pin and outline table (`tests/cases/release_1_2_pins.tsv`), netlist, GDS top cell and box, Liberty setup, hold and clock-to-output per port group, and each SDC view read alone on the kit's Liberty with the netlist and SPEF views against the block's own timing, at each corner |
| `make check-views-counterexample`, `make check-views-pins-counterexample` | The views' checks seen failing: the func view at SS without the `tx_*` output budgets, and the LEF with one pin moved by one track |
| `make check-scan`, `make check-scan-enable`, `make gatesim-scan gatesim-reset`, `make metrics` | Our own checks: chains, scan enable through buffers alone, shift and four-state simulations, clocks, hold per corner and mode, cell shares |
| `make report-ports METRICS_SPEF=build/signoff/bise_eru_2_0/parasitics/%.spef` | Setup and hold margin per port group and between mc_clk and cfg_clk (func), and at the chain ports (shift), at SS, TT and FF |
| `make report-pair METRICS_SPEF=...` | The paths between cfg_clk and mc_clk at SS, TT and FF with the window |
| `make report-coupling` | Each clock net's coupling against its total capacitance at SS on sign-off's extraction, the worst nets with their largest aggressors |
| `make report-spares` | Every spare cluster with its place and cells, the spare area, the farthest site from a general cluster and each SRAM input's distance to the nearest hold cluster |
| `make flow-ci` | The flow through global placement with its own checks and the floorplan checks |
| `make early` | `signoff run --early` on the placed database |

Build results go to `build/`, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

Earlier releases are rebuilt from their own commits, each from an empty
`build/`: `git checkout 2272327 && make signoff` (release 1.0),
`git checkout 07b3991 && make signoff` (release 1.1, with release 1.0's
stages) and `git checkout 95e7cad && make signoff` (release 1.2, with both
earlier releases' stages). Add `SIGNOFF_ARGS=--release` for a release run.

The scripts and patches of the earlier releases' ECOs, which release 2.0's
layout from RTL no longer needs, are kept in `eco/`, outside the build and
CI. Each runs with the make files and sign-off configuration of its own
commit, as copied here unchanged:

| Files | What they are | Run at |
|---|---|---|
| `eco/cfg_window.tcl`, `eco/cfg_window.sdc` | release 1.1's cfg_clk window ECO (8 delay cells) on release 1.0's final database | `07b3991` (also part of the stages at `95e7cad`) |
| `eco/inject.tcl`, `eco/report_inject.tcl`, `eco/inject_rtl.patch`, `eco/inject_tb.patch`, `eco/inject_design.json` | release 1.2's link error injection, a functional ECO on release 1.1's final database, with its RTL and testbench patches | `95e7cad` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface specification, protocol models, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, DIMM and PHY model, macro models in `tb/models/`, gate-level benches in `tb/gate/` |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | `func.sdc` (with the cfg_clk window) and `shift.sdc` |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and our own checks |
| `eco/` | The earlier releases' ECO scripts and patches, outside the build (Use) |
| `signoff/` | Sign-off configuration of release 2.0 (`bise_eru_2_0.toml`), what every release shares (`bise_eru_design.toml`), the specification's limits, pending items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/unit/` | Unit benches |
| `tests/cases/` | Inputs that the project writes for its own checks: release 1.2's pin and outline table, the clock rule's failing case |
