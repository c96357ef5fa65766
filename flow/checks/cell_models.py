#!/usr/bin/env python3
# ==============================================================================
# cell_models.py     Zero-delay Verilog models from Liberty functions
# ==============================================================================
"""Write a Verilog model for every kit cell that a netlist instantiates.

usage: cell_models.py NETLIST OUTPUT LIBERTY...

Registers and latches update by nonblocking assignment, so a flop behind a
deeper clock buffer chain never sees the new state of an earlier stage in a
zero-delay simulation.
"""
import gzip
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def used_cells(path):
    cells = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and CELL_SUFFIX.search(match.group(1)):
                cells.add(match.group(1))
    return cells


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group_head = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            head = group_head.match(line)
            if head:
                kind, name = head.group(1), head.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None,
                            "statetable": False, "icg": None} if name in wanted else None
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"vars": [v.strip() for v in name.split(",")]}
                    elif kind == "statetable":
                        cell["statetable"] = True
                if "}" in line:
                    stack.pop()
                continue
            closes = line.count("}")
            if cell is not None:
                match = attribute.match(line)
                if match and len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                    cell["icg"] = match.group(2).strip()
                elif match and len(stack) == 3:
                    kind, name = stack[2]
                    if kind == "pin":
                        cell["pins"][name][match.group(1)] = match.group(2).strip()
                    elif kind in ("ff", "latch"):
                        cell[kind][match.group(1)] = match.group(2).strip()
            for _ in range(closes):
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None


# ------------------------------------------------------------------------------
# Verilog writing
# ------------------------------------------------------------------------------
def expression(text):
    if not re.fullmatch(r"[\w\s()!*+^&|'~]+", text):
        raise ValueError(f"unsupported function {text!r}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", text)
    return text


def edge(clock):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    match = re.fullmatch(r"[!~]\s*\(?\s*(\w+)\s*\)?", clock)
    if match:
        return f"negedge {match.group(1)}"
    raise ValueError(f"unsupported clock {clock!r}")


def model(cell):
    pins = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")

    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"]
        if "clear" in ff or "preset" in ff:
            raise ValueError("flops with clear or preset are not modelled")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge(ff['clocked_on'])}) {state} <= {expression(ff['next_state'])};"]
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(latch['enable'])}) {state} <= {expression(latch['data_in'])};"]
    elif cell["icg"] == "latch_posedge_precontrol":
        lines += ["  reg IQ;", "  always @* if (~CLK) IQ <= ENA | SE;"]
    elif cell["statetable"] or cell["icg"]:
        raise ValueError(f"clock gate type {cell['icg']} is not modelled")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if not function:
            raise ValueError(f"output {name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, output, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    wanted = used_cells(netlist)
    if not wanted:
        sys.exit(f"no kit cells found in {netlist}")
    cells = {}
    for path in libraries:
        if re.search(r"asap7sc7p5t_", path):
            read_liberty(path, wanted, cells)

    missing = sorted(wanted - cells.keys())
    if missing:
        sys.exit(f"no Liberty view for {len(missing)} cells: {' '.join(missing[:10])}")
    texts = []
    for name in sorted(wanted):
        try:
            texts.append(model(cells[name]))
        except ValueError as error:
            sys.exit(f"{name}: {error}")

    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n" + "\n\n".join(texts) + "\n")
    print(f"{len(texts)} cell models written to {output}")


if __name__ == "__main__":
    main()
