source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
load_stage stitched
read_sdc $sdc
source flow/scan_timing.tcl
source $platform/setRC.tcl
set_dont_use $dont_use

# SCAN NETS
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_timing_summary $build/reports/placed_timing.rpt

write_db $build/placed.odb
