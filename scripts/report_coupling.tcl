# Clock-net coupling on a routed database and its SPEF

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
foreach name {DB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL coupling $corner: $name is not set"
    exit 1
  }
}
foreach name {DB SPEF} {
  if {![file isfile $::env($name)]} {
    puts "FAIL coupling $corner: $::env($name) is missing"
    exit 1
  }
}
file delete -force $::env(REPORT)
file mkdir [file dirname $::env(REPORT)]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_libraries [list $corner]
read_db $::env(DB)
set block [ord::get_db_block]

# Clock sinks, by database instance and pin name
# all_registers finds one clock pin on the two-clock register file (rclk), so
# the macros' clock pins are taken from their Liberty, as in the clock report.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set sinks [$inst getName]/[get_property $pin lib_pin_name] 1
}
foreach master $macro_masters {
  set clock_ports [lsort -unique [lmap port [get_lib_pins -quiet -filter "is_clock == 1" */$master/*] {get_name $port}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      foreach port $clock_ports {
        dict set sinks [$inst getName]/$port 1
      }
    }
  }
}

# Clock networks, from each port through the root muxes, buffers, delay cells and clock gates
# The functional clocks go first, so a net below a root mux is listed under
# its functional clock, and scan_clk keeps only its branches to the muxes.
set clock_ports {mc_clk cfg_clk phy_tx_clk phy_rx_clk noc_clk scan_clk}
set classes {}
set details {}
set other_loads {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL coupling $corner: clock port $port is missing or unconnected"
    exit 1
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $classes $name]} {
      continue
    }
    set sink_count 0
    set stage_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $sinks [$inst getName]/$pin]} {
        incr sink_count
        continue
      }
      set output ""
      if {[string match u_*_clock_mux.u_mux [$inst getName]] && $pin in {A1 B1}} {
        set output Y
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        set output Y
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output GCLK
      }
      if {$output eq ""} {
        lappend other_loads "$name -> [$inst getName]/$pin ($master)"
        continue
      }

      # The tree's dummy loads have no output net
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} {
        continue
      }
      incr stage_count
      lappend queue $next
    }
    dict set classes $name [expr {$sink_count > 0 && $stage_count == 0 ? "leaf" : "trunk"}]
    dict set details $name "$port\t$sink_count"
  }
}

# A load that is neither a clock sink nor a stage of the tree would hide the
# rest of its branch, so the report stops there instead of leaving it out.
if {[llength $other_loads]} {
  puts "FAIL coupling $corner: [llength $other_loads] clock net loads are neither clock sinks nor tree stages, first: [lindex $other_loads 0]"
  exit 1
}

# SPEF and the report
set nets {}
dict for {name class} $classes {
  append nets "$name\t$class\t[dict get $details $name]\n"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set reader [file join [file dirname [info script]] report_coupling.py]
set status [catch {
  exec $python $reader --spef $::env(SPEF) --db $::env(DB) --corner $corner --report $::env(REPORT) << $nets 2>@1
} output]
puts [regsub {\n?child process exited abnormally$} $output ""]
if {$status} {
  if {![string match "*FAIL coupling*" $output]} {
    puts "FAIL coupling $corner: the SPEF reader stopped"
  }
  exit 1
}
