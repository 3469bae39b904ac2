Power at full, half and quarter rate
====================================

Release 1.0 gives 57.9 mW at the typical corner, averaged over the whole
``workload`` run (67.9 us), of which the symbol stream takes 22.7 us; the
rest is configuration, the reload and the drain. Long links run at half or
quarter rate, so we measured the release 1.0 layout over the stream window
at each rate, to see where the power goes and what gating the pipeline can
save.

Runs
----

Each figure is the sign-off command's ``power`` check on the release 1.0
layout (``build/layout/10_final.def`` of commit ``1c78a07``, byte-identical
to the one rebuilt from a clean checkout for the extra DRC run), with the
workload set to the bench's ``workload`` test and the rate's case, read from
``stream_start_ns`` to ``stream_end_ns`` (``make power-rates``)::

    signoff run signoff/rxdsp.toml --only power -D power_run="test=workload +case=half" --out build/signoff/power_half

The corner is the command's typical one (``typ_1p20V_25C``), mode ``func``,
with the extracted parasitics and 100% of the 305,905 pins annotated.
``scripts/power_breakdown.py`` splits ``power/instances.tsv`` by group and
unit. Registers and SRAMs carry their unit's name; a cell without one is
given the unit of the named cells that its outputs reach, and the clock
buffers form a group of their own. Its group sums equal the command's
figures to 0.01 mW.

.. list-table:: Release 1.0 over the stream window
   :header-rows: 1

   * - group (mW)
     - full
     - half
     - quarter
   * - clock network
     - 12.34
     - 10.55
     - 9.52
   * - registers
     - 45.85
     - 39.37
     - 35.47
   * - combinational logic
     - 44.57
     - 39.48
     - 36.50
   * - macros
     - 28.65
     - 7.73
     - 2.20
   * - total
     - 131.41
     - 97.12
     - 83.68
   * - window (ns)
     - 29,198 to 51,848
     - 29,558 to 52,200
     - 29,558 to 59,625

.. list-table:: By unit (mW, all groups)
   :header-rows: 1

   * - unit
     - full
     - half
     - quarter
   * - input stage
     - 1.03
     - 1.10
     - 1.07
   * - FFE, four lanes
     - 14.31
     - 13.45
     - 12.67
   * - branch metrics
     - 26.81
     - 27.04
     - 27.44
   * - ACS
     - 26.24
     - 21.70
     - 19.83
   * - output stage
     - 7.07
     - 5.65
     - 4.82
   * - survivor memory, traceback, LIFO
     - 19.08
     - 8.11
     - 3.62
   * - LMS and history memories
     - 23.58
     - 9.05
     - 4.37
   * - configuration, both domains
     - 0.33
     - 0.33
     - 0.33
   * - clock tree buffers
     - 11.95
     - 10.10
     - 9.16
   * - cells that reach only ports
     - 1.01
     - 0.58
     - 0.37

.. list-table:: Clock loads that take every edge
   :header-rows: 1

   * - rate
     - ``clk_sym`` flops (of 7,006)
     - clock leaves (of 1,393)
   * - full
     - 4,844
     - 848
   * - half
     - 3,317
     - 569
   * - quarter
     - 3,317
     - 569

A flop or leaf takes every edge when its clock pin toggles at 95% or more
of ``clk_sym``. A leaf is a clock buffer or clock gate that drives a flop or
an SRAM clock pin. The 84 ``clk_mgmt`` flops that take every edge are the
endpoint's state, counters and synchronizers, the same at every rate.

What we read
------------

- The SRAMs already follow the symbols. Survivor writes, traceback and
  decode reads and the history writes and reads are enabled only for a
  symbol, so the macros fall from 28.65 to 2.20 mW.
- The state registers on gates (path metrics, FFE partial sums, LMS
  accumulators, survivor engine) also follow the symbols.
- The pipeline registers do not. The 3,317 flops that take every edge at
  half and quarter rate are the stage registers from S2 to S9: branch
  metrics of S6 (1,200 flops), the S5 fold results (600), the FFE products
  (432) and sums (112), the sample delay from S1 to S8 (224), the output
  stage's S7 and S9 registers (about 130), the history write registers, the
  valid bits and the survivor and LMS schedulers. The bench drives random
  data between strobes, as a line would, so these registers also load new
  values in every cycle, and the logic behind them switches. This is why
  the branch metrics take 27 mW and the ACS logic 19 mW at quarter rate, as
  much as at full rate.
- At full rate every stage holds a symbol in every cycle, so gating saves
  nothing there.

The plan (Power at reduced rates) derives the expected figures of gating
the stage registers from these tables.

Gated pipeline
--------------

The stage registers from S1 to S9 now load only for a symbol (the plan,
Power at reduced rates). The same runs on the gated layout give:

.. list-table:: Power over the stream window (mW)
   :header-rows: 1

   * - rate
     - release 1.0
     - plan's expected
     - gated, first layout
     - second attempt
   * - full
     - 131.41
     - 131.2
     - 130.02
     - 133.65
   * - half
     - 97.12
     - 64.9
     - 70.06
     - 72.67
   * - quarter
     - 83.68
     - 35.2
     - 35.93
     - 36.94

.. list-table:: Gated, first layout, by unit (mW)
   :header-rows: 1

   * - unit
     - full
     - half
     - quarter
   * - input stage
     - 0.98
     - 0.79
     - 0.65
   * - FFE, four lanes
     - 14.51
     - 8.05
     - 4.13
   * - branch metrics
     - 26.57
     - 13.69
     - 6.95
   * - ACS
     - 25.54
     - 19.05
     - 9.57
   * - output stage
     - 7.09
     - 4.12
     - 2.17
   * - survivor memory, traceback, LIFO
     - 19.41
     - 8.17
     - 3.62
   * - LMS and history memories
     - 23.40
     - 8.52
     - 3.66
   * - configuration, both domains
     - 0.26
     - 0.24
     - 0.23
   * - clock tree buffers
     - 11.36
     - 6.92
     - 4.68
   * - cells that reach only ports
     - 0.89
     - 0.50
     - 0.25

The ``clk_sym`` flops that take every edge fell from 3,317 to 328 at half
and quarter rate, and the clock leaves from 569 to 83. The FFE, the branch
metrics and the output stage now take half and a quarter of their full-rate
power, as the plan derived.

The ACS does not. Its logic takes 22.1 mW at full rate, 17.1 mW at half and
8.6 mW at quarter rate, where one evaluation per symbol would give 11.0 and
5.5 mW. At full rate the S6 metric registers and the ACS state registers
change on the same edge. At a lower rate the state registers take symbol
``k``'s result one or more cycles before the metrics of symbol ``k + 1``
arrive, so the loop logic evaluates once more on the new state and the old
metrics. That evaluation costs about 55% of a real one, and the plan's
estimate left it out. It is 6.1 mW at half rate and 3.1 mW at quarter rate,
more than the miss at either rate (70.06 against 64.9 mW at half rate,
35.93 against 35.2 mW at quarter rate). Both stand in
``signoff/pending``.

The second attempt gated the remaining per-symbol registers as well: the
history address counters, the survivor banks' address registers and the
``td_*`` registers (13 gates more, 108 flops off the free clock, 220 flops
on every edge at the lower rates). Synthesis and the same flow then placed
the ACS array differently, and its logic rose to 24.9 mW at full rate
(wire capacitance), which outweighed the saving at every rate and broke the
full-rate target. That layout is identical at four and eight threads. The
first layout is the best and is the one released.

The third attempt removed the ACS's second evaluation at its cause. The
loop registers load, at half and quarter rate, on the edge at which the next
symbol's metrics enter S6, and only if a symbol has passed S6 since, so the
loop logic's inputs change once per symbol. A copy of the path metrics,
state symbols, predecessors and patterns (200 flops) takes each result on
time for the output stage and the survivor writes, and a multiplexer on the
full-rate setting picks the loop registers at full rate. The bench passed in
all twelve runs and the layout closed (+0.269 ns setup, +0.097 ns hold), and
the ACS logic fell to 11.7 mW at half and 5.9 mW at quarter rate:

.. list-table:: Third attempt (mW)
   :header-rows: 1

   * - rate
     - plan's expected
     - gated, first layout
     - third attempt
   * - full
     - 131.2
     - 130.02
     - 132.69
   * - half
     - 64.9
     - 70.06
     - 66.50
   * - quarter
     - 35.2
     - 35.93
     - 34.18

It was not taken. At full rate the copy's symbol logic and the multiplexer
switch in every cycle and the ACS was placed less tightly, so the block took
132.69 mW, above release 1.0's 131.41 mW. The 202 new flops also raise the
starting utilization to 52.67%, outside the floorplan check's 0.5 points
around the 52% fixed at RTL freeze, with the outline frozen. Half rate
would still miss the plan's figure by 1.6 mW. The first layout therefore
stays the release layout, and both reduced-rate figures stand in
``signoff/pending`` with the best attempt beside them.

The second and third attempts are kept as diffs of the release RTL,
``runs/patches/power_second_attempt.patch`` and
``runs/patches/power_third_attempt.patch``, made with ``git diff -- rtl``
in their working copies. Applied to a checkout of release 1.1 (``git apply``
then ``make gds power-rates``), each gives its attempt's RTL; the flow
repeats exactly, but the figures were not rebuilt from the patches.


Release 1.0 on the kit's Liberty
--------------------------------

Release 1.0's full-rate figure, 131.41 mW, was read with the flow
platform's copies of the standard-cell Liberty (revision 0.1.3), while
release 1.1 and later are signed off on the kit's own (revision 0.1.4, with
the SRAMs' own files). To compare the releases on one library, release 1.0
was rebuilt from a clean checkout of ``1c78a07`` with ``make gds`` at eight
threads (9 min 26 s) and its power read once with each library. Both runs
read the full-rate ``workload`` run over the stream window of the record
(29,198 to 51,848 ns) at the typical corner, with the same activity and
extracted parasitics and 100% of 305,905 pins annotated.

The platform run used the configuration of the record, release 1.0's
``signoff/rxdsp.toml`` with the ``[vars]`` and ``[power]`` tables that set
the stream window (commit ``ec70d08``). The kit run used the same file with
the ``[[corner]]`` entries and the SRAM ``lib`` entries of the current
configurations added and nothing else. It is kept as
``runs/release10_kit_power.toml`` and was run from the checkout's root as
``signoff/rxdsp_r10_kit_power.toml``::

    signoff run signoff/rxdsp_r10_kit_power.toml --only power -j 4

    PASS  power        4 of 4 items passed, 360 s
            note: activity is counted from 29198 to 51848 ns of the run's 67904.1
    figures: power_mw=133.91

.. list-table:: Full rate over the stream window, typical corner (mW)
   :header-rows: 1

   * - layout, Liberty
     - total
     - internal
     - switching
     - clock network
     - registers
     - combinational logic
     - macros
   * - release 1.0, platform's (record)
     - 131.41
     - 87.57
     - 43.83
     - 12.34
     - 45.85
     - 44.57
     - 28.65
   * - release 1.0, kit's
     - 133.91
     - 87.56
     - 46.33
     - 12.69
     - 46.01
     - 46.55
     - 28.66
   * - release 1.2.1, kit's
     - 134.55
     - 86.71
     - 47.83
     - 12.92
     - 46.24
     - 46.73
     - 28.66

Leakage is 0.017 mW in every row.

- The rebuilt layout repeats release 1.0. Its platform run gives 131.41 mW
  with every group and unit of the record, and release 1.0's own
  configuration, which reads the whole run, gives 57.8828 mW, the
  ``power_mw`` of its ``runs/signoff.csv``. Its clock, trunk, hold-buffer,
  cell-area and slack figures equal the release record. No SHA-256 of
  release 1.0's DEF was recorded, so the DEF itself was not compared.
- The kit's Liberty reads release 1.0 2.49 mW (1.90%) higher, close to the
  1.95% seen on release 1.1. All of it is switching power, which with the
  same parasitics and activity comes from the cells' pin capacitances: the
  combinational logic +1.98 mW (half of it in the ACS) and the clock
  network +0.35 mW. The SRAMs read the same.
- On one library, release 1.2.1 is 0.64 mW (0.48%) above release 1.0.
  Release 1.1 reads 1.35 mW below release 1.0 there, and the ECO's added
  cells (1.98 mW) take more than that margin.
