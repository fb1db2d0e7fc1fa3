import argparse
import collections
import gzip
import itertools
import pathlib
import re
import sys

import numpy
import odb

# spare mix of one cluster, in groups that each take one free span of a row
# with their own tie cells
MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4f_ASAP7_75t_L",
    "dff": "SDFHx1_ASAP7_75t_R",
}
TIES = {0: "TIELOx1_ASAP7_75t_L", 1: "TIEHIx1_ASAP7_75t_L"}
# Groups fit the 2.3 um free spans of the rows between the tag macros.
GROUPS = [
    ["nand2", "nand2", "nand2", "nand2", "buf"],
    ["oa21", "oa21", "buf"],
    ["nor2", "nor2", "nor2", "inv", "inv"],
    ["inv", "inv", "ao21", "ao22", "xor2"],
    ["dff"],
    ["dff"],
]
LIBRARY_FILES = {
    "L": ["asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
          "asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"],
    "R": ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"],
}
REGISTER_PATTERN = re.compile(r"^(SDFH|DFF|DLL)")


def library_cells(folder):
    texts = []
    for names in LIBRARY_FILES.values():
        for name in names:
            path = folder / name
            opener = gzip.open if name.endswith(".gz") else open
            with opener(path, "rt") as handle:
                texts.append(handle.read())
    text = "\n".join(texts)
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    bodies = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        bodies[name] = text[start:end]
    return bodies


def evaluate(condition, values):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda found: f"values['{found.group(1)}']", expression)
    return eval(expression)


# The input levels of least leakage at TT. State pins that are not inputs
# (a flop's QN) are averaged over, because a spare flop powers up at random.
def quiet_levels(body):
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body)
    inputs = [name for name, direction in pins if direction == "input"]
    outputs = [name for name, direction in pins if direction == "output"]
    states = []
    for block in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
        content = block.group(1)
        if "VSS" in content:
            continue
        when = re.search(r'when\s*:\s*"([^"]*)"', content)
        value = float(re.search(r"value\s*:\s*([-0-9.eE+]+)", content).group(1))
        if when:
            states.append((when.group(1), value))
    if not inputs or not states:
        sys.exit(f"spare_plan: no inputs or state leakage in {body[:60]!r}")
    best = None
    for levels in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, levels))
        matched = []
        for others in itertools.product((0, 1), repeat=len(outputs)):
            values.update(zip(outputs, others))
            matched += [value for when, value in states if evaluate(when, values)]
        if not matched:
            continue
        leakage = sum(matched) / len(matched)
        if best is None or leakage < best[0]:
            best = (leakage, dict(zip(inputs, levels)))
    if best is None:
        sys.exit("spare_plan: no leakage state matched")
    uniform = {}
    for level in (0, 1):
        values = dict.fromkeys(inputs, level)
        matched = []
        for others in itertools.product((0, 1), repeat=len(outputs)):
            values.update(zip(outputs, others))
            matched += [value for when, value in states if evaluate(when, values)]
        uniform[level] = sum(matched) / len(matched)
    return best[0], best[1], uniform


# A group takes one tie cell where tying all its inputs to one level leaks at
# most 2% more than each cell at its own best levels.
def group_levels(group, quiet):
    best = sum(quiet[kind][0] for kind in group)
    needed = {level for kind in group for level in quiet[kind][1].values()}
    if len(needed) > 1:
        for level in (0, 1):
            if sum(quiet[kind][2][level] for kind in group) <= 1.02 * best:
                return [dict.fromkeys(quiet[kind][1], level) for kind in group]
    return [quiet[kind][1] for kind in group]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


# free intervals of every row line, from all cells but fill
def free_intervals(block):
    rows = collections.defaultdict(list)
    for row in block.getRows():
        x, y = row.getOrigin()
        site = row.getSite()
        rows[y].append((x, x + row.getSiteCount() * site.getWidth(), row.getOrient(), x))
    taken = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        for y in rows:
            if box.yMin() <= y < box.yMax():
                taken[y].append((box.xMin(), box.xMax()))
    free = {}
    for y, segments in rows.items():
        spans = sorted(taken[y])
        intervals = []
        for low, high, orient, origin in segments:
            cursor = low
            for start, end in spans:
                if end <= cursor or start >= high:
                    continue
                if start > cursor:
                    intervals.append([cursor, start, orient, origin])
                cursor = max(cursor, end)
            if cursor < high:
                intervals.append([cursor, high, orient, origin])
        free[y] = intervals
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("libraries", type=pathlib.Path, help="the kit's NLDM folder")
    parser.add_argument("plan", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=25.0, help="um from any logic cell to a spare of each type")
    parser.add_argument("--grid", type=float, default=2.0, help="um between candidate cluster centres")
    parser.add_argument("--margin", type=int, default=2, help="sites kept free beside existing cells")
    parser.add_argument("--registers-per-flop", type=int, default=100)
    arguments = parser.parse_args()

    bodies = library_cells(arguments.libraries)
    quiet = {}
    for kind, master in MASTERS.items():
        quiet[kind] = quiet_levels(bodies[master])
        print(f"spare_plan: {kind} {master} tied {quiet[kind][1]} leaks {quiet[kind][0]:.1f} pW at TT")
    levels = {}
    for group in GROUPS:
        levels[tuple(group)] = group_levels(group, quiet)
        print(f"spare_plan: group {' '.join(group)} tied {sorted({level for pins in levels[tuple(group)] for level in pins.values()})}")

    database, block = load(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()
    widths = {kind: database.findMaster(master).getWidth() for kind, master in MASTERS.items()}
    widths.update({f"tie{level}": database.findMaster(master).getWidth() for level, master in TIES.items()})

    # logic cells and registers
    logic = []
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        logic.append(centre)
        if REGISTER_PATTERN.match(master.getName()):
            registers.append(centre)
    logic = numpy.array(logic)
    registers = numpy.array(registers)
    print(f"spare_plan: {len(logic)} logic cells, {len(registers)} registers")

    free = free_intervals(block)
    lines = sorted(free)
    margin = arguments.margin * site_width

    def group_width(group):
        needed = {level for pins in levels[tuple(group)] for level in pins.values()}
        return sum(widths[kind] for kind in group) + sum(widths[f"tie{level}"] for level in needed)

    # Each group goes to the free interval nearest the centre that holds it
    # with the margin on both sides. Returns the placements and the spread.
    def place_cluster(centre, groups, intervals):
        cx, cy = int(centre[0] * dbu), int(centre[1] * dbu)
        placed = []
        for group in sorted(groups, key=group_width, reverse=True):
            width = group_width(group)
            best = None
            for y in lines:
                dy = abs(y + row_height // 2 - cy)
                if best is not None and dy >= best[0]:
                    continue
                for index, (low, high, orient, origin) in enumerate(intervals[y]):
                    start = low + margin
                    start = origin + -(-(start - origin) // site_width) * site_width
                    end = high - margin
                    if end - start < width:
                        continue
                    x = min(max(cx - width // 2, start), end - width)
                    x = origin + ((x - origin) // site_width) * site_width
                    if x < start:
                        x += site_width
                    if x + width > end:
                        continue
                    distance = dy + abs(x + width // 2 - cx)
                    if best is None or distance < best[0]:
                        best = (distance, y, index, x, width, orient)
            if best is None:
                return None, None
            distance, y, index, x, width, orient = best
            low, high, orient, origin = intervals[y][index]
            intervals[y][index:index + 1] = [[low, x, orient, origin], [x + width, high, orient, origin]]
            placed.append((group, x, y, orient))
        spread = 0.0
        for group, x, y, orient in placed:
            for edge in (x, x + group_width(group)):
                spread = max(spread, abs(edge / dbu - centre[0]) + abs((y + row_height / 2) / dbu - centre[1]))
        return placed, spread

    # candidate centres over the rows
    core = block.getCoreArea()
    xs = numpy.arange(core.xMin() / dbu + 1, core.xMax() / dbu, arguments.grid)
    ys = numpy.arange(core.yMin() / dbu + 1, core.yMax() / dbu, arguments.grid)
    candidates = []
    for x in xs:
        for y in ys:
            near = numpy.abs(logic[:, 0] - x) + numpy.abs(logic[:, 1] - y)
            if near.min() > arguments.limit:
                continue
            candidates.append((x, y))
    print(f"spare_plan: {len(candidates)} candidate centres")

    # greedy cover: the centre that brings the most uncovered logic cells
    # within the limit, less its own spread
    uncovered = numpy.ones(len(logic), dtype=bool)
    clusters = []
    working = {y: [list(interval) for interval in intervals] for y, intervals in free.items()}
    spreads = {}
    while uncovered.any():
        best = None
        remaining = logic[uncovered]
        for centre in candidates:
            reach = arguments.limit - spreads.get(centre, 3.0)
            count = int(numpy.count_nonzero(
                numpy.abs(remaining[:, 0] - centre[0]) + numpy.abs(remaining[:, 1] - centre[1]) <= reach))
            if best is None or count > best[0]:
                best = (count, centre)
        count, centre = best
        if count == 0:
            left = logic[uncovered]
            sys.exit(f"spare_plan: {len(left)} logic cells out of reach, first at "
                     + ", ".join(f"{x:.1f} {y:.1f}" for x, y in left[:20]))
        trial = {y: [list(interval) for interval in intervals] for y, intervals in working.items()}
        placed, spread = place_cluster(centre, GROUPS, trial)
        if placed is None or spread > 6.0:
            candidates.remove(centre)
            continue
        if abs(spread - spreads.get(centre, 3.0)) > 1e-9 and spread > spreads.get(centre, 3.0):
            spreads[centre] = spread
            continue
        working = trial
        reach = arguments.limit - spread
        distance = numpy.abs(logic[:, 0] - centre[0]) + numpy.abs(logic[:, 1] - centre[1])
        uncovered &= distance > reach
        clusters.append({"centre": centre, "placed": placed, "spread": spread})
        candidates.remove(centre)
        print(f"spare_plan: cluster {len(clusters)} at {centre[0]:.1f} {centre[1]:.1f} spread {spread:.2f} um, "
              f"{count} cells, {int(uncovered.sum())} left")

    # registers: one more flop for every registers_per_flop registers nearest
    # the cluster beyond the first
    centres = numpy.array([cluster["centre"] for cluster in clusters])
    nearest = numpy.argmin(numpy.abs(registers[:, None, 0] - centres[None, :, 0])
                           + numpy.abs(registers[:, None, 1] - centres[None, :, 1]), axis=1)
    for index, cluster in enumerate(clusters):
        count = int(numpy.count_nonzero(nearest == index))
        extra = max(0, round(count / arguments.registers_per_flop) - 2)
        cluster["registers"] = count
        while extra > 0:
            group = ["dff"]
            extra -= 1
            trial = {y: [list(interval) for interval in intervals] for y, intervals in working.items()}
            placed, spread = place_cluster(cluster["centre"], [group], trial)
            if placed is None:
                break
            working = trial
            cluster["placed"] += placed
            cluster["spread"] = max(cluster["spread"], spread)

    write_plan(arguments.plan, clusters, levels, widths, dbu, row_height)


def write_plan(path, clusters, levels, widths, dbu, row_height):
    counts = collections.Counter()
    with open(path, "w") as out:
        for number, cluster in enumerate(sorted(clusters, key=lambda item: (-item["centre"][1], item["centre"][0])), 1):
            name = f"c{number:02d}"
            index = collections.Counter()
            ties = collections.Counter()
            out.write(f"cluster\t{name}\t{cluster['centre'][0]:.2f}\t{cluster['centre'][1]:.2f}\t"
                      f"{cluster['spread']:.2f}\t{cluster['registers']}\n")
            for group, x, y, orient in cluster["placed"]:
                needed = sorted({level for pins in levels[tuple(group)] for level in pins.values()})
                nets = {}
                cursor = x
                order = []
                if 0 in needed:
                    order.append(("tie0", None))
                order += list(zip(group, levels[tuple(group)]))
                if 1 in needed:
                    order.append(("tie1", None))
                for level in needed:
                    ties[level] += 1
                    label = "lo" if level == 0 else "hi"
                    nets[level] = f"spare_{name}_{label}_{ties[level]}"
                for kind, tied in order:
                    if kind.startswith("tie"):
                        level = int(kind[3:])
                        label = "tielo" if level == 0 else "tiehi"
                        inst = f"spare_{name}_{label}_{ties[level]}"
                        out.write(f"cell\t{inst}\t{TIES[level]}\t{cursor}\t{y}\t{orient}\t{name}\n")
                        out.write(f"pin\t{inst}\t{'L' if level == 0 else 'H'}\t{nets[level]}\n")
                    else:
                        index[kind] += 1
                        inst = f"spare_{name}_{kind}_{index[kind]}"
                        counts[kind] += 1
                        out.write(f"cell\t{inst}\t{MASTERS[kind]}\t{cursor}\t{y}\t{orient}\t{name}\n")
                        for pin, level in tied.items():
                            out.write(f"pin\t{inst}\t{pin}\t{nets[level]}\n")
                    cursor += widths[kind]
            counts["tie"] += sum(ties.values())
    total = sum(value for key, value in counts.items() if key != "tie")
    print(f"spare_plan: {len(clusters)} clusters, {total} spares, {counts['tie']} tie cells: "
          + ", ".join(f"{kind} {counts[kind]}" for kind in MASTERS))


if __name__ == "__main__":
    main()
