"""Nets that cross each accumulator bank's vertical centre line, under the
bank (in the band) and over it, by layer, from a routed DEF.

    python3 flow/bank_crossings.py build/kingcup_clu_compact/final.def
"""
import collections
import re
import sys

BANKS = ("u_accum_mem0.u_ram", "u_accum_mem1.u_ram")
BANK_WIDTH_UM = 16.72
HALO_UM = 2.0


def main(path):
    units = None
    banks = {}
    under = {name: collections.Counter() for name in BANKS}
    over = {name: collections.Counter() for name in BANKS}
    under_nets = {name: set() for name in BANKS}
    over_nets = {name: set() for name in BANKS}
    section = None
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                if fields[1].replace("\\", "") in BANKS:
                    place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \(\s*(\S+)\s+(\S+)\s*\)", text)
                    banks[fields[1].replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
                if not match or not banks:
                    continue
                layer = match.group(1)
                previous = None
                coordinates = []
                for x, y in point.findall(match.group(2)):
                    x = previous[0] if x == "*" else x
                    y = previous[1] if y == "*" else y
                    previous = (x, y)
                    coordinates.append((int(x) / units, int(y) / units))
                for start, end in zip(coordinates, coordinates[1:]):
                    if start[1] != end[1] or start[0] == end[0]:
                        continue
                    low, high = sorted((start[0], end[0]))
                    for name, (left, bottom) in banks.items():
                        centre = left + BANK_WIDTH_UM / 2
                        if not low <= centre <= high:
                            continue
                        if start[1] < bottom - HALO_UM:
                            under[name][layer] += 1
                            under_nets[name].add(net)
                        elif start[1] >= bottom:
                            over[name][layer] += 1
                            over_nets[name].add(net)
    if len(banks) != len(BANKS):
        sys.exit(f"bank crossings: found {sorted(banks)} in {path}")
    for name in BANKS:
        print(f"{name}: {len(under_nets[name])} nets under the bank (segments by layer {dict(sorted(under[name].items()))}), "
              f"{len(over_nets[name])} over it (segments by layer {dict(sorted(over[name].items()))})")


if __name__ == "__main__":
    main(sys.argv[1])
