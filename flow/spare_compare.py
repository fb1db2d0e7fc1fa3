#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import leakage_compare
from leakage_compare import CORNERS, MODES, clock_figures, leakage, timing


def fail(message):
    sys.exit(f"spare_compare: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("plan", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--setup-floor", type=float, default=30.0)
    parser.add_argument("--hold-floor", type=float, default=8.7)
    parser.add_argument("--slew-ceiling", type=float, default=298.3)
    arguments = parser.parse_args()
    leakage_compare.fail = fail
    folder, before, after = arguments.folder, arguments.before, arguments.after
    lines = []
    misses = []

    # spares of the plan
    if not arguments.plan.is_file():
        fail(f"{arguments.plan} is missing")
    masters = collections.Counter()
    for line in arguments.plan.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            masters[fields[2]] += 1
    ties = sum(count for master, count in masters.items() if master.startswith("TIE"))
    spares = sum(masters.values()) - ties
    if not spares:
        fail(f"no spares in {arguments.plan}")
    lines += ["Cells", "-----", "", f"{spares} spares and {ties} tie cells in the plan.", ""]

    # leakage
    lines += ["Leakage", "-------", "",
              "Standard-cell leakage from OpenSTA's state-dependent tables with default activity, in uW.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Corner", f"     - {before}", f"     - {after}", "     - Rise", "     - Macros"]
    for corner, tag in (("typical", "TT"), ("slow", "SS")):
        _, standard_before, macros_before = leakage(folder, before, corner)
        groups_after, standard_after, macros_after = leakage(folder, after, corner)
        if macros_before != macros_after:
            misses.append(f"macro leakage at {tag} changed from {macros_before} to {macros_after} uW")
        lines += [f"   * - {tag}", f"     - {standard_before:.3f}", f"     - {standard_after:.3f}",
                  f"     - {standard_after - standard_before:.3f} "
                  f"({100.0 * (standard_after / standard_before - 1.0):.2f}%)",
                  f"     - {macros_after:.2f}"]
        if tag == "TT":
            shares = groups_after

    lines += ["", f"SLVT share after: {shares['SLVT'][0]} cells ({shares['SLVT'][1]:.1f}%)."]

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
            if second["setup"][0] < arguments.setup_floor:
                misses.append(f"setup {second['setup'][0]:.1f} ps in {mode} at {tag}, "
                              f"under the {arguments.setup_floor} ps floor")
            if tag == "FF" and second["hold"][0] < arguments.hold_floor:
                misses.append(f"hold {second['hold'][0]:.1f} ps in {mode} at FF, under {arguments.hold_floor} ps")
            if second["slew"] > arguments.slew_ceiling:
                misses.append(f"worst slew {second['slew']:.1f} ps in {mode} at {tag}, over {arguments.slew_ceiling} ps")

    # margin by unit, func at SS
    units = {}
    for side in (before, after):
        path = folder / f"timing_{side}_func_slow.rpt"
        found = re.findall(r"^margin endpoint unit (\S+): (\d+) endpoints, worst (-?[\d.]+) ps$", path.read_text(), re.M)
        total = re.search(r"^setup margin \+50.0 ps: (\d+) endpoints under it$", path.read_text(), re.M)
        if not total:
            fail(f"no margin lines in {path.name}")
        if sum(int(count) for _, count, _ in found) != int(total.group(1)):
            fail(f"the units of {path.name} do not add up to {total.group(1)}")
        units[side] = {unit: (int(count), float(worst)) for unit, count, worst in found}
    lines += ["", "Endpoints under +50 ps in func at SS, by unit (count, worst ps).", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Unit", f"     - {before}", f"     - {after}"]
    for unit in sorted(set(units[before]) | set(units[after])):
        cells = [f"{units[side][unit][0]} ({units[side][unit][1]:.1f})" if unit in units[side] else "0"
                 for side in (before, after)]
        lines += [f"   * - {unit}", f"     - {cells[0]}", f"     - {cells[1]}"]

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
    if changed:
        misses.append(f"{changed} lines of the clock report differ, by at most {largest:.1f} ps")
    lines += ["", "Clock", "-----", "",
              f"Skew {figures_before['skew']:.1f} / {figures_after['skew']:.1f} ps, insertion delay "
              f"{figures_before['insertion delay']:.1f} / {figures_after['insertion delay']:.1f} ps at SS. "
              f"{changed} lines of the clock report differ, by at most {largest:.1f} ps."]

    verdict = "FAIL" if misses else "PASS"
    lines += ["", f"Verdict: {verdict}"] + [f"- {miss}" for miss in misses]
    arguments.output.write_text("\n".join(lines) + "\n")
    for miss in misses:
        print(f"spare_compare: {miss}")
    print(f"spare_compare: {spares} spares, {ties} tie cells: {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
