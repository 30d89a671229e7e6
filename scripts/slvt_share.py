#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from a netlist (.v) or a database (.odb)."""

import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PERCENT = 25.0

# ASAP7 names end in the flavour: _75t_R, _75t_L, _75t_SL, _75t_SRAM
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fill and decap are counted by no one
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")

# openroad prints one master name a line between the markers
ODB_DUMP = """
read_db {database}
puts "MASTERS BEGIN"
foreach inst [[ord::get_db_block] getInsts] {{
    puts [[$inst getMaster] getName]
}}
puts "MASTERS END"
"""


def masters_from_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(#;]", text)
    if not modules:
        raise ValueError(f"{path}: no module found")
    # An instance reads: CELL [#(...)] NAME ( ; escaped names end at white space
    found = re.findall(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    return [cell for cell, _ in found if cell not in keywords]


def masters_from_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP.format(database=Path(path).resolve()))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        Path(script.name).unlink()
    lines = run.stdout.splitlines()
    if run.returncode or "MASTERS BEGIN" not in lines or "MASTERS END" not in lines:
        raise ValueError(f"{path}: openroad could not list the instances (exit {run.returncode})\n{run.stderr[-2000:]}")
    return lines[lines.index("MASTERS BEGIN") + 1:lines.index("MASTERS END")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a synthesised or final netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--name", help="the level, for the report")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        print(f"slvt_share: FAIL: {path} does not exist")
        return 2
    try:
        masters = masters_from_database(path) if path.suffix == ".odb" else masters_from_netlist(path)
    except (ValueError, OSError, subprocess.SubprocessError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 2

    flavours = collections.Counter()
    other = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match[1]] += 1
        else:
            other[master] += 1

    cells = sum(flavours.values())
    name = args.name or path.name
    if not cells:
        print(f"slvt_share: FAIL: {name} has no ASAP7 standard cell")
        return 2
    share = 100.0 * flavours["SL"] / cells
    print(f"{name}: {cells} standard cells: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("R", "L", "SL", "SRAM") if flavours[flavour]))
    if other:
        print(f"{name}: not counted (macros and blocks): " + ", ".join(f"{master} {count}" for master, count in sorted(other.items())))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}: {name} SLVT {share:.1f}% of cells (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
