#!/usr/bin/env python3
import argparse
import difflib
import sys
from collections import Counter
from pathlib import Path

MODES = ('func', 'func_fresh', 'shift', 'shift_fresh')
# A stage whose delay grew by less than this is taken as unchanged.
STEP_PS = 2.0


class InputError(Exception):
    pass


# TABLES

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f'{where}: "{text}" is not a number') from None


def read_table(folder, mode):
    path = folder / f'{mode}.slack'
    if not path.is_file():
        raise InputError(f'{path} is missing')
    lines = path.read_text().splitlines()
    if len(lines) < 2:
        raise InputError(f'{path} holds no endpoints')
    head = lines[0].split()
    if len(head) != 4 or head[:3] != ['mode', mode, 'worst']:
        raise InputError(f'{path}: first line is not "mode {mode} worst SLACK"')
    worst = number(head[3], f'{path} line 1')
    tail = lines[-1].split()
    if len(tail) != 2 or tail[0] != 'endpoints':
        raise InputError(f'{path} ends without its endpoint count, so it was cut short')
    rows = {}
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 3:
            raise InputError(f'{path} line {line_number}: not "ENDPOINT SLACK START"')
        name, slack, start = fields
        if slack == '-':
            rows[name] = (None, None)
        else:
            rows[name] = (number(slack, f'{path} line {line_number}'), start)
    if len(rows) != int(number(tail[1], f'{path} last line')):
        raise InputError(f'{path} lists {len(rows)} endpoints where its last line says {tail[1]}')
    timed = [slack for slack, _ in rows.values() if slack is not None]
    if not timed:
        raise InputError(f'{path} has no timed endpoint')
    if abs(min(timed) - worst) > 0.0006:
        raise InputError(f'{path}: worst slack {worst:+.4f} ns, but no endpoint has it (least {min(timed):+.4f} ns)')
    return worst, rows


class Net:
    def __init__(self, fields, where):
        if len(fields) != 10 or fields[2::2] != ['fanout', 'cap', 'wire', 'length']:
            raise InputError(f'{where}: not "net NAME fanout N cap C wire W length L"')
        self.name = fields[1]
        self.fanout = int(number(fields[3], where))
        self.cap = number(fields[5], where)
        self.wire_cap = number(fields[7], where)
        self.length = number(fields[9], where)
        self.loads = {}


class TimedPath:
    def __init__(self, fields, where):
        keys = ['slack', 'start', 'launch', 'capture', 'crpr', 'setup']
        if len(fields) != 15 or fields[3::2] != keys:
            raise InputError(f'{where}: not a path line')
        self.kind = fields[1]
        self.endpoint = fields[2]
        self.start = fields[6]
        self.slack = number(fields[4], where)
        self.launch = 0.0 if fields[8] == '-' else number(fields[8], where)
        self.capture = number(fields[10], where)
        self.crpr = number(fields[12], where)
        self.setup = number(fields[14], where)
        self.points = []

    def data_delay(self):
        return self.points[-1]['arrival'] - self.launch


def read_paths(folder, mode):
    path = folder / f'{mode}.paths'
    if not path.is_file():
        raise InputError(f'{path} is missing')
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split()[:1] != ['paths']:
        raise InputError(f'{path} ends without its path count, so it was cut short')
    found = {}
    current = None
    for line_number, line in enumerate(lines[:-1], 1):
        where = f'{path} line {line_number}'
        fields = line.split()
        tag = fields[0] if fields else ''
        if tag == 'path':
            current = TimedPath(fields, where)
            found.setdefault(current.endpoint, {})[current.kind] = current
        elif tag == 'point' and current and len(fields) == 5:
            current.points.append({'pin': fields[1], 'cell': fields[2], 'arrival': number(fields[4], where), 'net': None})
        elif tag == 'net' and current and current.points:
            current.points[-1]['net'] = Net(fields, where)
        elif tag == 'load' and current and current.points and current.points[-1]['net'] and len(fields) == 3:
            current.points[-1]['net'].loads[fields[1]] = fields[2]
        elif tag == 'end' and current and current.points:
            current = None
        elif tag in ('absent', 'unconstrained', 'nostart', 'nopath') and len(fields) >= 2:
            found.setdefault(fields[1], {})[tag] = fields[2:]
        else:
            raise InputError(f'{where}: cannot read "{line[:80]}"')
    worst_count = sum('worst' in entry for entry in found.values())
    if worst_count != int(number(lines[-1].split()[1], f'{path} last line')):
        raise InputError(f'{path} holds {worst_count} worst paths where its last line says {lines[-1].split()[1]}')
    return found


def read_cells(folder):
    path = folder / 'cells.txt'
    if not path.is_file():
        raise InputError(f'{path} is missing')
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f'{path}: cannot read "{line[:80]}"')
        cells[fields[0]] = fields[1]
    return cells


# CAUSES

def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def is_scan_input(pin):
    return pin.endswith('/SCD')


def load_label(pin, cell, released_cells):
    notes = [cell]
    if is_scan_input(pin):
        notes.append('scan input')
    if instance(pin) not in released_cells and cell != 'port':
        notes.append('new cell')
    return f'{pin} ({", ".join(notes)})'


def net_change(old, new, released_cells):
    parts = []
    gained = [pin for pin in new.loads if pin not in old.loads]
    lost = [pin for pin in old.loads if pin not in new.loads]
    if old.name != new.name:
        parts.append(f'net {old.name} is now {new.name}')
    if old.fanout != new.fanout:
        parts.append(f'fanout {old.fanout} to {new.fanout}')
    parts.append(f'{old.cap:.1f} to {new.cap:.1f} fF')
    if abs(new.length - old.length) >= 1.0:
        parts.append(f'wire {old.length:.0f} to {new.length:.0f} um')
    if gained:
        parts.append('gained ' + ', '.join(load_label(pin, new.loads[pin], released_cells) for pin in gained))
    if lost:
        parts.append('lost ' + ', '.join(f'{pin} ({old.loads[pin]})' for pin in lost))
    if gained and any(is_scan_input(pin) for pin in gained):
        kind = 'scan input added to net'
    elif gained:
        kind = 'load added to net'
    elif lost:
        kind = 'net loads changed'
    elif abs(new.length - old.length) >= 1.0 or abs(new.cap - old.cap) >= 0.5:
        kind = 'net rerouted'
    else:
        kind = None
    return kind, ', '.join(parts)


def describe_stage(old_points, new_points, old_index, new_index, released_cells):
    """What changed in the stage that ends at the matched pair of points."""
    old_point = old_points[old_index]
    new_point = new_points[new_index]
    previous_old = old_points[old_index - 1] if old_index else None
    previous_new = new_points[new_index - 1] if new_index else None
    pin = new_point['pin']

    # Cell arc: the point drives a net.
    if new_point['net'] and old_point['net']:
        if new_point['cell'] != old_point['cell']:
            return 'cell resized or replaced', f'{instance(pin)} {old_point["cell"]} to {new_point["cell"]}'
        kind, text = net_change(old_point['net'], new_point['net'], released_cells)
        if kind:
            return kind, f'{pin} drives {text}'
        if previous_old and previous_new and previous_old['net'] is None and new_index >= 2:
            feeding_old = old_points[old_index - 2]['net']
            feeding_new = new_points[new_index - 2]['net']
            if feeding_old and feeding_new:
                kind, text = net_change(feeding_old, feeding_new, released_cells)
                if kind:
                    return 'slower input slew', f'{pin}, input net {text}'
        return 'slower input slew', f'{pin}, same cell and load'

    # Wire arc: the point is a load of the net before it.
    if previous_old and previous_new and previous_old['net'] and previous_new['net']:
        kind, text = net_change(previous_old['net'], previous_new['net'], released_cells)
        return kind or 'wire delay', f'{pin} on {text}'
    return 'other', pin


def compare_paths(old, new, released_cells):
    """Stages of the new path that got later, against the old path from the same start."""
    old_pins = [point['pin'] for point in old.points]
    new_pins = [point['pin'] for point in new.points]
    matcher = difflib.SequenceMatcher(None, old_pins, new_pins, autojunk=False)
    pairs = [(block.a + offset, block.b + offset) for block in matcher.get_matching_blocks() for offset in range(block.size)]
    stages = []
    previous_delta = 0.0
    previous_pair = (-1, -1)
    for old_index, new_index in pairs:
        delta = (new.points[new_index]['arrival'] - new.launch) - (old.points[old_index]['arrival'] - old.launch)
        step = 1000 * (delta - previous_delta)
        joined = new_pins[previous_pair[1] + 1:new_index]
        left = old_pins[previous_pair[0] + 1:old_index]
        if joined or left:
            parts = []
            new_cells = sorted({instance(pin) for pin in joined})
            if new_cells:
                labels = [f'{cell} ({new.points[new_pins.index(next(p for p in joined if instance(p) == cell))]["cell"]}'
                          + (', new cell)' if cell not in released_cells else ')') for cell in new_cells]
                parts.append('path now through ' + ', '.join(labels))
            old_cells = sorted({instance(pin) for pin in left})
            if old_cells:
                parts.append('no longer through ' + ', '.join(old_cells))
            kind = 'new cell in path' if any(cell not in released_cells for cell in new_cells) else 'path through other cells'
            stages.append((step, new_index, kind, '; '.join(parts)))
        elif step >= STEP_PS:
            kind, text = describe_stage(old.points, new.points, old_index, new_index, released_cells)
            stages.append((step, new_index, kind, text))
        previous_delta = delta
        previous_pair = (old_index, new_index)
    return stages


def explain(endpoint, old_entry, new_entry, released_cells):
    """Cause of the loss at one endpoint, as a short kind and a text."""
    new = new_entry['worst']
    old = old_entry.get('worst')
    if old is None:
        return 'no released path', 'release 1.1 has no path to it'
    notes = []
    kind = None
    if new.start != old.start:
        if '/' not in new.start:
            moved = 'port'
        elif instance(new.start) in released_cells:
            moved = 'released flop'
        else:
            moved = 'new flop'
        if is_scan_input(endpoint):
            kind = 'scan source changed'
            notes.append(f'scan source is now {new.start} ({moved}), was {old.start}')
        else:
            kind = 'worst path from another start'
            notes.append(f'worst path now from {new.start} ({moved}), was from {old.start}')
        if 'from' not in old_entry:
            notes.append(f'ECO link: {link_summary(new)}; release 1.1 link: {link_summary(old)}')
            return kind, '; '.join(notes)
        old = old_entry['from']

    launch = 1000 * (new.launch - old.launch)
    capture = 1000 * (new.capture - old.capture)
    crpr = 1000 * (new.crpr - old.crpr)
    setup = 1000 * (new.setup - old.setup)
    data = 1000 * (new.data_delay() - old.data_delay())
    stages = compare_paths(old, new, released_cells)
    later = [stage for stage in stages if stage[0] >= STEP_PS or stage[2] in ('new cell in path', 'path through other cells')]
    if later:
        first = later[0]
        largest = max(later, key=lambda stage: stage[0])
        kind = kind or largest[2]
        notes.append(f'first later stage {first[0]:+.1f} ps: {first[3]}')
        if largest is not first and largest[0] > first[0] + STEP_PS:
            notes.append(f'largest {largest[0]:+.1f} ps: {largest[3]}')
        if len(later) > 2:
            notes.append(f'{len(later)} stages later, {sum(stage[0] for stage in later):+.1f} ps in all')
    if launch >= STEP_PS:
        kind = kind or 'launch clock later'
        notes.append(f'launch clock {launch:+.1f} ps')
    if capture <= -STEP_PS or crpr <= -STEP_PS:
        kind = kind or 'capture clock earlier'
        notes.append(f'capture clock {capture:+.1f} ps, reconvergence credit {crpr:+.1f} ps')
    if setup >= STEP_PS:
        kind = kind or 'setup time longer'
        notes.append(f'setup time {setup:+.1f} ps')
    notes.append(f'data path {data:+.1f} ps')
    return kind or 'spread over the path', '; '.join(notes)


def link_summary(path):
    cells = {instance(point['pin']) for point in path.points[1:-1]}
    length = sum(point['net'].length for point in path.points if point['net'])
    delay = path.points[-1]['arrival'] - path.points[0]['arrival']
    return f'{len(cells)} cells, {length:.0f} um of wire, {delay:.3f} ns from the source pin'


# REQUESTS AND REPORT

def losers(old_rows, new_rows, limit_ps):
    found = []
    for name, (old_slack, _) in old_rows.items():
        if name not in new_rows or old_slack is None or new_rows[name][0] is None:
            continue
        change = 1000 * (new_rows[name][0] - old_slack)
        if change < -limit_ps:
            found.append((change, name))
    return sorted(found)


def write_requests(arguments):
    lines = []
    for mode in arguments.modes:
        _, old_rows = read_table(arguments.release, mode)
        _, new_rows = read_table(arguments.eco, mode)
        for _, name in losers(old_rows, new_rows, arguments.loss_ps):
            lines.append(f'{mode} {name} {new_rows[name][1]}')
    arguments.out.write_text(''.join(line + '\n' for line in lines))
    print(f'{len(lines)} endpoints lost over {arguments.loss_ps:g} ps of setup slack; worst paths asked for')
    return 0


def report(arguments):
    released_cells = read_cells(arguments.release)
    misses = []
    summary = []
    listing = []
    for mode in arguments.modes:
        old_worst, old_rows = read_table(arguments.release, mode)
        new_worst, new_rows = read_table(arguments.eco, mode)
        old_paths = read_paths(arguments.release, mode)
        new_paths = read_paths(arguments.eco, mode)
        change = 1000 * (new_worst - old_worst)
        added = [name for name in new_rows if name not in old_rows]
        gone = sorted(name for name in old_rows if name not in new_rows)
        lost = losers(old_rows, new_rows, arguments.loss_ps)

        lines = [f'MODE {mode}',
                 f'  worst setup slack: release 1.1 {old_worst:+.4f} ns, ECO {new_worst:+.4f} ns, change {change:+.1f} ps',
                 f'  endpoints: release 1.1 {len(old_rows)}, ECO {len(new_rows)}, new in the ECO {len(added)}, gone {len(gone)}']
        lines += [f'    gone {name}' for name in gone]
        worst_name = min((slack, name) for name, (slack, _) in new_rows.items() if slack is not None)[1]
        if worst_name in old_rows and old_rows[worst_name][0] is not None:
            was = f'release 1.1 {old_rows[worst_name][0]:+.4f} ns'
        else:
            was = 'new in the ECO'
        lines.append(f'  ECO worst endpoint: {worst_name} ({was})')
        lines.append(f'  released endpoints that lost over {arguments.loss_ps:g} ps: {len(lost)}')
        entries = []
        kinds = Counter()
        classes = {True: [], False: []}
        for loss, name in lost:
            if name not in new_paths or 'worst' not in new_paths[name] or name not in old_paths:
                raise InputError(f'{mode}: no path of {name} on both sides, so its cause cannot be found')
            kind, text = explain(name, old_paths[name], new_paths[name], released_cells)
            kinds[kind] += 1
            moved = is_scan_input(name) and old_rows[name][1] != new_rows[name][1]
            classes[moved].append((loss, new_rows[name][0]))
            entries.append([f'    {name}  {old_rows[name][0]:+.4f} -> {new_rows[name][0]:+.4f} ns  {loss:+.1f} ps  [{kind}]',
                            f'      {text}'])
        if kinds:
            lines.append('  causes: ' + ', '.join(f'{kind} {count}' for kind, count in kinds.most_common()))
        if mode.startswith('shift'):
            for moved, label in ((True, 'scan inputs whose source changed'), (False, 'other endpoints')):
                losses = [loss for loss, _ in classes[moved]]
                if not losses:
                    lines.append(f'  {label}: none lost over {arguments.loss_ps:g} ps')
                    continue
                least = min(slack for _, slack in classes[moved])
                lines.append(f'  {label}: {len(losses)} lost over {arguments.loss_ps:g} ps, '
                             f'{sum(losses) / 1000:+.3f} ns in all, largest {min(losses):+.1f} ps, '
                             f'least ECO slack {least:+.4f} ns')
        if mode.startswith('shift'):
            met = new_worst >= 0.0
            rule = 'ECO worst setup slack 0 or more'
        else:
            met = change >= -arguments.loss_ps
            rule = f'ECO worst setup slack within {arguments.loss_ps:g} ps of release 1.1'
        lines.append(f'  {rule}: {"met" if met else "MISSED"}')
        if not met:
            misses.append(mode)

        summary += lines
        if entries:
            shown = min(arguments.show, len(entries))
            summary.append(f'  the {shown} largest losses:')
            summary += [line for entry in entries[:shown] for line in entry]
            critical = sorted(range(len(entries)), key=lambda index: (new_rows[lost[index][1]][0], index))[:shown]
            summary.append(f'  the {shown} losses with the least ECO slack:')
            summary += [line for index in critical for line in entries[index]]
        summary.append('')
        listing += lines + [line for entry in entries for line in entry] + ['']

    if arguments.report:
        arguments.report.write_text('\n'.join(listing))
    print('\n'.join(summary))
    if arguments.report:
        print(f'every endpoint that lost over {arguments.loss_ps:g} ps, with its cause: {arguments.report}')
    if arguments.require and misses:
        print(f'FAIL requirement missed in {", ".join(misses)}')
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description='Setup slack of every released endpoint, release 1.1 against the ECO.')
    parser.add_argument('step', choices=('requests', 'report'))
    parser.add_argument('release', type=Path, help='folder of release 1.1 tables')
    parser.add_argument('eco', type=Path, help='folder of the ECO tables')
    parser.add_argument('--modes', nargs='+', default=list(MODES))
    parser.add_argument('--loss-ps', type=float, default=10.0)
    parser.add_argument('--out', type=Path, help='request file (requests step)')
    parser.add_argument('--report', type=Path, help='file for the whole list (report step)')
    parser.add_argument('--show', type=int, default=10, help='losses printed for each mode')
    parser.add_argument('--require', action='store_true',
                        help='exit 1 where the ECO misses the setup requirement of a mode')
    arguments = parser.parse_args()
    try:
        if arguments.step == 'requests':
            if not arguments.out:
                parser.error('the requests step needs --out')
            return write_requests(arguments)
        return report(arguments)
    except InputError as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
