#!/usr/bin/env bash
# Bench runs with assertions on the 2-, 4- and 6-lane builds
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
status=0

for lanes in ${LANES_LIST:-2 4 6}; do
  folder=build/bench_lanes/lanes$lanes
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # copy the RTL with the lane count changed at the top
  for file in $files; do
    cp "$file" "$folder/rtl/"
  done
  sed -i "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$folder/rtl/hanoi_chest.sv"
  if ! grep -q "parameter int LANES = $lanes" "$folder/rtl/hanoi_chest.sv"; then
    echo "bench_lanes: the LANES parameter of rtl/hanoi_chest.sv was not found"
    exit 1
  fi

  # build the bench with behavioural models of the macros and the clock gate
  echo "bench_lanes: building LANES=$lanes"
  sources=$(for file in $files; do echo "$folder/rtl/$(basename "$file")"; done)
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    -Mdir "$folder/obj" --top-module hanoi_chest_tb -o bench \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
    $sources tb/hanoi_chest_tb.sv > "$folder/build.log" 2>&1 || { echo "bench_lanes: build failed, see $folder/build.log"; exit 1; }

  # every run of design.json, from the project's root
  while read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    if "$folder/obj/bench" $run +period_ns=0.8138 > "$folder/$name.log" 2>&1 \
      && grep -qx "BENCH PASS" "$folder/$name.log" && ! grep -q "BENCH FAIL" "$folder/$name.log"; then
      echo "bench_lanes: LANES=$lanes $run passed $(grep -h '^FIGURE' "$folder/$name.log" | tr '\n' ' ')"
    else
      echo "bench_lanes: LANES=$lanes $run FAILED, see $folder/$name.log"
      status=1
    fi
  done <<< "$runs"
done

exit $status
