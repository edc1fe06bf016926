# ============================================================================
# common.sh : design files, kit cell copies and simulator runs
# ============================================================================

# Sourced by the runners in scripts/verify. Every failure prints one line
# on stderr and returns non-zero; the runners stop on it.

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
threads=4
kit_libraries=(SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020)

fail() {
  echo "$*" >&2
  exit 1
}

need_tool() {
  command -v "$1" > /dev/null || fail "$1 is not installed"
}

# ============================================================================
# Design files
# ============================================================================

# design_files [LIST]: design.json's sources, or the files named in LIST
# (one a line, relative to the checkout), for a netlist in place of the RTL.
# The memory models come from the sign-off configuration either way.
design_files() {
  local list=${1:-}
  python3 - "$root" "$list" <<'EOF' || return 1
import json, os, sys, tomllib
root, listing = sys.argv[1], sys.argv[2]
os.chdir(root)
if listing:
    files = [line.strip() for line in open(listing) if line.strip() and not line.startswith("#")]
else:
    files = json.load(open("design.json"))["files"]
config = tomllib.load(open("signoff/emu_cluster.toml", "rb"))
files += [os.path.expandvars(path) for macro in config.get("macro", []) for path in macro.get("model", [])]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing design file: " + ", ".join(missing))
print("\n".join(os.path.abspath(name) for name in files))
EOF
}

# ============================================================================
# Kit cells
# ============================================================================

# kit_cells SIMULATOR DIRECTORY: run-time copies of the kit's cell models,
# renamed to every threshold flavour, since only RVT models are installed.
# Icarus gets them without specify blocks and with the timing checks'
# delayed nets replaced by the pins, as it rejects some of the paths and
# would leave those nets undriven. The timing checks' own wires and gates
# go too: the scan flops' models declare SI__bar after the function's
# gates use it, which Icarus refuses on a routed netlist. Flop and latch
# outputs get 50 ps, so that on a routed netlist a flop clocked a few
# zero-delay gates later (behind the clock tree or a gate) still takes
# its neighbour's old value. In the RTL only the clock gates and lockup
# latches are kit cells; 50 ps on their outputs, a twentieth of the clock
# period, changes no cycle there.
kit_cells() {
  local simulator=$1 directory=$2
  local kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  local library source flavour
  mkdir -p "$directory"
  for library in "${kit_libraries[@]}"; do
    source=$kit/asap7sc7p5t_$library.v
    [ -f "$source" ] || fail "kit model $source is missing"
    case $simulator in
      icarus)
        awk '/^[[:space:]]*specify/ { skip = 1 } /Additional timing wires/ { timing = 1 } /^endmodule/ { timing = 0 }
             !skip && !timing { print } /^[[:space:]]*endspecify/ { skip = 0 }' "$source" \
          | sed -E '/^[[:space:]]*wire delayed_/d; s/\bdelayed_([A-Za-z0-9_]+)/\1/g' \
          | sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' > "$directory/$library.v"
        for flavour in L SL; do
          sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$directory/$library.v" > "$directory/${library}_$flavour.v"
        done
        echo "$directory/$library.v"
        ;;
      verilator)
        # primitives are defined once, by the original file
        for flavour in L SL; do
          sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g; /^\s*primitive\b/,/^\s*endprimitive\b/d" \
            "$source" > "$directory/${library}_$flavour.v"
        done
        echo "$source"
        ;;
    esac
    echo "$directory/${library}_L.v"
    echo "$directory/${library}_SL.v"
  done
}

# ============================================================================
# Build and run
# ============================================================================

# build SIMULATOR TOP DIRECTORY FILE...: compiles into DIRECTORY/sim
build() {
  local simulator=$1 top=$2 directory=$3
  shift 3
  local log=$directory/build.log
  rm -rf "$directory/obj" "$directory/sim"
  case $simulator in
    icarus)
      need_tool iverilog
      timeout 600 iverilog -g2012 -o "$directory/sim" -s "$top" "$@" > "$log" 2>&1 \
        || { grep -v -e 'sorry: constant selects' -e 'UDP primitive already exists' "$log" | head -5 >&2;
             fail "iverilog could not build $top, see $log"; }
      [ -s "$directory/sim" ] || fail "iverilog wrote no simulation for $top, see $log"
      ;;
    verilator)
      need_tool verilator
      timeout 1200 verilator --binary --timing --top-module "$top" -o sim --Mdir "$directory/obj" \
        --x-initial unique --x-assign unique -j $threads --output-split-cfuncs 1000 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        -CFLAGS -O1 "$@" > "$log" 2>&1 \
        || { grep -m5 '%Error' "$log" >&2; fail "verilator could not build $top, see $log"; }
      ln -s obj/sim "$directory/sim"
      ;;
    *)
      fail "unknown simulator $simulator (icarus or verilator)"
      ;;
  esac
}

# simulate SIMULATOR DIRECTORY SECONDS PLUSARG...: runs DIRECTORY/sim into
# DIRECTORY/run.log. A crash or time-out fails; the verdict is the caller's.
simulate() {
  local simulator=$1 directory=$2 seconds=$3
  shift 3
  local log=$directory/run.log code=0
  case $simulator in
    icarus)    timeout "$seconds" vvp -n "$directory/sim" "$@" > "$log" 2>&1 || code=$? ;;
    verilator) timeout "$seconds" "$directory/sim" +verilator+seed+1 "$@" > "$log" 2>&1 || code=$? ;;
  esac
  if [ $code -eq 124 ]; then
    fail "simulation timed out after $seconds s, see $log"
  elif [ $code -ne 0 ]; then
    tail -5 "$log" >&2
    fail "simulation exited with code $code, see $log"
  fi
}
