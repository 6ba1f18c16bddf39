#!/bin/sh
# Four-state reset check under Icarus; exits non-zero on any unknown control output.
# Usage: tests/reset_xcheck/run.sh [RTL_DIR] [OUT_DIR]
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/reset_xcheck}
fakeram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v

if [ ! -f "$fakeram" ]; then
  echo "XCHECK FAIL: kit model $fakeram not found"
  exit 1
fi
mkdir -p "$out" || exit 1

# Icarus rejects the kit model's edge-sensitive path delay, so we simulate a
# build copy without its specify block (timing placeholders, zero here).
sed '/^ *specify/,/^ *endspecify/d' "$fakeram" > "$out/fakeram_256x64.v" || exit 1

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
  "$root/tests/reset_xcheck/reset_xcheck_tb.v" "$root/tests/reset_xcheck/icg_cell.v" \
  "$rtl"/*.v "$out/fakeram_256x64.v" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

vvp -n "$out/sim" > "$out/sim.log" 2>&1
cat "$out/sim.log"
grep -qx "XCHECK PASS" "$out/sim.log" && ! grep -q "XCHECK FAIL" "$out/sim.log"
