#!/usr/bin/env python3
"""Power of each SRAM instance at full rate, from sign-off runs, against its planned figure."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

# planned power of one instance at full rate, in mW
PLANNED_MW = {"fakeram7_64x256": 4.0, "fakeram_256x128": 5.0}
# instances at each level
COUNTS = {"cws_partition": {"fakeram7_64x256": 6}, "cws_top": {"fakeram_256x128": 3}}
# The added figure is set from the clock-pin energy and leakage alone. The data
# and address pins add their own internal power with the workload's activity,
# and the workload's clock may run up to 1% off the SDC period, which the power
# check allows. 2% covers both.
TOLERANCE_PCT = 2.0


class CannotRun(Exception):
    pass


def settings(path, seen=()):
    """A sign-off configuration with its included files merged in."""
    path = Path(path)
    if path in seen:
        raise CannotRun(f"{path} includes itself")
    data = tomllib.loads(path.read_text())
    merged = {}
    included = data.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(merged, settings(name, seen + (path,)))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def check_run(folder, configs, counts):
    """Returns (lines, failures) for one run."""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise CannotRun(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    level = report["name"]
    # The power stands when its own check passed, or when the ir check, which
    # judges the workload first, went on to the drop.
    power = report["checks"].get("power")
    drop = report["checks"].get("ir", {"items": []})
    if power is not None and power["status"] != "pass" or power is None and not any(
            item["name"].startswith("drop/") for item in drop["items"]):
        raise CannotRun(f"the power of {level} in {folder} was not judged sound (its power check did not pass)")

    config = configs.get(level, Path("signoff") / f"{level}.toml")
    if not Path(config).is_file():
        raise CannotRun(f"no configuration for {level}: {config} is missing")
    added = settings(config).get("power", {}).get("macro_mw", {})

    wanted = dict(COUNTS.get(level, {}))
    wanted.update(counts)
    if not wanted:
        raise CannotRun(f"no SRAM count is known for {level}; give --count MASTER=N")

    period = [item["text"] for item in (power or drop)["items"] if item["name"].startswith("period/")]
    lines = [f"info  {level}: {'; '.join(period) or 'workload clock judged inside the ir check'}"]
    failures = []
    found = {master: 0 for master in wanted}
    with open(folder / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            master = row["cell"]
            if master not in PLANNED_MW:
                continue
            found[master] = found.get(master, 0) + 1
            # Switching power charges the nets that the SRAM drives, which belong
            # to the loads and the routing, so it is shown but not counted.
            internal, switching, leakage = (1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            extra = float(added.get(master, 0.0))
            total = internal + leakage + extra
            planned = PLANNED_MW[master]
            error = 100 * (total - planned) / planned
            ok = abs(error) <= TOLERANCE_PCT
            name = row["instance"].replace("\\", "")
            lines.append(f"{'pass' if ok else 'FAIL'}  {level} {name} ({master}): {total:.3f} mW = internal "
                         f"{internal:.3f} + leakage {leakage:.3f} + added {extra:.3f}, planned {planned:.1f} mW, "
                         f"{error:+.1f}% (within {TOLERANCE_PCT:g}%); switching {switching:.3f} mW not counted")
            if not ok:
                failures.append(f"{level} {name} {total:.3f} mW")

    for master, count in wanted.items():
        ok = found.get(master, 0) == count
        lines.append(f"{'pass' if ok else 'FAIL'}  {level} {master}: {found.get(master, 0)} instances (planned {count})")
        if not ok:
            failures.append(f"{level} has {found.get(master, 0)} {master}, planned {count}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders with power/instances.tsv")
    parser.add_argument("--config", action="append", default=[], metavar="TOML",
                        help="configuration of a run whose name is not signoff/NAME.toml's")
    parser.add_argument("--count", action="append", default=[], metavar="MASTER=N",
                        help="instances of an SRAM master expected in every run")
    arguments = parser.parse_args()

    configs = {Path(path).stem: Path(path) for path in arguments.config}
    counts = {}
    for entry in arguments.count:
        master, _, count = entry.partition("=")
        counts[master] = int(count)

    failures = []
    try:
        for folder in arguments.runs:
            lines, failed = check_run(folder, configs, counts)
            print("\n".join(lines))
            failures += failed
    except (CannotRun, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL sram_power: {error}")
        return 1
    if failures:
        print(f"FAIL sram_power: {'; '.join(failures)}")
        return 1
    print("PASS sram_power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
