#!/usr/bin/env bash
# Netlist latency simulation
set -uo pipefail

usage() {
  echo "usage: scripts/netlist_latency_sim.sh [--rtl-commit COMMIT] [--case NAME]... [--segments N] [--bad-cases] DESIGN"
  echo "DESIGN is a placed or routed database (.odb) or a Verilog netlist (.v) of hanoi_chest."
  echo "--rtl-commit compares against the RTL of that commit, for a database built from it."
  echo "--case plays a case of tests/cases, absent_point and workload by default. Bad cases run on the first."
}

fail() {
  echo "netlist_latency_sim: FAIL, $1"
  exit 1
}

# Read the options
rtl_commit=""
case_names=""
segments=""
bad_cases=0
design=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-commit) rtl_commit=$2; shift 2 ;;
    --case) case_names="$case_names $2"; shift 2 ;;
    --segments) segments=$2; shift 2 ;;
    --bad-cases) bad_cases=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) design=$1; shift ;;
  esac
done
[ -n "$design" ] || { usage; exit 2; }
[ -f "$design" ] || fail "$design does not exist"
design=$(realpath "$design")

cd "$(dirname "$0")/.."
root=$(pwd)
folder=build/sims/netlist_latency
cases=tests/cases/sims
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
case_names=${case_names:-absent_point workload}
for case_name in $case_names; do
  [ -d "tests/cases/$case_name" ] || fail "tests/cases/$case_name does not exist"
done
mkdir -p "$folder"
start=$SECONDS

# Write the netlist from the database
netlist=$folder/netlist.v
case "$design" in
  *.odb)
    echo "netlist_latency_sim: writing the netlist of $design"
    NETLIST_DB=$design NETLIST_FILE=$netlist openroad -no_init -no_splash -exit -threads 3 scripts/write_netlist.tcl \
      > "$folder/write_netlist.log" 2>&1 || { cat "$folder/write_netlist.log"; fail "openroad could not write the netlist"; }
    grep "^write_netlist:" "$folder/write_netlist.log"
    ;;
  *.v)
    cp "$design" "$netlist"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# Rename the top and the instances that Verilator refuses
python3 scripts/prepare_netlist.py "$netlist" || fail "the netlist could not be prepared"

# Generate cell models from the typical-corner Liberty of every threshold voltage
# The clock gate has no function in the Liberty, so its model comes from tb/models with the macros'.
echo "netlist_latency_sim: cell models from the platform Liberty"
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "expected 15 Liberty files in $platform/lib/NLDM"
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$folder/cells.log" -p "$commands write_verilog -noattr $folder/cells.v" > /dev/null \
  || fail "yosys could not write the cell models (see $folder/cells.log)"
echo "netlist_latency_sim: $(grep -c '^module' "$folder/cells.v") cell models"

# Take the RTL from the tree, or from the commit that the database was built from
if [ -n "$rtl_commit" ]; then
  source_root=$folder/rtl_$rtl_commit
  rm -rf "$source_root"
  mkdir -p "$source_root"
  git archive "$rtl_commit" rtl design.json | tar -x -C "$source_root" || fail "commit $rtl_commit has no RTL"
  echo "netlist_latency_sim: RTL of commit $(git rev-parse --short "$rtl_commit")"
else
  source_root=$root
  echo "netlist_latency_sim: RTL of the working tree"
fi
rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source_root")

# Build RTL and netlist into one bench
# The C++ is compiled at -O1, which keeps the build of a placed netlist near ten minutes.
echo "netlist_latency_sim: building with $(verilator --version)"
build_start=$SECONDS
rm -rf "$folder/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -Mdir "$folder/obj" --top-module netlist_latency_tb \
  -o netlist_latency tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
  "$folder/cells.v" "$netlist" $rtl_files tb/netlist_latency_tb.sv > "$folder/build.log" 2>&1 \
  || { grep -m 10 "%Error" "$folder/build.log"; fail "the bench did not build (see $folder/build.log)"; }
echo "netlist_latency_sim: built in $((SECONDS - build_start)) s"

# Run the bench once on a case
# A pass needs exit 0 and the PASS line.
run_bench() {
  local case_name=$1
  local log=$2
  shift 2
  local run_start=$SECONDS
  "$folder/obj/netlist_latency" +case="tests/cases/$case_name" ${segments:+"+segments=$segments"} "$@" > "$log" 2>&1
  local status=$?
  echo "netlist_latency_sim: ran $case_name${*:+ $*} in $((SECONDS - run_start)) s, exit $status, log $log"
  [ "$status" -eq 0 ] && grep -q "^NETLIST LATENCY PASS" "$log"
}

# Clean runs
status=0
for case_name in $case_names; do
  log=$folder/$case_name.log
  if run_bench "$case_name" "$log"; then
    grep -E "^netlist_latency: (slot|beats|lane|first|pass-through|ports)|^NETLIST LATENCY PASS" "$log"
  else
    grep -E "^netlist_latency|NETLIST LATENCY FAIL|%Error" "$log" | head -40
    echo "netlist_latency_sim: the netlist differs from the RTL on $case_name"
    status=1
  fi
done

# Bad inputs, each of which must fail with its expected report
if [ "$bad_cases" -eq 1 ]; then
  first_case=${case_names%% *}
  count=0
  for case_file in "$cases"/netlist_*.case; do
    [ -f "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .case)
    plusargs=$(sed -n 's/^plusargs: *//p' "$case_file")
    expect=$(sed -n 's/^expect: *//p' "$case_file")
    if [ -z "$expect" ]; then
      echo "netlist_latency_sim: $name has no expect line"
      status=1
      continue
    fi
    echo "netlist_latency_sim: bad case $name ($plusargs)"
    # shellcheck disable=SC2086
    if run_bench "$first_case" "$folder/$name.log" $plusargs; then
      echo "netlist_latency_sim: $name FAILED, the bench passed a bad input"
      status=1
    elif grep -q -- "$expect" "$folder/$name.log"; then
      echo "netlist_latency_sim: $name caught: $(grep -m1 -- "$expect" "$folder/$name.log")"
      grep -E "^netlist_latency: (lane check|first beat|pass-through check)" "$folder/$name.log"
    else
      echo "netlist_latency_sim: $name FAILED, it failed without '$expect'"
      status=1
    fi
  done
  if [ "$count" -eq 0 ]; then
    fail "no bad cases found in $cases"
  fi
  [ "$status" -eq 0 ] && echo "netlist_latency_sim: every bad case ($count) failed as expected"
fi

echo "netlist_latency_sim: finished in $((SECONDS - start)) s"
if [ "$status" -eq 0 ]; then
  echo "netlist_latency_sim: PASS"
else
  echo "netlist_latency_sim: FAIL"
fi
exit $status
