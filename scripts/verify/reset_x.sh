#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the stopped cluster
# ============================================================================

set -euo pipefail
source "$(dirname "$0")/common.sh"

usage() {
  cat >&2 <<EOF2
usage: $0 [-f FILELIST] [-r CYCLES] [-b]
  -f  design files in place of design.json's, one a line (a netlist)
  -r  cycles of rst_n low, 6 by default, at least 4
  -b  bad input: the RTL with net_out_sel losing its reset; passes only
      if the simulation rejects it
EOF2
  exit 2
}

list=
reset_cycles=6
bad=0

while getopts "f:r:b" option; do
  case $option in
    f) list=$(realpath "$OPTARG") ;;
    r) reset_cycles=$OPTARG ;;
    b) bad=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage
[[ $reset_cycles =~ ^[0-9]+$ ]] && [ "$reset_cycles" -ge 4 ] || usage
[ $bad -eq 0 ] || [ -z "$list" ] || fail "-b works on the RTL and takes no -f"

cd "$root"
work=$root/build/verify/reset_x$([ $bad -eq 1 ] && echo _bad || true)$([ -n "$list" ] && echo _netlist || true)
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

files=$(design_files "$list") || fail "cannot list the design files"

if [ $bad -eq 1 ]; then
  original=$root/rtl/tile/network_port.sv
  broken=$work/bad/network_port.sv
  mkdir -p "$work/bad"
  sed "/net_out_sel <= '0;/d" "$original" > "$broken"
  ! cmp -s "$original" "$broken" || fail "cannot make the bad copy: $original has changed"
  files=${files//$original/$broken}
  echo "bad input: $broken"
fi

cells=$(kit_cells icarus "$work/kit") || exit 1

# ============================================================================
# Build and run
# ============================================================================

# shellcheck disable=SC2086
build icarus reset_x_tb "$work" $files $cells "$root/tests/reset_x/reset_x_tb.sv"
simulate icarus "$work" 600 "+reset_cycles=$reset_cycles" $([ -n "$list" ] && echo +netlist || true)

# ============================================================================
# Verdict
# ============================================================================

# 0: pass. 1: the checks ran and failed. 2: no verdict.
log=$work/run.log
grep -v -e '^VCD' -e '\$finish called' "$log"
errors=$(grep -c '^ERROR' "$log" || true)
if grep -qx 'BENCH PASS' "$log" && [ "$errors" -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
  verdict=0
  echo "RESET_X PASS: no unknown control output after $reset_cycles cycles of reset"
elif grep -qx 'BENCH FAIL' "$log" && [ "$errors" -gt 0 ] && ! grep -q '^ERROR watchdog' "$log"; then
  verdict=1
  echo "RESET_X FAIL: errors $errors, see $log"
else
  verdict=2
  echo "RESET_X FAIL: no verdict from the bench, see $log"
fi

if [ $bad -eq 1 ]; then
  if [ $verdict -eq 1 ]; then
    echo "bad input rejected as expected"
    exit 0
  fi
  fail "bad input not rejected by the checks (verdict $verdict)"
fi
exit $verdict
