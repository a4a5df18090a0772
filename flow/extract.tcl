# Parasitic extraction of a routed database, in a session of its own:
# EXTRACT_DB (.odb) to EXTRACT_SPEF
#
# The extractor rewrites the wires that it reads, and the detailed router then
# finds them broken: on the second routing's database, the router's own
# checker read 18 violations in a 12 um strip before extraction and over
# 38,000 after it (10,000 shorts among them), and an ECO's detailed route in
# the extracting session met 926,634 violations in its first pass
# (runs/flow_eco_routing.rst). A session that routes therefore never extracts
# before it has written its database.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {TT}
read_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
