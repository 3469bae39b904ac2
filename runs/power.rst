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
