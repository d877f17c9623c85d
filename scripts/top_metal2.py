# ============================================================================
# top_metal2.py : TopMetal2 spacing of wide parallel lines in a GDS
# ============================================================================
# The kit's rule TM2.bR: lines wider than 5 um that run side by side for
# more than 50 um keep 5 um apart, supply straps and rings included. The
# block draws no TopMetal2, so any shape is reported too. --make-case writes
# a layout that breaks the rule, for the check's own failing case.

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def make_case(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_lines")
    layer = layout.layer(*TOP_METAL2)
    top.shapes(layer).insert(db.DBox(0, 0, 100, 10))
    top.shapes(layer).insert(db.DBox(0, 13, 100, 23))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--make-case", action="store_true")
    args = parser.parse_args()
    if args.make_case:
        make_case(args.gds)
        return 0

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        print("TopMetal2: no shapes, TM2.bR met")
        return 0
    lines = db.Region(top.begin_shapes_rec(layer)).merged()
    scale = 1.0 / layout.dbu
    half = int(WIDE * scale / 2)
    wide = lines.sized(-half).sized(half)
    metrics = db.Metrics.Projection
    pairs = wide.space_check(int(SPACE * scale), False, metrics, None, int(RUN * scale)).count()
    pairs += wide.separation_check(lines - wide, int(SPACE * scale), False, metrics, None, int(RUN * scale)).count()
    print("TopMetal2: %d shapes, %d wide, %d pairs closer than %.1f um over %.0f um"
          % (lines.count(), wide.count(), pairs, SPACE, RUN))
    return 1 if pairs else 0


if __name__ == "__main__":
    sys.exit(main())
