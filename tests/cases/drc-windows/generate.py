#!/usr/bin/env python3
"""Writes a bad DRC draw for the window listing's self-test: two window files on the die's 24 x 15 grid, of
which the second holds shapes of two windows far apart."""

import json
import sys
from pathlib import Path

import klayout.db as db

DIE = (236.736, 147.96)
STEP = (DIE[0] / 24, DIE[1] / 15)


def window(path, cells):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cacao_fec")
    boundary = layout.layer(235, 0)
    gate = layout.layer(7, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, *DIE))
    for column, row in cells:
        left, bottom = column * STEP[0], row * STEP[1]
        for index in range(40):
            x = left + 0.5 + (index % 8) * 1.1
            y = bottom + 0.5 + (index // 8) * 1.8
            top.shapes(gate).insert(db.DBox(x, y, x + 0.016, y + 0.234))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).parent / "bad")
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    window(folder / "drc" / "window0.gds", [(3, 4)])
    window(folder / "drc" / "window1.gds", [(5, 6), (12, 10)])
    report = {
        "generated_by": "tests/cases/drc-windows/generate.py",
        "verdict": "PARTIAL",
        "checks": {"drc": {"status": "pass", "notes": ["the deck ran on 2 of the die's 360 windows; --seed draws others"]}},
        "inputs": {"build/flow/final.gds": "0" * 64},
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
