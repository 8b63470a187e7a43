#!/usr/bin/env bash
# Restore and carrier loop latency of the RTL
set -euo pipefail

name=measure_loops
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${LOOPS_OUT:-$root/build/measure_loops}
restore_limit=${RESTORE_LIMIT:-12}
carrier_limit=${CARRIER_LIMIT:-11}
source "$root/scripts/icarus_setup.sh"

echo "measure_loops: compiling ${#sources[@]} RTL files from $rtl"
cd "$root"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -Imodel \
        -s qdm_loops_tb -o "$out/loops.vvp" "${models[@]}" "${sources[@]}" tb/qdm_loops_tb.sv \
        > "$out/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/compile.log" | tail -n 20
    fail "the measurement does not compile, see $out/compile.log"
fi

echo "measure_loops: simulating, limits $restore_limit and $carrier_limit cycles"
status=0
timeout 900 vvp -n "$out/loops.vvp" "+restore_limit=$restore_limit" "+carrier_limit=$carrier_limit" \
    > "$out/sim.log" 2>&1 || status=$?
grep -E '^(loops:|restore_cycles|carrier_loop_cycles)' "$out/sim.log" || true
[[ $status == 0 ]] || fail "the simulation exited with $status, see $out/sim.log"
grep -q '^loops: done' "$out/sim.log" || fail "the simulation did not finish, see $out/sim.log"
! grep -q '^loops: FAIL' "$out/sim.log" || fail "see $out/sim.log"
grep -Eq '^restore_cycles [0-9]+$' "$out/sim.log" || fail "no restore_cycles figure"
grep -Eq '^carrier_loop_cycles [0-9]+$' "$out/sim.log" || fail "no carrier_loop_cycles figure"
echo "measure_loops: PASS"
