Clock rule and the changed-net router
=====================================

Release 1.2's changed-net router held every net that it was not routing
at minimum spacing, and put a reset net on the M5 track beside
``net12743``, the scan_clk branch into ``u_mc_clock_mux.u_mux/B1``, for
62 um (6.70 fF, ``runs/coupling/release_1_2.rst``). Release 2.0 puts a
non-default rule on every clock net above the leaves and has the router
keep it.

The rule
--------

``flow/clock_rule.tcl``, sourced at the end of the tree stage, creates
``clock_double_spacing``: default width, twice the technology LEF's
spacing on the clock layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule spacing (um)
     - Default (um)
   * - M4, M5
     - 0.048
     - 0.024
   * - M6, M7
     - 0.064
     - 0.032

It walks from each clock port through buffers, inverters, delay cells,
clock gates and the root muxes, and from each root mux's B1 pin back to
the scan_clk port, and puts the rule on every net that drives clock path
cells. Leaf nets keep the default rule. The tree builder's own rules
(``CTS_NDR_0`` to ``CTS_NDR_49``, double spacing on M1 to M9, on the 116
root and upper nets that it builds) are taken off first; none of the nets
that our tree stage adds after the builder had one. On release 1.2's
tree, 280 nets get the rule (mc_clk 229, cfg_clk 9, phy_tx_clk 19,
phy_rx_clk 5, noc_clk 13, scan_clk 5).

The rule stops at M4 because clock nets route on M4 to M7 and have only
their pin access below. With the rule on M1 to M7, the changed-net router
rerouting two rule nets (``net12743`` and ``clknet_4_9_0_mc_clock_regs``)
against held wires left 13 spacing violations on M2 to M4 at the trunk's
pins after 16 iterations (48 minutes); with M4 to M7 it routed them clean
in one iteration (6.4 minutes) and its check found no pair closer than the
rule.

Global route of release 1.2's repaired tree (``cts_repair.odb``, the
routing stage's first global route, 4 threads):

.. list-table::
   :header-rows: 1

   * - 
     - Tree builder's rules
     - Rule on M1 to M7
     - Rule on M4 to M7
   * - Overflow
     - 0
     - 0
     - 0
   * - Total demand
     - 1,155,187
     - 1,165,941
     - 1,165,136
   * - Wire of the 280 rule nets (um)
     - 11,935
     - 11,551
     - 11,552
   * - Wire of the 750 leaf nets (um)
     - 25,203
     - 25,219
     - 25,223

The repair after the tree (``flow/cts_repair.tcl``) ran on release 1.2's
tree with the rule in 9 minutes at 4 threads, without ODB-0445 or
GRT-0183, and left hold where release 1.2's left it.

In the routed ECO, resizing 10 clock buffers of that tree and rerouting
the 7 rule nets incrementally left 2 overflowed edges on M4, on which
``global_route -end_incremental`` stops (GRT-0116); without the rule it
left none. ``flow/eco.tcl`` now lets the incremental route go on and
leaves the edges to the detailed router and its check.

The router
----------

``flow/eco_route.py`` keeps a rerouted net's rule in its scratch database
and checks that every routed net has the same rule before, in the scratch
and after. A held rule net's shapes are widened on each layer by the
rule's spacing less the default. The detailed router spaces a widened
shape as a wide wire (0.072 um), so a new wire stays one track further
off than the rule asks. The check after routing fails where a new wire
runs beside another net's wire on the same layer closer than the larger
of the two nets' rule spacings, and names the nets, layer, distance, run
length and place.

Failing case
------------

``make check-clock-rule-counterexample`` (``tests/cases/clock_rule_case.tcl``
and ``.py``) takes a routed database (``$(FLOW_BUILD)/route.odb`` by
default), gives the clock nets the rule, and adds a net between two
buffers along 20 um of the scan_clk branch into the mc_clk root mux, with
tracks 2 to 7 out filled with obstructions so that the neighbouring track
is the nearest free one. Routed without the widening, the new wire takes
that track and the check must fail on it; routed with it, the router must
keep the rule. On release 1.2's final database with the rule added
(9 minutes 48 seconds):

::

   ECO route: rule spacing: routed net clock_rule_case_net and net net12743 on M5: 0.024 um apart over 18.312 um ..., 0.048 um on the rule of net12743
   Clock rule case: the check fails on the new wire beside net12743, as it must
   Clock rule case: clock_rule_case_net to net12743 on M5: 0.120 um over 18.312 um, -3.0 tracks, rule 0.048 um
   check-clock-rule-counterexample: PASS

With the branch held on its rule, the router put the new net on the
other side, three tracks out. The target also fails on a missing input
and on a database whose branch has no rule.

Not run here: detailed routing of the whole design with the rule (the
release 2.0 build does that), and the case on release 2.0's own routed
database.
