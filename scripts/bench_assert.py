#!/usr/bin/env python3
"""The top-level bench's runs with the RTL's assertions on.

The sign-off command builds the bench without Verilator's --assert, so the
assertions in the RTL (the CHECKS sections of the units) go unchecked there. This
script builds the same bench and RTL with --assert, runs every plusargs entry of
the design description with the first clock's +period_ns last, and fails on a
run that does not end with BENCH PASS, prints BENCH FAIL, an assertion failure or
an error, crashes or times out. The macros and the clock gate take the models of
the pixel-path bench.
"""
import argparse
import json
import re
import sys
import time
from pathlib import Path

from pixel_path import Failure, run

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "tests" / "pixel_path"

# Lines that fail a run wherever they stand in its output
FAILURE = re.compile(r"BENCH FAIL|Assertion failed|%Error|%Fatal|\$error|Segmentation fault")


def main():
    parser = argparse.ArgumentParser(description="Bench runs with the RTL's assertions on, in Verilator")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for each run")
    parser.add_argument("--rtl", type=Path, default=None,
                        help="folder whose files stand in for the RTL files of the same name")
    args = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        design = json.loads((ROOT / "design.json").read_text())
        rtl = [ROOT / name for name in design["files"]]
        if args.rtl:
            rtl = [args.rtl / path.name if (args.rtl / path.name).is_file() else path for path in rtl]
        bench = design["bench"]
        files = rtl + [MODELS / "icg.v", MODELS / "fakeram.v"] + [ROOT / name for name in bench["files"]]
        missing = [path for path in files if not path.is_file()]
        if missing:
            raise Failure(f"missing {missing[0]}")
        period = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
        if not runs:
            raise Failure("the design description lists no bench runs")

        args.work.mkdir(parents=True, exist_ok=True)
        build = args.work.resolve() / "verilator"
        command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.threads),
                   "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--Mdir", str(build),
                   "-o", "bench"] + [str(path) for path in files]
        seconds = run(command, args.timeout, args.work / "build.log")
        print(f"verilator build with --assert: {seconds:.0f} s", flush=True)

        for plusargs in runs:
            name = plusargs.lstrip("+").replace("+", ",")
            log = args.work / (re.sub(r"[^A-Za-z0-9_.=,-]", "_", name) + ".log")
            words = ["+verilator+quiet"] + plusargs.split() + [f"+period_ns={period}"]
            started_run = time.monotonic()
            try:
                run([str(build / "bench")] + words, args.timeout, log)
                failed_run = None
            except Failure as failure:      # a time-out or a non-zero exit
                failed_run = str(failure)
            seconds = time.monotonic() - started_run
            # Verilator's own notes ("- FILE:LINE: Verilog $finish") follow the bench's last line.
            lines = [line for line in log.read_text(errors="replace").strip().splitlines()
                     if not line.startswith("- ")]
            failures = [line for line in lines if FAILURE.search(line)]
            passed = lines and lines[-1].strip() == "BENCH PASS"
            if failed_run:
                problems.append(f"{name}: {failed_run}")
            if failures:
                problems.append(f"{name}: {failures[0].strip()}"
                                + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
            if not passed:
                problems.append(f"{name}: last line is not BENCH PASS")
            verdict = "pass" if passed and not failed_run and not failures else "fail"
            print(f"{name}: {verdict} in {seconds:.0f} s", flush=True)
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:      # a crash is never a pass
        problems.append(f"{type(error).__name__}: {error}")

    print(f"bench with assertions: {time.monotonic() - started:.0f} s", flush=True)
    for problem in problems:
        print(f"BENCH ASSERT FAIL {problem}", flush=True)
    if not problems:
        print("BENCH ASSERT PASS", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
