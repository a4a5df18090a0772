# Floorplan and scan targets, held against the flow settings and the placed design

if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] .. flow settings.tcl]
}
set build $::env(FLOW_BUILD)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/place.odb"}]

set failures {}
proc fail {check message} {
  global failures
  lappend failures $check
  puts "FAIL $check: $message"
}

set dbu 1000.0
proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Settings
puts "CHECK settings"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
  fail layers "signals route on $min_routing_layer to $max_routing_layer, not M2 to M7"
}
foreach layer [concat $pin_layers_vertical $pin_layers_horizontal $pin_top_layer] {
  if {[lsearch $layer_order $layer] > [lsearch $layer_order M7] || [lsearch $layer_order $layer] < [lsearch $layer_order M4]} {
    fail layers "pin layer $layer is outside M4 to M7"
  }
}
if {abs($start_utilization - 0.52) > 1e-6} {
  fail utilization "the settings start at [expr {100 * $start_utilization}]%, not 52%"
}
if {abs($core_width / $core_height - 1.5) > 0.02 || $core_width < $core_height} {
  fail outline "core $core_width x $core_height um is not a 1.5:1 rectangle with the long side south"
}

# Start utilization, on the floorplan after the scan swap
# The 52% sizes the core for the design's own cells, so spare cells are left
# out of it by name and the figure with them is given beside it.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF} [$master getName]]} {
    incr plain_flops
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "CHECK start utilization %.1f%%, %.1f%% with spare cells (cells %.0f um2, spares %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
  $cell_area $spare_area $macro_area $core_area]
if {abs($utilization - $start_utilization) > 0.02} {
  fail utilization [format "start utilization is %.1f%%, more than 2 points from %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}
if {abs([microns [$core dx]] - $core_width) > 0.01 || abs([microns [$core dy]] - $core_height) > 0.01} {
  fail outline "core is [microns [$core dx]] x [microns [$core dy]] um, the settings say $core_width x $core_height"
}

# Scan swap
puts "CHECK scan"
if {$plain_flops > 0} {
  fail scan "$plain_flops flops have no scan input"
}

# The placed design
odb::dbDatabase_destroy $floorplan_db
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Macro pins face a channel and a partner whose pins face back
puts "CHECK macro orientation"
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set distance [expr {$side eq "west" ? [microns [$box xMin]] - [microns [$other_box xMax]] : [microns [$other_box xMin]] - [microns [$box xMax]]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  set master [[$inst getMaster] getName]
  set channel [expr {$master eq "fakeregfile_64x64" ? $fifo_channel : $sram_channel}]
  set core_box [$block getCoreArea]
  set open_space [expr {$side eq "west" ? [microns [$box xMin]] - [microns [$core_box xMin]] : [microns [$core_box xMax]] - [microns [$box xMax]]}]
  if {$partner eq "" && $open_space < 2 * $channel} {
    fail orientation [format "%s (%s, %s) has its pins %.1f um from the core edge" [$inst getName] $master [$inst getOrient] $open_space]
  } elseif {$partner eq ""} {
    continue
  } elseif {[pin_side $partner] eq $side} {
    fail orientation "[$inst getName] ([$inst getOrient]) faces the back of [$partner getName]"
  } elseif {$gap < $channel - 0.5 || $gap > $channel + 0.5} {
    fail orientation [format "%s faces %s across %.2f um, the channel is %.1f um" [$inst getName] [$partner getName] $gap $channel]
  }
}

# Macros on the site grid, with their M4 pins on track
puts "CHECK macro grid"
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [[$block getCoreArea] xMin]) % $site_width != 0} {
    fail grid "[$inst getName] is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($y - $m4_origin) % $m4_pitch != 0} {
      fail grid "[$inst getName] has its pins off the M4 tracks"
    }
    break
  }
}

# Macro regions
puts "CHECK macro regions"
set core [$block getCoreArea]
set middle_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set receive 0
set transmit 0
foreach inst $macros {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {$master ne "fakeregfile_64x64"} {
    set third [expr {[microns [$core yMin]] + ([microns [$core yMax]] - [microns [$core yMin]]) / 3}]
    if {$y < $third || $x > $middle_x + 0.25 * ($middle_x - [microns [$core xMin]])} {
      fail regions "log SRAM [$inst getName] is not in the north-west"
    }
    if {[microns [$core yMax]] - [microns [$box yMax]] < $north_strip - 1.0} {
      fail regions "log SRAM [$inst getName] leaves less than $north_strip um along the north edge"
    }
  } elseif {$y > $middle_y / 2} {
    fail regions "register file [$inst getName] is not on the south edge"
  } elseif {$x < $middle_x} {
    incr transmit
  } else {
    incr receive
  }
}
if {$transmit != 4 || $receive != 4} {
  fail regions "$transmit register files in the west half and $receive in the east half, expected 4 and 4"
}

# Keep-outs around macros
puts "CHECK keep-outs"
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepouts "[$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail keepouts "$intruders cells in all lie within a macro halo"
}

# Pin sides
puts "CHECK pins"
set tech [[ord::get_db] getTech]
set rules {
  {sch_*      north}
  {mc_clk     north}
  {rst_mc_n   north}
  {tx_*       south-west}
  {phy_tx_clk south-west}
  {rx_*       south-east}
  {phy_rx_clk south-east}
  {axi_*      west}
  {cfg_*      west}
  {pass_in*   west}
  {noc_clk    west}
  {scan_in*   west}
  {pass_out*  east}
  {scan_out*  east}
}
set pass_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M8"} {
      fail pins "supply pin $name is on $layer, not M8"
    }
    continue
  }
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $pin_top_layer]} {
    fail pins "$name is on $layer, above $pin_top_layer"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $die_y1 - 0.5} {
    set side north
  } elseif {$y < 0.5} {
    set side [expr {$x < $die_x1 / 2 ? "south-west" : "south-east"}]
  } elseif {$x < 0.5} {
    set side west
  } else {
    set side east
  }
  foreach rule $rules {
    lassign $rule pattern wanted
    if {[string match $pattern $name]} {
      if {$side ne $wanted} {
        fail pins "$name is on the $side edge, not $wanted"
      }
      break
    }
  }
  if {[regexp {^pass_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    dict set pass_heights $bit $direction $y
  }
}
dict for {bit heights} $pass_heights {
  if {[dict size $heights] != 2 || abs([dict get $heights in] - [dict get $heights out]) > 0.001} {
    fail pins "pass_in\[$bit\] and pass_out\[$bit\] are not at the same height"
  }
}

if {$failures ne ""} {
  puts "FAIL floorplan checks: [lsort -unique $failures]"
  exit 1
}
puts "PASS floorplan checks"
