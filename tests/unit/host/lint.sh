#!/usr/bin/env bash
# Lints the whole chip in Verilator with the kit's models and exits non-zero on any error or warning.
set -u
cd "$(dirname "$0")/../../.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tests/models/sg13g2_pads.v
  tests/models/sg13g2_slgcp_1.v
  tests/models/sg13g2_ties.v
  tests/models/sg13g2_mux2_1.v
)
for file in "${models[@]}" rtl/files.f tests/unit/host/lint.vlt; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  exit 1
fi

# Unused bits are left to review, because every unit drops the low bits of some settings.
# Only the kit's cell models hold specify blocks.
options=(--lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --timing --timescale 1ns/1ps
         -DFUNCTIONAL tests/unit/host/lint.vlt)
log=$(mktemp)
failed=0

lint() {
  local name=$1
  shift
  if verilator "${options[@]}" "$@" -f rtl/files.f "${models[@]}" > "$log" 2>&1 \
      && ! grep -q '^%\(Warning\|Error\)' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep '^%\(Warning\|Error\)' "$log" | head -20
    failed=$((failed + 1))
  fi
}

lint bowsprit --top-module bowsprit
for phases in 24 26 29 32; do
  lint "bowsprit_core NUM_PHASES=$phases" --top-module bowsprit_core -GNUM_PHASES=$phases
done

rm -f "$log"
[ "$failed" -eq 0 ]
