Cell count and FFE_TAPS
=======================

The plan counts cells at the first full synthesis with ``FFE_TAPS`` = 8 and
then sets ``FFE_TAPS`` within 6 to 10 to come nearest the estimate of 32,000
cells. Both syntheses below used the same RTL and script, on the slow
Liberty with the kit's LEF, registers kept by name and polarity and every
instantiated clock gate kept.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - cells
     - flops
     - buffers
     - cell area (um2)
   * - 8
     - 77,074
     - 8,516
     - 1,078
     - 1,072,100
   * - 6
     - 72,516
     - 7,540
     - 1,250
     - 990,116

Six taps come nearest, so ``FFE_TAPS`` is 6 on ``rxdsp`` and the test cases
are made for six. The model decodes every case without error at 6, 8 and
10 taps.

The count is over twice the estimate at every tap count, and under the
ceiling of 64,000 cells only for the sign-off command's count, which leaves
out buffers and allows 1.5 times the planned figure. The tap count moves it
by about 2,300 cells a tap. Most of the rest is in the trellis:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 taps
   * - ACS (8 states, all-pairs compare)
     - 25,398
   * - four FFE lanes
     - 15,371
   * - branch-metric unit (200 two-dimensional metrics)
     - 13,396
   * - four LMS engines
     - 9,200
   * - output stage
     - 3,394
   * - survivor control, traceback and LIFO
     - 3,191
   * - configuration, both domains
     - 3,164

These per-unit counts come from a hierarchical synthesis of the same RTL and
add up to 76,775. The ACS and the branch-metric unit follow the plan's fix
for the ACS loop: 25-way one-hot survivor codes select precomputed
two-dimensional metrics, and all eight candidates of a state are compared
pairwise. Passing one-dimensional distances to the ACS instead would save an
estimated 9,000 cells in these two units, but it changes that fix, so it
needs the review that the plan gets and was not done here. The core is sized
from the measured cell area, so the outline is larger than the plan's first
estimate of 2,250 x 900 um.

At six taps, by unit
--------------------

The plan's size is taken at six taps. ``make units`` synthesizes the same
RTL with the same script and constraints as the layout's netlist, but keeps
the hierarchy of each unit, so that every cell is counted in its unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
   * - ACS, 8 states
     - 28,063
     - 288,740
   * - branch-metric unit
     - 13,384
     - 202,286
   * - four FFE lanes
     - 12,403
     - 168,291
   * - four LMS engines
     - 7,880
     - 124,613
   * - survivor control, traceback and LIFO
     - 3,816
     - 72,903
   * - configuration, both domains
     - 3,088
     - 70,595
   * - output stage, input stage, SRAM wrappers and glue
     - 5,701
     - 71,078
   * - total, kept hierarchy
     - 74,335
     - 998,508

The flat netlist of the same inputs, which the layout takes, has 72,457
cells and 990,543 um2 of cells (``build/synth/results.txt``). The ACS and
the branch-metric unit hold 56% of the cells.

