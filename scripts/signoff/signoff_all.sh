#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh
# Every level to GDS, both steppings, and a recorded whole sign-off run of
# each configuration, with the runs side by side where they do not wait on
# each other
# ---------------------------------------------------------------------------
# Usage: signoff_all.sh SIGNOFF_DIR PARTITION_JOBS TOP_JOBS
#
# A top's sign-off reads its partitions' reports when it starts, so each top
# starts only once both of its partitions' runs have ended. The layout steps
# run in order beside the partitions' runs. Every run goes on after another
# fails; the summary lists each verdict and the script fails if any did.
set -uo pipefail

out=$1
partition_jobs=$2
top_jobs=$3
make_cmd=${MAKE:-make}
mkdir -p "$out"

declare -A pid
declare -A started

# One recorded whole run of a configuration, in the background
start_run() {
  local level=$1 jobs=$2
  echo "signoff: $level starts ($(date -u +%H:%M), $jobs jobs)"
  started[$level]=$(date +%s)
  signoff run "signoff/$level.toml" --record --out "$out/$level" -j "$jobs" \
    >"$out/$level.log" 2>&1 &
  pid[$level]=$!
}

# Waits for a run and prints its verdict: PASS, FAIL, or OPEN where every
# miss has a row in signoff/pending. A run that ends without one fails.
declare -A verdict
finish_run() {
  local level=$1
  [ -n "${verdict[$level]:-}" ] && return
  if [ -z "${pid[$level]:-}" ]; then
    verdict[$level]="not run"
    return
  fi
  wait "${pid[$level]}"
  local rc=$?
  local line
  line=$(grep -E '^SIGNOFF (PASS|FAIL|OPEN)' "$out/$level.log" | tail -n 1)
  verdict[$level]="${line:-no verdict, exit $rc}"
  echo "signoff: $level: ${verdict[$level]} ($(( ($(date +%s) - started[$level]) / 60 )) min)"
}

step() {
  echo "layout: $* ($(date -u +%H:%M))"
  "$make_cmd" --no-print-directory "$@"
}

layout_failed=()

# A0: partitions to GDS and views, then their runs beside the top's layout
step synth || layout_failed+=(synth)
step views-tlb_bank && start_run tlb_bank "$partition_jobs" || layout_failed+=(tlb_bank)
step views-tlb_fill && start_run tlb_fill "$partition_jobs" || layout_failed+=(tlb_fill)

# A1 partitions from the A0 databases, and their runs
step views-a1-tlb_bank && start_run tlb_bank_a1 "$partition_jobs" || layout_failed+=(tlb_bank_a1)
step views-a1-tlb_fill && start_run tlb_fill_a1 "$partition_jobs" || layout_failed+=(tlb_fill_a1)

# Tops: A0 to its merged GDS and hand-off views, A1 on the A1 views
top_made=0
step top-final && step handoff-a0 && top_made=1 || layout_failed+=(wooler_tlb)
top_a1_made=0
if [ $top_made -eq 1 ]; then
  step eco-a1-wooler_tlb && step handoff-a1 && top_a1_made=1 || layout_failed+=(wooler_tlb_a1)
fi

finish_run tlb_bank
finish_run tlb_fill
[ $top_made -eq 1 ] && start_run wooler_tlb "$top_jobs"
finish_run tlb_bank_a1
finish_run tlb_fill_a1
[ $top_a1_made -eq 1 ] && start_run wooler_tlb_a1 "$top_jobs"
finish_run wooler_tlb
finish_run wooler_tlb_a1

failed=0
for level in tlb_bank tlb_fill wooler_tlb tlb_bank_a1 tlb_fill_a1 wooler_tlb_a1; do
  echo "$level: ${verdict[$level]}"
  [[ "${verdict[$level]}" == "SIGNOFF PASS"* ]] || failed=$((failed + 1))
done
if [ ${#layout_failed[@]} -gt 0 ]; then
  echo "layout failed: ${layout_failed[*]}"
fi
echo "sign-off: $failed of 6 configurations not signed off"
[ $failed -eq 0 ] && [ ${#layout_failed[@]} -eq 0 ]
