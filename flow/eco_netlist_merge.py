#!/usr/bin/env python3
"""Netlist of a functional ECO from two hierarchical synthesis runs.

Modules whose RTL changed, and modules that only the patched run has, come
from the patched run; every other module keeps the base run's gates. Yosys
numbers its internal objects with one counter for the whole design, so a
change in one module reorders ABC's input in the others and maps unchanged
logic to other, equivalent gates. Taking those modules from the base run
keeps their cells, which the routed database holds already.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)", re.M)


def modules(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    order = []
    for match in MODULE.finditer(text):
        end = text.index("\nendmodule", match.start()) + len("\nendmodule\n")
        name = match.group(1)
        found[name] = text[match.start():end]
        order.append(name)
    return found, order


def kind(name):
    """The RTL module of a per-instance module name (\\ipf_sync$kathak_ipf.u_apb...)."""
    return name.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--changed", nargs="+", required=True, help="RTL modules whose source changed")
    args = parser.parse_args()

    base, _ = modules(args.base)
    patched, order = modules(args.patched)
    taken = []
    with open(args.output, "w") as handle:
        handle.write("// written by flow/eco_netlist_merge.py\n")
        for name in order:
            if kind(name) in args.changed or name not in base:
                handle.write(patched[name])
                taken.append(name)
            else:
                handle.write(base[name])
    dropped = sorted(set(base) - set(patched))
    if dropped:
        sys.exit("eco netlist: modules only in the base run: %s" % dropped)
    for name in taken:
        print("eco netlist: %s from the patched run" % name)
    print("eco netlist: %d of %d modules from the patched run" % (len(taken), len(order)))


if __name__ == "__main__":
    main()
