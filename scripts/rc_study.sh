#!/usr/bin/env bash
# Estimated against extracted parasitics and timing of a routed build.
# Usage: scripts/rc_study.sh RESULTS_DIR OUT_DIR [platform]
# RESULTS_DIR holds 5_1_global_route.odb, 5_2_detail_route.odb and
# 5_2_detail_route.spef. With 'platform', the estimates use the platform's
# wire values, as the flow did up to run 009.
set -euo pipefail
cd "$(dirname "$0")/.."
results=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
eval "$(make -s -n check | grep -o "PLATFORM_DIR=.*RESET_BUFFER='[^']*'" | head -1 | sed 's/^/export /')"
export PROJECT_ROOT=$PWD STUDY_DIR=$out STUDY_RC=${3:-flow}
export "$(make --no-print-directory --eval 'print-cap: ; @echo ROUTE_LONG_NET_CAP=$(ROUTE_LONG_NET_CAP)' print-cap)"
run() { openroad -no_init -no_splash -threads 4 -exit "$@"; }

STUDY_GLOBAL_ROUTE_DB=$results/5_1_global_route.odb run scripts/rc_study_estimate.tcl > "$out/estimate.log" 2>&1
ln -sf "$results/5_2_detail_route.spef" "$out/extracted_slow.spef"
for source in placement global_route extracted; do
  extra=()
  [ "$source" = extracted ] && extra=(STUDY_DEF="$out/routed.def")
  env STUDY_SOURCE=$source STUDY_ROUTED_DB="$results/5_2_detail_route.odb" \
    STUDY_SPEF="$out/${source}_slow.spef" "${extra[@]}" \
    openroad -no_init -no_splash -threads 4 -exit scripts/rc_study_timing.tcl > "$out/$source.timing.log" 2>&1
done
$PYTHON_EXE scripts/rc_study.py "$out" "$out/routed.def" | tee "$out/study.txt"
