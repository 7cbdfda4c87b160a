#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_config.py
# Metal fill rules without the chip's layers
# -----------------------------------------------------------------------------
"""Copy the platform's metal fill rules to the build, less the layers that
belong to the chip, which the block must leave empty."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform_rules", help="the platform's fill rules")
    parser.add_argument("output", help="rules for the block")
    parser.add_argument("--drop", nargs="*", default=["TopMetal2"])
    args = parser.parse_args()

    rules = json.load(open(args.platform_rules))
    layers = rules.get("layers")
    if not layers:
        sys.exit("fill_config: %s has no layers" % args.platform_rules)
    for name in args.drop:
        if name not in layers:
            sys.exit("fill_config: %s has no layer %s" % (args.platform_rules, name))
        del layers[name]
    with open(args.output, "w") as out:
        json.dump(rules, out, indent=2)
    print("fill_config: %s without %s" % (", ".join(layers), ", ".join(args.drop)))


if __name__ == "__main__":
    main()
