Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan and the requirements added R12 to R16. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. The state column gives the outcome of the runs listed in ``runs/`` and of
the bench runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Every stage advanced on the strobe, so at half rate the decision left
       16 cycles after its sample and at quarter rate 30, against 10.
     - serious
     - Valid-flow pipeline: stages run every cycle and only state registers
       advance on the valid bit, so latency in cycles does not depend on the
       rate.
     - bench runs ``workload``, ``half``, ``quarter`` print
       ``FIGURE tentative_latency_cycles``; the locked goal holds the largest
       to 10
     - passed in the bench (10, 9, 9 cycles)
   * - R2
     - The ACS loop as first structured took 7.28 ns fresh and 8.06 ns aged
       against 7.25 ns.
     - serious
     - Joint 25-bit one-hot previous-symbol codes, all-pairs comparison of
       the eight candidates from their operands, adders beside the compare,
       10-bit modulo metrics, duplicated high-fanout registers.
     - ACS slice placed on the aged slow set-up (``runs/acs_slice.rst``);
       the full design's placed slack
     - passed: slice +0.447 ns, sign-off +0.150 ns
   * - R3
     - Best state, decision select and timing error in one cycle came to
       about 30 gate levels.
     - serious
     - S8 forms the best state and its decisions, S9 the timing error and
       the output registers.
     - placed slack on S8 and S9 paths; ``td_terr`` compared exactly in every
       run
     - passed: sign-off slack, terr exact
   * - R4
     - Saturation ahead of the modulo reduction turned +1 into +2 when the
       precoder wrapped.
     - serious
     - No saturation before the S4 fold; the FFE sum is carried at full
       width (14-bit output) and folded over five intervals.
     - bench run ``wrap`` with the modulo bound at both ends of its range;
       decoded data equal to transmitted data
     - passed in the bench
   * - R5
     - With two precursor taps the decision left 11 cycles after its
       main-tap sample.
     - serious
     - Latency counted from the main-tap sample; one precursor tap at full
       rate, transposed FFE.
     - every streaming run measures from the main-tap sample
     - passed in the bench
   * - R6
     - A one-cycle symbol reset could be missed by the management side, which
       then never reloaded the cleared copies.
     - serious
     - ``configured`` level set only by a reload's last transfer, read by the
       endpoint; the symbol reset also reaches the management domain through
       a synchronizer that it clears directly, read through a second one.
     - bench run ``sym_pulse``
     - passed in the bench
   * - R7
     - Reset-cleared handshake registers could write 0 to register 0 when a
       reset cut a transfer.
     - serious
     - Address and data holding registers have no reset.
     - bench runs ``sym_inflight``, ``mgmt_inflight``, ``first_cycle``
     - passed in the bench
   * - R8
     - A packet cut by a reset or an unknown command misframed later packets.
     - minor
     - Header with a length field; unknown commands are skipped by length;
       the controller shares ``rst_mgmt_n``.
     - bench runs ``config``, ``sym_inflight``, ``mgmt_inflight``
     - passed in the bench
   * - R9
     - A seed reload could not reach clock-gated live taps.
     - minor
     - The coefficient banks' gate enable includes the seed load.
     - bench run ``seed_reload``
     - passed in the bench
   * - R10
     - The 2.5:1 ratio was applied to the core, not the die.
     - minor
     - Die at 2.5:1 and core margins in the same ratio.
     - floorplan check script in CI
     - passed in CI
   * - R11
     - SRAM clock-to-output and hold were quoted at the fastest table point.
     - minor
     - Data out captured next to the macro; each SRAM clock pin on a leaf
       shared with its capture registers; hold budget for delay cells on the
       inputs.
     - signed-off slack on every SRAM path; hold-buffer script
     - passed: SRAM paths in sign-off slack, hold buffers 1.77%
   * - R12
     - At half and quarter rate the precursor sample comes one strobe
       interval after the main-tap sample, so decisions left 11 and 13
       cycles after it.
     - serious
     - At half and quarter rate the newest sample is the main tap, which
       gives 9 cycles; the correction lane is aligned by ``RATE``.
     - bench runs ``half`` and ``quarter``
     - passed in the bench
   * - R13
     - The plan subtracted the postcursor term of the PAM5 symbol, while a
       partner that precodes only the tail puts the precoded value on the
       line, so a model written from the plan would pass and a real link
       would fail.
     - serious
     - The partner's precoder is specified: it adds ``p * a[k-1]`` ahead of
       its modulo, so the receiver sees ``32 a + p a[k-1] + 2B m``. The
       line model generates stimulus through that precoder.
     - every streaming run; decoded data equal to transmitted data
     - passed in the bench
   * - R14
     - A symbol reset in the middle of a reload cleared copies already sent;
       the reload's last transfer then set ``configured`` over them.
     - serious
     - A reload-open flag in the symbol domain, cleared by the reset and set
       by a first transfer; a last transfer sets ``configured`` only while it
       is set.
     - bench run ``reload_reset``
     - passed in the bench
   * - R15
     - A reload without a symbol reset left open whether decoder state was
       kept, so symbols from before and after the gap could be joined.
     - serious
     - While ``configured`` is low the whole datapath is held cleared, and
       ``dec_strobe`` stays low until data received after the reload is
       decoded.
     - bench run ``mgmt_restart``
     - passed in the bench
   * - R16
     - A live coefficient read cut by a symbol reset could be answered with
       status 0 and the cleared value, if the symbol side took the request
       after its reset.
     - serious
     - The endpoint drops the transfer at the first ``clk_mgmt`` edge that
       sees the symbol domain in reset, and counts it done only while it
       sees it out of reset. It sees the reset through ``u_sym_view_sync``,
       two stages behind the synchronizer that the pin clears, so every
       management register takes the reset at the same edge, from the second
       or third after its assertion and for at least two edges. An
       acknowledge raised before the reset can still complete the read in
       that time, with the value held before the reset, since the holding
       register has no reset. After its reset the symbol side takes no
       request until it has seen the request low, and its request
       synchronizer resets to a raised request, so the guard waits for the
       endpoint to drop a request raised before the reset and the cleared
       copies never take one. ``configured`` is cleared with the copies and
       seen low before the domain is seen out of reset, so no new read
       starts on the cleared taps. Reset before the request crosses, or
       before its acknowledge is seen: status 1, data 0. Acknowledge seen
       first: status 0 with the value held before the reset.
     - bench run ``sym_inflight`` (resets 1 ns and one ``clk_mgmt`` cycle
       plus 4 ns after the read, both before the request crosses);
       ``make cut-read``, a one-cycle reset swept in 0.9 ns steps over the
       whole handshake, so every order occurs; ``make r14-reset-view``, no
       management register reads a flop that ``rst_sym_n`` clears but
       through a synchronizer's first stage
     - fixed in release 1.4: on its RTL ``cut-read`` gives status 1 at 151
       offsets up to 119.98 ns after the address byte and status 0 with the
       live value at 177 offsets from 120.88 ns on, never the cleared value;
       the reset-view check passes on its routed netlist and fails on
       release 1.3's, whose endpoint read the directly cleared view as data

Gated pipeline
--------------

Gating the stage registers on their valid bits, to lower the power at half
and quarter rate, changes the architecture, so the plan's section on it
(Power at reduced rates) was read by one reviewer who had only the
requirements, the plan, the interface note and the power record. The
reviewer worked each rate, a rate change, each reset alone and the clear
level in traffic, scan shift through the new gates, the four-state run, the
LMS alignment and the survivor writes through it, and recomputed the timing
and power figures from the kit's Liberty. No case gave a wrong output. The
plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - With the S1 pin registers on every edge and random data between
       strobes, the FFE products still switch in every cycle, so the
       estimate that divided the FFE logic by the cycles per symbol was 3 to
       4.5 mW low at quarter rate.
     - minor
     - The S1 samples and corrections are gated on ``adc_strobe`` from its
       port buffer, the one gate whose enable is not a flop output, with
       about 3 ns to spare.
     - ``make power-rates`` on the gated layout, FFE row against the
       estimate
     - passed: FFE 8.05 mW at half and 4.13 mW at quarter rate, against
       14.51 mW at full rate
   * - G2
     - At full rate every enable is high, so 48 gates and 7 valid flops add
       about 0.25 mW and the two seldom-loaded registers give back 0.16 mW:
       131.5 mW against release 1.0's 131.4 mW.
     - serious
     - The LMS decision stages stay on every edge (their 12 gates cost more
       at full rate than they save at quarter rate), and the LMS's local
       copies of the settings are gated on a settings write. Estimate 131.2
       mW, measured on the layout.
     - ``make power-rates`` at full rate, against 131.4 mW
     - passed: 130.02 mW at full rate
   * - G3
     - In shift every scan hop from a free flop into a gated one is a direct
       path, which at the fast corner tolerates about 0.19 ns of late
       capture clock.
     - minor
     - A delay cell on each such hop, counted in the hold-buffer budget.
     - hold in every mode at the fast corner; ``make check-hold-buffers``
     - passed: hold +0.114 ns at the fast corner in every mode, hold
       buffers 2.03% of cell area
   * - G4
     - A gate of 200 flops needs a buffer stage below it; if the tree could
       not take that depth from above, insertion would be 2.72 ns against
       2.7 ns.
     - minor
     - Insertion and skew per gated branch read after the tree in ``func``
       and ``shift``.
     - ``make check-clocks`` on the gated layout
     - passed: insertion 1.838 ns, skew 0.340 ns; free sinks 1.498 to
       1.712 ns, gated sinks 1.526 to 1.838 ns
   * - G5
     - The interface said the whole pipeline is held at its reset values
       while ``configured`` is low, which no longer holds for stage
       registers, and said nothing of ``td_*`` and ``dec_data`` between
       strobes.
     - minor
     - The interface now says that valid bits, state and counters are
       cleared and stage registers may hold any value, and that ``td_*``
       and ``dec_data`` hold the last symbol's values between strobes.
     - bench runs ``mgmt_restart`` and ``reload_reset`` (clear in traffic)
     - passed in the bench; a one-off run of release 1.0's RTL beside the
       new one under the bench's twelve runs showed equal ports in every
       cycle (not kept as a check)
   * - G6
     - The plan's coefficient timing said sample ``32(L + 6)`` arrives 33
       cycles after the survivor write, and gave 66 and 132 cycles to spare
       at the lower rates; the figures are 26, 45 and 111. The scan chains
       and the exception table also change with the new flops and gates.
     - minor
     - Figures corrected in the plan; chains and the exception table
       rebuilt from the gated layout.
     - ``make exceptions``, scan shift through every chain
     - passed: figures and table updated, scan shift through nine chains
       of 877 or 878 and 534 flops
   * - G7
     - A change of ``RATE`` in traffic had no stated outcome for the
       symbols in the FFE at that moment.
     - minor
     - The interface states that a change of line rate is followed by a
       reload, which restarts the datapath.
     - bench runs ``half`` and ``quarter`` (rate set before the reload)
     - stated in the interface

Signal quality
--------------

The signal-quality registers of release 1.2 were read by one reviewer who
had only the requirements, the plan's section on them (Signal quality) and
the interface. The reviewer worked each rate, a reload and each reset alone
in mid-window, reads at a window end and in the first cycle after each
reset, freeze and adaptation off, the bound of the sum, scan shift through
the new flops, the new clock sinks, hold on the new flops and power at the
lower rates, by hand from the documents. The bound and widths, the units,
the reload and reset cases, the read at a window end, the clock tree and
the chain balance were found sound. The plan and the interface were then
fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - At half rate the window ends a cycle before the next decision. As
       the plan read, the held square of the window's last decision could
       be added again with that decision, or the held register could load
       the invalid stage-3 word at the window end: a last ``ef`` of -48
       would put 36 too much in the next window.
     - serious
     - The plan states that the held square is cleared at the window-end
       edge unless a decision arrives in that cycle, as the RTL does.
     - patched bench at ``half`` and ``quarter`` (``SQ`` of each pair
       against the model), ``make eco-bench``
     - passed on the patched RTL
   * - S2
     - The plan tied the window end to the LMS's segment update, which
       happens only with adaptation on and not frozen; after a management
       reset ``CTRL`` is 0 and ``SQ`` would never change.
     - serious
     - The window end is the cycle after the window's last decision
       whatever ``CTRL`` says; ``CTRL`` bit 2 stops coefficient updates,
       not the measurement.
     - patched bench, case ``fixed`` (quarter rate, adaptation off) and
       the same with freeze on, in ``seed_reload``
     - passed on the patched RTL
   * - S3
     - "Mean squared error, truncated" overstates small errors: ``ef`` is
       floored to 4 LSB, so a steady -1 LSB reads 16.
     - minor
     - The interface says ``SQ`` is 16 times the mean of ``ef^2`` and gives
       the example.
     - text
     - fixed
   * - S4
     - The cycle in which the symbol domain takes a read sits behind a
       synchronizer and cannot be seen at the pins.
     - minor
     - None in the text beyond the rule itself; a read near a window end
       may return either window, and the bench accepts either, never a
       third value.
     - patched bench, 13 reads swept across a window end in ``config``
     - passed: every answer the old or the new window's value, old
       before new; the exact take cycle is not seen at the pins
   * - S5
     - 0 means both "no window yet" and a near-perfect channel, and the
       time to the first window was not given.
     - minor
     - The interface gives the time to the first window at each rate and
       says that a low value and 0 look alike.
     - text
     - fixed
   * - S6
     - Four reads of the four pairs can straddle a window end.
     - minor
     - Stated in the interface.
     - text
     - fixed
   * - S7
     - The first window after a reload holds the start-up symbols.
     - minor
     - Stated in the interface.
     - text
     - fixed
   * - S8
     - The collision row for a read and a reload said the read waits, but
       a read taken while ``configured`` is low, as in the first cycle
       after ``rst_sym_n``, answers status 1 at once.
     - minor
     - The row now gives both outcomes.
     - patched bench, ``first_cycle``
     - passed on the patched RTL
   * - S9
     - Cutting the chains again at balanced points can end a chain on a
       synchronizer's first stage; a new flop near the management flops
       could join chain 8.
     - minor
     - The plan says that such a cut moves one flop on, and that new flops
       join only ``clk_sym`` chains.
     - ``make eco-scan-shift``; sign-off crossings on the ECO
     - passed: nine chains of 905 (seven), 906 and 534 flops; crossings
       13 of 13
   * - S10
     - The plan counted two gates without saying per pair, gave the new
       branch the released depth where it is one level shorter, and
       understated the edges at a window end.
     - minor
     - Text corrected: eight gates, the depth stated, the edges per window
       end given.
     - ``make check-clocks`` on the ECO layout
     - passed: insertion 1.879 ns, skew 0.386 ns
   * - S11
     - The register table did not say that ``SQ`` is unsigned; 36,864
       reads negative as a signed value.
     - minor
     - ``unsigned`` in the register row.
     - text
     - fixed

Spare cells
-----------

The spare-cell section of the plan (release 1.3) was read by one reviewer
who had no part in it, before any layout work. The reviewer worked a fix in
the configuration read path, a new ``clk_sym`` flop beside the traceback, a
new ``clk_mgmt`` flop, the ties of an unused spare flop and the steps that
bring one onto a clock leaf and into a chain, with figures from release
1.2.1's routed layout. Every step of a spare flop's use was found possible
in Metal1 to Metal5 and their vias, since no released Metal1 wire or Via1
lies over the free sites. The plan and the stage were then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The plan said every leaf drives at most 6 sinks. Of 1,418
       ``clk_sym`` leaf nets, 124 drive 7 and 53 drive 8, which leaves
       those 53 no room.
     - serious
     - The plan gives the measured counts, and a spare takes a leaf with
       at most 7 sinks after a slew check.
     - text; the fix's electrical and clock checks
     - fixed in the plan
   * - P2
     - A free-running leaf was undefined and scarce: only 69 ``clk_sym``
       leaves are ungated, a median 129 um and up to 1,147 um from a spare
       flop.
     - serious
     - Defined as an ungated leaf with at most 7 sinks. Where none is
       within 50 um, a spare ``inv_4`` drives a new leaf from an ungated
       net of the leaf drivers' input polarity, with a skew check.
     - text; the fix's clock check
     - fixed in the plan
   * - P3
     - A spare flop whose clock is tied low is an unclocked register to
       the timer's setup check (seen on a small test netlist), which the
       sign-off's ``constrained`` check might fail.
     - serious
     - Run the sign-off on the spare layout and keep the tie as the plan
       asks, or record the failure.
     - sign-off ``constrained`` on release 1.3
     - passed, 33 of 33 items with the clocks tied
   * - P4
     - A 16-bit read-mux leg needs 16 ``mux2`` and a split select. The grid
       gives two within 200 um of ``u_cfg_sym.read_data``; 16 come from
       nine clusters up to 504 um apart.
     - serious
     - A read group (16 ``mux2``, two ``buf_4``, two ``nand2``, two
       ``nor2``) at each read-data register.
     - ``make spare-check`` (ties); the stage's report
     - fixed in the plan and the stage
   * - P5
     - Joining a spare flop behind its nearest released flop could put a
       management spare into a ``clk_sym`` chain, or hang it on a
       synchronizer's first stage.
     - serious
     - Join behind the nearest released flop of the same domain that is
       not a synchronizer's first stage.
     - text; the fix's routed scan shift and crossings
     - fixed in the plan
   * - P6
     - The nearest reset or ``scan_en`` net is full for 71 and 59 of 164
       spare flops, and the ``scan_en`` tree has inverted nets.
     - serious
     - Take the nearest net that already drives ``RESET_B`` or ``SCE`` of
       the domain with at most 7 sinks, never an inverted one.
     - text; the fix's scan shift and slack checks
     - fixed in the plan
   * - P7
     - The flop needs 35 free sites in a row, which the channels and the
       corridors between the SRAMs seldom have. Placed widest first from
       the points, the flop reach was up to 168.5 um.
     - serious
     - The stage measures the reach per kind on the placed and routed
       spares and adds clusters of the missing kinds at the farthest cell,
       whose cells may stand mirrored where that opens their pins.
     - ``make spare-check`` on release 1.3
     - fixed: gates within 145 um, the flop within 146.3 um; three
       attempts before mirroring left it at 180.7 um
   * - P8
     - The plan gave no sign-off configuration for release 1.3 or for a
       later metal-only change.
     - serious
     - The plan's Sign-off part states both.
     - ``signoff/rxdsp_spare.toml``
     - fixed
   * - P9
     - The grid arithmetic was wrong: 23 columns fit the core, not 24, and
       the origin was not given.
     - minor
     - A centred grid of 23 by 10, with the count measured by the stage.
     - the stage's report
     - fixed
   * - P10
     - The control rule catches about 40% of the clusters, not a quarter,
       so the share is about 2.7%, not 2.5%.
     - minor
     - The plan gives the measured share.
     - ``make spare-check``
     - fixed
   * - P11
     - Only 12 spare flops lie within 50 um of a ``clk_mgmt`` leaf.
     - minor
     - Four more flops over the management domain.
     - the stage's report
     - fixed in the plan and the stage
   * - P12
     - One ``buf_1`` gives 36 to 60 ps at the fast corner, too little for
       hold on a new link across leaves.
     - minor
     - A ``dlygate4sd3_1`` in every cluster.
     - ``make spare-check`` (reach of every kind)
     - fixed in the plan and the stage
   * - P13
     - The plan listed neither what a change must update nor the checks
       that catch a mistake, and gave no spare power.
     - minor
     - Both lists in the plan; spare power in the power record.
     - text; ``make spare-power-rates``
     - fixed in the plan

Faults of release 1.3
---------------------

Three faults of release 1.3's RTL were mended in release 1.4 (the plan,
Mends (release 1.4)). The third, the symbol reset read as data in the
management domain, is row R16 above, worked again with the added delay.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - M1
     - A converged equalizer on a clean line at ``STEP`` 0 walked off it:
       the bare shift of the LMS updates rounded toward minus infinity, so
       every FFE tap crept up and the postcursor down by about half an LSB
       a segment.
     - serious
     - Both shifted sums rounded to nearest with halves away from zero
       (``rnd_8`` in the interface, LMS).
     - the bench's converged case at the end of ``mgmt_inflight``, every
       live tap within 1 LSB of its seed over 8,192 symbols
     - fixed in release 1.4; fails on release 1.3's RTL 409 samples in
       (``make r14-bench-before``)
   * - M2
     - ``td_*`` showed the symbol that a clear dropped for one cycle with
       ``td_strobe`` low, at a reload or the reload after ``rst_mgmt_n``.
     - minor
     - The S9 registers load zero under the clear.
     - the held-output monitor in every bench run, with a reload in
       running traffic in ``seed_reload``
     - fixed in release 1.4; fails on release 1.3's RTL in
       ``seed_reload`` and ``mgmt_restart``
