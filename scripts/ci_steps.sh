#!/usr/bin/env bash
set -u

CI_DIR=build/ci
LOG_DIR=$CI_DIR/logs
RECORD_DIR=$CI_DIR/steps
STEP_LIMIT=${CI_STEP_LIMIT:-3600}
FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
TAIL_LINES=60
CORES=$(nproc)

rm -rf "$LOG_DIR" "$RECORD_DIR"
mkdir -p "$LOG_DIR" "$RECORD_DIR" build/signoff
CI_START=$(date +%s)

# PLAN
# Highest priority first. A step starts once the steps after which it runs have ended and every
# ready step above it has started, and only while the threads of the running steps fit the cores.
# Make steps of one level run one after another, since two makes at once can race on a stamp.
declare -A level_of threads_of after_of state_of step_of_process
ORDER=()

plan() {
    local threads=$3
    [ "$threads" -le "$CORES" ] || threads=$CORES
    ORDER+=("$1")
    level_of[$1]=$2
    threads_of[$1]=$threads
    after_of[$1]=$4
    state_of[$1]=waiting
}

#    step                  level  threads  after
# Synthesis and the flow run at the project's pinned eight threads, so that CI checks the netlists
# and layouts that make signoff builds.
plan synthesis             a0     8        -
plan l4-synthesis          l4     8        -
plan flow                  a0     8        synthesis
plan l4-flow               l4     8        l4-synthesis
plan a1-synthesis          a1     8        -
plan l4-a1-synthesis       l4-a1  8        -
plan l4-a1-model           l4-a1  4        l4-a1-synthesis
plan l4-a1-late-slot       l4-a1  1        l4-a1-model
plan l4-function           l4     3        -
plan function              a0     3        -
plan a1-function           a1     3        a1-synthesis
plan l4-a1-function        l4-a1  3        l4-a1-synthesis
plan floorplan             a0     1        flow
plan l4-floorplan          l4     1        l4-flow
plan l4-equivalence        l4     3        l4-floorplan
plan l4-late-slot-netlist  l4     4        l4-equivalence
plan l4-a1-late-slot-netlist l4-a1 4      l4-a1-late-slot
plan equivalence           a0     3        floorplan
plan l4-early              l4     3        l4-flow
plan early                 a0     3        flow
plan a1-early              a1     3        a1-synthesis
plan l4-a1-early           l4-a1  3        l4-a1-synthesis
# The model checks of the whole receiver run four processes (MODEL_JOBS, 4 unless set).
plan model                 a0     4        -
plan sram-reset-paths      a0     1        -
plan a1-model              a1     4        a1-synthesis
plan l4-late-slot          l4     4        -
plan carrier-cases         a0     4        synthesis
plan l4-carrier-cases      l4     4        l4-synthesis
plan a1-carrier-cases      a1     4        a1-synthesis
plan l4-a1-carrier-cases   l4-a1  4        l4-a1-late-slot
plan carrier-cases-bad     a0     6        carrier-cases

# COMMANDS
command_for() {
    local threads=$2
    case $1 in
        model) command=(make -s check-model) ;;
        sram-reset-paths) command=(make -s sram-reset-paths sram-reset-paths-bad) ;;
        synthesis) command=(make -s synth THREADS="$threads") ;;
        flow) command=(make -s stitch picture THREADS="$threads") ;;
        floorplan) command=(make -s check-floorplan THREADS="$threads") ;;
        equivalence) command=(make -s equivalence equivalence-stitched equivalence-stitched-bad THREADS="$threads") ;;
        function) command=(signoff run signoff/fyne_eq.toml --only "$FUNCTION_CHECKS"
            --out build/signoff/ci-function -j "$threads") ;;
        early) command=(signoff run signoff/fyne_eq.toml --early build/flow/8_stitch.def
            --out build/signoff/ci-early -j "$threads") ;;

        a1-synthesis) command=(make -s a1-synth THREADS="$threads") ;;
        a1-model) command=(make -s a1-check-model) ;;
        a1-function) command=(signoff run signoff/fyne_eq_a1.toml --only "$FUNCTION_CHECKS"
            --out build/signoff/ci-a1-function -j "$threads") ;;
        a1-early) command=(signoff run signoff/fyne_eq_a1.toml --early build/a1/build/synth/lanes3/fyne_eq.v
            --out build/signoff/ci-a1-early -j "$threads") ;;

        l4-synthesis) command=(make -s l4-synth THREADS="$threads") ;;
        l4-flow) command=(make -s l4-stitch l4-picture THREADS="$threads") ;;
        l4-floorplan) command=(make -s l4-check-floorplan THREADS="$threads") ;;
        l4-equivalence) command=(make -s l4-equivalence l4-equivalence-stitched l4-equivalence-stitched-bad
            THREADS="$threads") ;;
        l4-function) command=(signoff run signoff/fyne_eq_l4.toml --only "$FUNCTION_CHECKS"
            --out build/signoff/ci-l4-function -j "$threads") ;;
        l4-late-slot) command=(make -s late-slot late-slot-bad) ;;
        carrier-cases) command=(make -s carrier-cases THREADS="$threads") ;;
        carrier-cases-bad) command=(make -s carrier-cases-bad THREADS="$threads") ;;
        l4-carrier-cases) command=(make -s l4-carrier-cases THREADS="$threads") ;;
        a1-carrier-cases) command=(make -s a1-carrier-cases THREADS="$threads") ;;
        l4-a1-carrier-cases) command=(make -s l4-a1-carrier-cases THREADS="$threads") ;;
        l4-late-slot-netlist) command=(make -s l4-late-slot-netlists l4-late-slot-netlists-bad
            LATE_SLOT_NETLISTS=synth) ;;
        l4-early) command=(signoff run signoff/fyne_eq_l4.toml --early build/l4/flow/8_stitch.def
            --out build/signoff/ci-l4-early -j "$threads") ;;

        l4-a1-synthesis) command=(make -s l4-a1-synth THREADS="$threads") ;;
        l4-a1-model) command=(make -s l4-a1-check-model) ;;
        l4-a1-function) command=(signoff run signoff/fyne_eq_l4_a1.toml --only "$FUNCTION_CHECKS"
            --out build/signoff/ci-l4-a1-function -j "$threads") ;;
        l4-a1-late-slot) command=(make -s l4-a1-late-slot l4-a1-late-slot-bad) ;;
        l4-a1-late-slot-netlist) command=(make -s l4-a1-late-slot-netlists l4-a1-late-slot-netlists-bad
            L4_A1_LATE_SLOT_NETLISTS=synth L4_A1_NETLIST_JOBS="$threads") ;;
        l4-a1-early) command=(signoff run signoff/fyne_eq_l4_a1.toml
            --early build/l4_a1/build/synth/lanes4/fyne_eq.v --out build/signoff/ci-l4-a1-early -j "$threads") ;;

        *) return 1 ;;
    esac
}

# REPORTING
say() {
    { flock 7; printf '%s\n' "$@"; } 7>>"$CI_DIR/print.lock"
}

show_log() {
    local name=$1 log=$2 lines
    lines=$(wc -l < "$log")
    {
        flock 7
        if [ "$lines" -gt "$TAIL_LINES" ]; then
            echo "--- $name: last $TAIL_LINES of $lines lines, all in $log"
        fi
        tail -n "$TAIL_LINES" "$log"
        printf '%s\n' "${@:3}"
    } 7>>"$CI_DIR/print.lock"
}

# signoff exits 0 on PARTIAL and OPEN too, so its verdict line decides.
verdict_seen() {
    [ "$1" != signoff ] || grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$2"
}

# ONE STEP
step() {
    local name=$1 level=${level_of[$1]} threads=${threads_of[$1]}
    local log=$LOG_DIR/$name.log status=0 result=passed command=()
    local began ended
    began=$(date +%s)
    say "=== step $name ($level, threads $threads): started at $(date -u +%T), +$((began - CI_START)) s"
    if ! command_for "$name" "$threads"; then
        echo "no command for step $name" > "$log"
        status=127
    else
        OMP_NUM_THREADS=$threads OPENBLAS_NUM_THREADS=$threads \
            timeout --kill-after=60 "$STEP_LIMIT" "${command[@]}" < /dev/null > "$log" 2>&1 || status=$?
    fi
    ended=$(date +%s)
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        result="FAILED (time-out after $STEP_LIMIT s)"
    elif [ "$status" -eq 127 ]; then
        result="FAILED (no such command: ${command[0]:-none})"
    elif [ "$status" -ne 0 ]; then
        result="FAILED (exit $status)"
    elif ! verdict_seen "${command[0]}" "$log"; then
        result="FAILED (no verdict line)"
    fi
    echo "$level $threads $((began - CI_START)) $((ended - began)) ${result%% *}" > "$RECORD_DIR/$name"
    show_log "$name" "$log" "=== step $name: $result in $((ended - began)) s (ended at $(date -u +%T), +$((ended - CI_START)) s)"
}

ready() {
    local before
    [ "${after_of[$1]}" = - ] && return 0
    for before in ${after_of[$1]//,/ }; do
        [ "${state_of[$before]:-}" = ended ] || return 1
    done
}

# RUN
say "=== $CORES cores, load average $(cut -d' ' -f1-3 /proc/loadavg) at start"
free=$CORES
running=0
while :; do
    for name in "${ORDER[@]}"; do
        [ "${state_of[$name]}" = waiting ] && ready "$name" || continue
        [ "${threads_of[$name]}" -le "$free" ] || break
        step "$name" &
        step_of_process[$!]=$name
        state_of[$name]=running
        free=$((free - threads_of[$name]))
        running=$((running + 1))
    done
    [ "$running" -gt 0 ] || break
    finished=
    wait -n -p finished
    name=${step_of_process[$finished]}
    state_of[$name]=ended
    free=$((free + threads_of[$name]))
    running=$((running - 1))
done

# SUMMARY
passed=0
failed=0
failures=()
echo "=== step times (level, threads, start offset s, seconds, result)"
for name in "${ORDER[@]}"; do
    if [ -f "$RECORD_DIR/$name" ]; then
        read -r level threads start seconds result < "$RECORD_DIR/$name"
    else
        level=${level_of[$name]} threads=${threads_of[$name]} start=- seconds=- result="FAILED (did not run)"
    fi
    printf '%-22s %-6s %2s %5s %5s  %s\n' "$name" "$level" "$threads" "$start" "$seconds" "$result"
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "=== $(($(date +%s) - CI_START)) s in all, load average $(cut -d' ' -f1-3 /proc/loadavg) at the end"

for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
