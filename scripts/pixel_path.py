#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "pixel_path"
BUDGET = 18


class Failure(Exception):
    pass


def run(command, timeout, output):
    started = time.monotonic()
    with open(output, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s (log {output})")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(output).read_text().strip().splitlines()[-4:]
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode} (log {output}): " + " | ".join(tail))
    return time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Pixel-path latency on a window hit, RTL in Verilator")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--bound", type=int, default=BUDGET, help="cycles allowed on a window hit")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
    args = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        design = json.loads((ROOT / "design.json").read_text())
        bench = [ROOT / name for name in design["bench"]["files"] if not name.endswith("bulbul_atw_tb.sv")]
        files = ([ROOT / name for name in design["files"]] + [BENCH / "icg.v", BENCH / "fakeram.v"] + bench
                 + [BENCH / "pixel_path_tb.sv"])
        missing = [path for path in files + [args.case / "apb_0.hex"] if not path.is_file()]
        if missing:
            raise Failure(f"missing {missing[0]}")
        args.work.mkdir(parents=True, exist_ok=True)
        build = args.work.resolve() / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "pixel_path_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--Mdir", str(build),
                   "-o", "pixel_path"] + [str(path) for path in files]
        seconds = run(command, args.timeout, args.work / "build.log")
        print(f"verilator build: {seconds:.0f} s", flush=True)
        plusargs = [f"+case={args.case.resolve()}", f"+bound={args.bound}"]
        seconds = run([str(build / "pixel_path")] + plusargs, args.timeout, args.work / "run.log")
        print(f"verilator run: {seconds:.0f} s", flush=True)

        output = (args.work / "run.log").read_text()
        for line in output.splitlines():
            if line.startswith(("pixel_path_cycles", "hit pixels", "PIXEL PATH", "BENCH FAIL")):
                print(line, flush=True)
        figure = re.search(r"^pixel_path_cycles (\d+)$", output, re.M)
        if not figure:
            raise Failure("the bench printed no pixel_path_cycles")
        if int(figure.group(1)) > args.bound:
            problems.append(f"{figure.group(1)} cycles on a window hit, over {args.bound}")
        if "PIXEL PATH PASS" not in output:
            problems.append("the bench reported no pass")
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:      # a crash is never a pass
        problems.append(f"{type(error).__name__}: {error}")

    print(f"pixel path check: {time.monotonic() - started:.0f} s", flush=True)
    for problem in problems:
        print(f"PIXEL PATH FAIL {problem}", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
