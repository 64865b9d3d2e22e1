#!/bin/sh
# Lamego-TRIG testbench runs in Verilator

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb/verilator}
jobs=${BENCH_JOBS:-4}
period=${PERIOD_NS:-0.711}
runs=${*:-"workload reset_main reset_reg backpressure sequence midstream fraction select saturation regcdc rounding restart timestamp reset_linger"}

# Runs that need the cycle counters loaded in cycle 0 go through the timestamp testbench, which
# deposits them. The sign-off runs cannot, since their bench may not reach inside the design.
loaded_runs="timestamp"

# list the design files, package first
files="$root/rtl/lamego_pkg.sv"
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/lamego_pkg.sv" ] || files="$files $file"
done

# Add the kit's models of the cells that the RTL instantiates. The platform has Verilog models
# of the RVT cells only, so a cell of another threshold flavour takes a renamed copy of the RVT
# model, made in the build folder.
mkdir -p "$build"
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RLS]L*\b' "$root"/rtl/*.sv | sort -u)
for cell in $cells; do
  flavour=${cell##*_}
  base=${cell%_ASAP7_75t_*}
  model=$(grep -l "module ${base}_ASAP7_75t_R\b" "$stdcell"/*.v | head -1)
  if [ -z "$model" ]; then
    echo "BENCH FAIL: no model for kit cell $cell"
    exit 1
  fi
  if [ "$flavour" != R ]; then
    copy="$build/$(basename "$model" .v)_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    model=$copy
  fi
  case " $files " in *" $model "*) ;; *) files="$files $model" ;; esac
done

# Build a testbench top into a folder, with the probes of the clock gating checks. The probes
# reach inside the design, so the sign-off testbench goes without them.
build_bench() {
  echo "building $1 in $2"
  start=$(date +%s)
  mkdir -p "$2"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module "$1" \
      -Mdir "$2" $files "$root/tb/lamego_gating.sv" "$root/tb/lamego_gating_probe.sv" "$root/tb/lamego_tb.sv" $3 \
      > "$2/build.log" 2>&1; then
    tail -20 "$2/build.log"
    echo "BENCH FAIL: build of $1"
    exit 1
  fi
  echo "built in $(($(date +%s) - start)) s"
}

plain=no
loaded=no
for run in $runs; do
  case " $loaded_runs " in *" $run "*) loaded=yes ;; *) plain=yes ;; esac
done
[ $plain = no ] || build_bench lamego_tb "$build"
[ $loaded = no ] || build_bench lamego_timestamp_tb "$build/timestamp" "$root/tests/timestamp_tb.sv"

# run each case from the project root
failed=0
total=0
for run in $runs; do
  program=$build/Vlamego_tb
  case " $loaded_runs " in *" $run "*) program=$build/timestamp/Vlamego_timestamp_tb ;; esac
  start=$(date +%s%N)
  (cd "$root" && "$program" "+test=$run" "+period_ns=$period" +gating) > "$build/$run.log" 2>&1
  took=$((($(date +%s%N) - start) / 1000000))
  total=$((total + took))
  last=$(grep -v '^- ' "$build/$run.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$run.log"; then
    echo "pass  $run  ${took} ms"
  else
    echo "FAIL  $run  ${took} ms: $(grep -m1 'BENCH FAIL' "$build/$run.log")"
    failed=$((failed + 1))
  fi
done
echo "all runs took ${total} ms"
case " $runs " in *" workload "*) grep -h "^FIGURE" "$build/workload.log" ;; esac
if [ $failed -ne 0 ]; then
  echo "BENCH FAIL: $failed runs failed"
  exit 1
fi
echo "BENCH PASS"
