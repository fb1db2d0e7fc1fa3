import sys

import odb

colours = {
    "u_queue": "#8c564b",
    "u_tags": "#1f77b4",
    "u_filter": "#d62728",
    "u_miss": "#ff7f0e",
    "u_buffer": "#2ca02c",
    "u_apb": "#9467bd",
}
other = "#7f7f7f"
macro_fill = "#404040"

database, svg_path = sys.argv[1], sys.argv[2]
width_px = 800

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = (die.xMax() - die.xMin()) / scale
die_height = (die.yMax() - die.yMin()) / scale
px = width_px / die_width
height_px = int(die_height * px) + 1


def box(x0, y0, x1, y1, fill, opacity=1.0):
    left = (x0 / scale - die.xMin() / scale) * px
    top = (die.yMax() / scale - y1 / scale) * px
    return ('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s" fill-opacity="%.2f"/>'
            % (left, top, (x1 - x0) / scale * px, (y1 - y0) / scale * px, fill, opacity))


shapes = ['<rect width="100%" height="100%" fill="#ffffff"/>']
core = block.getCoreArea()
shapes.append(box(core.xMin(), core.yMin(), core.xMax(), core.yMax(), "#f2f2f2"))

# standard cells by unit, macros on top
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    bbox = inst.getBBox()
    if master.isBlock():
        macros.append(bbox)
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
        continue
    name = inst.getName().replace("\\", "")
    unit = name.split("/")[0].split(".")[0]
    fill = colours.get(unit, other)
    shapes.append(box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax(), fill, 0.85))

for bbox in macros:
    shapes.append(box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax(), macro_fill))

# pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x = (shape.xMin() + shape.xMax()) / 2
            y = (shape.yMin() + shape.yMax()) / 2
            shapes.append(box(x - scale * 0.4, y - scale * 0.4, x + scale * 0.4, y + scale * 0.4, "#000000"))

with open(svg_path, "w") as svg:
    svg.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (width_px, height_px))
    svg.write("\n".join(shapes))
    svg.write("\n</svg>\n")
