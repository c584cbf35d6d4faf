#!/bin/sh
# usage: run_pnr.sh DIR TIME_LIMIT NEXTPNR_COMMAND...
# The outputs of an earlier run in DIR are removed first, so that a run that
# stops early never leaves an older report behind. nextpnr exits non-zero when
# a clock misses; such a run still counts as finished when it routed and wrote
# its report, because the report script judges the clocks. A run stopped by
# the time limit, or one that ends without routing, fails.
dir=$1
limit=$2
shift 2
mkdir -p "$dir"
rm -f "$dir/routed.json" "$dir/recorder.config" "$dir/report.json" "$dir/pnr.log" \
      "$dir/summary.md" "$dir/placement.png" "$dir/nextpnr_status"

timeout "$limit" "$@"
status=$?
echo "$status" > "$dir/nextpnr_status"
if [ "$status" -eq 124 ]; then
    echo "run_pnr: stopped after $limit"
    exit 1
fi
if ! grep -q "Routing complete" "$dir/pnr.log" 2>/dev/null; then
    echo "run_pnr: nextpnr ended with status $status before routing was complete"
    exit 1
fi
for output in report.json recorder.config; do
    if [ ! -s "$dir/$output" ]; then
        echo "run_pnr: nextpnr wrote no $output"
        exit 1
    fi
done
echo "run_pnr: routed, nextpnr exit status $status"
