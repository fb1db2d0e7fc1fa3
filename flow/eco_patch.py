#!/usr/bin/env python3
"""Functional netlist patch for a routed database.

Compares the base and patched synthesised netlists endpoint by endpoint and
writes, as Tcl for flow/eco_patch.tcl, the cells, nets and connections that
bring the patched fan-in cones into the start database. Logic whose structure
already exists in the base netlist, and survives in the database, is reused.
"""

import argparse
import glob
import gzip
import json
import os
import re
import sys
import zlib

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB)[0-9x]")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
# Cones with more inputs than this are compared by structure alone, or
# with --simulate on random inputs. The sign-off's equivalence check proves
# whatever the patch then leaves in place.
EXHAUSTIVE_INPUTS = 22
SIMULATED_WORDS = 256


def liberty_functions(folder):
    """Output pin functions of every cell, as Python expressions on numpy words."""
    functions = {}
    for path in sorted(glob.glob(folder + "/*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        self.ports = data["ports"]
        self.instances = data["instances"]
        self.driver = {}
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT" and net:
                self.driver[net] = ("port", name)
        for name, instance in self.instances.items():
            for pin, (direction, net) in instance["pins"].items():
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.codes = {}
        self.memo = {}

    def rename(self, old, new):
        self.instances[new] = self.instances.pop(old)
        for net, source in self.driver.items():
            if source[0] == old:
                self.driver[net] = (new, source[1])

    def sequential(self, name):
        return SEQUENTIAL.match(self.instances[name]["master"]) is not None

    def signature(self, net):
        """A number for the net's function: equal numbers mean equal structure."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                key = ("undriven", current)
            elif source[0] == "port":
                key = source
            elif self.sequential(source[0]):
                key = ("register", source[0], source[1])
            else:
                instance = self.instances[source[0]]
                inputs = sorted((pin, net) for pin, (direction, net) in instance["pins"].items() if direction == "INPUT")
                waiting = [net for pin, net in inputs if net not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (instance["master"], source[1], tuple((pin, self.memo[net]) for pin, net in inputs))
            stack.pop()
            self.memo[current] = self.codes.setdefault(key, len(self.codes))
        return self.memo[net]


def endpoints(netlist):
    """Data and clock pins of registers, macros and clock gates, and output ports."""
    found = {}
    for name, instance in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        for pin, (direction, net) in instance["pins"].items():
            if direction == "INPUT":
                found[(name, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and net:
            found[("port", name)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("start")
    parser.add_argument("output")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--prefix", default="eco_", help="of the names of copied cells and their nets")
    parser.add_argument("--skip-buffers", action="store_true", help="copy no buffer of a patched cone")
    parser.add_argument("--simulate", action="store_true",
                        help="take larger cones that agree on random inputs as unchanged")
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    start = Netlist(args.start)
    functions = liberty_functions(args.liberty)

    def support(netlist, net, limit=EXHAUSTIVE_INPUTS):
        """Register outputs and ports that the net's cone reads, by name."""
        seen = set()
        inputs = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source is None:
                inputs.add(("undriven", current))
            elif source[0] == "port" or netlist.sequential(source[0]):
                inputs.add(source)
            else:
                for direction, net in netlist.instances[source[0]]["pins"].values():
                    if direction == "INPUT":
                        stack.append(net)
            if limit is not None and len(inputs) > limit:
                return None
        return inputs

    def truth_table(netlist, net, variables):
        """The net's value for every assignment of the variables, packed in bits."""
        count = len(variables)
        rows = 1 << count
        index = numpy.arange(max(rows, 64), dtype=numpy.uint64) % rows
        values = {}
        for position, variable in enumerate(variables):
            bits = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
            values[variable] = numpy.packbits(bits).view(numpy.uint64)
        return evaluate(netlist, net, values, max(rows, 64) // 64)

    def random_table(netlist, net, variables):
        """The net's value for SIMULATED_WORDS * 64 random assignments, the
        same for each variable in both netlists."""
        values = {}
        for variable in variables:
            generator = numpy.random.default_rng(zlib.crc32(repr(variable).encode()))
            values[variable] = generator.integers(0, 1 << 64, size=SIMULATED_WORDS, dtype=numpy.uint64)
        return evaluate(netlist, net, values, SIMULATED_WORDS)

    def evaluate(netlist, net, values, words):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            key = ("undriven", current) if source is None else source
            if key in values:
                memo[current] = values[key]
                stack.pop()
                continue
            instance = netlist.instances[source[0]]
            inputs = {pin: net for pin, (direction, net) in instance["pins"].items() if direction == "INPUT"}
            waiting = [net for net in inputs.values() if net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions[instance["master"]][source[1]]
            value = eval(function, {}, {pin: memo[net] for pin, net in inputs.items()})
            if not isinstance(value, numpy.ndarray):
                # tie cells
                value = numpy.full(words, numpy.uint64(0) - numpy.uint64(value & 1), dtype=numpy.uint64)
            memo[current] = value
            stack.pop()
        return memo[net].tobytes()

    simulated = []

    def same_function(net_a, netlist_a, net_b, netlist_b):
        """True where both cones are small enough to compare in full and agree,
        or, with --simulate, where larger cones agree on random inputs."""
        inputs_a = support(netlist_a, net_a)
        inputs_b = support(netlist_b, net_b)
        if inputs_a is not None and inputs_b is not None and len(inputs_a | inputs_b) <= EXHAUSTIVE_INPUTS:
            variables = sorted(inputs_a | inputs_b)
            return truth_table(netlist_a, net_a, variables) == truth_table(netlist_b, net_b, variables)
        if not args.simulate:
            return False
        variables = sorted(support(netlist_a, net_a, None) | support(netlist_b, net_b, None))
        same = random_table(netlist_a, net_a, variables) == random_table(netlist_b, net_b, variables)
        simulated.append(same)
        return same

    # Both synthesised netlists share one code table, so that their
    # signatures compare.
    patched.codes = base.codes

    # A register whose reset or enable the change alters comes back from
    # synthesis under another type suffix ($_DFF_P_ against $_SDFF_PP0_). It
    # is the same register, and keeps the name that the database has.
    def stem(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    added = {}
    for name in patched.instances:
        if patched.sequential(name) and name not in base.instances:
            added.setdefault(stem(name), []).append(name)
    for name in sorted(base.instances):
        if not base.sequential(name) or name in patched.instances or stem(name) == name:
            continue
        twins = added.get(stem(name), [])
        if len(twins) == 1:
            patched.rename(twins[0], name)
            print("eco patch: register %s is %s of the base" % (twins[0], name))

    base_endpoints = endpoints(base)
    patched_endpoints = endpoints(patched)
    removed = sorted(name for name in base.instances if base.sequential(name) and name not in patched.instances)
    if removed:
        sys.exit("eco patch: registers removed by the change, which this script does not handle: %s" % removed)

    # base nets by structure, where the database still has their drivers
    # with the same function (a resized or swapped cell drives the same net)
    def family(master):
        return re.sub(r"x\d+[a-z]*_ASAP7_75t_[A-Z]+$", "", master)

    reusable = {}
    for net, source in base.driver.items():
        if source[0] == "port" or base.sequential(source[0]):
            continue
        instance = start.instances.get(source[0])
        if instance is None or source[1] not in instance["pins"]:
            continue
        if family(instance["master"]) != family(base.instances[source[0]]["master"]):
            continue
        reusable.setdefault(base.signature(net), ("pin", source[0], source[1]))

    # base nets by function, for the changed modules' cones, which the
    # patched run mapped to other gates
    by_function = {}
    scopes = set()
    for name in patched.instances:
        if name not in base.instances or base.instances[name]["master"] != patched.instances[name]["master"]:
            scopes.add(name.rsplit("/", 1)[0] if "/" in name else "")
    for net, source in base.driver.items():
        if source[0] == "port" or base.sequential(source[0]):
            continue
        scope = source[0].rsplit("/", 1)[0] if "/" in source[0] else ""
        if scope not in scopes or base.signature(net) not in reusable:
            continue
        inputs = support(base, net)
        if inputs is None:
            continue
        variables = sorted(inputs)
        by_function.setdefault((tuple(variables), truth_table(base, net, variables)), reusable[base.signature(net)])

    new_registers = sorted(name for name in patched.instances if patched.sequential(name) and name not in base.instances)
    changed = []
    for key, net in sorted(patched_endpoints.items()):
        if key[0] in new_registers:
            continue
        if key not in base_endpoints:
            sys.exit("eco patch: endpoint %s/%s is new on an existing cell" % key)
        if patched.signature(net) == base.signature(base_endpoints[key]):
            continue
        if same_function(net, patched, base_endpoints[key], base):
            continue
        changed.append(key)

    cells = []
    nets = []
    resolved = {}

    def matched(net):
        inputs = support(patched, net)
        if inputs is None:
            return None
        variables = sorted(inputs)
        return by_function.get((tuple(variables), truth_table(patched, net, variables)))

    def resolve(net):
        """The database net that carries the patched net's function."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            code = patched.signature(current)
            source = patched.driver.get(current)
            if source is None:
                sys.exit("eco patch: net %s has no driver" % current)
            if source[0] == "port":
                resolved[current] = ("port", source[1])
            elif patched.sequential(source[0]):
                resolved[current] = ("pin", source[0], source[1])
            elif code in reusable:
                resolved[current] = reusable[code]
            elif matched(current):
                resolved[current] = matched(current)
            else:
                instance = patched.instances[source[0]]
                inputs = [(pin, net) for pin, (direction, net) in sorted(instance["pins"].items()) if direction == "INPUT"]
                waiting = [net for pin, net in inputs if net not in resolved]
                if waiting:
                    stack.extend(waiting)
                    continue
                # Synthesis buffers are left to the repair that follows the
                # patch, which sizes for the real loads.
                if args.skip_buffers and BUFFER.match(instance["master"]) and len(inputs) == 1:
                    resolved[current] = resolved[inputs[0][1]]
                    stack.pop()
                    continue
                index = len(cells)
                output = "%snet_%d" % (args.prefix, index)
                nets.append(output)
                cells.append(("%scell_%d" % (args.prefix, index), instance["master"], source[0],
                              [(pin, resolved[net]) for pin, net in inputs] + [(source[1], ("net", output))]))
                resolved[current] = ("net", output)
            stack.pop()
        return resolved[net]

    connections = []
    for key in changed:
        connections.append((key, resolve(patched_endpoints[key])))

    registers = []
    for name in new_registers:
        instance = patched.instances[name]
        pins = []
        clock = None
        for pin, (direction, net) in sorted(instance["pins"].items()):
            if direction == "OUTPUT":
                pins.append((pin, ("new", "%s_%s" % (name, pin))))
            elif pin in CLOCK_PINS:
                clock = net
            else:
                pins.append((pin, resolve(net)))
        # The register takes the clock branch and the place of an existing
        # register on the same patched clock net, the one whose name shares
        # the longest prefix with its own.
        siblings = sorted(other for (other, pin), net in patched_endpoints.items()
                          if pin in CLOCK_PINS and net == clock and other in start.instances and other != "port")
        if not siblings:
            sys.exit("eco patch: no existing register shares the clock of %s" % name)
        sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        registers.append((name, instance["master"], pins, sibling))

    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.fullmatch(r"[A-Za-z0-9_./:\[\]$-]+", text) and "[" not in text and "$" not in text:
            return text
        return "{" + text + "}"

    with open(args.output, "w") as handle:
        handle.write("# written by flow/eco_patch.py\n")
        handle.write("set eco_changed %s\n" % tcl([list(key) for key in changed]))
        handle.write("set eco_cells %s\n" % tcl(cells))
        handle.write("set eco_nets %s\n" % tcl(nets))
        handle.write("set eco_connections %s\n" % tcl([(list(key), target) for key, target in connections]))
        handle.write("set eco_registers %s\n" % tcl(registers))

    if args.simulate:
        print("eco patch: %d endpoints with larger cones compared on %d random inputs, %d of them equal"
              % (len(simulated), SIMULATED_WORDS * 64, sum(simulated)))
    print("eco patch: %d endpoints changed, %d new registers, %d cells copied" % (len(changed), len(registers), len(cells)))
    for key in changed:
        print("eco patch: changed %s/%s" % key)
    for name, master, pins, sibling in registers:
        print("eco patch: new register %s (%s), clock and place as %s" % (name, master, sibling))
    for name, master, origin, pins in cells:
        print("eco patch: cell %s %s from %s" % (name, master, origin))


if __name__ == "__main__":
    main()
