Releases
========

Release 1.4
-----------

Release 1.4 is release 1.3 with the three mends of ``runs/r14.rst``, made
as a functional ECO on release 1.3's routed database. Its release commit is
``f2f0168``. ``make signoff`` ran in a clean clone of ``f2f0168`` in a
folder of its own beside the project, whose build folder started empty, at
the default of eight threads. It builds release 1.1 to GDS and its views,
then the ECO, the spare stage and release 1.4's ECO with their views, and
runs the four sign-off configurations and the own checks on the four
layouts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make signoff``
     - ``f2f0168``
     - SIGNOFF PASS on ``signoff/rxdsp.toml``, 31 checks, on
       ``signoff/rxdsp_eco.toml``, 32 checks, on
       ``signoff/rxdsp_spare.toml``, 32 checks, and on
       ``signoff/rxdsp_r14.toml``, 32 checks; every own check passed and
       every bad case failed as expected
     - 111 min 55 s
   * - ``signoff run signoff/rxdsp_r14.toml --release -j 4``
     - ``f2f0168``, in the working build
     - SIGNOFF PASS, 32 checks, release bars
     - 34 min 17 s, beside the clean run
   * - ``make r14-drc-extra``
     - ``f2f0168``, in the working build
     - 862 rules, no marker
     - 6,581 s
   * - ``signoff run signoff/rxdsp_r14.toml --record -j 8``
     - ``6e80f95``, in the working build, with the same layout and views;
       ``f2f0168`` adds the reset-bypass step to the bench
     - SIGNOFF PASS, 31 checks (``record`` is not applicable while
       recording); the rows in ``runs/signoff.csv``
     - 21 min

In this build the DEFs of release 1.1, 1.2.1, 1.3 and 1.4 are byte for
byte those of the working build (SHA-256 ``2f4212ba...``, ``9f0eabdc...``,
``09de9707...``, ``68b95ae9...``), release 1.4's LEF, pin order, three
timing models and spare list byte for byte the committed ones in
``views/``, and its GDS holds the same cells and shapes as the working
build's, on which the extra rules ran, by KLayout's layout comparison
(``klayout.db.LayoutDiff``); the two files differ in their time stamps.

``make signoff``, release 1.4's configuration::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        84 of 84 items passed, 456 s
    PASS  frozen       6 of 6 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1241 s
    PASS  lvs          11 of 11 items passed, 1320 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=134.76 period_ns=7.5 setup_slack_ns=0.072141 hold_slack_ns=0.087297 ...
    SIGNOFF PASS rxdsp_r14: 32 passed; not applicable: levels, faults

(an excerpt; the other 23 checks passed as well). The other three
configurations in the same run::

    figures: ... power_mw=132.56 period_ns=7.5 setup_slack_ns=0.07915 hold_slack_ns=0.087076 ...
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=134.55 period_ns=7.5 setup_slack_ns=0.075275 hold_slack_ns=0.087106 ...
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults
    figures: ... power_mw=134.58 period_ns=7.5 setup_slack_ns=0.074342 hold_slack_ns=0.087185 ...
    SIGNOFF PASS rxdsp_spare: 32 passed; not applicable: levels, faults

The own checks on release 1.4, in the same ``make signoff``::

    clock clk_sym    7241 flops 12 SRAM pins  insertion 1.895 ns  skew 0.393 ns
    clock clk_mgmt    536 flops  0 SRAM pins  insertion 1.299 ns  skew 0.059 ns
    hold buffers 2590 (2475 named hold*, 115 other delay cells), 28626 um2, 2.17 % of the cell area (budget 8.0 %)
    trunk wire 38533.5 um: 38327.4 um on Metal4/Metal5 under clock_trunk (99.47 %), 206.1 um of stubs within 1.5 um of a pin (farthest 1.14 um), 0.0 um elsewhere
    all modes         111638 timed endpoints,   4192 matched by path exceptions summed over lines,   2096 distinct
    worst difference slow: setup -15.4 ps (td_b_sym[1]), hold -14.7 ps (corr_c_data[2]), limit 20 ps
    views  func         slow     +0.0273  u_acs.g_state[4].code_ab_reg[7]$_DFF_PP0_/D        +0.2330  u_survivor.u_surv_0.u_ram/A_DIN[1]
    views  func         fast     +2.5231  u_input.s1_sample[20]$_DFF_PP0_/D                  +0.0926  u_cfg_sym.g_pair[0].g_tap[5].c16[7]$_DFF_PP0_/SCD
    except list holds the 10 removed cells
    chain 8: 536 flops, pattern out after 536 cycles
    SCAN PASS 9 chains, 970 cycles
    PASS every released scan link kept its driver
    spare check passed
    Verdict: EQUIVALENT (exit 0)
    PASS rst_sym_n: 4 flops cleared directly, 7191 flops and 174 clock gates in the reset domain, 32 sequential inputs reached (31 in the domain, 1 at synchronizer first stages)
    CUT PASS 328 offsets from -15.02 to 279.28 ns in steps of 0.90 ns, 73216 management cycles
    SETTINGS PASS 2812 samples, 2812 td strobes without a gap, 6568 symbol cycles
    r14 bench +test=mgmt_inflight +period_ns=7.5: pass
    MODE func
      worst setup slack: release 1.1 +0.0735 ns, ECO +0.0722 ns, change -1.3 ps
      ECO worst setup slack within 10 ps of release 1.1: met

(the endpoint comparison's labels are the ECO's; here "release 1.1" is
release 1.3 and "ECO" is release 1.4). Every run of release 1.4's bench
passed, its run on release 1.3's RTL failed as expected, and the bad cases
of the reset-view, scan-link, endpoint comparison, hand-off, clock,
hold-buffer, trunk, exception and view checks failed as expected.

A first ``make signoff`` of ``f2f0168``, in a clone outside the project's
parent folder, was stopped after its first configuration had passed: its
``lock`` check found no locked limits beside that folder and read as not
applicable. The run above was then made from the start in a clone beside
the project, where ``lock`` passes.

The release run in the working build, whose release 1.4 DEF is the one
that the ECO stage gave at every rebuild (SHA-256 ``68b95ae9ed50...``)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 430 s
            note: placement: frozen.except allows 10 changes
    PASS  drc          3 of 3 items passed, 1128 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1310 s
    PASS  slack        84 of 84 items passed, 1533 s
    PASS  mutants      2 of 2 items passed, 1936 s
            note: survivor 12 (all): .../rtl/rxdsp_input.sv:46: u_input.s1_corr is never reset
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_r14: 32 passed; not applicable: levels, faults

(an excerpt; the other 23 checks passed as well). The release run takes no
``--record``; ``record`` held its figures to the rows of the recording run.
Its figures: ``func`` setup at the slow corner +0.0721 ns (release 1.3
+0.0743 ns), ``func`` hold at the fast corner +0.0873 ns (+0.0872 ns),
134.76 mW, mutants 29 of 30 and 18 of 20, coverage 99.4% of lines and
98.2% of branches.

Release 1.3
-----------

Release 1.3 is release 1.2.1 with spare cells for metal-only changes, put
into release 1.2.1's routed database by the spare stage (``runs/spare.rst``).
Its release commit is ``7cae27a``. The first two runs below were made in
a clean clone of ``7cae27a`` in a folder of its own, whose build folder started
empty, at the default of eight threads. ``make signoff`` there builds
release 1.1 to GDS and its views, then the ECO and its views, then the
spare stage and its views, and runs the three sign-off configurations and
the own checks on the three layouts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make signoff``
     - ``7cae27a``
     - SIGNOFF PASS on ``signoff/rxdsp.toml``, 31 checks, on
       ``signoff/rxdsp_eco.toml``, 32 checks, and on
       ``signoff/rxdsp_spare.toml``, 32 checks; every own check passed
       and every bad case failed as expected
     - 74 min 59 s
   * - ``signoff run signoff/rxdsp_spare.toml --release``
     - ``7cae27a``
     - SIGNOFF PASS, 32 checks, release bars
     - 16 min 7 s
   * - ``make spare-drc-extra``
     - ``7cae27a``, an earlier build (below)
     - 862 rules, no marker
     - 6,287 s

In this build the DEFs of release 1.1, release 1.2.1 and release 1.3 are
byte for byte those of the working build (SHA-256 ``2f4212ba...``,
``9f0eabdc...``, ``09de9707...``), and release 1.3's LEF, pin order, three
timing models and spare list byte for byte the committed ones in
``views/``.

An earlier ``make signoff`` of the same commit, in the developers' checkout
with a build folder that also started empty, ended with ``own check
failed: eco-model``: that machine had no pytest, which the README lists
among the required tools. Every other own check and all three
configurations passed there. With pytest installed, ``make eco-model``
passed alone (69 tests), and the run above was made afterwards from the
start.

``make signoff``, the spare configuration::

    PASS  slack        84 of 84 items passed, 365 s
    PASS  frozen       9 of 9 items passed, 380 s
            note: netlist: frozen.except allows 2799 changes
            note: logic: frozen.except allows 179 changes
            note: clock_tree: frozen.except allows 179 changes
    PASS  lvs          11 of 11 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1034 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
            note: cells_added = 2799, with no bound
            note: nets_rerouted = 717, with no bound
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=134.58 period_ns=7.5 setup_slack_ns=0.074342 hold_slack_ns=0.087185 ...
    SIGNOFF PASS rxdsp_spare: 32 passed; not applicable: levels, faults

(an excerpt; the other 26 checks passed as well). The other two
configurations in the same run::

    figures: ... power_mw=132.56 period_ns=7.5 setup_slack_ns=0.07915 hold_slack_ns=0.087076 ...
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=134.55 period_ns=7.5 setup_slack_ns=0.075275 hold_slack_ns=0.087106 ...
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults

The own checks on release 1.3, in the same ``make signoff``::

    clock clk_sym    7241 flops 12 SRAM pins  insertion 1.893 ns  skew 0.390 ns
    clock clk_mgmt    534 flops  0 SRAM pins  insertion 1.299 ns  skew 0.074 ns
    hold buffers 2582 (2467 named hold*, 115 other delay cells), 28568 um2, 2.17 % of the cell area (budget 8.0 %)
    trunk wire 38533.5 um: 38327.4 um on Metal4/Metal5 under clock_trunk (99.47 %), 206.1 um of stubs within 1.5 um of a pin (farthest 1.14 um), 0.0 um elsewhere
    all modes         111610 timed endpoints,   4192 matched by path exceptions summed over lines,   2096 distinct
    worst difference slow: setup -15.4 ps (td_b_sym[1]), hold -14.7 ps (corr_c_data[2]), limit 20 ps
    views  func         slow     +0.0066  u_acs.g_state[5].code_ab_reg[17]$_DFF_PP0_/D       +0.2330  u_survivor.u_surv_0.u_ram/A_DIN[1]
    views  func         fast     +2.5342  u_input.s1_sample[20]$_DFF_PP0_/D                  +0.0926  u_cfg_sym.g_pair[0].g_tap[5].c16[7]$_DFF_PP0_/SCD
    hand-off check passed, 0 faults
    spare area 37097 um2, 2.91 % of the standard-cell area of 1276909 um2 (range 1.5 to 3 %)
      sg13g2_sdfrbpq_1          146.3 um  u_hist_a.held[3]$_DFF_PP0_
    spare check passed
    released nets 92028, added nets 717 (717 with the prefix spare_)
    released nets unchanged
    spare flops off the chains: 179 (prefix spare_), kept off the clock trees and chains until a metal-only change uses one
    SCAN PASS 9 chains, 970 cycles
    Verdict: EQUIVALENT (exit 0)
    MODE func
      worst setup slack: release 1.1 +0.0747 ns, ECO +0.0735 ns, change -1.2 ps
      ECO worst setup slack within 5 ps of release 1.1: met

(the endpoint comparison's labels are the ECO's; here "release 1.1" is
release 1.2.1 and "ECO" is release 1.3). The bad cases of the reach,
released-net, endpoint comparison, hand-off, clock, hold-buffer, trunk,
exception and view checks failed as expected.

The release run on the same checkout::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        84 of 84 items passed, 294 s
    PASS  frozen       9 of 9 items passed, 355 s
            note: netlist: frozen.except allows 2799 changes
    PASS  drc          3 of 3 items passed, 812 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_spare: 32 passed; not applicable: levels, faults

(an excerpt; the other 22 checks passed as well). The release run takes no
``--record``; ``record`` held its figures to the rows of the working
build's recording run, which this commit carries.

Worst slack of release 1.3 in every mode and corner is in
``runs/spare.rst`` (Timing); the sign-off's figures of this run are the
same to the picosecond: ``func`` setup at the slow corner +0.0743 ns
(release 1.2.1 +0.0753 ns), ``func`` hold at the fast corner +0.0872 ns
(+0.0871 ns).

Extra DRC rules on the release 1.3 GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extra rules ran with the command of ``make spare-drc-extra`` on
the release 1.3 GDS of the earlier build of ``7cae27a`` named above (the
one whose ``make signoff`` stopped on the missing pytest), beside the runs
above, from 15:54 to 17:38 on the machine's clock, one core for the extra
deck. That GDS holds the same cells and shapes as this build's by
KLayout's layout comparison (``klayout.db.LayoutDiff``); the two files
differ in their time stamps only, and the DEFs are the same byte for byte.
It ran 862 KLayout rules (540, 272, 41 and 9 in the four rule sets) and
found no marker::

    PASS  drc          3 of 3 items passed, 6287 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: lock, design, bench, ...

The deck's own log ends with ``Number of DRC errors for maximum rule set:
0`` and ``KLayout DRC run for maximum ruleSet completed in 6103.89
seconds``.

Release 1.2.1
-------------

Release 1.2.1 is the signal-quality ECO made again on release 1.1's routed
database, with every released scan link kept on its released driver, and
signed off with the kit's Liberty at every corner (``runs/eco.rst``,
Release 1.2.1). Both runs below were made in a clean checkout of
``2280782`` in a folder of its own, with no build folder, at the default
of eight threads. ``make signoff`` there builds release 1.1 to GDS and its
views, then the ECO and its views, and runs both sign-off configurations
and the own checks on both layouts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make signoff``
     - ``2280782``
     - SIGNOFF PASS on ``signoff/rxdsp.toml``, 31 checks, and on
       ``signoff/rxdsp_eco.toml``, 32 checks; every own check passed and
       every bad case failed as expected
     - 94 min 7 s
   * - ``signoff run signoff/rxdsp_eco.toml --release``
     - ``2280782``
     - SIGNOFF PASS, 32 checks, release bars
     - 32 min 30 s

Release 1.1's DEF in this build is byte for byte that of release 1.1's own
clean build (SHA-256 ``2f4212ba...``), and the ECO's DEF is byte for byte
the one of the working build (``9f0eabdc...``), whose two recording runs
renewed the ``record`` rows. The ECO's GDS differs from the working
build's only in its time stamps (the same cells and shapes, by KLayout's
layout comparison), so the extra DRC run below, made on the working
build's GDS, holds for this one. The local CI run (``.ci/run`` with an
empty ``HOME``) on ``2280782`` passed its 22 steps in 17 min 57 s.

``make signoff``, the ECO's configuration::

    PASS  frozen       6 of 6 items passed, 697 s
            note: placement: frozen.except allows 144 changes
    PASS  slack        84 of 84 items passed, 694 s
    PASS  rtl          7 of 7 items passed, 1653 s
            note: not a full proof: 364 of 25182 compare points rest on 20000 random cycles (g_lane[0].u_ffe.s2_product[100], ...)
    PASS  drc          3 of 3 items passed, 1656 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  power        4 of 4 items passed, 1830 s
    PASS  mutants      2 of 2 items passed, 2021 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 2690, with no bound
            note: nets_rerouted = 4694, with no bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults

(an excerpt; the other 24 checks passed as well). Release 1.1's
configuration in the same run::

    figures: ... power_mw=132.56 period_ns=7.5 setup_slack_ns=0.07915 hold_slack_ns=0.087076 ...
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults

The own checks on the ECO's layout and the patched design, in the same
``make signoff``::

    clock clk_sym    7241 flops 12 SRAM pins  insertion 1.892 ns  skew 0.390 ns
    clock clk_mgmt    534 flops  0 SRAM pins  insertion 1.299 ns  skew 0.074 ns
    hold buffers 2469 (2467 named hold*, 2 other delay cells), 26722 um2, 2.09 % of the cell area (budget 8.0 %)
    trunk wire 38533.5 um: 38327.4 um on Metal4/Metal5 under clock_trunk (99.47 %), 206.1 um of stubs within 1.5 um of a pin (farthest 1.14 um), 0.0 um elsewhere
    all modes         111610 timed endpoints,   4192 matched by path exceptions summed over lines,   2096 distinct
    worst difference slow: setup -15.4 ps (td_b_sym[1]), hold -14.6 ps (scan_in[3]), limit 20 ps
    views  func         slow     +0.0179  u_acs.g_state[7].pm_reg[1]$_DFF_PP0_/D             +0.2330  u_survivor.u_surv_0.u_ram/A_DIN[1]
    views  func         fast     +2.5174  u_input.s1_sample[20]$_DFF_PP0_/D                  +0.0878  td_d_sym[2]
    hand-off check passed, 0 faults
    except list holds the 144 removed cells
    PASS every released scan link kept its driver
    SCAN PASS 9 chains, 970 cycles
    Verdict: EQUIVALENT (exit 0)
    XPROP PASS after 313 management and 1690 symbol cycles, 313 tentative decisions
    CUT PASS 328 offsets from -15.02 to 279.28 ns in steps of 0.90 ns, 72739 management cycles
    SETTINGS PASS 2812 samples, 2812 td strobes without a gap, 6568 symbol cycles
    69 passed in 30.63s
    eco bench +test=workload +period_ns=7.5: pass
    ... (twelve runs, each: pass)
    MODE func
      worst setup slack: release 1.1 +0.0791 ns, ECO +0.0747 ns, change -4.4 ps
      ECO worst setup slack within 10 ps of release 1.1: met
    MODE func_fresh
      worst setup slack: release 1.1 +0.4965 ns, ECO +0.4967 ns, change +0.2 ps
      ECO worst setup slack within 10 ps of release 1.1: met
    MODE shift
      worst setup slack: release 1.1 +2.3484 ns, ECO +1.1298 ns, change -1218.6 ps
      ECO worst setup slack 0 or more: met

The release run on the same checkout::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        84 of 84 items passed, 596 s
    PASS  frozen       6 of 6 items passed, 692 s
            note: placement: frozen.except allows 144 changes
    PASS  mutants      2 of 2 items passed, 1791 s
    PASS  drc          3 of 3 items passed, 1935 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults

(an excerpt; the other 24 checks passed as well). The release run takes no
``--record``; ``record`` held its figures to the rows of the working
build's recording run, which this commit carries.

Every bad case failed as expected: the scan links' (``FAIL 3 released scan
links changed their driver``), the views' flat timing, the hand-off
models, the patched bench's three (``eco-bench-bad``, ``eco-reset-bad``,
``eco-sweep-bad``) and the endpoint comparison's cut tables, beside the
layout checks' own.

Worst slack by mode with the kit's Liberty, ns (release 1.1's in
brackets), from the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func``
     - +0.075 (+0.079)
     - +2.516 (+2.519)
     - +0.278 (+0.278)
     - +0.087 (+0.087)
   * - ``func_fresh``
     - +0.497 (+0.497)
     - +2.567 (+2.566)
     - +0.315 (+0.315)
     - +0.102 (+0.102)
   * - ``shift``
     - +1.129 (+2.349)
     - +5.113 (+5.504)
     - +0.278 (+0.278)
     - +0.087 (+0.087)
   * - ``shift_fresh``
     - +1.465 (+2.615)
     - +5.235 (+5.604)
     - +0.315 (+0.315)
     - +0.102 (+0.102)

Extra DRC rules on the ECO GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extra rules ran on the ECO GDS of the working build (the same
cells and shapes as this build's) with the command of ``make
eco-drc-extra``, beside the runs above, from 19:53 to 23:23 on the
machine's clock, one core for the extra deck. It ran 862 KLayout rules
(540, 272, 41 and 9 in the four rule sets) and found no marker::

    PASS  drc          3 of 3 items passed, 12580 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: lock, design, bench, ...

The deck's own log ends with ``Number of DRC errors for maximum rule set:
0`` and ``KLayout DRC run for maximum ruleSet completed in 12220.59
seconds``.

Release 1.2
-----------

Release 1.2 is the functional ECO that adds the four ``SQ`` registers to
release 1.1's routed database (``runs/eco.rst``). Both runs below were made
in a clean checkout of ``5409c48`` in a folder of its own, with no build
folder, at the default of eight threads. ``make signoff`` there builds
release 1.1 to GDS and its views, then the ECO and its views, and runs both
sign-off configurations and the own checks on both layouts.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make signoff``
     - ``5409c48``
     - SIGNOFF PASS on ``signoff/rxdsp.toml``, 31 checks, and on
       ``signoff/rxdsp_eco.toml``, 32 checks; every own check passed and
       every bad case failed as expected
     - 65 min 40 s
   * - ``signoff run signoff/rxdsp_eco.toml --release``
     - ``5409c48``
     - SIGNOFF PASS, 32 checks, release bars
     - 28 min 51 s

Release 1.1's DEF in this build is byte for byte that of release 1.1's own
clean build (SHA-256 ``2f4212ba...``), and the ECO's DEF is byte for byte
the one of an earlier clean checkout of the same commit (``9afd001d...``).
An earlier ``make signoff`` of ``5409c48``, on a machine that was later
replaced, also gave SIGNOFF PASS on both configurations with the same
figures, in 84 min 55 s under other load; its release run was cut off by
the machine's stop and is not counted.

``make signoff``, the ECO's configuration::

    PASS  frozen       6 of 6 items passed, 672 s
            note: placement: frozen.except allows 239 changes
    PASS  slack        84 of 84 items passed, 566 s
    PASS  clocks       32 of 32 items passed, 1085 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  mutants      2 of 2 items passed, 1533 s
    PASS  rtl          7 of 7 items passed, 998 s
            note: not a full proof: 363 of 25182 compare points rest on 20000 random cycles (g_lane[0].u_ffe.s2_product[100], ...)
    PASS  drc          3 of 3 items passed, 1684 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 2755, with no bound
            note: nets_rerouted = 5534, with no bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults

(an excerpt; the other 23 checks passed as well). Release 1.1's
configuration in the same run::

    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults

The release run on the same checkout::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        84 of 84 items passed, 678 s
    PASS  frozen       6 of 6 items passed, 720 s
            note: placement: frozen.except allows 239 changes
    PASS  drc          3 of 3 items passed, 1663 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: levels, faults

(an excerpt; the other 24 checks passed as well). The release run takes no
``--record``: the ECO's rows in ``runs/signoff.csv`` were recorded in the
working build on the same patch and layout scripts, and ``record`` holds
this run's figures to them.

The own checks on the ECO's layout and the patched design, in the same
``make signoff``::

    clock clk_sym    7241 flops 12 SRAM pins  insertion 1.879 ns  skew 0.386 ns
    clock clk_mgmt    534 flops  0 SRAM pins  insertion 1.300 ns  skew 0.075 ns
    clock check passed
    hold buffers 2592 (2590 named hold*, 2 other delay cells), 27675 um2, 2.17 % of the cell area (budget 8.0 %)
    hold buffer check passed
    trunk wire 38533.5 um: 38327.4 um on Metal4/Metal5 under clock_trunk (99.47 %), 206.1 um of stubs within 1.5 um of a pin (farthest 1.14 um), 0.0 um elsewhere
    trunk check passed
    all modes         111610 timed endpoints,   4192 matched by path exceptions summed over lines,   2096 distinct
    exception check passed
    worst difference slow: setup -15.2 ps (td_b_sym[1]), hold -14.5 ps (corr_b_data[3]), limit 20 ps
    hand-off check passed, 0 faults
    except list holds the 239 removed cells
    SCAN PASS 9 chains, 970 cycles
    XPROP PASS after 313 management and 1690 symbol cycles, 313 tentative decisions
    CUT PASS 328 offsets from -15.02 to 279.28 ns in steps of 0.90 ns, 72739 management cycles
    SETTINGS PASS 2812 samples, 2812 td strobes without a gap, 6568 symbol cycles
    63 passed in 14.86s
    eco bench +test=workload +period_ns=7.5: pass
    ... (twelve runs, each: pass)

Each of the ECO's layout checks and its bench failed on its bad case as
expected; the scan shift, four-state run, live-read cut and settings bench
of the ECO reuse the bad cases that fail on release 1.1's design.

Worst slack of the ECO by mode, ns (release 1.1's in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func``
     - +0.254 (+0.269)
     - +2.555 (+2.555)
     - +0.302 (+0.308)
     - +0.108 (+0.114)
   * - ``func_fresh``
     - +0.659 (+0.667)
     - +2.605 (+2.605)
     - +0.339 (+0.342)
     - +0.114 (+0.114)
   * - ``shift``
     - +1.253 (+2.446)
     - +5.179 (+5.568)
     - +0.302 (+0.308)
     - +0.108 (+0.114)
   * - ``shift_fresh``
     - +1.583 (+2.706)
     - +5.299 (+5.665)
     - +0.339 (+0.342)
     - +0.114 (+0.114)

From the sign-off's timing reports of the ECO:

- ``func`` setup: the ACS loop (``u_acs.g_state[7].code_ab_reg[5]`` to
  ``u_acs.g_state[3].code_cd_reg[12]``, +0.254 ns), then the survivor bank
  reads into their capture registers (+0.271 and +0.278 ns). Both are
  released paths whose cells the ECO holds in place. In release 1.1 the
  survivor reads were the five worst, from +0.269 ns, and the ACS loop was
  not among them: the ECO hung a scan link straight on the loop's launch
  flop, which costs the path 69 ps (``runs/eco.rst``, Findings after the
  release).
- ``shift`` setup: the bounded crossing from the management holding
  registers into the live-read register (``u_cfg.transfer_address[5]`` to
  ``u_cfg_sym.read_data[13]``, +1.253 ns), whose mux now also takes the
  four ``SQ`` registers.
- Hold, fast corner: a released ``u_cfg_sym`` tap copy into the scan input
  of a new ``SQ`` sum flop (``u_hist_d.u_quality.sum[11]``, +0.108 ns), then
  other new flops' inputs (+0.113 ns) and a survivor bank address input
  (+0.114 ns), as in release 1.1.

The proof of the routed ECO netlist against the patched RTL (``make
eco-equiv``) joined the ECO's own checks after ``5409c48``. Its commands,
run with main's equivalence job on this clean build of ``5409c48`` at four
threads, proved the two equivalent in 7 min 27 s (with ``scan_en`` held at
0, as in the sign-off's ``equiv``).

Extra DRC rules on the ECO GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extra rules ran on the ECO GDS of this build with the
command of ``make eco-drc-extra`` (``signoff run
signoff/rxdsp_extra_drc.toml --only drc -j 2`` on the ECO's layout and
netlist), beside the runs above, from 15:11 to 18:24 on the machine's
clock, one core for the extra deck. It ran 862 KLayout rules and found no
marker::

    PASS  drc          3 of 3 items passed, 11563 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: lock, design, bench, ...

The deck's own log ends with ``Number of DRC errors for maximum rule set:
0`` and ``KLayout DRC run for maximum ruleSet completed in 11249.28
seconds``. The GDS is the one that the ECO's sign-off configuration of this
build read.


Release 1.1
-----------

Release 1.1 gates the stage registers on their valid bits (the plan, Power
at reduced rates), with the hand-off views rebuilt from its layout. Every
run below started from a clean checkout in a folder of its own, with no
build folder, at the default of eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make gds views``, then ``signoff run signoff/rxdsp.toml --record``
     - ``e4c279c``
     - SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` written
     - 8 min, then 29 min
   * - ``make signoff``
     - ``e53e351``
     - SIGNOFF PASS, 31 checks; every own check passed and every bad case
       failed as expected
     - 33 min 15 s
   * - ``signoff run signoff/rxdsp.toml --release``
     - ``e53e351``
     - SIGNOFF PASS, 31 checks, release bars
     - 20 min 30 s

The design files of ``e4c279c`` and ``e53e351`` are the same; the second
adds the recorded figures and the run records. The DEF of each clean
checkout is byte for byte the working build's, on which the power at each
rate was measured (``runs/power.rst``).

``make signoff`` on the clean checkout of ``e53e351``::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 237 s
    PASS  slack        84 of 84 items passed, 523 s
    PASS  clocks       32 of 32 items passed, 980 s
    PASS  power        4 of 4 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1402 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults

The release run on the same checkout::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        84 of 84 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1217 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults

The power at half and quarter rate is the project's own figure and stands
in ``signoff/pending`` under keys that the command does not judge, so the
release bars pass with it open. The own checks of ``make signoff``::

    floorplan check passed
    SCAN PASS 9 chains, 942 cycles
    XPROP PASS after 313 management and 1690 symbol cycles, 313 tentative decisions
    CUT PASS 328 offsets from -15.02 to 279.28 ns in steps of 0.90 ns, 72739 management cycles
    clock check passed
    hold buffer check passed
    trunk check passed
    exception check passed
    hand-off check passed, 0 faults

Worst slack by mode, ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func``
     - +0.269
     - +2.555
     - +0.308
     - +0.114
   * - ``func_fresh``
     - +0.667
     - +2.605
     - +0.342
     - +0.114
   * - ``shift``
     - +2.446
     - +5.568
     - +0.308
     - +0.114
   * - ``shift_fresh``
     - +2.706
     - +5.665
     - +0.342
     - +0.114

The five worst paths of each mode, from the sign-off's timing reports:

- ``func`` setup: survivor bank data out into its capture registers
  (``u_surv_3.u_ram`` to ``read_data[22]``, +0.269 ns, then banks 1, 2 and 3,
  +0.278 to +0.299 ns). The capture registers sit behind their read gate and
  the macro's clock pin on the nearest free leaf, as in release 1.0, where
  this class was just behind the ACS loop. The ACS loop and the ACS to
  survivor write are no longer among the five, so the gates did not cost
  the loop its margin.
- ``func_fresh`` setup: the same SRAM reads, +0.667 to +0.698 ns.
- ``shift`` and ``shift_fresh`` setup: the bounded crossing from the
  management holding registers into the live-read register, +2.446 and
  +2.706 ns, as in release 1.0.
- Hold, every mode: an SRAM address input (``u_surv_0.ram_address[0]``,
  +0.114 ns), the S5 valid flop into an S5 fold register (+0.115 ns), two
  pairs of neighbouring flops beside bank 3 with no logic between them
  (``ram_data_in[25]`` to ``read_done``, ``ram_data_in[23]`` to
  ``ram_read``, +0.120 and +0.122 ns), and the sample delay's first entry
  into its second (+0.121 ns), a direct path between gated registers that
  the review foresaw (G3). The flow repairs hold to 0.1 ns on purpose.

Clocks: ``clk_sym`` insertion 1.838 ns and skew 0.340 ns over flops and SRAM
clock pins, the 6,689 gated sinks 1.526 to 1.838 ns and the 340 free ones
1.498 to 1.712 ns; ``clk_mgmt`` 1.299 and 0.074 ns (``make check-clocks``).
Hold buffers 2.03% of the cell area.

Extra DRC rules
~~~~~~~~~~~~~~~

The kit's extra rules ran on the release 1.1 GDS with
``signoff/rxdsp_extra_drc.toml`` and its doubled time-outs (``signoff run
signoff/rxdsp_extra_drc.toml --only drc -j 2``), in a checkout of the
release's design files holding the working build's GDS and DEF. That DEF is
byte for byte the clean release checkout's, and the GDS equals the
release's in every record but the dates of its library and cell headers.
The command ran 862 KLayout rules, the extra deck on one core in 10,754 s,
and found no marker::

    PASS  drc          3 of 3 items passed, 11212 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: lock, design, bench, ...

The deck's own log ends with ``Number of DRC errors for maximum rule set:
0`` and ``KLayout DRC run for maximum ruleSet completed in 10753.84
seconds``.

Release 1.0
-----------

Release 1.0 is the layout with the survivor banks in two columns, the trunk
cleanup, a buffer at every signal pin and the narrowed reset exceptions,
with the hand-off views built from it. Every run below started from a clean
checkout in a folder of its own, with no build folder, at the default of
eight threads.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``make signoff``
     - ``11e8d8f``
     - SIGNOFF FAIL on ``record`` alone; every own check passed
     - 29 min 44 s
   * - ``signoff run signoff/rxdsp.toml --record``
     - ``11e8d8f``
     - SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` written
     - 25 min 13 s
   * - ``make signoff``
     - ``1c78a07``
     - SIGNOFF PASS, 31 checks; every own check passed
     - 37 min 42 s
   * - ``signoff run signoff/rxdsp.toml --release``
     - ``1c78a07``
     - SIGNOFF PASS, 31 checks, release bars
     - 26 min 4 s

The first ``make signoff`` failed only where the new layout moved the
recorded figures of the first routed layout::

    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 4176, recorded as 34392 (within 0.02)
            fail exceptions: 16, recorded as 14 (within 0.02)
            fail wire_length_um: 4.7568e+06, recorded as 4.9957e+06 (within 9.99e+04)
    SIGNOFF FAIL rxdsp (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The command refuses ``--release`` together with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so the figures were recorded in a run of their own on the same checkout and
committed as ``1c78a07``, which changes nothing else. That commit was then
checked out again and taken through ``make signoff`` and the release run.

The GDS of the clean checkout equals the one of the working build except for
the dates in its headers, and its DEF is byte for byte the same.

Sign-off
~~~~~~~~

The sign-off lines of the recording run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed
    PASS  slack        84 of 84 items passed, 401 s
    PASS  clocks       32 of 32 items passed, 1281 s
    PASS  exceptions   3 of 3 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  lvs          11 of 11 items passed, 1388 s
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1496 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, levels, faults, record

The release run on the clean checkout of ``1c78a07``::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        84 of 84 items passed, 750 s
    PASS  drc          3 of 3 items passed, 1535 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, levels, faults

``make signoff`` on that checkout gave the same verdict in 37 min 42 s, with
every own check passing and every bad case failing as expected.

Worst slack by mode, ns, with extracted parasitics and the long-life set-up:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ``func``
     - +0.298
     - +2.489
     - +0.303
     - +0.105
   * - ``func_fresh``
     - +0.684
     - +2.544
     - +0.303
     - +0.105
   * - ``shift``
     - +2.933
     - +5.755
     - +0.303
     - +0.105
   * - ``shift_fresh``
     - +3.172
     - +5.845
     - +0.303
     - +0.105

The five worst setup paths at the slow corner and hold paths at the fast
corner, from the sign-off's timing reports:

- ``func`` setup: the ACS code register into a survivor bank's write data
  (``u_acs.g_state[0].code_cd_reg[11]`` to ``u_surv_0.ram_data_in[3]``,
  +0.298 ns) and four ACS loops of state 7 (``code_ab_reg[0]`` to
  ``pm_reg[1]``, ``[3]``, ``[5]``, ``[0]``, +0.299 to +0.314 ns). Both are the
  classes that the plan budgets (The ACS loop); the first routed layout's
  worst path was the first class at +0.150 ns.
- ``func_fresh`` setup: the same ACS loops (+0.684 ns) and the same survivor
  write (+0.709 ns).
- ``shift`` and ``shift_fresh`` setup: the bounded crossing from the
  management holding registers into the symbol-side read data
  (``u_cfg.transfer_address[6]`` to ``u_cfg_sym.read_data[12]`` and four
  more bits), +2.933 and +3.172 ns against the 7.5 ns bound.
- Hold, every mode: the SRAM inputs (``u_surv_0.ram_address[4]``,
  ``u_surv_2.ram_enable``, ``ram_read``, ``u_surv_1.ram_write``,
  ``u_hist_d.write_data[15]``, +0.105 to +0.129 ns), which the flow repairs to
  0.1 ns on purpose, and the LIFO shift between adjacent entries (+0.114 to
  +0.116 ns).

No new class appeared, and none is closer than the repair margins that the
flow keeps (0.25 ns of setup on routes, 0.05 ns of hold, 0.1 ns into SRAMs).

Own checks
~~~~~~~~~~

From the log of ``make signoff``::

    floorplan check passed                 (utilization 52.09 %)
    SCAN PASS 9 chains, 940 cycles         (placed netlist)
    SCAN PASS 9 chains, 940 cycles         (routed netlist)
    XPROP PASS after 313 management and 1690 symbol cycles, 313 tentative decisions
    clock clk_sym    7006 flops 12 SRAM pins  insertion 2.076 ns  skew 0.361 ns
    clock clk_mgmt    534 flops  0 SRAM pins  insertion 1.335 ns  skew 0.075 ns
    hold buffers 2159 (2152 named hold*, 7 other delay cells), 24914 um2, 1.99 % of the cell area (budget 8.0 %)
    trunk wire 56580.2 um: 56118.7 um on Metal4/Metal5 under clock_trunk (99.18 %),
      461.4 um of stubs within 1.5 um of a pin (farthest 1.27 um), 0.0 um elsewhere
    all modes  108060 timed endpoints, 4176 matched by path exceptions summed over lines, 2088 distinct
    VIEWS PASS
    worst difference slow: setup -18.8 ps (scan_in[1]), hold -13.1 ps (adc_d_data[1]), limit 20 ps
    worst difference slow_fresh: setup -18.1 ps (scan_in[1]), hold -12.5 ps (corr_a_data[9]), limit 20 ps
    worst difference fast: setup -18.4 ps (scan_in[1]), hold -9.4 ps (corr_a_data[2]), limit 20 ps
    hand-off check passed, 0 faults

Each bad case (floorplan, scan shift, four-state run, clocks, hold buffers,
trunks, exceptions, views, hand-off) failed with exactly its expected list.

The clock trees of the release layout are drawn in
``runs/images/clock_trees.png`` (``make pictures``): the trunks in yellow,
the ``clk_sym`` branches below them in green and the ``clk_mgmt`` branches in
magenta. The ``clk_mgmt`` registers sit west of the middle of the block,
where placement put the configuration logic beside the register copies it
feeds, 1.5 mm from the ``clk_mgmt`` pin, so that tree has a long root; its
40 ns period leaves ample room.

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` runs the sign-off's DRC check alone with the kit's
extra rules switched on (``signoff/rxdsp_extra_drc.toml``), outside
``make signoff``. The rules run on one core and take about three hours on
this die, close to the command's time-out of 180 minutes.

- On the layout with the survivor banks in facing pairs (``aac8057``) it ran
  862 KLayout rules in 10,785 s and found no marker::

      PASS  drc          3 of 3 items passed, 10785 s
      SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: ...

- On the release layout a first run was started on the GDS of the working
  build, whose DEF is byte for byte the clean checkout's and whose GDS
  differs only in the dates of its headers. It did not finish: the deck was
  stopped at the command's time-out of 180 minutes, so it gave no verdict::

      ERROR drc          2 of 3 items passed, 11153 s
              error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
      SIGNOFF FAIL rxdsp-extra-drc (not signed off): 0 passed; failed: drc

- The second run rebuilt the release layout from a clean checkout in a
  folder of its own, at the design files of ``1c78a07`` (``git diff --stat
  1c78a07 -- rtl constraints flow tools scripts design.json
  signoff/rxdsp.toml views`` is empty for the checkout used), with the
  time-outs doubled (``patience = 2``) and eight threads. Its DEF is byte
  for byte the release build's. The command ran 862 KLayout rules, the
  extra deck on one core in 11,941 s, and found no marker, so the release
  1.0 layout is clean under the kit's extra rules::

      PASS  drc          3 of 3 items passed, 12288 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
              note: density was not checked
      SIGNOFF PARTIAL rxdsp-extra-drc (not signed off): 1 passed; not run: lock, design, bench, ...

  The deck's own log ends with ``Number of DRC errors for maximum rule set:
  0`` and ``KLayout DRC run for maximum ruleSet completed in 11940.75
  seconds``. The whole ``make drc-extra`` took 3 h 30 min, synthesis and
  layout included. The log gives no time for each rule, so which rules take
  the time is not known; the first run's 180 minutes fell about 20 minutes
  short.

Not checked
~~~~~~~~~~~

- Metal density inside the outline; the block holds filler cells and no
  metal fill.
- ``scan_in[1]`` setup through the models is 18.8 ps pessimistic, near the
  20 ps limit of the hand-off check, because its first cell (an inverter that
  repair placed) lies at the end of a 0.11 pF port net.
