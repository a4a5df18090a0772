Second routing
==============

``make signoff`` on commit eb2bedc in the working build, from the clock tree
stage on (synthesis, placement and scan stitching as in the first routing),
with the clock tree fixes of ``runs/flow_signoff_first.rst``: root muxes
legalized at their ports and fixed there, cfg_clk padding after its mux,
wider SRAM tap search. Placement and the tree at 8 threads, routing and the
ECO at 12 (``ROUTE_THREADS``). The run was stopped in the ECO's last step
(below), and the final stage then took the routed database, in a scratch
build, as in the first routing.

Tree and repair after it
------------------------

mc_clk arrives at 355.3 / 425.8 / 507.0 ps (min, mean, max, SS, placement
estimate), skew 151.7 ps; cfg_clk padded to 442.6 ps; phy_tx_clk skew
67.3 ps, noc_clk 33.9, phy_rx_clk 8.3. Every mc_clk SRAM tap leads its
registers by 27 to 61 ps; the write clock of ``u_rx_fifo.g_sram[3]`` is
62.6 ps late. The repair after the tree reached setup +3.0 ps at SS and hold
+54.0, +34.5 and +19.5 ps at SS, TT and FF (15 ps margin), with 4,102 hold
cells (4.5% of cell area) and 1.7% SLVT cells.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold at the first global route, before repair
     - -91.0 ps and -44.8 ps (``route_before_repair.txt``)
   * - Repair on the placement estimate, 60 ps setup margin
     - 462 endpoints, 270 cells resized (266 Vt swaps), 37 buffers on 17
       slew violations, 1 hold buffer
   * - After the second global route
     - setup -28.7 ps, hold -71.9 ps; no overflow, M2 39.9%, M3 36.5%, M4
       35.6%, M5 20.3%, M6 33.8%, M7 2.3% used
   * - Detailed routing
     - 0 violations after the last iteration (21,200 after the first),
       1 h 14 min at 12 threads, peak 31.9 GB; 0 antenna violations
   * - Wire
     - 658,511 um, 703,753 vias

The 60 ps margin took the global-route setup miss from -73.0 ps (first
routing, 30 ps margin) to -28.7 ps.

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Before (extracted)
     - Repair
   * - shift: hold in shift mode, SS, TT and FF
     - setup +1,092 ps, hold -150.6 ps
     - 8 hold buffers on 7 endpoints; wires taken off 5 nets
   * - setup: func setup at SS alone
     - setup -46.0 ps (83 endpoints), hold -26.4 ps
     - 53 Vt swaps, setup +5.6 ps; wires taken off 195 nets
   * - hold: func hold, SS, TT and FF, then routing
     - setup +8.2 ps, hold -65.5 ps
     - 71 hold buffers on 56 endpoints; wires taken off 205 nets

The last step's full global route gave guides to the changed nets alone
(9,481 vias), and the detailed router's first pass then counted 910,790
violations at 30% and 1,463,561 at 70% of the die, against 0 in a trial of
the same router pass after an incremental global route, 0 at 20%
(``flow_signoff_first``).
We stopped it. The likely cause is the full global route on a database
whose other nets keep their detailed wires but lose their guides; the ECO
will keep an incremental global route open around each step's repair, as
the trial did, which the routing stage showed to stall only around setup
repair with three corners loaded. Until then the final stage takes the
routed database (``FINAL_INPUT`` defaults to ``route``), and the ECO's
figures above are estimates that no routed database carries.

Final database without the ECO
------------------------------

``flow/final.tcl`` on the routed database (scratch build, 3 threads): 64,659
cells, 9,411.4 um2, hold cells 4.4%, SLVT 2.1%, setup -46.0 ps at SS on our
extraction (69 endpoints). GDS streamed. Then ``signoff run --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,electrical``
in a scratch checkout of b33c2c1 with that database, GDS and the synthesized
netlist (``drc`` and the four checks that audit the SDC were left out for
time):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, macros, grid, routing, antenna, corners,
       lvs, parasitics, equiv, crossings, gatesim, power, ir
     - pass; power 102.6 mW (78.3 mW of it the SRAMs, by their stated
       figures), static IR drop 2.43% (17.0 mV) against 3%
   * - rtl
     - open: ``u_command_log.g_tag_log[1].u_tag_log.u_macro/we_in`` differs
       and 1,051 registers after the tag log differ. This layout's netlist
       comes from the RTL before 3436eb9; the RTL on disk was 3436eb9's.
       See below.
   * - electrical
     - open: clock slew at the root muxes' ``B2`` pins (the scan_clk input)
       0.525 ns at SS against 0.32 ns, 15 pins; now that the five muxes
       sit at their five ports, the unbuffered scan_clk net spans the die
   * - slack
     - open: setup -46.0 ps at SS (69 endpoints); func hold -26.4 ps at SS,
       -50.9 at TT, -65.5 at FF (8, 18 and 47 endpoints), shift hold
       -51.7 ps at SS from ``scan_in[2]``, shift output hold -24.4 ps at
       ``scan_out[13]``

The rtl finding, again. ``make synth`` of 3436eb9 shows why: the tag log of
ring 1 now takes its write from ``data_write``, the data log's write
register, which also equals ``logged_ring[1]``, and synthesis merged the two
as it had merged ``tag_log_write``. The RTL now drives ``data_write`` from
``logged_ring[1]`` as well. On that RTL, ``signoff run --only
lock,design,bench,mutants`` passed (bench 20 of 20, mutants with the same
two survivors, 6 and 23), and ``make synth`` in a scratch build gave 58,078
cells and 17,115.0 um2 with the macros, so 7,517.8 um2 of standard cells;
both ``logged_ring`` registers are kept, and every log SRAM's write enable
comes from one of them. No layout of this RTL exists yet.

Own checks
----------

``make check-scan gatesim-scan gatesim-reset report-cells report-hold
report-clocks`` on this final database and netlist, with the parasitics
that sign-off extracted in the run above; the hold reports are in
``runs/hold/`` (written by ``scripts/report_hold.tcl``):

- scan: every rule met; the scan shift simulation through all 16 chains and
  the four-state reset run pass on the final netlist.
- cells: hold cells 4.45% of cell area, SLVT 2.06% of cells, outline
  1.486:1, utilization 55.4%.
- clocks at SS on extracted wires: mc_clk mean 379.4 ps (target 350 +/- 40,
  met), skew 146.2 ps; cfg_clk mean 409.5 ps (padded to the estimated
  mc_clk mean, which the extracted wires read lower), so mc_clk to cfg_clk
  reads 104.0 ps against 80 at SS and 68.4 ps at TT; phy_tx_clk 60.3,
  phy_rx_clk 64.7, noc_clk 40.0 ps. SRAM clock pins lead the registers
  around them by -57.9 to +48.8 ps.
- hold: func -26.4, -50.9 and -65.4 ps at SS, TT and FF, as sign-off reads
  it; worst ``rx_*`` input +45.1, +38.4 and +31.2 ps; worst SRAM input
  +80.3, +36.8 and +5.5 ps. In shift mode the script reads -150.6 ps at SS
  where sign-off reads -51.7: the scan ports' reference register, chosen
  with one corner loaded, differs from sign-off's.

Layout picture
--------------

``runs/flow_second_route.png``, drawn by ``flow/image.py`` from the final
DEF of this run.
