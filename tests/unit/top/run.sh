#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh
# Builds and runs the top's unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top_unit}
here=tests/unit/top

cd "$root"
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_unit_tb -Mdir "$out/obj" -o top_unit_tb \
  rtl/tlb_pkg.sv rtl/tlb_clock_gate.sv rtl/tlb_sync.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
  $here/bank_model.sv $here/fill_model.sv \
  rtl/tlb_reset_sync.sv rtl/tlb_skid_buffer.sv rtl/tlb_port_register.sv rtl/tlb_port_queue.sv rtl/tlb_issue.sv rtl/tlb_credit.sv \
  rtl/tlb_reply_slot.sv rtl/tlb_response.sv rtl/tlb_walker_link.sv rtl/tlb_ahb_regs.sv \
  rtl/tlb_cmd_fabric.sv rtl/tlb_cmd_core.sv rtl/tlb_inval_seq.sv rtl/wooler_tlb.sv \
  $here/top_unit_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/top_unit_tb" | tee "$out/run.log"
grep -qx "UNIT PASS" "$out/run.log"
