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

## Status: release 1.4 signed off

Release 1.4 (commit `f2f0168`) is the signed-off release. It mends
three faults of release 1.3's RTL in one functional ECO on release 1.3's
routed database, with release 1.3's spares kept where they stand (the
plan, Mends (release 1.4); `runs/r14.rst`). The RTL, model and bench
changes are the patches in `eco/r14/`, which make applies after the
ECO's own to a copy in `build/r14/src`; the frozen RTL, the committed
bench and the committed cases are release 1.1's. From a clean checkout
of `f2f0168` in a folder of its own with an empty build folder, `make
signoff` built release 1.1, 1.2.1, 1.3 and 1.4 to GDS with their views
and gave **SIGNOFF PASS** on all four configurations (31, 32, 32 and 32
checks), with every own check passing and each bad case failing as
expected (111 min 55 s); the release run on release 1.4's configuration
gave **SIGNOFF PASS** with the release bars (32 checks, 34 min 17 s, in the working build beside the clean run); and the
kit's extra DRC rules found no marker on release 1.4's GDS (862 rules, 6,581 s). Release 1.4 replaces release 1.3 at
the top: the LEF, the pin order and the spare list are byte for byte the
same, and the timing models, GDS, netlist and parasitics are new
(`runs/release.rst`, Release 1.4).

- LMS rounding. Both updates took the shifted sum with a bare arithmetic
  shift, which rounds toward minus infinity, so a converged equalizer
  walked off a clean line (FFE taps up, the postcursor down, by about
  half an LSB a segment). They now round to nearest with halves away
  from zero (`rnd_8` in the interface, LMS). The bench's converged case
  (exact seeds, `STEP` 0, a flat line with postcursors of 8 to 11 LSB)
  needs every live tap within 1 LSB of its seed over 8,192 symbols:
  release 1.3's RTL leaves it 409 samples in, release 1.4's moves no tap.
- Outputs at a clear. `td_*` showed, for one cycle with `td_strobe` low,
  the symbol that a reload or a management reset dropped. The S9
  registers now load zero under the clear. A monitor in every bench run
  holds `td_*` and `dec_data` to the last strobed symbol or zero, and
  fails on release 1.3's RTL in `seed_reload` and `mgmt_restart`.
- The symbol reset in the management domain. The endpoint read a
  synchronizer that `rst_sym_n` clears directly as data, so a reset
  during a live read could split its registers across two edges and hang
  the configuration port until `rst_mgmt_n`. It now reads that view
  through `u_sym_view_sync`, which only `rst_mgmt_n` clears, and the
  symbol side's request guard waits for the endpoint to drop a request
  raised before the reset. `make r14-reset-view` finds 47 management
  registers that read the cleared flop in release 1.3's netlist and none
  in release 1.4's; the live-read sweep passes at all 328 offsets.
- Sign-off: `signoff/rxdsp_r14.toml`, with a `[frozen]` table on release
  1.3's DEF that keeps ports, pins, pin order, outline and placement and
  names the 10 removed cells (0 moved, 0 resized, 588 added, 1,975 nets
  rerouted). `func` setup at the slow corner +0.0721 ns (release 1.3
  +0.0743 ns) and hold at the fast corner +0.0873 ns (+0.0872 ns); `make
  r14-path-signoff` holds `func` and `func_fresh` within 10 ps of release
  1.3 (-1.3 and -0.9 ps) and gives the cause of every endpoint that lost
  more. The routed netlist is proved equal to the patched RTL (`make
  r14-equiv`), and the hand-off check passes on the new models.
- Power at full rate 134.76 mW (release 1.3 134.58 mW); at half and
  quarter rate 72.94 and 37.40 mW (`make r14-power-rates`). The split of
  the power, the endpoint comparison and the extra DRC rules come from
  the working build, whose DEFs of all four releases are byte for byte
  the clean build's; the release 1.4 column of the tables below comes
  from these runs.
- After `f2f0168` only text changed in release 1.4: the LMS notes of the
  interface, the integration notes and the bench, and one comment of
  release 1.4's RTL patch. The synthesis of the changed patch gives the
  signed-off netlist byte for byte, and the layouts rebuilt from it give
  the DEFs of all four releases byte for byte (`runs/r14.rst`, LMS
  rounding).

Open items:

- The block's power stays above its own targets and stands in
  `signoff/pending`: release 1.4 reads 134.76 mW at full rate against
  release 1.0's 133.91 mW, both on the kit's Liberty, because the release
  1.2 ECO's added cells take 1.98 mW where the plan expected well under 1
  mW; and 72.94 and 37.40 mW at half and quarter rate against the
  plan's 64.9 and 35.2 mW, because the ACS loop logic evaluates once more
  per symbol at a reduced rate (`runs/power.rst`).
- `make check-hold-buffers` counts every delay cell, so the 115 delay
  cells not named as hold buffers, 113 of them spares, raise the
  hold-buffer share from 2.03% to 2.17%; the check has no exception for
  the `spare_` prefix.
- The held-output monitor needs zero where a running stream stops after a
  reset or reload. The steady case's decisions are all zero, so its sweeps
  can't show `td_*` after a clear, and a block that kept `td_*` through a
  reload and cleared them only when `configured` rises would be caught
  only where a running stream stops (`tb/README.rst`).
- The endpoint comparisons of release 1.3 and 1.4 (`make
  spare-path-signoff`, `make r14-path-signoff`) reuse the ECO's report,
  whose two sides are labelled "release 1.1" and "ECO"; there they mean
  the release before and the release after.
- The layout stages follow file dates, and only synthesis follows the
  content of its inputs. A new checkout beside an existing build folder
  therefore runs every layout stage again: `make r14-views` took 6 min
  26 s at eight threads for the four releases and gave the same DEFs.
- The bench holds a converged equalizer only at `STEP` 0. No test or run
  measures the adaptation at larger steps, where the interface says only
  that large steps can make it unstable.
- No test sets bits 13 to 15 of `SQ` (or 19 to 21 of the window sum), and
  the interface gives no bound below 36,864 (`runs/eco.rst`, Not done).
- Three mutants of the sign-off's draw survive, as they did on release
  1.3: `u_input.s1_corr` never reset, `configured` stuck at 1 in the
  sample valid, and the postcursor write of pair D inverted (29 of 30 and
  18 of 20 caught). The draw of release 1.4's RTL had added a fourth, the
  management reset synchronizer's `test_mode` held at 0, which the bench
  now catches (`first_cycle`).
- The reset-view check follows a clear through buffers, inverters and
  muxes only, and takes a synchronizer's first stage by its name.

Scripts of the earlier ECO and of the spare stage stay in the tree and
run on main: `flow/eco_edit.tcl` is the ECO stage of release 1.2.1 and
of release 1.4, and `flow/spare.tcl` builds release 1.3 (`make
eco-gds`, `make spare-gds`).

### Release 1.3

Release 1.3 (commit `7cae27a`) was signed off before release 1.4. It puts spare
cells into release 1.2.1's routed database so that a later fix can be
made in metal and vias alone (the plan, Spare cells (release 1.3); review
rows P1 to P13; `runs/spare.rst`). Its layout comes from the flow of
commit `9f35b69`; the commits after it up to `7cae27a` change views,
records and docs only. From a clean checkout of `7cae27a` in a folder of
its own with an empty build folder, `make signoff` built release 1.1,
release 1.2.1 and release 1.3 to GDS with their views and gave **SIGNOFF
PASS** on all three configurations (31, 32 and 32 checks), with every own
check passing and each bad case failing as expected (74 min 59 s); the
release run on the spare configuration gave **SIGNOFF PASS** with the
release bars (32 checks, 16 min 7 s); and the kit's extra DRC rules
found no marker on release 1.3's GDS (862 rules, 6,287 s). Release 1.3
replaces release 1.2.1 at the top: the LEF and pin order are byte for
byte the same, and the timing models, GDS, netlist (with the spares) and
parasitics are new (`runs/release.rst`, Release 1.3):

- The spare stage (`flow/spare.tcl`, `make spare-gds`) puts 2,082 spares
  and 717 tie cells, 37,097 um2 or 2.91% of the standard-cell area (bar
  1.5 to 3%), into free sites of release 1.2.1's routed database: 112
  clusters on a 120 um checkerboard, 27 more where a kind was out of
  reach, two 16-bit read groups and the management flops. Every input
  is tied, every output open, the spare flops are on no clock tree and no
  scan chain, and every name starts with `spare_`. Every released cell is
  locked and every released wire fixed while the tie nets are routed:
  `make spare-nets-check` finds all 92,028 released nets with their
  wires unchanged.
- Reach: every kind is within 146.3 um of every standard cell (bar 150
  um; `make spare-check`). The flop, which missed at 180.7 um after three
  attempts, met the bar at the fourth, which lets a cell added for reach
  stand mirrored where that opens its pins (`runs/spare.rst`, Reach).
- Sign-off: `signoff/rxdsp_spare.toml`, with a `[frozen]` table on
  release 1.2.1's DEF that keeps ports, pins, pin order, outline,
  placement, netlist, logic and clock trees and excepts only `spare_*`.
  Worst setup and hold slack of every mode and corner are within 5 ps of
  release 1.2.1's (none loses more than 4.1 ps; `func` setup at the slow
  corner +0.0743 ns against +0.0753 ns, hold at the fast corner +0.0872
  ns against +0.0871 ns; `make spare-path-signoff` gives the cause of
  every endpoint that lost over 5 ps). The routed netlist is proved equal
  to the patched RTL (`make spare-equiv`), the views' LEF and pin order
  are byte for byte release 1.2.1's and the hand-off check passes (models
  within 15.4 ps of flat timing; flat timing of the views +0.0066 ns
  setup in `func` and +0.0926 ns hold); the netlist view holds the
  spares, and `views/spare_cells.csv` lists them.
- Power: the spares and tie cells take 0.45 uW, all leakage, at every
  rate; the block reads 134.58, 72.79 and 37.32 mW at full, half and
  quarter rate, 0.01 to 0.03 mW over release 1.2.1 from the tie wires'
  load on released nets (`make spare-power-rates`).

Release 1.0's layout, rebuilt from its commit, reads 133.91 mW at full
rate on the kit's Liberty (131.41 mW on the platform's), so the full-rate
row now compares the releases on one Liberty revision: release 1.2.1 is
0.64 mW above release 1.0 (`runs/power.rst`, Release 1.0 on the kit's
Liberty; `runs/release10_kit_power.toml` is the configuration used).

### Release 1.2.1

Release 1.2 is a functional ECO on release 1.1. It adds four read-only
registers, `SQ` of each pair at `0xD4 + p`, that hold the mean squared
final error over windows of 1,024 decoded symbols, for the firmware that
chooses the line rate and decides when to retrain (the interface, Signal
quality; the plan, Signal quality (release 1.2); review rows S1 to S11).
The ports, the pin order, the outline, the abstract and the place of every
released cell are release 1.1's, so the top owner swaps the timing models,
GDS, netlist and parasitics and keeps the LEF and pin order
(`doc/integration.rst`, Release 1.2). Release 1.2 is commit `5409c48`.

Release 1.2.1 has the same RTL patch and function, made again on release
1.1's routed database, and is signed off with the kit's Liberty (`runs/eco.rst`,
Release 1.2.1). Release 1.2.1 is commit `2280782`. From a clean checkout
of it, `make signoff` builds release 1.1 to GDS and its views, then the
ECO on release 1.1's routed database, and gives **SIGNOFF PASS** on both
sign-off configurations (`signoff/rxdsp.toml`, 31 checks, and
`signoff/rxdsp_eco.toml` with its `[frozen]` table, 32 checks); every one
of the project's own checks passes on both layouts and on the patched
design, and each fails on its bad case. The release run on the ECO
configuration gives **SIGNOFF PASS** with the release bars, and the kit's
extra DRC rules found no marker on the ECO's GDS (`runs/release.rst`,
Release 1.2.1). Release 1.2.1 replaces release 1.2 at the top: the LEF and
pin order are unchanged, and the timing models, GDS, netlist and
parasitics are new. What changed from release 1.2:

- One Liberty revision. Both sign-off configurations name their corners
  with the kit's standard-cell Liberty, revision 0.1.4, and the SRAMs'
  own files, the ones that synthesis, layout, power and the views read
  (the plan, Long-life set-up). Their `record` rows come from a whole run
  of each with `--record`.
- The ECO keeps every released scan link on its released net: the ECO
  stage traces links through buffers, delay cells and inverter pairs,
  hangs new successors on the released link, and keeps unchanged links
  out of the repair. `make eco-scan-links` now checks it (0 links off;
  427 on release 1.2's netlist, and its bad case fails). It removes 144
  released cells, the changed cones only (239 in release 1.2), and adds
  179 hold buffers (304).
- Released paths: `make eco-path-compare` times both layouts at every
  endpoint and gives each released endpoint that lost over 10 ps its cause;
  `make signoff` holds `func` and `func_fresh` within 10 ps of release 1.1
  on the sign-off's parasitics (-4.4 ps and +0.2 ps) and the shift modes at
  zero or more. The ACS loop's 69 ps came back.
- The views: the 42 ps on the ACS path was traced to the router's own
  extractor, which puts 0.1 to 0.4 fF more on each net than the sign-off's
  with the same rules. The views keep it, and `make check-handoff` now
  also times the block flat from the views at every endpoint in every mode
  at both corners and fails below zero: +0.0179 ns on release 1.2.1,
  +0.0090 ns on release 1.1, and it fails on release 1.2's views and on its
  bad case (`runs/views_parasitics.rst`).
- Tests of `SQ`: the patched bench sweeps a symbol reset, a management
  reset and a reload across a window end with the stream running, with a
  read of `SQ` in the first management cycle after each, and each of the
  sweep's checks is seen to fail on a fault of its own (`make
  eco-reset-bad`, `make eco-sweep-bad`).

Figures come from the runs on commit `2280782` made from a clean checkout
by `make signoff` (94 min 7 s) and then `signoff run
signoff/rxdsp_eco.toml --release` (32 min 30 s); the power at half and
quarter rate and the split of the added cells' power come from `make
eco-power-rates` in the working build, whose ECO layout is byte for byte
the clean build's, and the `record` rows from the working build's two
recording runs (`runs/release.rst`). Release 1.1's column is its
unchanged layout signed off with the same kit's Liberty. Release 1.3's
column comes from `make signoff` (74 min 59 s) and the release run on a
clean checkout of `7cae27a`, with its power from `make spare-power-rates`
in a working build whose spare DEF is byte for byte the clean build's
(`runs/release.rst`, Release 1.3; `runs/spare.rst`).

Earlier releases: release 1.1 is commit `e53e351` and release 1.0 commit
`1c78a07`; `git checkout e53e351 && make signoff` (or `1c78a07`) builds
and signs off either one with the sign-off of its day; main's `make gds`
still rebuilds release 1.1's routed database, with the DEF of a clean
build of `e53e351` byte for byte. The power check reads the symbol stream
of the workload run; the 57.9 mW given for release 1.0 was the average
over the whole run, configuration and drain included.

| power over the symbol stream, typical corner | release 1.0 (platform's Liberty) | plan's expected | release 1.1 (kit's Liberty) | release 1.2.1 (kit's Liberty) | release 1.3 (kit's Liberty) | release 1.4 (kit's Liberty) | run |
|---|---|---|---|---|---|---|---|
| full rate (target: not above release 1.0) | 131.41 mW (133.91 mW on the kit's Liberty) | 131.2 mW | 132.56 mW (130.02 mW on the platform's) | **134.55 mW, not met**, of which 1.98 mW in the ECO's added cells (1.36 mW new flops and their clocks) | **134.58 mW, not met**, of which 0.45 uW in the spares | **134.76 mW, not met**, of which 0.12 mW in the cells that release 1.4 added | sign-off `power`, `make eco-power-rates`, `make spare-power-rates`, `make r14-power-rates` |
| half rate | 97.12 mW | 64.9 mW | not run (70.06 mW on the platform's) | **72.77 mW, not met** (1.09 mW added cells) | **72.79 mW, not met** | **72.94 mW, not met** | `make eco-power-rates`, `make spare-power-rates`, `make r14-power-rates`, `runs/power.rst` |
| quarter rate | 83.68 mW | 35.2 mW | not run (35.93 mW on the platform's) | **37.31 mW, not met** (0.54 mW added cells) | **37.32 mW, not met** | **37.40 mW, not met** | `make eco-power-rates`, `make spare-power-rates`, `make r14-power-rates`, `runs/power.rst` |

| target | limit | release 1.1 | release 1.2.1 (ECO) | release 1.3 (spares) | release 1.4 (mends) | run |
|---|---|---|---|---|---|---|
| whole sign-off, kit's Liberty | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks with the `[frozen]` table; release run SIGNOFF PASS with the release bars | SIGNOFF PASS, 32 checks with the `[frozen]` table on release 1.2.1, excepting only `spare_*`; release run SIGNOFF PASS with the release bars | SIGNOFF PASS, 32 checks with the `[frozen]` table on release 1.3; release run SIGNOFF PASS with the release bars | `make signoff`, release run, `runs/release.rst` |
| ECO: start cells moved, cells removed | none moved; removed only in the changed cones | | 0 moved, 0 resized; 144 released cells removed, the gates of the changed cones and ten repair buffers that fed only them, each listed under `except` | 0 moved, 0 removed; fill taken out only where spares stand | 0 moved, 0 resized; 10 released cells removed, the gates of the changed cones and one repair inverter, each listed under `except` | sign-off `frozen`, `make eco-frozen-check`, `make r14-frozen-check` |
| ECO: released scan links | every one on its released driver | | 0 off their released net (release 1.2: 427) | all 92,028 released nets, scan links among them, with their wires unchanged | 0 off their released net; the 179 spare flops on no chain | `make eco-scan-links`, `make spare-nets-check`, `make r14-scan-links` |
| ECO: cells added, nets rerouted | recorded | | 2,690 cells added, 4,694 nets rerouted | 2,799 cells added (2,082 spares, 717 tie cells), 717 tie nets routed | 588 cells added, 1,975 nets rerouted | sign-off `frozen` |
| setup slack, every mode, slow corner, aged derate and OCV | 0 or more; ECO within 10 ps of release 1.1 in `func` and `func_fresh` | +0.079 ns `func`, +0.497 ns `func_fresh`, +2.349 ns `shift`, +2.615 ns `shift_fresh` | +0.075 ns `func`, +0.497 ns `func_fresh`, +1.129 ns `shift`, +1.465 ns `shift_fresh` | +0.074 ns `func`, +0.496 ns `func_fresh`, +1.126 ns `shift`, +1.462 ns `shift_fresh`; within 5 ps of release 1.2.1 in every mode and corner | +0.072 ns `func`, +0.495 ns `func_fresh`, +1.141 ns `shift`, +1.477 ns `shift_fresh`; within 10 ps of release 1.3 in `func` (-1.3 ps) and `func_fresh` (-0.9 ps) | sign-off `slack`, `make eco-path-check`, `make spare-path-signoff`, `make r14-path-signoff` |
| hold slack, every mode, slow and fast corners | 0 or more | +0.087 ns fast, +0.278 ns slow | +0.087 ns fast, +0.278 ns slow | +0.087 ns fast, +0.278 ns slow | +0.087 ns fast, +0.278 ns slow | sign-off `slack` |
| flat timing of the views, every endpoint, mode and corner | 0 or more | +0.009 ns setup, +0.093 ns hold | +0.018 ns setup (ACS loop), +0.088 ns hold | +0.007 ns setup (ACS loop), +0.093 ns hold | +0.027 ns setup (ACS loop), +0.093 ns hold | `make check-handoff` |
| hand-off models against flat timing | within 20 ps at every port | 15.4 ps setup (`td_b_sym[1]`), 14.6 ps hold | 15.4 ps setup (`td_b_sym[1]`), 14.6 ps hold | 15.4 ps setup (`td_b_sym[1]`), 14.7 ps hold | 15.4 ps setup (`td_b_sym[1]`), 14.7 ps hold | `make check-handoff` |
| uncertainty | 0.25 ns setup, 50 ps hold | in every mode, 43 of 43 constraint items | the same | the same | the same | sign-off `sdc` |
| input and output budgets | as in the interface | as specified, met | as specified, met | as specified, met | as specified, met | sign-off `sdc`, `slack` |
| maximum transition | 0.8 ns data, 0.35 ns clock | 37 of 37 items; clock slew at the registers 123.8 ps at the typical corner (bar 150 ps) | 37 of 37 items; 127.1 ps | 37 of 37 items; 127.1 ps | 37 of 37 items; 127.0 ps | sign-off `electrical`, `clocks` |
| insertion delay, flops and SRAM clock pins | at most 2.7 ns | 1.838 ns `clk_sym`, 1.299 ns `clk_mgmt` | 1.892 ns `clk_sym` (latest a new `SQ` sum flop), 1.299 ns `clk_mgmt` | 1.893 ns `clk_sym`, 1.299 ns `clk_mgmt` | 1.895 ns `clk_sym`, 1.299 ns `clk_mgmt` | `make check-clocks` |
| skew, flops and SRAM clock pins | at most 0.6 ns | 0.340 ns `clk_sym`, 0.074 ns `clk_mgmt` | 0.390 ns `clk_sym`, 0.074 ns `clk_mgmt` | 0.390 ns `clk_sym`, 0.074 ns `clk_mgmt` | 0.393 ns `clk_sym`, 0.059 ns `clk_mgmt` | `make check-clocks` |
| hold buffers | under 8% of cell area | 2.03% (2,290 cells) | 2.09% (2,469 cells) | 2.17% (2,582 cells, counting the 113 spare delay cells) | 2.17% (2,590 cells, counting the 113 spare delay cells) | `make check-hold-buffers` |
| clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire | 0.0 um off the rule | 0.0 um off the rule | 0.0 um off the rule | 0.0 um off the rule | `make check-trunks` |
| starting utilization; outline; pins | 52%; 2.5:1; north edge in spine order | 52.00%; 2779.20 x 1111.74 um; 147 pins at 18.24 um on Metal2 | the same; LEF and pin order byte for byte release 1.1's | the same; LEF and pin order byte for byte release 1.2.1's | the same; LEF and pin order byte for byte release 1.3's | `make floorplan-check`, sign-off `goals`, `frozen` |
| static IR drop | 3% per rail | 0.095% VDD | 0.095% VDD | 0.093% VDD | 0.093% VDD | sign-off `ir` |
| sample to tentative decision; decoded symbols per cycle | at most 10 cycles; at least 1.0 | 10; 1.0 | 10; 1.0 | 10; 1.0 | 10; 1.0 | sign-off `goals`, bench |
| timing exceptions | each with a reason, none wider than it | 16 exceptions on 4,192 of 108,442 endpoints | 16 exceptions on 4,192 of 111,610 endpoints | 16 exceptions on 4,192 of 111,610 endpoints | 16 exceptions on 4,192 of 111,638 endpoints | sign-off `exceptions`, `make exceptions` |
| bench, RTL and gate level | all pass | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 (the patched bench, twelve runs, with the reset and reload sweeps) | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 (release 1.4's bench with the converged case and the held-output monitor) | sign-off `bench`, `gatesim`; `make eco-bench`, `make r14-bench` |
| mutants; coverage, lines and branches | 85%, 70% in control; 90% | 29 of 30, 18 of 20; 99.4%, 97.9% | 29 of 30, 18 of 20 (the same survivors); 99.4%, 97.9% | 29 of 30, 18 of 20 (the same survivors); 99.4%, 97.9% | 29 of 30, 18 of 20 (release 1.3's survivors); 99.4%, 98.2% | sign-off `mutants`, `coverage` |
| equivalence | proved | 6 of 6, 7 of 7 items | 6 of 6, 7 of 7 items; the routed ECO netlist against the patched RTL by `make eco-equiv` | 6 of 6, 7 of 7 items; the routed netlist with the spares against the patched RTL by `make spare-equiv` | 6 of 6, 7 of 7 items; the routed netlist against release 1.4's RTL by `make r14-equiv` | sign-off `equiv`, `rtl` |
| crossings | listed and judged | 13 of 13 items | 13 of 13 items | 13 of 13 items | 13 of 13 items, the symbol reset read through `u_sym_view_sync` | sign-off `crossings` |
| DRC, LVS, antennas, router | clean | 0 markers (590 rules), clean, 0, 0 | 0 markers (590 rules), clean, 0, 0 | 0 markers (590 rules), clean with the spares, 0, 0 | 0 markers (590 rules), clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| kit's extra DRC rules | clean | 0 markers of 862 rules on the release 1.1 GDS | 0 markers of 862 rules on the ECO GDS (12,580 s) | 0 markers of 862 rules on the release 1.3 GDS (6,287 s) | 0 markers of 862 rules on the release 1.4 GDS (6,581 s) | `make drc-extra`, `make eco-drc-extra`, `make spare-drc-extra`, `make r14-drc-extra` |
| scan chains and shift | 8 on `clk_sym`, 1 on `clk_mgmt` | 877 to 878 flops, and 534 | 905 to 906, and 534 | 905 to 906, and 534; the 179 spare flops on no chain | 905 to 906, and 536; the 179 spare flops on no chain | `make scan-shift`, `scan-shift-routed`, `eco-scan-shift`, `spare-scan-shift`, `spare-scan-check`, `r14-scan-shift`, `r14-scan-check` |

The cell count is over twice the 32,000-cell estimate; `FFE_TAPS` is 6,
which comes nearest, and the plan is sized from the measured count (the
plan, Planned size; `runs/cell_count.rst`). The run records are in
`runs/`.

![Cells added by the ECO](runs/images/eco_cells.png)

The 2,690 cells that the release 1.2.1 ECO added, in cyan (`make
eco-picture`): over the four LMS units in the west half and between them
and the configuration logic in the north band.

![Spare cells of release 1.3](runs/images/spare_cells.png)

The 2,799 spare and tie cells of release 1.3, in cyan (`make
spare-picture`): clusters on the 120 um checkerboard, in the channels
beside the SRAMs, and the read and management groups over the
configuration logic in the north-west.

![Cells added by release 1.4](runs/images/r14_cells.png)

The 588 cells that release 1.4's ECO added, in cyan (`make r14-picture`):
over the four LMS units in the west half and in the configuration logic
of the north band.

## Hand-off

The block is handed to the PHY top owner with these views. `make views`
builds release 1.1's from its routed database into `build/views/`, `make
eco-views` release 1.2.1's into `build/eco/views/`, `make spare-views`
release 1.3's into `build/spare/views/` and `make r14-views` release 1.4's
into `build/r14/views/`. The small ones that the top reads directly are
committed in `views/`: on main they are release 1.4's, which its
configuration holds equal to a fresh build, with the list of spare cells
(`views/spare_cells.csv`, byte for byte release 1.3's); the other
configurations hold the LEF and pin order, byte for byte the same in all
four (release 1.3's own timing models are those of commit `7cae27a`,
release 1.2.1's those of `2280782`, release 1.1's those of `e53e351`). The integration notes
(`doc/integration.rst`) give placement, supplies, clocks, resets, the
configuration stream, the test interface and the use of each view.

| view | file | kept in |
|---|---|---|
| layout as signed off | `rxdsp.gds` | `build/views/` |
| abstract, pins on Metal2 along the north edge, supplies on TopMetal1 | `rxdsp.lef` | `views/` |
| timing models: slow aged (`func`), slow fresh (`func_fresh`), fast | `rxdsp_slow.lib`, `rxdsp_slow_fresh.lib`, `rxdsp_fast.lib` | `views/` |
| pin order along the north edge, with direction, layer, position, width and group | `pin_order.csv` | `views/` |
| spare and tie cells of release 1.3 by name, cell and centre | `spare_cells.csv` | `views/` |
| final netlist with scan | `rxdsp.v` | `build/views/` |
| parasitics, slow and fast | `rxdsp_slow.spef`, `rxdsp_fast.spef` | `build/views/` |
| derated constraints by mode, flat | `rxdsp_func.sdc`, `rxdsp_func_fresh.sdc`, `rxdsp_shift.sdc`, `rxdsp_shift_fresh.sdc` | `build/views/` |

`make check-handoff` holds the abstract's pins to the pin order and the
interface, and every port's slack through each model to flat timing of the
netlist with its parasitics, within 20 ps (`runs/handoff.rst`); on release
1.4's build it reads the committed views, on the earlier builds the views
built from them. It also times the block flat from the views as a top would, over
every endpoint in the four modes at the slow and fast corners, and fails
on any slack below zero (the run record Parasitics of the hand-off views).
The views' SPEF comes from the router's own extraction, which loads short
nets more than the sign-off's; the block is closed against both.

## RTL freeze

The RTL of release 1.1 is frozen at commit `f9922e9` (release 1.0's at
`e6a0b3c`), release 1.2's is that RTL with `eco/rtl.patch` applied, and
release 1.4's is release 1.2's with `eco/r14/rtl.patch` applied after it.
The outline was fixed at the first freeze in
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
signal-quality ECO on the patched RTL, then release 1.4's model tests,
bench, four-state run, sweep and settings bench on its RTL, its bench on
release 1.3's RTL (which must fail on the converged case and the
held-output monitor) and the reset-view check on its synthesized netlist
and on release 1.3's. The floorplan check, the four-state run, the scan
shift, the sweep, the control and step writes and the patched bench (with
its two reset bad cases) are each also run on a bad case that must
fail. The steps run in three lanes side by side (the layout
at eight threads, the function checks at six, the benches at one), each
stopping at its first failure. On a clean clone of commit `9f951c8`, with
an empty HOME, `.ci/run` passed all 31 steps in 5 min 19 s on 15 cores.

`make signoff` rebuilds everything from the committed files to GDS and the
hand-off views, runs the whole sign-off, and then every one of the
project's own checks with its bad case: floorplan, scan shift of the placed
and the routed netlist, four-state run, live-read sweep, control write in
traffic, clocks, hold buffers, clock trunks, timing exceptions, views and the hand-off check.
It then builds the ECO in `build/eco`, runs its sign-off configuration and
the layout checks there, and the ECO's own checks (frozen list, released
scan links, scan shift of the routed ECO netlist, its proof against the
patched RTL, four-state run, live-read cut and settings bench on the
patched RTL, patched model and bench with their bad cases, and the
endpoint comparison with release 1.1 on the sign-off's parasitics). Last
it builds release 1.3 in `build/spare` and runs its sign-off
configuration, the layout checks there and its own checks (reach, area
and ties of the spares, the released nets' wires, the scan check with the
spare flops listed, scan shift, its proof against the patched RTL, and the
endpoint comparison with release 1.2.1 with the 5 ps rule), each with its
bad case. Last it builds release 1.4 in `build/r14` and runs its sign-off
configuration, the layout checks there and its own checks (frozen list,
scan check, scan shift and released scan links with the spares off the
chains, the spares' reach, its proof against its RTL, the reset-view
check and its bad case, four-state run, live-read cut, settings bench,
model and bench on its RTL, its bench on release 1.3's RTL, and the
endpoint comparison with release 1.3 with the 10 ps rule). It runs outside
CI, in about two hours on 15 cores. `make power-rates`, `make
eco-power-rates` and `make r14-power-rates` give the power at full, half
and quarter rate by group and unit (the latter two also the share of the
added cells), `make spare-power-rates` the power of the spares, and `make
drc-extra`, `make eco-drc-extra`, `make spare-drc-extra` and `make
r14-drc-extra` run the kit's extra DRC rules, which the sign-off leaves
out for a block of this size, on the GDS of release 1.1, of the ECO, of
release 1.3 and of release 1.4 (two to three and a half hours each).

Other targets: `make synth`, `make units` (cells by unit), `make layout`,
`make gds`, `make views`, `make pictures`, `make equiv`, `make acs-slice`,
`make bench`, `make cases`, and each check on its own (`check-clocks`,
`check-hold-buffers`, `check-trunks`, `exceptions`, `check-handoff`,
`scan-shift-routed`, `eco-scan-links`), and `make eco-path-compare`, which
times every endpoint of release 1.1 and the ECO and writes the cause of
each loss over 10 ps to `build/eco/path/report.txt`. The layout repeats
exactly at a fixed thread count, 8 by default (`THREADS`).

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
| `eco/` | the signal-quality ECO's patches to the RTL, model and bench, and release 1.4's in `eco/r14/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
