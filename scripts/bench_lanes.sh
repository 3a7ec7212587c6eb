#!/usr/bin/env bash
# Bench runs with the RTL assertions on
set -uo pipefail

cd "$(dirname "$0")/.."
cases=tests/cases/sims

# Read the options
lanes_list=${LANES_LIST:-2 4 6}
folder=build/bench_lanes
jobs=4
bad_cases=0
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes_list=$2; shift 2 ;;
    --out) folder=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --bad-cases) bad_cases=1; shift ;;
    *) echo "bench_lanes: unknown option $1 (use --lanes LIST, --out FOLDER, --jobs N, --bad-cases)"; exit 2 ;;
  esac
done

runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

# Build the bench on a copy of the RTL with the lane count changed and an optional patch applied
build_bench() {
  local build=$1
  local lanes=$2
  local patch=${3:-}
  rm -rf "$build"
  mkdir -p "$build/rtl"
  for file in $files; do
    cp "$file" "$build/rtl/"
  done
  sed -i "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$build/rtl/hanoi_chest.sv"
  if ! grep -q "parameter int LANES = $lanes" "$build/rtl/hanoi_chest.sv"; then
    echo "bench_lanes: the LANES parameter of rtl/hanoi_chest.sv was not found"
    return 1
  fi
  if [ -n "$patch" ] && ! patch -s -p1 -d "$build" < "$patch" > "$build/patch.log" 2>&1; then
    echo "bench_lanes: $patch does not apply to the RTL, see $build/patch.log"
    return 1
  fi

  # Build with the behavioural models of the macros and the clock gate
  local start=$SECONDS
  local sources
  sources=$(for file in $files; do echo "$build/rtl/$(basename "$file")"; done)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --timescale 1ns/1ps \
      -Mdir "$build/obj" --top-module hanoi_chest_tb -o bench \
      tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
      $sources tb/hanoi_chest_tb.sv > "$build/build.log" 2>&1; then
    echo "bench_lanes: build failed, see $build/build.log"
    return 1
  fi
  echo "bench_lanes: built $build in $((SECONDS - start)) s"
}

# Run the bench once
# A pass needs exit 0, the pass line and no assertion message. Verilator stops at the first failed assertion,
# but the log is searched as well in case a run raises the error limit.
run_bench() {
  local binary=$1
  local log=$2
  shift 2
  "$binary" "$@" +period_ns=0.8138 > "$log" 2>&1
  local exit_status=$?
  if [ "$exit_status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
      && ! grep -q "Assertion failed" "$log" && ! grep -q "^%Error" "$log"; then
    return 0
  fi
  return 1
}

# Run every bench run of design.json on one build, a few at a time
run_all() {
  local build=$1
  local lanes=$2
  local pids=()
  local names=()
  while read -r run; do
    [ -n "$run" ] || continue
    local name
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    (
      start=$SECONDS
      if run_bench "$build/obj/bench" "$build/$name.log" $run; then
        figures=$(grep -h '^FIGURE' "$build/$name.log" | paste -sd ' ')
        echo "bench_lanes: LANES=$lanes $run passed in $((SECONDS - start)) s${figures:+, $figures}"
      else
        echo "bench_lanes: LANES=$lanes $run FAILED, see $build/$name.log"
        grep -m3 -E "Assertion failed|MISMATCH|BENCH FAIL|WATCHDOG" "$build/$name.log"
        exit 1
      fi
    ) &
    pids+=($!)
    names+=("$run")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done <<< "$runs"
  local failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  return $failed
}

for lanes in $lanes_list; do
  build=$folder/lanes$lanes
  echo "bench_lanes: building LANES=$lanes"
  if ! build_bench "$build" "$lanes"; then
    status=1
    continue
  fi
  run_all "$build" "$lanes" || status=1
done

# Bad inputs: RTL patches, each of which must stop the bench with its assertion
if [ "$bad_cases" -eq 1 ]; then
  count=0
  for patch in "$cases"/assert_*.patch; do
    [ -f "$patch" ] || continue
    count=$((count + 1))
    name=$(basename "$patch" .patch)
    plusargs=$(sed -n 's/^plusargs: *//p' "$patch")
    expect=$(sed -n 's/^expect: *//p' "$patch")
    if [ -z "$expect" ] || [ -z "$plusargs" ]; then
      echo "bench_lanes: $name has no plusargs or expect line"
      status=1
      continue
    fi
    echo "bench_lanes: bad case $name ($plusargs)"
    build=$folder/$name
    if ! build_bench "$build" 4 "$patch"; then
      status=1
      continue
    fi
    if run_bench "$build/obj/bench" "$build/run.log" $plusargs; then
      echo "bench_lanes: $name FAILED, the bench passed a bad input"
      status=1
    elif grep -q -- "$expect" "$build/run.log"; then
      echo "bench_lanes: $name caught: $(grep -m1 -- "$expect" "$build/run.log")"
    else
      echo "bench_lanes: $name FAILED, it failed without '$expect', see $build/run.log"
      status=1
    fi
  done
  if [ "$count" -eq 0 ]; then
    echo "bench_lanes: FAIL, no bad cases found in $cases"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "bench_lanes: PASS, every run passed with the assertions on (LANES $lanes_list)"
else
  echo "bench_lanes: FAIL"
fi
exit $status
