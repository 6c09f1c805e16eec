#!/usr/bin/env python3
# Reset copy count in the synthesized netlist
"""Count the reset release copies that survive synthesis.

  check_reset_copies.py NETLIST [--expect N]
  check_reset_copies.py --self-test
"""

import argparse
import json
import sys

EXPECTED = 18
COPY_NAME = "release_copy"


# Map every flop output bit to its cell name
def flop_outputs(module):
    outputs = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                outputs[bit] = name
    return outputs


# Name the copies and the flop that drives each
def find_copies(module):
    outputs = flop_outputs(module)
    copies = {}
    for net, entry in module["netnames"].items():
        if net.split(".")[-1] != COPY_NAME:
            continue
        bit = entry["bits"][0]
        copies[net] = outputs.get(bit)
    return copies


def check(design, expected, top="fic_top"):
    module = design["modules"].get(top)
    if module is None:
        print("reset copies: no module %s in the netlist" % top)
        return False
    copies = find_copies(module)
    for net in sorted(copies):
        print("  %-48s %s" % (net, copies[net] or "no flop"))
    flops = {cell for cell in copies.values() if cell is not None}
    print("reset copies: %d named, %d distinct flops, %d expected" % (len(copies), len(flops), expected))
    if len(copies) != expected or len(flops) != expected:
        print("reset copies: FAIL, copies merged, removed or added")
        return False
    return True


# A netlist with the given copies, where merged copies share one flop
def planted(groups):
    cells = {}
    netnames = {}
    bit = 10
    for group, names in enumerate(groups):
        cells["flop%d" % group] = {"type": "TRELLIS_FF", "connections": {"Q": [bit]}}
        for name in names:
            netnames[name] = {"bits": [bit]}
        bit += 1
    return {"modules": {"fic_top": {"cells": cells, "netnames": netnames}}}


def self_test():
    names = ["unit%d.%s" % (index, COPY_NAME) for index in range(4)]
    good = planted([[name] for name in names])
    merged = planted([names[:2]] + [[name] for name in names[2:]])
    missing = planted([[name] for name in names[:3]])
    results = [
        ("four separate copies", check(good, 4), True),
        ("two copies merged into one flop", check(merged, 4), False),
        ("one copy removed", check(missing, 4), False),
        ("no top module", check({"modules": {}}, 4), False),
    ]
    failed = 0
    for label, outcome, wanted in results:
        status = "PASS" if outcome == wanted else "FAIL"
        failed += outcome != wanted
        print("self-test %s: %s" % (status, label))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Count the reset release copies in a netlist")
    parser.add_argument("netlist", nargs="?", help="synth_ecp5 JSON netlist")
    parser.add_argument("--expect", type=int, default=EXPECTED)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    if arguments.netlist is None:
        parser.error("a netlist is needed")
    print("reset copies: reading %s" % arguments.netlist, flush=True)
    with open(arguments.netlist) as handle:
        design = json.load(handle)
    sys.exit(0 if check(design, arguments.expect) else 1)


if __name__ == "__main__":
    main()
