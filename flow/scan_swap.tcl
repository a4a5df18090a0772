# Scan flop swap
# OpenROAD's scan_replace fails on ASAP7, so every flop is swapped here in odb.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_masters [dict create \
  H [$db findMaster $scan_flop] \
  L [$db findMaster [string map {SDFH SDFL} $scan_flop]]]
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set tie_master [$db findMaster [lindex $tie_lo 0]]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x} $master_name -> edge has_qn]} {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $scan_masters $edge] $name]
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  lappend scan_flops $scan

  # A flop with a true output keeps its function through an inverter on QN
  if {$has_qn eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inv [odb::dbInst_create $block $inverter ${name}_qinv]
    [$inv findITerm A] connect $inverted_net
    [$inv findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "Scan swap: $swapped flops to $scan_flop, $inverted with an inverter on QN"

# SI tied low until the chains are stitched
# One tie cell serves 32 scan inputs, taken in name order so that a group
# mostly holds bits of one register. A single tie net for every flop stalls
# repair, and a tie cell per flop adds thousands of cells that stitching
# removes again.
set group_size 32
set group 0
foreach name [lsort -dictionary [lmap scan $scan_flops {$scan getName}]] {
  set scan [$block findInst $name]
  if {$group % $group_size == 0} {
    set index [expr {$group / $group_size}]
    set tie_net [odb::dbNet_create $block scan_si_tie_$index]
    set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie_$index]
    [$tie_inst findITerm [lindex $tie_lo 1]] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr group
}
puts "Scan inputs tied low by [expr {($group + $group_size - 1) / $group_size}] tie cells"
