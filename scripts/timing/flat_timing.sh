#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing across both levels, SS and FF, three modes
# ============================================================================
# usage: flat_timing.sh [-b|-k] [-o OUT] [-t TILE_DIR] [-c CLUSTER_DIR] [-r RUNS] [-j JOBS]
#   -o   report folder (default build/flat_timing)
#   -t   folder of the tile's final.v and final.spef (default build/emu_tile)
#   -c   folder of the cluster's final.v and final.spef (default build/emu_cluster)
#   -r   runs as mode_corner, e.g. "func_SS func_FF" (default all six)
#   -j   runs at a time (default 2, about 5 GB each)
#   -b   bad input: tile 3 without its SPEF, which must fail
#   -k   bad input: tile 3's clock root 100 ps late, whose skew must fail
# Runs scripts/timing/flat_timing.tcl in sta for func, shift and shift_free
# (shift with scan_en left free) at SS and FF, two at a time, on the final
# netlists and SPEF of build/emu_tile and build/emu_cluster. Prints one
# PASS or FAIL line a run and a table in OUT/summary.txt, and each run
# leaves the worst slack of every tile bus in its bus_slack.txt. A run fails
# on negative setup or hold slack or any unannotated driver, and its skew
# line fails where a port register of either level is clocked further from
# the mean of all of them than 5% of the period; a missing tool
# or file, a crash, a time-out or a missing result line is a FAIL too.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/flat_timing
tile_dir=build/emu_tile
cluster_dir=build/emu_cluster
selected=
jobs=2
bad=0
late=
while getopts "bko:t:c:r:j:" option; do
  case $option in
    b) bad=1 ;;
    k) late=u_tile_3 ;;
    o) out=$OPTARG ;;
    t) tile_dir=$OPTARG ;;
    c) cluster_dir=$OPTARG ;;
    r) selected=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) echo "usage: $0 [-b|-k] [-o OUT] [-t TILE_DIR] [-c CLUSTER_DIR] [-r RUNS] [-j JOBS]" >&2; exit 2 ;;
  esac
done
[ $bad -eq 1 ] && out=${out}_bad
[ -n "$late" ] && out=${out}_late_clock

fail() {
  echo "FLAT TIMING FAIL: $*" >&2
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in $tile_dir/final.v $tile_dir/final.spef $cluster_dir/final.v $cluster_dir/final.spef; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"
runs=()
for mode in func shift shift_free; do
  for corner in SS FF; do
    if [ -z "$selected" ] || [[ " $selected " == *" ${mode}_$corner "* ]]; then runs+=("$mode $corner"); fi
  done
done
[ $bad -eq 1 ] || [ -n "$late" ] && runs=("func SS")
[ ${#runs[@]} -gt 0 ] || fail "no run matches -r '$selected'"

# One run: its log holds the FLAT lines.
run() {
  local mode=$1 corner=$2 dir=$out/$1_$2
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_TILE_DIR=$tile_dir \
    FLAT_CLUSTER_DIR=$cluster_dir FLAT_SKIP_SPEF=$([ $bad -eq 1 ] && echo u_tile_3) FLAT_LATE_CLOCK=$late \
    timeout 3600 sta -no_init -no_splash -exit scripts/timing/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/rc"
}

pids=()
for entry in "${runs[@]}"; do
  run $entry &
  pids+=($!)
  if [ ${#pids[@]} -ge "$jobs" ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait

failures=0
{
  printf "%-10s %-6s %12s %12s %12s %12s %8s %9s %9s\n" mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannot skew_ps limit_ps
  for entry in "${runs[@]}"; do
    set -- $entry
    dir=$out/$1_$2
    value() { sed -n "s/^FLAT $1 $2 $3 //p" "$dir/sta.log" | head -1; }
    rc=$(cat "$dir/rc" 2>/dev/null || echo none)
    wns=$(value $1 $2 setup_wns_ps); tns=$(value $1 $2 setup_tns_ps)
    hwns=$(value $1 $2 hold_wns_ps); htns=$(value $1 $2 hold_tns_ps)
    unannot=$(value $1 $2 unannotated_drivers)
    skew=$(value $1 $2 port_skew_ps); skew_limit=$(value $1 $2 port_skew_limit_ps)
    printf "%-10s %-6s %12s %12s %12s %12s %8s %9s %9s\n" "$1" "$2" "${wns:-?}" "${tns:-?}" "${hwns:-?}" "${htns:-?}" "${unannot:-?}" \
      "${skew:-?}" "${skew_limit:-?}"
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

for entry in "${runs[@]}"; do
  set -- $entry
  dir=$out/$1_$2
  rc=$(cat "$dir/rc" 2>/dev/null || echo none)
  line() { sed -n "s/^FLAT $1 $2 $3 //p" "$dir/sta.log" | head -1; }
  wns=$(line $1 $2 setup_wns_ps); hwns=$(line $1 $2 hold_wns_ps); unannot=$(line $1 $2 unannotated_drivers)
  if [ "$rc" != 0 ] || ! grep -q "^FLAT $1 $2 done" "$dir/sta.log"; then
    echo "FAIL flat $1 $2: sta stopped (exit $rc), see $dir/sta.log"; failures=$((failures + 1)); continue
  fi
  if [ -z "$wns" ] || [ -z "$hwns" ] || [ -z "$unannot" ]; then
    echo "FAIL flat $1 $2: a result line is missing in $dir/sta.log"; failures=$((failures + 1)); continue
  fi
  # Eight tiles of seven buses
  buses=$(grep -cE '^u_tile_[0-7] +[a-z_]+ +[0-9]+ +(-?[0-9.]+|none) +(-?[0-9.]+|none)$' "$dir/bus_slack.txt" 2>/dev/null)
  if [ "${buses:-0}" != 56 ]; then
    echo "FAIL flat $1 $2: $dir/bus_slack.txt holds ${buses:-0} of 56 bus rows"; failures=$((failures + 1)); continue
  fi
  verdict=PASS
  [ "$unannot" != 0 ] && verdict=FAIL
  awk -v s="$wns" -v h="$hwns" 'BEGIN { exit !(s < 0 || h < 0) }' && verdict=FAIL
  echo "$verdict flat $1 $2: setup $wns ps, hold $hwns ps, $unannot unannotated drivers"
  [ $verdict = FAIL ] && failures=$((failures + 1))
  skew=$(line $1 $2 port_skew_ps); skew_limit=$(line $1 $2 port_skew_limit_ps); count=$(line $1 $2 port_registers)
  if [ -z "$skew" ] || [ -z "$skew_limit" ] || [ -z "$count" ]; then
    echo "FAIL skew $1 $2: a skew line is missing in $dir/sta.log"; failures=$((failures + 1)); continue
  fi
  if awk -v s="$skew" -v l="$skew_limit" 'BEGIN { exit !(s > l) }'; then
    echo "FAIL skew $1 $2: $skew ps from the mean at $count port registers, limit $skew_limit ps ($dir/port_skew.txt)"
    failures=$((failures + 1))
  else
    echo "PASS skew $1 $2: $skew ps from the mean at $count port registers, limit $skew_limit ps"
  fi
done
[ $failures -eq 0 ] || exit 1
