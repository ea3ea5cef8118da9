#!/usr/bin/env bash
# NAME NETLIST HINTS SCAN THREADS SOURCES.., with SCAN 1 for a netlist with stitched chains
set -euo pipefail

name=$1
netlist=$2
hints=$3
scan=$4
threads=$5
shift 5

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "${EQUIV_DIR:-build/equiv}/$name")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the rtl
remove=()
if [ "$scan" = 1 ]; then
  remove=(--remove-port scan_out)
fi
defines=()
for define in ${RTL_DEFINES:-}; do
  defines+=(-D "$define")
done
gatesyn ref --top spc --lib "$cells" --lib "$macro" --threads "$threads" "${remove[@]}" "${defines[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" 2> "$work/ref.log"

# an x of the rtl (a read past the end of an array, say) may take any value in the netlist
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# the scan outputs are rewired by scan insertion, so they are taken off the netlist too
if [ "$scan" = 1 ]; then
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*\\?scan_out\b(\[\d+\])?(?=[\s,)])", "", head)
head = re.sub(r"\(\s*\\?scan_out\b(\[\d+\])?\s*,", "(", head)
body, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
if count != 1 or re.search(r"\bscan_out\b", head):
    sys.exit("equiv: no single scan_out port to take off the netlist")
open(sys.argv[2], "w").write(head + ";" + body)
PY
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$hints" "$work/in/stages"

constants=""
if [ "$scan" = 1 ]; then
  constants="constants: {scan_en: 0}"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'spc'
verilog_design2_top: 'spc'
liberty_files: ['$cells', '$macro']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}
reset_cycles: 4
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# only exit 0 is a pass: 2 is no answer
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" != 0 ]; then
  echo "equiv: $name failed with exit $status, see $work/run.log" >&2
  exit 1
fi
echo "equiv: $name is equivalent to the rtl"
