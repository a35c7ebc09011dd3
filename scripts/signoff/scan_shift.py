#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain of a level
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
EXTRA_CYCLES = 256


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def loads_of(module):
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    for target, source in module.assigns:
        loads.setdefault(source, []).append(("=", target))
    return loads


def port_bits(module, port):
    _, high, low, _ = module.ports[port]
    if high is None:
        return {port: 0}
    return {f"{port}[{index}]": index for index in range(min(high, low), max(high, low) + 1)}


def trace_chains(module, in_port, out_port):
    # Each chain runs from a scan_in bit through SI and QN of its flops to
    # the scan_out bit, over buffers, inverters and assigns in between
    if in_port not in module.ports or out_port not in module.ports:
        raise Unreadable(f"no {in_port} or {out_port} port")
    loads = loads_of(module)
    outputs = port_bits(module, out_port)
    chains = []
    for net, bit in sorted(port_bits(module, in_port).items(), key=lambda item: item[1]):
        flops = []
        inversions = 0
        end = None
        visited = set()
        while True:
            frontier = [(net, 0)]
            found = []
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    found.append(("port", outputs[current], parity))
                for inst, pin in loads.get(current, []):
                    if inst == "=":
                        frontier.append((pin, parity))
                        continue
                    master, pins = module.instances[inst]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append(("flop", inst, parity))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        for output in pins.get("Y", []):
                            frontier.append((output, parity ^ bool(INVERTER.match(master))))
            flop_hits = [hit for hit in found if hit[0] == "flop"]
            port_hits = [hit for hit in found if hit[0] == "port"]
            if len(flop_hits) > 1:
                raise Unreadable(f"chain {bit} forks after {len(flops)} flops: "
                                 + ", ".join(hit[1] for hit in flop_hits[:3]))
            if flop_hits:
                _, inst, parity = flop_hits[0]
                if inst in visited:
                    raise Unreadable(f"chain {bit} loops at {inst}")
                visited.add(inst)
                flops.append(inst)
                inversions += parity + 1
                qn = module.instances[inst][1].get("QN", [])
                if not qn:
                    raise Unreadable(f"chain {bit}: {inst} has no QN net")
                net = qn[0]
                continue
            if port_hits:
                end = port_hits[0][1]
                inversions += port_hits[0][2]
            break
        chains.append({"in": bit, "out": end, "length": len(flops), "inverts": inversions % 2})
    return chains


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def cell_models(liberty, cache):
    digest = hashlib.sha256("\n".join(sorted(liberty)).encode()).hexdigest()[:12]
    models = cache / f"cells_{digest}.v"
    if models.exists():
        return models
    cache.mkdir(parents=True, exist_ok=True)
    for path in liberty:
        if not Path(path).exists():
            raise Unreadable(f"no Liberty file {path}")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}.tmp"],
                            capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise Unreadable("cell models from Liberty failed: " + result.stderr[-400:])
    Path(f"{models}.tmp").rename(models)
    return models


def clock_gate_models(masters):
    # Liberty's clock-gating cells carry no function, so the gates are
    # written here: a latch open while CLK is low, then an AND
    text = []
    for master in sorted(masters):
        text.append(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    return "\n".join(text)


def stub_models(masters, lefs):
    # Blocks without a model are empty shells with the pins of their LEF
    pins = {}
    current = None
    pin = None
    for path in lefs:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1] if words[1] in masters else None
                if current:
                    pins[current] = {}
            elif current and words[0] == "PIN":
                pin = words[1]
                pins[current][pin] = "input"
            elif current and pin and words[0] == "DIRECTION":
                pins[current][pin] = {"OUTPUT": "output", "INOUT": "inout"}.get(words[1], "input")
            elif current and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[current][pin]
                pin = None
            elif current and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    text = []
    for master in sorted(masters):
        if master not in pins:
            raise Unreadable(f"no model and no LEF for {master}")
        buses = {}
        for name, direction in pins[master].items():
            match = re.match(r"(\w+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            entry = buses.setdefault(base, [direction, []])
            if bit is not None:
                entry[1].append(bit)
        declarations = []
        for base, (direction, bits) in sorted(buses.items()):
            vector = f"[{max(bits)}:{min(bits)}] " if bits else ""
            declarations.append(f"  {direction} {vector}{base};")
            if direction == "output":
                declarations.append(f"  assign {base} = '0;")
        text.append(f"module {master} ({', '.join(sorted(buses))});\n" + "\n".join(declarations) + "\nendmodule\n")
    return "\n".join(text)


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def testbench(top, module, clocks, cycles, width):
    ports = []
    for clock in clocks:
        ports.append(f"    .{clock}(clk)")
    for name, (direction, *_) in sorted(module.ports.items()):
        if name in clocks or direction != "input" or name in ("scan_en", "scan_in"):
            continue
        # Resets held inactive so that nothing but the shift moves
        value = "1'b1" if name in ("rst_n", "hresetn") else "'0"
        ports.append(f"    .{name}({value})")
    ports += ["    .scan_en(1'b1)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    connections = ",\n".join(ports)
    return f"""`timescale 1ns/1ps
module scan_tb;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {top} dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("observed.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def judge(chains, patterns, observed):
    results = []
    total = len(observed)
    for chain in chains:
        bit = chain["in"]
        sent = [int(row[-1 - bit]) for row in patterns]
        seen = [row[-1 - bit] for row in observed]
        length = chain["length"]
        inverts = chain["inverts"]
        expected_ok = length < total and all(
            seen[t + length] == str(sent[t] ^ inverts) for t in range(total - length))
        measured = None
        if not expected_ok:
            for delay in range(total - 64):
                for flip in (0, 1):
                    if all(seen[t + delay] == str(sent[t] ^ flip) for t in range(total - delay)):
                        measured = (delay, flip)
                        break
                if measured:
                    break
        else:
            measured = (length, inverts)
        results.append((chain, expected_ok, measured))
    return results


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chains to shift, as FIRST:LAST port bits")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cell functions")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of blocks without a model, for empty shells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise Unreadable(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        first, last = (int(v) for v in args.chains.split(":"))
        for clock in args.clocks:
            if clock not in module.ports:
                raise Unreadable(f"no clock port {clock}")
        all_chains = trace_chains(module, "scan_in", "scan_out")
        chains = [c for c in all_chains if first <= c["in"] <= last]
        if not chains:
            raise Unreadable("no chain in range")
        flops = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
        on_chains = sum(c["length"] for c in all_chains)

        # Models: Liberty functions, clock gates, macro models, shells
        cells = cell_models(args.liberty, out.parent.parent / "cells")
        masters = {master for master, _ in module.instances.values()}
        known = defined_modules([cells] + args.models)
        gates = {m for m in masters if CLOCK_GATE.match(m)}
        (out / "clock_gates.v").write_text(clock_gate_models(gates))
        shells = masters - known - gates
        (out / "shells.v").write_text(stub_models(shells, args.lef) if shells else "")
    except (OSError, netlist.NetlistError, Unreadable, ValueError) as error:
        print(f"scan_shift: cannot read the inputs: {error}")
        return 2

    # Pattern: random bits, one column for each chain port
    width = module.ports["scan_in"][3]
    cycles = max(c["length"] for c in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = []
    for _ in range(cycles):
        row = ["0"] * width
        for chain in chains:
            row[width - 1 - chain["in"]] = str(generator.randint(0, 1))
        patterns.append("".join(row))
    (out / "pattern.txt").write_text("\n".join(patterns) + "\n")
    (out / "scan_tb.sv").write_text(testbench(args.top, module, args.clocks, cycles, width))

    # Build and run
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_tb", "-j", str(args.threads), "--Mdir", str(build),
               "-o", "scan_sim", str(out / "scan_tb.sv"), str(cells), str(out / "clock_gates.v"),
               str(out / "shells.v"), *args.models, args.netlist]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan_shift: the simulator build failed, see {out / 'build.log'}")
            return 2
    observed_file = out / "observed.txt"
    observed_file.unlink(missing_ok=True)
    with open(out / "run.log", "w") as log:
        run = subprocess.run([str(build / "scan_sim"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                             cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not observed_file.exists():
        print(f"scan_shift: the simulation failed, see {out / 'run.log'}")
        return 2
    observed = [line.strip() for line in observed_file.read_text().splitlines() if line.strip()]
    if len(observed) != cycles:
        print(f"scan_shift: {len(observed)} of {cycles} cycles observed")
        return 2

    # Figures
    failed = 0
    print(f"scan_shift: {args.top}, {len(chains)} chains shifted over {cycles} cycles, "
          f"{on_chains} of {flops} scan flops on chains")
    print(f"  {'chain':>5}  {'out':>4}  {'length':>6}  {'inverts':>7}  {'seen':>14}  verdict")
    for chain, good, measured in judge(chains, patterns, observed):
        seen = f"{measured[0]}, {'inv' if measured[1] else 'true'}" if measured else "no match"
        ends = chain["out"] == chain["in"]
        verdict = "ok" if good and ends else "MISS"
        failed += verdict != "ok"
        print(f"  {chain['in']:>5}  {chain['out'] if chain['out'] is not None else '-':>4}  {chain['length']:>6}  "
              f"{'yes' if chain['inverts'] else 'no':>7}  {seen:>14}  {verdict}")
    if failed:
        print(f"scan_shift: {args.top} FAIL, {failed} of {len(chains)} chains")
        return 1
    print(f"scan_shift: {args.top} pass, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
