#!/usr/bin/env bash
# ============================================================================
# scan_in_paths.sh : proof of the functional false path to the tiles' scan_in
# ============================================================================
# usage: scan_in_paths.sh [-b] [DB]
#   DB   tile database (default build/emu_tile/final.odb)
#   -b   bad input: scan_in[0] also wired to a flop's D pin, which must fail
# Passes only on a "PROOF PASS" line from scan_in_paths.tcl; a missing tool
# or database, a crash or a missing verdict fails.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=
while getopts "b" option; do
  case $option in
    b) bad=1 ;;
    *) echo "usage: $0 [-b] [DB]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
database=${1:-build/emu_tile/final.odb}
command -v openroad > /dev/null || { echo "PROOF FAIL: openroad is not installed"; exit 1; }
[ -f "$database" ] || { echo "PROOF FAIL: no database $database"; exit 1; }
out=$(SCAN_DB=$database SCAN_BAD=$bad timeout 900 openroad -no_init -no_splash -exit scripts/checks/scan_in_paths.tcl 2>&1)
code=$?
echo "$out" | grep -E '^(FAULT|PROOF|bad input)' | tail -5
[ $code -eq 0 ] || { echo "PROOF FAIL: openroad exited with code $code"; exit 1; }
echo "$out" | grep -q '^PROOF PASS'
