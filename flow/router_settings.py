#!/usr/bin/env python3
# Copy the netlist with router2 settings in its top module. nextpnr reads a
# top module's "settings" as if they were given on its command line, and has
# no command-line option for these.
import argparse
import json
import sys

# Let an arc leave its pins' bounding box by 6 tiles instead of 3, so that two
# nets of a dense spot can part on different wires
SETTINGS = {
    "router2/bbMargin/x": "6",
    "router2/bbMargin/y": "6",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [name for name, module in design.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")).strip() or "0", 2)]
    if len(tops) != 1:
        sys.exit("router_settings: %s has %d top modules, expected one" % (args.netlist, len(tops)))
    module = design["modules"][tops[0]]
    module.setdefault("settings", {}).update(SETTINGS)
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("router_settings: %s with %s" % (tops[0], ", ".join("%s=%s" % item for item in SETTINGS.items())))


if __name__ == "__main__":
    main()
