source flow/settings.tcl
source flow/corners.tcl
set_thread_count 1
set odb $::env(ODB)
set sdc_file $::env(SDC)
set out $::env(OUT_DIR)

read_db $odb
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $repair_lef
}
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries SS] $macro_libs] { read_liberty $lib }
set block [ord::get_db_block]

# FIRST COVERED FLOP
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -glob $lines {set_false_path -hold -from \[get_clocks reg_clk\] -to \[get_pins \{}]
if {$start < 0} { error "$sdc_file has no hold exception from reg_clk" }
set pin [lindex [get_pins [string trim [lindex $lines $start+1]]] 0]
set flop [sta::sta_to_db_inst [$pin instance]]

# SE ON A TIE
# A tie-high cell keeps SE at 1 in shift, so only the check's walk back to scan_en can catch it.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] shift_fault_tie]
set net [odb::dbNet_create $block shift_fault_tie_net]
[$tie findITerm H] connect $net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $net
puts "[$flop getName]/SE now on [$net getName], driven by [$tie getName]"
write_db $out/shift_exception_tie.odb
