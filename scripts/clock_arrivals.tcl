# Clock arrival at every register and macro clock pin, one corner, as CSV
# (clock, pin, arrival in ps)

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set corner $::env(CORNER)
read_libraries [list $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]

# Parasitics: placement or global_routing estimate, or a SPEF file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(PARASITICS)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      error "no parasitics file $parasitics"
    }
    read_spef $parasitics
  }
}

# Register clock pins, and the SRAM clock pins, which not every macro view
# marks as a register's
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach name {clk wclk rclk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend macro_pins [get_pins [$inst getName]/$name]
      }
    }
  }
}

set handle [open $::env(OUT) w]
set count 0
foreach clock {mc_clk cfg_clk phy_tx_clk phy_rx_clk noc_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $macro_pins {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      lappend pins $pin
    }
  }
  foreach pin [lsort -unique $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "no arrival at [get_full_name $pin]"
    }
    puts $handle "$clock,[get_full_name $pin],$arrival"
    incr count
  }
}
close $handle
puts "clock_arrivals: $count pins, $corner, parasitics $parasitics"
