source flow/settings.tcl
source flow/common.tcl
source flow/droute_grid.tcl
source flow/corners.tcl
set_thread_count $droute_threads
load_stage_corners groute
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# OPEN CLOCK GATE INPUTS
# The tree builder left the clock pin of a clock-gate copy unconnected (found by the sign-off
# structure check). Such a copy takes the clock net of the nearest copy of the same gate, and
# global routing is brought up to date for that net.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  regsub {_copy[0-9]+$} [$inst getName] {} base
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach other [$block getInsts] {
    if {$other eq $inst || [string first $base [$other getName]] != 0} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  puts "[$inst getName]/CLK joined [$best getName], [expr {$best_distance / 1000.0}] um away"
}
global_route -end_incremental

# DETAILED ROUTE
# With the DRT snapshot debug level the router writes its database after each iteration that
# leaves violations (drt_iterN.odb in the folder it runs in), so that the wires and violations
# of an iteration can be read while the next one runs, or after a stop. The snapshots are
# deleted once the stage ends.
file mkdir $build/reports
set report_dir [file normalize $build/reports]
set snapshot_dir [file normalize $build/route_snapshots]
file delete -force $snapshot_dir
file mkdir $snapshot_dir
set global_grid [coarsen_gcell_grid $droute_gcell_factor]
set_debug_level DRT snapshot 1
set flow_dir [pwd]
cd $snapshot_dir
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $droute_iterations \
  -verbose 1
cd $flow_dir
set_debug_level DRT snapshot 0
file delete -force $snapshot_dir
restore_gcell_grid $global_grid
write_db $build/routed.odb
