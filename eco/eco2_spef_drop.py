#!/usr/bin/env python3
"""Copy of a SPEF file without one net's parasitics, a faulty input for the
ECO timing stage's annotation check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("net", help="net name as the SPEF's name map spells it")
    parser.add_argument("output")
    args = parser.parse_args()

    index = None
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if index is None:
                match = re.match(r"^(\*\d+) (\S+)$", line.rstrip("\n"))
                if match and match.group(2) == args.net:
                    index = match.group(1)
            if line.startswith("*D_NET "):
                name = line.split()[1]
                skipping = name in (index, args.net)
            if skipping:
                dropped += 1
                if line.startswith("*END"):
                    skipping = False
                continue
            target.write(line)
    if not dropped:
        raise SystemExit(f"spef drop: no parasitics of {args.net} in {args.spef}")
    print(f"spef drop: {dropped} lines of {args.net} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
