#!/usr/bin/env bash
# qdm_slice repair stage: rounds of repair on the extracted wires of the routed database
#
# Each round is an editing session (repair.tcl) that saves 5_repair_N_edited, then route sessions
# (repair_route.tcl) that save 5_repair_N. A route session that meets a pin without access point (DRT-1231)
# notes its cell and stops; the next one starts again from 5_repair_N_edited with that cell's nets unrouted.
# A second round runs only where the first leaves setup, hold, slew or capacitance unmet.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
reports=$here/../../build/qdm_slice/reports
openroad_run() { openroad -no_init -no_splash -exit "$@"; }

from=5_route
for round in 1 2; do
  rm -f "$reports/repair_${round}_access.txt"
  echo started > "$reports/repair_${round}_status.txt"
  REPAIR_ROUND=$round REPAIR_FROM=$from openroad_run "$here/repair.tcl"
  status=$(cat "$reports/repair_${round}_status.txt")
  [[ $status == met ]] && break
  [[ $status == edited ]] || { echo "repair: round $round ended as '$status'"; exit 1; }
  for attempt in 1 2 3 4; do
    echo started > "$reports/repair_${round}_status.txt"
    REPAIR_ROUND=$round openroad_run "$here/repair_route.tcl"
    status=$(cat "$reports/repair_${round}_status.txt")
    [[ $status == routed ]] && break
    [[ $status == access ]] || { echo "repair: route of round $round ended as '$status'"; exit 1; }
    echo "repair: round $round, route attempt $attempt met pins without access point"
  done
  [[ $status == routed ]] || { echo "repair: round $round not routed after four attempts"; exit 1; }
  from=5_repair_$round
done
REPAIR_FROM=$from openroad_run "$here/repair_report.tcl"
