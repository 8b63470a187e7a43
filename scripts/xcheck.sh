#!/usr/bin/env bash
# Four-state reset check of the slice outputs
set -euo pipefail

name=xcheck
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/xcheck
source "$root/scripts/icarus_setup.sh"

echo "xcheck: compiling ${#sources[@]} RTL files from $rtl"
cd "$root"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -Imodel \
        -s qdm_xcheck_tb -o "$out/xcheck.vvp" "${models[@]}" "${sources[@]}" tb/qdm_xcheck_tb.sv \
        > "$out/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/compile.log" | tail -n 20
    fail "the check does not compile, see $out/compile.log"
fi

echo "xcheck: simulating"
status=0
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^xcheck:' "$out/sim.log" || true
[[ $status == 0 ]] || fail "the simulation exited with $status, see $out/sim.log"
if grep -q 'WARNING: Writing and reading' "$out/sim.log"; then
    fail "an SRAM port pair read and wrote one address at once, see $out/sim.log"
fi
[[ $(grep '^xcheck:' "$out/sim.log" | tail -n 1) == "xcheck: PASS" ]] || fail "see $out/sim.log"
