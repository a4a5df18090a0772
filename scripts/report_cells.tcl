# Hold-cell and SLVT shares, outline and utilization of one database

set db_file $::env(DB)
set start_file [expr {[info exists ::env(START_DB)] && $::env(START_DB) ne "" ? $::env(START_DB) : [file join [file dirname $db_file] floorplan.odb]}]
set report_dir $::env(REPORT_DIR)

set failures 0
proc verdict {passed target message} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $target: $message"
}

# Cell classes
# Filler, decap (CORE SPACER in ASAP7), tap and end cap cells are no logic and
# are left out of every count. repair_timing -hold names its buffers hold<N>.
# Other buffers cannot be told apart from setup and port buffers, so they
# count as logic. Delay cells are counted by master wherever they come from.
# Spare cells (spare_*) are a class of their own, which counts in neither
# side of the hold share nor in the SLVT share, since none of them is in use.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    return physical
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^(HB[0-9]|DLY)} $name]} {
    return hold
  }
  return logic
}

proc area {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

proc count_block {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create macro 0 physical 0 spare 0 hold 0 logic 0 L 0 R 0 SL 0]
  set areas [dict create macro 0.0 physical 0.0 spare 0.0 hold 0.0 logic 0.0 L 0.0 R 0.0 SL 0.0]
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $size}]
    if {$class in {macro physical spare}} {
      continue
    }
    if {$class eq "hold"} {
      dict incr hold_masters [$master getName]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
      dict set areas $vt [expr {[dict get $areas $vt] + $size}]
    }
  }
  return [list $counts $areas $hold_masters]
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [count_block $block] counts areas hold_masters

set cells [expr {[dict get $counts hold] + [dict get $counts logic]}]
set cell_area [expr {[dict get $areas hold] + [dict get $areas logic]}]
set macro_area [dict get $areas macro]
set spare_area [dict get $areas spare]
puts [format "NOTE %d standard cells (%.1f um2) and %d macros; %d spare cells (%.1f um2) and %d filler, decap, tap and end cap cells are left out of every share" \
  $cells $cell_area [dict get $counts macro] [dict get $counts spare] $spare_area [dict get $counts physical]]

file mkdir $report_dir
set report_file [file join $report_dir cells.txt]
set report [open $report_file w]
puts $report "Cell shares, outline and utilization"
puts $report "Written by scripts/report_cells.tcl from $db_file"
puts $report "Filler, decap, tap and end cap cells are left out of every count, spare cells out of every share."
puts $report ""
puts $report [format "%-28s %8s %10s %7s" class cells "area um2" "share"]
foreach {label key} {"hold buffers and delay" hold "other logic" logic LVT L RVT R SLVT SL} {
  puts $report [format "%-28s %8d %10.1f %6.1f%%" $label [dict get $counts $key] [dict get $areas $key] \
    [expr {100.0 * [dict get $areas $key] / $cell_area}]]
}
puts $report [format "%-28s %8d %10.1f" "spare cells" [dict get $counts spare] $spare_area]
puts $report [format "%-28s %8d %10.1f" macros [dict get $counts macro] $macro_area]
puts $report [format "%-28s %8d %10.1f" "left out" [dict get $counts physical] [dict get $areas physical]]
puts $report ""
puts $report "Hold cells by master"
if {![dict size $hold_masters]} {
  puts $report "none"
}
dict for {master count} $hold_masters {
  puts $report [format "%-28s %8d" $master $count]
}

# Hold buffers and delay cells
set hold_share [expr {100.0 * [dict get $areas hold] / $cell_area}]
verdict [expr {$hold_share <= 10.0}] "hold cell share" \
  [format "%.2f%% of standard-cell area (%d cells, %.1f um2), limit 10%%" $hold_share [dict get $counts hold] [dict get $areas hold]]

# SLVT
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
verdict [expr {$slvt_share <= 25.0}] "SLVT share" \
  [format "%.2f%% of standard cells by count (%d), %.2f%% by area, limit 25%% by count" \
    $slvt_share [dict get $counts SL] [expr {100.0 * [dict get $areas SL] / $cell_area}]]

# Outline
# The PHY abuts the south edge, so the long side must be horizontal with the
# tx_* and rx_* pins on it.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set off_south {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(tx|rx)_} [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] > [$die yMin]} {
        lappend off_south [$bterm getName]
      }
    }
  }
}
set ratio [expr {$width / $height}]
verdict [expr {abs($ratio - 1.5) <= 0.02 && ![llength $off_south]}] "outline" \
  [format "die %.2f x %.2f um, %.3f:1 (1.5 +/- 0.02), %d PHY pins off the south edge" $width $height $ratio [llength [lsort -unique $off_south]]]
puts $report ""
puts $report [format "die %.2f x %.2f um, ratio %.3f" $width $height $ratio]

# Utilization
# The 52% applies to the floorplan, before placement adds buffers, so it is
# measured on the floorplan database, and this database is given beside it.
set core [$block getCoreArea]
set core_area [area $core $dbu]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set spare_utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
if {![file exists $start_file]} {
  verdict 0 "utilization" [format "no floorplan database at %s, %.1f%% on this database" $start_file $utilization]
  set start_utilization 0.0
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]
  lassign [count_block $start_block] start_counts start_areas
  set start_core [area [$start_block getCoreArea] [$start_block getDbUnitsPerMicron]]
  set start_utilization [expr {100.0 * ([dict get $start_areas hold] + [dict get $start_areas logic] + [dict get $start_areas macro]) / $start_core}]
  set start_spare_utilization [expr {$start_utilization + 100.0 * [dict get $start_areas spare] / $start_core}]
  verdict [expr {abs($start_utilization - 52.0) <= 2.0 && abs($start_core - $core_area) < 0.01}] "utilization" \
    [format "%.1f%% at the floorplan (%s), target 52 +/- 2%%, %.1f%% on this database (cells %.1f um2, macros %.1f um2, core %.1f um2); with spare cells %.1f%% and %.1f%% (%.1f um2)" \
      $start_utilization [file tail $start_file] $utilization $cell_area $macro_area $core_area \
      $start_spare_utilization $spare_utilization $spare_area]
  if {abs($start_core - $core_area) >= 0.01} {
    puts [format "  the core is %.1f um2 at the floorplan and %.1f um2 here" $start_core $core_area]
  }
}
puts $report [format "core %.1f um2, utilization %.1f%% here and %.1f%% at the floorplan without spare cells, %.1f%% here with them" \
  $core_area $utilization $start_utilization $spare_utilization]
close $report

puts "Report: $report_file"
if {$failures} {
  puts "$failures target(s) missed"
  exit 1
}
