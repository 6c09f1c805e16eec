# Routed I/O delays of the FPGA top

import csv
import importlib.util
import json
import os
import sys
import traceback

TRELLIS_DB = "/usr/local/share/trellis/database/ECP5/timing"
FABRIC_LANES = ["fab_lane[%d]" % lane for lane in range(16)] + ["fab_clk"]
CREDIT_LANES = ["crd_lane[0]", "crd_lane[1]"]
USB_DATA = ["usb_data[%d]" % bit for bit in range(8)]
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + USB_DATA
USB_INPUTS = ["usb_rxf_n", "usb_txe_n"] + USB_DATA
RGMII_INPUTS = ["rgmii%d_%s" % (port, pin) for port in range(6)
                for pin in ["rx_ctl"] + ["rxd[%d]" % bit for bit in range(4)]]


def listed(container):
    # Copy a nextpnr container, because its iterators fail inside comprehensions
    out = []
    for item in container:
        out.append(item)
    return out


def ns(value):
    return "%.3f" % value


# Checks on the collected records, kept apart from nextpnr for the self-test

def check_records(records, limits):
    faults = []

    # Every path must be found and routed
    for problem in records.get("problems", []):
        faults.append(problem)

    # Fabric lanes: all present, spread within each bank
    lanes = records.get("lanes", {})
    missing = [name for name in FABRIC_LANES if name not in lanes]
    if missing:
        faults.append("fabric outputs not found as ODDRX2F pads: %s" % ", ".join(missing))
    banks = {}
    for name, lane in lanes.items():
        banks.setdefault(lane["bank"], []).append(lane)
    for bank, members in sorted(banks.items()):
        spread = max(lane["late"] for lane in members) - min(lane["early"] for lane in members)
        if spread > limits["lane_bank_spread_max"] + 1e-4:
            faults.append("bank %s lane spread %s ns above %s ns" % (bank, ns(spread), ns(limits["lane_bank_spread_max"])))

    # Edge clock start: one fabric ECLKSYNCB feeding the edge clock buffers of both lane banks
    edge = records.get("edge", {})
    syncs = edge.get("syncs", {})
    fabric_syncs = sorted(name for name, sync in syncs.items() if sync["group"] == "fabric")
    if len(fabric_syncs) != 1:
        faults.append("found %d fabric ECLKSYNCB, expected 1 for both lane banks" % len(fabric_syncs))
    for name, sync in sorted(syncs.items()):
        if sync["stop"] is None:
            faults.append("%s STOP is not driven by a routed flop" % name)
    buffers = edge.get("buffers", {})
    fabric_buffers = {}
    for name, buffer in sorted(buffers.items()):
        if buffer["source"] in fabric_syncs:
            fabric_buffers[buffer["bank"]] = buffer
    for bank in ("2", "3"):
        if bank not in fabric_buffers:
            faults.append("no bank %s edge clock buffer fed by the fabric ECLKSYNCB" % bank)
    if len(fabric_syncs) == 1 and "2" in fabric_buffers and "3" in fabric_buffers:
        difference = abs(fabric_buffers["2"]["route"] - fabric_buffers["3"]["route"])
        if difference > limits["eclk_buffer_difference_max"] + 1e-4:
            faults.append("edge clock routes to the bank 2 and 3 buffers differ by %s ns, above %s ns"
                          % (ns(difference), ns(limits["eclk_buffer_difference_max"])))
    for lane, source in sorted(edge.get("lane_sources", {}).items()):
        if source not in fabric_syncs:
            faults.append("%s takes its edge clock from %s, not from the fabric ECLKSYNCB" % (lane, source))

    # Connections between I/O registers and pads, which the budgets carry as fixed
    for name, kind, delay in records.get("connections", []):
        limit = limits["register_to_pad_max" if kind == "out" else "pad_to_register_max"]
        if delay > limit + 1e-4:
            faults.append("%s: %s connection %s ns above %s ns" % (name, kind, ns(delay), ns(limit)))

    # USB FIFO pins in I/O registers, inputs on the falling edge
    usb = records.get("usb", {})
    for name in USB_OUTPUTS:
        if not usb.get(name, {}).get("output"):
            faults.append("%s: no output register in the I/O logic" % name)
    for name in USB_DATA:
        if not usb.get(name, {}).get("tristate"):
            faults.append("%s: no tristate register in the I/O logic" % name)
    for name in USB_INPUTS:
        register = usb.get(name, {}).get("input")
        if register is None:
            faults.append("%s: no input register in the I/O logic" % name)
        elif not register["inverted"]:
            faults.append("%s: input register samples on the rising edge, not the falling edge" % name)
    host = records.get("host", {})
    bridge_clock = host.get("clock")
    for name, pin in sorted(usb.items()):
        if bridge_clock is None or pin.get("clock") != bridge_clock:
            faults.append("%s: I/O logic clocked by %s, not by the host PLL's CLKOS (%s)"
                          % (name, pin.get("clock") or "nothing", bridge_clock or "not found"))

    # Host PLL reference on its dedicated route, feedback from its own CLKOP global
    reference = host.get("reference")
    if reference is None:
        faults.append("usb_clk: no reference route to the host PLL")
    elif not limits["usb_reference_min"] - 1e-4 <= reference <= limits["usb_reference_max"] + 1e-4:
        faults.append("usb_clk: reference route %s ns outside %s to %s ns" % (
            ns(reference), ns(limits["usb_reference_min"]), ns(limits["usb_reference_max"])))
    if host.get("feedback") is None:
        faults.append("host PLL: no routed feedback from the global of its own CLKOP")

    # RGMII data delays
    delays = records.get("rgmii", {})
    for name in RGMII_INPUTS:
        taps = delays.get(name)
        if taps is None:
            faults.append("%s: no IDDRX1F with a DELAYG found" % name)
        elif taps != limits["rgmii_delay_taps"]:
            faults.append("%s: DELAYG set to %d taps, not the %d of SCLK_CENTERED"
                          % (name, taps, limits["rgmii_delay_taps"]))
    return faults


# Collection inside nextpnr

class Collector:
    def __init__(self):
        self.problems = []
        self.lines = []
        self.connections = []
        speed = os.environ.get("IO_TIMING_SPEED", "8")
        path = os.environ.get("IO_TIMING_DB", os.path.join(TRELLIS_DB, "speed_%s" % speed, "cells.json"))
        with open(path) as handle:
            self.db = json.load(handle)
        self.banks = {}
        plan = os.environ.get("IO_TIMING_PLAN", "constr/pinplan.csv")
        with open(plan, newline="") as handle:
            for row in csv.DictReader(handle):
                self.banks[row["signal"]] = row["bank"]
        self.cells = {}
        for item in listed(ctx.cells):
            self.cells[item.first] = item.second
        self.pads = {}
        for cell in self.cells.values():
            if cell.type == "TRELLIS_IO" and self.net(cell, "B") is not None:
                self.pads[self.net(cell, "B").name] = cell

    def arc(self, table, source, target):
        for entry in self.db.get(table, []):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        self.problems.append("no %s arc %s to %s in the timing database" % (table, source, target))
        return 0.0, 0.0

    def route(self, net, cell, port):
        # Routed delay from the net's driver to one sink, or None when unrouted
        if net is None or len(listed(net.wires)) == 0:
            return None
        for user in listed(net.users):
            if user.cell.name == cell.name and user.port == port:
                return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        return None

    def pad(self, port):
        return self.pads.get(port)

    def logic(self, port):
        pad = self.pad(port)
        return self.cells.get(pad.name + "$IOL") if pad is not None else None

    def param(self, cell, name):
        for item in listed(cell.params):
            if item.first == name:
                return str(item.second)
        return None

    def io_type(self, pad):
        for item in listed(pad.attrs):
            if item.first == "IO_TYPE":
                return str(item.second)
        return "LVCMOS33"

    def net(self, cell, port):
        if port in cell.ports:
            return cell.ports[port].net
        return None

    def say(self, text):
        self.lines.append(text)

    # Fabric lanes and forwarded clock, ECLK pin to pad
    def lanes(self):
        found = {}
        self.say("fabric outputs, ECLK pin of the ODDRX2F to the pad (ns)")
        self.say("  %-12s %4s %-24s %7s %7s %7s %7s %7s" % ("pad", "bank", "ECLK net", "eclk", "oddr",
                                                           "ioldo", "buffer", "total"))
        for name in FABRIC_LANES:
            pad = self.pad(name)
            logic = self.logic(name)
            if pad is None or logic is None:
                continue
            params = {}
            for item in listed(logic.params):
                params[item.first] = str(item.second)
            if params.get("ODDRXN.MODE") != "ODDRX2":
                self.problems.append("%s: I/O logic is not an ODDRX2F" % name)
                continue
            clock = self.net(logic, "ECLK")
            clock_route = self.route(clock, logic, "ECLK")
            output = self.net(logic, "IOLDO")
            output_route = self.route(output, pad, "IOLDO")
            if clock_route is None or output_route is None:
                self.problems.append("%s: ECLK or IOLDO net is not routed" % name)
                continue
            register = self.arc("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO")
            buffer = self.arc("PIO:IOTYPE=%s" % self.io_type(pad), "PADDO", "PAD")
            early = clock_route + register[0] + output_route + buffer[0]
            late = clock_route + register[1] + output_route + buffer[1]
            bank = self.banks.get(name, "?")
            found[name] = {"bank": bank, "early": early, "late": late}
            self.connections.append((name, "out", output_route))
            self.say("  %-12s %4s %-24s %7s %7s %7s %7s %7s" % (
                name, bank, clock.name[:24], ns(clock_route), ns(register[1]), ns(output_route),
                ns(buffer[1]), ns(late)))
        for bank in sorted({lane["bank"] for lane in found.values()}):
            members = [lane for lane in found.values() if lane["bank"] == bank]
            spread = max(lane["late"] for lane in members) - min(lane["early"] for lane in members)
            self.say("  bank %s: %d outputs, spread %s ns" % (bank, len(members), ns(spread)))
        self.say("  nextpnr gives the edge clock trees no delay, so the spread holds cell and route terms only")
        return found

    # Edge clock synchronizers, the buffers they feed and the source of every lane's edge clock
    def edge_clocks(self):
        syncs = {}
        buffers = {}
        self.say("")
        self.say("edge clocks, routed delays into each ECLKSYNCB and from it to each bank's buffer (ns)")
        for name, cell in sorted(self.cells.items()):
            if cell.type != "ECLKSYNCB":
                continue
            clock = self.net(cell, "ECLKI")
            stop = self.net(cell, "STOP")
            clock_route = self.route(clock, cell, "ECLKI")
            stop_route = self.route(stop, cell, "STOP")
            driver = stop.driver.cell if stop is not None else None
            if driver is None or driver.type != "TRELLIS_FF":
                stop_route = None
            group = "credit" if "crd" in name else "fabric"
            if clock_route is None:
                self.problems.append("%s: ECLKI net is not routed" % name)
                clock_route = 0.0
            syncs[name] = {"group": group, "input": clock_route, "stop": stop_route}
            self.say("  %-28s %-7s ECLKI %s from %s, STOP %s from %s" % (
                name, group, ns(clock_route), clock.driver.cell.name if clock and clock.driver.cell else "?",
                "unrouted" if stop_route is None else ns(stop_route),
                driver.name if driver is not None else "?"))
        for name, cell in sorted(self.cells.items()):
            if cell.type != "TRELLIS_ECLKBUF":
                continue
            source = self.net(cell, "ECLKI")
            route = self.route(source, cell, "ECLKI")
            if route is None:
                self.problems.append("%s: ECLKI net is not routed" % name)
                route = 0.0
            sync = source.driver.cell.name if source is not None and source.driver.cell is not None else None
            bank = "?"
            for candidate in ("0", "1", "2", "3", "6", "7"):
                if "$eclk%s_" % candidate in name:
                    bank = candidate
            buffers[name] = {"bank": bank, "source": sync, "route": route}
            self.say("  %-28s bank %s ECLKI %s from %s" % (name[-28:], bank, ns(route), sync))

        # Follow each lane's ECLK back through its buffer to the synchronizer
        lane_sources = {}
        for lane in FABRIC_LANES:
            logic = self.logic(lane)
            clock = self.net(logic, "ECLK") if logic is not None else None
            driver = clock.driver.cell if clock is not None else None
            if driver is not None and driver.type == "TRELLIS_ECLKBUF":
                inner = self.net(driver, "ECLKI")
                driver = inner.driver.cell if inner is not None else None
            lane_sources[lane] = driver.name if driver is not None else None
        self.say("  nextpnr gives the ECLKSYNCB, the buffers and the edge clock trees no delay")
        return {"syncs": syncs, "buffers": buffers, "lane_sources": lane_sources}

    # Credit lanes and the routed part of the sampling phase
    def credit(self):
        self.say("")
        self.say("credit receive, routed parts of the sampling phase (ns)")
        pad = self.pad("crd_clk")
        clock_route = None
        if pad is not None:
            net = self.net(pad, "O")
            for user in listed(net.users) if net is not None else []:
                if user.cell.type == "EHXPLLL":
                    clock_route = self.route(net, user.cell, user.port)
                    self.say("  crd_clk pad to %s.%s: %s" % (user.cell.name, user.port, ns(clock_route)))
        if clock_route is None:
            self.problems.append("crd_clk: no routed path from the pad to a PLL")
        for name in CREDIT_LANES:
            lane = self.pad(name)
            logic = self.logic(name)
            if lane is None or logic is None:
                self.problems.append("%s: no IDDRX2F pad" % name)
                continue
            route = self.route(self.net(lane, "O"), logic, "PADDI")
            if route is None:
                self.problems.append("%s: pad to IDDRX2F is not routed" % name)
                continue
            self.say("  %s pad to IDDRX2F PADDI: %s" % (name, ns(route)))
            self.connections.append((name, "in", route))
        self.say("  the PLL insertion, the ECLKSYNCB and the bank 6 edge tree have no delay in nextpnr")

    # Host PLL: reference route from the usb_clk pad, feedback route from its own global
    def host_clock(self):
        self.say("")
        self.say("host clock, routed parts of the USB FIFO clock phase (ns)")
        found = {"reference": None, "feedback": None, "pll": None, "clock": None, "feedback_net": None}
        pad = self.pad("usb_clk")
        net = self.net(pad, "O") if pad is not None else None
        pll = None
        for user in listed(net.users) if net is not None else []:
            if user.cell.type == "EHXPLLL" and user.port == "CLKI":
                pll = user.cell
                found["reference"] = self.route(net, pll, "CLKI")
        if pll is None or found["reference"] is None:
            self.problems.append("usb_clk: no routed path from the pad to a PLL")
            return found
        found["pll"] = str(pll.bel)
        self.say("  usb_clk pad to %s.CLKI at %s: %s" % (pll.name, found["pll"], ns(found["reference"])))

        # Follow CLKOP through its DCCA back into CLKFB, and CLKOS through its DCCA
        outputs = {}
        for port in ("CLKOP", "CLKOS"):
            output = self.net(pll, port)
            for user in listed(output.users) if output is not None else []:
                if user.cell.type == "DCCA":
                    outputs[port] = self.net(user.cell, "CLKO")
        feedback = self.net(pll, "CLKFB")
        if feedback is None or outputs.get("CLKOP") is None or feedback.name != outputs["CLKOP"].name:
            self.problems.append("%s: CLKFB is not fed from the DCCA of its own CLKOP" % pll.name)
        else:
            found["feedback"] = self.route(feedback, pll, "CLKFB")
            found["feedback_net"] = feedback.name
            if found["feedback"] is None:
                self.problems.append("%s: CLKFB net is not routed" % pll.name)
            else:
                self.say("  %s global to %s.CLKFB: %s" % (feedback.name, pll.name, ns(found["feedback"])))
        if outputs.get("CLKOS") is None:
            self.problems.append("%s: CLKOS does not drive a DCCA" % pll.name)
        else:
            found["clock"] = outputs["CLKOS"].name
            self.say("  bridge clock %s from the DCCA of %s.CLKOS" % (found["clock"], pll.name))
        self.say("  the PLL and both globals have no delay in nextpnr, so the budget assumes their offsets")
        return found

    # Other pads with I/O registers: routes to the pad, the USB registers and the RGMII delays
    def io_registers(self):
        usb = {}
        delays = {}
        self.say("")
        self.say("other I/O register pads, routes between the I/O logic and the pad (ns)")
        for port, pad in sorted(self.pads.items()):
            logic = self.cells.get(pad.name + "$IOL")
            if logic is None or port in FABRIC_LANES or port in CREDIT_LANES:
                continue
            parts = []
            for pin, kind in (("IOLDO", "out"), ("IOLTO", "enable")):
                output = self.net(logic, pin)
                if output is None:
                    continue
                route = self.route(output, pad, pin)
                if route is None:
                    self.problems.append("%s: %s net is not routed" % (port, pin))
                else:
                    parts.append("%s %s" % (kind, ns(route)))
                    self.connections.append((port, "out", route))
            source = self.net(pad, "O")
            if source is not None and "PADDI" in logic.ports and logic.ports["PADDI"].net is not None:
                route = self.route(source, logic, "PADDI")
                if route is None:
                    self.problems.append("%s: PADDI net is not routed" % port)
                else:
                    parts.append("in %s" % ns(route))
                    self.connections.append((port, "in", route))
            clock = self.net(logic, "CLK")
            clock_name = clock.name if clock is not None else ""
            mode = self.param(logic, "MODE") or "?"
            delay = self.param(logic, "DELAY.DEL_VALUE")
            taps = int(delay, 2) if delay else 0
            if taps:
                parts.append("delay %d taps" % taps)
            self.say("  %-16s %-24s %-13s %s" % (port, clock_name[:24], mode, ", ".join(parts)))

            # Note which USB registers landed in the I/O logic
            if port.startswith("usb_"):
                inverted = self.param(logic, "CLKIMUX") == "INV"
                if inverted and self.net(logic, "INFF") is not None:
                    self.lines[-1] += ", sampled on the falling edge"
                pin = {"clock": clock_name}
                if self.net(logic, "INFF") is not None:
                    pin["input"] = {"inverted": inverted}
                pin["output"] = self.net(logic, "TXDATA0") is not None and self.net(logic, "IOLDO") is not None
                pin["tristate"] = self.net(logic, "TSDATA0") is not None and self.net(logic, "IOLTO") is not None
                usb[port] = pin
            if port in RGMII_INPUTS and self.param(logic, "IDDRXN.MODE") is not None:
                if self.net(logic, "RXDATA0") is not None:
                    delays[port] = taps
        return usb, delays

    def run(self, limits):
        records = {"problems": self.problems}
        records["lanes"] = self.lanes()
        records["edge"] = self.edge_clocks()
        self.credit()
        records["host"] = self.host_clock()
        records["usb"], records["rgmii"] = self.io_registers()
        records["connections"] = self.connections
        self.say("  the primary clock network has no delay in nextpnr, so the budgets assume its insertion")
        return records


def load_limits(path):
    spec = importlib.util.spec_from_file_location("budgets", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.routed_limits()


def run_in_nextpnr():
    report = os.environ.get("IO_TIMING_REPORT", "io-timing.txt")
    lines = []
    try:
        limits = load_limits(os.environ.get("IO_TIMING_BUDGETS", "doc/derivations/budgets.py"))
        collector = Collector()
        records = collector.run(limits)
        faults = check_records(records, limits)
        lines = collector.lines + [""]
        lines += ["limit %s: %s" % (name, "%d" % value if name.endswith("_taps") else ns(value) + " ns")
                  for name, value in sorted(limits.items())]
        lines += [""] + ["FAIL %s" % fault for fault in faults]
        lines.append("verdict: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    except Exception:
        lines += ["the I/O timing report stopped:", traceback.format_exc(), "verdict: FAIL, the report did not finish"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("io_timing: wrote %s, %s" % (report, lines[-1]))


# Gate and self-test outside nextpnr

def gate(path):
    if not os.path.exists(path):
        print("io_timing: %s is missing" % path)
        return 1
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("FAIL "):
            print("io_timing: %s" % line)
    if not lines or lines[-1] != "verdict: PASS":
        print("io_timing: %s ends with '%s'" % (path, lines[-1] if lines else "nothing"))
        return 1
    print("io_timing: %s passes" % path)
    return 0


def good_records():
    lanes = {}
    for index, name in enumerate(FABRIC_LANES):
        bank = "2" if index < 8 or name == "fab_clk" else "3"
        lanes[name] = {"bank": bank, "early": 1.93, "late": 1.94}
    sync = "clock_generation.fab_sync"
    edge = {
        "syncs": {sync: {"group": "fabric", "input": 0.15, "stop": 2.9},
                  "clock_generation.crd_bank6_sync": {"group": "credit", "input": 0.2, "stop": 0.9}},
        "buffers": {"fab_eclk[0]$eclk2_0$buffer": {"bank": "2", "source": sync, "route": 0.0},
                    "fab_eclk[0]$eclk3_0$buffer": {"bank": "3", "source": sync, "route": 0.0},
                    "crd_eclk$eclk6_0$buffer": {"bank": "6", "source": "clock_generation.crd_bank6_sync",
                                                "route": 0.0}},
        "lane_sources": {name: sync for name in FABRIC_LANES},
    }
    host = {"reference": 0.25, "feedback": 0.0, "pll": "X1/Y4/EHXPLL_UL", "clock": "host_clk",
            "feedback_net": "clock_generation.host_feedback"}
    usb = {}
    for name in USB_OUTPUTS + USB_INPUTS:
        usb[name] = {"clock": "host_clk", "output": name in USB_OUTPUTS,
                     "tristate": name in USB_DATA}
        if name in USB_INPUTS:
            usb[name]["input"] = {"inverted": True}
    rgmii = {name: 39 for name in RGMII_INPUTS}
    connections = [("sdram_dq[3]", "out", 0.10000000149), ("sdram_dq[3]", "in", 0.05000000075)]
    return {"problems": [], "lanes": lanes, "edge": edge, "host": host, "usb": usb, "rgmii": rgmii,
            "connections": connections}


def self_test(limits):
    def planted(change):
        records = good_records()
        change(records)
        return records

    def second_sync(records):
        records["edge"]["syncs"]["clock_generation.fab_bank3_sync"] = {"group": "fabric", "input": 0.15,
                                                                      "stop": 0.8}

    def bank3_elsewhere(records):
        records["edge"]["buffers"]["fab_eclk[0]$eclk3_0$buffer"]["source"] = "clock_generation.fab_bank3_sync"

    cases = [
        ("good records", good_records(), None),
        ("a lane missing", planted(lambda r: r["lanes"].pop("fab_lane[9]")), "fab_lane[9]"),
        ("a lane late in its bank", planted(lambda r: r["lanes"]["fab_lane[3]"].update(late=2.4)),
         "bank 2 lane spread"),
        ("a second fabric ECLKSYNCB", planted(second_sync), "expected 1"),
        ("bank 3 buffer fed by another source", planted(bank3_elsewhere), "no bank 3 edge clock buffer"),
        ("buffer routes far apart",
         planted(lambda r: r["edge"]["buffers"]["fab_eclk[0]$eclk2_0$buffer"].update(route=0.3)),
         "differ by"),
        ("a lane on another edge clock",
         planted(lambda r: r["edge"]["lane_sources"].update({"fab_lane[12]": "clock_generation.other"})),
         "fab_lane[12] takes its edge clock"),
        ("an unrouted STOP",
         planted(lambda r: r["edge"]["syncs"]["clock_generation.crd_bank6_sync"].update(stop=None)),
         "not driven by a routed flop"),
        ("a USB output in the fabric", planted(lambda r: r["usb"]["usb_wr_n"].update(output=False)),
         "usb_wr_n: no output register"),
        ("a USB driver enable in the fabric", planted(lambda r: r["usb"]["usb_data[5]"].update(tristate=False)),
         "usb_data[5]: no tristate register"),
        ("a USB input on the rising edge",
         planted(lambda r: r["usb"]["usb_txe_n"].update(input={"inverted": False})), "rising edge"),
        ("a USB pad not found", planted(lambda r: r["usb"].pop("usb_rxf_n")), "usb_rxf_n"),
        ("a USB register on another clock",
         planted(lambda r: r["usb"]["usb_data[1]"].update(clock="core_clk")), "not by the host PLL's CLKOS"),
        ("USB registers on usb_clk itself", planted(lambda r: r["host"].update(clock=None)),
         "not by the host PLL's CLKOS"),
        ("usb_clk reaching the PLL over general routing",
         planted(lambda r: r["host"].update(reference=1.4)), "reference route 1.400 ns outside"),
        ("host PLL without its feedback route", planted(lambda r: r["host"].update(feedback=None)),
         "no routed feedback"),
        ("an RGMII input without its delay", planted(lambda r: r["rgmii"].update({"rgmii3_rxd[2]": 0})),
         "rgmii3_rxd[2]: DELAYG set to 0 taps"),
        ("an RGMII input not found", planted(lambda r: r["rgmii"].pop("rgmii5_rx_ctl")), "rgmii5_rx_ctl"),
        ("a slow register connection", planted(lambda r: r["connections"].append(("sdram_a[4]", "out", 0.3))),
         "out connection"),
        ("a problem while collecting", planted(lambda r: r["problems"].append("x: net is not routed")),
         "not routed"),
    ]
    passed = failed = 0
    for name, records, expected in cases:
        faults = check_records(records, limits)
        good = (not faults) if expected is None else any(expected in fault for fault in faults)
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, faults[0] if faults else "accepted"))
        passed += good
        failed += not good

    # A report that stops before its verdict fails the gate
    scratch = os.environ.get("IO_TIMING_SCRATCH", "build/io_timing_selftest.txt")
    os.makedirs(os.path.dirname(scratch) or ".", exist_ok=True)
    for name, text, want in (("a report without a verdict", "fabric outputs\n", 1),
                             ("a passing report", "fabric outputs\nverdict: PASS\n", 0)):
        with open(scratch, "w") as handle:
            handle.write(text)
        result = gate(scratch)
        good = result == want
        print("%s %s: gate returns %d" % ("PASS" if good else "FAIL", name, result))
        passed += good
        failed += not good
    os.remove(scratch)
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


if "ctx" in globals():
    run_in_nextpnr()
elif __name__ == "__main__":
    arguments = sys.argv[1:]
    budgets = os.environ.get("IO_TIMING_BUDGETS", "doc/derivations/budgets.py")
    if arguments[:1] == ["--gate"] and len(arguments) == 2:
        sys.exit(gate(arguments[1]))
    if arguments == ["--self-test"]:
        sys.exit(0 if self_test(load_limits(budgets)) else 1)
    print("usage: nextpnr-ecp5 ... --post-route flow/io_timing.py, "
          "or python3 flow/io_timing.py --gate REPORT | --self-test")
    sys.exit(1)
