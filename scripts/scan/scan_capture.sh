#!/usr/bin/env bash
# ============================================================================
# scan_capture.sh : scan capture simulation with the scan_en protocol checker
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan
bad=0
tile_db=
parent=$root/build/scan_capture
bits=64
capture_gap=10

while getopts "bt:w:" option; do
  case $option in
    b) bad=1 ;;
    t) tile_db=$OPTARG ;;
    w) parent=$OPTARG ;;
    *) echo "usage: $0 [-b] [-t TILE_DB] [-w WORK_DIR] [DB]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
cd "$root"
database=${1:-build/emu_cluster/final.odb}

fail() {
  echo "SCAN CAPTURE FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"

# The bad protocol brings the capture edge 1 ns after scan_en falls.
[ $bad -eq 1 ] && capture_gap=1

# ============================================================================
# Chains and netlists
# ============================================================================

# trace DB DIRECTORY: chains.txt and netlist.v of one database
trace() {
  mkdir -p "$2"
  SCAN_DB=$1 SCAN_NETLIST=$2/netlist.v SCAN_CHAINS=$2/chains.txt \
    timeout 900 openroad -no_init -no_splash -threads 2 -exit "$here/trace_chains.tcl" \
    > "$2/trace.log" 2>&1 || { tail -5 "$2/trace.log"; fail "chain trace of $1 failed, see $2/trace.log"; }
  if grep -q '^Error\|^\[ERROR' "$2/trace.log"; then fail "chain trace of $1 reported errors, see $2/trace.log"; fi
  [ -s "$2/netlist.v" ] && [ -s "$2/chains.txt" ] || fail "chain trace of $1 wrote no netlist or chains"
  grep '^chain ' "$2/trace.log"
}

work=$parent/$(basename "$(dirname "$database")")_$(basename "$database" .odb)
[ $bad -eq 1 ] && work=${work}_bad
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
echo "database $database"
trace "$database" "$work/top"
top=$(sed -n 's/^design //p' "$work/top/chains.txt")
netlists=("$work/top/netlist.v")
listings=("$work/top/chains.txt")

if grep -q '^  block ' "$work/top/chains.txt"; then
  if [ -z "$tile_db" ]; then
    tile_db=build/emu_tile/final.odb
    [ -f "$tile_db" ] || tile_db=build/emu_tile/5_place.odb
  fi
  [ -f "$tile_db" ] || fail "no tile database $tile_db"
  echo "tile database $tile_db"
  trace "$tile_db" "$work/tile"
  netlists+=("$work/tile/netlist.v")
  listings+=("$work/tile/chains.txt")
fi

# Physical-only cells (fill, tap, decap) have no pins. The routed tile holds
# about half a million of them, which would multiply the simulator's memory.
for netlist in "${netlists[@]}"; do
  sed -Ei '/^\s+[A-Za-z0-9_]+ .*\(\);$/d' "$netlist"
done

# ============================================================================
# Kit models
# ============================================================================
# The same run-time copies as the shift simulation: RVT models renamed to LVT
# and SLVT, specify blocks removed, delayed timing-check nets mapped onto the
# pins, and 50 ps on flop and latch outputs so that a flop clocked behind a
# few zero-delay gates still takes its neighbour's old value.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
mkdir -p "$work/kit"
for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  source=$kit/asap7sc7p5t_$library.v
  [ -f "$source" ] || fail "kit model $source is missing"
  awk '/^[[:space:]]*specify/ { skip = 1 } !skip { print } /^[[:space:]]*endspecify/ { skip = 0 }' "$source" \
    | sed -E 's/\bdelayed_([A-Za-z0-9]+)\b/\1/g' \
    | sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' > "$work/kit/$library.v"
  models+=("$work/kit/$library.v")
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g; /^\s*primitive\b/,/^\s*endprimitive\b/d" \
      "$work/kit/$library.v" > "$work/kit/${library}_$flavour.v"
    models+=("$work/kit/${library}_$flavour.v")
  done
done
[ "$(grep -c 'buf #0.05' "$work/kit/SEQ_RVT_TT_220101.v")" -gt 0 ] || fail "no flop output found to delay in the kit models"
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$work/kit/empty_$flavour.v"
  models+=("$work/kit/empty_$flavour.v")
done
models+=("$root/models/fakeram7_64x256.sv" "$root/models/fakeregfile_64x64.sv")

# ============================================================================
# Simulation
# ============================================================================
chains=$(grep -c '^chain ' "$work/top/chains.txt")
read -r load unload < <(python3 "$here/capture_check.py" patterns $bits "$work/patterns.txt" "${listings[@]}") \
  || fail "no patterns"
[ -n "${unload:-}" ] || fail "no patterns"
echo "simulating $top: $chains chains, $load load and $unload unload cycles, capture $capture_gap ns after scan_en falls"

timeout 1800 iverilog -g2012 -o "$work/sim" -s capture_bench \
  -DDUT="$top" -DCHAINS="$chains" -DLOAD="$load" -DUNLOAD="$unload" \
  "$here/capture_bench.sv" "$here/scan_en_protocol.sv" "${netlists[@]}" "${models[@]}" > "$work/build.log" 2>&1 \
  || { grep -v 'already exists' "$work/build.log" | head -5; fail "iverilog could not build, see $work/build.log"; }
[ -s "$work/sim" ] || fail "iverilog wrote no simulation, see $work/build.log"

simulated=$(date +%s)
code=0
timeout 7200 vvp -n "$work/sim" +patterns="$work/patterns.txt" +observed="$work/observed.txt" \
  +capture_gap=$capture_gap > "$work/run.log" 2>&1 || code=$?
[ $code -eq 124 ] && fail "simulation timed out, see $work/run.log"
[ $code -eq 0 ] || fail "simulation exited with code $code, see $work/run.log"
grep -q "^CAPTURE DONE $load load $unload unload cycles" "$work/run.log" || fail "simulation did not finish, see $work/run.log"
echo "simulated in $(( $(date +%s) - simulated )) s"

# ============================================================================
# Verdict
# ============================================================================
failures=0

code=0
python3 "$here/capture_check.py" verdict $bits "$work/patterns.txt" "$work/observed.txt" "${listings[@]}" \
  > "$work/verdict.txt" 2>&1 || code=$?
cat "$work/verdict.txt"
[ $code -eq 0 ] || { echo "FAIL: the chains do not shift after the capture, see $work/verdict.txt"; failures=$((failures + 1)); }

summary=$(grep '^SCAN_EN PROTOCOL ' "$work/run.log" || true)
[ "$(echo "$summary" | grep -c .)" -eq 1 ] || fail "no single protocol summary in $work/run.log"
read -r changes errors < <(echo "$summary" | sed -nE 's/^SCAN_EN PROTOCOL ([0-9]+) changes ([0-9]+) errors$/\1 \2/p')
[ -n "${errors:-}" ] || fail "unparsed protocol summary: $summary"
grep -A1 '^ERROR: .*scan_en_protocol' "$work/run.log" | head -6 || true
echo "scan_en protocol: $changes changes, $errors errors"
if [ "$changes" -eq 0 ]; then
  echo "FAIL: the protocol checker saw no scan_en change"
  failures=$((failures + 1))
fi
reported=$(grep -c '^ERROR: .*scan_en_protocol' "$work/run.log" || true)
if [ "$reported" -ne "$errors" ]; then
  echo "FAIL: the protocol checker counted $errors errors but printed $reported, see $work/run.log"
  failures=$((failures + 1))
elif [ "$errors" -ne 0 ]; then
  echo "FAIL: $errors scan_en protocol errors, see $work/run.log"
  failures=$((failures + 1))
fi
others=$(grep -v 'scan_en_protocol' "$work/run.log" | grep -c '^ERROR' || true)
if [ "$others" -ne 0 ]; then
  echo "FAIL: $others other errors in $work/run.log"
  failures=$((failures + 1))
fi

echo "run time $(( $(date +%s) - start )) s"
[ $failures -eq 0 ] || fail "$top: $failures checks failed"
echo "SCAN CAPTURE PASS: $top, $chains chains, $changes scan_en changes, capture $capture_gap ns after scan_en fell"
