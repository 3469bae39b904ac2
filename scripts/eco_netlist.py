#!/usr/bin/env python3
"""Scan-ready copy of a synthesized netlist for the ECO on a routed layout."""
import argparse
import re
import sys
from pathlib import Path

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
INSTANCE = re.compile(r"^(\s+)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def net_text(net):
    return net + " " if net.startswith("\\") else net


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            index, clock, length = line.split()[1:4]
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain(line))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {chain['index']}: {len(chain['flops'])} flops listed, {chain['length']} stated")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--chains", type=Path, required=True, help="scan chains of the released layout")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--new-flops", type=Path, required=True, help="list of flops that no chain holds")
    parser.add_argument("--prefix", default="eco", help="prefix of the gate names, one that no earlier ECO used")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    chains = read_chains(arguments.chains)

    # FLOPS AND THEIR OUTPUTS
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), plain(match.group(3)), match.group(4)
        instances[name] = (master, dict((pin, net.strip()) for pin, net in CONNECTION.findall(body)))
    flops = {name for name, (master, _) in instances.items() if master in SCAN_TWINS}

    # SCAN INPUTS BY CHAIN ORDER
    scan_data = {}
    chain_end = {}
    chained = set()
    for chain in chains:
        previous = f"scan_in[{chain['index']}]"
        for name in chain["flops"]:
            if name not in flops:
                sys.exit(f"chain {chain['index']}: {name} is not a flop of the new netlist")
            scan_data[name] = previous
            previous = instances[name][1]["Q"]
            chained.add(name)
        chain_end[chain["index"]] = previous
    new_flops = sorted(flops - chained)
    for name in new_flops:
        scan_data[name] = "1'b0"

    # RESET DRIVERS
    # Synthesis may build a reset's test bypass as an inverted mux of inverted
    # inputs where the release has a plain mux. The layout update then builds
    # a new reset tree beside the released one, so the mux is written back in
    # the plain form: its data inputs skip their inverters and the inverter
    # after it becomes a buffer.
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in ("X", "Y"):
            if pin in pins:
                driver[pins[pin]] = name
    reset_nets = {pins["RESET_B"] for master, pins in instances.values() if "RESET_B" in pins}
    retyped = {}
    rewired = {}
    for net in sorted(reset_nets):
        name = driver.get(net)
        while name and instances[name][0].startswith("sg13g2_buf_"):
            name = driver.get(instances[name][1]["A"])
        if not name or instances[name][0] != "sg13g2_inv_1":
            continue
        mux = driver.get(instances[name][1]["A"])
        if not mux or not instances[mux][0].startswith("sg13g2_mux2_"):
            continue
        arms = [driver.get(instances[mux][1][pin]) for pin in ("A0", "A1")]
        if not all(arm and instances[arm][0].startswith("sg13g2_inv_") for arm in arms):
            continue
        retyped[name] = "sg13g2_buf_1"
        rewired[mux] = {pin: instances[arm][1]["A"] for pin, arm in zip(("A0", "A1"), arms)}
    print(f"{len(retyped)} reset muxes written in the plain form")

    # REWRITE
    # Gates take a prefix, because the layout update removes a released gate
    # before it adds one, and a new gate could take the name of one it removed.
    def rewrite(match):
        indent, master, raw_name, body = match.groups()
        name = plain(raw_name)
        if re.fullmatch(r"_\d+_", name) and name not in flops:
            raw_name = arguments.prefix + name + " "
        if name in retyped:
            pins = instances[name][1]
            return f"{indent}{retyped[name]} {raw_name}(.X({net_text(pins['Y'])}), .A({net_text(pins['A'])}));"
        if name in rewired:
            pins = dict(instances[name][1], **rewired[name])
            return f"{indent}{master} {raw_name}(" + ", ".join(f".{pin}({net_text(net)})" for pin, net in pins.items()) + ");"
        if name in flops:
            body = body.rstrip() + f",\n    .SCD({net_text(scan_data[name])}),\n    .SCE(scan_en)\n  "
            return f"{indent}{SCAN_TWINS[master]} {raw_name}({body});"
        connections = dict((pin, net.strip()) for pin, net in CONNECTION.findall(body))
        port = re.fullmatch(r"scan_out\[(\d+)\]", connections.get("X", ""))
        if port:
            body = body.replace(f".A({connections['A']})", f".A({net_text(chain_end[int(port.group(1))])})")
        return f"{indent}{master} {raw_name}({body});"

    arguments.out.write_text(INSTANCE.sub(rewrite, text))
    arguments.new_flops.write_text("".join(name + "\n" for name in new_flops))
    print(f"{len(flops)} flops, {len(chained)} in {len(chains)} chains, {len(new_flops)} new")


if __name__ == "__main__":
    main()
