#!/usr/bin/env python3
# ============================================================================
# short_edge_gaps.py  Drawn cases for the short-edge gap deck
# ============================================================================

# Each case draws two shapes on one metal, once 2 nm inside its rule, where
# the deck must print that rule alone, and once exactly at it, where it must
# print nothing. Usage: short_edge_gaps.py OUT_DIR (needs the klayout module
# and the klayout command).

import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DECK = Path(__file__).resolve().parents[2] / "signoff" / "rules" / "short_edge_gaps.drc"
LAYERS = {"M2": 20, "M3": 30, "M8": 80, "M9": 90}


def boxes(gap):
    """Each case: (rule, layer, shapes in nm as functions of the gap)."""
    return [
        # a narrow tip (18 nm) facing a long side: tip-to-side
        ("M2.S.2", "M2", [(0, 0, 1000, 18), (500, 18 + gap, 518, 200)], 25),
        # a middle-width tip (30 nm) facing a long side: tip-to-side
        ("M3.S.2", "M3", [(0, 0, 18, 1000), (18 + gap, 500, 200, 530)], 25),
        # two middle-width tips (30 nm)
        ("M2.S.3", "M2", [(0, 0, 200, 30), (200 + gap, 0, 400, 30)], 27),
        # two narrow tips (18 nm)
        ("M2.S.4", "M2", [(0, 0, 200, 18), (200 + gap, 0, 400, 18)], 31),
        ("M3.S.4", "M3", [(0, 0, 18, 200), (0, 200 + gap, 18, 400)], 31),
        # a middle-width tip (30 nm) facing a narrow one (18 nm)
        ("M2.S.5", "M2", [(0, 0, 200, 30), (200 + gap, 6, 400, 24)], 31),
        # M8: a 40 nm tip facing a long side, and two 40 nm tips
        ("M8.S.2", "M8", [(0, 0, 2000, 40), (1000, 40 + gap, 1040, 600)], 43),
        ("M8.S.3", "M8", [(0, 0, 500, 40), (500 + gap, 0, 1000, 40)], 46),
        ("M9.S.3", "M9", [(0, 0, 40, 500), (0, 500 + gap, 40, 1000)], 46),
    ]


def draw(path, layer, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("CASE")
    target = layout.layer(LAYERS[layer], 0)
    for left, bottom, right, top_edge in shapes:
        top.shapes(target).insert(db.DBox(left / 1000, bottom / 1000, right / 1000, top_edge / 1000))
    layout.write(str(path))


def markers(gds, folder):
    report = folder / (gds.stem + ".lyrdb")
    subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "top_cell=CASE",
                    "-rd", f"report={report}", "-rd", "threads=1"], check=True, capture_output=True, text=True)
    root = ElementTree.parse(report).getroot()
    return sorted(item.findtext("category").strip("'\"") for item in root.iterfind("items/item"))


def main():
    folder = Path(sys.argv[1]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0
    for rule, layer, _, limit in boxes(0):
        for gap, expected in ((limit - 2, [rule]), (limit, [])):
            shapes = next(case[2] for case in boxes(gap) if case[0] == rule)
            gds = folder / f"{rule.replace('.', '_')}_{gap}.gds"
            draw(gds, layer, shapes)
            found = markers(gds, folder)
            ok = found == expected
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'} {rule} at {gap} nm (rule {limit} nm): markers {found or 'none'}, expected {expected or 'none'}")
    print(f"{failures} of {2 * len(boxes(0))} cases failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
