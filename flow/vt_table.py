#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"SLVT": "SL", "LVT": "L", "RVT": "R"}


def library_text(folder, group, flavour, corner):
    stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{GROUPS[group]}.lib"
    for name in (stem, stem + ".gz"):
        path = folder / name
        if path.exists():
            opener = gzip.open if name.endswith(".gz") else open
            with opener(path, "rt") as handle:
                return handle.read()
    sys.exit(f"vt_table: no library {stem} in {folder}")


def unit_scale(text, key, units):
    found = re.search(key + r'\s*:\s*"1(\w+)"', text)
    if not found or found.group(1) not in units:
        sys.exit(f"vt_table: {key} not understood")
    return units[found.group(1)]


def cells(text):
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def leakage(body):
    default = []
    states = []
    for block in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
        content = block.group(1)
        if "VSS" in content:
            continue
        value = float(re.search(r"value\s*:\s*([-0-9.eE+]+)", content).group(1))
        (states if "when" in content else default).append(value)
    if default:
        return default[0]
    if states:
        return sum(states) / len(states)
    return None


def middle_delay(body):
    values = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", body, re.S)
        if not table:
            continue
        rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(1))]
        row = rows[len(rows) // 2]
        values.append(row[len(row) // 2])
    return sum(values) / len(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", type=pathlib.Path, help="the kit's NLDM folder")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    table = {}
    for group in GROUPS:
        for flavour, suffix in FLAVOURS.items():
            for corner in ("TT", "SS"):
                text = library_text(arguments.libraries, group, flavour, corner)
                power_scale = unit_scale(text, "leakage_power_unit", {"pW": 1e-3, "nW": 1.0, "uW": 1e3})
                time_scale = unit_scale(text, "time_unit", {"ps": 1.0, "ns": 1e3})
                for name, body in cells(text):
                    row = table.setdefault(name, {"flavour": suffix})
                    value = leakage(body)
                    row[f"leakage_{corner}"] = None if value is None else value * power_scale
                    if corner == "SS":
                        delay = middle_delay(body)
                        row["delay_SS"] = None if delay is None else delay * time_scale

    with open(arguments.output, "w") as output:
        output.write("cell\tflavour\tleakage_tt_nw\tleakage_ss_nw\tdelay_ss_ps\n")
        for name in sorted(table):
            row = table[name]
            fields = [row.get("leakage_TT"), row.get("leakage_SS"), row.get("delay_SS")]
            output.write("\t".join([name, row["flavour"]] + ["-" if value is None else f"{value:.4f}" for value in fields]) + "\n")
    print(f"vt_table: {len(table)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
