# Cell views of one corner, in every Vt that repair may use.
proc corner_libraries {tag} {
  set files {}
  foreach vt $::repair_vts {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
    }
  }
  return $files
}

# Both corners. The SRAMs have one view, used at both.
proc load_stage_corners {stage} {
  read_db $::build/$stage.odb
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library $::repair_lef
  }
  # The database keeps the resizer's options; see repair_hold.
  reset_opt_config -disable_buffer_pruning
  source $::platform/liberty_suppressions.tcl
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner tag} $::corner_libs {
    foreach lib [concat [corner_libraries $tag] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Hold buffers crowd the RAM pins and the channels between macros, where the default search window
# can find no room; legalization then widens it.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "Detailed placement failed ($message), again with a wider window"
    detailed_placement -max_displacement {2000 400}
  }
}

# Buffer pruning keeps the delay cells out of the resizer's choice, and hold repair then builds
# long chains of BUFx2 (11,037 of them at the clock stage of run 10). Without pruning, hold repair
# takes HB cells. Pruning stays on for everything else: with it off, setup repair crashes in its
# speed Vt swap (signal 11 in RepairSetup::setupMoveSequence, run 11). The database keeps the
# option for the next stage, and repair_design turns pruning off by itself once the design holds
# delay cells, so each stage turns it back on after repair_design.
proc repair_hold {} {
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $::hold_margin
  keep_buffer_pruning
}

proc keep_buffer_pruning {} {
  reset_opt_config -disable_buffer_pruning
}
