#!/bin/bash
# usage: tools/netsim_run.sh scan-shift|xcheck|svf-replay|svf-chain NETLIST|rtl OUT_DIR
set -uo pipefail

check=${1:-}
netlist=${2:-}
out=${3:-}
threads=${NETSIM_THREADS:-4}
limit=${NETSIM_TIMEOUT:-300}
seed=${NETSIM_SEED:-1}
stuck_macro=${NETSIM_STUCK_MACRO:-3}
stuck_copy=${NETSIM_STUCK_COPY:-1}

fail() {
  echo "$check: $*" >&2
  exit 1
}

summary_name=${check//-/ }
case "$check" in
  scan-shift) top=scan_shift_tb ;;
  xcheck) top=xcheck_tb ;;
  svf-replay) top=svf_replay_tb ;;
  svf-chain) top=svf_replay_tb; summary_name="svf replay" ;;
  *) echo "usage: $0 scan-shift|xcheck|svf-replay|svf-chain NETLIST|rtl OUT_DIR" >&2; exit 1 ;;
esac
[ -n "$out" ] || fail "no output folder"
[ "$netlist" != rtl ] || [ "$check" = svf-chain ] || fail "only svf-chain runs on the rtl"

# paths as given, then run from the top of the repository
[ -z "$netlist" ] || [ "$netlist" = rtl ] || netlist=$(realpath -ms "$netlist")
out=$(realpath -ms "$out")
chain_log=${NETSIM_CHAIN_LOG:+$(realpath -ms "$NETSIM_CHAIN_LOG")}
chain_svf=${NETSIM_CHAIN_SVF:+$(realpath -ms "$NETSIM_CHAIN_SVF")}
cd "$(dirname "$0")/.." || fail "no repository above $0"
design_file=${NETSIM_DESIGN:-design.json}
chain_svf=${chain_svf:-$PWD/tests/cases/mbist_chain3.svf}

# tools, netlist and models
for tool in poppy python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
if [ "$netlist" = rtl ]; then
  design=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_file"'"))["files"]))') \
    || fail "cannot read the rtl files from $design_file"
  design=$(for file in $design; do echo "$PWD/$file"; done)
else
  [ -s "$netlist" ] || fail "no netlist at '$netlist'"
  grep -q '^module spc\b' "$netlist" || fail "$netlist holds no module spc"
  design=$netlist
fi
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
macros=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_file"'"))["macros"]))') \
  || fail "cannot read the macros from $design_file"
srams=""
liberty="--liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in $macros; do
  [[ $macro == RM_IHPSG13_2P_* ]] || fail "no behavioural model set up for $macro"
  srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
  liberty="$liberty --liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
benches="tests/netlist/${top}.sv tb/spc_jtag_driver.sv tb/spc_ring_driver.sv"
for file in $cells $sram_core $srams $benches $design tests/cases/mbist.svf "$chain_svf" \
            tests/netlist/scan_chains.py tests/netlist/stuck_sram.sh tests/netlist/svf_offsets.py; do
  [ -r "$file" ] || fail "cannot read $file"
done

mkdir -p "$out"
rm -f "$out/result.txt"

# four states from X, cells and macros without timing
write_files() {
  local list=$1 model=$2
  {
    echo "-nospecify"
    echo "+define+FUNCTIONAL"
    for define in ${RTL_DEFINES:-}; do echo "+define+$define"; done
    for file in $benches; do echo "$PWD/$file"; done
    for file in $design $cells $srams "$model"; do echo "$file"; done
  } > "$list"
}

# one simulation under a time limit, giving the simulator's exit code
simulate() {
  local list=$1 log=$2
  shift 2
  local start=$SECONDS rc
  timeout --kill-after=10 "$limit" poppy sim -f "$list" --top "$top" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    fail "no end within $limit s, see $log"
  fi
  echo "$check: simulation took $((SECONDS - start)) s, exit code $rc, log $log"
  return $rc
}

# "N passed, M failed" from the bench, with N as expected and M zero
judge() {
  local log=$1 rc=$2 expected=$3 line passed failed
  line=$(grep -E "^${summary_name}: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  [ -n "$line" ] || { tail -n 20 "$log" >&2; fail "no summary line in $log"; }
  passed=$(sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/' <<< "$line")
  failed=$(sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/' <<< "$line")
  if [ "$rc" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -ne "$expected" ]; then
    grep -E 'ERROR|FATAL|first unknown|error' "$log" | head -n 20 >&2
    fail "summary '$line', exit code $rc, $expected passes expected"
  fi
  echo "$line"
}

# the macro that the replays stick, as its path inside the block
if [ "$stuck_macro" -lt 6 ]; then
  stuck_path="u_front.u_banks.g_layer[0].g_region[$stuck_macro]"
elif [ "$stuck_macro" -lt 12 ]; then
  stuck_path="u_front.u_banks.g_layer[1].g_region[$((stuck_macro - 6))]"
else
  stuck_path="u_front.u_queue.g_macro[$((stuck_macro - 12))]"
fi

case "$check" in
  scan-shift)
    python3 tests/netlist/scan_chains.py "$netlist" $liberty --out "$out/chains.txt" > "$out/chains.log" 2>&1
    rc=$?
    cat "$out/chains.log"
    [ $rc -eq 0 ] || fail "the chains could not be traced"
    [ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "$out/chains.txt does not list 8 chains"
    if [ -n "$chain_log" ]; then
      [ -r "$chain_log" ] || fail "cannot read $chain_log"
      sed -nE 's/^scan chain ([0-9]+): ([0-9]+) registers.*/\1 \2/p' "$chain_log" | sort -n > "$out/chains_flow.txt"
      [ "$(wc -l < "$out/chains_flow.txt")" -eq 8 ] || fail "$chain_log does not list 8 chains"
      cut -d' ' -f1,2 "$out/chains.txt" | sort -n | diff - "$out/chains_flow.txt" >&2 \
        || fail "the chains in the netlist differ from those in $chain_log"
      echo "scan-shift: the chain lengths agree with $chain_log"
    fi
    write_files "$out/files.f" "$sram_core"
    simulate "$out/files.f" "$out/sim.log" "+chains=$out/chains.txt"
    rc=$?
    grep '^scan chain' "$out/sim.log"
    summary=$(judge "$out/sim.log" $rc 8) || exit 1
    ;;

  xcheck)
    write_files "$out/files.f" "$sram_core"
    simulate "$out/files.f" "$out/sim.log"
    rc=$?
    grep '^xcheck:' "$out/sim.log"
    summary=$(judge "$out/sim.log" $rc 14) || exit 1
    ;;

  svf-replay)
    write_files "$out/files.f" "$sram_core"
    simulate "$out/files.f" "$out/sim.log" "+svf=$PWD/tests/cases/mbist.svf"
    rc=$?
    grep -E '^svf|MBIST_STATUS' "$out/sim.log"
    summary=$(judge "$out/sim.log" $rc 1) || exit 1
    grep -qE '^svf .*: [0-9]+ statements, [1-9][0-9]* compares, 0 errors$' "$out/sim.log" \
      || fail "the replay compared nothing"

    # the same replay must fail with one macro's read data bit stuck, on that macro alone
    bash tests/netlist/stuck_sram.sh "$sram_core" "$out/stuck/sram_stuck.sv" || fail "no stuck model"
    write_files "$out/stuck/files.f" "$out/stuck/sram_stuck.sv"
    echo "+incdir+$out/stuck" >> "$out/stuck/files.f"
    simulate "$out/stuck/files.f" "$out/stuck/sim.log" "+svf=$PWD/tests/cases/mbist.svf" "+stuck_macro=$stuck_path"
    rc=$?
    grep -E '^svf|MBIST_STATUS|^stuck' "$out/stuck/sim.log"
    [ $rc -ne 0 ] || fail "the replay passed with macro $stuck_macro broken"
    grep -qE '^svf replay: 0 passed, 1 failed$' "$out/stuck/sim.log" || fail "no failed replay in $out/stuck/sim.log"
    [ "$(grep -c '^svf replay: copy [0-9]* macro [0-9]* fail bit' "$out/stuck/sim.log")" -eq 1 ] \
      && grep -q "^svf replay: copy 0 macro $stuck_macro fail bit 1$" "$out/stuck/sim.log" \
      || fail "the broken macro $stuck_macro was not the one failing"
    echo "svf-replay: macro $stuck_macro broken, the replay failed on its fail bit alone, as it must"
    ;;

  svf-chain)
    copies=3
    write_files "$out/files.f" "$sram_core"
    simulate "$out/files.f" "$out/sim.log" -G COPIES=$copies "+svf=$chain_svf"
    rc=$?
    grep -E '^svf|MBIST_STATUS' "$out/sim.log"
    summary=$(judge "$out/sim.log" $rc 1) || exit 1
    grep -q "^svf replay: $copies copies," "$out/sim.log" || fail "the bench did not chain $copies copies"
    grep -qE '^svf .*: [0-9]+ statements, [1-9][0-9]* compares, 0 errors$' "$out/sim.log" \
      || fail "the replay compared nothing"
    [ "$(grep -cE '^\[.*\] copy [0-9]+ MBIST_STATUS 8000: ' "$out/sim.log")" -eq $copies ] \
      || fail "not every copy reads done without a fail bit"

    # the same chain with one macro of one copy stuck must fail on that copy's fail bit alone
    bash tests/netlist/stuck_sram.sh "$sram_core" "$out/stuck/sram_stuck.sv" || fail "no stuck model"
    write_files "$out/stuck/files.f" "$out/stuck/sram_stuck.sv"
    echo "+incdir+$out/stuck" >> "$out/stuck/files.f"
    simulate "$out/stuck/files.f" "$out/stuck/sim.log" -G COPIES=$copies "+svf=$chain_svf" \
      "+stuck_macro=g_copy[$stuck_copy].dut.$stuck_path"
    rc=$?
    log=$out/stuck/sim.log
    grep -E '^svf|MBIST_STATUS|^stuck' "$log"
    [ $rc -ne 0 ] || fail "the replay passed with macro $stuck_macro of copy $stuck_copy broken"
    grep -qE '^svf replay: 0 passed, 1 failed$' "$log" || fail "no failed replay in $log"
    [ "$(grep -c '^stuck sram: ' "$log")" -eq 1 ] || fail "not exactly one macro was stuck in $log"
    grep -qE '^svf .*: [0-9]+ statements, [0-9]+ compares, 1 errors$' "$log" \
      || fail "not exactly one statement of the replay failed"
    [ "$(grep -c '^svf replay: copy [0-9]* macro [0-9]* fail bit' "$log")" -eq 1 ] \
      && grep -q "^svf replay: copy $stuck_copy macro $stuck_macro fail bit 1$" "$log" \
      || fail "the broken macro $stuck_macro of copy $stuck_copy was not the one failing"
    for copy in $(seq 0 $((copies - 1))); do
      [ "$copy" -eq "$stuck_copy" ] \
        || grep -qE "^\[.*\] copy $copy MBIST_STATUS 8000: " "$log" \
        || fail "copy $copy did not pass beside the broken copy $stuck_copy"
    done
    echo "svf-chain: macro $stuck_macro of copy $stuck_copy broken, the replay failed on its fail bit alone, as it must"

    # every header and trailer one register short, then one register long, must fail on a compare
    for change in short long; do
      mkdir -p "$out/$change"
      broken=$out/$change/$(basename "$chain_svf")
      python3 tests/netlist/svf_offsets.py $change "$chain_svf" "$broken" || fail "no $change copy of $chain_svf"
      simulate "$out/files.f" "$out/$change/sim.log" -G COPIES=$copies "+svf=$broken"
      rc=$?
      log=$out/$change/sim.log
      grep -E '^svf .*: [0-9]+ statements|MBIST_STATUS' "$log"
      grep -E '^svf .*:[0-9]+: ' "$log" | head -n 3
      [ $rc -ne 0 ] || fail "the replay passed with its offsets one register $change"
      grep -qE '^svf replay: 0 passed, 1 failed$' "$log" || fail "no failed replay in $log"
      grep -q "^svf replay: $copies copies," "$log" || fail "the sequence did not play to its end in $log"
      ! grep -qE '^svf .*: (cannot|statement without)' "$log" || fail "$broken holds a statement that the player refused"
      grep -qE '^svf .*: [0-9]+ statements, [0-9]+ compares, [1-9][0-9]* errors$' "$log" \
        || fail "no compare failed with the offsets one register $change"
      echo "svf-chain: offsets one register $change, the replay failed on its compares, as it must"
    done
    ;;
esac

{
  echo "$summary"
  if [ "$netlist" = rtl ]; then
    echo "rtl $(cat $design | sha256sum | cut -c1-64)"
  else
    echo "netlist $netlist $(sha256sum < "$netlist" | cut -c1-64)"
  fi
} > "$out/result.txt"
echo "$check: pass"
