# Paths between cfg_clk and mc_clk at one corner

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/ungated_liberty.tcl

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set limit(setup) [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40.0}]
set limit(hold) [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $limit(setup)}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

if {[catch {read_ungated_libraries [list $corner] $::env(LIBERTY_DIR)} message]} {
  puts "FAIL pair $corner: $message"
  exit 1
}
read_db $::env(DB)
set ::clock_tree_built 1

# The SDC between two reads of the parasitics, as scripts/report_hold.tcl
# explains
read_spef $::env(SPEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

proc slack_text {slack} {
  return [expr {abs($slack) > 1e20 ? "no path" : [format %.1f $slack]}]
}

# Worst setup slack at a pin from each clock that reaches it
proc setup_by_clock {pin} {
  set found {}
  foreach clock {mc_clk cfg_clk} {
    set paths [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max -group_path_count 1]
    lappend found $clock [expr {[llength $paths] ? [slack_text [get_property [lindex $paths 0] slack]] : "no path"}]
  }
  return $found
}

file mkdir $report_dir
set report [open [file join $report_dir pair_$corner.txt] w]
puts $report "cfg_clk and mc_clk paths, $corner corner"
puts $report "Written by scripts/report_pair.tcl from $::env(DB), SDC $::env(SDC), parasitics $::env(SPEF)"

foreach {launch capture} {cfg_clk mc_clk mc_clk cfg_clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit($check)]
    # Names and slacks first: a later search frees these path ends
    set rows [lmap path $paths {list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_property $path endpoint]}]
    set all [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $delay -group_path_count 1]
    set worst [expr {[llength $all] ? [get_property [lindex $all 0] slack] : 1e30}]
    set found [llength $all]
    puts $report ""
    puts $report "$launch to $capture $check: worst [slack_text $worst] ps, [llength $rows] endpoints under $limit($check) ps"
    puts $report [format "  %8s  %-44s %-44s %s" slack startpoint endpoint "setup at the endpoint by launch clock"]
    foreach row $rows {
      lassign $row slack start end
      set extra [expr {$check eq "hold" ? [setup_by_clock $end] : ""}]
      puts $report [format "  %8.1f  %-44s %-44s %s" $slack $start [get_full_name $end] $extra]
    }
    # The worst path whole
    if {$found} {
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $report_dir pair_${corner}_${launch}_${check}.path]
    }
  }
}
close $report
puts "pair report written to [file join $report_dir pair_$corner.txt]"
exit 0
