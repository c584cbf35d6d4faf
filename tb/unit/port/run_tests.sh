#!/bin/sh
# usage: run_tests.sh BINARY LOG_DIR JOBS RUN...
binary=$1
logs=$2
jobs=$3
shift 3
mkdir -p "$logs"

skew="+lp0_skew0=0.35 +lp0_skew1=41.7 +lp0_skew2=117.3 +lp0_skew3=18.9 +lp0_jitter=0.6"

arguments() {
    case $1 in
    traffic_fast) echo "+test=traffic +lp0_ppm=200 $skew" ;;
    traffic_slow) echo "+test=traffic +lp0_ppm=-200 $skew" ;;
    lane_errors) echo "+test=lane_errors +lp0_ppm=100" ;;
    clock_drop) echo "+test=clock_drop +lp0_ppm=-150 $skew" ;;
    *) echo "+test=$1" ;;
    esac
}

run() {
    timeout 240 "$binary" $(arguments "$1") +lp0_quiet > "$logs/$1.log" 2>&1
    echo $? > "$logs/$1.status"
}

# at most JOBS runs at a time
running=0
for name in "$@" $KNOWN_MISSES; do
    run "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait
        running=0
    fi
done
wait

passed=0
failed=0
for name in "$@"; do
    log="$logs/$name.log"
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    test=$(arguments "$name" | sed 's/^+test=\([^ ]*\).*/\1/')
    grep '^figure' "$log" | sed "s/^/      $name /"
    if [ "$status" = 0 ] && grep -q "^test $test: PASS" "$log" && grep -q '^[0-9]* passed, 0 failed' "$log" &&
        ! grep -q '^%Error' "$log"; then
        passed=$((passed + 1))
        echo "PASS  $name: $(grep '^[0-9]* passed' "$log")"
    else
        failed=$((failed + 1))
        summary=$(grep '^[0-9]* passed' "$log")
        echo "FAIL  $name (exit $status${summary:+, $summary}, see $log)"
        grep 'FAIL\|^partner:' "$log" | head -n 12 | sed 's/^/      /'
    fi
done

for name in $KNOWN_MISSES; do
    log="$logs/$name.log"
    echo "INFO  $name, a known miss (not counted): $(grep '^[0-9]* passed' "$log" || echo 'no summary line')"
    grep 'FAIL' "$log" | head -n 6 | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
