import sys

import klayout.db as db


def main(argv):
    lyt, out, def_file = argv[:3]
    rest = argv[3:]
    split = rest.index("--")
    lefs, layouts = rest[:split], rest[split + 1:]

    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_layout_files = layouts
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # only the frame buffer macros may lack a drawn layout
    empty = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            empty.add(cell.name)
    unexpected = sorted(name for name in empty if not name.startswith("fakeram_"))
    if unexpected:
        print("cells without layout: " + " ".join(unexpected[:20]), file=sys.stderr)
        return 1

    # no time stamps, so that one database always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"wrote {out}: top {top.name}, {len(list(layout.each_cell()))} cells, "
          f"{len(empty)} without layout ({' '.join(sorted(empty))})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
