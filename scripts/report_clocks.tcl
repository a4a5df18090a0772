# Clock insertion delay and skew at one corner in one mode

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
# The mode's SDC files, by default its own file in constraints/
set sdc_files [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : [file join $flow_dir .. constraints $mode.sdc]}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set failures 0
proc verdict {passed target message} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $target: $message"
}

# Sequential Liberty without the clock gates' conditional arcs, as sign-off
# reads it: with the kit's, scan_clk stops at every gate in shift mode
source $flow_dir/ungated_liberty.tcl
if {[catch {read_ungated_libraries [list $corner] $::env(LIBERTY_DIR)} message]} {
  puts "FAIL clocks $mode $corner: $message"
  exit 1
}
read_db $::env(DB)
set ::clock_tree_built 1

# The SDC after the parasitics where they are extracted, because its port
# budgets take the register nearest each clock's mean arrival as their
# reference, as sign-off does. Estimated clock wires need the clocks first.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
  foreach sdc $sdc_files { read_sdc $sdc }
} else {
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform_dir/setRC.tcl
  # Clock wires as the tree is built, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "NOTE parasitics are estimated from placement, so every figure below is an estimate"
}

# Clock gates in shift
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would
# drop every register behind a gate from the count. The case on scan_en is
# lifted here, because it does not change the CLK to GCLK delay.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Sinks: register clock pins and every clock pin of the macros
# all_registers finds one clock pin on the two-clock register file (rclk), so
# the macros' clock pins are taken from their Liberty instead.
# Spare flops (spare_*) are left out by name: their clock pins are tied low
# until a metal change puts them to use, so no clock reaches them by design.
set sinks {}
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spare_sinks
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach master $macro_masters {
  set clock_ports [get_lib_pins -quiet -filter "is_clock == 1" */$master/*]
  set clock_ports [lsort -unique [lmap port $clock_ports {get_name $port}]]
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in $clock_ports} {
        dict set sinks [get_full_name $pin] $pin
        lappend macro_pins $pin
      }
    }
  }
}

# Latency of the rising source edge at each sink, per clock (ps)
# A sink's latency is the mean of its early and late arrival, so the 5% OCV
# derate is not counted as skew. The path walk needs arrivals, so timing is
# updated first.
sta::worst_slack_cmd max
proc sink_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$side eq "min"} {
          dict set early $clock [expr {[dict exists $early $clock] ? min($time, [dict get $early $clock]) : $time}]
        } else {
          dict set late $clock [expr {[dict exists $late $clock] ? max($time, [dict get $late $clock]) : $time}]
        }
      }
      $paths finish
    }
  }
  set latencies {}
  dict for {clock time} $early {
    if {[dict exists $late $clock]} {
      dict set latencies $clock [expr {($time + [dict get $late $clock]) / 2.0}]
    }
  }
  return $latencies
}

set latency {}
set unclocked {}
dict for {name pin} $sinks {
  set found [sink_latencies $pin]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $found {
    dict set latency $clock $name $time
  }
}

file mkdir $report_dir
set report_file [file join $report_dir clocks_${mode}_$corner.txt]
set report [open $report_file w]
puts $report "Clock latency and skew, $mode mode, $corner corner"
puts $report "Written by scripts/report_clocks.tcl from $::env(DB), parasitics $parasitics"
puts $report "Latency is the mean of early and late arrival of the rising edge at each sink (ps)."

# Every sink must be reached by a clock
set expected_clocks [lmap clock [all_clocks] {get_name $clock}]
verdict [expr {[llength $unclocked] == 0}] "clocked sinks $mode $corner" \
  "[expr {[dict size $sinks] - [llength $unclocked]}] of [dict size $sinks] sinks reached by a propagated clock, $spare_sinks spare flops' tied clock pins aside"
foreach name [lrange $unclocked 0 9] {
  puts "  no clock at $name"
}
foreach name $unclocked {
  puts $report "no clock at $name"
}

# Domains in shift mode
# scan_clk reaches every sink, so in shift mode the sinks are grouped by the
# root mux that they hang on, following the tree through buffers, inverters
# and clock gates, and each group is judged as a domain of its own.
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

if {$mode eq "shift" && [dict exists $latency scan_clk]} {
  set block [ord::get_db_block]
  set scan_latency [dict get $latency scan_clk]
  foreach root {mc phy_tx phy_rx noc cfg} {
    set mux [$block findInst u_${root}_clock_mux.u_mux]
    set names [tree_sinks [[$mux findITerm Y] getNet]]
    set domain {}
    foreach name $names {
      set key [get_full_name [get_pins $name]]
      if {[dict exists $scan_latency $key]} {
        dict set domain $key [dict get $scan_latency $key]
      }
    }
    if {[dict size $domain]} {
      dict set latency scan_clk/${root}_clk $domain
      lappend expected_clocks scan_clk/${root}_clk
    }
  }
  puts "NOTE shift mode: skew over all [dict size $scan_latency] scan_clk sinks is reported as scan_clk, and judged per domain root (scan_clk/DOMAIN), where the specification's 80 ps per domain applies"
}

# Skew per domain
puts $report ""
puts $report [format "%-12s %7s %9s %9s %9s %9s  %s" clock sinks "min" "mean" "max" skew "earliest / latest sink"]
set skew_limit 80.0
# Release 2.0 aims at 72 ps for mc_clk and for mc_clk to cfg_clk at every
# corner, and at 350 ps within 20 for mc_clk's mean at SS. The limits
# judge, the goals are noted.
set skew_goal 72.0
set insertion_goal_tolerance 20.0
set mean {}
set range {}
foreach clock $expected_clocks {
  if {![dict exists $latency $clock]} {
    verdict 0 "skew $clock $mode $corner" "no sink is reached by $clock"
    continue
  }
  set pins [dict get $latency $clock]
  set times [dict values $pins]
  set ordered [lsort -real -stride 2 -index 1 $pins]
  set low [lindex $ordered 1]
  set high [lindex $ordered end]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set mean $clock $average
  dict set range $clock [list $low $high]
  set skew [expr {$high - $low}]
  puts $report [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f  %s / %s" $clock [llength $times] \
    $low $average $high $skew [lindex $ordered 0] [lindex $ordered end-1]]
  set message [format "%.1f ps over %d sinks (%.1f to %.1f ps), limit %.0f ps" $skew [llength $times] $low $high $skew_limit]
  if {$mode eq "shift" && $clock eq "scan_clk"} {
    puts "NOTE skew $clock $mode $corner: $message, across domains, which lock-up latches join"
  } else {
    verdict [expr {$skew <= $skew_limit}] "skew $clock $mode $corner" $message
    if {$clock eq "mc_clk" && $mode eq "func"} {
      puts [format "NOTE release 2.0 goal skew %s %s: %.1f ps against %.0f ps" $clock $corner $skew $skew_goal]
    }
  }
}

# Insertion delay of mc_clk and cfg_clk
# The plan asks for a 350 ps mean within 40 ps on mc_clk at SS. cfg_clk is
# held to the same window, because it meets the same scheduler and the two
# must also agree within 80 ps.
set insertion_target 350.0
set insertion_tolerance 40.0
if {$mode eq "func"} {
  foreach clock {mc_clk cfg_clk} {
    if {![dict exists $mean $clock]} {
      continue
    }
    set average [dict get $mean $clock]
    set message [format "mean %.1f ps, target %.0f +/- %.0f ps" $average $insertion_target $insertion_tolerance]
    if {$corner eq "SS"} {
      verdict [expr {abs($average - $insertion_target) <= $insertion_tolerance}] "insertion $clock $corner" $message
      puts [format "NOTE release 2.0 goal insertion %s %s: mean %.1f ps against %.0f +/- %.0f ps" $clock $corner \
        $average $insertion_target $insertion_goal_tolerance]
    } else {
      puts "NOTE insertion $clock $corner: mean [format %.1f $average] ps, the target applies at SS only"
    }
  }

  # mc_clk against cfg_clk
  # Registers cross directly between the two, so the worst pair is the latest
  # sink of one against the earliest of the other, in both directions.
  if {[dict exists $range mc_clk] && [dict exists $range cfg_clk]} {
    lassign [dict get $range mc_clk] mc_low mc_high
    lassign [dict get $range cfg_clk] cfg_low cfg_high
    set mc_late [expr {$mc_high - $cfg_low}]
    set cfg_late [expr {$cfg_high - $mc_low}]
    verdict [expr {max($mc_late, $cfg_late) <= $skew_limit}] "skew mc_clk to cfg_clk $corner" \
      [format "mc_clk latest minus cfg_clk earliest %.1f ps, cfg_clk latest minus mc_clk earliest %.1f ps, limit %.0f ps" \
        $mc_late $cfg_late $skew_limit]
    puts [format "NOTE release 2.0 goal skew mc_clk to cfg_clk %s: %.1f ps against %.0f ps" $corner \
      [expr {max($mc_late, $cfg_late)}] $skew_goal]
    puts $report ""
    puts $report [format "mc_clk to cfg_clk: %.1f ps (mc_clk late), %.1f ps (cfg_clk late)" $mc_late $cfg_late]
  } else {
    verdict 0 "skew mc_clk to cfg_clk $corner" "mc_clk or cfg_clk reaches no sink"
  }
}

# SRAM clock pins against their registers
# The registers around a macro are those that drive its inputs or capture its
# outputs on the same clock. A positive lead means the macro is clocked early.
set register_pin {}
dict for {name pin} $sinks {
  dict lappend register_pin [get_full_name [get_cells -of_objects $pin]] $name
}
puts $report ""
puts $report "SRAM clock pins against the registers around them"
set leads {}
puts $report [format "%-52s %-11s %8s %10s %8s %8s" "clock pin" clock "pin" registers "mean" lead]
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {$input ni $macro_pins} {
      lappend inputs $input
    }
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set neighbours {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    lappend neighbours [get_full_name [get_cells -quiet -of_objects $start]]
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    lappend neighbours [get_full_name [get_cells -quiet -of_objects $end]]
  }
  foreach clock [dict keys $latency] {
    if {![dict exists $latency $clock $name]} {
      continue
    }
    set own [dict get $latency $clock $name]
    set times {}
    foreach neighbour [lsort -unique $neighbours] {
      if {$neighbour eq "" || $neighbour eq [get_full_name $inst] || ![dict exists $register_pin $neighbour]} {
        continue
      }
      foreach sink [dict get $register_pin $neighbour] {
        if {[dict exists $latency $clock $sink]} {
          lappend times [dict get $latency $clock $sink]
        }
      }
    }
    if {![llength $times]} {
      puts $report [format "%-52s %-11s %8.1f %10s" $name $clock $own none]
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lead [expr {$average - $own}]
    lappend leads $lead
    puts $report [format "%-52s %-11s %8.1f %10d %8.1f %8.1f" $name $clock $own [llength $times] $average $lead]
  }
}
if {[llength $leads]} {
  puts [format "NOTE SRAM clock pins lead the registers around them by %+.1f to %+.1f ps (%d pins, table in the report)" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
}

# Clock-path slew
# Only a set_max_transition -clock_path in the SDC would make this a target.
set sdc_text ""
foreach sdc $sdc_files {
  set handle [open $sdc]
  append sdc_text [read $handle]
  close $handle
}
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]} {
  verdict 0 "clock-path slew $mode $corner" "$sdc_files limit clock-path slew, which this script does not measure"
} else {
  puts "NOTE clock-path slew is not a target: $mode.sdc sets no clock-path max transition"
}

close $report
puts "Report: $report_file"
if {$failures} {
  puts "$failures target(s) missed at $corner in $mode mode"
  exit 1
}
