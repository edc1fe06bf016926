#!/usr/bin/env bash
# ============================================================================
# latency.sh : network latency of all 80 pairs at the ports
# ============================================================================

set -euo pipefail
source "$(dirname "$0")/common.sh"

usage() {
  cat >&2 <<EOF
usage: $0 [-s icarus|verilator] [-f FILELIST] [-b]
  -s  simulator, icarus by default
  -f  design files in place of design.json's, one a line (a netlist)
  -b  bad input: the RTL with the link station bypassed on the way in;
      passes only if the measurement rejects it for its figures
EOF
  exit 2
}

simulator=icarus
list=
bad=0
limit=6
planned=4

while getopts "s:f:b" option; do
  case $option in
    s) simulator=$OPTARG ;;
    f) list=$(realpath "$OPTARG") ;;
    b) bad=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage
[[ $simulator =~ ^(icarus|verilator)$ ]] || usage
[ $bad -eq 0 ] || [ -z "$list" ] || fail "-b works on the RTL and takes no -f"

cd "$root"
work=$root/build/verify/latency_$simulator$([ $bad -eq 1 ] && echo _bad || true)$([ -n "$list" ] && echo _netlist || true)
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================

files=$(design_files "$list") || fail "cannot list the design files"

# Link station skips its second register, so link_in reaches the switch
# one cycle early: the eight link-to-tile pairs drop to 3 cycles.
if [ $bad -eq 1 ]; then
  original=$root/rtl/cluster/link_station.sv
  broken=$work/bad/link_station.sv
  mkdir -p "$work/bad"
  sed 's/link_station_q <= link_in_q;/link_station_q <= link_in;/' "$original" > "$broken"
  ! cmp -s "$original" "$broken" || fail "cannot make the bad copy: $original has changed"
  files=${files//$original/$broken}
  echo "bad input: $broken"
fi

cells=$(kit_cells "$simulator" "$work/kit") || exit 1

python3 tests/latency/latency_schedule.py "$work/load.hex" "$work/latency.par" \
  || fail "cannot write the latency schedule"

# ============================================================================
# Build and run
# ============================================================================

# shellcheck disable=SC2086
build "$simulator" latency_tb "$work" $files $cells "$root/tests/latency/latency_tb.sv"
simulate "$simulator" "$work" 1800 "+load=$work/load.hex" "+parameters=$work/latency.par"

# ============================================================================
# Verdict
# ============================================================================

# Exit 3: measured, but not one figure within the limit. Exit 2: the run
# cannot be read as a measurement. Anything else is a crash of the reader.
verdict=0
python3 - "$work/run.log" $limit $planned <<'EOF' || verdict=$?
import re, sys
log, limit, planned = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(log).read().splitlines()

def give_up(reason):
    print(f"LATENCY FAIL: {reason}, see {log}")
    sys.exit(2)

for line in lines:
    if line.startswith("ERROR"):
        print(line)
if "BENCH DONE" not in lines or "BENCH FAIL" in lines or any(l.startswith("ERROR") for l in lines):
    give_up("the bench did not finish cleanly")

expected = {f"tile {s} -> tile {d}" for s in range(8) for d in range(8)}
expected |= {f"link -> tile {d}" for d in range(8)} | {f"tile {s} -> link" for s in range(8)}

figures = {}
for line in lines:
    if line.startswith("PAIR"):
        match = re.fullmatch(r"PAIR (.+?)\s+latency (-?\d+) cycles: .*", line)
        if not match:
            give_up(f"unreadable line '{line}'")
        pair, figure = match.group(1), int(match.group(2))
        if pair in figures:
            give_up(f"{pair} reported twice")
        figures[pair] = figure
        print(line[5:])

if set(figures) != expected:
    missing = sorted(expected - set(figures))
    extra = sorted(set(figures) - expected)
    give_up(f"pairs missing {missing[:4]}, unexpected {extra[:4]}")

counts = {}
for pair, figure in figures.items():
    counts.setdefault(figure, []).append(pair)
summary = ", ".join(f"{len(pairs)} pairs at {figure}" for figure, pairs in sorted(counts.items()))
print(f"summary: {summary}")
if len(counts) != 1:
    print(f"LATENCY FAIL: no single figure ({summary})")
    sys.exit(3)
figure = next(iter(counts))
if not 1 <= figure <= limit:
    print(f"LATENCY FAIL: {figure} cycles is outside 1 to {limit}")
    sys.exit(3)
if figure != planned:
    print(f"note: {figure} cycles differs from the planned {planned}")
print(f"LATENCY {figure} cycles on all {len(figures)} pairs")
EOF

if [ $bad -eq 1 ]; then
  if [ $verdict -eq 3 ]; then
    echo "bad input rejected as expected"
    exit 0
  fi
  fail "bad input not rejected for its figures (verdict $verdict)"
fi
[ $verdict -eq 0 ] || exit 1
