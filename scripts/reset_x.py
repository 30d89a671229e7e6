#!/usr/bin/env python3
"""Four-state reset check of store_engine from its RTL, in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset_x_tb.sv"
RAM_MODEL = ROOT / "model" / "fakeram_256x64.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# clock_gate.v instantiates the kit's ICG, whose model is read where it lies
CELL_LIBRARY = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

ORDERS = ["fab_first", "core_first", "together"]

# The damage for the self-test: the AHB-Lite block's ready flop loses its reset
DAMAGED_FILE = "engine_ahb_regs.v"
DAMAGED_LINE = re.compile(r"(?m)^(\s*if \(!rst_n\) begin\n\s*phase\s*<= 1'b0;\n)(\s*ready\s*<= 1'b1;\n)")


class CannotRun(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def check(rtl, work, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        raise CannotRun(f"no RTL in {rtl}")
    for path in (BENCH, RAM_MODEL, CELL_LIBRARY):
        if not path.is_file():
            raise CannotRun(f"missing {path}")

    binary = work / "reset_x.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb",
               str(BENCH), *map(str, sources), str(RAM_MODEL), "-l", str(CELL_LIBRARY)]
    started = time.monotonic()
    result = run(command, timeout, work / "compile.log")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
    if result.returncode or errors or not binary.is_file():
        say("\n".join(errors[:20]) or (result.stdout + result.stderr)[-3000:])
        raise CannotRun(f"iverilog failed (exit {result.returncode}), see {work / 'compile.log'}")
    say(f"compiled {len(sources)} RTL files in {time.monotonic() - started:.1f} s")

    failed = {}
    for order in ORDERS:
        started = time.monotonic()
        result = run(["vvp", "-n", str(binary), f"+order={order}"], timeout, work / f"{order}.log")
        lines = [line for line in result.stdout.splitlines() if line.startswith("RESET_X")]
        for line in lines:
            say(f"  {line[8:]}")
        verdicts = [line for line in lines if re.match(r"RESET_X (PASS|FAIL) ", line)]
        if result.returncode or len(verdicts) != 1 or any(line.startswith("RESET_X ERROR") for line in lines):
            raise CannotRun(f"vvp failed for order {order} (exit {result.returncode}), see {work / (order + '.log')}")
        counts = {name: int(count) for name, count in
                  (re.match(r"RESET_X bad samples of (\S+): (\d+)", line).groups()
                   for line in lines if line.startswith("RESET_X bad samples"))}
        if verdicts[0].startswith("RESET_X FAIL"):
            failed[order] = counts
        say(f"  {order}: {time.monotonic() - started:.1f} s")
    return failed


def damaged_copy(source, work):
    target = work / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / DAMAGED_FILE
    text, count = DAMAGED_LINE.subn(r"\1", path.read_text())
    if count != 1:
        raise CannotRun(f"self-test: the reset of ready was not found in {DAMAGED_FILE}")
    path.write_text(text)
    say(f"self-test: {path} without 'ready <= 1'b1' under reset")
    return target


USAGE = """
tb/reset_x_tb.sv holds both resets for their minimum lengths with every input
known and both clocks running, and releases them in three orders: fabric
first, core first and together. It fails on an X or Z on a control output
after the release and the synchronisers' latency, on a handshake output that
is not low during reset, and on a data output that is unknown where the
interface does not allow it.

  scripts/reset_x.py                 the check, in build/reset_x
  scripts/reset_x.py --self-test     the same on a copy of the RTL without the
                                     reset of the AHB-Lite ready flop, which
                                     passes only if ahb_hreadyout is caught

Exit status 0 on a pass, 1 on a failure, and 2 when the check cannot run (a
missing tool or file, a compile error, a simulator crash or a time-out). The
last line starts with "reset_x:".
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_x", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the compile and for each run")
    parser.add_argument("--self-test", action="store_true", help="run on an RTL copy with one reset removed")
    args = parser.parse_args()

    work = args.work / "self_test" if args.self_test else args.work
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        rtl = damaged_copy(args.rtl, work) if args.self_test else args.rtl
        failed = check(rtl, work, args.timeout)
    except CannotRun as problem:
        say(f"reset_x: ERROR: {problem}")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        say("reset_x: ERROR: the script crashed")
        return 2
    elapsed = time.monotonic() - started

    if args.self_test:
        caught = [order for order in ORDERS if failed.get(order, {}).get("ahb_hreadyout", 0) > 0]
        if caught == ORDERS:
            say(f"reset_x: self-test PASS: ahb_hreadyout is unknown in every order, {elapsed:.0f} s")
            return 0
        say(f"reset_x: self-test FAIL: ahb_hreadyout is unknown only in {caught or 'no order'}")
        return 1
    if failed:
        outputs = sorted({name for counts in failed.values() for name in counts})
        say(f"reset_x: FAIL: {', '.join(outputs)} after reset in {', '.join(failed)}, {elapsed:.0f} s")
        return 1
    say(f"reset_x: PASS: no unknown control output after reset in {len(ORDERS)} orders, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
