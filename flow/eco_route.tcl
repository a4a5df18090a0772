# Routed ECO: detailed routing of the nets without wires, every other wire held
#
# To be sourced by flow/eco.tcl (not yet: it has not run in a routed ECO) once the incremental global route has given the
# changed nets their guides. It uses that script's build, stage and layer
# settings and leaves the session's database with every net routed.

set route_helper [file join [file dirname [info script]] eco_route.py]
set route_margin 1.0
set route_input $build/${stage}_route_input.odb
set route_scratch $build/${stage}_route_scratch.odb
set route_output $build/${stage}_route_output.odb

# Nets to route
set route_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  lappend route_nets [$net getName]
}
puts "ECO route: [llength $route_nets] nets without wires"

# Scratch routing
# The detailed router has no incremental mode: on the whole design its
# first two passes reroute every net of the die. The scratch copy keeps
# only the cells and wires within the margin (um) of the changed nets'
# guides, holds every other net's wires as fixed shapes, and blocks the
# rest of the die, so that the router sees and moves nothing else.
write_db $route_input
if {[catch {exec openroad -python -exit $route_helper route $route_input $route_scratch \
      --drc-report $build/reports/${stage}_drc.rpt --threads $::env(FLOW_THREADS) \
      --signal-layers $min_routing_layer-$max_routing_layer \
      --clock-layers $min_clock_layer-$max_routing_layer --margin $route_margin \
      > $build/logs/${stage}_route.log 2>@1}]} {
  error "ECO route: scratch routing failed, see $build/logs/${stage}_route.log"
}

# Splice
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $route_scratch
set scratch_block [[$scratch_db getChip] getBlock]
foreach name $route_nets {
  set source [$scratch_block findNet $name]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    error "ECO route: $name has no wires in $route_scratch"
  }
  set wire [odb::dbWire_create [[ord::get_db_block] findNet $name]]
  $wire append [$source getWire]
}
odb::dbDatabase_destroy $scratch_db

# Checks
# Held wires against the input, routed wires against the scratch, each
# routed net in one piece, the router's check_drc around the routed nets,
# and their antennas
write_db $route_output
if {[catch {exec openroad -python -exit $route_helper check $route_input $route_scratch $route_output \
      --threads $::env(FLOW_THREADS) --drc-report $build/reports/${stage}_drc_check.rpt \
      > $build/logs/${stage}_route_check.log 2>@1}]} {
  error "ECO route: checks failed, see $build/logs/${stage}_route_check.log"
}
puts "ECO route: [llength $route_nets] nets routed and checked"
