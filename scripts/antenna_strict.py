#!/usr/bin/env python3
# Strict antenna check

import argparse
import collections
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
NAME = "antenna-strict"

# The kit's deck sets a net's diode flag once, from the whole net. These edits clear the flag, so that every
# net is held to the limits without a diode, and count a layer's area only while no diode is joined to the
# gate through that layer and those below it.
SUBSTITUTIONS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode input", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("diode term", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
SCRIPT_FOLDER = r"^ *script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$"

# Ratio that each category's items carry, summed from Metal1 or Via1 up
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RATIO_KEYS = {f"Ant.b_{layer}": key for layer, key in METAL_RATIOS.items()}
RATIO_KEYS.update({f"Ant.d_{layer}": key for layer, key in VIA_RATIOS.items()})
OTHER_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
OTHER_CATEGORIES += [f"Ant.e_{layer}" for layer in METAL_RATIOS] + [f"Ant.f_{layer}" for layer in VIA_RATIOS]

# Layers from GatPoly up, in order, that join a gate to the pin labels of its cell
GATE_LAYERS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
LABEL_LAYERS = {(8, 25): (8, 0), (10, 25): (10, 0), (30, 25): (30, 0), (50, 25): (50, 0), (67, 25): (67, 0)}


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"FAIL {NAME}: {message}", flush=True)
    sys.exit(1)


def derive_deck(kit_deck, deck, floor):
    say(f"deriving the strict deck from {kit_deck}")
    if not os.path.isfile(kit_deck):
        fail(f"the kit's deck {kit_deck} is missing")
    with open(kit_deck) as handle:
        text = handle.read()

    # Apply each edit exactly once, and stop when the kit's deck no longer has its pattern
    for name, pattern, replace in SUBSTITUTIONS:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            fail(f"deck not derived: the {name} edit matched {count} times in {kit_deck}, not once")
        say(f"edit '{name}' applied")

    # Report nets from a fraction of the limits without a diode, so that near misses show too
    if floor < 1:
        text, count = re.subn(r"value\('#\{ratio\}'\) >= #\{ant_[bd]_ratio\}", lambda match: f"{match.group(0)} * {floor}", text)
        if count != 2:
            fail(f"deck not derived: the report floor edit matched {count} times in {kit_deck}, not twice")
        say(f"nets reported from {floor:g} times their limit")

    # Point the rule values at the kit's own folder, since the derived deck lies elsewhere
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(SCRIPT_FOLDER, f"  script_dir = '{folder}'", text, flags=re.MULTILINE)
    if count != 1:
        fail(f"deck not derived: the rule folder line matched {count} times in {kit_deck}, not once")
    say(f"rule values read from {folder}")

    os.makedirs(os.path.dirname(deck), exist_ok=True)
    with open(deck, "w") as handle:
        handle.write(f"# Derived from {kit_deck} by scripts/antenna_strict.py at run time, do not edit\n")
        handle.write(text)
    say(f"wrote {deck}")


def run_deck(klayout, deck, gds, top, report, log, threads, timeout):
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    if os.path.exists(report):
        os.remove(report)

    # Give the deck absolute paths, since it takes a relative report path from the layout's folder
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    say(f"running the deck on {gds}, top cell {top}, {threads} thread(s), log {log}")
    start = time.time()

    # Echo the deck's steps while keeping its whole output in the log
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            step = re.search(r": (Evaluating .*|Executing rule.*|Loading database.*)$", line.rstrip())
            if step:
                say(f"{time.time() - start:6.0f} s  {step.group(1)}")
        status = process.wait()
        timer.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        fail(f"the deck did not finish within {timeout} s")
    if status != 0:
        fail(f"the deck exited with {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    say(f"deck finished in {seconds:.0f} s")
    return seconds


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"report {report} not read: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        limit = re.search(r"[=:] *([0-9.]+?)\.?$", description)
        limits[name] = float(limit.group(1)) if limit else None
    missing = [name for name in list(RATIO_KEYS) + OTHER_CATEGORIES if name not in limits]
    if missing:
        fail(f"report {report} lacks the categories {', '.join(missing)}")
    for name in RATIO_KEYS:
        if limits[name] is None:
            fail(f"no limit in the description of {name}")

    # Read one record for each item, with the ratio of its own category
    items = []
    for item in root.find("items") or []:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.fullmatch(r"\[#(\w+)\] (?:float|int|double): (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                fail(f"unparsed value '{text}' in an item of {category}")
        if category not in limits:
            fail(f"item of an unknown category '{category}'")
        ratio = None
        if category in RATIO_KEYS:
            if RATIO_KEYS[category] not in values or polygon is None:
                fail(f"an item of {category} has no {RATIO_KEYS[category]} or no polygon")
            ratio = values[RATIO_KEYS[category]]
        items.append({"category": category, "cell": cell, "polygon": polygon, "ratio": ratio, "values": values,
                      "limit": limits[category]})

    # Nets that lie wholly inside a cell are reported once, in that cell's own coordinates
    inner = collections.Counter(item["cell"] for item in items if item["cell"] != top)
    for cell, count in sorted(inner.items()):
        say(f"{count} items lie inside cell {cell}, placed in its own coordinates")
    return items


def gate_point(polygon):
    coordinates = [tuple(float(number) for number in pair.split(",")) for pair in polygon.strip("()").split(";")]
    xs = [x for x, _ in coordinates]
    ys = [y for _, y in coordinates]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def group_nets(items):
    # Gates of one net carry the same ratios, so a net is the set of gates with equal values
    nets = collections.OrderedDict()
    for item in items:
        if item["ratio"] is None:
            continue
        key = tuple(sorted((name, round(value, 6)) for name, value in item["values"].items()
                           if not name.startswith("sum_")))
        net = nets.setdefault(key, {"gates": {}, "metal": (0.0, None, 200.0), "via": (0.0, None, 20.0)})
        net["gates"][item["polygon"]] = item["cell"]
        kind = "metal" if item["category"].startswith("Ant.b") else "via"
        if item["ratio"] > net[kind][0]:
            net[kind] = (item["ratio"], item["category"], item["limit"])
    return list(nets.values())


def split_nets(nets):
    # Split a group whose gates the naming placed on different nets, which carry equal ratios by chance
    split = []
    for net in nets:
        parts = collections.OrderedDict()
        for place in net["places"]:
            if place["pin"]:
                key = place["net"] or (place["instance"], place["master"], place["pin"])
            else:
                key = (place["x"], place["y"])
            parts.setdefault(key, []).append(place)
        for places in parts.values():
            split.append(dict(net, places=places))
    return split


def net_pins(def_file, wanted):
    # Nets of the wanted instance pins, from the DEF's NETS section
    found = {}
    in_nets = False
    net = None
    with open(def_file) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                pair = (instance.replace("\\", ""), pin)
                if pair in wanted:
                    found[pair] = net
    return found


def name_gates(gds, top_name, def_file, nets):
    import klayout.db as db

    say(f"naming the gates from the instances in {gds}" + (f" and the nets in {def_file}" if def_file else ""))
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu
    extractions = {}

    # Extract a master's own nets once, named by its pin labels
    def master_net(cell, point):
        if cell.cell_index() not in extractions:
            extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
            regions = {}
            for layer, datatype in GATE_LAYERS:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    regions[(layer, datatype)] = extractor.make_layer(index, f"l{layer}_{datatype}")
                    extractor.connect(regions[(layer, datatype)])
            for lower, upper in zip(GATE_LAYERS, GATE_LAYERS[1:]):
                if lower in regions and upper in regions:
                    extractor.connect(regions[lower], regions[upper])
            for (layer, datatype), metal in LABEL_LAYERS.items():
                index = layout.find_layer(layer, datatype)
                if index is not None and metal in regions:
                    labels = extractor.make_text_layer(index, f"t{layer}_{datatype}")
                    extractor.connect(regions[metal], labels)
            extractor.extract_netlist()
            extractions[cell.cell_index()] = (extractor, regions.get((5, 0)))
        extractor, poly = extractions[cell.cell_index()]
        if poly is None:
            return None
        net = extractor.probe_net(poly, db.DPoint(*point))
        if net is None:
            return None
        return net.expanded_name().replace("<", "[").replace(">", "]")

    pending = set()
    for net in nets:
        net["places"] = []
        for polygon, cell_name in net["gates"].items():
            x, y = gate_point(polygon)
            place = {"instance": None, "master": None, "pin": None, "net": None, "x": x, "y": y}
            net["places"].append(place)
            if cell_name != top_name:
                inner = layout.cell(cell_name)
                if inner is not None:
                    place.update(master=cell_name, pin=master_net(inner, (x, y)))
                continue
            if top is None:
                continue
            point = db.DBox(x, y, x, y)
            for instance in top.each_touching_inst(point.to_itype(dbu)):
                master = instance.cell
                if master.name.startswith("VIA_"):
                    continue
                local = instance.dcplx_trans.inverted() * db.DPoint(x, y)
                pin = master_net(master, (local.x, local.y))
                if pin is None:
                    continue
                place.update(instance=instance.property(1), master=master.name, pin=pin)
                if place["instance"]:
                    pending.add((place["instance"], pin))
                break

    names = net_pins(def_file, pending) if def_file and pending else {}
    for net in nets:
        for place in net["places"]:
            place["net"] = names.get((place["instance"], place["pin"]))


def label(place):
    if place["net"]:
        return place["net"]
    if place["instance"]:
        return f"{place['instance']}/{place['pin']}"
    if place["master"]:
        return f"{place['master']}/{place['pin']}@{place['x']:.2f},{place['y']:.2f}"
    return f"gate@{place['x']:.2f},{place['y']:.2f}"


def describe(place):
    if place["net"]:
        return f"{place['net']} ({place['instance']}/{place['pin']}, {place['master']})"
    return label(place)


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, its log, report and figures")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, to name the nets")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_RULES, "antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds that the deck may take")
    parser.add_argument("--margin", type=float, default=1.1, help="ratio over the limit that may stand")
    parser.add_argument("--floor", type=float, default=0.5, help="fraction of the limit from which nets are listed")
    arguments = parser.parse_args()

    out = arguments.out
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "antenna_strict.drc")
    report = os.path.join(out, "antenna_strict.lyrdb")
    figures = os.path.join(out, "antenna_strict.figures")
    if os.path.exists(figures):
        os.remove(figures)

    derive_deck(arguments.kit, deck, arguments.floor)
    seconds = run_deck(arguments.klayout, deck, arguments.gds, arguments.top, report,
                       os.path.join(out, "antenna_strict.log"), arguments.threads, arguments.timeout)
    items = read_report(report, arguments.top)
    say(f"{len(items)} items read from {report}")

    # Count the items by rule
    by_category = collections.Counter(item["category"] for item in items)
    for category, count in sorted(by_category.items()):
        say(f"  {category}: {count} items")
    others = {category: count for category, count in by_category.items() if category not in RATIO_KEYS}

    nets = group_nets(items)
    if nets and not arguments.def_file:
        say("no DEF given, so gates are named by cell and place only")
    if nets:
        name_gates(arguments.gds, arguments.top, arguments.def_file, nets)
        nets = split_nets(nets)

    # Judge every net by its worst ratio over the metal and the via limits
    margin = arguments.margin
    failures = []
    rows = []
    for net in nets:
        for kind in ("metal", "via"):
            ratio, category, limit = net[kind]
            if category is None:
                continue
            places = sorted({describe(place) for place in net["places"]})
            verdict = "FAIL" if ratio > margin * limit else "stands" if ratio >= limit else "below"
            rows.append((ratio / limit, ratio, category, limit, verdict, places))
            if verdict == "FAIL":
                failures.append(f"{category} ratio {ratio:.1f} above {margin * limit:.0f} on {places[0]}")
    rows.sort(key=lambda row: -row[0])

    # List every net at or over its limit, and the worst ten below it
    below = 0
    if rows:
        say(f"{'ratio':>8}  {'limit':>6}  {'rule':<16} {'verdict':<8} where")
    for _, ratio, category, limit, verdict, places in rows:
        if verdict == "below":
            below += 1
            if below > 10:
                continue
        say(f"{ratio:8.1f}  {limit:6.0f}  {category:<16} {verdict:<8} {places[0]}"
            + (f" (+{len(places) - 1} other places)" if len(places) > 1 else ""))
    if below > 10:
        say(f"{below - 10} more nets below their limit")

    # Write the summary and the figures, with a ratio of none where no net reached the floor
    metal = [net["metal"] for net in nets if net["metal"][1]]
    via = [net["via"] for net in nets if net["via"][1]]
    worst_metal = max(metal, default=None)
    worst_via = max(via, default=None)
    worst_net = next((sorted({label(place) for place in net["places"]})[0] for net in nets
                      if worst_metal and net["metal"] == worst_metal), "none")
    lines = [
        f"antenna_seconds {seconds:.0f}",
        f"antenna_items {len(items)}",
        f"antenna_floor {arguments.floor:g}",
        f"antenna_nets {len(nets)}",
        f"antenna_metal_worst_ratio {f'{worst_metal[0]:.1f}' if worst_metal else 'none'}",
        f"antenna_metal_worst_net {worst_net}",
        f"antenna_metal_nets_over_limit {sum(1 for ratio, _, limit in metal if ratio >= limit)}",
        f"antenna_metal_nets_over_margin {sum(1 for ratio, _, limit in metal if ratio > margin * limit)}",
        f"antenna_via_worst_ratio {f'{worst_via[0]:.1f}' if worst_via else 'none'}",
        f"antenna_via_nets_over_limit {sum(1 for ratio, _, limit in via if ratio >= limit)}",
        f"antenna_via_nets_over_margin {sum(1 for ratio, _, limit in via if ratio > margin * limit)}",
        f"antenna_other_items {sum(others.values())}",
    ]
    with open(figures, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if worst_metal:
        say(f"worst metal ratio {worst_metal[0]:.1f} ({worst_metal[1]}) on {worst_net}")
    else:
        say(f"no net reached {arguments.floor:g} times a metal limit")
    for line in lines:
        say(f"  {line}")
    say(f"wrote {figures}")

    for category, count in sorted(others.items()):
        failures.append(f"{count} items of {category}, a rule without a margin")
    if failures:
        for failure in failures:
            print(f"FAIL {NAME}: {failure}")
        sys.exit(1)
    over = sum(1 for row in rows if row[4] != "below")
    worst = f"{worst_metal[0]:.1f} on {worst_net}" if worst_metal else "none"
    print(f"PASS {NAME}: {over} nets at or over a limit, none above {margin:g} times it, worst metal ratio {worst}")


if __name__ == "__main__":
    main()
