Release 2.0: working build from the mended RTL
==============================================

The RTL freeze moved to ``053a214`` (``runs/rtl_receive_replay_faults.rst``),
so the working build of release 2.0 was made again from synthesis, with the
scripts of that commit: ``make gds`` on an empty ``build/`` (the machine's
cache folder had been emptied), started at 02:44 UTC on 2026-12-28, at the
pinned thread counts (8 for the stages to the tree's repair, 12 for
routing). A first start on ``0e77b7d``, an earlier form of the receive
checker's mend, was stopped in the tree's repair when the message model
found a fault in that form. Every figure here is from the run on
``053a214``.

Synthesis to the tree's repair
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - This build
     - Trial on the RTL before the mends (``8b8b624``, 4 threads)
   * - placement
     - flops after the scan swap
     - 11,021
     - 10,997
   * - scan stitching
     - worst setup slack, placement estimate
     - -9.1 ps (TNS -21.6)
     - not read
   * - tree's repair
     - worst setup slack, mc_clk
     - +0.7 ps
     - -0.4 ps
   * - tree's repair
     - standard cells, cell area
     - 65,961, 9,782.1 um2
     - 65,197, 9,720.2 um2
   * - tree's repair
     - hold cells
     - 2,996 (3.1% of area)
     - 3,118 (3.3%)
   * - tree's repair
     - SLVT cells
     - 2,511 (3.8%)
     - 2,433 (3.7%)

The mends add 24 flops (the match window's count of writes without an
entry, the checker's newest write retired in order and its registered slot
decisions). The tree stage cloned 43 clock gates into groups of at most 24
registers (339 clones).

Clock latency on the placement estimate after the tree stage
(``build/flow/reports/cts_insertion.txt``, mean of early and late arrival):

.. code-block:: text

   clock       corner  sinks       min      mean       max      skew
   mc_clk      SS       8523     307.0     354.7     394.8      87.8
   mc_clk      TT       8523     239.8     276.5     310.6      70.8
   mc_clk      FF       8523     202.3     235.6     266.5      64.1
   cfg_clk     SS        139     359.8     361.4     362.5       2.7
   phy_tx_clk  SS        865     194.0     227.5     236.8      42.8
   phy_rx_clk  SS        381     187.5     199.3     212.4      24.9
   noc_clk     SS       1155     262.6     272.9     292.2      29.6

Routing
-------

The routing stage marked 11 signal nets on the clock rule as clock nets
(scan_clk, the clock ports' nets and the scan_clk branches), so they are
routed on M4 to M7. Global routing ended with no overflow and 815,829 um
(M2 41.4%, M3 38.2%, M4 37.6%, M5 21.6%, M6 35.9%, M7 4.2%; the first
complete routing of the earlier RTL: 799,568 um).
The repair between the two global routes worked on 81 violating endpoints.

.. list-table:: Detailed routing, 12 threads
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Time
   * - 0
     - 24,854
     - 21.0 min
   * - 1
     - 3,149
     - 30.3 min
   * - 2
     - 2,382
     - 14.4 min
   * - 3
     - 101
     - 8.0 min
   * - 4 to 11 (guides and stubborn tiles)
     - 1, then 0
     - 3 min
   * - all
     - 0 violations, 0 antenna violations
     - 1 h 17 min (14 h 11 min of processor time), peak 31.5 GB

The routed wire is 691,109 um. The first complete routing of the earlier
RTL took 3 h 12.5 min at the same thread count with about the same
violations per iteration, on another machine of this kind that was running
trials beside it; the cause of the difference was not looked into.

The clock rule's 1,036 nets (``make report-rule-layers``,
``runs/clock_rule/rule_layers_route_2_0_mended.txt``) have 1,014 um of their
12,513 um on M2 and M3 (the earlier routing: 1,456 um), and one net has more
than 10 um there, the mc_clk tree net ``clknet_4_13_0_mc_clock_regs`` (35.1 of
90.0 um); the scan_clk branches, which had 481 um on M2 and M3, now lie on
the rule's layers.

Routed ECO steps
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Before
     - After (the step's own reading)
   * - clock
     - 10 rounds, 11 cells changed (Vt swaps and sizes of tree buffers and
       SRAM taps), 62 nets routed, 2 of them again after the check
     - mc_clk skew 79.6 / 64.4 / 61.9 ps at SS / TT / FF, mean 343.4 ps at SS
     - 60.2 / 56.8 / 56.9 ps, mean 346.8 ps
   * - shift
     - 60 hold buffers
     - hold -28.1 ps (``scan_out[0]``), TNS -93.8 ps
     - met
   * - setup
     - slew repair: 38 buffers on 36 nets, 6 cells sized; setup: 21 cells sized
     - setup -1.3 ps at SS
     - +10.2 ps
   * - hold
     - 24 hold buffers; the 574 nets changed since the clock step routed in 4
       attempts, with 0 violations
     - hold -14.5 ps
     - +5.8 ps (setup +10.4 ps)

Clock-net coupling at SS after the clock step (``make report-coupling``'s
report, written by the step): trunk nets 32.9% of their wire capacitance
(release 1.2: 51.3%), leaf nets 42.2%; after the hold step 32.7% and 42.3%.

Final database
--------------

The final stage's reports (one extraction, read at every corner):

.. code-block:: text

   group          WNS (ps)   TNS (ps)   failing
   cfg_clk           428.3        0.0         0
   mc_clk             10.4        0.0         0
   corner   WNS (ps)   TNS (ps)   failing
   SS           19.3        0.0         0
   TT           19.3        0.0         0
   FF            6.3        0.0         0
   standard cells         66084
   cell area (um2)       9794.3
   hold cells              3081    3.2% of area
   SLVT cells              2571    3.9%

Hold at the SRAM inputs on that extraction (``make report-hold`` at TT and
FF in the func mode): +36.0 ps at TT
(``u_rx_fifo.g_sram[3].u_sram.u_macro/wdata_in[53]``) and +13.8 ps at FF
(``u_command_log.g_data_log[3].u_data_log.u_macro/addr_in[3]``), against the
aim of +10 ps. These are the flow's figures, not sign-off's.

The final stage's electrical report has **76 pins over the 0.32 ns slew
limit**. 75 are scan enable (SE) pins: 61 of the wide clock gates'
clones, 2 of the gates themselves, and 12 flops on the same nets, up to
0.554 ns at ``u_tx_framer.u_head_clock_gate.u_icg_clone_13/SE``. The other
is the output of ``scan_out_port_buffer_3`` (0.341 ns), which was not looked
into. The buffers that
drive those nets are fast (0.065 ns at the driver of that pin, a BUFx24 on
a net of 79 pins and 57 fF of wire); the slew is lost in the routed wire to
the clones, which the tree stage placed at the centres of their register
groups after the clones had taken their SE pins from the original gate's
net. The scan enable tree is repaired at placement and in the tree stage,
with its case analysis lifted, and on the placement estimate alone; no
later stage repairs it, because ``repair_design`` skips nets held by case
analysis. A trial on the final database with the case lifted and the ECO's
10% slew margin found only 7 violations of its own reading, repaired 6
nets with 5 buffers and 1 sizing, and left all 76 pins as they were, so
lifting the case in the ECO's slew repair alone is not the repair. On the
tree stage's database and the placement estimate, with the case lifted,
``u_icg_clone_13/SE`` had 0.282 ns, under the limit, so the tree stage's
repair left it; the clone stands at (122.1, 109.4) um, about 100 um from
its net's driver at (40, 51) um and the frame registers around it. The
estimate gives about half the routed slew on such a wire. The miss stands
in ``signoff/pending`` until a layout without it.

Two other repairs were tried on these databases and not taken: lifting the
case analysis in the routed ECO's slew repair (above), and a 50% slew
margin in the tree stage's repair, which added 1,172 buffers over the whole
design on ``cts.odb`` and still left 28 SE pins over 0.25 ns on the
estimate. The tree stage now connects each gate, once it stands among its
registers, to the scan enable net of the nearest register that it gates
(``local_scan_enable`` in ``flow/clock_procs.tcl``). A run of the changed
tree stage on this build's stitched database, outside the build, moved 367
gates' SE pins, and on its placement estimate no SE pin is over 0.16 ns:

.. list-table:: SE pins on the tree stage's placement estimate, SS, case lifted
   :header-rows: 1

   * - Tree stage
     - Over 0.16 ns
     - Over 0.25 ns
     - Worst
   * - this build
     - 250
     - 33
     - 0.293 ns (``u_tx_framer.u_frame_clock_gate.u_icg_clone_15/SE``)
   * - with the local scan enable
     - 0
     - 0
     - 0.157 ns (``u_tx_framer.g_queue[3].u_entry_clock_gate.u_icg_clone_3/SE``)

The routed figure of that change is still to be read. The working build
was made again through the tree's repair with it (``make cts_repair``):
setup +0.7 ps on mc_clk on the estimate as before, 65,958 standard cells
and 9,780.9 um2 (3 cells fewer), 2,996 hold cells; routing and the ECO
follow.

A trial sign-off on this final database (``signoff run
signoff/bise_eru_2_0.toml --only slack,electrical,clocks`` with its own
output folder, 4 jobs; not a sign-off of record) passed ``slack`` (36 of 36:
setup +10.4 ps at SS; hold +19.0 / +19.3 / +6.3 ps at SS / TT / FF in the
func mode and +22.1 / +19.3 / +6.3 in the shift mode) and failed
``electrical`` on the same pins (76 over at SS, 69 at TT, 70 at FF, in both
modes, worst 0.554 ns at FF). Its ``clocks`` check had not ended when the
session's work was landed, and was ended with it.

The port buffer's output
------------------------

``scan_out_port_buffer_3/Y`` (0.341 ns at SS on the first final database)
was read on that database and its extractions (the ``eco_clock_after`` and
``eco_hold_after`` SPEF files of the same build). The buffer is a
``BUFx2_ASAP7_75t_L`` at (79.0, 107.5) um, where scan stitching put it
beside the chain's last register (``u_tx_framer.g_queue[0].entry[40]_reg``),
and its pin stands at (230.9, 6.2) um on the east edge, 253 um away along
the axes. After the clock step the net ``scan_out[3]`` had 39.1 fF of
wire; on the final database it had 47.0 fF, so it was routed again in the
hold step, after the shift or setup step had changed it and left it without
wires. The setup and hold steps' slew repairs read that net from an
extraction that gave it no wire, and no step after the hold step's routing
repaired slew. The same repair on the final database with its own
extraction (``repair_design -slew_margin 10`` at SS, func constraints, a
trial outside the build) found that one net and resized its buffer.

The routed ECO now ends with a slew step (``eco_slew``: extraction of the
hold step's wires, ``repair_design`` at the ECO's 10% margin in func mode
at SS, TT and FF, its changed nets routed as in the other steps), and the
final stage takes its database.

Second layout of the mended RTL, and its sign-off
-------------------------------------------------

Scripts of ``97ab504`` (the local scan enable and the ECO's slew step), in
the working build (tree stage and repair made at ``5a5618a``, identical
inputs), 12 threads for routing and the ECO, 2026-12-28.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Ended
   * - routing (started 06:46; detailed routing 1 h 28 min, 0 violations, 0 antenna)
     - 08:23
   * - ECO clock step (6 cells, cost 72.8 -> 61.9 ps: mc_clk spread 61.9 / 56.4 / 55.2 ps at SS / TT / FF, mean 342.5 ps at SS)
     - 08:46
   * - ECO shift step (25 hold buffers)
     - 08:53
   * - ECO setup step (23 endpoints)
     - 08:56
   * - ECO hold step (21 hold buffers, 2 slew nets; setup +5.4, hold +4.85 ps on the flow's extraction)
     - 09:38
   * - ECO slew step (3 nets over the 10% margin, 1 buffer, 2 nets routed)
     - 09:46
   * - final database, GDS (``final_electrical.txt`` empty: no pin over a limit)
     - 09:50

The first ``signoff run`` on it failed only ``electrical``, on the pending
row itself ("nothing fails under the pending row"); it was ended, the row
removed (``2b63a2d``), and the full run made again with its own output
folder (``signoff run signoff/bise_eru_2_0.toml -j 8``, 10:08 to 11:53):
**28 passed; failed: record** (no row for ``bise_eru_2_0`` in
``runs/signoff.csv`` yet: the record run writes it); not applicable:
frozen, antenna, rebuilt, levels, faults. Verdict lines:
``runs/signoff_2_0_mended/signoff_verdicts.txt``. Figures: setup +5.3 ps
at SS; hold +20.1 / +18.3 / +5.1 ps at SS / TT / FF in func and
+24.1 / +19.2 / +5.1 in shift; electrical 13 of 13 (no pin over in
either mode at any corner); structure 7 of 7 with the narrowed
``axi_wdata`` allowance; bench 20 of 20, coverage 100% lines / 99.7%
branches, mutants 28 of 30 and 20 of 20; power 106.6 mW; IR drop 2.44%.

Own checks (``make own-checks``, sign-off's parasitics of the ended first
run of the same database): the first pass failed the gate-level chain
trace and the clock report's sink count on the 218 spare flops alone;
both leave ``spare_*`` out by name now (``cc92179``), and the second pass
gave **OWN CHECKS PASS** (``runs/signoff_2_0_mended/own_checks.txt``):
16 chains of 688 to 689 flops; mc_clk skew 65.2 / 57.0 / 55.5 ps at
SS / TT / FF, mc_clk to cfg_clk 53.4 / 31.0 / 40.3 ps, mean insertion
343.7 ps at SS (cfg_clk 356.9); hold at the SRAM inputs +31.2 ps at TT and
+12.9 at FF; hold cells 3.17%, SLVT 3.91%; spares 2.04% of standard-cell
area; trunk coupling 33.6% at SS. The hold and port reports were not kept
in ``runs/hold`` and ``runs/ports``, which hold release 1.2's.

Views: ``make views`` passed; ``make check-views`` **failed one check**:
Liberty FF, ``pass_out``: clock-to-output at 4 fF on ``pass_out[272]``
(fall) is 8.22 ps below the block (246.2 against 254.4 ps), over the
check's 8.0 ps bound (SS 6.78, TT 7.67). The view lumps the load at the
output buffer, and ``pass_out[270]`` to ``[279]`` have their BUFx2 buffers
about 125 um from their pins (41.2 ps of wire at FF); release 1.2 read
6.1 ps there. The bound stays as it is, and the miss is listed.
(``runs/signoff_2_0_mended/check_views.txt``).
