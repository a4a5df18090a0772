# Setup and hold margin at each port group and across mc_clk and cfg_clk, at one corner

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

read_libraries [list $corner]
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]

# The SDC's output loads are timed wrongly until the parasitics are read again
read_spef $::env(SPEF)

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

puts [format "%-4s %-22s %6s %10s %-20s %10s %-20s" corner group ports "hold (ps)" "at" "setup (ps)" "at"]
foreach {name direction pattern} {
  sch_* input sch_*
  rx_* input rx_*
  axi_* input axi_*
  pass_in input pass_in*
  sch_* output sch_*
  tx_* output tx_*
  {axi_*, cfg_irq} output {axi_* cfg_irq}
  pass_out output pass_out*
} {
  # Unread inputs and constant outputs have no path
  set ports {}
  foreach port [get_ports -filter "direction == $direction" $pattern] {
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    if {[llength $ends] && abs([get_property $port slack_min]) < 1e20} {
      lappend ports $port
    }
  }
  lassign [worst $ports slack_min] hold hold_at
  lassign [worst $ports slack_max] setup setup_at
  puts [format "%-4s %-22s %6d %10.1f %-20s %10.1f %-20s" $corner "$name $direction" [llength $ports] $hold $hold_at $setup $setup_at]
}

# Between mc_clk and cfg_clk, which the block times as one clock divided by
# two at its pin: an offset between the two pins counts against these margins
foreach {from to} {mc_clk cfg_clk cfg_clk mc_clk} {
  set slack {}
  foreach side {min max} {
    set end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    lappend slack [expr {$end eq "" ? "none" : [format %.1f [expr {[$end slack] * 1e12}]]}]
  }
  puts [format "%-4s %-22s hold %s ps, setup %s ps" $corner "$from to $to" {*}$slack]
}
