#!/usr/bin/env python3
"""Copy of a cws_partition netlist in which one flop of a chain is bypassed: its successor's SI is reconnected to the flop's own SI net."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cells  # noqa: E402
import chains  # noqa: E402
from netlist import Netlist  # noqa: E402


def written(bit):
    return bit + " " if bit.startswith("\\") else bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    module = Netlist(args.netlist).module("cws_partition")
    masters = {i.master for i in module.instances}
    library = cells.load(masters, os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    found = chains.trace(module, cells.outputs(library), cells.repeaters(library), {}, {}, args.chain + 1)[args.chain]
    if found.problem is not None:
        sys.exit(f"chain {args.chain} of {args.netlist}: {found.problem}")
    flops = found.members
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops in {args.netlist}, too few to bypass one")

    # flops run from scan_out backwards: the successor comes first
    middle = len(flops) // 2
    successor, bypassed = flops[middle - 1], flops[middle]
    new_net = bypassed.pins["SI"][0]

    with open(args.netlist) as handle:
        text = handle.read()
    head = re.search(r"^\s*" + re.escape(successor.master) + r"\s+" + re.escape(written(successor.name)) + r"\s*\(",
                     text, re.M)
    if not head:
        sys.exit(f"instance {successor.name} not found in the text")
    end = text.index(";", head.end())
    statement = text[head.start():end]
    changed, count = re.subn(r"\.SI\(\s*[^)]*\)", lambda _: f".SI({written(new_net)})", statement)
    if count != 1:
        sys.exit(f"instance {successor.name} has {count} SI connections")
    with open(args.output, "w") as handle:
        handle.write(text[:head.start()] + changed + text[end:])
    print(f"chain {args.chain}: {successor.name}/SI now on {new_net}, so {bypassed.name} is left out "
          f"({len(flops)} flops before, {len(flops) - 1} after)")


if __name__ == "__main__":
    main()
