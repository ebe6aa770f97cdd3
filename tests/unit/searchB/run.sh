#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
tests=$root/tests/unit/searchB
out=${SEARCHB_OUT:-$root/build/unit/searchB}
simulator="$root/tools/sim.sh"
failures=0

mkdir -p "$out"

if [ ! -x "$simulator" ]; then
  echo "FAIL no simulator hook in tools/"
  exit 1
fi

vectors=$out/vectors
if ! python3 "$tests/fft_vectors.py" "$vectors" > "$out/fft_vectors.log" 2>&1; then
  echo "FAIL fft_vectors: the reference model wrote no vectors, see $out/fft_vectors.log"
  exit 1
fi

declare -A units=(
  [fft16_tb]="fft16"
  [power_accum_tb]="power_accum"
  [peak_sort_tb]="peak_sort"
  [search_back_tb]="fft16 power_accum peak_sort"
)

sources() {
  local folder=$1 top=$2 unit
  for unit in ${units[$top]}; do
    if [ -f "$folder/$unit.sv" ]; then
      echo "$folder/$unit.sv"
    else
      echo "$root/rtl/$unit.sv"
    fi
  done
  echo "$tests/$top.sv"
}

# name, log, exit status, top, expected outcome
check() {
  local name=$1 log=$2 status=$3 top=$4 outcome=$5
  local result=fail
  if [ "$status" -eq 0 ] && grep -q "^$top PASSED" "$log"; then
    result=pass
  fi
  if [ "$result" = "$outcome" ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (expected the bench to $outcome), see $log"
    grep -E "ERROR|FATAL|Error" "$log" | head -5
    failures=$((failures + 1))
  fi
}

run_simulator() {
  local name=$1 folder=$2 top=$3 outcome=$4
  local log=$out/$name.log
  $simulator -I "$tests" --top "$top" --seed 1 $(sources "$folder" "$top") +vectors="$vectors" > "$log" 2>&1
  check "$name" "$log" $? "$top" "$outcome"
}

run_verilator() {
  local top=$1
  local name=verilator_$top
  local build=$out/verilator_$top
  rm -rf "$build"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -I"$tests" \
    --top-module "$top" -Mdir "$build" -o "$top" $(sources "$root/rtl" "$top") > "$out/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $name: Verilator build, see $out/$name.build.log"
    failures=$((failures + 1))
    return
  fi
  "$build/$top" +vectors="$vectors" > "$out/$name.log" 2>&1
  check "$name" "$out/$name.log" $? "$top" pass
}

# BENCHES
for top in fft16_tb power_accum_tb peak_sort_tb search_back_tb; do
  run_simulator "$top" "$root/rtl" "$top" pass
  run_verilator "$top"
done

# FAULTY COPIES
# Each bench must fail on a copy of its unit with one known fault.
# name, bench, unit, sed expression
fault() {
  local name=$1 top=$2 unit=$3 pattern=$4
  local folder=$out/$name
  mkdir -p "$folder"
  sed -e "$pattern" "$root/rtl/$unit.sv" > "$folder/$unit.sv"
  if cmp -s "$root/rtl/$unit.sv" "$folder/$unit.sv"; then
    echo "FAIL $name: the fault pattern no longer matches $unit"
    failures=$((failures + 1))
    return
  fi
  run_simulator "$name" "$folder" "$top" fail
}

fault faulty_twiddle fft16_tb fft16 "s/correction = 34'sd2;/correction = 34'sd1;/"
fault faulty_add_clip power_accum_tb power_accum "s/new_value\[l\] = 16'hFFFF;/new_value[l] = total[15:0];/"
fault faulty_tie peak_sort_tb peak_sort 's/sort_value > work_value\[e\]/sort_value >= work_value[e]/'
fault faulty_skip search_back_tb power_accum 's/assign job_write = word_complete \&\& !value_hyp\[8\];/assign job_write = word_complete;/'

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all searchB unit tests passed"
