#!/usr/bin/env python3
# ==============================================================================
# antenna_report.py : strict antenna markers of one level by net
# ==============================================================================
# Run with openroad -python, which provides odb and klayout.db. Each marker of
# the deck is a gate or diode shape of its net. Its net is the one on the cell
# pin that this shape joins in the cell's own layout in the GDS, placed as the
# routed database places the instance. Exit status 1 when the report can't be
# read, the GDS lacks a macro's layout, a marker has no net, or a ratio exceeds
# the kit's limit.

import argparse
import csv
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb
import odb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# GDS layers of the deck, each conductor joined to the next
ACTIVE = (1, 0)
CONDUCTORS = {"GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
              "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
              "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0),
              "TopMetal2": (134, 0)}

# Cumulative ratio properties of the deck
SUM_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                              "sum_m1_tm1", "sum_m1_tm2"]))
SUM_RATIO.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                            "sum_v1_tv2"]))

# Every rule of the deck, which writes each category even when it is empty
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])

KINDS = ["trunk", "partition input", "partition output", "other", "memory"]


class ReportError(Exception):
    pass


class NoNet(Exception):
    pass


# ------------------------------------------------------------------------------
# Markers of the deck's report
# ------------------------------------------------------------------------------
def read_markers(path, level):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path}: not a complete report ({error})")
    if root.tag != "report-database":
        raise ReportError(f"{path}: not a KLayout report database")
    if root.findtext("top-cell") != level:
        raise ReportError(f"{path}: top cell {root.findtext('top-cell')}, expected {level}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{path}: no categories or no items section")
    limits = {}
    for category in categories.findall("category"):
        name = category.findtext("name")
        number = re.search(r"[:=]\s*([0-9.]+?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(number.group(1)) if number else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise ReportError(f"{path}: rules missing from the report: {' '.join(missing)}")

    markers = []
    for index, item in enumerate(items.findall("item")):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise ReportError(f"{path}: item {index} of unknown rule {rule!r}")
        values = item.find("values")
        if values is None:
            raise ReportError(f"{path}: item {index} without values")
        points, ratios = [], {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            ratio = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            shape = re.fullmatch(r"(polygon|box): \(([-0-9.,;/]+)\)", text)
            if ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            elif shape:
                if points:
                    raise ReportError(f"{path}: item {index} has more than one shape")
                # The hull only: a gate or diode shape has no hole
                for pair in shape.group(2).split("/")[0].split(";"):
                    x, y = pair.split(",")
                    points.append((float(x), float(y)))
                if shape.group(1) == "box":
                    (left, bottom), (right, top) = points
                    points = [(left, bottom), (left, top), (right, top), (right, bottom)]
            else:
                raise ReportError(f"{path}: item {index} has an unread value {text!r}")
        if not points:
            raise ReportError(f"{path}: item {index} has no shape")
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = None
        if layer:
            if SUM_RATIO[layer] not in ratios:
                raise ReportError(f"{path}: item {index} ({rule}) lacks {SUM_RATIO[layer]}")
            ratio = ratios[SUM_RATIO[layer]]
        columns = [x for x, _ in points]
        rows = [y for _, y in points]
        markers.append({"rule": rule, "layer": layer, "ratio": ratio, "limit": limits[rule],
                        "cell": item.findtext("cell") or "", "points": points,
                        "x": (min(columns) + max(columns)) / 2, "y": (min(rows) + max(rows)) / 2})
    return markers, limits


# ------------------------------------------------------------------------------
# Cell layouts in the GDS
# ------------------------------------------------------------------------------
class Layouts:
    def __init__(self, gds, level):
        self.gds = gds
        self.layout = kdb.Layout()
        try:
            self.layout.read(str(gds))
        except RuntimeError as error:
            raise ReportError(f"{gds}: {error}")
        if self.layout.cell(level) is None:
            raise ReportError(f"{gds}: no cell {level}")
        self.devices = {}

    # Each hard macro of the database must have its own layout in the GDS, with
    # active area, and not an empty abstract
    def check_merged(self, block):
        active = self.layout.find_layer(*ACTIVE)
        masters = sorted({inst.getMaster().getName() for inst in block.getInsts()
                          if inst.getMaster().isBlock()})
        merged = []
        for name in masters:
            cell = self.layout.cell(name)
            if cell is None:
                raise ReportError(f"{self.gds}: no layout of {name}")
            shapes = 0
            if active is not None:
                iterator = cell.begin_shapes_rec(active)
                while not iterator.at_end() and shapes < 1000:
                    shapes += 1
                    iterator.next()
            if shapes < 1000:
                raise ReportError(f"{self.gds}: {name} has {shapes} shapes of active area, an abstract only")
            merged.append(name)
        return merged

    def region(self, cell, layer):
        index = self.layout.find_layer(*layer)
        return kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))

    # Gate and diffusion shapes of a master that join a signal pin, with the
    # deck's connections, in the master's coordinates: [(shapes, pin names)].
    # The layout is extracted flat: the smaller memory took 10 minutes
    # hierarchically and 30 seconds flat. A memory is traced only for a marker
    # on no standard cell's shape, and the larger one takes over 3 minutes.
    def device_pins(self, master):
        name = master.getName()
        if name in self.devices:
            return self.devices[name]
        cell = self.layout.cell(name)
        if cell is None:
            raise ReportError(f"{self.gds}: no layout of {name}")

        # Connectivity of the cell alone
        extractor = kdb.LayoutToNetlist(name, self.layout.dbu)
        active = self.region(cell, ACTIVE)
        conductors = {label: self.region(cell, layer) for label, layer in CONDUCTORS.items()}
        gate = conductors["GatPoly"] & active
        diffusion = active - conductors["GatPoly"]
        extractor.register(gate, "gate")
        extractor.register(diffusion, "diffusion")
        for label, region in conductors.items():
            extractor.register(region, label)
        labels = list(CONDUCTORS)
        for lower, upper in zip(labels, labels[1:]):
            extractor.connect(conductors[lower])
            extractor.connect(conductors[lower], conductors[upper])
        extractor.connect(conductors[labels[-1]])
        extractor.connect(gate, conductors["GatPoly"])
        extractor.connect(diffusion, conductors["Cont"])
        extractor.extract_netlist()

        # Nets at the signal pins of the database's master
        scale = 1 / (master.getDb().getTech().getDbUnitsPerMicron() * self.layout.dbu)
        pins = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer().getName() if box.getTechLayer() else ""
                    if layer not in METALS:
                        continue
                    centre = kdb.Point(round((box.xMin() + box.xMax()) / 2 * scale),
                                       round((box.yMin() + box.yMax()) / 2 * scale))
                    net = extractor.probe_net(conductors[layer], centre)
                    if net is not None:
                        pins.setdefault(net.cluster_id, (net, set()))[1].add(mterm.getName())
        found = []
        for net, names in pins.values():
            shapes = extractor.shapes_of_net(net, gate, True) + extractor.shapes_of_net(net, diffusion, True)
            if not shapes.is_empty():
                found.append((shapes, sorted(names)))
        self.devices[name] = found
        return found


# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------
class Level:
    BIN = 20000

    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.bins = {}
        for inst in self.block.getInsts():
            box = inst.getBBox()
            for column in range(box.xMin() // self.BIN, box.xMax() // self.BIN + 1):
                for row in range(box.yMin() // self.BIN, box.yMax() // self.BIN + 1):
                    self.bins.setdefault((column, row), []).append(inst)

    def instances_at(self, x, y):
        found = []
        for inst in self.bins.get((x // self.BIN, y // self.BIN), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                found.append(inst)
        return found


def gate_area(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def net_gate_area(net):
    return sum(gate_area(iterm.getMTerm()) for iterm in net.getITerms())


def pin_name(iterm):
    inst = iterm.getInst()
    return f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})"


def drivers(net):
    found = [pin_name(iterm) for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    found += [f"pin {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return found


def loads(net):
    found = [pin_name(iterm) for iterm in net.getITerms()
             if iterm.getIoType() == "INPUT" and not iterm.getInst().getMaster().isBlock()
             and gate_area(iterm.getMTerm()) > 0]
    found += [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} (partition pin)"
              for iterm in net.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getInst().getMaster().isBlock()]
    found += [f"pin {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


# ------------------------------------------------------------------------------
# Net of a marker
# ------------------------------------------------------------------------------
# Instance pins whose gate or diffusion the marker's shape overlaps, in the
# layout of the cell under it, and the partitions under it. Points are in um
# in the level's frame.
def pins_under(level, layouts, points, partitions):
    shape = [(round(x * level.dbu), round(y * level.dbu)) for x, y in points]
    columns = [x for x, _ in shape]
    rows = [y for _, y in shape]
    found = level.instances_at((min(columns) + max(columns)) // 2, (min(rows) + max(rows)) // 2)
    scale = 1 / (level.dbu * layouts.layout.dbu)
    cells = [inst for inst in found if not inst.getMaster().isBlock()]
    macros = [inst for inst in found
              if inst.getMaster().isBlock() and inst.getMaster().getName() not in partitions]
    for group in (cells, macros):
        pins = []
        for inst in group:
            transform = inst.getTransform()
            transform.invert()
            corners = []
            for x, y in shape:
                point = odb.Point(x, y)
                transform.apply(point)
                corners.append(kdb.Point(round(point.getX() * scale), round(point.getY() * scale)))
            local = kdb.Region(kdb.Polygon(corners))
            for shapes, names in layouts.device_pins(inst.getMaster()):
                if not shapes.overlapping(local).is_empty():
                    pins += [inst.findITerm(name) for name in names]
        if pins:
            return pins, []
    return [], [inst for inst in found if inst.getMaster().getName() in partitions]


# The one net on the pins under a marker
def pin_net(pins):
    nets = {}
    for iterm in pins:
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        if iterm.getNet() is None:
            raise NoNet(f"pin {name} under it has no net")
        nets.setdefault(iterm.getNet().getName(), (iterm.getNet(), name))
    if not nets:
        raise NoNet("no gate or diffusion of a cell pin under it")
    if len(nets) > 1:
        raise NoNet(f"it joins the nets {', '.join(sorted(nets))}")
    return next(iter(nets.values()))


# At the partition level, its own pins take the places of the partitions'
def kind_of(net, trunk_rule, partitions):
    rule = net.getNonDefaultRule()
    if rule is not None and rule.getName() == trunk_rule:
        return "trunk"
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() in partitions:
            return "partition input" if iterm.getIoType() == "INPUT" else "partition output"
    if not partitions:
        for bterm in net.getBTerms():
            return "partition input" if bterm.getIoType() == "INPUT" else "partition output"
    return "other"


# The deck runs on the hierarchy: a marker whose net stays inside the
# partition, or inside a memory, at its layer is reported once, in that cell.
# Only a net of a memory's own layout is of the memory kind.
def resolve(marker, level, layouts, top, partitions, memories, trunk_rule):
    if marker["cell"] in memories:
        return {"net": "-", "inside": marker["cell"], "kind": "memory", "pin": "",
                "gate": 0.0, "drivers": [], "loads": []}
    if marker["cell"] in partitions:
        inner = partitions[marker["cell"]]
        copies = [inst.getName() for inst in level.block.getInsts()
                  if inst.getMaster().getName() == marker["cell"]]
        found = resolve(marker, inner, layouts, marker["cell"], {}, memories, trunk_rule)
        found["net"] = f"{marker['cell']}/{found['net']}"
        found["pin"] = f"{marker['cell']}/{found['pin']}" if found["pin"] else ""
        found["inside"] = f"{marker['cell']}, in {len(copies)} instances"
        return found
    if marker["cell"] != top:
        raise NoNet(f"{marker['cell']} is neither the level, a partition nor a memory")

    # A cell or memory of the level
    pins, blocks = pins_under(level, layouts, marker["points"], partitions)
    if pins:
        net, pin = pin_net(pins)
        return {"net": net.getName(), "inside": "", "kind": kind_of(net, trunk_rule, set(partitions)),
                "pin": pin, "gate": net_gate_area(net), "drivers": drivers(net), "loads": loads(net)}

    # A cell inside a partition, on a net that leaves it
    if len(blocks) != 1:
        raise NoNet("no gate or diffusion of a cell pin under it")
    inst = blocks[0]
    inner = partitions[inst.getMaster().getName()]
    transform = inst.getTransform()
    transform.invert()
    points = []
    for x, y in marker["points"]:
        point = odb.Point(round(x * level.dbu), round(y * level.dbu))
        transform.apply(point)
        points.append((point.getX() / inner.dbu, point.getY() / inner.dbu))
    pins, _ = pins_under(inner, layouts, points, {})
    net, pin = pin_net(pins)
    result = {"net": net.getName(), "inside": inst.getName(), "kind": kind_of(net, trunk_rule, set()),
              "pin": f"{inst.getName()}/{pin}", "gate": net_gate_area(net),
              "drivers": [f"{inst.getName()}/{driver}" for driver in drivers(net)],
              "loads": [f"{inst.getName()}/{load}" for load in loads(net)]}
    for bterm in net.getBTerms():
        outer = inst.findITerm(bterm.getName()).getNet()
        if outer is not None:
            result["net"] = outer.getName()
            result["drivers"] = drivers(outer)
            result["inside"] = f"{inst.getName()}: {net.getName()}"
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lyrdb", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=ODB")
    parser.add_argument("--trunk-rule", default="CLOCK_TRUNK")
    parser.add_argument("--tolerance", type=float, default=220.0)
    # A deck run with lowered limits marks the nets below the kit's limits as
    # well; the kit's limits then decide the verdict in place of the deck's.
    parser.add_argument("--kit-metal", type=float, help="the kit's limit on metal, for a lowered deck")
    parser.add_argument("--kit-via", type=float, help="the kit's limit on vias, for a lowered deck")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    markers, limits = read_markers(args.lyrdb, args.level)
    level = Level(args.odb)
    partitions = {}
    for entry in args.partition:
        master, path = entry.split("=", 1)
        partitions[master] = Level(path)
    layouts = Layouts(args.gds, args.level)
    merged = layouts.check_merged(level.block)
    memories = {inst.getMaster().getName() for source in [level, *partitions.values()]
                for inst in source.block.getInsts() if inst.getMaster().isBlock()} - set(partitions)

    # Markers by net, one search for each shape
    nets = {}
    unresolved = []
    searched = {}
    for marker in markers:
        shape = (marker["cell"], tuple(marker["points"]))
        if shape not in searched:
            try:
                searched[shape] = resolve(marker, level, layouts, args.level, partitions, memories,
                                          args.trunk_rule)
            except NoNet as reason:
                searched[shape] = reason
        found = searched[shape]
        if isinstance(found, NoNet):
            unresolved.append(dict(marker, reason=str(found)))
            continue
        key = (found["inside"], found["net"])
        entry = nets.setdefault(key, dict(found, rules=[], ratio=None, limit=None, layer="",
                                          x=marker["x"], y=marker["y"], markers=0))
        entry["markers"] += 1
        if marker["rule"] not in entry["rules"]:
            entry["rules"].append(marker["rule"])
        order = METALS + VIAS
        if marker["layer"] and (not entry["layer"] or order.index(marker["layer"]) < order.index(entry["layer"])):
            entry["layer"] = marker["layer"]
        if marker["ratio"] is not None and (entry["ratio"] is None or marker["ratio"] > entry["ratio"]):
            entry["ratio"], entry["limit"] = marker["ratio"], marker["limit"]
            entry["x"], entry["y"], entry["pin"] = marker["x"], marker["y"], found["pin"]
        if marker["ratio"] is None:
            entry["limit"] = marker["limit"]

    args.out.mkdir(parents=True, exist_ok=True)
    rows = sorted(nets.values(), key=lambda entry: -(entry["ratio"] or math.inf))
    if args.kit_metal is not None or args.kit_via is not None:
        kit_limits(rows, args.kit_metal, args.kit_via)
    with open(args.out / "antenna.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "net", "kind", "inside", "first_layer", "rules", "ratio", "limit",
                         "verdict", "x_um", "y_um", "gate_um2", "drivers", "loads", "gate_pin"])
        for entry in rows:
            writer.writerow([args.level, entry["net"], entry["kind"], entry["inside"], entry["layer"],
                             " ".join(entry["rules"]),
                             "" if entry["ratio"] is None else f"{entry['ratio']:.2f}",
                             "" if entry["limit"] is None else f"{entry['limit']:g}",
                             verdict(entry, args.tolerance), f"{entry['x']:.3f}", f"{entry['y']:.3f}",
                             f"{entry['gate']:.4f}", " ".join(entry["drivers"]),
                             " ".join(entry["loads"][:8]) + (" ..." if len(entry["loads"]) > 8 else ""),
                             entry["pin"]])

    lowered = args.kit_metal is not None or args.kit_via is not None
    lines = [f"Strict antenna check of {args.level}",
             f"Report {args.lyrdb}, {len(markers)} markers on {len(nets)} nets",
             f"GDS {args.gds}, with the layouts of {', '.join(merged) if merged else 'no macros'}",
             (f"Deck limit {limits['Ant.b_Metal1']:g} on metal and {limits['Ant.d_Via1']:g} on vias "
              f"(lowered), kit limit {args.kit_metal:g} on metal and {args.kit_via:g} on vias, "
              if lowered else
              f"Limit {limits['Ant.b_Metal1']:g} on metal and {limits['Ant.d_Via1']:g} on vias (kit), ")
             + f"tolerance {args.tolerance:g} on metal",
             "",
             f"{'Kind':<18} {'Nets':>5} {'Worst':>8}  Net"]
    for kind in KINDS:
        chosen = [entry for entry in rows if entry["kind"] == kind]
        worst = max(chosen, key=lambda entry: entry["ratio"] or 0, default=None)
        lines.append(f"{kind:<18} {len(chosen):>5} "
                     f"{(worst['ratio'] or 0) if worst else 0:>8.2f}  {worst['net'] if worst else '-'}")
    lines += ["", f"{'Net':<40} {'Kind':<17} {'Layer':<9} {'Ratio':>8}  Verdict"]
    for entry in rows:
        ratio = "-" if entry["ratio"] is None else f"{entry['ratio']:.2f}"
        lines.append(f"{entry['net']:<40} {entry['kind']:<17} {entry['layer']:<9} {ratio:>8}  "
                     f"{verdict(entry, args.tolerance)}")
        inside = f" in {entry['inside']}" if entry["inside"] else ""
        on = f" on {entry['pin']}" if entry["pin"] else ""
        lines.append(f"    at ({entry['x']:.3f}, {entry['y']:.3f}){on}{inside}, driven by "
                     f"{', '.join(entry['drivers']) or 'nothing'}, {len(entry['loads'])} gate pins")
    (args.out / "antenna.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = False
    for marker in unresolved:
        ratio = "" if marker["ratio"] is None else f" (ratio {marker['ratio']:.2f})"
        print(f"antenna_report.py: no net found under the {marker['rule']} marker{ratio} at "
              f"({marker['x']:.3f}, {marker['y']:.3f}) in {marker['cell']}: {marker['reason']}",
              file=sys.stderr)
        failed = True
    for entry in rows:
        if entry["ratio"] is None or entry["ratio"] > entry["limit"]:
            print(f"antenna_report.py: {entry['net']} ({entry['kind']}) {' '.join(entry['rules'])} "
                  f"ratio {entry['ratio'] if entry['ratio'] is None else round(entry['ratio'], 2)} "
                  f"over the kit's limit {entry['limit']:g}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


# With a lowered deck, each metal or via rule is held to the kit's limit
def kit_limits(rows, metal, via):
    if metal is None or via is None:
        raise ReportError("a lowered deck needs both --kit-metal and --kit-via")
    for entry in rows:
        if entry["limit"] is None:
            continue
        if entry["layer"] in METALS:
            entry["limit"] = metal
        elif entry["layer"] in VIAS:
            entry["limit"] = via


# The tolerance of the closing notes holds for the metal rules only
def verdict(entry, tolerance):
    if entry["ratio"] is None:
        return "broken rule"
    if entry["ratio"] <= entry["limit"]:
        return f"within {entry['limit']:g}"
    if entry["layer"] in METALS and entry["ratio"] <= tolerance:
        return f"over {entry['limit']:g}, within {tolerance:g}"
    return f"over {entry['limit']:g}" + (f" and {tolerance:g}" if entry["layer"] in METALS else "")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"antenna_report.py: {error}", file=sys.stderr)
        sys.exit(1)
