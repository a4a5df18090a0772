# Bise-ERU

Bise-ERU is the link error recovery unit of one transactional-DIMM channel. It
frames commands and write data towards the DIMM with a CRC-32, logs every
command by tag in SRAM until the DIMM completes it, checks every frame coming
back, and on any error quiesces the scheduler, retrains the link,
resynchronizes credits and replays the log in issue order. It is one flat
ASAP7 block, `bise_eru`, at 800 MHz, with 15 SRAM macros, five functional
clocks and a scan shift mode.

![Routed layout](runs/flow_second_route.png)

The picture is the second routed design (macros grey, flops blue, buffers
orange, other cells and filler green, pins red), from the run record
`runs/flow_second_route.rst`.

**Status: not signed off.** Every stage from RTL to GDS and hand-off views
is written, and `signoff run` has read two routed designs. The first whole
run (`runs/flow_signoff_first.rst`, on the first routing) ended SIGNOFF FAIL:
it passed design, size, bench, coverage, mutants, placement, macros, grid,
routing, antenna, corners, LVS and DRC, and found the netlist unreadable
(names), the tap parasitics unannotated, clock slew at 80 registers, two
exceptions matching no path, and the timing misses. Those findings were
fixed in the flow. The second routing (`runs/flow_second_route.rst`, flow of
`eb2bedc`) was judged by `signoff run` without `drc` and the four checks
that audit the SDC: everything it ran passes except `rtl`, `electrical` and
`slack`. Its routed ECO's last step does not route yet, so the final stage
takes the routed database and the timing misses stand. A whole
`make signoff` from a clean checkout has not run. Figures come from the
runs named in each row; the flow has changed since in the clock tree stage
(`b33c2c1`), the final stage's input and the RTL (see RTL freeze), none of
which has been routed yet.

**RTL freeze.** The RTL is frozen at commit `62c22b4`. Its changes since the previous freeze at
`d0471e6` take two duplicate registers out of `command_log`: the tag logs'
and the data log's write enables now come from `logged_ring`, to which
they were equal and into which synthesis merged them, which sign-off's `rtl`
check could not match (`runs/flow_signoff_first.rst`,
`runs/flow_second_route.rst`). The measured layout areas are those of
`d0471e6`'s RTL: 8,755.5 um2 of standard cells at placement in a core of
226.8 x 151.2 um (`runs/flow_rtl_fix_placement.rst`), 9,411.4 um2 after the
second routing; the 15 macros take 9,597.2 um2. Synthesized, the frozen RTL
has 58,078 cells and 7,517.8 um2 of standard cells (`make synth`, recorded
in `runs/flow_second_route.rst`).

## Targets

| Target | Specification | Measured | From |
|---|---|---|---|
| Transmit rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Receive rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Full-log replay | within 1,300 PHY cycles of retrain | 1,174 at T = 96, 1,277 at T = 200 | bench `workload`, `long_trip` |
| Setup at SS, 5% OCV | no negative slack | -46.0 ps on mc_clk, 69 endpoints, second routing without the ECO, sign-off | `runs/flow_second_route.rst` |
| Hold at SS, TT, FF, func | no negative slack | -26.4, -50.9, -65.5 ps (8, 18, 47 endpoints), second routing without the ECO, sign-off | `runs/flow_second_route.rst` |
| Hold at SS, TT, FF, shift | no negative slack | -51.7 ps at SS from `scan_in[2]`, output hold -24.4 ps at `scan_out[13]`, second routing without the ECO, sign-off | `runs/flow_second_route.rst` |
| Hold buffers and delay cells | at most 10% of cell area | 4.4% (4,103 cells), second routing | `runs/flow_second_route.rst` |
| SLVT cells | at most 25% | 2.1%, second routing | `runs/flow_second_route.rst` |
| Skew per domain | at most 80 ps | mc_clk 146.2, phy_tx_clk 60.3, phy_rx_clk 64.7, noc_clk 40.0, cfg_clk 3.6 ps at SS, extracted, second routing | `runs/flow_second_route.rst` |
| Skew mc_clk to cfg_clk | at most 80 ps | 104.0 ps at SS, 68.4 ps at TT, extracted, second routing | `runs/flow_second_route.rst` |
| mc_clk insertion delay | 350 ps at SS | 379.4 ps mean on extracted wires (425.8 ps estimated), second routing | `runs/flow_second_route.rst` |
| Outline | 1.5:1, long side south, 52% start | 226.8 x 151.2 um core, 52% | `runs/flow_window_depth.rst` |
| Size | about 50,000 cells | 58,078 synthesized (frozen RTL), 64,659 routed (second routing, previous RTL) | `runs/flow_second_route.rst` |
| Routing layers | signals on M1 to M7 | M2 to M7, no overflow, 0 router violations, 0 antenna violations, sign-off routing and antenna pass | `runs/flow_second_route.rst` |
| Static IR drop | 3% per rail | 2.43% (17.0 mV), sign-off, second routing | `runs/flow_second_route.rst` |
| Scan | 16 chains within 10%, lock-up latches | 686 or 687 flops, 0.15% spread, 4 latches | `runs/own_checks.rst` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% on `812a77c`; pass on the frozen RTL with the same two survivors | CI sign-off run on `812a77c`; `runs/flow_second_route.rst` |
| Clock slew at registers | at most 60 ps at TT (sign-off) | 97.7 ps on 80 pins, first routing; 48.0 ps estimated with the leaf split, not routed | `runs/flow_signoff_first.rst` |
| Power | none stated | 102.6 mW, 78.3 mW of it the SRAMs (by their stated figures), sign-off workload | `runs/flow_second_route.rst` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off coverage run on `1670b3d` |

`MATCH_WINDOW_DEPTH` is 16, the smallest accepted depth, because even that is
above the planned cell count (the Bise-ERU specification, Sizes).

## Open items

Every miss is a row in `signoff/pending`. In the order to take them:

* The routed ECO's last step does not route: a full global route after the
  repairs, on a database whose other nets keep their detailed wires, led the
  detailed router to 1.46 million violations in its first pass. The ECO
  should keep an incremental global route open around each step's repair;
  in a trial that way the router's first pass met no violation over the 20%
  of the die that it reached before we stopped it
  (`runs/flow_second_route.rst`). Until then
  the final stage takes the routed database, and setup (-46.0 ps) and hold
  (-65.5 ps at FF) miss.
* scan_clk reaches the five root muxes, now at their ports, over one
  unbuffered net, and its slew at the muxes is 0.525 ns at SS against
  0.32 ns: it needs buffers placed by the tree stage.
* The mc_clk tree: 146.2 ps of skew at SS against 80 (mean 379.4 ps on
  extracted wires), and cfg_clk, padded on the estimate, 104.0 ps from it.
  Neither the tree builder's balancing settings nor our first leaf
  balancing met it (`runs/flow_signoff_first.rst`).
* The layout of the frozen RTL, the clock tree's leaf split, the lock-up
  latch exceptions and `drc` and the SDC audits on the second routing have
  not run: the next run is `make signoff SIGNOFF_ARGS=--record` from a clean
  checkout, which also writes `runs/signoff.csv` for the `record` check.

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
* Our hold report picks its port-budget reference with one corner loaded,
  sign-off with every corner, so the two can name different registers and
  differ at the scan ports (-150.6 against -51.7 ps at SS on the second
  routing).
* The sequence-window stall of `sch_cmd_ready` has no stated bound on how
  soon it ends after the oldest command retires, so no test holds it.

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
| `make views` | Hand-off views in `build/flow/views/`: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC |
| `make signoff` | Every stage to the views, then `signoff run` and our own checks (`make own-checks`); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make check-scan`, `make gatesim-scan gatesim-reset`, `make metrics` | Our own checks: chains, shift and four-state simulations, clocks, hold per corner and mode, cell shares |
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
