Runs
====

One row for each run that decided something. Timing is at the slow corner in
``func`` (aged derate, OCV, 0.25 ns uncertainty), with placement parasitics
and ideal clocks up to detailed placement and extracted wires after routing. Overflow is the global router's estimate after detailed
placement, or from the routed layout where the stage says so. Hold is the
worst at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 8 9 8 12 18

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - ACS slice, structure A
     - placement
     - +0.407
     - 0
     - not run
     - not run
     - not run
     - 0.326
     - ``acs_slice.rst``
   * - ACS slice, structure B (kept)
     - placement
     - +0.447
     - 0
     - not run
     - not run
     - not run
     - 0.333
     - ``acs_slice.rst``
   * - full block, 8 taps, design-rule repair only
     - detailed placement
     - -0.439
     - -18.248
     - not run
     - 718
     - not run
     - 1.335
     - ``placement.rst``
   * - full block, 8 taps, setup repair
     - detailed placement
     - +0.389
     - 0
     - not run
     - 975
     - not run
     - 1.326
     - ``placement.rst``
   * - full block, 6 taps, setup repair
     - detailed placement
     - +0.496
     - 0
     - not run
     - 912
     - not run
     - 1.207
     - ``placement.rst``, ``cell_count.rst``
   * - whole sign-off, placed layout, 6 taps
     - detailed placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.207
     - ``signoff_placed.rst``
   * - first routed layout
     - GDS
     - +0.126 (flow), -0.066 (sign-off)
     - not read
     - +0.086
     - 1 over the reserve
     - 0
     - 1.25
     - ``route.rst``
   * - routed layout, kit via resistance
     - GDS, whole sign-off
     - +0.150
     - 0
     - +0.097
     - 0 short of tracks
     - 0
     - 1.256
     - ``route.rst``, ``signoff_routed.rst``
   * - survivor banks in one column, all facing north
     - global route
     - +0.025 (global routes)
     - 0
     - not read
     - 46 over the reserve
     - not run
     - not read
     - ``survivor_banks.rst``
   * - survivor banks in two columns, all facing north (kept)
     - global route
     - +0.288 (global routes)
     - 0
     - not read
     - 6 over the reserve
     - not run
     - not read
     - ``survivor_banks.rst``
   * - two columns, routed, trunks taken up with their neighbours
     - GDS
     - +0.172 (flow)
     - 0
     - +0.092
     - 6 over the reserve
     - 0
     - not read
     - ``survivor_banks.rst``
   * - narrowed reset exceptions, port buffers, a leaf per SRAM, 0.25 ns routed margin
     - GDS
     - +0.264 (flow)
     - 0
     - +0.095
     - 82 over the reserve
     - 0
     - 1.250
     - ``survivor_banks.rst``, ``exceptions.rst``, ``handoff.rst``
   * - release 1.0, clean checkout, whole sign-off and release run
     - GDS, views, whole sign-off
     - +0.298
     - 0
     - +0.105
     - 82 over the reserve
     - 0
     - 1.250
     - ``release.rst``
   * - stage registers gated on their valid bits (first attempt, released)
     - GDS, whole sign-off
     - +0.269
     - 0
     - +0.114
     - 132 over the reserve
     - 0
     - 1.241
     - ``power.rst``
   * - per-symbol counters, addresses and ``td_*`` gated as well (second attempt)
     - GDS
     - +0.263 (flow)
     - 0
     - +0.083
     - 198 over the reserve
     - 0 (router)
     - not read
     - ``power.rst``
   * - ACS loop registers loaded with the next metrics, output copy (third attempt)
     - GDS
     - +0.269 (flow)
     - 0
     - +0.097
     - 157 over the reserve
     - 0 (router)
     - not read
     - ``power.rst``
   * - signal-quality ECO on release 1.1's routed database, final RTL (run 7)
     - detailed route; finish stopped
     - -0.449
     - -8.457
     - -0.032
     - 0 (routed)
     - 0 (router)
     - not read
     - ``eco.rst``
   * - signal-quality ECO, new gates renamed, new logic reads released nets
       through buffers of its own (run 9)
     - GDS, sign-off
     - +0.241 (flow); +0.254 (sign-off)
     - 0
     - +0.056 (flow); +0.108 (sign-off)
     - 0 (routed)
     - 0 (router), 0 (deck)
     - 1.277
     - ``eco.rst``, ``release.rst``
   * - hand-off views' SPEF from the sign-off's extractor, flat timing of
       the views (release 1.2 layout); dropped, as the models then sat
       20.3 ps from flat timing
     - views, hand-off check
     - +0.028 (views, was -0.014)
     - 0
     - +0.093
     - not run
     - not run
     - 1.277
     - ``views_parasitics.rst``
   * - signal-quality ECO again (release 1.2.1): released scan links kept,
       unchanged links out of the repair; sign-off with the kit's Liberty
     - GDS, sign-off
     - +0.259 (flow); +0.075 (sign-off, kit's Liberty); +0.018 (views)
     - 0
     - +0.091 (flow); +0.087 (sign-off)
     - 0 (routed)
     - 0 (router), 0 (deck)
     - 1.277
     - ``eco.rst``, ``release.rst``
   * - spare cells (release 1.3): 2,808 spares and tie cells in release
       1.2.1's free sites, released wires fixed, tie nets on Metal2 and
       Metal3
     - GDS, sign-off
     - +0.243 (flow); +0.074 (sign-off, kit's Liberty)
     - 0
     - +0.055 (flow); +0.087 (sign-off)
     - 0 (routed)
     - 0 (router), 0 (deck)
     - 1.314
     - ``spare.rst``
   * - spare cells, fourth reach attempt: a cell added for reach may stand
       mirrored; 2,799 spares and tie cells, the flop within 146.3 um of
       every cell
     - GDS, sign-off
     - +0.243 (flow); +0.074 (sign-off, kit's Liberty)
     - 0
     - +0.055 (flow); +0.087 (sign-off)
     - 0 (routed)
     - 0 (router), 0 (deck)
     - 1.314
     - ``spare.rst``
   * - release 1.4 ECO on release 1.3's routed database: LMS rounding,
       ``td_*`` at a clear, the symbol reset read through
       ``u_sym_view_sync``; 588 cells added, 10 removed, spares kept
     - GDS, sign-off
     - +0.182 (flow); +0.072 (sign-off, kit's Liberty)
     - 0
     - +0.055 (flow); +0.087 (sign-off)
     - 0 (routed)
     - 0 (router), 0 (deck)
     - 1.319
     - ``r14.rst``
