#!/usr/bin/env python3
# Credit outage budget

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model.stimulus import read_case  # noqa: E402

LINE_BYTES = 125e6
WIRE_OVERHEAD = 20
DESCRIPTOR = 4
CELL_PAYLOAD = 64
ROW_BYTES = 32
ROWS = 512
CELL_BUFFER = 256
CAP = 66
FABRIC_CELLS = 16 * 600e6 / 10 / 80
CRD_HZ = 150e6

# Training after the clock returns, in crd_sclk cycles
SWEEP = 2874
CHECK = 948
FAILED_CHECK = 663

# Steps after the training, in us: the scheduler learns the new epoch from
# the next message and sends a SYNC, then the pulled card waits for the first
# message of its counters, at most one refresh period and at least nothing
MESSAGE_INTERVAL = 1.0
SYNC_TRIP = 2.58
REFRESH_LIMIT = 64.0
REFRESH_TESTBENCH = 192 * 0.2
REFRESH_FIRST = 0.0
REFRESH = {"testbench": REFRESH_TESTBENCH, "limit": REFRESH_LIMIT, "first": REFRESH_FIRST}

# Lock of the credit PLL in the simulation model, from the case's prints
# (assumed, the device's lock time is not used here)
RELOCK = 0.6

CASE = os.path.join(HERE, "..", "..", "tests", "cases", "top_connector_pull.case")
FIRST_PART = 60


def rows(length):
    return math.ceil(length / ROW_BYTES)


def hold_time(lengths):
    # Line time that 512 rows hold of a stream of these frames
    wire = sum(length + WIRE_OVERHEAD for length in lengths) * 8e-3
    used = sum(rows(length) for length in lengths)
    return ROWS * wire / used


def whole_frames(length):
    # Line time of the whole frames that fit, as the packet buffer table counts them
    frames = min(256, ROWS // rows(length))
    return frames * (length + WIRE_OVERHEAD) * 8e-3


def outage(down, training_cycles, refresh):
    return down + RELOCK + training_cycles / CRD_HZ * 1e6 + MESSAGE_INTERVAL + SYNC_TRIP + refresh


def show(title, header, lines):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    for line in [header] + lines:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)))


def terms():
    print("outage: steps of one pull")
    lines = [
        ["clock absent", "setting", "setting"],
        ["PLL lock (simulation, assumed)", f"{RELOCK:.2f}", f"{RELOCK:.2f}"],
        ["training, sweep / check", f"{SWEEP / CRD_HZ * 1e6:.2f}", f"{CHECK / CRD_HZ * 1e6:.2f}"],
        ["training, failed check and sweep", f"{(FAILED_CHECK + SWEEP) / CRD_HZ * 1e6:.2f}", ""],
        ["next message, one interval", f"{MESSAGE_INTERVAL:.2f}", f"{MESSAGE_INTERVAL:.2f}"],
        ["SYNC round trip", f"{SYNC_TRIP:.2f}", f"{SYNC_TRIP:.2f}"],
        ["card's counters, far-end limit", f"{REFRESH_LIMIT:.2f}", f"{REFRESH_LIMIT:.2f}"],
        ["card's counters, testbench far end", f"{REFRESH_TESTBENCH:.2f}", f"{REFRESH_TESTBENCH:.2f}"],
        ["card's counters refreshed first", f"{REFRESH_FIRST:.2f}", f"{REFRESH_FIRST:.2f}"],
    ]
    show("terms in us", ["step", "sweep", "check"], lines)


def hold():
    print("\noutage: line time that a port buffer holds")
    lines = []
    for length in (64, 65, 96, 97, 128, 2000):
        lines.append([length, rows(length), f"{whole_frames(length):.1f}"])
    show("one frame length", ["bytes", "rows", "us"], lines)


def connector_case():
    case = read_case(CASE)
    ports = {}
    for frame in case.frames:
        ports.setdefault(frame.port, []).append(len(frame.data))
    lines = []
    demand = 0.0
    holds = []
    for port in sorted(ports):
        lengths = ports[port][:FIRST_PART]
        wire = sum(length + WIRE_OVERHEAD for length in lengths) / LINE_BYTES
        cells = sum((length + DESCRIPTOR) / CELL_PAYLOAD for length in lengths)
        demand += cells / wire
        holds.append(hold_time(lengths))
        lines.append([port, f"{wire * 1e6:.1f}", f"{cells / wire / 1e6:.3f}", lengths.count(2000),
                      f"{hold_time(lengths):.1f}"])
    show("connector_pull, first part of each port",
         ["port", "us sent", "M cells/s", "2,000-byte", "held us"], lines)
    spare = FABRIC_CELLS - demand
    print(f"  six ports {demand / 1e6:.3f} M cells/s, {100 * demand / FABRIC_CELLS:.1f} percent of "
          f"{FABRIC_CELLS / 1e6:.1f}, spare {spare / 1e6:.3f} M cells/s")
    print(f"  a backlog of T us of line time drains in {demand / spare:.1f} T us with every port sending")
    return min(holds), demand, spare


def ride_through(held, demand, spare):
    print("\noutage: longest outage with no drop")
    worst, where = derived("ride", held, demand, spare)
    print(f"  one outage: {worst:.1f} us ({where}), {held:.1f} us (connector_pull's ports)")
    gap = 16.0
    regained = gap * spare / demand
    each, where = derived("ride_two", held, demand, spare)
    print(f"  two outages {gap:.0f} us apart: the gap regains {regained:.1f} us with connector_pull's frames, "
          f"so each may last {(held + regained) / 2:.1f} us, and {each:.2f} us with any frame length ({where})")
    lines = []
    for down in (10, 12):
        for name, cycles in (("sweep", SWEEP), ("check", CHECK), ("none", 0)):
            for refresh_name, refresh in REFRESH.items():
                one = outage(down, cycles, refresh)
                total = 2 * one - regained
                lines.append([down, name, refresh_name, f"{one:.1f}", f"{total:.1f}",
                              "fits" if total <= held else "over"])
    show(f"connector_pull's two pulls against {held:.1f} us",
         ["down us", "training", "refresh", "one us", "two us", "ports"], lines)


# Figures that the specification states (Rates and sizes, Credit outage, and
# the line time of the packet buffers in Credit link), each with the bound it
# must meet. A ride-through time is a lower bound, so the derivation must
# reach it unrounded, and a need is recomputed to 0.1 us.
CLAIMS = [
    ("line time that the packet buffers absorb, Credit link", "ride", 115.6),
    ("one outage, any frame length", "ride", 115.6),
    ("two outages 16 us apart, each, any frame length", "ride_two", 58.2),
    ("two outages 16 us apart, each, connector_pull's frames", "ride_two_case", 67.0),
    ("connector_pull, two pulls of 10 us with the sweep", "need 10 sweep", 142.2),
    ("connector_pull, two pulls of 10 us with the check", "need 10 check", 116.5),
    ("connector_pull, two pulls of 12 us with the check", "need 12 check", 120.5),
    ("connector_pull, two pulls of 10 us with the check, refresh limit", "need 10 check limit", 167.7),
    ("connector_pull, two pulls of 10 us, no training, refresh limit", "need 10 none limit", 155.1),
    ("connector_pull, two pulls of 10 us with the check, card's counters first", "need 10 check first", 39.7),
]


def fabric_demand(length):
    # Cells per second of six ports at line rate with one frame length
    return 6 * LINE_BYTES / (length + WIRE_OVERHEAD) * (length + DESCRIPTOR) / CELL_PAYLOAD


def derived(key, held, demand, spare):
    # The figure that the derivation gives for one claim, and where it is least
    gap = 16.0
    lengths = range(64, 2001)
    if key == "ride":
        return min((whole_frames(length), f"{length}-byte frames") for length in lengths)
    if key == "ride_two":
        return min(((whole_frames(length) + gap * (FABRIC_CELLS - fabric_demand(length)) / fabric_demand(length)) / 2,
                    f"{length}-byte frames") for length in lengths)
    if key == "ride_two_case":
        return (held + gap * spare / demand) / 2, "connector_pull"
    _, down, training, *refresh_name = key.split()
    cycles = {"sweep": SWEEP, "check": CHECK, "none": 0}[training]
    refresh = REFRESH[refresh_name[0] if refresh_name else "testbench"]
    return 2 * outage(int(down), cycles, refresh) - gap * spare / demand, "connector_pull"


def check_claims(claims, held, demand, spare):
    # Print each stated figure against the derivation, and return the failures
    failures = []
    for name, key, stated in claims:
        value, where = derived(key, held, demand, spare)
        if key.startswith("ride"):
            good = value >= stated - 1e-9
            relation = "at least"
        else:
            good = abs(value - stated) < 0.05
            relation = "equal to"
        print(f"{'PASS' if good else 'FAIL'} {name}: stated {stated:.1f} us, derived {value:.2f} us "
              f"({where}), must be {relation} the stated figure")
        if not good:
            failures.append(name)
    return failures


def main():
    if sys.argv[1:2] == ["--check"]:
        print("outage: checking the figures of the specification against the derivation")
        held, demand, spare = connector_case()
        failures = check_claims(CLAIMS, held, demand, spare)
        print(f"outage: {len(CLAIMS) - len(failures)} passed, {len(failures)} failed")
        return 1 if failures else 0
    if sys.argv[1:]:
        print("outage: the only option is --check")
        return 1
    terms()
    hold()
    held, demand, spare = connector_case()
    ride_through(held, demand, spare)
    return 0


if __name__ == "__main__":
    sys.exit(main())
