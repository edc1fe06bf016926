#!/usr/bin/env bash
# ============================================================================
# tile_shift_hold.sh : shift-mode hold at FF on the routed tile (DR-10)
# ============================================================================
# usage: tile_shift_hold.sh [-b] [DIR]
#   DIR  folder with the tile's final.v and final.spef (default build/emu_tile)
#   -b   bad input: 200 ps more hold uncertainty, which must fail
# PASS when no shift-mode path misses hold at FF on the routed tile, with its
# extracted parasitics and no ECO. A missing tool or file, a crash, a
# time-out, an unannotated driver or a missing result line is a FAIL.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=0
while getopts "b" option; do
  case $option in
    b) bad=1 ;;
    *) echo "usage: $0 [-b] [DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
dir=${1:-build/emu_tile}
out=build/timing/shift_hold$([ $bad -eq 1 ] && echo _bad)
mkdir -p "$out"

fail() {
  echo "FAIL shift_hold_ff: $*"
  exit 1
}
command -v sta > /dev/null || fail "sta is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -s "$dir/final.v" ] && [ -s "$dir/final.spef" ] || fail "no final.v and final.spef in $dir"

extra=
if [ $bad -eq 1 ]; then
  extra=$out/bad.sdc
  echo "set_clock_uncertainty -hold 208 [get_clocks clk]" > "$extra"
fi
HOLD_DIR=$dir HOLD_OUT=$out HOLD_EXTRA_SDC=$extra timeout 1800 \
  sta -no_init -no_splash -exit scripts/timing/tile_shift_hold.tcl > "$out/sta.log" 2>&1
code=$?
[ $code -eq 0 ] && grep -q '^HOLD done' "$out/sta.log" || fail "sta stopped (exit $code), see $out/sta.log"
value() { sed -n "s/^HOLD $1 //p" "$out/sta.log" | head -1; }
wns=$(value hold_wns_ps); violators=$(value violators); unannot=$(value unannotated_drivers)
[ -n "$wns" ] && [ -n "$violators" ] && [ -n "$unannot" ] || fail "a result line is missing in $out/sta.log"
[ "$unannot" = 0 ] || fail "$unannot drivers without parasitics"
if awk -v w="$wns" 'BEGIN { exit !(w < 0) }'; then
  fail "worst hold $wns ps, $violators endpoints below zero (see $out/shift_hold_ff.rpt)"
fi
echo "PASS shift_hold_ff: worst hold $wns ps at FF in shift, no ECO"
