source flow/settings.tcl
source flow/common.tcl
source flow/droute_grid.tcl
source flow/corners.tcl
set_thread_count $kit_threads
read_db $kit_eco_dir/eco.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ROUTE THE CHANGES
set global_grid [coarsen_gcell_grid $droute_gcell_factor]
detailed_route \
  -output_drc $kit_eco_dir/route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
restore_gcell_grid $global_grid
check_antennas -report_file $kit_eco_dir/antenna.rpt

# FILL
filler_placement [concat $fill_cells $vt_fillers]
global_connect
check_placement -verbose

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
file mkdir $kit_final_dir
write_db $kit_final_dir/final.odb
write_def $kit_final_dir/final.def
write_verilog -remove_cells [concat $fill_cells $vt_fillers] $kit_final_dir/final.v
write_abstract_lef -bloat_occupied_layers $kit_final_dir/$design.lef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $kit_final_dir/final.spef
