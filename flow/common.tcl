# VIEWS
proc read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_libraries
}

# PINS
# Spreads ports evenly over a stretch of one die edge, on the layer's tracks, in the order given.
proc place_edge_pins {ports edge from to layer} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  set pattern [expr {$edge in {west east} ? [$tracks getGridPatternY 0] : [$tracks getGridPatternX 0]}]
  lassign [lmap value $pattern { expr {$value / $unit} }] origin count pitch
  set width [expr {[$tech_layer getWidth] / $unit}]
  set depth [expr {10 * $width}]
  set step [expr {($to - $from) / double([llength $ports])}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / $unit + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / $unit - $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {[$die yMin] / $unit + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[$die yMax] / $unit - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# REPORTS
# Setup at the loaded corner with ideal clocks: the totals, the worst endpoints and their paths.
proc report_timing_summary {file} {
  sta::redirect_file_begin $file
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  puts [exec head -n 3 $file]
}
