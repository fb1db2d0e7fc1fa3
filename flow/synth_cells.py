"""Usage: python3 flow/synth_cells.py SYNTH_STAT [SYNTH_STAT ...]

Prints the cells of each unit from Yosys's hierarchy summary, submodules and
macros included, with one column per report. The top's own count takes in its
clock gates and synchronisers, and so does each unit's.
"""

import re
import sys

WRAPPERS = ("ipf_clock_gate", "ipf_sync", "ipf_sram_tag", "ipf_sram_buffer", "ipf_sram_queue")


def summary(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        raise SystemExit(f"{path}: no design hierarchy in the report")
    rows = {}
    flops = 0
    parts = text[start:].split("\n\n", 2)
    if len(parts) < 3:
        raise SystemExit(f"{path}: the design hierarchy is cut short")
    tree, cells = parts[1], parts[2]
    for line in tree.splitlines():
        total = re.match(r"^\s+(\d+)\s+\S+ kathak_ipf$", line)
        unit = re.match(r"^\s+(\d+)\s+\S+( +)(\S+)\$(\S+)$", line)
        if total:
            rows["total"] = int(total.group(1))
        elif unit:
            count, indent, module, instance = unit.groups()
            depth = (len(indent) - 1) // 2
            if module not in WRAPPERS and depth <= 1:
                rows["  " * depth + f"{module} ({instance.split('.')[-1]})"] = int(count)
    for line in cells.splitlines():
        cell = re.match(r"^\s+(\d+)\s+\S+\s+DFF\w+_ASAP7_75t_\w+$", line)
        if cell:
            flops += int(cell.group(1))
    if "total" not in rows:
        raise SystemExit(f"{path}: the design hierarchy has no total")
    units = [name for name in rows if name != "total" and not name.startswith(" ")]
    rows["kathak_ipf (own)"] = rows["total"] - sum(rows[name] for name in units)
    rows["flops"] = flops
    return rows


reports = [summary(path) for path in sys.argv[1:]]
if not reports:
    raise SystemExit(__doc__)
names = list(dict.fromkeys(name for report in reports for name in report))
for name in names:
    print(f"{name:44s}" + "".join(f"{report.get(name, 0):>10d}" for report in reports))
