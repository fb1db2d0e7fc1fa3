import glob
import math
import os
import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# stream layers of the platform's map
DIE_AREA = 235
CELL_BOUNDARY = 100

# picture layers, added in memory
MACRO_OUTLINE = 1001
LABEL = 1002
OUTLINE = 1003
MACRO_FILL = 1004
DENSITY = 1010
SPARE = {"gates": 1020, "flops": 1021, "ties": 1022}
SPARE_COLOURS = {"gates": "#d62728", "flops": "#1f4fd6", "ties": "#18a830"}
NUMBER = 1030
NUMBER_BACK = 1031
LEGEND = 1032


def shapes(number):
    return top.shapes(layout.layer(number, 0))


# plan
# The plan gives placements in the database units of the technology LEF.
tech = [path for path in glob.glob(os.path.join(lef, "*.lef"))
        if re.search(r"^\s*DATABASE\s+MICRONS", open(path).read(), re.M)]
if len(tech) != 1:
    raise RuntimeError("spare picture: expected one LEF with DATABASE MICRONS in %s, found %d" % (lef, len(tech)))
plan_units = int(re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)", open(tech[0]).read(), re.M).group(1))

SPARE_NAME = re.compile(r"^spare_(c\d+)_(nand2|nor2|inv|ao21|oa21|ao22|xor2|buf|dff|tielo|tiehi)_\d+$")
FIELDS = {"cluster": 6, "cell": 7, "pin": 4}
clusters = {}
planned = {}
for number, line in enumerate(open(plan), 1):
    fields = line.rstrip("\n").split("\t")
    try:
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise ValueError("unknown record or wrong field count")
        if fields[0] == "cluster":
            clusters[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "cell":
            name, master, x, y, orient, cluster = fields[1:]
            found = SPARE_NAME.match(name)
            if not found or found.group(1) != cluster or cluster not in clusters or name in planned:
                raise ValueError("bad, repeated or misplaced cell name")
            planned[name] = (master, int(x) / plan_units, int(y) / plan_units, cluster)
    except ValueError as error:
        raise RuntimeError("spare picture: line %d of %s not understood (%s): %r" % (number, plan, error, line))
if not planned:
    raise RuntimeError("spare picture: no cell lines in %s" % plan)

# macros
# The SRAM abstracts have empty GDS cells, so their size is read from their LEF.
def lef_size(name):
    path = os.path.join(lef, name + ".lef")
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name),
                      open(path).read(), re.S)
    if not found:
        raise RuntimeError("spare picture: no SIZE for %s in %s" % (name, path))
    return pya.DBox(0, 0, float(found.group(1)), float(found.group(2)))


abstracts = {}
for cell in layout.each_cell():
    if cell.is_empty() and cell.parent_cells() > 0:
        abstracts[cell.cell_index()] = lef_size(cell.name)
        cell.shapes(layout.layer(MACRO_OUTLINE, 0)).insert(abstracts[cell.cell_index()])

macros = []
for inst in top.each_inst():
    if inst.cell_index in abstracts:
        name = inst.property(1)
        if not name:
            raise RuntimeError("spare picture: macro %s has no instance name" % inst.cell.name)
        macros.append((name, inst.dcplx_trans * abstracts[inst.cell_index]))
if not macros:
    raise RuntimeError("spare picture: no macros in %s" % gds)


def label(name):
    index = re.search(r"\[(\d+)\]", name)
    if name.startswith("u_tags/") and index:
        return "TAG WAY " + index.group(1)
    if name.startswith("u_buffer/") and index:
        return "BUFFER COL " + index.group(1)
    if name.startswith("u_queue/"):
        return "SHADOW QUEUE"
    return name.upper()


# macro labels
# Labels are polygons of KLayout's stroke font, because the view's bitmap font
# keeps one pixel size and cannot be turned along a tall macro.
font = pya.TextGenerator.default_generator()
letter_height = font.text("X", dbu, 1.0).bbox().height()
largest_letter = 2.2


def lettering(lines):
    block = pya.Region()
    for number, line in enumerate(lines):
        block += font.text(line, dbu, 1.0).moved(0, -int(number * 1.4 * letter_height))
    return block


def fitted(text, box):
    vertical = box.height() > box.width()
    along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    choices = [[text]]
    if " " in text:
        choices.append(text.rsplit(" ", 1))
    best = None
    for lines in choices:
        block = lettering(lines)
        extent = block.bbox()
        scale = min(0.85 * along / (extent.width() * dbu), 0.75 * across / (extent.height() * dbu),
                    largest_letter / (letter_height * dbu))
        # two lines only when the letters come out clearly larger
        if best is None or scale > 1.2 * best[0]:
            best = (scale, block)
    scale, block = best
    centre = block.bbox().center()
    turned = pya.ICplxTrans(scale, 90 if vertical else 0, False, 0, 0) * pya.ICplxTrans(-centre.x, -centre.y)
    return block.transformed(turned).moved(int(round(box.center().x / dbu)), int(round(box.center().y / dbu)))


for name, box in macros:
    shapes(LABEL).insert(fitted(label(name), box))
    shapes(MACRO_FILL).insert(box)

# die, core, logic and spares
die = top.dbbox_per_layer(layout.find_layer(DIE_AREA, 0))
if die.empty():
    raise RuntimeError("spare picture: no die area on layer %d in %s" % (DIE_AREA, gds))
boundary = layout.find_layer(CELL_BOUNDARY, 0)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
core = pya.DBox()
logic = []
placed = {}
for inst in top.each_inst():
    cell = inst.cell
    if cell.cell_index() in abstracts or cell.name.startswith("VIA"):
        continue
    box = inst.dcplx_trans * cell.dbbox_per_layer(boundary)
    if box.empty():
        continue
    core += box
    name = inst.property(1) or ""
    if name.startswith("spare_c"):
        if name in placed:
            raise RuntimeError("spare picture: two instances named %s in %s" % (name, gds))
        placed[name] = (cell.name, box)
    elif not physical.match(cell.name) and not name.startswith("spare_"):
        logic.append(box)
shapes(OUTLINE).insert(die)
shapes(OUTLINE).insert(core)

# GDS against plan
def listed(names):
    names = sorted(names)
    return ", ".join(names[:8]) + (" and %d more" % (len(names) - 8) if len(names) > 8 else "")


missing = set(planned) - set(placed)
extra = set(placed) - set(planned)
if not placed:
    raise RuntimeError("spare picture: no spare or tie cells in %s, all %d of the plan's cells missing: %s"
                       % (gds, len(planned), listed(missing)))
if missing or extra:
    raise RuntimeError("spare picture: %s disagrees with %s: %d cells missing (%s), %d extra (%s)"
                       % (gds, plan, len(missing), listed(missing), len(extra), listed(extra)))
moved = [name for name, (master, box) in placed.items()
         if master != planned[name][0] or abs(box.left - planned[name][1]) > dbu
         or abs(box.bottom - planned[name][2]) > dbu]
if moved:
    raise RuntimeError("spare picture: %d cells in %s differ in master or place from %s: %s"
                       % (len(moved), gds, plan, listed(moved)))
if not any(SPARE_NAME.match(name).group(2) not in ("tielo", "tiehi") for name in placed):
    raise RuntimeError("spare picture: only tie cells, no spare in %s" % gds)

# spare markers
# A cell is one or two pixels at this scale, so its box is drawn 0.25 um
# larger on every side.
counts = {group: 0 for group in SPARE}
extents = {}
for name, (master, box) in placed.items():
    kind = SPARE_NAME.match(name).group(2)
    group = "ties" if kind.startswith("tie") else "flops" if kind == "dff" else "gates"
    marker = box.enlarged(0.25, 0.25)
    shapes(SPARE[group]).insert(marker)
    counts[group] += 1
    cluster = planned[name][3]
    extents[cluster] = extents.get(cluster, pya.DBox()) + marker

# cell density
# Logic cell area is binned at four rows and averaged over five bins each way,
# in grey so that the spares stand out.
bin_size = 1.08
window = 2
columns = math.ceil(core.width() / bin_size)
bin_rows = math.ceil(core.height() / bin_size)


def bin_box(row, column):
    return pya.DBox(core.left + column * bin_size, core.bottom + row * bin_size,
                    core.left + (column + 1) * bin_size, core.bottom + (row + 1) * bin_size)


area = [[0.0] * columns for _ in range(bin_rows)]
for box in logic:
    first_column = int((box.left - core.left) / bin_size)
    last_column = min(int((box.right - core.left) / bin_size), columns - 1)
    first_row = int((box.bottom - core.bottom) / bin_size)
    last_row = min(int((box.top - core.bottom) / bin_size), bin_rows - 1)
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            overlap = box & bin_box(row, column)
            if not overlap.empty():
                area[row][column] += overlap.area()

shades = ["#f7f7f7", "#f1f1f1", "#ebebeb", "#e5e5e5", "#dfdfdf", "#d9d9d9", "#d3d3d3", "#cdcdcd"]
for row in range(bin_rows):
    for column in range(columns):
        if area[row][column] == 0:
            continue
        near_rows = range(max(row - window, 0), min(row + window + 1, bin_rows))
        near_columns = range(max(column - window, 0), min(column + window + 1, columns))
        total = sum(area[near_row][near_column] for near_row in near_rows for near_column in near_columns)
        fraction = total / (len(near_rows) * len(near_columns) * bin_size * bin_size)
        level = min(int(fraction * len(shades)), len(shades) - 1)
        shapes(DENSITY + level).insert(bin_box(row, column) & core)


def words(text, height):
    block = font.text(text, dbu, 1.0)
    return block.transformed(pya.ICplxTrans(height / (letter_height * dbu)))


# cluster numbers
# Each number goes on the first side of its cluster that overlaps no other
# cluster, number or die edge, or else on the side that overlaps least.
number_height = 2.0
gap = 0.4
pad = 0.3
taken = []
inside = die.enlarged(-pad, -pad)
for cluster in sorted(extents):
    text = words(cluster[1:], number_height)
    size = text.bbox()
    width, height = size.width() * dbu, size.height() * dbu
    extent = extents[cluster]
    middle = extent.center()
    right, left = extent.right + gap, extent.left - gap - width
    above, below = extent.top + gap, extent.bottom - gap - height
    spots = [(right, middle.y - height / 2), (left, middle.y - height / 2),
             (middle.x - width / 2, above), (middle.x - width / 2, below),
             (right, above), (left, above), (right, below), (left, below)]
    best = None
    for x, y in spots:
        spot = pya.DBox(x, y, x + width, y + height).enlarged(pad, pad)
        others = [box for name, box in extents.items() if name != cluster] + taken
        clash = sum((spot & other).area() for other in others)
        if not inside.contains(spot.p1) or not inside.contains(spot.p2):
            clash += spot.area()
        if best is None or clash < best[0]:
            best = (clash, spot, x, y)
        if clash == 0:
            break
    clash, spot, x, y = best
    taken.append(spot)
    shapes(NUMBER_BACK).insert(spot)
    shapes(NUMBER).insert(text.moved(int(round(x / dbu)) - size.left, int(round(y / dbu)) - size.bottom))

# legend, in a strip below the die
legend_height = 1.8
strip = 4.0
cursor = die.left + 1.0
baseline = die.bottom - 1.0 - strip / 2 - legend_height / 2
for group in ("gates", "flops", "ties"):
    shapes(SPARE[group]).insert(pya.DBox(cursor, baseline, cursor + legend_height, baseline + legend_height))
    cursor += legend_height + 1.0
    text = words("%s %d" % (group.upper(), counts[group]), legend_height)
    size = text.bbox()
    shapes(LEGEND).insert(text.moved(int(round(cursor / dbu)) - size.left, int(round(baseline / dbu)) - size.bottom))
    cursor += size.width() * dbu + 4.0

# view
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(number, colour, hollow=False, width=1):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


# drawn bottom to top
show(MACRO_FILL, "#f0f0f0")
for level, shade in enumerate(shades):
    show(DENSITY + level, shade)
show(MACRO_OUTLINE, "#505050", hollow=True, width=2)
show(OUTLINE, "#000000", hollow=True, width=2)
show(LABEL, "#606060")
for group in ("gates", "flops", "ties"):
    show(SPARE[group], SPARE_COLOURS[group])
show(NUMBER_BACK, "#ffffff")
show(NUMBER, "#000000")
show(LEGEND, "#000000")

# 900 px wide, three times oversampled to smooth the lettering
frame = pya.DBox(die.left - 1.0, die.bottom - 1.0 - strip, die.right + 1.0, die.top + 1.0)
view.save_image_with_options(png, 900, round(900 * frame.height() / frame.width()), 0, 3, 0, frame, False)
print("spare picture: %s, %d clusters, %d gates, %d flops, %d ties"
      % (png, len(extents), counts["gates"], counts["flops"], counts["ties"]))
