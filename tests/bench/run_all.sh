#!/bin/sh
# Builds the top-level testbench once and runs every run of it, one result line a run.
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/bench}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
JOBS=${JOBS:-2}
RUNS="test=workload
test=short
test=idle
test=track
test=dwells
test=resets_chip,seed=1
test=resets_fe,seed=2
test=spi
test=jtag"

mkdir -p $BUILD/logs
start=$(date +%s.%N)

# The kit's pad models drive their inout pad, which the chip top ties to input ports.
verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  --top-module bowsprit_tb -Mdir $BUILD/obj -o bowsprit_tb \
  $KIT/sg13g2_io/verilog/sg13g2_io.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -f rtl/files.f tb/trx_source.sv tb/spi_host.sv tb/jtag_host.sv tb/bowsprit_tb.sv \
  > $BUILD/logs/build.log 2>&1
if [ $? -ne 0 ]; then
  echo "build FAIL (see $BUILD/logs/build.log)"
  exit 1
fi
built=$(date +%s.%N)

failed=0
total=0
for run in $RUNS; do
  args=$(echo "$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' ')
  log=$BUILD/logs/$(echo "$run" | tr '=,' '__').log
  t0=$(date +%s.%N)
  $BUILD/obj/bowsprit_tb $args +period_ns=8.695 > "$log" 2>&1
  t1=$(date +%s.%N)
  seconds=$(echo "$t1 - $t0" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own report follows the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-24s %s %6.1f s  %s\n' "$run" "$result" "$seconds" "$figures"
done

printf 'build %.0f s, runs %.1f s together, %d failed\n' "$(echo "$built - $start" | bc)" "$total" "$failed"
[ $failed -eq 0 ]
