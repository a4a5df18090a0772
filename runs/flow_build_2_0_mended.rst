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
