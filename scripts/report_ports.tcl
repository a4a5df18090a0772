# Setup and hold margin at each port group at one corner: in the func mode
# the functional ports and the crossings between mc_clk and cfg_clk, in the
# shift mode the scan chain ports (MODE, func by default)

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FAIL ports: MODE is $mode, not func or shift"
  exit 1
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
# The mode's SDC files, by default its own file in constraints/
set sdc_files [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : [file join $flow_dir .. constraints $mode.sdc]}]

# Sequential Liberty without the clock gates' conditional arcs, as sign-off
# reads it (flow/ungated_liberty.tcl): with the kit's own, every register
# behind a gate has no clock in the shift mode
source $flow_dir/ungated_liberty.tcl
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : "build/metrics/liberty"}]
file mkdir $liberty_dir
if {[catch {read_ungated_libraries [list $corner] $liberty_dir} message]} {
  puts "FAIL ports: $message"
  exit 1
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }

# The SDC's output loads are timed wrongly until the parasitics are read again
read_spef $::env(SPEF)

# A constant output: every start of its fanin is a tie cell's pin
proc tied {starts} {
  foreach start $starts {
    if {[catch {get_property [get_cells -of_objects $start] ref_name} master]
        || ![string match TIE* $master]} {
      return 0
    }
  }
  return 1
}

proc worst {ports property} {
  set low 1e30
  set where ""
  foreach port $ports {
    set slack [get_property $port $property]
    if {$slack < $low} {
      set low $slack
      set where [get_full_name $port]
    }
  }
  return [list $low $where]
}

set groups(func) {
  sch_* input sch_*
  rx_* input rx_*
  axi_* input axi_*
  pass_in input pass_in*
  sch_* output sch_*
  tx_* output tx_*
  {axi_*, cfg_irq} output {axi_* cfg_irq}
  pass_out output pass_out*
}
set groups(shift) {
  scan_in input scan_in*
  scan_out output scan_out*
}
# Every line goes to the log, and to REPORT_DIR/ports_MODE_CORNER.txt when
# REPORT_DIR is given (make report-ports)
set report_file ""
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  file mkdir $::env(REPORT_DIR)
  set report_file [open [file join $::env(REPORT_DIR) ports_${mode}_$corner.txt] w]
  puts $report_file "Port margins, $mode mode, $corner corner"
  puts $report_file "Written by scripts/report_ports.tcl from $::env(DB), parasitics $::env(SPEF), SDC $sdc_files"
  puts $report_file ""
}
proc report {line} {
  puts $line
  if {$::report_file ne ""} {
    puts $::report_file $line
  }
}
report "mode $mode"
report [format "%-4s %-22s %6s %10s %-20s %10s %-20s" corner group ports "hold (ps)" "at" "setup (ps)" "at"]
foreach {name direction pattern} $groups($mode) {
  # Unread inputs and constant outputs (tie cells alone behind them) have
  # no path and are left out; any other port without slack is a fault of
  # the setup and fails
  set ports {}
  set untimed {}
  foreach port [get_ports -filter "direction == $direction" $pattern] {
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    if {![llength $ends] || [tied $ends]} {
      continue
    }
    if {abs([get_property $port slack_min]) < 1e20 && abs([get_property $port slack_max]) < 1e20} {
      lappend ports $port
    } else {
      lappend untimed [get_full_name $port]
    }
  }
  if {[llength $untimed]} {
    puts "FAIL ports: [llength $untimed] ports of the group $name $direction have a path but no slack: [lrange $untimed 0 4]"
    exit 1
  }
  if {![llength $ports]} {
    puts "FAIL ports: no timed port in the group $name $direction"
    exit 1
  }
  lassign [worst $ports slack_min] hold hold_at
  lassign [worst $ports slack_max] setup setup_at
  report [format "%-4s %-22s %6d %10.1f %-20s %10.1f %-20s" $corner "$name $direction" [llength $ports] $hold $hold_at $setup $setup_at]
}

if {$mode ne "func"} {
  if {$report_file ne ""} { close $report_file }
  exit 0
}

# Between mc_clk and cfg_clk, which the block times as one clock divided by
# two at its pin: an offset between the two pins counts against these
# margins, unless the SDC files already allow for it (an inter-clock
# uncertainty on the pair). A negative margin fails.
set short {}
foreach {from to} {mc_clk cfg_clk cfg_clk mc_clk} {
  set slack {}
  foreach side {min max} {
    set end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    if {$end eq ""} {
      lappend slack none
      lappend short "$from to $to [expr {$side eq "min" ? "hold" : "setup"}] has no path"
      continue
    }
    set value [expr {[$end slack] * 1e12}]
    lappend slack [format %.1f $value]
    if {$value < 0} {
      lappend short [format "%s to %s %s %.1f ps" $from $to [expr {$side eq "min" ? "hold" : "setup"}] $value]
    }
  }
  report [format "%-4s %-22s hold %s ps, setup %s ps" $corner "$from to $to" {*}$slack]
}
if {[llength $short]} {
  if {$report_file ne ""} { close $report_file }
  puts "FAIL ports: between mc_clk and cfg_clk at $corner: [join $short {, }]"
  exit 1
}
if {$report_file ne ""} {
  close $report_file
}
