#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_job.py
# eqcheck job file for one level
# ---------------------------------------------------------------------------

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--findings")
    parser.add_argument("--hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    golden, candidate = args.golden, args.candidate
    if args.boxes:
        golden, candidate = quoted([golden, args.boxes]), quoted([candidate, args.boxes])
    else:
        golden, candidate = f"'{golden}'", f"'{candidate}'"
    # An x, an undriven net or a case pragma of the RTL leaves its value free,
    # and the netlist may take any of them
    open_values = {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "free"
    if args.findings:
        with open(args.findings) as findings:
            if open_values & {line.split()[0] for line in findings if line.strip()}:
                golden_x = "dont_care"
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)

    lines = [
        "input_paths:",
        f"  - {golden}",
        f"  - {candidate}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Crossings between the two clocks are judged by the sign-off crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
