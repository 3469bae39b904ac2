#!/usr/bin/env python3
"""Check that an ECO kept the released scan links on their released drivers.

For every scan flop of the released netlist, the net that carries its scan
data to the next scan input or scan-out buffer is traced back through
buffers, delay cells and inverter pairs. In the changed netlist the flop's
link must leave from the same net, whatever it now feeds, so the flop's own
output keeps its released load. The one exception is a released link that
was the flop's output net itself and now starts at a new scan buffer hung
on that net.

Exit status 0 when every link is kept; 1 when one is not, or when a netlist
holds no scan flop or no flop is common to both, so that a wrong input never
reads as a clean result.
"""
import argparse
import re
import sys

CELL = re.compile(r'\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*);')
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
PASS_THROUGH = ('sg13g2_buf', 'sg13g2_dlygate')
INVERTER = 'sg13g2_inv'
NEW_SCAN_BUFFER = ('eco_scan_buffer_', 'r14_scan_buffer_')


def load(path):
    text = open(path).read()
    flops, drivers, scan_loads, fanout = {}, {}, [], {}
    for cell, inst, body in CELL.findall(text):
        inst = inst.lstrip('\\')
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin not in ('Q', 'Q_N', 'X', 'Y'):
                fanout.setdefault(net, set()).add((inst, pin))
        if 'SCD' in pins:
            flops[inst] = pins
            scan_loads.append((inst, pins['SCD']))
        elif inst.startswith('scan_out_buffer_') and 'A' in pins:
            scan_loads.append((inst, pins['A']))
        for out in ('Q', 'X', 'Y'):
            if out in pins:
                drivers[pins[out]] = (cell, inst, pins.get('A'))
    return flops, drivers, scan_loads, fanout


def source(net, drivers):
    """The flop that a scan net comes from, with the nets on the way from the
    load back to it, or None where the polarity or a cell breaks the link."""
    inverted = False
    nets = []
    for _ in range(64):
        nets.append(net)
        if net not in drivers:
            return None, nets
        cell, inst, data = drivers[net]
        if cell.startswith('sg13g2_sdf'):
            return (None if inverted else inst), nets
        if cell.startswith(INVERTER):
            inverted = not inverted
        elif not cell.startswith(PASS_THROUGH) or data is None:
            return None, nets
        net = data
    return None, nets


def links(flops, drivers, scan_loads):
    """Each flop's links: the nets from the scan load back to the flop, and
    the load."""
    result = {}
    for load, net in scan_loads:
        flop, nets = source(net, drivers)
        if flop is not None:
            result.setdefault(flop, []).append((nets, load))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('released', help='final netlist of the released layout')
    parser.add_argument('changed', help='final netlist of the changed layout')
    parser.add_argument('--examples', type=int, default=10)
    parser.add_argument('--spare-prefix', help='spare flops, which must stay off every chain in both netlists')
    args = parser.parse_args()

    old_flops, old_drivers, old_loads, old_fanout = load(args.released)
    new_flops, new_drivers, new_loads, new_fanout = load(args.changed)
    if not old_flops or not new_flops:
        print('FAIL a netlist holds no scan flop')
        return 1
    common = [flop for flop in old_flops if flop in new_flops]
    if not common:
        print('FAIL no scan flop is common to both netlists')
        return 1
    old_links = links(old_flops, old_drivers, old_loads)
    new_links = links(new_flops, new_drivers, new_loads)

    kept, behind, buffered, moved_load, broken = 0, 0, 0, 0, []
    spares = [flop for flop in common if args.spare_prefix and flop.startswith(args.spare_prefix)]
    for flop in spares:
        for side, found in (('released', old_links), ('changed', new_links)):
            if found.get(flop):
                broken.append((flop, f'spare flop with {len(found[flop])} links in the {side} netlist'))
    for flop in common:
        if flop in spares:
            continue
        old = old_links.get(flop, [])
        new = new_links.get(flop, [])
        if len(old) != 1:
            broken.append((flop, f'released netlist gives {len(old)} links'))
            continue
        if len(new) != 1:
            broken.append((flop, f'changed netlist gives {len(new)} links'))
            continue
        (old_nets, old_load), (new_nets, new_load) = old[0], new[0]
        old_net, new_net = old_nets[0], new_nets[0]
        moved_load += old_load != new_load
        if new_net == old_net:
            kept += 1
            continue
        # Buffers after a kept link are the repair's, and stand only where the
        # link feeds another scan load or the flop's output gained or lost loads.
        output = old_flops[flop].get('Q')
        if old_net in new_nets and (old_load != new_load or old_fanout.get(output) != new_fanout.get(output)):
            behind += 1
            continue
        cell, inst, data = new_drivers.get(new_net, ('', '', None))
        if old_net == old_flops[flop].get('Q') and inst.startswith(NEW_SCAN_BUFFER) and data == old_net:
            buffered += 1
            continue
        broken.append((flop, f'link {old_net} to {old_load} is now {new_net} to {new_load}'))

    print(f'scan flops in both netlists {len(common)}, new in the changed netlist {len(new_flops) - len(common)}')
    if args.spare_prefix:
        print(f'  spare flops, off every chain {len(spares)}')
    print(f'  links that now feed another scan load {moved_load}')
    print(f'  links kept on their released net {kept}')
    print(f'  links kept on their released net, with new buffers after it into another scan load or behind a changed output {behind}')
    print(f'  links of a flop output moved behind a new scan buffer {buffered}')
    print(f'  links off their released net {len(broken)}')
    for flop, why in broken[:args.examples]:
        print(f'    {flop}: {why}')
    if broken:
        print(f'FAIL {len(broken)} released scan links changed their driver')
        return 1
    print('PASS every released scan link kept its driver')
    return 0


if __name__ == '__main__':
    sys.exit(main())
