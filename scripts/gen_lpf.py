#!/usr/bin/env python3
# Pin plan check and LPF writer
import argparse
import csv
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
PIN_COUNT = 171

VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# Pins with a dedicated route into each PLL's reference mux, read from the
# routing graph of nextpnr-ecp5 0.11.1 for the LFE5U-85F, because iodb.json
# names only the GPLL pins
PLL_REFERENCE = {
    "upper left": {"F2", "G3", "A4", "A6", "A10", "B11"},
    "upper right": {"J20", "J19", "C18", "A19", "D11", "B12"},
    "lower left": {"H2", "G2", "P3"},
    "lower right": {"L19", "L20", "U16"},
}
SIDE_BANKS = {2, 3, 6, 7}
COMPLEMENT = {"A": "B", "C": "D"}

# Order the LPF sections by clock, then by interface
SECTIONS = [
    ("Oscillator and board reset", r"osc_25m|board_reset_n"),
    ("RGMII port 0", r"rgmii0_.*"),
    ("RGMII port 1", r"rgmii1_.*"),
    ("RGMII port 2", r"rgmii2_.*"),
    ("RGMII port 3", r"rgmii3_.*"),
    ("RGMII port 4", r"rgmii4_.*"),
    ("RGMII port 5", r"rgmii5_.*"),
    ("Credit receive", r"crd_.*"),
    ("Fabric transmit", r"fab_.*"),
    ("USB FIFO", r"usb_.*"),
    ("SDRAM", r"sdram_.*"),
    ("PHY management", r"mdc|mdio|phy_reset_n"),
]


class PlanError(Exception):
    pass


def load_iodb(path):
    if not os.path.exists(path):
        raise PlanError(f"device database {path} not found (install prjtrellis)")
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path} has no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, loc in database["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = metadata.get(key, {})
        sites[pin] = {"key": key, "bank": info.get("bank"), "function": info.get("function", ""),
                      "pio": loc["pio"]}
    by_key = {site["key"]: pin for pin, site in sites.items()}
    return sites, by_key


def load_plan(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["signal", "site", "bank", "IO_TYPE", "pair", "notes"]
        if reader.fieldnames != expected:
            raise PlanError(f"{path}: header must be {','.join(expected)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            row["line"] = line
            rows.append(row)
    return rows


def load_ports(path):
    # Read the ANSI port list of the top module: direction, range and name
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    header = re.search(r"\bmodule\s+\w+\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        raise PlanError(f"{path}: no module header found")
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for item in header.group(2).split(","):
        item = item.strip()
        if not item:
            continue
        match = pattern.fullmatch(item)
        if match is None:
            raise PlanError(f"{path}: cannot parse port declaration '{item}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def check_plan(rows, ports, sites, by_key):
    errors = []
    used = {}
    bank_vccio = {}
    pin_total = 0

    for row in rows:
        where = f"line {row['line']} ({row['signal']})"
        signal, site, io_type, pair = row["signal"], row["site"], row["IO_TYPE"], row["pair"]

        # Check the site, bank and standard
        if site not in sites:
            errors.append(f"{where}: site {site} is not a {PACKAGE} pin")
            continue
        info = sites[site]
        if str(info["bank"]) != row["bank"]:
            errors.append(f"{where}: site {site} is in bank {info['bank']}, not {row['bank']}")
        if io_type not in VCCIO:
            errors.append(f"{where}: unknown IO_TYPE {io_type}")
            continue
        bank_vccio.setdefault(info["bank"], {}).setdefault(VCCIO[io_type], []).append(signal)

        # Look up the port direction
        direction = ports.get(signal)
        if direction is None:
            errors.append(f"{where}: no such port on the top level")

        # Check differential pairs
        occupied = [site]
        if io_type == "LVDS":
            row_col = info["key"][:2]
            if direction == "output":
                if info["bank"] not in SIDE_BANKS:
                    errors.append(f"{where}: LVDS output in bank {info['bank']}, only banks 2, 3, 6 and 7 drive LVDS")
                if info["pio"] != "A":
                    errors.append(f"{where}: LVDS output on pio {info['pio']} of {site}, it must be an A pio")
            elif info["pio"] not in COMPLEMENT:
                errors.append(f"{where}: LVDS input on pio {info['pio']} of {site}, it must be an A or C pio")
            complement = by_key.get(row_col + (COMPLEMENT.get(info["pio"], "?"),))
            if complement is None:
                errors.append(f"{where}: {site} has no complement pin in {PACKAGE}")
            elif pair != complement:
                errors.append(f"{where}: pair column says {pair or 'nothing'}, the complement of {site} is {complement}")
            else:
                occupied.append(complement)
        elif pair:
            errors.append(f"{where}: single-ended signal with a pair site {pair}")

        # Check clock inputs
        clock = re.match(r"clock (\d+(?:\.\d+)?) MHz", row["notes"])
        if clock:
            if not re.fullmatch(r"PCLKT\d_\d|[UL][LR]C_GPLL\dT_IN", info["function"]):
                errors.append(f"{where}: clock input on {site} ({info['function'] or 'general IO'}), "
                              "it must be a PCLKT or GPLL true pin")
            if direction not in (None, "input"):
                errors.append(f"{where}: clock pin is not an input")
            corner = re.search(r"to the (\w+ \w+) PLL", row["notes"])
            if corner and site not in PLL_REFERENCE.get(corner.group(1), ()):
                errors.append(f"{where}: {site} has no dedicated route to the {corner.group(1)} PLL")

        # Claim the sites
        for pin in occupied:
            if pin in used:
                errors.append(f"{where}: site {pin} already used by {used[pin]}")
            used[pin] = signal
        pin_total += len(occupied)

    # Check one supply per bank
    for bank, supplies in sorted(bank_vccio.items()):
        if len(supplies) > 1:
            listing = "; ".join(f"{volts} V: {', '.join(names[:3])}" for volts, names in sorted(supplies.items()))
            errors.append(f"bank {bank} needs more than one VCCIO ({listing})")

    # Check that every port bit has a pin
    planned = {row["signal"] for row in rows}
    for name in sorted(set(ports) - planned):
        errors.append(f"port {name} has no pin")
    if pin_total != PIN_COUNT:
        errors.append(f"plan uses {pin_total} pins, {PIN_COUNT} expected")
    return errors, bank_vccio


def section_of(signal):
    for title, pattern in SECTIONS:
        if re.fullmatch(pattern, signal):
            return title
    raise PlanError(f"signal {signal} belongs to no LPF section")


def write_lpf(rows, path, bank_vccio):
    groups = {title: [] for title, _ in SECTIONS}
    for row in rows:
        groups[section_of(row["signal"])].append(row)

    lines = [
        "# Generated by scripts/gen_lpf.py from constr/pinplan.csv, do not edit by hand",
        "# nextpnr derives every PLL and CLKDIVF output frequency from the clock inputs below",
        "",
        "# Bank supplies",
    ]
    for bank, supplies in sorted(bank_vccio.items()):
        volts = next(iter(supplies))
        lines.append(f"BANK {bank} VCCIO {volts:.1f} V;")
    for title, _ in SECTIONS:
        lines += ["", f"# {title}"]
        for row in groups[title]:
            clock = re.match(r"clock (\d+(?:\.\d+)?) MHz", row["notes"])
            if clock:
                lines.append(f'FREQUENCY PORT "{row["signal"]}" {clock.group(1)} MHZ;')
        for row in groups[title]:
            lines.append(f'LOCATE COMP "{row["signal"]}" SITE "{row["site"]}";')
            lines.append(f'IOBUF PORT "{row["signal"]}" IO_TYPE={row["IO_TYPE"]};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(rows, ports, sites, by_key):
    # Break one rule in a copy of the plan per case and expect a refusal
    def moved(signal, **changes):
        copy = [dict(row) for row in rows]
        for row in copy:
            if row["signal"] == signal:
                row.update(changes)
        return copy

    cases = [
        ("committed plan", [dict(row) for row in rows], None),
        ("LVDS output on a B pio", moved("fab_lane[0]", site="D17", pair="C18"), "it must be an A pio"),
        ("LVDS output on a C pio", moved("fab_lane[15]", site="U16", pair="T17"), "it must be an A pio"),
        ("LVDS output in a top bank", moved("fab_lane[3]", site="E6", bank="0", pair="D6"),
         "only banks 2, 3, 6 and 7"),
        ("complement pin taken", moved("rgmii1_txd[3]", site="M1"), "site M1 already used"),
        ("site not in the package", moved("sdram_a[0]", site="Y20"), "is not a CABGA381 pin"),
        ("bank column wrong", moved("rgmii0_rxc", bank="7"), "is in bank 6, not 7"),
        ("two supplies in one bank", moved("mdc", IO_TYPE="LVCMOS33"), "more than one VCCIO"),
        ("clock on a general pin", moved("usb_clk", site="E6"), "it must be a PCLKT or GPLL true pin"),
        ("clock on a pin that misses its PLL", moved("usb_clk", notes="clock 60 MHz on PCLKT0_0 to the upper right PLL"),
         "no dedicated route to the upper right PLL"),
        ("site used twice", moved("mdio", site="C4"), "site C4 already used"),
        ("pin missing", [dict(row) for row in rows if row["signal"] != "sdram_dq[15]"],
         "port sdram_dq[15] has no pin"),
    ]
    passed = failed = 0
    for name, plan, expected in cases:
        errors, _ = check_plan(plan, ports, sites, by_key)
        if expected is None:
            good = not errors
            outcome = "accepted" if good else "refused: " + errors[0]
        else:
            good = any(expected in error for error in errors)
            outcome = next((e for e in errors if expected in e), errors[0] if errors else "accepted")
        print(f"{'PASS' if good else 'FAIL'} {name}: {outcome}", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan and write the LPF")
    parser.add_argument("--plan", default=os.path.join(REPO, "constr", "pinplan.csv"))
    parser.add_argument("--top", default=os.path.join(REPO, "rtl", "fpga", "fic_top.v"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--output", default=os.path.join(REPO, "constr", "fic_top.lpf"))
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        print(f"reading {args.iodb}", flush=True)
        sites, by_key = load_iodb(args.iodb)
        print(f"reading {args.plan} and the ports of {args.top}", flush=True)
        rows = load_plan(args.plan)
        ports = load_ports(args.top)
        if args.self_test:
            return 0 if self_test(rows, ports, sites, by_key) else 1
        errors, bank_vccio = check_plan(rows, ports, sites, by_key)
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        if errors:
            print(f"pin plan refused, {len(errors)} errors", file=sys.stderr)
            return 1
        print(f"pin plan good: {len(rows)} signals on {PIN_COUNT} pins, "
              f"banks {', '.join(f'{b} at {next(iter(v))} V' for b, v in sorted(bank_vccio.items()))}")
        if not args.check_only:
            write_lpf(rows, args.output, bank_vccio)
            print(f"wrote {args.output}")
        return 0
    except PlanError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
