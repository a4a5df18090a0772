# Libraries with the clock gates' GCLK arcs unconditioned

# The kit's ICG cells put a when condition on the falling CLK to GCLK arc, and
# OpenSTA then passes no rising edge through a gate whose ENA or SE is held at
# 1. In shift mode (scan_en at 1) that leaves every register behind a gate
# without a clock, and the port budgets take their reference from the
# ungated registers alone. The sequential Liberty is read from copies without
# that condition, as sign-off reads it.
proc ungated_copy {source target_dir} {
  set target [file join $target_dir [file tail [regsub {\.gz$} $source {}]]]
  set input [open $source]
  if {[string match *.gz $source]} {
    zlib push gunzip $input
  }
  set lines [split [read $input] \n]
  close $input
  set kept {}
  set cell ""
  set removed 0
  foreach line $lines {
    regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell
    if {[string match ICG* $cell] && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim [lindex $kept end]] eq "timing_type : combinational_fall;"} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed == 0} {
    error "no conditional GCLK arc found in [file tail $source], the clock gates cannot be timed"
  }
  set output [open $target.[pid] w]
  puts $output "/* Written by flow/ungated_liberty.tcl from $source, with the when condition of $removed ICG falling GCLK arcs removed */"
  puts -nonewline $output [join $kept \n]
  close $output
  file rename -force $target.[pid] $target
  return $target
}

proc read_ungated_libraries {corners target_dir} {
  global macro_masters lib_dir
  file mkdir $target_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach lib [cell_libs $vt $corner] {
        if {[string match *_SEQ_* [file tail $lib]]} {
          set lib [ungated_copy $lib $target_dir]
        }
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}
