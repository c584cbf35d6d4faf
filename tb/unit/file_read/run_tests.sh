#!/bin/sh
# usage: run_tests.sh BINARY LOG_DIR
binary=$1
logs=$2
mkdir -p "$logs"
passed=0
failed=0
missed=""

run() {
    name=$1
    shift
    log="$logs/$name$(echo "$*" | tr -d ' +=').log"
    timeout 300 "$binary" +test="$name" "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$log" && ! grep -q ERROR "$log"; then
        passed=$((passed + 1))
        echo "PASS  $name $* ($(grep '^[0-9]* checks' "$log"))"
    else
        failed=$((failed + 1))
        missed="$missed $name$*"
        echo "FAIL  $name $* (exit $status, see $log)"
        grep -m 8 'ERROR\|^FAIL\|^%' "$log" | sed 's/^/      /'
    fi
    grep '^figure' "$log" | sed 's/^figure /      /'
}

for name in reads shares decoder access scan relocation reset_map stuck_target suspend_read registers \
            access_timeout read_timeout suspend_timeout relocation_timeout; do
    run $name
done
run reads +seed=2
run reads +seed=3
run relocation +seed=2
run stuck_target +seed=2

[ -n "$missed" ] && echo "failed:$missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
