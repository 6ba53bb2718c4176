#!/usr/bin/env python3
"""Cell count, flop count and area of Yosys stat reports, one row each."""
import re
import sys


def summary(path):
    cells = flops = macros = 0
    area = None
    with open(path) as report:
        for line in report:
            total = re.match(r"\s+(\d+)\s+\S+\s+cells$", line)
            if total:
                cells = int(total.group(1))
            cell = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
            if cell and re.match(r"(DFF|SDF)", cell.group(2)):
                flops += int(cell.group(1))
            if cell and cell.group(2).startswith("fakeram"):
                macros += int(cell.group(1))
            chip = re.match(r"\s+Chip area for module .*: ([\d.]+)", line)
            if chip:
                area = float(chip.group(1))
    if not cells or area is None:
        sys.exit(f"{path}: no cell count or area found")
    return cells, flops, macros, area


print(f"{'report':60s} {'cells':>8s} {'flops':>8s} {'macros':>7s} {'area_um2':>10s}")
for path in sys.argv[1:]:
    cells, flops, macros, area = summary(path)
    print(f"{path:60s} {cells:8d} {flops:8d} {macros:7d} {area:10.1f}")
