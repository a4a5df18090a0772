# SI ties by location
# The floorplan groups SI ties by name. Once the flops are placed the groups
# are drawn again from 12 um bins, so that no tie net spans the die.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster [lindex $tie_lo 0]]
set bin [expr {round(12.0 * $dbu)}]
set group_size 32

foreach inst [$block getInsts] {
  if {[string match scan_si_tie_* [$inst getName]]} {
    set net [[$inst findITerm [lindex $tie_lo 1]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Spare flops keep SI on their own cluster's tie and join no chain
set bins [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $inst]
}

set index 0
dict for {key flops} $bins {
  set flops [lsort -integer -index 0 $flops]
  for {set start 0} {$start < [llength $flops]} {incr start $group_size} {
    set group [lrange $flops $start [expr {$start + $group_size - 1}]]
    # The net is named apart from its tie cell, since Yosys cannot read a
    # netlist in which a net and a cell share a name
    set net [odb::dbNet_create $block scan_si_low_$index]
    set tie [odb::dbInst_create $block $tie_master scan_si_tie_$index]
    [$tie findITerm [lindex $tie_lo 1]] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign $flop x y inst
      [$inst findITerm SI] connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr index
  }
}
puts "Scan inputs tied low by $index tie cells in [dict size $bins] bins"
