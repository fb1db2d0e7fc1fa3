import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# stream layers of the platform's map
DIE_AREA = 235
CELL_BOUNDARY = 100

# picture layers, added in memory
MACRO = 1001
OUTLINE = 1002
FLAVOUR = {"SL": 1010, "L": 1011, "R": 1012}
COLOURS = {"SL": "#d62728", "L": "#f2b134", "R": "#2f6db5"}


def shapes(number):
    return top.shapes(layout.layer(number, 0))


# The SRAM abstracts have empty GDS cells, so their size is read from their LEF.
def lef_size(name):
    text = open("%s/%s.lef" % (lef, name)).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not found:
        raise RuntimeError("flavour picture: no SIZE for %s" % name)
    return pya.DBox(0, 0, float(found.group(1)), float(found.group(2)))


# cells by flavour, macros as outlines
boundary = layout.find_layer(CELL_BOUNDARY, 0)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
counts = {flavour: 0 for flavour in FLAVOUR}
macros = []
for inst in top.each_inst():
    cell = inst.cell
    if cell.is_empty():
        shapes(MACRO).insert(inst.dcplx_trans * lef_size(cell.name))
        macros.append(inst)
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell.name)
    if not found or physical.match(cell.name):
        continue
    box = inst.dcplx_trans * cell.dbbox_per_layer(boundary)
    if box.empty():
        continue
    shapes(FLAVOUR[found.group(1)]).insert(box)
    counts[found.group(1)] += 1
# the empty macro cells go, or the view labels them
for inst in macros:
    inst.delete()
if not all(counts.values()):
    raise RuntimeError("flavour picture: a flavour has no cells in %s: %s" % (gds, counts))

die = top.dbbox_per_layer(layout.find_layer(DIE_AREA, 0))
if die.empty():
    raise RuntimeError("flavour picture: no die area in %s" % gds)
shapes(OUTLINE).insert(die)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(number, colour, hollow=False):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), props)


# RVT first, so that the rarer faster cells show on top
for flavour in ("R", "L", "SL"):
    show(FLAVOUR[flavour], COLOURS[flavour])
show(MACRO, "#303030", hollow=True)
show(OUTLINE, "#000000", hollow=True)

frame = die.enlarged(1.0, 1.0)
view.save_image_with_options(png, 600, round(600 * frame.height() / frame.width()), 0, 2, 0, frame, False)
print("flavour picture: %s, SLVT %d, LVT %d, RVT %d cells" % (png, counts["SL"], counts["L"], counts["R"]))
