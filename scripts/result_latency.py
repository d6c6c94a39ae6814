#!/usr/bin/env python3
"""Result latency: clk edges from the last candidate read of each block to its beat on m_axis, per partition."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram_256x128.sv"]
BENCH = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cws_tb.sv", "tb/latency_monitor.sv"]
PERIOD_NS = "0.892"
PARTITIONS = 4

BEAT = re.compile(r"^LATENCY partition=(\d+) seq=(\d+) size=(\d+) out=(-?\d+) taken=(-?\d+) "
                  r"bank=(-?\d+) codebook=(-?\d+) bank_edge=(-?\d+) codebook_edge=(-?\d+)$")
DONE = re.compile(r"^LATENCY DONE beats=(\d+) unmatched=(\d+) strays=(\d+)$")


class CannotRun(Exception):
    pass


def item(ok, name, text):
    print(f"{'pass' if ok else 'FAIL'}  {name:<22} {text}", flush=True)
    return ok


def sources(rtl_dir):
    with open(os.path.join(ROOT, "designs", "cws_top.json")) as handle:
        files = json.load(handle)["files"]
    found = [os.path.join(rtl_dir, os.path.relpath(f, "rtl")) for f in files]
    found += [os.path.join(rtl_dir, m) for m in MODELS]
    found += BENCH
    missing = [f for f in found if not os.path.isfile(os.path.join(ROOT, f))]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    return found


def build(rtl_dir, out, timeout):
    objects = os.path.join(out, "obj")
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-O1", "-j", "3", "--threads", "1", "--top-module", "cws_tb", "--Mdir", objects,
               *sources(rtl_dir)]
    with open(os.path.join(ROOT, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the bench build timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"the bench did not build, see {log}")
    return os.path.join(objects, "Vcws_tb")


def run(binary, plusargs, out, timeout):
    name = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs)
    log = os.path.join(out, f"{name}.log")
    command = [binary, *plusargs, f"+period_ns={PERIOD_NS}"]
    with open(os.path.join(ROOT, log), "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{' '.join(plusargs)} timed out after {timeout} s, see {log}")
    with open(os.path.join(ROOT, log)) as handle:
        lines = handle.read().splitlines()
    return lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default="rtl", help="RTL folder, relative to the repository")
    parser.add_argument("--out", default="build/sim_scripts/result_latency")
    parser.add_argument("--runs", nargs="+", default=["+test=sizes", "+test=mixed", "+test=workload"],
                        help="bench plusargs, one run each (quote runs with several)")
    parser.add_argument("--limit", type=int, default=16, help="edges allowed from the codebook read")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()
    try:
        ok = check(args)
    except CannotRun as error:
        print(f"FAIL result_latency: {error}")
        return 1
    print(f"note  run time {time.time() - started:.0f} s")
    if not ok:
        print("FAIL result_latency: see the FAIL lines above")
        return 1
    print("PASS result_latency")
    return 0


def check(args):
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    binary = build(args.rtl_dir, args.out, args.timeout)

    ok = True
    worst = {part: None for part in range(PARTITIONS)}
    counts = {part: 0 for part in range(PARTITIONS)}
    for plusargs in args.runs:
        words = plusargs.split()
        lines, log = run(binary, words, args.out, args.timeout)
        beats = [BEAT.match(line) for line in lines]
        beats = [b for b in beats if b]
        done = [DONE.match(line) for line in lines]
        done = [d for d in done if d]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        label = " ".join(w.lstrip("+") for w in words)

        if not done:
            raise CannotRun(f"{label}: the monitor printed no summary, see {log}")
        total, unmatched, strays = (int(v) for v in done[-1].groups())
        bench_ok = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(v.startswith("BENCH FAIL") for v in verdicts)
        ok &= item(bench_ok, f"run {label}", (verdicts[-1] if verdicts else "no verdict") + f", {len(beats)} beats measured")
        if not beats:
            ok &= item(False, f"run {label}", "no result beat was measured")
        if unmatched or strays or total != len(beats):
            ok &= item(False, f"run {label}", f"{unmatched} beats without a read, {strays} reads or results out of order, "
                                              f"{total} beats seen, {len(beats)} measured, see {log}")

        for beat in beats:
            part, seq, _, out, taken, bank, codebook, _, _ = (int(v) for v in beat.groups())
            counts[part] += 1
            if codebook != bank + 1:
                ok &= item(False, f"partition {part}", f"{label} seq {seq}: codebook read {codebook} edges before, "
                                                       f"bank read {bank}, one edge apart expected")
            if taken != out + 1:
                ok &= item(False, f"partition {part}", f"{label} seq {seq}: beat held on m_axis, so its latency is not the design's")
            if worst[part] is None or codebook > worst[part][1]:
                worst[part] = (bank, codebook, label, seq)

    for part in range(PARTITIONS):
        if worst[part] is None:
            ok &= item(False, f"partition {part}", "no beat measured")
            continue
        bank, codebook, label, seq = worst[part]
        ok &= item(codebook <= args.limit, f"partition {part}",
                   f"max {bank} edges from the bank read, {codebook} from the codebook read over {counts[part]} beats "
                   f"(limit {args.limit}; worst {label} seq {seq})")
    return ok


if __name__ == "__main__":
    sys.exit(main())
