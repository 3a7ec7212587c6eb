#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

cd "$(dirname "$0")/.."
folder=build/sims/four_state
cases=tests/cases/sims

# Read the options
bad_cases=0
for option in "$@"; do
  case "$option" in
    --bad-cases) bad_cases=1 ;;
    *) echo "four_state_sim: unknown option $option (use --bad-cases)"; exit 2 ;;
  esac
done

# Compile the RTL with the behavioural macro and clock gate models
mkdir -p "$folder"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "four_state_sim: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$folder/four_state.vvp" -s four_state_tb tb/models/fakeram_256x128.v \
    tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $files tb/four_state_tb.sv > "$folder/compile.log" 2>&1; then
  cat "$folder/compile.log"
  echo "four_state_sim: FAIL, the bench did not compile"
  exit 1
fi

# Run the bench once
# A pass needs exit 0, the PASS line and no error from an RTL assertion.
run_bench() {
  local log=$1
  shift
  local start=$SECONDS
  vvp -n "$folder/four_state.vvp" "$@" > "$log" 2>&1
  local status=$?
  echo "four_state_sim: ran the bench${*:+ $*} in $((SECONDS - start)) s, exit $status, log $log"
  if [ "$status" -eq 0 ] && grep -q "^FOUR STATE PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    return 0
  fi
  return 1
}

# Clean run
if run_bench "$folder/four_state.log"; then
  grep "^four_state:" "$folder/four_state.log"
  grep "^FOUR STATE PASS" "$folder/four_state.log"
else
  grep -E "^four_state|^ERROR|FOUR STATE FAIL" "$folder/four_state.log" | head -40
  echo "four_state_sim: FAIL"
  exit 1
fi
[ "$bad_cases" -eq 1 ] || exit 0

# Bad inputs, each of which must fail with its expected report
status=0
count=0
for case_file in "$cases"/four_state_*.case; do
  [ -f "$case_file" ] || continue
  count=$((count + 1))
  name=$(basename "$case_file" .case)
  plusargs=$(sed -n 's/^plusargs: *//p' "$case_file")
  expect=$(sed -n 's/^expect: *//p' "$case_file")
  if [ -z "$expect" ]; then
    echo "four_state_sim: $name has no expect line"
    status=1
    continue
  fi
  echo "four_state_sim: bad case $name ($plusargs)"
  # shellcheck disable=SC2086
  if run_bench "$folder/$name.log" $plusargs; then
    echo "four_state_sim: $name FAILED, the bench passed a bad input"
    status=1
  elif grep -q -- "$expect" "$folder/$name.log"; then
    echo "four_state_sim: $name caught: $(grep -m1 -- "$expect" "$folder/$name.log")"
    echo "four_state_sim: $name verdict: $(grep -m1 "FOUR STATE FAIL" "$folder/$name.log" | sed 's/^.*FOUR STATE/FOUR STATE/')"
  else
    echo "four_state_sim: $name FAILED, it failed without '$expect'"
    status=1
  fi
done

if [ "$count" -eq 0 ]; then
  echo "four_state_sim: FAIL, no bad cases found in $cases"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "four_state_sim: every bad case ($count) failed as expected"
fi
exit $status
