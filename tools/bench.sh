#!/usr/bin/env bash
# ----------------------------------------------------------------
# bench.sh : build the testbench and make its runs
# ----------------------------------------------------------------
#
# tools/bench.sh verilator|poppy [run ...]
# tools/bench.sh verilator|poppy --unit LIST.f ...
# A run is a quoted list of plusargs, such as "+test=random +seed=2".
# Without runs, every run that design.json lists is made. BENCH_START
# set to random:N starts the design's registers from random values
# drawn with N, rather than from zero. BENCH_MONITORS names files that
# are compiled after the bench's own, such as monitors placed inside
# the RTL. BENCH_DESIGN names another design.json, such as that of a
# patched copy, and BENCH_WORK its build folder. A unit bench is built
# from its file list, its top is the list's name with _tb, and it passes
# on "N passed, 0 failed".
#
# Verilator builds and runs the bench as sign-off does: unique initial
# values, zero unless drawn, and the first clock's period added last.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${1:?simulator: verilator or poppy}
shift
unit_lists=()
if [ "${1:-}" = --unit ]; then
  shift
  unit_lists=("$@")
  set --
fi
start=${BENCH_START:-}
threads=4

# ----------------------------------------------------------------
# Design and bench
# ----------------------------------------------------------------
design_file=${BENCH_DESIGN:-design.json}
read_design() {
  python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))' "$1" "$design_file"
}

bench_top=$(read_design 'design["bench"]["top"]')
timescale=$(read_design 'design["bench"].get("timescale") or "1ns/1ps"')
period_ns=$(read_design 'design["clocks"][0]["period_ns"]')
mapfile -t rtl_files < <(read_design '"\n".join(design["files"])')
mapfile -t bench_files < <(read_design '"\n".join(design["bench"]["files"])')
read -r -a monitor_files <<< "${BENCH_MONITORS:-}"
bench_files+=("${monitor_files[@]}")
model_files=(tb/models/*.v)

runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design '"\n".join(design["bench"]["plusargs"])')
fi

seed=1
if [ -n "$start" ]; then
  seed=${start#random:}
  [ "$start" = "random:$seed" ] || { echo "BENCH_START must be random:N" >&2; exit 2; }
fi

bench_work=${BENCH_WORK:-build/bench}
work=$bench_work/$simulator
logs=$bench_work/logs
mkdir -p "$work" "$logs"

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
# The simulators' closing lines and the figures follow the verdict.
failed=0
report() {
  local name=$1 log=$2 status=$3 last
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: note:' -e '^[[:space:]]*$' "$log" | tail -n 1 | tr -d '\r')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e '^ERROR' -e 'Assertion failed' "$log"; then
    echo "PASS  $simulator $name"
  else
    echo "FAIL  $simulator $name  ($log, exit status $status)"
    grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log" || tail -n 3 "$log"
    failed=1
  fi
}

log_name() {
  local name
  name=$(echo "$1" | sed 's/^+//; s/ +/,/g')
  echo "$name"
}

# ----------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------
unit_report() {
  local name=$1 log=$2 code=$3
  if [ "$code" -eq 0 ] && grep -q '^[0-9]* passed, 0 failed' "$log" \
     && ! grep -q -e '^FAIL' -e '%Error' -e '%Fatal' -e '^ERROR' "$log"; then
    echo "PASS  $simulator unit $name  ($(grep -m 1 ' passed, ' "$log"))"
  else
    echo "FAIL  $simulator unit $name  ($log)"
    grep -m 1 -e '^FAIL' -e '%Error' -e '^ERROR' "$log" || tail -n 3 "$log"
    failed=1
  fi
}

if [ ${#unit_lists[@]} -gt 0 ]; then
  for list in "${unit_lists[@]}"; do
    name=$(basename "$list" .f)
    log=$logs/${simulator}_unit_$name.log
    code=0
    case $simulator in
      verilator)
        unit_work=$bench_work/unit/$name
        mkdir -p "$unit_work"
        verilator --binary --timing -j "$threads" --timescale "$timescale" \
          -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
          --top-module "${name}_tb" --Mdir "$unit_work" -o bench -f "$list" > "$log" 2>&1 \
          && "$unit_work/bench" +verilator+seed+"$seed" > "$log" 2>&1 || code=$?
        ;;
      poppy)
        poppy sim -f "$list" --top "${name}_tb" --timescale "$timescale" \
          --seed "$seed" --threads 1 > "$log" 2>&1 || code=$?
        ;;
      *)
        echo "unknown simulator $simulator" >&2
        exit 2
        ;;
    esac
    unit_report "$name" "$log" "$code"
  done
  exit $failed
fi

# ----------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "$threads" --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$work" -o bench \
    "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 30 "$work/build.log"; exit 1; }
  random_start=()
  if [ -n "$start" ]; then
    random_start=(+verilator+rand+reset+2)
  fi
  for run in "${runs[@]}"; do
    name=$(log_name "$run")
    log=$logs/verilator_${name//[^A-Za-z0-9_=,]/_}.log
    begin=$(date +%s%N)
    # shellcheck disable=SC2086
    status=0
    "$work/bench" +verilator+seed+"$seed" "${random_start[@]}" $run +period_ns="$period_ns" > "$log" 2>&1 || status=$?
    milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
    printf '%6d ms  ' "$milliseconds"
    report "$name" "$log" "$status"
  done
  exit $failed
fi

# ----------------------------------------------------------------
# poppy, in four states
# ----------------------------------------------------------------
if [ "$simulator" = poppy ]; then
  printf '%s\n' "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$work/files.f"
  random_start=()
  if [ -n "$start" ]; then
    random_start=(--two-state="$start" --two-state-scope "$bench_top.dut")
  fi
  for run in "${runs[@]}"; do
    name=$(log_name "$run")
    log=$logs/poppy_${name//[^A-Za-z0-9_=,]/_}.log
    run_seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    begin=$(date +%s%N)
    status=0
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" --top "$bench_top" --timescale "$timescale" \
      --seed "${run_seed:-1}" --threads 1 "${random_start[@]}" \
      $run +period_ns="$period_ns" > "$log" 2>&1 || status=$?
    milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
    printf '%6d ms  ' "$milliseconds"
    report "$name" "$log" "$status"
  done
  exit $failed
fi

echo "unknown simulator $simulator" >&2
exit 2
