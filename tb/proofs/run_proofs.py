#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_proofs.py
# Equivalence proofs of the mutants that the bench leaves
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

COMMON = ["rtl/tlb_pkg.sv", "rtl/tlb_clock_gate.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
          "rtl/tlb_ram_256x32.sv", "sim/macros/fakeram7_256x32.sv", "rtl/tlb_fill_alloc.sv"]

# ---------------------------------------------------------------------------
# Mutants, as sign-off's mutants check numbers them
# ---------------------------------------------------------------------------

ALLOC_ZERO_DATA = [("rtl/tlb_fill_alloc.sv", "tlb_fill_alloc", [
    ("      ram_data <= '0;\n", "      ram_data <= 25'h0004000;\n"),
])]

SKID_ACCEPT = [
    ("rtl/tlb_skid_buffer.sv", "tlb_skid_buffer", [
        ("assign spare_load       = accept & head_valid;", "assign spare_load       = head_valid;"),
    ]),
    ("rtl/tlb_walker_link.sv", "tlb_walker_link", [
        ("  tlb_skid_buffer #(", "  tlb_skid_buffer_mutant #("),
    ]),
]

ALLOC_DONE_RESET = [("rtl/tlb_fill_alloc.sv", "tlb_fill_alloc", [
    ("      alloc_done      <= 1'b0;\n", ""),
    ("      alloc_done      <= taking & ~zeroing;\n", ""),
    ("  // =========================================================================\n  // Copy addresses",
     "  always_ff @(posedge clk) alloc_done <= taking & ~zeroing;\n\n"
     "  // =========================================================================\n  // Copy addresses"),
])]

# Mutant 105: the state match of the idle state's allocator branch stuck at 1
# in the logic of alloc_req. The allocator state's own branch keeps its
# priority, so in every other state a start with the allocator opcode sets
# alloc_req.
ALLOC_REQ_ANY_STATE = [("rtl/tlb_inval_seq.sv", "tlb_inval_seq", [
    ("      inv_accept <= 1'b0;\n      case (state)\n",
     "      inv_accept <= 1'b0;\n"
     "      if (start && opcode == OP_ALLOC && state != SEQ_ALLOC) begin\n"
     "        alloc_req <= 1'b1;\n"
     "      end\n"
     "      case (state)\n"),
])]

MUTANT_6 = {"harness": "mutant_6_pair.sv",
            "files": [path for path in COMMON if not path.startswith("sim/macros/")],
            "edits": ALLOC_ZERO_DATA,
            "cut": "sim/macros/fakeram7_256x32.sv",
            "checker": "mutant_6_proof.sv"}
MUTANT_97 = {"harness": "mutant_97_proof.sv",
             "files": COMMON + ["rtl/tlb_sync.sv", "rtl/tlb_reset_sync.sv", "rtl/tlb_skid_buffer.sv",
                                "rtl/tlb_walker_link.sv", "rtl/tlb_fill_pte.sv"],
             "edits": SKID_ACCEPT}
MUTANT_100 = {"harness": "mutant_100_proof.sv", "files": COMMON + ["rtl/tlb_inval_seq.sv"],
              "edits": ALLOC_DONE_RESET}

MUTANT_105 = {"harness": "mutant_105_proof.sv",
              "files": COMMON + ["rtl/tlb_sync.sv", "rtl/tlb_cmd_core.sv", "rtl/tlb_inval_seq.sv"],
              "edits": ALLOC_REQ_ANY_STATE}

# Mutant 22 of the bank's draw: tag half 1 is written on every refill. The
# harness holds the bank's enable and mask equations of that half, so the
# RTL is read unchanged. The macro words stay arrays for the solver, and the
# watched word makes the property inductive.
MUTANT_22 = {"harness": "mutant_22_proof.sv",
             "files": ["rtl/tlb_pkg.sv", "rtl/tlb_clock_gate.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
                       "rtl/tlb_rf_128x64.sv", "sim/macros/fakeregfile_128x64.sv"],
             "edits": [],
             "restated": [("rtl/tlb_bank.sv", [
                 "      .read_en    (tag_lookup & (way_valid[2*half] | way_valid[2*half+1])),\n",
                 "      .write_en   (x_refill & (fill_way[2*half] | fill_way[2*half+1])),\n",
                 "      .write_data ({fill_tag, fill_tag}),\n",
                 "      .write_mask ({{TAG_W{fill_way[2*half+1]}}, {TAG_W{fill_way[2*half]}}})\n",
                 "  assign tag_lookup = x_lookup | x_inv_context;\n"])],
             "arrays": True,
             "depth": 3}

# Mutant 24 of the fill's draw: record 19 takes bank 2's key when that
# miss joins walk 19. The record is loaded with the key only when walk 19
# is allocated in the same cycle, so the mutant changes nothing unless a
# miss joins a walk that another miss allocates in that cycle. The first
# proof gives four properties of the walk table's free and open walks for
# any input; the second shows, under those four, that the intake never
# joins a walk that it allocates in the same cycle. The lines that tie the
# mutant to that cycle are restated below.
MUTANT_24_WALKS = {"harness": "mutant_24_walks_proof.sv",
                   "files": ["rtl/tlb_pkg.sv", "rtl/tlb_clock_gate.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
                             "rtl/tlb_fill_walks.sv"],
                   "edits": [],
                   "zero_init": True}
MUTANT_24_MISS = {"harness": "mutant_24_miss_proof.sv",
                  "files": ["rtl/tlb_pkg.sv", "rtl/tlb_clock_gate.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
                            "rtl/tlb_fill_miss.sv"],
                  "edits": [],
                  "restated": [("rtl/tlb_fill_walks.sv", [
                      "      alloc_walk = alloc_walk | ({MQ_ENTRIES{miss_valid[b] & miss_new[b]}} & miss_walk[b]);\n",
                      "  assign walk_free = ~walk_valid;\n",
                      "        alloc_key = alloc_key | ({44{miss_valid[b] & miss_new[b] & miss_walk[b][w]}} & miss_key[b]);\n",
                      "      .enable   (alloc_walk[w] | close_walk[w]),\n",
                      "        record_q[43:0] <= alloc_key;\n"])],
                  "zero_init": True}

# Each proof has a check variant, which must fail
JOBS = [
    ("mutant_6", MUTANT_6, [], "abc pdr", "PASS"),
    ("mutant_6_check", MUTANT_6, ["SEE_BASE"], "abc pdr", "FAIL"),
    ("mutant_97", MUTANT_97, [], "abc pdr", "PASS"),
    ("mutant_97_check", MUTANT_97, ["ANY_TAKE"], "abc bmc3", "FAIL"),
    ("mutant_100", MUTANT_100, [], "abc pdr", "PASS"),
    ("mutant_100_check", MUTANT_100, ["SEE_DONE"], "abc bmc3", "FAIL"),
    ("mutant_105", MUTANT_105, [], "abc pdr", "PASS"),
    ("mutant_105_check", MUTANT_105, ["FREE_START"], "abc bmc3", "FAIL"),
    # Partition draws: the bank's mutant 22 and the fill's mutant 24
    ("mutant_22", MUTANT_22, [], "smtbmc yices", "PASS"),
    ("mutant_22_check", MUTANT_22, ["SEE_BASE"], "smtbmc yices", "FAIL"),
    ("mutant_24_walks", MUTANT_24_WALKS, [], "abc pdr", "PASS"),
    ("mutant_24_walks_check", MUTANT_24_WALKS, ["SEE_CLOSED"], "abc bmc3", "FAIL"),
    ("mutant_24_miss", MUTANT_24_MISS, [], "abc pdr", "PASS"),
    ("mutant_24_miss_check", MUTANT_24_MISS, ["FREE_TABLE"], "abc bmc3", "FAIL"),
]

# ---------------------------------------------------------------------------
# Mutant sources and job files
# ---------------------------------------------------------------------------


def write_mutant(folder, path, module, edits):
    text = (ROOT / path).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{path}: expected one match of {old!r}")
        text = text.replace(old, new)
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: module {module} not found")
    target = folder / (pathlib.Path(path).stem + "_mutant.sv")
    target.write_text(text)
    return target


def write_job(folder, name, spec, defines, engine, expect):
    folder.mkdir(parents=True, exist_ok=True)

    # A harness that restates RTL equations stops once they change
    for path, lines in spec.get("restated", []):
        text = (ROOT / path).read_text()
        for line in lines:
            if text.count(line) != 1:
                raise SystemExit(f"{path}: the harness of {name} restates {line.strip()!r}, "
                                 "which is no longer there once")
    mutants = [write_mutant(folder, path, module, edits) for path, module, edits in spec["edits"]]
    files = [str(ROOT / path) for path in spec["files"]] + [str(path) for path in mutants]
    files.append(str(HERE / spec["harness"]))
    top = pathlib.Path(spec["harness"]).stem
    flags = " ".join(f"-D{define}" for define in defines)
    script = [f"read_slang --top {top} --single-unit {flags} {' '.join(files)}",
              f"prep -top {top}", "flatten"]
    if not spec.get("arrays"):
        script.append("memory_map")

    # A cut macro is read as a box, and its instances become ports of the
    # pair, which the checker then reads with the pair's names
    if "cut" in spec:
        checker = HERE / spec["checker"]
        script = [f"read_verilog -sv -lib {ROOT / spec['cut']}"] + script[:1] + [
            f"hierarchy -top {top}", "proc", "flatten", "expose -evert c:*u_macro",
            f"read_verilog -sv -formal {flags} {checker}",
            f"prep -top {checker.stem}", "flatten"]

        # Registers without a reset start at zero in both copies, as in
        # sign-off's own proofs
        script.append("setundef -zero -init")
    elif spec.get("arrays") or spec.get("zero_init"):
        # Registers start at zero; macro words kept as arrays are related
        # by the harness itself
        script.append("setundef -zero -init")

    # A proof by induction runs to the spec's depth; a check variant, which
    # must fail, is a bounded run
    if "pdr" in engine:
        mode = "prove"
    elif "depth" in spec and expect == "PASS":
        mode = f"prove\ndepth {spec['depth']}"
    else:
        mode = "bmc\ndepth 60"
    job = folder / f"{name}.sby"
    job.write_text(f"[options]\nmode {mode}\nmulticlock on\n\n[engines]\n{engine}\n\n"
                   f"[script]\n" + "\n".join(script) + "\n")
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proofs")
    parser.add_argument("--only", default="", help="run only jobs whose name contains this text")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()

    failed = 0
    jobs = [job for job in JOBS if args.only in job[0]]
    for name, spec, defines, engine, expect in jobs:
        folder = out / name
        job = write_job(folder, name, spec, defines, engine, expect)
        start = time.monotonic()
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - start
        (folder / f"{name}.log").write_text(result.stdout)
        status = re.findall(r"DONE \((\w+), rc=", result.stdout)
        status = status[-1] if status else "ERROR"
        good = status == expect
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {seconds:7.1f} s  {name}: {status}, expected {expect}")
    print(f"{len(jobs) - failed} of {len(jobs)} jobs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
