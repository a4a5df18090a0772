# Routed ECO: detailed routing of the nets without wires, every other wire held
#
# Sourced by flow/eco.tcl once the incremental global route has given the
# changed nets their guides. It uses that script's build, stage and layer
# settings and leaves the session's database with every net routed.

set route_helper [file join [file dirname [info script]] eco_route.py]
set route_margin 1.0
set route_end_iteration 16
set route_input $build/${stage}_route_input.odb
set route_scratch $build/${stage}_route_scratch.odb
set route_output $build/${stage}_route_output.odb

# Nets to route
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    lappend names [$net getName]
  }
  return $names
}
set route_nets [unwired_nets]
puts "ECO route: [llength $route_nets] nets without wires"

# Takes the wires off a net named by the router or the check, so that the
# next attempt routes it with the changed nets
proc unwire_net {net reason} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  if {[llength [$net getGuides]] == 0} {
    error "ECO route: $reason: net [$net getName] has no global route guides"
  }
  puts "ECO route: $reason: net [$net getName] loses its wires"
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The nets of every cell within a radius (um, one by default) of a box (um),
# for a violation that comes back on nets that are routed already
proc unwire_around {x1 y1 x2 y2 reason {radius 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left_edge [expr {round(($x1 - $radius) * $dbu)}]
  set bottom [expr {round(($y1 - $radius) * $dbu)}]
  set right_edge [expr {round(($x2 + $radius) * $dbu)}]
  set top [expr {round(($y2 + $radius) * $dbu)}]
  set more 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left_edge || [$box xMin] > $right_edge || [$box yMax] < $bottom || [$box yMin] > $top} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        incr more [unwire_net $net $reason]
      }
    }
  }
  return $more
}

proc pin_net {pin} {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term_name [string range $pin [expr {$split + 1}] end]
  set net NULL
  if {$inst_name eq "PIN"} {
    # A port: the router names it PIN/port
    set bterm [[ord::get_db_block] findBTerm $term_name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  } else {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "ECO route: DRT-1231 names $pin, which is not a connected pin of the design"
  }
  return $net
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Scratch routing
# The detailed router has no incremental mode: on the whole design its
# first two passes reroute every net of the die. The scratch copy keeps
# only the cells and wires within the margin (um) of the changed nets'
# guides, holds every other net's wires as fixed shapes, and blocks the
# rest of the die, so that the router sees and moves nothing else.
#
# These outcomes send it round again, at most route_attempts times, each
# with more nets to route and never with fewer:
#   - the router stops on a pin without an access point (DRT-1231) on a net
#     that the repair did not touch, whose held wires leave the pin no way
#     in: that net loses its wires too, the cure that the router's stop
#     calls for, limited to the nets that it names;
#   - the router leaves violations after route_end_iteration iterations:
#     every net that they name, and every net of a cell that they name,
#     loses its wires;
#   - the check of the spliced result finds check_drc markers on a routed
#     net that come back in a box centred on them with the global route's
#     cell grid, which sets check_drc's tiles, moved twice (not only at a
#     tile's edge): every net named by such a marker, held ones included, and
#     every net with a shape within 0.05 um of it on its layer loses its
#     wires, so that the router meets the pair as nets and not as a held
#     shape (held shapes are blocks, against which the router did not keep
#     corner spacing or end-of-line keep-out: the clock and hold steps of
#     the routed tree of 1173701, a routed net against a held one). A
#     marker on one net's own shapes, with no other net near, is listed by
#     the check and not judged there (see eco_route.py);
#   - where the router's violations name only nets that are being routed,
#     every net of a cell within 1 um of each violation loses its wires;
#   - where a check names a net that the check before named too, every net
#     of a cell near each of that net's markers loses its wires: within
#     1 um the first time the net comes back, then 2, 4 and 8 um.
# Any other failure stops the step.
set route_attempts 12
set check_names {}
set check_repeats [dict create]
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/logs/${stage}_route.log
  set check_log $build/logs/${stage}_route_check.log
  set check_report $build/reports/${stage}_drc_check.rpt
  write_db $route_input
  if {[catch {exec openroad -python -exit $route_helper route $route_input $route_scratch \
        --drc-report $build/reports/${stage}_drc.rpt --threads $::env(FLOW_THREADS) \
        --signal-layers $min_routing_layer-$max_routing_layer \
        --clock-layers $min_clock_layer-$max_routing_layer --margin $route_margin \
        --end-iteration $route_end_iteration > $route_log 2>@1}]} {
    file copy -force $route_log $build/logs/${stage}_route_attempt$attempt.log
    set log [read_file $route_log]
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    set left [regexp {ECO route: ERROR: the router left \d+ violations} $log]
    if {(!$left && $pins eq "") || $attempt >= $route_attempts} {
      error "ECO route: scratch routing failed (attempt $attempt), see $route_log"
    }
    set more 0
    foreach pin [lsort -unique $pins] {
      incr more [unwire_net [pin_net $pin] "DRT-1231 at $pin"]
    }
    if {$left} {
      # The nets that the violations name, and the nets of the cells that
      # they name
      set drc_report $build/reports/${stage}_drc.rpt
      file copy -force $drc_report $build/reports/${stage}_drc_attempt$attempt.rpt
      set text [read_file $drc_report]
      set names [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]
      # A held net's wires are a block in the scratch, held_N, whose net
      # the helper lists beside the scratch database
      set held [dict create]
      if {[file exists $route_scratch.held]} {
        foreach line [split [read_file $route_scratch.held] \n] {
          set fields [split [string trim $line] " "]
          if {[llength $fields] == 2} {
            dict set held [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
      foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
        if {[dict exists $held $name]} {
          lappend names [dict get $held $name]
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
              lappend names [[$iterm getNet] getName]
            }
          }
        }
      }
      foreach name [lsort -unique $names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          incr more [unwire_net $net "router violation"]
        }
      }
    }
    if {!$more && $left} {
      # Every net that the violations name is routed already, and the held
      # wires around them leave the router no way out (a short between two
      # routed nets on one cell's adjacent pins in the hold step of release
      # 2.0's second build, for seven iterations)
      foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        incr more [unwire_around $x1 $y1 $x2 $y2 "beside a router violation"]
      }
    }
    if {!$more} {
      error "ECO route: the router's stop names only nets that are being routed already, see $route_log"
    }
    set route_nets [unwired_nets]
    puts "ECO route: attempt [expr {$attempt + 1}], [llength $route_nets] nets without wires"
    continue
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
  if {![catch {exec openroad -python -exit $route_helper check $route_input $route_scratch $route_output \
        --threads $::env(FLOW_THREADS) --drc-report $check_report > $check_log 2>@1}]} {
    break
  }
  file copy -force $check_log $build/logs/${stage}_route_check_attempt$attempt.log
  file copy -force $check_report $build/reports/${stage}_drc_check_attempt$attempt.rpt
  set problems [regexp -all -inline {ECO route: ERROR: [^\n]*} [read_file $check_log]]
  set drc_only [expr {[llength $problems] == 2 && [string match "*check_drc finds*" [lindex $problems 0]]}]
  if {!$drc_only || $attempt >= $route_attempts} {
    error "ECO route: checks failed (attempt $attempt), see $check_log"
  }
  # The nets that the markers on routed nets name
  set text [read_file $check_report]
  set ours [string range $text 0 [expr {[string first "\n# " $text [string first "\n" $text [string first "on routed nets" $text]]] - 1}]]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $ours] {
    lappend names $name
  }
  set more 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: the check names net $name, which the design lacks"
    }
    incr more [unwire_net $net "check_drc marker"]
  }
  # The router repeats itself on the same nets: in the hold step of release
  # 2.0's second build it left the same end-of-line markers between a net
  # and a clock leaf net in three attempts, and in the build of 0542f78 the
  # same markers on two nets (net11970 beside net11333, net17469 beside
  # _017269_, on M3) in four attempts, while other nets' markers came and
  # went, so that the set of names never repeated whole
  # (runs/flow_build_2_0_held.rst). The cells around each marker of a net
  # that comes back give up their nets too, in a wider box each time.
  set repeats [dict create]
  foreach name [lsort -unique $names] {
    if {$name in $check_names} {
      dict set repeats $name [expr {[dict exists $check_repeats $name] ? [dict get $check_repeats $name] + 1 : 1}]
    }
  }
  foreach line [split $ours \n] {
    if {![regexp {\| M\d+ ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line match x1 y1 x2 y2]} {
      continue
    }
    set count 0
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex [split $line |] 1]] {
      if {[dict exists $repeats $name]} {
        set count [expr {max($count, [dict get $repeats $name])}]
      }
    }
    if {$count > 0} {
      set radius [expr {min(8.0, pow(2, $count - 1))}]
      incr more [unwire_around $x1 $y1 $x2 $y2 "within $radius um of a repeated check_drc marker" $radius]
    }
  }
  set check_repeats $repeats
  set check_names [lsort -unique $names]
  if {!$more} {
    error "ECO route: check_drc markers name no net with wires, see $check_report"
  }
  set route_nets [unwired_nets]
  puts "ECO route: attempt [expr {$attempt + 1}] after the check, [llength $route_nets] nets without wires"
}
puts "ECO route: [llength $route_nets] nets routed and checked"
