# Clock crossing check of the routed design

import collections
import os
import re
import sys
import time
import traceback

FLOP = "TRELLIS_FF"
CONSTANT_NETS = ("$PACKER_VCC_NET", "$PACKER_GND_NET")
SYNCHRONIZER_SOURCE = "sync_cell.v"
FIFO_SOURCE = "async_fifo.v"

# Capture cycles from a synchronizer's first stage to a register whose inputs
# take the second stage's output through logic
HANDSHAKE_CYCLES = 2
MEASURED = ("Gray pointer synchronizer", "multi-bit synchronizer", "handshake")
MOST_CONE_PINS = 20000


def listed(container):
    out = []
    for item in container:
        out.append(item)
    return out


def ns(value):
    return "%.3f" % (value / 1000.0)


def source_file(attrs):
    first = attrs.get("src", "").split("|")[0]
    return os.path.basename(first.split(":")[0])


def prefix(name):
    return name.rsplit(".", 1)[0] if "." in name else name


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


class Group:
    def __init__(self, launch, capture, structure, instance):
        self.launch = launch
        self.capture = capture
        self.structure = structure
        self.instance = instance
        self.endpoints = []
        self.latency = None
        self.measured = None
        self.bound = None
        self.passed = False
        self.reason = ""


class CrossingCheck:
    def __init__(self, timing, report_path):
        self.timing = timing
        self.report_path = report_path
        self.started = time.time()
        self.structure_only = timing.unrouted
        self.problems = []

    def log(self, text):
        print("crossing_check: " + text, flush=True)

    def run(self):
        self.index_flops()
        self.find_synchronizers()
        self.classify()
        self.find_block_rams()
        self.judge()
        self.write_report()
        return self.passed_pairs

    # Flops, their clocks and the source file of each instance

    def index_flops(self):
        timing = self.timing
        self.flops = {}
        self.instance_files = collections.defaultdict(set)
        for name, cell in timing.cells.items():
            if cell.type != FLOP:
                continue
            attrs = {}
            for item in listed(cell.attrs):
                attrs[item.first] = str(item.second)
            params = {}
            for item in listed(cell.params):
                params[item.first] = str(item.second)
            nets = {}
            for pin in ("DI", "M", "CE", "LSR", "Q"):
                if pin in cell.ports and cell.ports[pin].net is not None:
                    nets[pin] = cell.ports[pin].net
            roots = {arrival.root for arrival in timing.clock_at.get((name, "CLK"), [])}
            self.flops[name] = {"file": source_file(attrs), "nets": nets, "roots": roots,
                                "async": params.get("SRMODE", "") == "ASYNC"}
            if "Q" in nets:
                self.instance_files[prefix(nets["Q"].name)].add(self.flops[name]["file"])

    def data_net(self, name):
        nets = self.flops[name]["nets"]
        return nets.get("M") or nets.get("DI")

    def instance_of(self, name, wanted):
        # Walk up the hierarchy of a cell or net name to an instance of the wanted source file
        path = name
        while "." in path:
            path = prefix(path)
            if wanted in self.instance_files.get(path, ()):
                return path
        return None

    # Two flops of sync_cell in one clock, the first feeding the second

    def find_synchronizers(self):
        self.first = {}
        self.second_outputs = collections.defaultdict(dict)
        graph = self.timing.graph
        for name, flop in self.flops.items():
            if flop["file"] != SYNCHRONIZER_SOURCE or "Q" not in flop["nets"]:
                continue
            for user in listed(flop["nets"]["Q"].users):
                other = self.flops.get(user.cell.name)
                if (other is None or user.port not in ("DI", "M") or other["file"] != SYNCHRONIZER_SOURCE
                        or other["roots"] != flop["roots"]):
                    continue
                data = self.data_net(name)
                self.first[name] = {
                    "second": user.cell.name,
                    "instance": prefix(flop["nets"]["Q"].name),
                    "constant": data is None or data.name in CONSTANT_NETS,
                    "data": data,
                }
                node = graph.index.get((user.cell.name, "Q"))
                if node is not None:
                    for root in flop["roots"]:
                        self.second_outputs[root][node] = self.first[name]["instance"]
                break
        self.widths = collections.Counter(stage["instance"] for stage in self.first.values())
        self.release_stages = set()
        for name, stage in self.first.items():
            if stage["constant"]:
                self.release_stages.update((name, stage["second"]))
        self.log("%d synchronizer stages, %d of them reset releases" % (len(self.first),
                                                                          sum(1 for s in self.first.values()
                                                                              if s["constant"])))

    # Find the synchronizer whose output reaches a register's inputs through logic
    # alone, the widest when there are several, or None

    def handshake_synchronizer(self, name, capture):
        key = (name, capture)
        if key in self.handshake_cache:
            return self.handshake_cache[key]
        graph = self.timing.graph
        outputs = self.second_outputs.get(capture, {})
        starts = [graph.index[(name, pin)] for pin in ("CE", "DI", "M") if (name, pin) in graph.index]
        found = []
        seen = set(starts)
        queue = collections.deque(starts)
        while queue and len(seen) < MOST_CONE_PINS:
            node = queue.popleft()
            if node in outputs:
                found.append((-self.widths[outputs[node]], outputs[node]))
                continue
            cell, pin = graph.names[node]
            if cell in self.flops and pin == "Q":
                continue
            for source, _, _, _ in graph.fanin[node]:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        result = min(found)[1] if found else None
        self.handshake_cache[key] = result
        return result

    # Sort every endpoint reached from another clock by the structure it ends in

    def classify(self):
        timing = self.timing
        graph = timing.graph
        self.groups = {}
        self.unclocked = collections.Counter()
        self.handshake_cache = {}
        for node, _, _, setup, captures, _ in timing.capture_at:
            here = timing.arrival[node]
            if not here:
                continue
            cell, pin = graph.names[node]
            for capture in captures:
                for launch in here:
                    if launch == capture.root:
                        continue
                    if launch == "unclocked inputs":
                        flop = self.flops.get(cell)
                        if (pin == "LSR" and flop is not None and flop["async"]
                                and cell not in self.release_stages):
                            self.pad_reset(node, cell, capture)
                        else:
                            self.unclocked[capture.root] += 1
                        continue
                    structure, instance, latency = self.structure(cell, pin, capture.root)
                    key = (launch, capture.root, structure, instance, latency)
                    group = self.groups.get(key)
                    if group is None:
                        group = self.groups[key] = Group(launch, capture.root, structure, instance)
                        group.latency = latency
                    group.endpoints.append((node, setup, capture))

        # Bound the bits of a wider synchronizer together. The pointer synchronizers of
        # async_fifo carry Gray codes and are named so in the report.
        for group in self.groups.values():
            if group.structure == "level synchronizer" and len(group.endpoints) > 1:
                if group.instance.endswith("_pointer_sync"):
                    group.structure = "Gray pointer synchronizer"
                else:
                    group.structure = "multi-bit synchronizer"

    # An asynchronous reset reached from a pad or a PLL lock output must be the
    # reset of a release synchronizer, or its release is not timed in any clock

    def pad_reset(self, node, cell, capture):
        instance = register(self.flops[cell]["nets"]["Q"].name) if "Q" in self.flops[cell]["nets"] else cell
        key = ("pads", capture.root, "unsynchronized, pad into an asynchronous reset", instance, None)
        group = self.groups.get(key)
        if group is None:
            group = self.groups[key] = Group("pads", capture.root, key[2], instance)
        group.endpoints.append((node, 0, capture))

    def structure(self, cell, pin, capture):
        flop = self.flops.get(cell)
        if flop is None:
            return "unsynchronized, %s pin" % self.timing.cells[cell].type, cell, None
        stage = self.first.get(cell)
        if stage is not None and pin in ("DI", "M"):
            if stage["constant"]:
                return "unsynchronized, data into a reset release", stage["instance"], None
            data = stage["data"]
            driver = data.driver.cell if data is not None else None
            if driver is None or driver.type != FLOP:
                return "unsynchronized, logic before the synchronizer", stage["instance"], None
            return "level synchronizer", stage["instance"], None
        if pin == "LSR" and flop["async"] and cell in self.release_stages:
            instance = self.first[cell]["instance"] if cell in self.first else prefix(flop["nets"]["Q"].name)
            return "reset release synchronizer", instance, None
        if pin in ("DI", "M", "CE"):
            synchronizer = self.handshake_synchronizer(cell, capture)
            if synchronizer is not None:
                return "handshake", synchronizer, HANDSHAKE_CYCLES
        return "unsynchronized, %s pin of a register" % pin, register(flop["nets"]["Q"].name), None

    # A block RAM written in one clock and read in another is a crossing too

    def find_block_rams(self):
        timing = self.timing
        for name, cell in timing.cells.items():
            if cell.type != "DP16KD":
                continue
            write = {arrival.root for arrival in timing.clock_at.get((name, "CLKA"), [])}
            read = {arrival.root for arrival in timing.clock_at.get((name, "CLKB"), [])}
            for launch in write:
                for capture in read:
                    if launch == capture:
                        continue
                    instance = self.instance_of(name, FIFO_SOURCE)
                    if instance is None:
                        structure, instance = "unsynchronized, block RAM with two clocks", name
                    else:
                        structure = "crossing FIFO block RAM"
                    key = (launch, capture, structure, instance, None)
                    group = self.groups.setdefault(key, Group(launch, capture, structure, instance))
                    group.endpoints.append((None, 0, None))

    # Measure each group against its bound

    def arrivals(self, node, launch):
        timing = self.timing
        low = timing.arrival[node].get(launch)
        highs = [value for (root, _), value in (timing.arrival_max[node] or {}).items() if root == launch]
        return low, max(highs) if highs else None

    def judge(self):
        timing = self.timing
        for group in self.groups.values():
            period = timing.periods.get(group.capture)
            if group.structure.startswith("unsynchronized"):
                group.reason = "ends in no synchronizer or crossing FIFO"
                continue
            if group.structure in ("reset release synchronizer", "level synchronizer", "crossing FIFO block RAM"):
                group.passed = True
                if group.structure == "level synchronizer" and not self.structure_only:
                    highs = [self.arrivals(node, group.launch)[1] for node, _, _ in group.endpoints]
                    highs = [value for value in highs if value is not None]
                    group.measured = max(highs) if highs else None
                continue
            if self.structure_only:
                group.passed = True
                continue
            if period is None:
                group.reason = "no period for the capture clock"
                continue
            if group.structure in ("Gray pointer synchronizer", "multi-bit synchronizer"):
                lows, highs = [], []
                for node, _, _ in group.endpoints:
                    low, high = self.arrivals(node, group.launch)
                    lows.append(low)
                    highs.append(high)
                group.measured = max(highs) - min(lows)
                group.bound = period
            else:
                delays = []
                for node, setup, capture in group.endpoints:
                    high = self.arrivals(node, group.launch)[1]
                    delays.append(high - capture.early + setup)
                group.measured = max(delays)
                group.bound = group.latency * period
            group.passed = group.measured < group.bound
            if not group.passed:
                group.reason = "above its bound"
        self.pairs = collections.defaultdict(lambda: [0, True])
        for group in self.groups.values():
            pair = self.pairs[(group.launch, group.capture)]
            pair[0] += len(group.endpoints)
            pair[1] = pair[1] and group.passed
        incomplete = timing.problems.lines()
        self.problems += ["timing graph: " + line for line in incomplete]
        self.passed_pairs = set()
        if not self.problems and not self.structure_only:
            self.passed_pairs = {pair for pair, (_, good) in self.pairs.items() if good}

    # Report

    def bound_text(self, group):
        if group.structure in ("Gray pointer synchronizer", "multi-bit synchronizer"):
            return "skew < 1 period" if group.bound is None else "%s (1 period)" % ns(group.bound)
        if group.structure == "handshake":
            if group.bound is None:
                return "delay < %d periods" % group.latency
            return "%s (%d periods)" % (ns(group.bound), group.latency)
        if group.structure == "reset release synchronizer":
            return "none, assertion is asynchronous"
        if group.structure == "level synchronizer":
            return "none, a level"
        if group.structure == "crossing FIFO block RAM":
            return "through the FIFO pointers"
        return "-"

    def write_report(self):
        timing = self.timing
        out = timing.header("Clock crossing report")
        if self.structure_only:
            out.append("structure only: the design is not routed, so no delay is measured and no bound is checked")
        out.append("")
        out.append("clocks")
        out.append("  %-40s %10s" % ("clock", "period ns"))
        for name in sorted(timing.tracer.roots):
            period = timing.periods.get(name)
            out.append("  %-40s %10s" % (name, ns(period) if period else "unknown"))
        out.append("")
        out.append("crossings")
        out.append("  %-28s %-28s %-30s %5s %11s %-22s %-6s %s" % ("launch", "capture", "structure", "pins",
                                                                 "measured ns", "bound ns", "result", "instance"))
        order = sorted(self.groups.values(), key=lambda g: (g.launch, g.capture, g.structure, g.instance))
        for group in order:
            measured = "-" if group.measured is None else ns(group.measured)
            result = "pass" if group.passed else "FAIL"
            if self.structure_only and group.bound is None and group.structure in MEASURED:
                result = "listed"
            out.append("  %-28s %-28s %-30s %5d %11s %-22s %-6s %s" % (group.launch, group.capture,
                                                                     group.structure, len(group.endpoints),
                                                                     measured, self.bound_text(group), result,
                                                                     group.instance))
        out.append("")
        out.append("failing endpoints")
        failing = [group for group in order if not group.passed]
        for group in failing:
            out.append("  %s -> %s, %s, %s: %s" % (group.launch, group.capture, group.structure, group.instance,
                                                 group.reason))
            for node, _, _ in group.endpoints[:5]:
                if node is not None:
                    out.append("      %s.%s" % timing.graph.names[node])
            if len(group.endpoints) > 5:
                out.append("      and %d more" % (len(group.endpoints) - 5))
        if not failing:
            out.append("  none")
        out.append("")
        out.append("clock pairs")
        out.append("  %-40s %-40s %9s  %s" % ("launch", "capture", "endpoints", "result"))
        for (launch, capture), (count, good) in sorted(self.pairs.items()):
            out.append("  %-40s %-40s %9d  %s" % (launch, capture, count, "pass" if good else "FAIL"))
        out.append("")
        out.append("notes")
        for capture, count in sorted(self.unclocked.items()):
            out.append("  %d endpoints of %s are reached from pads or PLL lock outputs, which are not judged"
                       % (count, capture))
        out.append("  bounds: a wider synchronizer's largest difference of arrival across its bits against one "
                   "capture period, and a handshake's data delay against its capture cycles")
        out.append("")
        out.append("problems")
        out += ["  " + line for line in self.problems] or ["  none"]
        out.append("")
        out.append("run time %.1f s" % (time.time() - self.started))
        reasons = []
        if failing:
            reasons.append("%d failing crossings" % len(failing))
        if self.problems:
            reasons.append("%d problems" % len(self.problems))
        out.append("result: FAIL (%s)" % ", ".join(reasons) if reasons else "result: PASS")
        timing_module().write_text(self.report_path, "\n".join(out) + "\n")
        self.result = out[-1]
        self.log("%s, report in %s" % (self.result, self.report_path))


def timing_module():
    return sys.modules["hold_check"]


def main():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import hold_check
    hold_check.ctx = ctx
    report_path = os.environ.get("CROSSING_REPORT", "")
    if not report_path:
        raise RuntimeError("crossing_check: set CROSSING_REPORT to the report path")
    hold_check.write_text(report_path, "Clock crossing report\nresult: FAIL (the check did not finish)\n")
    try:
        timing = hold_check.HoldCheck()
        timing.prepare()
        CrossingCheck(timing, report_path).run()
    except Exception:
        hold_check.write_text(report_path, "Clock crossing report\n%s\nresult: FAIL (the check crashed)\n"
                              % traceback.format_exc())
        raise


if __name__ == "__main__":
    main()
