#!/usr/bin/env bash
# ============================================================================
# scan_en_paths.sh : proof that scan_en steers only scan
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=
tile_database=build/emu_tile/final.odb
while getopts "bt:" option; do
  case $option in
    b) bad=1 ;;
    t) tile_database=$OPTARG ;;
    *) echo "usage: $0 [-b] [-t TILE_DB] [CLUSTER_DB]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
cluster_database=${1:-build/emu_cluster/final.odb}

command -v openroad > /dev/null || { echo "PROOF FAIL: openroad is not installed"; exit 1; }
for database in "$cluster_database" "$tile_database"; do
  [ -f "$database" ] || { echo "PROOF FAIL: no database $database"; exit 1; }
done

start=$(date +%s)
out=$(SCAN_CLUSTER_DB=$cluster_database SCAN_TILE_DB=$tile_database SCAN_BAD=$bad \
  timeout 900 openroad -no_init -no_splash -threads 1 -exit scripts/checks/scan_en_paths.tcl 2>&1)
code=$?
echo "$out" | grep -E '^(bad input|cone)'
echo "$out" | grep -E '^FAULT' | head -10
echo "$out" | grep -E '^PROOF'
echo "run time $(( $(date +%s) - start )) s"

[ $code -eq 0 ] || { echo "$out" | tail -3; echo "PROOF FAIL: openroad exited with code $code"; exit 1; }
echo "$out" | grep -q '^PROOF PASS'
