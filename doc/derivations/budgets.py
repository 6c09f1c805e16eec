#!/usr/bin/env python3
# Rate, buffer and timing budgets

import math
import os
import re
import sys

CORE_HZ = 50e6
LINE_BPS = 1e9
PORTS = 6
WIRE_OVERHEAD = 20
DESCRIPTOR = 4
CELL_PAYLOAD = 64
CELL_BITS = 576
BEAT_BYTES = 32
ROW_BYTES = 32
ROWS = 512
DESCRIPTORS = 256
LARGEST = 2000

FABRIC_CELLS = 16 * 600e6 / 10 / 80
SCHEDULER_CELLS = CORE_HZ / 4
SEGMENTER_CELLS = CORE_HZ / 2
ADMISSIONS = CORE_HZ / 3

FLUSH_AGE_US = 100
FLUSH_GAP = 64
FLUSH_PERIOD = FLUSH_GAP + 1
FLUSH_RATE = CORE_HZ / FLUSH_PERIOD
GROUPS = 1024
CARDS = 64
CLASSES = 3
UNICAST_QUEUES = CARDS * CLASSES
SYNC_TIME = 256
DOWN_TIME = 5000


def frames_per_second(length):
    return LINE_BPS / 8 / (length + WIRE_OVERHEAD)


def stream_cells(length):
    return (length + DESCRIPTOR) / CELL_PAYLOAD


def beats(length):
    return math.ceil((length + DESCRIPTOR) / BEAT_BYTES)


def rows(length):
    return math.ceil(length / ROW_BYTES)


def percent(value, capacity):
    return f"{100 * value / capacity:.1f} %"


def show(title, header, lines):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    for line in [header] + lines:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)))


def data_path():
    print("budgets: throughput at each step")
    lines = []
    for length in (60, 64, 65, 92, 93, 124, 125, 2000):
        fps = frames_per_second(length)
        words = fps * math.ceil(length / 4)
        if length < 64:
            lines.append([length, f"{fps / 1e6:.3f}", percent(words, CORE_HZ)] + ["runt"] * 6)
            continue
        packets = PORTS * fps
        cells = packets * stream_cells(length)
        lines.append([
            length,
            f"{fps / 1e6:.3f}",
            percent(words, CORE_HZ),
            percent(packets, CORE_HZ),
            percent(packets, ADMISSIONS),
            percent(packets * beats(length), CORE_HZ),
            f"{cells / 1e6:.2f}",
            percent(cells, SCHEDULER_CELLS),
            percent(cells, FABRIC_CELLS),
        ])
    show("frames per port, core load and cells, six ports at line rate",
         ["bytes", "Mframe/s", "ingress", "lookup", "admit", "packer", "Mcell/s", "sched", "fabric"],
         lines)

    limit = PORTS * LINE_BPS / 8 / CELL_PAYLOAD
    print(f"\n  limit for long frames: {limit / 1e6:.2f} Mcell/s, {limit * CELL_BITS / 1e9:.3f} Gb/s")
    largest = PORTS * frames_per_second(LARGEST) * stream_cells(LARGEST)
    print(f"  2,000-byte frames: {largest / 1e6:.3f} Mcell/s, {largest * CELL_BITS / 1e9:.3f} Gb/s")
    print(f"  fabric: {FABRIC_CELLS / 1e6:.2f} Mcell/s, {FABRIC_CELLS * CELL_BITS / 1e9:.3f} Gb/s, "
          f"lane payload {16 * 600e6 * 0.8 / 1e9:.2f} Gb/s")


def flush_padding():
    print("\nbudgets: flush padding at the highest flush rate")
    print(f"  one flush per {FLUSH_PERIOD} cycles, {FLUSH_RATE / 1e3:.1f} k/s")
    # Find the length where data and flush cells peak
    worst = None
    for length in range(64, LARGEST + 1):
        packets = PORTS * frames_per_second(length)
        data = packets * stream_cells(length)
        leaves_residue = (length + DESCRIPTOR) % CELL_PAYLOAD != 0
        flushes = min(FLUSH_RATE, packets) if leaves_residue else 0.0
        total = data + flushes
        if worst is None or total > worst[3]:
            worst = (length, data, flushes, total)
    length, data, flushes, total = worst
    print(f"  worst length {length} bytes: data {data / 1e6:.3f} + flush {flushes / 1e6:.3f} "
          f"= {total / 1e6:.3f} Mcell/s, {percent(total, FABRIC_CELLS)} of the fabric")
    print(f"  spare left for flushes there: {(FABRIC_CELLS - data) / 1e6:.3f} Mcell/s")
    for length in (64, 957, LARGEST):
        packets = PORTS * frames_per_second(length)
        data = packets * stream_cells(length)
        flushes = min(FLUSH_RATE, packets)
        print(f"  {length} bytes: data {data / 1e6:.3f}, flush {flushes / 1e6:.3f}, "
              f"sum {(data + flushes) / 1e6:.3f} Mcell/s")


def packet_buffer():
    print("\nbudgets: packet buffer")
    lines = []
    for length in (64, 65, 97, 129, 1000, 1985, LARGEST):
        stored = min(DESCRIPTORS, ROWS // rows(length))
        absorb = stored * (length + WIRE_OVERHEAD) * 8e-9
        limit = "queue" if DESCRIPTORS * rows(length) <= ROWS else "rows"
        lines.append([length, rows(length), stored, limit, f"{absorb * 1e6:.1f}"])
    show("frames held while nothing is read", ["bytes", "rows", "frames", "limit", "us"], lines)

    # Wait behind five maximum frames paced by the fabric
    drain = CELL_PAYLOAD * FABRIC_CELLS
    ahead = 5 * (LARGEST + DESCRIPTOR) / drain
    own = (LARGEST + DESCRIPTOR) / drain
    arriving = (ahead + own) * LINE_BPS / 8
    print(f"\n  five maximum frames ahead: {ahead * 1e6:.2f} us, own frame read in {own * 1e6:.2f} us")
    print(f"  bytes arriving meanwhile: {arriving:.0f}, with the own frame "
          f"{LARGEST + arriving:.0f} = {(LARGEST + arriving) / LARGEST:.2f} x the largest frame")
    small = math.ceil((ahead + own) / ((65 + WIRE_OVERHEAD) * 8e-9))
    worst_rows = rows(LARGEST) + small * rows(65)
    print(f"  rows in the worst case: {rows(LARGEST)} + {small} x {rows(65)} = {worst_rows} "
          f"of {ROWS}, margin {ROWS - worst_rows} rows")


def cell_buffer():
    print("\nbudgets: cell buffer, caps and credit round trip")
    worst_cells = math.floor((LARGEST + DESCRIPTOR + 63) / 64) + 1
    cap = 2 * worst_cells
    print(f"  worst cells per 2,000-byte packet {worst_cells}, cap {cap}, "
          f"three stalled cards {3 * cap}, left {256 - 3 * cap}")
    cell_time = 1 / FABRIC_CELLS
    committed = 2 + 1 + 8 + 1 + 1
    print(f"  cells committed past the scheduler: {committed}, "
          f"{committed * cell_time * 1e6:.2f} us to drain")
    # Add up one credit round trip
    trip = [
        ("cells committed past the scheduler", committed * cell_time),
        ("board, cable and far-end deskew (assumed)", 0.2e-6),
        ("far end frees the cell (assumed)", 1.0e-6),
        ("one credit message, six columns", 6 * 10 / 600e6),
        ("credit receive and crossing", 8 / 150e6 + 4 / CORE_HZ),
        ("refill engine visit", 64 / CORE_HZ),
    ]
    total = 0.0
    for name, seconds in trip:
        total += seconds
        print(f"    {name}: {seconds * 1e6:.3f} us")
    print(f"  round trip {total * 1e6:.2f} us, {total * FABRIC_CELLS:.0f} cells at full rate")
    for classes in (CLASSES, 2):
        rotation = CARDS * classes * 6 * 10 / 600e6
        print(f"  strict rotation over {CARDS * classes} counters ({classes} classes) adds {rotation * 1e6:.1f} us, "
              f"{(total + rotation) * FABRIC_CELLS:.0f} cells")
    packing = (4 + 9 + beats(LARGEST)) / CORE_HZ
    sending = worst_cells / FABRIC_CELLS
    print(f"  packing one maximum packet {packing * 1e6:.2f} us, "
          f"sending the {worst_cells} cells before it {sending * 1e6:.2f} us")


def sync_time():
    print("\nbudgets: SYNC round trip and time-out")
    committed = 2 + 1 + 8 + 1 + 1
    trip = [
        ("SYNC behind the cells committed past the scheduler", committed / FABRIC_CELLS),
        ("board, cable and far-end deskew (assumed)", 0.2e-6),
        ("far end takes the SYNC and answers (assumed)", 1.0e-6),
        ("one credit message, six columns", 6 * 10 / 600e6),
        ("credit receive and crossing", 8 / 150e6 + 4 / CORE_HZ),
        ("message registers and rules", 3 / CORE_HZ),
    ]
    total = 0.0
    for name, seconds in trip:
        total += seconds
        print(f"    {name}: {seconds * 1e6:.3f} us")
    cycles = math.ceil(total * CORE_HZ)
    print(f"  round trip {total * 1e6:.2f} us, {cycles} core cycles")
    timeout = SYNC_TIME / CORE_HZ
    print(f"  SYNC_TIME {SYNC_TIME} cycles, {timeout * 1e6:.2f} us, "
          f"{SYNC_TIME / cycles:.2f} round trips")
    print(f"  longest delay for a lost SYNC {(timeout + total) * 1e6:.2f} us, "
          f"DOWN_TIME {DOWN_TIME / CORE_HZ * 1e6:.0f} us")


def residue_age():
    print("\nbudgets: residue age")
    entries = GROUPS + UNICAST_QUEUES
    print(f"  {entries} entries, {UNICAST_QUEUES} of them unicast ({CLASSES} classes)")

    # Lap of each table, idle and with 64-byte frames on one packer
    free = 1 - 2 * PORTS * frames_per_second(64) / CORE_HZ
    for name, size in (("multicast", GROUPS), ("unicast", UNICAST_QUEUES), ("unicast, two classes", CARDS * 2)):
        print(f"  {name} lap: {size} cycles idle, {math.ceil(size / free)} cycles "
              f"({size / free / CORE_HZ * 1e6:.1f} us) at line rate, port free {free:.3f}")
    lap = GROUPS / CORE_HZ
    single = FLUSH_AGE_US * 1e-6 + 1e-6 + lap / 0.64 + FLUSH_PERIOD / CORE_HZ
    print(f"  one stale entry: {single * 1e6:.0f} us")
    for name, length in (("64-byte frames", 64), ("2,000-byte frames", LARGEST)):
        data = PORTS * frames_per_second(length) * stream_cells(length)
        rate = min(FLUSH_RATE, FABRIC_CELLS - data)
        age = FLUSH_AGE_US * 1e-6 + 1e-6 + entries / rate
        print(f"  every entry stale, {name}: flush rate {rate / 1e3:.0f} k/s, "
              f"last flush after {age * 1e3:.2f} ms")


def trace():
    print("\nbudgets: trace SDRAM")
    record_bits = 64
    for name, rate in (("data cells", PORTS * frames_per_second(LARGEST) * stream_cells(LARGEST)),
                       ("every slot", FABRIC_CELLS)):
        print(f"  {name}: {rate * record_bits / 1e6:.0f} Mb/s")

    # Charge bursts and refresh against the raw rate
    clock = 100e6
    raw = 16 * clock
    burst_records, burst_cycles = 32, 134
    refresh_cycles, refresh_interval = 8, 750
    burst_share = 4 * burst_records / burst_cycles
    refresh_share = 1 - refresh_cycles / refresh_interval
    efficiency = burst_share * refresh_share
    print(f"  raw {raw / 1e9:.2f} Gb/s, bursts {burst_share:.3f}, refresh {refresh_share:.3f}")
    print(f"  efficiency {efficiency:.3f}, sustained {raw * efficiency / 1e9:.2f} Gb/s")
    writes = FABRIC_CELLS / burst_records * burst_cycles / clock
    refresh = refresh_cycles / refresh_interval
    print(f"  at 12.0 M records/s: writes {100 * writes:.2f} %, refresh {100 * refresh:.2f} %, "
          f"left {100 * (1 - writes - refresh):.2f} %")
    records = 32 * 2**20 // 8
    for name, rate in (("11.63 Mcell/s", 11.626e6), ("12.0 Mcell/s", FABRIC_CELLS)):
        print(f"  ring of {records} records at {name}: {records / rate:.3f} s")



# Sources of the interface timing figures, cited in the generated tables
SOURCES = [
    ("ECP5", "ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics, "
             "rows of the generic DDR interface named in the item"),
    ("Trellis", "grade-8 cell timing of the Project Trellis database, which nextpnr times with "
                "(I/O buffer, I/O register and fabric flop arcs)"),
    ("RGMII", "Reduced Gigabit Media Independent Interface (RGMII) specification, version 2.0, "
              "timing table"),
    ("Micron", "Micron 256Mb SDR SDRAM data sheet (MT48LC16M16A2, grades -6A, -7E and -75 alike), "
               "table Electrical Characteristics and Recommended AC Operating Conditions"),
    ("FT232H", "FT232H data sheet, version 2.1, section FT245 Synchronous FIFO Interface Mode "
               "Description, table FT245 Synchronous FIFO Interface Signal Timings"),
    ("IEEE", "IEEE Std 802.3, clause 22, management frame timing (MDIO setup, hold and "
             "output delay against MDC)"),
    ("nextpnr", "nextpnr-ecp5 0.11.1, the packer's table that turns a DELAYG mode into a tap count"),
    ("design", "clock periods and phases set in the RTL and the PLL settings"),
    ("routed", "limit on a routed delay that flow/io_timing.py reads from nextpnr and checks"),
    ("assumed", "board, far-end or clock network figure that no document or tool gives"),
]

# Cell delays of the Trellis grade-8 database, min and max in ns
LVCMOS25_IN = (0.826, 0.876)
LVCMOS33_IN = (0.921, 0.970)
LVCMOS33_OUT = (1.819, 2.193)
LVCMOS33_ENABLE = (2.113, 2.542)
ODDRX1F_OUT = (0.739, 0.743)
IDDRX1F_SETUP, IDDRX1F_HOLD = 0.305, 0.197
OREG_OUT = 1.018
TSREG_OUT = 0.763
IREG_SETUP, IREG_HOLD = 0.317, 0.258

# Tap count of a DELAYG in SCLK_CENTERED mode, as nextpnr-ecp5 writes it
SCLK_CENTERED_TAPS = 39

# Dedicated connections between an I/O register and its pad, as nextpnr
# routes them, in ns
REGISTER_TO_PAD = 0.10
PAD_TO_REGISTER = 0.05



class Budget:
    def __init__(self, key, title, columns, rows, result, expected, limits=None):
        self.key = key
        self.title = title
        self.columns = columns
        self.rows = rows
        self.result = result
        self.expected = expected
        self.limits = limits or {}

    def totals(self):
        return [sum(row[2 + index] for row in self.rows) for index in range(len(self.columns))]

    def verdict(self):
        return "closes" if all(total >= -1e-9 for total in self.totals()) else "open"


def rgmii_receive():
    pins = 1.2 - 0.1
    window = Budget(
        "rgmii_rx", "RGMII receive at the FPGA pins, PHY in RGMII-ID mode, DELAYG on every data input (ns)",
        ["Setup", "Hold"],
        [
            ("RXD and RX_CTL valid around RXC at the PHY pins (TsetupT, TholdT)", "RGMII", 1.2, 1.2),
            ("trace mismatch of RXD and RX_CTL against RXC", "assumed", -0.1, -0.1),
            ("IDDRX1F on a PCLK clock, GDDRX1_RX.SCLK.Centered (tSU, tHO)", "ECP5", -0.52, -0.52),
            ("DELAYG on RXD and RX_CTL in SCLK_CENTERED mode, %d taps" % SCLK_CENTERED_TAPS, "nextpnr",
             0.0, 0.0),
            ("those taps equal the factory setting that the data sheet row assumes", "assumed", 0.0, 0.0),
        ],
        "margin", "closes")

    # Without the data delay the clock insertion alone must keep hold
    largest = pins + LVCMOS25_IN[0] + PAD_TO_REGISTER - LVCMOS25_IN[1] - IDDRX1F_HOLD
    window.notes = [("largest clock insertion that keeps hold without the DELAYG", largest)]
    return [window]


def rgmii_transmit():
    half = 2.0
    return [Budget(
        "rgmii_tx", "RGMII transmit at the PHY pins, PHY transmit delay off (ns)",
        ["Setup", "Hold"],
        [
            ("TXC edge after the data change, 90 degrees of 8 ns", "design", half, half),
            ("ODDRX1F data against a clock output of the same clock, GDDRX1_TX.SCLK.Aligned "
             "(tDIA, tDIB)", "ECP5", -0.3, -0.3),
            ("phase error and skew of the two PLL outputs on two primary networks", "assumed", -0.3, -0.3),
            ("duty cycle error of the PLL outputs", "assumed", -0.2, -0.2),
            ("trace mismatch of TXD and TX_CTL against TXC", "assumed", -0.1, -0.1),
            ("required at the PHY pins (TsetupR, TholdR)", "RGMII", -1.0, -1.0),
        ],
        "margin", "closes")]


def sdram_write():
    return [Budget(
        "sdram_write", "SDRAM commands, address and write data at the SDRAM pins (ns)",
        ["Setup", "Hold"],
        [
            ("half period from the launch to the rise of the forwarded clock", "design", 5.0, 5.0),
            ("ODDRX1F outputs of one clock, GDDRX1_TX.SCLK.Aligned (tDIA, tDIB)", "ECP5", -0.3, -0.3),
            ("outputs in banks 0 and 1 on one primary clock", "assumed", -0.2, -0.2),
            ("trace mismatch of the clock against command and data", "assumed", -0.2, -0.2),
            ("duty cycle error of the 100 MHz clock", "assumed", -0.25, -0.25),
            ("required (tCMS, tAS, tDS and tCMH, tAH, tDH)", "Micron", -1.5, -0.8),
        ],
        "margin", "closes")]


def sdram_read(sample=40.0):
    clock_trace = (0.4, 0.6)
    data_trace = (0.3, 0.6)
    budget = Budget(
        "sdram_read", "SDRAM read capture of the first beat, CAS latency 3 (ns)",
        ["Setup", "Hold"],
        [
            ("READ launch to the sampling edge of the IDDRX1F", "design", sample, -sample),
            ("half period to the rise of the forwarded clock", "design", -5.0, 5.0),
            ("ODDRX1F CLK to IOLDO", "Trellis", -ODDRX1F_OUT[1], ODDRX1F_OUT[0]),
            ("ODDRX1F to pad connection", "routed", -REGISTER_TO_PAD, REGISTER_TO_PAD),
            ("output buffer, LVCMOS33", "Trellis", -LVCMOS33_OUT[1], LVCMOS33_OUT[0]),
            ("clock trace to the SDRAM", "assumed", -clock_trace[1], clock_trace[0]),
            ("two periods to edge n - 1, three to edge n", "design", -20.0, 30.0),
            ("tAC at CAS latency 3, tOH", "Micron", -5.4, 3.0),
            ("DQ trace back to the FPGA", "assumed", -data_trace[1], data_trace[0]),
            ("input buffer, LVCMOS33", "Trellis", -LVCMOS33_IN[1], LVCMOS33_IN[0]),
            ("pad to IDDRX1F connection", "routed", -PAD_TO_REGISTER, PAD_TO_REGISTER),
            ("primary clock skew between the two I/O registers", "assumed", -0.3, -0.3),
            ("IDDRX1F setup and hold", "Trellis", -IDDRX1F_SETUP, -IDDRX1F_HOLD),
        ],
        "margin", "closes")
    budget.notes = [("setup margin of the falling-edge sample half a period earlier",
                     budget.totals()[0] - 5.0)]
    return [budget]


# Host PLL: CLKOS after CLKOP in eighths of the 1.67 ns VCO period (design),
# the routed reference route from the usb_clk pad and the assumed PLL and
# global network terms that the feedback does not cancel, min and max in ns
HOST_PHASE = 11
HOST_VCO = 1e3 / 600.0
USB_REFERENCE = (0.20, 0.30)
PLL_OFFSET = (-0.2, 0.2)
GLOBALS_APART = (-0.3, 0.3)
USB_JITTER = (-0.15, 0.15)
HOST_DUTY = 0.15


def host_clock_rows(phase_steps):
    # Bridge clock at its I/O logic against CLKOUT at the chip pin
    phase = phase_steps * HOST_VCO / 8
    return [
        ("CLKOUT trace to the FPGA", "assumed", (0.3, 0.6)),
        ("clock input buffer, LVCMOS33 on PCLKT0_0", "Trellis", LVCMOS33_IN),
        ("usb_clk pad to the upper left PLL reference, dedicated route", "routed", USB_REFERENCE),
        ("PLL static phase offset and phase step error, CLKFB against CLKI", "assumed", PLL_OFFSET),
        ("CLKOS after CLKOP, %d eighths of the VCO period" % phase_steps, "design", (phase, phase)),
        ("CLKOS global at the bridge I/O logic against the CLKOP global at CLKFB", "assumed", GLOBALS_APART),
        ("CLKOUT jitter that the PLL does not follow, PLL output jitter", "assumed", USB_JITTER),
    ]


def usb_fifo(phase_steps=HOST_PHASE):
    period = 1e3 / 60.0
    data_trace = (0.3, 0.6)
    clock = host_clock_rows(phase_steps)

    # Launch every output from an I/O register on the rising edge. A late
    # clock costs setup at the chip, an early one hold.
    launch = [("one period of CLKOUT", "FT232H", period, 0.0)]
    launch += [(item, source, -late, early) for item, source, (early, late) in clock]
    chip = [
        ("trace to the chip", "assumed", -data_trace[1], data_trace[0]),
        ("required, t7 t9 t12 t14 setup and t8 t10 t13 t15 hold", "FT232H", -7.5, 0.0),
    ]
    output = Budget(
        "usb_output", "USB FIFO, RD#, OE#, WR# and data from I/O registers, at the chip (ns)",
        ["Setup", "Hold"],
        launch + [
            ("output register in the I/O logic, CLK to IOLDO", "Trellis", -OREG_OUT, OREG_OUT),
            ("I/O register to pad connection", "routed", -REGISTER_TO_PAD, REGISTER_TO_PAD),
            ("output buffer, LVCMOS33", "Trellis", -LVCMOS33_OUT[1], LVCMOS33_OUT[0]),
        ] + chip,
        "margin", "closes")
    enable = Budget(
        "usb_enable", "USB FIFO, data drivers turned on by the tristate registers, at the chip (ns)",
        ["Setup", "Hold"],
        launch + [
            ("tristate register in the I/O logic, CLK to IOLTO", "Trellis", -TSREG_OUT, TSREG_OUT),
            ("I/O register to pad connection", "routed", -REGISTER_TO_PAD, REGISTER_TO_PAD),
            ("output buffer enable, LVCMOS33", "Trellis", -LVCMOS33_ENABLE[1], LVCMOS33_ENABLE[0]),
        ] + chip,
        "margin", "closes")

    # Sample every input on the falling edge of the bridge clock, half a
    # period after the rising edge that follows CLKOUT
    sample = [
        ("falling edge of the bridge clock, half a period after its rising edge", "design",
         period / 2, period / 2),
        ("duty cycle error of the bridge clock", "assumed", -HOST_DUTY, -HOST_DUTY),
    ]
    sample += [(item, source, early, -late) for item, source, (early, late) in clock]
    inputs = Budget(
        "usb_input", "USB FIFO, RXF#, TXE# and data at the input registers, falling edge (ns)",
        ["Setup", "Hold"],
        sample + [
            ("CLKOUT to RXF#, TXE# and data valid (t4, t5, t11)", "FT232H", -9.0, 0.0),
            ("trace to the FPGA", "assumed", -data_trace[1], data_trace[0]),
            ("data input buffer, LVCMOS33", "Trellis", -LVCMOS33_IN[1], LVCMOS33_IN[0]),
            ("pad to I/O register connection", "routed", -PAD_TO_REGISTER, PAD_TO_REGISTER),
            ("input register in the I/O logic, setup and hold", "Trellis", -IREG_SETUP, -IREG_HOLD),
        ],
        "margin", "closes")

    # Phases at which the input setup and the output setups still close
    step = HOST_VCO / 8
    phase = phase_steps * step
    inputs.notes = [
        ("earliest CLKOS phase for input setup", phase - inputs.totals()[0]),
        ("CLKOS phase set, %d steps of %.3f ns" % (phase_steps, step), phase),
        ("latest CLKOS phase for output and enable setup",
         phase + min(output.totals()[0], enable.totals()[0])),
    ]
    return [output, enable, inputs]


def host_phase_scan():
    # Show the margins at every CLKOS phase step near the one set
    print("\nbudgets: USB FIFO margins against the CLKOS phase")
    for steps in range(HOST_PHASE - 4, HOST_PHASE + 5):
        output, enable, inputs = usb_fifo(steps)
        margins = [output.totals()[0], output.totals()[1], enable.totals()[0], enable.totals()[1],
                   inputs.totals()[0], inputs.totals()[1]]
        worst = min(margins)
        print(f"  {steps:2d} steps ({steps * HOST_VCO / 8:.2f} ns): out {number(margins[0])}/{number(margins[1])}, "
              f"enable {number(margins[2])}/{number(margins[3])}, in {number(margins[4])}/{number(margins[5])}, "
              f"worst {number(worst)}{'' if worst < 0 else ', closes'}{' (set)' if steps == HOST_PHASE else ''}")
    print(f"  at {HOST_PHASE} steps the budget closes with the assumed PLL and global terms "
          f"up to {math.floor(100 * host_assumed_scale()) / 100:.2f} times as large")


RTL_CLOCKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "fpga", "clocks.v")


def host_assumed_scale():
    # Largest common factor on the assumed PLL and global terms at which the set phase still closes
    global PLL_OFFSET, GLOBALS_APART, USB_JITTER, HOST_DUTY
    kept = (PLL_OFFSET, GLOBALS_APART, USB_JITTER, HOST_DUTY)
    low, high = 1.0, 4.0
    try:
        for _ in range(30):
            scale = (low + high) / 2
            PLL_OFFSET = tuple(scale * value for value in kept[0])
            GLOBALS_APART = tuple(scale * value for value in kept[1])
            USB_JITTER = tuple(scale * value for value in kept[2])
            HOST_DUTY = scale * kept[3]
            if all(budget.verdict() == "closes" for budget in usb_fifo()):
                low = scale
            else:
                high = scale
    finally:
        PLL_OFFSET, GLOBALS_APART, USB_JITTER, HOST_DUTY = kept
    return low


def rtl_host_phase(path):
    # Read the phase that the RTL sets on the host PLL
    with open(path) as handle:
        found = re.search(r"parameter\s+HOST_PHASE\s*=\s*(\d+)", handle.read())
    return int(found.group(1)) if found else None


def lane_skew():
    unit = 1e3 / 600.0
    board = 5 * 0.0067
    connector = 0.05
    budget = Budget(
        "lane_skew", "Fabric lane-to-lane skew at the far-end sampler (ns)",
        ["Skew"],
        [
            ("ODDRX2F outputs of one bank, GDDRX2_TX.ECLK.Aligned (tDIA + tDIB)", "ECP5", 0.32),
            ("edge clock trees of banks 2 and 3", "assumed", 0.30),
            ("routes from the ECLKSYNCB to the edge clock buffers of banks 2 and 3, routed difference "
             "at most", "routed", 0.10),
            ("word alignment of the two banks, one ECLKSYNCB and one divider for both", "design", 0.0),
            ("board trace mismatch, 5 mm at 6.7 ps/mm", "assumed", board),
            ("connector, pair to pair", "assumed", connector),
            ("far-end input buffer and sampler", "assumed", 0.30),
        ],
        "total", "closes")
    total = budget.totals()[0]
    budget.verdict = lambda: "closes" if total <= 2 * unit else "open"
    budget.notes = [
        ("far-end deskew range, 2 UI", 2 * unit),
        ("margin", 2 * unit - total),
        ("total with five times the board and connector terms", total + 4 * (board + connector)),
    ]
    return [budget]


# Credit lane input delay: DELAYF tap (assumed, the data sheet gives no
# step), the training's sweep of 32 positions of 4 taps, its shortest run
# taken and the check's positions on each side of a kept tap (design)
DELAY_TAP = 0.025
POSITION_TAPS = 4
POSITIONS = 32
SHORTEST_RUN = 4
CHECK_SIDE = 2
CREDIT_DRIFT = 0.10


def training_tap(passing):
    # Pick the tap position by the rules of Sampling phase training
    if all(passing):
        return POSITIONS // 2
    first = length = 0
    position = 0
    while position < POSITIONS:
        end = position
        while end < POSITIONS and passing[end]:
            end += 1
        if end - position > length:
            first, length = position, end - position
        position = end + 1
    if length < SHORTEST_RUN:
        return None
    return first + (length - 1) / 2


def training_scan(tap, narrowest, phase_step=0.005, window_step=0.02):
    # Smallest margin after the drift over board phases and windows, None
    # when some case finds no run
    unit = 1e3 / 600.0
    step = POSITION_TAPS * tap
    smallest = None
    window = narrowest
    while window <= unit - step + 1e-9:
        failing = max(unit - window, step)
        phase = 0.0
        while phase < unit:
            passing = [(position * step - phase) % unit >= failing for position in range(POSITIONS)]
            chosen = training_tap(passing)
            if chosen is None:
                return None
            at = chosen * step
            distance = min((at - phase - failing) % unit, (phase - at) % unit)
            margin = distance - CREDIT_DRIFT
            smallest = margin if smallest is None else min(smallest, margin)
            phase += phase_step
        window += window_step
    return smallest


def credit_phase(tap=DELAY_TAP, scan=True):
    unit = 1e3 / 600.0
    step = POSITION_TAPS * tap
    swept = (POSITIONS - 1) * POSITION_TAPS * tap
    window = Budget(
        "credit_phase", "Credit receive sampling window with the phase trained on each lane (ns)",
        ["Early", "Late"],
        [
            ("half a bit on each side of the nominal sampling instant", "design", unit / 2, unit / 2),
            ("far-end data invalid around its clock edge", "assumed", -0.16, -0.16),
            ("jitter between clock and data", "assumed", -0.05, -0.05),
            ("IDDRX2F with a 90-degree clock, GDDRX2_RX.ECLK.Aligned, half of 2 x 0.344", "ECP5",
             -0.344, -0.344),
            ("middle of a passing run inside the sweep, half of one position of %d taps of %.0f ps"
             % (POSITION_TAPS, tap * 1e3), "assumed", -step / 2, -step / 2),
            ("drift of the sampling phase after training (PLL, edge clock tree, delay taps)", "assumed",
             -CREDIT_DRIFT, -CREDIT_DRIFT),
        ],
        "margin", "closes")

    # The narrowest window must show the shortest run, whose middle must
    # outlast the drift, and every phase and window must give a run
    early, late = window.totals()
    seen = early + late + step + 2 * CREDIT_DRIFT
    shortest = SHORTEST_RUN * step
    shortest_margin = (SHORTEST_RUN - 1) / 2 * step - CREDIT_DRIFT
    check_margin = CHECK_SIDE * step - CREDIT_DRIFT
    check_window = (2 * CHECK_SIDE + 1) * step
    widest = unit - step
    needed = unit + (SHORTEST_RUN - 1) * step
    scanned = training_scan(tap, seen) if scan else 0.0
    window.verdict = lambda: ("closes" if min(window.totals()) >= -1e-9 and seen >= shortest
                              and shortest_margin >= -1e-9 and check_margin >= -1e-9 and swept >= needed
                              and scanned is not None and scanned >= -1e-9 else "open")
    window.notes = [
        ("narrowest window that the training sees, both margins, the step and the drift", seen),
        ("window that always shows the shortest run taken, %d positions" % SHORTEST_RUN, shortest),
        ("margin after the drift of a tap in the middle of the shortest run", shortest_margin),
        ("margin after the drift of a tap kept by a check, %d positions inside its outer ones" % CHECK_SIDE,
         check_margin),
        ("window that always shows the check's %d positions around a swept tap" % (2 * CHECK_SIDE + 1),
         check_window),
        ("widest window that fails a position, one bit less one position", widest),
        ("delay swept, %d taps" % (swept / tap + 0.5), swept),
        ("sweep needed, one bit and %d positions" % (SHORTEST_RUN - 1), needed),
        ("smallest margin over board phases and windows from the narrowest to the widest",
         -1.0 if scanned is None else scanned),
    ]
    return [window]


def credit_taps():
    # Find the taps for which the credit receive budget closes
    print("\nbudgets: DELAYF taps for which the credit receive budget closes")
    closing = []
    for picoseconds in range(10, 61):
        budget = credit_phase(picoseconds / 1e3)[0]
        verdict = budget.verdict()
        notes = dict(budget.notes)
        check = [value for name, value in budget.notes if name.startswith("margin after the drift of a tap kept")]
        shown = [value for name, value in budget.notes if name.startswith("window that always shows the check")]
        seen = notes['narrowest window that the training sees, both margins, the step and the drift']
        print(f"  {picoseconds} ps: {verdict}, shortest run margin "
              f"{number(notes['margin after the drift of a tap in the middle of the shortest run'])}, "
              f"scan {number(notes['smallest margin over board phases and windows from the narrowest to the widest'])}, "
              f"check margin {number(check[0])}, narrowest window "
              f"{'shows' if shown[0] <= seen + 1e-9 else 'may not show'} the check")
        if verdict == "closes":
            closing.append(picoseconds)
    if closing:
        print(f"  closes from {closing[0]} to {closing[-1]} ps")
    else:
        print("  closes for no tap")


def mdio():
    half = 200.0
    write = Budget(
        "mdio_write", "MDIO written by the FPGA, at the PHY pins (ns)",
        ["Setup", "Hold"],
        [
            ("MDIO changes on the fall of MDC, half of the 400 ns period", "design", half, half),
            ("MDC and MDIO from fabric flops, output paths apart", "assumed", -5.0, -5.0),
            ("trace mismatch of MDIO against MDC", "assumed", -1.0, -1.0),
            ("required at the PHY (setup and hold to the rise of MDC)", "IEEE", -10.0, -10.0),
        ],
        "margin", "closes")
    read = Budget(
        "mdio_read", "MDIO read from the PHY, at the first sync flop (ns)",
        ["Slack"],
        [
            ("pin sampled two core cycles before the next rise of MDC", "design", 2 * half - 40.0),
            ("PHY clock to output after the rise of MDC, at most", "IEEE", -300.0),
            ("MDC output path and MDIO input path", "assumed", -10.0),
            ("traces out and back", "assumed", -2.0),
        ],
        "margin", "closes")
    return [write, read]


def interface_budgets():
    budgets = []
    for make in (rgmii_receive, rgmii_transmit, sdram_write, sdram_read, usb_fifo, lane_skew,
                 credit_phase, mdio):
        budgets += make()
    return budgets


def routed_limits():
    # Limits that the routed-design report of flow/io_timing.py checks
    return {
        "lane_bank_spread_max": 0.32,
        "eclk_buffer_difference_max": 0.10,
        "register_to_pad_max": REGISTER_TO_PAD,
        "pad_to_register_max": PAD_TO_REGISTER,
        "rgmii_delay_taps": SCLK_CENTERED_TAPS,
        "usb_reference_min": USB_REFERENCE[0],
        "usb_reference_max": USB_REFERENCE[1],
    }


def number(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def rst_table(budget):
    header = ["Item", "Source"] + budget.columns
    lines = [[item, source] + [number(value) for value in values]
             for item, source, *values in budget.rows]
    lines.append([budget.result, ""] + [number(total) for total in budget.totals()])
    for name, value in getattr(budget, "notes", []):
        lines.append([name, ""] + [number(value)] + [""] * (len(budget.columns) - 1))
    widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def row(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    out = [f".. table:: {budget.title}", "", rule, row(header), rule]
    out += [row(line) for line in lines]
    out += [rule, ""]
    return out


def interface_rst():
    out = [
        ".. Generated by doc/derivations/budgets.py --rst, do not edit by hand",
        "",
    ]
    for budget in interface_budgets():
        out += [f".. begin {budget.key}", ""]
        out += rst_table(budget)
        out += [f".. end {budget.key}", ""]
    out += [".. begin sources", "", ".. table:: Sources of the figures", ""]
    widths = [max(len(code) for code, _ in SOURCES), max(len(text) for _, text in SOURCES)]
    rule = "   " + "=" * widths[0] + "  " + "=" * widths[1]
    out += [rule, "   " + "Source".ljust(widths[0]) + "  Citation", rule]
    out += ["   " + code.ljust(widths[0]) + "  " + text for code, text in SOURCES]
    out += [rule, "", ".. end sources", ""]
    return "\n".join(out)


def interfaces():
    print("\nbudgets: external interface timing")
    for budget in interface_budgets():
        show(budget.title, ["item", "source"] + budget.columns,
             [[item, source] + [number(value) for value in values]
              for item, source, *values in budget.rows]
             + [[budget.result, ""] + [number(total) for total in budget.totals()]]
             + [[name, "", number(value)] + [""] * (len(budget.columns) - 1)
                for name, value in getattr(budget, "notes", [])])
        print(f"  {budget.key}: {budget.verdict()}, documented as {budget.expected}")
    print("\n  routed limits for flow/io_timing.py:")
    for name, value in routed_limits().items():
        print(f"    {name}: {value}" if name.endswith("_taps") else f"    {name}: {value:.2f} ns")


def check_interfaces(committed_text, budgets=None, host_phase="rtl"):
    # Return the faults of the committed tables and of the documented verdicts
    faults = []
    if host_phase == "rtl":
        host_phase = rtl_host_phase(RTL_CLOCKS)
    if host_phase != HOST_PHASE:
        faults.append(f"the RTL sets HOST_PHASE {host_phase}, the USB FIFO budget {HOST_PHASE}")
    for budget in budgets or interface_budgets():
        if budget.verdict() != budget.expected:
            faults.append(f"{budget.key} {budget.verdict()}, documented as {budget.expected}")
        for item, source, *values in budget.rows:
            if source not in dict(SOURCES):
                faults.append(f"{budget.key}: '{item}' has no known source ({source})")
    expected = interface_rst()
    if committed_text != expected:
        old = committed_text.splitlines()
        new = expected.splitlines()
        for index in range(max(len(old), len(new))):
            left = old[index] if index < len(old) else "(end of file)"
            right = new[index] if index < len(new) else "(end of file)"
            if left != right:
                faults.append(f"committed tables differ at line {index + 1}: "
                              f"'{left.strip()}' where the derivation gives '{right.strip()}'")
                break
    return faults


def self_test():
    # Plant faults in copies of the tables and expect each to be refused
    good = interface_rst()
    cases = [
        ("committed tables as derived", good, None),
        ("a margin typed by hand", good.replace("0.58", "0.68", 1), "committed tables differ"),
        ("a row deleted", "\n".join(line for line in good.splitlines() if "tAC at CAS" not in line) + "\n",
         "committed tables differ"),
        ("a table missing", good.split(".. begin credit_phase")[0], "committed tables differ"),
    ]
    passed = failed = 0
    for name, text, expected in cases:
        faults = check_interfaces(text)
        if expected is None:
            good_case = not faults
        else:
            good_case = any(expected in fault for fault in faults)
        print(f"{'PASS' if good_case else 'FAIL'} {name}: {faults[0] if faults else 'accepted'}")
        passed += good_case
        failed += not good_case

    # Plant a verdict that no longer matches its budget, and a figure without a source
    flipped = interface_budgets()
    flipped[0].rows[0] = (flipped[0].rows[0][0], flipped[0].rows[0][1], 0.2, 0.2)
    unsourced = interface_budgets()
    unsourced[1].rows.append(("unnamed figure", "guess", 0.1, 0.1))
    for name, budgets, expected, phase in (("a window too small for its documented verdict", flipped,
                                            "documented as closes", HOST_PHASE),
                                           ("a figure without a source", unsourced, "has no known source",
                                            HOST_PHASE),
                                           ("an RTL host phase the budget does not hold", None,
                                            "the RTL sets HOST_PHASE", HOST_PHASE + 1)):
        faults = check_interfaces(good, budgets, phase)
        good_case = any(expected in fault for fault in faults)
        print(f"{'PASS' if good_case else 'FAIL'} {name}: {faults[0] if faults else 'accepted'}")
        passed += good_case
        failed += not good_case
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    sections = {
        "data_path": data_path,
        "flush": flush_padding,
        "packet_buffer": packet_buffer,
        "cell_buffer": cell_buffer,
        "sync": sync_time,
        "residue_age": residue_age,
        "interfaces": interfaces,
        "trace": trace,
        "credit_taps": credit_taps,
        "host_phase": host_phase_scan,
    }
    arguments = sys.argv[1:]
    here = os.path.dirname(os.path.abspath(__file__))
    tables = os.path.join(here, "interface_budgets.rst")

    # Write or check the generated tables of the specification
    if arguments[:1] == ["--rst"]:
        with open(tables, "w") as handle:
            handle.write(interface_rst())
        print(f"budgets: wrote {tables}")
        return 0
    if arguments[:1] == ["--check"]:
        print(f"budgets: checking {tables} and the documented verdicts")
        if not os.path.exists(tables):
            print(f"budgets: {tables} is missing, run budgets.py --rst")
            return 1
        with open(tables) as handle:
            faults = check_interfaces(handle.read())
        for fault in faults:
            print(f"budgets: {fault}")
        print(f"budgets: {'FAIL' if faults else 'PASS'}, {len(interface_budgets())} interface budgets")
        return 1 if faults else 0
    if arguments[:1] == ["--self-test"]:
        return 0 if self_test() else 1

    chosen = arguments or list(sections)
    for name in chosen:
        if name not in sections:
            print(f"budgets: unknown section {name}, choose from {', '.join(sections)}, "
                  f"or --rst, --check, --self-test")
            return 1
        sections[name]()
    print(f"\nbudgets: {len(chosen)} sections printed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
