Spare cells (release 1.3)
=========================

Release 1.3 is release 1.2.1's routed layout with spare gates and flops in
its free sites, so that a later fix can be made in metal and vias alone
(the plan, Spare cells (release 1.3)). ``make spare-gds`` runs the spare
stage (``flow/spare.tcl``) on ``build/eco/layout/10_final.odb`` in
``build/spare/``, then the release's finish stage, the GDS merge and the
views. Every figure below is from that build at eight threads, whose stage
repeats byte for byte (the DEF of a trial in another folder had the same
SHA-256).

What the stage put in
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - grid points (23 columns by 10 rows, pitch 120 um)
     - 115, 3 dropped with no row in reach, 112 clusters
   * - control clusters
     - 45 of the 112
   * - groups
     - two read groups (``u_cfg_sym.read_data``, ``u_cfg.response_data``)
       and the management flops
   * - clusters added for reach
     - 27, holding only the kinds missing at their cell
   * - cells
     - 2,799: 2,082 spares and 717 tie cells (586 ``tielo``, 131 ``tiehi``)
   * - area
     - 37,097 um2, 2.91% of the 1,276,909 um2 of standard cells
       (bar 1.5 to 3%)
   * - tie nets
     - 717, routed on Metal2 and Metal3 only
   * - fill cells taken out
     - 3,916, and the finish stage filled what the spares left free
   * - released nets with other wires
     - 0 of 92,028 (``make spare-nets-check``)

Spares by kind: ``inv_1`` 158, ``inv_4`` 115, ``buf_1`` 114, ``buf_4``
117, ``nand2_1`` 162, ``nor2_1`` 162, ``and2_1`` 114, ``or2_1`` 113,
``xor2_1`` 114, ``xnor2_1`` 114, ``mux2_1`` 190, ``a21oi_1`` 159,
``o21ai_1`` 158, ``dlygate4sd3_1`` 113, ``sdfrbpq_1`` 179.

``runs/images/spare_cells.png`` shows them in cyan (``make spare-picture``).

Pin access and the fixed wires
------------------------------

The first trial let the router take up released wires round the new pins:
578 released nets came out with other wires, and the worst setup slack of
``func`` at the slow corner fell from +0.259 to +0.251 ns on the router's
extraction. Marking every released net ``dont_touch`` changed nothing (577
nets). With every released wire fixed instead, the router may move none of
them, and 552 of the spares' pins had no way in, because a released Metal2
wire or via pad lay over every track of the pin. The stage now reads the
Metal2 columns that released shapes take at each horizontal track of each
row (``scripts/spare_columns.py``) and places a cell only where each of its
pins has an open column at a track inside the pin. Where that rule would
put a cell more than 30 um from its place, the router judges the nearest
free site. A cell that the router refuses, or beside which the tie nets
leave a violation, moves to the next place round its target, and after
three refusals takes open columns only. The final build needed 12 rounds
for the grid, and 168 moves in all::

    round 1: 18 spares moved to the next place
    ...
    round 12: 1 spares moved to the next place
    detailed route of the tie nets: overflow 0.0 edges 0 violations 0

Reach
-----

The reach is measured per kind on the placed and routed spares, and the
kinds missing at the farthest cell get a cluster there, until every cell is
within 145 um or no free site brings one nearer. ``make spare-check`` on
the final layout:

.. list-table::
   :header-rows: 1

   * - kind
     - worst reach (um)
     - kind
     - worst reach (um)
   * - ``inv_1``
     - 143.3
     - ``xor2_1``
     - 143.8
   * - ``inv_4``
     - 144.8
     - ``xnor2_1``
     - 140.3
   * - ``buf_1``
     - 143.0
     - ``mux2_1``
     - 143.7
   * - ``buf_4``
     - 144.6
     - ``a21oi_1``
     - 139.0
   * - ``nand2_1``
     - 144.7
     - ``o21ai_1``
     - 141.6
   * - ``nor2_1``
     - 143.6
     - ``dlygate4sd3_1``
     - 142.4
   * - ``and2_1``
     - 140.1
     - ``sdfrbpq_1``
     - 146.3
   * - ``or2_1``
     - 144.0
     -
     -

Every kind is within the bar of 150 um of every one of the 91,583
standard cells; the flop comes nearest to it, 146.3 um from a register of
``u_hist_a``, where no free site brings one nearer.

The flop took four attempts. It needs 35 free sites in a row, and the
corridor between the two rows of history SRAMs (x 740 to 870 um, y 172 to
214 um) has one run that long within 150 um of its cells: 36 sites at
851.52 um in the row at 192.78 um, where released Metal2 at x 858.72 um
lies over the flop's ``RESET_B`` in the row's orientation. The first three
attempts left 105 cells of the corridor out of reach: placement from the
grid points with open columns over the whole row (worst 198 um), the
router's judgement of the nearest free sites with refused places kept out
(the run refused, then 225 um after the gates moved), and reach measured
after routing with clusters added at the farthest cells (180.7 um). The
fourth lets a cell added for reach stand mirrored about its upright axis
where that opens its pins, which moves ``RESET_B`` 2.25 um across the cell
to a free column: ``spare_k112_sdfrbpq_1`` stands there mirrored (``S``),
and the corridor is within reach. Eleven spares and tie cells of the
clusters added for reach stand mirrored; the grid's placement is
unchanged (the stage's placement DEF is the same byte for byte), and three
clusters fewer were needed for reach.

Sign-off
--------

The working build, whose spare stage repeats byte for byte (a trial in
another folder gave the same DEF), was signed off with the stage of commit
``9f35b69``. ``signoff run signoff/rxdsp_spare.toml -j 8 --record`` wrote
the configuration's ``record`` rows and passed every other check (31 min
13 s)::

    SIGNOFF PASS rxdsp_spare: 31 passed; not applicable: levels, faults, record

    PASS  frozen       9 of 9 items passed
            note: netlist: frozen.except allows 2799 changes
            note: logic: frozen.except allows 179 changes
            note: clock_tree: frozen.except allows 179 changes

The 179 changes under ``logic`` and ``clock_tree`` are the spare flops,
which the sign-off counts as new registers and new clock sinks; their
clocks are tied, so no clock tree changed. ``cells_moved`` and
``cells_removed`` are 0 (goals), and fill taken out is not counted as a
removed cell. The ``constrained`` check passes with the spare flops'
clocks tied low, which the review feared the timer would report as
unclocked registers (review row P3). The layout before the fourth reach
attempt had passed the same run and the release run (32 checks), with the
same worst slack in every mode and corner.

The project's own checks on release 1.3 were run one by one in the
working build, and all pass: ``spare-check`` (reach and area above),
``spare-nets-check`` (92,028 released nets unchanged), ``spare-scan-check``
(179 spare flops listed off the chains), ``spare-scan-shift`` (9 chains),
``spare-equiv`` (equivalent to the patched RTL), ``spare-path-signoff``,
``check-handoff`` (models within 15.4 ps), ``check-clocks``,
``check-hold-buffers``, ``check-trunks``, ``exceptions`` and ``views``;
the bad cases of the reach, released-net, endpoint comparison, hand-off,
clock, hold-buffer, trunk, exception and view checks fail as expected.

A build of commit ``1f909ef`` from an empty build folder, on a new
machine, made release 1.1's, release 1.2.1's and release 1.3's DEFs with
the SHA-256 of the working build's (``2f4212ba...``, ``9f0eabdc...``,
``09de9707...``; ``make spare-gds``, 6 min 34 s), and release 1.3's
LEF, pin order, three timing models and spare list byte for byte the
committed ones. In that build ``spare-check``, ``spare-nets-check``,
``spare-scan-check``, ``spare-scan-shift`` (SCAN PASS, 9 chains) and
``spare-equiv`` (EQUIVALENT) passed, ``spare-check-bad`` and
``spare-nets-check-bad`` failed as expected, and the release run passed
(15 min 49 s)::

    PASS  frozen       9 of 9 items passed, 295 s
            note: netlist: frozen.except allows 2799 changes
    PASS  slack        84 of 84 items passed, 362 s
    PASS  drc          3 of 3 items passed, 736 s
    PASS  lvs          11 of 11 items passed, 861 s
    SIGNOFF PASS rxdsp_spare: 32 passed; not applicable: levels, faults

Release 1.3 is commit ``7cae27a``. From a clean clone of it with an empty
build folder, ``make signoff`` gave SIGNOFF PASS on all three
configurations with every own check passing and each bad case failing
(74 min 59 s), the release run passed (32 checks, 16 min 7 s), and the
kit's extra DRC rules found no marker on release 1.3's GDS (862 rules,
6,287 s); the run record Releases (Release 1.3) gives the excerpts.

Tie nets beside a clock branch
------------------------------

The first whole sign-off of the spare layout passed, but the worst hold
slack of ``func`` and ``shift`` at the typical corner fell by 12.1 ps,
from +0.1711 to +0.1590 ns, on a scan link inside ``u_cfg_sym``. The
launch side was unchanged to the picosecond; the capture clock came 11.9 ps
later, because the gated branch ``clknet_0__000499_`` carried 52.24 fF
where release 1.2.1 has 47.28 fF::

    4   47.2825    0.0806    0.0970    0.9338 v clkbuf_0__000499_/Y (sg13g2_inv_2)     release 1.2.1
    4   52.2442    0.0880    0.1040    0.9412 v clkbuf_0__000499_/Y (sg13g2_inv_2)     first spare build

Two tie nets of one cluster, whose tie cells took pins spread over 60 by
80 um, ran beside that branch on the next Metal4 track for 80 um. The tie
cells now take the pins nearest to each other, starting from the farthest,
and the tie nets are routed on Metal2 and Metal3 only. A trial with the
compact groups on every layer passed the 5 ps rule too, with hold at the
typical corner 1.2 ps and setup at most 2.9 ps below release 1.2.1; we kept
the low layers, which leave the Metal4 and Metal5 clock wiring alone.

Timing
------

Worst slack of every mode and corner in the sign-off (ns), release 1.2.1's
clean build against the working build of release 1.3, both on the kit's
Liberty and the sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.2.1
     - setup, 1.3
     - change (ps)
     - hold, 1.2.1
     - hold, 1.3
     - change (ps)
   * - ``func``
     - slow
     - +0.0753
     - +0.0743
     - -0.9
     - +0.2777
     - +0.2777
     - +0.0
   * - ``func``
     - typical
     - +2.2049
     - +2.2047
     - -0.2
     - +0.1711
     - +0.1670
     - -4.1
   * - ``func``
     - fast
     - +2.5160
     - +2.5212
     - +5.2
     - +0.0871
     - +0.0872
     - +0.1
   * - ``func_fresh``
     - slow
     - +0.4974
     - +0.4965
     - -0.9
     - +0.3152
     - +0.3152
     - +0.0
   * - ``func_fresh``
     - typical
     - +2.2792
     - +2.2854
     - +6.2
     - +0.1845
     - +0.1845
     - +0.0
   * - ``func_fresh``
     - fast
     - +2.5669
     - +2.5661
     - -0.8
     - +0.1022
     - +0.1023
     - +0.1
   * - ``shift``
     - slow
     - +1.1293
     - +1.1264
     - -2.9
     - +0.2776
     - +0.2777
     - +0.0
   * - ``shift``
     - typical
     - +3.7097
     - +3.7090
     - -0.7
     - +0.1711
     - +0.1670
     - -4.1
   * - ``shift``
     - fast
     - +5.1127
     - +5.1123
     - -0.4
     - +0.0871
     - +0.0872
     - +0.1
   * - ``shift_fresh``
     - slow
     - +1.4649
     - +1.4623
     - -2.6
     - +0.3152
     - +0.3152
     - +0.0
   * - ``shift_fresh``
     - typical
     - +3.9067
     - +3.9060
     - -0.7
     - +0.1845
     - +0.1845
     - +0.0
   * - ``shift_fresh``
     - fast
     - +5.2352
     - +5.2348
     - -0.4
     - +0.1022
     - +0.1023
     - +0.1

No mode or corner loses more than 4.1 ps of setup or hold. Setup at the
fast corner in ``func`` and at the typical corner in ``func_fresh`` moved up
5.2 and 6.2 ps.

``make spare-path-signoff`` times every released endpoint of both layouts
in every mode at the slow corner on the sign-off's parasitics and gives
each loss over 5 ps its cause (``build/spare/path/report.txt``)::

    MODE func
      worst setup slack: release 1.1 +0.0747 ns, ECO +0.0735 ns, change -1.2 ps
      released endpoints that lost over 5 ps: 1525
      causes: net rerouted 1166, slower input slew 221, launch clock later 87, worst path from another start 14, capture clock earlier 13, spread over the path 11, other 7, path through other cells 6
    MODE shift
      worst setup slack: release 1.1 +1.1298 ns, ECO +1.1268 ns, change -3.0 ps
      released endpoints that lost over 5 ps: 5307
      causes: other 2518, net rerouted 2452, slower input slew 201, launch clock later 92, capture clock earlier 14, worst path from another start 14, spread over the path 10, path through other cells 6

The report's labels are the ECO's: its two sides read "release 1.1" and
"ECO" for release 1.2.1 and release 1.3. No released net has other wires
here, so "net rerouted" means a released net whose load rose beside new tie
wires and spare pins (``rebuffer29806`` drives 45.6 fF where it drove 42.7,
the read-data and step registers of ``u_cfg_sym`` lose 8 to 19 ps with
1.6 to 3.9 ns left). The output ports lose 69 to 101 ps there, all in the
router's timer's reconvergence credit of the capture clock (71.2 ps less
on the spare layout), while the sign-off reads them 5 to 10 ps lower; the
cause of that difference in the router's timer was not traced. The
comparison names no cause for 2,525 endpoints ("other": 7 in ``func``,
2,518 in ``shift``), because the first stage that changed is an input port,
where it reads no net: ``scan_en`` (2,074), ``rst_sym_n`` (437) and eight
data and scan inputs, each 2.9 to 3.0 ps later. A port's arrival moves only
with its budget, which counts from the mean clock arrival at the registers
(the constraints, ports), so the cause is that mean moving with the clock
arrivals; the port nets' own capacitance is the same in both layouts.

Power
-----

``make spare-power-rates`` reads the spare configuration's power at each
rate over the stream window at the typical corner, and the share of the
spares from the sign-off's power of every instance:

.. list-table::
   :header-rows: 1

   * - rate
     - release 1.2.1 (mW)
     - release 1.3 (mW)
     - spares and tie cells
   * - full
     - 134.55
     - 134.58
     - 0.448 uW, all leakage
   * - half
     - 72.77
     - 72.79
     - 0.448 uW, all leakage
   * - quarter
     - 37.31
     - 37.32
     - 0.448 uW, all leakage

The spares switch nothing, since every input is tied and no clock reaches
them. The flops take 0.117 uW of it, the tie cells 0.042 uW. The 0.01 to
0.03 mW more of the block is switching power of released nets, whose load
the tie wires beside them raise. The three power rows in
``signoff/pending`` now give release 1.3's figures.

Not done
--------

- The spare ``dlygate4sd3_1`` cells count as hold buffers in ``make
  check-hold-buffers``, which takes every delay cell, so the hold-buffer
  share reads 2.17% where release 1.2.1 read 2.09%.
- The endpoint comparison (``make spare-path-signoff``) reuses the ECO's
  report, whose two sides read "release 1.1" and "ECO"; for release 1.3
  they are release 1.2.1 and release 1.3.
