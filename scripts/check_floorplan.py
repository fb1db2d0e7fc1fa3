"""Usage: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS [LIMITS]
"""

import re
import sys
import tomllib

import odb

TOLERANCE_UM = 0.05
CHAIN_COUNT = 8
SYNCHRONISER_FIRST = re.compile(r"sync.*/sync_first_stage")
EXPECTED_MACROS = {"fakeram7_256x34": 8, "fakeregfile_64x64": 8, "fakeregfile_32x46": 1}
PORT_SIDES = [
    (r"enq_|ret_", "west"),
    (r"tagw_|fetch_", "north"),
    (r"l2_", "south"),
    (r"apb_|clk$|rst_n$|scan_", "east"),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def report(self, line):
        print(f"check_floorplan: {line}")


def microns(value, dbu):
    return value / dbu


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def scan_successors(net):
    """Scan inputs and scan ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_buffer(master):
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            elif master.getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif master.getName().startswith("DLL") and pin == "D":
                found.append(("latch", inst))
    return found


def trace_chains(block, check):
    """Follows each chain from scan_in[i] to its scan_out port; returns (flops, last flop) per chain."""
    chains = []
    for index in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            check.expect(False, f"scan_in[{index}] is missing or unconnected")
            continue
        net, length, last, visited = bterm.getNet(), 0, "", set()
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                check.expect(False, f"chain {index} forks or breaks after {length} flops at {last or 'its input'}: {len(successors)} scan loads")
                break
            kind, item = successors[0]
            if kind == "port":
                check.expect(item == f"scan_out[{index}]", f"chain {index} ends at {item}")
                break
            if item.getName() in visited:
                check.expect(False, f"chain {index} loops at {item.getName()}")
                break
            visited.add(item.getName())
            if kind == "flop":
                length += 1
                last = item.getName()
                net = item.findITerm("QN").getNet()
            else:
                net = item.findITerm("Q").getNet()
        chains.append((length, last))
    return chains


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    database_path, settings_path = sys.argv[1], sys.argv[2]
    limits_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/kathak_ipf.limits.toml"

    settings = read_settings(settings_path)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, database_path) or database
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = database.getTech()
    check = Check()

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply_layer = limits["routing"]["top_supply_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the specification's top signal layer is {top_layer}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, signals route from M2")
    top_level = tech.findLayer(top_layer).getRoutingLevel()

    # outline
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = microns(core.dx(), dbu)
    core_height = microns(core.dy(), dbu)
    aspect = float(settings["CORE_ASPECT"])
    check.report(f"core {core_width:.3f} x {core_height:.3f} um, die {microns(die.dx(), dbu):.3f} x {microns(die.dy(), dbu):.3f} um")
    check.expect(abs(core_width / core_height - aspect) <= 0.01 * aspect,
                 f"core aspect ratio {core_width / core_height:.3f}, target {aspect}")

    # utilization: cells, taps and macros over the core
    target = float(settings["CORE_UTILIZATION_TARGET"])
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    flops = {"scan": 0, "plain": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.isBlock():
            macro_area += area
            macros.append(inst)
            continue
        cell_area += area
        name = master.getName()
        if name.startswith("SDF"):
            flops["scan"] += 1
        elif name.startswith("DFF"):
            flops["plain"].append(inst.getName())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    check.report(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {target}% at the outline")
    check.expect(target - 1.0 <= utilization <= target + 4.0,
                 f"utilization {utilization:.1f}% lies outside {target - 1.0:.0f} to {target + 4.0:.0f}%")

    # scan flops
    check.report(f"{flops['scan']} scan flops, {len(flops['plain'])} other flops")
    check.expect(flops["scan"] > 0 and not flops["plain"],
                 f"flops without scan: {flops['plain'][:5]}")
    chains = trace_chains(block, check)
    lengths = [length for length, _ in chains]
    check.report(f"{len(chains)} scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    check.expect(len(chains) == CHAIN_COUNT, f"{len(chains)} scan chains, expected {CHAIN_COUNT}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one flop")
    check.expect(sum(lengths) == flops["scan"], f"the chains hold {sum(lengths)} of {flops['scan']} scan flops")
    for index, (_, last) in enumerate(chains):
        check.expect(not SYNCHRONISER_FIRST.search(last), f"chain {index} ends on the synchroniser stage {last}")

    # macros: count, orientation, inside the core, apart
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    for master, count in EXPECTED_MACROS.items():
        check.expect(len(by_master.get(master, [])) == count,
                     f"{len(by_master.get(master, []))} {master}, expected {count}")
    for inst in macros:
        box = inst.getBBox()
        check.expect(inst.getOrient() in ("R0", "MY"),
                     f"{inst.getName()} is {inst.getOrient()}, only R0 and MY keep its M4 pins on the track grid")
        check.expect(inst.isFixed(), f"{inst.getName()} is not fixed")
        check.expect(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and
                     box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
                     f"{inst.getName()} lies outside the core")
    for index, inst in enumerate(macros):
        for other in macros[index + 1:]:
            a, b = inst.getBBox(), other.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            check.expect(not overlap, f"{inst.getName()} overlaps {other.getName()}")

    tolerance = TOLERANCE_UM * dbu
    tags = by_master.get("fakeram7_256x34", [])
    buffers = by_master.get("fakeregfile_64x64", [])
    queues = by_master.get("fakeregfile_32x46", [])
    check.expect(all(abs(inst.getBBox().yMin() - core.yMin()) <= tolerance for inst in tags),
                 "tag macros are not flush with the south core edge")
    check.expect(all(abs(core.yMax() - inst.getBBox().yMax()) <= tolerance for inst in buffers),
                 "buffer macros are not flush with the north core edge")
    if tags:
        check.expect(abs(min(inst.getBBox().xMin() for inst in tags) - core.xMin()) <= tolerance,
                     "the tag row does not start at the west core edge")
        check.expect(max(inst.getBBox().xMax() for inst in tags) - core.xMin() < 0.75 * core.dx(),
                     "the tag row reaches the east part of the south edge")
    if buffers:
        check.expect(abs(core.xMax() - max(inst.getBBox().xMax() for inst in buffers)) <= tolerance,
                     "the buffer row does not end at the east core edge")
        check.expect(min(inst.getBBox().xMin() for inst in buffers) - core.xMin() > 0.1 * core.dx(),
                     "the buffer row reaches the west part of the north edge")
    for inst in queues:
        box = inst.getBBox()
        middle = (box.yMin() + box.yMax()) / 2
        check.expect(abs(box.xMin() - core.xMin()) <= tolerance, "the queue macro is not flush with the west core edge")
        check.expect(inst.getOrient() == "MY", "the queue macro's pins do not face east")
        check.expect(abs(middle - (core.yMin() + core.yMax()) / 2) <= 0.1 * core.dy(),
                     "the queue macro is not at mid-height")

    # channels: a pin edge faces a channel with rows, a back abuts or leaves a channel
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    least_channel = (2 * halo_x + 2.0) * dbu
    for inst in macros:
        box = inst.getBBox()
        pins_west = inst.getOrient() == "R0"
        for other in macros:
            other_box = other.getBBox()
            if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if other_box.xMax() <= box.xMin():
                gap, facing_pins = box.xMin() - other_box.xMax(), pins_west
            elif other_box.xMin() >= box.xMax():
                gap, facing_pins = other_box.xMin() - box.xMax(), not pins_west
            else:
                continue
            if gap > 4 * least_channel:
                continue
            if facing_pins:
                check.expect(gap >= least_channel,
                             f"{inst.getName()} has {gap / dbu:.2f} um before its pins, under {least_channel / dbu:.2f}")
            else:
                check.expect(gap == 0 or gap >= least_channel,
                             f"{inst.getName()} leaves a {gap / dbu:.2f} um sliver behind its back")
        pin_x = box.xMin() if pins_west else box.xMax()
        check.expect(abs(pin_x - (core.xMin() if pins_west else core.xMax())) > tolerance,
                     f"{inst.getName()} faces its pins into the core edge")

    # keep-outs: no row within the row halo of a macro
    for inst in macros:
        box = inst.getBBox()
        intruders = [row.getName() for row in block.getRows()
                     if row.getBBox().xMin() < box.xMax() + halo_x * dbu and box.xMin() - halo_x * dbu < row.getBBox().xMax()
                     and row.getBBox().yMin() < box.yMax() + halo_y * dbu and box.yMin() - halo_y * dbu < row.getBBox().yMax()]
        check.expect(not intruders, f"{len(intruders)} rows lie within the keep-out of {inst.getName()}, such as {intruders[:1]}")

    # pins: every port placed on its edge, at or under the top signal layer
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.expect(layers == {top_supply_layer}, f"supply pin {name} on {sorted(layers)}, expected {top_supply_layer}")
            continue
        expected = next((side for pattern, side in PORT_SIDES if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            check.expect(False, f"port {name} is not placed")
            continue
        for pin in pins:
            box = pin.getBBox()
            sides = []
            if box.xMin() <= die.xMin():
                sides.append("west")
            if box.xMax() >= die.xMax():
                sides.append("east")
            if box.yMin() <= die.yMin():
                sides.append("south")
            if box.yMax() >= die.yMax():
                sides.append("north")
            check.expect(expected in sides, f"port {name} is on {sides or 'no edge'}, expected {expected}")
            for shape in pin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                check.expect(0 < level <= top_level, f"port {name} is on {shape.getTechLayer().getName()}")

    for failure in check.failures:
        check.report(f"FAIL {failure}")
    if check.failures:
        check.report(f"{len(check.failures)} failures")
        sys.exit(1)
    check.report("PASS")


main()
