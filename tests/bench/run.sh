#!/bin/bash
# usage: tests/bench/run.sh OUTDIR LANES [RTL_OVERRIDE_FILE...]
# An override file replaces the design file that holds the module of the same name.
set -euo pipefail

usage="usage: $0 OUTDIR LANES [RTL_OVERRIDE_FILE...]"
out=${1:?$usage}
lanes=${2:?$usage}
shift 2
[[ $lanes =~ ^[0-9]+$ ]] || { echo "run.sh: LANES '$lanes' is not a number"; exit 1; }
overrides=()
for file in "$@"; do
  [ -r "$file" ] || { echo "run.sh: cannot read $file"; exit 1; }
  overrides+=("$(realpath "$file")")
done
mkdir -p "$out"
out=$(realpath "$out")
cd "$(dirname "$0")/../.."

# design files in the order of design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for file in "${overrides[@]}"; do
  module=$(sed -nE 's/^module[[:space:]]+([A-Za-z0-9_]+).*/\1/p' "$file" | head -n 1)
  found=0
  for i in "${!rtl[@]}"; do
    if grep -qE "^module[[:space:]]+$module\b" "${rtl[$i]}"; then
      rtl[$i]=$file
      found=1
    fi
  done
  [ "$found" = 1 ] || { echo "run.sh: no design file holds module '$module' of $file"; exit 1; }
done

# the kit's SRAM model and the project's clock gate model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.sv)
bench=(tb/spc_model.sv tb/spc_jtag_driver.sv tb/spc_ring_driver.sv tests/bench/spc_dense_tb.sv)

rm -rf "$out/obj"
if ! verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= -DSPC_LANES="$lanes" --x-initial unique --x-assign unique \
  --top-module spc_dense_tb --Mdir "$out/obj" -o dense \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 -A 2 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "run.sh: build failed at $lanes lanes, see $out/build.log"
  exit 1
fi

declare -A figures=(
  [dense_one]="dense_latency_one_8 dense_latency_one_16 dense_latency_one_32"
  [dense_two]="dense_latency_two_8 dense_latency_two_16 dense_latency_two_32"
  [dense_interval]="dense_interval"
)
status=0
: > "$out/summary.txt"
for test in dense_one dense_two dense_interval; do
  log=$out/$test.log
  start=$(date +%s.%N)
  timeout 120 "$out/obj/dense" +verilator+seed+1 +test=$test +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  verdict=PASS
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || verdict=FAIL
  ! grep -qE '^BENCH FAIL|%Error' "$log" || verdict=FAIL
  missing=""
  for name in ${figures[$test]}; do
    grep -qE "^FIGURE $name [0-9]+$" "$log" || missing="$missing $name"
  done
  [ -z "$missing" ] || verdict="FAIL (no FIGURE$missing)"
  seen=$(sed -n 's/^FIGURE //p' "$log" | paste -sd ' ' -)
  echo "lanes $lanes test=$test $verdict ${seconds} s: $seen" >> "$out/summary.txt"
  if [ "$verdict" != PASS ]; then
    grep -m 1 '^BENCH FAIL' "$log" || true
    echo "run.sh: test=$test failed at $lanes lanes, see $log"
    status=1
  fi
done
cat "$out/summary.txt"
exit $status
