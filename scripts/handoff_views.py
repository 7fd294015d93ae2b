#!/usr/bin/env python3
# ==============================================================================
# handoff_views.py : Liberty views against their netlists, port by port
# ==============================================================================
# Reads the reports of flow/handoff/plain.tcl and flow/handoff/view.tcl, one
# pair for each level, mode and corner, and compares the worst setup and hold
# slack of every port with a budget. A port fails beyond 20 ps, or when only
# one of the two has a path at it.

import argparse
import sys
from pathlib import Path

LEVELS = ["mrc_channel", "mrc_top"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
LIMIT_PS = 20.0


class ReportError(Exception):
    pass


def read_ports(path):
    """{port: (budgeted, setup, hold)}, with None where no path is timed, and the
    supply ports."""
    if not path.is_file():
        raise ReportError(f"{path.parent.name}/{path.name} is missing")
    ports = {}
    supplies = set()
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 6:
                slacks = [None if value == "none" else float(value) for value in fields[4:6]]
                ports[fields[1]] = (fields[3] == "1", *slacks)
            elif fields[0] == "supply" and len(fields) == 2:
                supplies.add(fields[1])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            elif fields[0] not in ("setup", "hold", "check_setup", "check_line", "unconstrained"):
                raise ValueError
        except ValueError:
            raise ReportError(f"{path.parent.name}/{path.name}:{number}: unread line: {line}")
    if not ended:
        raise ReportError(f"{path.parent.name}/{path.name} ends early; the session did not finish")
    if not ports:
        raise ReportError(f"{path.parent.name}/{path.name} has no ports")
    return ports, supplies


def main():
    parser = argparse.ArgumentParser(description="Liberty views against their netlists")
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--ports", required=True, type=Path)
    arguments = parser.parse_args()

    rows = []
    details = ["level\tmode\tcorner\tport\tcheck\tnetlist\tview\tdifference_ps\tstatus"]
    failures = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}.txt"
                row = {"level": level, "mode": mode, "corner": corner, "ports": 0, "largest": None,
                       "where": "", "beyond": 0, "untimed": 0, "status": "pass", "note": ""}
                rows.append(row)
                try:
                    netlist, supplies = read_ports(arguments.reports / "plain" / name)
                    view, _ = read_ports(arguments.reports / "view" / name)
                    # The view lists the supply pins, which the netlist leaves out,
                    # as plain pins with no timing
                    extra = {port for port in set(view) - set(netlist)
                             if port in supplies or view[port] == (False, None, None)}
                    view = {port: values for port, values in view.items() if port not in extra}
                except ReportError as error:
                    row["status"] = "fail"
                    row["note"] = str(error)
                    failures.append(f"{level} {mode} {corner}: {error}")
                    continue
                if set(netlist) != set(view):
                    missing = sorted(set(netlist) ^ set(view))
                    row["status"] = "fail"
                    row["note"] = f"ports differ: {' '.join(missing[:8])}"
                    failures.append(f"{level} {mode} {corner}: {row['note']}")
                    continue

                budgets = {port for port in netlist if netlist[port][0]}
                if budgets != {port for port in view if view[port][0]}:
                    row["status"] = "fail"
                    row["note"] = "the two sessions set budgets on different ports"
                    failures.append(f"{level} {mode} {corner}: {row['note']}")
                    continue

                for port in sorted(budgets):
                    netlist_slacks = netlist[port][1:]
                    row["ports"] += 1
                    for check, plain, modelled in zip(("setup", "hold"), netlist_slacks, view[port][1:]):
                        if plain is None and modelled is None:
                            continue
                        if plain is None or modelled is None:
                            difference = None
                            status = "no path in the view" if modelled is None else "no path in the netlist"
                            row["untimed"] += 1
                        else:
                            difference = 1000 * (modelled - plain)
                            status = "pass" if abs(difference) <= LIMIT_PS else "fail"
                            if row["largest"] is None or abs(difference) > abs(row["largest"]):
                                row["largest"] = difference
                                row["where"] = f"{port} {check}"
                            if status == "fail":
                                row["beyond"] += 1
                        details.append("\t".join([
                            level, mode, corner, port, check,
                            "none" if plain is None else f"{plain:.4f}",
                            "none" if modelled is None else f"{modelled:.4f}",
                            "" if difference is None else f"{difference:+.1f}", status]))
                if row["beyond"] or row["untimed"]:
                    row["status"] = "fail"
                    row["note"] = (f"{row['beyond']} checks beyond {LIMIT_PS:g} ps, "
                                   f"{row['untimed']} timed on one side only")
                    failures.append(f"{level} {mode} {corner}: {row['note']}")

    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    columns = ["level", "mode", "corner", "ports", "largest", "where", "beyond", "untimed", "status", "note"]

    def cell(row, column):
        value = row[column]
        if column == "largest":
            return "" if value is None else f"{value:+.1f}"
        return str(value)

    table = ["\t".join(columns)] + ["\t".join(cell(row, column) for column in columns) for row in rows]
    arguments.table.write_text("\n".join(table) + "\n")
    arguments.ports.write_text("\n".join(details) + "\n")

    print(f"{'level':12} {'mode':5} {'corner':6} {'ports':>5} {'largest ps':>10}  {'beyond':>6} {'one side':>8}  where")
    for row in rows:
        print(f"{row['level']:12} {row['mode']:5} {row['corner']:6} {row['ports']:5} "
              f"{cell(row, 'largest'):>10}  {row['beyond']:6} {row['untimed']:8}  {row['where']}")
    for failure in failures:
        print(f"handoff_views.py: FAIL {failure}")
    passed = sum(1 for row in rows if row["status"] == "pass")
    print(f"handoff_views.py: tables {arguments.table} and {arguments.ports}")
    print(f"handoff_views.py: {passed} passed, {len(rows) - passed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
