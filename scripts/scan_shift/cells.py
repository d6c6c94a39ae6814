"""Verilog models of ASAP7 standard cells written from their Liberty functions."""

import glob
import gzip
import os
import re

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")

# Flops and latches switch 50 ps after their clock or enable. Without it, a
# flop behind a gated or buffered clock would take its driver's new value at
# the same edge in a zero-delay simulation.
CLOCK_TO_Q = "0.05"


def liberty_files(platform):
    files = []
    for vt in VTS.values():
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise RuntimeError(f"no {family} {vt} TT Liberty file under {platform}")
            files.append(found[0])
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def group_end(text, start):
    """Index of the brace that closes the group whose body starts at start."""
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing == -1:
            raise RuntimeError("unbalanced braces in a Liberty file")
        if opening != -1 and opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position - 1


def parse_liberty(text, wanted):
    """Cell groups named in wanted, with their pins, ff, latch and statetable groups."""
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted:
            cells[name] = parse_cell(name, text[match.end():group_end(text, match.end())])
    return cells


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False}
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    index = 0
    # Groups one level down are read whole; attributes between them are skipped.
    while index < len(body):
        match = header.match(body, index)
        if not match:
            index += 1
            continue
        kind, args = match.group(1), match.group(2)
        end = group_end(body, match.end())
        inner = body[match.end():end]
        if kind == "pin":
            cell["pins"][args.strip().strip('"')] = pin_attributes(inner)
        elif kind in ("ff", "latch"):
            attributes = simple_attributes(inner)
            attributes["vars"] = [a.strip() for a in args.split(",")]
            cell[kind] = attributes
        elif kind == "statetable":
            cell["statetable"] = True
        index = end + 1
    return cell


def simple_attributes(inner):
    attributes = {}
    depth = 0
    for line in inner.split(";"):
        depth += line.count("{") - line.count("}")
        match = re.match(r'\s*(\w+)\s*:\s*"?([^";{}]*)"?\s*$', line)
        if match and depth == 0:
            attributes[match.group(1)] = match.group(2).strip()
    return attributes


def pin_attributes(inner):
    top = []
    depth = 0
    for char in inner:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            continue
        if depth == 0:
            top.append(char)
    return simple_attributes("".join(top))


def expression(function):
    """A Liberty boolean function as a Verilog expression."""
    text = function.replace("\\", " ")
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\s+", text):
        if token.isspace():
            continue
        if token == "!":
            out.append("~")
        elif token == "'":
            # postfix complement of the operand just written
            if out and out[-1] == ")":
                depth = 0
                for position in range(len(out) - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(out[position], 0)
                    if depth == 0:
                        out.insert(position, "~")
                        break
            else:
                out.insert(len(out) - 1, "~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in "()":
            out.append(token)
        else:
            out.append(token)
    if "".join(out).count("(") != "".join(out).count(")"):
        raise RuntimeError(f"unbalanced function {function!r}")
    return " ".join(out)


def model(cell):
    name = cell["name"]
    inputs = sorted(p for p, a in cell["pins"].items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in cell["pins"].items() if a.get("direction") == "output")
    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"][0], ff["vars"][1]
        clock = ff["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock_pin = clock.lstrip("!").strip()
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [f"{edge} {clock_pin}"]
        branches = []
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
        if "clear" in ff and "preset" in ff:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
            branches.append(f"if (clear && preset) {state} <= {both};")
        if "clear" in ff:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if "preset" in ff:
            branches.append(f"if (preset) {state} <= 1'b1;")
        branches.append(f"{state} <= #{CLOCK_TO_Q} {expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"][0], latch["vars"][1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire enable = {expression(latch['enable'])};")
        lines.append("  always @*")
        lines.append(f"    if (enable) {state} <= #{CLOCK_TO_Q} {expression(latch['data_in'])};")

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise RuntimeError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate(name, template):
    """Another clock gate name with the behaviour of the project's ICG model."""
    return re.sub(r"\bmodule\s+\w+", f"module {name}", template, count=1)


def physical(name):
    return f"module {name} ();\nendmodule"


def load(masters, platform):
    """Liberty cells for the kit's master names among masters, leaving physical cells and clock gates out."""
    wanted = {m for m in masters if "_ASAP7_75t_" in m and not PHYSICAL.match(m) and not CLOCK_GATE.match(m)}
    cells = {}
    for library in liberty_files(platform):
        cells.update(parse_liberty(read_text(library), wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        raise RuntimeError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def repeaters(cells):
    """Cells with one input and one output that pass or invert it: name -> (input, output, inverting)."""
    found = {}
    for name, cell in cells.items():
        if cell["ff"] or cell["latch"] or cell["statetable"]:
            continue
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
        if function == inputs[0]:
            found[name] = (inputs[0], outputs[0], False)
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            found[name] = (inputs[0], outputs[0], True)
    return found


def outputs(cells):
    """Output pins of each cell."""
    return {name: [p for p, a in cell["pins"].items() if a.get("direction") == "output"] for name, cell in cells.items()}


def write_models(masters, cells, icg_model, path):
    """Models for the kit's cells among masters: Liberty functions, the clock gate model and empty physical cells."""
    with open(icg_model) as handle:
        icg_text = handle.read()
    icg_name = re.search(r"\bmodule\s+(\w+)", icg_text).group(1)

    blocks = []
    for name in sorted(m for m in masters if "_ASAP7_75t_" in m):
        if PHYSICAL.match(name):
            blocks.append(physical(name))
        elif CLOCK_GATE.match(name):
            if name != icg_name:
                blocks.append(clock_gate(name, icg_text))
        else:
            if cells[name]["statetable"]:
                raise RuntimeError(f"{name}: statetable cells need their own model")
            blocks.append(model(cells[name]))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(blocks) + "\n")
