#!/bin/bash
# usage: tools/grt_overflow.sh GRT_LOG
# GRT_KEY names the check's row in GRT_PENDING (signoff/pending by default)
set -uo pipefail

log=${1:-}
key=${GRT_KEY:-grt-overflow}
pending=${GRT_PENDING:-signoff/pending}

# a log cut short, or one without the router's final report, can't pass
[ -f "$log" ] || { echo "FAIL $key: no global-route log $log"; exit 1; }
grep -q 'GRT-0096\] Final congestion report' "$log" || { echo "FAIL $key: $log has no final congestion report"; exit 1; }
grep -q '^Elapsed time' "$log" || { echo "FAIL $key: $log ends before the stage did"; exit 1; }
last=$(grep -n '^global_route ' "$log" | tail -n 1 | cut -d: -f1)
[ -n "$last" ] || { echo "FAIL $key: no global_route command in $log"; exit 1; }

# The repair after the first route reroutes incrementally, and its last call decides. The router
# states an overflow after each call (GRT-9010) and writes the congested edges to its report file.
summary=$(tail -n +"$last" "$log" | grep 'GRT-9010\]' | tail -n 1)
report=$(sed -n "${last}p" "$log" | grep -o -- '-congestion_report_file [^ ]*' | cut -d' ' -f2)
reason=$(awk -v key="$key" '$1 == key { sub(/^[^[:space:]]+[[:space:]]+/, ""); print; exit }' "$pending" 2>/dev/null)

if [ -z "$summary" ]; then
  echo "PASS $key: the last global route (line $last) leaves no gcell edge over its capacity"
  if [ -n "$reason" ]; then
    echo "FAIL $key passes but is still listed as open"
    exit 1
  fi
  exit 0
fi

edges=$(sed -E 's/.*GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks.*/\1 \2/' <<< "$summary")
read -r count tracks <<< "$edges"
if ! [[ "$count" =~ ^[0-9]+$ && "$tracks" =~ ^[0-9]+$ ]]; then
  echo "FAIL $key: unreadable line: $summary"
  exit 1
fi
echo "FAIL $key: the last global route (line $last) leaves $count gcell edges over capacity by $tracks tracks"
if [ -f "$report" ]; then
  awk '/violation type/ { kind = $3 } /comment:/ { comment = $2 " " $3 } /bbox =/ { sub(/^[ \t]*bbox = /, ""); print "  " kind " " $0 ", " comment }' "$report"
else
  echo "  no congestion report at ${report:-(none named)}"
fi
if [ -n "$reason" ]; then
  echo "OPEN $key: $reason"
  exit 0
fi
exit 1
