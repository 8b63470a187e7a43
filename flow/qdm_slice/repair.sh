#!/usr/bin/env bash
# qdm_slice repair stage: rounds of repair on the extracted wires of the routed database
#
# Each round is an editing session (repair.tcl) that saves 5_repair_N_edited, then a route session
# (repair_route.tcl) that routes it again from its guides and saves 5_repair_N.
# A second round runs only where the first leaves setup, hold, slew or capacitance unmet.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
reports=$here/../../build/qdm_slice/reports
openroad_run() { openroad -no_init -no_splash -exit "$@"; }

from=5_route
for round in 1 2; do
  echo started > "$reports/repair_${round}_status.txt"
  REPAIR_ROUND=$round REPAIR_FROM=$from openroad_run "$here/repair.tcl"
  status=$(cat "$reports/repair_${round}_status.txt")
  [[ $status == met ]] && break
  [[ $status == edited ]] || { echo "repair: round $round ended as '$status'"; exit 1; }
  echo started > "$reports/repair_${round}_status.txt"
  REPAIR_ROUND=$round openroad_run "$here/repair_route.tcl"
  status=$(cat "$reports/repair_${round}_status.txt")
  [[ $status == routed ]] || { echo "repair: route of round $round ended as '$status'"; exit 1; }
  from=5_repair_$round
done
REPAIR_FROM=$from openroad_run "$here/repair_report.tcl"
