Mends (release 1.4)
===================

Release 1.4 mends three faults of release 1.3's RTL in one functional ECO on
release 1.3's routed database (the plan, Mends (release 1.4)). The RTL,
model and bench changes are the patches in ``eco/r14/``, which make applies
after the ECO's own to a copy in ``build/r14/src``. ``make r14-gds`` runs
the ECO stage of release 1.2.1 (``flow/eco_edit.tcl``) in ``build/r14`` on
``build/spare/layout/10_final.odb``, then the release's finish stage, the
GDS merge and the views. Every figure below is from that build at eight
threads. The stage repeats byte for byte: rebuilt from a new synthesis after
a constraint change that touched no timed endpoint of the layout, it gave
the same DEF (SHA-256 ``68b95ae9ed50...``).

LMS rounding
------------

The failing case is a converged equalizer on a clean line: exact seeds,
``STEP`` 0, adaptation of the FFE and the postcursor on, a flat channel with
postcursors of 8 to 11 LSB and noise of 3 LSB. The update took the shifted
sum with a bare arithmetic shift, ``(acc << STEP) >>> 8``, which rounds
toward minus infinity. A small negative sum moved a tap by one LSB and a
small positive one left it, so every FFE tap crept up and the postcursor
down by about half an LSB a segment.

The fix rounds both shifted sums to nearest with halves away from zero: the
update datapath adds 127 and the sum's inverted sign before the shift
(``rtl/rxdsp_lms.sv``), and the model does the same (``lms_round``). The
interface's two formulas now use ``rnd_8``.

The test is the bench's ``converged`` case, at the end of the
``mgmt_inflight`` run, which reads the 28 live registers in turn over 8,192
symbols and needs each within 1 LSB of its seed.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3's RTL
     - release 1.4's RTL
   * - ``converged`` case, 168 live reads in traffic and 28 after it
     - fails 409 samples in: live FFE tap ``a0`` reads 3 against its seed 0;
       the taps of pairs A to C and the postcursor of pair D leave the
       tolerance (``make r14-bench-before``)
     - passes, largest drift 0 on the FFE taps and 0 on the postcursors
   * - every decoded byte from symbol 1 against the transmitted one
     - equal over this length
     - equal

The run on release 1.3's RTL reads cases made with release 1.3's rounding
(``tests/cases/r14_before/floor_cases.py``), so its exact comparisons pass
and only the new checks fail.

What the rounding gives is an update without bias, so a converged equalizer
does not drift at small steps. The case checks this at ``STEP`` 0 alone, and
no run here measures the adaptation at larger steps.

As signed off at ``f2f0168``, the interface's LMS note also said that a
converged equalizer stays converged at every ``STEP``. A sign-data LMS with
a large step and a delayed update can become unstable, and no requirement
asks for stability at every step, so the sentence was wrong. The interface and the
integration notes now bound it to small steps and say that large steps can
make the adaptation unstable, and the bench notes bound it to small steps.
The note's last sentence let a shifted sum "within 128 of zero" leave the
tap as it is. But ``rnd_8`` of 128 is 1 and of -128 is -1, and the datapath
computes the same, so the sentence now reads "less than 128 from zero".

The update datapath's comment in the RTL patch said that a converged tap
stays where it is, and it now says that the update has no bias. That comment
is the only change to release 1.4's RTL after ``f2f0168``. The synthesis of
the changed patch gives the signed-off netlist byte for byte (SHA-256
``cb444cd97567...``), the layouts rebuilt from it give the DEFs of releases
1.1 to 1.4 byte for byte, and release 1.4's views equal the committed ones
(``make r14-views``, 6 min 26 s at eight threads). ``make r14-equiv``
proves the routed netlist equal to the changed RTL.

Outputs at a clear
------------------

The failing case is a write of ``CTRL`` with bit 3 in running full-rate
traffic, or the reload after ``rst_mgmt_n``. The S9 registers ``td_*`` loaded
``decision`` and ``terr_next`` on every edge, while ``td_strobe`` was masked
by the clear. When the clear rose, S8 still held the symbol that S7 had
handed it, so ``td_*`` showed that dropped symbol for one cycle with the
strobe low. The fix loads zero into every S9 register under the clear
(``rtl/rxdsp_output.sv``). The other registers that load on every edge are
the valid and segment-start flags of each stage, which the clear already
masks or which no output reads without a valid bit.

The test is a monitor in every bench run: in each cycle with its strobe low,
``td_*`` and ``dec_data`` must hold the last strobed value, or zero after a
reset or reload, and ``seed_reload`` now writes the reload in running
traffic.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3's RTL
     - release 1.4's RTL
   * - ``seed_reload``
     - fails: ``td_*`` changed with its strobe low, from terr ff d/c/b/a 0 7
       0 2 to terr ff d/c/b/a 0 2 6 2
     - passes
   * - ``mgmt_restart``
     - fails in the same way at the restart's reload
     - passes
   * - the ten other runs
     - pass
     - pass

The symbol reset in the management domain
-----------------------------------------

``u_sym_active_sync`` was cleared straight from ``rst_sym_n`` and the
endpoint read its output as data in the next-state logic of ``state``,
``request``, ``out_valid`` and the rest. The fall comes at any phase of
``clk_mgmt``, so those registers could see it at different edges, and a
split could leave the endpoint in ``RESPOND`` with ``out_valid`` low until
``rst_mgmt_n``. The constraints bound ``rst_sym_n`` only to the synchronizer
clear pins and timing does not run through a clear, so nothing showed it,
and the sign-off's crossing entry gave the direct clear as its reason.

The fix takes the synchronizer's output ahead of its test bypass and
passes it through ``u_sym_view_sync``, a two-stage synchronizer on
``clk_mgmt`` that only ``rst_mgmt_n`` clears (``rtl/rxdsp.sv``,
``rtl/rxdsp_reset_sync.sv``). The endpoint sees the reset two stages later,
so the symbol side's guard (``ARM`` in ``rtl/rxdsp_cfg_sym.sv``) must now
act: its request synchronizer carries the request inverted, so that its
reset reads as a raised request and the guard waits until the endpoint has
dropped a request raised before the reset. The crossing entry's reason, the
constraints' notes on the reset and the interface's Resets paragraph say
so now, and review row R16 is worked again with the added delay.

The first layout of the fix fed the view from the bypass output, which in
shift brought ``rst_sym_n``, with its 16 ns test budget, to the view's first
stage under the synchronizers' 7.5 ns bound: the finish stage stopped on
``shift_slow misses setup by 11.938 ns``. Taking the view ahead of the
bypass removed the path. The exception check then found the
synchronizers' bound on the view's first stage, whose source is a flop of
its own clock (``crossings.sdc:9 ... matches synchronizer data pin (same
clock) outside SYNCHRONIZERS``), so the bound now names the handshake
synchronizers alone, and the view's first stage is timed as a same-clock
path.

A two-state simulation can't show the split, so the test is a netlist check
(``make r14-reset-view``): every sequential input that a flop cleared
directly by ``rst_sym_n`` reaches must belong to the symbol reset's own
domain or be a synchronizer's first stage reached through buffers,
inverters or a mux.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - ``make r14-reset-view`` on the routed netlist
     - fails: 47 of 78 sequential inputs reached lie outside the reset
       domain, every one a D pin of ``u_cfg`` (``make r14-reset-view-bad``)
     - passes: 32 reached, 31 in the domain, 1 at a synchronizer's first
       stage
   * - ``make cut-read``, a one-cycle reset swept over a live read in 0.9 ns
       steps (328 offsets)
     - status 1 at 239 offsets up to 199 ns after the address byte, status 0
       with the live value at 89 from 200 ns
     - status 1 at 151 offsets up to 119.98 ns, status 0 with the live value
       at 177 from 120.88 ns; never the cleared value, one response each
   * - sign-off crossings
     - 13 of 13 items
     - 13 of 13 items

The status-0 window opens earlier because the endpoint sees the reset two
cycles later, so an acknowledge that crossed before it completes the read
with the value held before the reset.

ECO stage
---------

The netlist update keeps the 2,799 spares and tie cells, which the spare
stage marked don't-touch. New gates and the cells that the stage makes take
the prefix ``r14``, because release 1.3 already holds ``eco`` names, and the
two flops of ``u_sym_view_sync`` join the management chain (536 flops). The
scan-link check and its bad case now take the spare flops as off every
chain, and the views' model writer keeps check tables of one edge, since
``rst_sym_n`` now reaches ``clk_mgmt`` only at clear pins.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - netlist update
     - 360 cells added, 10 removed
   * - released data nets read by new logic, each through its own buffer
     - 171
   * - scan
     - 2 flops joined to chain 8, 4 scan inputs wired again, 1 through a
       buffer; every released scan link on its released net
       (``make r14-scan-links``)
   * - ``func`` at the slow corner, router's extraction
     - -0.271 ns after routing the edits, +0.182 ns after repair
   * - frozen table
     - 0 moved, 0 resized, the 10 removed cells under ``except`` (45 with
       fill), 588 added, 1,975 nets rerouted
   * - added cells by kind
     - 171 tap buffers, 133 new gates, the 2 new flops, 1 scan buffer, 48
       other cells that the netlist update made, 39 tie cells (35 of them
       on SRAM pins), 159 repair buffers, 26 fanout buffers, 1 slew buffer
       and 8 hold buffers
   * - hold buffers
     - 2.17% of the cell area with the 115 spare and ECO delay cells, 2.03%
       named hold
   * - equivalence of the routed netlist to the patched RTL
     - EQUIVALENT (``make r14-equiv``)

.. image:: images/r14_cells.png

The cells that the ECO added, in cyan (``make r14-picture``): over the four
LMS units in the west half and in the configuration logic of the north band.

Power
-----

``make r14-power-rates``, the sign-off's power check on release 1.4's
layout over the stream window of each rate's case, typical corner:

.. list-table::
   :header-rows: 1

   * - rate
     - release 1.3
     - release 1.4
     - cells that release 1.4 added
   * - full
     - 134.58 mW
     - 134.76 mW
     - 0.12 mW, 0.04 mW of it in the 171 tap buffers
   * - half
     - 72.79 mW
     - 72.94 mW
     - 0.06 mW
   * - quarter
     - 37.32 mW
     - 37.40 mW
     - 0.03 mW

The rest of the difference, 0.06 mW at full rate, is in released cells.
The workload's taps now adapt with the new rounding, so their activity
differs, but the split by cell was not traced. The power rows of
``signoff/pending`` carry these figures.
