#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh
# Lint and unit testbench of the fill partition
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${FILL_UNIT_DIR:-$root/build/fill_unit}
mkdir -p "$out"
cd "$root"

rtl=(
  rtl/tlb_pkg.sv
  rtl/tlb_clock_gate.sv
  rtl/tlb_ram_256x32.sv
  rtl/tlb_fill_alloc.sv
  rtl/tlb_fill_pte.sv
  rtl/tlb_fill_miss.sv
  rtl/tlb_fill_walks.sv
  rtl/tlb_fill_queue.sv
  rtl/tlb_fill.sv
  sim/macros/fakeram7_256x32.sv
  sim/cells/ICGx1_ASAP7_75t_R.sv
)

# Lint
verilator --lint-only -Wall --top-module tlb_fill tests/unit/fill/lint.vlt "${rtl[@]}"

# Testbench
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module tlb_fill_tb -Mdir "$out/obj" "${rtl[@]}" tests/unit/fill/tlb_fill_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}
"$out/obj/Vtlb_fill_tb" | tee "$out/sim.log"
grep -q '^FILL UNIT PASS' "$out/sim.log"
