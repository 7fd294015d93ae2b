#!/usr/bin/env python3
# ==============================================================================
# liberty_checks.py : derated timing checks into a nominal timing model
# ==============================================================================
# Reads two models of one block that write_timing_model wrote in one session,
# the first with the nominal arcs and the second with every arc annotated at
# its derated delay, and writes the first with its timing checks taken from
# the second. Both must have the same groups in the same places, and each pin
# at most one timing group of a related pin, timing type and sense.

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_sort import LibertyError, parse, sorted_text, timing_key  # noqa: E402

CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_")


def header(text, group):
    return text[group.start:text.index("{", group.start)]


def merged_text(nominal, derated):
    edits, counts = [], {"checks": 0, "delays": 0}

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
            else:
                counts["delays"] += 1

    first, second = parse(nominal), parse(derated)
    for one, other in zip(first.children, second.children):
        visit(one, other)
    if len(first.children) != len(second.children):
        raise LibertyError(nominal, 0, "the models have different cells")
    pieces, position = [], 0
    for start, end, replacement in edits:
        pieces += [nominal[position:start], replacement]
        position = end
    return "".join(pieces) + nominal[position:], counts


def main():
    if len(sys.argv) != 4:
        print("usage: liberty_checks.py NOMINAL DERATED OUTPUT", file=sys.stderr)
        return 2
    nominal_path, derated_path, output = map(Path, sys.argv[1:])
    try:
        nominal, _ = sorted_text(nominal_path.read_text())
        derated, _ = sorted_text(derated_path.read_text())
        result, counts = merged_text(nominal, derated)
        if not counts["checks"]:
            raise LibertyError(nominal, 0, "the model has no timing checks")
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f"liberty_checks.py: {nominal_path}: {error}", file=sys.stderr)
        return 1
    temporary = output.with_name(output.name + ".merging")
    temporary.write_text(result)
    os.replace(temporary, output)
    print(f"liberty_checks.py: {output}: {counts['checks']} timing checks derated, {counts['delays']} delay groups nominal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
