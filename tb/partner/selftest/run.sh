#!/bin/sh

build=${1:?usage: run.sh BUILD_DIR}
core=$build/core_test
sim=$build/harness/Vharness
logs=$build/logs
replay=$build/replay
cases=$(cd "$(dirname "$0")/../../.." && pwd)/tests/cases/link
unreplayable=${UNREPLAYABLE:?list of scenarios that cannot be replayed, set by the Makefile}
mkdir -p "$logs"
passed=0
failed=0

link="+lp0_ppm=200 +lp1_ppm=-200 +lp0_jitter=1.2 +lp1_jitter=1.2
      +lp0_skew1=0.35 +lp0_skew2=45.1 +lp0_skew3=117.3
      +lp1_skew0=0.6 +lp1_skew2=20.7 +lp1_skew3=99.5"

# a bad run counts only when its own checks flag it. A crash, a time-out or a
# missing summary line is a wrong result either way.
run() {
    name=$1
    expect=$2
    shift 2
    timeout 900 "$@" > "$logs/$name.log" 2>&1
    code=$?
    summary=$(tail -n 1 "$logs/$name.log")
    if [ "$expect" = pass ]; then
        echo "$summary" | grep -Eq '^[0-9]+ passed, 0 failed$' && [ $code -eq 0 ] && ok=1 || ok=0
    else
        echo "$summary" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' && [ $code -eq 1 ] && ok=1 || ok=0
    fi
    if [ $ok -eq 1 ]; then
        passed=$((passed + 1))
        echo "ok    $name ($expect expected, exit $code): $summary"
    else
        failed=$((failed + 1))
        echo "WRONG $name ($expect expected, exit $code): $summary"
    fi
}

# good runs
run core pass "$core"
run replay pass "$replay" --expect-skip "$unreplayable" "$cases"/*.txt
run clean pass "$sim" +scenario=clean $link
run stress pass "$sim" +scenario=stress $link
run cold pass "$sim" +scenario=cold $link

# bad runs
run core_crc fail "$core" crc
run core_duplicate fail "$core" duplicate
run core_drop fail "$core" drop
run core_keep_window fail "$core" keep_window
run core_ignore_seen_cold fail "$core" ignore_seen_cold
run core_warm_entry_only fail "$core" warm_entry_only
run core_cold_unconfirmed fail "$core" cold_unconfirmed
run bad_crc fail "$sim" +scenario=stress $link +lp1_fault=crc +limit=600000
run bad_duplicate fail "$sim" +scenario=stress $link +lp1_fault=duplicate
run bad_drop fail "$sim" +scenario=stress $link +lp1_fault=drop +limit=600000
run bad_no_retry fail "$sim" +scenario=stress $link +lp0_fault=no_retry +limit=600000
run bad_no_credit fail "$sim" +scenario=clean $link +lp0_fault=no_credit
run bad_sample_point fail "$sim" +scenario=clean $link +offcentre=0.6 +limit=300000
run bad_drift fail "$sim" +scenario=clean $link +expect_ppm0=199
run bad_poll fail "$sim" +scenario=clean $link +pop_stream=4
run bad_init_answer fail "$sim" +scenario=clean $link +lp0_fault=answer_up +lp1_fault=answer_up \
    +lp0_init_interval=2 +lp1_init_interval=2
run bad_cold_grant fail "$sim" +scenario=cold $link +lp0_fault=keep_grant +lp1_fault=keep_grant
run replay_down_up fail "$replay" --fault down_up --expect-skip "$unreplayable" "$cases"/*.txt
run replay_no_answer fail "$replay" --fault no_answer --expect-skip "$unreplayable" "$cases"/*.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
