#!/bin/bash
# Seen to fail on a netlist copy with the SI pins of two flops on different chains swapped.
# Usage: tests/scan_shift/run.sh [DATABASE (.odb, or a netlist .v)] [OUT]
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
results=$root/build/flow/results

# By default the newer of the routed and the placed database
database=$1
if [ -z "$database" ]; then
  database=$results/3_2_place.odb
  [ "$results/final.odb" -nt "$database" ] && database=$results/final.odb
fi
out=${2:-$root/build/scan_shift}
python=${PYTHON_EXE:-python3}
platform=$FLOW_HOME/platforms/asap7
start=$(date +%s)

fail() {
  echo "FAIL: $1"
  echo "0 passed, 16 failed"
  exit 1
}

[ -f "$database" ] || fail "$database not found"
[ -d "$platform" ] || fail "platform $platform not found"
for tool in openroad yosys verilator "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/netlist.v "$out"/netlist_sim.v "$out"/chains.json "$out"/liberty_cells.v "$out"/sim.log \
  "$out"/obj/scan_shift
echo "database $database"

# Netlist
case $database in
  *.odb)
    SCAN_DATABASE=$database SCAN_NETLIST=$out/netlist.v \
      timeout 300 openroad -no_init -no_splash -threads 4 -exit "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
      || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
    ;;
  *.v)
    cp "$database" "$out/netlist.v" || fail "cannot copy $database"
    ;;
  *)
    fail "$database is neither a database nor a netlist"
    ;;
esac

# Chains from the stitch
"$python" "$here/scan_chains.py" trace --platform "$platform" \
  "$out/netlist.v" "$out/chains.json" "$out/netlist_sim.v" \
  || fail "chains not traced"

# Cell models from Liberty. The SRAM view and the clock gate have no
# function there, so their models are our own.
libraries=$("$python" -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["liberty"] if "/asap7sc7p5t_" in f))' "$out/chains.json")
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/liberty_cells.v" \
  > "$out/yosys.log" 2>&1 || { tail -20 "$out/yosys.log"; fail "cell models not built"; }

# Shift simulation, long enough that the marker leaves every chain
max_delay=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["flops"] + 16)' "$out/chains.json")
cycles=$((max_delay + 64))
timeout 900 verilator --binary --timing -j 8 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o scan_shift \
  "$here/scan_shift_tb.sv" "$here/cells.v" "$out/liberty_cells.v" "$out/netlist_sim.v" \
  > "$out/verilator.log" 2>&1 || { tail -20 "$out/verilator.log"; fail "simulation not built"; }
timeout 600 "$out/obj/scan_shift" +cycles=$cycles +max_delay=$max_delay > "$out/sim.log" 2>&1 \
  || { tail -20 "$out/sim.log"; fail "simulation did not finish"; }

# Verdict per chain
"$python" "$here/scan_chains.py" report "$out/chains.json" "$out/sim.log"
status=$?
echo "run time $(( $(date +%s) - start )) s, files in $out" >&2
exit $status
