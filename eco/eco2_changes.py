#!/usr/bin/env python3
"""Nets and layers that differ between two routed DEF files of one design."""

import argparse
import re
import sys

VIA_CUT = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def statements(section):
    for statement in section.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def routes(section):
    """Each net's wiring as a set of (layer, segment text) items."""
    nets = {}
    for statement in statements(section):
        name = statement.split(" ", 1)[0]
        segments = set()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b| NEW ", statement)[1:]:
            part = re.sub(r"\+ (USE|SHAPE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b.*", "", part).strip()
            if not part:
                continue
            tokens = part.split()
            layers = {tokens[0]}
            for token in tokens[1:]:
                via = VIA_CUT.match(token)
                if via:
                    layers.add(f"V{via.group(1)}")
                    layers.add(f"M{via.group(2)}")
            segments.add((tuple(sorted(layers)), part))
        nets[name] = segments
    return nets


def connections(section):
    """Each net's pins, as the set of (instance, pin) pairs ahead of its wiring."""
    nets = {}
    for statement in statements(section):
        name = statement.split(" ", 1)[0]
        head = statement.split(" + ", 1)[0]
        nets[name] = set(re.findall(r"\( (\S+) (\S+) \)", head))
    return nets


def components(section):
    return {statement.split(" ", 1)[0]: statement for statement in statements(section)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", required=True, help="list of the nets whose wiring differs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = sections(args.before)
    after = sections(args.after)
    lines = []

    # Cells
    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    changed_cells = sorted(name for name in set(cells_before) | set(cells_after)
                           if cells_before.get(name) != cells_after.get(name))
    lines.append(f"cells: {len(cells_before)} before, {len(cells_after)} after, {len(changed_cells)} differ")
    lines.extend(f"  cell {name}" for name in changed_cells[:20])

    # Wiring
    layers = {}
    touched = []
    pins_before = connections(before["NETS"])
    pins_after = connections(after["NETS"])
    for kind in ("NETS", "SPECIALNETS"):
        nets_before = routes(before[kind])
        nets_after = routes(after[kind])
        for name in sorted(set(nets_before) | set(nets_after)):
            old = nets_before.get(name, set())
            new = nets_after.get(name, set())
            if old == new:
                continue
            net_layers = set()
            for segment_layers, _ in old ^ new:
                net_layers.update(segment_layers)
            for layer in net_layers:
                layers[layer] = layers.get(layer, 0) + 1
            state = "new" if name not in nets_before else "removed" if name not in nets_after else "changed"
            # A net of the change is new or has other pins; a neighbour keeps
            # its pins and only its wiring moved.
            role = "change" if kind == "NETS" and pins_before.get(name) != pins_after.get(name) else "neighbour"
            touched.append((kind, name, state, len(old - new), len(new - old), sorted(net_layers), role))

    def layer_key(layer):
        return (int(layer[1:]), layer[0] == "V")

    lines.append(f"nets whose wiring differs: {len(touched)}")
    lines.append("layers with differing wires or vias (nets): " +
                 ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers, key=layer_key)))
    roles = {role: sum(1 for entry in touched if entry[-1] == role) for role in ("change", "neighbour")}
    lines.append(f"nets of the change (new or with other pins): {roles['change']}, "
                 f"neighbours (pins kept, wiring moved): {roles['neighbour']}")
    for kind, name, state, removed, added, net_layers, role in touched:
        lines.append(f"  {kind:11s} {name:40s} {state:7s} {role:9s} {removed:3d} segments removed {added:3d} added  "
                     f"{' '.join(sorted(net_layers, key=layer_key))}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as listing:
        listing.write("# net, then 'change' (new or with other pins) or 'neighbour' (wiring only)\n")
        for kind, name, *_, role in touched:
            if kind == "NETS":
                listing.write(f"{name} {role}\n")
    print("\n".join(lines[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
