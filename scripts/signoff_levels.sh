#!/usr/bin/env bash
# make signoff: every level's sign-off run, one at a time, with the layouts of the next levels and
# the own checks of the last one running beside it. Every part runs, and the exit status is 1 if
# any part failed.
set -u
make=${MAKE:-make}
logs=${SIGNOFF_LOGS:-build/signoff/logs}
threads=${SIGNOFF_THREADS:-8}
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.verdict
status=0
jobs_started=()

# BACKGROUND PARTS
# A part writes its own log and exit code; finish prints the log and counts the code.
start() {
    local name=$1
    shift
    echo "=== $name: started $(date -u +%H:%M:%S)"
    ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.rc" ) &
    jobs_started+=("$name:$!")
}

finish() {
    local name=$1 entry pid
    for entry in "${jobs_started[@]}"; do
        [ "${entry%%:*}" = "$name" ] && pid=${entry##*:}
    done
    wait "$pid"
    echo "=== $name: log"
    cat "$logs/$name.log"
    local code
    code=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
    if [ "$code" = 0 ]; then
        echo "=== $name: passed $(date -u +%H:%M:%S)"
        return 0
    fi
    echo "=== $name: FAILED (exit $code) $(date -u +%H:%M:%S)"
    status=1
    return 1
}

run() {
    echo "=== $*"
    "$@" || { echo "=== FAILED: $*"; status=1; return 1; }
}

# The command exits 0 on PARTIAL and OPEN too, so the verdict line decides.
sign_off() {
    local config=$1 log
    shift
    log=$logs/$(basename "$config" .toml).verdict
    echo "=== signoff $config: started $(date -u +%H:%M:%S)"
    signoff run "$config" -j "$threads" "$@" 2>&1 | tee "$log"
    if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^SIGNOFF PASS" "$log"; then
        echo "=== signoff $config: no SIGNOFF PASS"
        status=1
    fi
    echo "=== signoff $config: ended $(date -u +%H:%M:%S)"
}

own_checks() {
    local prefix=$1 result=0 check
    for check in ${OWN_CHECKS:-own-checks}; do
        if $make -q "$prefix$check" >/dev/null 2>&1; [ $? -eq 2 ]; then
            echo "FAIL $prefix$check: not in this checkout, so it cannot run"
            result=1
            continue
        fi
        $make "$prefix$check" || result=1
    done
    return $result
}

a0_checks() {
    local result=0
    $make check-floorplan || result=1
    own_checks "" || result=1
    return $result
}

grade_layouts() {
    $make l4-gds l4-power-sources || return 1
    echo "GRADE BUILT"
    $make l4-a1
}

grade_checks() {
    local result=0
    $make l4-check-floorplan || result=1
    own_checks l4- || result=1
    $make late-slot late-slot-bad || result=1
    $make l4-late-slot-netlists l4-late-slot-netlists-bad || result=1
    return $result
}

# LAYOUTS
start grade-layouts grade_layouts
a0_built=0
run $make gds && run $make power-sources && a0_built=1
[ $a0_built = 1 ] && start a1-layout $make -j2 a1

# A0
if [ $a0_built = 1 ]; then
    sign_off signoff/fyne_eq.toml ${SIGNOFF_ARGS:-}
    start a0-checks a0_checks
else
    echo "fyne_eq did not build"
    status=1
fi

# A1
if [ $a0_built = 1 ] && finish a1-layout; then
    sign_off signoff/fyne_eq_a1.toml ${SIGNOFF_ARGS:-}
    start a1-checks $make a1-checks
else
    echo "fyne_eq_a1 did not build"
    status=1
fi

# GRADE AND ITS A1 STEPPING
if finish grade-layouts; then
    sign_off signoff/fyne_eq_l4.toml ${L4_SIGNOFF_ARGS:-}
    start grade-checks grade_checks
    sign_off signoff/fyne_eq_l4_a1.toml ${L4_A1_SIGNOFF_ARGS:-}
    run $make l4-a1-checks
    run $make ${L4_A1_CHECKS:-}
elif grep -q "^GRADE BUILT" "$logs/grade-layouts.log"; then
    echo "fyne_eq_l4_a1 did not build"
    status=1
    sign_off signoff/fyne_eq_l4.toml ${L4_SIGNOFF_ARGS:-}
    start grade-checks grade_checks
else
    echo "fyne_eq_l4 and fyne_eq_l4_a1 did not build"
    status=1
fi

# OWN CHECKS
for entry in "${jobs_started[@]}"; do
    name=${entry%%:*}
    case $name in a1-layout|grade-layouts) continue ;; esac
    finish "$name"
done
echo "make signoff: exit $status"
exit $status
