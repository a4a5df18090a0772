# Spare cell report

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
set build $::env(FLOW_BUILD)
set spare_db [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build/place.odb"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$build/reports/spares.txt"}]
if {![file exists $spare_db]} {
  puts "FAIL spares: $spare_db is missing"
  exit 1
}
read_db $spare_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Distances run to a cluster's centre, so a site may lie half a cluster's
# height (0.5 um) past 20 um before it fails
set coverage_limit 20.0
set coverage_tolerance 0.5
set sample_step 10

set failures {}
proc fail {rule message} {
  global failures
  dict incr failures $rule
  if {[dict get $failures $rule] <= 10} {
    puts "FAIL $rule: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Clusters
set clusters [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  set cluster [spare_cluster_of $name]
  if {$cluster eq ""} {
    fail names "$name belongs to no cluster"
    continue
  }
  dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
  puts "FAIL spares: $spare_db holds no spare cell"
  exit 1
}

set spare_area 0.0
set spare_cells 0
set centers [dict create general {} hold {}]
set rows {}
dict for {cluster insts} $clusters {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set area 0.0
  set masters [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr masters [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} [$master getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail fixed "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
  set kind [spare_kind $cluster]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  dict lappend centers $kind [list $x $y $cluster]
  set contents [lmap master [lsort [dict keys $masters]] {
    expr {[dict get $masters $master] > 1 ? "$master*[dict get $masters $master]" : $master}
  }]
  lappend rows [list $cluster $kind [microns $x] [microns $y] [llength $insts] $area [join $contents " "]]
  set spare_area [expr {$spare_area + $area}]
  incr spare_cells [llength $insts]
}

# Ties and open outputs
# Each input of a spare cell is on its cluster's low or high net, driven by
# the cluster's own tie cell. A flop's SE is on the scan enable instead, and
# a tie cell's output feeds its own cluster alone.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

dict for {cluster insts} $clusters {
  set ties [dict create ${cluster}_low ${cluster}_tielo/L ${cluster}_high ${cluster}_tiehi/H]
  foreach inst $insts {
    set name [$inst getName]
    set is_tie [regexp {^TIE} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$is_tie && $net ne "NULL"} {
          fail outputs "$name/$pin drives [$net getName]"
        } elseif {$is_tie && ($net eq "NULL" || ![dict exists $ties [$net getName]])} {
          fail ties "$name/$pin is not on a tie net of $cluster"
        } elseif {$is_tie} {
          foreach load [$net getITerms] {
            if {[spare_cluster_of [[$load getInst] getName]] ne $cluster} {
              fail ties "[$net getName] reaches [[$load getInst] getName] outside $cluster"
            }
          }
          if {[llength [$net getBTerms]]} {
            fail ties "[$net getName] reaches a port"
          }
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        fail ties "$name/$pin is unconnected"
      } elseif {[[$inst getMaster] isSequential] && $pin eq "SE"} {
        if {[spare_cluster_of [$net getName]] ne "" || [driver_of $net] eq ""} {
          fail scan_enable "$name/SE is on [$net getName], not on the scan enable tree"
        }
      } elseif {![dict exists $ties [$net getName]] || [driver_of $net] ne [dict get $ties [$net getName]]} {
        fail ties "$name/$pin is on [$net getName], driven by [driver_of $net], not by a tie cell of $cluster"
      }
    }
  }
}

# Coverage of the rows outside the SRAM channels by the general clusters
# Sites are sampled every row and every sample_step sites. Clusters are
# binned so that each sample looks only at the bins around it.
set channels [spare_sram_channels]
set general [dict get $centers general]
set bin [expr {10.0 * $dbu}]
set bins [dict create]
foreach center $general {
  lassign $center x y
  dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y]
}
set bin_span [expr {int(ceil(hypot([[$block getCoreArea] dx], [[$block getCoreArea] dy]) / $bin)) + 1}]

proc nearest {x y} {
  global bins bin bin_span
  set bx [expr {int($x / $bin)}]
  set by [expr {int($y / $bin)}]
  set best 1e12
  for {set ring 0} {$ring <= $bin_span && ($ring - 1) * $bin < $best} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins [list $i $j]]} {
          continue
        }
        foreach center [dict get $bins [list $i $j]] {
          set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  return $best
}

set samples 0
set worst 0.0
set worst_place {}
if {[llength $general]} {
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set width [$site getWidth]
    set y [expr {$row_y + [$site getHeight] / 2.0}]
    set count [$row getSiteCount]
    for {set index 0} {$index < $count} {incr index $sample_step} {
      set x [expr {$row_x + ($index + 0.5) * $width}]
      set inside 0
      foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      incr samples
      set distance [nearest $x $y]
      if {$distance > $worst} {
        set worst $distance
        set worst_place [list [microns $x] [microns $y]]
      }
    }
  }
}
set worst [microns $worst]
if {[llength $general] == 0} {
  fail coverage "no general cluster"
} elseif {$samples == 0} {
  fail coverage "no site outside the SRAM channels was sampled"
} elseif {$worst > $coverage_limit + $coverage_tolerance} {
  fail coverage [format "the site at (%.2f, %.2f) is %.2f um from the nearest general cluster, over %.1f um" \
    {*}$worst_place $worst $coverage_limit]
}

# SRAM inputs and their nearest hold and general clusters
proc nearest_of {kind x y} {
  global centers
  set best 1e12
  foreach center [dict get $centers $kind] {
    set best [expr {min($best, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
  }
  return $best
}
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst_pin ""
  set worst_hold 0.0
  set worst_general 0.0
  set pins 0
  set near 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set hold [microns [nearest_of hold $x $y]]
    set general_distance [microns [nearest_of general $x $y]]
    incr pins
    if {$hold <= $coverage_limit} {
      incr near
    }
    if {$hold > $worst_hold} {
      set worst_hold $hold
      set worst_pin [[$iterm getMTerm] getName]
    }
    set worst_general [expr {max($worst_general, $general_distance)}]
  }
  lappend sram_rows [list [$inst getName] [[$inst getMaster] getName] $pins $near $worst_pin $worst_hold $worst_general]
}
set sram_rows [lsort -real -decreasing -index 5 $sram_rows]

# Report
set hold_count [llength [dict get $centers hold]]
set general_count [llength $general]
set share [expr {100.0 * $spare_area / $cell_area}]
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Spare clusters of $spare_db"
puts $handle ""
puts $handle [format "%d general and %d hold clusters, %d cells, %.1f um2, %.2f%% of the %.1f um2 of other standard cells" \
  $general_count $hold_count $spare_cells $spare_area $share $cell_area]
puts $handle [format "Farthest sampled site outside the SRAM channels from a general cluster: %.2f um at (%.2f, %.2f), %d sites sampled, limit %.1f um" \
  $worst {*}[expr {$worst_place eq "" ? {0 0} : $worst_place}] $samples $coverage_limit]
puts $handle ""
puts $handle "SRAM input pins, by distance to the nearest hold cluster (um)"
puts $handle [format "%-48s %-18s %6s %9s %-14s %8s %8s" macro master inputs "in 20 um" "worst pin" hold general]
foreach row $sram_rows {
  puts $handle [format "%-48s %-18s %6d %9d %-14s %8.2f %8.2f" {*}$row]
}
puts $handle ""
puts $handle "Clusters (centre in um, area in um2)"
puts $handle [format "%-16s %-8s %8s %8s %6s %7s  %s" cluster kind x y count area cells]
foreach row [lsort -index 0 $rows] {
  puts $handle [format "%-16s %-8s %8.2f %8.2f %6d %7.3f  %s" {*}$row]
}
close $handle

puts [format "NOTE spares: %d general and %d hold clusters, %d cells, %.1f um2, %.2f%% of standard-cell area" \
  $general_count $hold_count $spare_cells $spare_area $share]
foreach row $sram_rows {
  if {[string match fakeram_* [lindex $row 1]]} {
    puts [format "NOTE spares: worst log SRAM input %s/%s at %.2f um from a hold cluster" \
      [lindex $row 0] [lindex $row 4] [lindex $row 5]]
    break
  }
}
puts "Report: $report_file"
if {[dict size $failures]} {
  dict for {rule count} $failures {
    puts "FAIL $rule: $count [expr {$count == 1 ? "fault" : "faults"}][expr {$count > 10 ? ", the first 10 shown" : ""}]"
  }
  exit 1
}
puts [format "PASS spares: every input tied in its cluster, every output open, every cluster fixed, no site beyond %.2f um of a general cluster" $worst]
