#!/usr/bin/env python3
# Scan chain order of a routed top against a reference

import argparse
import os
import re
import sys

from def_places import Layout

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"SDF")
# Steps back through repeaters or clock buffers before a path counts as broken
MAX_REPEATERS = 50
MAX_CLOCK_STAGES = 60
PARTITIONS = ("pme_bank", "pme_result")


def passage(element):
    """Whether a chain element is a pass through a partition rather than a flop of the top"""
    return "/scan_out[" in element


class Chains:
    """Scan chains of one top DEF, each traced back from its scan_out port"""

    def __init__(self, path):
        print(f"scan_order: reading {path}", flush=True)
        layout = Layout(path)
        self.masters = dict(layout.masters() or [])
        nets = layout.nets()
        if not self.masters or nets is None:
            raise ValueError(f"no COMPONENTS or NETS in {path}")

        # Index every pin's net and every net's drivers
        self.net_of = {}
        self.drivers = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.drives(instance, pin):
                    self.drivers.setdefault(net, []).append((instance, pin))
        ports = sorted(pin for instance, pin in self.net_of if instance == "PIN" and pin.startswith("scan_out["))
        self.order = {}
        self.problems = {}
        for port in ports:
            chain = int(re.search(r"\[(\d+)\]", port)[1])
            self.order[chain], self.problems[chain] = self.trace(chain)
        flops = sum(1 for elements in self.order.values() for element in elements if not passage(element))
        print(f"scan_order: {len(self.order)} chains, {flops} flops of the top traced", flush=True)

    def drives(self, instance, pin):
        # A partition drives its scan outputs, and a port other than scan_out drives its net
        if instance == "PIN":
            return not pin.startswith("scan_out")
        if self.masters.get(instance, "").startswith(PARTITIONS):
            return pin.startswith("scan_out")
        return pin in OUTPUT_PINS

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def back(self, net):
        # Step back through repeaters to the flop, partition or port that drives the net
        for _ in range(MAX_REPEATERS):
            source = self.driver(net)
            if source is None:
                return None, net
            instance, _ = source
            if instance == "PIN" or not REPEATER.match(self.masters.get(instance, "")):
                return source, net
            net = self.net_of.get((instance, "A"))
        return None, net

    def trace(self, chain):
        """Elements from scan_in to scan_out, and the reason the trace stopped short, if any"""
        elements = []
        seen = set()
        net = self.net_of.get(("PIN", f"scan_out[{chain}]"))
        while True:
            source, last = self.back(net)
            if source is None:
                drivers = self.drivers.get(last, [])
                return elements[::-1], f"net {last} has {len(drivers)} drivers {drivers[:3]} after {len(elements)} elements"
            instance, pin = source
            if instance == "PIN":
                if pin != f"scan_in[{chain}]":
                    return elements[::-1], f"starts at port {pin}"
                return elements[::-1], None
            master = self.masters[instance]
            if master.startswith(PARTITIONS):
                element = f"{instance}/{pin}"
                net = self.net_of.get((instance, pin.replace("scan_out", "scan_in")))
            elif SCAN_FLOP.match(master):
                element = instance
                net = self.net_of.get((instance, "SI"))
            else:
                return elements[::-1], f"reaches {instance} ({master}) pin {pin}"
            if element in seen:
                return elements[::-1], f"loops at {element}"
            seen.add(element)
            elements.append(element)

    def clock_of(self, instance):
        # Follow the clock pin back through buffers and clock gates to a port
        net = self.net_of.get((instance, "CLK"))
        for _ in range(MAX_CLOCK_STAGES):
            source = self.driver(net)
            if source is None:
                return None
            driver, pin = source
            if driver == "PIN":
                return pin
            master = self.masters.get(driver, "")
            net = self.net_of.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def compare(chain, reference, layout, added):
    """Verdict of one chain and the flops listed as added that it ends with"""
    expected = reference.order[chain]
    found = layout.order.get(chain)
    if found is None:
        return f"the layout has no scan_out[{chain}]", []
    if layout.problems[chain]:
        return f"breaks in the layout: {layout.problems[chain]}", []

    # Take the listed flops off the end of the chain, next to scan_out
    tail = []
    while found and found[-1] in added and len(found) > len(expected):
        tail.insert(0, found[-1])
        found = found[:-1]

    for position, (old, new) in enumerate(zip(expected, found), 1):
        if old != new:
            return f"order differs at position {position}: the reference has {old}, the layout has {new}", tail
    if len(found) != len(expected):
        extra = found[len(expected):] or expected[len(found):]
        side = "layout" if len(found) > len(expected) else "reference"
        return f"the {side} goes on for {plural(len(extra), 'element')}, from {extra[0]}", tail

    # An added flop must run on the chain's own clock
    if tail:
        clocks = sorted({str(reference.clock_of(element)) for element in expected if not passage(element)})
        if not clocks:
            return f"{tail[0]} is added to a chain with no flop of the top, so its clock is unknown", tail
        for name in tail:
            clock = layout.clock_of(name)
            if clocks != [clock]:
                return f"{name} runs on {clock}, the chain on {', '.join(clocks)}", tail
    return None, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="routed top DEF whose order holds")
    parser.add_argument("layout", help="routed top DEF to check")
    parser.add_argument("--added", action="append", default=[], metavar="NAME=REASON",
                        help="a flop that the layout adds at the end of a chain, with the reason")
    parser.add_argument("--order", help="file for the layout's chains, one element a line")
    args = parser.parse_args()

    added = {}
    for item in args.added:
        name, _, reason = item.partition("=")
        if not name or not reason:
            sys.exit(f"scan_order: FAIL, --added {item} gives no NAME=REASON")
        added[name] = reason
    for path in (args.reference, args.layout):
        if not os.path.isfile(path):
            sys.exit(f"scan_order: FAIL, no {path}")

    reference = Chains(args.reference)
    layout = reference if os.path.samefile(args.reference, args.layout) else Chains(args.layout)
    if args.order:
        with open(args.order, "w") as file:
            for chain in sorted(layout.order):
                for position, element in enumerate(layout.order[chain], 1):
                    file.write(f"{chain}\t{position}\t{element}\n")

    # Every chain of the reference must trace whole
    broken = {chain: problem for chain, problem in reference.problems.items() if problem}
    if not reference.order or broken:
        for chain, problem in sorted(broken.items()):
            print(f"chain {chain}: FAIL, breaks in the reference: {problem}")
        print(f"scan_order: FAIL, the reference has {len(reference.order)} chains, {len(broken)} broken")
        return 1

    # Compare the chains one by one
    failed = []
    placed = set()
    for chain in sorted(reference.order):
        problem, tail = compare(chain, reference, layout, added)
        if problem:
            print(f"chain {chain}: FAIL, {problem}")
            failed.append(chain)
            continue
        placed.update(tail)
        elements = reference.order[chain]
        passages = [element for element in elements if passage(element)]
        parts = ([f"{len(elements) - len(passages)} flops"] if len(elements) > len(passages) else [])
        parts += [f"through {element}" for element in passages]
        parts += [f"then {name} added ({added[name]})" for name in tail]
        print(f"chain {chain}: PASS, as in the reference: {', '.join(parts)}")
    extra = sorted(set(layout.order) - set(reference.order))
    for chain in extra:
        print(f"chain {chain}: FAIL, the reference has no scan_out[{chain}]")
        failed.append(chain)

    # Every flop listed as added must end a chain
    misplaced = []
    for name in sorted(set(added) - placed):
        where = [(chain, elements.index(name) + 1, len(elements)) for chain, elements in layout.order.items() if name in elements]
        if where:
            chain, position, length = where[0]
            print(f"added {name}: FAIL, stands at position {position} of {length} on chain {chain}")
        else:
            print(f"added {name}: FAIL, on no chain")
        misplaced.append(name)

    total = len(reference.order) + len(extra)
    if failed or misplaced:
        faults = []
        if failed:
            faults.append(f"{len(failed)} of {total} chains differ from the reference")
        if misplaced:
            faults.append(f"{plural(len(misplaced), 'flop')} listed as added but not at a chain's end")
        print(f"scan_order: FAIL, {' and '.join(faults)}")
        return 1
    print(f"scan_order: PASS, {total} chains in the reference's order, {plural(len(placed), 'flop')} added at chain ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())
