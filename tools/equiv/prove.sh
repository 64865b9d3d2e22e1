#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

usage() {
  echo "usage: prove.sh --dir DIR --top TOP --netlist FILE --libs 'FILES' --files 'FILES' --clocks 'PORTS'" >&2
  echo "       [--hold 'PORTS'] [--remove-port PORT] [--blackbox MODULE] [--swap REGISTER PIN PIN]" >&2
  echo "       [--expect equivalent|different]" >&2
  exit 2
}

dir= top= netlist= libs= files= clocks= hold= expect=equivalent
remove_ports=() blackboxes=() swap=()
while [ $# -gt 0 ]; do
  case "$1" in
    --dir) dir=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --libs) libs=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --hold) hold=$2; shift 2 ;;
    --remove-port) remove_ports+=("$2"); shift 2 ;;
    --blackbox) blackboxes+=("$2"); shift 2 ;;
    --swap) swap=("$2" "$3" "$4"); shift 4 ;;
    --expect) expect=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$dir" ] && [ -n "$top" ] && [ -n "$netlist" ] && [ -n "$libs" ] && [ -n "$files" ] && [ -n "$clocks" ] || usage

ref_tool=${EQUIV_REF_TOOL:-gatesyn}
check_tool=${EQUIV_TOOL:-eqcheck}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-600}
here=$(cd "$(dirname "$0")" && pwd)

# Check the inputs
for file in "$netlist" $libs $files; do
  [ -f "$file" ] || { echo "equiv: $top: missing $file"; exit 1; }
done
command -v "$ref_tool" >/dev/null || { echo "equiv: $ref_tool is missing"; exit 1; }
command -v "$check_tool" >/dev/null || { echo "equiv: $check_tool is missing"; exit 1; }

# Work in the real folder, because the checker refuses paths through links
# and inputs in its own folder
mkdir -p "$dir"
dir=$(readlink -f "$dir")
rm -rf "$dir/in" "$dir/job.yaml" "$dir/report.json" "$dir/eqcheck.log" "$dir/eqcheck.out"
mkdir -p "$dir/in"

# Write the reference from the RTL
echo "equiv: $top: reference from $(echo $files | wc -w) RTL files"
ref_args=(--top "$top" --threads "$threads" -o "$dir/in/ref.v" --findings "$dir/in/ref.findings")
for lib in $libs; do ref_args+=(--lib "$lib"); done
for box in ${blackboxes[@]+"${blackboxes[@]}"}; do ref_args+=(--blackbox "$box"); done
for port in ${remove_ports[@]+"${remove_ports[@]}"}; do ref_args+=(--remove-port "$port"); done
"$ref_tool" ref "${ref_args[@]}" $files > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }
[ -s "$dir/in/ref.v" ] && [ -f "$dir/in/ref.v.boxes" ] || { echo "equiv: $top: no reference written"; exit 1; }
findings=$(awk '$1 !~ /^(wire|module|file|memory|box)$/' "$dir/in/ref.findings" | sed 's/^/equiv: finding: /')
[ -z "$findings" ] || echo "$findings"

# Copy the netlist without the removed ports and the cells that have no pins
copy_args=(--top "$top" --remove-empty 'DECAP\w*' --remove-empty 'FILLER\w*' --remove-empty 'TAPCELL\w*')
for port in ${remove_ports[@]+"${remove_ports[@]}"}; do copy_args+=(--remove-port "$port"); done
[ ${#swap[@]} -eq 0 ] || copy_args+=(--swap "${swap[@]}")
python3 "$here/netlist_copy.py" "${copy_args[@]}" "$netlist" "$dir/in/net.v" | sed 's/^netlist_copy/equiv/'

# Write the job
quote_list() { local item out=; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: $(quote_list $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $clocks)"
  # Clocks of several domains need the control rule off: glitches and
  # crossings are then left to the crossing check of sign-off
  [ "$(echo $clocks | wc -w)" -eq 1 ] || echo "control_rule: off"
  if [ -n "$hold" ]; then
    echo "constants: {$(for port in $hold; do printf '%s: 0, ' "$port"; done | sed 's/, $//')}"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$dir/job.yaml"

# Run the checker, with a time-out beyond its own budget
echo "equiv: $top: $check_tool on $(basename "$netlist"), $threads threads, at most $wall s"
start=$(date +%s)
set +e
(cd "$dir" && timeout $((wall + 120)) "$check_tool" --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
verdict=$(grep -o 'Verdict: .*' "$dir/eqcheck.out" | tail -1 || true)
echo "equiv: $top: exit $status after $(( $(date +%s) - start )) s"
echo "equiv: ${verdict:-no verdict}"

# Judge: only exit 0 with an equivalent verdict proves, and only exit 1 with a
# difference shows the changed netlist failing
strip_stamp() { sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /'; }
grep 'Found difference for' "$dir/eqcheck.out" | head -3 | strip_stamp || true
case "$expect:$status" in
  equivalent:0)
    [[ "$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]] || { echo "equiv: FAIL $top: exit 0 without the verdict"; exit 1; }
    echo "equiv: PASS $top" ;;
  different:1)
    [[ "$verdict" == "Verdict: NOT-EQUIVALENT (exit 1)"* ]] || { echo "equiv: FAIL $top: exit 1 without the verdict"; exit 1; }
    echo "equiv: PASS $top: the changed netlist differs, as it must" ;;
  different:0)
    echo "equiv: FAIL $top: the changed netlist was proved equal"; exit 1 ;;
  *)
    grep 'diagnosis' "$dir/eqcheck.out" | head -3 | strip_stamp || true
    echo "equiv: FAIL $top: exit $status, expected $expect"; exit 1 ;;
esac
