#!/usr/bin/env bash
# Directed tests of STEPS writes during a tap update and of the reset order
set -euo pipefail

name=fix_tests
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_arg=${1:-$root/rtl}
[[ -d $rtl_arg ]] || { echo "$name: FAIL: no RTL folder $rtl_arg"; exit 1; }
rtl=$(cd "$rtl_arg" && pwd)
out=${FIX_TESTS_OUT:-$root/build/fix_tests}
limit=${FIX_TESTS_TIMEOUT:-300}
source "$root/scripts/icarus_setup.sh"
out=$(cd "$out" && pwd)
command -v timeout >/dev/null || fail "timeout is not installed"

# Compile and run one bench, then judge its closing line
run_test() {
    local test=$1 top=$2 bench=$3 prefix=$4
    local log=$out/$test.log status summary
    rm -f "$out/$test.vvp" "$log" "$out/$test.compile.log"
    if [[ ! -f $root/$bench ]]; then
        echo "$name: $test FAIL (missing $bench)"
        return 1
    fi
    echo "$name: $test: compiling ${#sources[@]} RTL files from $rtl"
    if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s "$top" -o "$out/$test.vvp" \
            "${models[@]}" "${sources[@]}" "$root/$bench" > "$out/$test.compile.log" 2>&1; then
        grep -v 'sorry: constant selects' "$out/$test.compile.log" | tail -n 20
        echo "$name: $test FAIL (compile error, see $out/$test.compile.log)"
        return 1
    fi
    echo "$name: $test: simulating, time-out $limit s"
    set +e
    timeout "$limit" vvp -n "$out/$test.vvp" 2>&1 | tee "$log" | sed -un "s/^$prefix: /$name: $test: /p"
    status=${PIPESTATUS[0]}
    set -e
    if [[ $status == 124 ]]; then
        echo "$name: $test FAIL (timed out after $limit s, see $log)"
        return 1
    fi
    if [[ $status != 0 ]]; then
        echo "$name: $test FAIL (simulator exited with $status, see $log)"
        return 1
    fi
    summary=$(grep -E "^$prefix: (PASS|FAIL)" "$log" | tail -n 1 || true)
    if [[ -z $summary ]]; then
        echo "$name: $test FAIL (no final line, see $log)"
        return 1
    fi
    if [[ $summary != "$prefix: PASS"* ]] || grep -q "^$prefix: FAIL" "$log"; then
        echo "$name: $test FAIL (see $log)"
        return 1
    fi
    echo "$name: $test PASS"
}

# Run both, so one failure does not hide the other
failed=0
run_test step_write qdm_step_write_tb tb/qdm_step_write_tb.sv step_write || failed=$((failed + 1))
run_test reset_order qdm_reset_order_tb tb/qdm_reset_order_tb.sv reset_order || failed=$((failed + 1))
echo "$name: $((2 - failed)) passed, $failed failed"
[[ $failed == 0 ]]
