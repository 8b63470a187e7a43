#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -euo pipefail

name=scan_shift
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
netlist=${1:-$root/build/qdm_slice/6_final.v}
report=${2:-$root/build/qdm_slice/reports/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-$root/build/backend/scan_shift}
source "$root/scripts/icarus_setup.sh"
[[ -f $netlist ]] || fail "missing netlist $netlist"
[[ -f $report ]] || fail "missing chain report $report"

# Take each chain's length from the flow's chain report
mapfile -t lengths < <(awk '$1 == "chain" { print $2, $4 }' "$report" | sort -n | awk '{ print $2 }')
[[ ${#lengths[@]} == 8 ]] || fail "$report lists ${#lengths[@]} chains, 8 expected"
for length in "${lengths[@]}"; do
    [[ $length =~ ^[0-9]+$ && $length -gt 0 ]] || fail "unreadable chain length '$length' in $report"
done
{
    echo "function automatic int chain_length(int chain);"
    echo "    case (chain)"
    for chain in "${!lengths[@]}"; do echo "        $chain: return ${lengths[$chain]};"; done
    echo "        default: return 0;"
    echo "    endcase"
    echo "endfunction"
} > "$out/scan_chains.svh"
echo "scan_shift: chains of ${lengths[*]} flops"

# Compile the netlist with the kit's cell models
# Flops get a unit delay, because with none a register behind a deeper clock buffer samples its neighbour's new value.
echo "scan_shift: compiling $netlist"
cd "$root"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I"$out" -s qdm_scan_shift_tb -o "$out/scan_shift.vvp" \
        "${models[@]}" "$netlist" tb/qdm_scan_shift_tb.sv > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "the netlist does not compile, see $out/compile.log"
fi

# Shift and compare
echo "scan_shift: simulating"
status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^scan_shift:' "$out/sim.log" || true
[[ $status == 0 ]] || fail "the simulation exited with $status, see $out/sim.log"
[[ $(grep '^scan_shift:' "$out/sim.log" | tail -n 1) == "scan_shift: every chain shifts" ]] || fail "see $out/sim.log"
echo "scan_shift: PASS"
