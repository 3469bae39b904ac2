Esperite-RXDSP plan
===================

Esperite-RXDSP is the receive datapath of a four-pair long-reach
twisted-pair PHY. It equalizes four 8-bit ADC lanes with an adaptive FFE,
adds four 10-bit echo/NEXT correction lanes, decodes the 8-state
four-dimensional PAM5 trellis code with one postcursor tap per pair folded
into per-survivor branch metrics, and hands one byte per symbol to the PCS.
Tentative decisions and a timing error go back to the clock-recovery loop
within 10 cycles of the main-tap sample. The block is built in IHP SG13G2
at 133.33 MHz with eight kit SRAMs and is hardened as one flat level, named
``rxdsp``. What is seen at the ports and registers is specified in the
interface note; this plan gives the structure, the sizes and the margins
behind it.

We keep one level. At about 72,500 cells and eight macros a partition would
add port budgets and a second sign-off without relieving any path.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - module
     - work
   * - S1
     - ``rxdsp_input``
     - ADC, correction and strobe registered at the pins
   * - S2
     - ``rxdsp_ffe_lane``
     - products of the newest sample with every tap
   * - S3
     - ``rxdsp_ffe_lane``
     - transposed sums, correction added
   * - S4
     - ``rxdsp_ffe_lane``
     - modulo reduction over five intervals
   * - S5
     - ``rxdsp_bmu``
     - postcursor term for five previous values, fold, 1D decisions and
       distances
   * - S6
     - ``rxdsp_bmu``
     - 2D metrics of pairs AB and CD for 25 previous-value pairs and four
       type pairs
   * - S7
     - ``rxdsp_acs``
     - the one-cycle add-compare-select loop of 8 states
   * - S8
     - ``rxdsp_output``, ``rxdsp_survivor``
     - best state and its decisions; survivor word written
   * - S9
     - ``rxdsp_output``
     - timing error, ``td_*`` registers

Traceback, the LIFO and ``dec_*`` (``rxdsp_survivor``), the LMS engines with
their history memories (``rxdsp_lms``) and the configuration endpoint
(``rxdsp_cfg``, ``rxdsp_cfg_sym``) sit off this path.

The pipeline runs every cycle and the registered strobe travels with the
data as a valid bit. Only registers that carry state from one symbol to the
next advance on a valid: the FFE's partial sums, path metrics and survivor
symbols, the timing-error history, the LMS state and the memory writes.
Latency in cycles therefore does not depend on the rate (review R1).

Latency
~~~~~~~

A decision reaches ``td_*`` nine cycles after the newest sample of its FFE
window is on the pins. At full rate the main tap is second, one precursor
tap, so the decision leaves 10 cycles after its main-tap sample, the limit.
At half and quarter rate the precursor sample would arrive one strobe
interval later (2 or 4 cycles), so there the newest sample is the main tap
and the decision leaves after 9 cycles (R12). The FFE and the branch metrics
get no further stage.

Word widths
-----------

- FFE. ADC samples are 8 bits and taps use the top 10 bits of a 16-bit live
  coefficient (range -2 to +2). Products are 18 bits, and with up to 10 taps
  and the correction term the sum stays below 2^20, so the FFE output
  ``y = sum >>> 7`` is exact in 14 bits. No saturation sits ahead of the
  modulo reduction (R4).
- Precoded range. The partner's precoder output lies in ``[-B, B)`` with
  ``B`` from 80 to 111. Its long tail, which the partner cancels, has a gain
  of at most 1.5, so the equalized sample stays within 2.5B, and the S4
  fold over five intervals is exact up to 5B.
- Branch metrics. One-dimensional distances are ``|z - level| >> 1``
  clipped to 5 bits, so a 2D metric is at most 62 and a 4D branch metric
  at most 124.
- Path metrics. Every state reaches every state in exactly two steps, so no
  two path metrics differ by more than two branch metrics, 248. A modulo
  compare needs the spread below half the range, so 10 bits (512 > 248)
  are enough and no normalization sits in the loop.

The ACS loop
------------

The loop is branch-metric select, add, compare and select in one cycle at
the slow corner with the aged derate. Its budget is 7.5 ns less 0.25 ns
uncertainty, divided by the late derate of 1.05 x 1.06, which leaves 6.51 ns
of slow-corner delay. A scan flop's clock-to-output and setup take about
0.77 ns of that.

- The branch-metric unit does all that does not depend on the survivor.
- Each state holds its survivor's previous symbols as two joint one-hot
  codes of 25 bits (pairs AB and CD), so the select is one AND-OR over the
  precomputed 2D metrics.
- The eight candidates of a state (four branches, each in its subset's two
  type patterns) are compared pairwise from their operands, and the
  path-metric adders run beside the compare.

We closed an 8-state slice of the loop on the aged slow set-up before the
rest of the RTL (``runs/acs_slice.rst``, ``make acs-slice``). Its
branch-metric path after placement and repair, aged, cell by cell from the
slow Liberty:

.. list-table::
   :header-rows: 1

   * - step
     - delay (ns)
   * - survivor code register, clock to output
     - 0.408
   * - fanout tree of the code bit (26 loads, fanout 8)
     - 0.444
   * - 25-way select of a 2D metric
     - 1.396
   * - 6-bit branch-metric sum
     - 1.344
   * - fanout to the order tests
     - 0.381
   * - carry-save row and sign of one order test
     - 1.210
   * - winner of the state
     - 0.529
   * - fanout of the winner
     - 0.202
   * - select of the next code bit
     - 0.531
   * - scan-flop setup
     - 0.344
   * - setup uncertainty
     - 0.250
   * - total, against 7.5
     - 7.039

The order test compares two candidates from their operands: the difference
of the two predecessors' path metrics, clipped to 8 bits, is one addend of a
carry-save row with the two branch metrics, and only the sign is formed.
Clipping is exact because the branch metrics of one step differ by at most
124. The path-metric adders run beside the test, and the winner selects the
sum. The slack depends on the sizing and buffering of the code registers'
fanout trees, so the layout repairs setup at placement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_surv_0`` to ``u_surv_3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - survivor words, 8 states x 8 bits
   * - ``u_hist_a`` to ``u_hist_d``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - per pair: sample, tentative decision, tentative error

Survivor schedule
~~~~~~~~~~~~~~~~~

Survivors are traced back in 32-symbol segments. Segment ``g`` lives in bank
``g mod 4``, in the lower or upper half as ``g div 4`` is even or odd. While
segment ``g`` is written, bank ``g-1`` is traced back from the best state to
find a start state and bank ``g-3`` is decoded from the start state found
one segment earlier. Segment ``g-2`` waits. Three banks are accessed in every
cycle and never the same one twice, so single-port macros serve. The merge
depth is 32 to 63 symbols. Decoding runs newest first, and a 32-entry LIFO
whose address direction alternates each segment restores order. The LIFO
holds 9 bits an entry (``Sd[7:0]`` and the predecessor's low state bit), and
the four final decisions are formed after it. A symbol leaves ``dec_data``
four cycles after the survivor write of the symbol 128 later.

History margin
~~~~~~~~~~~~~~

The history word of symbol ``k`` is written with its tentative decision and
read when its final decision leaves the LIFO, with the survivor write of
symbol ``k + 128``. The next write to the same address is symbol ``k + 256``,
so a read never meets the write of its own address, with 128 symbols less
the decode pipeline's few cycles of margin at full rate and more at the
lower rates.

Coefficient timing
~~~~~~~~~~~~~~~~~~

The LMS updates the live taps once per segment of final decisions, one tap
a cycle through a single update datapath. The datapath rounds the shifted
sum to the nearest integer with halves away from zero, by adding 127 with
the sum's inverted sign as carry before the shift, and the postcursor
update does the same. Rounding toward minus infinity, as a bare shift does,
would move every FFE tap up and the postcursor down by about half an LSB a
segment on a clean line. The FFE loads its applied taps
from the live registers when a sample whose index is a multiple of 32 enters
S2, and the postcursor subtraction loads its applied tap when such a symbol
enters S5. The update from segment ``L`` must therefore land after that load
for sample ``32(L + 5)`` and before the one for sample ``32(L + 6)``:

- Its last final decision leaves the decoder ``D_DEC`` = 4 cycles after the
  survivor write of symbol ``32(L + 6) - 33``, and the last tap lands
  ``FFE_TAPS + 4`` cycles later. At full rate sample ``32(L + 6)`` enters S2
  26 cycles after that write, which holds while ``D_DEC <= 22 - FFE_TAPS``.
  With 6 taps there are 12 cycles to spare, and the lower rates have 45 or
  111 cycles (G6).
- The update from segment ``L + 1`` cannot land early, because its last
  decision leaves with the survivor write of the symbol just before sample
  ``32(L + 6)``, after that sample's load.

So the update from segment ``L`` acts from sample ``32(L + 6)`` exactly, as
the interface note states, while ``adc_strobe`` keeps the spacing of its
rate. After a longer gap an update may take effect one segment earlier.

SRAM timing
~~~~~~~~~~~

The kit's slow Liberty gives 5.29 ns from clock to data out at 0.35 ns
clock slew and 10 fF, 5.88 ns with the aged derate. That leaves about
1.0 ns before a register's setup (R11). Every data output is therefore
captured in a register next to the macro before any logic, and each macro's
clock pin shares a leaf with its capture registers, so the local skew stays
near 0.3 ns. The inputs need 1.07 to 1.16 ns of hold at the slow corner and
0.54 ns at the fast one. Each input is driven from a register near the
macro, and the flow adds delay cells on the inputs: two or three cells on
each of about 444 inputs, 2.3 to 3.5% of the cell area, inside the 8%
hold-buffer budget. ``A_DLY`` and ``B_DLY`` are tied high and the BIST
inputs are tied inactive.

Configuration, crossings and resets
-----------------------------------

Programmable registers live in the management domain and the symbol domain
keeps copies, written through one four-phase handshake. Only the request,
the acknowledge, the ``configured`` level and the resets cross, each through
a two-stage synchronizer. The address, write-data and read-data holding
registers have no reset, since each is read only under a synchronized
request or acknowledge (R7). A reload ends by setting ``configured`` only if
no symbol reset came after its first transfer (R14), and while
``configured`` is low the datapath is held cleared (R15). The symbol reset is
brought into the management domain by a synchronizer that it clears
directly, so a one-cycle pulse is seen (R6). That synchronizer's fall has
no relation to ``clk_mgmt``, so the endpoint reads it only through a second
two-stage synchronizer, ``u_sym_view_sync``, which only the management reset
clears, and no management register can see the reset at another edge than
the rest (R16).

Clocks, gating and scan
-----------------------

``clk_sym`` enters between the correction and tentative-decision pins, near
the middle of the symbol logic. Its trunk runs from the root down to the
level above the leaf buffers on Metal4 (vertical) and Metal5 (horizontal) at
twice the kit's width and spacing, as a spine along the north band with ribs
into the macro regions. The SRAM clock pins hang on the same balanced tree.
The targets are an insertion delay of at most 2.7 ns and a skew of at most
0.6 ns over the domain's flops and SRAM clock pins.

A trunk leaves the rule only where it meets a pin. Buffer and gate pins are
on Metal1, so the trunk comes down through Via3, Via2 and Via1, and the
router may step each via one track aside (0.48 um) to clear the cell's other
pins. Three steps and the vias' end enclosures stay within 1.5 um of the
pin, which is all the default-width or lower-layer wire that the trunk check
allows, measured from every point of such a piece to the nearest part of
the pin. ``clk_mgmt`` enters at
the east end and gets a small local tree.

Clock gates are ``sg13g2_slgcp_1`` behind ``rxdsp_clock_gate``, with the test
input on ``scan_en``. Datapath state registers are gated by the valid bit of
their stage, the coefficient banks by the LMS update or a seed load (R9),
and the configuration registers by their write enables.

Every flop is a scan flop. We stitch eight chains on ``clk_sym`` and one on
``clk_mgmt`` by placement, and no chain ends on a synchronizer's first
stage. With ``test_mode`` high the reset synchronizers are bypassed. In
``shift`` and ``shift_fresh`` both clocks run at 40 ns, ``test_mode`` is held
high by case analysis and ``scan_en`` is timed as an input.

Power at reduced rates
----------------------

At half and quarter rate a symbol arrives every second or fourth cycle,
but in release 1.0 the stage registers from S2 to S9 load in every cycle
and the bench, like a line, puts random data on the pins between strobes.
Over the stream window the layout takes 131.4 mW at full rate, 97.1 mW at
half and 83.7 mW at quarter rate at the typical corner, and 3,317 of the
7,006 ``clk_sym`` flops take every edge at the lower rates (``runs/power.rst``).
The SRAMs, the path metrics, the FFE partial sums, the LMS state and the
survivor engines already follow the symbols.

Stage registers
~~~~~~~~~~~~~~~

Each stage register loads only in the cycle in which the stage before it
holds a symbol. Its clock gate takes the valid bit of that stage, which is
a register that travels with the data, so the enable is a flop output and
the gate sees a full cycle. Every valid bit is formed with the clear level,
so each stage gate also opens while ``clear`` is high, as the state
registers' gates do today, and the flops take their reset values in a
simulation that starts in reset. The data of a stage whose valid bit is
low is never used.

The S1 pin registers have no stage ahead of them. Their gate takes
``adc_strobe`` from its port buffer, so the samples and corrections hold
between strobes and the FFE products behind them stop switching (G1). This
is the one gate whose enable is not a flop output. The strobe arrives 4.1 ns
after the edge and the gate needs it about 0.3 ns before its own clock
edge, which comes 1.3 to 1.5 ns after the ideal one, so the enable has
about 3 ns to spare. The S1 strobe register itself stays on every edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - registers
     - flops
     - enable
     - note
   * - S1 samples and corrections
     - 72
     - ``adc_strobe`` pin
     - one gate
   * - FFE products and correction (S2)
     - 472
     - S1 strobe register
     - one gate per lane
   * - FFE sum (S3) and fold (S4)
     - 112
     - S2 and S3 valid
     - one gate per lane and stage
   * - S5 fold results of the branch metrics
     - 300
     - S4 valid
     - two gates
   * - S6 metrics, Y decisions and fold results
     - 1,540
     - S5 valid, or clear
     - eight gates of at most 200 flops each
   * - output stage ``zt`` of S7
     - 60
     - S6 valid
     -
   * - sample delay from S1 to S8
     - 224
     - valid of the stage that each entry follows
     - seven valid flops beside it, one gate per entry
   * - history word (S9) and history write data
     - 128
     - S8 and S9 valid
     - one gate per pair for the write data

Registers that load seldom and take every edge today get a gate on their
load enable: the applied postcursor taps (32 flops, once a segment), the
live-read holding register (16, once a live read) and the LMS's local copies
of the settings (44, once a settings write, on a registered strobe from the
symbol-domain copies that marks the write). At full rate they give back a
little more than the new gates cost there (G2).

These stay on every edge: the valid bits and the S1 strobe register, the
sample counters and the survivor and LMS schedulers, the LMS decision
stages (36 flops, which would save less at quarter rate than their gates
cost at full rate), the SRAM address counters, the SRAM data-out capture
registers (they share a leaf with the macro's clock pin, and their timing
is the tightest in the block), and the ``td_*`` registers, which load
from registers that no longer change between symbols. About 350 ``clk_sym`` flops take every edge at the lower
rates, against 3,317. The S3 sum shares the gate of the FFE's partial
sums, which has the same enable, so the new gates number 38 (196 in all).
The scan chains grow by 11 flops: the seven valid bits beside the sample
delay, the S3 valid bits of three lanes that now enable their own S4 gates,
and the settings-write strobe.

The SRAMs keep their enables. A survivor bank is written only for a
symbol in S8, and traced back and decoded one word for each symbol. A
history macro is written for a symbol in S9 and read for a final decision.

Ports between strobes
~~~~~~~~~~~~~~~~~~~~~

``td_*`` and ``dec_data`` hold the values of the last symbol that they
carried until the next strobe, and read zero after the datapath was
cleared until its first symbol. ``td_*`` load from the S8 registers, which
change only for a symbol, and they load zero while the datapath is cleared,
because at a clear S8 still holds the symbol that S7 handed it. While
``configured`` is low the valid bits, state registers and counters are
cleared, and the stage registers load whatever reaches them, which no
output uses (G5).

A change of ``RATE`` in traffic moves the correction lane's alignment for
the symbols in the FFE at that moment, so a change of line rate is
followed by a reload, which restarts the datapath (G7).

Expected power
~~~~~~~~~~~~~~

``scripts/power_estimate.py`` takes each instance of the release 1.0 layout
at the measured rate and replaces the power of every flop that goes behind
a new gate, of every clock leaf that drives mostly such flops (487 leaves),
and of the logic of the input, FFE, branch-metric, ACS and output units by
its full-rate power divided by the cycles per symbol, since each does the
same work per symbol as at full rate once S1 holds between strobes. The
seldom-loaded registers count as zero, and 44 new gates and 7 valid flops
are added at the full-rate power of an open gate and of a stage flop.

.. list-table::
   :header-rows: 1

   * - rate
     - release 1.0 (mW)
     - expected (mW)
     - lower by
   * - full
     - 131.4
     - 131.2
     - 0.2%
   * - half
     - 97.1
     - 64.9
     - 33.2%
   * - quarter
     - 83.7
     - 35.2
     - 58.0%

The saving at quarter rate is well over the 10% for which the change is
worth its risk. At full rate every enable is high: the gates and valid
flops cost about 0.31 mW and the seldom-loaded registers give about 0.5 mW
back. The estimate leaves out any change of the clock tree under the gates
and of the hold buffers, so the full-rate figure has no margin that a
layout can be trusted to keep, and is measured on the layout (G2).

Measured on the release 1.1 layout, the block takes 130.0, 70.1 and 35.9 mW
at full, half and quarter rate. The estimate left out that at a reduced
rate the ACS loop logic evaluates once more per symbol: its state registers
take a result one or more cycles before the next metrics reach S6, so the
logic runs on the new state and the old metrics. That costs 6.1 mW at half
and 3.1 mW at quarter rate, so both figures miss the table above. A loop
copy that loads with the next metrics removed it (66.5 and 34.2 mW) but
cost 2.7 mW at full rate and 0.67 points of starting utilization, and was
not taken (``runs/power.rst``).

Timing of the gates
~~~~~~~~~~~~~~~~~~~

- Enable. A valid flop switches about 0.5 ns after its clock at the slow
  corner with the aged derate, and reaches at most eight gates through one
  buffer in well under 1 ns. The gate's latch needs the enable about 0.3 ns
  before the rising edge at its own clock pin, which arrives early by the
  gate's delay and the subtree below it, so the enable path has about 5 ns
  to spare.
- Insertion delay. ``sg13g2_slgcp_1`` is the kit's only gate with a test
  input and has one drive strength. It drives at most about 0.054 pF within
  the 0.35 ns clock transition at the slow corner, and takes 0.31 to
  0.38 ns (aged) into one buffer input and a short wire, so every gate of
  more than a few flops drives one buffer stage (a ``buf_8`` into 0.11 pF
  takes 0.26 ns aged). If the tree builder could not take that depth from
  the trunk above the gate, the gated branches would reach 2.076 + 0.38 +
  0.26 = 2.72 ns against the 2.7 ns limit (G4), from release 1.0's
  insertion. It balances each sink against the tree's target, so a gate's
  branch starts higher in the tree; we read insertion and skew per gated
  branch after the tree is built, in ``func`` and ``shift``, with ``make
  check-clocks``.
- Skew. Gated and free branches are balanced only coarsely. The skew target
  is 0.6 ns, against 0.361 ns in release 1.0. The S6 metric registers
  launch into the ACS array, whose state registers are already on gates,
  so a late S6 branch takes its lateness from the S6 to S7 paths, which
  have about the ACS loop's margin (+0.30 ns in release 1.0). We read those paths at global
  route after the tree.
- Hold. A later capture clock on the gated registers adds hold time on paths
  from free registers. In function they all have logic between them except
  the sample delay's first entry, but in shift every scan hop from a free
  flop into a gated one is a direct path. At the fast corner such a hop
  tolerates about 0.19 ns of late capture clock, so a gated branch that is
  0.3 ns late needs a delay cell of about 15 um2 on each such hop. Even 500
  hops would add 0.7% of cell area, inside the 8% hold-buffer budget beside
  the SRAM inputs' 2.3 to 3.5% (G3).
- Scan. Every new gate takes ``scan_en`` on its test input, so in shift all
  gated flops see every edge. The chains grow by 11 flops, and the case
  analysis on ``scan_en`` reaches the new gates' test inputs.

On the release 1.1 layout the tree came out at 1.838 ns of insertion and
0.340 ns of skew, with the gated sinks between 1.526 and 1.838 ns and the
free ones between 1.498 and 1.712 ns, and the ACS loop is no longer among
the five worst setup paths (the run record Release 1.1).

Long-life set-up
----------------

A script reads the installed kit at build time and writes the set-up that
the flow and the constraints use. It only tightens.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - OCV
     - 5% early and late on cells and nets
   * - aging
     - late cell derate 1.05 x 1.06 = 1.113 in ``func`` and ``shift``
   * - fresh hold
     - 1.05 late in ``func_fresh`` and ``shift_fresh``
   * - transition
     - 0.8 ns on data nets, 0.35 ns on clock nets, or the kit's limit where
       lower
   * - clock trunks
     - non-default rule of twice the kit's width and spacing on Metal4 and
       Metal5

With the aged late derate on every cell, one session times setup on aged
paths and hold against an aged capture clock. The fresh session times hold
without aging.

Every step reads one revision of the kit's Liberty: the standard cells'
``sg13g2_stdcell_*.lib`` of revision 0.1.4 and the SRAMs' own files, at
the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C
for the cells, -55 C for the SRAMs) corners, all under
``$PDK_ROOT/ihp-sg13g2/libs.ref``. Synthesis, the layout stages, the
views, the project's own timing scripts and the sign-off configurations
(their ``[[corner]]`` and ``[[macro]]`` entries) name these files. Nothing
reads the flow platform's copies, whose standard-cell Liberty is revision
0.1.3. Only the LEF views come from the flow platform, as the sign-off
reads them.

Timing exceptions
-----------------

Every exception has its reason in a comment right above it in the
constraints. The table gives the endpoints that each one matches on the
final layout, by mode and kind, as ``make exceptions`` lists them. A bound
and its hold cut match the same endpoints. For a case analysis the count is
the fanout of the held port. Those endpoints are only left untimed from that
port, and stay timed from their other startpoints. Every bound is 7.5 ns,
less than the two synchronizer stages that a request or an acknowledge takes.

The resets are crossings in the functional modes only. There the ports are
bounded to the clear pins of the three reset synchronizers, and every other
reset pin is timed from a synchronizer output. In shift, ``test_mode``
bypasses the synchronizers and the tester drives both resets in step with
the shift clocks. The ports therefore get the 40% test budget, as
``scan_en`` does, and recovery and removal are checked at every reset pin.
``rst_sym_n`` gets the budget on both clocks, because it also clears
``u_sym_active_sync``, which runs on ``clk_mgmt``. The endpoint's view
``u_sym_view_sync`` is taken ahead of that synchronizer's test bypass, so
no test path runs from the pin into it.

The check fails when a crossing exception matches an endpoint kind that its
section does not name, or a path that starts on the endpoint's own clock:

- RESETS: clear pins of synchronizers;
- SYNCHRONIZERS: data pins of synchronizers;
- MANAGEMENT TO SYMBOL HOLDING REGISTERS: data pins and clock-gate enables;
- SYMBOL TO MANAGEMENT HOLDING REGISTER: data pins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 9 9 9 22

   * - file, line
     - exception
     - ``func``
     - ``func_fresh``
     - ``shift``
     - ``shift_fresh``
     - reason
   * - ``crossings.sdc``, 11
     - ``set_max_delay -ignore_clock_latency -to [get_pins {u_cfg*.u_*_sync.stage*/D}] $crossing_bound``
     - 3 synchronizer data pins
     - 3
     - 3
     - 3
     - The first stage of each handshake synchronizer (request,
       acknowledge, ``configured``) samples a level from the other domain.
       ``u_sym_view_sync`` samples a flop of its own clock and is timed as
       such.
   * - ``crossings.sdc``, 13
     - ``set_false_path -hold -to [get_pins {u_cfg*.u_*_sync.stage*/D}]``
     - 3 synchronizer data pins
     - 3
     - 3
     - 3
     - The second stage resolves an asynchronous sample, so hold has no
       meaning there.
   * - ``crossings.sdc``, 18
     - ``set_max_delay -ignore_clock_latency -from [get_cells {u_cfg.transfer_*}] -to [get_clocks clk_sym] $crossing_bound``
     - 502: 472 data pins, 30 clock-gate enables
     - 502
     - 502
     - 502
     - Address, data and flags are loaded before the request rises and held
       until the acknowledge returns. The symbol side reads them only under
       the synchronized request: the register copies and their clock-gate
       enables, the live read data and the handshake state.
   * - ``crossings.sdc``, 20
     - ``set_false_path -hold -from [get_cells {u_cfg.transfer_*}] -to [get_clocks clk_sym]``
     - 502: 472 data pins, 30 clock-gate enables
     - 502
     - 502
     - 502
     - Held data cannot change near the symbol-side capture.
   * - ``crossings.sdc``, 25
     - ``set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_sym.read_data*}] -to [get_clocks clk_mgmt] $crossing_bound``
     - 16 data pins
     - 16
     - 16
     - 16
     - Live read data is loaded before the acknowledge rises and held while
       it is high, and ``response_data`` takes it under the synchronized
       acknowledge.
   * - ``crossings.sdc``, 27
     - ``set_false_path -hold -from [get_cells {u_cfg_sym.read_data*}] -to [get_clocks clk_mgmt]``
     - 16 data pins
     - 16
     - 16
     - 16
     - Held data cannot change near the management-side capture.
   * - ``func.sdc`` and ``func_fresh.sdc``, 25
     - ``set_max_delay -ignore_clock_latency -from $reset_inputs -to $reset_sync_pins $crossing_bound``
     - 6 synchronizer clear pins
     - 6
     - not given
     - not given
     - Both resets are asserted asynchronously and released through the
       synchronizers of their own domain.
   * - ``func.sdc`` and ``func_fresh.sdc``, 27
     - ``set_false_path -hold -from $reset_inputs -to $reset_sync_pins``
     - 6 synchronizer clear pins
     - 6
     - not given
     - not given
     - The second stage of each reset synchronizer resolves the release.
   * - ``func.sdc`` and ``func_fresh.sdc``, 9
     - ``set_case_analysis 0 [get_ports test_mode]``
     - 7,556: 7,445 clear pins, 58 clock-gate enables, 47 data pins, 6 synchronizer clear pins
     - 7,556
     - not given
     - not given
     - The mission holds the test pins low, so the reset synchronizers and
       the clock gates are timed as they run.
   * - ``func.sdc`` and ``func_fresh.sdc``, 11
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 7,747: 7,539 scan pins, 196 clock-gate enables, 12 synchronizer scan pins
     - 7,747
     - not given
     - not given
     - Shift is timed in its own modes.
   * - ``shift.sdc`` and ``shift_fresh.sdc``, 10
     - ``set_case_analysis 1 [get_ports test_mode]``
     - not given
     - not given
     - 7,556: 7,445 clear pins, 58 clock-gate enables, 47 data pins, 6 synchronizer clear pins
     - 7,556
     - Scan shift runs with ``test_mode`` high, which bypasses the reset
       synchronizers.

.. list-table::
   :header-rows: 1

   * - endpoints
     - ``func``
     - ``func_fresh``
     - ``shift``
     - ``shift_fresh``
   * - timed
     - 23,237
     - 23,237
     - 30,984
     - 30,984
   * - matched by a path exception
     - 527
     - 527
     - 521
     - 521
   * - the same, summed over exception lines
     - 1,054
     - 1,054
     - 1,042
     - 1,042

Signal quality (release 1.2)
----------------------------

The PHY's management firmware picks the line rate and decides when to
retrain from the quality of each pair, so release 1.2 adds the four ``SQ``
registers of the interface as a functional ECO on release 1.1's routed
layout. The pins, their order, the outline and every released cell's place
stay as they are, and the top owner only swaps the views.

Logic
~~~~~

Each LMS instance gets a unit of its own, ``rxdsp_quality``, fed by the
final error that the LMS already forms from the captured history word and
the final decision, by its stage-3 valid bit and by its segment position.

- A 5-bit segment count steps with the last decision of each segment, so
  it wraps to 0 with the window's last decision, and the window ends in the
  cycle after it, which is the LMS's segment-done cycle whatever ``CTRL``
  says about the coefficient update.
- The square of ``ef`` comes from a table of all 128 values of the 7-bit
  error, which maps to a few levels of logic where a multiplier would take
  a dozen. It is held for one decision and added to the 22-bit sum with the
  next one, so the squaring and the adder each get a cycle of their own.
- The window's last square is added at the window-end edge, where the
  held square is cleared unless a decision arrives in that same cycle, so
  at half and quarter rate no square is added twice. One edge later, the
  closing edge, ``SQ`` takes bits 21 to 6 of the complete sum
  and the sum restarts from the square still held, so ``SQ`` loads from a
  register with no adder in front of it.

The bound of the sum follows from the interface: 1,024 times 48 squared is
2,359,296, under 2 to the 22nd, and its top 16 bits hold at most 36,864.
Each pair adds 56 flops (segment 5, closing flag 1, held square 12, sum 22,
``SQ`` 16), 224 in all, and two clock gates.

The read path grows by four 16-bit inputs at the live-read mux of
``rxdsp_cfg_sym``, whose read-data register takes the value in the cycle in
which it takes the request, as for the live taps. The management side maps
``0xD4`` to ``0xD7`` as live registers, so they answer status 1 while the
symbol domain is in reset or not configured, and a write to them sets
``STATUS`` bit 3.

Clocks and power
~~~~~~~~~~~~~~~~

Both gates use ``rxdsp_clock_gate`` with ``scan_en`` on the test input. The
sum gate opens for a final decision, a window end and the closing edge
after it, the ``SQ`` gate for the closing edge only, and both open while the
datapath is held cleared (which includes reset), as every LMS gate does, so
that a reload clears them. At quarter rate the sum gate passes one edge in
four cycles, plus two at each window end, and the ``SQ`` gate one edge in
4,096 cycles. The 224 flops add 3% to the block's 7,551, with a full-rate
activity like that of the LMS accumulators, and we expect well under 1 mW
at full rate. ``make power-rates`` measures it.

The sum gate of each pair drives 40 flops and its ``SQ`` gate 16. Each of
the eight gates hangs on a
net of the symbol-clock tree that already drives released clock gates,
with room under the kit's fanout of 8, and drives a root buffer beside it,
which drives leaf buffers of at most 6 flops each, the tree's leaf size.
That is one level less than the released gated branches (gate, buffer, two
inverter levels), which the later start of a gate-level net makes up, so
the new sinks land near the released spread of 1.50 to 1.84 ns and within
the skew target of 0.6 ns.

Scan
~~~~

The 224 new flops join the ``clk_sym`` chains. Each joins behind its
nearest released flop, then the eight chains, which are strips in the
released order, are cut again into lengths that differ by one at most,
unless a cut would end a chain on a synchronizer's first stage, which moves
it one flop on. Only the nearest released ``clk_sym`` flop is taken, so no
new flop joins the management chain. Only
the scan inputs whose source changes are wired again, and a link that now
runs more than 40 um starts at a buffer beside its source, so that a
functional net does not take the long scan wire. The management chain does
not change.

ECO flow
~~~~~~~~

The patched RTL is synthesized with the release's script and constraints.
The layout tool's netlist update then pairs registers by name and proves
the other nets equal to the routed netlist's, so only the new registers,
the fan-in cones that changed and the gates that no longer drive anything
change. Before it, a copy of the new netlist is given the released scan
chains and scan flops, since the update would otherwise remove them, and
its gates get a prefix, so that no new gate takes the name of a released
one that the update removes. Every released data net that new logic reads
feeds it through a buffer of its own beside the net's driver, so the
released paths keep their load. The new cells are placed with every
released cell held, stitched, clocked and routed, and repair may add or
size new cells only. The stage then hands its routed database to the
release's finish stage.

Spare cells (release 1.3)
-------------------------

Release 1.3 puts spare gates and flops into release 1.2.1's routed layout,
so that a small fix after the masks are made needs new metal and via masks
only. The released cells, nets, pins and clock trees stay as they are, and
only the spares, their tie cells, the nets that tie them and the fill
beside them are new.

Mix
~~~

The fixes that this block is likeliest to need are small: a decode term or
a read-mux leg in the configuration path, a reload or LMS-control qualifier,
a gate or a register stage on the output path, and the sign or carry of a
datapath word. Each cluster holds one cell of every kind below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - cell
     - area (um2)
     - used for
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 5.44, 10.89
     - inversions, and a strong inverter for a long or loaded net
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 7.26, 14.52
     - a driver for a far load, and a split of a net over the fanout of 8
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 7.26, 7.26
     - decode terms and qualifiers, with an inverter any other two-input function
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 9.07, 9.07
     - enables and read strobes without an inverter stage
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 14.52, 14.52
     - sign, parity and carry-out terms of the datapaths
   * - ``sg13g2_mux2_1``
     - 18.14
     - a read-mux leg or a select between an old and a new value
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 9.07, 9.07
     - carry and majority terms, and a gated hold of a register input
   * - ``sg13g2_dlygate4sd3_1``
     - 16.33
     - hold delay on a new link (240 to 290 ps at the fast corner, where a
       ``buf_1`` gives 36 to 60 ps)
   * - ``sg13g2_sdfrbpq_1``
     - 63.50
     - the design's own scan flop with asynchronous reset, for a new
       register stage in either clock domain

The set is 215.92 um2. Control clusters, which stand where configuration,
reload, LMS-control and output registers are, hold a second flop,
``nand2``, ``nor2``, ``mux2``, ``a21oi``, ``o21ai`` and ``inv_1`` as well
(119.74 um2), because fixes there most often need a state bit and a few
gates around it. A cluster is a control cluster when at least 8 registers
of ``u_cfg``, ``u_cfg_sym``, ``u_input``, ``u_output`` or ``u_hist_a`` to
``u_hist_d`` lie within 120 um (Manhattan) of its point.

Three groups stand apart from the grid:

- at the middle of ``u_cfg_sym.read_data`` and of ``u_cfg.response_data``,
  16 ``mux2``, two ``buf_4``, two ``nand2`` and two ``nor2`` each, which is
  one 16-bit read-mux leg with its select split over the fanout limit. The
  released read mux is built of ``a22oi`` and ``nand4`` gates, and the grid
  alone gives only two ``mux2`` within 200 um of the read-data register.
- over the management domain, four flops at the middle of the ``u_cfg``
  registers, since only a few grid flops lie near the ``clk_mgmt`` leaves
  (x 745 to 1,246 um, y 807 to 1,098 um).

Ties
~~~~

Every input of a spare is tied, so that no gate floats and draws crossbar
current. Data, select, scan-enable and scan inputs go low. The flop's clock
goes low, so the clock trees, their sinks and their loads do not change,
and its reset goes high, so the reset trees do not change either. Outputs
are left open. The kit's fanout limit of 8 applies to tie cells too, so a
base cluster, with 30 inputs to hold low and one high, gets four
``sg13g2_tielo`` and one ``sg13g2_tiehi``, a control cluster, with 48 and
two, six and one, and a read group, with 58, eight. The pins of a tie cell
are the up to eight nearest to the cluster's farthest pin that is not yet
tied, and the tie cell stands at their middle, so the tie nets stay short.
They are routed on Metal2 and Metal3 only, below the clock trunks and most
gated clock branches on Metal4 and Metal5: in a first build, two tie nets
that ran 80 um beside a gated branch on Metal4 added 5 fF to it and took
12 ps of hold from a scan link at the typical corner. The tie cells are
spare constants as well for a later fix. A base cluster is 252.2 um2 with its ties, a control cluster
386.5 um2, a read group 406.4 um2 and the management group 275.8 um2.

Spread and count
~~~~~~~~~~~~~~~~

The bar is a spare of every kind within 150 um, Manhattan and centre to
centre, of every standard cell, with the spare area between 1.5% and 3% of
the standard-cell area (1,276,909 um2 in release 1.2.1, so 19,154 to
38,307 um2). Cluster points lie on a checkerboard centred on the core,
every point ``(x0 + i p, y0 + j p)`` with ``i + j`` even. Its diamonds of
Manhattan radius ``p`` tile the plane, so every place within the grid's
span is within ``p`` of a point with half the points of a square grid of
the same reach. We take ``p`` = 120 um, which leaves 30 um of the reach for
the spread of a cluster round its point and for points moved out of the
SRAMs.

- Over the 2,712 x 1,084.86 um core the grid has 23 columns and 10 rows,
  115 points, with 36 um and 2.4 um left at the edges. A point that falls
  on an SRAM or its halo moves to the nearest free sites outside it. These
  are the channels beside and between the SRAMs (40 um of rows in each
  80 um channel), which carry the macros' capture registers. A point whose
  diamond reaches no row is dropped.
- Each cluster's cells go into the free sites nearest its point, the
  widest first. The flop needs a run of 35 free sites, which the channels
  and the corridors between the SRAM rows seldom have, so the flop can land
  farther out than the gates.
- The reach is then measured per kind on the placed spares. Where a
  standard cell is farther than 145 um from a spare of some kind, the kinds
  missing there get a cluster at that cell, the farthest first, until none
  is or no free site brings one nearer. A cell of such a cluster may stand
  mirrored about its upright axis where that opens its pins, which moves
  each pin across the cell (the flop's ``RESET_B`` by 2.25 um).

``make spare-check`` measures the reach of every kind and the share on the
final layout, checks every tie, and fails outside the bars.

Spare stage
~~~~~~~~~~~

``flow/spare.tcl`` runs on release 1.2.1's final database. Every released
cell is locked, and every released net's wires are fixed while the tie nets
are routed, so the router moves none of them. A pin is reached by a via
from Metal2, so a spare may only stand where each pin that it connects has
a Metal2 track over it that no released wire or via pad takes
(``scripts/spare_columns.py``). Where that rule would put a cell more than
30 um from its place, the nearest free site is taken and the router
judges. A spare whose pin the router cannot reach, or beside which the tie
nets leave a violation, moves to the next place round its target and its
tie nets are routed again. The stage takes out only the fill cells that a
spare overlaps, ties the inputs and sets ``dont_touch`` on the spares, the
tie cells and the tie nets. The finish stage then fills the sites left free
and checks routing and antennas as in the release. Every instance and net
of the stage has the ``spare_`` prefix, so later scripts and the sign-off
find them by name (``spare_k012_nand2_1``, ``spare_k012_low_1``,
``spare_g00_mux2_1_3``).

Sign-off
~~~~~~~~

Release 1.3 has its own configuration with the release's limits and a
``[frozen]`` table on release 1.2.1's final DEF that keeps ports, pins, pin
order, outline, placement, netlist, logic and clock trees, with
``spare_*`` under ``except``. Its goals hold the moved, removed and rerouted
released cells and nets at 0. A later metal-only change gets its own
configuration on release 1.3's DEF with ``base_layers`` and ``placement``
kept, and the spares that it takes, with any new clock sinks and chain
links, named under ``except``.

Using a spare
~~~~~~~~~~~~~

A metal-only change may touch Metal1 to Metal5 and Via1 to Via4. The
TopMetal1 grid, TopVia1 and every base layer stay. No released Metal1 wire
or Via1 lies over the free sites, so every step below can be made in those
layers. A spare gate is taken by cutting its inputs off the tie nets and
wiring them and its output into the fix. A spare flop needs four more
connections to join full scan:

- clock: its ``CLK`` moves from the tie net to a leaf net of its domain's
  tree with at most 7 sinks, whose slew is then checked. In release 1.2.1,
  of 1,418 ``clk_sym`` leaf nets 53 drive 8 sinks and 124 drive 7, and only
  69 are ungated; every ``clk_mgmt`` leaf drives 6 or fewer. A flop that
  needs the free-running clock and has no ungated leaf within 50 um takes a
  new leaf, driven by a spare ``inv_4`` from an ungated tree net of the
  leaf drivers' input polarity, with a skew check.
- reset: ``RESET_B`` moves from the tie-high net to the nearest net that
  already drives ``RESET_B`` pins of the domain and has at most 7 sinks.
- scan enable: ``SCE`` moves to the nearest net that already drives
  ``SCE`` pins and has at most 7 sinks. The ``scan_en`` tree has inverted
  nets, which must not be taken.
- scan chain: the flop joins behind the nearest released flop of its own
  clock domain that is not a synchronizer's first stage. That flop's
  successor's ``SCD`` moves to the spare's ``Q`` and the spare's ``SCD`` to
  the released link, so the chain grows by one flop. A spare
  ``dlygate4sd3_1`` of the same cluster gives the new link hold delay
  where the spare's leaf arrives late.

With the change go the chain list, the scan-shift bench's lengths, the
interface's scan table, the frozen table's ``except`` list and, for a new
management flop, the crossing entries. The checks that catch a mistake are
the routed scan shift (links), the sign-off's crossings (a domain or a
synchronizer), electrical (a net over the fanout), slack with recovery
(reset) and hold (links), the bench and gate-level runs with equivalence
(function), the clock check (skew) and the frozen table (base layers).
Until then the scan check lists spare flops by their prefix as off the
chains.

Mends (release 1.4)
-------------------

Release 1.4 mends three faults of the delivered RTL in one functional ECO on
release 1.3's routed layout, with the ECO flow of release 1.2. Pins, their
order, the outline and every released cell's place stay as they are, the
spares among them, and the top owner swaps the timing models only.

- The LMS updates round to nearest (Coefficient timing).
- ``td_*`` load zero under a clear (Ports between strobes).
- The endpoint reads the symbol reset through ``u_sym_view_sync``, and the
  symbol side's request synchronizer carries the request inverted, so that
  its reset reads as a raised request and the guard after a reset waits for
  the endpoint to drop a request raised before it (R16).

The netlist update keeps the spares, which the spare stage marked
don't-touch. The new gates and the cells that the ECO stage makes take the
prefix ``r14``, since release 1.3 already holds ``eco`` names. The two new
flops of ``u_sym_view_sync`` run on ``clk_mgmt`` and join the management
chain behind their nearest released flop, so chain 8 grows to 536 flops
and the symbol chains keep their lengths.

Release 1.4 has its own sign-off configuration on release 1.3's final DEF,
with the removed cells listed under ``except``, and the project's checks
of release 1.2.1 run again on it, with a check that no management register
reads a flop that ``rst_sym_n`` clears directly but through a synchronizer's
first stage.

Floorplan
---------

Planned size
~~~~~~~~~~~~

The requirements estimated about 32,000 cells. The first full synthesis
gave over twice that at every tap count, so the plan is sized from the
measured count at ``FFE_TAPS`` = 6 (``runs/cell_count.rst``). The trellis
holds most of it. The ACS compares all eight candidates of a state pairwise
on two-dimensional metrics that 25-way one-hot survivor codes select, and
the branch-metric unit precomputes those 200 metrics for every symbol, which
is how the ACS loop meets its budget (The ACS loop, above).
Neither is padded or cut.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 6 taps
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
   * - total, flat as built
     - 72,457
     - 990,543

The unit counts come from ``make units``, a synthesis that keeps each unit's
hierarchy; the flat netlist that the layout takes is 2.5% smaller. Scan replacement adds
0.110 mm2, so the cells need 1.100 mm2 and the macros 0.432 mm2. At 52%
starting utilization that is a core of 2.946 mm2, and with the 2.5:1 ratio
(R10) 287 rows of 3.78 um by 5,650 sites of 0.48 um, as below.

Outline
~~~~~~~

The die is 2.5 wide to 1 high, and the core margins keep the same ratio
(R10). The core is sized for 52% starting utilization, counted as
standard-cell area after scan replacement plus macro area over core area,
and the outline was fixed with the RTL at these values (``fixed_core_size``
in ``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after scan replacement (6 taps)
     - 1.100 mm2
   * - macros
     - 0.432 mm2
   * - core at 52%
     - 2712.00 x 1084.86 um
   * - core margins
     - 33.60 um east and west, 13.44 um north and south
   * - die
     - 2779.20 x 1111.74 um, 3.090 mm2 (2.5:1)

Placement
~~~~~~~~~

The data flow runs west to east along the north edge, and the memories sit
to the south beside the logic that uses them.

- North band, west to east: input stage and the four FFE lanes under their
  ADC pins, the correction adders under their pins, the branch-metric unit,
  the ACS array and output stage under the tentative-decision pins, the LIFO
  and output under the decoded-data pins, and the configuration endpoint at
  the east end.
- South-west: the four history SRAMs in two columns. In each column the
  lower macro is flipped to face up and the upper one faces down across an
  80 um channel that holds their read and write registers. An 80 um corridor
  between the columns leads north to the LMS engines.
- South-east: the four survivor banks in two columns of two, every bank
  turned MX so that its pins face north. The ACS writes every bank and the
  traceback reads every bank, and both lie north of them, so no bank may turn
  its pins away from the logic band. The upper banks (2 and 3) face it
  directly. The lower banks (0 and 1) face an 80 um channel that holds their
  address, data and read registers and opens north through the 80 um corridor
  between the columns, and west onto the traceback and bank control.
- Between the two macro blocks and above the survivor banks: traceback, LIFO
  and the LMS final-decision path.

The survivor banks first stood in one column of two facing pairs, with the
top bank facing south. Placement then put most of that bank's registers
north of it, so about 180 nets went round one end of the 784 um macro, and
global routing overflowed at the east edge of the die. The layout with the
banks in two columns (``runs/survivor_banks.rst``) has shorter wires, less
overflow and a shorter clock tree.

Macros carry a 20 um halo and are placed by a script that finds them by
name. Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
horizontal stripes over the core and across the macros' Metal4 supply pins,
and TopMetal1 vertical stripes, which carry the block's supply pins.
TopMetal2 is left to the chip.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - Metal1 rails
     - horizontal
     - 0.44
     - 3.78 (row)
   * - Metal5 stripes over the core
     - horizontal
     - 1.8
     - 75.6 (20 rows)
   * - Metal5 stripes over the SRAMs
     - horizontal
     - 1.8
     - 16.0
   * - TopMetal1 stripes, block supply pins
     - vertical
     - 3.0
     - 75.6

A VDD and VSS pair of Metal5 stripes takes about 10 of the 180 Metal5 tracks
in a pitch, which leaves room for the double-width clock trunks. The stripes
sit half a row off the rails, since a stripe over a rail blocks that rail's
stacked vias to TopMetal1. Over the SRAMs the pitch is finer so that every
macro's ``VDD!`` and ``VDDARRAY!`` pins, which cover only part of its height,
are crossed. At the full-rate workload the block draws 57.8 mW, and the
static drop is 0.07% with the grid fed over the TopMetal1 pins, which leaves
nearly all of the 3% to the chip's grid above the block.

Pins
~~~~

Every pin is on the north edge, west to east: ADC lanes A to D and
``adc_strobe``, correction lanes A to D, ``clk_sym`` and ``rst_sym_n``,
tentative decisions A to D, ``td_terr`` and ``td_strobe``, ``dec_data`` and
``dec_strobe``, the configuration stream, ``clk_mgmt`` and ``rst_mgmt_n``,
then the test pins.
