#!/usr/bin/env python3
# Reset assertion check
"""Refuse a register that a reset clears asynchronously while registers of its
clock that sample it are not cleared by that reset.

  check_reset_assertion.py NETLIST [--top fic_top] [--report FILE] [--explain TEXT] [--waivers FILE]
  check_reset_assertion.py --self-test
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SELF_TEST_DESIGNS = os.path.join(ROOT, "tests", "cases", "reset_assertion.v")


class NetlistError(Exception):
    pass


# Tell a net name made up by synthesis from one written in the source
def generated(name):
    return "$" in name or re.search(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD)_", name) is not None


# Decode a yosys JSON parameter, whose strings of 0 and 1 carry a trailing space
def parameter(cell, name, default):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str) and value.endswith(" "):
        return value[:-1]
    return value


def ports_matching(pattern, count):
    return {pattern % index for index in range(count)}


LUT_PORTS = {"A", "B", "C", "D", "Z"}
FF_PORTS = {"CLK", "LSR", "CE", "DI", "M", "Q"}
FF_PARAMETERS = {"GSR", "CEMUX", "CLKMUX", "LSRMUX", "SRMODE", "REGSET", "LSRMODE"}
CCU_PORTS = {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN", "S0", "S1", "COUT"}
DPR_PORTS = ports_matching("DI%d", 4) | ports_matching("WAD%d", 4) | ports_matching("RAD%d", 4) \
    | ports_matching("DO%d", 4) | {"DI", "WAD", "RAD", "DO", "WRE", "WCK"}
MULT_DATA = ports_matching("A%d", 18) | ports_matching("B%d", 18) | ports_matching("C%d", 18) \
    | {"SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"}
MULT_PORTS = MULT_DATA | ports_matching("P%d", 36)
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK"}
PLL_INPUTS = {"CLKI", "CLKFB", "CLKINTFB", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3", "PHASEDIR",
              "PHASELOADREG", "PHASESEL0", "PHASESEL1", "PHASESTEP", "PLLWAKESYNC", "REFCLK", "RST", "STDBY"}


def ram_port_names(side):
    return ports_matching("AD%s%%d" % side, 14) | ports_matching("DI%s%%d" % side, 18) \
        | ports_matching("CS%s%%d" % side, 3) | {"CE" + side, "OCE" + side, "WE" + side, "RST" + side}


RAM_INPUTS = {side: ram_port_names(side) for side in "AB"}
RAM_OUTPUTS = {side: ports_matching("DO%s%%d" % side, 18) for side in "AB"}
RAM_PORTS = RAM_INPUTS["A"] | RAM_INPUTS["B"] | RAM_OUTPUTS["A"] | RAM_OUTPUTS["B"] | {"CLKA", "CLKB"}

# Input and output ports of the DDR registers, clocked by SCLK
DDR_CELLS = {
    "IDDRX1F": ({"D"}, {"Q0", "Q1"}, set()),
    "IDDRX2F": ({"D", "ALIGNWD"}, {"Q0", "Q1", "Q2", "Q3"}, {"ECLK"}),
    "ODDRX1F": ({"D0", "D1"}, {"Q"}, set()),
    "ODDRX2F": ({"D0", "D1", "D2", "D3"}, {"Q"}, {"ECLK"}),
}

# Cells whose outputs follow their inputs: type -> (inputs, outputs)
BUFFER_CELLS = {
    "$_TBUF_": ({"A", "E"}, {"Y"}),
    "DELAYG": ({"A"}, {"Z"}),
    "DCCA": ({"CLKI", "CE"}, {"CLKO"}),
    "ECLKSYNCB": ({"ECLKI", "STOP"}, {"ECLKO"}),
}

# Ports that pass a clock on unchanged, so both nets are one clock
CLOCK_BUFFERS = {("DCCA", "CLKO"): "CLKI", ("ECLKSYNCB", "ECLKO"): "ECLKI"}


# Match a register name to a pattern in which only * is special
def name_matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# Read the accepted paths: cleared register | register reached | reason
def read_waivers(path):
    waivers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 3 or not all(fields) or len(fields[2].split()) < 4:
                raise NetlistError("%s:%d needs a cleared register, a register reached and a reason "
                                   "of a few words, separated by |" % (path, number))
            waivers.append({"cleared": fields[0], "reached": fields[1], "reason": fields[2],
                            "line": "%s:%d" % (path, number), "used": False})
    return waivers


class Register:
    """A clocked element: its clock, its asynchronous reset and the bits it samples."""

    def __init__(self, name, kind, clock, outputs):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.domain = None
        self.outputs = outputs
        self.inputs = []
        self.reset = None
        self.reset_value = None
        self.constant_input = None
        self.chain_input = None
        self.sync_reset = None


class Netlist:
    def __init__(self, design, top):
        modules = design.get("modules", {})
        if top not in modules:
            raise NetlistError("no module %s in the netlist" % top)
        self.modules = modules
        self.module = modules[top]
        self.drivers = defaultdict(list)
        self.registers = []
        self.counts = defaultdict(int)
        self.names = self.bit_names(self.module)
        self.submodule_arcs = {}
        self.clock_buffers = None
        self.load_map = None

        # Mark the top inputs as sources
        for port, entry in self.module.get("ports", {}).items():
            direction = entry.get("direction")
            if direction not in ("input", "output", "inout"):
                raise NetlistError("port %s has direction %r" % (port, direction))
            if direction in ("input", "inout"):
                for index, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int):
                        label = port if len(entry["bits"]) == 1 else "%s[%d]" % (port, index)
                        self.drivers[bit].append(("source", "pin " + label))

        for name, cell in self.module.get("cells", {}).items():
            self.parse_cell(name, cell)

        for register in self.registers:
            register.domain = self.clock_domain(register.clock, register.name)

    # Name every bit after its clearest net name
    @staticmethod
    def bit_names(module):
        names = {}
        ranks = {}
        for net, entry in module.get("netnames", {}).items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = net if len(bits) == 1 else "%s[%d]" % (net, index + offset)
                rank = (entry.get("hide_name", 0), "$" in net, net.count("_LUT4_") + net.count("_CCU2C_"),
                        len(label))
                if bit not in ranks or rank < ranks[bit]:
                    ranks[bit] = rank
                    names[bit] = label
        return names

    def name_of(self, bit):
        if not isinstance(bit, int):
            return "constant %s" % bit
        return self.names.get(bit, "net %d" % bit)

    # Name a register after its cell, which carries the register's own name, or
    # after its source line where synthesis named it after a neighbouring net
    def register_name(self, cell_name, cell, output):
        base = cell_name.split("_TRELLIS_FF_Q")[0]
        entry = self.module.get("netnames", {}).get(base)
        if entry and output in entry["bits"] and not generated(base):
            if len(entry["bits"]) == 1:
                return base
            return "%s[%d]" % (base, entry["bits"].index(output) + entry.get("offset", 0))
        name = self.name_of(output)
        if not generated(name):
            return name
        sources = [part for part in cell.get("attributes", {}).get("src", "").split("|")
                   if part and not part.startswith("/")]
        if not sources:
            return "register on net %s" % name
        return "register at %s on net %s" % (re.sub(r"\.[0-9]+-[0-9.]+$", "", sources[0]), name)

    @staticmethod
    def bits(cell, port):
        return cell["connections"].get(port, [])

    def only_ports(self, name, cell, allowed):
        extra = set(cell["connections"]) - allowed
        if extra:
            raise NetlistError("%s %s has ports this check does not know: %s"
                               % (cell["type"], name, ", ".join(sorted(extra))))

    def arc(self, outputs, inputs):
        inputs = [bit for bit in inputs if isinstance(bit, int)]
        for bit in outputs:
            if isinstance(bit, int):
                self.drivers[bit].append(("arc", inputs))

    def source(self, outputs, label):
        for bit in outputs:
            if isinstance(bit, int):
                self.drivers[bit].append(("source", label))

    def add_register(self, register):
        for bit in register.outputs:
            if isinstance(bit, int):
                self.drivers[bit].append(("register", register))
        register.inputs = [bit for bit in register.inputs if isinstance(bit, int)]
        self.registers.append(register)

    def single_clock(self, name, cell, port):
        bits = self.bits(cell, port)
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise NetlistError("%s %s has no clock on %s" % (cell["type"], name, port))
        return bits[0]

    def parse_cell(self, name, cell):
        kind = cell["type"]
        self.counts[kind] += 1
        connections = cell["connections"]
        parse = {
            "TRELLIS_FF": self.parse_flop,
            "LUT4": self.parse_lut,
            "CCU2C": self.parse_carry,
            "TRELLIS_DPR16X4": self.parse_distributed_ram,
            "DP16KD": self.parse_block_ram,
            "MULT18X18D": self.parse_multiplier,
            "EHXPLLL": self.parse_pll,
            "CLKDIVF": self.parse_divider,
            "TRELLIS_IO": self.parse_io,
            "DELAYF": self.parse_delay,
        }.get(kind)
        if parse:
            parse(name, cell)
        elif kind in DDR_CELLS:
            self.parse_ddr(name, cell)
        elif kind in BUFFER_CELLS:
            inputs, outputs = BUFFER_CELLS[kind]
            self.only_ports(name, cell, inputs | outputs)
            for port in outputs:
                self.arc(self.bits(cell, port), [bit for other in inputs for bit in self.bits(cell, other)])
        elif kind == "$scopeinfo":
            if connections:
                raise NetlistError("scope marker %s has connections" % name)
        elif kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
            self.parse_submodule(name, cell)
        else:
            raise NetlistError("cell %s has type %s, which this check does not know" % (name, kind))

    def parse_lut(self, name, cell):
        self.only_ports(name, cell, LUT_PORTS)
        self.arc(self.bits(cell, "Z"), [bit for port in "ABCD" for bit in self.bits(cell, port)])

    def parse_carry(self, name, cell):
        self.only_ports(name, cell, CCU_PORTS)
        low = [bit for port in ("A0", "B0", "C0", "D0", "CIN") for bit in self.bits(cell, port)]
        high = [bit for port in ("A1", "B1", "C1", "D1") for bit in self.bits(cell, port)]
        self.arc(self.bits(cell, "S0"), low)
        self.arc(self.bits(cell, "S1"), low + high)
        self.arc(self.bits(cell, "COUT"), low + high)

    def parse_flop(self, name, cell):
        self.only_ports(name, cell, FF_PORTS)
        unknown = set(cell["parameters"]) - FF_PARAMETERS
        if unknown:
            raise NetlistError("TRELLIS_FF %s has parameters this check does not know: %s"
                               % (name, ", ".join(sorted(unknown))))
        settings = {
            "CEMUX": ("1", {"1", "0", "CE", "INV"}),
            "CLKMUX": ("CLK", {"CLK", "INV"}),
            "LSRMUX": ("LSR", {"LSR", "INV"}),
            "SRMODE": ("LSR_OVER_CE", {"ASYNC", "LSR_OVER_CE"}),
            "REGSET": ("RESET", {"RESET", "SET"}),
            "LSRMODE": ("LSR", {"LSR"}),
            "GSR": ("ENABLED", {"ENABLED", "DISABLED"}),
        }
        value = {}
        for key, (default, allowed) in settings.items():
            value[key] = parameter(cell, key, default)
            if value[key] not in allowed:
                raise NetlistError("TRELLIS_FF %s has %s %r" % (name, key, value[key]))
        output = self.bits(cell, "Q")
        if len(output) != 1:
            raise NetlistError("TRELLIS_FF %s has no Q" % name)
        clock = self.single_clock(name, cell, "CLK")
        register = Register(self.register_name(name, cell, output[0]), "TRELLIS_FF", clock, output)
        register.reset_value = 1 if value["REGSET"] == "SET" else 0
        data = self.bits(cell, "DI")
        if len(data) != 1:
            raise NetlistError("TRELLIS_FF %s has no DI" % name)
        register.inputs = list(data)
        if isinstance(data[0], int):
            register.chain_input = data[0]
        else:
            register.constant_input = data[0]
        if value["CEMUX"] in ("CE", "INV"):
            register.inputs += self.bits(cell, "CE")

        # Tell the asynchronous reset from a synchronous one
        lsr = self.bits(cell, "LSR")
        active = "0" if value["LSRMUX"] == "INV" else "1"
        if not lsr or not isinstance(lsr[0], int):
            if lsr and lsr[0] == active:
                raise NetlistError("TRELLIS_FF %s is held in reset by a constant LSR" % name)
        elif value["SRMODE"] == "ASYNC":
            register.reset = lsr[0]
        else:
            register.sync_reset = lsr[0]
            register.inputs += lsr
        self.add_register(register)

    def parse_distributed_ram(self, name, cell):
        self.only_ports(name, cell, DPR_PORTS)
        for key in ("WCKMUX", "WREMUX"):
            value = parameter(cell, key, key[:3])
            if value not in (key[:3], "INV"):
                raise NetlistError("TRELLIS_DPR16X4 %s has %s %r" % (name, key, value))
        clock = self.single_clock(name, cell, "WCK")
        outputs = self.bits(cell, "DO")
        memory = Register(name + ".memory", "TRELLIS_DPR16X4", clock, outputs)
        memory.inputs = self.bits(cell, "DI") + self.bits(cell, "WAD") + self.bits(cell, "WRE")
        self.add_register(memory)

        # Read the word asynchronously
        self.arc(outputs, self.bits(cell, "RAD"))

    def parse_block_ram(self, name, cell):
        self.only_ports(name, cell, RAM_PORTS)
        mode = parameter(cell, "RESETMODE", "SYNC")
        if mode not in ("SYNC", "ASYNC"):
            raise NetlistError("DP16KD %s has RESETMODE %r" % (name, mode))
        for key in cell["parameters"]:
            if key.endswith("MUX"):
                port = key[:-3]
                if parameter(cell, key, port) not in (port, "INV"):
                    raise NetlistError("DP16KD %s has %s %r" % (name, key, parameter(cell, key, port)))
        sides = {}
        for side in "AB":
            clock = self.bits(cell, "CLK" + side)
            outputs = [bit for port in sorted(RAM_OUTPUTS[side]) for bit in self.bits(cell, port)]
            if not clock or not isinstance(clock[0], int):
                if any(isinstance(bit, int) for bit in outputs):
                    raise NetlistError("DP16KD %s reads port %s without a clock" % (name, side))
                continue
            port = Register("%s.%s" % (name, side), "DP16KD", clock[0], outputs)
            reset = self.bits(cell, "RST" + side)
            if reset and isinstance(reset[0], int):
                if mode == "ASYNC":
                    port.reset = reset[0]
                    port.reset_value = 0
                else:
                    port.inputs += reset
            port.inputs += [bit for other in sorted(RAM_INPUTS[side] - {"RST" + side})
                            for bit in self.bits(cell, other)]
            sides[side] = port

        # Take the other port's writes as inputs in one clock, where the array is transparent
        clocks = {side: port.clock for side, port in sides.items()}
        for side, port in sides.items():
            other = "B" if side == "A" else "A"
            if other in sides and self.clock_domain(clocks[other], name) == self.clock_domain(clocks[side], name):
                port.inputs += [bit for key in sorted(RAM_INPUTS[other] - {"RST" + other, "OCE" + other})
                                for bit in self.bits(cell, key)]
            self.add_register(port)

    def parse_ddr(self, name, cell):
        inputs, outputs, other_clocks = DDR_CELLS[cell["type"]]
        self.only_ports(name, cell, inputs | outputs | other_clocks | {"SCLK", "RST"})
        clock = self.single_clock(name, cell, "SCLK")
        register = Register(name, cell["type"], clock,
                            [bit for port in sorted(outputs) for bit in self.bits(cell, port)])
        register.inputs = [bit for port in sorted(inputs) for bit in self.bits(cell, port)]
        reset = self.bits(cell, "RST")
        if reset and isinstance(reset[0], int):
            register.reset = reset[0]
            register.reset_value = 0
        self.add_register(register)

    def parse_multiplier(self, name, cell):
        self.only_ports(name, cell, MULT_PORTS)
        for key in cell["parameters"]:
            if key.startswith("REG_") and parameter(cell, key, "NONE") != "NONE":
                raise NetlistError("MULT18X18D %s uses its register %s" % (name, key))
        inputs = [bit for port in sorted(MULT_DATA) for bit in self.bits(cell, port)]
        self.arc([bit for port in ports_matching("P%d", 36) for bit in self.bits(cell, port)], inputs)

    def parse_pll(self, name, cell):
        self.only_ports(name, cell, PLL_OUTPUTS | PLL_INPUTS)
        for port in sorted(PLL_OUTPUTS):
            self.source(self.bits(cell, port), "%s %s" % (port, name))

    def parse_divider(self, name, cell):
        self.only_ports(name, cell, {"CLKI", "RST", "ALIGNWD", "CDIVX"})
        self.source(self.bits(cell, "CDIVX"), "CDIVX %s" % name)

    def parse_io(self, name, cell):
        self.only_ports(name, cell, {"B", "I", "O", "T"})
        self.source(self.bits(cell, "O"), "pad %s" % name)

    def parse_delay(self, name, cell):
        self.only_ports(name, cell, {"A", "Z", "LOADN", "MOVE", "DIRECTION", "CFLAG"})
        self.arc(self.bits(cell, "Z"), self.bits(cell, "A"))
        self.source(self.bits(cell, "CFLAG"), "CFLAG %s" % name)

    # A submodule counts when it is logic alone, each output bit after the inputs it reads
    def parse_submodule(self, name, cell):
        kind = cell["type"]
        if kind not in self.submodule_arcs:
            inner = Netlist({"modules": self.modules}, kind)
            if inner.registers:
                raise NetlistError("submodule %s holds registers, which this check does not follow" % kind)
            ports = inner.module["ports"]
            arcs = {}
            for port, entry in ports.items():
                if entry["direction"] != "output":
                    continue
                for index, bit in enumerate(entry["bits"]):
                    reached = inner.combinational_cone(bit)
                    arcs[(port, index)] = [(other, position)
                                           for other, other_entry in ports.items()
                                           if other_entry["direction"] == "input"
                                           for position, other_bit in enumerate(other_entry["bits"])
                                           if other_bit in reached]
            self.submodule_arcs[kind] = arcs
        connections = cell["connections"]
        for (port, index), sources in self.submodule_arcs[kind].items():
            if port not in connections:
                raise NetlistError("submodule %s %s has no port %s" % (kind, name, port))
            self.arc([connections[port][index]], [connections[other][position] for other, position in sources])

    # Map every bit to the arcs and registers that read it
    def loads(self):
        if self.load_map is None:
            self.load_map = defaultdict(list)
            for bit, drivers in self.drivers.items():
                for driver in drivers:
                    if driver[0] == "arc":
                        for source in driver[1]:
                            self.load_map[source].append(("arc", bit))
            for register in self.registers:
                for bit in register.inputs:
                    self.load_map[bit].append(("register", register))
        return self.load_map

    def combinational_cone(self, bit):
        reached = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in reached or not isinstance(current, int):
                continue
            reached.add(current)
            for driver in self.drivers.get(current, []):
                if driver[0] == "arc":
                    stack.extend(driver[1])
        return reached

    # Follow a clock back through buffers to the net that names its domain
    def clock_domain(self, bit, owner):
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError("clock of %s runs in a loop" % owner)
            seen.add(bit)
            step = None
            for port, cell in self.clock_buffer_drivers().get(bit, []):
                step = self.bits(cell, CLOCK_BUFFERS[(cell["type"], port)])[0]
            if step is None or not isinstance(step, int):
                return self.name_of(bit)
            bit = step

    def clock_buffer_drivers(self):
        if self.clock_buffers is None:
            self.clock_buffers = defaultdict(list)
            for cell in self.module.get("cells", {}).values():
                for kind, port in CLOCK_BUFFERS:
                    if cell["type"] == kind:
                        for bit in self.bits(cell, port):
                            self.clock_buffers[bit].append((port, cell))
        return self.clock_buffers


class ResetCheck:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots_memo = {}
        self.release_memo = {}

    # A release register reaches its reset value only through its asynchronous reset
    def is_release(self, register):
        if register in self.release_memo:
            return self.release_memo[register]
        self.release_memo[register] = False
        result = False
        if register.kind == "TRELLIS_FF" and register.reset is not None and register.sync_reset is None:
            if register.constant_input is not None:
                result = register.constant_input == str(1 - register.reset_value)
            else:
                for driver in self.netlist.drivers.get(register.chain_input, []):
                    if driver[0] == "register":
                        previous = driver[1]
                        result = (previous.reset == register.reset and previous.clock == register.clock
                                  and previous.reset_value == register.reset_value and self.is_release(previous))
        self.release_memo[register] = result
        return result

    # Name the sources of a reset, pins and outputs by their label and registers by name
    @staticmethod
    def describe(roots):
        labels = []
        for root in roots:
            if isinstance(root, Register):
                name = root.name if root.name.startswith("register ") else "register " + root.name
                labels.append("%s in clock %s" % (name, root.domain))
            else:
                labels.append(root)
        return "; ".join(sorted(labels))

    # Collect what can assert a reset net other than an edge of the given clock
    def roots(self, bit, domain):
        key = (bit, domain)
        if key in self.roots_memo:
            if self.roots_memo[key] is None:
                raise NetlistError("reset %s depends on itself" % self.netlist.name_of(bit))
            return self.roots_memo[key]
        self.roots_memo[key] = None
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for driver in self.netlist.drivers.get(current, []):
                if driver[0] == "arc":
                    stack.extend(driver[1])
                elif driver[0] == "source":
                    found.add(driver[1])
                else:
                    register = driver[1]
                    if domain is not None and register.domain == domain:
                        if register.reset is not None:
                            found |= self.roots(register.reset, domain)
                    elif register.reset is not None and self.is_release(register):
                        found |= self.roots(register.reset, None)
                    else:
                        found.add(register)
        result = frozenset(found)
        self.roots_memo[key] = result
        return result

    # Tell whether a reset is the register's own domain's reset: every path back
    # from it ends in a register of that clock without an asynchronous reset or
    # in a release register of that clock. Behind a release, pins, PLL LOCK
    # outputs and request registers of other clocks are the domain's own
    # reasons to reset; a release register of another clock is another
    # domain's reset. Reached without a release, any of them is foreign.
    def own_domain(self, bit, domain):
        seen = set()
        stack = [(bit, False)]
        while stack:
            current, behind_release = stack.pop()
            if (current, behind_release) in seen:
                continue
            seen.add((current, behind_release))
            for driver in self.netlist.drivers.get(current, []):
                if driver[0] == "arc":
                    stack.extend((item, behind_release) for item in driver[1])
                elif driver[0] == "source":
                    if not behind_release:
                        return False
                else:
                    register = driver[1]
                    if register.domain != domain:
                        if self.is_release(register) or not behind_release:
                            return False
                    elif self.is_release(register):
                        stack.append((register.reset, True))
                    elif register.reset is not None:
                        stack.append((register.reset, behind_release))
        return True

    # Mark every bit from which a register of the set can be reached through logic alone
    def reach_back(self, targets):
        reached = {}
        queue = deque()
        for target in targets:
            for bit in target.inputs:
                if bit not in reached:
                    reached[bit] = target
                    queue.append(bit)
        while queue:
            bit = queue.popleft()
            target = reached[bit]
            following = [other for driver in self.netlist.drivers.get(bit, []) if driver[0] == "arc"
                         for other in driver[1]]
            for other in following:
                if other not in reached:
                    reached[other] = target
                    queue.append(other)
        return reached

    # Accept a finding when a waiver names it and every register that it reaches
    def waived(self, register, exposed, waivers):
        matching = [waiver for waiver in waivers if name_matches(waiver["cleared"], register.name)]
        if not matching:
            return None
        used = []
        for name in self.consumers(register, exposed):
            cover = [waiver for waiver in matching if name_matches(waiver["reached"], name)]
            if not cover:
                return None
            used.append(cover[0])
        for waiver in used:
            waiver["used"] = True
        return used[0]["reason"] if used else None

    def run(self, report=print, explain=None, waivers=()):
        registers = self.netlist.registers
        cleared = [register for register in registers if register.reset is not None]
        report("reset assertion: %d registers, %d with an asynchronous reset"
               % (len(registers), len(cleared)))

        # Group the registers by clock and by what asserts their reset. A
        # domain's own reset counts as well, because it too is asserted at once.
        groups = defaultdict(list)
        own = 0
        for register in cleared:
            if self.own_domain(register.reset, register.domain):
                own += 1
            roots = self.roots(register.reset, register.domain)
            if roots:
                groups[(register.domain, roots)].append(register)
        outside = sum(len(members) for members in groups.values())
        report("reset assertion: %d registers are cleared by their own domain's reset alone" % own)
        report("reset assertion: %d registers are cleared by a reset asserted other than by an edge of "
               "their clock, in %d groups" % (outside, len(groups)))

        # Find the registers of each group that reach a register its reset does not clear
        findings = []
        for (domain, roots), members in sorted(groups.items(), key=lambda item: (item[0][0], self.describe(item[0][1]))):
            exposed = [register for register in cleared if register.domain == domain
                       and not roots <= self.roots(register.reset, domain)]
            if not exposed:
                continue
            reached = self.reach_back(exposed)
            for register in members:
                hits = [reached[bit] for bit in register.outputs if bit in reached]
                if hits:
                    findings.append((register, hits[0], exposed))

        # Take out the paths accepted with a reason
        kept = []
        for register, consumer, exposed in findings:
            reason = self.waived(register, exposed, waivers)
            if reason:
                report("accepted %s, clock %s: %s" % (register.name, register.domain, reason))
            else:
                kept.append((register, consumer, exposed))
        findings = kept
        for waiver in waivers:
            if not waiver["used"]:
                raise NetlistError("waiver %s accepts no finding" % waiver["line"])

        # Number the resets once
        numbers = {}
        for register, consumer, _ in sorted(findings, key=lambda item: item[0].name):
            for key in ((register.reset, register.domain), (consumer.reset, consumer.domain)):
                numbers.setdefault(key, len(numbers) + 1)
        for (bit, domain), number in sorted(numbers.items(), key=lambda item: item[1]):
            report("reset R%d: %s in clock %s, asserted by %s"
                   % (number, self.netlist.name_of(bit), domain,
                      self.describe(self.roots(bit, domain)) or "edges of that clock"))

        # List every finding with one register it reaches
        scopes = defaultdict(lambda: defaultdict(int))
        for register, consumer, exposed in sorted(findings, key=lambda item: item[0].name):
            number = numbers[(register.reset, register.domain)]
            report("FAIL %s, clock %s, reset R%d, reaches %s, reset R%d"
                   % (register.name, register.domain, number, consumer.name,
                      numbers[(consumer.reset, consumer.domain)]))
            scopes[number][scope_of(register.name)] += 1
            if explain is not None and explain in register.name:
                for name in self.consumers(register, exposed):
                    report("  reaches %s" % name)

        # Sum the findings up by reset
        names = {number: key for key, number in numbers.items()}
        for number, places in sorted(scopes.items()):
            bit, domain = names[number]
            report("sum R%d, %s in clock %s: %d registers, %s"
                   % (number, self.netlist.name_of(bit), domain, sum(places.values()),
                      ", ".join("%d in %s" % (count, place) for place, count in sorted(places.items()))))

        if findings:
            report("reset assertion: FAIL, %d registers cleared asynchronously reach registers of their clock "
                   "that the same reset does not clear" % len(findings))
        else:
            report("reset assertion: PASS, every register cleared asynchronously reaches only "
                   "registers that the same reset clears")
        return findings

    # Name every exposed register that a finding reaches
    def consumers(self, register, exposed):
        targets = defaultdict(list)
        for target in exposed:
            for bit in target.inputs:
                targets[bit].append(target)
        loads = self.netlist.loads()
        names = set()
        seen = set()
        queue = deque(register.outputs)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            names.update(target.name for target in targets.get(bit, []))
            queue.extend(item for kind, item in loads.get(bit, []) if kind == "arc")
        return sorted(names)


# Name the instance that holds a register
def scope_of(name):
    if name.startswith("register at "):
        return name.split(" on net ")[0][len("register at "):]
    if name.startswith("register on net "):
        return "registers with no source line"
    return re.sub(r"\[[0-9]+\]$", "", name).rsplit(".", 1)[0]


def check(design, top="fic_top", report=print, explain=None, waiver_file=None):
    try:
        waivers = read_waivers(waiver_file) if waiver_file else []
        netlist = Netlist(design, top)
        counts = ", ".join("%d %s" % (count, kind) for kind, count in sorted(netlist.counts.items()))
        report("reset assertion: parsed %s" % counts)
        return ResetCheck(netlist).run(report, explain, waivers)
    except NetlistError as error:
        report("reset assertion: FAIL, %s" % error)
        return None


# Small netlists for the parser, each a list of cells over numbered bits
def flop(clock, data, output, reset=None, mode="ASYNC", extra=None):
    connections = {"CLK": [clock], "DI": [data], "Q": [output], "LSR": [reset if reset is not None else "0"]}
    parameters = {"SRMODE": mode, "GSR": "DISABLED"}
    cell = {"type": "TRELLIS_FF", "parameters": parameters, "connections": connections}
    if extra:
        extra(cell)
    return cell


def small_design(cells, inputs=("clock_a", "clock_b", "reset_a", "reset_b")):
    ports = {name: {"direction": "input", "bits": [index + 2]} for index, name in enumerate(inputs)}
    netnames = {name: {"hide_name": 0, "bits": entry["bits"]} for name, entry in ports.items()}
    cell_map = {"cell%d" % index: cell for index, cell in enumerate(cells)}
    return {"modules": {"fic_top": {"ports": ports, "cells": cell_map, "netnames": netnames}}}


def parser_cases():
    clock_a, clock_b, reset_a = 2, 3, 4
    valid = flop(clock_a, "1", 10, reset_a)
    counter = flop(clock_a, 10, 11)

    def unknown_port(cell):
        cell["connections"]["SPARE"] = [12]

    def unknown_mode(cell):
        cell["parameters"]["SRMODE"] = "PRLD"

    def preload(cell):
        cell["parameters"]["LSRMODE"] = "PRLD"

    def unknown_parameter(cell):
        cell["parameters"]["SPARE"] = "1"

    def held(cell):
        cell["connections"]["LSR"] = ["1"]

    gate = {"type": "$_AND_", "parameters": {}, "connections": {"A": [10], "B": [11], "Y": [12]}}
    lut_extra = {"type": "LUT4", "parameters": {}, "connections": {"A": [10], "Z": [12], "E": [11]}}
    return [
        ("an unknown cell type", small_design([valid, counter, gate])),
        ("an unknown TRELLIS_FF port", small_design([valid, flop(clock_a, 10, 11, extra=unknown_port)])),
        ("an unknown SRMODE", small_design([valid, flop(clock_a, 10, 11, extra=unknown_mode)])),
        ("an unsupported LSRMODE", small_design([valid, flop(clock_a, 10, 11, extra=preload)])),
        ("an unknown TRELLIS_FF parameter", small_design([valid, flop(clock_a, 10, 11, extra=unknown_parameter)])),
        ("an LSR held asserted", small_design([valid, flop(clock_a, 10, 11, extra=held)])),
        ("an unknown LUT4 port", small_design([valid, lut_extra])),
        ("a flop without a clock", small_design([flop("0", 10, 11)])),
        ("no top module", {"modules": {}}),
    ]


def synthesize(work):
    print("self-test: yosys on %s" % os.path.relpath(SELF_TEST_DESIGNS, ROOT), flush=True)
    tops = re.findall(r"^module\s+(\w+)", open(SELF_TEST_DESIGNS).read(), re.MULTILINE)
    cases = [top for top in tops if top.startswith("case_")]
    script = []
    for top in cases:
        script.append("read_verilog %s" % SELF_TEST_DESIGNS)
        script.append("synth_ecp5 -nowidelut -top %s -json %s/%s.json" % (top, work, top))
        script.append("design -reset")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise NetlistError("yosys failed on the self-test designs")
    return cases


def expected_findings(top):
    source = open(SELF_TEST_DESIGNS).read()
    match = re.search(r"module\s+%s\b.*?endmodule" % top, source, re.DOTALL)
    return sorted(name for line in re.findall(r"// expect (.+)", match.group(0)) for name in line.split())


# Accept the combined case's finding only with a full waiver that gives a reason
def waiver_cases(design, work):
    cases = [
        ("a waiver with its reason accepts the finding", "valid | count* | the counter is cleared in the same cycle\n",
         []),
        ("a waiver of part of the registers reached accepts nothing and is refused",
         "valid | count[0] | only the low bit is safe here\n", None),
        ("a waiver without a reason is refused", "valid | count*\n", None),
        ("a waiver that accepts nothing is refused", "valid | count* | the counter is cleared too\n"
         "spare | count* | no such register exists here\n", None),
    ]
    failed = 0
    for label, text, wanted in cases:
        path = os.path.join(work, "waivers.txt")
        with open(path, "w") as handle:
            handle.write(text)
        findings = check(design, top="case_combined", report=lambda line: None, waiver_file=path)
        got = None if findings is None else sorted(register.name for register, _, _ in findings)
        status = "PASS" if got == wanted else "FAIL"
        failed += got != wanted
        print("self-test %s: %s" % (status, label))
    return failed


def self_test():
    failed = 0

    # Refuse what the parser cannot read
    for label, design in parser_cases():
        lines = []
        outcome = check(design, report=lines.append)
        status = "PASS" if outcome is None else "FAIL"
        failed += outcome is not None
        print("self-test %s: refuses %s (%s)" % (status, label, lines[-1] if lines else "no output"))

    # Compare the findings on small synthesized designs with the marks in their source
    with tempfile.TemporaryDirectory() as work:
        try:
            cases = synthesize(work)
        except (NetlistError, OSError) as error:
            print("self-test FAIL: %s" % error)
            return False
        if not cases:
            print("self-test FAIL: no case_ module in %s" % SELF_TEST_DESIGNS)
            return False
        for top in cases:
            with open(os.path.join(work, top + ".json")) as handle:
                design = json.load(handle)
            lines = []
            findings = check(design, top=top, report=lines.append)
            if findings is None:
                got = ["error"]
            else:
                got = sorted(re.sub(r"\[0\]$", "", register.name) for register, _, _ in findings)
            wanted = expected_findings(top)
            status = "PASS" if got == wanted else "FAIL"
            failed += got != wanted
            print("self-test %s: %s finds %s, expected %s"
                  % (status, top, ", ".join(got) or "nothing", ", ".join(wanted) or "nothing"))
            if got != wanted:
                for line in lines:
                    print("  " + line)
            if top == "case_combined":
                failed += waiver_cases(design, work)
    print("self-test: %d failed" % failed)
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", help="synth_ecp5 JSON netlist")
    parser.add_argument("--top", default="fic_top")
    parser.add_argument("--explain", metavar="TEXT", help="list every register reached by findings whose name holds TEXT")
    parser.add_argument("--report", metavar="FILE", help="write every line to FILE and print the sums alone")
    parser.add_argument("--waivers", metavar="FILE", help="accepted paths, each with its reason")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    if arguments.netlist is None:
        parser.error("a netlist is needed")
    print("reset assertion: reading %s" % arguments.netlist, flush=True)
    with open(arguments.netlist) as handle:
        design = json.load(handle)
    lines = []

    # Keep the findings for the report file and show the sums
    def report(line):
        lines.append(line)
        if not arguments.report or not line.startswith(("FAIL ", "  reaches ", "reset R")):
            print(line, flush=True)

    findings = check(design, arguments.top, report=report, explain=arguments.explain,
                     waiver_file=arguments.waivers)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("reset assertion: every finding is listed in %s" % arguments.report)
    sys.exit(0 if findings == [] else 1)


if __name__ == "__main__":
    main()
