#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_bench.sh : build and run the testbench runs
# ----------------------------------------------------------------
#
# tb/run_bench.sh [verilator|poppy] [run ...]
# A run is a quoted list of plusargs, such as "+test=random +seed=2".
# Without runs, every run of the bench is made.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${1:-verilator}
shift || true

period_ns=1.176
threads=4

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=registers"
  "+test=directed"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=reset_transfer +seed=1"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------
# The design's own list comes from design.json when it exists.
if [ -f design.json ]; then
  mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl_files=(rtl/dr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dr_pkg.sv$'))
fi
bench_files=(model/dr_arith_pkg.sv model/dr_model_pkg.sv tb/dr_stimulus_pkg.sv tb/duplicate_removal_tb.sv)
model_files=(tb/models/*.v)

work=build/bench/$simulator
mkdir -p "$work" build/bench/logs

failed=0
report() {
  local name=$1 log=$2
  # the simulator's own closing lines and the figures follow the verdict
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1 | tr -d '\r')
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name  ($log)"
    grep -m 1 "BENCH FAIL" "$log" || tail -n 3 "$log"
    failed=1
  fi
}

# ----------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module duplicate_removal_tb --Mdir "$work" -o bench \
    "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 30 "$work/build.log"; exit 1; }
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=build/bench/logs/verilator_${name//[^A-Za-z0-9_=,]/_}.log
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$work/bench" $run +period_ns=$period_ns > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    printf '%6d ms  ' "$milliseconds"
    report "$name" "$log"
  done
  exit $failed
fi

# ----------------------------------------------------------------
# Simulator in four states
# ----------------------------------------------------------------
if [ "$simulator" = poppy ]; then
  printf '%s\n' "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" > "$work/files.f"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=build/bench/logs/poppy_${name//[^A-Za-z0-9_=,]/_}.log
    seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" --top duplicate_removal_tb --timescale 1ns/1ps \
      --seed "${seed:-1}" --threads 1 $run +period_ns=$period_ns > "$log" 2>&1 || true
    report "$name" "$log"
  done
  exit $failed
fi

echo "unknown simulator $simulator" >&2
exit 2
