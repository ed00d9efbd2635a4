source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
load_stage global
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT SS
estimate_parasitics -placement
report_timing_summary $build/reports/placed_timing.rpt

write_db $build/placed.odb
