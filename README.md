# Bise-ERU

Bise-ERU is the link error recovery unit of one transactional-DIMM channel. It
frames commands and write data towards the DIMM with a CRC-32, logs every
command by tag in SRAM until the DIMM completes it, checks every frame coming
back, and on any error quiesces the scheduler, retrains the link,
resynchronizes credits and replays the log in issue order. It is one flat
ASAP7 block, `bise_eru`, at 800 MHz, with 15 SRAM macros, five functional
clocks and a scan shift mode.

![Routed layout](runs/flow_release.png)

The picture is the release run's routed design (macros grey, flops blue,
buffers orange, other cells and filler green, pins red), from
`runs/flow_release.rst`.

**Status: not signed off.** `make signoff SIGNOFF_ARGS=--record` has run to
the end from a clean checkout of commit `3e5cb4e` (the frozen RTL, every
stage to GDS and hand-off views, `signoff run` whole in both modes, then our
own checks; `runs/flow_release.rst`). Verdict: **SIGNOFF FAIL**, 23 checks
passed (among them design, size, bench, coverage, mutants, rtl's
comparison, equiv, gatesim, crossings, structure, placement, macros, grid,
routing, lvs, drc, corners, parasitics, power, ir, constrained, sdc and
goals). `rtl`, `exceptions` and `record` failed only because their pending
rows were still listed after the findings were fixed; the rows are gone
since. Open: `slack` (setup -12.2 ps at SS on 7 endpoints, hold -23.6 ps at
FF on 29, shift output hold -27.8 ps at `scan_out[0]`), `electrical` (43
pins over the 0.32 ns slew limit at SS) and `clocks` (clock slew 131.4 ps
at TT at 27 registers). That run's final stage took the routed database:
the routed ECO did not route then. Since that run (commit `df78469` and
later) the cause of the ECO's router failure is found and the fix routed its first step in a trial
(`runs/flow_eco_routing.rst`), the tree stage's slew repair works, and the
tree stage balances mc_clk's gated and late branches
(`runs/flow_clock_balance.rst`); none of that has been routed through to a
sign-off run yet. Figures below name their run.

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
| Setup at SS, 5% OCV | no negative slack | -12.2 ps on mc_clk, 7 endpoints, release run without the routed ECO, sign-off | `runs/flow_release.rst` |
| Hold at SS, TT, FF, func | no negative slack | met at SS, -9.2 ps at TT (6 endpoints), -23.6 ps at FF (29), release run without the routed ECO, sign-off | `runs/flow_release.rst` |
| Hold at SS, TT, FF, shift | no negative slack | -2.5 ps at SS from `scan_in[5]`, -9.2 at TT, -23.6 at FF; output hold -27.8 ps at SS at `scan_out[0]`, release run without the routed ECO, sign-off | `runs/flow_release.rst` |
| Hold buffers and delay cells | at most 10% of cell area | 4.1% (3,805 cells), release run | `runs/flow_release.rst` |
| SLVT cells | at most 25% | 2.0%, release run | `runs/flow_release.rst` |
| Skew per domain | at most 80 ps | mc_clk 164.5, phy_tx_clk 66.8, phy_rx_clk 25.5, noc_clk 56.7, cfg_clk 6.1 ps at SS, extracted, release run (mc_clk 138.7 ps on the tree stage's estimate there; 89.9 ps estimated in a tree-stage trial of `df78469`) | `runs/flow_release.rst`, `runs/flow_clock_balance.rst` |
| Skew mc_clk to cfg_clk | at most 80 ps | 108.9 ps at SS (cfg_clk late), extracted, release run | `runs/flow_release.rst` |
| mc_clk insertion delay | 350 ps at SS | 372.6 ps mean on extracted wires (422.0 ps estimated), release run; cfg_clk 383.6 ps | `runs/flow_release.rst` |
| Outline | 1.5:1, long side south, 52% start | 226.8 x 151.2 um core, 52% | `runs/flow_window_depth.rst` |
| Size | about 50,000 cells in the statement of work; corrected in the specification (Sizes) to the frozen RTL's 58,078 synthesized and 64,802 routed, for its 10,978 flops (about 8,100 planned), an inverter on each QN-only flop and 224 cells a window entry | 58,078 synthesized, 64,802 routed (release run, frozen RTL) | `runs/flow_release.rst` |
| Routing layers | signals on M1 to M7 | M2 to M7, no overflow, 0 router violations, 0 antenna violations, 664,546 um; sign-off routing, lvs and drc pass | `runs/flow_release.rst` |
| Static IR drop | 3% per rail | 2.43% (17.0 mV), sign-off, release run | `runs/flow_release.rst` |
| Scan | 16 chains within 10%, lock-up latches | 686 or 687 flops, 0.15% spread, 4 latches | `runs/own_checks.rst` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20), release run on the frozen RTL; survivors 6 and 23 | `runs/flow_release.rst` |
| Clock slew at registers | at most 60 ps at TT (sign-off) | 131.4 ps at 27 of 10,982 pins, release run | `runs/flow_release.rst` |
| Power | none stated | 102.7 mW, sign-off workload, release run | `runs/flow_release.rst` |
| Coverage | 90% of lines and branches | 100% lines (761), 99.4% branches (329 of 331), release run | `runs/flow_release.rst` |

`MATCH_WINDOW_DEPTH` is 16, the smallest accepted depth, because even that is
above the statement of work's cell estimate; the specification's Sizes section
gives the corrected size and its causes.

## Open items

Every miss is a row in `signoff/pending`. In the order to take them:

* The routed ECO. Its detailed router had met up to 1.46 million
  violations because the ECO extracted parasitics in the session that then
  routed, and the extractor rewrites the wires it reads
  (`runs/flow_eco_routing.rst`); extraction now runs in a session of its own.
  On the release run's routed database the shift step (7 hold buffers)
  routed to 0 violations and 0 antenna violations in 1 h 05 min at 8
  threads beside other runs (peak 30.7 GB; `runs/flow_eco_routing.rst`);
  the setup and hold steps and a sign-off run on the result have not run
  to their end, so the final stage still
  takes the routed database (`FINAL_INPUT = route`). The timing misses of the
  release run (setup -12.2 ps on 7 endpoints, hold -23.6 ps at FF on 29,
  shift output hold -27.8 ps) are what the ECO is for.
* Slew: 43 pins over 0.32 ns at SS in the release run. The scan_mode net to
  the root muxes stayed unbuffered because the tree stage's `repair_design`
  had no parasitic estimate and repaired nothing; it estimates first since
  `df78469` (16 nets, 36 buffers in a trial). The data nets over the limit
  are left to the ECO's setup step, which runs `repair_design` first.
* Clock slew at registers: 131.4 ps at TT at 27 pins, worst on the leaf
  net of `clkbuf_4_1_0_u_tx_framer.head_gated_clock` (a BUFx12f driving 10
  registers and a dummy load over a span of 59.6 um, just under the 60 um
  at which the tree stage split leaves). The stage now splits above 40 um
  (54 nets in a trial, phy_tx_clk skew 67.9 to 46.0 ps estimated); not
  routed (`runs/flow_clock_balance.rst`).
* The mc_clk tree: 164.5 ps of skew at SS on extracted wires in the release
  run (138.7 ps estimated), and cfg_clk 108.9 ps from it. The tree stage now
  splits long leaves by sibling buffers, moves late branches up one level
  and balances clock gates against the ungated registers: 89.9 ps
  estimated in a trial on the release run's stitched database, not routed
  (`runs/flow_clock_balance.rst`). The SRAM taps and cfg_clk padding follow
  the estimate, which reads mean insertion about 50 ps above extraction.
* The next run is `make signoff` from a clean checkout with the routed ECO
  (`FINAL_INPUT=eco`) once its three steps have run through on a routed
  database.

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
* `constraints/shift.sdc` removes hold from D paths between domains while
  shifting (false paths inside the one shift clock). Sign-off notes that it
  did not prove them. What stands for them is the scan shift simulation on
  the final netlist with the same case values: a flop that took D instead
  of SI while shifting would corrupt the flushed pattern. That simulation
  has no delays, and no formal proof was run.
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
