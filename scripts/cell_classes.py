#!/usr/bin/env python3
"""Cells by class, stage by stage"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

CLASSES = [
    ("logic", "logic"),
    ("flops", "flops (scan)"),
    ("clock_gates", "clock gates"),
    ("ties", "ties"),
    ("port_buffers", "port buffers"),
    ("reset_tree", "reset tree"),
    ("scan_enable_tree", "scan-enable tree"),
    ("clock_tree", "clock tree"),
    ("repair", "repair"),
    ("hold", "hold"),
    ("eco", "ECO"),
    ("spares", "spares"),
    ("antenna_diodes", "antenna diodes"),
    ("fill", "taps, fill and decap"),
    ("macros", "macros"),
]

# Names that the flow, the tree builder and the resizer give to the cells they add, tried in this order.
# The ECO stage's clk_far_ buffers go ahead of the clock tree's clk_ branch and lead buffers. The flow's
# fanout split appends _split and a number to the name of the net it splits.
NAMES = [
    ("port_buffers", r"port_|(?:input|output)\d+$"),
    ("reset_tree", r"(?:apb_)?rst_tree_"),
    ("scan_enable_tree", r"se_tree_"),
    ("eco", r"eco_|clk_far_"),
    ("clock_tree", r"clkbuf_|clkload\d|delaybuf_|clk_|cts_|ctree_"),
    ("repair", r"(?P<prefix>rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap|clone)_?\d+$"),
    ("repair", r".+(?P<prefix>_split)\d+$"),
    ("hold", r"hold\d+$"),
    ("spares", r"spare_"),
    ("antenna_diodes", r"ANTENNA"),
    ("fill", r"FILLER|TAP|PHY"),
]
NAMES = [(key, re.compile(pattern)) for key, pattern in NAMES]

# Masters decide the cells that no name claims. The resizer names a tie after the cell that it holds
# (u_macro_12345 beside an SRAM), so ties go by their master.
MASTERS = [
    ("fill", r"sg13g2_(?:fill|decap)"),
    ("antenna_diodes", r"sg13g2_antenna"),
    ("clock_gates", r"sg13g2_\w*lgcp"),
    ("ties", r"sg13g2_tie(?:lo|hi)$"),
    ("flops", r"sg13g2_(?:s?df|dl[hl])"),
]
MASTERS = [(key, re.compile(pattern)) for key, pattern in MASTERS]

# Synthesis names its own cells _N_ and its registers after the RTL's, with a $ suffix
SYNTHESIS = re.compile(r"(?:^|\.)_\d+_$|\$")

VERILOG_NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(VERILOG_NAME + r"\s+" + VERILOG_NAME + r"\s*\($")
DECLARATION = re.compile(r"(?:input|output|inout|wire|reg|assign|supply[01])\b")


class Failure(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO":
                        macro = fields[1]
                    elif macro and fields[0] == "END" and fields[1:] == [macro]:
                        macro = None
                    elif macro and fields[0] == "SIZE":
                        sizes[macro] = float(fields[1]) * float(fields[3])
                    elif macro and fields[:2] == ["CLASS", "BLOCK"]:
                        blocks.add(macro)
        except (OSError, ValueError, IndexError) as error:
            raise Failure(f"input: cannot read {path}: {error}")
    return sizes, blocks


def read_def(path):
    cells = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        else:
            raise Failure(f"parse: {path} has no COMPONENTS section")

        statement = []
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            statement += line.split()
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise Failure(f"parse: {path}: component not understood: {' '.join(statement)[:120]}")
            cells.append((re.sub(r"\\(.)", r"\1", statement[1]), statement[2]))
            statement = []
        else:
            raise Failure(f"parse: {path} ends inside COMPONENTS")
    if len(cells) != expected:
        raise Failure(f"parse: {path} declares {expected} components and holds {len(cells)}")
    return cells


def read_verilog(path):
    cells = []
    modules = 0
    state = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text or text.startswith("//") or (text.startswith("/*") and text.endswith("*/")):
                continue
            if state == "pins":
                if text == ");":
                    state = "module"
                elif not text.startswith("."):
                    raise Failure(f"parse: {path}:{number}: not a pin of the instance above: {text[:120]}")
            elif state in ("header", "statement"):
                if text.endswith(";"):
                    state = "module"
            elif text.startswith("module "):
                modules += 1
                state = "module" if text.endswith(";") else "header"
            elif state == "module" and text == "endmodule":
                state = None
            elif state == "module" and DECLARATION.match(text):
                state = "module" if text.endswith(";") else "statement"
            elif state == "module" and INSTANCE.match(text):
                master, name = INSTANCE.match(text).groups()
                cells.append((name.lstrip("\\"), master))
                state = "pins"
            else:
                raise Failure(f"parse: {path}:{number}: line not understood: {text[:120]}")
    if modules != 1:
        raise Failure(f"parse: {path} holds {modules} modules where a flat netlist has one")
    if state is not None:
        raise Failure(f"parse: {path} ends inside its module")
    return cells


def classify(name, master, blocks):
    for key, pattern in NAMES:
        found = pattern.match(name)
        if found:
            return key, found.groupdict().get("prefix")
    if master in blocks:
        return "macros", None
    for key, pattern in MASTERS:
        if pattern.match(master):
            return key, None
    if SYNTHESIS.search(name):
        return "logic", None
    return None, None


def breakdown(stage, cells, sizes, blocks):
    counts = Counter()
    areas = defaultdict(float)
    unknown = []
    missing = Counter()
    for name, master in cells:
        key, prefix = classify(name, master, blocks)
        if master not in sizes:
            missing[master] += 1
        elif key is None:
            unknown.append((name, master))
        else:
            for item in [key, f"{key}:{prefix}"] if prefix else [key]:
                counts[item] += 1
                areas[item] += sizes[master]

    # Refuse a breakdown that would leave cells out
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common())
        raise Failure(f"lef: {stage} uses masters without a LEF size: {listed}")
    if unknown:
        lines = [f"unclassified: cells of {stage} in no class: {len(unknown)}"]
        lines += [f"  {name} {master}" for name, master in unknown[:20]]
        prefixes = Counter(re.match(r"[^\d\[\].]*", name).group() for name, _ in unknown)
        lines += [f"  prefix {prefix or '(none)'}: {count}" for prefix, count in prefixes.most_common()]
        raise Failure("\n".join(lines))

    # Sum the standard cells, the SRAMs aside
    for key, _ in CLASSES:
        if key not in ("fill", "macros"):
            counts["total_without_fill"] += counts[key]
            areas["total_without_fill"] += areas[key]
    counts["total_with_fill"] = counts["total_without_fill"] + counts["fill"]
    areas["total_with_fill"] = areas["total_without_fill"] + areas["fill"]
    return counts, areas


def rows(results):
    prefixes = sorted({key for counts, _ in results.values() for key in counts if key.startswith("repair:")},
                      key=lambda key: -max(counts[key] for counts, _ in results.values()))
    for key, label in CLASSES:
        if key == "fill":
            yield "total_without_fill", "total without fill, decap and taps"
        yield key, label
        if key == "repair":
            for prefix in prefixes:
                yield prefix, "  " + prefix.split(":")[1]
        if key == "fill":
            yield "total_with_fill", "total with fill, decap and taps"


def main():
    parser = argparse.ArgumentParser(description="Cell count and area by class, stage by stage")
    parser.add_argument("--lef", action="append", help="LEF with the cells' sizes (the kit's cell LEF by default)")
    parser.add_argument("--tsv", help="write the figures to this file")
    parser.add_argument("stages", nargs="+", help="a stage's DEF or the synthesized netlist (.v)")
    args = parser.parse_args()

    results = {}
    try:
        # Take the cell sizes from the kit's cell LEF unless told otherwise
        if not args.lef:
            if not (os.environ.get("PLATFORM_DIR") or os.environ.get("FLOW_HOME")):
                raise Failure("input: no LEF given, and neither PLATFORM_DIR nor FLOW_HOME is set")
            platform = os.environ.get("PLATFORM_DIR") or f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"
            args.lef = [f"{platform}/lef/sg13g2_stdcell.lef"]
        sizes, blocks = read_lefs(args.lef)

        # Read each stage, named by its folder
        for path in args.stages:
            stage = os.path.basename(os.path.dirname(os.path.abspath(path)))
            if stage in results:
                raise Failure(f"input: two stages named {stage}")
            start = time.time()
            try:
                cells = read_verilog(path) if path.endswith(".v") else read_def(path)
            except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
                raise Failure(f"input: cannot read {path}: {error}")
            results[stage] = breakdown(stage, cells, sizes, blocks)
            print(f"cell classes: {stage}, {len(cells)} cells from {path} in {time.time() - start:.1f} s",
                  file=sys.stderr)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)

    # Print the table, count and area side by side
    width = 36
    print(f"{'':<{width}}" + "".join(f"{stage:>22}" for stage in results))
    print(f"{'class':<{width}}" + "".join(f"{'cells':>9}{'area um2':>13}" for _ in results))
    table = list(rows(results))
    for key, label in table:
        figures = "".join(f"{counts[key]:>9}{areas[key]:>13.1f}" for counts, areas in results.values())
        print(f"{label:<{width}}{figures}")

    # Write one row a stage and class for the run records
    if args.tsv:
        with open(args.tsv, "w") as tsv:
            tsv.write("stage\tclass\tcells\tarea_um2\n")
            for stage, (counts, areas) in results.items():
                for key, _ in table:
                    tsv.write(f"{stage}\t{key}\t{counts[key]}\t{areas[key]:.2f}\n")
        print(f"cell classes: figures in {args.tsv}", file=sys.stderr)


if __name__ == "__main__":
    main()
