# Hand-off views under a name of their own
#
#   klayout -b -r flow/views_rename.py -rd views_dir=DIR -rd old=kingcup_clu -rd new=NAME
#
# The design keeps its module name through sign-off. A variant's views are
# renamed here, file names and the design's name inside each view, so that
# one library can hold several variants. Each renamed file is read back, and
# the old files are removed only once every one has passed.
import os
import re
import sys

import pya

if not re.fullmatch(r"[A-Za-z_]\w*", new) or new == old:
    sys.exit(f"views rename: bad name {new}")

# Design name in each text view
word = re.escape(old)
text_rules = {
    ".lef": [(rf"^(MACRO|END)\s+{word}\s*$", rf"\1 {new}"),
             (rf"^(\s*FOREIGN)\s+{word}\b", rf"\1 {new}")],
    ".v": [(rf"^module\s+{word}\s*\(", f"module {new} (")],
    ".lib": [(rf"^library\s*\(\s*{word}_(\w+)\s*\)", rf"library ({new}_\1)"),
             (rf'^(\s*cell\s*\(\s*"?){word}("?\s*\))', rf"\1{new}\2")],
    ".spef": [(rf'^\*DESIGN\s+"{word}"', f'*DESIGN "{new}"')],
    ".sdc": [(rf"^current_design\s+{word}\s*$", f"current_design {new}")],
    ".txt": [(rf"^# {word} ", f"# {new} ")],
}
# Lines that must hold the new name once each file is written
expected = {
    ".lef": [rf"^MACRO {new}$", rf"^END {new}$"],
    ".v": [rf"^module {new} \("],
    ".lib": [rf"^library \({new}_\w+\)", rf'^\s*cell\s*\(\s*"?{new}"?\s*\)'],
    ".spef": [rf'^\*DESIGN "{new}"'],
    ".sdc": [rf"^current_design {new}$"],
    ".txt": [rf"^# {new} "],
}
# The old name may stand nowhere as the design's own name
leftover = {
    ".lef": rf"^(MACRO|END|\s*FOREIGN)\s+{word}\b",
    ".v": rf"^module\s+{word}\b",
    ".lib": rf"^(library\s*\(\s*{word}_[A-Z]+\s*\)|\s*cell\s*\(\s*\"?{word}\"?\s*\))",
    ".spef": rf'^\*DESIGN\s+"{word}"',
    ".sdc": rf"^current_design\s+{word}\b",
    ".txt": rf"^# {word} ",
}

sources = sorted(f for f in os.listdir(views_dir) if f == old + os.path.splitext(f)[1] or f.startswith(old + "_"))
sources = [f for f in sources if not f.startswith(new)]
if not sources:
    sys.exit(f"views rename: no views of {old} in {views_dir}")

written = []
failures = []
for name in sources:
    extension = os.path.splitext(name)[1]
    target = new + name[len(old):]
    source_path = os.path.join(views_dir, name)
    target_path = os.path.join(views_dir, target)
    if extension == ".gds":
        layout = pya.Layout()
        layout.read(source_path)
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != old:
            failures.append(f"{name}: top cells {[cell.name for cell in tops]}")
            continue
        if layout.has_cell(new):
            failures.append(f"{name}: already holds a cell {new}")
            continue
        tops[0].name = new
        layout.write(target_path)
        check = pya.Layout()
        check.read(target_path)
        names = [cell.name for cell in check.top_cells()]
        if names != [new]:
            failures.append(f"{target}: top cells {names}")
        written.append(target)
        continue
    if extension not in text_rules:
        failures.append(f"{name}: no rename rule for {extension}")
        continue
    with open(source_path) as handle:
        lines = handle.read().split("\n")
    for pattern, replacement in text_rules[extension]:
        lines = [re.sub(pattern, replacement, line) for line in lines]
    with open(target_path, "w") as handle:
        handle.write("\n".join(lines))

    # Read-back
    with open(target_path) as handle:
        text = handle.read().split("\n")
    for pattern in expected[extension]:
        if not any(re.search(pattern, line) for line in text):
            failures.append(f"{target}: no line matching {pattern}")
    stale = [line for line in text if re.search(leftover[extension], line)]
    if stale:
        failures.append(f"{target}: still names {old}: {stale[0].strip()}")
    written.append(target)

for line in failures:
    print(f"views rename FAIL {line}")
if failures:
    sys.exit(f"views rename: {len(failures)} failures")
for name in sources:
    os.remove(os.path.join(views_dir, name))
print(f"views rename: {len(written)} views of {old} renamed {new} and read back")
