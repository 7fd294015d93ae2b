#!/usr/bin/env python3
# ==============================================================================
# handoff_timing.py : plain sessions of the hand-off folders against sign-off
# ==============================================================================
# Reads the reports of flow/handoff/plain.tcl, one for each level, mode and
# corner, sign-off's figures of the same session, and the worst slack at each
# port in the session that wrote the hand-off SDC from the project's own. A
# worst slack more than 5 ps from sign-off's, a port more than 5 ps from the
# project's SDC, or a check_setup warning, fails unless the committed table of
# explained differences lists it. A listed difference that no longer occurs
# fails too, so that the table stays true.

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["mrc_channel", "mrc_top"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LIMIT_PS = 5.0


class ReportError(Exception):
    pass


def read_report(path, checked=True):
    if not path.is_file():
        raise ReportError(f"{path.name} is missing")
    report = {"check_lines": [], "ports": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("setup", "hold") and len(fields) == 2:
                report[fields[0]] = None if fields[1] == "none" else float(fields[1])
            elif fields[0] in ("check_setup", "unconstrained") and len(fields) == 2:
                report[fields[0]] = int(fields[1])
            elif fields[0] == "check_line" and len(fields) == 2:
                report["check_lines"].append(fields[1])
            elif fields[0] == "port" and len(fields) == 6:
                report["ports"][fields[1]] = [None if value == "none" else float(value) for value in fields[4:6]]
            elif fields[0] == "supply" and len(fields) == 2:
                pass
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path.name}:{number}: unread line: {line}")
    if not ended:
        raise ReportError(f"{path.name} ends early; the session did not finish")
    for key in ("setup", "hold") + (("check_setup", "unconstrained") if checked else ()):
        if key not in report:
            raise ReportError(f"{path.name} has no {key} figure")
    if not report["ports"]:
        raise ReportError(f"{path.name} has no ports")
    return report


def read_explained(path):
    explained = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        item = fields[3].split() if len(fields) == 5 else []
        if (len(fields) != 5 or not fields[4].strip()
                or not (item in (["setup"], ["hold"], ["check_setup"])
                        or len(item) == 3 and item[0] == "port" and item[2] in ("setup", "hold", "both"))):
            raise ReportError(f"{path}:{number}: a row is level, mode, corner, item and reason, the "
                              f"item setup, hold, check_setup or 'port NAMES setup|hold|both'")
        explained[tuple(fields[:4])] = fields[4].strip()
    return explained


def listed(key, level, mode, corner):
    """Whether a row's level, mode and corner (each may be *) cover a run."""
    return all(pattern in ("*", value) for pattern, value in zip(key[:3], (level, mode, corner)))


def find_row(explained, level, mode, corner, item):
    return next((key for key in explained if listed(key, level, mode, corner) and key[3] == item), None)


def explaining(explained, level, mode, corner, port, check):
    """The row that explains a port's difference: port names, * standing for
    any text, separated by commas."""
    for key in explained:
        item = key[3].split()
        if not listed(key, level, mode, corner) or item[0] != "port" or item[2] not in (check, "both"):
            continue
        for name in item[1].split(","):
            if re.fullmatch(".*".join(re.escape(part) for part in name.split("*")), port):
                return key
    return None


def main():
    parser = argparse.ArgumentParser(description="plain hand-off timing against sign-off")
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--explained", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--notes", required=True, type=Path)
    arguments = parser.parse_args()

    failures = []
    explained = read_explained(arguments.explained)
    used = set()
    figures = {}
    for level in LEVELS:
        path = arguments.signoff / level / "report.json"
        try:
            figures[level] = json.loads(path.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{level}: sign-off report {path} unread ({error})")

    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, name in CORNERS.items():
                row = {"level": level, "mode": mode, "corner": corner, "status": "pass", "note": ""}
                rows.append(row)
                try:
                    report = read_report(arguments.reports / f"{level}_{mode}_{corner}.txt")
                    signoff = figures[level]
                    row["setup"], row["hold"] = report["setup"], report["hold"]
                    row["setup_signoff"] = signoff[f"setup_slack_{mode}_{name}_ns"]
                    row["hold_signoff"] = signoff[f"hold_slack_{mode}_{name}_ns"]
                except (ReportError, KeyError) as error:
                    row["status"] = "fail"
                    row["note"] = f"no figures: {error}"
                    failures.append(f"{level} {mode} {corner}: {row['note']}")
                    continue

                notes = []
                largest = 0.0
                for figure in ("setup", "hold"):
                    difference = 1000 * (row[figure] - row[f"{figure}_signoff"])
                    largest = max(largest, abs(difference), key=abs)
                    key = find_row(explained, level, mode, corner, figure)
                    if abs(difference) > LIMIT_PS:
                        if key:
                            used.add(key)
                            notes.append(f"{figure} {difference:+.1f} ps explained")
                        else:
                            notes.append(f"{figure} {difference:+.1f} ps")
                            row["status"] = "fail"
                row["difference"] = largest

                key = find_row(explained, level, mode, corner, "check_setup")
                if report["check_setup"] or report["unconstrained"]:
                    if key:
                        used.add(key)
                        notes.append(f"check_setup {report['check_setup']} warnings explained")
                    else:
                        notes.append(f"check_setup {report['check_setup']} warnings, "
                                     f"{report['unconstrained']} unconstrained endpoints")
                        row["status"] = "fail"
                        for line in report["check_lines"]:
                            print(f"handoff_timing.py: {level} {mode} {corner}: {line}")
                # Each port against the session of the project's own SDC
                try:
                    reference = read_report(
                        arguments.reference / level / f"{level}_{mode}_{corner}.ports", checked=False)
                except ReportError as error:
                    reference = None
                    notes.append(f"no reference: {error}")
                    row["status"] = "fail"
                ports_off = []
                for port, slacks in sorted((reference or {"ports": {}})["ports"].items()):
                    plain_slacks = report["ports"].get(port, [None, None])
                    for check, expected, found in zip(("setup", "hold"), slacks, plain_slacks):
                        if expected is None and found is None:
                            continue
                        if expected is not None and found is not None and abs(found - expected) * 1000 <= LIMIT_PS:
                            continue
                        key = explaining(explained, level, mode, corner, port, check)
                        if key:
                            used.add(key)
                            continue
                        text = lambda value: "none" if value is None else f"{value:.3f}"
                        ports_off.append(f"{port} {check} {text(found)} against {text(expected)}")
                if ports_off:
                    notes.append(f"{len(ports_off)} port checks off: {'; '.join(ports_off[:4])}")
                    row["status"] = "fail"
                row["ports_off"] = len(ports_off)

                row["check_setup"] = report["check_setup"]
                row["unconstrained"] = report["unconstrained"]
                row["note"] = ", ".join(notes)
                if row["status"] == "fail":
                    failures.append(f"{level} {mode} {corner}: {row['note']}")

    for key in sorted(set(explained) - used):
        failures.append(f"{' '.join(key)}: listed in {arguments.explained.name}, but nothing "
                        f"differs there; remove the row")

    # Table
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    columns = ["level", "mode", "corner", "setup", "setup_signoff", "hold", "hold_signoff",
               "difference", "check_setup", "unconstrained", "ports_off", "status", "note"]

    def cell(row, column):
        value = row.get(column, "")
        if column in ("setup", "setup_signoff", "hold", "hold_signoff") and value != "":
            return f"{value:.3f}"
        if column == "difference" and value != "":
            return f"{value:+.1f}"
        return str(value)

    lines = ["\t".join(columns)]
    lines += ["\t".join(cell(row, column) for column in columns) for row in rows]
    arguments.table.write_text("\n".join(lines) + "\n")

    # Text for the integration notes
    header = ["Level", "Mode", "Corner", "Setup", "Sign-off", "Hold", "Sign-off", "Diff. (ps)"]
    body = [[row["level"], row["mode"], row["corner"], cell(row, "setup"), cell(row, "setup_signoff"),
             cell(row, "hold"), cell(row, "hold_signoff"), cell(row, "difference")] for row in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = ["Each level was timed in OpenSTA from its hand-off folder alone, with the kit's and",
            "the memories' Liberty and, at the top, the partition's Liberty view. The following",
            "table gives the worst setup and hold slack in ns against sign-off's, and the larger",
            "difference of the two in ps. The worst slack at every port was also compared with",
            "a session that read the project's own SDC as sign-off does.", "", rule,
            "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    text += [rule]
    notes = [f"{row['level']} {row['mode']} {row['corner']}: {row['note']}" for row in rows if row["note"]]
    if notes:
        text += ["", "Differences beyond 5 ps and check_setup warnings:", ""]
        text += [f"- {note}" for note in notes]
    arguments.notes.write_text("\n".join(text) + "\n")

    print(arguments.notes.read_text(), end="")
    for failure in failures:
        print(f"handoff_timing.py: FAIL {failure}")
    passed = sum(1 for row in rows if row["status"] == "pass")
    print(f"handoff_timing.py: table {arguments.table}")
    print(f"handoff_timing.py: {passed} passed, {len(rows) - passed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
