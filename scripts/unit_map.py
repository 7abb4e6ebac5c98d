"""Cells of a placed DEF and the design unit that each belongs to.

The flat netlist keeps the unit's name on registers, clock gates and SRAMs only. Every other cell
takes the unit of the nearest named cells in its fan-out, and failing that in its fan-in, as the
layout picture and the region budget both count them.
"""
import collections
import re


def read_lefs(paths):
    """Size, class and output pins of every master in the LEF files."""
    masters = {}
    for lef in paths:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "outputs": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:-1])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    """Escapes in names are dropped, so that bus bits read as in the RTL."""
    return name.replace("\\", "")


def read_def(path):
    """Units, die, rows, placed cells and net connections of a DEF (placement and connectivity only)."""
    section = None
    dbu = 1000
    die = None
    rows = []
    cells = {}
    nets = []
    statement = ""
    collecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = words.index("(")
            cells[unescape(words[1])] = {"master": words[2], "x": int(words[place + 1]), "y": int(words[place + 2])}
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                collecting = True
                words = words[2:]
            if not collecting:
                continue
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    collecting = False
                    break
                if word == "(":
                    nets[-1].append((unescape(words[index + 1]), words[index + 2]))
    if die is None or not rows or not cells:
        raise SystemExit(f"{path}: no die, rows or components")
    return {"dbu": dbu, "die": die, "rows": rows, "cells": cells, "nets": nets}


def core_box(rows):
    """The core as the rows span it."""
    row_bottoms = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_bottoms, row_bottoms[1:]))
    return [min(row[0] for row in rows), row_bottoms[0], max(row[2] for row in rows), row_bottoms[-1] + row_height]


def assign_units(layout, masters, patterns, other):
    """The unit index of every cell but fill, decap and taps, and counts of how each was found.

    patterns: one regular expression for each unit, matched against the start of the name. Ties
    and the clock tree take the unit other. Returns (unit, physical, counts).
    """
    cells, nets = layout["cells"], layout["nets"]
    compiled = [re.compile(pattern) for pattern in patterns]

    # GRAPH
    # Drivers and sinks of every net, by instance. Ports are left out.
    drives = collections.defaultdict(list)
    driven_by = collections.defaultdict(list)
    for net in nets:
        drivers = [inst for inst, pin in net if inst != "PIN" and pin in masters[cells[inst]["master"]]["outputs"]]
        sinks = [(inst, pin) for inst, pin in net if inst != "PIN" and pin not in masters[cells[inst]["master"]]["outputs"]]
        for driver in drivers:
            for sink, pin in sinks:
                drives[driver].append((sink, pin))
                driven_by[sink].append(driver)

    # NAMED CELLS
    unit = {}
    physical = set()
    for name, cell in cells.items():
        kind = masters[cell["master"]]["class"]
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            physical.add(name)
        elif kind in ("CORE TIELOW", "CORE TIEHIGH"):
            unit[name] = other
        else:
            for index, pattern in enumerate(compiled):
                if pattern.match(name):
                    unit[name] = index
                    break
    named = len(unit)

    # CLOCK TREE
    # Every unnamed cell reached from the clock ports through buffers, inverters and clock gates.
    # Named clock gates keep their unit.
    clock_tree = set()
    frontier = [inst for net in nets if ("PIN", "clk") in net or ("PIN", "ring_clk") in net
                for inst, pin in net if inst != "PIN"]
    seen = set()
    while frontier:
        inst = frontier.pop()
        if inst in seen:
            continue
        seen.add(inst)
        master = cells[inst]["master"]
        if not master.startswith(("BUF", "INV", "ICG")):
            continue
        if inst not in unit:
            unit[inst] = other
            clock_tree.add(inst)
        frontier.extend(sink for sink, pin in drives[inst])

    # UNNAMED CELLS
    # A breadth-first search that stops at labelled cells (every register is one), by majority
    # where several are equally near, the lower unit winning a tie.
    def spread(neighbours):
        assigned = split = 0
        frontier = sorted(name for name in unit if name not in clock_tree)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other_cell in neighbours[name]:
                    if other_cell not in unit and other_cell not in physical:
                        votes[other_cell][unit[name]] += 1
            for other_cell, count in votes.items():
                unit[other_cell] = min(count, key=lambda index: (-count[index], index))
                split += len(count) > 1
            assigned += len(votes)
            frontier = sorted(votes)
        return assigned, split

    by_fanout, split_fanout = spread(driven_by)
    by_fanin, split_fanin = spread({name: [sink for sink, pin in drives[name]] for name in cells})
    unassigned = [name for name in cells if name not in unit and name not in physical]
    for name in unassigned:
        unit[name] = other
    counts = {"cells": len(cells), "physical": len(physical), "named": named, "clock_tree": len(clock_tree),
              "by_fanout": by_fanout, "by_fanin": by_fanin, "unassigned": len(unassigned),
              "split": split_fanout + split_fanin}
    return unit, physical, counts
