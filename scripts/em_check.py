#!/usr/bin/env python3
# Supply grid electromigration check

import argparse
import csv
import os
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

MARGIN = 1.25
DESIGN_SHARE = 0.38
SPEC_SHARE = 0.60
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SMALL_BUCKET = 5.0
LARGE_BUCKET = 50.0
SHOWN = 5


def say(message):
    print(f"em_check: {message}", flush=True)


# Print to stderr
# Run times and the reuse of a shapes file change from run to run, so they are kept out of the log that
# make handoff writes from stdout and lists by checksum.
def note(message):
    print(f"em_check: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


# Read the layer stack and the DC current limits of the technology LEF
def read_lef(path):
    if not path.is_file():
        fail(f"technology LEF {path} does not exist")
    layers = []
    layer = None
    statement = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "limit": None}
            continue
        if words == ["END", layer["name"]]:
            layers.append(layer)
            layer = None
            continue
        statement += words
        if not statement[-1].endswith(";"):
            continue
        words = " ".join(statement).rstrip(";").split()
        statement = []
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                fail(f"{path}:{number}: DCCURRENTDENSITY of {layer['name']} is a table; only a single value is read")
            layer["limit"] = float(words[2])
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    routing = [layer["name"] for layer in stack if layer["type"] == "ROUTING"]
    if not routing:
        fail(f"{path} defines no routing layer")
    return {layer["name"]: layer for layer in stack}, routing


# Write the supply shapes of the database, unless an up-to-date copy exists
def supply_shapes(database, work):
    if not database.is_file():
        fail(f"database {database} does not exist")
    script = Path(__file__).resolve().parent / "supply_shapes.tcl"
    shapes = work / "supply_shapes.tsv"
    log = work / "supply_shapes.log"
    newest = max(database.stat().st_mtime, script.stat().st_mtime)
    if shapes.is_file() and log.is_file() and min(shapes.stat().st_mtime, log.stat().st_mtime) > newest:
        note(f"reusing {shapes}, newer than {database}")
    else:
        work.mkdir(parents=True, exist_ok=True)
        note(f"writing the supply shapes of {database}")
        environment = os.environ | {"SHAPES_DATABASE": str(database), "SHAPES_FILE": str(shapes) + ".new"}
        with open(str(log) + ".new", "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=stream,
                                    stderr=subprocess.STDOUT, env=environment)
        if result.returncode != 0 or not Path(str(shapes) + ".new").is_file():
            fail(f"openroad could not write the supply shapes, see {log}.new")
        os.replace(str(log) + ".new", log)
        os.replace(str(shapes) + ".new", shapes)

    # Give the shape counts from the writer's log, whether the file is new or reused
    say(f"supply shapes of {database}")
    for line in log.read_text().splitlines():
        if line.startswith("supply_shapes:"):
            say(line.split(":", 1)[1].strip())
    return shapes


class Index:
    """Rectangles in buckets, small ones in fine buckets."""

    def __init__(self, units):
        self.sizes = (round(SMALL_BUCKET * units), round(LARGE_BUCKET * units))
        self.buckets = (defaultdict(list), defaultdict(list))
        self.count = 0

    def add(self, box, value=None):
        level = 0 if max(box[2] - box[0], box[3] - box[1]) < 4 * self.sizes[0] else 1
        size = self.sizes[level]
        entry = (box, value)
        for i in range(box[0] // size, box[2] // size + 1):
            for j in range(box[1] // size, box[3] // size + 1):
                self.buckets[level][(i, j)].append(entry)
        self.count += 1

    def search(self, x0, y0, x1, y1):
        found = {}
        for size, buckets in zip(self.sizes, self.buckets):
            for i in range(x0 // size, x1 // size + 1):
                for j in range(y0 // size, y1 // size + 1):
                    for entry in buckets.get((i, j), ()):
                        box = entry[0]
                        if box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3]:
                            found[id(entry)] = entry
        return list(found.values())


def read_shapes(path):
    units = None
    metal = {}
    vias = {}
    via_index = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                units = int(fields[1])
                continue
            if units is None:
                fail(f"{path}:{number}: no units line ahead of the shapes")
            if kind in ("wire", "pin", "term", "enclosure") and len(fields) == 7:
                key = (fields[1], fields[2])
                if key not in metal:
                    metal[key] = Index(units)
                metal[key].add(tuple(map(int, fields[3:7])), kind != "term")
            elif kind == "cut" and len(fields) == 10:
                net, via, below, above, cut = fields[1:6]
                box = tuple(map(int, fields[6:10]))
                entry = vias.setdefault(int(via), {"net": net, "below": below, "above": above, "cut": cut, "cuts": []})
                entry["cuts"].append(box)
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for number, via in vias.items():
        boxes = via["cuts"]
        via["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        key = (via["net"], via["below"], via["above"])
        if key not in via_index:
            via_index[key] = Index(units)
        via_index[key].add(via["box"], number)
    return units, metal, vias, via_index


# Width of a segment
# The solver puts nodes at the centres of instance pins and merges nearby nodes, so a rail's current can pass
# between a rail node and a node on a cell's pin finger, or between the nodes of two fingers that overlap the
# same rail from either side. Such a row is judged at the supply wire's own width. In run 11, 90 uA passed so
# between the fingers of two cells that drew 55 nW and 8 nW, which is rail current and not the cells' own.
def segment_width(index, start, end):
    ends = [[entry for entry in index.search(*point, *point)] for point in (start, end)]
    wired = [any(special for box, special in entries) for entries in ends]
    if wired[0] != wired[1]:
        entries = ends[0] if wired[0] else ends[1]
        return max(min(box[2] - box[0], box[3] - box[1]) for box, special in entries if special)
    if not wired[0]:
        rails = [set(entry[0] for term in entries for entry in index.search(*term[0]) if entry[1]) for entries in ends]
        shared = rails[0] & rails[1]
        if shared:
            return max(min(box[2] - box[0], box[3] - box[1]) for box in shared)
    return cross_section(index, start, end)


# Width of metal across the current, at every piece of the segment
def cross_section(index, start, end):
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    along, across = (0, 1) if horizontal else (1, 0)
    low, high = sorted((start, end), key=lambda point: point[along])
    boxes = [entry[0] for entry in index.search(min(start[0], end[0]), min(start[1], end[1]),
                                                 max(start[0], end[0]), max(start[1], end[1]))]
    cuts = {low[along], high[along]}
    for box in boxes:
        for edge in (box[along], box[along + 2]):
            if low[along] < edge < high[along]:
                cuts.add(edge)
    cuts = sorted(cuts)
    pieces = [(a + b) / 2 for a, b in zip(cuts, cuts[1:])] or cuts
    narrowest = None
    for position in pieces:
        span = high[along] - low[along]
        level = low[across] + (high[across] - low[across]) * ((position - low[along]) / span if span else 0)
        spans = sorted((box[across], box[across + 2]) for box in boxes if box[along] <= position <= box[along + 2])
        width = None
        merged = None
        for bottom, top in spans + [(None, None)]:
            if merged and (bottom is None or bottom > merged[1]):
                if merged[0] <= level <= merged[1]:
                    width = merged[1] - merged[0]
                    break
                merged = None
            if bottom is None:
                break
            merged = [bottom, top] if merged is None else [merged[0], max(merged[1], top)]
        if width is None:
            return None
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def read_currents(path):
    if not path.is_file():
        fail(f"{path} does not exist; run the sign-off with the power and ir checks first")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [name.strip() for name in rows[0]] != HEADER:
        fail(f"{path} does not begin with the header {','.join(HEADER)}")
    parsed = []
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 7:
                raise ValueError
            parsed.append((row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]), float(row[5]),
                           abs(float(row[6]))))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not parsed:
        fail(f"{path} holds no segment")
    return parsed


def main():
    parser = argparse.ArgumentParser(description="Supply grid electromigration check")
    parser.add_argument("signoff", nargs="?", default="build/signoff/peccary", help="sign-off output folder")
    parser.add_argument("--odb", default="build/peccary/final.odb", help="the database that the sign-off read")
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--work", default="build/targets/em", help="folder for the supply shapes")
    arguments = parser.parse_args()
    started = time.time()

    # Read the limits
    layers, routing = read_lef(Path(arguments.lef))
    say(f"LEF limits from {arguments.lef}")
    for name, layer in layers.items():
        if layer["limit"] is not None:
            unit = "mA/um" if layer["type"] == "ROUTING" else "mA per cut"
            say(f"  {name:10} {layer['limit']:6g} {unit:10}  design limit {DESIGN_SHARE * layer['limit']:.4g}")

    # Read the currents first, so that a missing sign-off run stops the check early
    folder = Path(arguments.signoff)
    currents = {net: read_currents(folder / "ir" / f"{net}.current.csv") for net in NETS}
    for net, rows in currents.items():
        say(f"{net}: {len(rows)} segments and vias in {folder / 'ir' / (net + '.current.csv')}")

    shapes = supply_shapes(Path(arguments.odb), Path(arguments.work))
    units, metal, vias, via_index = read_shapes(shapes)
    say(f"read {sum(index.count for index in metal.values())} metal shapes and {len(vias)} vias")

    # Judge every wire segment and every via
    worst = {}
    items = defaultdict(int)
    unmatched = []
    for net, rows in currents.items():
        groups = {}
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, current = row
            start = (round(x0 * units), round(y0 * units))
            end = (round(x1 * units), round(y1 * units))
            scaled = MARGIN * current * 1e3
            if layer0 == layer1:
                if start == end:
                    fail(f"{net}: segment of no length on {layer0} at ({x0}, {y0})")
                if layer0 not in layers or layers[layer0]["limit"] is None:
                    fail(f"{net}: {layer0} has no DC current limit in the LEF")
                index = metal.get((net, layer0))
                width = segment_width(index, start, end) if index else None
                if width is None:
                    unmatched.append(f"{net} {layer0} ({x0}, {y0}) to ({x1}, {y1}) lies on no supply shape")
                    continue
                width_um = width / units
                share = scaled / (layers[layer0]["limit"] * width_um)
                key = (net, layer0)
                if key not in worst or share > worst[key][0]:
                    worst[key] = (share, f"{scaled:.4g} mA over {width_um:.4g} um at ({x0}, {y0}) to ({x1}, {y1})")
                items[key] += 1
                continue

            # Find the vias of a via row
            # The solver merges nearby nodes, so a row's ends can lie apart, and only one of them on the cuts.
            if {layer0, layer1} - set(routing) or abs(routing.index(layer0) - routing.index(layer1)) != 1:
                fail(f"{net}: cannot read the row {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) as a wire or a via")
            below, above = sorted((layer0, layer1), key=routing.index)
            index = via_index.get((net, below, above))
            found = []
            if index:
                found = [value for box, value in index.search(*start, *start) + index.search(*end, *end)]
                if not found:
                    found = [value for box, value in index.search(min(start[0], end[0]), min(start[1], end[1]),
                                                                  max(start[0], end[0]), max(start[1], end[1]))]
            found = sorted(set(found))
            if not found:
                unmatched.append(f"{net} via {below}-{above} at ({x0}, {y0}) lies on no via of the database")
                continue
            group = None
            for number in found:
                if number in groups:
                    group = groups[number] if group is None else merge(groups, group, groups[number])
            if group is None:
                group = {"vias": set(), "current": 0.0, "at": (x0, y0)}
            group["vias"].update(found)
            group["current"] += scaled
            for number in group["vias"]:
                groups[number] = group
        for group in {id(group): group for group in groups.values()}.values():
            cut = vias[next(iter(group["vias"]))]["cut"]
            if cut not in layers or layers[cut]["limit"] is None:
                fail(f"{net}: {cut} has no DC current limit in the LEF")
            count = sum(len(vias[number]["cuts"]) for number in group["vias"])
            per_cut = group["current"] / count
            share = per_cut / layers[cut]["limit"]
            key = (net, cut)
            if key not in worst or share > worst[key][0]:
                worst[key] = (share, f"{per_cut:.4g} mA per cut, {count} cuts at {group['at']}")
            items[key] += 1

    if unmatched:
        for text in unmatched[:SHOWN]:
            say(f"  {text}")
        fail(f"{len(unmatched)} rows of the current files match no shape of {arguments.odb}; "
             f"the database is not the one that the sign-off analysed")

    # Report by net and layer, then overall
    order = {name: number for number, name in enumerate(layers)}
    say(f"currents at {MARGIN} times peak, as a share of the LEF limit")
    say(f"{'net':4} {'layer':10} {'items':>7} {'worst':>8}  where")
    overall = (0.0, "")
    for key in sorted(worst, key=lambda key: (key[0], order[key[1]])):
        share, text = worst[key]
        verdict = "pass" if share <= DESIGN_SHARE else "FAIL"
        say(f"{key[0]:4} {key[1]:10} {items[key]:7d} {100 * share:7.2f}%  {verdict}  {text}")
        if share > overall[0]:
            overall = (share, f"{key[0]} {key[1]}, {text}")
    spec = "pass" if overall[0] <= SPEC_SHARE else "FAIL"
    say(f"worst {100 * overall[0]:.2f}% of the LEF limit ({overall[1]})")
    say(f"specification's {100 * SPEC_SHARE:.0f}% at {MARGIN} times peak: {spec}")
    say(f"design limit {100 * DESIGN_SHARE:.0f}% at {MARGIN} times peak: {'pass' if overall[0] <= DESIGN_SHARE else 'FAIL'}")
    note(f"checked in {time.time() - started:.0f} s")
    if overall[0] > DESIGN_SHARE:
        fail(f"worst {100 * overall[0]:.2f}% of the LEF limit is over the design limit of {100 * DESIGN_SHARE:.0f}%")
    say(f"PASS worst {100 * overall[0]:.2f}% of the LEF limit, design limit {100 * DESIGN_SHARE:.0f}%")


def merge(groups, keep, other):
    if keep is other:
        return keep
    keep["vias"].update(other["vias"])
    keep["current"] += other["current"]
    for number in other["vias"]:
        groups[number] = keep
    return keep


if __name__ == "__main__":
    main()
