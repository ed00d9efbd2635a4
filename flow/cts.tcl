source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
load_stage_corners placed
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
# The delay cells are barred by the platform's list, but they fix hold in a fraction of the space of buffers.
unset_dont_use $hold_cells
set block [ord::get_db_block]

# RAM CLOCK PINS
# The tree builder would give the RAMs a macro tree of their own, clocked well apart from the
# registers. Their clock pins leave the net here and join the register tree once it is built.
set ram_pins {}
set free_flops {}
foreach term [[$block findNet clk] getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ram_pins $term
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend free_flops $inst
  }
}
foreach term $ram_pins { $term disconnect }

# TREE
# Dummy loads are left out: with both corners loaded the tree builder finds no layout for its choice (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# FAR BRANCH BUFFERS
# The tree builder left some buffers one level above the leaves far from every load they drive, so
# that one long wire carries all their leaves. Each such buffer moves to its loads' centroid, which
# leaves the long wire on its input with a single load.
foreach inst [$block getInsts] {
  if {![string match clkbuf_5_*_clk_regs [$inst getName]]} continue
  set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    $term getInst
  }]
  if {[llength $loads] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centroid_x [expr {$sum_x / [llength $loads]}]
  set centroid_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($centroid_x - $x) + abs($centroid_y - $y)}]
  if {$distance <= $far_branch} continue
  $inst setLocation $centroid_x $centroid_y
  puts "[$inst getName] moved [expr {$distance / 1000.0}] um to its [llength $loads] loads"
}

# Each RAM gets a copy of a leaf buffer of the ungated registers, fed from that leaf's own input
# and placed beside the RAM's clock pins, so that the RAM is clocked at the registers' depth. The
# leaf is the one whose driver lies nearest the RAM, so that the copy's input wire, which the
# driver's other leaves share, is short.
set leaf_buffers [dict create]
foreach flop $free_flops {
  foreach term [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set leaf [$term getInst]
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      dict set leaf_buffers $leaf [[$driver getInst] getLocation]
    }
  }
}
set ram_groups [dict create]
foreach term $ram_pins { dict lappend ram_groups [$term getInst] $term }
dict for {ram terms} $ram_groups {
  lassign [[lindex $terms 0] getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {leaf location} $leaf_buffers {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "clkbuf_ram_[string map {/ _ . _} [$ram getName]]"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach term $terms { $term connect $output }
  puts "[$ram getName]: copy of [$best getName], its driver [expr {$best_distance / 1000.0}] um away"
}
global_connect

# TIMING WITH THE TREE
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.rpt
write_db $build/cts_tree.odb

# The constraints are read again so that port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
source flow/scan_timing.tcl
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
keep_buffer_pruning
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
legalize
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_summary $build/reports/cts_timing.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_tns -min -digits 1
write_db $build/cts.odb
