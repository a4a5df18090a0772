# Scan enable at every scan flop and clock gate, traced back to the scan_en port

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
if {![file exists $::env(SCAN_DB)]} {
  puts "FAIL scan_enable: $::env(SCAN_DB) is missing"
  exit 1
}
read_libraries {SS}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Cell kinds, by the Liberty function
set kinds [dict create]
proc kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      dict set kinds $name other
    } elseif {[get_property $cell is_buffer]} {
      dict set kinds $name buffer
    } elseif {[get_property $cell is_inverter]} {
      dict set kinds $name inverter
    } else {
      dict set kinds $name other
    }
  }
  return [dict get $kinds $name]
}

# Source of a net, walked back through buffers and inverters
# Returns {port inversions depth} or {fail reason}. Each net is traced once.
set traced [dict create]
proc trace_net {net} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  dict set traced $name [list fail "a loop through net $name"]

  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }

  if {[llength $drivers] == 0} {
    set result [list fail "net $name is undriven"]
  } elseif {[llength $drivers] > 1} {
    set result [list fail "net $name has [llength $drivers] drivers"]
  } else {
    lassign [lindex $drivers 0] type driver
    if {$type eq "port"} {
      if {[$driver getName] eq "scan_en"} {
        set result [list port 0 0]
      } else {
        set result [list fail "net $name comes from port [$driver getName]"]
      }
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set kind [kind $master]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {$kind eq "other"} {
        set result [list fail "net $name is driven by [$inst getName] ([$master getName])"]
      } elseif {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        set result [list fail "the input of [$inst getName] ([$master getName]) is unconnected"]
      } else {
        set result [trace_net [[lindex $inputs 0] getNet]]
        if {[lindex $result 0] ne "fail"} {
          lassign $result port inversions depth
          set result [list port [expr {$inversions + ($kind eq "inverter")}] [expr {$depth + 1}]]
        }
      }
    }
  }
  dict set traced $name $result
  return $result
}

# Enable pins
# SE high selects SI at a scan flop and opens a clock gate, so both must follow
# scan_en with no inversion. The lock-up latches have no enable. Spare flops
# are held to the same rule, because a metal change that takes one into a
# chain relies on its SE being on the scan_en tree already.
set counts [dict create flop 0 gate 0 latch 0 spare 0]
set failures [dict create]
proc fail {inst reason} {
  global failures
  dict lappend failures $reason [string map {\\ ""} [$inst getName]]/SE
}
set deepest 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set role flop
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    }
  } elseif {[string match ICG* $master]} {
    set role gate
  } elseif {[string match DLL* $master] || [string match DHL* $master]} {
    dict incr counts latch
    continue
  } else {
    continue
  }
  dict incr counts $role

  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail $inst "SE is unconnected"
    continue
  }
  set result [trace_net [$pin getNet]]
  if {[lindex $result 0] eq "fail"} {
    fail $inst [lindex $result 1]
    continue
  }
  lassign $result port inversions depth
  if {$inversions % 2} {
    fail $inst "scan_en inverted by [expr {$inversions == 1 ? "an inverter" : "$inversions inverters"}]"
    continue
  }
  set deepest [expr {max($deepest, $depth)}]
  if {$inversions} {
    incr inverted
  }
}

# Verdict
set flops [dict get $counts flop]
set gates [dict get $counts gate]
puts "NOTE scan_enable: [dict get $counts latch] lock-up latches, which have no enable pin"
if {$flops == 0} {
  puts "FAIL scan_enable: the database holds no scan flop"
  exit 1
}
# One line for each cause, with its first pin
if {[dict size $failures]} {
  set count 0
  dict for {reason pins} $failures {
    incr count [llength $pins]
  }
  foreach reason [lrange [dict keys $failures] 0 9] {
    set pins [dict get $failures $reason]
    puts "FAIL scan_enable: [lindex $pins 0]: $reason[expr {[llength $pins] > 1 ? " ([llength $pins] SE pins)" : ""}]"
  }
  puts "FAIL scan_enable: $count of [expr {$flops + $gates}] SE pins not driven from scan_en through buffers alone, [dict size $failures] [expr {[dict size $failures] == 1 ? "cause" : "causes"}][expr {[dict size $failures] > 10 ? ", the first 10 shown" : ""}]"
  exit 1
}
set pairs [expr {$inverted ? ", $inverted of them through inverter pairs" : ""}]
puts "PASS scan_enable: SE of $flops scan flops ([dict get $counts spare] of them spare) and $gates clock gates follows scan_en through buffers, at most $deepest cells deep$pairs"
