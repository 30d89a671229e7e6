#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every scan chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "gate" / "scan_shift_tb.sv"
RAM_MODEL = ROOT / "model" / "fakeram_256x64.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")

# The kit's flops have no delay, so a flop behind a deeper clock buffer tree
# would take the value that its neighbour has just loaded. A 10 ps delay on
# every flop output keeps all loads on the old values.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLOP_DELAY = "#0.01"

WRITE_NETLIST = """read_db {database}
write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}
"""


class CannotRun(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def need_file(path, what):
    if not path.is_file():
        raise CannotRun(f"no {what}: {path}")


def need_tool(name):
    if shutil.which(name) is None:
        raise CannotRun(f"{name} is not installed")


# Chain records
def read_chains(path):
    need_file(path, "chain list")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("flop", "port"):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        kind, chain, scan_in, scan_out, clock, position, name, inverted = fields
        if not (chain.isdigit() and position.isdigit() and inverted in ("0", "1")):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        record = chains.setdefault(int(chain), {"scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                                                "flops": [], "inverted": None})
        if kind == "flop":
            if int(position) != len(record["flops"]) + 1:
                raise CannotRun(f"{path}:{number}: position {position} out of order")
            record["flops"].append(name.replace("\\", ""))
        else:
            if int(position) != len(record["flops"]) + 1:
                raise CannotRun(f"{path}:{number}: port row at {position} after {len(record['flops'])} flops")
            record["inverted"] = int(inverted)
    for chain, record in chains.items():
        if record["inverted"] is None:
            raise CannotRun(f"{path}: chain {chain} has no port row")
        if record["inverted"] != len(record["flops"]) % 2:
            raise CannotRun(f"{path}: chain {chain} of {len(record['flops'])} flops is recorded with "
                            f"inversion {record['inverted']}")
    if not chains:
        raise CannotRun(f"{path}: no chain")
    return chains


# Netlists
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_bodies(text):
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        found[match.group(1)] = match.group(2)
    return found


INSTANCE = re.compile(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def instances(body):
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(body) if cell not in KEYWORDS]


def ports(body):
    found = []
    for direction, high, low, names in re.findall(
            r"(?m)^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            found.append((direction, name.strip(), width))
    return found


def netlist_from_database(database, work, label):
    need_tool("openroad")
    netlist = work / f"{label}{database.stem}.v"
    script = work / f"{label}{database.stem}_write.tcl"
    script.write_text(WRITE_NETLIST.format(database=database.resolve(), netlist=netlist.resolve()))
    netlist.unlink(missing_ok=True)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out writing {netlist}")
    if run.returncode or not netlist.is_file():
        raise CannotRun(f"openroad could not write {netlist} (exit {run.returncode})\n{run.stderr[-2000:]}")
    say(f"wrote {netlist} from {database}")
    return netlist


def load_netlist(path, work, label):
    need_file(path, "netlist")
    if path.suffix == ".odb":
        path = netlist_from_database(path, work, label)
    return path, module_bodies(strip_comments(path.read_text(errors="replace")))


# Cell models
def cell_models(masters, work):
    # The kit has RVT models only, and the other flavours are renamed copies
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CannotRun(f"no cell models in {CELL_MODELS}")
    kit = ""
    for path in files:
        name = path.name
        text = path.read_text(errors="replace")
        text = re.sub(r"// Timing.*?(?=\bendmodule\b)", "", text, flags=re.S)
        kit += f"// {name}\n{text}\n"

    flops = 0

    def delayed(match):
        nonlocal flops
        flops += 1
        return f"{match.group(1)}buf {FLOP_DELAY} ({match.group(2)}, {match.group(3)});"

    parts = []
    for module in re.split(r"(?=`timescale)", kit):
        name = re.search(r"\bmodule\s+(\w+)", module)
        if name and re.match(r"(DFF|SDF)", name.group(1)):
            module = FLOP_OUTPUT.sub(delayed, module)
        parts.append(module)
    kit = "".join(parts)

    # The timing checks drive the delayed_ copies of the inputs and went with
    # the timing section, so the function reads the inputs themselves.
    kit = re.sub(r"(?m)^\s*wire delayed_(?!\w*__bar)[^;]*;\n", "", kit)
    kit = re.sub(r"\bdelayed_(\w+)", r"\1", kit)
    if flops == 0:
        raise CannotRun(f"no flop output found to delay in {CELL_MODELS}")

    defined = set(re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b", kit))
    flavours = set()
    missing = []
    physical = []
    for master in sorted(masters):
        if PHYSICAL.match(master):
            physical.append(master)
            continue
        match = FLAVOUR.match(master)
        if not match or match.group(1) not in defined:
            missing.append(master)
            continue
        flavours.add(match.group(2))
    if missing:
        raise CannotRun(f"no cell model for {', '.join(missing)}")

    models = work / "cells.v"
    with models.open("w") as out:
        for flavour in sorted(flavours):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", kit))
        for master in physical:
            out.write(f"module {master};\nendmodule\n")
    return models


# Bench
def dut_instance(top, top_ports, scan_width):
    connections = []
    for direction, name, width in top_ports:
        if name in ("core_clk", "fab_clk"):
            value = "clock"
        elif name in ("core_rst_n", "fab_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        if name in ("scan_in", "scan_out") and width != scan_width:
            raise CannotRun(f"{top}: {name} has {width} bits, scan_in {scan_width}")
        connections.append(f"        .{name}({value})")
    names = {name for _, name, _ in top_ports}
    for name in ("core_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in names:
            raise CannotRun(f"{top} has no port {name}")
    return f"    {top} dut (\n" + ",\n".join(connections) + "\n    );\n"


def streams(chains, segment, seed):
    generator = random.Random(seed)
    patterns = {}
    for chain in chains:
        alternating = [(cycle + chain) % 2 for cycle in range(segment)]
        scrambled = [generator.getrandbits(1) for _ in range(segment)]
        patterns[chain] = alternating + scrambled + [0] * segment
    return patterns


def simulate(args, work, netlists, models, instance, width, patterns, cycles):
    need_tool("iverilog")
    need_tool("vvp")
    need_file(BENCH, "testbench")
    need_file(RAM_MODEL, "macro model")
    (work / "scan_shift_dut.svh").write_text(instance)
    stimulus = work / "stimulus.txt"
    with stimulus.open("w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[bit][cycle]) if bit in patterns else "0"
                              for bit in reversed(range(width))) + "\n")

    binary = work / "scan_shift.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", "-I", str(work),
               f"-DSCAN_CHAINS={width}", f"-DSCAN_CYCLES={cycles}",
               str(BENCH), *map(str, netlists), str(RAM_MODEL), str(models)]
    say(f"compiling: {' '.join(command)}")
    started = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"iverilog timed out after {args.timeout} s")
    (work / "compile.log").write_text(run.stdout + run.stderr)
    if run.returncode or not binary.is_file():
        raise CannotRun(f"iverilog failed (exit {run.returncode}):\n{(run.stdout + run.stderr)[-3000:]}")
    say(f"compiled in {time.monotonic() - started:.0f} s")

    log = work / "scan_out.txt"
    log.unlink(missing_ok=True)
    started = time.monotonic()
    try:
        run = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+log={log}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"vvp timed out after {args.timeout} s")
    (work / "simulate.log").write_text(run.stdout + run.stderr)
    if run.returncode or f"{cycles} cycles done" not in run.stdout:
        raise CannotRun(f"vvp failed (exit {run.returncode}):\n{(run.stdout + run.stderr)[-3000:]}")
    say(f"simulated {cycles} cycles in {time.monotonic() - started:.0f} s")

    lines = log.read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CannotRun(f"{log}: expected {cycles} lines of {width} bits")
    return {bit: "".join(line[width - 1 - bit] for line in lines) for bit in patterns}


# Judgement
def judge(length, inverted, sent, seen, segment):
    flip = {"0": "1", "1": "0"}
    wanted = "".join(str(bit ^ inverted) for bit in sent)
    after = seen[length:]
    unknown = sum(1 for bit in after if bit not in "01")

    # Length found: where a run of the pseudo-random pattern comes out
    key_start = segment + segment // 2
    key = "".join(str(bit) for bit in sent[key_start:key_start + 64])
    found = None
    for polarity, text in ((0, key), (1, "".join(flip[bit] for bit in key))):
        position = seen.find(text)
        if position >= 0:
            found = (position - key_start, polarity)
            break

    mismatches = []
    for start in (0, segment):
        stop = min(start + segment + length, len(seen))
        errors = sum(1 for cycle in range(start + length, stop) if seen[cycle] != wanted[cycle - length])
        mismatches.append(errors)

    passed = found == (length, inverted) and unknown == 0 and not any(mismatches)
    return {"found": found, "unknown": unknown, "mismatches": mismatches, "passed": passed}


def expected_chains(args, work):
    own = read_chains(args.chains)
    if not args.lane_netlist:
        return own, {}
    if not args.lane_chains:
        raise CannotRun("--lane-netlist needs --lane-chains")
    lane_path, lane_bodies = load_netlist(args.lane_netlist, work, "lane_")
    if "store_lane" not in lane_bodies:
        raise CannotRun(f"{lane_path} has no module store_lane")
    lane = read_chains(args.lane_chains)
    return own, {"path": lane_path, "bodies": lane_bodies, "chains": lane}


def check(args, work, netlist_path=None):
    top_path, top_bodies = load_netlist(netlist_path or args.netlist, work, "")
    if args.top not in top_bodies:
        raise CannotRun(f"{top_path} has no module {args.top}")
    own, lane = expected_chains(args, work)

    netlists = [top_path]
    bodies = dict(top_bodies)
    chains = {}
    for chain, record in own.items():
        chains[chain] = {"length": len(record["flops"]), "inverted": record["inverted"],
                         "clock": record["clock"], "through": ""}
    scan_cells = {args.top: sum(len(record["flops"]) for record in own.values())}

    top_ports = ports(top_bodies[args.top])
    width = next((w for d, name, w in top_ports if name == "scan_in"), 0)
    if lane:
        netlists.append(lane["path"])
        for name, body in lane["bodies"].items():
            if name != "store_lane" and name in bodies:
                raise CannotRun(f"module {name} is defined in both netlists")
            bodies[name] = body
        lanes = [name for cell, name in instances(top_bodies[args.top]) if cell == "store_lane"]
        for chain in range(width):
            if chain in chains:
                continue
            index, part = divmod(chain, 2)
            record = lane["chains"].get(part)
            if record is None or index >= len(lanes):
                raise CannotRun(f"scan_in[{chain}] is on no chain of the top or of a lane")
            chains[chain] = {"length": len(record["flops"]), "inverted": record["inverted"],
                             "clock": record["clock"], "through": f"u_lane{index}"}
        scan_cells["store_lane"] = sum(len(record["flops"]) for record in lane["chains"].values())
    if sorted(chains) != list(range(width)):
        raise CannotRun(f"chains {sorted(chains)} do not match scan_in[{width - 1}:0] of {args.top}")

    # Every scan flop of a module must sit on one of its recorded chains
    masters = set()
    for name, body in bodies.items():
        cells = instances(body)
        masters.update(cell for cell, _ in cells)
        if name in scan_cells:
            count = sum(1 for cell, _ in cells if SCAN_FLOP.match(cell))
            if count != scan_cells[name]:
                raise CannotRun(f"{name} has {count} scan flops, its chain list {scan_cells[name]}")
    masters -= set(bodies) | {"fakeram_256x64"}
    models = cell_models(masters, work)

    longest = max(record["length"] for record in chains.values())
    segment = longest + 64
    cycles = 3 * segment
    patterns = streams(chains, segment, args.seed)
    instance = dut_instance(args.top, top_ports, width)
    seen = simulate(args, work, netlists, models, instance, width, patterns, cycles)

    say("")
    say(f"{'chain':>5}  {'clock':9} {'through':8} {'expected':>8} {'found':>8}  {'X after fill':>12}  "
        f"{'alternating':>11}  {'random':>6}  verdict")
    results = {}
    for chain in sorted(chains):
        record = chains[chain]
        result = judge(record["length"], record["inverted"], patterns[chain], seen[chain], segment)
        results[chain] = result
        if result["found"] is None:
            found = "none"
        else:
            found = f"{result['found'][0]}{'~' if result['found'][1] else ''}"
        expected = f"{record['length']}{'~' if record['inverted'] else ''}"
        say(f"{chain:>5}  {record['clock']:9} {record['through'] or '-':8} {expected:>8} {found:>8}  "
            f"{result['unknown']:>12}  {result['mismatches'][0]:>11}  {result['mismatches'][1]:>6}  "
            f"{'PASS' if result['passed'] else 'FAIL'}")
    say("(~ marks a chain that inverts, with an odd number of flops)")
    return results


# Self-test on a damaged copy
def damage(netlist, chains, work):
    text = netlist.read_text(errors="replace")
    cut_chain, swap_chain = sorted(chains)[:2]
    cut = chains[cut_chain]["flops"][len(chains[cut_chain]["flops"]) // 2]
    swap_flops = chains[swap_chain]["flops"]
    first, second = swap_flops[len(swap_flops) // 2], swap_flops[len(swap_flops) // 2 + 1]

    def si_span(name):
        match = re.search(r"(?m)^\s*\w+\s+" + re.escape("\\" + name if not re.fullmatch(r"[A-Za-z_]\w*", name)
                                                          else name) + r"\s*\(", text)
        if not match:
            raise CannotRun(f"self-test: flop {name} not found in {netlist}")
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end())
        if not pin or text.find(";", match.end()) < pin.start():
            raise CannotRun(f"self-test: flop {name} has no SI pin in {netlist}")
        return pin.span(1)

    spans = {name: si_span(name) for name in (cut, first, second)}
    nets = {name: text[start:stop] for name, (start, stop) in spans.items()}
    changes = {cut: "", first: nets[second], second: nets[first]}
    for name in sorted(spans, key=lambda item: spans[item][0], reverse=True):
        start, stop = spans[name]
        text = text[:start] + changes[name] + text[stop:]
    damaged = work / f"{netlist.stem}_damaged.v"
    damaged.write_text(text)
    say(f"self-test: chain {cut_chain} cut at the SI pin of {cut}")
    say(f"self-test: chain {swap_chain} with the SI nets of {first} and {second} swapped")
    return damaged, cut_chain, swap_chain


def self_test(args, work):
    top_path, _ = load_netlist(args.netlist, work, "")
    own = read_chains(args.chains)
    damaged, cut_chain, swap_chain = damage(top_path, own, work)
    results = check(args, work, damaged)
    failed = sorted(chain for chain, result in results.items() if not result["passed"])
    if failed == sorted((cut_chain, swap_chain)):
        say(f"scan_shift: self-test PASS: the damaged chains {cut_chain} and {swap_chain} fail, "
            f"the other {len(results) - 2} pass")
        return 0
    say(f"scan_shift: self-test FAIL: chains {failed} fail, expected exactly {cut_chain} and {swap_chain}")
    return 1


USAGE = """
The netlist is simulated in Icarus Verilog in shift mode: scan_en and
test_mode high, both resets held inactive through the synchroniser bypass,
every other input low, and both clocks at 100 MHz in phase. Each chain takes an
alternating pattern, then a pseudo-random one, then zeros. A chain passes when
its scan_out repeats its scan_in after exactly the number of flops recorded
for it, inverted once for each SDFH (whose only output is QN), with no unknown
bit once the chain is full.

Lane, on the final netlist:
  scripts/scan_shift.py --top store_lane \\
      --netlist build/store_lane/results/asap7/store_lane/base/6_final.v \\
      --chains build/store_lane/results/asap7/store_lane/base/scan_chains.tsv

Engine, with the lane netlist as the store_lane module:
  scripts/scan_shift.py --top store_engine \\
      --netlist build/store_engine/results/asap7/store_engine/base/6_final.v \\
      --chains build/store_engine/results/asap7/store_engine/base/scan_chains.tsv \\
      --lane-netlist build/store_lane/results/asap7/store_lane/base/6_final.v \\
      --lane-chains build/store_lane/results/asap7/store_lane/base/scan_chains.tsv

A netlist can also be given as an .odb, which openroad writes out first
without taps, fillers and decaps. --self-test cuts one link and swaps two in a
copy of the --netlist and passes only if exactly those two chains fail.

Exit status 0 when every chain passes, 1 when a chain fails, and 2 when the
check cannot run (a missing file, tool or cell model, a simulator error or a
time-out). The last line starts with "scan_shift:". Icarus runs in one thread,
for about 4 minutes on the lane and 55 minutes on the engine.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="top module of --netlist (store_lane or store_engine)")
    parser.add_argument("--netlist", required=True, type=Path, help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.tsv written by the flow")
    parser.add_argument("--lane-netlist", type=Path, help="netlist (.v or .odb) holding the store_lane module")
    parser.add_argument("--lane-chains", type=Path, help="the lane's scan_chains.tsv")
    parser.add_argument("--work", type=Path, help="work folder (default build/scan_shift/TOP)")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each of compile and simulation")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random pattern")
    parser.add_argument("--self-test", action="store_true", help="damage two chains of a copy and expect them to fail")
    args = parser.parse_args()

    work = args.work or ROOT / "build" / "scan_shift" / args.top
    if args.self_test:
        work = work / "self_test"
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if args.self_test:
            return self_test(args, work)
        results = check(args, work)
    except CannotRun as problem:
        say(str(problem))
        say(f"scan_shift: ERROR: {str(problem).splitlines()[0]}")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        say("scan_shift: ERROR: the script crashed")
        return 2
    failed = [chain for chain, result in results.items() if not result["passed"]]
    elapsed = time.monotonic() - started
    if failed:
        say(f"scan_shift: FAIL: {len(failed)} of {len(results)} chains of {args.top} "
            f"({', '.join(map(str, failed))}), {elapsed:.0f} s")
        return 1
    say(f"scan_shift: PASS: {len(results)} chains of {args.top}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
