# ==============================================================================
# cases.py : test layout for the check of space beside wide lines
# ==============================================================================
# Run by tests/wide_space/run.sh through KLayout in batch mode:
#
#   klayout -b -r tests/wide_space/cases.py -rd out=FILE.gds
#
# Writes cell wide_space_cases with nine pairs of lines, each in a strip of
# its own along x. Seven are on Metal1 and held to rule M1.e (0.22 um beside
# a line wider than 0.3 um over a run of more than 1.0 um); widths of
# 0.44 um are the rail's, of 0.16 um the narrowest line. One is on Metal1 and
# held to M1.f (0.6 um beside a line wider than 10 um over a run of more
# than 10 um), and one on Metal2 and held to Mn.e (0.24 um beside a line
# wider than 0.39 um over a run of more than 1.0 um). Each pair's name, the
# check's item, its strip and the number of pairs that the item must report
# are written beside the GDS as FILE.expected, one line a pair: NAME ITEM X0
# X1 COUNT.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("wide_space_cases")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
cases = []


def box(x0, y0, x1, y1, layer=metal1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def case(name, at, broken, lower, upper, item="m1_e", layer=metal1, strip=5):
    """Two lines in the strip at x = at; lower and upper are boxes relative to it."""
    for x0, y0, x1, y1 in (lower, upper):
        box(at + x0, y0, at + x1, y1, layer)
    cases.append((name, item, at, at + strip, broken))


# Two wide lines 0.20 um apart over 5 um: the pair that the kit's deck misses
case("wide_wide", 0, 1, (0, 0, 5, 0.44), (0, 0.64, 5, 1.08))
# A wide and a narrow line 0.20 um apart over 5 um
case("wide_narrow", 10, 1, (0, 0, 5, 0.44), (0, 0.64, 5, 0.80))
# Two wide lines 0.24 um apart: clean
case("wide_wide_spaced", 20, 0, (0, 0, 5, 0.44), (0, 0.68, 5, 1.12))
# Two narrow lines 0.20 um apart: clean (M1.b asks 0.18 um)
case("narrow_narrow", 30, 0, (0, 0, 5, 0.16), (0, 0.36, 5, 0.52))
# A wide and a narrow line 0.20 um apart over a run of 0.8 um: clean
case("short_run", 40, 0, (0, 0, 5, 0.44), (4.2, 0.64, 5, 0.80))
# Two wide lines 0.20 um apart over a run of 1.2 um
case("wide_wide_run", 50, 1, (0, 0, 1.2, 0.44), (0, 0.64, 5, 1.08))
# A wide line facing a line that is wide for its first 0.9 um only
case("wide_partly", 60, 1, (0, 0, 5, 0.44), (0, 0.64, 0.9, 1.08))
box(60.9, 0.64, 65, 0.80)
# Two Metal1 lines 11 um wide, 0.50 um apart over 12 um: M1.f
case("wide_10um", 100, 1, (0, 0, 12, 11), (0, 11.5, 12, 22.5), item="m1_f", strip=12)
# Two Metal2 lines 0.50 um wide, 0.22 um apart over 5 um: Mn.e
case("metal2_wide_wide", 130, 1, (0, 0, 5, 0.5), (0, 0.72, 5, 1.22), item="m2_e", layer=metal2)

out = globals().get("out")
if not out:
    raise SystemExit("cases.py: no -rd out=FILE.gds")
layout.write(out)
with open(out[:-len(".gds")] + ".expected", "w") as handle:
    for name, item, x0, x1, broken in cases:
        handle.write(f"{name} {item} {x0} {x1} {broken}\n")
