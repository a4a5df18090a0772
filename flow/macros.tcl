# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on a common multiple of the row height (0.27) and the M4
# pitch (0.048), so every macro pin lands on an M4 track, and on a multiple of
# the site width and the M3 pitch in x.
set macro_grid_x 0.108
set macro_grid_y 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Places a macro at or just right of x and returns its right edge
proc put_macro {name x y orientation} {
  global macro_grid_x macro_grid_y
  set x [snap_up $x $macro_grid_x]
  set y [snap $y $macro_grid_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus LOCKED
  return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Ports in the fan-in of a macro pin, through buffers, gates and muxes
proc source_ports {net {depth 8}} {
  set ports {}
  if {$depth == 0 || $net eq "NULL"} {
    return $ports
  }
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend ports {*}[source_ports [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

proc clock_sources {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  return [source_ports [[$inst findITerm $pin] getNet]]
}

# Log SRAMs
# Every macro has its pins on the west edge, so the left macro of each facing
# group is mirrored (MY) to turn its pins east into the shared channel.
set data_logs [macros_of fakeram_256x128]
set word_logs [macros_of fakeram_256x64]
if {[llength $data_logs] != 4 || [llength $word_logs] != 3} {
  error "expected 4 fakeram_256x128 and 3 fakeram_256x64, found [llength $data_logs] and [llength $word_logs]"
}
lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size fakeram_256x64] word_width word_height

set log_top [snap [expr {$core_y1 - $north_strip - $data_height}] $macro_grid_y]
set group_x [expr {$core_x0 + $west_strip}]

foreach {left right} $data_logs {
  set edge [put_macro $left $group_x $log_top MY]
  set group_x [put_macro $right [expr {$edge + $sram_channel}] $log_top R0]
}

# Word logs: two stacked facing one, top-aligned with the data logs
set word_top [expr {$log_top + $data_height}]
lassign $word_logs first second third
set upper_y [snap_down [expr {$word_top - $word_height}] $macro_grid_y]
set lower_y [snap_down [expr {$upper_y - $word_height}] $macro_grid_y]
put_macro $first $group_x $lower_y MY
set edge [put_macro $second $group_x $upper_y MY]
put_macro $third [expr {$edge + $sram_channel}] $upper_y R0

# Link FIFOs, told apart by the clock on their write and read ports
set transmit {}
set receive {}
foreach name [macros_of fakeregfile_64x64] {
  if {"phy_tx_clk" in [clock_sources $name rclk]} {
    lappend transmit $name
  } elseif {"phy_rx_clk" in [clock_sources $name wclk]} {
    lappend receive $name
  } else {
    error "$name is clocked by neither PHY clock"
  }
}
if {[llength $transmit] != 4 || [llength $receive] != 4} {
  error "expected 4 transmit and 4 receive register files, found [llength $transmit] and [llength $receive]"
}
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
set fifo_y [expr {$core_y0 + $fifo_south_gap}]
set pair_width [expr {2 * $fifo_width + $fifo_channel}]

foreach fifo [list $transmit $receive] center [list 0.25 0.75] {
  set x [expr {$core_x0 + $center * ($core_x1 - $core_x0) - $pair_width}]
  foreach {left right} $fifo {
    set edge [put_macro $left $x $fifo_y MY]
    set x [put_macro $right [expr {$edge + $fifo_channel}] $fifo_y R0]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-18s %s (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
