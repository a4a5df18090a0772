# Hand-off timing view at one corner, from the final database

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output
read_libraries [list $corner]
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/final.spef

# The SDC's driving cells would be counted into every arc of the view, and the
# chip's own drivers are added where the view is used.
set_drive 0 [all_inputs]
set_input_transition 0 [all_inputs]

file mkdir $build/views
write_timing_model -library_name bise_eru_$corner $build/views/bise_eru_$corner.lib
