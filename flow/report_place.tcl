# Placement reports at SS

set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack by clock
set handle [open $reports/place_slack.txt w]
puts $handle [format "%-12s %10s %10s %9s" group "WNS (ps)" "TNS (ps)" failing]
foreach clock [concat [lsort [lmap c [all_clocks] {get_name $c}]] [list "path delay"]] {
  set worst [find_timing_paths -path_delay max -scenes SS -path_group $clock -group_path_count 1]
  set worst [expr {$worst eq "" ? "-" : [format %.1f [get_property [lindex $worst 0] slack]]}]
  set failing [find_timing_paths -path_delay max -scenes SS -path_group $clock -group_path_count 100000 -slack_max 0]
  set total 0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $handle [format "%-12s %10s %10.1f %9d" [string map {" " _} $clock] $worst $total [llength $failing]]
}
close $handle

report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_tns -max > $reports/place_summary.txt
report_wns -max >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

# Cell counts, area and Vt shares
set cells 0
set area 0.0
set physical 0
set spares 0
set spare_area 0.0
set flops 0
foreach vt {L R SL} {
  set by_vt($vt) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
    continue
  }
  # Spare cells are counted apart, in neither the hold nor the Vt shares
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}
set handle [open $reports/place_cells.txt w]
puts $handle [format "standard cells      %8d" $cells]
puts $handle [format "cell area (um2)     %8.1f" $area]
puts $handle [format "scan flops          %8d" $flops]
puts $handle [format "taps and end caps   %8d" $physical]
puts $handle [format "spare cells         %8d  %5.1f um2" $spares $spare_area]
foreach vt {L R SL} {
  puts $handle [format "%-4s cells           %8d  %5.1f%%" ${vt}VT $by_vt($vt) [expr {100.0 * $by_vt($vt) / $cells}]]
}
close $handle
puts [exec cat $reports/place_slack.txt $reports/place_cells.txt]
