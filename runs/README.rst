Runs
====

One row per run that decided something. Setup is at SS with 5% OCV. Before
the clock tree the clocks are ideal and the parasitics estimated, so hold,
overflow and DRC have no figure yet. Area is standard-cell area without taps
and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``flow_window_depth``: synthesis at depths 16, 32, 48
     - floorplan
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 8,238 / 8,870 / 9,557
   * - ``flow_repair_stall``: first global placement
     - global placement, stopped
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_first_placement``: depth 16, first RTL
     - placement repair
     - +1.4 (mc_clk)
     - 0
     - not run
     - not run
     - not run
     - 9,081
   * - ``flow_checks``: CI checks on a broken copy
     - global placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_rtl_fix_placement``: depth 16, log SRAM inputs registered
     - placement repair
     - +0.9 (mc_clk)
     - 0
     - not run
     - not run
     - not run
     - 8,756
   * - ``own_checks``: scan stitching, own checks on bad inputs
     - scan stitching
     - -12.2 (ideal clocks)
     - -66.6
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_clock_tree``: first trees, repair after the tree
     - repair after the tree
     - -0.2 (mc_clk)
     - -0.2
     - +19.5 (FF, func)
     - not run
     - not run
     - 9,414
   * - ``flow_first_route``: fourth try, final stage without the ECO
     - final database and GDS
     - -63.6 (mc_clk, extracted)
     - -3,284.4
     - -215.6 TNS at FF (16 endpoints)
     - 0
     - 0 (router)
     - 9,423
   * - ``flow_signoff_first``: first whole ``signoff run`` on the first routing
     - sign-off (FAIL)
     - -63.6 (func SS)
     - -3,284
     - -10.5 TT, -26.1 FF (func); -32.6 SS (shift)
     - 0
     - pass (deck on 77 of 384 windows)
     - 9,423
   * - ``flow_second_route``: trees at the ports, ECO stopped, final without it
     - final database, GDS, sign-off without drc and the SDC audits
     - -46.0 (func SS, sign-off)
     - -1,639
     - -26.4 SS, -50.9 TT, -65.5 FF (func); -51.7 SS (shift)
     - 0
     - 0 (router); drc not run
     - 9,411
   * - ``flow_release``: ``make signoff`` from a clean checkout of 3e5cb4e,
       frozen RTL, no routed ECO
     - whole sign-off (FAIL) and own checks
     - -12.2 (func SS, sign-off)
     - -35.6
     - -9.2 TT, -23.6 FF (func); -2.5 SS, output -27.8 SS (shift)
     - 0
     - 0 (router); drc pass
     - 9,400
   * - ``flow_eco_routing``: cause of the ECO's router failure, fix, trials
     - routed ECO, first step (trial)
     - not timed
     - not timed
     - shift step: 7 hold buffers on 6 endpoints
     - not run
     - 926,634 at 30% before the fix; 2 after the fourth pass with it
     - not measured
   * - ``flow_clock_balance``: mc_clk skew, tree stage trials on the
       release run's stitched database
     - clock tree (estimate)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``own_hold_reference``: our hold reports against sign-off's on the
       release database, clock gates timed as sign-off times them
     - reports only
     - not timed
     - not timed
     - equal to sign-off's to 0.1 ps in both modes at SS, TT and FF
     - not run
     - not run
     - 9,400
   * - ``flow_clock_estimate``: clock arrivals of the estimate against
       extraction, tree-stage trials A to C, balance on the global route
     - clock tree (estimate, global route)
     - not timed
     - not timed
     - not run
     - none at global route (trial)
     - not run
     - not measured
   * - ``flow_tree_route``: tree stage of 1173701 routed on the release
       run's stitched database, ECO hold step stopped, final without it
     - final database, GDS, partial sign-off (timing from its sessions)
     - -0.4 (func SS, sign-off)
     - -0.4
     - +4.4 SS, -17.9 TT, -34.6 FF (func); -44.2 SS output (shift)
     - 0
     - 0 (router); drc not run
     - 9,433
   * - ``flow_clock_eco``: routed ECO with its clock step and the
       changed-net router, on the routed tree of 1173701 (working build)
     - final database, GDS, sign-off without the SDC audits and clocks
     - +5.7 (func SS, sign-off)
     - 0
     - +16.8 SS, +10.9 TT, +3.2 FF (func and shift); output +21.8 SS (shift)
     - 0
     - 0 (router); routing and drc (77 of 384 windows) passed
     - 9,445
   * - ``flow_slew_repair``: slew repaired in the routed ECO, whole
       sign-off and own checks (working build); a clean checkout built to
       the same final database
     - final database, GDS, views, whole sign-off (FAIL only on two pending
       rows and ``record``), own checks
     - +6.1 (func SS, sign-off)
     - 0
     - +17.2 SS, +11.2 TT, +4.7 FF (func and shift); output +21.5 SS (shift)
     - 0
     - 0 (router); routing, lvs and drc (77 of 384 windows) passed
     - 9,446
   * - ``flow_release_1_0``: release 1.0, ``make signoff`` from clean
       checkouts, with ``--record`` (3b3dd1c) and then with ``--release``
     - final database, GDS, views, whole sign-off (SIGNOFF PASS, 28
       checks), own checks
     - +6.1 (func SS, sign-off)
     - 0
     - +17.2 SS, +11.2 TT, +4.7 FF (func and shift); output +21.5 SS (shift)
     - 0
     - 0 (router); routing, lvs and drc (77 of 384 windows) passed
     - 9,446
   * - ``flow_window_eco``: release 1.1's ECO on release 1.0's final
       database, the cfg_clk window of 20 ps (working build)
     - final database, GDS, sign-off's frozen, slack, routing and seven
       more checks
     - +6.1 (func SS, sign-off, with the window); cfg_clk to mc_clk +8.7
     - 0
     - +17.2 SS, +11.2 TT, +4.7 FF (func and shift); cfg_clk to mc_clk
       -14.9 before, +8.4 after at FF, with the window
     - 0
     - 0 (router, 16 nets); routing passed
     - 9,447
   * - ``flow_release_1_1``: release 1.1, ``make signoff`` from clean
       checkouts, with ``--record`` (ed262d2) and then with ``--release``
       (07b3991)
     - the ECO, final database, GDS, views, whole sign-off of
       ``bise_eru_1_1`` (SIGNOFF PASS, 30 checks with ``record`` and
       ``frozen``), own checks
     - +6.1 (func SS, sign-off, with the window)
     - 0
     - +17.2 SS, +11.2 TT, +4.7 FF (func and shift); cfg_clk to mc_clk
       +8.4 FF with the window
     - 0
     - 0 (router); routing, lvs and drc (77 of 384 windows) passed
     - 9,447
   * - ``flow_inject_eco``: release 1.2's ECO on release 1.1, first run, sign-off of ``120e18c``
     - ECO, sign-off
     - +4.8
     - 0
     - +16.5 / +10.7 / +4.7 (SS / TT / FF)
     - none
     - 0 (drc passes); electrical and clocks fail
     - 9,462.2
   * - ``flow_inject_eco``: third run (slew repair), flow's extraction
     - ECO, final
     - not read at SS
     - not read
     - +11.0 / +4.7 (TT / FF)
     - none
     - router and its check clean
     - not measured
   * - ``flow_inject_eco``: third run, trial sign-off (scratch configuration, function checks left out)
     - sign-off items
     - -9.5 (func SS, ``u_tx_framer.inject_armed``)
     - 1
     - +17.0 / +11.0 / +4.7 (SS / TT / FF)
     - none
     - 0 (routing, drc pass); electrical passes
     - not read
   * - ``flow_inject_eco``: fourth run (gates beside their flops), trial sign-off and own checks
     - ECO, final, GDS, sign-off items, own checks
     - +5.1 (func SS, release 1.1's path; +338.4 at ``inject_armed``)
     - 0
     - +16.7 / +10.9 / +4.7 (SS / TT / FF)
     - none
     - 0 (routing, drc, lvs pass); electrical and clocks pass
     - 9,465.8
   * - ``flow_release_1_2``: release 1.2, ``make signoff SIGNOFF_ARGS=--release``
       from a clean checkout of 95e7cad and an empty ``build/``
     - every stage of release 1.0, both ECOs, final database, GDS, views,
       whole sign-off of ``bise_eru_1_2`` (SIGNOFF PASS, 30 checks with
       ``record`` and ``frozen``), own checks
     - +5.1 (func SS, sign-off, with the window)
     - 0
     - +16.7 SS, +10.9 TT, +4.7 FF (func and shift); shift output hold
       +8.5 SS at ``scan_out[15]``
     - 0
     - 0 (router); routing, lvs and drc (77 of 384 windows) passed
     - 9,466
   * - ``coupling/release_1_2``: clock-net coupling of release 1.2 at SS
     - report on the final database
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_clock_rounds``: the three-corner clock step, one round and six rounds on release 1.2's database
     - routed clock step, not routed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_clock_rule``: the clock rule on release 1.2's tree, global route, repair and the router's failing case
     - global route, repair after the tree, changed-net routing
     - not timed
     - not timed
     - +14.8 / +18.6 / +14.7 (repair after the tree)
     - 0 (global route)
     - 0 at the rule nets
     - not measured
   * - ``flow_spares``: release 2.0's netlist with the spare clusters, first placed database
     - placement, scan stitching, early and partial sign-off
     - not read
     - not read
     - not run
     - not run
     - not run
     - 8,764.8 (and 200.0 of spares)
   * - ``flow_tree_2_0``: four trials of the tree stage on release 2.0's stitched netlist
     - clock tree (placement estimate)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not measured
   * - ``flow_route_2_0_first``: release 2.0 working build, first detailed routing, stopped in its third iteration
     - detailed routing, stopped
     - -0.4 (repair after the tree, estimate)
     - -0.4
     - +23.7 / +25.2 / +14.6 (estimate)
     - 0 (global route)
     - 3,119 after the second iteration
     - 9,721.9 (and 200.0 of spares)
   * - ``flow_route_2_0_second``: release 2.0 working build, first complete routing, and its routed clock step (trial)
     - detailed routing, clock step
     - -19.6 (routed, before the setup step)
     - -551.8
     - +0.3 (the ECO's reading after the clock step)
     - 0 (global route)
     - 0
     - not read
   * - ``flow_build_2_0_mended``: release 2.0 working build from the mended RTL (``053a214``), to GDS, with a trial sign-off of slack and electrical
     - GDS
     - +10.4 (trial sign-off)
     - 0
     - +19.0 / +19.3 / +6.3 (trial sign-off, func)
     - 0 (global route)
     - 0 (router); 76 pins over the slew limit
     - 9,794.3 (and 200.0 of spares)
   * - ``flow_build_2_0_clean``: release 2.0 from an empty build folder (RTL of ``9a0db84``, scripts of ``0c1b6c2``), to GDS, with the record run
     - record run (SIGNOFF PASS, VIEWS PASS, OWN CHECKS PASS)
     - +5.8 (sign-off)
     - 0
     - +20.5 / +10.2 / +5.2 (sign-off, func); shift +16.2 / +18.1 / +5.2
     - 0 (global route)
     - 0 (router, sign-off drc)
     - 10,166.2 (and 200.0 of spares)
