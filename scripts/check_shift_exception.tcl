source flow/settings.tcl
source flow/corners.tcl
set_thread_count 1
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final/final.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
set misses {}

proc fail {message} {
  puts "MISS $message"
  puts "FAIL shift exception"
  exit 1
}

# SHIFT CONSTRAINTS
# The exception is read as text, in the one form that the constraints use: a header line, one leaf
# pin pattern on each line, and a closing line. Any other false path that names reg_clk or runs on
# past its line is refused rather than guessed at.
foreach file [list $sdc_file $odb] {
  if {![file exists $file]} { fail "$file does not exist" }
}
set header "set_false_path -hold -from \[get_clocks reg_clk\] -to \[get_pins \{"
set patterns {}
set case_lines {}
set inside 0
set number 0
set channel [open $sdc_file]
while {[gets $channel line] >= 0} {
  incr number
  set text [string trim $line]
  if {$inside} {
    if {$text eq "\}\]"} {
      set inside 0
    } elseif {[regexp {^[^\s{};"#]+/(D|ENA)$} $text]} {
      lappend patterns $text
    } else {
      close $channel
      fail "$sdc_file line $number is not a D or ENA pin of the exception: $line"
    }
  } elseif {$text eq $header} {
    set inside 1
  } elseif {[string index $text 0] eq "#"} {
    continue
  } elseif {[regexp {^set_false_path\M.*(\mreg_clk\M|\\$)} $text]} {
    close $channel
    fail "$sdc_file line $number is a reg_clk exception in an unknown form: $line"
  } elseif {[regexp {case_analysis\M.*\mscan_en\M} $text]} {
    lappend case_lines $text
  }
}
close $channel
if {$inside} { fail "$sdc_file ends inside the exception" }
if {![llength $patterns]} { fail "$sdc_file has no hold exception from reg_clk, or its pin list is empty" }
if {$case_lines ne [list {set_case_analysis 1 [get_ports scan_en]}]} {
  fail "$sdc_file must set scan_en to 1 by case analysis and do nothing else with it: [join $case_lines { | }]"
}
puts "$sdc_file: [llength $patterns] pin patterns, scan_en held at 1"

# DATABASE
read_db $odb
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $repair_lef
}
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries SS] $macro_libs] { read_liberty $lib }
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { fail "$odb has no scan_en port" }

# SCAN ENABLE SOURCE
# Walks from an SE pin back to its driver, through cells whose Liberty function is a plain buffer.
proc enable_source {term} {
  set net [$term getNet]
  set hops 0
  while {$net ne "NULL" && $hops < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return "" }
    }
    set drivers [lmap candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set candidate
    }]
    if {[llength $drivers] != 1} { return "net [$net getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
      return "net [$net getName] is driven by [$inst getName] ($master), not a buffer"
    }
    set inputs [lmap candidate [$inst getITerms] {
      if {![$candidate isInputSignal]} continue
      set candidate
    }]
    set net [[lindex $inputs 0] getNet]
    incr hops
  }
  return "no way back to scan_en within $hops buffers"
}

# COVERED PINS
set covered 0
set gates 0
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    lappend misses "$pattern matches no pin"
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    incr covered
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$pin is_hierarchical]} {
      lappend misses "$name is not a leaf pin"
      continue
    }
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[string match ICG* $master]} {
      if {[get_property $pin lib_pin_name] ne "ENA"} {
        lappend misses "$name is not the ENA pin of $master"
        continue
      }
      set reason [enable_source [$inst findITerm SE]]
      if {$reason ne ""} {
        lappend misses "[get_full_name [$pin instance]]/SE does not come from scan_en through buffers: $reason"
      }
      incr gates
      continue
    }
    set scan_ports [lmap port {D SE SI} {
      expr {$cell ne "" && [$cell find_liberty_port $port] ne "NULL"}
    }]
    if {![string match SDFH* $master] || "0" in $scan_ports} {
      lappend misses "$name is on $master, not a scan flop"
      continue
    }
    if {[get_property $pin lib_pin_name] ne "D"} {
      lappend misses "$name is not the D pin of $master"
      continue
    }
    set reason [enable_source [$inst findITerm SE]]
    if {$reason ne ""} {
      lappend misses "[get_full_name [$pin instance]]/SE does not come from scan_en through buffers: $reason"
    }
  }
}

# VERDICT
foreach miss [lrange $misses 0 19] { puts "MISS $miss" }
if {[llength $misses] > 20} { puts "MISS ... and [expr {[llength $misses] - 20}] more" }
if {[llength $misses]} {
  puts "FAIL shift exception: [llength $misses] misses among $covered pins"
  exit 1
}
puts "PASS shift exception: [expr {$covered - $gates}] D pins of scan flops and $gates ENA pins of clock gates, each SE from scan_en through buffers"
