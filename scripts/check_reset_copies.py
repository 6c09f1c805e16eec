#!/usr/bin/env python3
# Register copy count in the synthesized netlist
"""Count the reset release copies and the kept enable copies that survive
synthesis, each bit in a flop of its own.

  check_reset_copies.py NETLIST [--expect N]
  check_reset_copies.py --self-test
"""

import argparse
import json
import re
import sys

EXPECTED = 24
COPY_NAME = "release_copy"

# Copies of one enable or strobe that synthesis would merge without their
# keep, with the bits expected of each
REPLICAS = {
    "core.packer.store.buffer_part[*].head_open": 4,
    "core.packer.store.buffer_part[*].tail_open": 4,
    "core.packer.store.buffer_part[*].tail_full": 4,
    "core.packer.store.stage_part[*].clear": 4,
    "core.packer.unicast_packer.exit_part[*].flush": 4,
    "core.packer.unicast_packer.slot_part[*].take": 4,
    "core.packer.unicast_packer.slot_part[*].take_index": 8,
    "core.packer.unicast_packer.slot_part[*].answer_due": 4,
    "core.packer.unicast_packer.slot_part[*].answer_index": 8,
    "core.packer.unicast_packer.working_part[*].head_ready": 4,
    "core.packer.unicast_packer.working_part[*].idle_take": 4,
    "core.packer.unicast_packer.working_part[*].flush": 4,
    "core.packer.unicast_packer.working_part[*].fill": 24,
    "core.packer.unicast_packer.beat_fifo.ring.copied.head_part[*].valid": 4,
    "core.packer.unicast_packer.beat_fifo.ring.copied.head_part[*].spare_valid": 4,
    "core.packer.unicast_packer.cell_fifo.single_spare.head_part[*].valid": 4,
    "core.packer.unicast_packer.cell_fifo.single_spare.head_part[*].spare_valid": 4,
    "core.packer.multicast_packer.exit_part[*].flush": 4,
    "core.packer.multicast_packer.slot_part[*].take": 4,
    "core.packer.multicast_packer.slot_part[*].take_index": 8,
    "core.packer.multicast_packer.slot_part[*].answer_due": 4,
    "core.packer.multicast_packer.slot_part[*].answer_index": 8,
    "core.packer.multicast_packer.working_part[*].head_ready": 4,
    "core.packer.multicast_packer.working_part[*].idle_take": 4,
    "core.packer.multicast_packer.working_part[*].flush": 4,
    "core.packer.multicast_packer.working_part[*].fill": 24,
    "core.packer.multicast_packer.beat_fifo.ring.copied.head_part[*].valid": 4,
    "core.packer.multicast_packer.beat_fifo.ring.copied.head_part[*].spare_valid": 4,
    "core.packer.multicast_packer.cell_fifo.single_spare.head_part[*].valid": 4,
    "core.packer.multicast_packer.cell_fifo.single_spare.head_part[*].spare_valid": 4,
    "fabric.stage_copy[*].head_copy": 8,
    "fabric.stage_copy[*].tail_copy": 8,
    "fabric.slot_part[*].load_copy": 16,
    "fabric.lanes[*].column_strobe_copy": 16,
    "fabric.lanes[*].finish_first_copy": 16,
    "fabric.lanes[*].finish_second_copy": 16,
    "fabric.lanes[*].gear_load_copy": 16,
    "fabric.lanes[*].pick_head": 16,
    "fabric.lanes[*].pick_body": 64,
    "fabric.lanes[*].pick_idle": 16,
    "fabric.lanes[*].pick_framing": 16,
}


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


# Match a net name to a pattern whose [*] stands for any index
def pattern_matches(pattern, name):
    expression = "\\[[0-9]+\\]".join(re.escape(part) for part in pattern.split("[*]"))
    return re.fullmatch(expression, name) is not None


# Count the flops behind every bit of the nets that match each pattern
def check_replicas(module, replicas):
    outputs = flop_outputs(module)
    passed = True
    for pattern, expected in sorted(replicas.items()):
        bits = []
        for net, entry in module["netnames"].items():
            if pattern_matches(pattern, net):
                bits.extend(entry["bits"])
        flops = {outputs.get(bit) for bit in bits}
        flops.discard(None)
        status = "PASS" if len(bits) == expected and len(flops) == expected else "FAIL"
        passed &= status == "PASS"
        print("register copies: %s %s, %d bits, %d distinct flops, %d expected"
              % (status, pattern, len(bits), len(flops), expected))
    return passed


def check(design, expected, top="fic_top", replicas=None):
    module = design["modules"].get(top)
    if module is None:
        print("reset copies: no module %s in the netlist" % top)
        return False
    copies = find_copies(module)
    for net in sorted(copies):
        print("  %-48s %s" % (net, copies[net] or "no flop"))
    flops = {cell for cell in copies.values() if cell is not None}
    print("reset copies: %d named, %d distinct flops, %d expected" % (len(copies), len(flops), expected))
    passed = True
    if len(copies) != expected or len(flops) != expected:
        print("reset copies: FAIL, copies merged, removed or added")
        passed = False
    if replicas and not check_replicas(module, replicas):
        print("register copies: FAIL, copies merged, removed or added")
        passed = False
    return passed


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
    lanes = ["fabric.lanes[%d].column_strobe_copy" % index for index in range(4)]
    lane_pattern = {"fabric.lanes[*].column_strobe_copy": 4}
    lanes_good = planted([[name] for name in names + lanes])
    lanes_merged = planted([[name] for name in names] + [lanes[:2]] + [[name] for name in lanes[2:]])
    results = [
        ("four separate copies", check(good, 4), True),
        ("four separate lane strobe copies", check(lanes_good, 4, replicas=lane_pattern), True),
        ("two lane strobe copies merged into one flop", check(lanes_merged, 4, replicas=lane_pattern), False),
        ("lane strobe copies missing", check(good, 4, replicas=lane_pattern), False),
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
    sys.exit(0 if check(design, arguments.expect, replicas=REPLICAS) else 1)


if __name__ == "__main__":
    main()
