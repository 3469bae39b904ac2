Esperite-RXDSP integration notes
================================

Esperite-RXDSP (``rxdsp``) is the receive equalizer and trellis decoder of
the four-pair long-reach PHY, built in IHP SG13G2 and handed to the PHY top
as a hard block. It takes the ADC and echo/NEXT correction lanes from the
analog front end on the recovered symbol clock, returns tentative decisions
and a timing error to the clock-recovery loop, and hands one decoded byte per
symbol to the PCS. The management controller configures it over a byte
stream on its own clock. Every pin sits on the north edge in the order of
the chip's digital spine, and the block is placed against the spine as it
is, without a change to the pin order.

What is seen at the ports is specified in the interface note, and the views
are described in the views note (Hand-off views). Measured figures come from
release 1.1, that is the layout that ``make signoff`` rebuilt from a clean
checkout and the sign-off runs on it (the run record Release 1.1). Release
1.1 has the same ports, pin order, outline, latency and throughput as
release 1.0, so a top that used release 1.0 only swaps the views. Each
table names the file that a figure was read from.

Placement
---------

The block is placed in R0 with its north edge against the spine. It must
not be mirrored or turned, because MY reverses the pin order and every other
orientation takes the pins off the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - item
     - value
     - source
   * - outline
     - 2779.20 x 1111.74 um (3.090 mm2)
     - ``build/layout/reports/1_floorplan.rpt``
   * - core margins inside the outline
     - 13.44 um north and south, 33.60 um east and west
     - ``flow/settings.tcl``
   * - halo for the top's cells outside the outline
     - 20 um on every edge
     - derived below
   * - least distance between the block's cells and the top's
     - 33.44 um north and south, 53.60 um east and west
     - margin and halo
   * - footprint to reserve, halo included
     - 2819.20 x 1151.74 um
     - outline and halo
   * - signal pins
     - 147 on Metal2, each 0.26 x 1.50 um
     - ``build/layout/reports/1_floorplan.rpt``, ``flow/settings.tcl``
   * - pin pitch
     - 18.24 um
     - ``build/layout/reports/1_floorplan.rpt``
   * - first and last pin centre, from the west edge
     - 58.08 um, 2721.12 um
     - ``views/pin_order.csv``

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, less each pin and its spacing (the views note, Abstract). These
layers belong to the block. The top may route across the block on
TopMetal2 only, which the block leaves empty.

We derive the keep-out from both sides of the edge.

- Inside the outline the block keeps its cells within the core, so the core
  margins are free of its cells. Its own wires may use the margins, so they
  give the top no routing channel.
- Outside the outline the top keeps its own cells off a 20 um halo. The
  block is a wall on every layer that the top's cells and their wires use,
  as each SRAM is inside the block, and 20 um is the halo that the block
  gives its SRAMs for the same reason (the plan, Floorplan). Cells hard
  against the wall can be reached from one side only, and the top's wires
  that run round the block need tracks beside it.
- On the north edge the halo leaves the spine's wires room to fan out onto
  the pins. Each pin lies on the outline and is reached on Metal2 from the
  north, since Metal3 and above are obstructed over it.

``views/pin_order.csv`` lists every signal pin west to east with its
direction, layer, centre and width from the west edge of the die, and its
interface group. The groups follow the port table of the interface note.

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 stripes, which run north to
south over the height of the core and are its supply pins. Under them the
block's grid is Metal1 rails and Metal5 stripes, with a finer Metal5 grid
over the SRAMs (the plan, Grid).

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - item
     - value
     - source
   * - stripe width
     - 3.0 um
     - ``flow/settings.tcl``
   * - pitch of each net
     - 75.6 um, VSS half a pitch east of VDD
     - ``flow/settings.tcl``
   * - first stripe centre, from the west edge
     - VDD 52.5 um, VSS 90.3 um (18.9 um offset from the core edge)
     - ``flow/settings.tcl``, ``views/rxdsp.lef``
   * - full-height stripes
     - 36 of each net
     - ``views/rxdsp.lef``
   * - power over the symbol stream, typical corner: full, half, quarter rate
     - 130.0, 70.1, 35.9 mW
     - ``build/signoff/rxdsp/report.json``, power; ``make power-rates``

The chip's grid joins the block from TopMetal2, which runs east to west.
Where a TopMetal2 stripe crosses a TopMetal1 stripe of its own net, an
array of TopVia2 is dropped onto it. Nothing of the chip's grid goes below
TopMetal2 over the block. Every TopMetal1 stripe runs the full height of the
core, so any TopMetal2 stripe across the core meets every stripe of its net.
In OpenROAD's grid generator this is a macro grid for ``rxdsp`` with a
TopMetal1 to TopMetal2 connection and no stripes of its own.

The specification allows 3% of static drop on each rail. Drops of the block
and of the chip add, so the limit is split between the two levels. The
block's share is its own measured drop, which sign-off takes with every
TopMetal1 pin held at the supply along its whole length. The rest belongs
to the chip's grid, from the supply pads down to the TopMetal1 stripes,
including the TopVia2 arrays and the TopMetal1 between the chip's TopMetal2
rows. Percentages are of the 1.20 V typical supply, at which sign-off takes
the power.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 14 22

   * - rail
     - specification
     - block, measured
     - left for the chip
     - source
   * - VDD
     - 3%
     - 0.090% (1.08 mV)
     - 2.91%
     - ``build/signoff/rxdsp/report.json``, ir
   * - VSS
     - 3%
     - 0.076% (0.91 mV)
     - 2.92%
     - ``build/signoff/rxdsp/report.json``, ir

Clocks
------

``clk_sym`` is the 133.33 MHz (7.5 ns) symbol clock recovered by the analog
front end, and ``clk_mgmt`` the 25 MHz (40 ns) management clock, which is
asynchronous to it. Inside the block only the configuration handshake, the
``configured`` level and the resets cross between the two, each through a
synchronizer of its own (the plan, Configuration, crossings and resets), so
the top needs no phase or frequency relation between them. ``clk_sym``
enters between the correction and tentative-decision pins, near the middle
of the symbol logic, and ``clk_mgmt`` near the east end.

The port budgets count from the mean clock arrival at the block's
registers. The top must therefore clock its own registers that face the
block at that arrival, which puts the block's clock pin higher in the top's
tree than those registers by the delay in the table. A facing register that
is clocked early takes the difference from the hold margin of its path, and
one that is clocked late takes it from the setup budget. Until the top's
tree is built, the timer takes this delay from the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - figure
     - ``clk_sym``
     - ``clk_mgmt``
     - source
   * - pin centre from the west edge (um)
     - 1389.60
     - 2338.08
     - ``views/pin_order.csv``
   * - mean arrival at the registers, slow corner, ``func`` (ns)
     - 1.514
     - 1.179
     - ``build/signoff/rxdsp/report.json``, clocks
   * - same, slow corner, ``func_fresh`` (ns)
     - 1.475
     - 1.149
     - same
   * - same, typical corner, ``func`` (ns)
     - 0.954
     - 0.779
     - same
   * - same, fast corner, ``func`` (ns)
     - 0.632
     - 0.547
     - same
   * - port register furthest from the mean, slow corner, ``func`` (ns)
     - +0.159
     - -0.045
     - same
   * - latest register or SRAM clock pin, slow corner, ``func`` (ns)
     - 1.838, release 1.2: 1.879
     - 1.299, release 1.2: 1.300
     - ``build/checks/clocks.log``, ``build/eco/checks/clocks.log``
   * - skew over registers and SRAM clock pins (ns)
     - 0.340, release 1.2: 0.386
     - 0.074, release 1.2: 0.075
     - same

Like every input, each clock pin was timed with an ``sg13g2_buf_4``
driving it. The specification limits clock nets to 0.35 ns of
transition, and that limit holds at the pins as well, so the top must
deliver ``clk_sym`` and ``clk_mgmt`` with a transition of 0.35 ns or less at
every corner. The models accept about 0.8 ns at a clock pin, but that is
the range of their tables and not the limit.

Ports and budgets
-----------------

The budgets are the specification's and were signed off at the slow corner
with the long-life set-up. An input budget is the latest time after the
clock edge at which data may arrive at the pin, and an output budget is the
time that the top may take after the pin, both counted from the mean clock
arrival at the block's registers (see Clocks). Every minimum is 0 ns. Each
signal pin has a buffer within 25 um of it, which keeps the port nets short,
so the models see the block as the chip's wires will. The block was timed with an ``sg13g2_buf_4``
driving each input and 20 fF on each output. The chip's own drivers and
wires replace them when the block is timed in place.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - interface
     - ports
     - clock
     - budget at the pin
   * - ADC lanes
     - ``adc_a_data[7:0]`` to ``adc_d_data[7:0]``, ``adc_strobe``
     - ``clk_sym``
     - input, 4.1 ns
   * - correction lanes
     - ``corr_a_data[9:0]`` to ``corr_d_data[9:0]``
     - ``clk_sym``
     - input, 3.4 ns
   * - tentative decisions
     - ``td_a_sym[2:0]`` to ``td_d_sym[2:0]``, ``td_terr[7:0]``,
       ``td_strobe``
     - ``clk_sym``
     - output, 3.4 ns
   * - decoded data
     - ``dec_data[7:0]``, ``dec_strobe``
     - ``clk_sym``
     - output, 3.0 ns
   * - configuration stream
     - ``cfg_in_data[7:0]``, ``cfg_in_valid``, ``cfg_out_ready`` (in),
       ``cfg_in_ready``, ``cfg_out_data[7:0]``, ``cfg_out_valid`` (out)
     - ``clk_mgmt``
     - input and output, 18 ns
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_sym``
     - 40% of the period
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_mgmt``
     - 40% of the period
   * - test controls
     - ``scan_en``, ``test_mode``
     - both
     - 40% of each period
   * - resets
     - ``rst_sym_n``, ``rst_mgmt_n``
     - none
     - see Resets

``td_*`` and ``dec_*`` carry a symbol only in a cycle with their strobe
high, and the strobes are low in every other cycle. Between strobes they
hold the last symbol's values. At half and quarter rate ``adc_strobe``
pulses every second or fourth ``clk_sym`` cycle, and the clock itself stays
at 7.5 ns (the interface note, Rates and symbol numbering). From release
1.1 ``adc_strobe`` also enables the clock of the sample registers, which
then hold between strobes, so the lanes may carry any value there. Its
budget is the ADC lanes' 4.1 ns, as before. A change of line rate is
followed by a reload (``CTRL`` bit 3).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain. A reset of either domain alone
is allowed at any time, and the interface note (Resets) gives the outcome of
each case. The top must keep to these rules.

- ``rst_mgmt_n`` also resets the management controller, so that both ends
  of the configuration stream restart on a packet boundary.
- ``test_mode`` is low whenever the resets are used in the mission, because
  test mode bypasses the reset synchronizers.
- A ``rst_sym_n`` pulse of one ``clk_sym`` cycle is enough, at any phase
  of ``clk_mgmt``. The block stretches it into the management domain itself
  and reads it there only through a synchronizer.

In the functional modes the reset pins have no clocked budget. Their paths
into the block are bounded to one symbol period, so the top need not time
its reset drivers against either clock.

After either reset the endpoint reloads every programmable register into the
symbol domain, with ``cfg_in_ready`` low, and the datapath stays cleared
with both strobes low until the reload is done (the interface note,
Configured level). Tentative decisions then follow their samples at the
latency that the interface note gives under Latency, and decoded data
starts after the first segments have been traced back.

Release 1.2
-----------

Release 1.2 adds four read-only registers, ``SQ`` of pairs A to D at
``0xD4`` to ``0xD7``, for the management firmware. Each holds the mean
squared final error of its pair over the last complete window of 1,024
decoded symbols, in squared LSB of the FFE output (the interface, Signal
quality). It is read like the live taps and answers status 1 while the
symbol domain is in reset or not configured. The firmware can read it to
choose the line rate and to decide when to retrain. It reads 0 after every
reload until the first window completes, about 8.8, 17.4 and 34.7 us at
full, half and quarter rate.

Nothing changes at the ports. The block was changed by an ECO on release
1.1's routed layout: the pins, their order, the outline, the abstract and
every released cell's place are release 1.1's, so the LEF view and the pin
order are byte-identical, and the top swaps the timing models and the GDS,
netlist and parasitics. The figures in this note are release 1.1's, and
release 1.2's where a table says so. The ECO moved the mean clock arrival
at the registers by 2 ps or less at every corner, gave the block 1.7 mW
more at full rate (131.8 mW over the stream) and kept the static drop at
0.090%; the hand-off check reads the new views within 15.2 ps of flat
timing (the run record Signal-quality ECO).

Release 1.2.1 has the same function and ports. Its ECO was made again on
release 1.1's layout so that every released scan link stays on its
released driver and released paths lose no more than the patch needs:
the worst setup slack in ``func`` is within 5 ps of release 1.1's. It is
commit ``2280782``. The
LEF view and the pin order are again byte-identical, and the top swaps
the timing models, GDS, netlist and parasitics of release 1.2 for release
1.2.1's. Every figure of release 1.2.1 is timed with the kit's Liberty,
standard cells revision 0.1.4, which is also what the models carry.

Release 1.3
-----------

Release 1.3 is release 1.2.1 with spare cells for metal-only changes. It
is commit ``7cae27a``. Its function, ports, pin order, outline, abstract and every released cell,
net and wire are release 1.2.1's, so the top keeps the LEF and pin order
(byte for byte the same) and swaps the timing models, GDS, netlist and
parasitics. The netlist view holds the spares and their tie cells, which
the top's LVS needs.

The spares stand in 142 clusters: 112 on a 120 um checkerboard over the
core, the channels beside the SRAMs included, 27 added where a kind was
out of reach, two read groups beside ``u_cfg_sym.read_data`` and
``u_cfg.response_data`` and a group of four flops over the management
domain. ``views/spare_cells.csv`` lists every spare and tie cell by name,
cell and centre.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - cell
     - count
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 158, 115
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 114, 114
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 114, 117
     - ``sg13g2_mux2_1``
     - 190
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 162, 162
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 159, 158
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 114, 113
     - ``sg13g2_dlygate4sd3_1``
     - 113
   * - ``sg13g2_sdfrbpq_1``
     - 179
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 586, 131

Every gate kind lies within 145 um (Manhattan, centre to centre) of every
standard cell, and a spare flop within 146.3 um (the run record Spare
cells). A few spares stand mirrored about their upright axis, among them
the flop between the two rows of history SRAMs. Every spare input is tied: the
flops' clock, scan enable, scan input and data low, their reset high, so
no clock or reset tree changed, and every output is open. The spare flops
are on no clock tree and no scan chain. Names begin with ``spare_``.

A metal-only change may touch Metal1 to Metal5 and Via1 to Via4. The
TopMetal1 grid, TopVia1 and every base layer stay. How a spare flop joins
a clock leaf, its reset, the scan enable and a chain is set out in the
plan (Spare cells (release 1.3), Using a spare).

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3 in a functional ECO on its
routed layout. The LMS updates round to nearest with no bias, so a
converged equalizer does not drift at small steps (large steps can make the
adaptation unstable); ``td_*`` read zero from a clear instead
of showing the dropped symbol for a cycle; and the endpoint reads the
symbol reset only through a synchronizer, so a ``rst_sym_n`` pulse at any
phase of ``clk_mgmt`` can no longer hang the configuration port (the
interface note, LMS and Resets). Its ports, pin order, outline, abstract and
the place of every released cell, the spares among them, are release 1.3's,
so the top keeps the LEF, the pin order and the spare list, byte for byte
the same, and swaps the timing models, GDS, netlist and parasitics. A
reset of the symbol domain now shows in ``STATUS`` bit 1 two ``clk_mgmt``
cycles later than before.

Configuration stream
--------------------

The stream runs on ``clk_mgmt`` with a valid and ready pair in each
direction, and a byte moves in a cycle in which both are high. Packets,
registers and flow control are in the interface note (Configuration
stream). The top connects the stream to the management controller as it
is. Note that the endpoint holds ``cfg_in_ready`` low for the whole of a
reload, and a response byte waits on ``cfg_out_data`` until
``cfg_out_ready`` takes it.

Test
----

Every flop of the block is a scan flop on one of nine chains, stitched by
placement. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 7 hold the ``clk_sym`` flops and chain 8 the ``clk_mgmt`` flops, so no
chain crosses a clock domain, and no chain ends on a synchronizer's first
stage. With ``scan_en`` high every chain shifts and every clock gate
passes its clock. With ``test_mode`` high the reset synchronizers are
bypassed and the reset pins act on the flops directly.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.1
     - flops, release 1.2
   * - 0
     - ``clk_sym``
     - 877
     - 905
   * - 1
     - ``clk_sym``
     - 877
     - 905
   * - 2
     - ``clk_sym``
     - 877
     - 905
   * - 3
     - ``clk_sym``
     - 878
     - 906
   * - 4
     - ``clk_sym``
     - 877
     - 905
   * - 5
     - ``clk_sym``
     - 877
     - 905
   * - 6
     - ``clk_sym``
     - 877
     - 905
   * - 7
     - ``clk_sym``
     - 877
     - 905
   * - 8
     - ``clk_mgmt``
     - 534
     - 534

The lengths and the order of the flops in each chain are those of
``build/layout/reports/scan_chains.txt``, and ``make scan-shift`` flushes
every chain of the placed netlist at its length. In release 1.2 each of
the 224 new flops joins a ``clk_sym`` chain behind its nearest released
flop, and the eight chains are cut again to lengths that differ by one at
most; the management chain does not change. Its order is in
``build/eco/layout/reports/scan_chains.txt``, and ``make eco-scan-shift``
flushes every chain of its routed netlist.

The test controls must be held as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - pin
     - functional
     - shift
     - capture
   * - ``test_mode``
     - low
     - high
     - high
   * - ``scan_en``
     - low
     - high
     - low
   * - ``rst_sym_n``, ``rst_mgmt_n``
     - from the chip's reset logic
     - high
     - high, or driven by the tester
   * - ``clk_sym``
     - 7.5 ns
     - 40 ns
     - 40 ns
   * - ``clk_mgmt``
     - 40 ns
     - 40 ns
     - 40 ns

The functional modes hold ``test_mode`` and ``scan_en`` low by case
analysis, so the top must hold them low in the mission. Shift is signed off
with both clocks at 40 ns and ``test_mode`` high, and ``scan_en`` is left
free there, so the capture cycle is timed at 40 ns as well. Capture at the
speed of the symbol clock is not signed off. With ``test_mode`` high the
reset pins are timed like the other test inputs, so the tester may drive
them in step with the clocks.

Views
-----

``make views`` builds every view from the final routed layout into
``build/views/``, and the small ones are kept in ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - file
     - kept in
     - use
   * - ``rxdsp.lef``
     - ``views/``
     - abstract for the floorplan, placement, routing and grid
   * - ``pin_order.csv``
     - ``views/``
     - order of the pins along the spine
   * - ``rxdsp_slow.lib``, ``rxdsp_slow_fresh.lib``, ``rxdsp_fast.lib``
     - ``views/``
     - timing models for placement, the clock tree and repair at the top
   * - ``rxdsp.gds``
     - ``build/views/``
     - merged layout as signed off, for the chip's stream, DRC and LVS
   * - ``rxdsp.v``
     - ``build/views/``
     - final netlist with the scan chains and without fill cells, for the
       chip's netlist, gate-level runs and flat timing
   * - ``rxdsp_slow.spef``, ``rxdsp_fast.spef``
     - ``build/views/``
     - parasitics for flat timing of the chip with ``rxdsp.v``
   * - ``rxdsp_func.sdc``, ``rxdsp_func_fresh.sdc``, ``rxdsp_shift.sdc``,
       ``rxdsp_shift_fresh.sdc``
     - ``build/views/``
     - each mode's constraints written out flat, for the block's clocks,
       case analysis, exceptions and long-life set-up in flat timing

The models cover the functional modes at the slow and fast corners. They
leave ``test_mode`` and ``scan_en`` free, so the scan ports have arcs too,
and these bound shift timing as well.

.. list-table::
   :header-rows: 1

   * - model
     - corner
     - mode
     - for
   * - ``rxdsp_slow.lib``
     - slow, 1.08 V, 125 C
     - ``func``, aged
     - setup, and hold against an aged capture clock
   * - ``rxdsp_slow_fresh.lib``
     - slow, 1.08 V, 125 C
     - ``func_fresh``
     - setup and hold without aging
   * - ``rxdsp_fast.lib``
     - fast, 1.32 V, -40 C
     - ``func``
     - hold

The models carry the block's long-life derates in every arc and check
(``func``: late 1.113 on cells and 1.05 on wires; ``func_fresh``: late 1.05;
early 0.95). The top applies no derate to the block: it sets
``set_timing_derate -early`` and ``-late`` with ``-cell_delay 1.0`` and
``-cell_check 1.0`` on the block instance, and its own wire derates stay on
its own wires. Of each output's two clock-to-output groups, the one with
``sdf_cond`` holds the early delays (the views note, Timing models). The flat
constraints carry the block's port budgets too. In flat timing of the chip
the real paths through the chip's cells replace them.

The long-life set-up is written from the installed PDK at build time by the
long-life script (the plan, Long-life set-up). The chip times the block
with the same set-up.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - ``func``, ``shift``
     - ``func_fresh``, ``shift_fresh``
     - source
   * - late derate on cell delays (OCV and aging)
     - 1.113
     - 1.05
     - ``build/setup/longlife_*.sdc``
   * - late derate on nets
     - 1.05
     - 1.05
     - same
   * - early derate on cells and nets
     - 0.95
     - 0.95
     - same
   * - clock uncertainty, setup and hold
     - 0.25 ns, 0.05 ns
     - 0.25 ns, 0.05 ns
     - ``constraints/clocks.sdc``
   * - maximum transition, data and clock nets
     - 0.8 ns, 0.35 ns
     - 0.8 ns, 0.35 ns
     - ``build/setup/longlife_*.sdc``
   * - maximum fanout
     - 8
     - 8
     - same

``make check-handoff`` holds the committed abstract's pins to the pin order
and the routed layout, and each model's timing at every port to flat timing
of the final netlist with its parasitics, within 20 ps. It also times the
block flat from these views with the kit's Liberty, as the chip will, over
every endpoint in every mode at the slow and fast corners, and fails on any
slack below zero.

Sign-off status
---------------

Release 1.4 is signed off: on a clean checkout of ``f2f0168``, the whole
sign-off with the kit's Liberty passes on the layouts of release 1.1,
1.2.1, 1.3 and 1.4, release 1.4's with its frozen table on release 1.3,
every one of the project's own checks passes, the release run on release
1.4 passes, and the kit's extra DRC rules find no marker on release 1.4's
GDS (the run record Releases, Release 1.4). Its worst ``func`` setup is
within 2.2 ps of release 1.3's (+0.0721 ns), its hold the same
(+0.0873 ns at the fast corner), the hand-off check passes on its views
(models within 15.4 ps of flat timing, flat timing of the views +0.027 ns
setup), and it takes 134.76 mW at full rate. The items below hold for it
as for release 1.2.1.

Release 1.3 was signed off: on a clean checkout of ``7cae27a``, the whole
sign-off with the kit's Liberty passes on release 1.1's layout, on release
1.2.1's and on release 1.3's with its frozen table on release 1.2.1, the
release run on release 1.3 passes, every one of the project's own checks
passes, and the kit's extra DRC rules find no marker on release 1.3's GDS
(the run record Releases, Release 1.3). Its worst setup and hold slack
are within 5 ps of release 1.2.1's in every mode and corner, the hand-off
check passes on its views (models within 15.4 ps of flat timing), and the
spares add 0.45 uW of leakage, 134.58 mW at full rate in all. The items
below hold for it as for release 1.2.1.

Release 1.2.1 is signed off: on a clean checkout of ``2280782``, the whole
sign-off with the kit's Liberty passes on release 1.1's layout and on the
ECO's layout with its frozen table, the release run on the ECO passes, and
every one of the project's own checks passes. Two of the own power targets
stay unmet at half and quarter rate, and the full-rate power is above
release 1.0's (134.55 mW against 131.41 mW, ``signoff/pending``), which
concerns the chip's power budget only. Some items remain that the top
owner should know.

- The kit's extra DRC rules, which the sign-off leaves out for a block of
  over 10,000 cells, were run on their own on the release 1.1 GDS: 862
  rules, no marker (the run record Release 1.1). On release 1.2's GDS,
  from the clean build of ``5409c48``: 862 rules, no marker (the run
  record Release 1.2). On release 1.2.1's GDS: 862 rules, no marker (the
  run record Release 1.2.1).
- The sign-off of release 1.2.1 times with the kit's Liberty, as the
  models do. Release 1.2's sign-off of record read the flow platform's
  revision 0.1.3, which gave +0.254 ns where the kit's revision gives
  +0.028 ns on release 1.2's layout; a top that compares margins across
  releases should compare release 1.2.1's with the latter.
- The views' SPEF comes from the router's own extraction, which loads
  short nets up to a third more than the sign-off's extraction with the
  same rules. Flat timing of release 1.2.1's views with the kit's Liberty
  reads +0.018 ns setup in ``func`` at the slow corner (the ACS loop)
  where the sign-off reads +0.075 ns, and the hand-off check holds it to
  zero or more at every endpoint in every mode at both corners (the run
  record Parasitics of the hand-off views). A top that times the block
  flat with this SPEF should expect these margins.
- Metal density inside the outline was not checked. The block holds filler
  cells but no metal fill, so fill over its area falls to the chip and must
  keep the kit's spacing to the block's wires.
- Through release 1.2.1's models, the setup of ``td_b_sym[1]`` reads
  15.4 ps pessimistic against flat timing, the largest difference of any
  port. The
  setup of ``cfg_in_valid`` grows by about 0.12 ns per pF of load on
  ``cfg_in_ready``, which no Liberty check can carry (the views note).
