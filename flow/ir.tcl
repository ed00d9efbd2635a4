source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
load_stage placed
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# STATIC DROP AT SS
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
sta::redirect_file_begin $build/reports/ir.rpt
report_power
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS
sta::redirect_file_end
