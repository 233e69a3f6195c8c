import re
import sys

# the lines that name the design in each kind of view, each of which must occur exactly once
TEXT_VIEWS = {
    ".lef": [r"^MACRO {name}$", r"^ +FOREIGN {name} ", r"^END {name}$"],
    ".v": [r"^module {name} \("],
    ".spef": [r'^\*DESIGN "{name}"$'],
    ".sdc": [r"^current_design {name}$"],
}


def rename_text(kind, old, new, source, target):
    with open(source, encoding="latin-1", newline="") as stream:
        text = stream.read()
    errors = []
    if re.search(rf"\b{new}\b", text):
        errors.append(f"{source}: already names {new}")
    total = len(re.findall(rf"\b{old}\b", text))
    patterns = [re.compile(line.format(name=old), re.M) for line in TEXT_VIEWS[kind]]
    for pattern in patterns:
        found = len(pattern.findall(text))
        if found != 1:
            errors.append(f"{source}: {found} lines match {pattern.pattern}, expected 1")
    if total != len(patterns):
        errors.append(f"{source}: {total} occurrences of {old}, expected {len(patterns)}")
    if errors:
        return errors
    for pattern in patterns:
        text = pattern.sub(lambda match: re.sub(rf"\b{old}\b", new, match.group(0)), text)
    with open(target, "w", encoding="latin-1", newline="") as stream:
        stream.write(text)
    print(f"{target}: {old} renamed {new} on {len(patterns)} line{'s' if len(patterns) > 1 else ''}")
    return []


def rename_gds(old, new, source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    named = [cell for cell in layout.each_cell() if cell.name == old]
    errors = []
    if tops != [old]:
        errors.append(f"{source}: top cells {tops}, expected {old} alone")
    if len(named) != 1:
        errors.append(f"{source}: {len(named)} cells named {old}, expected 1")
    if layout.has_cell(new):
        errors.append(f"{source}: already holds a cell {new}")
    if errors:
        return errors
    named[0].name = new

    # no time stamps, as the layout's own GDS
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"{target}: top cell {old} renamed {new}, {layout.cells()} cells")
    return []


def main(argv):
    old, new, source, target = argv
    kind = source[source.rfind("."):]
    if kind == ".gds":
        errors = rename_gds(old, new, source, target)
    elif kind in TEXT_VIEWS:
        errors = rename_text(kind, old, new, source, target)
    else:
        errors = [f"{source}: no rule for a {kind} view"]
    if errors:
        print("\n".join(errors), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
