# Paths of the injection ECO's endpoints at one corner

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/ungated_liberty.tcl

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

if {[catch {read_ungated_libraries [list $corner] $::env(LIBERTY_DIR)} message]} {
  puts "FAIL inject paths $corner: $message"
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

# Endpoints that the ECO adds or whose logic it changes. Those of release
# 1.1 are read before the edit too; new ones have no path there.
set endpoint_patterns {
  u_tx_fifo.g_sram[3].u_sram.u_macro/wdata_in[32]
  u_rx_checker.crc_received[0]_reg/D
  u_csr_axi.address_free_reg/D
  u_csr_axi.data_free_reg/D
  u_csr_axi.axi_rdata[1]_reg/D
  u_csr_axi.axi_rdata[4]_reg/D
  u_csr_axi.axi_rdata[5]_reg/D
  u_csr_axi.inject_*_reg/D
  u_csr_axi.mc_reset_seen_reg/D
  u_tx_framer.inject_*_reg/D
  u_tx_framer.crc_inject_reg/D
  u_rx_checker.inject_*_reg/D
}
set output_ports {axi_awready axi_wready}

proc slack_text {slack} {
  return [expr {abs($slack) > 1e20 ? "no path" : [format %.1f $slack]}]
}

proc worst {to delay} {
  set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return [list 1e30 -]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

file mkdir $report_dir
set report [open [file join $report_dir inject_$corner.txt] w]
puts $report "Injection ECO endpoints, $corner corner"
puts $report "Written by eco/report_inject.tcl from $::env(DB), SDC $::env(SDC), parasitics $::env(SPEF)"
puts $report ""
puts $report [format "%-52s %8s %8s  %s" endpoint setup hold "hold startpoint"]

set missing 0
set pins {}
foreach pattern $endpoint_patterns {
  set found [get_pins -quiet $pattern]
  if {![llength $found] && [string first * $pattern] < 0} {
    # Before the edit, the ECO's own registers are not there yet
    if {[info exists ::env(BEFORE_EDIT)] && ([string match *inject* $pattern] || [string match *mc_reset_seen* $pattern])} {
      puts $report "$pattern: added by the ECO"
    } else {
      puts $report "$pattern: not in the database"
      incr missing
    }
  }
  foreach pin $found {
    lappend pins [get_full_name $pin]
  }
}
foreach port $output_ports {
  lappend pins $port
}
set worst_hold 1e30
foreach name [lsort -unique $pins] {
  set target [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  lassign [worst $target max] setup -
  lassign [worst $target min] hold start
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-52s %8s %8s  %s" $name [slack_text $setup] [slack_text $hold] $start]
}
close $report
puts "inject paths $corner: worst hold [slack_text $worst_hold] ps over [llength [lsort -unique $pins]] endpoints, report [file join $report_dir inject_$corner.txt]"
exit [expr {$missing ? 1 : 0}]
