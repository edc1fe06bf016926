#!/usr/bin/env bash
# ============================================================================
# bus_plan.sh : bus plan table of the cluster's tile buses
# ============================================================================
# usage: bus_plan.sh [-b]
#   -b   bad input: tile 2's ctl_run also on tile 1's ctl_run net, which
#        must fail
# BUS_PLAN_DB (default build/emu_cluster/final.odb), BUS_PLAN_TIMING (flat
# timing folder, default build/flat_timing) and BUS_PLAN_OUT (default
# doc/bus_plan_table.rst) override the inputs and the table.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=
while getopts "b" option; do
  case $option in
    b) bad=1 ;;
    *) echo "usage: $0 [-b]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "BUS PLAN FAIL: $*"
  exit 1
}

database=${BUS_PLAN_DB:-build/emu_cluster/final.odb}
timing=${BUS_PLAN_TIMING:-build/flat_timing}
out=${BUS_PLAN_OUT:-doc/bus_plan_table.rst}
log=build/bus_plan/bus_plan.log
if [ -n "$bad" ]; then
  out=build/bus_plan/bus_plan_bad.rst
  log=build/bus_plan/bus_plan_bad.log
fi

command -v openroad > /dev/null || fail "openroad is not installed"
[ -f "$database" ] || fail "no database $database"
for run in func_SS func_FF; do
  [ -f "$timing/$run/bus_slack.txt" ] || fail "no $timing/$run/bus_slack.txt, run scripts/timing/flat_timing.sh first"
done

mkdir -p build/bus_plan
BUS_PLAN_DB=$database BUS_PLAN_TIMING=$timing BUS_PLAN_OUT=$out BUS_PLAN_BAD=$bad \
  timeout 1800 openroad -no_init -no_splash -exit scripts/bus_plan/bus_plan.tcl > "$log" 2>&1
code=$?
grep -E '^(BUS PLAN|bad input|u_tile_[0-7] |tile )' "$log"
[ $code -eq 0 ] || fail "openroad exited with code $code, see $log"
grep -q '^BUS PLAN PASS' "$log" || fail "no verdict in $log"
