#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
MACROS = ROOT / "tests" / "pixel_path" / "fakeram.v"
CHAINS = 4

# One word that no shift of a shorter or longer chain reproduces: a repeated
# 0011 0101 with a long run of ones and of zeros in the middle.
PATTERN = "00110101" * 8 + "1" * 40 + "0" * 40 + "00110101" * 4

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


def log(message):
    print(message, flush=True)


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self):
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> (cell, {pin: net})
        self.assigns = []        # (target, source)


def expand_ports(declaration, netlist):
    match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
    if not match:
        raise Failure(f"cannot read the port declaration '{declaration[:80]}'")
    direction, _, high, low, names = match.groups()
    for name in names.split(","):
        name = net_name(name)
        if high is None:
            netlist.ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                netlist.ports[f"{name}[{bit}]"] = direction


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path} holds no module {top}")
    netlist = Netlist()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            expand_ports(statement, netlist)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            target, _, source = statement[len("assign"):].partition("=")
            netlist.assigns.append((net_name(target), net_name(source)))
            continue
        found = instance.match(statement)
        if not found:
            raise Failure(f"cannot read the netlist statement '{statement[:120]}'")
        cell, name, body = found.groups()
        pins = {pin: net_name(net) for pin, net in connection.findall(body)
                if net.strip() and "{" not in net}
        netlist.instances[net_name(name)] = (cell, pins)
    if not netlist.instances:
        raise Failure(f"{path} has no cell instances")
    return netlist


# CELL MODELS
def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
    if len(files) < 15:
        raise Failure(f"expected 15 TT Liberty files in {folder}, found {len(files)}")
    return files


def module_pins(verilog_text):
    pins = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", verilog_text, re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output)\b\s*(\[[^\]]*\])?\s*([^;]+);", match.group(3)):
            for name in declaration.group(3).split(","):
                directions[name.strip()] = declaration.group(1)
        pins[match.group(1)] = directions
    return pins


def write_models(netlist, work, platform):
    cells = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files(platform))
    script += f"write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        raise Failure(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    pins = module_pins(cells.read_text())

    # Yosys skips the clock gate, so it is written here. The latch is open while
    # CLK is low, as in the kit's cell.
    extra = []
    used = {cell for cell, _ in netlist.instances.values()}
    for cell in sorted(used - set(pins)):
        if CLOCK_GATE.match(cell):
            extra.append(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                         "  always @(CLK or ENA or SE)\n    if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\nendmodule\n")
            pins[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell};\nendmodule\n")
            pins[cell] = {}
    gates = work / "cells_extra.v"
    gates.write_text("\n".join(extra))

    missing = used - set(pins) - set(module_pins(MACROS.read_text()))
    if missing:
        raise Failure(f"no simulation model for {', '.join(sorted(missing))}")
    pins.update(module_pins(MACROS.read_text()))
    return [cells, gates, MACROS], pins


# CHAINS
def trace_chains(netlist, pins):
    loads = {}
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pins.get(cell, {}).get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in netlist.assigns:
        aliases.setdefault(source, []).append(target)

    def endpoints(start):
        # SI pins and output ports behind buffers and inverters, with their polarity
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if netlist.ports.get(net) == "output":
                found.append((net, None, inversion))
            for target in aliases.get(net, []):
                pending.append((target, inversion))
            for name, pin in loads.get(net, []):
                cell, connections = netlist.instances[name]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = next((p for p, d in pins[cell].items() if d == "output"), None)
                    if output in connections:
                        pending.append((connections[output], inversion ^ bool(INVERTER.match(cell))))
                elif pin == "SI":
                    found.append((net, name, inversion))
        return found

    scan_flops = {name for name, (cell, connections) in netlist.instances.items() if "SI" in pins.get(cell, {})}
    chained = set()
    chains = []
    problems = []
    for k in range(CHAINS):
        start = f"scan_in[{k}]"
        if netlist.ports.get(start) != "input" or f"scan_out[{k}]" not in netlist.ports:
            raise Failure(f"the netlist has no port scan_in[{k}] or scan_out[{k}]")
        net = start
        length = 0
        inversion = 0
        ended = False
        while True:
            reached = endpoints(net)
            flops = [entry for entry in reached if entry[1] is not None]
            outputs = [entry for entry in reached if entry[1] is None and entry[0].startswith("scan_out")]
            if any(entry[0] != f"scan_out[{k}]" for entry in outputs):
                problems.append(f"chain {k} reaches {outputs[0][0]} after {length} flops")
                break
            if outputs and not flops:
                inversion ^= outputs[0][2]
                ended = True
                break
            if len(flops) != 1 or outputs:
                what = f"forks into {len(flops)} SI pins" if flops else "ends in no SI pin and no scan_out"
                problems.append(f"chain {k} {what} after {length} flops (net {net})")
                break
            _, flop, step = flops[0]
            if flop in chained:
                problems.append(f"chain {k} reaches {flop} a second time")
                break
            chained.add(flop)
            cell, connections = netlist.instances[flop]
            output = "QN" if "QN" in connections else "Q"
            if output not in connections:
                problems.append(f"chain {k}: {flop} has no connected Q or QN")
                break
            inversion ^= step ^ (output == "QN")
            length += 1
            net = connections[output]
        chains.append((length, inversion) if ended else None)
        if ended:
            log(f"chain {k}: {length} flops from scan_in[{k}] to scan_out[{k}], "
                f"{'inverting' if inversion else 'non-inverting'}")
    unchained = len(scan_flops - chained)
    if unchained:
        problems.append(f"{unchained} of {len(scan_flops)} scan flops are on no chain")
    return chains, problems


# SIMULATION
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
        tail = Path(output).read_text().strip().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {output}): " + " | ".join(tail))
    return time.monotonic() - started


def simulate(args, sources, cycles, work):
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("\n".join(PATTERN) + "\n")
    trace = work / "scan_out.log"
    if trace.exists():
        trace.unlink()
    plusargs = [f"+pattern={pattern_file}", f"+length={len(PATTERN)}", f"+cycles={cycles}", f"+log={trace}"]
    files = [str(BENCH), str(args.netlist)] + [str(path) for path in sources]

    if args.simulator == "verilator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_flush_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
                   "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "scan_flush"] + files
        seconds = run(command, args.timeout, work / "build.log")
        log(f"verilator build: {seconds:.0f} s")
        seconds = run([str(build / "scan_flush")] + plusargs, args.timeout, work / "run.log")
    else:
        image = work / "scan_flush.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image)] + files
        seconds = run(command, args.timeout, work / "build.log")
        log(f"icarus build: {seconds:.0f} s")
        seconds = run(["vvp", "-n", str(image)] + plusargs, args.timeout, work / "run.log")
    log(f"{args.simulator} run: {seconds:.0f} s for {cycles} shift cycles")

    text = (work / "run.log").read_text()
    if "SCAN DONE" not in text or not trace.exists():
        raise Failure(f"the bench did not complete (log {work / 'run.log'})")
    lines = trace.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise Failure(f"{trace} holds {len(lines)} lines, not {cycles} words of {CHAINS} bits")
    return lines


def compare(lines, chains):
    failures = []
    width = len(PATTERN)
    for k, chain in enumerate(chains):
        if chain is None:
            continue
        length, inversion = chain
        column = "".join(line[CHAINS - 1 - k] for line in lines)
        want = "".join(str(int(bit) ^ inversion) for bit in PATTERN)
        seen = column[length:length + width]
        wrong = sum(a != b for a, b in zip(seen, want)) + width - len(seen)
        if wrong == 0:
            log(f"chain {k}: pattern returned after {length} shifts")
            continue
        # Find where the pattern did come out, to tell a short chain from a broken one.
        inverse = "".join("1" if bit == "0" else "0" for bit in want)
        shifts = [shift for shift in range(len(column) - width + 1) if column[shift:shift + width] in (want, inverse)]
        where = f"found after {shifts[0]} shifts" if shifts else "not found at any shift"
        failures.append(f"chain {k}: {wrong} of {width} bits wrong after {length} shifts, pattern {where}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan flush of a stitched netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", default="bulbul_atw")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus runs a full netlist sooner than Verilator builds it")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and run")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    started = time.monotonic()
    problems = []
    try:
        if not args.netlist.is_file():
            raise Failure(f"no netlist at {args.netlist}")
        if not BENCH.is_file():
            raise Failure(f"no bench at {BENCH}")
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = read_netlist(args.netlist, args.top)
        log(f"netlist {args.netlist}: {len(netlist.instances)} instances")
        sources, pins = write_models(netlist, args.work, args.platform)
        chains, found = trace_chains(netlist, pins)
        problems += found
        traced = [chain for chain in chains if chain is not None]
        if traced:
            cycles = max(length for length, _ in traced) + len(PATTERN) + 16
            lines = simulate(args, sources, cycles, args.work)
            problems += compare(lines, chains)
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:      # a crash is never a pass
        problems.append(f"{type(error).__name__}: {error}")

    log(f"scan flush: {time.monotonic() - started:.0f} s")
    for problem in problems:
        log(f"SCAN FAIL {problem}")
    if problems:
        return 1
    log("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
