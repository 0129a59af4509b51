#!/usr/bin/env python3
"""Run every bench run with the RTL's assertions compiled in.

The sign-off bench builds Verilator without --assert, so the selector's
credit-loop bound and the staging and packer assertions only run here.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder with a replacement copy of rtl/")
    parser.add_argument("--tb", help="folder with a replacement copy of tb/")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    bench = dict(design["bench"])
    if args.tb:
        bench["files"] = [os.path.join(args.tb, os.path.basename(path)) if path.startswith("tb/") else path
                          for path in bench["files"]]
        bench["inc"] = [args.tb if path == "tb" else path for path in bench["inc"]]
    period = design["clocks"][0]["period_ns"]

    files = list(design["files"])
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.basename(path)) if path.startswith("rtl/") else path
                 for path in files]

    # Macro models from the sign-off configuration
    models = ["sim/fakeram7_256x256.sv", "sim/fakeram_256x128.sv", "sim/ICGx1_ASAP7_75t_R.sv"]

    obj = os.path.join(args.work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", bench["top"], "-Mdir", obj, "-o", "bench", "-j", str(args.threads)]
    build += ["+incdir+" + path for path in bench["inc"]]
    build += models + files + bench["files"]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("bench_assert: FAIL, the bench did not build")
        return 1

    failures = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [os.path.join(obj, "bench")] + plusargs.split() + [f"+period_ns={period}"]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=300)
            output = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired:
            output = "time-out"
            code = -1
        # Verilator ends with its own summary lines, which start with a dash
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        fired = [line for line in lines if "Assertion failed" in line or "%Error" in line]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not fired
        if not passed:
            failures += 1
            detail = fired[0] if fired else (lines[-1] if lines else "no output")
            print(f"bench_assert: {name} FAIL: {detail.strip()[:300]}")
        else:
            print(f"bench_assert: {name} pass")

    total = len(bench["plusargs"])
    if failures:
        print(f"bench_assert: FAIL, {failures} of {total} runs")
        return 1
    print(f"bench_assert: pass, {total} runs with assertions on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
