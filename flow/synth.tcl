yosys -import
package require json
source flow/settings.tcl

set out $build/synth
file mkdir $out

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set sources [dict get [json::json2dict [read [open $design_json]]] files]
read_slang -j $threads --top $design --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top $design

# HIERARCHY
# read_slang names each instance's module BASE$TOP.PATH: keep the engines and units (one or two
# levels below the top) and flatten wrappers, synchronizers and everything deeper.
foreach module [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d]] "\n"] {
  if {![regexp {^([^$]+)\$[^.]+((?:\.[^.]+)+)$} $module -> base path]} continue
  set depth [regexp -all {\.} $path]
  set kept [expr {$depth <= 2}]
  foreach pattern $flatten_modules {
    if {[string match $pattern $base]} { set kept 0 }
  }
  if {$kept} { setattr -mod -set keep_hierarchy 1 $module }
}

# COARSE
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
opt

# LOGIC
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
# Logic maps to LVT alone: with RVT offered too, ABC left the decoder's walk and header paths
# 130 ps slower after placement. SLVT stays for repair.
abc -D $clock_period -constr $out/abc.constr \
  {*}[concat {*}[lmap lib [lsearch -all -inline $slow_libs *_LVT_*] { list -liberty $lib }]] \
  {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# REPORTS
set liberty_args [concat {*}[lmap lib [concat $slow_libs $macro_libs] { list -liberty $lib }]]
tee -o $out/check.rpt check -assert -mapped
tee -o $out/cells.rpt stat -top $design {*}$liberty_args
tee -q -o $out/cells.json stat -json -top $design {*}$liberty_args

# The log lines of the Liberty reads stand ahead of the JSON in that file.
regexp {\n(\{.*)} [read [open $out/cells.json]] -> json
set totals [dict get [json::json2dict $json] design]
set counts {instances 0 flops 0 buffers 0 macros 0}
dict for {cell count} [dict get $totals num_cells_by_type] {
  dict incr counts instances $count
  if {[string match DFF* $cell]} { dict incr counts flops $count }
  if {[string match BUF* $cell]} { dict incr counts buffers $count }
  if {$cell in $macros} { dict incr counts macros $count }
}
set summary [open $out/cells.txt w]
dict for {name count} $counts {
  puts $summary [format "%-12s %8d" $name $count]
}
puts $summary [format "%-12s %8.1f" area_um2 [dict get $totals area]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
