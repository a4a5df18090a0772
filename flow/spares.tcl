# Spare cells

# Cluster contents
# RVT like the flow's scan flops, ties and hold cells, so that the idle
# spares leak little and add nothing to the SLVT share.
set spare_vt R
set spare_general_cells {
  inv2 INVx2 inv4 INVx4 buf2 BUFx2 buf4 BUFx4
  nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1
  hold HB1xp67 flop0 SDFHx1 flop1 SDFHx1
}
set spare_hold_cells {
  hold1_0 HB1xp67 hold1_1 HB1xp67 hold1_2 HB1xp67
  hold2_0 HB2xp67 hold2_1 HB2xp67 hold2_2 HB2xp67
  hold3_0 HB3xp67 hold3_1 HB3xp67
}
# NAND2 and AOI21 take the high tie, so that both tie cells of a cluster keep
# loads and a metal change finds either constant beside it.
set spare_high_inputs {NAND2x1 AOI21x1}

# Placement
# A pitch of 15.12 um (56 rows, 280 sites) puts about 2% of the standard-cell
# area into spares and leaves every site well inside 20 um of a cluster.
# Clusters keep 2.7 um from the core edge, where the port buffers sit, and
# 1.08 um beyond a macro halo in front of its pins, where the pin drivers go.
set spare_pitch 15.12
set spare_edge_clearance 2.7
set spare_pin_clearance 1.08
set spare_general_rows 4
set spare_hold_rows 2
# At a sixth, half and five sixths of a channel's height, no pin of the
# channel is more than a sixth of that height from a hold cluster.
set spare_channel_heights {south 0.1667 middle 0.5 north 0.8333}
# Four cells take in the prescaler's reload from the CSR, the shortest
# cfg_clk to mc_clk paths, and leave out most of the control logic behind.
set spare_capture_depth 4

proc spare_master {name} {
  global spare_vt
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "spare cells: no master ${name}_ASAP7_75t_$spare_vt"
  }
  return $master
}

# Cluster name and kind of a spare instance or net
proc spare_cluster_of {name} {
  if {[regexp {^(spare_(g[0-9]+_[0-9]+|h[0-9]+_[a-z]+|capture))_} $name -> cluster]} {
    return $cluster
  }
  return ""
}

proc spare_kind {cluster} {
  return [expr {[string match spare_g* $cluster] ? "general" : "hold"}]
}

# SRAM channels: the gap between two log SRAMs whose pins face each other
proc spare_sram_channels {} {
  global sram_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set east {}
  set west {}
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getOrient] in {MY R180}} {
      lappend east $inst
    } else {
      lappend west $inst
    }
  }
  set channels {}
  foreach left $east {
    set left_box [$left getBBox]
    foreach right $west {
      set right_box [$right getBBox]
      set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
      set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
      set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
      if {abs($gap - $sram_channel) < 0.5 && $y1 > $y0} {
        lappend channels [list [$left_box xMax] $y0 [$right_box xMin] $y1]
      }
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $channels]]
}

# Areas that no cluster may take: macros with their halos, the strips in front
# of macro pins and the band along the core edge
proc spare_keepouts {} {
  global macro_halo spare_pin_clearance spare_edge_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set front [expr {round(($macro_halo + $spare_pin_clearance) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getOrient] in {MY R180}} {
      lappend boxes [list [$box xMax] [$box yMin] [expr {[$box xMax] + $front}] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - $front}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set edge [expr {round($spare_edge_clearance * $dbu)}]
  lappend boxes [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]]
  lappend boxes [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]
  lappend boxes [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]]
  lappend boxes [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]]
  return $boxes
}

# Free sites
# spare_free maps the y of each row to its free x intervals, in DBU. Fixed
# cells (taps, end caps, macros and spares placed earlier) and the keep-outs
# are taken out.
proc spare_free_sites {boxes} {
  global spare_free spare_row_orient spare_row_height spare_site_width
  set block [ord::get_db_block]
  set spare_free [dict create]
  set spare_row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set spare_row_height [$site getHeight]
    set spare_site_width [$site getWidth]
    dict lappend spare_free $y [list $x [expr {$x + [$row getSiteCount] * $spare_site_width}]]
    dict set spare_row_orient $y [$row getOrient]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    spare_take {*}$box
  }
}

proc spare_take {x0 y0 x1 y1} {
  global spare_free spare_row_height
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set first [expr {$core_y + (($y0 - $core_y) / $spare_row_height) * $spare_row_height}]
  for {set y $first} {$y < $y1} {incr y $spare_row_height} {
    if {![dict exists $spare_free $y]} {
      continue
    }
    set left {}
    foreach interval [dict get $spare_free $y] {
      lassign $interval a b
      if {$b <= $x0 || $a >= $x1} {
        lappend left $interval
        continue
      }
      if {$a < $x0} {
        lappend left [list $a $x0]
      }
      if {$b > $x1} {
        lappend left [list $x1 $b]
      }
    }
    dict set spare_free $y $left
  }
}

# Nearest free footprint of a given number of rows and width to a point, with
# its centre within radius; returns the lower-left corner or nothing
proc spare_find_place {center_x center_y rows width radius} {
  global spare_free spare_row_height spare_site_width
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set height [expr {$rows * $spare_row_height}]
  set best {}
  set best_distance $radius
  dict for {y intervals} $spare_free {
    set dy [expr {$y + $height / 2.0 - $center_y}]
    if {abs($dy) > $radius} {
      continue
    }
    for {set row 1} {$row < $rows && [llength $intervals]} {incr row} {
      set next_y [expr {$y + $row * $spare_row_height}]
      if {![dict exists $spare_free $next_y]} {
        set intervals {}
        break
      }
      set common {}
      foreach first $intervals {
        foreach second [dict get $spare_free $next_y] {
          set a [expr {max([lindex $first 0], [lindex $second 0])}]
          set b [expr {min([lindex $first 1], [lindex $second 1])}]
          if {$b > $a} {
            lappend common [list $a $b]
          }
        }
      }
      set intervals $common
    }
    foreach interval $intervals {
      lassign $interval a b
      set first [expr {$core_x + int(ceil(($a - $core_x) / double($spare_site_width))) * $spare_site_width}]
      set last [expr {$core_x + (($b - $width - $core_x) / $spare_site_width) * $spare_site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$core_x + int(round(($center_x - $width / 2.0 - $core_x) / double($spare_site_width))) * $spare_site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $width / 2.0 - $center_x, $dy)}]
      if {$distance <= $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cells into rows of one footprint, widest first into the emptiest row
proc spare_pack {cells rows} {
  global spare_site_width
  set total 0
  set sized {}
  foreach {suffix master_name} $cells {
    set master [spare_master $master_name]
    incr total [$master getWidth]
    lappend sized [list $suffix $master [$master getWidth]]
  }
  set sized [lsort -integer -decreasing -index 2 $sized]
  set width [expr {int(ceil($total / double($rows) / $spare_site_width)) * $spare_site_width}]
  while {1} {
    set fill [lrepeat $rows 0]
    set layout [lrepeat $rows {}]
    set fits 1
    foreach cell $sized {
      set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
      if {[lindex $fill $row] + [lindex $cell 2] > $width} {
        set fits 0
        break
      }
      lset fill $row [expr {[lindex $fill $row] + [lindex $cell 2]}]
      lset layout $row [concat [lindex $layout $row] [list $cell]]
    }
    if {$fits} {
      return [list $width $layout]
    }
    incr width $spare_site_width
  }
}

proc spare_supply {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}

# One cluster: cells on legal sites, fixed, inputs tied and outputs open
proc spare_cluster {cluster cells rows center_x center_y radius} {
  global spare_row_height spare_row_orient spare_high_inputs
  set block [ord::get_db_block]
  set high 0
  foreach {suffix master_name} $cells {
    if {$master_name in $spare_high_inputs} {
      set high 1
    }
  }
  lappend cells tielo TIELOx1
  if {$high} {
    lappend cells tiehi TIEHIx1
  }
  lassign [spare_pack $cells $rows] width layout
  set place [spare_find_place $center_x $center_y $rows $width $radius]
  if {$place eq ""} {
    return 0
  }
  lassign $place x0 y0
  spare_take $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $spare_row_height}]

  set y $y0
  foreach row_cells $layout {
    set x $x0
    foreach cell $row_cells {
      lassign $cell suffix master cell_width
      set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
      $inst setOrient [dict get $spare_row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x $cell_width
    }
    incr y $spare_row_height
  }

  # Supplies
  # global_connect passes over dont_touch cells (ODB-0383), so the spares get
  # their VDD and VSS here.
  set supplies [dict create POWER [spare_supply VDD POWER] GROUND [spare_supply VSS GROUND]]
  foreach {suffix master_name} $cells {
    foreach iterm [[$block findInst ${cluster}_$suffix] getITerms] {
      if {[dict exists $supplies [$iterm getSigType]]} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
      }
    }
  }

  # Ties
  set ties [dict create L [odb::dbNet_create $block ${cluster}_low]]
  [[$block findInst ${cluster}_tielo] findITerm L] connect [dict get $ties L]
  if {$high} {
    dict set ties H [odb::dbNet_create $block ${cluster}_high]
    [[$block findInst ${cluster}_tiehi] findITerm H] connect [dict get $ties H]
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach {suffix master_name} $cells {
    set inst [$block findInst ${cluster}_$suffix]
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$sequential && [[$iterm getMTerm] getName] eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$master_name in $spare_high_inputs} {
        $iterm connect [dict get $ties H]
      } else {
        $iterm connect [dict get $ties L]
      }
    }
    # The flops stay touchable: the scan_en buffer tree that repair builds
    # moves their SE pins, and odb refuses that on a dont_touch instance.
    if {!$sequential} {
      $inst setDoNotTouch 1
    }
  }
  dict for {value net} $ties {
    $net setDoNotTouch 1
  }
  return 1
}

# General clusters, one per grid point, moved to the nearest free place within
# half a pitch. Points inside macros or SRAM channels get none.
proc insert_general_spares {} {
  global spare_pitch spare_general_cells spare_general_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts [concat [spare_keepouts] [spare_sram_channels]]
  spare_free_sites $keepouts
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(round([$core dx] / double($pitch)))}]
  set grid_rows [expr {int(round([$core dy] / double($pitch)))}]
  set placed 0
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch}]
      set y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
      set cluster [format "spare_g%02d_%02d" $column $row]
      incr placed [spare_cluster $cluster $spare_general_cells $spare_general_rows $x $y [expr {$pitch / 2.0}]]
    }
  }
  puts [format "Spare cells: %d general clusters on a %.2f um grid of %d x %d points" $placed $spare_pitch $columns $grid_rows]
}

# Hold clusters near both ends and at the middle of each SRAM channel
proc insert_channel_spares {} {
  global spare_hold_cells spare_hold_rows spare_channel_heights
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channels [spare_sram_channels]
  if {[llength $channels] == 0} {
    error "spare cells: no SRAM channel found"
  }
  spare_free_sites [spare_keepouts]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    dict for {position height} $spare_channel_heights {
      set y [expr {$y0 + $height * ($y1 - $y0)}]
      set cluster spare_h${index}_$position
      if {![spare_cluster $cluster $spare_hold_cells $spare_hold_rows [expr {($x0 + $x1) / 2.0}] $y [expr {3.0 * $dbu}]]} {
        error "spare cells: no room for $cluster in the channel at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      }
    }
    incr index
  }
  puts "Spare cells: [expr {3 * $index}] hold clusters in $index SRAM channels"
}

# cfg_clk to mc_clk capture registers: mc_clk registers whose D input is at
# most spare_capture_depth cells from a cfg_clk register
proc spare_reaches {net sources depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sources [$inst getName]]} {
      return 1
    }
    if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [spare_reaches [$input getNet] $sources [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc capture_registers {} {
  global spare_capture_depth
  set sources [dict create]
  foreach cell [all_registers -clock cfg_clk -cells] {
    dict set sources [[sta::sta_to_db_inst $cell] getName] 1
  }
  set found {}
  foreach cell [all_registers -clock mc_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set data [$inst findITerm D]
    if {$data ne "NULL" && [spare_reaches [$data getNet] $sources $spare_capture_depth]} {
      lappend found $inst
    }
  }
  return $found
}

# The capture cluster goes to the median place of the capture registers, which
# one stray register cannot pull away from the rest. It is fixed before
# detailed placement, which legalizes the other cells around it.
proc insert_capture_spares {} {
  global spare_hold_cells spare_hold_rows
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set registers [capture_registers]
  if {[llength $registers] == 0} {
    error "spare cells: no mc_clk register captures cfg_clk data"
  }
  set xs {}
  set ys {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middle [expr {[llength $registers] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  spare_free_sites [spare_keepouts]
  if {![spare_cluster spare_capture $spare_hold_cells $spare_hold_rows $x $y [expr {20.0 * $dbu}]]} {
    error "spare cells: no room for the capture cluster within 20 um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  puts [format "Spare cells: capture cluster at (%.2f, %.2f) beside %d capture registers: %s" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $registers] \
    [join [lsort -unique [lmap inst $registers {regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}}]] ", "]]
}
