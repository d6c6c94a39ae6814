#!/usr/bin/env python3
"""Reset X simulation: cws_top in four-state Icarus after rst_n and presetn, on the RTL and the synthesised netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import cells  # noqa: E402

BENCH = "tb/reset_xsim_tb.sv"
ICG_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram_256x128.sv"]
TOP_NETLIST = "build/flow_top/results/asap7/cws_top/base/1_2_yosys.v"
PARTITION_NETLIST = "build/flow/results/asap7/cws_partition/base/1_2_yosys.v"
ITEM = re.compile(r"^ITEM (.+) (pass|FAIL) (.*)$")


class CannotRun(Exception):
    pass


def item(ok, name, text):
    print(f"{'pass' if ok else 'FAIL'}  {name:<28} {text}", flush=True)
    return ok


def require(paths):
    missing = [p for p in paths if not os.path.isfile(os.path.join(ROOT, p))]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")


def run(command, log, timeout):
    with open(os.path.join(ROOT, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
    with open(os.path.join(ROOT, log)) as handle:
        return handle.read().splitlines()


def rtl_sources(rtl_dir):
    with open(os.path.join(ROOT, "designs", "cws_top.json")) as handle:
        files = json.load(handle)["files"]
    found = [os.path.join(rtl_dir, os.path.relpath(f, "rtl")) for f in files]
    found += [os.path.join(rtl_dir, m) for m in MODELS] + [ICG_MODEL]
    require(found)
    return found


def netlist_sources(rtl_dir, top_netlist, out):
    netlists = [top_netlist, PARTITION_NETLIST]
    require(netlists)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        raise CannotRun("FLOW_HOME does not point at ORFS with the asap7 platform")
    masters = set()
    for path in netlists:
        with open(os.path.join(ROOT, path)) as handle:
            masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    try:
        library = cells.load(masters, platform)
        models = os.path.join(out, "cells.v")
        cells.write_models(masters, library, os.path.join(ROOT, ICG_MODEL), os.path.join(ROOT, models))
    except RuntimeError as error:
        raise CannotRun(str(error))
    found = [models, ICG_MODEL] + [os.path.join(rtl_dir, m) for m in MODELS] + netlists
    require(found)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default="rtl", help="RTL folder, relative to the repository")
    parser.add_argument("--top-netlist", default=TOP_NETLIST, help="synthesised top, relative to the repository")
    parser.add_argument("--bench", default=BENCH, help="the reset bench, relative to the repository")
    parser.add_argument("--designs", nargs="+", choices=["rtl", "netlist"], default=["rtl", "netlist"])
    parser.add_argument("--sequences", nargs="+", choices=["warm", "cold"], default=["warm", "cold"])
    parser.add_argument("--out", default="build/sim_scripts/reset_xsim")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    try:
        ok = check(args)
    except CannotRun as error:
        print(f"FAIL reset_xsim: {error}")
        return 1
    print(f"note  run time {time.time() - started:.0f} s")
    if not ok:
        print("FAIL reset_xsim: see the FAIL lines above")
        return 1
    print("PASS reset_xsim")
    return 0


def check(args):
    ok = True
    for design in args.designs:
        out = os.path.join(args.out, design)
        os.makedirs(os.path.join(ROOT, out), exist_ok=True)
        if design == "rtl":
            sources = rtl_sources(args.rtl_dir)
            defines = ["-DXSIM_RTL"]
        else:
            sources = netlist_sources(args.rtl_dir, args.top_netlist, out)
            defines = []
        binary = os.path.join(out, "xsim.vvp")
        run(["iverilog", "-g2012", *defines, "-o", binary, "-s", "reset_xsim_tb", *sources, args.bench],
            os.path.join(out, "compile.log"), args.timeout)

        for sequence in args.sequences:
            # The netlist leaves the datapath to gate-level X pessimism, so it is
            # judged on its ports and registers after the reset, without a block.
            plusargs = [f"+sequence={sequence}"] + (["+no_block"] if design == "netlist" else [])
            lines = run(["vvp", "-n", binary, *plusargs], os.path.join(out, f"{sequence}.log"), args.timeout)
            found = [ITEM.match(line) for line in lines]
            found = [f for f in found if f]
            if not any(line.startswith("XSIM DONE") for line in lines):
                reason = next((line for line in lines if "TIMEOUT" in line), "no XSIM DONE line")
                raise CannotRun(f"{design} {sequence}: {reason}, see {out}/{sequence}.log")
            for match in found:
                name, verdict, text = match.groups()
                ok &= item(verdict == "pass", f"{design} {sequence}: {name}", text)
            if not found:
                raise CannotRun(f"{design} {sequence}: the bench reported nothing")
    return ok


if __name__ == "__main__":
    sys.exit(main())
