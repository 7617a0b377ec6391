"""Netlists prepared for Icarus with the kit's cell models.

The kit ships behavioural models of its RVT cells only, so every cell of
another threshold voltage is simulated as its RVT twin. The models have no
delays, so a flop clocked a few delta cycles late behind a clock gate or a
buffer would take the new value of the flop before it. Each flip-flop is
therefore wrapped with a 10 ps delay on its outputs. The models are read
from the kit, never copied.
"""

import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(SRAM|SL|L|R)\b")
FLOP = re.compile(r"^(S?DFF|SDF)")
OUTPUT_DELAY_NS = 0.01


def model_paths():
    paths = [os.path.join(MODEL_DIR, name) for name in MODEL_FILES]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"FAIL cell models are missing: {', '.join(missing)}")
    return paths


def model_ports():
    """{cell base name: (port order, {port: direction})} of every kit model."""
    ports = {}
    for path in model_paths():
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?;(.*?)^endmodule", text, re.M | re.S):
            name, order, body = match.groups()
            order = order or ""
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = ([port.strip() for port in order.split(",") if port.strip()], directions)
    return ports


def flop_wrapper(name, order, directions):
    lines = ["`timescale 1ns/10ps", f"module {name}_delayed ({', '.join(order)});"]
    for port in order:
        lines.append(f"  {directions[port]} {port};")
    for port in order:
        if directions[port] == "output":
            lines.append(f"  wire {port}_cell;")
    connections = ", ".join(
        f".{port}({port}_cell)" if directions[port] == "output" else f".{port}({port})" for port in order)
    lines.append(f"  {name}_ASAP7_75t_R model ({connections});")
    for port in order:
        if directions[port] == "output":
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_cell;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(netlists, out_dir):
    """Writes the mapped netlists and the flop wrappers; returns the files to compile."""
    os.makedirs(out_dir, exist_ok=True)
    ports = model_ports()
    used = set()
    files = []
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise SystemExit(f"FAIL netlist is missing: '{netlist}'")
        text = open(netlist).read()
        unknown = set()

        def mapped(match):
            base = match.group(1)
            if base not in ports:
                unknown.add(match.group(0))
                return match.group(0)
            if FLOP.match(base):
                used.add(base)
                return f"{base}_delayed"
            return f"{base}_ASAP7_75t_R"

        text = CELL.sub(mapped, text)
        if unknown:
            raise SystemExit(f"FAIL {netlist}: no kit model for {', '.join(sorted(unknown))}")
        # Numbered, since sign-off writes both levels' netlists as final.v:
        # by their base names alone the lane's overwrote the top's.
        target = os.path.join(out_dir, f"{len(files)}_{os.path.basename(netlist)}")
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    wrappers = os.path.join(out_dir, "flop_wrappers.v")
    with open(wrappers, "w") as handle:
        for base in sorted(used):
            handle.write(flop_wrapper(base, *ports[base]))
    return model_paths() + [wrappers] + files


def module_ports(netlist, module):
    """{port: (direction, width)} from a netlist's module header."""
    text = open(netlist).read()
    match = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL {netlist} has no module {module}")
    ports = {}
    for kind, low_high, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                            match.group(2), re.M):
        width = 1
        if low_high:
            high, low = (int(value) for value in low_high[1:-1].split(":"))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    if not ports:
        raise SystemExit(f"FAIL no ports found for {module} in {netlist}")
    return ports


if __name__ == "__main__":
    for path in prepare(sys.argv[2:], sys.argv[1]):
        print(path)
