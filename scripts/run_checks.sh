#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_checks.sh
# Runs named check commands and tallies the results
# ---------------------------------------------------------------------------
# Each argument is NAME=COMMAND. Every command runs, even after a failure,
# and its log goes to build/ci/NAME.log.
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

for spec in "$@"; do
  name=${spec%%=*}
  command=${spec#*=}
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    verdict=FAIL
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
