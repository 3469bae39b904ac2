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

## Status: release 1.2

Release 1.2 is a functional ECO on release 1.1. It adds four read-only
registers, `SQ` of each pair at `0xD4 + p`, that hold the mean squared
final error over windows of 1,024 decoded symbols, for the firmware that
chooses the line rate and decides when to retrain (the interface, Signal
quality; the plan, Signal quality (release 1.2); review rows S1 to S11).
The ports, the pin order, the outline, the abstract and the place of every
released cell are release 1.1's, so the top owner swaps the timing models,
GDS, netlist and parasitics and keeps the LEF and pin order
(`doc/integration.rst`, Release 1.2).

Release 1.2 is commit `5409c48`. From a clean checkout of it, `make
signoff` builds release 1.1 to GDS and its views, then the ECO on release
1.1's routed database, and gives **SIGNOFF PASS** on both sign-off
configurations (`signoff/rxdsp.toml`, and `signoff/rxdsp_eco.toml` with its
`[frozen]` table); every one of the project's own checks passes on both
layouts and on the patched design, and each that has a bad case still
fails on it (the scan shift, four-state run, live-read cut and settings
bench of the ECO reuse the bad cases that fail on release 1.1's design),
and the release run on the ECO configuration gives **SIGNOFF PASS** with
the release bars (`runs/release.rst`).

How the ECO is built: release 1.1's RTL, model, bench, constraints and
layout scripts stay as they are, and `make gds` still rebuilds release
1.1's routed database with a DEF byte for byte that of release 1.1's own
commit. The RTL, model and bench changes are patches in `eco/`, applied to
a copy under `build/eco/src`. `make eco-gds` synthesizes the patched copy,
gives a copy of its netlist the released scan flops and chains, and runs
the ECO stage (`flow/eco_edit.tcl`: netlist update, placement of the new
cells with every released cell held, scan stitching, clock leaves, routing
and repair of the touched nets) and the release's finish stage in
`build/eco`. The patch, the runs that led to the final layout, where the
new cells went and the figures before and after are in `runs/eco.rst`.

Open items:

- Two of release 1.1's own power targets stay **not met** and stand in
  `signoff/pending` after three attempts: at half and quarter rate the ECO
  block takes 70.98 and 36.39 mW (release 1.1: 70.06 and 35.93 mW) against
  the plan's expected 64.9 and 35.2 mW, because the ACS loop logic
  evaluates once more per symbol at a reduced rate, which the plan's
  estimate left out (`runs/power.rst`).
- The sign-off configurations name no corners, so the sign-off times with
  the flow platform's standard-cell Liberty, revision 0.1.3, while the kit
  holds revision 0.1.4, which the layout and the hand-off models use. The
  sign-off's timing group passes on both layouts with the kit's revision
  (`make signoff-kit-lib`), at less margin: worst setup +0.028 ns on the
  ECO and +0.079 ns on release 1.1 (`func`, slow), worst hold +0.093 and
  +0.087 ns. Making the kit's revision the sign-off's library needs new
  record rows and a whole run, not made (`runs/eco.rst`, Findings after
  the release).
- The ECO hung 282 released scan links straight on their flops' outputs,
  one of them on the ACS loop's launch flop, which costs that path 69 ps.
  Release 1.2's views carried the router's own extraction, which loads
  the loop 42 ps more than the sign-off's, so flat timing from them read
  -0.014 ns. Main now extracts the views' SPEF with the sign-off's
  extractor and rebuilt release 1.2's models on it: flat timing of the
  views over every endpoint reads +0.028 ns (`func`, slow; release 1.1
  +0.079 ns) (the run record Parasitics of the hand-off views). With that SPEF, release 1.1's
  rebuilt models miss the hand-off check's 20 ps by 0.3 ps at six
  outputs, listed in `signoff/pending`.
- At full rate the ECO block takes 131.76 mW, 0.35 mW above release 1.0's
  131.41 mW, which release 1.1's power change was held not to exceed; the
  added cells take 1.94 mW where the plan expected well under 1 mW.
- The patched bench's cases give `SQ` values up to 4,360, so bits 13 to 15
  of `SQ` and 19 to 21 of the window sum are never set in a test; resets and
  reloads in mid-window fall with the stream paused (`tb/README.rst` in the
  patched copy, `runs/eco.rst`). The live-read cut and the settings bench
  run on the patched RTL but read live taps, not `SQ`.

Earlier releases: release 1.1 is commit `e53e351` and release 1.0 commit
`1c78a07`; `git checkout e53e351 && make signoff` (or `1c78a07`) builds
and signs off either one; main's `make gds` still rebuilds release 1.1's
routed database, with the DEF of a clean build of `e53e351` byte for byte.
The power check reads the symbol stream of the workload run, where release
1.0's layout takes 131.41 mW; the 57.9 mW given for release 1.0 was the
average over the whole run, configuration and drain included. Main holds,
beyond release 1.2, run records and documents, the proof of the routed ECO
netlist against the patched RTL (`make eco-equiv`, added to the ECO's own
checks after the release runs and run on the release build), a corrected
reason text in the frozen table, and the reports and configurations of the
findings after the release (`make signoff-kit-lib`, `timing-kit-lib`,
`eco-scan-links`, `eco-path-compare`), run on the release build; none
changes the RTL or the layout.

Figures come from the runs on commit `5409c48` made from a clean checkout
by `make signoff` and then `signoff run signoff/rxdsp_eco.toml --release`,
and for release 1.1 from its own release runs on `e53e351`. The command
takes no `--record` in a release run; the ECO's rows in `runs/signoff.csv`
were recorded in the working build on the same RTL patch and layout
scripts (commit `ed8e62f`), and the clean run's `record` check holds its
figures to them (`runs/release.rst`). The power at each rate comes from
`make power-rates` (release 1.1) and `make eco-power-rates` in the working
build (`runs/eco.rst`); the clean run's full-rate figure, 131.76 mW,
equals the latter's.

| power over the symbol stream, typical corner | release 1.0 | plan's expected | release 1.1 | release 1.2 | run |
|---|---|---|---|---|---|
| full rate (target: not above release 1.0) | 131.41 mW | 131.2 mW | 130.02 mW | **131.76 mW, 0.35 mW above release 1.0**, of which 1.94 mW in the ECO's added cells (the plan expected well under 1 mW) | sign-off `power`, `make power-rates`, `make eco-power-rates` |
| half rate | 97.12 mW | 64.9 mW | **70.06 mW, not met** | **70.98 mW, not met** (1.09 mW added cells) | `make power-rates`, `make eco-power-rates`, `runs/power.rst` |
| quarter rate | 83.68 mW | 35.2 mW | **35.93 mW, not met** | **36.39 mW, not met** (0.53 mW added cells) | `make power-rates`, `make eco-power-rates`, `runs/power.rst` |
| `clk_sym` flops on every edge at half and quarter rate | 3,317 of 7,006 | about 350 | 328 of 7,017 | not counted | `scripts/power_breakdown.py` |

| target | limit | release 1.1 | release 1.2 (ECO) | run |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, 32 checks with the `[frozen]` table; release run SIGNOFF PASS with the release bars | `make signoff`, release run, `runs/release.rst` |
| ECO: start cells moved, cells removed | none moved; removed only as swept dead gates | | 0 moved, 0 resized; 239 released cells removed, each listed under `except` (gates of the changed cones taken out by the netlist update, and cells swept as dead); 0 listed names without a change | sign-off `frozen`, `make eco-frozen-check` |
| ECO: cells added, nets rerouted, beside the patch's synthesized size | recorded | | 2,755 cells added, 5,534 nets rerouted; synthesis of the patched RTL 73,084 cells against 71,872 (+1,212), 7,775 registers against 7,551 (+224) | sign-off `frozen`, `runs/eco.rst` |
| setup slack, every mode, slow corner, aged derate and OCV | 0 or more | +0.269 ns `func`, +0.667 ns `func_fresh`, +2.446 ns `shift`, +2.706 ns `shift_fresh` | +0.254 ns `func`, +0.659 ns `func_fresh`, +1.253 ns `shift`, +1.583 ns `shift_fresh` | sign-off `slack` |
| hold slack, every mode, slow and fast corners | 0 or more | +0.114 ns fast, +0.308 ns slow | +0.108 ns fast (`u_cfg_sym` tap copy into a new `SQ` sum flop's scan input), +0.302 ns slow | sign-off `slack` |
| uncertainty | 0.25 ns setup, 50 ps hold | in every mode, 43 of 43 constraint items | in every mode, 43 of 43 constraint items | sign-off `sdc` |
| input budgets | ADC 4.1 ns, correction 3.4 ns, configuration 18 ns | as specified, met | as specified, met | sign-off `sdc`, `slack` |
| output budgets | tentative decisions 3.4 ns, decoded data 3.0 ns, configuration 18 ns | as specified, met | as specified, met | sign-off `sdc`, `slack` |
| maximum transition | 0.8 ns data, 0.35 ns clock | worst 0.659 ns on data at the slow corner, all clock pins within 0.35 ns; 37 of 37 items; clock slew at the registers 119.0 ps at the typical corner (sign-off bar 150 ps) | worst 0.758 ns on data at the slow corner, all clock pins within 0.35 ns; 37 of 37 items; clock slew at the registers 123.2 ps at the typical corner | sign-off `electrical`, `clocks` |
| insertion delay, flops and SRAM clock pins | at most 2.7 ns | 1.838 ns `clk_sym`, 1.299 ns `clk_mgmt` | 1.879 ns `clk_sym` (latest a new `SQ` sum flop), 1.300 ns `clk_mgmt` | `make check-clocks` |
| skew, flops and SRAM clock pins | at most 0.6 ns | 0.340 ns `clk_sym`, 0.074 ns `clk_mgmt` | 0.386 ns `clk_sym`, 0.075 ns `clk_mgmt` | `make check-clocks` |
| hold buffers | under 8% of cell area | 2.03% (2,290 cells) | 2.17% (2,592 cells) | `make check-hold-buffers` |
| clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire | 0.0 um off the rule of 38,168 um | 0.0 um off the rule of 38,534 um (99.47% on the rule, the rest via stacks within 1.5 um of a pin) | `make check-trunks` |
| starting utilization | 52% | 52.00% | 52.00% (the released floorplan) | `make floorplan-check` |
| outline, fixed at RTL freeze | 2.5:1, die area goal | 2779.20 x 1111.74 um, 3,089,748 um2 | the same | sign-off `goals`, `frozen` |
| pins | north edge, spine order | 147 pins in the interface order at 18.24 um on Metal2 | the same; LEF and pin order byte for byte release 1.1's | `make floorplan-check`, `make check-handoff`, sign-off `frozen` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | nothing above Metal5, supplies up to TopMetal1 | the same | sign-off `routing` |
| static IR drop | 3% per rail | 0.090% VDD, 0.076% VSS, at the stream's 130.0 mW | 0.090% VDD, 0.076% VSS, at the stream's 131.8 mW | sign-off `ir` |
| sample to tentative decision | at most 10 cycles | 10 at full rate, 9 at half and quarter rate | the same | sign-off `goals`, bench |
| decoded symbols per cycle, full rate | at least 1.0 | 1.0 | 1.0 | sign-off `goals`, bench |
| hand-off views against flat timing | within 20 ps at every port | 15.4 ps setup (`td_b_sym[1]`), 14.6 ps hold, slow aged; on main's SPEF **20.3 ps, not met** | 15.2 ps setup (`td_b_sym[1]`), 14.5 ps hold, slow aged; on main's SPEF 18.8 ps, 18.2 ps | `make check-handoff` |
| flat timing of the views, every endpoint, kit's Liberty (main) | 0 or more in every mode, slow and fast | +0.079 ns setup (`func`, slow), +0.084 ns hold (fast) | +0.028 ns setup (`func`, slow), +0.093 ns hold (fast) | `make check-handoff` |
| timing exceptions | each with a reason, none wider than it | 16 exceptions on 4,192 of 108,442 endpoints | 16 exceptions on 4,192 of 111,610 endpoints | sign-off `exceptions`, `make exceptions` |
| bench, RTL and gate level | all pass | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 (the patched bench, twelve runs, on the patched RTL and the ECO netlists) | sign-off `bench`, `gatesim`; `make eco-bench` |
| mutants | 85%, 70% in control | 29 of 30, 18 of 20 (the survivors in `tb/README.rst`) | 29 of 30, 18 of 20 (the same survivors) | sign-off `mutants` |
| coverage, lines and branches | 90% | 99.4%, 97.9% | 99.4%, 97.9% | sign-off `coverage` |
| equivalence, netlist to synthesis and to RTL | proved | 6 of 6, 7 of 7 items | 6 of 6, 7 of 7 items; in the RTL check 363 of 25,182 compare points (FFE products) rest on 64 random runs of 20,000 cycles, and the routed ECO netlist is proved equal to the patched RTL in full by `make eco-equiv` | sign-off `equiv`, `rtl` |
| crossings | listed and judged | 13 of 13 items | 13 of 13 items | sign-off `crossings` |
| DRC, LVS, antennas, router | clean | 0 markers (590 rules), clean, 0, 0 | 0 markers (590 rules), clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| kit's extra DRC rules | clean | 0 markers of 862 rules on the release 1.1 GDS (11,212 s) | 0 markers of 862 rules on the ECO GDS of the clean build of `5409c48` (11,563 s) | `make drc-extra`, `make eco-drc-extra` |
| cells, buffers and ties aside | planned 64,000, at most 96,000 | 70,754 (71,864 with buffers and ties) | 71,970 (73,076 with buffers and ties) | sign-off `size` |
| scan chains and shift | 8 on `clk_sym`, 1 on `clk_mgmt` | 877 to 878 flops, and 534; shift passes on the placed and the routed netlist | 905 to 906, and 534; shift passes on the routed netlist | `make scan-shift`, `scan-shift-routed`, `eco-scan-shift` |
| four-state run, control outputs after reset | never unknown | none unknown | none unknown (patched RTL) | `make xprop`, `eco-xprop` |
| live read cut by a symbol reset | status 0 with the old value, or status 1 | never the cleared value, 328 reset times | the same on the patched RTL (a tap is read, not `SQ`) | `make cut-read`, `eco-cut-read` |
| CTRL and STEP written in traffic, outside a reload | act at once | freeze stops pair A's live taps, clearing it moves them again, the next updates follow a new STEP (bench added after the release run, same RTL) | the same on the patched RTL | `make settings`, `eco-settings` |

The cell count is over twice the 32,000-cell estimate; `FFE_TAPS` is 6,
which comes nearest, and the plan is sized from the measured count (the
plan, Planned size; `runs/cell_count.rst`). In the equivalence row, the
sign-off's RTL check of release 1.1 rests 362 FFE product points on the
same random runs; `make equiv` proves the placed netlist of release 1.1 in
full in CI. Open items stand in `signoff/pending`: the power at half and
quarter rate. The run records are in `runs/`.

![Cells added by the ECO](runs/images/eco_cells.png)

The 2,755 cells that the ECO added, in cyan on release 1.2's layout (`make
eco-picture`): over the four LMS units in the west half and between them
and the configuration logic in the north band.

## Hand-off

The block is handed to the PHY top owner with these views. `make views`
builds release 1.1's from its routed database into `build/views/`, and
`make eco-views` release 1.2's from the ECO's into `build/eco/views/`. The
small ones that the top reads directly are committed in `views/`: they are
release 1.2's, and the ECO's sign-off configuration holds all of them equal
to a fresh build, while release 1.1's holds its LEF and pin order, which
the ECO left byte for byte the same (release 1.1's own timing models are
those of commit `e53e351`). The integration notes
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
netlist with its parasitics, within 20 ps (`runs/handoff.rst`); on the ECO
build it reads the committed views, on release 1.1's build the views built
from it. It also times the block flat from the views as a top would, over
every endpoint in the four modes at the slow and fast corners, and fails
on any slack below zero (the run record Parasitics of the hand-off views). The views' SPEF
comes from the sign-off's extractor, OpenROAD.

## RTL freeze

The RTL of release 1.1 is frozen at commit `f9922e9` (release 1.0's at
`e6a0b3c`), and release 1.2's is that RTL with `eco/rtl.patch` applied. The outline was fixed at the first freeze in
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
tests, the patched bench, the sweep and the control and step writes of the
signal-quality ECO on the patched RTL. The floorplan check, the four-state
run, the scan shift, the sweep, the control and step writes and the
patched bench are each also run on a bad case that must fail. It takes
about 12 to 18 minutes on 15 cores, the longer with other runs beside it.

`make signoff` rebuilds everything from the committed files to GDS and the
hand-off views, runs the whole sign-off, and then every one of the
project's own checks with its bad case: floorplan, scan shift of the placed
and the routed netlist, four-state run, live-read sweep, control write in
traffic, clocks, hold buffers, clock trunks, timing exceptions, views and the hand-off check.
It then builds the ECO in `build/eco`, runs its sign-off configuration and
the layout checks there, and the ECO's own checks (frozen list, scan shift
of the routed ECO netlist, its proof against the patched RTL, four-state
run, live-read cut and settings bench on the patched RTL, patched model and
bench). It runs outside CI, in 66 minutes on 15 cores (85 with other runs
beside it). `make power-rates` gives
the power at full, half and quarter rate by group and unit, and `make
drc-extra` and `make eco-drc-extra` run the kit's extra DRC rules, which
the sign-off leaves out for a block of this size, on the GDS of release 1.1
and of the ECO (over three hours each).

Other targets: `make synth`, `make units` (cells by unit), `make layout`,
`make gds`, `make views`, `make pictures`, `make equiv`, `make acs-slice`,
`make bench`, `make cases`, and each check on its own (`check-clocks`,
`check-hold-buffers`, `check-trunks`, `exceptions`, `check-handoff`,
`scan-shift-routed`). After `make signoff`: `make signoff-kit-lib` runs the
sign-off's timing group on both layouts with the kit's standard-cell
Liberty, `make timing-kit-lib` the same timing in a script of the
project's, and `make eco-scan-links` and `make eco-path-compare` compare
the ECO's scan links and its worst path with release 1.1's. The layout repeats exactly at a fixed thread count,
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
