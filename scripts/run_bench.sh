#!/usr/bin/env bash
# Run the top-level testbench

set -u

usage="usage: scripts/run_bench.sh [--sim verilator|simulator] [--design FILE] [--only NAME]... [--rtl FILES] [--plusargs ARGS]"
simulator=verilator
only=()
rtl_override=""
# The patched sources, which make eco-sources writes
design=eco/design.json
extra_plusargs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) simulator="$2"; shift 2 ;;
    --only) only+=("$2"); shift 2 ;;
    --rtl) rtl_override="$2"; shift 2 ;;
    --design) design="$2"; shift 2 ;;
    --plusargs) extra_plusargs="$2"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

root=$(pwd)
if [ ! -f tb/demod_slice_tb.sv ]; then
  echo "run_bench: run this from the project root" >&2
  exit 2
fi

# Read the design and bench description
design_files=""
include_dirs=""
defines=""
period_ns=12.5
runs=()
bench_files="tb/ahb_master.sv tb/stream_source.sv tb/stream_sink.sv tb/demod_slice_tb.sv"
if [ -f "$design" ]; then
  export DESIGN_FILE="$design"
  read_design() {
    python3 -c 'import json, os; d=json.load(open(os.environ["DESIGN_FILE"])); b=d.get("bench") or {}; print('"$1"')'
  }
  design_files=$(read_design '" ".join(d.get("files") or [])')
  include_dirs=$(read_design '" ".join(d.get("inc") or [])')
  defines=$(read_design '" ".join(d.get("defines") or [])')
  period_ns=$(read_design 'd["clocks"][0]["period_ns"]')
  design_bench=$(read_design '" ".join(b.get("files") or [])')
  [ -n "$design_bench" ] && bench_files=$design_bench
  while IFS= read -r line; do
    [ -n "$line" ] && runs+=("$line")
  done < <(read_design '"\n".join(b.get("plusargs") or [])')
elif [ -z "$rtl_override" ]; then
  echo "run_bench: $design is missing" >&2
  exit 2
fi
if [ -n "$rtl_override" ]; then
  design_files="$rtl_override"
fi
if [ -z "$design_files" ]; then
  echo "run_bench: no design files (none in $design and no --rtl)" >&2
  exit 2
fi

# The bench's own runs when the design description lists none
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=stalls +seed=1"
    "+test=stalls +seed=2"
    "+test=lengths"
    "+test=iterations"
    "+test=framing"
    "+test=registers"
    "+test=core_reset"
    "+test=fabric_reset"
    "+test=crossing"
    "+test=noise"
    "+test=saturation"
  )
fi

# Collect the bench, memory models and, where the design instantiates them, the kit's cell models
model_files=$(ls tb/models/*.sv tb/models/*.v 2>/dev/null | tr '\n' ' ')
cell_files=""
cell_defines=""
# shellcheck disable=SC2086
if grep -q "sky130_fd_sc_hd__" $design_files 2>/dev/null; then
  cell_dir="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
  cell_files="$cell_dir/primitives.v $cell_dir/sky130_fd_sc_hd.v"
  cell_defines="FUNCTIONAL UNIT_DELAY="
fi
for file in $design_files $model_files $bench_files $cell_files; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing file $file (make eco-sources writes the patched sources)" >&2
    exit 2
  fi
done

build_dir="$root/build/bench/$simulator"
mkdir -p "$build_dir"

# Build once
define_options=""
for name in $defines $cell_defines; do
  define_options="$define_options -D$name"
done
include_options=""
for dir in $include_dirs; do
  include_options="$include_options -I$dir"
done

if [ "$simulator" = verilator ]; then
  echo "run_bench: building with Verilator in $build_dir"
  start=$(date +%s)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
      --top-module demod_slice_tb -Mdir "$build_dir/obj" -o bench \
      $define_options $include_options $design_files $model_files $cell_files $bench_files \
      > "$build_dir/build.log" 2>&1; then
    tail -30 "$build_dir/build.log"
    echo "run_bench: build failed, see $build_dir/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
elif [ "$simulator" = simulator ]; then
  # The simulator's command comes from the caller, as SIMULATOR_COMMAND
  if [ -z "${SIMULATOR_COMMAND:-}" ]; then
    echo "run_bench: set SIMULATOR_COMMAND to the simulator's compile-and-run command" >&2
    exit 2
  fi
  # shellcheck disable=SC2086
  printf '%s\n' $define_options $include_options $design_files $model_files $cell_files $bench_files \
    > "$build_dir/files.f"
else
  echo "run_bench: unknown simulator $simulator" >&2
  exit 2
fi

# Run each set of plusargs
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ ${#only[@]} -gt 0 ]; then
    wanted=0
    for pick in "${only[@]}"; do
      case "$name" in *"$pick"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$build_dir/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build_dir/obj/bench" $plusargs $extra_plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
  else
    # shellcheck disable=SC2086
    $SIMULATOR_COMMAND -f "$build_dir/files.f" --top demod_slice_tb --timescale 1ns/1ps \
      $plusargs $extra_plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Judge the last line of the bench, past the simulators' own closing lines and warnings
  last=$(grep -v -E '^- |warning|^[[:space:]]*$' "$log" | tail -1)
  failure='BENCH FAIL|%Error|^ERROR|[Aa]ssertion failed'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "$failure" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep -E "$failure" "$log" | head -1)"
  fi
done
echo "run_bench: all runs took $(printf '%.1f' "$(echo "$(date +%s.%N) - $total_start" | bc)") s"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
  echo "run_bench: no run matched" >&2
  exit 1
fi
[ $failed -eq 0 ]
