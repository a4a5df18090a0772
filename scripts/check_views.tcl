# Facts of the block and of its views, for scripts/check_views.py

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set build $::env(VIEW_DB_DIR)
set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set facts_name $::env(CHECK_FACTS)
file mkdir $check_dir

set part $facts_name
if {[regexp {^timing_(\w+)$} $facts_name -> corner]} {
  set part timing
} elseif {[regexp {^sdc_(block|view)_(\w+)_(\w+)$} $facts_name -> side mode corner]} {
  set part sdc_$side
} elseif {$part ni {database abstract netlist}} {
  error "unknown facts $facts_name"
}

# The netlist view on the kit's LEFs
proc link_netlist_view {} {
  global tech_lef cell_lefs macro_masters lef_dir view_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $view_dir/bise_eru.v
  link_design bise_eru
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc require {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

# Outline and pins of the final database
if {$part eq "database"} {
  require $build/final.odb
  read_db $build/final.odb
  set block [ord::get_db_block]
  set facts [open $check_dir/database.tsv w]
  puts $facts "top\t[$block getName]"
  puts $facts "outline\t[box_text [$block getDieArea]]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $facts "pin\t[$bterm getName]\t[$bterm getIoType]\t[[$box getTechLayer] getName]\t[box_text $box]"
      }
    }
  }
  puts $facts "cells\t[llength [$block getInsts]]"
  set supplies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      puts $facts "supply\t[$bterm getName]"
      incr supplies
    }
  }
  puts $facts "ports\t[expr {[llength [$block getBTerms]] - $supplies}]"
  puts $facts "supply_ports\t$supplies"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $facts "layer\t[$layer getName]\t[$layer getRoutingLevel]"
    }
  }
  close $facts
  exit
}

# The abstract, read alone on the technology LEF
if {$part eq "abstract"} {
  require $view_dir/bise_eru.lef
  read_lef $tech_lef
  read_lef $view_dir/bise_eru.lef
  set master [[ord::get_db] findMaster bise_eru]
  if {$master eq "NULL"} {
    error "$view_dir/bise_eru.lef has no macro bise_eru"
  }
  set facts [open $check_dir/abstract.tsv w]
  puts $facts "top\t[$master getName]"
  lassign [$master getOrigin] x y
  puts $facts "outline\t[um [expr {-$x}]] [um [expr {-$y}]] [um [expr {[$master getWidth] - $x}]] [um [expr {[$master getHeight] - $y}]]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $facts "pin\t[$mterm getName]\t[$mterm getIoType]\t[[$box getTechLayer] getName]\t[box_text $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $facts "obstruction\t[[$box getTechLayer] getName]\t[box_text $box]"
  }
  close $facts
  exit
}

# The netlist, linked on its own
if {$part eq "netlist"} {
  require $view_dir/bise_eru.v
  source $flow_dir/libraries.tcl
  read_libraries {TT}
  link_netlist_view
  set block [ord::get_db_block]
  set facts [open $check_dir/netlist.tsv w]
  puts $facts "top\t[$block getName]"
  puts $facts "cells\t[llength [$block getInsts]]"
  puts $facts "ports\t[llength [$block getBTerms]]"
  close $facts
  exit
}

proc corner_spef {corner} {
  return [string map [list % $corner] $::env(SPEF_PATTERN)]
}

proc read_sdc_files {files} {
  foreach sdc $files {
    read_sdc $sdc
  }
}

# Worst setup and hold slack by clock pair and port group, for the SDC views
# Both sessions time the same paths the same way, one on the block as
# sign-off reads it, the other on the views alone. A clock pair counts every
# path that the launch clock starts and the capture clock ends, ports
# included, with an input's clock taken from its input delay and an
# output's from its output delay.
set port_groups {
  {sch_* in} input {sch_*}
  {sch_* out} output {sch_*}
  {rx_* in} input {rx_*}
  {tx_* out} output {tx_*}
  {axi_* in} input {axi_*}
  {axi_*, cfg_irq out} output {axi_* cfg_irq}
  {pass_in} input {pass_in*}
  {pass_out} output {pass_out*}
  {rst_*_n in} input {rst_*_n}
  {scan_in} input {scan_in*}
  {scan_out} output {scan_out*}
}

proc write_slacks {facts} {
  global port_groups
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach side {max min} {
    foreach clock [all_clocks] {
      set worst {}
      foreach end [find_timing_paths -from $clock -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set capture [$end target_clk]
        set capture [expr {$capture in {"" NULL} ? "unclocked" : [get_name $capture]}]
        set slack [get_property $end slack]
        if {![dict exists $worst $capture] || $slack < [dict get $worst $capture]} {
          dict set worst $capture $slack
        }
      }
      dict for {capture slack} $worst {
        puts $facts [format "pair\t%s\t%s\t%s\t%.4f" $side [get_name $clock] $capture $slack]
      }
    }

    foreach {group direction patterns} $port_groups {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} {
        error "no $direction port matches $patterns"
      }
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $option $ports -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        puts $facts [format "group\t%s\t%s\t%.4f" $side $group [get_property [lindex $ends 0] slack]]
      } else {
        puts $facts "group\t$side\t$group\tnone"
      }
    }
  }
}

# The block, with the flow's libraries and the mode's own SDC files, read as
# sign-off reads them
if {$part eq "sdc_block"} {
  set spef [corner_spef $corner]
  require $build/final.odb
  require $spef
  source $flow_dir/libraries.tcl
  source $flow_dir/ungated_liberty.tcl
  set_thread_count $::env(THREADS)
  read_ungated_libraries [list $corner] $check_dir/liberty
  read_db $build/final.odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc_files $::env(VIEW_SDC_$mode)
  read_spef $spef

  set facts [open $check_dir/$facts_name.tsv w]
  puts $facts "database\t$build/final.odb"
  puts $facts "parasitics\t$spef"
  puts $facts "constraints\t[join $::env(VIEW_SDC_$mode) { }]"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $facts "reference\t$clock\t$pin"
  }
  write_slacks $facts

  # Earliest clock-to-output, from the clock's edge at its pin through the
  # propagated tree to the output pin, with the SDC's derates and load
  foreach {group direction patterns} $port_groups {
    if {$direction ne "output"} {
      continue
    }
    set earliest {}
    foreach end [find_timing_paths -to [get_ports -filter "direction == output" $patterns] -path_delay min \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set path [$end path]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        error "no launching clock edge in the tag of the path to [get_full_name [$end pin]]"
      }
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set delay [expr {([$path arrival] - $edge) * 1e12}]
      if {![llength $earliest] || $delay < [lindex $earliest 0]} {
        set earliest [list $delay [get_full_name [$end pin]] $clock [get_full_name [[$path start_path] pin]]]
      }
    }
    if {[llength $earliest]} {
      lassign $earliest delay port clock start
      puts $facts [format "earliest\t%s\t%s\t%s\t%.4f\t%s" $group $clock $port $delay $start]
    }
  }
  puts $facts "end"
  close $facts
  exit
}

# The SDC view alone, on the kit's Liberty and LEF, the netlist view and the
# corner's SPEF view
if {$part eq "sdc_view"} {
  set sdc $view_dir/${mode}_$corner.sdc
  set spef $view_dir/bise_eru_$corner.spef
  require $sdc
  require $spef
  require $view_dir/bise_eru.v
  set_thread_count $::env(THREADS)
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111

  # In the modes listed, the sequential Liberty is read from a copy without
  # the clock gates' conditional GCLK arcs (flow/ungated_liberty.tcl), the
  # edit that the integration notes ask of the chip
  set ungated [expr {$mode in $::env(VIEW_UNGATED_MODES)}]
  if {$ungated} {
    source $flow_dir/ungated_liberty.tcl
    file mkdir $check_dir/liberty_view
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib [cell_libs $vt $corner] {
      if {$ungated && [string match *_SEQ_* [file tail $lib]]} {
        set lib [ungated_copy $lib $check_dir/liberty_view]
      }
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  link_netlist_view
  read_spef $spef

  # Every warning while the view is read is a fault of the view
  sta::redirect_string_begin
  read_sdc $sdc
  set echoed [sta::redirect_string_end]
  puts -nonewline $echoed

  set facts [open $check_dir/$facts_name.tsv w]
  puts $facts "liberty\t[expr {$ungated ? "ungated" : "kit"}]"
  foreach line [split $echoed \n] {
    if {[regexp -nocase {warning|error} $line]} {
      puts $facts "warning\t[string trim $line]"
    }
  }
  write_slacks $facts
  puts $facts "end"
  close $facts
  exit
}

# Timing at the ports, at one corner, as the views define it
# Inputs are driven ideally and every port is timed from the clock at its own
# pin. For an input we give the setup and hold that the data must meet at the
# port, against the capturing clock's edge at its port (data arrival less
# clock latency plus the register's check, as write_timing_model defines
# them), and for an output the clock-to-output delay at the SDC's load and
# without load.
set spef [corner_spef $corner]
require $build/final.odb
require $spef
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)
read_libraries [list $corner]
read_db $build/final.odb
read_spef $spef
set ::clock_tree_built 1

# The SDC's driving cells are left out, as in the views
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc_files $::env(VIEW_SDC_func)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_input_transition 0 [all_inputs]

# The SDC's loads count only once the parasitics are read again after it
read_spef $spef

# write_timing_model leaves out the clock uncertainty and the 5% OCV derates,
# so the chip applies its own to the view's arcs. We leave them out here too.
unset_clock_uncertainty -setup -hold [all_clocks]
unset_timing_derate

# Interface ports and their clocks
# Resets and scan ports are left out, because they carry a bound without clock
# latency, and the clock ports are the references of the arcs.
set groups {
  sch_* mc_clk
  rx_* phy_rx_clk
  tx_* phy_tx_clk
  axi_* cfg_clk
  cfg_irq cfg_clk
  pass_* noc_clk
}
set port_clock {}
foreach {pattern clock} $groups {
  foreach port [get_ports $pattern] {
    dict set port_clock [get_full_name $port] $clock
  }
}

# The clocks that reach a pin's cell, for the registers, clock gates and
# macros at the ends of port paths
proc cell_clocks {pin} {
  set clocks {}
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    foreach clock [get_property $other clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set facts [open $check_dir/$facts_name.tsv w]
puts $facts "load\t4"

# Inputs: each gets a zero input delay on the clock that captures it, so its
# slack gives its setup and hold at the port directly
set inputs {}
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set capture {}
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    lappend capture {*}[cell_clocks $end]
  }
  set capture [lsort -unique $capture]
  if {[llength $capture] == 0} {
    puts $facts "unread\t$name"
    continue
  }
  if {[llength $capture] > 1} {
    error "$name is captured by [join $capture {, }], which this script does not separate"
  }
  set_input_delay 0 -clock [get_clocks $capture] $port
  lappend inputs $name $capture
}
foreach {name clock} $inputs {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  set values {}
  foreach slack {slack_max_rise slack_max_fall} {
    lappend values [format %.3f [expr {$period - [get_property $port $slack]}]]
  }
  foreach slack {slack_min_rise slack_min_fall} {
    lappend values [format %.3f [expr {-[get_property $port $slack]}]]
  }
  puts $facts "input\t$name\t$clock\t[join $values \t]"
}

# Outputs: clock-to-output, latest and earliest, from the launching clock's
# edge, and the delay of the wire from the output buffer to the pin on the
# latest paths
proc output_delays {port} {
  set values {}
  set wires {}
  set launch {}
  foreach side {max min} {
    foreach edge {-rise_to -fall_to} {
      set end [find_timing_paths $edge $port -path_delay $side]
      if {$end eq ""} {
        continue
      }
      lappend launch [get_name [get_property $end startpoint_clock]]
      lappend values [format %.3f [expr {[$end data_arrival_time] * 1e12}]]
      if {$side eq "max"} {
        set points [get_property $end points]
        set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
        lappend wires [format %.3f $wire]
      }
    }
  }
  return [list [lsort -unique $launch] [concat $values $wires]]
}

set outputs {}
dict for {name clock} $port_clock {
  if {[get_property [get_ports $name] direction] eq "output"} {
    lappend outputs $name
  }
}
foreach name $outputs {
  lassign [output_delays [get_ports $name]] launch values
  if {![llength $values]} {
    puts $facts "constant\t$name"
    continue
  }
  if {[llength $launch] != 1} {
    error "$name is launched by [join $launch {, }], which this script does not separate"
  }
  puts $facts "output\t$name\t$launch\t[join $values \t]"
}

# The same with no load on the pins, where the view's table is anchored
set_load 0 [all_outputs]
read_spef $spef
foreach name $outputs {
  lassign [output_delays [get_ports $name]] launch values
  if {[llength $values]} {
    puts $facts "unloaded\t$name\t[join [lrange $values 0 1] \t]"
  }
}

# Clock latency, earliest and latest, over the registers and macros of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_edge [expr {[get_property $clock period] / 2.0}]
  set early_rise 1e9
  set late_rise -1e9
  set early_fall 1e9
  set late_fall -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early_rise [expr {min($early_rise, [get_property $pin arrival_min_rise])}]
    set late_rise [expr {max($late_rise, [get_property $pin arrival_max_rise])}]
    set early_fall [expr {min($early_fall, [get_property $pin arrival_min_fall] - $fall_edge)}]
    set late_fall [expr {max($late_fall, [get_property $pin arrival_max_fall] - $fall_edge)}]
  }
  puts $facts [format "latency\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $early_rise $early_fall $late_rise $late_fall]
}
close $facts
