#!/usr/bin/env python3
# ==============================================================================
# liberty_checks.py : derated timing checks into a nominal timing model
# ==============================================================================
# Reads two models of one block that write_timing_model wrote in one session,
# the first with the nominal arcs and the second with every arc annotated at
# its derated delay, and writes the first with its timing checks taken from
# the second. Both must have the same groups in the same places, and each pin
# at most one timing group of a related pin, timing type and sense. The late
# derate of the delay arcs is the one factor that brings every nominal delay
# closest to its derated one, the largest difference being least. Only the
# smallest load of each table counts, since the annotated model adds the
# output driver's nominal delay at every other load.

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_sort import LibertyError, parse, sorted_text, timing_key  # noqa: E402

CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_")
DELAY_TABLES = ("cell_rise", "cell_fall")
VALUES = re.compile(r'values\s*\(([^)]*)\)')


def header(text, group):
    return text[group.start:text.index("{", group.start)]


def delay_values(text, timing):
    """The first value of each delay table of a timing group: its smallest load,
    where the session that wrote the model had its own load."""
    values = []
    for table in timing.children:
        if table.name in DELAY_TABLES:
            rows = VALUES.findall(text[table.start:table.end])
            if not rows:
                raise ValueError(f"{table.name} has no values")
            values.append(float(rows[0].replace('"', " ").replace(",", " ").split()[0]))
    return values


def late_factor(pairs):
    """The factor whose largest difference |nominal * factor - derated| is least, and that difference."""
    pairs = [(nominal, derated) for nominal, derated in pairs if nominal > 0]
    if not pairs:
        raise ValueError("no delay values")
    ratios = [derated / nominal for nominal, derated in pairs]
    low, high = min(ratios), max(ratios)

    def worst(factor):
        return max(abs(nominal * factor - derated) for nominal, derated in pairs)

    for _ in range(100):
        first, second = low + (high - low) / 3, high - (high - low) / 3
        if worst(first) <= worst(second):
            high = second
        else:
            low = first
    factor = round((low + high) / 2, 4)
    return factor, worst(factor), min(ratios), max(ratios)


def merged_text(nominal, derated):
    edits, counts, pairs = [], {"checks": 0, "delays": 0}, []

    def visit(first, second):
        if header(nominal, first) != header(derated, second) or len(first.children) != len(second.children):
            raise LibertyError(nominal, first.start, f"{header(nominal, first).strip()} differs between the models")
        keys = set()
        for one, other in zip(first.children, second.children):
            if one.name != "timing":
                visit(one, other)
                continue
            key = timing_key(nominal, one)[:3]
            if key != timing_key(derated, other)[:3]:
                raise LibertyError(nominal, one.start, f"timing groups {key} and {timing_key(derated, other)[:3]} differ")
            if key in keys:
                raise LibertyError(nominal, one.start, f"two timing groups {key} on one pin")
            keys.add(key)
            if key[1].startswith(CHECK_TYPES):
                edits.append((one.start, one.end, derated[other.start:other.end]))
                counts["checks"] += 1
            elif "clock_tree_path" in key[1]:
                counts["delays"] += 1
            else:
                counts["delays"] += 1
                values, derated_values = delay_values(nominal, one), delay_values(derated, other)
                if len(values) != len(derated_values):
                    raise LibertyError(nominal, one.start, f"timing group {key} has tables of other sizes in the models")
                pairs.extend(zip(values, derated_values))

    first, second = parse(nominal), parse(derated)
    for one, other in zip(first.children, second.children):
        visit(one, other)
    if len(first.children) != len(second.children):
        raise LibertyError(nominal, 0, "the models have different cells")
    pieces, position = [], 0
    for start, end, replacement in edits:
        pieces += [nominal[position:start], replacement]
        position = end
    return "".join(pieces) + nominal[position:], counts, pairs


def main():
    if len(sys.argv) != 4:
        print("usage: liberty_checks.py NOMINAL DERATED OUTPUT", file=sys.stderr)
        return 2
    nominal_path, derated_path, output = map(Path, sys.argv[1:])
    try:
        nominal, _ = sorted_text(nominal_path.read_text())
        derated, _ = sorted_text(derated_path.read_text())
        result, counts, pairs = merged_text(nominal, derated)
        if not counts["checks"]:
            raise LibertyError(nominal, 0, "the model has no timing checks")
        if not pairs:
            raise LibertyError(nominal, 0, "the model has no delay values")
        factor, worst, lowest, highest = late_factor(pairs)
    except (OSError, UnicodeDecodeError, LibertyError, ValueError) as error:
        print(f"liberty_checks.py: {nominal_path}: {error}", file=sys.stderr)
        return 1
    temporary = output.with_name(output.name + ".merging")
    temporary.write_text(result)
    os.replace(temporary, output)
    print(f"liberty_checks.py: {output}: {counts['checks']} timing checks derated, {counts['delays']} delay groups nominal")
    print(f"liberty_checks.py: derated to nominal delay {lowest:.4f} to {highest:.4f} over {len(pairs)} values, "
          f"late derate {factor:.4f} within {worst * 1000:.1f} ps")
    print(f"late_delay_derate {factor:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
