#!/usr/bin/env python3
# Planted-fault runner
"""Draw planted faults into tests/mutants.csv, or run every row and require a check to catch it.

  mutants.py draw --seed N --count K [--files GLOB ...]
  mutants.py run [--only ID ...] [--jobs J]
  mutants.py self-test
"""

import argparse
import csv
import concurrent.futures
import fnmatch
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
WORK = ROOT / "build" / "mutants"
FIELDS = ["id", "file", "line", "occurrence", "operator", "check", "status", "note"]

# Fixed operator list: name -> (pattern, replacement, file kinds)
OPERATORS = {
    "eq-to-ne": (r"==", "!=", "verilog"),
    "ne-to-eq": (r"!=", "==", "verilog"),
    "and-to-or": (r"&&", "||", "verilog"),
    "or-to-and": (r"\|\|", "&&", "verilog"),
    "one-to-zero": (r"1'b1", "1'b0", "verilog"),
    "zero-to-one": (r"1'b0", "1'b1", "verilog"),
    "plus-to-minus": (r" \+ ", " - ", "verilog"),
    "drop-not": (r"!(?!=)", "", "verilog"),
    "frequency-halved": (r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz", None, "lpf"),
    "lvds-to-lvcmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    "site-swap": (r"SITE \"([A-Z]+)([0-9]+)\"", None, "lpf"),
    "drop-flag": (r" -nowidelut| --speed 8| -abc9", "", "flow"),
}

# Check that must catch a fault in each file, first match wins
CHECKS = [
    ("rtl/core/segmenter*.v", "tb-residue_stress"),
    ("rtl/core/packer*.v", "tb-residue_stress"),
    ("rtl/core/residue_store*.v", "tb-residue_stress"),
    ("rtl/core/scheduler*.v", "tb-scheduler"),
    ("rtl/core/ingress_port*.v", "tb-ingress"),
    ("rtl/core/lookup*.v", "tb-lookup"),
    ("rtl/fpga/async_fifo.v", "tb-ethernet"),
    ("rtl/fpga/eth_port.v", "tb-ethernet"),
    ("rtl/fpga/mac_rx*.v", "tb-ethernet"),
    ("rtl/fpga/fabric_tx*.v", "tb-fabric"),
    ("rtl/fpga/credit_rx*.v", "tb-fabric"),
    ("rtl/fpga/enc_8b10b.v", "tb-fabric"),
    ("rtl/fpga/trace_capture.v", "tb-trace"),
    ("rtl/fpga/sdram_controller.v", "tb-trace"),
    ("rtl/fpga/host_bridge.v", "tb-host"),
    ("rtl/fpga/register_router.v", "tb-host"),
    ("constr/*.lpf", "lpf-check"),
    ("flow/*", "flow-check"),
]


def kind_of(path):
    if path.endswith(".v"):
        return "verilog"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


def check_of(path):
    for pattern, check in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check
    return None


def mutate_line(text, operator):
    pattern, replacement, _ = OPERATORS[operator]
    match = re.search(pattern, text)
    if not match:
        return None
    if operator == "frequency-halved":
        value = float(match.group(3)) / 2
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHz"
    elif operator == "site-swap":
        new = f'SITE "{match.group(1)}{int(match.group(2)) % 20 + 1}"'
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def code_part(line):
    return line.split("//", 1)[0]


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/mutants.py draw; rows are only added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_rows():
    if not TABLE.exists():
        return []
    lines = [line for line in TABLE.read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines))


def draw(args):
    rows = read_rows()
    rng = random.Random(args.seed)
    candidates = []
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    for path in sorted(tracked):
        if args.files and not any(fnmatch.fnmatch(path, glob) for glob in args.files):
            continue
        check = check_of(path)
        if check is None:
            continue
        kind = kind_of(path)
        lines = (ROOT / path).read_text().splitlines()
        for number, line in enumerate(lines):
            code = code_part(line) if kind == "verilog" else line
            for operator, (_, _, operator_kind) in OPERATORS.items():
                if operator_kind == kind and mutate_line(code, operator):
                    stripped = line.strip()
                    occurrence = sum(1 for earlier in lines[:number] if earlier.strip() == stripped) + 1
                    candidates.append((path, stripped, occurrence, operator, check))
    taken = {(row["file"], row["line"], row["occurrence"], row["operator"]) for row in rows}
    rng.shuffle(candidates)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    for path, stripped, occurrence, operator, check in candidates:
        if added == args.count:
            break
        if (path, stripped, str(occurrence), operator) in taken:
            continue
        rows.append({"id": str(next_id), "file": path, "line": stripped,
                     "occurrence": str(occurrence), "operator": operator, "check": check,
                     "status": "active", "note": ""})
        print(f"drew {next_id}: {operator} in {path}: {stripped}")
        next_id += 1
        added += 1
    write_table(rows)
    print(f"{added} rows added, {len(rows)} in the table")
    return 0


def apply(row, tree):
    path = tree / row["file"]
    if not path.exists():
        return f"file {row['file']} is missing"
    lines = path.read_text().splitlines(keepends=True)
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["line"]:
            seen += 1
            if seen == int(row["occurrence"]):
                kind = kind_of(row["file"])
                if kind == "verilog" and "//" in line:
                    code, comment = line.split("//", 1)
                    mutated = mutate_line(code, row["operator"])
                    mutated = None if mutated is None else mutated + "//" + comment
                else:
                    mutated = mutate_line(line, row["operator"])
                if mutated is None or mutated == line:
                    return f"operator {row['operator']} does not apply"
                lines[index] = mutated
                path.write_text("".join(lines))
                return None
    return f"line not found: {row['line']}"


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    for path in tracked:
        target = tree / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)


def run_baseline(check):
    tree = WORK / ("baseline-" + check)
    copy_tree(tree)
    log = tree / "check.log"
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", check], cwd=tree,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    return check, result.returncode == 0, log


def run_one(row):
    tree = WORK / row["id"]
    copy_tree(tree)
    error = apply(row, tree)
    if error:
        return row, "error", error
    log = tree / "check.log"
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", row["check"]], cwd=tree,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode == 0:
        return row, "survived", f"check {row['check']} passed on the fault (log {log})"
    return row, "caught", f"check {row['check']} failed as it must (exit {result.returncode})"


def run(args):
    rows = [row for row in read_rows() if row["status"] != "retired"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if len(rows) < 3:
        print(f"only {len(rows)} planted faults in {TABLE}, at least 3 are needed")
        return 1
    kinds = {kind_of(row["file"]) for row in rows}
    if not kinds & {"lpf", "flow"}:
        print("no planted fault in the constraints or flow settings")
        return 1
    caught = failed = 0
    checks = sorted({row["check"] for row in rows})
    # Queue each check's baseline beside its own faults, so the long checks start together
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {}
        faults = []
        for check in checks:
            baselines[check] = pool.submit(run_baseline, check)
            faults += [pool.submit(run_one, row) for row in rows if row["check"] == check]
        for check in checks:
            _, passed, log = baselines[check].result()
            print(f"baseline {check}: {'passes' if passed else 'FAILS'} on the unchanged tree")
            if not passed:
                print(f"  a fault cannot be judged by a check that already fails, see {log}")
                failed += 1
        for future in faults:
            row, verdict, message = future.result()
            print(f"fault {row['id']} ({row['operator']} in {row['file']}): {verdict}, {message}")
            if verdict == "caught" or (verdict == "survived" and row["status"] == "equivalent"):
                caught += 1
            else:
                failed += 1
    print(f"{caught} passed, {failed} failed")
    return 0 if failed == 0 else 1


def self_test(_args):
    text = "      if (count == 3'd4 && ready) state <= 1'b1;"
    expected = {
        "eq-to-ne": "      if (count != 3'd4 && ready) state <= 1'b1;",
        "and-to-or": "      if (count == 3'd4 || ready) state <= 1'b1;",
        "one-to-zero": "      if (count == 3'd4 && ready) state <= 1'b0;",
    }
    failures = 0
    for operator, want in expected.items():
        got = mutate_line(text, operator)
        status = "ok" if got == want else "WRONG"
        failures += got != want
        print(f"{operator}: {status}")
    frequency = mutate_line('FREQUENCY PORT "osc_25m" 25 MHz;', "frequency-halved")
    frequency_ok = frequency == 'FREQUENCY PORT "osc_25m" 12.5 MHz;'
    failures += not frequency_ok
    print("frequency-halved: " + ("ok" if frequency_ok else "WRONG"))
    if mutate_line("assign a = b;", "eq-to-ne") is not None:
        print("eq-to-ne applied where it must not")
        failures += 1
    total = len(expected) + 2
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--files", nargs="*")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    sub.add_parser("self-test")
    args = parser.parse_args()
    return {"draw": draw, "run": run, "self-test": self_test}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
