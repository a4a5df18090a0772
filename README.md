# Bise-ERU

Bise-ERU is the link error recovery unit of one transactional-DIMM channel. It
frames commands and write data towards the DIMM with a CRC-32, logs every
command by tag in SRAM until the DIMM completes it, checks every frame coming
back, and on any error quiesces the scheduler, retrains the link,
resynchronizes credits and replays the log in issue order. It is one flat
ASAP7 block, `bise_eru`, at 800 MHz, with 15 SRAM macros, five functional
clocks and a scan shift mode.

![Routed layout](runs/flow_tree_route.png)

The picture is the latest routed design (macros grey, flops blue, buffers
orange, other cells and filler green, pins red), from
`runs/flow_tree_route.rst`: the tree stage of `1173701` routed on the
release run's stitched database, final stage on the routed database.

**Status: not signed off.** The last whole run, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit `3e5cb4e`
(`runs/flow_release.rst`), gave **SIGNOFF FAIL** with 23 checks passed and
`slack`, `electrical` and `clocks` open; its final stage took the routed
database, without the routed ECO. Since then the tree stage was routed again
(`runs/flow_tree_route.rst`, a working build, not a clean checkout, with a
partial `signoff run`): mc_clk skew 164.5 to 111.2 ps at SS on extracted
wires, mc_clk to cfg_clk 108.9 to 78.4 ps (met), setup -12.2 to -0.4 ps
(sign-off, one endpoint), slew misses at SS 43 to 22 pins; func hold is
worse there (-17.9 ps at TT, -34.6 at FF) and shift output hold -44.2 ps at
SS, which the routed ECO repairs once its router gets through. The routed
ECO's hold step stopped on a pin without an access point (`DRT-1231`), and
its fallback reroutes the whole design, which did not fit the session; so
no database with the routed ECO has been signed off yet. Figures below name
their run.

**RTL freeze.** The RTL is frozen at commit `62c22b4`. Its changes since the previous freeze at
`d0471e6` take two duplicate registers out of `command_log`: the tag logs'
and the data log's write enables now come from `logged_ring`, to which
they were equal and into which synthesis merged them, which sign-off's `rtl`
check could not match (`runs/flow_signoff_first.rst`,
`runs/flow_second_route.rst`); sign-off's `rtl` comparison passes on the
release run. Measured on the frozen RTL in the release run
(`runs/flow_release.rst`): 58,078 cells and 7,517.8 um2 of standard cells
after synthesis, 8,769.1 um2 after placement and 9,400.4 um2 routed, in a
core of 226.8 x 151.2 um; the 15 macros take 9,597.2 um2.

## Targets

| Target | Specification | Measured | From |
|---|---|---|---|
| Transmit rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Receive rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Full-log replay | within 1,300 PHY cycles of retrain | 1,174 at T = 96, 1,277 at T = 200 | bench `workload`, `long_trip` |
| Setup at SS, 5% OCV | no negative slack | -0.4 ps on mc_clk, 1 endpoint, sign-off, routed tree of `1173701` without the routed ECO (release run: -12.2 ps, 7) | `runs/flow_tree_route.rst` |
| Hold at SS, TT, FF, func | no negative slack | +4.4 ps at SS, -17.9 ps at TT (7 endpoints), -34.6 ps at FF (48), sign-off, routed tree of `1173701` without the routed ECO (release run: met, -9.2, -23.6) | `runs/flow_tree_route.rst` |
| Hold at SS, TT, FF, shift | no negative slack | -44.2 ps at SS (output hold at `scan_out[14]`), -26.4 at TT, -34.6 at FF, sign-off, routed tree of `1173701` without the routed ECO (release run: -27.8, -20.1, -23.6) | `runs/flow_tree_route.rst` |
| Hold buffers and delay cells | at most 10% of cell area | 4.4% (4,030 cells), routed tree of `1173701` | `runs/flow_tree_route.rst` |
| SLVT cells | at most 25% | 1.8%, routed tree of `1173701` | `runs/flow_tree_route.rst` |
| Skew per domain | at most 80 ps | mc_clk 111.2, phy_tx_clk 40.4, phy_rx_clk 27.2, noc_clk 38.9, cfg_clk 6.5 ps at SS on OpenROAD's extraction, SRAM pins included, routed tree of `1173701` (release run on sign-off's extraction: mc_clk 164.5) | `runs/flow_tree_route.rst` |
| Skew mc_clk to cfg_clk | at most 80 ps | 78.4 ps at SS (88.0 at FF), routed tree of `1173701`, OpenROAD's extraction (release run: 108.9) | `runs/flow_tree_route.rst` |
| mc_clk insertion delay | 350 ps at SS | 383.6 ps mean (cfg_clk 375.5), routed tree of `1173701`, OpenROAD's extraction; 350 +/- 40 met | `runs/flow_tree_route.rst` |
| Outline | 1.5:1, long side south, 52% start | 226.8 x 151.2 um core, 52% | `runs/flow_window_depth.rst` |
| Size | about 50,000 cells in the statement of work; corrected in the specification (Sizes) to the frozen RTL's 58,078 synthesized and 64,802 routed, for its 10,978 flops (about 8,100 planned), an inverter on each QN-only flop and 224 cells a window entry | 58,078 synthesized, 64,802 routed (release run, frozen RTL) | `runs/flow_release.rst` |
| Routing layers | signals on M1 to M7 | M2 to M7, no overflow, 0 router violations, 0 antenna violations, 664,546 um; sign-off routing, lvs and drc pass | `runs/flow_release.rst` |
| Static IR drop | 3% per rail | 2.43% (17.0 mV), sign-off, release run | `runs/flow_release.rst` |
| Scan | 16 chains within 10%, lock-up latches | 686 or 687 flops, 0.15% spread, 4 latches | `runs/own_checks.rst` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20), release run on the frozen RTL; survivors 6 and 23 | `runs/flow_release.rst` |
| Clock slew at registers | at most 60 ps at TT (sign-off) | 131.4 ps at 27 of 10,982 pins, release run; 83.7 ps at 1 register (`u_tx_framer.slot2_q[23]_reg`) in the routed tree of `1173701`, read from sign-off's timing tables | `runs/flow_release.rst`, `runs/flow_tree_route.rst` |
| Power | none stated | 102.7 mW, sign-off workload, release run | `runs/flow_release.rst` |
| Coverage | 90% of lines and branches | 100% lines (761), 99.4% branches (329 of 331), release run | `runs/flow_release.rst` |

`MATCH_WINDOW_DEPTH` is 16, the smallest accepted depth, because even that is
above the statement of work's cell estimate; the specification's Sizes section
gives the corrected size and its causes.

## Open items

Every miss is a row in `signoff/pending`. In the order to take them:

* The routed ECO's router. On the routed tree of `1173701` its shift and
  setup steps ran (57 hold buffers in shift mode, 11 slew nets and 7 setup
  endpoints), and its hold step (23 buffers) stopped in the router's second
  pass on `DRT-1231`, a pin without an access point on a net the step had
  not touched; the fallback takes every wire off and routes the whole
  design again (about 75 minutes), and was stopped
  (`runs/flow_tree_route.rst`). The cure reported for this stop is to take
  off only the wires of the nets on that pin and route again; the flow
  needs the router's log to name them. Every routed ECO step also costs two
  whole-die router passes (about 25 minutes each), because this router has
  no incremental mode; `flow/eco_route.tcl` routes the changed nets alone
  (44 nets in 21 minutes, 7.1 GB, on the release run's database,
  `runs/flow_eco_routing.rst`) but is not yet called from the ECO. Until the
  ECO routes, `FINAL_INPUT` stays `route`.
* Hold, func and shift: -17.9 ps at TT and -34.6 ps at FF in func, shift
  output hold -44.2 ps at `scan_out[14]` at SS (sign-off, routed tree of
  `1173701` without the ECO). The ECO's shift and hold steps repair them
  on our extraction; they need the router above.
* The mc_clk tree: 111.2 ps of skew at SS on extracted wires, against 80.
  The SRAM taps land 45 to 65 ps ahead of the registers' mean where 40 is
  aimed at, and about 400 registers arrive 20 to 60 ps after it; the
  placement estimate misses extraction by up to 83 ps from sink to sink in
  this domain because the leaves route on M2 and M3 and the estimate uses
  M5 (`runs/flow_clock_estimate.rst`). Attempts: the tree stage's balancing
  (df78469, routed here: 164.5 to 111.2 ps), SLVT gates and CTS buffer
  distance (trials, not taken), balancing on the global-route estimate (no
  gain).
* Clock slew at registers: one register over 60 ps at TT (83.7 ps), on a
  leaf that the split left with a far register and a dummy load at the old
  driver position; `split_long_leaves` must move the dummy load and keep
  every register within the span.
* Slew: 22 pins over 0.32 ns at SS (worst 0.390 ns at a lock-up latch's D),
  left to the ECO's setup step, which ran but whose nets the stopped hold
  step did not route.
* Setup: -0.4 ps at SS on one endpoint (sign-off), repaired by the ECO's
  setup step on our extraction.
* Then `make signoff SIGNOFF_ARGS=--record` from a clean checkout with
  `FINAL_INPUT=eco`.

Weaknesses found and not yet answered:

* Two mutants of the sign-off draw survive, and no test written from the
  specification can catch them. Inverting the reload-tag hold in
  `command_log` changes no output, because the oldest-tag pointer cannot move
  between a reload's request and its access; an induction proof of that
  invariant (SBY, smtbmc with z3) passed on the module and failed on the
  mutant, in a scratch copy that is not kept here (it is survivor 23 in the
  draw on the frozen RTL). Holding the transmit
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
* `signoff run` takes 100 minutes on this design: in the release run every
  check ended within 30 minutes but the four that audit the SDC, which
  ended at 100.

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
| `bash .ci/run` | The landing checks: `make ci-function`, `make flow-ci`, `make early`, in about 15 minutes |
| `make ci-function` | `signoff run` with lock, design, bench and mutants |
| `make test` | `signoff run` with lock, design and bench |
| `make bench` | The testbench in Verilator alone, every run in `design.json` |
| `make unit unit-core` | Unit benches of the link FIFO, PHY ports, CSR block and a core smoke test |
| `make model` | Both Murphi models; `make model-counterexamples` shows each guarded rule failing |
| `make place` | Synthesis, floorplan, power grid, global and detailed placement, repair |
| `make scan cts cts_repair route eco final gds` | Scan stitching, clock trees, repair after the tree, routing, routed ECO (shift hold, setup, func hold with routing), final database, GDS; `final` takes the routed database unless `FINAL_INPUT=eco` |
| `make views` | Hand-off views in `build/flow/views/`: `bise_eru.gds`, `.lef`, `.v`, Liberty and SPEF at SS, TT and FF from sign-off's extraction, SDC of both modes; needs a sign-off run first |
| `make check-views` | Each view against the block: LEF outline and pins, netlist, GDS top cell and box, Liberty setup, hold and clock-to-output per port group at each corner |
| `make signoff` | Every stage to GDS, then `signoff run`, the views and their check, and our own checks (`make own-checks`); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make check-scan`, `make check-scan-enable`, `make gatesim-scan gatesim-reset`, `make metrics` | Our own checks: chains, scan enable through buffers alone, shift and four-state simulations, clocks, hold per corner and mode, cell shares |
| `make flow-ci` | The flow through global placement with its own checks and the floorplan checks |
| `make early` | `signoff run --early` on the placed database |

Build results go to `build/`, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface specification, protocol models, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, DIMM and PHY model, macro models in `tb/models/`, gate-level benches in `tb/gate/` |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and our own checks |
| `signoff/` | Sign-off configuration, the specification's limits, pending items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/unit/` | Unit benches |
