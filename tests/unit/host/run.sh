#!/usr/bin/env bash
# Runs the host unit benches in the simulator and exits non-zero on any failure.
set -u
cd "$(dirname "$0")/../../.."

sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=tests/models/sg13g2_slgcp_1.v
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models" tests/models/sg13g2_ties.v; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

passed=0
failed=0

run() {
  local name=$1
  shift
  local log
  log=$(mktemp)
  if tools/sim.sh "$@" > "$log" 2>&1 && grep -q "^1 passed, 0 failed: $name" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    grep -v "warning" "$log" | tail -20
    failed=$((failed + 1))
  fi
  rm -f "$log"
}

run tb_spi_regfile \
  rtl/bowsprit_pkg.sv rtl/sync_2ff.sv rtl/spi_slave.sv rtl/regfile.sv \
  tests/unit/host/tb_spi_regfile.sv --top tb_spi_regfile

mbist_files=(-DFUNCTIONAL
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models" tests/models/sg13g2_ties.v
  rtl/bowsprit_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/idcode_version.sv
  rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/jtag_tap.sv rtl/mbist.sv
  tests/unit/host/tb_jtag_mbist.sv --top tb_jtag_mbist)

run tb_jtag_mbist "${mbist_files[@]}"
run tb_jtag_mbist "${mbist_files[@]}" +fault

run tb_frontend \
  "$models" rtl/sync_2ff.sv rtl/clock_gate.sv rtl/frontend.sv rtl/sample_fifo.sv \
  tests/unit/host/tb_frontend.sv --top tb_frontend

run tb_sample_fifo \
  "$models" rtl/sync_2ff.sv rtl/clock_gate.sv rtl/sample_fifo.sv \
  tests/unit/host/tb_sample_fifo.sv --top tb_sample_fifo

run tb_agc \
  "$models" rtl/sync_2ff.sv rtl/clock_gate.sv rtl/frontend.sv \
  tests/unit/host/tb_agc.sv --top tb_agc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
