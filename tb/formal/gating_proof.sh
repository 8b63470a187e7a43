#!/usr/bin/env bash
# State store clock gating proof
set -euo pipefail

name=gating_proof
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${GATING_PROOF_OUT:-$root/build/gating_proof/proof}
limit=${GATING_PROOF_TIMEOUT:-300}

# 8 macros, 2 ports, 7 assertions in each port check
properties=112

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
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "the time-out must be a whole number of seconds, not '$limit'"
[[ -n $rtl_arg ]] || fail "no RTL folder given"
[[ -d $rtl_arg ]] || fail "no RTL folder $rtl_arg"
rtl=$(cd "$rtl_arg" && pwd)

# check the tools and the sources
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
yosys -p 'help read_slang' 2>/dev/null | grep -q 'read_slang \[options\]' || fail "yosys has no read_slang"
for file in qdm_clock_gate.sv qdm_sram_512x32.sv qdm_state_store.sv; do
    [[ -f $rtl/$file ]] || fail "missing $rtl/$file"
done
for file in qdm_gating.sby qdm_gating_cells.sv qdm_port_clock_check.sv qdm_gating_formal.sv; do
    [[ -f $root/tb/formal/$file ]] || fail "missing tb/formal/$file"
done

# Run sby in the output folder, beside links to the RTL and to the formal
# sources, because sby resolves its file list from the folder it runs in.
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/job" "$out/sby.log" "$out/status.csv"
cp "$root/tb/formal/qdm_gating.sby" "$out/qdm_gating.sby"
ln -sfn "$rtl" "$out/rtl"
ln -sfn "$root/tb/formal" "$out/formal"

# run the proof
echo "$name: proving $properties properties on $rtl, time-out $limit s"
start=$SECONDS
set +e
(cd "$out" && timeout "$limit" sby -f -d job qdm_gating.sby) 2>&1 | tee "$out/sby.log" \
    | sed -un 's/^SBY .*\] \(summary: .*\|DONE .*\|ERROR.*\)$/gating_proof: \1/p'
statuses=("${PIPESTATUS[@]}")
set -e
status=${statuses[0]}
[[ ${statuses[1]} == 0 ]] || fail "could not write $out/sby.log"
echo "$name: sby ran for $(( SECONDS - start )) s"
[[ $status != 124 ]] || fail "the proof timed out after $limit s, see $out/sby.log"
[[ -d $out/job ]] || fail "sby made no job folder, see $out/sby.log"

# read the result of each property
sby --statusfmt csv "$out/job" > "$out/status.csv" 2>> "$out/sby.log" || fail "no property status, see $out/sby.log"
proved=$(awk -F, 'NR > 1 && $7 == "ASSERT" && $8 == "PASS"' "$out/status.csv" | wc -l)
failed=0
while IFS=, read -r _ _ _ _ property location _ result trace depth; do
    [[ $result == FAIL ]] || continue
    failed=$(( failed + 1 ))
    [[ $property =~ g_macro\[([0-7])\]\.u_port([01])\.([a-z_]+)$ ]] || { echo "$name: FAIL: $property at $location"; continue; }
    macro=${BASH_REMATCH[1]}
    port=${BASH_REMATCH[2]}
    check=${BASH_REMATCH[3]}
    case $check in
        low_phase) meaning="clock pin high while the core clock is low" ;;
        edge_aligned) meaning="edge away from a core edge" ;;
        selected_edge) meaning="no edge although the port is selected" ;;
        closing_edge) meaning="no closing edge after the last selected edge" ;;
        reset_edge) meaning="no edge although the core domain is in reset" ;;
        shift_edge) meaning="no edge although scan_en is high" ;;
        idle_edge) meaning="clocked while the port is closed" ;;
        *) meaning="see $location" ;;
    esac
    echo "$name: FAIL: macro $macro port $port (clk$port): $check, $meaning, at step $depth, trace $out/job/${trace#*/}"
done < <(tail -n +2 "$out/status.csv")

# pass only a whole proof
(( failed == 0 )) || fail "$failed of $properties properties failed, $proved proved"
[[ $status == 0 ]] || fail "sby exited with $status, see $out/sby.log"
grep -q 'DONE (PASS, rc=0)' "$out/sby.log" || fail "sby did not report a pass, see $out/sby.log"
(( proved == properties )) || fail "$proved of $properties properties proved, the rest undecided"
echo "$name: PASS, $proved properties proved"
