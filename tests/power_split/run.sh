#!/bin/bash
# The power split must stop on each broken copy of a signoff run's power inputs.
# Usage: tests/power_split/run.sh SIGNOFF_DIR NETLIST OUT
root=$(cd "$(dirname "$0")/../.." && pwd)
signoff=$1
netlist=$2
out=$3
python=${PYTHON_EXE:-python3}

for file in "$signoff/report.json" "$signoff/power/instances.tsv" "$signoff/activity/activity.tcl" "$netlist"; do
  [ -f "$file" ] || { echo "FAIL  $file not found"; exit 1; }
done
mkdir -p "$out" || { echo "FAIL  cannot create $out"; exit 1; }

# A copy of the run's power inputs as links
copy() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1/power" "$out/$1/activity"
  ln -s "$(realpath "$signoff/report.json")" "$out/$1/report.json"
  ln -s "$(realpath "$signoff/power/instances.tsv")" "$out/$1/power/instances.tsv"
  ln -s "$(realpath "$signoff/activity/activity.tcl")" "$out/$1/activity/activity.tcl"
}

# The split of a copy must fail with the given message
failed=0
expect() {
  local name=$1 message=$2 dump=$3
  if "$python" "$root/scripts/power_split.py" "$out/$name" "$dump" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the split passed"
    failed=$((failed + 1))
  elif ! grep -q "$message" "$out/$name.log"; then
    echo "FAIL  $name: $(tail -1 "$out/$name.log")"
    failed=$((failed + 1))
  else
    echo "pass  $name: $(tail -1 "$out/$name.log")"
  fi
}

copy no_activity
rm "$out/no_activity/activity/activity.tcl"
expect no_activity "activity.tcl: missing" "$netlist"

copy unknown_instance
rm "$out/unknown_instance/power/instances.tsv"
{ cat "$signoff/power/instances.tsv"; printf 'stray_0\tINVx1_ASAP7_75t_R\t0\t0\t0\t0\n'; } \
  > "$out/unknown_instance/power/instances.tsv"
expect unknown_instance "not in the database" "$netlist"

# One cell 1 mW more than signoff counted
copy sum_mismatch
rm "$out/sum_mismatch/power/instances.tsv"
awk -F '\t' -v OFS='\t' 'NR == 2 { $3 += 1e-3; $6 += 1e-3 } { print }' "$signoff/power/instances.tsv" \
  > "$out/sum_mismatch/power/instances.tsv"
expect sum_mismatch "report.json gives" "$netlist"

# A cell connected to nothing
copy no_unit
rm "$out/no_unit/power/instances.tsv"
{ cat "$signoff/power/instances.tsv"; printf 'stray_0\tINVx1_ASAP7_75t_R\t0\t0\t0\t0\n'; } \
  > "$out/no_unit/power/instances.tsv"
{ cat "$netlist"; echo "instance stray_0 INVx1_ASAP7_75t_R CORE"; } > "$out/no_unit_netlist.txt"
expect no_unit "have no unit" "$out/no_unit_netlist.txt"

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
