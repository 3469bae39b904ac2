#!/usr/bin/env python3
import argparse
import random
from dataclasses import dataclass
from pathlib import Path

from line import ChannelShape, LineCase, generate
from rxdsp_model import (ADDRESS_CTRL, ADDRESS_FFE_SEED, ADDRESS_MOD_BOUND, ADDRESS_POST_SEED, ADDRESS_RATE,
                         ADDRESS_STEP, CTRL_ADAPT_FFE, CTRL_ADAPT_POST, CTRL_FREEZE, CTRL_RELOAD, DECODE_LAG,
                         DEFAULT_TAPS, PAIRS, Receiver, Settings, ffe_address, first_error_free, live_registers,
                         signed, unsigned)

REPOSITORY = Path(__file__).resolve().parent.parent
ADAPT = CTRL_ADAPT_FFE | CTRL_ADAPT_POST
STEP = 0x48                 # POST_STEP 4, FFE_STEP 8


@dataclass
class Case:
    name: str
    purpose: str
    rate: int
    symbols: int
    mod_bound: int
    control: int
    seed: int
    shape: ChannelShape
    step: int = STEP
    decodes: bool = True        # data must equal the partner's from k0 on
    overdrive: float = 1.0
    jammed: bool = False
    extreme_seeds: bool = False

    @property
    def full_rate(self):
        return self.rate == 0


CASES = (
    Case("workload", "Sustained traffic for throughput and power activity",
         0, 3008, 0, ADAPT, 11, ChannelShape(tail_sum=1.5, decay=(0.8, 0.88))),
    Case("half", "Half rate, main tap c[0], correction of the same sample",
         1, 1504, 0, ADAPT, 12, ChannelShape(tail_sum=1.1)),
    Case("quarter", "Quarter rate at B = 92, last decoded segment partial",
         2, 1000, 12, ADAPT, 13, ChannelShape(tail_sum=1.0)),
    Case("wrap_low", "Tail with sum of abs(h) 2.0, many precoder wraps at B = 80",
         0, 1024, 0, ADAPT, 14,
         ChannelShape(tail_taps=(36, 40), tail_sum=2.0, decay=(0.5, 0.6), postcursor=(0.5, 0.7))),
    Case("wrap_high", "Largest bound, tail with sum of abs(h) 2.5",
         0, 1024, 31, ADAPT, 15, ChannelShape(tail_sum=2.5, decay=(0.4, 0.5), postcursor=(0.6, 0.8))),
    Case("frozen", "Freeze set, so the live taps read back as the seeds",
         0, 608, 0, ADAPT | CTRL_FREEZE, 16, ChannelShape()),
    Case("short", "Short run for the reset tests",
         0, 704, 0, ADAPT, 17, ChannelShape()),
    Case("overdriven", "Clipping ADC, jammed correction, extreme seeds and steps; no decode expected",
         0, 640, 21, ADAPT, 18, ChannelShape(), step=0xFF, decodes=False, overdrive=4.0, jammed=True,
         extreme_seeds=True),
)


# CONFIGURATION

def extreme_seeds(seed, taps):
    """Seeds at and near the ends of their ranges, to reach every saturation."""
    generator = random.Random(seed)

    def pick(bits):
        top = (1 << (bits - 1)) - 1
        return generator.choice((-top - 1, top, generator.randint(-top - 1, top)))

    return [[pick(16) for _ in range(taps)] for _ in range(PAIRS)], [pick(12) for _ in range(PAIRS)]


def register_writes(case, seed_c16, seed_p12, taps):
    writes = [(ADDRESS_CTRL, case.control), (ADDRESS_RATE, case.rate), (ADDRESS_MOD_BOUND, case.mod_bound),
              (ADDRESS_STEP, case.step)]
    reset = Settings(taps=taps)

    # only seeds that differ from their reset value
    for pair in range(PAIRS):
        for tap in range(taps):
            if seed_c16[pair][tap] != reset.seed_c16[pair][tap]:
                writes.append((ffe_address(ADDRESS_FFE_SEED, pair, tap), unsigned(seed_c16[pair][tap], 16)))
    for pair in range(PAIRS):
        if seed_p12[pair] != reset.seed_p12[pair]:
            writes.append((ADDRESS_POST_SEED + pair, unsigned(seed_p12[pair], 16)))
    writes.append((ADDRESS_CTRL, case.control | CTRL_RELOAD))
    return writes


# FILE FORMATS

def stimulus_line(adc, corr):
    value = 0
    for pair in reversed(range(PAIRS)):
        value = (value << 10) | unsigned(corr[pair], 10)
    for pair in reversed(range(PAIRS)):
        value = (value << 8) | unsigned(adc[pair], 8)
    return f"{value:018x}"


def tentative_line(symbol):
    value = unsigned(symbol.tentative.terr, 8)
    for pair in reversed(range(PAIRS)):
        value = (value << 3) | unsigned(symbol.tentative.decision[pair], 3)
    return f"{value:05x}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def load_case(folder):
    """Settings and stimulus of a case folder, as the testbench applies them."""
    meta = read_hex(folder / "meta.hex")
    writes = [(value >> 16, value & 0xFFFF) for value in read_hex(folder / "config.hex")]
    stimulus = []
    for value in read_hex(folder / "stimulus.hex"):
        adc = [signed(value >> (8 * pair), 8) for pair in range(PAIRS)]
        corr = [signed(value >> (32 + 10 * pair), 10) for pair in range(PAIRS)]
        stimulus.append((adc, corr))
    return Settings.from_writes(writes, taps=meta[2]), stimulus


# ONE CASE

@dataclass
class Statistics:
    name: str
    wrap_share: float
    max_y: int
    bound: int
    max_spread: int
    clips: int
    k0: int
    updates: int


def make_case(case, taps, folder):
    line = generate(LineCase(case.symbols, case.full_rate, 80 + case.mod_bound, case.seed, taps, case.shape,
                             overdrive=case.overdrive, jammed=case.jammed))
    if line.correction_clips:
        raise RuntimeError(f"{case.name}: correction lane clipped {line.correction_clips} times")
    seed_c16, seed_p12 = line.seed_c16, line.seed_p12
    if case.extreme_seeds:
        seed_c16, seed_p12 = extreme_seeds(case.seed, taps)
    writes = register_writes(case, seed_c16, seed_p12, taps)
    settings = Settings.from_writes(writes, taps)
    result = Receiver(settings).run(line.stimulus)

    decoded = [record.byte for record in result.decoded]
    k0 = first_error_free(decoded, line.data) if case.decodes else len(decoded)
    live = live_registers(settings, result.live_c16, result.live_p12)
    latency = 10 if settings.full_rate else 9
    meta = [case.symbols, case.rate, taps, len(writes), len(decoded), k0, len(live), latency]
    assert len(decoded) == max(case.symbols - DECODE_LAG, 0)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "meta.hex", [f"{word:08x}" for word in meta])
    write_lines(folder / "config.hex", [f"{address:02x}{data:04x}" for address, data in writes])
    write_lines(folder / "stimulus.hex", [stimulus_line(adc, corr) for adc, corr in line.stimulus])
    write_lines(folder / "tentative.hex", [tentative_line(symbol) for symbol in result.symbols])
    write_lines(folder / "decoded.hex", [f"{byte:02x}" for byte in decoded])
    write_lines(folder / "transmitted.hex", [f"{byte:02x}" for byte in line.data])
    write_lines(folder / "live.hex", [f"{address:02x}{data:04x}" for address, data in live])

    max_y = max(abs(value) for symbol in result.symbols for value in symbol.y)
    return Statistics(case.name, line.wrap_share, max_y, settings.bound, result.max_spread, line.clips, k0,
                      result.updates)


# README

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def control_text(control):
    names = [name for flag, name in ((CTRL_ADAPT_FFE, "FFE"), (CTRL_ADAPT_POST, "post"), (CTRL_FREEZE, "freeze"))
             if control & flag]
    return ", ".join(names) if names else "none"


def statistics_rows(statistics):
    return [[item.name, f"{100 * item.wrap_share:.1f}", item.max_y, 5 * item.bound, item.max_spread, item.clips,
             item.k0, item.updates] for item in statistics]


STATISTICS_HEADER = ["case", "wraps (%)", "max abs y", "5B", "PM spread", "ADC clips", "k0", "LMS updates"]

README = """\
Test cases
==========

The case folders in the table below are generated by the line model and
the reference model in ``model/``, with fixed seeds, by running this from the
repository root::

    python3 model/make_cases.py

The files must not be edited by hand. Each holds one hexadecimal value per
line, so that ``$readmemh`` and ``$fscanf`` read them alike. The folders
whose names end in ``_bad`` are not cases of the block: they hold the bad
inputs on which the project's own checks must fail (floorplan, scan shift,
four-state run, live-read sweep, settings written in traffic, clocks, hold
buffers, trunks, exceptions, views, hand-off, spare cells and released
nets), each with a note on how it was made.

.. list-table::
   :header-rows: 1

   * - file
     - one line
   * - ``meta.hex``
     - 32-bit words: symbols N, RATE, FFE_TAPS, config lines, decoded
       lines, k0, live lines, tentative latency in cycles
   * - ``config.hex``
     - register write ``{address[7:0], data[15:0]}``, ending with the CTRL
       write that starts the reload
   * - ``stimulus.hex``
     - sample k, ``{corr_d, corr_c, corr_b, corr_a, adc_d, adc_c, adc_b,
       adc_a}`` (10 and 8 bits)
   * - ``tentative.hex``
     - symbol k, ``{td_terr[7:0], td_d, td_c, td_b, td_a}``
   * - ``decoded.hex``
     - decoded byte of symbol i, for i = 0 to N-129
   * - ``transmitted.hex``
     - the link partner's byte of symbol k
   * - ``live.hex``
     - expected read ``{address[7:0], data[15:0]}`` of a live register once
       the last symbol has left every pipeline

Decoded data must equal the transmitted data from symbol k0 on, and a k0
equal to the number of decoded lines asks for no match at all. The live
registers hold the update of every segment whose last final decision is in
``decoded.hex``. Only seeds that differ from their reset values are written.

{cases}

The line behind each case has a tail of 20 to 40 taps that the partner
precodes (sum of abs(h) 1.0 to 1.5, more in the two wrap cases), a short
residue and, at full rate, a precursor that are left to the FFE, echo and
NEXT that the correction lane cancels up to a small residue, Gaussian noise,
and an ADC gain chosen so that nothing clips. The seeds are the
least-squares FFE of that line, quantized. The overdriven case instead
drives every saturation and fold of the datapath, so only its bit-exact
outputs are checked. The make script prints the
figures below. Wraps is the share of pair symbols on which the partner's
modulo wrapped, and PM spread is the largest path-metric spread.

{statistics}
"""


def readme_text(statistics):
    cases = simple_table(
        ["case", "RATE", "symbols", "B", "adapt", "purpose"],
        [[case.name, case.rate, case.symbols, 80 + case.mod_bound, control_text(case.control), case.purpose]
         for case in CASES])
    table = simple_table(STATISTICS_HEADER, statistics_rows(statistics))
    return README.replace("{cases}", cases).replace("{statistics}", table)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases from the reference model.")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="FFE_TAPS the cases are made for")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases", help="output folder")
    options = parser.parse_args(arguments)

    statistics = [make_case(case, options.taps, options.out / case.name) for case in CASES]
    (options.out / "README.rst").write_text(readme_text(statistics))
    print(simple_table(STATISTICS_HEADER, statistics_rows(statistics)))
    total = sum(case.symbols for case in CASES)
    print(f"{total} symbols in {len(CASES)} cases")
    return statistics


if __name__ == "__main__":
    main()
