# ==============================================================================
# check_metal1_wide.py : Metal1 space beside wide lines (kit rule M1.e)
# ==============================================================================
# Run by KLayout in batch mode:
#
#   klayout -b -r scripts/check_metal1_wide.py -rd gds=FILE -rd top=CELL \
#     -rd rules=TECH.json -rd out=FOLDER
#
# Rule M1.e of the kit: the space between Metal1 lines, where at least one is
# wider than M1_e_w (0.3 um) and their parallel run is more than M1_e_cr
# (1.0 um), is at least M1_e (0.22 um). The values are read from the kit's
# technology file given as rules.
#
# The kit's deck checks the rule as the separation between Metal1 and the
# part of Metal1 that is wider than M1_e_w. A pair of lines that are both wide
# lies in both of those layers, and the deck reports no such pair: on two
# 0.44 um lines 0.20 um apart it reports nothing, and on a 0.44 um and a
# 0.16 um line 0.20 um apart it reports the pair. The sign-off run's drc
# check runs that deck, so it does not see a pair of wide lines either. This
# check stands in for that part of the rule.
#
# It takes every Metal1 space under M1_e with a parallel run of more than
# M1_e_cr, as the deck's own projection limit does, and keeps each pair in
# which an edge runs along the wide part of Metal1 (the part that outlasts a
# shrink and growth by half of M1_e_w, as in the deck) over more than M1_e_cr
# facing the other edge. The layout is read flat, memories and partitions
# included.
#
# It writes FOLDER/metal1_wide.rpt with one line a pair and prints
# "PASS m1_e ..." or "FAIL m1_e ...", then "check_metal1_wide.py: done". It
# exits 1 on a pair, and 2 when it can't run: no GDS, no such cell, no Metal1,
# or a rule value missing from the technology file.

import json
import os
import sys

import klayout.db as db

METAL1 = (8, 0)


def fail_to_run(message):
    print(f"FAIL m1_e.run {message}")
    sys.exit(2)


def parameter(name):
    value = globals().get(name)
    if not value:
        fail_to_run(f"no -rd {name}=...")
    return value


def overlap(part, other):
    """Length of part's projection onto the line of other that falls within other, in dbu."""
    dx, dy = part.dx(), part.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    ux, uy = dx / length, dy / length

    def along(point):
        return (point.x - part.p1.x) * ux + (point.y - part.p1.y) * uy

    low, high = sorted((along(other.p1), along(other.p2)))
    return max(0.0, min(high, length) - max(low, 0.0))


def main():
    gds, top_name, rules_file, out = (parameter(name) for name in ("gds", "top", "rules", "out"))
    if not os.path.isfile(gds):
        fail_to_run(f"{gds} is missing")
    try:
        with open(rules_file) as handle:
            rules = json.load(handle)["drc_rules"]
        space, width, run = (float(rules[key]) for key in ("M1_e", "M1_e_w", "M1_e_cr"))
    except (OSError, KeyError, ValueError) as error:
        fail_to_run(f"rule values not read from {rules_file}: {error}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail_to_run(f"{gds} has no cell {top_name}")
    dbu = layout.dbu
    metal1 = db.Region(top.begin_shapes_rec(layout.layer(*METAL1)))
    metal1.merge()
    if metal1.is_empty():
        fail_to_run(f"{top_name} has no Metal1 ({METAL1[0]}/{METAL1[1]})")

    space_dbu = round(space / dbu)
    run_dbu = round(run / dbu)
    half = round(width / 2 / dbu)
    wide = metal1.sized(-half).sized(half)
    wide_edges = wide.edges()
    # Every space under the limit with a parallel run over the limit, as the
    # deck's projection_limits(M1_e_cr + 0.001 um, nil)
    pairs = metal1.space_check(space_dbu, False, db.Region.Euclidian, None, run_dbu + 1, None)

    # The parts of the pairs' edges that run along the wide part of Metal1,
    # longer than the run limit, put in buckets of 10 um by their box
    on_wide = (pairs.first_edges() & wide_edges) + (pairs.second_edges() & wide_edges)
    bucket = round(10.0 / dbu)
    buckets = {}
    for part in on_wide.each():
        if part.length() > run_dbu:
            box = part.bbox()
            for bx in range(box.left // bucket, box.right // bucket + 1):
                for by in range(box.bottom // bucket, box.top // bucket + 1):
                    buckets.setdefault((bx, by), []).append(part)

    found = []
    if buckets:
        for pair in pairs.each():
            box = pair.bbox()
            near = {id(part): part for bx in range(box.left // bucket, box.right // bucket + 1)
                    for by in range(box.bottom // bucket, box.top // bucket + 1)
                    for part in buckets.get((bx, by), ())}
            if not near:
                continue
            for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
                parts = db.Edges([edge]) & db.Edges(list(near.values()))
                if any(overlap(part, other) > run_dbu for part in parts.each()):
                    found.append(pair)
                    break

    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "metal1_wide.rpt")
    with open(report, "w") as handle:
        handle.write(f"# {gds} cell {top_name}: Metal1 space under {space} um beside a line wider than "
                     f"{width} um over a run of more than {run} um (rule M1.e)\n")
        handle.write(f"# {metal1.count()} Metal1 polygons, {pairs.count()} spaces under {space} um "
                     f"with a run over {run} um, {len(found)} of them beside a wide line\n")
        handle.write("# centre_x_um centre_y_um space_um run_um box_um\n")
        for pair in found:
            box = pair.bbox()
            first, second = pair.first, pair.second
            run_um = max(overlap(first, second), overlap(second, first)) * dbu
            handle.write(f"{box.center().x * dbu:.3f} {box.center().y * dbu:.3f} {pair.distance() * dbu:.3f} "
                         f"{run_um:.2f} ({box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f})\n")
    if found:
        places = ", ".join(f"({p.bbox().center().x * dbu:.2f}, {p.bbox().center().y * dbu:.2f})" for p in found[:5])
        print(f"FAIL m1_e {len(found)} spaces under {space} um beside a wide line in {top_name}, "
              f"at {places}{' ...' if len(found) > 5 else ''}; see {report}")
    else:
        print(f"PASS m1_e no space under {space} um beside a wide line in {top_name} "
              f"({pairs.count()} shorter spaces with a run over {run} um, none beside a wide line)")
    print("check_metal1_wide.py: done")
    sys.exit(1 if found else 0)


main()
