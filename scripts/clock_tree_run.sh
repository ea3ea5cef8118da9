#!/bin/bash
# usage: scripts/clock_tree_run.sh DEF OUT_DIR
# CLOCK_CORNERS holds NAME:STDCELL_CORNER:SRAM_CORNER entries, CLOCK_MODES NAME:SDC entries, and
# CLOCK_SPEF_DIR the folder of the sign-off run's SPEF files, named after the standard-cell corner
set -uo pipefail

def=${1:-}
out=${2:-}
jobs=${CLOCK_JOBS:-3}
[ -f "$def" ] || { echo "clock tree: no layout $def" >&2; exit 1; }
[ -n "$out" ] || { echo "clock tree: no output folder" >&2; exit 1; }
[ -n "${CLOCK_CORNERS:-}" ] && [ -n "${CLOCK_MODES:-}" ] || { echo "clock tree: CLOCK_CORNERS or CLOCK_MODES unset" >&2; exit 1; }
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
# the sign-off run's extraction holds only for the layout that it read
if [ -n "${CLOCK_SPEF_DIR:-}" ] && ! python3 -c 'import hashlib, json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
sys.exit(inputs.get(sys.argv[2]) != hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest())' \
  "$(dirname "$CLOCK_SPEF_DIR")/report.json" "$def" 2> /dev/null; then
  echo "note: the sign-off run in $(dirname "$CLOCK_SPEF_DIR") read another layout or has no report, so its parasitics are not used"
  CLOCK_SPEF_DIR=
fi
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.rc

# one session for each corner and mode
sessions=()
for corner in $CLOCK_CORNERS; do
  IFS=: read -r name cells macros <<< "$corner"
  for mode in $CLOCK_MODES; do
    IFS=: read -r mode_name sdc <<< "$mode"
    sessions+=("$name $cells $macros $mode_name $sdc")
  done
done

run() {
  read -r name cells macros mode sdc <<< "$1"
  CLOCK_DEF=$def CLOCK_LEFS=$lefs CLOCK_CORNER=$name CLOCK_MODE=$mode CLOCK_SDC=$sdc \
    CLOCK_LIBS="$platform/lib/sg13g2_stdcell_$cells.lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$macros.lib" \
    CLOCK_SPEF="${CLOCK_SPEF_DIR:+$CLOCK_SPEF_DIR/$cells.spef} ${CLOCK_FLOW_SPEF:-}" \
    CLOCK_REPORT=$out/$name-$mode.tsv \
    timeout 900 openroad -exit -no_init -no_splash -threads 1 scripts/clock_tree_check.tcl > "$out/$name-$mode.log" 2>&1
  echo "$?" > "$out/$name-$mode.rc"
}
export -f run
export def out lefs platform sram
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -I{} bash -c 'run "{}"'

# every session must have finished and written its figures; only a limit missed can be an open item
broken=0
failed=0
for session in "${sessions[@]}"; do
  read -r name cells macros mode sdc <<< "$session"
  grep -h '^PASS\|^FAIL\|^INFO\|^note\|^parasitics\|^Error' "$out/$name-$mode.log"
  if [ ! -s "$out/$name-$mode.tsv" ] || grep -q '^Error' "$out/$name-$mode.log"; then
    echo "FAIL clock tree at $name in $mode: the session did not finish, see $out/$name-$mode.log"
    broken=$((broken + 1))
  elif [ "$(cat "$out/$name-$mode.rc" 2>/dev/null)" != 0 ]; then
    failed=$((failed + 1))
  fi
done
awk 'FNR > 1 || NR == 1' "$out"/*-*.tsv > "$out/clock_tree.tsv" 2>/dev/null
key=${CLOCK_KEY:-clock-tree}
reason=$(awk -v key="$key" '$1 == key { sub(/^[^[:space:]]+[[:space:]]+/, ""); print; exit }' "${CLOCK_PENDING:-signoff/pending}" 2>/dev/null)
echo "clock tree: ${#sessions[@]} sessions, $failed failed, $broken did not finish"
if [ "$broken" -gt 0 ]; then
  exit 1
elif [ "$failed" -gt 0 ] && [ -n "$reason" ]; then
  echo "OPEN $key: $reason"
elif [ -n "$reason" ]; then
  echo "FAIL $key passes but is still listed as open"
  exit 1
else
  [ "$failed" -eq 0 ]
fi
