#!/usr/bin/env python3
"""Expected power of the valid-gated pipeline at one rate, from measured runs at full rate and at that rate."""
import argparse
import re
import sys

from power_breakdown import FLOP, CLOCK_GATE, analyse, clock_leaves

# STAGE REGISTERS ON THEIR VALID BIT
STAGE_REGISTERS = re.compile(
    r"(u_input\.(s1_sample|s1_corr)"
    r"|g_lane\[\d\]\.u_ffe\.(s2_product|s2_corr|s3_y|out_y)"
    r"|u_bmu\.(s5_z|metric_ab|metric_cd|y_negative|y_nonzero|zval)"
    r"|u_output\.(zt_s7|sample_delay|hist_data)"
    r"|u_hist_[a-d]\.write_data)[\[$]")

# REGISTERS THAT LOAD SELDOM
# Loaded once a segment, once a live read or once a settings write, and held
# by a multiplexer or copied in every cycle today.
SELDOM_REGISTERS = re.compile(
    r"(u_bmu\.applied_post|u_cfg_sym\.read_data"
    r"|u_hist_[a-d]\.(adapt_ffe|adapt_post|freeze|ffe_step|post_step)_local)[\[$]")

# Units whose logic is fed only by stage or state registers that follow the symbols
SYMBOL_UNITS = {"input", "ffe", "bmu", "acs", "output"}

NEW_GATES = 44            # per stage and lane, the S6 registers split into groups
NEW_FREE_FLOPS = 7        # valid bits beside the sample delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="power run at full rate")
    parser.add_argument("rate", help="power run at the rate to estimate")
    parser.add_argument("--ratio", type=int, required=True, help="clock cycles per symbol at that rate")
    args = parser.parse_args()
    _, instances, full_activity, full_power, loads, units = analyse(args.full)
    _, rate_instances, _, rate_power, _, _ = analyse(args.rate)
    if set(instances) != set(rate_instances):
        sys.exit("the two runs are not of the same layout")

    gated = {name for name, (cell, _) in instances.items() if FLOP.match(cell) and STAGE_REGISTERS.match(name)}
    seldom = {name for name, (cell, _) in instances.items() if FLOP.match(cell) and SELDOM_REGISTERS.match(name)}
    gated_leaves = set()
    for name, pin, out in clock_leaves(instances, loads):
        flops = [load for load, _ in loads[out] if FLOP.match(instances[load][0])]
        if flops and sum(load in gated for load in flops) * 2 > len(flops):
            gated_leaves.add(name)

    measured = sum(rate_power.values())
    expected = 0.0
    for name, (cell, _) in instances.items():
        if name in gated or name in gated_leaves:
            expected += full_power[name] / args.ratio
        elif name in seldom:
            expected += 0.0
        elif not FLOP.match(cell) and not CLOCK_GATE.match(cell) and not name.startswith("clkbuf") \
                and units[name] in SYMBOL_UNITS:
            expected += full_power[name] / args.ratio
        else:
            expected += rate_power[name]

    # An open gate at full rate, and a flop that holds
    clock = full_activity["clk_sym"]
    gate_power = [full_power[name] for name, (cell, _) in instances.items()
                  if CLOCK_GATE.match(cell) and full_activity.get(f"{name}.GCLK", 0.0) >= 0.95 * clock]
    flop_power = sorted(full_power[name] for name in instances if name in gated)
    added = NEW_GATES * sum(gate_power) / len(gate_power) + NEW_FREE_FLOPS * flop_power[len(flop_power) // 2]
    expected += added

    print(f"stage registers gated: {len(gated)}, seldom-loaded registers gated: {len(seldom)}, "
          f"clock leaves behind the new gates: {len(gated_leaves)}")
    print(f"measured {measured:.2f} mW, expected {expected:.2f} mW ({100 * (1 - expected / measured):.1f}% lower), "
          f"of which new gates and valid bits {added:.2f} mW")


if __name__ == "__main__":
    main()
