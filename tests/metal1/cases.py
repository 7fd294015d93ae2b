# ==============================================================================
# cases.py : Metal1 test layout for the rule M1.e check
# ==============================================================================
# Run by tests/metal1/run.sh through KLayout in batch mode:
#
#   klayout -b -r tests/metal1/cases.py -rd out=FILE.gds
#
# Writes cell m1e_cases with seven pairs of Metal1 lines, each in a strip of
# 5 um at x = 0, 10, ... 60 um. Each pair's name, strip and whether rule M1.e
# (0.22 um beside a line wider than 0.3 um over a run of more than 1.0 um) is
# broken are written beside the GDS as FILE.expected, one line a pair:
# NAME X0 X1 BROKEN. Widths of 0.44 um are the rail's, of 0.16 um the
# narrowest line.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("m1e_cases")
metal1 = layout.layer(8, 0)
cases = []


def box(x0, y0, x1, y1):
    cell.shapes(metal1).insert(db.DBox(x0, y0, x1, y1))


def case(name, at, broken, lower, upper):
    """Two lines in the strip at x = at; lower and upper are boxes relative to it."""
    for x0, y0, x1, y1 in (lower, upper):
        box(at + x0, y0, at + x1, y1)
    cases.append((name, at, at + 5, broken))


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

out = globals().get("out")
if not out:
    raise SystemExit("cases.py: no -rd out=FILE.gds")
layout.write(out)
with open(out[:-len(".gds")] + ".expected", "w") as handle:
    for name, x0, x1, broken in cases:
        handle.write(f"{name} {x0} {x1} {broken}\n")
