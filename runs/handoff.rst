Hand-off check of the views
===========================

``make check-handoff`` holds the committed abstract, timing models and pin
order to the routed layout. It reads the abstract's pins against the routed
DEF, the pin order of ``flow/settings.tcl``, the port table of the interface
note and ``views/pin_order.csv``, looks for an arc or check of every netlist
port in each model, and times every port through each model against flat
timing of the final netlist with the views' SPEF, one session per corner, on
the mode SDC. The first runs below had both sides in OpenSTA; both now run in
the place-and-route timer that writes the models (Causes and fixes). The model sits in a wrapper of its
own ports, and each port budget is moved by the flat timing's arrival at the
SDC's reference register (late for ``-max``, early for ``-min``), so that both
sides see the same times at the ports.

We first ran it on the views built from the routed layout of commit ``aac8057``
(abstract with ``FOREIGN rxdsp 0 1.68``, models written from
``constraints/views.sdc``, SPEF at 1.12 and 0.88 of the nominal capacitance).

Results
-------

The abstract and the models pass:

- outline 2779.200 x 1111.740 um, equal to the die, with the GDS offset on its
  corner;
- 147 signal pins, all on the north edge on Metal2, in the order of the layout
  settings, the interface note and ``pin_order.csv``, each equal to the
  routed DEF's pin;
- 147 pins and 304 timing groups in each model, an arc or check on every port.

The timing comparison fails on 38 port checks. Differences are model minus
flat, over the 141 ports with a budget in each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, worst
     - hold, worst
     - checks over 20 ps (setup, hold)
   * - slow, ``func`` (aged)
     - -39.3 ps (``scan_in[2]``)
     - -34.5 ps (``cfg_in_valid``), +27.6 ps (``scan_in[2]``)
     - 18, 4
   * - slow, ``func_fresh``
     - -37.6 ps (``scan_in[2]``)
     - -34.3 ps (``cfg_in_valid``), +27.7 ps (``scan_in[2]``)
     - 6, 4
   * - fast, ``func`` (aged)
     - -27.3 ps (``scan_out[0]``)
     - +20.6 ps (``scan_in[2]``)
     - 5, 1

Some lines of the report::

    scan_in[2]       slow           +2.597      +2.558    -39.3     +0.705     +0.732    +27.6
    scan_out[0]      slow           +1.646      +1.609    -37.6     +2.076     +2.076     -0.4
    scan_out[0]      slow_fresh     +1.773      +1.768     -4.9     +2.077     +2.077     -0.4
    cfg_in_valid     slow          +16.343     +16.345     +1.8     +0.676     +0.641    -34.5

Causes and fixes
----------------

The 38 misses had three causes. Two were in the models and the way the
comparison applied derates to them, and one was the difference between two
timers. All three are fixed. The input misses on long port nets go with the
port buffers of the new layout.

Derates in the models
~~~~~~~~~~~~~~~~~~~~~

We wrote the slow ``func`` model with and without the derates of
``constraints/views.sdc`` and compared one check and one clock-to-output
value:

.. list-table::
   :header-rows: 1

   * - derates in the writing session
     - ``cfg_in_valid`` hold check, rise (ns)
     - ``dec_data[6]`` late clock-to-output, rise, first point (ns)
   * - none
     - 0.31761
     - 3.07971
   * - on the design, as in ``views.sdc``
     - 0.53415
     - 3.07971
   * - on every library cell
     - 0.53415
     - 3.07971
   * - on every instance
     - 0.53415
     - 3.07971
   * - split into ``-clock`` and ``-data``
     - 0.53415
     - 3.07971
   * - on the design, OpenSTA's writer
     - 0.31766
     - 3.06242 (one group only)

The writer of the place-and-route tool puts the derates into the checks and
never into its delay tables, however they are set. OpenSTA's writer leaves
them out of the checks too and writes no early group, so it is no stand-in.
Derated copies of the kit's Liberty (delay tables times 1.113 and 0.95,
wire resistance times 1.05 and 0.95) did move the arcs, but they change the
driver models that the delay calculation derives from the tables. The clock
path of ``dec_data[6]`` came out 8 ps later than with the derates, so we
dropped that way.

``flow/views_model.tcl`` now times every point of the writer's delay tables
again in the writing session, with the derates: the clock-to-output tables
by the arrival at each port for each clock slew and load of the table, and
the clock-tree tables by the clock latency at the registers. The checks stay
as written. The late fall table of ``dec_data[6]`` now starts at
3.43666 ns, where flat timing with the derates gives 3.4367 ns at no load. A late value below the writer's,
or an early one above it, stops the build; a session with a late derate of
0.9 stopped there on ``td_terr[0]``.

The convention for the top is now that the models carry the block's derates
in every arc and check, and the top sets its cell and check derates back to
1 on the block instance. The comparison applies exactly that, with
``set_timing_derate -cell_delay`` and ``-cell_check`` 1.0, early and late, on
the wrapper's instance. A model left as the writer gives it fails the
comparison by about 150 ps, which the bad case now shows on ``td_a_sym[0]``.

Both sides in the place-and-route timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_in_valid`` hold differed by 34 ps because the flat side ran in
OpenSTA and the model came from the other timer. On that path one cell
differs::

    OpenSTA    0.0956    2.2009 v _075616_/Y (sg13g2_a22oi_1)
    this tool  0.0694    2.1739 v _075616_/Y (sg13g2_a22oi_1)

``B2`` to ``Y`` of ``sg13g2_a22oi_1`` has two conditional arcs and a
default one in the kit's Liberty, and the timers evidently take different
ones (not traced further). The next cell adds 5 ps through the slew.
``make check-handoff`` now times both sides in the tool that writes the
models, through ``PNR_RUN``, and the miss falls to 3.6 ps. The whole check
takes 15 to 19 s with two sessions at a time, against about 2.5 minutes.
On the slow ``func`` views of ``aac8057``, flat port slacks in this tool
are at most 1.2 ps above OpenSTA's and up to 10.6 ps below them, besides
``cfg_in_valid`` hold (31.5 ps below) and ``scan_out[5]`` setup (14.6 ps
below).

The two timers also apply a ``-reference_pin`` differently. OpenSTA counts a
``-max`` budget from the pin's late arrival, without credit. This tool takes
the pin of an output budget as a capture clock, early for ``-max``, with
credit for the shared clock path, which moved ``td_terr[4]`` setup by
0.236 ns. Since no model can hold that credit, ``scripts/handoff_timing.tcl``
now counts every budget on both sides from the clock at its port, moved by
the reference register's flat arrival (late for ``-max``, early for
``-min``). Both sides then see the same times at the ports.

Long port nets and the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model shows a port net as a lumped load, so the driving cell of the
comparison (``sg13g2_buf_4``, from the mode SDC) sees none of its
resistance. On the layout of commit ``aac8057`` this leaves 20 misses on six
inputs with nets of 0.10 to 0.13 pF (``scan_in[2]``, ``scan_in[3]``,
``scan_in[8]``, ``cfg_in_data[4]``, ``cfg_in_data[6]``, ``cfg_out_ready``),
up to 38.8 ps setup (pessimistic) and 30.3 ps hold (optimistic).

We routed the block again with the port buffers of ``flow/cts.tcl`` (134
buffers, one thread, from the same netlist) and built its views. No port
misses there. What is left, up to 14.3 ps, is the same effect on the clock
pins, which get no port buffer: ``clk_sym`` carries 0.096 pF to its root
buffer. On ``td_d_sym[0]`` the driving cell takes 0.128 ns into the
lumped load against 0.118 ns into the net, and the arc through the model is
4.7 ps longer than the flat path from the clock port. The clock then reads late through the model, so output setup and
input hold are pessimistic and input setup and output hold optimistic.
Timed with ideal clock ports on both sides, every port agrees within 3.7 ps
(``scan_out[0]``). So the rest comes from the driving cell on the clock
ports, which the comparison keeps because a weak clock driver at the top
would see the same.

Results
~~~~~~~

Differences are model minus flat, over 282 port checks a corner.

.. list-table::
   :header-rows: 1

   * - corner
     - before: setup, hold (ps)
     - after, same layout
     - after, port buffers
   * - slow, ``func``
     - -39.3, -34.5 / +27.6
     - -38.8, +30.3
     - -14.3 (``td_d_sym[0]``), -13.8 (``corr_d_data[4]``)
   * - slow, ``func_fresh``
     - -37.6, -34.3 / +27.7
     - -37.1, +30.4
     - -13.7 (``td_a_sym[0]``), -13.3 (``corr_d_data[4]``)
   * - fast, ``func``
     - -27.3, +20.6
     - -24.0, +19.8
     - -9.9 (``scan_out[7]``), -10.0 (``corr_b_data[1]``)
   * - checks over 20 ps
     - 38
     - 20, inputs on long nets only
     - 0

On the layout of ``aac8057`` the outputs now agree within 7.6 ps
(``td_terr[4]``, whose 0.10 pF net falls between two load points of the
table), against 37.6 ps on ``scan_out[0]`` before. ``check-handoff-bad``
gives exactly its 17 expected failures on both layouts.

Not checked
~~~~~~~~~~~

- The port-buffered layout is a preview from the working tree. Its views
  were built by hand (``flow/views.tcl`` and ``flow/views_model.tcl`` for
  each corner), not by ``make views``, and sign-off was not run on it.
- The check runs in the place-and-route timer. Timed in OpenSTA against
  OpenSTA's flat timing, the slow ``func`` model of ``aac8057`` still misses
  ``cfg_in_valid`` hold by 34.5 ps (pessimistic) beside the long-net
  inputs. The other two models were not timed there.
- The clock-tree arcs are timed again but not compared, as before.

Setup and hold checks of the timing models
------------------------------------------

On the final layout ``make check-handoff`` passed every port within 13.1 ps
but one. The setup of ``cfg_in_valid`` through the models was more
pessimistic than flat timing by 133.2 ps (slow), 125.4 ps (slow_fresh) and
44.6 ps (fast). The setup and hold tables were then kept as the model writer
gives them.

Cause
~~~~~

We first suspected that the writer combines the latest data arrival over the
46 ``u_cfg`` registers behind ``cfg_in_valid`` with the earliest capture
clock among them. That is not the cause:

- Timed per path in the writing session (data arrival, less the capture
  register's own clock arrival, plus its library setup), every one of the
  396 setup and hold tables of the slow model agrees with the writer within
  0.2 ps, except those named below. That includes ``scan_en``, ``test_mode``
  and ``rst_sym_n``, with 7,000 to 7,700 endpoints each on both clocks.
- With ideal clocks, so that every capture register sees the clock at 0,
  the writer's table of ``cfg_in_valid`` is still 137.1 ps (rise) and
  152.2 ps (fall) above the per-path worst. The excess is in the data path.

``cfg_in_valid`` enters ``_065881_`` (``sg13g2_nand2_1``) together with
``cfg_in_ready``, which the block takes back from its own output net, after
the port buffer. The writer times its setup checks with the largest load of
its output tables on every output. Under that load the slew of
``cfg_in_ready`` sets the output slew of the nand, and every path of
``cfg_in_valid`` behind it slows down. Timed with an external load on
``cfg_in_ready`` alone, the flat setup at the first table point is::

    load 0       rise 4.16667  fall 3.81386 ns
    load 0.2 pF  rise 4.18995  fall 3.84685 ns
    load 1.17 pF rise 4.30373  fall 3.96596 ns
    writer       rise 4.30378  fall 3.96604 ns

1.17 pF is the last load of the output tables (1.2 pF) less the port's own
net. Hold is unaffected, since the writer times it with the earliest slews.

Fix
~~~

``flow/views_model.tcl`` now times every setup and hold table again in the
writing session, after the delay tables, with no load on the outputs. Each
input is launched at time 0 by a copy of its clock without a tree, the
uncertainty is set to 0 as in the writer's checks, and the copies launch
nothing towards the other clock. The required time at the port for that
launch is then the check, worst over the port's paths, each against its own
register. The clocks step through the 8 clock slews of the tables and the
inputs through their 8 data slews, 64 timing updates a model. At the last
point of every table the build asks the path search for the worst path and
stops when a table value lies more than 1 ps below it. A copy of the script
that read the required times before setting the data slews stopped there::

    adc_strobe: setup_rising rise to clk_sym of -0.0373 ns, below the worst
    path of the path search, -0.0134 ns

The inputs step together. Timed one at a time with the others at 0 ns,
every value of every input stays within 0.5 ps (``cfg_in_data[4]`` hold at
0.8 ns). Two rebuilds of the three models at two threads are equal byte for
byte.

Against the writer, the log lists every table that moved by more than 1 ps
(slow model)::

    cfg_in_valid setup_rising rise to clk_mgmt: -137.1 to -133.8 ps against the writer
    cfg_in_valid setup_rising fall to clk_mgmt: -152.2 to -152.0 ps against the writer
    scan_in[8] setup_rising rise to clk_mgmt: +0.0 to +3.9 ps against the writer
    scan_in[3] setup_rising rise to clk_sym: +0.0 to +5.6 ps against the writer
    scan_in[1] setup_rising rise to clk_sym: -0.0 to +9.9 ps against the writer

The three scan inputs keep long nets up to their first cell (0.11, 0.09 and
0.05 pF). The timer degrades the pin slew along that net more than the
writer does, by up to 10 ps at data slews of 0.1 ns and more. The other 79
inputs with one endpoint agree within 0.2 ps.

Results
~~~~~~~

Worst difference through the models against flat timing, model minus flat,
``make check-handoff`` on the final layout:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before (ps)
     - setup after (ps)
     - hold before and after (ps)
     - ``cfg_in_valid`` setup after (ps)
   * - slow, ``func``
     - -133.2 (``cfg_in_valid``)
     - -18.9 (``scan_in[1]``)
     - -13.1 (``adc_d_data[1]``)
     - +3.7
   * - slow, ``func_fresh``
     - -125.4 (``cfg_in_valid``)
     - -18.1 (``scan_in[1]``)
     - -12.5 (``adc_d_data[1]``)
     - +3.8
   * - fast, ``func``
     - -44.6 (``cfg_in_valid``)
     - -18.4 (``scan_in[1]``)
     - -9.4 (``adc_d_data[1]``)
     - +2.3

The final layout was rebuilt while this ran. Its views give the same worst
differences, within 0.1 ps (``scan_in[1]`` setup -18.8 ps slow). ``make
views`` at two threads took 1 min 24 s on a quiet machine and 2 min 5 s
beside other runs. A model takes 18 to 20 s, against 13 to 14 s before.
``make check-handoff-bad`` gives its expected failures, now 19: a new fault
lowers the setup and hold tables of ``adc_b_data[2]`` in the fast model by
50 ps, which the check finds at +57.7 and +40.7 ps.

Not checked
~~~~~~~~~~~

- ``scan_in[1]`` setup now reads 18.9 ps pessimistic at the slow corner,
  against 9.1 ps with the writer's table, close to the 20 ps limit. The
  cause is its 0.11 pF port net, which the model shows as a lumped load.
- The minimum pulse width and minimum period of the clock pins stay as the
  writer gives them.
- The setup of ``cfg_in_valid`` in the models holds for no load on
  ``cfg_in_ready``, and rises by about 0.12 ns per pF at the slow corner. No
  Liberty check can follow another pin's load.
- The views were built at two threads only. The committed ones are built
  at eight, which was not run here.

