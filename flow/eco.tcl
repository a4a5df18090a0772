# Routed timing ECO in six steps: ECO_INPUT to ECO_OUTPUT
#
# Each step runs on extracted parasitics with its own constraints:
#   clock  clock slew at SS, and mc_clk's skew against cfg_clk and itself at
#          SS, TT and FF: clock cells resized or swapped in flavour
#          (clock_eco.tcl); this
#          step always routes its changes, since the steps after it time
#          the clocks on their wires
#   shift  hold in shift mode (shift.sdc), at SS, TT and FF: the scan_in pins
#          into chains that start in the mc_clk tree, which the functional
#          constraints leave unchecked
#   setup  slew, then setup, in func mode at SS alone: with three corners
#          loaded, the repair had not finished ten moves in ten minutes
#   hold   hold in func mode at SS, TT and FF, then slew again
#   setup_wired
#          setup again, at SS, on the wires that the hold step routed: the
#          setup step judged its own changes without their wires, and on
#          the build of 9a0db84's RTL they lost 42.6 ps once routed (from
#          +6.2 to -36.4 ps, 24 endpoints; runs/flow_build_2_0_held.rst)
#   slew   slew, then hold, in func mode at SS, TT and FF, on the wires
#          that the steps before routed: the steps before the hold step
#          judge the nets that an earlier step changed without their wires,
#          and those nets are routed only at the hold step. On the first
#          final database of the mended RTL, the wire of scan_out[3] grew
#          from 39.1 to 47.0 fF that way, and its port buffer's output
#          slew reached 0.341 ns at SS against 0.32 (runs/flow_build_2_0_mended.rst)
# The repair runs inside an incremental global route, the nets whose pins
# changed or moved lose their detailed wires, and the detailed router routes
# them within their new guides, in a window around them (eco_route.tcl). A
# full global route of the routed database instead gave every net new
# guides (runs/flow_second_route.rst), and an extraction in the routing
# session broke the wires (runs/flow_eco_routing.rst). Only the steps with
# ECO_ROUTE=1 route: by default every step but shift and setup. The shift
# and setup steps leave their changed nets with guides and without wires,
# and the next step's extraction gives those nets no wire load: optimistic
# for setup and slew and pessimistic for hold on those nets, until the hold
# step routes them; the setup_wired and slew steps then judge them on their
# wires.

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set step $::env(ECO_MODE)
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners [expr {$step in {setup setup_wired} ? {SS} : {SS TT FF}}]
# The clock gates' GCLK arcs without their when condition, as sign-off reads
# them: with the kit's, scan_en at 1 stops scan_clk at every gate, and the
# shift step saw no register behind a gate (release run)
source [file join [file dirname [info script]] ungated_liberty.tcl]
read_ungated_libraries $corners $build/liberty
read_db $build/$::env(ECO_INPUT).odb
apply_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set eco_hold_margin 5
set eco_setup_margin 5
# repair_design's slew margin, in percent of the limit. At none it found the
# one net over the limit on the routed tree of 1173701 (a scan flop's QN into
# 20.5 fF of wire, 0.344 ns against 0.32 at SS) and left it as it was; at 10
# it sized the flop up (runs/flow_slew_repair.rst)
set eco_slew_margin 10
set stage eco_$step

# Parasitics of the routed wires. The extractor rewrites the wires that it
# reads, so that the detailed router finds them broken: the input is
# extracted in a session of its own (extract.tcl), and this one extracts only
# after it has written its database. The extractor annotates one timing
# corner, so the SPEF is read back for each.
proc read_corners {file} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}
set ::env(EXTRACT_DB) $build/$::env(ECO_INPUT).odb
set ::env(EXTRACT_SPEF) $build/${stage}_before.spef
exec openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] \
  > $build/logs/${stage}_extract.log 2>@1
read_corners $build/${stage}_before.spef

# The SDC after the parasitics, because its port budgets take the register
# nearest each clock's mean arrival as their reference, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc [file join [file dirname [info script]] sram_hold.sdc]
report_worst_slack -max > $build/reports/${stage}_before.txt
report_worst_slack -min >> $build/reports/${stage}_before.txt
report_tns >> $build/reports/${stage}_before.txt

# Each net's pins (supplies aside), with their cells' masters and places: a net whose
# signature changes in the repair loses its detailed wires and is routed again.
# The Vt flavours of a cell share one layout, so a swap of flavour alone keeps
# the wires.
proc net_signatures {} {
  set sigs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
    }
    dict set sigs [$net getName] [lsort $pins]
  }
  return $sigs
}

# The routing stage's layer adjustments
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair with the filler out, inside an incremental global route. The
# resizer estimates the nets that it changes from their placement (it is not
# given the global route as its source, with which it rerouted after every
# move and stalled in the routing stage); the global router collects the
# changed nets and routes them when the increment ends.
remove_fillers
set sigs_before [net_signatures]
global_route -start_incremental
if {$step eq "clock"} {
  source [file join [file dirname [info script]] clock_eco.tcl]
  clock_eco $build/reports/${stage}_changes.txt
} elseif {$step in {setup setup_wired}} {
  # Slew first: sign-off read 43 pins over 0.32 ns at SS on the release
  # run's routed design (data nets of u_pass_through and u_tx_framer, and
  # the scan_mode net to the root muxes), which no stage after placement
  # had repaired
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
} elseif {$step eq "slew"} {
  # Slew, then hold, since the setup step on the wires resizes cells on
  # paths whose hold only the hold step judged at SS, TT and FF. Not the
  # other way round: after repair_timing the resizer takes its estimates
  # from the global routes, and on a trial from the setup_wired step's
  # database repair_design then stopped on a net whose routes reached one
  # of its 8 pins (RSZ-0074, net9516; runs/flow_build_2_0_held.rst)
  repair_design -slew_margin $eco_slew_margin
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin
  apply_dont_use
} else {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin
  apply_dont_use
  # Slew again after the hold buffers (the delay cells are free only for
  # hold): their pins load the nets that they split, and no later step
  # repairs slew
  if {$step eq "hold"} {
    repair_design -slew_margin $eco_slew_margin
  }
}
detailed_placement
source [file join [file dirname [info script]] filler.tcl]
set sigs_after [net_signatures]
set changed {}
foreach name [dict keys $sigs_after] {
  if {[dict exists $sigs_before $name] && [dict get $sigs_before $name] eq [dict get $sigs_after $name]} { continue }
  set net [[ord::get_db_block] findNet $name]
  lappend changed $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[dict size $sigs_after] - [dict size $sigs_before]}] more nets, [llength $changed] changed nets lose their wires"
# The clock rule's double spacing leaves the incremental route a few
# overflowed edges where rule nets are rerouted (2 on M4 after 17 nets of
# a trial on release 1.2's repaired tree), on which it would stop with
# GRT-0116; the detailed router and its check judge them instead.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt
if {!$::env(ECO_ROUTE)} {
  global_connect
  write_db $build/$::env(ECO_OUTPUT).odb
  exit
}

# Detailed routing of the changed nets alone, in a scratch copy of the
# window around their guides with every other wire held
# (flow/eco_route.tcl). The whole-design router visits every region of the
# die in its first two passes however few nets changed, and on the routed
# tree of 1173701 it stopped in its second pass on DRT-1231 at a net that
# the step had not touched (runs/flow_tree_route.rst).
# A step that changed nothing, with every net wired, routes nothing
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unwired }
}
if {$unwired > 0} {
  source [file join [file dirname [info script]] eco_route.tcl]
} else {
  puts "ECO route: every net has its wires, nothing to route"
}
check_antennas -report_file $build/reports/${stage}_antenna.rpt
global_connect
write_db $build/$::env(ECO_OUTPUT).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${stage}_after.spef
read_corners $build/${stage}_after.spef
report_worst_slack -max > $build/reports/${stage}_after.txt
report_worst_slack -min >> $build/reports/${stage}_after.txt
report_tns >> $build/reports/${stage}_after.txt

# Clock-net coupling after the step's routing, in a session of its own. The
# step fails without it, since a held clock net is what its router must keep
# clear of new wires.
set ::env(DB) $build/$::env(ECO_OUTPUT).odb
set ::env(SPEF) $build/${stage}_after.spef
set ::env(CORNER) SS
set ::env(REPORT) $build/reports/${stage}_coupling.txt
if {[catch {exec openroad -no_init -exit [file join [file dirname [info script]] .. scripts report_coupling.tcl] \
    > $build/logs/${stage}_coupling.log 2>@1} message]} {
  file delete $build/$::env(ECO_OUTPUT).odb
  error "ECO: the coupling report failed, see $build/logs/${stage}_coupling.log"
}
