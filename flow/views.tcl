# Hand-off timing view at one corner, from the final database

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output
read_libraries [list $corner]
read_db $::env(VIEW_DB)

# Sign-off's parasitics of this corner, then the SDC, whose port budgets take
# their reference register from the extracted clock arrivals
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# The SDC's driving cells are left out, because write_timing_model would count
# them into every arc of the view, and set_drive 0 does not override a driving
# cell. The chip's own drivers are added where the view is used.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
set_input_transition 0 [all_inputs]

# The SDC's output loads are timed wrongly until the parasitics are read again
# after them. Without this, clock-to-output came out up to 12 ps high at SS
# in the views of the release run.
read_spef $::env(VIEW_SPEF)

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name bise_eru_$corner $::env(VIEW_LIB)
