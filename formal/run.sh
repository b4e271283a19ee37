#!/usr/bin/env bash
# Acknowledge mutant proof
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="build/formal"
task_seconds=150
problems=0

# Report progress
say() { echo "[formal] $*"; }
stop() {
    echo "[formal] FAIL: $*" >&2
    exit 1
}

cd "$root"

# Check tools and files
for tool in sby yosys yices-smt2 python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || stop "$tool not found"
done
for file in rtl/reset_ctrl.v rtl/sync_2ff.v rtl/reset_sync.v \
    formal/ack_harness.sv formal/ack_mutant.sby formal/make_variant.py; do
    [[ -f "$file" ]] || stop "missing $file"
done
depth="$(awk '$1 == "depth" { print $2 }' formal/ack_mutant.sby)"
[[ -n "$depth" ]] || stop "no depth in formal/ack_mutant.sby"

# Build the variants
rm -rf "$work/variants"
mkdir -p "$work/variants"
for variant in mutant24 stuck_0 no_minimum; do
    say "building $variant"
    python3 formal/make_variant.py "$variant" --rtl rtl --out "$work/variants/$variant.v" ||
        stop "cannot build $variant"
done

# Run one sby task
# Print its status word: PASS, FAIL, UNKNOWN, TIMEOUT, ERROR, or NONE when sby died first.
run_task() {
    local task="$1"
    local rc=0
    rm -rf "$work/$task"
    (cd formal && timeout --kill-after=10 "$task_seconds" sby -f -d "../$work/$task" ack_mutant.sby "$task") \
        >"$work/$task.log" 2>&1 || rc=$?
    local status
    status="$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)"
    [[ -n "$status" ]] || status="NONE"
    if [[ "$status" == "PASS" && "$rc" -ne 0 ]]; then
        status="ERROR"
    fi
    echo "$status"
}

# Print the sby summary
show_summary() {
    grep -E 'summary: (Elapsed clock|engine_0|successful|counterexample trace \[basecase\])' "$work/$1.log" |
        sed -e 's/^SBY [0-9:]* \[[^]]*\] /    /' -e 's#\.\./build/#build/#' || true
    local line
    line="$(grep -m 1 -oE 'failed assertion .* at ack_harness.sv:[0-9]+.* step [0-9]+' "$work/$1.log" || true)"
    if [[ -n "$line" ]]; then
        local number="${line#*ack_harness.sv:}"
        local step="${line##* step }"
        echo "    first failed at step $step: $(sed -n "${number%%.*}p" formal/ack_harness.sv | sed 's/^ *//')"
    fi
}

# Run every task against its expected result
# Mutant 24 must be proved equivalent in function mode. With test_mode free it must show its counterexample, because in test mode the input path reset is held off, so the original waits in its hold states for an acknowledge that never comes while the mutant leaves after the minimum hold. Each control change must be caught.
for entry in proof_functional:PASS proof_test_mode_free:FAIL control_stuck_0:FAIL control_no_minimum:FAIL control_late_ack:FAIL; do
    task="${entry%%:*}"
    expected="${entry##*:}"
    say "running $task (depth $depth, time-out ${task_seconds} s), expecting $expected"
    status="$(run_task "$task")"
    show_summary "$task"
    if [[ "$expected" == "PASS" ]]; then
        if [[ "$status" == "PASS" ]] && grep -q 'successful proof by k-induction' "$work/$task.log"; then
            step="$(grep -E 'induction: .*Trying induction in step' "$work/$task.log" | tail -n 1 | sed 's/.*step \([0-9]*\).*/\1/')"
            say "$task: PASS, k-induction closed at $((depth - step)) cycles"
        else
            say "$task: $status, not a proof (log $work/$task.log)"
            problems=$((problems + 1))
        fi
    elif [[ "$status" == "FAIL" && -f "$work/$task/engine_0/trace.vcd" ]]; then
        say "$task: FAIL as expected, trace $work/$task/engine_0/trace.vcd"
    else
        say "$task: $status, expected FAIL with a trace (log $work/$task.log)"
        problems=$((problems + 1))
    fi
done

# Report the verdict
if [[ "$problems" -ne 0 ]]; then
    stop "$problems of 5 results not as expected"
fi
say "PASS: mutant 24 is equivalent in function mode, observable in test mode, and every control is caught"
