Release run: make signoff from a clean checkout (commit 3e5cb4e)
================================================================

``git clone`` of commit 3e5cb4e beside the specification's lock (so that
sign-off's ``lock`` check reads it), ``build/`` a link to an empty folder
under /var/cache, HOME an empty folder, then::

    make signoff SIGNOFF_ARGS=--record

Every stage ran from the frozen RTL (62c22b4) to GDS and hand-off views,
then ``signoff run`` whole, then our own checks. Stages at 8 threads, routing
at 12 (``ROUTE_THREADS``), sign-off with ``-j 8``. The final stage takes the
routed database (``FINAL_INPUT = route``): the routed ECO is not in this run
(``runs/flow_eco_routing.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (SS, 5% OCV unless named)
   * - Synthesis
     - 58,078 cells, 17,115.0 um2 with the macros
   * - Placement and repair
     - 60,140 cells, 8,769.1 um2, setup met
   * - Scan
     - 16 chains of 686 or 687 flops, 10,978 scan flops, 4 lock-up latches
   * - Clock tree (placement estimate)
     - mc_clk 362.2 / 422.0 / 500.8 ps (min, mean, max), skew 138.7 ps;
       cfg_clk padded by 13 buffers to 416.0 ps; phy_tx_clk skew 68.0,
       phy_rx_clk 12.0, noc_clk 50.2 ps; 26 long leaf nets split. The
       stage's ``repair_design`` ran without a parasitic estimate and
       repaired nothing (``EST-0027``), found here and fixed since
   * - Repair after the tree
     - 5 setup endpoints mended, 3,805 hold buffers on 3,642 endpoints;
       setup +0.2 ps, hold +17.2 / +18.2 / +14.5 ps at SS / TT / FF;
       64,774 cells, 9,393.4 um2, hold cells 4.1% of area, SLVT 1.7%
   * - Global route
     - setup -132.4 ps and hold -21.5 ps before repair; repair on the
       placement estimate (28 buffers on 12 slew violations, 195 setup
       endpoints); after the second global route setup +9.8 ps, hold
       -18.1 ps; no overflow, M2 39.7%, M3 36.8%, M4 35.3%, M5 20.7%,
       M6 33.9%, M7 3.3%
   * - Detailed route
     - 0 violations, 0 antenna violations, 664,546 um of wire, 712,074
       vias; 1 h 14 min at 12 threads, peak 31.2 GB
   * - Final database (our extraction)
     - 64,802 cells, 9,400.4 um2; setup -12.2 ps on mc_clk (7 endpoints,
       -35.6 ps in all); hold +15.3 / -9.2 / -23.6 ps at SS / TT / FF (0,
       6, 29 endpoints); hold cells 4.1% of area, SLVT 2.0%

Sign-off
--------

Filled in below from ``build/signoff/bise_eru`` of this run.
