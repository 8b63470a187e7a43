#!/usr/bin/env bash
# Function, own checks and the flow through placement
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$SECONDS

step() {
    echo
    echo "test: $* ($(( (SECONDS - start) / 60 )) min)"
}

# Generated sine table
step "sine table matches its generator"
make sincos

# Testbench, coverage and mutants on the RTL
step "sign-off function checks"
signoff run signoff/qdm_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/function | tee build/ci/function.log
tail -n 1 build/ci/function.log | grep -q '^SIGNOFF PARTIAL' || { echo "test: function checks failed"; exit 1; }

# Own simulations
step "four-state reset check"
scripts/xcheck.sh
step "restore and carrier loop latency"
scripts/measure_loops.sh

# The own simulations must fail on a planted fault
step "own simulations fail on planted faults"
tests/cases/plant_xcheck_fault.sh build/ci/xcheck_bad_rtl
if scripts/xcheck.sh build/ci/xcheck_bad_rtl; then
    echo "test: the four-state check passed an RTL copy with an unreset output"
    exit 1
fi
if RESTORE_LIMIT=6 scripts/measure_loops.sh; then
    echo "test: the latency check passed a restore limit of 6 cycles"
    exit 1
fi
if CARRIER_LIMIT=10 scripts/measure_loops.sh; then
    echo "test: the latency check passed a carrier loop limit of 10 cycles"
    exit 1
fi
scripts/xcheck.sh
scripts/measure_loops.sh

# Kit update views, and the update script's stop on each planted bad input
step "kit update views"
make kit-update
step "kit update stops on planted bad inputs"
make kit-update-faults

# Patched RTL of the fix ECO, whose configuration takes the kit update's extraction rules: the testbench, the
# four-state check, the loop latencies, and the tests of the two mended defects, which must fail on the frozen RTL
step "patched RTL of the fix ECO"
make fix-rtl
signoff run signoff/qdm_slice_fix.toml --only lock,design,bench --out build/ci/fix_function | tee build/ci/fix_function.log
tail -n 1 build/ci/fix_function.log | grep -q '^SIGNOFF PARTIAL' || { echo "test: function checks of the patched RTL failed"; exit 1; }
make fix-xcheck
make fix-loops
make fix-tests
make fix-tests-faults

# Gating patch of release 1.1 on top of the RTL fix: the gating bench and proof, which must fail on their planted
# faults
step "gating patch on the fixed RTL"
make gating-bench
make gating-bench-faults
make gating-proof
make gating-proof-faults

# Net-by-net route comparison on its written case, and its stop on a cut DEF
step "route comparison"
make route-compare-test

# Flow through placement, which stops on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply
step "flow through placement"
make place

# Constraints and taps on the placed database
step "early sign-off on the placed database"
signoff run signoff/qdm_slice.toml --early build/qdm_slice/3_place.odb --out build/ci/early | tee build/ci/early.log
tail -n 1 build/ci/early.log | grep -q '^SIGNOFF PARTIAL' || { echo "test: early sign-off failed"; exit 1; }

# Floorplan and scan targets, and the check's own planted-fault case
step "floorplan and scan targets"
CHECK_STAGE=floorplan CHECK_DB=build/qdm_slice/2_floorplan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_STAGE=placed CHECK_DB=build/qdm_slice/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step "floorplan check fails on planted faults"
CHECK_DB=build/qdm_slice/2_floorplan.odb CHECK_BAD_DB=build/ci/floorplan_bad.odb \
    openroad -no_init -no_splash -exit tests/cases/plant_floorplan_faults.tcl
if CHECK_STAGE=floorplan CHECK_DB=build/ci/floorplan_bad.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then
    echo "test: the floorplan check passed a database with planted faults"
    exit 1
fi

# Banned cells of the kit update, on the placed database and on a copy with a planted delay gate
step "banned cells"
CHECK_DB=build/qdm_slice/3_place.odb openroad -no_init -no_splash -exit scripts/check_banned_cells.tcl
step "banned-cell check fails on a planted cell"
mkdir -p build/ci/faults
CHECK_DB=build/qdm_slice/3_place.odb CHECK_BAD_DIR=build/ci/faults \
    openroad -no_init -no_splash -exit tests/cases/plant_layout_faults.tcl
if CHECK_DB=build/ci/faults/banned_cell.odb openroad -no_init -no_splash -exit scripts/check_banned_cells.tcl; then
    echo "test: the banned-cell check passed a database with a planted delay gate"
    exit 1
fi

echo
echo "test: PASS ($(( (SECONDS - start) / 60 )) min)"
