Signal-quality ECO
==================

Release 1.2 adds the four ``SQ`` registers (the interface, Signal quality)
as a functional ECO on release 1.1's routed database. The RTL change is
``eco/rtl.patch``: a new unit ``rxdsp_quality`` in each LMS instance, four
more inputs at the live-read mux of ``rxdsp_cfg_sym`` and the wider live
range of ``rxdsp_cfg``. ``make eco-gds`` synthesizes the patched copy,
gives a copy of that netlist the released scan flops and chains
(``scripts/eco_netlist.py``), and runs the ECO stage (``flow/eco_edit.tcl``)
and then the release's finish stage in ``build/eco``.

The ninth ECO layout meets setup and hold in every mode at both corners in
the layout tool's own timing (``func`` slow +0.241 ns, fast hold +0.056 ns),
with the released cells where they were. Its sign-off figures are under
Sign-off below.

Patch
-----

Synthesis of the patched RTL, against release 1.1's 71,872 cells and 7,551
registers (its own log, FLOW-040):

.. list-table::
   :header-rows: 1

   * - patched RTL
     - cells
     - registers
     - note
   * - first form (product of the magnitude, sum into ``SQ``)
     - 72,731
     - 7,723
     - 172 new flops, 8 gates
   * - held square, adder in front of ``SQ``
     - 72,324
     - 7,771
     - 220 new flops
   * - square table, closing edge (final RTL)
     - 73,084
     - 7,775
     - 224 new flops: 56 a pair

By unit, each pair's ``rxdsp_quality`` holds 56 flops (segment count 5,
closing flag 1, held square 12, sum 22, ``SQ`` 16) and two clock gates. The
layout's netlist update on the final RTL brought in 1,793 cells and took
out 144, and the stage swept 319 more that were left without a load (the
224 ties that held the new scan inputs until they were stitched, and hold
buffers of scan links that moved). Of these 463, the 224 ties were the
stage's own; the other 239 are released cells, each in the frozen table's
except list. The sign-off's own count of removed cells is 276, and its
placement check finds no change beyond the 239 listed; filler cells,
which the finish stage places afresh, are not in either count.
The final layout holds 2,755 cells that
release 1.1 does not (by type: 520 ``buf_2``, of which 474 are the buffers
through which new logic reads released nets, 455 ``buf_1``, 224 scan
flops, then the gates of the patch), where synthesis of the patched RTL
gives 1,212 cells more than release 1.1's.

The picture (``make eco-picture``) marks the 2,755 added cells in cyan on
the final layout. They sit in the west half, over the four LMS units and
between them and the configuration logic in the north band, and nowhere
else beyond single repair and scan buffers.

.. image:: images/eco_cells.png

Runs
----

Each run starts from release 1.1's ``10_final.odb`` (its DEF byte-identical
to the release build's, rebuilt three times this way). Slack is the layout
tool's own, slow corner ``func``, on extracted wires after the stage's
repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after routing (ns)
     - after repair (ns)
     - clock insertion / skew (ns)
     - outcome
   * - 1
     - first RTL; netlist update on the plain synthesized netlist
     - -4.60
     - -0.033
     - 2.817 / 1.317
     - the update replaced every scan flop and rebuilt the reset tree
       until the target netlist was given the released chains and a plain
       reset mux; new gates on weak leaves and driving five buffers made
       the new sinks 1.2 ns late
   * - 2
     - held square; gate on a net that drives released gates, root and
       leaf buffers
     - -6.12
     - -5.48
     - 2.507 / 1.007
     - new cells spread up to 400 um (0.06 pF on a 2-input gate): the
       update's rough places were legalized where rows had room
   * - 3
     - new cells placed by the placer alone, released cells held
     - -0.83
     - -0.122
     - 1.861 / 0.369
     - an ACS register lost 0.11 ns to a scan link of 0.1 pF across a moved
       chain boundary; held squares -0.12
   * - 4
     - long scan links start at a buffer beside their source
     - -0.85
     - -0.144
     - 1.859 / 0.366
     - ACS back to its released slack; squarer depth remains
   * - 5
     - square table, ``SQ`` loads one edge after the sum is complete
     - -1.19
     - +0.306
     - 2.082 / 0.594
     - met, but 5,400 buffers from a repair price raised for the run;
       the table index was signed, so negative errors read from outside
       the table (found by the patched bench: ``SQ`` read X)
   * - 6
     - repair price back to the release's; trunk cleanup after the edits
     - -1.19
     - +0.263
     - 2.087 / 0.595
     - met, 2,230 cells net; same wrong table index
   * - 7
     - table indexed by the error's bits (final RTL)
     - -0.449
     - -0.449
     - 1.890 / 0.394
     - released LMS paths of pair D slower; finish stops (DPL-0033, six
       cells off the site grid)
   * - 8
     - new logic reads released nets through buffers of its own
     - -1.026
     - -1.026
     - 1.882 / 0.389
     - repair undone at once (DPL-0033): the off-grid cells were new gates
       that took the names of released gates that the update had removed,
       so the stage held them where the update left them
   * - 9
     - gates of the new netlist renamed ``eco_N_`` before the update (final)
     - -0.002
     - +0.241
     - 1.879 / 0.386
     - met; finish and GDS clean

Run 7's worst paths were released LMS paths of pair D, from the history
read capture through the final error into the tap accumulators
(``u_hist_d.g_acc[0].value[11]`` -0.449 ns). The new table loaded the
released final-error nets, and the stage holds every released cell, so
repair could neither size those drivers nor move them. From run 8 every
released data net that new logic reads feeds it through a ``buf_2`` beside
its driver, so a released path sees one small load. Run 8 then showed that
six new gates had taken the names of released gates removed by the update
in the same step; the stage took them for released cells and held them off
the site grid, and every repair round was undone on the placement check.
The ECO netlist now gives every gate of the patched netlist a prefix.

Sign-off
--------

The ECO's configuration (``signoff/rxdsp_eco.toml``) on run 9, in the working
build, gave 29 passed with three failures that were then mended: ``frozen``
listed the 224 ties of the new scan inputs, which the stage had added and
swept itself and which therefore matched no change (the list now holds
released cells only, and ``--only frozen`` passes, 6 of 6), ``rebuilt``
ran before the ECO's views were built (``--only rebuilt`` passes, 5 of 5),
and ``record`` had no rows for the ECO yet. On a clean checkout of
``5409c48``, ``make signoff`` gave SIGNOFF PASS on the ECO, 32 checks,
with the figures below unchanged, and with the ``loud`` case in the
patched bench (``runs/release.rst``, Release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup slack, ``func`` / ``func_fresh`` / ``shift`` / ``shift_fresh``, slow
     - +0.269 / +0.667 / +2.446 / +2.706 ns
     - +0.254 / +0.659 / +1.253 / +1.583 ns
   * - hold slack, fast / slow
     - +0.114 / +0.308 ns
     - +0.108 / +0.302 ns
   * - ``clk_sym`` insertion and skew over flops and SRAM pins (own check)
     - 1.838 / 0.340 ns
     - 1.879 / 0.386 ns
   * - hold buffers (own check)
     - 2.03%
     - 2.17%
   * - clock trunks off the rule (own check)
     - 0.0 um
     - 0.0 um
   * - static IR drop
     - 0.090%
     - 0.090%
   * - hand-off views against flat timing (own check)
     - 15.4 ps setup, 14.6 ps hold
     - 15.2 ps setup, 14.5 ps hold
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 
     - 2,755; 239 released (276 in the sign-off's count, fill aside); 0; 0; 5,534
   * - mutants, control mutants; coverage (patched bench)
     - 29/30, 18/20; 99.4%, 97.9%
     - 29/30, 18/20; 99.4%, 97.9%
   * - scan shift
     - 877 to 878, and 534
     - 905 (seven chains), 906, and 534

The shift modes lost about 1.2 ns of setup on the crossing-bound path into
``u_cfg_sym.read_data``, which now runs through the patch's wider live-read
mux, and still keep 1.25 ns. (An earlier version of this record put the
loss on the scan links across moved chain boundaries; the endpoint
comparison of Release 1.2.1 below shows those lose more on their own
endpoints but keep over 21 ns.)

Power over the stream window at the typical corner (``make
eco-power-rates``, with ``scripts/eco_power_share.py`` for the added
cells):

.. list-table::
   :header-rows: 1

   * - rate
     - release 1.1
     - ECO
     - added cells
   * - full
     - 130.02 mW
     - 131.76 mW
     - 1.94 mW (1.5%)
   * - half
     - 70.06 mW
     - 70.98 mW
     - 1.09 mW (1.5%)
   * - quarter
     - 35.93 mW
     - 36.39 mW
     - 0.53 mW (1.5%)

The plan expected well under 1 mW at full rate for the 224 flops; the
added cells take 1.94 mW, twice that, with the buffers through which new
logic reads released nets and the repair buffers in the count (the split
between flops and buffers was not measured). At full rate the ECO block
takes 131.76 mW, 0.35 mW above release 1.0's 131.41 mW, which release
1.1's power change was held not to exceed. The half- and quarter-rate
targets stay missed by the release 1.1 margins plus this share
(``signoff/pending``).

Tests added after run 9
-----------------------

The patched model and bench gained a ``loud`` case (clipping ADC, jammed
correction, extreme seeds) over one window, run in ``+test=wrap``: ``SQ``
of 3,235 to 4,360, where the other cases give 6 to 20, so ``SQ`` carries up
to bit 12 and the window sum up to bit 18. With its expected ``SQ`` of pair
D off by one the run fails (``SQ of pair D after case loud: read status 0
data 1108, model 1109``). The released live-read cut and settings benches
also run on the patched RTL (``make eco-cut-read``, ``make eco-settings``),
and both pass. None of this changes the patched RTL or the layout.

Findings after the release
--------------------------

Three reports were added after ``5409c48`` and run on its clean build
(the commands of each make target, by hand on that build). None changes
the RTL, the layout or a sign-off figure.

Scan links. ``make eco-scan-links`` compares the scan input of every
released flop in the final netlists of release 1.1 and the ECO: of 7,551
flops, 651 take their scan data from another net, 204 of them from
another flop (the links around the 224 new flops and the moved chain
boundaries) and 447 from the same flop. Of those 447, 282 reached the scan
input in release 1.1 through repair buffers or inverters, and in the ECO
hang straight on the source flop's output: the netlist that the stage
builds links each scan input to the flop's own output net, and the
update sweeps the released buffers as dead. One of them is the ECO's worst
``func`` path: ``make eco-path-compare`` times the ACS path from
``u_acs.g_state[7].code_ab_reg[5]`` to ``u_acs.g_state[3].code_cd_reg[12]``
on both layouts with each one's views (netlist, flat ``func`` constraints,
slow parasitics, the kit's Liberty). The launch flop's output net went
from one load to two (12.6 to 21.0 fF), the second the scan input of
``u_acs.g_state[5].code_ab_reg[19]``, which in release 1.1 read it through
``rebuffer21481``. The output is 38 ps later, 67 ps after the next
inverter, and the path loses 69 ps there; every later stage is unchanged.
The sign-off reads +0.254 ns on the path, where release 1.1's five worst
were all above +0.299 ns. A later ECO should keep a released scan link on
its released driver.

Liberty revisions. The sign-off reads the flow platform's standard-cell
Liberty, revision 0.1.3; the kit on this machine holds revision 0.1.4,
which the layout stages, the hand-off models and the own checks read.
Two side configurations that only added the kit's revision at every corner
put the question to the sign-off's timing group on each layout (both
since removed, as the configurations of record now read the kit's
revision, Release 1.2.1 below). On
the clean build of ``5409c48`` both passed every timing check (parasitics,
electrical, corners, slack, exceptions, clocks, constrained, sdc: 8 of 8,
23 minutes each), with less margin at the slow corner:

.. list-table::
   :header-rows: 1

   * - worst slack, ns
     - release 1.1, sign-off
     - release 1.1, kit's Liberty
     - ECO, sign-off
     - ECO, kit's Liberty
   * - setup ``func`` / ``func_fresh``, slow
     - +0.269 / +0.667
     - +0.079 / +0.497
     - +0.254 / +0.659
     - +0.028 / +0.444
   * - setup ``shift`` / ``shift_fresh``, slow
     - +2.446 / +2.706
     - +2.349 / +2.615
     - +1.253 / +1.583
     - +1.144 / +1.479
   * - hold, fast (aged / fresh)
     - +0.114 / +0.114
     - +0.087 / +0.102
     - +0.108 / +0.114
     - +0.093 / +0.107
   * - hold, slow (aged / fresh)
     - +0.308 / +0.342
     - +0.278 / +0.315
     - +0.302 / +0.339
     - +0.270 / +0.308
   * - clock latency / skew, the sign-off's own figures
     - 1.514 / 0.333
     - 1.514 / 0.331
     - 1.512 / 0.353
     - 1.514 / 0.353

With the kit's revision the worst setup path is the ACS loop above
(+0.028 ns). A script of the project's (since removed) timed the same
layouts with the kit's revision on the sign-off's parasitics and effective
constraints, and with the sign-off's Liberty gave the sign-off's
24 figures of the ECO within 0.5 ps; with the kit's it gives the same
setup figures and a worst hold of +0.078 ns at the tentative-decision
outputs (``td_d_sym[0]``), which the sign-off's hold figure does not show.

Views' parasitics. In the same path report, with the views' parasitics
and the kit's Liberty, as a top would time the block flat, three ACS
endpoints of the ECO read below zero (-0.014, -0.008 and -0.005 ns) and
release 1.1's worst reads +0.009 ns. The views' parasitics came from the
layout tool's extraction with the same rules, scaling and via resistances as the
sign-off's, and loaded this path 42 ps more than the sign-off's parasitics
do (the path with the sign-off's parasitics and the kit's Liberty:
+0.028 ns). The router's extractor puts 0.1 to 0.4 fF more on each net,
which weighs most on the short nets between drive-1 gates of the loop
(the run record Parasitics of the hand-off views, which also gives why the
views keep that extraction). The timing models carry the port paths only,
and the hand-off check holds them within 20 ps of flat timing with the
same parasitics.

Release 1.2.1
-------------

Release 1.2.1 is the same RTL patch and function, put on release 1.1's
routed database again by a mended ECO stage, signed off with the kit's
Liberty. Release 1.1's RTL, layout scripts and layout are unchanged (its
DEF is still ``2f4212ba...``).

One Liberty revision. Both sign-off configurations now name their corners
with the kit's standard-cell Liberty (revision 0.1.4) and their SRAMs with
the kit's files at slow, typical and fast, the files that synthesis, the
layout stages and the views read (the plan, Long-life set-up). The two
side configurations and the kit-Liberty timing script are gone. The
``record`` rows of both configurations were renewed by a whole run of each
with ``--record`` in the working build. Release 1.1's figures that moved
with the library, on its unchanged layout:

.. list-table::
   :header-rows: 1

   * - figure, release 1.1's layout
     - platform's Liberty 0.1.3
     - kit's Liberty 0.1.4
   * - setup slack, ``func``, slow
     - +0.269 ns
     - +0.079 ns
   * - hold slack, fast
     - +0.114 ns
     - +0.087 ns
   * - power over the stream window, typical, full rate
     - 130.02 mW
     - 132.56 mW

Scan links. The stage traced a released link only through buffers and
delay cells, so each link that layout repair had built with an inverter
pair looked broken and was wired again straight from the flop's output,
and the dead-cell sweep then took out the released buffers and inverters.
It now follows buffers, delay cells and inverters with an even count, keeps
by name the net that carries each released flop's scan data, and hangs a
new successor (a new flop, or a flop across a moved chain boundary) on
that net, so the flop's own output keeps its released load. The repair
then met hold by adding buffers on released links whose capture clock the
new gates had made a few ps later (106 of them, with 0.093 ns of hold
still in hand against a floor of 0.1 ns that the released repair had
left), so every released link that still feeds its released successor
with the same pins is now kept out of the repair. ``make eco-scan-links``
is now a check, and it fails on the release 1.2 netlist (427 links off
their released net) and on its bad case, a copy of the netlist with three
links hung on their flops' outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - scan inputs wired again by the stage
     - 776
     - 434 (416 beside new flops, 18 at the moved chain boundaries: chain
       starts, chain ends and the links across them)
   * - released links off their released net (``make eco-scan-links``)
     - 427
     - 0
   * - released cells removed
     - 239 (144 by the netlist update, 95 swept)
     - 144 (by the netlist update only)
   * - cells added
     - 2,755
     - 2,690
   * - hold buffers added by the repair; hold buffers in all (own check)
     - 304; 2,592 (2.17%)
     - 179; 2,469 (2.09%)

The 144 cells that the netlist update took out are 134 gates of the
changed fan-in cones and ten repair buffers and inverters that fed only
such gates; each is listed under ``except`` in ``signoff/rxdsp_eco.toml``.
The ACS loop's 69 ps came back: its launch flop's output again drives one
load.

Released paths. ``make eco-path-compare`` now times both layouts at every
endpoint in every mode at the slow corner with the kit's Liberty and
compares the worst path of each released endpoint that lost over 10 ps,
point by point, for the cause (``build/eco/path/report.txt``).
``make signoff`` runs it on the sign-off's own parasitics with
``eco-path-check``, which fails where ``func`` or ``func_fresh`` falls more
than 10 ps below release 1.1 or a shift mode falls below zero. In the
working build, on the sign-off's parasitics (the clean run of the release
commit gave the same figures, the run record Release 1.2.1):

.. list-table::
   :header-rows: 1

   * - mode
     - release 1.1
     - release 1.2.1
     - change
     - released endpoints that lost over 10 ps
   * - ``func``
     - +0.0791 ns
     - +0.0747 ns
     - -4.4 ps
     - 6,971
   * - ``func_fresh``
     - +0.4965 ns
     - +0.4967 ns
     - +0.2 ps
     - 6,512
   * - ``shift``
     - +2.3484 ns
     - +1.1298 ns
     - -1,218.6 ps
     - 15,178
   * - ``shift_fresh``
     - +2.6137 ns
     - +1.4654 ns
     - -1,148.3 ps
     - 18,126

The losses in ``func`` are mostly the reset tree, whose buffers now also
drive the 224 new flops (recovery checks with over 0.7 ns left), nets
rerouted or loaded beside the edits, and launch clocks a few ps later
behind the new gates' load; the ACS endpoints near the worst lose 11 to
21 ps each, none of them below +0.10 ns. In the shift modes the worst
endpoint is ``u_cfg_sym.read_data[13]`` on the crossing bound, whose path
now runs through the patch's new live-read mux gates (-1.72 ns, +1.13 ns
left). The moved chain boundaries account for 160 endpoints: a chain's new
first flop takes ``scan_in`` across up to 3,073 um through three cells,
where release 1.1 linked it from a neighbour, 139.9 ns of loss in all and
17.4 ns at most, with +21.4 ns left. The other 15,018 endpoints lose 9,559
ns in all, most behind the reset tree's and the scan enable's new buffers,
with at least +1.13 ns left.

Power. The added cells by kind, from the sign-off's per-instance power at
each rate (``make eco-power-rates``):

.. list-table::
   :header-rows: 1

   * - kind (cells)
     - full rate
     - half rate
     - quarter rate
   * - new flops, their clock gates and clock buffers (280)
     - 1.358 mW
     - 0.685 mW
     - 0.337 mW
   * - buffers through which new logic reads released nets (474)
     - 0.110 mW
     - 0.062 mW
     - 0.030 mW
   * - scan buffers (17)
     - 0.002 mW
     - 0.001 mW
     - 0.000 mW
   * - repair and hold buffers (545)
     - 0.324 mW
     - 0.209 mW
     - 0.104 mW
   * - new logic gates, inverters and ties (1,374)
     - 0.191 mW
     - 0.136 mW
     - 0.065 mW
   * - added cells in all (2,690)
     - 1.98 mW
     - 1.09 mW
     - 0.54 mW
   * - block, release 1.2.1, kit's Liberty
     - 134.55 mW
     - 72.77 mW
     - 37.31 mW
   * - block, release 1.1, kit's Liberty
     - 132.56 mW
     - not run
     - not run

The plan's estimate for the patch was well under 1 mW at full rate. The
new flops with their clock gates and clock buffers take 1.36 mW of the
1.98 mW, since the 40 sum-path flops of each pair are clocked on every
final decision at full rate. The block at full rate, 134.55 mW, is above
release 1.0's 131.41 mW: 2.54 mW of the difference is the library, since
the kit's revision reads release 1.1's unchanged layout 1.95% higher than
the platform's, on which release 1.0 was measured, and the rest is the
added cells. Release 1.0 was not measured again with the kit's Liberty
(scaled by the same 1.95% it would read about 134.0 mW, an estimate). The
full-rate figure stands in ``signoff/pending`` under its own key, beside
the half- and quarter-rate ones.

The record rows of both configurations that moved with the library and
the ECO (``runs/signoff.csv``, before and after):

.. list-table::
   :header-rows: 1

   * - row
     - before
     - after
   * - ``rxdsp`` setup slack / hold slack
     - +0.2690 / +0.1138 ns
     - +0.0792 / +0.0871 ns
   * - ``rxdsp`` power
     - 130.02 mW
     - 132.56 mW
   * - ``rxdsp_eco`` setup slack / hold slack
     - +0.2541 / +0.1079 ns
     - +0.0753 / +0.0871 ns
   * - ``rxdsp_eco`` power
     - 131.76 mW
     - 134.55 mW
   * - ``rxdsp_eco`` cell area
     - 1,276,640 um2
     - 1,276,910 um2
   * - ``rxdsp_eco`` wire length
     - 4,902,230 um
     - 4,948,300 um

The other rows (synthesis cells, areas of die and core, endpoints,
exceptions, bench figures) did not move. The ECO's wire grew by 46,000 um
against release 1.2, because each new successor now hangs on the
released link net beside the old successor rather than on the flop's
output. In the ECO's own sign-off run the frozen check counts 2,690 cells
added, 181 removed (the 144 listed and fill), none moved or resized, and
4,694 nets rerouted (5,534 in release 1.2).

Not done
--------

- No case sets bits 13 to 15 of ``SQ`` or bits 19 to 21 of the sum, which
  need a mean ``ef^2`` of 512 or more over a window. Since ``|et| <= 16``,
  that needs tentative and final decisions that differ on most decisions
  of the window. A search over 32-symbol patterns, postcursor seeds and
  bounds (outside the repository, about 35 minutes) reached ``SQ`` of
  5,854 on pair D, bit 12, as the ``loud`` case does. Whether legal inputs
  can reach bit 13 was neither shown nor ruled out, so the interface gives
  no bound below 36,864.
- The sweeps of a reset or reload with the stream running stop the
  datapath where the management clock lets them. The management-reset
  sweep reached the cycles from ``c`` to ``c + 4`` once, at ``c + 3``.
  The sweeps run a constant stimulus with adaptation off, so they test the
  windows and their clearing, not the datapath's arithmetic across a
  restart, and a symbol reset and the reload after it both clear ``SQ``,
  so the bench cannot tell which one did.
- The sweep's check of the status during a symbol reset can never be the
  first to see a fault, because the earlier reads in mid-window of the same
  run are made under the same conditions (``make eco-sweep-bad``).
