#!/usr/bin/env python3
"""Compares the masks of two GDS files, a release's and its metal-only ECO's: every layer of the flattened top
cell is XORed, and a difference passes only on the layers that the ECO may change."""

import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

ALLOWED = [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 7)]
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# Routing metals and the vias above M1 are metal layers. The kit's markers make no mask, and every other named
# layer is a base layer: those below M1 (19), the threshold and trench implants, V0 and the die area. Pins,
# labels and blockages count with the layer that they are drawn on.
METAL = re.compile(r"^[MV][1-9]$")
MARKERS = {"BOUNDARY", "TEXT", "SRAMDRC"}
DIE_AREA = "DIEAREA"


class CheckError(Exception):
    pass


def layer_class(mask):
    if METAL.match(mask):
        return "metal"
    if mask in MARKERS:
        return "other"
    return "base"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def split_name(text, separator):
    words = text.split(separator)
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return separator.join(words[:-1]), words[-1].lower()
    return text, "drawing"


def read_layer_names(paths):
    """Mask and purpose of every layer/datatype: the layer properties first, then the technology's maps."""
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"cannot read layer names from {path}: {error}")

        # layer properties, named "19   / 251   M1 pin"
        for properties in root.iter():
            source = properties.findtext("source")
            name = properties.findtext("name")
            numbers = re.match(r"^(\d+)/(\d+)@", source or "")
            if not numbers or not name:
                continue
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
            names.setdefault((int(numbers[1]), int(numbers[2])), split_name(" ".join(label.split()), " "))

        # technology maps, named "M1.PIN : 19/251" and "poly='9/0'"
        for layer_map in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), split_name(name.strip(), "."))
        for symbols in root.iter("symbols"):
            match = re.match(r"^(\w+)='(\d+)/(\d+)'$", (symbols.text or "").strip())
            if match:
                names.setdefault((int(match[2]), int(match[3])), (match[1], "drawing"))
    if not names:
        raise CheckError("no layer names in " + " ".join(paths))
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_index(layout, layer):
    index = layout.find_layer(db.LayerInfo(*layer))
    return None if index is None or index < 0 else index


def die_outline(layout, names, path):
    layers = [layer for layer, (mask, _) in names.items() if mask == DIE_AREA]
    region = db.Region()
    for layer in layers:
        index = layer_index(layout, layer)
        if index is not None:
            region.insert(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        raise CheckError(f"{path} has no die area")
    return region.bbox()


# the layouts are read once, before the workers fork, so that every worker shares them
LAYOUTS = []
STORE = None


def region(layout, layer):
    index = layer_index(layout, layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), STORE)


def texts(layout, layer):
    index = layer_index(layout, layer)
    if index is None:
        return Counter()
    flat = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in flat.each())


def compare_layer(layer):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    release, eco = LAYOUTS
    difference = region(release, layer) ^ region(eco, layer)
    polygons, area, box = 0, 0, db.Box()
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
        polygons, area, box = difference.count(), difference.area(), difference.bbox()
    old_texts, new_texts = texts(release, layer), texts(eco, layer)
    changed_texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return layer, polygons, area, box, changed_texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="the platform's KLayout layer properties (.lyp) and technology (.lyt)")
    parser.add_argument("--allow", nargs="+", default=ALLOWED, help="masks that may change")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    names = read_layer_names(args.layers)
    masks = {mask for mask, _ in names.values()}
    unknown = sorted(set(args.allow) - masks)
    if unknown:
        raise CheckError("allowed masks that the kit does not name: " + " ".join(unknown))
    LAYOUTS.extend(read_gds(path) for path in (args.release, args.eco))
    release, eco = LAYOUTS
    print(f"read {args.release} and {args.eco} in {time.time() - start:.1f} s")

    layers = set()
    for layout in LAYOUTS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    unnamed = sorted(layer for layer in layers if layer not in names)
    if unnamed:
        raise CheckError("layers that the kit does not name: " + " ".join(f"{l}/{d}" for l, d in unnamed))

    # top cell and outline
    if release.dbu != eco.dbu:
        raise CheckError(f"database units differ: {release.dbu} and {eco.dbu}")
    faults = []
    release_top, eco_top = release.top_cell().name, eco.top_cell().name
    if release_top != eco_top:
        faults.append(f"top cell differs: {release_top} and {eco_top}")
    outlines = [die_outline(layout, names, path) for layout, path in zip(LAYOUTS, (args.release, args.eco))]
    if outlines[0] != outlines[1]:
        faults.append("die outline differs: " + " and ".join(str(box.to_dtype(release.dbu)) for box in outlines))

    # Pin and label layers hold the texts, which take longest, so they start first. A worker that dies
    # breaks the pool, which then raises rather than waiting for the lost layer.
    order = sorted(layers, key=lambda layer: (names[layer][1] == "drawing", layer))
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(max(1, args.jobs), mp_context=context) as pool:
        results = sorted(pool.map(compare_layer, order), key=lambda result: result[0])

    differing = []
    for layer, polygons, area, box, changed_texts in results:
        if not polygons and not changed_texts:
            continue
        mask, purpose = names[layer]
        kind = layer_class(mask)
        allowed = mask in args.allow
        parts = []
        if polygons:
            area_um2 = area * release.dbu ** 2
            parts.append(f"{plural(polygons, 'polygon')}, {area_um2:.4f} um2 within {box.to_dtype(release.dbu)}")
        if changed_texts:
            parts.append(plural(changed_texts, "text"))
        print(f"{mask} {layer[0]}/{layer[1]} {purpose} ({kind}, {'allowed' if allowed else 'not allowed'}): "
              + ", ".join(parts))
        differing.append((kind, mask, allowed))

    for line in faults:
        print("FAIL " + line)
    summary = []
    for kind in ("base", "metal", "other"):
        changed = sorted({mask for mask_kind, mask, _ in differing if mask_kind == kind})
        summary.append(f"{kind} {' '.join(changed) if changed else 'none'}")
    print("masks differing: " + ", ".join(summary))
    refused = sorted({mask for _, mask, allowed in differing if not allowed})
    if refused:
        print("FAIL masks that may not change: " + " ".join(refused))
    print(f"compared {len(layers)} layers in {time.time() - start:.1f} s")
    if faults or refused:
        print("MASKS FAIL")
        return 1
    print("MASKS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("MASKS FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("MASKS FAIL")
        sys.exit(2)
