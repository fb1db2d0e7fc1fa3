#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def fail(message):
    sys.exit(f"leakage_compare: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def leakage(folder, side, corner):
    text = read(folder / f"leakage_{side}_{corner}.rpt")
    groups = {}
    for name in ("SLVT", "LVT", "RVT"):
        found = re.search(rf"^{name}\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", text, re.M)
        if not found:
            fail(f"no {name} row in leakage_{side}_{corner}.rpt")
        groups[name] = (int(found.group(1)), float(found.group(2)), float(found.group(3)))
    standard = re.search(r"^standard cells\s+(\d+)\s+([\d.]+)$", text, re.M)
    macros = re.search(r"^macros\s+(\d+)\s+([\d.]+)$", text, re.M)
    if not standard or not macros:
        fail(f"no totals in leakage_{side}_{corner}.rpt")
    return groups, float(standard.group(2)), float(macros.group(2))


def timing(folder, side, mode, corner):
    text = read(folder / f"timing_{side}_{mode}_{corner}.rpt")
    result = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^{check}: worst (-?[\d.]+) ps, TNS (-?[\d.]+) ps, (\d+) endpoints, (\d+) under \+50 ps$",
                          text, re.M)
        if not found:
            fail(f"no {check} line in timing_{side}_{mode}_{corner}.rpt")
        result[check] = (float(found.group(1)), float(found.group(2)), int(found.group(4)))
    slew = re.search(r"^worst signal slew: ([\d.]+) ps at (\S+)$", text, re.M)
    violations = re.search(r"^slew, capacitance and fanout violations: (\d+)$", text, re.M)
    if not slew or not violations:
        fail(f"no slew or violation line in timing_{side}_{mode}_{corner}.rpt")
    result["slew"] = float(slew.group(1))
    result["violations"] = int(violations.group(1))
    return result


def clock_figures(folder, side):
    text = read(folder / f"clock_{side}.rpt")
    figures = {}
    for key in ("skew", "insertion delay"):
        found = re.search(rf"^{key}\s+([\d.]+) ps", text, re.M)
        if not found:
            fail(f"no {key} in clock_{side}.rpt")
        figures[key] = float(found.group(1))
    numbers = [[float(value) for value in re.findall(r"-?\d+\.\d+", line)] for line in text.splitlines()[1:]]
    return figures, numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("swaps", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--target", type=float, default=40.0, help="least fall of TT leakage, percent")
    parser.add_argument("--setup-floor", type=float, default=30.0)
    parser.add_argument("--hold-floor", type=float, default=8.7)
    parser.add_argument("--slew-ceiling", type=float, default=298.3)
    arguments = parser.parse_args()
    folder, before, after = arguments.folder, arguments.before, arguments.after
    lines = []
    misses = []

    # leakage and flavour shares
    lines += ["Leakage", "-------", "",
              "Standard-cell leakage from OpenSTA's state-dependent tables with default activity, in uW.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Corner", f"     - {before}", f"     - {after}", "     - Fall", "     - Macros"]
    falls = {}
    shares = {}
    for corner, tag in (("typical", "TT"), ("slow", "SS")):
        groups_before, standard_before, macros_before = leakage(folder, before, corner)
        groups_after, standard_after, macros_after = leakage(folder, after, corner)
        if macros_before != macros_after:
            misses.append(f"macro leakage at {tag} changed from {macros_before} to {macros_after} uW")
        falls[tag] = 100.0 * (1.0 - standard_after / standard_before)
        shares[tag] = (groups_before, groups_after)
        lines += [f"   * - {tag}", f"     - {standard_before:.2f}", f"     - {standard_after:.2f}",
                  f"     - {falls[tag]:.1f}%", f"     - {macros_after:.2f}"]
    if falls["TT"] < arguments.target:
        misses.append(f"TT leakage fell {falls['TT']:.1f}%, under the {arguments.target:.1f}% target")
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Flavour", f"     - Cells, {before}", f"     - Cells, {after}",
              f"     - TT uW, {before}", f"     - TT uW, {after}"]
    groups_before, groups_after = shares["TT"]
    for name in ("SLVT", "LVT", "RVT"):
        lines += [f"   * - {name}",
                  f"     - {groups_before[name][0]} ({groups_before[name][1]:.1f}%)",
                  f"     - {groups_after[name][0]} ({groups_after[name][1]:.1f}%)",
                  f"     - {groups_before[name][2]:.2f}", f"     - {groups_after[name][2]:.2f}"]

    # timing
    lines += ["", "Timing", "------", "",
              "Own readings, one session a mode and corner, in ps. Under 50 counts setup endpoints.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup", "     - TNS", "     - Under 50", "     - Hold",
              "     - Worst slew", "     - Violations"]
    for mode in MODES:
        for corner, tag in CORNERS:
            first = timing(folder, before, mode, corner)
            second = timing(folder, after, mode, corner)
            lines += [f"   * - {mode}", f"     - {tag}",
                      f"     - {first['setup'][0]:.1f} / {second['setup'][0]:.1f}",
                      f"     - {first['setup'][1]:.1f} / {second['setup'][1]:.1f}",
                      f"     - {first['setup'][2]} / {second['setup'][2]}",
                      f"     - {first['hold'][0]:.1f} / {second['hold'][0]:.1f}",
                      f"     - {first['slew']:.1f} / {second['slew']:.1f}",
                      f"     - {first['violations']} / {second['violations']}"]
            if second["violations"]:
                misses.append(f"{second['violations']} slew, capacitance or fanout violations in {mode} at {tag}")
            if mode == "func" and tag == "SS" and second["setup"][0] < arguments.setup_floor:
                misses.append(f"setup {second['setup'][0]:.1f} ps in func at SS, under the {arguments.setup_floor} ps floor")
            if tag == "FF" and second["hold"][0] < arguments.hold_floor:
                misses.append(f"hold {second['hold'][0]:.1f} ps in {mode} at FF, under {arguments.hold_floor} ps")
            if tag == "SS" and second["slew"] > arguments.slew_ceiling:
                misses.append(f"worst slew {second['slew']:.1f} ps in {mode} at SS, over {arguments.slew_ceiling} ps")

    # clock
    figures_before, numbers_before = clock_figures(folder, before)
    figures_after, numbers_after = clock_figures(folder, after)
    if len(numbers_before) != len(numbers_after):
        fail("the clock reports have different lines")
    largest = 0.0
    changed = 0
    for first, second in zip(numbers_before, numbers_after):
        if len(first) != len(second):
            fail("a clock report line has a different shape")
        if first != second:
            changed += 1
            largest = max([largest] + [abs(a - b) for a, b in zip(first, second)])
    lines += ["", "Clock", "-----", "",
              f"Skew {figures_before['skew']:.1f} / {figures_after['skew']:.1f} ps, insertion delay "
              f"{figures_before['insertion delay']:.1f} / {figures_after['insertion delay']:.1f} ps at SS. "
              f"{changed} lines of the clock report differ, by at most {largest:.1f} ps."]

    # swaps
    with open(arguments.swaps) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no swaps in {arguments.swaps}")
    counts = collections.Counter()
    for row in rows:
        step = "SLVT to LVT" if row["from"].endswith("_SL") else "LVT to RVT"
        counts[(row["unit"], step)] += 1
    units = sorted({unit for unit, _ in counts})
    lines += ["", "Swaps", "-----", "", f"{len(rows)} swaps on {len({row['instance'] for row in rows})} cells.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Unit", "     - SLVT to LVT", "     - LVT to RVT"]
    for unit in units:
        lines += [f"   * - {unit}", f"     - {counts[(unit, 'SLVT to LVT')]}", f"     - {counts[(unit, 'LVT to RVT')]}"]

    verdict = "FAIL" if misses else "PASS"
    lines += ["", f"Verdict: {verdict}"] + [f"- {miss}" for miss in misses]
    arguments.output.write_text("\n".join(lines) + "\n")
    for miss in misses:
        print(f"leakage_compare: {miss}")
    print(f"leakage_compare: TT leakage fell {falls['TT']:.1f}%, SS {falls['SS']:.1f}%, "
          f"target {arguments.target:.1f}%: {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
