#!/usr/bin/env python3
"""Write the functional patch of one module as Tcl: the gates that the patched synthesis needs.

Every register of the module whose next state in the patched synthesis differs
from the one in the routed netlist gets the patched synthesis's fan-in cone,
cut wherever a net of the cone computes the same function of the same
registers and ports as a net that the routed netlist already has. Functions
are compared by simulating both netlists on the same random values of the
registers and ports, so a match is not a proof: equivalence checking proves
the result afterwards.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys

VECTORS = 16384
ANONYMOUS = re.compile(r"_\d+_|net\d+")


def liberty_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
            # flip-flops, latches and clock gates are cut points, not functions
            if any(re.search(r"\bIQN?\b", f) for f in outputs.values()):
                continue
            functions.setdefault(cell.group(1), outputs)
    if not functions:
        raise SystemExit(f"cone_patch: no Liberty files in {folder}")
    return functions


def module_text(text, name):
    text = "\n" + text
    match = re.search(r"\nmodule " + re.escape(name) + r"[\s(]", text)
    if not match:
        raise SystemExit(f"cone_patch: no module {name}")
    end = text.index("\nendmodule", match.start())
    return text[match.start():end]


def cells_of(text):
    """(master, instance, {pin: net}) of each instance; escaped names lose their backslash."""
    found = []
    pattern = r"\n[ \t]+(\\\S+|\w+)[ \t]+(\\\S+|[^\s;]+)[ \t]*\((.*?)\);"
    for master, name, body in re.findall(pattern, text, re.S):
        if master in ("wire", "input", "output", "inout", "reg", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        found.append((master.lstrip("\\"), name.lstrip("\\"), pins))
    return found


class Netlist:
    def __init__(self, cells, functions, leaf_nets=()):
        self.functions = functions
        self.cells = {name: (master, pins) for master, name, pins in cells}
        self.driver = {}
        self.loads = {}
        for master, name, pins in cells:
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master not in functions and pin in ("QN", "Q")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.leaf_nets = set(leaf_nets)
        self.values = {}

    def is_register(self, name):
        master = self.cells[name][0]
        return "DFF" in master or master.startswith("SDF")

    def value(self, net, leaves):
        """Random-vector signature of a net; leaves maps leaf keys to their values."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaves.setdefault(key, random.getrandbits(VECTORS))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            function = self.functions[master][pin]
            inputs = [pins[p] for p in sorted(set(re.findall(r"[A-Za-z_]\w*", function))) if p in pins]
            waiting = [n for n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            env = {p: self.values[pins[p]] for p in set(re.findall(r"[A-Za-z_]\w*", function)) if p in pins}
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"env['{m.group(0)}']", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "-1", expression)
            self.values[current] = eval(expression) & ((1 << VECTORS) - 1)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Leaf keys that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [pins[p] for p in sorted(set(re.findall(r"[A-Za-z_]\w*", self.functions[master][pin]))) if p in pins]
            waiting = [n for n in inputs if n not in self.supports]
            if waiting:
                stack.extend(waiting)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def leaf_key(self, net):
        if net in ("1'h0", "1'b0"):
            return "const0"
        if net in ("1'h1", "1'b1"):
            return "const1"
        if net in self.leaf_nets or net not in self.driver:
            return self.name_key(net)
        name, _ = self.driver[net]
        master = self.cells[name][0]
        if self.is_register(name) or master not in self.functions:
            return self.name_key(net)
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--module", required=True, help="module of the patched synthesis, e.g. cws_apb_regs")
    parser.add_argument("--instance", required=True, help="its instance in the top, e.g. u_apb_regs")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(1)
    functions = liberty_functions(args.liberty)
    with open(args.patched) as handle:
        patched_text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()

    # the module in the patched synthesis, and where its ports go in the top
    module_name = next(name for name in re.findall(r"\nmodule (\S+)", patched_text)
                       if name.lstrip("\\").startswith(args.module + "$"))
    patched_cells = cells_of(module_text(patched_text, module_name))
    top_cells = cells_of(module_text(patched_text, "cws_top"))
    ports = next(pins for master, name, pins in top_cells if name == args.instance)
    prefix = args.instance + "/"

    def patched_key(net):
        if net in patched.driver:
            name, pin = patched.driver[net]
            if patched.is_register(name):
                return "register:" + prefix + name
            return "wire:" + prefix + net
        # A net that synthesis numbered has another meaning in the routed
        # netlist under the same name, so it matches nothing there.
        if ANONYMOUS.fullmatch(net):
            return "anonymous:" + net
        base, _, bit = net.partition("[")
        if base in ports:
            target = ports[base].strip()
            return "net:" + (f"{target}[{bit}" if bit else target)
        return "wire:" + prefix + net

    patched = Netlist(patched_cells, functions)
    patched.name_key = patched_key

    # leaves of the routed netlist: registers, ports, and the nets that the
    # patched module takes from outside its own gates
    routed_cells = cells_of(module_text(routed_text, "cws_top"))
    leaf_names = set()
    for net in list(patched.loads) + list(patched.driver):
        key = patched_key(net)
        if key.startswith("net:") or (key.startswith("wire:") and not _driven_by_gate(patched, net)):
            leaf_names.add(key.split(":", 1)[1])

    def routed_key(net):
        if net in routed.driver:
            name, pin = routed.driver[net]
            if routed.is_register(name):
                return "register:" + name
        if net in leaf_names:
            return ("wire:" if net.startswith(prefix) else "net:") + net
        return "net:" + net

    routed = Netlist(routed_cells, functions, leaf_nets=leaf_names)
    routed.name_key = routed_key

    # the registers whose next state the patch changes
    leaves = {}
    changed = []
    for name, (master, pins) in patched.cells.items():
        if not patched.is_register(name):
            continue
        routed_name = prefix + name
        if routed_name not in routed.cells:
            raise SystemExit(f"cone_patch: register {routed_name} is not in the routed netlist")
        if patched.value(pins["D"], leaves) != routed.value(routed.cells[routed_name][1]["D"], leaves):
            changed.append(name)
    if not changed:
        raise SystemExit("cone_patch: no register of the module changes")

    # routed nets by function, the module's own first
    # A net is only taken for another whose function it matches on every
    # vector and which depends on the same registers and ports: a function
    # that is true on few vectors (a word_q compare, say) would otherwise
    # match any other rare one.
    known = {}
    for net in sorted(set(routed.driver) | set(routed.loads), key=lambda n: (not n.startswith(prefix), n)):
        name = routed.driver.get(net, ("",))[0]
        if name.startswith(prefix) or routed.leaf_key(net) is not None:
            try:
                known.setdefault((routed.value(net, leaves), routed.support(net)), net)
            except KeyError:
                continue
    old_inputs = {routed.cells[prefix + name][1]["D"] for name in changed}

    # the patched cones, cut at every routed net of the same function
    gates = {}
    sources = {}
    def source(net):
        if net in sources:
            return sources[net]
        value = patched.value(net, leaves)
        reuse = known.get((value, patched.support(net)))
        key = patched.leaf_key(net)
        if reuse is not None and reuse not in old_inputs:
            sources[net] = ("net", reuse)
        elif key is not None:
            raise SystemExit(f"cone_patch: leaf {net} ({key}) has no net in the routed netlist")
        else:
            name, _ = patched.driver[net]
            gates[name] = patched.cells[name]
            sources[net] = ("new", net)
            master, pins = patched.cells[name]
            for pin, input_net in pins.items():
                if pin not in functions[master]:
                    source(input_net)
        return sources[net]

    roots = {}
    for name in changed:
        net = patched.cells[name][1]["D"]
        name_of_driver, _ = patched.driver[net]
        gates[name_of_driver] = patched.cells[name_of_driver]
        sources[net] = ("new", net)
        master, pins = patched.cells[name_of_driver]
        for pin, input_net in pins.items():
            if pin not in functions[master]:
                source(input_net)
        roots[name] = net

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/cone_patch.py from {args.patched} and {args.routed}; do not edit\n")
        handle.write(f"set cone_registers {{{' '.join(prefix + n for n in changed)}}}\n")
        for name, (master, pins) in sorted(gates.items()):
            connections = []
            for pin, net in sorted(pins.items()):
                kind, ref = sources[net] if pin not in functions[master] else ("new", net)
                connections.append(f"{pin} {{{kind} {{{ref}}}}}")
            handle.write(f"cone_gate {master} {{{prefix}{name}}} {{{' '.join(connections)}}}\n")
        for name, net in roots.items():
            handle.write(f"cone_register {{{prefix}{name}}} {{{net}}}\n")
    print(f"cone_patch: registers {' '.join(changed)}; {len(gates)} gates, "
          f"{sum(1 for k, _ in sources.values() if k == 'net')} routed nets reused")
    return 0


def _driven_by_gate(netlist, net):
    if net not in netlist.driver:
        return False
    name, _ = netlist.driver[net]
    return netlist.cells[name][0] in netlist.functions and not netlist.is_register(name)


if __name__ == "__main__":
    sys.exit(main())
