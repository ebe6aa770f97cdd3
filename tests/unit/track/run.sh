#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
tests=$root/tests/unit/track
out=${TRACK_OUT:-$root/build/unit/track}
rtl="$root/rtl/track_seed.sv $root/rtl/track_channel.sv $root/rtl/track_loop.sv"
cases="short track workload"
failures=0
missed=""

# VECTORS
mkdir -p "$out/cases" "$out/corrupt"
python3 "$tests/track_reference.py" "$out/cases" > "$out/reference.log" || exit 1
python3 "$tests/track_reference.py" "$out/corrupt" --corrupt > /dev/null || exit 1
for case in $cases; do
  python3 "$tests/case_vectors.py" "$root/tests/cases/$case" "$out/case_$case" >> "$out/reference.log" || exit 1
done

# name, log, exit status, top, expected outcome (pass or fail)
check() {
  local name=$1 log=$2 status=$3 top=$4 outcome=$5
  local passed=0
  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -qi "error" "$log"; then
    passed=1
  fi
  if [ "$outcome" = pass ] && [ $passed -eq 1 ]; then
    echo "PASS $name"
  elif [ "$outcome" = fail ] && [ $passed -eq 0 ] && grep -q "FAIL $top" "$log"; then
    echo "PASS $name (bench caught the corrupted expectation)"
  else
    echo "FAIL $name, see $log"
    failures=$((failures + 1))
    missed="$missed $name"
  fi
}

# name, folder, top, expected outcome, plusargs
run_sim() {
  local name=$1 folder=$2 top=$3 outcome=$4
  shift 4
  local log=$out/$name.log
  (cd "$folder" && "$root/tools/sim.sh" --timescale 1ns/1ps --top "$top" $rtl "$tests/$top.sv" \
    --seed 1 "$@") > "$log" 2>&1
  check "$name" "$log" $? "$top" "$outcome"
}

build_verilator() {
  local top=$1
  rm -rf "$out/verilator_$top"
  verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/verilator_$top" -o "$top" $rtl "$tests/$top.sv" \
    > "$out/verilator_$top.build.log" 2>&1
}

# name, folder, top, plusargs
run_verilator() {
  local name=$1 folder=$2 top=$3
  shift 3
  local log=$out/$name.log
  if [ ! -x "$out/verilator_$top/$top" ]; then
    echo "FAIL $name: no Verilator build, see $out/verilator_$top.build.log"
    failures=$((failures + 1))
    missed="$missed $name"
    return
  fi
  (cd "$folder" && "$out/verilator_$top/$top" "$@") > "$log" 2>&1
  check "$name" "$log" $? "$top" pass
}

# MODEL CROSS-CHECK
if python3 "$tests/compare_model.py" > "$out/compare_model.log" 2>&1; then
  echo "PASS compare_model"
else
  echo "FAIL compare_model, see $out/compare_model.log"
  failures=$((failures + 1))
  missed="$missed compare_model"
fi

# SIMULATOR
run_sim sim_seed "$out/cases" tb_track_seed pass
run_sim sim_channel "$out/cases" tb_track_channel pass
run_sim sim_track "$out/cases" tb_track pass
run_sim sim_track_corrupt "$out/corrupt" tb_track fail
for case in $cases; do
  run_sim "sim_case_$case" "$out/case_$case" tb_track pass +open
done

# VERILATOR
for top in tb_track_seed tb_track_channel tb_track; do
  build_verilator $top
done
run_verilator verilator_seed "$out/cases" tb_track_seed
run_verilator verilator_channel "$out/cases" tb_track_channel
run_verilator verilator_track "$out/cases" tb_track
for case in $cases; do
  run_verilator "verilator_case_$case" "$out/case_$case" tb_track +open
done

if [ $failures -ne 0 ]; then
  echo "$failures tracking test(s) failed:$missed"
  exit 1
fi
echo "all tracking tests passed"
