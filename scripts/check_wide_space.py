# ==============================================================================
# check_wide_space.py : metal space beside wide lines (kit rules M1.e to Mn.f)
# ==============================================================================
# Run by KLayout in batch mode:
#
#   klayout -b -r scripts/check_wide_space.py -rd gds=FILE -rd top=CELL \
#     -rd rules=TECH.json -rd out=FOLDER
#
# The kit's rules M1.e, M1.f, Mn.e and Mn.f (n = 2 to 5): the space between
# lines of one metal, where at least one is wider than W and their parallel
# run is more than L, is at least S. W, L and S are read from the kit's
# technology file given as rules:
#
#   M1.e  Metal1       M1_e_w 0.3 um   M1_e_cr 1.0 um    M1_e 0.22 um
#   M1.f  Metal1       M1_f_w 10 um    M1_f_cr 10 um     M1_f 0.6 um
#   Mn.e  Metal2 to 5  Mn_e_w 0.39 um  Mn_e_cr 1.0 um    Mn_e 0.24 um
#   Mn.f  Metal2 to 5  Mn_f_w 10 um    Mn_f_cr 10 um     Mn_f 0.6 um
#
# The kit's deck checks each of them as the separation between the metal and
# the part of the metal that is wider than W. A pair of lines that are both
# wide lies in both of those layers, and the deck reports no such pair: on
# two 0.44 um Metal1 lines 0.20 um apart it reports nothing, and on a 0.44 um
# and a 0.16 um line 0.20 um apart it reports the pair. The sign-off run's
# drc check runs that deck, so it does not see a pair of wide lines either.
# This check stands in for that part of the rules.
#
# For each rule it takes every space under S with a parallel run of more
# than L, as the deck's own projection limit does, and keeps each pair in
# which an edge runs along the wide part of the metal (the part that
# outlasts a shrink and growth by W/2, as in the deck) over more than L
# facing the other edge. The layout is read flat, memories and partitions
# included.
#
# It writes FOLDER/wide_space.rpt with one line a pair, prints "PASS RULE
# ..." or "FAIL RULE ..." for each rule and layer (m1_e, m2_f, ...), then
# "check_wide_space.py: done". It exits 1 on a pair, and 2 when it can't
# run: no GDS, no such cell, no Metal1, or a rule value missing from the
# technology file.

import json
import os
import sys

import klayout.db as db

# Layer name, GDS layer and datatype, and the prefix of its rules
METALS = [("Metal1", (8, 0), "M1"), ("Metal2", (10, 0), "Mn"), ("Metal3", (30, 0), "Mn"),
          ("Metal4", (50, 0), "Mn"), ("Metal5", (67, 0), "Mn")]
RULES = ("e", "f")


def fail_to_run(message):
    print(f"FAIL wide_space.run {message}")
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


def beside_wide(metal, space_dbu, half_dbu, run_dbu):
    """(pairs under the space with a run over the limit, those of them beside a wide line)."""
    wide = metal.sized(-half_dbu).sized(half_dbu)
    wide_edges = wide.edges()
    # As the deck's projection_limits(run + 0.001 um, nil)
    pairs = metal.space_check(space_dbu, False, db.Region.Euclidian, None, run_dbu + 1, None)

    # The parts of the pairs' edges that run along the wide part, longer than
    # the run limit, in buckets of 10 um by their box
    on_wide = (pairs.first_edges() & wide_edges) + (pairs.second_edges() & wide_edges)
    bucket = 10000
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
    return pairs.count(), found


def main():
    gds, top_name, rules_file, out = (parameter(name) for name in ("gds", "top", "rules", "out"))
    if not os.path.isfile(gds):
        fail_to_run(f"{gds} is missing")
    try:
        with open(rules_file) as handle:
            values = json.load(handle)["drc_rules"]
        limits = {(prefix, rule): tuple(float(values[f"{prefix}_{rule}{suffix}"]) for suffix in ("", "_w", "_cr"))
                  for prefix in ("M1", "Mn") for rule in RULES}
    except (OSError, KeyError, ValueError) as error:
        fail_to_run(f"rule values not read from {rules_file}: {error}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail_to_run(f"{gds} has no cell {top_name}")
    dbu = layout.dbu
    if round(dbu * 1000) != 1:
        fail_to_run(f"{gds} has a database unit of {dbu} um, not 0.001 um")

    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "wide_space.rpt")
    failed = 0
    with open(report, "w") as handle:
        handle.write(f"# {gds} cell {top_name}: metal space beside a wide line (rules M1.e, M1.f, Mn.e, Mn.f)\n")
        handle.write("# item centre_x_um centre_y_um space_um run_um box_um\n")
        for name, (number, datatype), prefix in METALS:
            metal = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
            metal.merge()
            if name == "Metal1" and metal.is_empty():
                fail_to_run(f"{top_name} has no Metal1 ({number}/{datatype})")
            for rule in RULES:
                space, width, run = limits[(prefix, rule)]
                item = f"m{name[-1]}_{rule}"
                count, found = beside_wide(metal, round(space / dbu), round(width / 2 / dbu), round(run / dbu))
                handle.write(f"# {item}: {name}, {metal.count()} polygons, {count} spaces under {space} um with a run "
                             f"over {run} um, {len(found)} of them beside a line wider than {width} um\n")
                for pair in found:
                    box = pair.bbox()
                    run_um = max(overlap(pair.first, pair.second), overlap(pair.second, pair.first)) * dbu
                    handle.write(f"{item} {box.center().x * dbu:.3f} {box.center().y * dbu:.3f} "
                                 f"{pair.distance() * dbu:.3f} {run_um:.2f} ({box.left * dbu:.3f} "
                                 f"{box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})\n")
                if found:
                    failed += 1
                    places = ", ".join(f"({p.bbox().center().x * dbu:.2f}, {p.bbox().center().y * dbu:.2f})"
                                       for p in found[:5])
                    print(f"FAIL {item} {len(found)} spaces under {space} um beside a {name} line wider than "
                          f"{width} um in {top_name}, at {places}{' ...' if len(found) > 5 else ''}; see {report}")
                else:
                    print(f"PASS {item} no space under {space} um beside a {name} line wider than {width} um "
                          f"in {top_name} ({count} shorter spaces with a run over {run} um, none beside one)")
    print("check_wide_space.py: done")
    sys.exit(1 if failed else 0)


main()
