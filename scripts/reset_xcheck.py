#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset" / "reset_xcheck_tb.sv"
MACROS = ROOT / "tests" / "pixel_path" / "fakeram.v"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Failure(Exception):
    pass


def log(message):
    print(message, flush=True)


# CELL MODELS
# The kit's four-state models come for RVT only. The LVT and SLVT cells behave
# alike, so copies are made under their names.
def kit_models(platform, work, netlist):
    folder = Path(platform) / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise Failure(f"expected 5 RVT model files in {folder}, found {len(sources)}")
    models = []
    defined = set()
    for source in sources:
        text = source.read_text()
        for suffix in ("R", "L", "SL"):
            copy = work / source.name.replace("_RVT_", f"_{suffix}_")
            renamed = text if suffix == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            copy.write_text(renamed)
            models.append(copy)
            defined |= set(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))

    used = set(INSTANCE.findall(netlist.read_text())) - {"module"}
    physical = sorted(cell for cell in used - defined if PHYSICAL.match(cell))
    empty = work / "physical_cells.v"
    empty.write_text("".join(f"module {cell};\nendmodule\n" for cell in physical))
    defined |= set(physical) | {"fakeram_256x128", "fakeram_256x64", "bulbul_atw"}
    missing = sorted(cell for cell in used - defined if not cell.startswith(("input", "output", "wire", "assign")))
    if missing:
        raise Failure(f"no model for {', '.join(missing[:8])}")
    return models + [empty]


def rtl_sources():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def run(command, timeout, output):
    started = time.monotonic()
    with open(output, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {output})")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        lines = [line for line in Path(output).read_text().splitlines() if "sorry: ifnone" not in line]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {output}): " + " | ".join(lines[:4]))
    return time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path)
    source.add_argument("--rtl", action="store_true", help="the RTL of design.json instead of a netlist")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--payload", action="store_true", help="also check the payloads that have no reset")
    parser.add_argument("--stitched", action="store_true", help="leave out scan_out, which the chains drive")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        if args.rtl:
            design = rtl_sources()
            seq = Path(args.platform) / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
            files = design + [seq, MACROS]
        else:
            if not args.netlist.is_file():
                raise Failure(f"no netlist at {args.netlist}")
            files = [args.netlist] + kit_models(args.platform, args.work, args.netlist) + [MACROS]
        missing = [path for path in [BENCH] + files if not Path(path).is_file()]
        if missing:
            raise Failure(f"missing {missing[0]}")

        image = args.work / "reset_xcheck.vvp"
        command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(image)] + [str(path) for path in [BENCH] + files]
        seconds = run(command, args.timeout, args.work / "build.log")
        log(f"icarus build: {seconds:.0f} s")
        plusargs = (["+payload"] if args.payload else []) + (["+stitched"] if args.stitched else [])
        seconds = run(["vvp", "-n", str(image)] + plusargs, args.timeout, args.work / "run.log")
        log(f"icarus run: {seconds:.0f} s")

        output = (args.work / "run.log").read_text()
        for line in output.splitlines():
            if line.startswith(("RESET ", "resets released")):
                log(line)
        if "RESET PASS" not in output:
            problems.append("the bench reported no pass")
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:      # a crash is never a pass
        problems.append(f"{type(error).__name__}: {error}")

    log(f"reset check: {time.monotonic() - started:.0f} s")
    for problem in problems:
        log(f"RESET FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
