#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh
# Lint and unit testbench of the bank
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BANK_UNIT_DIR:-$root/build/bank_unit}
mkdir -p "$out"
cd "$root"

rtl=(
  rtl/tlb_pkg.sv
  rtl/tlb_clock_gate.sv
  rtl/tlb_rf_128x64.sv
  rtl/tlb_ram_128x64.sv
  rtl/tlb_bank_sets.sv
  rtl/tlb_bank_large_pages.sv
  rtl/tlb_bank.sv
  sim/macros/fakeregfile_128x64.sv
  sim/macros/fakeram7_128x64.sv
  sim/cells/ICGx1_ASAP7_75t_R.sv
)

# Lint
verilator --lint-only -Wall --top-module tlb_bank tests/unit/bank/lint.vlt "${rtl[@]}"

# Testbench
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tlb_bank_tb -Mdir "$out/obj" "${rtl[@]}" tests/unit/bank/tlb_bank_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}
"$out/obj/Vtlb_bank_tb" | tee "$out/sim.log"
grep -qx '1 passed, 0 failed' "$out/sim.log"
