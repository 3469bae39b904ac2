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

The shift modes lost about 1.2 ns of setup to the scan links that now cross
a moved chain boundary through a buffer, which still leaves 1.25 ns.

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

The added cells take about what the plan expected at full rate (under 1 mW
from the 224 flops, and the buffers through which new logic reads released
nets on top). The half- and quarter-rate targets stay missed by the
release 1.1 margins plus this share (``signoff/pending``).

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

Not done
--------

- No case sets bits 13 to 15 of ``SQ`` or bits 19 to 21 of the sum, which
  need final errors near 48 on most decisions of a window; only the
  workload case reads a second window; reloads and resets in the bench
  fall with the stream paused.
- The live-read cut and the settings bench on the patched RTL read live
  taps, not ``SQ``; a symbol reset across a read of ``SQ`` is exercised
  only by the patched bench's ``+test=sym_inflight`` and
  ``+test=first_cycle`` runs, each at one offset, not swept over the
  reset's timing as the live-read cut is.
