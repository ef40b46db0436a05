#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = Path(__file__).resolve().parent
TESTS = ("workload", "load90", "idle")
FULL_LOAD = "workload"
RATIO_LIMITS = {"load90": 0.70, "idle": 0.15}
MACRO_WATTS = {"fakeram_256x128": 3e-3, "fakeram_256x64": 1.5e-3}
SCOPE = "bulbul_atw_tb/dut"


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run(command, log_file, timeout, env=None, cwd=ROOT):
    started = time.monotonic()
    with open(log_file, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s, see {log_file}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    return result.returncode, time.monotonic() - started


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# CELL MODELS
# Yosys writes a model of every cell that has a Liberty function. The clock
# gates have none and come from our own models with the SRAM macros.
def cell_models(work):
    libraries = os.environ.get("TC_NLDM_LIB_FILES", "").split()
    if not libraries:
        raise CheckError("TC_NLDM_LIB_FILES is not set")
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    plain = []
    for library in libraries:
        source = Path(library)
        if not source.is_file():
            raise CheckError(f"cannot read {source}")
        target = folder / source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as read, open(target, "wb") as write:
            shutil.copyfileobj(read, write)
        plain.append(target)

    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    script += f"write_verilog -noattr {models}"
    status, seconds = run(["yosys", "-q", "-p", script], work / "yosys.log", 1800)
    if status != 0 or not models.is_file():
        raise CheckError(f"yosys could not write the cell models, see {work / 'yosys.log'}")
    count = models.read_text().count("\nmodule ")
    log(f"cell models: {count} cells from {len(plain)} Liberty files in {seconds:.0f} s")
    return models


# SIMULATOR
# The activity comes from Verilator's toggle coverage rather than a trace,
# because Verilator 5.046 stops with an internal error (V3Localize) when it traces
# any part of the design under this bench. The bench itself is not counted.
def build(work, netlist, models, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]["files"]
    config = work / "coverage.vlt"
    config.write_text('`verilator_config\ncoverage_off -file "tb/*"\n')
    sources = [str(config), str(models), str(HERE / "power" / "cells.v"), str(netlist)] + bench
    main = HERE / "power" / "activity_window.cpp"
    folder = work / "gls"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--timing",
               "--timescale", "1ns/1ps", "--coverage-toggle",
               "--prefix", "Vbench", "--top-module", design["bench"]["top"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(folder), "-o", "bench"]
    command += sources + [str(main)]

    stamp = folder / "inputs.sha256"
    binary = folder / "bench"
    key = digest([ROOT / path for path in bench] + [Path(path) for path in sources[:4]] + [main],
                 " ".join(command))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        log(f"simulator: {binary} is up to date")
        return binary
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    status, seconds = run(command, work / "verilator.log", 4 * 3600)
    if status != 0 or not binary.is_file():
        raise CheckError(f"the gate-level build failed, see {work / 'verilator.log'}")
    stamp.write_text(key)
    log(f"simulator: built in {seconds:.0f} s")
    return binary


# BENCH RUNS
# The first run finds the bench's activity window and the second records the
# activity inside it. Both must pass and report the same window.
def figures(text, test):
    found = {}
    for name in ("from", "to"):
        match = re.search(rf"^FIGURE {test}_{name}_ns (\d+)\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{test}: the bench printed no {test}_{name}_ns figure")
        found[name] = int(match.group(1))
    return found["from"], found["to"]


def bench_run(binary, work, test, extra, label):
    log_file = work / f"{test}.{label}.log"
    status, seconds = run([str(binary), f"+test={test}"] + extra, log_file, 3600)
    text = log_file.read_text(errors="replace")
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"{test}: the gate-level bench did not pass ({label} run), see {log_file}")
    return text, seconds


def activity(binary, work, test):
    text, first_seconds = bench_run(binary, work, test, [], "window")
    start, end = figures(text, test)
    toggles = work / f"{test}.toggles.dat"
    toggles.unlink(missing_ok=True)
    text, second_seconds = bench_run(binary, work, test, [f"+toggles={toggles}", f"+toggles_from_ns={start}",
                                                          f"+toggles_to_ns={end}"], "activity")
    if figures(text, test) != (start, end):
        raise CheckError(f"{test}: the second run moved the window")
    opened = re.search(r"^TOGGLES from (\d+) ps", text, re.MULTILINE)
    closed = re.search(r"^TOGGLES to (\d+) ps", text, re.MULTILINE)
    if not opened or not closed or not toggles.is_file():
        raise CheckError(f"{test}: no toggle counts were written")
    saif = work / f"{test}.saif"
    pins, clock_toggles = write_saif(toggles, saif, int(closed.group(1)) - int(opened.group(1)))
    if not clock_toggles:
        raise CheckError(f"{test}: {toggles} holds no toggles of clk, so the window has no cycle count")
    cycles = clock_toggles // 2
    log(f"gate-level {test}: window {start} to {end} ns, {cycles} cycles, {pins} pins, runs of "
        f"{first_seconds:.0f} s and {second_seconds:.0f} s")
    log(f"activity {test}: {saif} from {toggles}")
    return saif, toggles, (start, end), cycles


# SAIF
# Every pin gets its counted toggles and a duty of one half, because toggle
# coverage counts changes but not the time spent high. The duty only weights
# the state-dependent leakage and internal power. OpenSTA finds an instance
# only by its plain name, while bus bits need escaped brackets.
def pin_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(toggles, saif, duration):
    prefix = "bulbul_atw_tb.dut"
    counts = {}
    for line in open(toggles, errors="replace"):
        if not line.startswith("C '"):
            continue
        match = re.match(r"C '(.*)' (\d+)\s*$", line)
        if not match:
            raise CheckError(f"cannot parse the toggle line: {line.strip()}")
        fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
        if fields.get("t") != "toggle" or "h" not in fields or "o" not in fields:
            continue
        scope = fields["h"]
        if scope == prefix:
            instance = ""
        elif scope.startswith(prefix + "."):
            instance = scope[len(prefix) + 1:]
        else:
            continue
        pin = fields["o"].rsplit(":", 1)[0]
        if instance == "" and not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*(\[\d+\])?", pin):
            continue
        key = (instance, pin)
        counts[key] = counts.get(key, 0) + int(match.group(2))
    if not counts:
        raise CheckError(f"{toggles} holds no toggle counts under {prefix}")

    half = duration // 2
    by_instance = {}
    for (instance, pin), count in counts.items():
        by_instance.setdefault(instance, []).append((pin, count))
    with open(saif, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     f'(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n'
                     "(INSTANCE bulbul_atw_tb\n (INSTANCE dut\n")
        for instance in sorted(by_instance):
            # A cell of a module kept whole in synthesis has the divider in its flat
            # name (g_reset_copy[0].u_reset_copy/_1_). OpenSTA's SAIF reader stops on
            # such a name, escaped or not, but finds the cell through one INSTANCE
            # level for each part.
            levels = instance.split("/") if instance else []
            for level in levels:
                stream.write(f"  (INSTANCE {level}\n")
            stream.write("   (NET\n")
            for pin, count in sorted(by_instance[instance]):
                stream.write(f"    ({pin_name(pin)} (T0 {duration - half}) (T1 {half}) (TX 0) (TC {count}))\n")
            stream.write("   )\n")
            for level in levels:
                stream.write("  )\n")
        stream.write(" )\n)\n)\n")
    return len(counts), counts.get(("", "clk"), 0)


# POWER
def power(work, test, saif, db, spef, corner):
    env = dict(os.environ, CHECK_CORNER=corner, CHECK_DB=str(db), CHECK_SPEF=str(spef),
               CHECK_SAIF=str(saif), CHECK_SCOPE=SCOPE,
               CHECK_SDC=str(ROOT / "constraints" / "func.sdc"))
    log_file = work / f"{test}.power.log"
    status, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                           str(HERE / "power" / "report_power.tcl")], log_file, 3600, env=env)
    text = log_file.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("FAIL", "activity:", "parasitics:", "NOTE")):
            log(f"  {test}: {line}")
    match = re.search(r"^POWER total (\S+) macro (\S+) macros (.*)$", text, re.MULTILINE)
    if status != 0 or not match:
        raise CheckError(f"{test}: report_power failed, see {log_file}")
    macros = dict(zip(match.group(3).split()[::2], map(int, match.group(3).split()[1::2])))
    return float(match.group(1)), float(match.group(2)), macros, seconds


# REPORT
def write_report(path, layout, spef, corner, runs, cells, macro_watts, failures):
    full = cells[FULL_LOAD]
    lines = [f"layout {layout}",
             f"parasitics {spef}, corner {corner}",
             "activity: toggle counts inside each bench window, every pin at a duty of 0.5",
             f"macros: {1e3 * macro_watts:.2f} mW at their fixed figures, not in the figures below",
             "",
             f"{'run':<10}{'window (ns)':<18}{'cycles':>8}{'cells (mW)':>12}{'of full':>9}  SAIF and toggle counts"]
    for test in TESTS:
        saif, toggles, (start, end), cycles = runs[test]
        ratio = f"{cells[test] / full:.3f}" if full > 0 else "-"
        lines.append(f"{test:<10}{f'{start} to {end}':<18}{cycles:>8}{1e3 * cells[test]:>12.2f}{ratio:>9}"
                     f"  {saif} {toggles}")
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"check_power: {len(failures)} failures" if failures else "check_power: pass")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--spef", required=True, help='SPEF file, or "placement" for estimated wires')
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    # A report left from an earlier run must not stand for this one.
    work = options.work.resolve()
    report = work / "report.txt"
    report.unlink(missing_ok=True)

    for path in (options.netlist, options.db):
        if not path.is_file():
            raise CheckError(f"cannot read {path}")
    spef = options.spef
    if spef != "placement":
        spef = Path(spef).resolve()
        if not spef.is_file():
            raise CheckError(f"cannot read the parasitics {spef}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    models = cell_models(work)
    binary = build(work, options.netlist.resolve(), models, options.jobs)
    with ThreadPoolExecutor(options.jobs) as pool:
        runs = dict(zip(TESTS, pool.map(lambda test: activity(binary, work, test), TESTS)))
        reports = dict(zip(TESTS, pool.map(
            lambda test: power(work, test, runs[test][0], options.db.resolve(), spef, options.corner),
            TESTS)))

    # FIGURES
    # Standard-cell power is the total less the macros' Liberty figure, and the
    # macros count at their fixed figures.
    failures = []
    cells = {}
    macro_watts = {}
    for test in TESTS:
        total, liberty_macros, macros, seconds = reports[test]
        unknown = sorted(set(macros) - set(MACRO_WATTS))
        if unknown:
            failures.append(f"{test}: no fixed power for the macros {', '.join(unknown)}")
        fixed = sum(MACRO_WATTS.get(name, 0.0) * count for name, count in macros.items())
        macro_watts[test] = fixed
        cells[test] = total - liberty_macros
        start, end = runs[test][2]
        parts = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
        log(f"power {test}: standard cells {1e3 * cells[test]:.2f} mW, macros {1e3 * fixed:.2f} mW "
            f"fixed ({parts}), {options.corner}, {start} to {end} ns, report in {seconds:.0f} s")
    if cells[FULL_LOAD] <= 0:
        failures.append(f"full-load power is {cells[FULL_LOAD]} W")
    else:
        for test, limit in RATIO_LIMITS.items():
            ratio = cells[test] / cells[FULL_LOAD]
            log(f"power ratio {test}: {ratio:.3f} of full load, limit {limit:.2f}")
            if ratio > limit:
                failures.append(f"{test} standard-cell power is {ratio:.3f} of full load, over {limit:.2f}")

    write_report(report, options.db.resolve(), spef, options.corner, runs, cells, macro_watts[FULL_LOAD],
                 failures)
    log(f"check_power: {time.monotonic() - started:.0f} s in all, report in {report}")
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        log(f"check_power: {len(failures)} failures")
        return 1
    if spef == "placement":
        log("check_power: pass on parasitics estimated from placement, not on the final layout")
    else:
        log("check_power: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"FAIL: {error}")
        log("check_power: cannot run")
        sys.exit(1)
    except Exception as error:
        log(f"FAIL: {type(error).__name__}: {error}")
        log("check_power: cannot run")
        sys.exit(1)
