#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_bench.py
# Runs every bench run of design.json and tallies them
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", default="", help="run only plusargs containing this text")
    parser.add_argument("--budget", type=float, default=0.0, help="seconds for all runs together")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        print("no simulator command given")
        return 2

    design = json.loads(pathlib.Path("design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [run for run in design["bench"]["plusargs"] if args.only in run]
    if not runs:
        print("no run matches")
        return 2

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    failed = 0
    total = 0.0
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        log = log_dir / (name.replace("=", "_").replace(",", "__") + ".log")
        start = time.monotonic()
        result = subprocess.run(command + shlex.split(run) + [f"+period_ns={period}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        total += seconds
        log.write_text(result.stdout)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        passed = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and not any(
            "BENCH FAIL" in line for line in lines)
        figures = [line for line in lines if line.startswith("FIGURE ")]
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict}  {seconds:6.1f} s  {name}")
        for line in figures:
            print(f"          {line}")
        if not passed:
            failed += 1
            for line in [line for line in lines if line.startswith("ERROR")][:8]:
                print(f"          {line}")
            print(f"          log: {log}")

    print(f"{len(runs) - failed} of {len(runs)} runs passed in {total:.1f} s")
    if args.budget and total > args.budget:
        print(f"runs took {total:.1f} s, over the {args.budget:.0f} s budget")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
