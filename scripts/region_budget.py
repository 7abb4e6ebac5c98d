#!/usr/bin/env python3
"""Region budget of a level's floorplan from the cell area of each unit on a reference layout.

The reference is the final layout of release 1.3 with the sign-off's instance list of the same
layout. Each cell is given its unit (scripts/unit_map.py) and the region of the reference floorplan
that its centre lies in. Each region's content then goes to the region of the same name in the
level's floorplan, and what exceeds the placer's target density there spills to the regions that
--spill names, in order. The budget passes when every region ends at or under the density.
With --placed, the level's own placement is counted in the same regions beside the budget.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map

UNITS = [
    ("filter lanes", r"u_filter\."),
    ("capture", r"u_capture\."),
    ("alignment", r"u_align\."),
    ("LMS engine", r"u_lms\."),
    ("sequencer", r"u_seq\."),
    ("coefficient store", r"u_coef\."),
    ("ring node", r"u_ring\.|u_ring_rst_sync\."),
    ("at u_tx_ram0", r"u_tx_ram0\."),
    ("at u_tx_ram1", r"u_tx_ram1\."),
    ("at u_fb_ram0", r"u_fb_ram0\."),
    ("at u_fb_ram1", r"u_fb_ram1\."),
    ("at u_coef_ram", r"u_coef_ram\."),
    ("clock tree, core reset, ties", r"u_core_rst_sync\."),
]
OUTSIDE = "outside every region"


def fail(message):
    print(f"FAIL region budget: {message}")
    sys.exit(1)


def read_regions(path):
    regions = collections.OrderedDict()
    for line in open(path):
        words = line.split()
        if len(words) != 6 or words[0] != "region":
            fail(f"unparsed line in {path}: {line.strip()[:80]}")
        regions.setdefault(words[1], []).append(tuple(float(word) for word in words[2:]))
    if not regions:
        fail(f"no regions in {path}")
    return regions


def region_of(regions, x, y):
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return OUTSIDE


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def cell_areas(layout, masters, regions):
    """Area of each unit in each region, and the total, for the standard cells of a layout."""
    unit, physical, _ = unit_map.assign_units(layout, masters, [pattern for _, pattern in UNITS], len(UNITS) - 1)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    dbu = layout["dbu"]
    for name, cell in layout["cells"].items():
        master = masters[cell["master"]]
        if name in physical or master["class"] == "BLOCK":
            continue
        width, height = master["size"]
        place = region_of(regions, cell["x"] / dbu + width / 2, cell["y"] / dbu + height / 2)
        table[UNITS[unit[name]][0]][place] += width * height
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="final DEF of the reference layout")
    parser.add_argument("--instances", required=True, help="the sign-off's instance list of the reference")
    parser.add_argument("--reference-regions", required=True)
    parser.add_argument("--regions", required=True, help="the level's regions, from its floorplan stage")
    parser.add_argument("--density", type=float, required=True)
    parser.add_argument("--spill", action="append", default=[], help="REGION:TO,TO,...")
    parser.add_argument("--placed", help="the level's placed DEF, counted in its regions")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = unit_map.read_lefs(arguments.lefs)
    reference = unit_map.read_def(arguments.reference)
    reference_regions = read_regions(arguments.reference_regions)
    regions = read_regions(arguments.regions)
    if list(reference_regions) != list(regions):
        fail("the two floorplans name other regions")

    # The instance list and the layout must hold the same cells.
    listed = {}
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{arguments.instances} has another header")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"unparsed instance line: {line.strip()[:80]}")
            listed[unit_map.unescape(words[0])] = words[1]
    placed = {name: cell["master"] for name, cell in reference["cells"].items()}
    if listed != placed:
        missing = sorted(set(placed) ^ set(listed))[:3]
        fail(f"the instance list and the layout differ ({len(set(placed) ^ set(listed))} instances, such as {missing})")

    table = cell_areas(reference, masters, reference_regions)
    total = sum(sum(row.values()) for row in table.values())
    names = list(regions) + [OUTSIDE]
    out = []
    out.append(f"reference: {arguments.reference}, {len(listed)} instances, standard cells {total:.1f} um2")
    out.append("")
    out.append("Cell area of each unit by region of the reference floorplan, um2")
    out.append(f"{'unit':30s}" + "".join(f"{name[:14]:>15s}" for name in names) + f"{'total':>10s}")
    for label, _ in UNITS:
        row = table[label]
        out.append(f"{label:30s}" + "".join(f"{row[name]:15.1f}" for name in names) + f"{sum(row.values()):10.1f}")
    out.append(f"{'all':30s}" + "".join(f"{sum(table[label][name] for label, _ in UNITS):15.1f}" for name in names)
               + f"{total:10.1f}")
    if sum(table[label][OUTSIDE] for label, _ in UNITS) > 0.02 * total:
        fail("more than 2% of the reference's cell area lies outside its regions")

    # BUDGET
    demand = collections.OrderedDict((name, sum(table[label][name] for label, _ in UNITS)) for name in regions)
    capacity = collections.OrderedDict((name, area(boxes) * arguments.density) for name, boxes in regions.items())
    moved = []
    for rule in arguments.spill:
        source, _, targets = rule.partition(":")
        if source not in regions or not targets or any(target not in regions for target in targets.split(",")):
            fail(f"unparsed spill rule {rule}")
        for target in targets.split(","):
            excess = demand[source] - capacity[source]
            room = capacity[target] - demand[target]
            if excess <= 0 or room <= 0:
                continue
            amount = min(excess, room)
            demand[source] -= amount
            demand[target] += amount
            moved.append(f"{amount:.1f} um2 from {source} to {target}")
    out.append("")
    out.append(f"Budget of the level's floorplan at the placer's target density of {arguments.density:.2f}")
    out.append("spilled: " + ("; ".join(moved) if moved else "nothing"))
    actual = None
    if arguments.placed:
        actual = cell_areas(unit_map.read_def(arguments.placed), masters, regions)
    out.append(f"{'region':24s}{'rows um2':>10s}{'reference':>11s}{'budget':>10s}{'density':>9s}"
               + (f"{'placed':>10s}{'density':>9s}" if actual else ""))
    failures = []
    for name, boxes in regions.items():
        rows = area(boxes)
        line = (f"{name:24s}{rows:10.1f}{sum(table[label][name] for label, _ in UNITS):11.1f}"
                f"{demand[name]:10.1f}{demand[name] / rows:9.3f}")
        if actual:
            here = sum(actual[label][name] for label, _ in UNITS)
            line += f"{here:10.1f}{here / rows:9.3f}"
        out.append(line)
        if demand[name] > capacity[name] + 0.05:
            failures.append(f"{name} {demand[name] / rows:.3f}")
    rows_total = sum(area(boxes) for boxes in regions.values())
    out.append(f"{'all regions':24s}{rows_total:10.1f}{total:11.1f}{sum(demand.values()):10.1f}"
               f"{sum(demand.values()) / rows_total:9.3f}")
    verdict = "FAIL" if failures else "PASS"
    out.append("")
    out.append(f"{verdict} region budget: " + (f"over {arguments.density:.2f} in " + ", ".join(failures) if failures
                                               else f"every region at or under {arguments.density:.2f}"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
