# Changed-net router beside a clock net on the double-spacing rule

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set case_script [file join [file dirname [info script]] clock_rule_case.py]
set route_helper [file join [file dirname [info script]] .. .. flow eco_route.py]
set build $::env(CLOCK_RULE_BUILD)
set threads $::env(FLOW_THREADS)
file mkdir $build/logs $build/reports

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# A helper that fails shows its error lines
proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1}]} {
    puts [join [regexp -all -inline -line {^.*(?:ERROR|Error).*$} [read_file $log]] \n]
    error "Clock rule case: [lindex $args 3] [lindex $args 4] failed, see $log"
  }
}

# Case
# A new net between two buffers placed at the ends of a stretch of the
# scan_clk branch into the mc_clk root mux, on the free track beside it,
# with guides along the stretch. Where the router took that branch on a
# layer outside the rule, the case stands beside the rule net with the
# longest straight wire on a rule layer, and says so.
run $build/logs/case_build.log openroad -python -exit $case_script build $::env(CLOCK_RULE_INPUT) $build
lassign [split [string trim [read_file $build/case.txt]] " "] branch rule_layer
puts [string trim [read_file $build/logs/case_build.log]]

# Routed with the branch on the default rule
# The scratch then holds the branch at minimum spacing, as the router did in
# release 1.2, and the check is given the database in which the branch
# keeps its rule. The check must fail on the new wire beside the branch.
run $build/logs/default_route.log openroad -python -exit $route_helper route $build/case_default.odb \
  $build/default_scratch.odb --drc-report $build/reports/default_drc.rpt --threads $threads \
  --signal-layers $min_routing_layer-$max_routing_layer --clock-layers $min_clock_layer-$max_routing_layer
run $build/logs/default_splice.log openroad -python -exit $case_script splice $build/case.odb \
  $build/default_scratch.odb $build/default_output.odb
set passed [expr {![catch {exec openroad -python -exit $route_helper check $build/case.odb $build/default_scratch.odb \
  $build/default_output.odb --threads $threads --drc-report $build/reports/default_drc_check.rpt \
  > $build/logs/default_check.log 2>@1}]}]
set log [read_file $build/logs/default_check.log]
puts [join [regexp -all -inline -line {^ECO route: (?:rule spacing|ERROR).*$} $log] \n]
if {$passed} {
  error "Clock rule case: the check passed the new wire beside $branch"
}
if {[string first "ECO route: rule spacing: routed net clock_rule_case_net and net $branch on $rule_layer: " $log] < 0} {
  error "Clock rule case: the check failed, but not on the new wire beside $branch on $rule_layer"
}
puts "Clock rule case: the check fails on the new wire beside $branch, as it must"

# Routed with the branch held on its rule
read_db $build/case.odb
set stage case
source [file join [file dirname [info script]] .. .. flow eco_route.tcl]
write_db $build/case_routed.odb
run $build/logs/case_distance.log openroad -python -exit $case_script distance $build/case_routed.odb --net $branch
puts [string trim [read_file $build/logs/case_distance.log]]
puts "Clock rule case: routed with the branch on its rule, the check passes"
