#!/usr/bin/env bash
# qdm_slice repair stage: rounds of repair on the extracted wires of the routed database
#
# Each round (repair.tcl) edits, legalizes and routes the nets that it changed in one session, every other net
# keeping its wire, and saves 5_repair_N. Where the router finds a pin without access point (DRT-1231), the session
# notes the pin's cell and stops, and the round starts again, its edits repeating exactly, with that cell's nets
# unrouted too. A second round runs only where the first leaves setup, hold, slew or capacitance unmet.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
reports=$here/../../build/qdm_slice/reports
openroad_run() { openroad -no_init -no_splash -exit "$@"; }

from=5_route
for round in 1 2; do
  rm -f "$reports/repair_${round}_access.txt"
  for attempt in 1 2 3 4; do
    echo started > "$reports/repair_${round}_status.txt"
    REPAIR_ROUND=$round REPAIR_FROM=$from openroad_run "$here/repair.tcl"
    status=$(cat "$reports/repair_${round}_status.txt")
    [[ $status == access ]] || break
    echo "repair: round $round, attempt $attempt met pins without access point"
  done
  [[ $status == met ]] && break
  [[ $status == routed ]] || { echo "repair: round $round ended as '$status'"; exit 1; }
  from=5_repair_$round
done
REPAIR_FROM=$from openroad_run "$here/repair_report.tcl"
