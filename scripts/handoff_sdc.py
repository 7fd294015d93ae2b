#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py : one hand-off SDC of a level and mode
# ==============================================================================
# Reads what flow/handoff/constraints.tcl wrote at each corner and writes one
# SDC for all three, with each exception under the reason that the mode's SDC
# gives it. Fails on anything that it cannot place.

import argparse
import hashlib
import os
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TITLES = {"slow": "Slow corner", "typ": "Typical corner", "fast": "Fast corner"}
MODES = {"func": "functional mode", "shift": "scan shift mode"}
GENERATOR = "flow/handoff/constraints.tcl and scripts/handoff_sdc.py"
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_sense",
              "set_clock_sense", "create_generated_clock", "set_logic_zero", "set_logic_one")
DELAYS = ("set_input_delay", "set_output_delay")

# ------------------------------------------------------------------------------
# Reasons of the exceptions
# ------------------------------------------------------------------------------
# Each exception that write_sdc gives back must match one row of its level and
# mode: a pattern of the written command, and the commands of the mode's SDC
# that it comes from. Its reason is the comment right above those commands.
GET_PORT = r"\[get_ports \{{{}\}}\]"
GET_CLOCK = r"\[get_clocks \{{{}\}}\]"
RESETS = r"\[list \[get_ports \{aresetn\}\] \[get_ports \{rst_n\}\] \[get_ports \{smp_rst_n\}\]\]"


def case(value, port):
    return rf"set_case_analysis {value} " + GET_PORT.format(port)


def bound(source, target):
    return (rf"set_max_delay -ignore_clock_latency -from {GET_CLOCK.format(source)} "
            rf"-to {GET_CLOCK.format(target)} 8\.695000")


def no_hold(source, target):
    return rf"set_false_path -hold -from {GET_CLOCK.format(source)} -to {target}"


REASONS = {
    "mrc_channel_func": [
        (case(0, "test_mode"), ["set_case_analysis 0 [get_ports test_mode]"]),
        (case(0, "scan_en"), ["set_case_analysis 0 [get_ports scan_en]"]),
    ],
    "mrc_channel_shift": [
        (case(1, "test_mode"), ["set_case_analysis 1 [get_ports test_mode]"]),
        (case(1, "scan_en"), ["set_case_analysis 1 [get_ports scan_en]"]),
    ],
    "mrc_top_func": [
        (r"create_generated_clock -name aclk -source \[get_ports \{clk\}\] -edges \{1 2 5\} "
         r"\[get_pins \{u_clk_div2\.u_gate\.u_cell/GCLK\}\]", ["create_generated_clock -name aclk"]),
        (case(0, "test_mode"), ["set_case_analysis 0 [get_ports test_mode]"]),
        (case(0, "scan_en"), ["set_case_analysis 0 [get_ports scan_en]"]),
        (bound("smp_clk", "clk"),
         ["set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]"]),
        (bound("clk", "smp_clk"),
         ["set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]"]),
        (bound("smp_clk", "aclk"),
         ["set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks aclk]"]),
        (rf"set_max_delay -ignore_clock_latency -from {RESETS} 8\.695000",
         ["set_max_delay 8.695 -ignore_clock_latency -from [mrc_ports input {rst_n aresetn smp_rst_n}]"]),
        (no_hold("clk", GET_CLOCK.format("smp_clk")),
         ["set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]"]),
        # write_sdc joins the two hold exceptions that start at smp_clk
        (no_hold("smp_clk", r"\[list \[get_clocks \{aclk\}\] \[get_clocks \{clk\}\]\]"),
         ["set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]",
          "set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks aclk]"]),
        (rf"set_false_path -hold -from {RESETS}",
         ["set_false_path -hold -from [mrc_ports input {rst_n aresetn smp_rst_n}]"]),
    ],
    "mrc_top_shift": [
        (case(1, "test_mode"), ["set_case_analysis 1 [get_ports test_mode]"]),
        (case(1, "scan_en"), ["set_case_analysis 1 [get_ports scan_en]"]),
        (case(1, "(rst_n|aresetn|smp_rst_n)"),
         ["set_case_analysis 1 [get_ports {rst_n aresetn smp_rst_n}]"]),
        (bound("smp_clk", "clk"),
         ["set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]"]),
        (bound("clk", "smp_clk"),
         ["set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]"]),
        (no_hold("smp_clk", GET_CLOCK.format("clk")),
         ["set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]"]),
        (no_hold("clk", GET_CLOCK.format("smp_clk")),
         ["set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]"]),
    ],
}


class HandoffError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def commands(path):
    """Commands of a write_sdc file, each on one line with single spaces."""
    text = path.read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#") and not line.startswith("current_design"):
            found.append(line)
    if not found:
        raise HandoffError(f"{path}: no commands")
    return found


def facts(path):
    table = {"capacitance": [], "cell_derate": [], "reference": {}, "port": {}, "slack": {},
             "generated": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "capacitance" and len(fields) == 3:
            table["capacitance"].append((fields[1], float(fields[2])))
        elif kind == "cell_derate" and len(fields) == 4:
            table["cell_derate"].append((fields[1], fields[2], float(fields[3])))
        elif kind == "reference" and len(fields) == 6:
            table["reference"][fields[1]] = {"clock": fields[2], "generated": fields[3] == "1",
                                             "late": float(fields[4]), "early": float(fields[5])}
        elif kind == "generated" and len(fields) == 3:
            table["generated"][fields[1]] = float(fields[2])
        elif kind == "port" and len(fields) == 3:
            table["port"][fields[1]] = fields[2]
        elif kind == "slack" and len(fields) == 3:
            table["slack"][fields[1]] = float(fields[2])
        else:
            raise HandoffError(f"{path}:{number}: unread line: {line}")
    if not table["port"] or not table["capacitance"] or set(table["slack"]) != {"setup", "hold"}:
        raise HandoffError(f"{path}: incomplete, with no ports, capacitance limits or slacks")
    return table


def source_comment(source, command):
    """The line number of the line that starts with command, and the comment
    right above it."""
    lines = source.read_text().splitlines()
    hits = [index for index, line in enumerate(lines) if line.strip().startswith(command)]
    if len(hits) != 1:
        raise HandoffError(f"{source}: {len(hits)} lines start with '{command}'")
    comment = []
    index = hits[0] - 1
    while index >= 0:
        line = lines[index].strip()
        if not line.startswith("#") or re.match(r"#\s*[-=]{10,}", line):
            break
        comment.insert(0, line.lstrip("#").strip())
        index -= 1
    if not comment:
        raise HandoffError(f"{source}: no comment above '{command}'")
    return hits[0], " ".join(comment)


# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------
DELAY = re.compile(r"(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
                   r"((?: -clock_fall)?) -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")


def delays(lines):
    """{(command, clock, fall, reference): {port: {min, max}}} and the other lines."""
    found = {}
    rest = []
    for line in lines:
        if not line.startswith(DELAYS):
            rest.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            raise HandoffError(f"unread port delay: {line}")
        command, value, clock, fall, side, reference, port = match.groups()
        key = (command, clock, fall, reference or "")
        found.setdefault(key, {}).setdefault(port, {})[side] = float(value)
    return found, rest


def budgeted(port_delays):
    """Each port's delays without their reference pins, which may differ by corner."""
    return {(key[:3], port, side, value) for key, ports in port_delays.items()
            for port, values in ports.items() for side, value in values.items()}


def plain(command, side, value, arrival):
    """A delay counted from the clock edge at the block's pin instead of from the
    arrival at the reference pin: an input comes that much later, an output is
    due that much earlier."""
    return value + arrival if command == "set_input_delay" else value - arrival


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------
def ruled(title):
    rule = "# " + "-" * 78
    return [rule, f"# {title}", rule]


def comment(text, indent=""):
    return [indent + "# " + line
            for line in textwrap.wrap(text, 76 - len(indent), break_on_hyphens=False)]


def bus_patterns(ports, all_ports):
    """Port names, with every bus whose bits are all present as NAME[*]."""
    buses = {}
    for name in all_ports:
        match = re.match(r"(.+)\[\d+\]$", name)
        if match:
            buses.setdefault(match.group(1), set()).add(name)
    chosen = set(ports)
    names = []
    for bus, bits in sorted(buses.items()):
        if bits <= chosen:
            names.append(f"{bus}[*]")
            chosen -= bits
    names.extend(sorted(chosen))
    return sorted(names, key=lambda name: (name.replace("[*]", ""), name))


def port_list(ports, all_ports, indent=""):
    names = bus_patterns(ports, all_ports)
    text = " ".join(names)
    if len(text) < 50:
        return f"[get_ports {{{text}}}]"
    body = textwrap.wrap(text, 74 - len(indent), break_on_hyphens=False)
    return "[get_ports {\n" + "\n".join(f"{indent}  {line}" for line in body) + f"\n{indent}}}]"


def grouped(lines, pattern, all_ports, indent=""):
    """Commands that differ only in their port, one command for each value."""
    groups = {}
    for line in lines:
        match = re.match(pattern, line)
        if not match:
            raise HandoffError(f"unread line: {line}")
        groups.setdefault(match.group(1), []).append(match.group(2))
    return [f"{indent}{head} {port_list(ports, all_ports, indent)}" for head, ports in groups.items()]


def number(value):
    return f"{value:.4f}"


def assemble(level, mode, work, root, database):
    name = f"{level}_{mode}"
    source = root / "flow" / "constraints" / f"{name}.sdc"
    corners = {}
    for corner in CORNERS:
        sdc = work / f"{name}_{corner}.sdc"
        corners[corner] = {"lines": commands(sdc), "facts": facts(work / f"{name}_{corner}.facts")}

    # Lines that stay the same at every corner
    split = {}
    for corner, data in corners.items():
        port_delays, rest = delays(data["lines"])
        derates = [line for line in rest if line.startswith("set_timing_derate")]
        rest = [line for line in rest if not line.startswith("set_timing_derate")]
        split[corner] = (port_delays, derates, rest)
    common = split["slow"][2]
    for corner in CORNERS:
        if split[corner][2] != common:
            raise HandoffError(f"{name}: the {corner} corner differs outside derates and port delays")
        if corners[corner]["facts"]["port"] != corners["slow"]["facts"]["port"]:
            raise HandoffError(f"{name}: the {corner} corner has other ports")
        if budgeted(split[corner][0]) != budgeted(split["slow"][0]):
            raise HandoffError(f"{name}: the {corner} corner has other port delays")
    all_ports = [port for port, direction in corners["slow"]["facts"]["port"].items()
                 if direction in ("input", "output", "bidirect")]

    # Exceptions and their reasons
    rows = REASONS.get(name)
    if rows is None:
        raise HandoffError(f"{name}: no table of reasons")
    used = set()
    reasons = {}
    order = {}
    for line in common:
        if not line.startswith(EXCEPTIONS):
            continue
        hits = [index for index, (pattern, _) in enumerate(rows) if re.fullmatch(pattern, line)]
        if len(hits) != 1:
            raise HandoffError(f"{name}: exception with {len(hits)} reasons in the table: {line}")
        used.add(hits[0])
        found = [source_comment(source, command) for command in rows[hits[0]][1]]
        reasons[line] = " ".join(dict.fromkeys(text for _, text in found))
        order[line] = min(index for index, _ in found)
    for index, (pattern, _) in enumerate(rows):
        if index not in used:
            raise HandoffError(f"{name}: table row matches no exception: {pattern}")

    out = []
    out += ["# " + "=" * 78,
            f"# {name}.sdc : {level} hand-off constraints, {MODES[mode]}",
            "# " + "=" * 78]
    out += comment(f"Generated by {GENERATOR} (make handoff-sdc) from "
                   f"flow/constraints/{name}.sdc as sign-off reads it, at each corner on "
                   f"{database['path']}. Never edit by hand.")
    out.append("")

    out += ruled("Corner")
    out += comment("Set mrc_corner to slow, typ or fast before reading this file. "
                   "Derates, capacitance limits and port budgets differ by corner.")
    out += ["if {![info exists ::mrc_corner] || $::mrc_corner ni {slow typ fast}} {",
            f"  error \"{name}.sdc: set mrc_corner to slow, typ or fast before reading it\"",
            "}", ""]

    placed = set()

    # Clocks
    out += ruled("Clocks")
    for line in common:
        if line.startswith(("create_clock", "create_generated_clock", "set_clock_uncertainty",
                            "set_propagated_clock", "set_clock_latency", "set_clock_transition")):
            if line in reasons:
                out += comment(reasons[line])
            out.append(line)
            placed.add(line)
    out.append("")

    # Mode
    cases = [line for line in common if line.startswith(("set_case_analysis", "set_logic_"))]
    if cases:
        out += ruled("Mode")
        for line in cases:
            out += comment(reasons[line])
            out.append(line)
            placed.add(line)
        out.append("")

    # Environment
    out += ruled("Port environment")
    loads = [line for line in common if line.startswith("set_load")]
    drivers = [line for line in common if line.startswith("set_driving_cell")]
    out += grouped(loads, r"(set_load .*) \[get_ports \{(\S+)\}\]$", all_ports)
    out += grouped(drivers, r"(set_driving_cell .*) \[get_ports \{(\S+)\}\]$", all_ports)
    placed.update(loads + drivers)
    out.append("")

    # Design rules
    out += ruled("Design rules and analysis")
    for line in common:
        if line.startswith(("set_max_transition", "set_max_fanout", "set_max_capacitance",
                            "set_min_capacitance", "set_max_area")):
            out.append(line)
            placed.add(line)
    out.append("set_operating_conditions -analysis_type on_chip_variation")
    out.append("")

    # Exceptions
    others = sorted((line for line in common if line in reasons and line not in placed),
                    key=lambda line: order[line])
    if others:
        out += ruled("Exceptions")
        for line in others:
            out += comment(reasons[line])
            out.append(line)
            out.append("")
            placed.add(line)

    left = [line for line in common if line not in placed]
    if left:
        raise HandoffError(f"{name}: lines with no place in the file: {left}")

    # Corners
    for corner, title in TITLES.items():
        port_delays, derates, _ = split[corner]
        data = corners[corner]["facts"]
        out += ruled(title)
        out.append(f"if {{$::mrc_corner eq \"{corner}\"}} {{")
        out.append("")
        out.append("  # Derates")
        # write_sdc names the library cell by its corner's library; the line of
        # the facts names it in any library, so it replaces write_sdc's
        noted = {cell for cell, _, _ in data["cell_derate"]}
        out += ["  " + line for line in derates
                if not re.search(r"\[get_lib_cells \{[^/}]+/(" + "|".join(map(re.escape, noted)) + r")\}\]$", line)
                or not noted]
        if data["cell_derate"]:
            out += comment("The partition's timing view gives the late derate of its delay arcs in "
                           "its header, which replaces the late cell derate on its cell.", "  ")
            for cell, flags, factor in data["cell_derate"]:
                out.append(f"  set_timing_derate {flags} {factor} [get_lib_cells */{cell}]")
        out.append("")

        out.append("  # Capacitance")
        out += comment("80% of the smallest output limit of each used cell in this corner's "
                       "Liberty. OpenSTA honours a limit on a cell and ignores one on a pin, "
                       "so each is set on the cell of its library view.", "  ")
        for cell, limit in sorted(data["capacitance"]):
            out.append(f"  set_max_capacitance {limit:.6g} [[get_lib_cells */{cell}] cell]")
        out.append("")

        if data["generated"]:
            out.append("  # Reconvergence credit")
            out += comment("The timer credits every path between a port delay on a generated "
                           "clock and a register with the spread of that clock's arrivals at "
                           "its source pin. A reader that takes the clock as virtual, as the "
                           "timing view's check does, gives it the credit itself.",
                           "  ")
            for clock in sorted(data["generated"]):
                out.append(f"  set ::mrc_reconvergence_credit({clock}) "
                           f"{number(data['generated'][clock])}")
            out.append("")

        out.append("  # Port budgets")
        out += comment(f"Counted from the clock edge at the block's clock pin. The arrivals "
                       f"are those of the {CORNERS[corner]} extraction on {database['path']} "
                       f"(md5 {database['md5']}): late for -max and early for -min, as the "
                       f"reference pins gave them at sign-off.", "  ")
        for key in sorted(port_delays, key=lambda key: (key[0], key[1], key[3])):
            command, clock, fall, reference = key
            by_values = {}
            for port, values in port_delays[key].items():
                if set(values) != {"min", "max"}:
                    raise HandoffError(f"{name}: {port} lacks -min or -max")
                by_values.setdefault((values["max"], values["min"]), []).append(port)
            arrival = data["reference"].get(reference) if reference else None
            if reference and arrival is None:
                raise HandoffError(f"{name}: no arrival at {reference}")
            if arrival and arrival["clock"] != clock:
                raise HandoffError(f"{name}: {reference} is clocked by {arrival['clock']}, not {clock}")
            for (budget_max, budget_min), ports in sorted(by_values.items()):
                flags = "-clock_fall " if fall else ""
                if arrival:
                    value_max = plain(command, "max", budget_max, arrival["late"])
                    value_min = plain(command, "min", budget_min, arrival["early"])
                    credit = 0.0
                    if arrival["generated"] and command == "set_output_delay":
                        if clock not in data["generated"]:
                            raise HandoffError(f"{name}: no credit of generated clock {clock}")
                        credit = data["generated"][clock]
                        value_max += credit
                        value_min -= credit
                    where = "after" if command == "set_input_delay" else "before"
                    out += comment(f"{budget_max:g} ns {where} {clock} at {reference} "
                                   f"({budget_min:g} ns for -min), which arrives "
                                   f"{number(arrival['late'])} ns late and "
                                   f"{number(arrival['early'])} ns early", "  ")
                    if arrival["generated"]:
                        flags += "-source_latency_included "
                    if credit:
                        out += comment(f"The timer credits an output delay on {clock} with the "
                                       f"spread of {clock}'s arrivals at its source pin "
                                       f"({number(credit)} ns), which the reference pin did not "
                                       f"get, so the delay takes it back.", "  ")
                else:
                    value_max, value_min = budget_max, budget_min
                target = port_list(ports, all_ports, "  ")
                out.append(f"  {command} {number(value_max)} -clock {clock} {flags}-max -add_delay {target}")
                out.append(f"  {command} {number(value_min)} -clock {clock} {flags}-min -add_delay {target}")
        out.append("}")
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="hand-off SDC of one level and mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    root = Path(os.path.abspath(arguments.root))
    path = Path(os.path.abspath(arguments.database))
    digest = hashlib.md5()
    with path.open("rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    database = {"path": str(path.relative_to(root)) if path.is_relative_to(root) else str(path),
                "md5": digest.hexdigest()}
    try:
        text = assemble(arguments.level, arguments.mode, arguments.work, root, database)
    except HandoffError as error:
        print(f"handoff_sdc.py: {error}", file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.output.with_suffix(".sdc.new")
    temporary.write_text(text)
    temporary.replace(arguments.output)
    print(f"handoff_sdc.py: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
