#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

CATEGORIES = [
    "SRAM, Liberty",
    "SRAM, added by the analysis",
    "clock tree buffers",
    "clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
]
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clk_trunk|clone_\d+_clk|sram_clock|clkload)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
NO_POWER = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")


def fail(message):
    sys.exit(f"FAIL power split: {message}")


def category(name, cell, macros):
    if cell in macros:
        return "SRAM, Liberty"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_BUFFER.match(name):
        return "clock tree buffers"
    if re.match(r"^(SDFH|DFFH|DFF|SDF)", cell):
        return "registers"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    return "combinational logic"


def clock_energy(liberty):
    # The clock pin's rise and fall energies; the analysis counts each transition at their mean.
    opener = gzip.open if liberty.suffix == ".gz" else open
    with opener(liberty, "rt") as handle:
        text = handle.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(bus|pin)\s*\(", text, flags=re.S)
    if not pin:
        fail(f"no clk pin in {liberty}")
    energies = [float(re.search(r'values\s*\(\s*"([^,"]+)', block).group(1))
                for block in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*\}", pin.group(1))]
    if len(energies) != 2:
        fail(f"clk of {liberty} has {len(energies)} power tables, not a rise and a fall")
    return sum(energies) / 2 * 1e-12


def activities(script):
    rates = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    with open(script) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    if not (folder / "report.json").is_file():
        fail(f"no report.json in {folder}")
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"no {key} in {folder / 'report.json'}")

    energies = {Path(lib).name.split(".")[0]: clock_energy(Path(lib)) for lib in arguments.macro_libs}
    totals = {name: [0, 0.0] for name in CATEGORIES}
    macros = {}
    with open(folder / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("the instance list has another header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instance line: {line.strip()[:80]}")
            name, cell = fields[:2]
            total = float(fields[5])
            if NO_POWER.match(cell) and total == 0.0:
                continue
            group = category(name, cell, energies)
            totals[group][0] += 1
            totals[group][1] += total * 1e3
            if group == "SRAM, Liberty":
                macros[name] = (cell, total * 1e3)

    liberty = totals["SRAM, Liberty"][1]
    totals["SRAM, added by the analysis"] = [len(macros), figures["macro_power_mw"] - liberty]
    summed = sum(power for count, power in totals.values())
    if abs(summed - figures["power_mw"]) > 0.01:
        fail(f"the categories add up to {summed:.3f} mW, the run reports {figures['power_mw']:.3f} mW")

    rates = activities(folder / "activity" / "activity.tcl")
    lines = ["Category                          Cells   Power (mW)  Share",
             "--------------------------------  ------  ----------  ------"]
    for name in CATEGORIES:
        count, power = totals[name]
        lines.append(f"{name:<32}  {count:>6}  {power:>10.3f}  {100 * power / summed:5.1f}%")
    lines.append(f"{'total':<32}  {sum(c for c, p in totals.values()):>6}  {summed:>10.3f}  100.0%")
    lines += ["", "SRAM                Cell              Liberty (mW)  Clock edges (GHz)  Clock pin (mW)",
              "------------------  ----------------  ------------  -----------------  --------------"]
    for name in sorted(macros):
        cell, power = macros[name]
        pin = f"{name}.clk"
        if pin not in rates:
            fail(f"no activity for {pin}")
        clock = energies[cell] * rates[pin] * 1e3
        lines.append(f"{name:<18}  {cell:<16}  {power:>12.3f}  {rates[pin] / 2e9:>17.3f}  {clock:>14.3f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
