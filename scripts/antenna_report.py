#!/usr/bin/env python3
# ==============================================================================
# antenna_report.py : strict antenna markers of one level by net
# ==============================================================================
# Run with openroad -python, which provides odb. A marker is found on its net
# through the cell under it in the routed database, and the cell pin whose net
# gives the marker's ratios on each metal layer. Exit status 1 when the report
# can't be read, the GDS lacks a macro's layout, a marker has no net, or a
# ratio exceeds the kit's limit.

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

# Ratio properties of the deck: one layer alone, and summed from the bottom
LAYER_RATIO = dict(zip(METALS, ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio",
                                "tm1_ratio", "tm2_ratio"]))
SUM_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                              "sum_m1_tm1", "sum_m1_tm2"]))
SUM_RATIO.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                            "sum_v1_tv2"]))

# Every rule of the deck, which writes each category even when it is empty
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])

KINDS = ["trunk", "partition input", "partition output", "other", "memory"]

# A net is taken for a marker only if the ratio counted on it is this close
MATCH = 0.02


class ReportError(Exception):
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
            shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            if ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            elif shape:
                for pair in re.split(r"[;/]", shape.group(2)):
                    x, y = pair.split(",")
                    points.append((float(x), float(y)))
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
                        "cell": item.findtext("cell") or "",
                        "x": (min(columns) + max(columns)) / 2, "y": (min(rows) + max(rows)) / 2,
                        "ratios": ratios})
    return markers, limits


# ------------------------------------------------------------------------------
# Macro layouts in the GDS
# ------------------------------------------------------------------------------
# Each hard macro of the database must have its own layout in the GDS, with
# active area, and not an empty abstract.
def check_merged(gds, level, block):
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise ReportError(f"{gds}: {error}")
    top = layout.cell(level)
    if top is None:
        raise ReportError(f"{gds}: no cell {level}")
    active = layout.find_layer(1, 0)
    masters = sorted({inst.getMaster().getName() for inst in block.getInsts()
                      if inst.getMaster().isBlock()})
    merged = []
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            raise ReportError(f"{gds}: no layout of {name}")
        shapes = 0
        if active is not None:
            iterator = cell.begin_shapes_rec(active)
            while not iterator.at_end() and shapes < 1000:
                shapes += 1
                iterator.next()
        if shapes < 1000:
            raise ReportError(f"{gds}: {name} has {shapes} shapes of active area, an abstract only")
        merged.append(name)
    return merged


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
        self.net_shapes = {}
        self.gates = {}
        self.diffusions = {}

    def instances_at(self, x, y):
        found = []
        for inst in self.bins.get((x // self.BIN, y // self.BIN), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                found.append(inst)
        return found

    # Metal of a net: {layer, box, via, pin} for each wire segment, metal end of
    # a via (the two ends of a via share its number) and cell pin shape
    def shapes(self, net):
        if net.getName() in self.net_shapes:
            return self.net_shapes[net.getName()]
        found = []
        wire = net.getWire()
        if wire is not None:
            paths, path, step = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
            paths.begin(wire)
            vias = 0
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if not shape.isVia():
                        layer = shape.getTechLayer().getName()
                        if layer in METALS:
                            found.append((METALS.index(layer), (shape.xMin(), shape.yMin(),
                                                                 shape.xMax(), shape.yMax()), None, None))
                        continue
                    vias += 1
                    via = shape.getTechVia() or shape.getVia()
                    x, y = step.point.getX(), step.point.getY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer().getName()
                        if layer in METALS:
                            found.append((METALS.index(layer), (x + box.xMin(), y + box.yMin(),
                                                                 x + box.xMax(), y + box.yMax()), vias, None))
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                continue
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer().getName()
                    if layer in METALS:
                        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                        for corner in corners:
                            transform.apply(corner)
                        columns = sorted(corner.getX() for corner in corners)
                        rows = sorted(corner.getY() for corner in corners)
                        found.append((METALS.index(layer), (columns[0], rows[0], columns[1], rows[1]),
                                      None, iterm.getId()))
            self.gates[iterm.getId()] = gate_area(iterm.getMTerm())
            self.diffusions[iterm.getId()] = diffusion_area(iterm.getMTerm())
        self.net_shapes[net.getName()] = found
        return found

    # Ratio on each metal layer of the gate behind one pin, as the deck counts
    # it: the layer's metal over the gate area that the layers up to it join,
    # or none where they join a diffusion of over 0.16 um2
    def ratios(self, net, target):
        shapes = self.shapes(net)
        result = {}
        for stage in range(len(METALS)):
            chosen = [shape for shape in shapes if shape[0] <= stage]
            parent = list(range(len(chosen)))

            def root(index):
                while parent[index] != index:
                    parent[index] = parent[parent[index]]
                    index = parent[index]
                return index

            def join(first, second):
                parent[root(first)] = root(second)

            by_via = {}
            for index, (layer, box, via, _) in enumerate(chosen):
                if via is not None:
                    if via in by_via:
                        join(index, by_via[via])
                    by_via[via] = index
            for layer in range(stage + 1):
                order = sorted((index for index, shape in enumerate(chosen) if shape[0] == layer),
                               key=lambda index: chosen[index][1][0])
                active = []
                for index in order:
                    box = chosen[index][1]
                    active = [other for other in active if chosen[other][1][2] >= box[0]]
                    for other in active:
                        near = chosen[other][1]
                        if near[1] <= box[3] and box[1] <= near[3]:
                            join(index, other)
                    active.append(index)
            seeds = {root(index) for index, shape in enumerate(chosen) if shape[3] == target.getId()}
            if not seeds:
                result[METALS[stage]] = 0.0
                continue
            members = [index for index in range(len(chosen)) if root(index) in seeds]
            gates = {chosen[index][3] for index in members if chosen[index][3] is not None}
            gate = sum(self.gates[iterm] for iterm in gates)
            if sum(self.diffusions[iterm] for iterm in gates) > 0.16:
                result[METALS[stage]] = 0.0
                continue
            area = union_area([chosen[index][1] for index in members if chosen[index][0] == stage])
            result[METALS[stage]] = area / self.dbu ** 2 / gate if gate else 0.0
        return result


def union_area(boxes):
    edges = sorted({edge for box in boxes for edge in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def gate_area(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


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
# Among the gate pins of the cells under the marker, the one whose ratios on
# the metal layers, counted as the deck counts them, come closest to the
# marker's. The match is the computed cumulative ratio over the marker's.
def closest_net(level, cells, marker):
    best = None
    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or gate_area(iterm.getMTerm()) == 0:
                continue
            ratios = level.ratios(net, iterm)
            score = sum(abs(math.log((ratios[layer] + 1) / (marker["ratios"].get(LAYER_RATIO[layer], 0.0) + 1)))
                        for layer in METALS)
            if best is None or score < best[1]:
                best = (net, score, ratios)
    if best is None:
        return None, None
    net, score, ratios = best
    match = None
    if marker["layer"] in METALS:
        computed = sum(ratios[layer] for layer in METALS[:METALS.index(marker["layer"]) + 1])
        match = computed / marker["ratio"] if marker["ratio"] else None
    return net, match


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
# partition at its layer is reported once, in the partition's own cell.
def resolve(marker, level, top, partitions, trunk_rule):
    if marker["cell"] in partitions:
        inner = partitions[marker["cell"]]
        copies = [inst.getName() for inst in level.block.getInsts()
                  if inst.getMaster().getName() == marker["cell"]]
        found = resolve(dict(marker, cell=marker["cell"]), inner, marker["cell"], {}, trunk_rule)
        if found is not None:
            found["net"] = f"{marker['cell']}/{found['net']}"
            found["inside"] = f"{marker['cell']}, in {len(copies)} instances"
        return found
    if marker["cell"] != top:
        masters = {inst.getMaster().getName() for inst in level.block.getInsts() if inst.getMaster().isBlock()}
        if marker["cell"] in masters:
            return {"net": "-", "inside": marker["cell"], "kind": "memory", "score": None,
                    "gate": 0.0, "drivers": [], "loads": []}
        return None
    x = round(marker["x"] * level.dbu)
    y = round(marker["y"] * level.dbu)
    found = level.instances_at(x, y)
    cells = [inst for inst in found if not inst.getMaster().isBlock()]
    blocks = [inst for inst in found if inst.getMaster().isBlock()]
    if cells:
        net, score = closest_net(level, cells, marker)
        if net is None:
            return None
        return {"net": net.getName(), "inside": "", "kind": kind_of(net, trunk_rule, set(partitions)),
                "score": score, "gate": net_gate_area(net), "drivers": drivers(net), "loads": loads(net)}
    for inst in blocks:
        master = inst.getMaster().getName()
        if master not in partitions:
            return {"net": "-", "inside": inst.getName(), "kind": "memory", "score": None,
                    "gate": 0.0, "drivers": [], "loads": []}
        inner = partitions[master]
        transform = inst.getTransform()
        transform.invert()
        point = odb.Point(x, y)
        transform.apply(point)
        local = dict(marker, x=point.getX() / inner.dbu, y=point.getY() / inner.dbu)
        cells = [cell for cell in inner.instances_at(point.getX(), point.getY())
                 if not cell.getMaster().isBlock()]
        net, score = closest_net(inner, cells, local)
        if net is None:
            return None
        result = {"net": net.getName(), "inside": inst.getName(), "kind": kind_of(net, trunk_rule, set()),
                  "score": score, "gate": net_gate_area(net),
                  "drivers": [f"{inst.getName()}/{pin}" for pin in drivers(net)],
                  "loads": [f"{inst.getName()}/{pin}" for pin in loads(net)]}
        for bterm in net.getBTerms():
            outer = inst.findITerm(bterm.getName()).getNet()
            if outer is not None:
                result["net"] = outer.getName()
                result["drivers"] = drivers(outer)
                result["inside"] = f"{inst.getName()}: {net.getName()}"
        return result
    return None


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
    merged = check_merged(args.gds, args.level, level.block)

    # Markers by net
    nets = {}
    unresolved = []
    for marker in markers:
        found = resolve(marker, level, args.level, partitions, args.trunk_rule)
        if found is None or (found["score"] is not None and abs(found["score"] - 1) > MATCH):
            unresolved.append(dict(marker, match=found and found["score"]))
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
        if marker["ratio"] is None:
            entry["limit"] = marker["limit"]

    args.out.mkdir(parents=True, exist_ok=True)
    rows = sorted(nets.values(), key=lambda entry: -(entry["ratio"] or math.inf))
    if args.kit_metal is not None or args.kit_via is not None:
        kit_limits(rows, args.kit_metal, args.kit_via)
    with open(args.out / "antenna.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "net", "kind", "inside", "first_layer", "rules", "ratio", "limit",
                         "verdict", "x_um", "y_um", "gate_um2", "drivers", "loads", "match"])
        for entry in rows:
            writer.writerow([args.level, entry["net"], entry["kind"], entry["inside"], entry["layer"],
                             " ".join(entry["rules"]),
                             "" if entry["ratio"] is None else f"{entry['ratio']:.2f}",
                             "" if entry["limit"] is None else f"{entry['limit']:g}",
                             verdict(entry, args.tolerance), f"{entry['x']:.3f}", f"{entry['y']:.3f}",
                             f"{entry['gate']:.4f}", " ".join(entry["drivers"]),
                             " ".join(entry["loads"][:8]) + (" ..." if len(entry["loads"]) > 8 else ""),
                             "" if entry["score"] is None else f"{entry['score']:.3f}"])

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
    lines += ["", f"{'Net':<40} {'Kind':<17} {'Layer':<9} {'Ratio':>8} {'Match':>6}  Verdict"]
    for entry in rows:
        ratio = "-" if entry["ratio"] is None else f"{entry['ratio']:.2f}"
        match = "-" if entry["score"] is None else f"{entry['score']:.3f}"
        lines.append(f"{entry['net']:<40} {entry['kind']:<17} {entry['layer']:<9} {ratio:>8} {match:>6}  "
                     f"{verdict(entry, args.tolerance)}")
        inside = f" in {entry['inside']}" if entry["inside"] else ""
        lines.append(f"    at ({entry['x']:.3f}, {entry['y']:.3f}){inside}, driven by "
                     f"{', '.join(entry['drivers']) or 'nothing'}, {len(entry['loads'])} gate pins")
    (args.out / "antenna.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = False
    for marker in unresolved:
        ratio = "" if marker["ratio"] is None else f" (ratio {marker['ratio']:.2f})"
        print(f"antenna_report.py: no net found under the {marker['rule']} marker{ratio} at "
              f"({marker['x']:.3f}, {marker['y']:.3f}) in {marker['cell']}"
              + (f", the closest gives {marker['match']:.3f} of its ratio" if marker["match"] else ""),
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
