#!/usr/bin/env python3
"""Run-time Liberty copies for the ECO timing stage.

Each clock-gating cell (clock_gating_integrated_cell) has its delay arc to
the gated clock conditioned by a 'when' attribute on its enables. With an
enable held at 1 by case analysis, as scan_en holds every clock gate open in
the shift mode, OpenSTA then passes no clock edge through the gate, and the
registers behind it go untimed. The copies drop that arc's 'when' attribute
only; every table, and the conditions of the closed gate's arc, of power
groups and of timing checks, stay as the kit has them.

The copies are written to a folder of their own under the build folder, and
the other libraries are linked there unchanged.
"""

import argparse
import os
import re
import sys

GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
WHEN = re.compile(r"^\s*when\s*:")
TYPE = re.compile(r"^\s*timing_type\s*:\s*\"?([a-z_]+)")


def holds_when_open(text):
    """Whether a 'when' condition holds whenever the gate is open.

    The gate is open with ENA or SE at 1. The condition's other pins, if any,
    make it fail the test, so that only a condition on the enables alone goes.
    """
    condition = text.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    names = set(re.findall(r"[A-Za-z_]\w*", condition))
    if not names <= {"ENA", "SE"}:
        return False
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for ena, se in ((1, 0), (0, 1), (1, 1)):
        if not eval(expression, {"__builtins__": {}}, {"ENA": bool(ena), "SE": bool(se)}):
            return False
    return True


def strip_gate_arcs(lines):
    """The library's lines without the 'when' of clock-gate delay arcs.

    A delay arc is a timing group whose timing_type is combinational,
    combinational_rise or combinational_fall (or unset). Only the condition
    of the arc that holds while the gate is open goes; the arc of the closed
    gate and every timing check keep theirs. Returns the lines and, for each clock-gating cell, how
    many conditions were dropped.
    """
    out = []
    removed = {}
    stack = []          # names of the open groups, outermost first
    cell = None
    gating = False
    held = None         # lines of an open timing group inside a clock gate
    held_depth = 0

    def close_group():
        nonlocal cell, gating, held
        if held is not None and len(stack) == held_depth:
            kinds = [TYPE.match(text).group(1) for text in held if TYPE.match(text)]
            if not kinds or kinds[0] in ("combinational", "combinational_rise", "combinational_fall"):
                opened = [text for text in held if WHEN.match(text) and holds_when_open(text)]
                removed[cell] += len(opened)
                held = [text for text in held if text not in opened]
            out.extend(held)
            held = None
        if len(stack) == 2:
            cell = None
            gating = False
        stack.pop()

    for line in lines:
        match = GROUP.match(line)
        if match:
            stack.append(match.group(1))
            if match.group(1) == "cell" and len(stack) == 2:
                cell = match.group(2).strip().strip('"')
                gating = False
            if gating and match.group(1) == "timing" and held is None:
                held = []
                held_depth = len(stack)
        elif len(stack) == 2 and "clock_gating_integrated_cell" in line:
            gating = True
            removed.setdefault(cell, 0)
        (held if held is not None else out).append(line)
        for _ in range(line.count("}")):
            if not stack:
                raise SystemExit("timing libs: unbalanced braces")
            close_group()
    if stack or held is not None:
        raise SystemExit("timing libs: unbalanced braces")
    return out, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("source", help="folder of the flow's Liberty files")
    parser.add_argument("target", help="folder for the run-time copies")
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    names = sorted(name for name in os.listdir(args.source) if name.endswith(".lib"))
    if not names:
        raise SystemExit(f"timing libs: no Liberty files in {args.source}")
    gate_cells = 0
    for name in names:
        source = os.path.join(args.source, name)
        target = os.path.join(args.target, name)
        if os.path.lexists(target):
            os.remove(target)
        with open(source) as handle:
            lines = handle.readlines()
        if not any("clock_gating_integrated_cell" in line for line in lines):
            os.symlink(os.path.abspath(source), target)
            continue
        out, removed = strip_gate_arcs(lines)
        bare = sorted(cell for cell, count in removed.items() if count == 0)
        if not removed or bare:
            raise SystemExit(f"timing libs: {name}: no conditioned clock arc in {', '.join(bare) or 'any cell'}")
        with open(target, "w") as handle:
            handle.writelines(out)
        gate_cells += len(removed)
        print(f"timing libs: {name}: {sum(removed.values())} arc conditions dropped in {len(removed)} clock gates")
    if not gate_cells:
        raise SystemExit("timing libs: no clock-gating cell found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
