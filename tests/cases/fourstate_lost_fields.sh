#!/bin/bash
# Usage: tests/cases/fourstate_lost_fields.sh [FOLDER]
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/fourstate_lost_fields}
mkdir -p "$out"

# The decoder's restore register never loads the host identifier, so every response that finds its
# order carries unknown bytes 8 to 15 while its status stays known.
original=rtl/oec_dec_output.sv
faulty=$out/oec_dec_output.sv
sed 's/^    restore_entry <= found_entry\[125:0\];$/    restore_entry <= {found_entry[125:64], restore_entry[63:0]};/' \
  $original > "$faulty"
if [[ $(diff $original "$faulty" | grep -c '^>') -ne 1 ]]; then
  echo "the restore line of $original was not found exactly once"
  exit 1
fi

scripts/fourstate.sh -o "$out" -r $original="$faulty" > "$out/result.log" 2>&1
status=$?
cat "$out/result.log"
if [[ $status -ne 0 ]] && grep -q "^FOURSTATE FAIL: cycle .*host_out data" "$out/result.log" \
    && ! grep -q "^FOURSTATE FAIL: cycle .*host_out beat with" "$out/result.log"; then
  echo "fourstate failed on the unknown order fields, as it must"
  exit 0
fi
echo "fourstate did not report the unknown host_out data alone"
exit 1
