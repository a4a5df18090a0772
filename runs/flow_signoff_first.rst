First whole sign-off run, and what it changed
=============================================

``signoff run signoff/bise_eru.toml -j 4`` on the routed database of the
first routing (``runs/flow_first_route.rst``, flow of commit 8d4defb, final
stage without the ECO). It ran in a scratch checkout of 8d4defb holding
copies of ``final.odb``, ``final.gds``, ``final.v`` and ``synth.v``; that
checkout has no specification lock beside it, so ``lock`` reads N/A in this
run only. It is the first run that read a final database, a GDS and a final
netlist.

Results
-------

.. list-table:: Checks (``fail pending`` means the check passed while a ``signoff/pending`` row still named it)
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench (20 of 20), coverage, mutants
     - pass
   * - placement, macros, grid, routing, antenna, corners, lvs, drc
     - pass (each reported ``fail pending``: the rows written before any
       final database were removed after this run). LVS traced the GDS's
       metal and vias to the cells' pins (the kit has no LVS deck). DRC ran
       the deck on 77 of the die's 384 windows.
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - could not run: Yosys rejected the netlist that sign-off writes from
       the database, ``Cannot add cell `\cfg_clk_insertion_0' because a
       signal with the same name was already created``
   * - parasitics
     - open: 50 nets with partial parasitics, all at the SRAM clock taps
   * - electrical
     - open: clock slew 0.385 ns at ``u_mc_clock_mux.u_mux/B2`` and
       0.376 ns at ``u_phy_rx_clock_mux.u_mux/B2`` at SS (limit 0.32 ns),
       18 pins in all
   * - slack
     - open: setup -63.6 ps at SS in func (123 endpoints, TNS -3.284 ns);
       hold -10.5 ps at TT and -26.1 ps at FF in func (7 and 16 endpoints),
       -32.6 ps at SS in shift (``scan_in[2]``)
   * - clocks
     - open: clock slew at registers 97.7 ps at TT against 60 ps, 80 pins,
       all behind ``u_tx_framer``'s head and queue-entry clock gates
   * - exceptions
     - open: the two lock-up latch exceptions into phy_tx_clk
       (``func.sdc`` lines 152 and 153) match no path
   * - sdc, constrained
     - pass (``fail pending``)
   * - record
     - open: ``runs/signoff.csv`` has no row yet (written by a run with
       ``--record``)
   * - goals
     - pass

Its slack figures equal the final stage's own (``final_slack.txt``, setup
-63.6 ps), so the project's extraction and sign-off's agree on this database.

Causes and fixes
----------------

Names. The clock tree stage named each padding buffer and its output net
alike (``cfg_clk_insertion_N``), and each SRAM tap buffer and its net alike,
with brackets left bare in the tap names (``u_rx_fifo_g_sram[0]_..._tap``).
Verilog has one name space for nets and instances and reads a bare bracket
as a bus index, so the netlist did not read and the tap nets' parasitics did
not annotate. The tree stage now names nets apart and maps brackets, and the
final stage renames any internal net or cell that still clashes or carries a
bare bracket (ports keep their bus names; a first version also renamed the
port nets, which disconnected them, and was caught in the netlist before any
check ran). On the first routing's database renamed this way (58 names),
``signoff run --only rtl,structure,crossings,equiv,gatesim,parasitics,power,ir``
gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim (25 items), equiv, crossings, parasitics, power (102.56 mW), ir
     - pass
   * - structure
     - open: 8 constant outputs and 24 unread inputs, all AXI4-Lite bits
       that the register map leaves constant or unread, and the command
       word's two reserved bits. Listed under ``[[allow]]`` with their
       reasons; ``--only structure`` then passed.
   * - rtl
     - open: the RTL register behind ``u_command_log.g_tag_log[0].u_tag_log.write``
       has no partner, that SRAM's ``we_in`` differs, and 1,051 registers
       downstream of the tag log differ over the random runs

The ``rtl`` finding: ``tag_log_write[r]`` and ``logged_ring[r]`` in
``command_log`` are equal registers (same input ``log_ring[r]``, same
reset), and synthesis merged them. The RTL now drives the tag log's write
from ``logged_ring`` and drops the duplicate (commit 3436eb9). On that
change ``signoff run --only lock,design,bench,mutants`` passed (bench 20 of
20, the same two surviving mutants) and the core smoke test passed.
``make synth`` of it in a scratch build gave 17,116.5 um2 with the macros,
7,519.3 um2 of standard cells in 58,014 cells, against 17,098.1 um2 and
57,612 cells for the previous RTL; the sequential area is the same,
3,201.2 um2, since the two registers had already been one.

Clock slew at the mux inputs. The root muxes had ended in the middle of the
die (``runs/flow_clock_tree.rst``), so each clock port drove a long wire.
The tree stage now legalizes each root mux beside its port and then fixes it
there. A first version fixed it before legalization, and the repair stage
stopped on ``DPL-0033`` (mux off the site grid).

Clock tree trials
-----------------

Four trials of the tree stage on the stitched placement, each in a scratch
build at 3 or 4 threads, with the root muxes at their ports. Figures are at
SS on the placement estimate, from ``cts_insertion.txt``.

.. list-table::
   :header-rows: 1

   * - Trial
     - mc_clk min / mean / max (ps)
     - mc_clk skew
     - phy_tx_clk skew
   * - A: ``-balance_levels``
     - 356.4 / 425.9 / 506.8
     - 150.4
     - 67.4
   * - B: ``-delay_buffer_derate 0.5``
     - same as A to the tenth of a picosecond
     - 150.4
     - 67.4
   * - C: ``-no_insertion_delay``
     - 258.2 / 364.8 / 480.4
     - 222.2
     - 189.0
   * - D: A, then our own leaf balancing
     - 356.4 / 483.0 / 544.8
     - 188.4
     - 78.4

Neither builder setting balances the clock-gate branches: B and A are the
same tree, and C takes out the padding that lines the gated and ungated
branches up at all. D delayed each leaf buffer whose registers arrived more
than 50 ps before the latest, with BUFx2 cells ahead of its input; it added
1,080 cells, measured 30.4 ps a cell against the 20 ps assumed, so leaves
overshot, and the earliest registers (356 ps) did not move; why they did
not was not traced. It was taken out. The tree that went on has the
builder's stock settings, as the first routing's had. On commit eb2bedc
(``make cts``, 8 threads) mc_clk arrives at 355.3, 425.8 and 507.0 ps (min,
mean, max), skew 151.7 ps, against 165.8 ps of skew and a 448.4 ps mean in
the first routing; the root muxes at their ports account for the
difference. cfg_clk is padded after its mux to a 442.6 ps mean with 13
buffers. The SRAM taps now search wider
when no net nearby arrives within 20 ps of the target: every mc_clk tap
leads its registers by 27 to 61 ps (the write clock of ``u_tx_fifo.g_sram[0]``
had been 165 ps late), and only ``u_rx_fifo.g_sram[3]``'s write clock stays
63 ps late.

Routed ECO
----------

Three findings on the first routing's database, each in a scratch build:

- The router's first pass on a routed database visits every region: after a
  shift-mode hold repair of 51 endpoints inside an incremental global route,
  it was at 20% after 14 minutes at 4 threads, with 0 violations (stopped). The ECO now routes once, at its last step.
- ``extract_parasitics`` annotates one timing corner only. With SS, TT and FF
  loaded, the ECO read setup +204 ps and hold -55 ps where sign-off reads
  -63.6 and -26.1. The ECO and the final stage now write the parasitics and
  read them back for each corner: the ECO then read -62.0 and -26.1.
- With three corners loaded, setup repair on extracted parasitics had not
  passed its first progress line after 10 minutes. With SS alone it took
  setup from -62.0 ps to +5.6 ps in 201 s (75 cells resized, 4 threads). The
  ECO is now three steps: shift-mode hold at SS, TT and FF; func setup at SS
  alone; func hold at SS, TT and FF, then the global and detailed routing.

Clock slew at the registers
---------------------------

The 80 pins hang on the last buffers of the H-trees that the builder puts
behind ``u_tx_framer``'s widest clock gates: each of those buffers drives 10
to 19 registers over a net span of 60 to 100 um, driver included. The tree
stage now splits every register leaf net whose span exceeds 60 um along its
longer side, with a BUFx8 at the centre of each group. On the tree of commit
eb2bedc, in a scratch build at TT on the placement estimate, that split 25
nets with 50 buffers and took the worst register clock slew from 133.6 ps to
48.0 ps (pins over 45 ps: 210 to 2). A first version took the span over the
registers alone, missed the worst net, whose registers sit close together
far from their driver, and left the worst pin unchanged. The whole tree
stage with the split (commit of this record, scratch build, 3 threads) ran
to its end: mc_clk 355.3 / 426.3 / 507.0 ps (skew 151.7), phy_tx_clk skew
60.1 ps (67.3 without the split), noc_clk 56.4 ps (33.9), phy_rx_clk 8.3 ps,
cfg_clk padded to 442.6 ps. It has not been routed yet.

Own checks on the first routing
-------------------------------

``make check-scan gatesim-scan gatesim-reset report-clocks report-cells
report-hold`` on the renamed final database and netlist of the first routing,
with sign-off's extracted parasitics, in a scratch build:

- scan: 16 chains of 686 or 687 flops, 4 lock-up latches, every rule met; the
  scan shift simulation through every chain and the four-state reset run
  (13 control outputs known from reset release to 3,000 ns) pass on the
  final netlist.
- cells: hold cells 4.55% of cell area, SLVT 1.70% of cells, outline
  1.486:1, utilization 55.5% on the routed database.
- clocks: mc_clk mean insertion 390.4 ps at SS on extracted wires (target
  350 +/- 40 ps), skew 164.0 ps at FF; every other domain within 80 ps.
- hold: func TT -10.5 ps (7 endpoints), as sign-off reads it. Shift TT read
  -101.3 ps, where sign-off reads -10.5 ps on a func path and the scan_in
  paths only at SS (-32.6 ps). The port budgets take the register nearest
  each clock's mean arrival as their reference, chosen when the SDC is read,
  and the script read the SDC before the parasitics. Read after them, shift
  SS gives -7.1 ps (one endpoint; sign-off weighs the choice over every
  corner, the script has one loaded). The ECO, the final stage and both
  report scripts now read the SDC after the parasitics.

Constraints
-----------

``lockup_latches`` in ``func.sdc`` picked latches by the clock that they
leave only, so the cfg_clk latch, whose chain goes on into mc_clk, was given
an exception into phy_tx_clk that matches no path. It now also asks for the
domain that the chain enters. Read on the first routing's database, the
exceptions go to ``scan_lockup_15_0`` into phy_rx_clk, ``scan_lockup_13_0``
into noc_clk and ``scan_lockup_1_0`` into mc_clk and cfg_clk; none goes into
phy_tx_clk, and the cfg_clk to mc_clk latch is timed.
