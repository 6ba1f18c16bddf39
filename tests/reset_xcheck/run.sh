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

# Both resets released together, then the core reset released before cfg_clk starts
failed=0
for run in together core_first; do
  vvp -n "$out/sim" +run=$run > "$out/$run.log" 2>&1
  cat "$out/$run.log"
  if ! grep -qx "XCHECK PASS" "$out/$run.log" || grep -q "XCHECK FAIL" "$out/$run.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
