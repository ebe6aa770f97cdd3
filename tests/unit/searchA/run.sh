#!/usr/bin/env bash
# Runs the search front-half benches in the simulator and in Verilator; exits non-zero on any failure.
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/searchA}"
simulator="$root/tools/sim.sh"
mkdir -p "$build"

if [ ! -x "$simulator" ]; then
  echo "FAIL no simulator hook in tools/"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

# phases, L, dwells, P, O, sequence tests, comparison with the reference model
configs=(
  "32 104 2 2016 1900 1 1"
  "32 1024 2 2016 1900 0 1"
  "29 104 2 2016 1900 1 1"
  "29 1024 1 2016 1900 0 0"
  "26 136 1 2016 1900 0 0"
  "24 104 1 2016 1900 0 0"
  "32 104 2 256 255 0 1"
  "29 1016 2 8192 8100 0 1"
)

passed=0
failed=0

check() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q "^PASS search_datapath_tb" "$log" && ! grep -qi "error" "$log"; then
    echo "PASS $name"
    grep "^FIGURE" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "FAIL $name (log $log)"
    grep -v "^-" "$log" | tail -15
    failed=$((failed + 1))
  fi
}

check_model() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q "^PASS compare_model" "$log"; then
    echo "PASS $name: $(grep '^PASS' "$log" | cut -d: -f2)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log $log)"
    tail -12 "$log"
    failed=$((failed + 1))
  fi
}

for config in "${configs[@]}"; do
  read -r phases length dwells period offset sequence compare <<< "$config"
  tag="n${phases}_l${length}_d${dwells}_p${period}"
  params=(-GNUM_PHASES="$phases" -GLENGTH="$length" -GDWELLS="$dwells" -GPERIOD="$period" -GOFFSET="$offset"
          -GSEQUENCE_TESTS="$sequence")

  log="$build/sim_$tag.log"
  (cd "$here" && "$simulator" -F files.f --top search_datapath_tb --timescale 1ns/1ps "${params[@]}") > "$log" 2>&1
  check "simulator $tag" $? "$log"

  log="$build/verilator_$tag.log"
  obj="$build/verilator_$tag"
  # SELRANGE: the drain chain's select past the last phase sits in a branch
  # that a constant test leaves out, below 32 phases
  if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-SELRANGE \
       --top-module search_datapath_tb -F "$here/files.f" -Mdir "$obj" -o tb "${params[@]}" \
       > "$log" 2>&1; then
    "$obj/tb" +verilator+error+limit+20 +partials_dump="$build/partials_$tag.txt" > "$log.run" 2>&1
    check "verilator $tag" $? "$log.run"
    if [ "$compare" -eq 1 ]; then
      OMP_NUM_THREADS=2 python3 "$here/compare_model.py" "$build/partials_$tag.txt" > "$log.model" 2>&1
      check_model "model $tag" $? "$log.model"
    fi
  else
    check "verilator $tag (build)" 1 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
