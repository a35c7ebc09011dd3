# ---------------------------------------------------------------------------
# netlist.py
# Reader for flat gate-level Verilog netlists
# ---------------------------------------------------------------------------

import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*$")
INSTANCE_RE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def net_name(text):
    # Escaped names keep their backslash, and a bit select stays attached
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return name + rest.strip()
    return text.replace(" ", "")


def split_concat(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    parts = []
    depth = 0
    current = ""
    for char in text[1:-1]:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules.setdefault(name, Module(name))
            continue
        if module is None:
            continue
        port = PORT_RE.match(statement)
        if port:
            direction, high, low, name = port.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            module.ports[name] = (direction, int(high) if high else None, int(low) if low else None, width)
            continue
        first = statement.split()[0]
        if first in KEYWORDS and first != "assign":
            continue
        assign = ASSIGN_RE.match(statement)
        if assign:
            module.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = INSTANCE_RE.match(statement)
        if not instance:
            raise NetlistError(f"cannot read statement: {statement[:80]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, value in PIN_RE.findall(body):
            pins[pin] = [net_name(bit) for bit in split_concat(value)] if value.strip() else []
        module.instances[name] = (master, pins)
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules
