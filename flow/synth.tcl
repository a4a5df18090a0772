# Bise-ERU synthesis (Yosys)

yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set build $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)
set depth $::env(MATCH_WINDOW_DEPTH)

# Sources from the design description
set handle [open $::env(DESIGN_JSON)]
set design [::json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources [dict get $design files]
set includes {}
foreach dir [dict get $design inc] {
  lappend includes -I$dir
}

# Cells and macros as black boxes
set synth_libs {}
foreach vt $synth_vts {
  lappend synth_libs {*}[cell_libs $vt $synth_corner]
}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read and elaborate
# read_slang elaborates at once, so the window depth goes in as -G. The
# native reader defers elaboration and takes it through chparam.
if {$::env(SYNTH_FRONTEND) eq "slang"} {
  read_slang -D SYNTHESIS --top $top --ignore-assertions -G MATCH_WINDOW_DEPTH=$depth \
    -j $threads {*}$::env(SYNTH_SLANG_ARGS) {*}$includes {*}$sources
  setattr -unset init
} else {
  foreach source $sources {
    read_verilog -defer -sv {*}$includes $source
  }
  chparam -set MATCH_WINDOW_DEPTH $depth $top
}
hierarchy -check -top $top

# Generic synthesis, flat
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# Register names
# Flops are named after the register bit they drive, so equivalence checks
# and scan scripts can match them across the flow.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Flops, then logic
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline [cell_libs [lindex $synth_vts 0] $synth_corner] *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set period_ps [expr {int($::env(SYNTH_PERIOD_PS))}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# Netlist cleanup
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$pass_buffer
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
