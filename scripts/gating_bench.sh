#!/usr/bin/env bash
# State store clock gating bench
set -euo pipefail

name=gating_bench
root=$(cd "$(dirname "$0")/.." && pwd)
out=${GATING_BENCH_OUT:-$root/build/gating_bench}
limit=${GATING_BENCH_TIMEOUT:-600}

fail() {
    echo "$name: FAIL: $*"
    exit 1
}

# read the RTL folder and the output folder
rtl_arg=
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) [[ $# -ge 2 ]] || fail "--out needs a folder"; out=$2; shift 2 ;;
        --out=*) out=${1#--out=}; shift ;;
        -*) fail "unknown option $1" ;;
        *) [[ -z $rtl_arg ]] || fail "more than one RTL folder given"; rtl_arg=$1; shift ;;
    esac
done
rtl_arg=${rtl_arg:-$root/build/qdm_slice_power/source/rtl}
[[ -d $rtl_arg ]] || fail "no RTL folder $rtl_arg"
rtl=$(cd "$rtl_arg" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
command -v timeout >/dev/null || fail "timeout is not installed"
source "$root/scripts/icarus_setup.sh"
[[ -f $root/tb/qdm_gating_tb.sv ]] || fail "missing $root/tb/qdm_gating_tb.sv"

echo "$name: compiling ${#sources[@]} RTL files from $rtl"
cd "$root"
rm -f "$out/gating.vvp" "$out/sim.log"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -Imodel \
        -s qdm_gating_tb -o "$out/gating.vvp" "${models[@]}" "${sources[@]}" tb/qdm_gating_tb.sv > "$out/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/compile.log" | tail -n 20
    fail "the bench does not compile, see $out/compile.log"
fi

# Show the bench's lines as they come
echo "$name: simulating, time-out ${limit} s"
start=$SECONDS
set +e
timeout "$limit" vvp -n "$out/gating.vvp" 2>&1 | tee "$out/sim.log" | sed -un 's/^gating: /gating_bench: /p'
statuses=("${PIPESTATUS[@]}")
set -e
status=${statuses[0]}
[[ ${statuses[1]} == 0 ]] || fail "could not write $out/sim.log"
echo "$name: simulated in $(( SECONDS - start )) s"
[[ $status != 124 ]] || fail "the simulation timed out after $limit s, see $out/sim.log"
[[ $status == 0 ]] || fail "the simulation exited with $status, see $out/sim.log"

# Parse the result
summary=$(grep -E '^gating: done, [0-9]+ cases, [0-9]+ errors$' "$out/sim.log" | tail -n 1 || true)
[[ -n $summary ]] || fail "the bench did not finish, see $out/sim.log"
[[ $summary == "gating: done, 10 cases, 0 errors" ]] || fail "${summary#gating: done, }, see $out/sim.log"
! grep -q '^gating: FAIL' "$out/sim.log" || fail "see $out/sim.log"
! grep -q 'WARNING: Writing and reading' "$out/sim.log" || fail "an SRAM port pair read and wrote one address at once"
for case in power_up save save_and_restore restore back_to_back reset_in_restore retune_after_reset reset_in_save shift short_reset; do
    for port in 0 1; do
        grep -Eq "^gating: case $case: port $port edges [0-9]+ \(per macro( [0-9]+){8}\), selected [0-9]+, closing [0-9]+$" \
            "$out/sim.log" || fail "no edge counts of port $port in case $case"
    done
done
[[ $(grep '^gating:' "$out/sim.log" | tail -n 1) == "gating: every check passed" ]] || fail "the bench did not end passing"
echo "$name: PASS"
