Parasitics of the hand-off views
================================

Flat timing of the ECO from its own views (netlist, slow SPEF, flat
``func`` constraints, the kit's Liberty) read -0.014 ns on the ACS loop,
from ``u_acs.g_state[7].code_ab_reg[5]`` to
``u_acs.g_state[3].code_cd_reg[12]``, where the same path on the sign-off's
parasitics reads +0.028 ns (the run record Signal-quality ECO, Findings
after the release). We traced the 42 ps to the extractor. The views keep
the router's extraction, the more loaded of the two, and the block is now
closed against both. The runs up to the section Decision are on the
release 1.2 layout of the clean build of ``5409c48`` and on release 1.1's
layout of the same build.

What was the same
-----------------

Both SPEF files come from the same routed metal, the same rules file
(model 0), the kit's via resistances and the same scaling, and they were
read by the same timer. We compared them before looking at the numbers:

- corner: the nominal model, scaled by ``*C_UNIT 1.12 PF`` (slow) and
  ``0.88 PF`` (fast) in both;
- units and names: ``*R_UNIT 1 OHM`` in both, 91,906 nets in both, and
  the same 129 drivers without parasitics after reading either (unused
  SRAM outputs and tie cells);
- resistance: 16.70 against 16.79 Mohm summed over all nets, and the path's
  nets within 1% each;
- coupling: read as ground capacitance at factor 1 in both.

What differs
------------

The views took their SPEF from the place-and-route tool's own extractor,
and the sign-off from OpenROAD's. With the same rules the two split and
total the capacitance differently (nominal, whole ECO layout):

.. list-table::
   :header-rows: 1

   * - figure
     - views (router's extractor)
     - sign-off (OpenROAD)
   * - total capacitance
     - 755.5 pF (+2.65%)
     - 736.0 pF
   * - coupling / ground
     - 369.0 / 386.5 pF
     - 172.8 / 563.2 pF
   * - coupling entries
     - 1,533,626
     - 840,938 (below 0.1 fF grounded)
   * - capacitance per um, Metal2 to Metal5
     - 0.161, 0.170, 0.146, 0.137 fF
     - 0.161, 0.171, 0.152, 0.134 fF
   * - per net, median and 90th percentile
     - +7.4%, +23%
     -

The capacitance per length agrees, so the excess is a near fixed amount of
0.1 to 0.4 fF on each net. It weighs most on short nets: +34% on nets under
2 um of wire, +22% from 2 to 5 um, +14% from 5 to 10 um, +8.7% from 10 to
20 um, and +0.4% over 100 um. A fit on the wiring puts about 0.1 fF on
each Via1 pin access, but it explains only a quarter of the spread. The
router's extractor with its older models gives yet another split, +0.45%
in total, and the path at +0.029 ns. Its settings for neighbour reach (3 to
20 tracks), context depth (1 to 10 layers) and coupling threshold moved the
total between +1.2% and +2.65% and never closed the gap. The settings that
were tried are listed with the tools (``tools/README.rst``).

Where the 42 ps come from
-------------------------

On the path the slack moves by 41.7 ps: the data path is 44.9 ps later,
and the clock paths lose 3.3 ps net after reconvergence credit (launch
+39.2 ps, capture +39.0 ps, credit +3.5 ps). The 30 data nets carry only
3.9 fF more in sum (536.4 against 532.5 fF, slow), but most of it sits on
the short nets between drive-1 gates, where a slow-corner gate takes 10 to
15 ps per fF:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - views (fF)
     - sign-off (fF)
     - stage, views minus sign-off (ps)
   * - ``_059978_``
     - ``sg13g2_nor2_1``
     - 1.431
     - 1.175
     - +3.6
   * - ``net24652``
     - ``sg13g2_nand2_1``
     - 1.942
     - 1.685
     - +3.5
   * - ``_062594_``
     - ``sg13g2_nor2_2``
     - 2.478
     - 2.130
     - +3.3
   * - ``_059915_``
     - ``sg13g2_a221oi_1``
     - 1.648
     - 1.481
     - +2.9
   * - ``net29252``
     - ``sg13g2_o21ai_1``
     - 0.500
     - 0.330
     - +2.1
   * - ``net29251``
     - ``sg13g2_inv_1``
     - 2.029
     - 1.719
     - +1.9
   * - 24 other nets
     -
     - 526.4
     - 524.0
     - +27.6

We swapped the capacitance of chosen nets between the two files, each net
scaled to the other file's total and keeping its own split over the nodes:

.. list-table::
   :header-rows: 1

   * - parasitics
     - path slack (ns)
   * - sign-off's
     - +0.0275
   * - views'
     - -0.0142
   * - views' split over the nodes, sign-off's total per net
     - +0.0284
   * - sign-off's split, views' total per net
     - -0.0151
   * - sign-off's, with the views' totals on the 30 data nets alone
     - -0.0178
   * - sign-off's, with the views' totals on the 12 clock nets alone
     - +0.0303

So the loss is the extra total capacitance of the data path's nets (45 ps),
less 3 ps on the clock nets. The coupling split, the resistance and the
way each file is read play no part.

Which extraction to hand off
----------------------------

We have no field-solver reference to say which extractor is closer to the
silicon. The rules file is OpenROAD's pattern file and is fitted to the way
its extractor applies it. The router's extractor reads the same tables
with its own neighbour search, and its own versions disagree by 2%. So
neither extraction is shown to be wrong, and the router's is the
pessimistic one by 2.65% of total capacitance.

We first built the views' SPEF with OpenROAD from the final DEF, which gave
the sign-off's file line for line. The flat timing then matched the
sign-off within 1 ps (the table below, columns "after"), but the timing
models, which are written on the views' SPEF, moved away from flat timing
at the outputs: release 1.1's freshly built slow model read 20.3 ps
pessimistic at ``td_b_sym[1]`` and five other outputs, over the 20 ps
limit of the hand-off check. On that port 13.9 ps of it is the driving
cell of the constraints into the clock pin's lumped 99.9 fF in the model
(0.1321 ns) against the same cell into the port net's RC in flat timing
(0.1182 ns), and 4.8 ps is the clock-to-output arc timed from an ideal
ramp at the pin against the driver's own waveform. The lumped pin is what
a Liberty model can carry, so the limit was not met that way.

Decision
--------

The views keep the router's extraction (``flow/views.tcl``), and the block
is closed against both: the sign-off's timing on OpenROAD's parasitics and
the flat timing of the views on the router's, which the hand-off check now
holds to zero or more at every endpoint. On release 1.2.1's layout the
flat timing of the views reads +0.0179 ns in ``func`` at the slow corner
(the ACS loop, ``u_acs.g_state[7].pm_reg[1]``) and the sign-off +0.0747 ns;
on release 1.1's, +0.0090 and +0.0791 ns. The models stay within 15.4 ps of
flat timing on both. A top that times the block with the views' SPEF sees
loads up to a third higher on short nets than the sign-off did, which
costs the ACS loop about 40 ps and leaves it positive.

Flat timing of the views
------------------------

``make check-handoff`` now also times the block flat from the views as a
top would: the netlist, each corner's SPEF, the four flat mode constraints
and the kit's Liberty, every endpoint, one session for each corner with
the four modes as scenes (``scripts/views_timing.tcl``, 20 s a session). It
fails on a slack below zero, an unconstrained endpoint, a timed driver
without parasitics, or a report that is missing, cut short or unparsed.
Worst slack in ns, with the router's extraction ("before") and with
OpenROAD's ("after"), on the release 1.2 layout and release 1.1's:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.1 before
     - release 1.1 after
     - release 1.2 before
     - release 1.2 after
   * - ``func`` slow setup
     - +0.0090
     - +0.0791
     - **-0.0142**
     - +0.0275
   * - ``func_fresh`` slow setup
     - +0.4263
     - +0.4965
     - +0.4048
     - +0.4435
   * - ``shift`` slow setup
     - +2.3522
     - +2.3484
     - +1.1119
     - +1.1441
   * - ``shift_fresh`` slow setup
     - +2.6173
     - +2.6137
     - +1.4493
     - +1.4794
   * - aged / fresh slow hold, every mode
     - +0.2331 / +0.2734
     - +0.2773 / +0.3149
     - +0.2279 / +0.2682
     - +0.2699 / +0.3075
   * - ``func`` / ``func_fresh`` fast setup
     - +2.5396 / +2.5762
     - +2.5224 / +2.5758
     - +2.5076 / +2.5587
     - +2.5350 / +2.5623
   * - ``shift`` / ``shift_fresh`` fast setup
     - +5.4973 / +5.5980
     - +5.5032 / +5.6035
     - +5.1033 / +5.2268
     - +5.1130 / +5.2358
   * - aged / fresh fast hold, every mode
     - +0.0936 / +0.1087
     - +0.0840 / +0.1019
     - +0.0782 / +0.1044
     - +0.0933 / +0.0988

With OpenROAD's extraction the slow figures are the sign-off's timing group
with the kit's Liberty within 1 ps (release 1.2: +0.028, +0.444, +1.144, +1.479,
hold +0.270 and +0.308 ns). The fresh hold at the fast corner reads
+0.099 ns at ``td_d_sym[0]`` where the sign-off reads +0.107 ns, the
difference at the output ports already seen with the kit's Liberty in
the timer's own script. The worst endpoints with OpenROAD's extraction::

    views  func         slow     +0.0275  u_acs.g_state[3].code_cd_reg[12]$_DFF_PP0_/D       +0.2699  u_survivor.u_surv_0.u_ram/A_DIN[5]
    views  shift        slow     +1.1441  u_cfg_sym.read_data[13]$_DFF_P_/D                  +0.2699  u_survivor.u_surv_0.u_ram/A_DIN[5]
    views  func_fresh   fast     +2.5623  u_input.s1_sample[31]$_DFF_PP0_/D                  +0.0988  td_d_sym[0]

The bad case loads the output nets of the 400 ACS code registers 20 times
in a copy of the slow SPEF. On both layouts it fails ``func`` and
``func_fresh`` setup at the slow corner (release 1.2: -5.798 and
-5.070 ns) and nothing else, as expected. We also saw the check fail on a
report without its last line, on a line it could not parse, on a missing
report, on a missing mode, and on a SPEF with a third of its net names
changed (43,912 timed drivers without parasitics).

Failed or unchecked
-------------------

- No field solver or third extractor was run on the path's nets, so which
  extraction is nearer the silicon stays open.
- The views' runs above were made by hand at one thread a session on the
  prebuilt build; release 1.2.1's come from ``make check-handoff`` in the
  working build and in the release run (the run record Release 1.2.1).
