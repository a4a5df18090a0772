Flow checks seen failing on a broken placement
==============================================

The CI target ``make flow-ci`` runs the flow through global placement and then
two scripts of our own: ``flow/ci_checks.tcl`` (constraints, unconstrained
endpoints, macro legality, supplies) and ``scripts/check_floorplan.tcl``
(outline, utilization, keep-outs, pin sides, macro orientation, routing
layers, scan swap). Each check was run once on a copy of the depth-16 design
that we broke on purpose, to see that it fails with a message that names the
fault.

How the broken inputs were made
-------------------------------

A scratch Tcl script read ``build/flow/global_place.odb`` and wrote a copy to
``build/flow/broken/`` after these edits:

* one transmit register file moved 12 um west, onto its neighbour, and
  another turned from R0 to MY in place, so its pins face a macro's back;
* the VDD pin of ten standard cells disconnected;
* ``sch_cmd[3]`` moved to the south edge and ``pass_out[100]`` moved 2 um up.

The SDC copy added ``set_false_path -hold -to [get_ports no_such_port]`` and
``set_max_delay 500 -from [get_pins no_such_cell/Q]``. A second SDC copy
dropped the output delays of ``pass_out``. A settings copy sourced
``flow/settings.tcl`` and then set the top routing and pin layer to M8 and the
start utilization to 60%. The checks then ran as::

   FLOW_BUILD=build/flow/broken FLOW_SDC=build/flow/broken/func_unmatched.sdc \
     openroad -no_init -exit flow/ci_checks.tcl
   FLOW_BUILD=build/flow/good FLOW_SDC=build/flow/broken/func_unconstrained.sdc \
     openroad -no_init -exit flow/ci_checks.tcl
   FLOW_BUILD=build/flow/broken PLACED_DB=build/flow/broken/global_place.odb \
     FLOW_SETTINGS=build/flow/broken/settings_bad.tcl \
     openroad -no_init -exit scripts/check_floorplan.tcl

Results
-------

Every run exited with status 1. The lines below are from their logs,
shortened.

``flow/ci_checks.tcl`` on the broken copy::

   FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found.
   FAIL sdc: [WARNING STA-0363] pin 'no_such_cell/Q' not found.
   FAIL macros: u_tx_fifo.g_sram\[3\].u_sram.u_macro overlaps u_tx_fifo.g_sram\[2\].u_sram.u_macro
   FAIL placement: DPL-0033
   FAIL supplies: 10 supply pins are not connected
   FAIL flow checks: macros placement sdc supplies

``flow/ci_checks.tcl`` on the unbroken placement, with the ``pass_out``
output delays dropped (one line for each of the 576 bits)::

   FAIL constrained: pass_out[0] is not constrained
   FAIL flow checks: constrained

``scripts/check_floorplan.tcl``::

   FAIL layers: signals route on M2 to M8, not M2 to M7
   FAIL layers: pin layer M8 is outside M4 to M7
   FAIL utilization: the settings start at 60.0%, not 52%
   FAIL utilization: start utilization is 52.1%, more than 2 points from 60%
   FAIL orientation: u_tx_fifo.g_sram\[0\].u_sram.u_macro (MY) faces the back of u_tx_fifo.g_sram\[1\].u_sram.u_macro
   FAIL orientation: u_tx_fifo.g_sram\[1\].u_sram.u_macro (MY) faces the back of u_tx_fifo.g_sram\[2\].u_sram.u_macro
   FAIL orientation: u_tx_fifo.g_sram\[3\].u_sram.u_macro faces u_tx_fifo.g_sram\[1\].u_sram.u_macro across 4.48 um, the channel is 8.0 um
   FAIL keepouts: 1802 cells in all lie within a macro halo
   FAIL pins: sch_cmd[3] is on the south-west edge, not north
   FAIL pins: pass_in[100] and pass_out[100] are not at the same height
   FAIL floorplan checks: keepouts layers orientation pins utilization

The macro grid check was added afterwards and shown failing on a second copy,
with one SRAM moved by 27 nm across and 24 nm up::

   FAIL grid: u_command_log.g_data_log\[0\].u_data_log.u_macro is off the site grid
   FAIL grid: u_command_log.g_data_log\[0\].u_data_log.u_macro has its pins off the M4 tracks

The keep-out failure comes from reading the globally placed copy, whose cells
are not yet legal. CI reads the copy that ``flow/ci_checks.tcl`` legalizes
(``ci_legalized.odb``), where the same check passes on the unbroken design.

On the unbroken design ``check_setup`` lists the five reset synchronizers'
first stages as unconstrained, because the functional SDC bounds ``rst_*_n``
with ``set_max_delay`` alone. ``report_checks`` times them in the path delay
group, so the check passes an endpoint that has a constrained path and fails
the rest. The sign-off tool's early run gives the same reading (``timed by
set_max_delay alone, with no port budget``).

Not shown failing: ``check_power_grid``, which passed on every copy, since
disconnecting cell pins leaves the grid's own shapes connected. Its failure
is covered by the count of unconnected supply pins above.
