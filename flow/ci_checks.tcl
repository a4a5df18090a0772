# Flow checks on the globally placed design

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {SS}
read_db $build/global_place.odb
apply_dont_use

set failures {}
proc fail {check message} {
  global failures
  lappend failures $check
  puts "FAIL $check: $message"
}

# Constraints that match nothing
# OpenSTA only warns about an object that is not found, so every such warning
# while the SDC is read counts as an error here.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
puts "CHECK sdc objects"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-[0-9]+} $line]} {
    fail sdc $line
  }
}

# Unconstrained endpoints and unclocked registers
# check_setup also lists an endpoint that only a set_max_delay reaches, such
# as a reset synchronizer's first stage. Such an endpoint passes when a
# constrained path to it exists.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts "CHECK timing setup"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
# Spare flops are left out by name: their clock is tied low until a metal
# change puts them to use, so each is an unclocked register here.
set section ""
set unclocked_listed 0
set unclocked_count 0
foreach line [split $setup_log "\n"] {
  if {![string match " *" $line]} {
    set section $line
    if {[regexp {There are ([0-9]+) unclocked register} $line -> unclocked_count]} {
      continue
    }
    if {![string match "*unconstrained endpoints*" $line]} {
      fail constrained $line
    }
    continue
  }
  set pin [string trim $line]
  if {[string match "*unclocked register*" $section]} {
    incr unclocked_listed
    if {![string match spare_* $pin]} {
      fail constrained "$pin is unclocked"
    }
    continue
  }
  if {[string match spare_* $pin]} {
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_ports $pin]
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {$paths eq "" || abs([get_property [lindex $paths 0] slack]) > 1e20} {
    fail constrained "$pin is not constrained"
  }
}
if {$unclocked_listed != $unclocked_count} {
  fail constrained "check_setup counts $unclocked_count unclocked register pins and lists $unclocked_listed"
}
# Macros
puts "CHECK macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 15} {
  fail macros "found [llength $macros] macros, expected 15"
}

# Legal placement, macros included, on a scratch legalization
puts "CHECK placement"
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail placement $message
}
write_db $build/ci_legalized.odb

# Supplies
puts "CHECK supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  fail supplies "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supplies "$net: $message"
  }
}

if {$failures ne ""} {
  puts "FAIL flow checks: [lsort -unique $failures]"
  exit 1
}
puts "PASS flow checks"
