#!/usr/bin/env python3
"""Splice the wiring of rerouted nets into a layout whose other nets keep their wires."""

import argparse
import re
import sys


def net_entries(lines):
    """Each net's lines in the NETS section, by name, with the section's bounds"""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        if current is None:
            sys.exit(f"splice: line {i + 1} lies outside any net")
        entries[current].append(line)
    return start, end, order, entries


def pin_count(entry):
    """Pins of a net, from its lines ahead of the first + statement"""
    text = ""
    for line in entry:
        if line.lstrip().startswith("+"):
            break
        text += line
    return len(re.findall(r"\( \S+ \S+ \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF whose touched nets are unrouted")
    parser.add_argument("rerouted", help="DEF in which only the touched nets are regular nets")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", required=True, help="files with one net to take a line")
    parser.add_argument("--start", help="DEF before the change, to count the nets whose lines changed")
    args = parser.parse_args()

    touched = sorted({name for path in args.nets for name in open(path).read().split() if name})
    layout = open(args.layout).read().split("\n")
    rerouted = open(args.rerouted).read().split("\n")
    start, end, order, entries = net_entries(layout)
    _, _, rerouted_order, rerouted_entries = net_entries(rerouted)

    # Every net to take must be routed in the rerouted layout
    missing = [name for name in touched if name not in rerouted_entries]
    if missing:
        sys.exit(f"splice: FAIL, nets missing from {args.rerouted}: {missing}")
    unrouted = [name for name in touched if not any("ROUTED" in line for line in rerouted_entries[name])
                and pin_count(rerouted_entries[name]) > 1]
    if unrouted:
        sys.exit(f"splice: FAIL, {len(unrouted)} touched nets have no wires: {unrouted}")

    # Replace each touched net's entry and keep every other line as it was
    print(f"splice: {len(order)} nets, {len(touched)} taken from {args.rerouted}")
    for name in touched:
        if name not in entries:
            sys.exit(f"splice: FAIL, {name} is not a net of {args.layout}")
        entries[name] = rerouted_entries[name]
    body = [line for name in order for line in entries[name]]
    output = layout[:start + 1] + body + layout[end:]
    with open(args.output, "w") as channel:
        channel.write("\n".join(output))
    print(f"splice: wrote {args.output}")

    # Only the nets taken may differ from the layout before the change
    if args.start:
        _, _, start_order, start_entries = net_entries(open(args.start).read().split("\n"))
        changed = [name for name in order if entries[name] != start_entries.get(name)]
        others = [name for name in changed if name not in touched]
        print(f"splice: {len(changed)} nets differ from {args.start}, {len(others)} of them not taken: {others[:20]}")
        new_nets = [name for name in order if name not in start_entries]
        print(f"splice: {len(new_nets)} new nets")
        if others:
            sys.exit("splice: FAIL, nets that were not routed again differ from the start")


if __name__ == "__main__":
    main()
