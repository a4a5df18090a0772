# Final stage: the routed database after its ECO to final.odb, the hand-off netlist and parasitics

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
set corners {SS TT FF}
read_libraries $corners
read_db $build/$::env(FINAL_INPUT).odb
apply_dont_use

global_connect
check_placement -verbose

# Verilog gives nets and instances one name space, and reads a bare bracket
# as a bus index: a net named like an instance, and a cell or internal net
# with a bracket that is not escaped, is renamed
set block [ord::get_db_block]
proc plain_name {name} {
  return [regsub -all {(^|[^\\])[\[\]]} [regsub -all {(^|[^\\])[\[\]]} $name {\1_}] {\1_}]
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[plain_name $name] ne $name} {
    $inst rename [plain_name $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  # A port's net keeps the port's name, bus index and all
  if {[llength [$net getBTerms]]} {
    continue
  }
  set name [plain_name [$net getName]]
  if {[$block findInst $name] ne "NULL"} {
    set name ${name}_net
  }
  if {$name ne [$net getName]} {
    $net rename $name
    incr renamed
  }
}
puts "Final: $renamed names made plain"

# Databases first, because extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

# Parasitics of the routed wires, one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# The SDC after the parasitics, because its port budgets take the register
# nearest each clock's mean arrival as their reference, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set stage final
source [file join [file dirname [info script]] report_stage.tcl]

