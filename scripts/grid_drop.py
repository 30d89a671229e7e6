# Static drop of the engine's supply at the workload's power, with each lane's current spread over its pins
#
# Run as: openroad -python -no_splash scripts/grid_drop.py --db 6_final.odb --power instances.tsv
#
# The drop is the sum of two parts, each taken at its worst node, which bounds
# the drop of the whole network from above. The lanes' part is solved here on
# the top's M7, M8 and M9 straps, fed at the bumps: each lane's current enters
# equally at every V6 via that lands on its M6 pins. The top's lower grid is
# left out of that part, which can only raise it. The standard cells' part is
# OpenROAD's analyze_power_grid with the lanes at no power.

import argparse
import csv
import os
import sys

import numpy as np


def fail(message):
    print(f"grid_drop: could not run: {message}", flush=True)
    os._exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--power", required=True, help="instance power, tab separated, total_w column")
parser.add_argument("--block-mw", type=float, help="power of each hardened block, where the power file gives none")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=1.9, help="percent of the supply (the top's share of the static drop)")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--out", default="build/grid_drop")
args = parser.parse_args()

try:
    import odb
    from openroad import Design, Tech
except ImportError as error:
    fail(f"run it under openroad -python ({error})")

for path in (args.db, args.power):
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(args.out, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Instance power
power = {}
with open(args.power) as file:
    reader = csv.DictReader(file, delimiter="\t")
    if reader.fieldnames is None or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
        fail(f"{args.power} has no instance and total_w columns")
    for row in reader:
        try:
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
        except ValueError:
            fail(f"unparsed line in {args.power}: {row}")

lanes = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        name = inst.getName()
        watts = power.get(name, 0.0)
        if watts == 0.0 and args.block_mw:
            watts = args.block_mw / 1e3
        if watts <= 0.0:
            fail(f"no power for {name} in {args.power}, and no --block-mw")
        box = inst.getBBox()
        lanes[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), watts)
if not lanes:
    fail("no hardened block in the database")

upper = ("M7", "M8", "M9")
resistance = {layer.getName(): layer.getResistance() for layer in tech.getDB().getTech().getLayers()}
for name in ("V6", "V7", "V8") + upper:
    if not resistance.get(name):
        fail(f"no resistance for {name} in the database")


def lane_of(x, y):
    for name, (x1, y1, x2, y2, _) in lanes.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return None


def lanes_part(net_name):
    net = block.findNet(net_name)
    bterm = block.findBTerm(net_name)
    if net is None or bterm is None:
        fail(f"no net or bump pins for {net_name}")

    index = {}
    names = []
    edges = []

    def node(layer, x, y):
        key = (layer, x, y)
        if key not in index:
            index[key] = len(names)
            names.append(key)
        return index[key]

    # Vias between M6 and M9; a V6 counts only on a lane's pin
    straps = []
    loads = {name: [] for name in lanes}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                if top not in upper:
                    continue
                x, y = box.getViaXY()
                cuts = [b for b in via.getBoxes() if b.getTechLayer().getType() == "CUT"]
                cut_layer = cuts[0].getTechLayer().getName()
                if bottom == "M6":
                    lane = lane_of(x, y)
                    if lane is None:
                        continue
                    loads[lane].append(node(bottom, x, y))
                edges.append((node(bottom, x, y), node(top, x, y), resistance[cut_layer] / len(cuts)))
            elif box.getTechLayer().getName() in upper:
                straps.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Bumps: a node on the M9 strap under each bump's centre
    sources = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            under = [s for s in straps if s[0] == "M9" and s[1] <= x <= s[3] and s[2] <= y <= s[4]]
            if not under:
                fail(f"{net_name} bump at ({x / dbu:.2f}, {y / dbu:.2f}) um is on no M9 strap")
            sources.add(node("M9", x, y))
    if not sources:
        fail(f"{net_name} has no bumps")

    # Strap segments between the nodes on each strap
    by_layer = {}
    for number, (layer, x, y) in enumerate(names):
        by_layer.setdefault(layer, []).append((x, y, number))
    for layer, x1, y1, x2, y2 in straps:
        vertical = (y2 - y1) > (x2 - x1)
        width = ((x2 - x1) if vertical else (y2 - y1)) / dbu
        on = [(y if vertical else x, number) for x, y, number in by_layer.get(layer, [])
              if x1 <= x <= x2 and y1 <= y <= y2]
        on.sort()
        for (a, first), (b, second) in zip(on, on[1:]):
            if b > a:
                edges.append((first, second, resistance[layer] * (b - a) / dbu / width))
            else:
                edges.append((first, second, 1e-4))

    # Nodal equations with the bumps at the supply, solved by conjugate
    # gradients with a diagonal preconditioner
    count = len(names)
    current = np.zeros(count)
    for name, nodes in loads.items():
        if not nodes:
            fail(f"{name} has no {net_name} via on its pins")
        current[nodes] += lanes[name][4] / args.supply / len(nodes)
    first = np.array([e[0] for e in edges])
    second = np.array([e[1] for e in edges])
    conductance = 1.0 / np.array([e[2] for e in edges])
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    fixed = np.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    inner = ~fixed[first] & ~fixed[second]
    first, second, conductance = first[inner], second[inner], conductance[inner]
    if np.any(diagonal == 0):
        fail(f"{net_name}: a node of the upper grid has no connection")

    def product(x):
        y = diagonal * x
        y -= np.bincount(first, conductance * x[second], count)
        y -= np.bincount(second, conductance * x[first], count)
        y[fixed] = x[fixed]
        return y

    rhs = np.where(fixed, 0.0, current)
    drop = np.zeros(count)
    residual = rhs - product(drop)
    step = residual / diagonal
    rho = residual @ step
    for _ in range(200000):
        if np.linalg.norm(residual) <= 1e-12 * np.linalg.norm(rhs):
            break
        scaled = product(step)
        alpha = rho / (step @ scaled)
        drop += alpha * step
        residual -= alpha * scaled
        preconditioned = residual / diagonal
        rho, rho_last = residual @ preconditioned, rho
        step = preconditioned + (rho / rho_last) * step
    else:
        fail(f"{net_name}: the solution did not converge; a part of the grid may have no bump")

    per_lane = {}
    for name, nodes in loads.items():
        per_lane[name] = (drop[nodes].max(), drop[nodes].mean(), len(nodes))
    return per_lane, count, len(sources)


def cells_part(net_name):
    voltage_file = os.path.join(args.out, f"{net_name}.cells.csv")
    commands = [f"set_pdnsim_net_voltage -net {net_name} -voltage "
                f"{args.supply if net_name == 'VDD' else 0.0}"]
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            watts = 0.0
        else:
            watts = power.get(name.replace("\\", ""), 0.0)
        commands.append(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts}")
    commands.append(f"analyze_power_grid -net {net_name} -voltage_file {voltage_file}")
    if os.path.exists(voltage_file):
        os.remove(voltage_file)
    try:
        design.evalTclString("\n".join(commands))
    except Exception as error:
        fail(f"analyze_power_grid on {net_name}: {error}")
    if not os.path.isfile(voltage_file):
        fail(f"analyze_power_grid wrote no {voltage_file}")
    voltages = []
    with open(voltage_file) as file:
        for row in csv.DictReader(file):
            voltages.append(float(row["Voltage"]))
    if not voltages:
        fail(f"no voltages in {voltage_file}")
    return args.supply - min(voltages) if net_name == "VDD" else max(voltages)


limit_v = args.limit / 100.0 * args.supply
failed = 0
for net_name in args.nets.split(","):
    per_lane, count, bumps = lanes_part(net_name)
    cells = cells_part(net_name)
    print(f"{net_name}: upper grid of {count} nodes fed at {bumps} bumps")
    for name in sorted(per_lane):
        worst, mean, vias = per_lane[name]
        print(f"  {name:10s} {lanes[name][4] * 1e3:6.1f} mW over {vias} vias: "
              f"worst {worst * 1e3:5.2f} mV, mean {mean * 1e3:5.2f} mV")
    lanes_worst = max(worst for worst, _, _ in per_lane.values())
    total = lanes_worst + cells
    good = total <= limit_v
    failed += not good
    print(f"{'PASS' if good else 'FAIL'}  {net_name}: {total * 1e3:.2f} mV ({100 * total / args.supply:.2f}%) "
          f"= lanes {lanes_worst * 1e3:.2f} mV + cells {cells * 1e3:.2f} mV, "
          f"limit {limit_v * 1e3:.2f} mV ({args.limit}%)")

if failed:
    print(f"grid_drop: {failed} net(s) over the limit", flush=True)
    os._exit(1)
print("grid_drop: every net within the limit", flush=True)
os._exit(0)
