#!/usr/bin/env python3
# Synthesis log check
"""Fail on synthesis warnings that mean two drivers on one net.

  check_synth_log.py LOG
  check_synth_log.py --self-test
"""

import argparse
import sys

PATTERNS = ("Drivers conflicting", "multiple conflicting drivers")


def findings(lines):
    return [(number, line.rstrip()) for number, line in enumerate(lines, 1)
            if any(pattern in line for pattern in PATTERNS)]


def check(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        print("synth log: FAIL, cannot read %s: %s" % (path, error))
        return False
    if not any("End of script" in line or "Printing statistics" in line for line in lines):
        print("synth log: FAIL, %s is not a finished yosys log" % path)
        return False
    found = findings(lines)
    for number, line in found:
        print("  %s:%d: %s" % (path, number, line))
    print("synth log: %d lines read, %d conflicting-driver warnings" % (len(lines), len(found)))
    return not found


# A clean log passes and a log with the warning fails
def self_test():
    clean = ["Printing statistics.\n", "End of script.\n"]
    planted = clean + ["Warning: Drivers conflicting with a constant 1'0 driver:\n"]
    good = not findings(clean) and bool(findings(planted))
    print("synth log: self-test %s" % ("passed" if good else "FAILED"))
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.log:
        parser.error("a log is needed")
    return 0 if check(arguments.log) else 1


if __name__ == "__main__":
    sys.exit(main())
