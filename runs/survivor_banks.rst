Survivor banks and clock trunks
===============================

Survivor banks
--------------

In the first routed layout the four survivor banks stood in one column at
the east end of the core, as two facing pairs with their backs 20 um apart.
The top bank (``u_surv_3``) faced south into its channel, but the ACS that
writes it and the traceback that reads it lie north of it, and placement put
most of its address, data and read registers on that side. About 180 of its
nets went round one end of the 784 um macro. Global routing overflowed in
the die margin east of the banks, which only a reserve held inside the core
worked round, and the worst setup path of that layout ended at a survivor
bank (``code_cd_reg[20]`` to ``u_surv_0.ram_data_in[35]``).

We tried two arrangements in which no bank turns its pins away from the
logic band, each from the same netlist and settings through global routing:

- one column of four, every bank turned MX (pins north), each over an 80 um
  channel, the top bank facing the logic band;
- two columns of two, every bank turned MX, the lower pair facing an 80 um
  channel that opens north through an 80 um corridor between the columns,
  the upper pair facing the logic band.

Global route, after the tree, with the reserve of ``flow/settings.tcl``
(0.3, 0.35, 0.05 and 0.15 on Metal2 to Metal5, inside the core only); setup
at the slow corner in ``func``, aged, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - arrangement
     - over reserve (tracks)
     - tightest gcell
     - die over 100%
     - wire (m)
     - setup (ns)
     - ``clk_sym`` insertion / skew (ns)
   * - facing pairs, one column (before)
     - 3
     - 131%, east margin
     - 2.6%
     - 6.566
     - +0.079
     - 2.309 / 0.506
   * - one column, all facing north
     - 46
     - 120%
     - 2.5%
     - 6.553
     - +0.025
     - 2.135 / 0.395
   * - two columns, all facing north
     - 6
     - 114%
     - 1.1%
     - 6.381
     - +0.288
     - 1.922 / 0.343

With the router's usual adjustments over the whole die (0.65 on Metal2, 0.5
on Metal3, 0.15 above), the facing pairs had ended with 1,221 tracks of
overflow and edges short of real tracks, so the router fell back on routing
off the tracks. The two columns end with 784 tracks over that reserve, 0.3%
of the die over capacity and no edge short of tracks; the reserve inside the
core stays, since the margin holds no cells or pins.

The two columns win on every figure, because each lower bank has its own
channel and the corridor gives it a way north, and the column of four only
moves the detour to the channels' west mouths. The floorplan script places
the banks so, ``scripts/check_floorplan.py`` holds the layout to it, and its
bad case was moved onto the current outline. After detailed routing and
repair on extracted wires, the flow's own timing of the two columns read
+0.172 ns of setup in ``func`` at the slow corner and +0.092 ns of hold at the
fast one, against +0.164 and +0.072 ns before, with ``clk_sym`` at 1.884 ns of
insertion and 0.313 ns of skew (2.280 and 0.450 ns before). The sign-off
figures of the final layout are in ``runs/signoff.csv``.

Clock trunks
------------

``make check-trunks`` had found 89.8 um of trunk wire on 12 nets off the
double-width rule. The longest pieces, up to 20 um on Metal5, lay where a
trunk crosses a TopMetal1 supply column. There the grid's stacked vias from
the Metal1 rails to TopMetal1 sit on every other rail, and signal wires had
taken the Metal5 tracks beside the trunk's way past them, so the router
dropped the trunk to the default width over that stretch::

    clknet_1_0__f_clk_sym  Metal5 TAPER (1404.96, 675.36) to (1424.64, 675.36)
    beside it: _032670_ on Metal5 at y 674.94, _060050_ at y 677.04
    supply via stack at (1413.30, 676.62), TopMetal1 VDD column

Routing the trunks first (``-first_nets``) on its own changed nothing: the
routed database came out identical. What worked was to take up each trunk
that left its rule together with every signal net within 1.5 um of the place,
and to route the trunks again ahead of them. The detailed-routing stage now
does that in up to three rounds after repair. On the facing-pairs layout one
round took the off-rule wire from 89.8 um to 6.8 um, and a second to 5.4 um.
On the two-column layout the rounds found 4, 3 and 2 places::

    trunk cleanup round 1: 4 places off the trunk rule on 4 trunk nets, 12 nets beside them
    trunk cleanup round 2: 3 places off the trunk rule on 3 trunk nets, 5 nets beside them
    trunk cleanup round 3: 2 places off the trunk rule on 2 trunk nets, 4 nets beside them

and left 2.9 um of 58,689 um on two nets::

    FAIL: trunk net clknet_7_33__f_clk_sym ... 2.31 um, longest Metal4 taper 2.31 um at (1801.44, 1051.47)
    FAIL: trunk net clknet_leaf_18_clk_sym ... 0.60 um, longest Metal3 0.60 um at (2212.80, 708.54)

The second is a Metal3 step into the clock pin of a clock gate, held there
by wires on the layers above it. The rounds now take up nets on every layer
near a place and search 1.5 um wider each round (1.5, 3.0 and 4.5 um), which
cleared it::

    trunk cleanup round 1: 4 places off the trunk rule on 4 trunk nets, 47 nets beside them
    trunk cleanup round 2: 2 places off the trunk rule on 2 trunk nets, 29 nets beside them
    trunk cleanup round 3: 1 places off the trunk rule on 1 trunk nets, 26 nets beside them

The first lies wholly over the output pin of the driving ``sg13g2_buf_8``:
the Metal4 taper runs from (1801.44, 1051.47) to (1801.44, 1053.99), and the
pin's Metal1 covers both ends in two of its ten rectangles (x 1801.30 to
1801.56, y 1051.45 to 1052.05 and 1053.06 to 1054.00). The check measured a
piece against each rectangle of a pin alone, so a piece across two of them
read 1.9 um away. It now measures every point of a piece, at the ends and
every 50 nm, to the nearest rectangle of the pin, and the taper reads 0.5 um
at most. The allowance stays at 1.5 um. On the facing-pairs layout the check
still finds the same 12 nets and 89.8 um as before, and its bad case fails
as expected.

With both changes the routed two-column layout had no trunk wire off the
rule beyond the pins' reach::

    trunk wire 58669.2 um: 58296.6 um on Metal4/Metal5 under clock_trunk (99.36 %),
    372.6 um of stubs within 1.5 um of a pin (farthest 1.26 um), 0.0 um elsewhere

The final netlist, synthesized with the narrowed reset exceptions and laid
out with a buffer at every signal pin, left one place that no round moved:
a clk_mgmt trunk jogging 0.84 um on Metal5 just west of a supply via stack
(TopMetal1 column at x 770.7 um, rail at y 937.44 um), with 0.48 um of the
jog at the default width, because at double width it would stand 0.04 um
from the stack's pad. Five rounds with five seeds gave the same jog::

    trunk cleanup round 4: 3 places off the trunk rule on 1 trunk nets, 27 nets beside them
    trunk cleanup round 5: 3 places off the trunk rule on 1 trunk nets, 32 nets beside them
    FAIL: trunk net clknet_2_0__f_clk_mgmt ... 0.73 um, longest Metal5 taper 0.48 um at (768.96, 937.86)

From the third round on, each place that is still there is now blocked on
its layer (its box grown by 1 um) while the router works, and the block is
taken away afterwards. The jog then moves clear of the stack::

    trunk cleanup round 3: 11 places off the trunk rule on 3 trunk nets, 69 nets beside them
    trunk cleanup round 4: 2 places off the trunk rule on 1 trunk nets, 25 nets beside them
    trunk cleanup round 5: 0 places off the trunk rule on 0 trunk nets, 0 nets beside them
    trunk wire 56580.2 um: 56118.7 um on Metal4/Metal5 under clock_trunk (99.18 %),
    461.4 um of stubs within 1.5 um of a pin (farthest 1.27 um), 0.0 um elsewhere

The router reports no violation after the blocks are taken away, and setup
in ``func`` stays at +0.264 ns by the flow's extraction.

These runs were made in scratch folders from the committed netlist, with the
floorplan and routing scripts of this change; the deciding figures are those
of the final layout in the README.
