#!/usr/bin/env python3
"""Cells by unit from a hierarchical netlist"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\($")
MODULE = re.compile(r"^module\s+(\\?[^\s(]+)")


def read_netlist(path):
    """Each module's instances as (type, name) pairs"""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in ("module", "input", "output", "wire"):
                modules[current].append(found.group(1).lstrip("\\"))
    return modules


def unit_name(module):
    """A module's variants (name$1, name__hash) count with the module"""
    return re.split(r"\$|__", module)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py NETLIST TOP")
    modules = read_netlist(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"cell count: no module {top} in {sys.argv[1]}")

    # Count each unit's own cells over all its places, and the macros apart
    cells = defaultdict(int)
    registers = defaultdict(int)
    places = defaultdict(int)
    macros = defaultdict(int)

    def visit(module):
        unit = unit_name(module)
        places[unit] += 1
        for kind in modules[module]:
            if kind in modules:
                visit(kind)
            elif kind.startswith("RM_"):
                macros[kind] += 1
            else:
                cells[unit] += 1
                if re.match(r"sg13g2_s?df", kind):
                    registers[unit] += 1

    visit(top)
    total = sum(cells.values())
    print(f"{'unit':<20} {'places':>6} {'cells':>8} {'registers':>9} {'share':>6}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<20} {places[unit]:>6} {cells[unit]:>8} {registers[unit]:>9} {100.0 * cells[unit] / total:>5.1f}%")
    print(f"{'total':<20} {'':>6} {total:>8} {sum(registers.values()):>9}")
    for macro, count in sorted(macros.items()):
        print(f"macro {macro}: {count}")


if __name__ == "__main__":
    main()
