#!/bin/sh
# Testbench on both final netlists in Verilator

set -u
here=$(dirname "$0")
work=$1
minutes=$2
design=$3
top_netlist=$4
tile_netlist=$5

say() {
  echo "check-netlist-bench: $1"
}

fail() {
  say "FAIL $1"
  exit 1
}

# Keep a time limit, since timeout takes 0 as none
[ "$minutes" -ge 1 ] 2>/dev/null || fail "no time limit of at least one minute"

# Look for the tools
for tool in verilator make g++ yosys python3 sha256sum timeout; do
  command -v $tool > /dev/null 2>&1 || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be made"

# Check the netlists and take the bench from the design description
[ -r "$top_netlist" ] || fail "no top netlist $top_netlist"
[ -r "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
grep -q "^module rre_top " "$top_netlist" || fail "$top_netlist has no module rre_top"
grep -q "^module rre_tile " "$tile_netlist" || fail "$tile_netlist has no module rre_tile"
! grep -q "^module rre_tile " "$top_netlist" || fail "$top_netlist holds its own rre_tile"
[ -r "$design" ] || fail "no $design"
bench=$(python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; print(b["top"], " ".join(b["files"]))' "$design") \
  || fail "cannot read the bench of $design"
bench_top=${bench%% *}
bench_files=${bench#* }
for file in $bench_files; do
  [ -r "$file" ] || fail "no $file"
  case "$file" in
    tb/*) ;;
    *) fail "$file of the bench is not under tb/" ;;
  esac
done

# Record the netlists in use
for netlist in "$top_netlist" "$tile_netlist"; do
  say "netlist $netlist sha256 $(sha256sum "$netlist" | cut -d ' ' -f 1)"
done

# Model the cells of both netlists
rm -rf "$work"
mkdir -p "$work"
python3 "$here/cell_models.py" --output "$work/cells.v" "$top_netlist" "$tile_netlist" || fail "no cell models"
models=$work/cells.v
grep -q "^module ICGx1_ASAP7_75t_L" "$models" || models="$models $here/clock_gate_model.v"

# Build the bench, at most four jobs
# Netlists carry no timescale, so the bench's one is made the default.
say "building in Verilator, at most $minutes minutes, log in $work/build.log"
start=$(date +%s)
timeout "${minutes}m" verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module "$bench_top" -Mdir "$work/obj" -o bench \
  $models "$top_netlist" "$tile_netlist" $bench_files > "$work/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the build took over $minutes minutes"
[ $status -eq 0 ] || fail "the build stopped with status $status, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no bench binary after the build"
say "built in $(( $(date +%s) - start )) s"

# Run each test within the time limit
failed=""
for run in "workload" "backpressure 1" "backpressure 2"; do
  set -- $run
  name=$1${2:+_seed$2}
  log=$work/$name.log
  say "running +test=$1${2:+ +seed=$2}"
  start=$(date +%s)
  timeout "${minutes}m" "$work/obj/bench" "+test=$1" ${2:+"+seed=$2"} > "$log" 2>&1
  status=$?
  grep "^FIGURE " "$log"
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 124 ]; then
    say "$name took over $minutes minutes"
    failed="$failed $name"
  elif [ $status -ne 0 ]; then
    say "$name stopped with status $status, see $log"
    failed="$failed $name"
  elif grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    grep "^BENCH FAIL" "$log"
    say "$name did not pass, see $log"
    failed="$failed $name"
  else
    say "$name passed in $seconds s"
  fi
done

# Judge the workload's figures
# A figure that is missing or not a number fails like a low one.
log=$work/workload.log
operands=$(awk '$1 == "FIGURE" && $2 == "operands_per_cycle" { print $3 }' "$log")
latency=$(awk '$1 == "FIGURE" && $2 == "result_latency_cycles" { print $3 }' "$log")
echo "$operands" | grep -Eqx "[0-9]+(\.[0-9]+)?" || { operands=unparsed; failed="$failed operands_per_cycle"; }
echo "$latency" | grep -Eqx "[0-9]+" || { latency=unparsed; failed="$failed result_latency_cycles"; }
if [ "$operands" != unparsed ] && ! awk -v value="$operands" 'BEGIN { exit !(value >= 64) }'; then
  say "operands_per_cycle $operands is below 64"
  failed="$failed operands_per_cycle"
fi

if [ -n "$failed" ]; then
  fail "on$failed (operands_per_cycle $operands, result_latency_cycles $latency)"
fi
say "PASS workload and backpressure seeds 1 and 2 on both netlists, operands_per_cycle $operands, result_latency_cycles $latency"
