#!/bin/bash
# usage: run.sh proof|bad OUT JOBS
# proof runs every miter on its mutant, bad runs each on a planted fault, which must fail.
set -euo pipefail

kind=$1
mkdir -p "$2"
out=$(cd "$2" && pwd)
jobs=$3

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
cell=$root/tb/models/sg13g2_slgcp_1.sv

for tool in sby yosys yosys-abc z3 patch; do
  command -v "$tool" > /dev/null || { echo "mutant proofs: $tool not found" >&2; exit 1; }
done

# name, sby file, task, patch (- for two copies of the original), RTL files
window="spc_clock_gate.sv spc_region_decode.sv spc_window_layer.sv spc_window.sv"
sram="spc_reset_sync.sv spc_sram.sv"
gather="spc_clock_gate.sv spc_gather.sv"
bank="spc_pkg.sv spc_sync.sv spc_bist.sv spc_sram.sv"
consumer="spc_clock_gate.sv spc_convert_lane.sv spc_convert.sv spc_height_store.sv"

if [ "$kind" = proof ]; then
  runs=(
    "mutant6 window.sby proof mutant6 $window"
    "mutant33 sram.sby proof mutant33 $sram"
    "mutant33-test-mode sram.sby test_proof mutant33 $sram"
    "mutant108-gather gather.sby index_proof mutant108 $gather"
    "mutant108-bank bank.sby index_proof - $bank"
    "mutant103-gather gather.sby reads_proof mutant103 $gather"
    "mutant103-bank bank.sby reads_proof - $bank"
    "mutant103-conversion consumer.sby convert_proof - $consumer"
    "mutant103-lanes consumer.sby lanes_proof - $consumer"
    "mutant103-store consumer.sby store_proof - $consumer"
    "mutant103-store8 consumer.sby store8_proof - $consumer"
  )
elif [ "$kind" = bad ]; then
  runs=(
    "mutant6 window.sby bad mutant6_bad $window"
    "mutant33 sram.sby bad mutant33 $sram"
    "mutant108-gather gather.sby index_bad mutant108_bad $gather"
    "mutant108-bank bank.sby index_bad - $bank"
    "mutant103-gather gather.sby reads_bad mutant103 $gather"
    "mutant103-bank bank.sby reads_bad - $bank"
    "mutant103-conversion consumer.sby convert_bad - $consumer"
    "mutant103-lanes consumer.sby lanes_bad consumer_bad $consumer"
    "mutant103-store consumer.sby store_bad - $consumer"
    "mutant103-store8 consumer.sby store8_bad - $consumer"
  )
else
  echo "usage: $0 proof|bad OUT JOBS" >&2
  exit 1
fi

run_one() {
  local name=$1 sby_file=$2 task=$3 patch_file=$4
  shift 4
  local dir=$out/$kind/$name
  local sources=()
  for file in "$@"; do
    sources+=("$rtl/$file")
  done

  if [ "$patch_file" = - ]; then
    rm -rf "$dir"
    mkdir -p "$dir/gold"
    cp "${sources[@]}" "$dir/gold/"
  else
    "$here/mutant_copy.sh" "$here/$patch_file.patch" "$dir" "${sources[@]}"
  fi
  cp "$here/$sby_file" "$here"/*.sv "$cell" "$dir/"

  local start=$SECONDS
  (cd "$dir" && sby -f "$sby_file" "$task" > sby.log 2>&1) || true
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=\([0-9]*\)).*/\1 rc=\2/p' "$dir/sby.log" | tail -n 1)
  echo "$name $task ${status:-ERROR} $((SECONDS - start)) s" > "$dir/result.txt"
}

for entry in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  # shellcheck disable=SC2086
  run_one $entry &
done
wait

summary=$out/$kind.txt
rm -f "$summary"
failed=0
for entry in "${runs[@]}"; do
  read -r name _ <<< "$entry"
  result=$(cat "$out/$kind/$name/result.txt" 2>/dev/null || echo "$name none ERROR 0 s")
  echo "$result" >> "$summary"
  # a proof passes with PASS, a planted fault with FAIL; sby gives rc=0 for exactly these
  case "$result" in
    *" PASS rc=0 "*) [ "$kind" = proof ] || failed=1 ;;
    *" FAIL rc=0 "*) [ "$kind" = bad ] || failed=1 ;;
    *) failed=1 ;;
  esac
done
cat "$summary"

if [ "$failed" -ne 0 ]; then
  echo "mutant proofs ($kind): not every run ended as it must" >&2
  mv "$summary" "$summary.failed"
  exit 1
fi
