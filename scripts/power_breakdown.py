#!/usr/bin/env python3
"""Power of a sign-off power run by group and by unit, and the clock loads that take every edge."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

UNITS = [
    ("input", re.compile(r"u_input\.")),
    ("ffe", re.compile(r"g_lane\[\d\]\.u_ffe\.")),
    ("bmu", re.compile(r"u_bmu\.")),
    ("acs", re.compile(r"u_acs\.")),
    ("output", re.compile(r"u_output\.")),
    ("survivor", re.compile(r"u_survivor\.")),
    ("lms", re.compile(r"u_hist_[a-d]\.")),
    ("cfg_sym", re.compile(r"u_cfg_sym\.")),
    ("cfg", re.compile(r"u_cfg\.|u_mgmt_reset_sync\.|u_sym_active_sync\.")),
    ("reset", re.compile(r"u_sym_reset_sync\.")),
]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat structural netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "module", "//")):
            continue
        match = statement.match(chunk + ");" if not chunk.endswith(")") else chunk + ";")
        if not match:
            sys.exit(f"unparsed netlist statement: {chunk[:120]}")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        instances[name] = (cell, {pin: clean(net) for pin, net in connection.findall(pins)})
    if not instances:
        sys.exit(f"no instance read from {path}")
    return instances


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = Path(path).read_text().splitlines()
    # the annotation loop that follows the table
    if not lines or not lines[-6].startswith("foreach {objects setter}"):
        sys.exit(f"{path}: the annotation loop is not where it was expected")
    for line in lines[:-6]:
        match = entry.match(line)
        if not match:
            sys.exit(f"unparsed activity line: {line[:120]}")
        activity[clean(match.group(1))] = float(match.group(2))
    return activity


def analyse(run):
    """Netlist, activity, power and unit of every instance of one power run."""
    run = Path(run)
    report = json.loads((run / "report.json").read_text())
    if report["checks"].get("power", {}).get("status") != "pass":
        sys.exit(f"{run}: the power check did not pass")
    instances = read_netlist(run / "layout/final.v")
    activity = read_activity(run / "activity/activity.tcl")
    power = {}
    with open(run / "power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[clean(row["instance"])] = float(row["total_w"]) * 1e3
    missing = [name for name in instances if name not in power]
    if missing:
        sys.exit(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not (MACRO.match(cell) and "DOUT" in pin):
                loads[net].append((name, pin))

    # Units of unnamed cells follow the named cells that their outputs reach
    units = {name: unit_of(name) for name in instances}
    port_units = {"td_": "output", "dec_": "survivor", "cfg_": "cfg"}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and units[name] is None:
                for prefix, unit in port_units.items():
                    if net.startswith(prefix):
                        units[name] = unit
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in instances.items():
            if units[name] is not None:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load, _ in loads[net]:
                        if units[load] is not None:
                            votes[units[load]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
    return report, instances, activity, power, loads, units


def group_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if FLOP.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell) or name.startswith(("clkbuf", "clkload")):
        return "clock network"
    return "combinational"


def clock_leaves(instances, loads):
    """Clock buffers and gates that drive a flop or an SRAM, with their output pin and net."""
    for name, (cell, pins) in instances.items():
        if not name.startswith("clkbuf") and not CLOCK_GATE.match(cell):
            continue
        pin = "GCLK" if "GCLK" in pins else ("X" if "X" in pins else "Y")
        out = pins.get(pin)
        if out is None:
            continue
        if any(FLOP.match(instances[load][0]) or MACRO.match(instances[load][0]) for load, _ in loads[out]):
            yield name, pin, out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run that holds the power check")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    report, instances, activity, power, loads, units = analyse(args.run)
    figures = report["figures"]

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell) and power[name] == 0.0:
            continue
        group = group_of(name, cell)
        unit = units[name]
        if group == "clock network" and not CLOCK_GATE.match(cell):
            unit = "clock tree"
        table[unit or "other"][group] += power[name]

    # Loads that take every edge
    reference = {clock: activity[clock] for clock in ("clk_sym", "clk_mgmt")}
    every_edge = collections.Counter()
    flops = collections.Counter()
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell):
            domain = "clk_mgmt" if units[name] == "cfg" else "clk_sym"
            flops[domain] += 1
            if activity.get(f"{name}.CLK", 0.0) >= 0.95 * reference[domain]:
                every_edge[domain] += 1
    leaves = 0
    leaves_every_edge = 0
    for name, pin, out in clock_leaves(instances, loads):
        leaves += 1
        mgmt = any(units[load] == "cfg" for load, _ in loads[out])
        if activity.get(f"{name}.{pin}", 0.0) >= 0.95 * reference["clk_mgmt" if mgmt else "clk_sym"]:
            leaves_every_edge += 1

    groups = ["clock network", "registers", "combinational", "macros"]
    print(f"run {report['name']}: {figures['power_mw']:.2f} mW over {figures['workload_ns']:.0f} ns")
    print(f"sign-off groups: clock {figures['clock_power_mw']:.2f}, registers "
          f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
          f"macros {figures['macro_power_mw']:.2f} mW")
    print(f"{'unit':14s}" + "".join(f"{g:>15s}" for g in groups) + f"{'total':>10s}")
    totals = collections.defaultdict(float)
    order = [u for u, _ in UNITS] + ["clock tree", "other"]
    for unit in order:
        if unit not in table:
            continue
        row = table[unit]
        for g in groups:
            totals[g] += row[g]
        print(f"{unit:14s}" + "".join(f"{row[g]:15.2f}" for g in groups) + f"{sum(row.values()):10.2f}")
    print(f"{'sum':14s}" + "".join(f"{totals[g]:15.2f}" for g in groups) + f"{sum(totals.values()):10.2f}")
    for domain in ("clk_sym", "clk_mgmt"):
        print(f"flops on {domain}: {flops[domain]}, taking every edge {every_edge[domain]}")
    print(f"clock leaves (buffers and gates driving flops or SRAMs): {leaves}, taking every edge {leaves_every_edge}")
    if args.json:
        Path(args.json).write_text(json.dumps({
            "power_mw": figures["power_mw"],
            "units": {u: dict(table[u]) for u in table},
            "flops": dict(flops), "flops_every_edge": dict(every_edge),
            "leaves": leaves, "leaves_every_edge": leaves_every_edge}, indent=1))


if __name__ == "__main__":
    main()
