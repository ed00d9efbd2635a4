#!/bin/sh
# Usage: shift_exception_fault.sh DATABASE WORK_FOLDER
set -u
odb=$1
work=$2
sdc=constraints/shift.sdc
openroad="openroad -no_init -no_splash -exit"
failures=0
mkdir -p "$work"

# expect NAME PATTERN DATABASE CONSTRAINTS
expect() {
  name=$1
  pattern=$2
  log=$work/$name.log
  if ODB=$3 SDC=$4 $openroad scripts/check_shift_exception.tcl > "$log" 2>&1; then
    echo "$name: check_shift_exception passed a faulty input"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "$name: check_shift_exception stopped without the line '$pattern'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "$name: failed, as it must"
    grep -E "^MISS" "$log" | head -2 | sed 's/^/  /'
  fi
}

# FAULTY DATABASE
ODB=$odb SDC=$sdc OUT_DIR=$work $openroad tests/cases/shift_exception_fault.tcl > "$work/generate.log" 2>&1 \
  || { echo "shift_exception_fault.tcl failed"; tail -5 "$work/generate.log"; exit 1; }
expect se_tie "^MISS .*/SE does not come from scan_en through buffers: .*TIEHI" "$work/shift_exception_tie.odb" $sdc

# FAULTY CONSTRAINTS
sed '/^set_false_path -hold -from \[get_clocks reg_clk\]/a\  u_reg_port/u_access/ram_address[0]$_DFFE_PP_/SI' $sdc > "$work/si_pin.sdc"
expect si_pin "^MISS .* is not a D or ENA pin of the exception" "$odb" "$work/si_pin.sdc"
sed '/^set_false_path -hold -from \[get_clocks reg_clk\]/a\  u_reg_port/u_access/no_such_flop/D' $sdc > "$work/no_match.sdc"
expect no_match "^MISS u_reg_port/u_access/no_such_flop/D matches no pin" "$odb" "$work/no_match.sdc"
awk '/^set_false_path -hold -from \[get_clocks reg_clk\]/ { print; skip = 1; next } skip && /^\}\]/ { skip = 0 } !skip' $sdc > "$work/empty.sdc"
expect empty "^MISS .*pin list is empty" "$odb" "$work/empty.sdc"
expect missing "^MISS .* does not exist" "$odb" "$work/missing.sdc"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures faulty inputs passed check_shift_exception"
  exit 1
fi
echo "check_shift_exception failed on every faulty input, as it must"
