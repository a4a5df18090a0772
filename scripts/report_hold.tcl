# Hold at one corner in one mode

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set mode $::env(MODE)
# The mode's SDC files, by default its own file in constraints/
set sdc_files [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : [file join $flow_dir .. constraints $mode.sdc]}]
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set liberty_dir $::env(LIBERTY_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Sequential Liberty without the clock gates' conditional arcs, as sign-off
# reads it (flow/ungated_liberty.tcl)
source $flow_dir/ungated_liberty.tcl
if {[catch {read_ungated_libraries [list $corner] $liberty_dir} message]} {
  puts "FAIL hold $mode $corner: $message"
  exit 1
}
read_db $::env(DB)
set ::clock_tree_built 1

# The SDC after the parasitics where they are extracted, because its port
# budgets take the register nearest each clock's mean arrival at this corner
# as their reference, as sign-off does. The parasitics are read once more
# after the SDC, since a net's reduced model is kept from the first arrival
# that the SDC asked for. Estimated clock wires need the clocks first.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
  foreach sdc $sdc_files { read_sdc $sdc }
  read_spef $::env(SPEF)
} else {
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform_dir/setRC.tcl
  # Clock wires as the tree is built, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "NOTE parasitics are estimated from placement, so every figure below is an estimate"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc slack_text {slack} {
  return [expr {abs($slack) > 1e20 ? "no path" : [format %.1f $slack]}]
}

# Summary
set worst [worst_slack -min]
set total [total_negative_slack -min]
set violators [sta::endpoint_violation_count min]

file mkdir $report_dir
set report_file [file join $report_dir hold_${mode}_$corner.txt]
set report [open $report_file w]
puts $report "Hold, $mode mode, $corner corner"
puts $report "Written by scripts/report_hold.tcl from $::env(DB), parasitics $parasitics, SDC $sdc_files"
puts $report ""
puts $report [format "worst hold slack (ps)   %10s" [slack_text $worst]]
puts $report [format "TNS (ps)                %10.1f" $total]
puts $report [format "violating endpoints     %10d" $violators]

# Port budget references, the register nearest each clock's mean arrival
puts $report ""
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $report [format "reference %-12s %s" $clock $pin]
}

# By check, one path per endpoint
# Register inputs (hold) and output ports (output hold) are counted apart, as
# sign-off reports them.
set checks [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set slack [get_property $end slack]
  dict update checks [$end check_role] entry {
    dict incr entry endpoints
    dict incr entry violators [expr {$slack < 0}]
    if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry path "[get_full_name [get_property $end startpoint]] to [get_full_name $pin]"
    }
  }
}
puts $report ""
puts $report [format "%-14s %10s %10s %10s  %s" check "worst (ps)" violating endpoints "worst path"]
dict for {check entry} $checks {
  puts $report [format "%-14s %10s %10d %10d  %s" $check [slack_text [dict get $entry worst]] \
    [dict get $entry violators] [dict get $entry endpoints] [dict get $entry path]]
}

# Ten worst paths, over every path group
set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
set ends [lrange $ends 0 9]
puts $report ""
puts $report "Ten worst hold paths"
puts $report [format "%9s  %-12s %-12s %-48s %s" "slack" launch capture startpoint endpoint]
foreach end $ends {
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $report [format "%9.1f  %-12s %-12s %-48s %s" [get_property $end slack] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts $report ""
close $report
sta::redirect_file_append_begin $report_file
sta::report_path_ends $ends
sta::redirect_file_end
set report [open $report_file a]

# PHY receive inputs
puts $report ""
puts $report "Hold slack at the rx_* inputs (ps)"
set rx_worst 1e30
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input" rx_*] {get_full_name $port}]] {
  set slack [get_property [get_ports $port] slack_min]
  set rx_worst [expr {min($rx_worst, $slack)}]
  puts $report [format "%-20s %10s" $port [slack_text $slack]]
}

# SRAM inputs
puts $report ""
puts $report "Hold slack at the macro inputs (ps)"
set macro_worst 1e30
foreach master $macro_masters {
  set clock_ports [lsort -unique [lmap port [get_lib_pins -quiet -filter "is_clock == 1" */$master/*] {get_name $port}]]
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in $clock_ports} {
        continue
      }
      set slack [get_property $pin slack_min]
      set macro_worst [expr {min($macro_worst, $slack)}]
      puts $report [format "%-56s %10s" [get_full_name $pin] [slack_text $slack]]
    }
  }
}
close $report

puts [format "NOTE hold $mode $corner: worst %s ps, TNS %.1f ps, %d violating endpoints, worst at rx_* %s ps, worst at macro inputs %s ps" \
  [slack_text $worst] $total $violators [slack_text $rx_worst] [slack_text $macro_worst]]
dict for {check entry} $checks {
  puts [format "NOTE hold $mode $corner, %s: worst %s ps, %d of %d endpoints violating, %s" $check \
    [slack_text [dict get $entry worst]] [dict get $entry violators] [dict get $entry endpoints] [dict get $entry path]]
}
puts "Report: $report_file"

# Verdict
# Hold at SS and FF is judged by signoff, so only the typical corner is a
# target here.
if {$corner ne "TT"} {
  puts "NOTE hold $mode $corner is not judged here: signoff judges hold at this corner"
  exit 0
}
if {$worst < 0} {
  puts "FAIL hold $mode TT: worst slack [slack_text $worst] ps, $violators violating endpoints"
  exit 1
}
puts "PASS hold $mode TT: worst slack [slack_text $worst] ps"
