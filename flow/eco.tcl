source flow/settings.tcl
source flow/common.tcl
source flow/droute_grid.tcl
source flow/corners.tcl
set_thread_count $droute_threads
load_stage_corners routed
set ::clock_tree_built 1
read_sdc $sdc
source flow/scan_timing.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
file mkdir $build/eco $build/reports

# EXTRACTED TIMING
# Both corners read the routed block's extraction, as sign-off does. Changed nets are estimated
# from placement.
estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $build/eco/routed.spef
}

proc report_corners {file} {
  sta::redirect_file_begin $file
  report_design_area
  foreach corner [dict keys $::corner_libs] {
    foreach delay {max min} check {setup hold} {
      set slacks [lmap end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] { get_property $end slack }]
      puts "CORNER $corner worst $check slack [format %.1f [tcl::mathfunc::min {*}$slacks]]"
    }
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  }
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  sta::redirect_file_end
  puts [exec grep -E "^CORNER|^tns" $file]
}

report_corners $build/reports/eco_before.rpt

# SNAPSHOT
# Each net's pins and each cell's place and master, to find what the repair touched.
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName]/[[$term getMTerm] getName] }]
  lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
  return [lsort $pins]
}

proc cell_state {inst} {
  list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# REPAIR ON EXTRACTED PARASITICS
# On a fully routed block the resizer estimates each net it changes from global routes, which
# fails here (RSZ-0074). The nets at the failing endpoints and those over the slew or capacitance
# limits lose their wires first, so changed nets are estimated from placement and every other
# net keeps its extracted parasitics.
set failing [dict create]
foreach corner [dict keys $corner_libs] {
  foreach delay {max min} margin [list $setup_margin $hold_margin] {
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set net [sta::sta_to_db_net [get_nets -of_objects [$end pin]]]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set failing [$net getName] $net }
    }
  }
}
puts "ECO: [dict size $failing] nets at endpoints within the margins"
set limits_report $build/reports/eco_limits.rpt
sta::redirect_file_begin $limits_report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set slow_nets 0
foreach line [split [read [open $limits_report]] "\n"] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $failing [$net getName]]} {
    dict set failing [$net getName] $net
    incr slow_nets
  }
}
puts "ECO: $slow_nets more nets over the slew or capacitance limits"
dict for {name net} $failing {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
keep_buffer_pruning
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold

# LEGALIZE THE CHANGES
# Cells that the repair left alone are held, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
legalize
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
report_corners $build/reports/eco_repaired.rpt

# TOUCHED NETS
# A net that gained or lost a pin, or whose cells moved or changed size, loses its wires and is
# routed again from a fresh guide. Every other wire stays.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $failing] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"

# GUIDES FOR THE TOUCHED NETS
# Incremental global routing needs the routes of the session that made them, and a session that
# starts from the database has none (GRT-0703 in repair). Every net is routed globally again
# instead, which gives the touched nets their guides; the others keep their wires.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_eco.rpt
global_connect

# ROUTE THE CHANGES
set global_grid [coarsen_gcell_grid $droute_gcell_factor]
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
restore_gcell_grid $global_grid

# ANTENNAS
# The kit's technology LEF gives no antenna rules and its library has no diode, so there is
# nothing to repair; the report stands as the record.
check_antennas -report_file $build/reports/antenna.rpt
write_db $build/eco.odb
