#!/usr/bin/env python3
"""Compare the routing of every net in two DEF files; nets named in a list may differ."""
import argparse
import re
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None:
                match = re.match(r"- (\S+)", stripped)
                if not match:
                    raise SystemExit(f"{path}: unparsed line in NETS: {stripped}")
                name = match.group(1).replace("\\", "")
                text = [stripped[match.end():]]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                found[name] = " ".join(" ".join(text).split())
                name = None
    if not found:
        raise SystemExit(f"{path}: no NETS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("allowed", help="file with one net name a line that may change")
    parser.add_argument("--only", action="store_true",
                        help="compare only the nets of the file, each of which must be the same in both")
    args = parser.parse_args()

    before = nets(args.before)
    after = nets(args.after)
    with open(args.allowed) as handle:
        allowed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if args.only:
        differ = sorted(name for name in allowed if before.get(name) is None or before.get(name) != after.get(name))
        print(f"compare_wires: {len(allowed) - len(differ)} of {len(allowed)} nets the same in both")
        for name in differ[:50]:
            print(f"compare_wires: wiring differs: {name}")
        return 1 if differ else 0

    moved = sorted(name for name in before if name not in allowed and after.get(name) != before[name])
    added = sorted(name for name in after if name not in before and name not in allowed)
    changed = sorted(name for name in allowed if after.get(name) != before.get(name))
    print(f"compare_wires: {len(before)} nets before, {len(after)} after; "
          f"{len(changed)} of the {len(allowed)} ECO nets changed; "
          f"{len(moved)} other nets changed or lost, {len(added)} unnamed nets added")
    for name in moved[:50] + added[:50]:
        print(f"compare_wires: not an ECO net, wiring differs: {name}")
    return 1 if moved or added else 0


if __name__ == "__main__":
    sys.exit(main())
