#!/bin/bash
# Four-state reset check of the top level

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
tile_netlist=
top_netlist=
cells=
build=
seconds=600

usage() {
  echo "usage: $0 --cells LIST --build DIR [--rtl DIR] [--tile-netlist FILE [--top-netlist FILE]] [--timeout SECONDS]"
  echo "SIM_COMMAND holds the simulator's command line with {files} and {top} in it."
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --timeout) seconds=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$cells" ] && [ -n "$build" ] || usage

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "SIM_COMMAND is not set"
[ -f "$cells" ] || fail "no cell model list $cells"
[ -f "$rtl/lamego_pkg.sv" ] || fail "no RTL in $rtl"
if [ -n "$tile_netlist" ] && [ ! -f "$tile_netlist" ]; then
  fail "no tile netlist $tile_netlist"
fi
if [ -n "$top_netlist" ]; then
  [ -f "$top_netlist" ] || fail "no top netlist $top_netlist"
  [ -n "$tile_netlist" ] || fail "a top netlist needs the tile netlist"
fi

# List the package, which the bench imports, then the top and the tile as
# netlists or RTL, the cell models and the bench
mkdir -p "$build"
files=$build/files.f
echo "$rtl/lamego_pkg.sv" > "$files"
if [ -n "$top_netlist" ]; then
  echo "$top_netlist" >> "$files"
else
  for file in "$rtl"/*.sv; do
    name=$(basename "$file")
    [ "$name" = lamego_pkg.sv ] && continue
    if [ -n "$tile_netlist" ] && { [ "$name" = lane_tile.sv ] || [[ $name == tile_* ]]; }; then
      continue
    fi
    echo "$file" >> "$files"
  done
fi
[ -n "$tile_netlist" ] && echo "$tile_netlist" >> "$files"
cat "$cells" >> "$files"
echo "$root/tests/xcheck_tb.sv" >> "$files"

if [ -n "$top_netlist" ]; then
  echo "xcheck: top netlist $top_netlist with the tile netlist $tile_netlist"
elif [ -n "$tile_netlist" ]; then
  echo "xcheck: top RTL with the tile netlist $tile_netlist"
else
  echo "xcheck: top RTL from $rtl"
fi

# Run the bench, which starts every register unknown
command=${SIM_COMMAND//\{files\}/$files}
command=${command//\{top\}/xcheck_tb}
log=$build/simulation.log
start=$(date +%s)
timeout --kill-after=10 "$seconds" bash -c "$command" > "$log" 2>&1
code=$?
grep '^xcheck:' "$log"
echo "xcheck: simulated in $(($(date +%s) - start)) s, log in $log"

[ $code -ne 124 ] || fail "the simulation did not end within $seconds s"
grep -q '^XCHECK FAIL' "$log" && fail "$(grep -m1 '^XCHECK FAIL' "$log" | cut -d' ' -f3-)"
[ $code -eq 0 ] || fail "the simulation stopped with exit $code: $(grep -m1 -i 'error' "$log")"
grep -q '^XCHECK PASS$' "$log" || fail "the bench gave no verdict"
echo "xcheck: PASS"
