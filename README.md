# Bise-ERU

Bise-ERU is the link error recovery unit of one transactional-DIMM channel. It
frames commands and write data towards the DIMM with a CRC-32, logs every
command by tag in SRAM until the DIMM completes it, checks every frame coming
back, and on any error quiesces the scheduler, retrains the link,
resynchronizes credits and replays the log in issue order. It is one flat
ASAP7 block, `bise_eru`, at 800 MHz, with 15 SRAM macros, five functional
clocks and a scan shift mode.

![Placed layout](runs/flow_rtl_fix_placement.png)

The picture is the placed design (macros grey, flops blue, buffers orange,
logic green, pins red), from the run record `runs/flow_rtl_fix_placement.rst`.

**Status: not signed off.** The RTL, testbench, protocol models, constraints
and flow through placement-stage repair are done. The clock tree, routing,
GDS, hand-off views and a whole sign-off run are not, so every layout and
hold target below is still open. Figures come from commit `d0471e6` unless a
row says otherwise.

## Targets

| Target | Specification | Measured | From |
|---|---|---|---|
| Transmit rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Receive rate | at most 3.0 PHY cycles per frame | 3.0 (1,080 cycles, 360 frames) | bench `workload` |
| Full-log replay | within 1,300 PHY cycles of retrain | 1,174 at T = 96, 1,277 at T = 200 | bench `workload`, `long_trip` |
| Setup at SS, 5% OCV | no negative slack | +0.9 ps on mc_clk, ideal clocks, after placement | `runs/flow_rtl_fix_placement.rst` |
| Hold at SS, TT, FF | no negative slack | not run (no clock tree) | |
| Hold buffers and delay cells | at most 10% of cell area | not run | |
| SLVT cells | at most 25% | 0% after placement | `runs/flow_rtl_fix_placement.rst` |
| Skew, per domain and mc_clk to cfg_clk | at most 80 ps | not run | |
| mc_clk insertion delay | 350 ps at SS | not run | |
| Outline | 1.5:1, long side south, 52% start | 226.8 x 151.2 um core, 52% | `runs/flow_window_depth.rst` |
| Size | about 50,000 cells | 59,735 placed at depth 16 (19% over) | `runs/flow_rtl_fix_placement.rst` |
| Routing layers | signals on M1 to M7 | not routed | |
| Static IR drop | 3% per rail | not run | |
| Scan | 16 chains within 10%, lock-up latches | flops swapped, chains not stitched | |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 100% | CI sign-off run |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off coverage run on `d0471e6` |

`MATCH_WINDOW_DEPTH` is 16, the smallest accepted depth, because even that is
above the planned cell count (the Bise-ERU specification, Sizes).

## Open items

Every miss is a row in `signoff/pending`. The checks that need a routed
database, parasitics or a GDS have not run. Our own checks for scan chains,
clock trees, typical-corner hold, the hold-buffer share and the hand-off views
are not written yet, because they need the stages after placement. The
cell count is over the plan's 50,000 at the smallest depth.

Weaknesses found and not yet answered:

* Two mutants survived the bench at 28 of 30: the read-side reset gating of
  the link FIFO's read valid, which changes nothing at the ports, and one
  tag's age bit inverted, which only shows when another tag must time out
  while that tag waits for a late answer. The ``persistent`` run now has a
  phase for the second, tried on a copy of the log with the bit inverted for
  24 sampled tags, and the mutant check is rerun by CI.
* The DIMM model's upstream slots run 300 ppm ahead of its responses, so
  ``rx_*`` idles about once in 3,200 cycles. The workload takes its receive
  figure over 360 back-to-back frames and fails if more idle cycles appear
  than the clock offset explains.
* The receive FIFO cannot be filled within the specification, because the
  mc_clk side drains it faster than phy_rx_clk fills it, so its one-sided
  resets are tested with traffic in flight rather than with it full.
* The shift mode is timed by the constraints but never simulated: the scan
  chains are not stitched yet.

## Tools

The project needs these on the machine: the `signoff` command (the project's
sign-off, which no script here wraps or repeats), Yosys with `read_slang`,
OpenROAD, Verilator, rumur (Debian package, for `make model` only), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. KLayout's Python
module (`$PYTHON_EXE`) draws the layout picture.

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
| `make flow-ci` | The flow through global placement with its own checks and the floorplan checks |
| `make early` | `signoff run --early` on the placed database |

Build results go to `build/`, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface specification, protocol models, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, DIMM and PHY model, and macro models in `tb/models/` |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | Sign-off configuration, the specification's limits, pending items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/unit/` | Unit benches |
