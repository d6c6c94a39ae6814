#!/usr/bin/env python3
"""Copy the NETS entries of the named nets from one DEF into another."""
import argparse
import re
import sys


def entries(lines, path):
    """(first, last) line of each net's entry in the NETS section, by name."""
    found = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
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
            start = number
        if stripped.endswith(";"):
            found[name] = (start, number)
            name = None
    if not found:
        raise SystemExit(f"{path}: no NETS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("into", help="DEF whose entries are replaced")
    parser.add_argument("source", help="DEF that holds the new entries")
    parser.add_argument("names", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.into) as handle:
        into = handle.readlines()
    with open(args.source) as handle:
        source = handle.readlines()
    with open(args.names) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    into_entries = entries(into, args.into)
    source_entries = entries(source, args.source)
    missing = [name for name in names if name not in into_entries or name not in source_entries]
    if missing:
        raise SystemExit(f"splice_nets: not in both DEF files: {' '.join(missing)}")

    replaced = {into_entries[name][0]: source_entries[name] for name in names}
    skipped = {line for name in names for line in range(into_entries[name][0], into_entries[name][1] + 1)}
    with open(args.out, "w") as handle:
        for number, line in enumerate(into):
            if number in replaced:
                first, last = replaced[number]
                handle.writelines(source[first:last + 1])
            elif number not in skipped:
                handle.write(line)
    print(f"splice_nets: {len(names)} nets copied from {args.source} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
