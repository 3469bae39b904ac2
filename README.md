# Esperite-RXDSP

Esperite-RXDSP is the receive equalizer and trellis decoder of a four-pair
long-reach twisted-pair PHY. It equalizes four 8-bit ADC lanes with adaptive
FFEs, adds the echo/NEXT correction lanes, decodes the 8-state
four-dimensional PAM5 trellis code with one postcursor tap per pair folded
into per-survivor branch metrics, and hands one byte per symbol to the PCS.
Tentative decisions and a timing error go back to the clock-recovery loop.
It is built in IHP SG13G2 at 133.33 MHz with eight kit SRAMs, to a 20-year
long-life grade, and is handed over as a hard block.

![Routed layout](doc/images/layout.png)

The picture is the routed block, made by `make pictures` from the final
database: standard cells in grey, the eight SRAMs hatched with their pin
edges in red, and the clock trunks in yellow. The four history memories
stand in the south-west in facing pairs, the four survivor banks in the
south-east in two columns with every bank's pins facing north, and the
logic fills the north band under its pins.

## Status: release 1.1

Release 1.1 gates the pipeline's stage registers on the valid bit that
travels with the data, so that at half and quarter line rate they take a
clock edge only for a symbol (the plan, Power at reduced rates, and its
review rows G1 to G7). It has the same ports, pin order, outline, latency
and throughput as release 1.0, so the top owner only swaps the views.
Release 1.1 is commit `e53e351`. From a clean checkout of it, `make
signoff` rebuilds the block to GDS and the hand-off views and gives
**SIGNOFF PASS**, and every one of the project's own checks passes while
each still fails on its bad case; the release run on the same checkout
gives **SIGNOFF PASS** with the release bars (`runs/release.rst`).

Two of the release's own power targets are **not met**, and stand in
`signoff/pending` after three attempts: at half and quarter rate the block
takes 70.06 and 35.93 mW against the plan's expected 64.9 and 35.2 mW,
because the ACS loop logic evaluates once more per symbol at a reduced rate,
which the plan's estimate left out (`runs/power.rst`). The kit's extra DRC
rules, which the sign-off leaves out for a block of this size, were run on
their own on the release 1.1 GDS and found no marker (the table and
`runs/release.rst`). The RTL is frozen at `f9922e9`. Main holds, beyond release 1.1, run records, documents,
one own bench added after the release runs (`make settings`, which now also
writes `STEP` in traffic, with `make step-bad`; `tb/README.rst`) and the
signal-quality ECO below; the RTL, constraints and layout scripts of
release 1.1 are unchanged, and its DEF rebuilds byte-identical.

### Release 1.2, signal-quality ECO: open, not signed off

Release 1.2 adds four read-only registers, `SQ` of each pair at `0xD4 + p`,
with the mean squared final error over windows of 1,024 decisions (the
interface, Signal quality; the plan, Signal quality (release 1.2); review
rows S1 to S11). It is built as an ECO on release 1.1's routed database:
the RTL, model and bench changes are patches in `eco/`, applied to a copy
under `build/eco/src`, and `make eco-gds` runs the ECO stage
(`flow/eco_edit.tcl`) and the release's finish stage in `build/eco`. Its
sign-off configuration is `signoff/rxdsp_eco.toml`, with a `[frozen]`
table on release 1.1's layout. The patched bench passes all twelve runs on
the patched RTL and its bad case fails (`make eco-bench`, `make
eco-bench-bad`, both in CI), the patched model's tests pass (`make
eco-model`) and the four-state run passes on the patched RTL (`make
eco-xprop`).

Release 1.2 is **not cut**: the last ECO layout misses setup by 0.449 ns on
released LMS paths that now also drive the new logic, and its finish stage
stops on six new cells off the site grid (`signoff/pending`,
`runs/eco.rst`, which gives the seven ECO runs, their causes and the next
fix). The ECO's sign-off, views, power at each rate, scan shift and layout
checks have not been run on a finished ECO layout, and the kit's extra DRC
rules have not been run on an ECO GDS. `make signoff` now builds release
1.1 and then the ECO and runs both configurations and the own checks of
both, so it fails at the ECO until that closes.

Release 1.0 (commit `1c78a07`) is the previous signed-off release; `git
checkout 1c78a07 && make signoff` builds it. The sign-off's power check now
reads the symbol stream of the workload run, where release 1.0's layout
takes 131.41 mW; the 57.9 mW given for release 1.0 was the average over the
whole run, configuration and drain included.

Figures come from the release runs on commit `e53e351`, made from a clean
checkout by `make signoff` and then `signoff run signoff/rxdsp.toml
--release`. The command takes no `--record` in a release run, so the figures
in `runs/signoff.csv` were recorded in a run of their own on a clean
checkout of the same design files just before (`runs/release.rst`). The
power at half and quarter rate comes from `make power-rates` on the same
layout.

| power over the symbol stream, typical corner | release 1.0 | plan's expected | release 1.1 | run |
|---|---|---|---|---|
| full rate (target: not above release 1.0) | 131.41 mW | 131.2 mW | 130.02 mW | sign-off `power`, `make power-rates` |
| half rate | 97.12 mW | 64.9 mW | **70.06 mW, not met** | `make power-rates`, `runs/power.rst` |
| quarter rate | 83.68 mW | 35.2 mW | **35.93 mW, not met** | `make power-rates`, `runs/power.rst` |
| `clk_sym` flops on every edge at half and quarter rate | 3,317 of 7,006 | about 350 | 328 of 7,017 | `scripts/power_breakdown.py` |

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars applied; kit's extra DRC rules left out as at a release of this size | release run, `runs/release.rst` |
| setup slack, every mode, slow corner, aged derate and OCV | 0 or more | +0.269 ns `func`, +0.667 ns `func_fresh`, +2.446 ns `shift`, +2.706 ns `shift_fresh` | sign-off `slack` |
| hold slack, every mode, slow and fast corners | 0 or more | +0.114 ns fast, +0.308 ns slow | sign-off `slack` |
| uncertainty | 0.25 ns setup, 50 ps hold | in every mode, 43 of 43 constraint items | sign-off `sdc` |
| input budgets | ADC 4.1 ns, correction 3.4 ns, configuration 18 ns | as specified, met | sign-off `sdc`, `slack` |
| output budgets | tentative decisions 3.4 ns, decoded data 3.0 ns, configuration 18 ns | as specified, met | sign-off `sdc`, `slack` |
| maximum transition | 0.8 ns data, 0.35 ns clock | worst 0.659 ns on data at the slow corner, all clock pins within 0.35 ns; 37 of 37 items; clock slew at the registers 119.0 ps at the typical corner (sign-off bar 150 ps) | sign-off `electrical`, `clocks` |
| insertion delay, flops and SRAM clock pins | at most 2.7 ns | 1.838 ns `clk_sym`, 1.299 ns `clk_mgmt` | `make check-clocks` |
| skew, flops and SRAM clock pins | at most 0.6 ns | 0.340 ns `clk_sym`, 0.074 ns `clk_mgmt`; gated sinks 1.526 to 1.838 ns, free sinks 1.498 to 1.712 ns | `make check-clocks` |
| hold buffers | under 8% of cell area | 2.03% (2,290 cells) | `make check-hold-buffers` |
| clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire | 0.0 um off the rule of 38,168 um (99.47% on the rule, the rest via stacks within 1.5 um of a pin) | `make check-trunks` |
| starting utilization | 52% | 52.00% | `make floorplan-check` |
| outline, fixed at RTL freeze | 2.5:1, die area goal | 2779.20 x 1111.74 um, 3,089,748 um2 | sign-off `goals` |
| pins | north edge, spine order | 147 pins in the interface order at 18.24 um on Metal2 | `make floorplan-check`, `make check-handoff` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | nothing above Metal5, supplies up to TopMetal1 | sign-off `routing` |
| static IR drop | 3% per rail | 0.090% VDD, 0.076% VSS, at the stream's 130.0 mW | sign-off `ir` |
| sample to tentative decision | at most 10 cycles | 10 at full rate, 9 at half and quarter rate | sign-off `goals`, bench |
| decoded symbols per cycle, full rate | at least 1.0 | 1.0 | sign-off `goals`, bench |
| hand-off views against flat timing | within 20 ps at every port | 15.4 ps setup (`td_b_sym[1]`), 14.6 ps hold, slow aged | `make check-handoff` |
| timing exceptions | each with a reason, none wider than it | 16 exceptions on 4,192 of 108,442 endpoints | sign-off `exceptions`, `make exceptions` |
| bench, RTL and gate level | all pass | 16 of 16; 24 of 24 | sign-off `bench`, `gatesim` |
| mutants | 85%, 70% in control | 29 of 30, 18 of 20 (the survivors in `tb/README.rst`) | sign-off `mutants` |
| coverage, lines and branches | 90% | 99.4%, 97.9% | sign-off `coverage` |
| equivalence, netlist to synthesis and to RTL | proved | 6 of 6, 7 of 7 items | sign-off `equiv`, `rtl` |
| crossings | listed and judged | 13 of 13 items | sign-off `crossings` |
| DRC, LVS, antennas, router | clean | 0 markers (590 rules), clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| kit's extra DRC rules | clean | 0 markers of 862 rules on the release 1.1 GDS (11,212 s); also 0 on release 1.0's layout, rebuilt from a clean checkout (12,288 s) | `make drc-extra`, `runs/release.rst` |
| cells, buffers and ties aside | planned 64,000, at most 96,000 | 70,754 (71,864 with buffers and ties) | sign-off `size`, `runs/cell_count.rst` |
| scan chains and shift | 8 on `clk_sym`, 1 on `clk_mgmt` | 877 to 878 flops, and 534; shift passes on the placed and the routed netlist | `make scan-shift`, `scan-shift-routed` |
| four-state run, control outputs after reset | never unknown | none unknown | `make xprop` |
| live read cut by a symbol reset | status 0 with the old value, or status 1 | never the cleared value, 328 reset times | `make cut-read` |
| CTRL written in traffic, outside a reload | acts at once | freeze stops pair A's live taps over 15 segments, clearing it moves them again (added after the release run, on the same RTL) | `make settings` |
| power over the symbol stream, typical corner | see the power table | 130.02 mW at full rate | sign-off `power` |

The cell count is over twice the 32,000-cell estimate; `FFE_TAPS` is 6,
which comes nearest, and the plan is sized from the measured count (the
plan, Planned size; `runs/cell_count.rst`). Open items stand in
`signoff/pending`: the power at half and quarter rate. The run records are
in `runs/`.

## Hand-off

The block is handed to the PHY top owner with these views. `make views`
builds them from the final routed database into `build/views/`, and the
small ones that the top reads directly are committed in `views/`, where the
sign-off command holds them equal to a fresh build. The integration notes
(`doc/integration.rst`) give placement, supplies, clocks, resets, the
configuration stream, the test interface and the use of each view.

| view | file | kept in |
|---|---|---|
| layout as signed off | `rxdsp.gds` | `build/views/` |
| abstract, pins on Metal2 along the north edge, supplies on TopMetal1 | `rxdsp.lef` | `views/` |
| timing models: slow aged (`func`), slow fresh (`func_fresh`), fast | `rxdsp_slow.lib`, `rxdsp_slow_fresh.lib`, `rxdsp_fast.lib` | `views/` |
| pin order along the north edge, with direction, layer, position, width and group | `pin_order.csv` | `views/` |
| final netlist with scan | `rxdsp.v` | `build/views/` |
| parasitics, slow and fast | `rxdsp_slow.spef`, `rxdsp_fast.spef` | `build/views/` |
| derated constraints by mode, flat | `rxdsp_func.sdc`, `rxdsp_func_fresh.sdc`, `rxdsp_shift.sdc`, `rxdsp_shift_fresh.sdc` | `build/views/` |

`make check-handoff` holds the abstract's pins to the pin order and the
interface, and every port's slack through each model to flat timing of the
netlist with its parasitics, within 20 ps (`runs/handoff.rst`).

## RTL freeze

The RTL of release 1.1 is frozen at commit `f9922e9` (release 1.0's at
`e6a0b3c`). The outline was fixed at the first freeze in
`flow/settings.tcl` at 52% starting utilization, is a locked goal, and is
unchanged:

| item | value |
|---|---|
| die | 2779.20 x 1111.74 um, 3.090 mm2, 2.5:1 |
| core | 2712.00 x 1084.86 um, 2.942 mm2 |
| core margins | 33.60 um east and west, 13.44 um north and south |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's own tests, the sign-off command's function checks
(bench, mutants, coverage), synthesis and the layout stages through detailed
placement with the floorplan check, equivalence of the placed netlist with
the RTL, the early sign-off on the placed DEF, the four-state run of the RTL,
the scan shift of the placed netlist, the sweep of a symbol reset across a
live read, the control and step writes in traffic, and the patched model's
tests and bench of the signal-quality ECO on the patched RTL. The floorplan
check, the four-state run, the scan shift, the sweep, the control and step
writes and the patched bench are each also run on a bad case that must
fail. It takes about 12 minutes on 15 cores.

`make signoff` rebuilds everything from the committed files to GDS and the
hand-off views, runs the whole sign-off, and then every one of the
project's own checks with its bad case: floorplan, scan shift of the placed
and the routed netlist, four-state run, live-read sweep, control write in
traffic, clocks, hold buffers, clock trunks, timing exceptions, views and the hand-off check.
It then builds the ECO in `build/eco`, runs its sign-off configuration and
the layout checks there, and the ECO's own checks (frozen list, scan shift,
four-state run, patched model and bench). It runs outside CI. `make power-rates` gives
the power at full, half and quarter rate by group and unit, and `make
drc-extra` runs the kit's extra DRC rules, which the sign-off leaves out
for a block of this size (over three hours).

Other targets: `make synth`, `make units` (cells by unit), `make layout`,
`make gds`, `make views`, `make pictures`, `make equiv`, `make acs-slice`,
`make bench`, `make cases`, and each check on its own (`check-clocks`,
`check-hold-buffers`, `check-trunks`, `exceptions`, `check-handoff`,
`scan-shift-routed`). The layout repeats exactly at a fixed thread count,
8 by default (`THREADS`).

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Required tools

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts
  as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.
- The IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform under
  `$FLOW_HOME` (LEF views), OpenROAD for pictures, Verilator, Python 3 with
  pytest.

## Contents

| folder | what |
|---|---|
| `doc/` | the plan (specification with floorplan, clocking and timing exceptions), the interface, the design review table, the integration notes |
| `rtl/` | SystemVerilog, one module per file, top `rxdsp` |
| `tb/` | self-checking testbench, written from the interface note |
| `model/` | bit-accurate reference model, line model and case generator |
| `tests/cases/` | generated test cases and every check's bad case |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout stages, view writers, settings and make rules |
| `scripts/` | long-life set-up, the project's own checks, pictures |
| `views/` | the committed hand-off views |
| `eco/` | the signal-quality ECO's patches to the RTL, model and bench |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
