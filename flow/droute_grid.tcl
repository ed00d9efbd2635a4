# DETAILED ROUTING GRID
# The router keeps every finished worker of a batch in memory until the batch ends, and a batch is a
# quarter of the die. Each worker spans seven gcells and holds the shapes of a 2 um margin on every
# side, so with the global router's 0.57 um gcells the held area is four times the routed one
# (run 19). Coarser gcells give fewer, larger workers with less overlap. The global router's grid is
# returned, so that a stage can put it back for later global routing.
proc coarsen_gcell_grid {factor} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "gcell grid has [$grid getNumGridPatternsX] x and [$grid getNumGridPatternsY] y patterns, expected one each"
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  $grid resetGrid
  $grid addGridPatternX $x_origin [expr {($x_count + $factor - 1) / $factor}] [expr {$x_step * $factor}]
  $grid addGridPatternY $y_origin [expr {($y_count + $factor - 1) / $factor}] [expr {$y_step * $factor}]
  puts "gcell grid for detailed routing: [expr {$x_step * $factor}] x [expr {$y_step * $factor}] DBU"
  return [list $x_origin $x_count $x_step $y_origin $y_count $y_step]
}

proc restore_gcell_grid {patterns} {
  lassign $patterns x_origin x_count x_step y_origin y_count y_step
  set grid [[ord::get_db_block] getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $y_count $y_step
}
