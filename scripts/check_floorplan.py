"""Usage: openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb SETTINGS.mk"""
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
EDGE_CLEARANCE_UM = 20.0
ROW_HEIGHT_UM = 0.27                   # a gap below one row counts as flush
RESET_DISTANCE_UM = 5.0
BUFFER_DEPTH = 12
LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
ORIENTATIONS = {"R0", "MY"}
CHAIN_CLOCKS = ["mclk", "mclk", "mclk", "mclk", "cclk", "cclk", "nclk", "rclk"]
SYNC_FIRST_STAGE = re.compile(r"\.meta(\\?\[|\$|$)")

# Edge of each port, first match wins
PIN_EDGES = [
    (r"(cpu|noc|mem)_tap_ptr\[\d+\]$", "west"),
    (r"(cpu|noc|mem)_start$", "west"),
    (r"(cpu|noc|mem)_(force_ptr|force_en)\[\d+\]$", "east"),
    (r"(cpu|noc|mem)_(match|stall)$", "east"),
    (r"axi_", "south"),
    (r"(mclk|nclk|mrst_n|nrst_n)$", "south"),
    (r"(reg_|scan_|test_mode$)", "north"),
    (r"(cclk|rclk|crst_n|rrst_n)$", "north"),
]
RESET_OF_CLOCK = {"mclk": "mrst_n", "cclk": "crst_n", "nclk": "nrst_n", "rclk": "rrst_n"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(block, box):
    x0, y0, x1, y1 = corners(box)
    return microns(block, x1 - x0) * microns(block, y1 - y0)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# SETTINGS
def check_settings(path):
    found = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S*)", line)
            if match and match.group(1) in LAYERS:
                found[match.group(1)] = match.group(2)
    for key, wanted in LAYERS.items():
        report(f"layers/{key}", found.get(key) == wanted, f"{found.get(key, 'not set')}, plan {wanted}")


# FLOORPLAN
def check_floorplan(block):
    core = block.getCoreArea()
    used = 0.0
    spares = 0.0
    for inst in block.getInsts():
        used += area(block, inst.getBBox())
        if inst.getName().startswith("spare_"):
            spares += area(block, inst.getBBox())
    utilization = 100.0 * used / area(block, core)
    without = 100.0 * (used - spares) / area(block, core)
    report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% at the floorplan with spare cells, {without:.2f}% without, "
           f"plan {TARGET_UTILIZATION:.0f}%")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros/count", len(macros) == 8, f"{len(macros)} macros, plan 8")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = corners(inst.getBBox())
        report(f"macros/orientation/{name}", inst.getOrient() in ORIENTATIONS, inst.getOrient())
        report(f"macros/fixed/{name}", inst.getPlacementStatus() in ("FIRM", "LOCKED"),
               inst.getPlacementStatus())
        gaps = [box[0] - core.xMin(), core.xMax() - box[2], box[1] - core.yMin(), core.yMax() - box[3]]
        gaps = [microns(block, gap) for gap in gaps]
        legal = all(gap < ROW_HEIGHT_UM or gap >= EDGE_CLEARANCE_UM for gap in gaps) and min(gaps) >= 0
        report(f"macros/edge/{name}", legal,
               "gaps to the core edge " + " ".join(f"{gap:.2f}" for gap in gaps) + " um")
        halo = inst.getHalo()
        report(f"keepout/halo/{name}", halo is not None and min(
            halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0, "halo set" if halo else "no halo")
        boxes.append((name, box))

    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            report(f"macros/overlap/{name}", not overlap(box, other_box), f"against {other}")

    blockages = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    report("keepout/blockages", len(blockages) > 0, f"{len(blockages)} soft placement blockages")
    regions = [region.getName() for region in block.getRegions()]
    report("keepout/regions", len(regions) == 2, f"regions {' '.join(regions) or 'none'}")

    crowded = 0
    for row in block.getRows():
        row_box = corners(row.getBBox())
        for _, box in boxes:
            if overlap(row_box, box):
                crowded += 1
    report("keepout/rows", crowded == 0, f"{crowded} rows run under a macro")


# BANK PAIR REGISTERS
def check_regions(block):
    for region in block.getRegions():
        box = corners(region.getBoundaries()[0])
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        outside = [inst.getName() for inst in members if not (
            box[0] <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box[2]
            and box[1] <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box[3])]
        report(f"keepout/region/{region.getName()}", bool(members) and not outside,
               f"{len(members)} registers, {len(outside)} outside the channel")


# POWER GRID
def check_fifo_straps(block):
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        net = block.findNet(name)
        for wire in net.getSWires() if net is not None else []:
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "M5":
                    straps[name].append(corners(shape))
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeregfile_64x64":
            continue
        box = corners(inst.getBBox())
        height = box[3] - box[1]
        crossing = {name: sum(1 for strap in found if strap[0] >= box[0] and strap[2] <= box[2]
                              and min(strap[3], box[3]) - max(strap[1], box[1]) >= 0.9 * height)
                    for name, found in straps.items()}
        report(f"grid/fifo_straps/{inst.getName()}", min(crossing.values()) > 0,
               f"M5 straps across it: VDD {crossing['VDD']}, VSS {crossing['VSS']}")


# PINS
def pin_edge(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None
    box = pins[0].getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        edge = pin_edge(block, bterm)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, plan {wanted}")
    report("pins/edges", not wrong, "; ".join(wrong[:10]) or "every signal port on its edge")

    for clock, reset in RESET_OF_CLOCK.items():
        boxes = []
        for name in (clock, reset):
            bterm = block.findBTerm(name)
            pins = bterm.getBPins() if bterm else []
            boxes.append(pins[0].getBBox() if pins else None)
        if None in boxes:
            report(f"pins/reset/{reset}", False, "not placed")
            continue
        distance = microns(block, abs(boxes[0].xMin() - boxes[1].xMin()) + abs(boxes[0].yMin() - boxes[1].yMin()))
        report(f"pins/reset/{reset}", distance <= RESET_DISTANCE_UM, f"{distance:.2f} um from {clock}")


# SCAN CHAINS
def clock_root(net):
    for _ in range(24):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        net = None
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK"):
                net = iterm.getNet()
    return None


def single_input(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


# SI pins fed by the net, directly or through repair buffers
def scan_loads(net, scan_flops):
    found = []
    frontier = [net]
    for _ in range(BUFFER_DEPTH):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                    found.append(inst)
                elif inst.getMaster().getName().startswith(("BUF", "INV")):
                    pins = single_input(inst)
                    if pins is not None and pins[1].getNet() is not None:
                        following.append(pins[1].getNet())
        frontier = following
    return found


def driver_behind_buffers(net):
    for _ in range(BUFFER_DEPTH):
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV")):
            return inst
        pins = single_input(inst)
        net = pins[0].getNet() if pins is not None else None
    return None


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")}
    stitched = set()
    lengths = []
    for chain, wanted_clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        length = 0
        last = None
        clocks = set()
        while net is not None:
            loads = scan_loads(net, scan_flops)
            if len(loads) != 1 or loads[0].getName() in stitched:
                break
            last = loads[0]
            stitched.add(last.getName())
            clocks.add(clock_root(last.findITerm("CLK").getNet()))
            length += 1
            net = last.findITerm("QN").getNet()
        lengths.append(length)
        out = block.findBTerm(f"scan_out[{chain}]")
        source = driver_behind_buffers(out.getNet()) if out is not None else None
        reaches = last is not None and source is not None and source.getName() == last.getName()
        report(f"chains/{chain}/clock", clocks == {wanted_clock},
               f"{length} flops on {' '.join(sorted(str(clock) for clock in clocks)) or 'nothing'}, plan {wanted_clock}")
        report(f"chains/{chain}/scan_out", reaches,
               f"ends on {last.getName() if last is not None else 'nothing'}")
        report(f"chains/{chain}/end", last is not None and not SYNC_FIRST_STAGE.search(last.getName()),
               "last flop is not a synchronizer's first stage")
    report("chains/coverage", stitched == scan_flops,
           f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")
    for clock in sorted(set(CHAIN_CLOCKS)):
        sizes = [lengths[chain] for chain, owner in enumerate(CHAIN_CLOCKS) if owner == clock]
        report(f"chains/balance/{clock}", max(sizes) - min(sizes) <= 1,
               "lengths " + " ".join(str(size) for size in sizes))


def main(arguments):
    if len(arguments) != 3:
        print(__doc__)
        return 2
    floorplan_path, placed_path, settings_path = arguments
    check_settings(settings_path)
    _, floorplan = load(floorplan_path)
    check_floorplan(floorplan)
    check_fifo_straps(floorplan)
    _, placed = load(placed_path)
    check_regions(placed)
    check_pins(placed)
    check_chains(placed)
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL check could not run: {error}")
        status = 1
    sys.exit(status)
