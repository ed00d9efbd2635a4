source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $droute_threads
load_stage_corners $::env(STAGE)

# Extraction rewrites the router's wires, so it runs in a session of its own that saves no database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
