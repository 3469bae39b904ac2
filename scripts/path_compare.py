#!/usr/bin/env python3
"""Compare one path of two layouts point by point (scripts/path_timing.tcl).

Reads two timing reports of the same path and prints, for each point of the
data path, the fanout, load and arrival in each, and the change of arrival.
Exit status 1 when a report holds no path or the two paths run through
different points, so that a failed timing run never reads as no change.
"""
import re
import sys

POINT = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')


def read(path):
    points, slack = [], None
    in_data = False
    for line in open(path):
        if 'clock network delay' in line or line.strip().endswith('(rise edge)'):
            in_data = not points and True
        match = POINT.match(line)
        if match and in_data:
            fanout, cap, slew, delay, time, pin, cell = match.groups()
            points.append((pin, cell, fanout or '', cap or '', float(time)))
        if 'data arrival time' in line:
            in_data = False
        found = re.match(r'^\s*(-?[\d.]+)\s+slack', line)
        if found:
            slack = float(found.group(1))
    return points, slack


def main():
    if len(sys.argv) != 3:
        print('usage: path_compare.py RELEASED_REPORT CHANGED_REPORT')
        return 2
    old, old_slack = read(sys.argv[1])
    new, new_slack = read(sys.argv[2])
    if not old or not new or old_slack is None or new_slack is None:
        print('FAIL a report holds no path')
        return 1
    if [p[0] for p in old] != [p[0] for p in new]:
        print('FAIL the two paths run through different points')
        return 1
    print(f'{"point":60s} {"fanout":>11s} {"load fF":>15s} {"arrival ns":>17s} {"change ps":>9s}')
    for (pin, cell, fo_a, cap_a, t_a), (_, _, fo_b, cap_b, t_b) in zip(old, new):
        loads = f'{float(cap_a) * 1000:.1f} {float(cap_b) * 1000:.1f}' if cap_a and cap_b else ''
        print(f'{pin[:60]:60s} {fo_a:>5s} {fo_b:>5s} {loads:>15s} {t_a:8.4f} {t_b:8.4f} {1000 * (t_b - t_a):+9.1f}')
    print(f'slack {old_slack:+.4f} ns and {new_slack:+.4f} ns, change {1000 * (new_slack - old_slack):+.1f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
