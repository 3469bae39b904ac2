#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ENDPOINTS EACH SECTION MAY EXCEPT
# Keyed by the capitals heading above the exception. A crossing exception
# reaches only the pins that its reason names, and only from another clock or
# a port. Case analysis holds a test pin, so its fanout is listed, not judged.
ALLOWED = {
    "RESETS": {"synchronizer reset pin"},
    "SYNCHRONIZERS": {"synchronizer data pin"},
    "MANAGEMENT TO SYMBOL HOLDING REGISTERS": {"data pin", "clock gate enable"},
    "SYMBOL TO MANAGEMENT HOLDING REGISTER": {"data pin"},
    "CASE ANALYSIS": None,
}
HEADING = re.compile(r"^#\s+([A-Z0-9][A-Z0-9 ]*)$")
PATH_EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}


class ListingError(Exception):
    pass


class Entry:
    def __init__(self, command, file, line, text):
        self.command = command
        self.file = file
        self.line = int(line)
        self.text = text
        self.kinds = {}
        self.samples = {}

    @property
    def site(self):
        return f"{self.file}:{self.line}"


# MODE LISTINGS
def read_listing(path, exceptions):
    if not path.is_file():
        raise ListingError(f"{path}: missing")
    mode = None
    total = None
    by_index = {}
    excepted = set()
    ended = False
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        if ended:
            raise ListingError(f"{path}:{number}: text after the end")
        if fields[0] == "mode" and len(fields) == 3 and mode is None:
            mode, total = fields[1], int(fields[2])
        elif fields[0] == "exception" and len(fields) == 6 and mode:
            index, command, file, line, source = fields[1:]
            key = (file, int(line))
            if key not in exceptions:
                exceptions[key] = Entry(command, file, line, source)
            entry = exceptions[key]
            entry.kinds.setdefault(mode, Counter())
            by_index[index] = entry
        elif fields[0] == "endpoint" and len(fields) == 4 and fields[1] in by_index:
            entry = by_index[fields[1]]
            entry.kinds[mode][fields[2]] += 1
            entry.samples.setdefault((mode, fields[2]), fields[3])
            if entry.command in PATH_EXCEPTIONS:
                excepted.add(fields[3])
        elif fields[0] == "end" and len(fields) == 1 and mode:
            ended = True
        else:
            raise ListingError(f"{path}:{number}: cannot read {text!r}")
    if not ended:
        raise ListingError(f"{path}: no end line, the listing was cut short")
    if not total:
        raise ListingError(f"{path}: mode {mode} times no endpoint")
    return mode, total, len(excepted)


# REASONS
def heading_and_reason(entry, cache):
    path = Path(entry.file)
    if path not in cache:
        if not path.is_file():
            raise ListingError(f"{entry.site}: the constraint file is missing")
        cache[path] = path.read_text().splitlines()
    lines = cache[path]
    heading = None
    for text in reversed(lines[: entry.line - 1]):
        match = HEADING.match(text.strip())
        if match:
            heading = match.group(1).strip()
            break
    comment = []
    for text in reversed(lines[: entry.line - 1]):
        if not text.startswith("#") or HEADING.match(text.strip()):
            break
        comment.insert(0, text.lstrip("# ").strip())
    return heading, " ".join(comment)


def judge(entry, heading, modes):
    failures = []
    if heading not in ALLOWED:
        return [f"FAIL {entry.site} is under {heading or 'no heading'}, for which no endpoint kinds are stated"]
    if not any(sum(entry.kinds.get(mode, Counter()).values()) for mode in modes):
        failures.append(f"FAIL {entry.site} matches no endpoint in any mode")
    allowed = ALLOWED[heading]
    if allowed is None:
        if entry.command != "set_case_analysis":
            failures.append(f"FAIL {entry.site} {entry.command} under {heading}, which holds case analysis only")
        return failures
    if entry.command not in PATH_EXCEPTIONS:
        failures.append(f"FAIL {entry.site} {entry.command} under {heading}, which holds path exceptions only")
    for mode in modes:
        for kind, count in sorted(entry.kinds.get(mode, Counter()).items()):
            if kind not in allowed:
                sample = entry.samples[(mode, kind)]
                failures.append(f"FAIL {entry.site} in {mode} matches {kind} outside {heading}, "
                                f"{count} endpoints such as {sample}")
    return failures


def describe(counter):
    if not counter:
        return "0"
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(counter.items(), key=lambda item: -item[1]))
    return f"{sum(counter.values())} ({kinds})"


def main():
    parser = argparse.ArgumentParser(description="Endpoints matched by each timing exception, by mode and kind.")
    parser.add_argument("listings", nargs="+", type=Path, help="one listing of the layout tool's script per mode")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    exceptions = {}
    totals = {}
    distinct = {}
    try:
        for path in args.listings:
            mode, total, excepted_pins = read_listing(path, exceptions)
            if mode in totals:
                raise ListingError(f"{path}: mode {mode} is listed twice")
            totals[mode] = total
            distinct[mode] = excepted_pins
        modes = list(totals)
        cache = {}
        report = []
        failures = []
        excepted = Counter()
        for entry in sorted(exceptions.values(), key=lambda item: (item.file, item.line)):
            heading, reason = heading_and_reason(entry, cache)
            failures += judge(entry, heading, modes)
            report.append(f"{entry.site}  {entry.text}")
            report.append(f"  section {heading or '-'}: {reason or 'no reason above the line'}")
            for mode in modes:
                if mode not in entry.kinds:
                    report.append(f"  {mode:12s} not given in this mode")
                    continue
                report.append(f"  {mode:12s} {describe(entry.kinds[mode])}")
                if entry.command in PATH_EXCEPTIONS:
                    excepted[mode] += sum(entry.kinds[mode].values())
    except (ListingError, ValueError) as error:
        print(f"FAIL exception listing could not be read: {error}")
        return 2

    # A setup bound and its hold cut match the same endpoints, so the sum over
    # lines counts most of them twice.
    summary = []
    for mode in modes:
        summary.append(f"mode {mode:12s} {totals[mode]:6d} timed endpoints, {excepted[mode]:6d} matched by "
                       f"path exceptions summed over lines, {distinct[mode]:6d} distinct "
                       f"({100.0 * distinct[mode] / totals[mode]:.1f}%)")
    summary.append(f"all modes         {sum(totals.values()):6d} timed endpoints, {sum(excepted.values()):6d} matched by "
                   f"path exceptions summed over lines, {sum(distinct.values()):6d} distinct")
    verdict = "exception check failed" if failures else "exception check passed"
    text = "\n".join(summary + [""] + report + [""] + failures + [verdict]) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print("\n".join(summary + failures + [verdict]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
